# ----------------------------------------------------------------
# pins.tcl : port placement on the four edges
# ----------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0  [expr {double([$die xMin]) / $dbu}]
set die_y0  [expr {double([$die yMin]) / $dbu}]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Names of a bus in bit order
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Places pins evenly from start to end along one edge, taking the layers
# in turn and each position onto the nearest track of its layer.
proc place_row {pins layers edge start end} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set step  [expr {($end - $start) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid  [$block findTrackGrid [$tech findLayer $layer]]
        set along [expr {$start + ($index + 0.5) * $step}]
        if {$edge in {west east}} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set origin [lindex $tracks 0]
        set pitch  [expr {[lindex $tracks 1] - $origin}]
        set track [expr {round(($along * $dbu - $origin) / double($pitch))}]
        set along [expr {($origin + $track * $pitch) / double($dbu)}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------
# West: fit-worker ports, north to south in port order
# ----------------------------------------------------------------
set west {}
foreach port {0 1 2 3} {
    lappend west fw${port}_valid fw${port}_ready {*}[bus fw${port}_data 256]
}
place_row [lreverse $west] {M4 M6} west $core_y0 $core_y1

# ----------------------------------------------------------------
# East: output port, north to south
# ----------------------------------------------------------------
set east [list out_valid out_ready {*}[bus out_data 256]]
place_row [lreverse $east] {M4 M6} east $core_y0 $core_y1

# ----------------------------------------------------------------
# North and south: over the centre column
# ----------------------------------------------------------------
set macro_width [expr {double([[[ord::get_db] findMaster $::env(SRAM_MACRO)] getWidth]) / $dbu}]
set pair_width  [expr {2 * $macro_width + $::env(BANK_CHANNEL_WIDTH)}]
set column_x0   [expr {$core_x0 + $::env(WEST_STRIP_WIDTH) + $pair_width}]
set column_x1   [expr {$core_x1 - $::env(EAST_STRIP_WIDTH) - $pair_width}]

set north [list reg_clk reg_rst_n csr_req csr_we {*}[bus csr_addr 16] {*}[bus csr_wdata 32] \
               csr_ack {*}[bus csr_rdata 32]]
place_row $north {M5} north $column_x0 $column_x1

# The clock enters in the middle of the column, with the scan ports either side.
set south [list {*}[bus scan_in 16] rst_n clk scan_en test_mode {*}[bus scan_out 16]]
place_row $south {M5} south $column_x0 $column_x1

puts "pins: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south"
