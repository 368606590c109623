# ----------------------------------------------------------------
# check_reserved.tcl : no wire or via on a reserved M7 track
# ----------------------------------------------------------------
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer $::env(RESERVED_LAYER)]
set half  [expr {[$layer getWidth] / 2}]

set tracks [[$block findTrackGrid $layer] getGridX]
set first  [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $first}]
set stride $::env(RESERVED_TRACK_STRIDE)

# Count of reserved tracks whose wire width a box on the layer overlaps
proc reserved_hits {x0 x1} {
    upvar first first pitch pitch stride stride half half
    set low  [expr {int(ceil(double($x0 - $half - $first) / $pitch))}]
    set high [expr {int(floor(double($x1 + $half - $first) / $pitch))}]
    set hits 0
    for {set track $low} {$track <= $high} {incr track} {
        set x [expr {$first + $track * $pitch}]
        if {$track % $stride == 0 && $x0 < $x + $half && $x1 > $x - $half} {
            incr hits
        }
    }
    return $hits
}

set signal_hits 0
set supply_hits 0
set routed      0
set shape [odb::dbShape]
set wires [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $wires begin $wire
        while {[$wires next $shape]} {
            if {[$shape isVia]} {
                foreach box [[$shape getTechVia] getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lassign [$shape getViaXY] x y
                    incr signal_hits [reserved_hits [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                incr signal_hits [reserved_hits [$shape xMin] [$shape xMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set boxes [$box getViaBoxes]
            } else {
                set boxes [list $box]
            }
            foreach part $boxes {
                if {[$part getTechLayer] eq $layer} {
                    incr supply_hits [reserved_hits [$part xMin] [$part xMax]]
                }
            }
        }
    }
}

set reserved [expr {([llength $tracks] + $stride - 1) / $stride}]
puts "check_reserved: $reserved of [llength $tracks] $::env(RESERVED_LAYER) tracks reserved,\
    $signal_hits signal and $supply_hits supply shapes on them, $routed routed nets"
if {$signal_hits || $supply_hits || !$routed} {
    exit 1
}
