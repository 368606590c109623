# ----------------------------------------------------------------
# handoff.tcl : abstract, netlist, parasitics, timing views, constraints
# ----------------------------------------------------------------
# HANDOFF_STEP names the session: SS, FF or TT (parasitics and func-mode
# timing model), shift-SS, shift-FF or shift-TT (shift-mode timing model),
# views, sdc, check, or compare-SS and compare-shift-SS for each corner.
# Each corner has a session of its own, because with several corners
# loaded every model gets the slow clock-to-output.
set step    $::env(HANDOFF_STEP)
set design  $::env(HANDOFF_DESIGN)
set out     $::env(HANDOFF_DIR)
set here    [file dirname [file normalize [info script]]]

proc read_corner_libs {corner} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    # The SRAM has a typical view only, which serves every corner.
    read_liberty -corner $corner $lib_dir/$::env(SRAM_MACRO).lib
}

proc load_corner {corner} {
    define_corners $corner
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    read_corner_libs $corner
    read_db $::env(HANDOFF_DB)

    # Layer resistance
    # A database read back from DEF holds no layer or via resistance, and
    # extraction then guesses it from the shapes, about a third high on
    # release 1.3's nets. The flow's values are set again after the
    # libraries, which give their unit, as every stage of the flow does.
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::here/final_rc.tcl
    check_layer_resistance
}

# Every routing layer up to the top signal layer, and every via below it,
# must carry a resistance, or extraction guesses it. Pins lie on M1.
proc check_layer_resistance {} {
    set tech    [ord::get_db_tech]
    set top     [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set missing {}
    foreach layer [$tech getLayers] {
        switch [$layer getType] {
            ROUTING { set inside [expr {[$layer getRoutingLevel] <= $top}] }
            CUT {
                set below  [$layer getLowerLayer]
                set level  [expr {$below eq "NULL" ? 0 : [$below getRoutingLevel]}]
                set inside [expr {$level >= 1 && $level < $top}]
            }
            default { continue }
        }
        if {$inside && [$layer getResistance] <= 0} {
            lappend missing [$layer getName]
        }
    }
    if {[llength $missing]} {
        error "handoff: no resistance on [join $missing { }], which extraction would guess"
    }
}

# The project's constraints in one mode, after the tree. They are read at
# global level, as the flow reads them, so that a grade's file can pass
# its settings to the block's file that it sources.
proc read_mode_sdc {sdc mode} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE     $mode
    uplevel #0 [list source $sdc]
    set_propagated_clock [all_clocks]
}

# write_timing_model counts the clock port's driving cell into every
# arc, so the models are written with set_driving_cell skipped, also in
# the files that the constraints source.
proc read_mode_sdc_without_drive {sdc mode} {
    set ::skipped_drives 0
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} { incr ::skipped_drives }
    try {
        read_mode_sdc $sdc $mode
    } finally {
        rename ::set_driving_cell {}
        rename ::handoff_set_driving_cell ::set_driving_cell
    }
    puts "constraints: [file tail $sdc] in mode $mode, $::skipped_drives set_driving_cell skipped"
}

# Every endpoint's worst setup and hold slack
proc endpoint_slacks {} {
    with_output_to_variable text {
        report_checks -path_delay min_max -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3
    }
    return $text
}

if {$step in {SS FF TT}} {
    # ----------------------------------------------------------------
    # Parasitics and func-mode timing model of one corner
    # ----------------------------------------------------------------
    load_corner $step

    # Extraction
    # The rules hold one model, which every corner takes.
    define_process_corner -ext_model_index 0 $step
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/${design}_$step.spef
    read_spef -corner $step $out/${design}_$step.spef

    # Timing model
    read_mode_sdc_without_drive $::env(HANDOFF_SDC) func
    write_timing_model -corner $step -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
    report_checks -path_delay max -format slack_only
    report_checks -path_delay min -format slack_only
} elseif {[regexp {^shift-(SS|FF|TT)$} $step -> corner]} {
    # ----------------------------------------------------------------
    # Shift-mode timing model of one corner
    # ----------------------------------------------------------------
    load_corner $corner
    read_spef -corner $corner $out/${design}_$corner.spef
    read_mode_sdc_without_drive $::env(HANDOFF_SDC) shift
    write_timing_model -corner $corner -library_name ${design}_shift_$corner -cell_name $design \
        $out/${design}_shift_$corner.lib
    report_checks -path_delay max -format slack_only
    report_checks -path_delay min -format slack_only
} elseif {$step eq "views"} {
    # ----------------------------------------------------------------
    # Abstract, netlist and constraints
    # ----------------------------------------------------------------
    load_corner SS
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]

    # Abstract
    # The writer merges each layer's shapes, and on M7 that closes the
    # reserved tracks too. Exact shapes would give some 90 MB.
    write_abstract_lef $out/work/${design}_merged.lef

    # Reserved tracks
    # The M7 obstruction is replaced by one strip over each run of tracks
    # between two reserved ones, from edge to edge.
    set layer  [$tech findLayer $::env(RESERVED_LAYER)]
    set stride $::env(RESERVED_TRACK_STRIDE)
    if {[$layer getDirection] ne "VERTICAL"} {
        error "handoff: [$layer getName] is not vertical, which the strips assume"
    }
    set half   [expr {[$layer getWidth] / 2}]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set last   [expr {[llength $tracks] - 1}]
    set strips {}
    for {set index 0} {$index <= $last} {incr index} {
        if {$index % $stride == 0} continue
        set end $index
        while {$end < $last && ($end + 1) % $stride != 0} { incr end }
        set x0 [expr {$index == 0 ? [$die xMin] : [lindex $tracks $index] - $half}]
        set x1 [expr {$end == $last ? [$die xMax] : [lindex $tracks $end] + $half}]
        lappend strips [list $x0 $x1]
        set index $end
    }
    set starts [lmap strip $strips { lindex $strip 0 }]
    set reserved [expr {($last + $stride) / $stride}]

    # Every M7 shape of the block must lie within a strip, or the abstract
    # would show a reserved track free where the block has metal.
    set spans {}
    set shape [odb::dbShape]
    set wires [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wires begin $wire
            while {[$wires next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
                        }
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    lappend spans [list [$shape xMin] [$shape xMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach part [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    if {[$part getTechLayer] eq $layer} { lappend spans [list [$part xMin] [$part xMax]] }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} { lappend spans [list [$box xMin] [$box xMax]] }
            }
        }
    }
    foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
        set master [[ord::get_db] findMaster $master]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        foreach box $boxes {
            if {[$box getTechLayer] eq $layer} {
                error "handoff: [$master getName] has shapes on [$layer getName], which the strips do not follow"
            }
        }
    }
    set outside 0
    foreach span $spans {
        lassign $span x0 x1
        set at [lsearch -integer -bisect $starts $x0]
        if {$at < 0 || $x1 > [lindex $strips $at 1]} { incr outside }
    }
    if {$outside} {
        error "handoff: $outside of [llength $spans] [$layer getName] shapes of the block lie outside the abstract's strips"
    }

    # The strips count as wires of the minimum width for spacing, as the
    # single wires under them are, so that a link on a reserved track needs
    # only the minimum spacing. Coordinates are in microns.
    proc micron {value} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        format %.*f [expr {int(ceil(log10($dbu)))}] [expr {double($value) / $dbu}]
    }
    set obstruct [list "    LAYER [$layer getName] DESIGNRULEWIDTH [micron [$layer getWidth]] ;"]
    foreach strip $strips {
        lassign $strip x0 x1
        lappend obstruct "     RECT  [micron $x0] [micron [$die yMin]] [micron $x1] [micron [$die yMax]] ;"
    }
    set source [open $out/work/${design}_merged.lef]
    set target [open $out/$design.lef w]
    set inside  0
    set skip    0
    set written 0
    foreach line [split [string trimright [read $source] \n] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set inside 1
        } elseif {$inside && [lindex $words 0] eq "END"} {
            if {!$written} { puts $target [join $obstruct \n] }
            set inside  0
            set skip    0
            set written 1
        } elseif {$inside && [lindex $words 0] eq "LAYER"} {
            set skip [expr {[lindex $words 1] eq [$layer getName]}]
            if {$skip && !$written} {
                puts $target [join $obstruct \n]
                set written 1
            }
        }
        if {!$skip} { puts $target $line }
    }
    close $source
    close $target
    if {!$written} { error "handoff: $design.lef has no obstructions to replace" }
    puts "handoff: abstract [$layer getName] obstruction in [llength $strips] strips beside $reserved reserved\
        tracks of [llength $tracks], all [llength $spans] [$layer getName] shapes of the block within them"

    # Netlist without physical-only cells
    # Fill, decap and tap cells have supply pins only.
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
        set mterms [[[ord::get_db] findMaster $master] getMTerms]
        if {[llength [lmap mterm $mterms { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]] == 0} {
            lappend physical $master
        }
    }
    puts "handoff: [llength $physical] physical-only masters left out: $physical"
    write_verilog -remove_cells $physical $out/$design.v

    # Functional constraints
    # The project's file is read as sign-off reads it, and its endpoint
    # slacks are kept for the read-back of the written file.
    read_spef -corner SS $out/${design}_SS.spef
    read_mode_sdc $::env(HANDOFF_SDC) func
    set handle [open $out/work/endpoint_slacks_project.txt w]
    puts -nonewline $handle [endpoint_slacks]
    close $handle
    source $here/handoff_sdc.tcl
    write_handoff_sdc $::env(HANDOFF_SDC) $out/$design.sdc func
} elseif {$step eq "sdc"} {
    # ----------------------------------------------------------------
    # Constraints read back
    # ----------------------------------------------------------------
    load_corner SS
    read_spef -corner SS $out/${design}_SS.spef
    source $here/handoff_sdc.tcl
    check_handoff_sdc $out/$design.sdc

    # Same endpoint slacks as the project's file gives
    set handle [open $out/work/endpoint_slacks_project.txt]
    set expected [read $handle]
    close $handle
    set found [endpoint_slacks]
    set handle [open $out/work/endpoint_slacks_handoff.txt w]
    puts -nonewline $handle $found
    close $handle
    set endpoints [regexp -all -line {\(MET\)|\(VIOLATED\)} $found]
    if {$found ne $expected} {
        error "handoff: $design.sdc gives other endpoint slacks than the project's constraints (work/endpoint_slacks_*.txt)"
    }
    puts "handoff: sdc gives the project's slack at all $endpoints setup and hold endpoints (SS)"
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
    set obstructions [$master getObstructions]
    set strips [llength [lmap box $obstructions {
        expr {[[$box getTechLayer] getName] eq $::env(RESERVED_LAYER) ? 1 : [continue]}
    }]]
    puts [format "handoff: lef %s %.3f x %.3f um, %d pins, %d supply pins, %d obstructions, %d on %s" $design \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength [$master getMTerms]] $supply [llength $obstructions] $strips $::env(RESERVED_LAYER)]

    # Late and early clock-to-output at the least slew and load
    proc clock_to_output {text pin} {
        set start [string first "pin(\"$pin\") \{" $text]
        set end   [string first "pin(" $text [expr {$start + 1}]]
        if {$end < 0} { set end [string length $text] }
        set late  -
        set early -
        foreach group [lrange [split [string map {"timing() \{" \x01} [string range $text $start $end]] \x01] 1 end] {
            if {![string match {*related_pin : "clk"*rising_edge*} $group]} continue
            regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $group -> value
            if {[string match *sdf_cond* $group]} { set early $value } else { set late $value }
        }
        list $early $late
    }

    # Shift mode is read at the scan outputs of the clk chains
    foreach view {SS FF TT shift_SS shift_FF shift_TT} {
        set file $out/${design}_$view.lib
        read_liberty $file
        set pins [llength [get_lib_pins ${design}_$view/$design/*]]
        if {!$pins} { error "handoff: $file holds no cell $design" }
        set handle [open $file]
        set text   [read $handle]
        close $handle
        set arcs [regexp -all {timing\(\) \{} $text]
        set line "handoff: lib [string map {_ -} $view] $pins pins, $arcs arcs; clk to"
        set outputs {out_data[0] out_data[128] out_data[255] out_valid}
        if {[string match shift_* $view]} { set outputs {scan_out[0] scan_out[7] scan_out[14]} }
        foreach pin $outputs {
            lassign [clock_to_output $text $pin] early late
            if {$late eq "-"} { error "handoff: $file has no clock-to-output arc at $pin" }
            append line " $pin $early/$late"
        }
        puts "$line ps"
    }
} elseif {[regexp {^compare-(shift-)?(SS|FF|TT)$} $step -> shift corner]} {
    # ----------------------------------------------------------------
    # Timing model against the block
    # ----------------------------------------------------------------
    set view [expr {$shift eq "" ? $corner : "shift_$corner"}]
    load_corner $corner
    read_spef -corner $corner $out/${design}_$corner.spef
    read_mode_sdc_without_drive $::env(HANDOFF_SDC) [expr {$shift eq "" ? "func" : "shift"}]
    source [file join $here .. scripts compare_timing_model.tcl]
    compare_timing_model $out/${design}_$view.lib [string map {_ -} $view] $out/work/compare_$view.txt
} else {
    error "handoff: unknown step $step"
}
