# ----------------------------------------------------------------
# patch.tcl : changed register cones into the routed layout
# ----------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Connections before the edit
# ----------------------------------------------------------------
# Stage route compares every net and cell with this record, so that only
# nets whose pins changed or moved lose their wires.
set record [open $::env(RESULTS_DIR)/0_start_connections.txt w]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    puts $record [list net [$net getName] [lsort $pins]]
}
foreach inst [$block getInsts] {
    puts $record [list inst [$inst getName] [$inst getLocation] [[$inst getMaster] getName]]
}
close $record

# ----------------------------------------------------------------
# New cells and moved pins
# ----------------------------------------------------------------
proc net_of {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    if {$name eq "port"} {
        return [[$block findBTerm $pin] getNet]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco patch: no cell $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_[string map {/ _ . _ [ _ ] _ $ _} $name]_$pin]
        $iterm connect $net
    }
    return $net
}

set added    {}
set released {}
set expected {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        cell {
            lassign $line - name master_name origin connections
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco patch: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            foreach connection $connections {
                lassign $connection pin reference
                [$inst findITerm $pin] connect [net_of $reference]
            }
            lappend added $name
        }
        move {
            lassign $line - register pin reference
            set iterm [[$block findInst $register] findITerm $pin]
            lappend released [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [net_of $reference]
        }
        dead {
            lappend expected [lindex $line 1]
        }
    }
}
close $patch
puts "eco patch: [llength $added] cells added, [llength $released] register pins moved"

# ----------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------
# Logic that fed only the moved pins goes, from those pins backwards.
# Registers, macros, clock gates and dont_touch cells stay.
proc net_has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set pending $released
while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [net_has_loads $net] || [$net isSpecial]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master_name] || [$inst isDoNotTouch]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set removed  [lsort -unique $removed]
set expected [lsort -unique $expected]
set unexpected {}
foreach name $removed {
    if {$name ni $expected} {
        lappend unexpected $name
    }
}
set kept {}
foreach name $expected {
    if {$name ni $removed} {
        lappend kept $name
    }
}
puts "eco patch: [llength $removed] cells swept, [llength $expected] expected,\
      [llength $unexpected] not expected, [llength $kept] expected but kept"
set listing [open $::env(RESULTS_DIR)/1_patch_cells.txt w]
foreach name $added {
    puts $listing "added $name"
}
foreach name $removed {
    puts $listing "removed $name"
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/1_patch.odb
