# LIBRARIES AT SS
# The earliest library of each group is taken, as the flow and the views do.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(POWER_VT_LIST) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# FINAL LAYOUT
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# CELL GROUPS
# Each cell is grouped by the part of the layout that holds it and by what it does. The top's parts lie
# around its macros, and the tile is split into the west half (input schedulers) and the east half (output
# schedulers). Macros are left out, since the check reports them on their own.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::env(POWER_SRAM_MASTER)} {
    lappend macro_boxes [$inst getBBox]
  }
}
set die [$block getDieArea]
if {[llength $macro_boxes] > 0} {
  set west [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]
  set south [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
} else {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
}

# SOURCES
# A buffer or inverter is charged to the cell or port at the head of its chain, so that the repeaters of
# a bus count with the register or input whose value they carry. Bit indices are dropped from the names,
# and cells that synthesis or the router numbered are taken together.
proc chain_head {inst} {
  global chain_heads
  set name [$inst getName]
  if {[info exists chain_heads($name)]} {
    return $chain_heads($name)
  }
  set chain_heads($name) $name
  set head $name
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set driven 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set head [chain_head [$driver getInst]]
          set driven 1
        }
      }
      if {!$driven} {
        foreach port [$net getBTerms] {
          set head "port:[$port getName]"
        }
      }
    }
  }
  set chain_heads($name) $head
  return $head
}

proc source_name {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_.*$} $name {} name
  if {![regexp {[.:]} $name] && [regexp {[0-9]} $name]} {
    return numbered
  }
  return $name
}

set groups [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set kind physical
  } elseif {[regexp {^ICG} $name] || [regexp {^clk(buf|load|inv)} [$inst getName]]} {
    set kind clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    set kind register
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $macro_boxes] == 0} {
    set region [expr {$x < $middle ? "west_half" : "east_half"}]
  } elseif {$x < $west} {
    set region west_strip
  } elseif {$x > $east} {
    set region east_strip
  } elseif {$y < $south} {
    set region south_strip
  } else {
    set region channels
  }
  dict lappend groups $region/$kind [sta::db_inst_to_sta $inst]
  dict lappend sources "$region $kind [source_name [chain_head $inst]]" [sta::db_inst_to_sta $inst]
}

# POWER OF EACH RUN
# Every scope is the same netlist, so each reading of the activity replaces that of the one before it.
set sram {}
foreach master $::env(POWER_SRAM_MASTER) {
  lappend sram {*}[get_cells -filter "ref_name == $master" *]
}
foreach run $::env(POWER_RUNS) {
  set index 0
  foreach scope $::env(POWER_SCOPES) {
    set stem $::env(POWER_OUT)/$run.$index
    read_saif -scope $scope $::env(POWER_ACTIVITY)/$run.saif

    sta::redirect_file_begin $stem.rpt
    puts "scope $scope"
    report_activity_annotation
    report_power -digits 6
    if {[llength $sram] > 0} {
      report_power -instances $sram -digits 6
    }
    sta::redirect_file_end

    set power [dict create]
    foreach key [dict keys $groups] {
      foreach cell [dict get $groups $key] {
        dict set power $cell [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]
      }
    }
    foreach {file table} [list $stem.groups $groups $stem.sources $sources] {
      set handle [open $file w]
      foreach key [lsort [dict keys $table]] {
        set total 0.0
        foreach cell [dict get $table $key] {
          set total [expr {$total + [dict get $power $cell]}]
        }
        puts $handle "$key $total"
      }
      close $handle
    }
    incr index
  }
}
