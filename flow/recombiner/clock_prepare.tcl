# SRAM clock pins off the clock net while the tree is built
# The tree builder puts every macro on one macro tree, which clocked the SRAMs
# well ahead of the registers that talk to them. The pins go back onto the
# register tree once it exists (clock_finish.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeram_256x64 fakeram_256x128}} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
