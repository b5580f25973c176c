# CHAINS BY LOCATION
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$chains == 0 || $length > 450} {
  error "[llength $flops] scan flops on $chains chains give chains of $length flops"
}

# A synchronizer's first stage may feed nothing but its second stage, so it never ends a chain, where it would
# also drive the scan output.
set first_stages {}
if {[info exists ::env(SCAN_FIRST_STAGES)]} { set first_stages $::env(SCAN_FIRST_STAGES) }
proc is_first_stage {inst patterns} {
  foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { return 1 } }
  return 0
}

# Each chain takes one column of flops and runs down its west half and up its east half, so that both ends lie near the north edge.
proc chain_order {column} {
  set column [lsort -integer -index 1 $column]
  set half [expr {[llength $column] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $column $half end]]
  return [concat $down $up]
}

proc net_of {iterm_or_bterm block name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Drivers left without loads (the tie cells and buffers behind the RTL's constant scan outputs) are removed.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_driver $input }
  }
  odb::dbNet_destroy $net
}

set columns [lsort -integer -index 1 $flops]
set count [llength $columns]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set order [chain_order [lrange $columns $first $last]]
  if {[is_first_stage [lindex $order end 0] $first_stages]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set previous [net_of [$block findBTerm "scan_in\[$chain\]"] $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] $block "[$inst getName]_QN"]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port disconnect
  $port connect $previous
  if {$constant ne "NULL"} { remove_dead_driver $constant }
  lappend report "chain $chain: [llength $order] flops"
}
puts [join $report "\n"]
