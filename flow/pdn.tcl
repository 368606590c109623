# ----------------------------------------------------------------
# pdn.tcl : supply grid from M1 rails to M9 pins
# ----------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# M5 strap phase
# ----------------------------------------------------------------
# M7 carries no straps, only the via stacks from M5 up to M8, and these
# must miss the reserved tracks. Each M5 strap is therefore centred on
# the first free M7 track after a reserved one, and the strap pitch and
# the VDD to VSS step are whole multiples of the reserved stride.
set m7          [$tech findLayer $::env(RESERVED_LAYER)]
set m7_tracks   [[$block findTrackGrid $m7] getGridX]
set m7_pitch    [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set stride      [expr {$m7_pitch * $::env(RESERVED_TRACK_STRIDE)}]
set m5_width    0.120
set m5_step     [expr {double($stride) / $dbu}]
set m5_pitch    [expr {28 * $m5_step}]
set core_x0     [[$block getCoreArea] xMin]
set first_free  [expr {[lindex $m7_tracks 0] + $m7_pitch}]
set periods     [expr {int(ceil(double($core_x0 + 2 * $stride - $first_free) / $stride))}]
set m5_centre   [expr {$first_free + $periods * $stride}]
set m5_offset   [expr {double($m5_centre - $core_x0) / $dbu}]
set m5_spacing  [expr {$m5_step - $m5_width}]

# ----------------------------------------------------------------
# M6 strap phase
# ----------------------------------------------------------------
# The stacks stand at the M5 straps' x, on free M7 tracks, so only the
# phase of the M6 straps against the M8 straps in y decides whether one
# fits. The builder drops every stack with an M6 strap under or beside its
# crossing, and M6 pairs at 5.4 um drifted across the 5.6 um step of the
# M8 straps, which left twelve of them bare between y = 88 and 150 um.
# The M6 pitch is therefore the M8 step, and each M6 pair sits halfway
# between two M8 straps, 1.66 um clear of both. The M6 straps meet only
# the M5 straps, so they need not follow the 0.27 um cell rows. The M8
# and M9 straps, and so the block's pins, keep their pitch and offsets.
set m8_width    1.6
set m8_pitch    11.2
set m8_offset   2.0
set m8_step     [expr {$m8_pitch / 2}]
set m8_spacing  [expr {$m8_step - $m8_width}]
set m6_width    0.288
set m6_spacing  0.096
set m6_pitch    $m8_step
set m6_offset   [expr {$m8_offset + $m8_step / 2 - ($m6_width + $m6_spacing) / 2}]

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Single-column stacks on the M7 tracks keep each landing off its
# neighbours, and the cut pitches meet the V6 and V8 spacing rules.
# Eight rows at most keep the upright M6 landing of each stack at
# 0.600 um, within the deck's 0.64 um across M6, and put the V6 and V7
# rows on one pitch, so that M7 encloses every V7 at both ends.
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 8 -ongrid {M7} -min_width_layers {M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------
# The SRAM supply pins are M4 rails across the macro, met by the M5 straps
# that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $::env(SRAM_MACRO)] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

puts [format "pdn: M5 straps at %.3f um pitch from offset %.3f, centred on free %s tracks" \
    $m5_pitch $m5_offset $::env(RESERVED_LAYER)]
puts [format "pdn: M6 straps at %.3f um pitch from offset %.3f, between the M8 straps" $m6_pitch $m6_offset]
