# PORT BUFFERS INTO THEIR BANDS
# The port buffers go in after the fences are made, so the placer left many
# of them at the mouth of the middle channel, and each link net then crossed
# the strip edge twice, where the tiles leave only their M6 bands. Every cell
# on a link port's own net joins that port's fence, and the placement is
# refined with them held there.
set block [ord::get_db_block]
set bus_widths {}
set joined 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(tm|xb)_\w+\[(\d+)\]$} [$bterm getName] -> side bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set bus [regsub {\[\d+\]$} [$bterm getName] {}]
  if {![dict exists $bus_widths $bus]} {
    set width 0
    foreach other [$block getBTerms] {
      if {[string match "$bus\\\[*" [$other getName]]} {
        incr width
      }
    }
    dict set bus_widths $bus [expr {$width / 16}]
  }
  set group [$block findGroup fence_${side}_[expr {$bit / [dict get $bus_widths $bus]}]]
  if {$group eq "NULL"} {
    error "no fence for link port of [$bterm getName]"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "Added $joined port buffers to the link fences."

set timing [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -incremental {*}$timing -routability_driven -density [place_density_with_lb_addon] \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
