# ----------------------------------------------------------------
# sram_paths.tcl : worst setup through each SRAM macro
# ----------------------------------------------------------------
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
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Read paths leave the macro's data pins, write paths end at its inputs
puts "sram_paths: slow corner, placement parasitics, ideal clocks"
puts [format "sram_paths: %-34s %9s %9s %9s" macro read_ps write_ps read_um]
foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
            expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set name [string map {\\ {}} $inst]
    set read  [find_timing_paths -from [get_pins $name/rd_out*] -path_delay max -group_path_count 1]
    set write [find_timing_paths -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                   -path_delay max -group_path_count 1]
    set read_slack  [expr {[llength $read]  ? [get_property [lindex $read 0] slack] : "none"}]
    set write_slack [expr {[llength $write] ? [get_property [lindex $write 0] slack] : "none"}]
    set length 0.0
    if {[llength $read]} {
        set end [[lindex $read 0] endpoint]
        set box [[[ord::get_db_block] findInst $inst] getBBox]
        lassign [[[sta::sta_to_db_inst [$end instance]] getBBox] xMin] end_x
        set end_box [[sta::sta_to_db_inst [$end instance]] getBBox]
        set dbu [[ord::get_db_block] getDefUnits]
        set length [expr {(abs([$end_box xMin] - [$box xMax]) + abs([$end_box yMin] - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    }
    puts [format "sram_paths: %-34s %9s %9s %9.1f" $name $read_slack $write_slack $length]
}
