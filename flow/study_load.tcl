# ----------------------------------------------------------------
# study_load.tcl : sign-off run at the slow corner, for studies
# ----------------------------------------------------------------
set signoff_dir $::env(STUDY_SIGNOFF)
set study_dir   $::env(STUDY_DIR)
set mode        $::env(STUDY_MODE)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM

# Libraries as sign-off loads them
# Sign-off's own copies of the sequential libraries drop the condition on
# the clock gates' enable setup arcs, so they are read in place of the kit's.
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                    SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $family $vt]
    }
    set sequential [exec find $signoff_dir/liberty -name asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    if {[llength $sequential] != 1} {
        error "study_load: no single SEQ $vt library under $signoff_dir/liberty"
    }
    read_liberty $sequential
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

# Layout and parasitics of the sign-off run
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/SS.spef

# Constraints after the tree
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]

# Checks as sign-off enables them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets asked for arrivals, after which a load set in the SDC
# is timed wrongly until the parasitics are read again.
read_spef $signoff_dir/parasitics/SS.spef
