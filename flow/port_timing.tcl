# ----------------------------------------------------------------
# port_timing.tcl : setup and hold at the block's pins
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
    error "port_timing: STUDY_CORNER must be SS or FF, not $corner"
}
foreach needed [list $signoff_dir/layout/final.odb $signoff_dir/parasitics/$corner.spef $sdc_file] {
    if {![file readable $needed]} {
        error "port_timing: cannot read $needed"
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
        error "port_timing: no single SEQ $vt $corner library under $signoff_dir/liberty"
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
# Pins by interface
# ----------------------------------------------------------------
# Worst setup (SS) or hold (FF) at each group of ports, the clock-gate
# enables of the fit-worker buffers, and the hold of paths that leave the
# fit-worker port registers, which release 1.5 clocks ahead.
set check  [expr {$corner eq "SS" ? "max" : "min"}]
set groups [list \
    fit_worker_data   [get_ports {fw*_data[*]}] \
    fit_worker_valid  [get_ports {fw*_valid}] \
    register_inputs   [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}] \
    output_ready      [get_ports {out_ready}] \
    fit_worker_ready  [get_ports {fw*_ready}] \
    output_data       [get_ports {out_valid out_data[*]}] \
    register_outputs  [get_ports {csr_ack csr_rdata[*]}]]

set out [open $study_dir/port_timing_${mode}_$corner.tsv w]
puts $out "group\tcheck\tpaths\tworst_ps\tendpoint"
proc report_group {name paths} {
    global out check
    set worst 1e30
    set where -
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name [get_property $path endpoint]]
        }
    }
    if {![llength $paths]} { error "port_timing: no $check path for $name" }
    puts $out [format "%s\t%s\t%d\t%.1f\t%s" $name $check [llength $paths] $worst $where]
    puts [format "port_timing: %-22s %-3s %5d paths  worst %7.1f ps  %s" $name $check [llength $paths] $worst $where]
}

foreach {name ports} $groups {
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set paths [find_timing_paths -path_delay $check -from $ports -group_path_count 100000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $check -to $ports -group_path_count 100000 -endpoint_path_count 1]
    }
    report_group $name $paths
}

set gates [get_cells {u_port*.u_buffer_gate.u_icg}]
report_group port_gate_enables [find_timing_paths -path_delay $check -to [get_pins -of_objects $gates -filter "name == ENA"] \
    -group_path_count 100 -endpoint_path_count 1]

set port_registers [get_cells {u_port*.buffer*}]
report_group from_port_registers [find_timing_paths -path_delay $check -from [get_pins -of_objects $port_registers -filter "name == CLK"] \
    -group_path_count 100000 -endpoint_path_count 1]
close $out
puts "port_timing: done at $corner in mode $mode"
