# ----------------------------------------------------------------
# final_timing.tcl : routed timing at each corner, power
# ----------------------------------------------------------------
# The flow's report reads the extracted parasitics once, which leaves
# the fast corner a few ps off. Each corner reads them here.
source [file join [file dirname [info script]] sram_clock.tcl]

set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only >> $report
    report_checks -path_delay min -scenes $scene -format slack_only >> $report
}
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -scenes slow >> $report
report_clock_skew -scenes fast >> $report
report_power -scene slow >> $report
report_sram_advance [sram_banks]
