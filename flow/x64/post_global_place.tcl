# ----------------------------------------------------------------
# post_global_place.tcl : spare groups, then store control registers
# ----------------------------------------------------------------
source [file join [file dirname [info script]] .. spares place_spares.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------
# Address and enable registers in the pin channels
# ----------------------------------------------------------------
# Each bank's address and enable registers drive the control pins of
# four macros, which lie at the joint of each stack and at its outer end.
# The registers go into the channel halfway between the two sets, so that
# no macro is far from them; legalization and repair follow.
proc control_centre {inst} {
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    expr {$sum / $count}
}

set moved 0
foreach bank {0 1 2 3} {
    set heights {}
    set channel_x {}
    foreach half {low high} {
        foreach level {lo hi} {
            set macro [$block findInst u_bank$bank.u_sram_$half.u_macro_$level]
            if {$macro eq "NULL"} {
                error "post_global_place: no macro u_bank$bank.u_sram_$half.u_macro_$level"
            }
            lappend heights [control_centre $macro]
            set box [$macro getBBox]
            lappend channel_x [expr {$half eq "low" ? [$box xMax] : [$box xMin]}]
        }
    }
    set target_x [expr {([tcl::mathfunc::max {*}$channel_x] + [tcl::mathfunc::min {*}$channel_x]) / 2}]
    set target_y [expr {([tcl::mathfunc::max {*}$heights] + [tcl::mathfunc::min {*}$heights]) / 2}]
    foreach inst [$block getInsts] {
        if {![regexp "^u_bank$bank\\.(address_q|chip_enable|write_enable)" [string map {\\ {}} [$inst getName]]]} continue
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$target_x - $width / 2}] [expr {$target_y - $height / 2}]
        incr moved
    }
}
puts "post_global_place: $moved address and enable registers moved into the pin channels"

# ----------------------------------------------------------------
# Room for the inner SRAM clock taps
# ----------------------------------------------------------------
# The legalizer keeps a clock tap out of a channel's partial blockage, and
# the inner taps, which must stand at the joint of each stack, ended 18 um
# away beyond the macros (runs x64-4 to x64-7). Each channel blockage is
# cut 10 um inwards of the inner clock pins, where the taps go.
set tap_room [expr {round(10.0 * $dbu)}]
set holes {}
foreach bank {0 1 2 3} {
    set low  [[$block findInst u_bank$bank.u_sram_low.u_macro_lo] findITerm clk]
    set high [[$block findInst u_bank$bank.u_sram_high.u_macro_lo] findITerm clk]
    set pin_y [expr {([[$low getBBox] yMin] + [[$low getBBox] yMax]) / 2}]
    set inner [[$block findInst u_bank$bank.u_sram_low.u_macro_lo] getBBox]
    if {$pin_y > ([$inner yMin] + [$inner yMax]) / 2} {
        lappend holes [list [[$low getBBox] xMin] [expr {$pin_y - $tap_room}] [[$high getBBox] xMax] $pin_y]
    } else {
        lappend holes [list [[$low getBBox] xMin] $pin_y [[$high getBBox] xMax] [expr {$pin_y + $tap_room}]]
    }
}
set cut 0
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || $density <= 0} continue
    set box [$blockage getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach hole $holes {
        set pieces [concat {*}[lmap piece $pieces { subtract $piece $hole }]]
    }
    if {[llength $pieces] == 1} continue
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
        set blockage [odb::dbBlockage_create $block {*}$piece]
        $blockage setMaxDensity $density
    }
    incr cut
}
puts "post_global_place: $cut channel blockages cut for the inner clock taps"
