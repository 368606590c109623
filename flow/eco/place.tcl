# ----------------------------------------------------------------
# place.tcl : new cells placed around locked ones
# ----------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_patch.odb 0_start.sdc

set block [ord::get_db_block]
remove_fillers

# ----------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------
# Each new cell starts at the mean of the placed cells that share its
# nets. Cells that see only new cells wait for a later round.
set unplaced {}
set new_names {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend unplaced $inst
        dict set new_names [$inst getName] 1
    }
}
set new_cells [llength $unplaced]

while {[llength $unplaced]} {
    set waiting {}
    set placed_now {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            lappend placed_now [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            lappend waiting $inst
        }
    }
    if {![llength $placed_now]} {
        error "eco place: [llength $waiting] new cells have no placed neighbour"
    }
    foreach item $placed_now {
        lassign $item inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}

# ----------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------
# Unchanged cells are locked, so only new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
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
puts "eco place: $new_cells new cells placed, [llength $locked] cells locked"

orfs_write_db $::env(RESULTS_DIR)/2_place.odb
