# ----------------------------------------------------------------
# place_spares.tcl : spare cell groups placed and fixed
# ----------------------------------------------------------------
# The flow sources this file inside a procedure, and the procedures
# below share these variables.
global db dbu suffix core pair_boxes row_list obstacles site_width row_height

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------
# Cells are stacked in three rows, left to right. The nand0 inputs go to
# the tie-high net, so that both tie cells have loads; every other input
# goes to the tie-low net.
set suffix _ASAP7_75t_L
set group_rows {
    {dff0 SDFHx1 ao22 AO22x1 xor0 XOR2x1}
    {tielo TIELOx1 inv0 INVx1 nand0 NAND2x1 nor0 NOR2x1 ao21 AO21x1 oa21 OA21x2 inv1 INVx1 buf0 BUFx4 tiehi TIEHIx1}
    {dff1 SDFHx1 aoi22 AOI22x1 oai22 OAI22x1}
}
set clock_gate_role {icg0 ICGx1}
set tied_high {nand0}

foreach row $group_rows {
    foreach {role base} $row {
        if {[$db findMaster $base$suffix] eq "NULL"} {
            error "place_spares: no master $base$suffix"
        }
    }
}

# ----------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# A column of stacked macros counts as one, and its macros are kept in
# order from the band outwards.
set macros {}
set stacked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    if {![regexp {u_bank([0-3])[./]u_sram_(low|high)[./]u_macro(_lo|_hi)?$} [$inst getName] -> bank half part]} {
        error "place_spares: [$inst getName] is no bank macro"
    }
    set box [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]]
    if {[dict exists $macros $bank $half]} {
        lassign [dict get $macros $bank $half] x0 y0 x1 y1
        lassign $box bx0 by0 bx1 by1
        set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    dict set macros $bank $half [concat $box [list $inst]]
    dict set stacked $bank $half [expr {$part eq "_hi" ? 1 : 0}] $inst
}
if {[llength [dict keys $macros]] != 4} {
    error "place_spares: found bank pairs [dict keys $macros], expected 0 to 3"
}

# Pairs, pin channels and the regions between them
set halo $::env(MACRO_HALO)
set pair_boxes {}
set channels {}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set west_x1  $core_x1
set east_x0  $core_x0
set column_x0 $core_x0
set column_x1 $core_x1
set south_y1 $core_y0
set north_y0 $core_y1
foreach bank {0 1 2 3} {
    lassign [dict get $macros $bank low] lx0 ly0 lx1 ly1
    lassign [dict get $macros $bank high] hx0 hy0 hx1 hy1
    set px0 [expr {min($lx0, $hx0)}]
    set px1 [expr {max($lx1, $hx1)}]
    dict set pair_boxes $bank [list $px0 $ly0 $px1 $ly1]
    dict set channels $bank [list [expr {min($lx1, $hx1)}] $ly0 [expr {max($lx0, $hx0)}] $ly1]
    if {$px1 < $centre_x} {
        set west_x1   [expr {min($west_x1, $px0)}]
        set column_x0 [expr {max($column_x0, $px1)}]
    } else {
        set east_x0   [expr {max($east_x0, $px1)}]
        set column_x1 [expr {min($column_x1, $px0)}]
    }
    if {$ly1 < $centre_y} {
        set south_y1 [expr {max($south_y1, $ly1)}]
    } else {
        set north_y0 [expr {min($north_y0, $ly0)}]
    }
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc in_any_pair {x y margin} {
    dict for {bank box} $::pair_boxes {
        lassign $box x0 y0 x1 y1
        if {[inside $x $y [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------
# A regular grid of tiles over the core. A tile whose centre lies in the
# centre column or in the band between the macro rows gets a group. The
# strips beside the macros get a group per tile row down their middle,
# and each pin channel gets two, beside its address and enable pins and
# at the middle of its write-data pins.
set pitch    $::env(SPARE_PITCH)
set columns  [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
set rows     [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
set pitch_x  [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y  [expr {($core_y1 - $core_y0) / $rows}]

set sites {}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    set in_band [expr {$y > $south_y1 && $y < $north_y0}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set in_column [expr {$x > $column_x0 && $x < $column_x1}]
        if {!($in_band || $in_column) || [in_any_pair $x $y $halo]} continue
        lappend sites [list [format g%02d_%02d $column $row] grid - $x $y]
    }
    if {!$in_band} {
        set west [expr {($core_x0 + $west_x1) / 2}]
        set east [expr {($east_x0 + $core_x1) / 2}]
        lappend sites [list [format w%02d $row] west - $west $y]
        lappend sites [list [format e%02d $row] east - $east $y]
    }
}

# Pin places of a bank's macro, in the placed orientation
proc pin_span {inst pattern} {
    set low  1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    if {$low > $high} {
        error "place_spares: no pins $pattern on [$inst getName]"
    }
    list $low $high
}

# Fill is not placed in the channels, so a channel group stands against
# the tap cells at the channel's west end, through which its wells reach
# a tap. A channel beside stacked macros gets the two groups for each
# macro of the stack, numbered from the band outwards.
foreach bank {0 1 2 3} {
    lassign [dict get $channels $bank] cx0 cy0 cx1 cy1
    set x $cx0
    set levels [lsort -integer [dict keys [dict get $stacked $bank low]]]
    foreach level $levels {
        set inst [dict get $stacked $bank low $level]
        set group_level [expr {[llength $levels] > 1 ? $level : ""}]
        lassign [pin_span $inst {addr_in*}] a0 a1
        lassign [pin_span $inst {ce_in}] c0 c1
        lassign [pin_span $inst {wd_in*}] w0 w1
        lappend sites [list b${bank}a$group_level channel $bank $x [expr {(min($a0, $c0) + max($a1, $c1)) / 2}]]
        lappend sites [list b${bank}w$group_level channel $bank $x [expr {($w0 + $w1) / 2}]]
    }
}

# ----------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------
# Rows are cut at the macros. A group needs three stacked rows free of
# fixed cells (taps) and hard blockages over its width.
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] $row]
}

set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    foreach entry $row_list {
        lassign $entry row_y
        if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
            dict lappend obstacles $row_y [list [$box xMin] [$box xMax]]
        }
    }
}

proc row_at {y x0 x1} {
    foreach entry $::row_list {
        lassign $entry row_y row_x0 row_x1 row
        if {$row_y == $y && $x0 >= $row_x0 && $x1 <= $row_x1} {
            return $row
        }
    }
    return ""
}

proc span_free {y x0 x1} {
    if {![dict exists $::obstacles $y]} {
        return 1
    }
    foreach span [dict get $::obstacles $y] {
        lassign $span s0 s1
        if {$x0 < $s1 && $x1 > $s0} {
            return 0
        }
    }
    return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_width {row_cells} {
    set width 0
    foreach {role base} $row_cells {
        incr width [[$::db findMaster $base$::suffix] getWidth]
    }
    return $width
}

# Lower-left corner of the nearest spot, searched outwards from the site
proc find_spot {x y width height_rows} {
    set base_y [expr {[dbu $y] - $height_rows * $::row_height / 2}]
    set base_x [expr {[dbu $x] - $width / 2}]
    set reach [expr {round($::env(SPARE_SEARCH) / [um $::site_width])}]
    set y_origin [$::core yMin]
    set x_origin [$::core xMin]
    set row_index [expr {round(double($base_y - $y_origin) / $::row_height)}]
    set site_index [expr {round(double($base_x - $x_origin) / $::site_width)}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach dx [list $step [expr {-$step}]] {
            foreach dy {0 1 -1 2 -2} {
                set x0 [expr {$x_origin + ($site_index + $dx) * $::site_width}]
                set x1 [expr {$x0 + $width}]
                set ok 1
                for {set r 0} {$r < $height_rows} {incr r} {
                    set row_y [expr {$y_origin + ($row_index + $dy + $r) * $::row_height}]
                    if {[row_at $row_y $x0 $x1] eq "" || ![span_free $row_y $x0 $x1]} {
                        set ok 0
                        break
                    }
                }
                if {$ok} {
                    return [list $x0 [expr {$y_origin + ($row_index + $dy) * $::row_height}]]
                }
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------
# Groups
# ----------------------------------------------------------------
set power  [$block findNet VDD]
set ground [$block findNet VSS]
if {$power eq "NULL" || $ground eq "NULL"} {
    error "place_spares: no VDD or VSS net"
}

set table [open $::env(RESULTS_DIR)/spare_groups.tsv w]
puts $table "group\tregion\tbank\tx0_um\ty0_um\tx1_um\ty1_um\tcells\tclock_gate"

set index 0
set created 0
set group_boxes {}
set fixed_cells {}
foreach site $sites {
    lassign $site group region bank x y
    set contents $group_rows
    set clock_gate [expr {$index % 4 == 0}]
    if {$clock_gate} {
        lset contents 0 [concat [lindex $contents 0] $clock_gate_role]
    }
    incr index

    set width 0
    foreach row_cells $contents {
        set width [expr {max($width, [row_width $row_cells])}]
    }
    set spot [find_spot $x $y $width [llength $contents]]
    if {$spot eq ""} {
        error [format "place_spares: no free spot for group %s near (%.1f, %.1f)" $group $x $y]
    }
    lassign $spot spot_x spot_y

    set low  [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    set cells 0
    set row_y $spot_y
    foreach row_cells $contents {
        set row [row_at $row_y $spot_x [expr {$spot_x + $width}]]
        set cell_x $spot_x
        foreach {role base} $row_cells {
            set master [$db findMaster $base$suffix]
            set inst [odb::dbInst_create $block $master spare_${group}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [$master getWidth]}]
            incr cells
            foreach mterm [$master getMTerms] {
                set iterm [$inst findITerm [$mterm getName]]
                switch [$mterm getSigType] {
                    POWER  { $iterm connect $power; continue }
                    GROUND { $iterm connect $ground; continue }
                }
                if {$role eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $low
                } elseif {$role eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $high
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {$role in $tied_high ? $high : $low}]
                }
            }
            if {![string match SDFH* $base]} {
                $inst setDoNotTouch 1
            }
            lappend fixed_cells $inst
        }
        set row_y [expr {$row_y + $row_height}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr created $cells

    lappend group_boxes [list $spot_x $spot_y [expr {$spot_x + $width}] $row_y]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" $group $region $bank \
        [um $spot_x] [um $spot_y] [um [expr {$spot_x + $width}]] [um $row_y] $cells $clock_gate]
    foreach entry $row_list {
        lassign $entry y_row
        if {$y_row >= $spot_y && $y_row < $row_y} {
            dict lappend obstacles $y_row [list $spot_x [expr {$spot_x + $width}]]
        }
    }
}
close $table

# ----------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------
# The pin channels carry partial blockages, and the detailed placer
# rejects a fixed cell under one. Each blockage is cut around the groups
# inside it and keeps its density elsewhere.
proc subtract {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole h0 v0 h1 v1
    if {$h0 >= $x1 || $h1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$v0 > $y0} { lappend pieces [list $x0 $y0 $x1 $v0] }
    if {$v1 < $y1} { lappend pieces [list $x0 $v1 $x1 $y1] }
    set low  [expr {max($y0, $v0)}]
    set high [expr {min($y1, $v1)}]
    if {$h0 > $x0} { lappend pieces [list $x0 $low $h0 $high] }
    if {$h1 < $x1} { lappend pieces [list $h1 $low $x1 $high] }
    return $pieces
}

set cut 0
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || $density <= 0} continue
    set box [$blockage getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach hole $group_boxes {
        set pieces [concat {*}[lmap piece $pieces { subtract $piece $hole }]]
    }
    if {[llength $pieces] == 1} continue
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
        set blockage [odb::dbBlockage_create $block {*}$piece]
        $blockage setMaxDensity $density
    }
    incr cut
}

set counts {}
foreach site $sites {
    dict incr counts [lindex $site 1]
}
puts [format "place_spares: %d groups (%s), %d cells, grid %d x %d tiles of %.2f x %.2f um, %d channel blockages cut" \
    [llength $sites] [join [lmap {region count} $counts {format "%s %d" $region $count}] ", "] \
    $created $columns $rows $pitch_x $pitch_y $cut]
