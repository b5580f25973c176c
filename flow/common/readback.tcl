# VIEWS ALONE
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_liberty $::env(READBACK_LIB)

set report [open $::env(READBACK_OUT) w]
set master [[ord::get_db] findMaster $::env(READBACK_MASTER)]
if {$master eq "NULL"} {
  puts "FAIL: no master $::env(READBACK_MASTER) in the LEFs"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts $report "master [$master getName] [$master getType] $width $height [[ord::get_db_tech] getDbUnitsPerMicron]"

# INSTANCE
# The master is placed once in a block of its own, so that a LEF that the database cannot instantiate fails here.
set chip [odb::dbChip_create [ord::get_db]]
set block [odb::dbBlock_create $chip readback]
set instance [odb::dbInst_create $block $master u_block]
$instance setLocation 0 0
$instance setPlacementStatus PLACED
set box [$instance getBBox]
puts $report "instance [$instance getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [llength [$instance getITerms]]"

# PINS
# Every shape of every pin, with the die edge nearest to it.
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set edge [lindex [lsort -integer -index 1 [list [list west $x0] [list east [expr {$width - $x1}]] \
        [list south $y0] [list north [expr {$height - $y1}]]]] 0 0]
      puts $report "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [$layer getName] $edge $x0 $y0 $x1 $y1"
    }
  }
}

# OBSTRUCTIONS
set counts [dict create]
set areas [dict create]
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  dict incr counts $layer
  if {![dict exists $areas $layer]} {
    dict set areas $layer 0.0
  }
  dict set areas $layer [expr {[dict get $areas $layer] + double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
}
foreach layer [lsort [dict keys $counts]] {
  puts $report "obstruction $layer [dict get $counts $layer] [dict get $areas $layer]"
}

# LIBERTY PINS
set library [get_name [lindex [get_libs *] 0]]
foreach pin [get_lib_pins $library/$::env(READBACK_MASTER)/*] {
  puts $report "liberty $library [get_name $pin] [get_property $pin direction]"
}
close $report
