# ----------------------------------------------------------------
# duplicate_removal.sdc : clocks, ports and crossings for all modes
# ----------------------------------------------------------------
# Times in ps, capacitances in fF. Sign-off names the mode in SIGNOFF_MODE
# (func or shift). Without it the file gives the layout flow's view: func
# clocks with scan_en and test_mode left free, so that repair also sees the
# shift paths.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "duplicate_removal.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
# The core clock runs at 1,176 ps. A speed grade's own file names its
# period in grade_clk_period and then reads this one, which takes the
# setting up, so that a later read of this file alone gives the block's.
if {[info exists ::grade_clk_period]} {
    set func_period $::grade_clk_period
    unset ::grade_clk_period
} else {
    set func_period 1176
}
if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $func_period
}
set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The store's SRAM macro (256x128, or 256x64 in release 1.6) has a
# typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ----------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------
set test_inputs [get_ports {scan_en test_mode}]

if {$mode eq "func"} {
    # Functional mode holds both test controls low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode off, which selects the synchronized resets.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode runs with the scan enable held high.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode holds test mode on, so the reset inputs drive the logic directly.
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports {out_valid out_data[*]}]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set fw_inputs   [get_ports {fw*_valid fw*_data[*]}]
set fw_outputs  [get_ports {fw*_ready}]
set out_inputs  [get_ports {out_ready}]
set out_outputs [get_ports {out_valid out_data[*]}]
set csr_inputs  [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]

# Scan chain 15 holds the reg_clk domain, chains 0 to 14 the clk domain.
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_inputs  "scan_in\[$chain\]"
    lappend scan_core_outputs "scan_out\[$chain\]"
}
set scan_core_inputs     [get_ports $scan_core_inputs]
set scan_core_outputs    [get_ports $scan_core_outputs]
set scan_register_input  [get_ports {scan_in[15]}]
set scan_register_output [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
    set shift_budget 4000

    set_input_delay  {*}$core -max $shift_budget [concat $fw_inputs $out_inputs $scan_core_inputs $test_inputs [get_ports rst_n]]
    set_input_delay  {*}$core -min 0             [concat $fw_inputs $out_inputs $scan_core_inputs $test_inputs [get_ports rst_n]]
    set_output_delay {*}$core -max $shift_budget [concat $fw_outputs $out_outputs $scan_core_outputs]
    set_output_delay {*}$core -min 0             [concat $fw_outputs $out_outputs $scan_core_outputs]

    set_input_delay  {*}$register -max $shift_budget [concat $csr_inputs $scan_register_input [get_ports reg_rst_n]]
    set_input_delay  {*}$register -min 0             [concat $csr_inputs $scan_register_input [get_ports reg_rst_n]]
    set_output_delay {*}$register -max $shift_budget [concat $csr_outputs $scan_register_output]
    set_output_delay {*}$register -min 0             [concat $csr_outputs $scan_register_output]
} else {
    # Fit-worker port
    set_input_delay  {*}$core -max 470 $fw_inputs
    set_input_delay  {*}$core -min 0   $fw_inputs
    set_output_delay {*}$core -max 470 $fw_outputs
    set_output_delay {*}$core -min 0   $fw_outputs

    # Output port
    set_input_delay  {*}$core -max 590 $out_inputs
    set_input_delay  {*}$core -min 0   $out_inputs
    set_output_delay {*}$core -max 590 $out_outputs
    set_output_delay {*}$core -min 0   $out_outputs

    # Register port
    set_input_delay  {*}$register -max 4000 $csr_inputs
    set_input_delay  {*}$register -min 0    $csr_inputs
    set_output_delay {*}$register -max 4000 $csr_outputs
    set_output_delay {*}$register -min 0    $csr_outputs

    # Scan ports at the share of the period that shift mode gives them
    set scan_budget [expr {round(0.4 * $clk_period)}]
    set_input_delay  {*}$core     -max $scan_budget $scan_core_inputs
    set_input_delay  {*}$core     -min 0            $scan_core_inputs
    set_output_delay {*}$core     -max $scan_budget $scan_core_outputs
    set_output_delay {*}$core     -min 0            $scan_core_outputs
    set_input_delay  {*}$register -max $scan_budget $scan_register_input
    set_input_delay  {*}$register -min 0            $scan_register_input
    set_output_delay {*}$register -max $scan_budget $scan_register_output
    set_output_delay {*}$register -min 0            $scan_register_output

    # Resets and free test controls count from the clock edge, so that
    # their endpoints are timed. The bounds below replace the cycle.
    set_input_delay {*}$core     0 [get_ports rst_n]
    set_input_delay {*}$register 0 [get_ports reg_rst_n]
    if {$mode eq "flow"} {
        set_input_delay {*}$core 0 $test_inputs
    }
}

if {$mode eq "func"} {
    # Scan data moves only in shift mode, where it is timed.
    set_false_path -from [get_ports {scan_in[*]}]
    # Scan data moves only in shift mode, where it is timed.
    set_false_path -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------
# Resets and test controls
# ----------------------------------------------------------------
# Bounds here ignore clock latency and end on registers, so they hold for
# the synchronizer inputs whatever the tree does, and leave paths to the
# ports to the port budgets.
set crossing_bound $func_period

if {$mode ne "shift"} {
    # rst_n is asynchronous and, out of test mode, enters only the first stages of its two reset synchronizers.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [all_registers]
    # reg_rst_n is asynchronous and, out of test mode, enters only the first stage of its reset synchronizer.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to [all_registers]
}

# The flow keeps the resets' hold checks, which shift mode times, so that
# hold repair covers the synchronizer inputs as well.
if {$mode eq "func"} {
    # The synchronizers take rst_n at any phase, so no hold check applies to it.
    set_false_path -hold -from [get_ports rst_n]
    # The synchronizer takes reg_rst_n at any phase, so no hold check applies to it.
    set_false_path -hold -from [get_ports reg_rst_n]
}

if {$mode eq "flow"} {
    # The flow leaves scan_en free, so it gets a buffer tree and the shift paths get repaired. It is static in every signed-off mode.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [all_registers]
    # A static input has no hold check.
    set_false_path -hold -from [get_ports scan_en]
    # The flow leaves test_mode free. It is static in every signed-off mode and selects the resets in both clock domains.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports test_mode] -to [all_registers]
    # A static input has no hold check.
    set_false_path -hold -from [get_ports test_mode]
    # Resets and test controls reach the ports only through the test-mode bypass, which shift mode times at 10 ns.
    set_false_path -from [get_ports {rst_n reg_rst_n scan_en test_mode}] -to [all_outputs]
}

# ----------------------------------------------------------------
# Crossings between reg_clk and clk
# ----------------------------------------------------------------
# Request and acknowledge cross as levels into two-flop synchronizers, and
# the address, write data and read data that they qualify stay stable until
# the far side has seen the level. Every register path between the two
# clocks is one of these.

set register_domain [all_registers -clock reg_clk]
set core_domain     [all_registers -clock clk]

# Crossing data must settle within one core period, ahead of the synchronized level that qualifies it.
set_max_delay $crossing_bound -ignore_clock_latency -from $register_domain -to $core_domain
# Crossing data must settle within one core period, ahead of the synchronized level that qualifies it.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_domain -to $register_domain
# The receiving synchronizer or the held qualifier makes these paths safe at any phase.
set_false_path -hold -from $register_domain -to $core_domain
# The receiving synchronizer or the held qualifier makes these paths safe at any phase.
set_false_path -hold -from $core_domain -to $register_domain
