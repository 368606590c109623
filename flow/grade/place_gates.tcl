# ----------------------------------------------------------------
# place_gates.tcl : handshake clock gates beside their ports
# ----------------------------------------------------------------
# out_ready and each fwN_valid end on a clock gate's enable, which is
# checked at the gate's clock pin ahead of the gated registers, so these
# paths keep far less than the port budget. Each gate whose enable the
# port reaches is moved into the strip beside the port's pin before the
# placement is legalized and repaired.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set inset [expr {round($::env(PLACE_GATES_INSET) * $dbu)}]

set moved 0
foreach port [get_ports $::env(PLACE_GATES_PORTS)] {
    set pin_box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]

    foreach enable [get_fanout -from $port -endpoints_only -pin_levels $::env(PLACE_GATES_LEVELS)] {
        set cell [get_cells -of_objects $enable]
        if {![get_property $cell is_clock_gate]} continue
        set inst [$block findInst [get_full_name $cell]]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        incr moved
        puts [format "place_gates: %-36s from %-12s moved %6.1f um" [get_full_name $cell] [get_full_name $port] \
            [expr {double(abs($old_x - $x) + abs($old_y - $y)) / $dbu}]]
    }
}
if {!$moved} {
    error "place_gates: no clock gate behind $::env(PLACE_GATES_PORTS)"
}
