# ============================================================================
# cts_pre.tcl   Clock wire estimate and SRAM clock pins before the tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5
# and above (19 ohm/um), and too high a figure leads the builder into long
# chains of buffers.
set_wire_rc -clock -layer M5

# The builder would put the SRAMs on a macro tree of their own and clock
# them well before the flops that they talk to. Their clock pins are taken
# off the clock here, and cts_post.tcl hangs each on the nearest leaf of
# the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram* [$master getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 960 "SRAM [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
