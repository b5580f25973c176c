# SCAN FLOPS
# Every plain flop of the top becomes its scan twin, rebuilt under its own
# name because the twin has two more pins. The tiles and the SRAM are left
# alone, and so are the clock gates.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name] || [string match SDFH* $name]} {
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> base flavour] || ![dict exists $twins $base]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $base]$flavour] $inst_name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}
puts "Swapped $swapped top flops to their scan twins."
