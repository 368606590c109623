# ----------------------------------------------------------------
# scan_chains.tcl : netlist and scan chains of a layout
# ----------------------------------------------------------------
source [file dirname [info script]]/../flow/scan_rules.tcl

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro fakeram_256x128
if {[info exists ::env(SRAM_MACRO)]} {
    set sram_macro $::env(SRAM_MACRO)
}
read_lef $platform_dir/lef/$sram_macro.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set check_dir $::env(CHECK_DIR)

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------
# Tap, fill and decap cells carry no function and are left out.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $check_dir/netlist.v
if {[info exists ::env(NETLIST_ONLY)]} {
    puts "scan_chains: netlist in $check_dir/netlist.v"
    exit
}

# ----------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------
# Returns the scan inputs and output ports that a net reaches through
# buffers and inverters, each with the number of inversions on the way.
proc chain_loads {net} {
    set loads {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend loads [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend queue [list $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
            }
        }
    }
    return $loads
}

set failures 0
set on_chain [dict create]
set plusargs [open $check_dir/chains.f w]

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set ending ""
    while {$ending eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set ending "net [$net getName] reaches [llength $loads] scan inputs or ports"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set ending $target
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            set ending "[$target getName], which is already on a chain"
            break
        }
        dict set on_chain [$target getName] $chain
        incr length
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
    if {$ending eq "scan_out\[$chain\]" && $length > 0} {
        puts [format "ok    scan chain %2d: %4d flip-flops, %s" $chain $length $polarity]
        puts $plusargs "+length$chain=$length +inverted$chain=[expr {$inversions % 2}]"
    } else {
        puts [format "FAIL  scan chain %2d: ends at %s after %d flip-flops" $chain $ending $length]
        incr failures
    }
}
close $plusargs

# ----------------------------------------------------------------
# Flip-flops off the chains
# ----------------------------------------------------------------
# Spares that a fix made functional join the chains although their names
# match SCAN_EXCLUDE, so the fix's list of them is read (SCAN_USED).
set used [dict create]
if {[info exists ::env(SCAN_USED)] && $::env(SCAN_USED) ne ""} {
    if {[catch {open $::env(SCAN_USED)} listing]} {
        puts "FAIL  cannot read the used spares in $::env(SCAN_USED)"
        exit 1
    }
    foreach line [split [read $listing] \n] {
        set name [lindex [split $line \t] 0]
        if {$name eq "" || [string match #* $name]} continue
        if {[$block findInst $name] eq "NULL"} {
            puts "FAIL  used spare $name is not in the layout"
            incr failures
        }
        dict set used $name 1
    }
    close $listing
}

set scan_flops 0
set excluded 0
set excluded_on_chain {}
set used_on_chain 0
set off_chain {}
set synchronizers 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master] && [scan_excluded $name] && ![dict exists $used $name]} {
        incr excluded
        if {[dict exists $on_chain $name]} { lappend excluded_on_chain $name }
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $on_chain $name]} {
            lappend off_chain $name
        } elseif {[dict exists $used $name]} {
            incr used_on_chain
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        if {[is_synchronizer [$inst getName]]} {
            incr synchronizers
        } else {
            lappend plain [$inst getName]
        }
    }
}
if {[llength $off_chain]} {
    puts "FAIL  [llength $off_chain] of $scan_flops scan flip-flops on no chain, such as [lindex $off_chain 0]"
    incr failures
} else {
    puts "ok    all $scan_flops scan flip-flops on the chains"
}
if {[llength $excluded_on_chain]} {
    puts "FAIL  [llength $excluded_on_chain] flip-flops excluded by name are on the chains, such as [lindex $excluded_on_chain 0]"
    incr failures
} elseif {$excluded} {
    puts "ok    $excluded spare flip-flops off the chains by name ($::env(SCAN_EXCLUDE))"
}
if {[dict size $used]} {
    puts "ok    $used_on_chain used spare flip-flops on the chains, of [dict size $used] used spares listed"
}
if {[llength $plain]} {
    puts "FAIL  [llength $plain] plain flip-flops outside the synchronizers, such as [lindex $plain 0]"
    incr failures
} else {
    puts "ok    $synchronizers plain flip-flops, all in synchronizers"
}

if {$failures} {
    puts "scan_chains: FAIL, $failures checks missed"
    exit 1
}
puts "scan_chains: chains traced, netlist in $check_dir/netlist.v"
