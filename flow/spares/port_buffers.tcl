# ----------------------------------------------------------------
# port_buffers.tcl : a buffer of its own for every output port
# ----------------------------------------------------------------
# A port counts as buffered when a buffer, inverter or delay cell drives
# it and nothing else.
# The chain reorder joins a scan output port straight to the last
# flip-flop's net when timing repair has replaced the port's buffer, and
# sign-off wants a buffer between every port and the logic.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$master eq "NULL"} {
    error "port_buffers: no master $::env(PORT_BUFFER_CELL)"
}

set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} continue
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] && $loads == 0 && [llength [$net getBTerms]] == 1} continue

    set name   [$bterm getName]
    set output [odb::dbNet_create $block port_buffer_${added}_net]
    set buffer [odb::dbInst_create $block $master port_buffer_$added]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            POWER  { [$buffer findITerm [$mterm getName]] connect [$block findNet VDD] }
            GROUND { [$buffer findITerm [$mterm getName]] connect [$block findNet VSS] }
        }
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port_buffers: $name was driven by [$driver getName] ([[$driver getMaster] getName]) with $loads other loads"
    incr added
}
if {$added} {
    detailed_placement
}
puts "port_buffers: $added output ports buffered"
