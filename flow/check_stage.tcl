# ----------------------------------------------------------------
# check_stage.tcl : constraints, macros and supplies of a stage
# ----------------------------------------------------------------
# Prints FAIL lines and exits 1 on a miss. The caller also fails on any
# warning of a constraint that matches nothing or of check_setup.
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                    AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)

set failures 0

# Constraints
check_setup -verbose

# Macros: placed, inside the die, on the grid, apart
set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set die   [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL  macro $name is [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL  macro $name leaves the die"
        incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL  macro $name is off the manufacturing grid"
        incr failures
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            puts "FAIL  macro $name overlaps $other"
            incr failures
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  supply $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "check_stage: FAIL, $failures misses"
    exit 1
}
puts "check_stage: [expr {[llength $boxes] / 5}] macros legal, supplies connected"
