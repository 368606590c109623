# ----------------------------------------------------------------
# route.tcl : repair and incremental routing of the touched nets
# ----------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_place.odb 0_start.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------
# Start record
# ----------------------------------------------------------------
set start_pins  [dict create]
set start_cells [dict create]
set record [open $::env(RESULTS_DIR)/0_start_connections.txt]
while {[gets $record line] >= 0} {
    lassign $line kind name value
    if {$kind eq "net"} {
        dict set start_pins $name $value
    } else {
        dict set start_cells $name $value
    }
}
close $record

# Nets whose pins differ from the start, or one of whose cells is new or
# has moved
proc touched_nets {start_pins start_cells} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            lappend pins $name/[[$iterm getMTerm] getName]
            if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [$inst getLocation]} {
                set moved 1
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set name [$net getName]
        if {$moved || ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [lsort $pins]} {
            lappend touched $net
        }
    }
    return $touched
}

# ----------------------------------------------------------------
# Unchanged logic held
# ----------------------------------------------------------------
# Repair may size or buffer only what the edit made or touched.
set touched [touched_nets $start_pins $start_cells]
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched_names [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco route: [llength $touched] nets touched by the patch,\
      [llength $held_cells] cells and [llength $held_nets] nets held"

# ----------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
global_route -start_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair cells are placed with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------
set touched [touched_nets $start_pins $start_cells]
set rerouted 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco route: [llength $touched] nets touched, $rerouted of them had wires"
set listing [open $::env(RESULTS_DIR)/3_route_nets.txt w]
foreach net $touched {
    puts $listing [$net getName]
}
close $listing

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/3_route.odb
