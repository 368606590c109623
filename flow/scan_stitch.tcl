# ----------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------
source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]

# A first global placement, without timing, gives the flip-flops their
# places. The flow's timing-driven placement then starts over with the
# chains in the netlist.
global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------
# Follows a clock pin back through clock gates, buffers and inverters to
# the clock port that drives it.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan stitch: no driver on clock net [$net getName]" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $master"
        }
    }
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [scan_excluded [$inst getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# ----------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------
# The chain ports sit at the south edge, so each chain takes a vertical
# stripe of flip-flops, runs north up its west half and back south down
# its east half.
proc order_stripes {flops count} {
    set flops  [lsort -integer -index 1 $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $flops] / $count}]
        set last  [expr {($chain + 1) * [llength $flops] / $count - 1}]
        set stripe [lrange $flops $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set up     [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
        set down   [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
        lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
    }
    return $chains
}

if {[lsort [dict keys $domains]] ne {clk reg_clk}} {
    error "scan stitch: flip-flops on clocks [dict keys $domains], expected clk and reg_clk"
}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains [concat \
    [order_stripes [dict get $domains clk] $core_chains] \
    [order_stripes [dict get $domains reg_clk] 1]]

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The tie cells go, and the last
# flip-flop of each chain drives its port.
proc drive_output {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                if {[llength [[$iterm getNet] getITerms]] == 1} { odb::dbInst_destroy [$iterm getInst] }
            }
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
    }
    $bterm connect $net
}

set index 0
foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop]
    }
    drive_output $block "scan_out\[$index\]" $previous
    puts "scan chain $index: [llength $chain] flip-flops"
    incr index
}
