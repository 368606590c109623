# ----------------------------------------------------------------
# reserve_tracks.tcl : every third M7 track left to the top level
# ----------------------------------------------------------------
# The top level runs its sector links on every third M7 track over the
# whole die. An obstruction of one wire width on each keeps the router
# off them. It is made after the grid, because the grid builder drops
# every via stack whose landing comes near one, and the grid itself keeps
# its M7 landings on the tracks between by the phase of its M5 straps.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set layer  [$tech findLayer $::env(RESERVED_LAYER)]
set width  [$layer getWidth]
set tracks [[$block findTrackGrid $layer] getGridX]

set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index $::env(RESERVED_TRACK_STRIDE)} {
    set x [lindex $tracks $index]
    odb::dbObstruction_create $block $layer [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax]
    incr reserved
}

# No supply shape may sit on a reserved track
set crossing 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set shapes [$box getViaBoxes]
            } else {
                set shapes [list $box]
            }
            foreach shape $shapes {
                if {[$shape getTechLayer] ne $layer} continue
                set first [expr {int(ceil(double([$shape xMin] - $width / 2 - [lindex $tracks 0]) / ([lindex $tracks 1] - [lindex $tracks 0])))}]
                set last  [expr {int(floor(double([$shape xMax] + $width / 2 - [lindex $tracks 0]) / ([lindex $tracks 1] - [lindex $tracks 0])))}]
                for {set track $first} {$track <= $last} {incr track} {
                    if {$track % $::env(RESERVED_TRACK_STRIDE) == 0} { incr crossing }
                }
            }
        }
    }
}
if {$crossing} {
    error "reserve_tracks: $crossing supply shapes on reserved $::env(RESERVED_LAYER) tracks"
}
puts "reserve_tracks: $reserved of [llength $tracks] $::env(RESERVED_LAYER) tracks reserved, no supply shape on them"
