# ----------------------------------------------------------------
# report_timing.tcl : slow-corner timing of a placed stage
# ----------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

# Slow corner only, LVT first as in synthesis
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

puts "timing: slow corner, placement parasitics, ideal clocks"
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Threshold flavours of the standard cells
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts [format "flavour %-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
