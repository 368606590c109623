# ----------------------------------------------------------------
# clock_tree.tcl : clock gates centred before the tree
# ----------------------------------------------------------------
source [file join [file dirname [info script]] .. clock_tree.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Gates at the centre of their registers
# ----------------------------------------------------------------
# The tree below a gate then starts where its registers are, and the gate
# needs no wire of the tree above it. Spare gates stay in their groups,
# and the gates that placement put beside the ports of their enables stay
# there for the enables' setup.
proc kept_by_port {name} {
    foreach pattern $::env(CLOCK_GATES_AT_PORTS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[kept_by_port [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $count - [[$inst getMaster] getWidth] / 2}]
    set centre_y [expr {$sum_y / $count - [[$inst getMaster] getHeight] / 2}]
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double([$block getDefUnits])}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > 20} {
        puts [format "clock_tree: %s moved %.1f um to its %d registers" [$inst getName] $distance $count]
    }
    $inst setLocation $centre_x $centre_y
    incr moved
}
detailed_placement
puts [format "clock_tree: %d clock gates moved to the centre of their registers, farthest %.1f um" $moved $farthest]
