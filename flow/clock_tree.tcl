# ----------------------------------------------------------------
# clock_tree.tcl : SRAM clock pins off the tree, clock wires
# ----------------------------------------------------------------
# The tree builder puts the SRAM clock pins on a macro tree of their own,
# balanced to the registers. They are taken off here and hung on the
# register tree ahead of it by post_cts.tcl.
set block [ord::get_db_block]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "clock_tree: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# The kit's delay cells are left free for hold repair, and are no clock
# buffers.
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# The platform prices clock wires at 51 ohm/um, where the tree runs on
# M5 at 19.
set_wire_rc -clock -layer M5
