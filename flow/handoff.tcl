# ----------------------------------------------------------------
# handoff.tcl : abstract, netlist, parasitics, timing views, constraints
# ----------------------------------------------------------------
# HANDOFF_STEP is SS, FF or TT for that corner's parasitics and timing
# model, views for the abstract, netlist and constraints, or check to read
# the written views back. Each corner has a session of its own, because
# with several corners loaded every model gets the slow clock-to-output.
set step   $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set out    $::env(HANDOFF_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc read_corner_libs {corner} {
    upvar lib_dir lib_dir
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    # The SRAM has a typical view only, which serves every corner.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# The project's constraints in functional mode, after the tree
proc read_func_sdc {sdc} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE     func
    source $sdc
    set_propagated_clock [all_clocks]
}

if {$step in {SS FF TT}} {
    # ----------------------------------------------------------------
    # Parasitics and timing model of one corner
    # ----------------------------------------------------------------
    define_corners $step
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    read_corner_libs $step
    read_db $::env(HANDOFF_DB)

    # Extraction
    # The rules hold one model, which every corner takes.
    define_process_corner -ext_model_index 0 $step
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/${design}_$step.spef
    read_spef -corner $step $out/${design}_$step.spef

    # Constraints without driving cells
    # write_timing_model counts the clock port's driving cell into every
    # arc, so the model is written from a copy without set_driving_cell.
    set source [open $::env(HANDOFF_SDC)]
    set copy   [open $out/work/${design}_no_drive.sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
    }
    close $source
    close $copy
    read_func_sdc $out/work/${design}_no_drive.sdc

    # Timing model
    write_timing_model -corner $step -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
    report_checks -path_delay max -format slack_only
    report_checks -path_delay min -format slack_only
} elseif {$step eq "views"} {
    # ----------------------------------------------------------------
    # Abstract, netlist and constraints
    # ----------------------------------------------------------------
    define_corners SS
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    read_corner_libs SS
    read_db $::env(HANDOFF_DB)

    # Abstract
    # Merged shapes cover the reserved M7 tracks too, which the database
    # still holds as obstructions; exact shapes would give some 90 MB.
    write_abstract_lef $out/$design.lef

    # Netlist without physical-only cells
    # Fill, decap and tap cells have supply pins only.
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
        set mterms [[[ord::get_db] findMaster $master] getMTerms]
        if {[llength [lmap mterm $mterms { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]] == 0} {
            lappend physical $master
        }
    }
    puts "handoff: [llength $physical] physical-only masters left out: $physical"
    write_verilog -remove_cells $physical $out/$design.v

    # Functional constraints
    read_spef -corner SS $out/${design}_SS.spef
    read_func_sdc $::env(HANDOFF_SDC)
    write_sdc -digits 4 $out/$design.sdc
} elseif {$step eq "check"} {
    # ----------------------------------------------------------------
    # Views read back
    # ----------------------------------------------------------------
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "handoff: $design.lef holds no macro $design" }
    set supply 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { incr supply }
    }
    set obstructions [llength [$master getObstructions]]
    puts [format "handoff: lef %s %.3f x %.3f um, %d pins, %d supply pins, %d obstructions" $design \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength [$master getMTerms]] $supply $obstructions]

    # Late and early clock-to-output at the least slew and load
    proc clock_to_output {text pin} {
        set start [string first "pin(\"$pin\") \{" $text]
        set end   [string first "pin(" $text [expr {$start + 1}]]
        set late  -
        set early -
        foreach group [lrange [split [string map {"timing() \{" \x01} [string range $text $start $end]] \x01] 1 end] {
            if {![string match {*related_pin : "clk"*rising_edge*} $group]} continue
            regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $group -> value
            if {[string match *sdf_cond* $group]} { set early $value } else { set late $value }
        }
        list $early $late
    }

    foreach corner {SS FF TT} {
        set file $out/${design}_$corner.lib
        read_liberty $file
        set pins [llength [get_lib_pins ${design}_$corner/$design/*]]
        if {!$pins} { error "handoff: $file holds no cell $design" }
        set handle [open $file]
        set text   [read $handle]
        close $handle
        set arcs [regexp -all {timing\(\) \{} $text]
        set line "handoff: lib $corner $pins pins, $arcs arcs; clk to"
        foreach pin {out_data[0] out_data[128] out_data[255] out_valid} {
            lassign [clock_to_output $text $pin] early late
            if {$late eq "-"} { error "handoff: $file has no clock-to-output arc at $pin" }
            append line " $pin $early/$late"
        }
        puts "$line ps"
    }
}
