# SRAM CLOCK
# The tree builder puts the SRAM on a macro tree with the tiles, which clocked
# it far from the weight-table registers that drive its pins. Its clock pin is
# taken off before the tree is built and hung on the register tree afterwards
# (flow/top/post_cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Took [dict size $::sram_clocks] SRAM clock pins off the tree."
