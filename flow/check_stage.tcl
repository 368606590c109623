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
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)

set failures 0

# Constraints
# Spare flip-flops have their clock tied low, so their clock pins are
# the only unclocked ones that may stand. Any other finding is printed
# as check_setup gives it.
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
set spare_patterns [expr {[info exists ::env(STAGE_SPARES)] ? $::env(STAGE_SPARES) : ""}]

proc is_spare {pin patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $pin]} {
            return 1
        }
    }
    return 0
}

set sections {}
foreach line [split [string trimright $findings \n] \n] {
    if {[regexp {^\s} $line] && [llength $sections]} {
        lset sections end 1 [concat [lindex $sections end 1] [list [string trim $line]]]
    } else {
        lappend sections [list $line {}]
    }
}
foreach section $sections {
    lassign $section heading pins
    if {[regexp {unclocked register/latch pins} $heading] && [llength $spare_patterns]
        && [llength [lmap pin $pins { expr {[is_spare $pin $spare_patterns] ? [continue] : $pin} }]] == 0} {
        puts "check_stage: [llength $pins] unclocked clock pins, all of spare flip-flops"
        continue
    }
    puts $heading
    foreach pin $pins {
        puts "  $pin"
    }
}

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
