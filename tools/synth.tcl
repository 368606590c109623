# ----------------------------------------------------------------
# synth.tcl : gatesyn synthesis of duplicate_removal
# ----------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR PLATFORM_DIR SDC RTL_FILES..
# SRAM_MACRO names the store's macro (fakeram_256x128 unless set).

lassign $argv out_dir platform_dir sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir   $platform_dir/lib/NLDM
set lef_dir   $platform_dir/lef
set sram_macro fakeram_256x128
if {[info exists ::env(SRAM_MACRO)]} {
    set sram_macro $::env(SRAM_MACRO)
}

set_thread_count 8

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
# The first library sets the units, so SS LVT leads. The macro comes last.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/$sram_macro.lib

read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/$sram_macro.lef]
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------
# The platform's bars, plus the flip-flops without a scan twin. Scan cells
# come in by layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# RVT stays out of mapping and is left to layout repair. Given RVT, the
# netlist came out 55% RVT with slow RVT buffers on the merge unit's wide
# fan-outs, where LVT with SLVT met the same clock in less area.
set_dont_use [get_lib_cells *_ASAP7_75t_R]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------
# Registers keep their names and the polarity of the RTL, so that the
# equivalence check and the scan swap can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Top-level units stay as modules, so that every cell carries the name
# of the unit that it belongs to.
set_keep_hierarchy {input_port input_arbiter slot_table store_bank compare_lane
                    dedup_control merge_unit output_drain csr_bridge csr_file}

read_rtl -top duplicate_removal $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Gates on a clock that stays enabled would otherwise go.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/duplicate_removal.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------
# Cells per unit and threshold flavour
# ----------------------------------------------------------------
set unit_patterns {
    u_port*         u_arbiter   u_slot_table    u_bank*
    gen_lane*       u_dedup_control             u_merge_unit
    u_output_drain  u_csr_*
}
set netlist [open $out_dir/duplicate_removal.v]
set cells {}
set areas {}
set flavours {L 0 R 0 SL 0}
while {[gets $netlist line] >= 0} {
    if {![regexp "^\\s*(\\S+_ASAP7_75t_(L|R|SL)|$sram_macro)\\s+\\\\?(\\S+)" $line -> master flavour name]} continue
    set unit top
    set path [string map {\\ ""} $name]
    foreach pattern $unit_patterns {
        if {[string match $pattern.* $path]} {
            set unit [lindex [split $path .] 0]
            if {[string match gen_lane* $unit]} { set unit [join [lrange [split $path .] 0 1] .] }
            break
        }
    }
    dict incr cells $unit
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    if {$flavour ne ""} { dict incr flavours $flavour }
}
close $netlist

set report [open $out_dir/unit_cells.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-20s %8d %12.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
    incr total_cells [dict get $cells $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-20s %8d %12.1f" total $total_cells $total_area]
set logic_cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
foreach flavour {L R SL} {
    puts $report [format "flavour %-4s %8d %6.1f%%" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / max(1, $logic_cells)}]]
}
close $report
puts [read [open $out_dir/unit_cells.txt]]
