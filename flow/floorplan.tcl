# ----------------------------------------------------------------
# floorplan.tcl : bank pairs and their pin channels
# ----------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set sram_macro   $::env(SRAM_MACRO)
set stack        $::env(SRAM_STACK)
set master       [[ord::get_db] findMaster $sram_macro]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set stack_gap    [expr {[info exists ::env(SRAM_STACK_GAP)] ? $::env(SRAM_STACK_GAP) : 0.0}]
set level_pitch  [expr {$macro_height + $stack_gap}]
set column_height [expr {$stack * $macro_height + ($stack - 1) * $stack_gap}]
set channel      $::env(BANK_CHANNEL_WIDTH)
set pair_width   [expr {2 * $macro_width + $channel}]

# ----------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------
# The macro's pins lie on its west edge, read data nearest its origin.
# The low column is mirrored about y so that the pins of both face the
# channel, and the south pairs are flipped about x so that the read data
# of every pair faces the band between the rows. A column of stacked
# macros keeps one orientation, its bits 63:0 macro next to the band and
# the next one SRAM_STACK_GAP (um) further out.
set west_x [expr {$core_x0 + $::env(WEST_STRIP_WIDTH)}]
set east_x [expr {$core_x1 - $::env(EAST_STRIP_WIDTH) - $pair_width}]
set north_y [expr {$core_y1 - $column_height}]
set south_y $core_y0
set levels {{} 0 _lo 0 _hi 1}

set pairs {
    0 {west north}
    1 {east north}
    2 {west south}
    3 {east south}
}
set orientations {
    north,low MY   north,high R0
    south,low R180 south,high MX
}

# Macro origins go on the M4 tracks that the pins use: down for the north
# row and up for the south row, so that no macro leaves the core.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - $m4_origin}]
set pin_box   [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_macro} continue
    set name [$inst getName]
    if {![regexp {u_bank([0-3])[./]u_sram_(low|high)[./]u_macro(_lo|_hi)?$} $name -> bank half part]} {
        error "floorplan: $name is no bank macro"
    }
    set level [dict get $levels $part]
    if {$level >= $stack} {
        error "floorplan: $name lies outside a column of $stack"
    }
    lassign [dict get $pairs $bank] side row
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    if {$half eq "high"} {
        set x [expr {$x + $macro_width + $channel}]
    }
    set orientation [dict get $orientations $row,$half]
    if {$row eq "north"} {
        set y [expr {round(($north_y + $level * $level_pitch) * $dbu)}]
    } else {
        set y [expr {round(($south_y + ($stack - 1 - $level) * $level_pitch) * $dbu)}]
    }
    if {$orientation in {R0 MY}} {
        set pin [expr {$y + $pin_y}]
    } else {
        set pin [expr {$y + [$master getHeight] - $pin_y}]
    }
    set off [expr {($pin - $m4_origin) % $m4_pitch}]
    if {$row eq "north"} {
        set y [expr {$y - $off}]
    } elseif {$off} {
        set y [expr {$y + $m4_pitch - $off}]
    }
    place_macro -macro_name $name -location [list [format %.3f $x] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
    incr placed
}
if {$placed != 8 * $stack} {
    error "floorplan: placed $placed bank macros, expected [expr {8 * $stack}]"
}

# The space between stacked macros is there for the spacing of their M4
# obstructions alone, and carries no wire of M1 to M3. An M4 obstruction
# there stood as close to the outer macros' pins as the inner macro's had
# (run x64-11).
set gaps 0
if {$stack_gap > 0} {
    foreach inst [$block getInsts] {
        if {![regexp {u_macro_lo$} [$inst getName]]} continue
        set inner [$inst getBBox]
        set outer [[$block findInst [string map {u_macro_lo u_macro_hi} [$inst getName]]] getBBox]
        set y0 [expr {min([$inner yMax], [$outer yMax])}]
        set y1 [expr {max([$inner yMin], [$outer yMin])}]
        foreach layer {M1 M2 M3} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$inner xMin] $y0 [$inner xMax] $y1
        }
        incr gaps
    }
}

# ----------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------
# The tap step cuts the rows back by the halo around every macro, which
# keeps cells off its edges. The channel between the two macros of a pair
# gets a partial blockage, which admits the bank's address and write
# registers and hold buffers but keeps general logic out of the pin mouths.
#
# The blockage covers the channel's rows but not their end caps, which a
# blockage may not hold. The tap step cuts the rows later, so the cut is
# worked out here from the halo and the site grid in the same way.
set end_cap    [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site_width [[$end_cap getSite] getWidth]
set row_height [$end_cap getHeight]
set halo       [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
proc column_box {block bank half} {
    set box {}
    foreach inst [$block getInsts] {
        if {![regexp "u_bank$bank\[./\]u_sram_$half\[./\]u_macro" [$inst getName]]} continue
        set edge [$inst getBBox]
        if {![llength $box]} {
            set box [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]]
            continue
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$edge xMin])}] [expr {min($y0, [$edge yMin])}] \
                      [expr {max($x1, [$edge xMax])}] [expr {max($y1, [$edge yMax])}]]
    }
    return $box
}

set channels {}
foreach inst [$block getInsts] {
    if {![regexp {u_bank([0-3])[./]u_sram_low[./]u_macro(_lo)?$} [$inst getName] -> bank]} continue
    lassign [column_box $block $bank low] low_x0 low_y0 low_x1 low_y1
    lassign [column_box $block $bank high] high_x0
    set row_x0 [expr {[$core xMin] + int(ceil(double($low_x1 + $halo - [$core xMin]) / $site_width)) * $site_width}]
    set row_x1 [expr {[$core xMin] + int(floor(double($high_x0 - $halo - [$core xMin]) / $site_width)) * $site_width}]
    set row_y0 [expr {[$core yMin] + int(ceil(double($low_y0 - [$core yMin]) / $row_height)) * $row_height}]
    set row_y1 [expr {[$core yMin] + int(floor(double($low_y1 - [$core yMin]) / $row_height)) * $row_height}]
    lappend channels [list [expr {$row_x0 + [$end_cap getWidth]}] $row_y0 [expr {$row_x1 - [$end_cap getWidth]}] $row_y1]
}
foreach channel_box $channels {
    set blockage [odb::dbBlockage_create $block {*}$channel_box]
    $blockage setMaxDensity $::env(CHANNEL_MAX_DENSITY)
}

puts [format "floorplan: %d macros, %d pin channels at %d%% density, %d stack gaps closed to M1 to M3" \
    $placed [llength $channels] $::env(CHANNEL_MAX_DENSITY) $gaps]
