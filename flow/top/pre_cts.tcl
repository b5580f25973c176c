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

# CLOCK PORT BUFFERS
# The port buffering skips clock ports, and sign-off wants a buffer between
# every switching port and its logic, here the root muxes.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach name {clk clk_axi scan_clk} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 1000}]
  $buffer setPlacementStatus PLACED
  puts "Buffered clock port $name."
}
detailed_placement
