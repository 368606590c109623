# ----------------------------------------------------------------
# clock_arrival.tcl : clock arrival at every register and macro
# ----------------------------------------------------------------
set signoff_dir $::env(STUDY_SIGNOFF)
set study_dir   $::env(STUDY_DIR)
set sdc_file    $::env(STUDY_SDC)
set corner      $::env(STUDY_CORNER)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM

set mode func
if {[info exists ::env(STUDY_MODE)]} {
    set mode $::env(STUDY_MODE)
}
set roles {SS slow FF fast}
if {![dict exists $roles $corner]} {
    error "clock_arrival: STUDY_CORNER must be SS or FF, not $corner"
}
foreach needed [list $signoff_dir/layout/final.odb $signoff_dir/parasitics/$corner.spef $sdc_file] {
    if {![file readable $needed]} {
        error "clock_arrival: cannot read $needed"
    }
}

# ----------------------------------------------------------------
# Libraries, layout and parasitics of the sign-off run
# ----------------------------------------------------------------
# The kit's timing groups from output ports, which sign-off also silences
suppress_message STA 1212

# Sign-off's own copies of the sequential libraries are read in place of
# the kit's, as sign-off reads them.
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
    }
    set sequential [exec find $signoff_dir/liberty -name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    if {[llength $sequential] != 1} {
        error "clock_arrival: no single SEQ $vt $corner library under $signoff_dir/liberty"
    }
    read_liberty $sequential
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner.spef

# ----------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets in the SDC ask for arrivals, after which a load set
# there is timed wrongly until the parasitics are read again.
read_spef $signoff_dir/parasitics/$corner.spef

# ----------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------
# Both the early and the late arrival of the rising edge are written,
# with the sign-off derates: setup takes the late launch and the early
# capture, hold the reverse, so a fix may move neither.
proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock_arrival: no $property at [plain_name $pin] ($value)"
    }
    format %.3f $value
}

set rows {}
foreach clock {clk reg_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock_arrival: mode $mode has no clock $clock"
    }
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        error "clock_arrival: no register of clock $clock"
    }
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set kind register
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            set kind macro
        }
        set net  [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            error "clock_arrival: clock pin [plain_name $pin] is on no net"
        }
        lappend rows [list [plain_name $pin] $clock $kind [plain_name $net] \
            [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise]]
    }
}

# ----------------------------------------------------------------
# Table
# ----------------------------------------------------------------
file mkdir $study_dir
set table $study_dir/clock_arrival_${mode}_$corner.tsv
set handle [open $table.partial w]
puts $handle "# written by flow/clock_arrival.tcl from $signoff_dir, mode $mode, corner $corner"
puts $handle [join {sink clock kind clock_net rise_early_ps rise_late_ps} \t]
foreach row [lsort -index 0 $rows] {
    puts $handle [join $row \t]
}
close $handle
file rename -force $table.partial $table

set counts {}
foreach row $rows {
    dict incr counts "[lindex $row 1] [lindex $row 2]"
}
puts "clock_arrival: [llength $rows] sinks at $corner, mode $mode, in $table"
dict for {key count} $counts {
    puts [format "  %-18s %6d" $key $count]
}
