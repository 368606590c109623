# ----------------------------------------------------------------
# clock_branches.tcl : clock insertion, skew and leaf slew by branch
# ----------------------------------------------------------------
set signoff_dir $::env(STUDY_SIGNOFF)
set study_dir   $::env(STUDY_DIR)
set sdc_file    $::env(STUDY_SDC)
set corner      $::env(STUDY_CORNER)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM

set roles {SS slow FF fast TT typical}
if {![dict exists $roles $corner]} {
    error "clock_branches: STUDY_CORNER must be SS, FF or TT, not $corner"
}
foreach needed [list $signoff_dir/layout/final.odb $signoff_dir/layout/final.def \
                    $signoff_dir/parasitics/$corner.spef $sdc_file] {
    if {![file readable $needed]} {
        error "clock_branches: cannot read $needed"
    }
}

# ----------------------------------------------------------------
# Libraries, layout and parasitics of the sign-off run
# ----------------------------------------------------------------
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
        error "clock_branches: no single SEQ $vt $corner library under $signoff_dir/liberty"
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
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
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
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------
# Branches
# ----------------------------------------------------------------
proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc master_of {cell} {
    get_property $cell ref_name
}

# The clock gate that a net hangs from, or root for the clock port itself
proc net_branch {net} {
    set name [get_full_name $net]
    if {[dict exists $::net_branches $name]} {
        return [dict get $::net_branches $name]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
        set branch root
    } else {
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [master_of $cell]
        if {[string match ICG* $master]} {
            set branch [plain_name $cell]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    dict set ::gate_pins $branch $pin
                    dict lappend ::leaf_nets [get_full_name [get_nets -of_objects $pin]] $pin
                }
            }
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set branch [net_branch [get_nets -of_objects $input]]
        } else {
            error "clock_branches: clock net $name is driven by [plain_name $cell] ($master)"
        }
    }
    dict set ::net_branches $name $branch
    return $branch
}

# Midpoint of the early and late rising arrival, which the 5% derates
# place either side of the underated one
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "clock_branches: no arrival at [plain_name $pin] ($value)"
        }
    }
    expr {($early + $late) / 2.0}
}

set net_branches {}
set branch_pins  {}
set gate_pins    {}
set leaf_nets    {}
foreach clock {clk reg_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock_branches: no clock $clock"
    }
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        error "clock_branches: no register of clock $clock"
    }
    foreach pin $pins {
        set cell   [get_cells -of_objects $pin]
        set master [master_of $cell]
        set net    [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            error "clock_branches: clock pin [plain_name $pin] is on no net"
        }
        dict lappend leaf_nets [get_full_name $net] $pin
        set branch [net_branch $net]
        if {$master eq $::env(SRAM_MACRO)} {
            set branch "SRAM taps"
        } elseif {$clock eq "reg_clk"} {
            set branch "reg_clk [expr {$branch eq {root} ? {ungated} : $branch}]"
        } elseif {$branch eq "root"} {
            set branch ungated
        }
        dict lappend branch_pins $branch $pin
    }
}

proc summary {pins} {
    set values {}
    foreach pin $pins {
        lappend values [arrival $pin]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

file mkdir $study_dir
set table $study_dir/clock_branches_$corner.tsv
set handle [open $table w]
puts $handle "# written by flow/clock_branches.tcl from $signoff_dir, mode func, corner $corner"
puts $handle "# arrival is the midpoint of the early and late rising arrival, skew is max - min"
puts $handle [join {branch sinks min_ps mean_ps max_ps skew_ps gate_pin_ps} \t]
set order [concat ungated [lsort [lsearch -all -inline -not -regexp [dict keys $branch_pins] {^(ungated|SRAM taps|reg_clk)}]] \
               [lsearch -all -inline -regexp [dict keys $branch_pins] {^(SRAM taps|reg_clk)}]]
puts [format "clock_branches: corner %s, %-44s %6s %8s %8s %8s %8s %8s" $corner branch sinks min mean max skew gate]
foreach branch $order {
    set pins [dict get $branch_pins $branch]
    lassign [summary $pins] low mean high
    set gate ""
    if {[dict exists $gate_pins $branch]} {
        set gate [format %.1f [arrival [dict get $gate_pins $branch]]]
    }
    puts $handle [join [list $branch [llength $pins] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
                            [format %.1f [expr {$high - $low}]] $gate] \t]
    puts [format "  %-60s %6d %8.1f %8.1f %8.1f %8.1f %8s" $branch [llength $pins] $low $mean $high [expr {$high - $low}] $gate]
}
set clk_pins {}
dict for {branch pins} $branch_pins {
    if {![regexp {^(SRAM taps|reg_clk)} $branch]} {
        lappend clk_pins {*}$pins
    }
}
lassign [summary $clk_pins] low mean high
puts $handle [join [list "all clk registers" [llength $clk_pins] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
                        [format %.1f [expr {$high - $low}]] ""] \t]
puts [format "  %-60s %6d %8.1f %8.1f %8.1f %8.1f" "all clk registers" [llength $clk_pins] $low $mean $high [expr {$high - $low}]]
close $handle

# ----------------------------------------------------------------
# SRAM clock advance
# ----------------------------------------------------------------
# Registers of a bank are the start points of the worst path into each
# macro input and the end points of its read data, as the flow's own
# report finds them.
proc sram_registers {macros} {
    set register_clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
    }
    set neighbours {}
    foreach name $macros {
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        foreach path [find_timing_paths -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
            set start [get_property $path startpoint]
            if {![get_property $start is_port]} {
                dict set neighbours [get_full_name [get_cells -of_objects $start]] 1
            }
        }
        foreach cell [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -only_cells] {
            dict set neighbours [get_full_name $cell] 1
        }
    }
    set clock_pins {}
    foreach cell [dict keys $neighbours] {
        if {[dict exists $register_clock_pins $cell/CLK]} {
            lappend clock_pins [get_pins $cell/CLK]
        }
    }
    return $clock_pins
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend banks [lindex [split [$inst getName] .] 0] [$inst getName]
    }
}
if {![dict size $banks]} {
    error "clock_branches: no SRAM in the layout"
}

set minimum ""
if {[info exists ::env(STUDY_MIN_ADVANCE)] && $::env(STUDY_MIN_ADVANCE) ne ""} {
    set minimum $::env(STUDY_MIN_ADVANCE)
}
set failed 0
set table $study_dir/sram_advance_$corner.tsv
set handle [open $table w]
puts $handle "# written by flow/clock_branches.tcl from $signoff_dir, mode func, corner $corner"
puts $handle [join {bank macro registers sram_clk_ps register_mean_ps advance_ps} \t]
dict for {bank macros} $banks {
    set clock_pins [sram_registers $macros]
    if {![llength $clock_pins]} {
        error "clock_branches: no register found that writes or reads $bank"
    }
    lassign [summary $clock_pins] low mean high
    foreach name $macros {
        set tap [arrival [get_pins $name/clk]]
        set advance [expr {$mean - $tap}]
        set plain [string map {\\ {}} $name]
        puts $handle [join [list $bank $plain [llength $clock_pins] [format %.1f $tap] [format %.1f $mean] \
                                [format %.1f $advance]] \t]
        puts [format "sram_advance: %s %-28s %4d registers  tap %6.1f  registers %6.1f  advance %5.1f ps" \
                  $corner $plain [llength $clock_pins] $tap $mean $advance]
        if {$minimum ne "" && $advance < $minimum} {
            puts [format "FAIL sram_advance: %s advance %.1f ps at %s, below %s ps" $plain $advance $corner $minimum]
            set failed 1
        }
    }
}
close $handle

# ----------------------------------------------------------------
# Leaf slew at TT, as built and with room for a fix
# ----------------------------------------------------------------
# A metal-only fix may add one flip-flop and some wire to any leaf. Its
# load is added to the parasitics at the worst clock pin of each leaf
# net, because set_load on a net drops the net's parasitics.
proc worst_slew {pins} {
    set worst 0.0
    set where ""
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "clock_branches: no $property at [plain_name $pin]"
            }
            if {$value > $worst} {
                set worst $value
                set where $pin
            }
        }
    }
    list $worst $where
}

if {$corner eq "TT"} {
    set extra_cell $::env(STUDY_EXTRA_CELL)
    set extra_wire $::env(STUDY_EXTRA_WIRE)
    set extra_pin  0.0
    foreach lib_pin [get_lib_pins */$extra_cell/CLK] {
        set extra_pin [expr {max($extra_pin, [get_property $lib_pin capacitance])}]
    }
    if {$extra_pin <= 0.0} {
        error "clock_branches: no clock pin capacitance for $extra_cell"
    }

    set leaves $study_dir/leaf_nets_TT.tsv
    set handle [open $leaves w]
    puts $handle [join {net worst_pin slew_ps} \t]
    set built {}
    set built_pins {}
    dict for {net pins} $leaf_nets {
        lassign [worst_slew $pins] slew pin
        dict set built $net [list $slew $pin]
        foreach sink $pins {
            dict set built_pins $sink [lindex [worst_slew [list $sink]] 0]
        }
        puts $handle [join [list [string map {\\ {}} $net] [plain_name $pin] [format %.2f $slew]] \t]
    }
    close $handle

    set loaded_spef $study_dir/TT_loaded.spef
    exec python3 [file join [file dirname [info script]] .. scripts check_clock_branches.py] add-load \
        --spef $signoff_dir/parasitics/TT.spef --def $signoff_dir/layout/final.def --leaves $leaves \
        --pin-cap $extra_pin --wire $extra_wire --set-rc $::env(PLATFORM_DIR)/setRC.tcl \
        --out $loaded_spef >@ stdout 2>@ stderr
    read_spef $loaded_spef

    set maximum ""
    if {[info exists ::env(STUDY_MAX_SLEW)] && $::env(STUDY_MAX_SLEW) ne ""} {
        set maximum $::env(STUDY_MAX_SLEW)
    }
    set table $study_dir/leaf_slew_TT.tsv
    set handle [open $table w]
    puts $handle "# written by flow/clock_branches.tcl from $signoff_dir, mode func, corner TT"
    puts $handle "# loaded: one $extra_cell clock pin ([format %.3f $extra_pin] fF) and $extra_wire um of wire on each leaf"
    puts $handle [join {net sinks kind worst_pin slew_ps loaded_slew_ps} \t]
    set worst_built  {0.0 ""}
    set worst_loaded {0.0 ""}
    set register_built  0.0
    set register_loaded 0.0
    set over 0
    dict for {net pins} $leaf_nets {
        lassign [dict get $built $net] slew pin
        lassign [worst_slew $pins] loaded loaded_pin
        set kinds {}
        set register_pins {}
        foreach sink $pins {
            set master [master_of [get_cells -of_objects $sink]]
            if {[string match ICG* $master]} {
                dict set kinds gate 1
            } elseif {$master eq $::env(SRAM_MACRO)} {
                dict set kinds sram 1
            } else {
                dict set kinds register 1
                lappend register_pins $sink
            }
        }
        puts $handle [join [list [string map {\\ {}} $net] [llength $pins] [join [dict keys $kinds] +] \
                                [plain_name $pin] [format %.2f $slew] [format %.2f $loaded]] \t]
        if {[llength $register_pins]} {
            set register_loaded [expr {max($register_loaded, [lindex [worst_slew $register_pins] 0])}]
            foreach sink $register_pins {
                if {[dict get $built_pins $sink] > $register_built} {
                    set register_built [dict get $built_pins $sink]
                }
            }
        }
        if {$slew > [lindex $worst_built 0]} {
            set worst_built [list $slew [plain_name $pin]]
        }
        if {$loaded > [lindex $worst_loaded 0]} {
            set worst_loaded [list $loaded [plain_name $loaded_pin]]
        }
        if {$maximum ne "" && $loaded > $maximum} {
            incr over
        }
    }
    close $handle
    file delete $loaded_spef
    puts [format "leaf_slew: TT %d leaf nets, worst clock-pin slew %.1f ps at %s" \
              [dict size $leaf_nets] {*}$worst_built]
    puts [format "leaf_slew: TT with one %s clock pin and %s um of wire on every leaf, worst %.1f ps at %s" \
              $extra_cell $extra_wire {*}$worst_loaded]
    puts [format "leaf_slew: TT register clock pins alone, worst %.1f ps as built and %.1f ps with the added load" \
              $register_built $register_loaded]
    if {$maximum ne ""} {
        if {$over} {
            puts [format "FAIL leaf_slew: %d leaf nets above %s ps with the added load" $over $maximum]
            set failed 1
        } else {
            puts "leaf_slew: ok, every leaf at most $maximum ps with the added load"
        }
    }
}

if {$failed} {
    exit 1
}
puts "clock_branches: done at $corner"
