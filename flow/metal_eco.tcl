# ==============================================================================
# metal_eco.tcl
# Functional change mapped onto placed spare cells
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $flow_threads

read_design $::env(IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The changes as scripts/eco_diff.py writes them
source $::env(ECO_CHANGES)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A spare is free while every input sits on one of its group's tie nets.
# Its group number and type come from its name, spare_gNN_TYPE_K.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_g[0-9]+_(low|high)_[0-9]+$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_(.+)_[0-9]+$} [$inst getName] -> group type] && [spare_free $inst]} {
    dict lappend free $group,$type $inst
  }
}

# Nearest pin of a net to a point
proc pin_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [center [$iterm getInst]] $point]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc take {type} {
  global free best_group
  set list [dict get $free $best_group,$type]
  dict set free $best_group,$type [lrange $list 1 end]
  return [lindex $list 0]
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set touched [dict create]
set report  {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Spares and their tie nets are dont_touch, which odb enforces on every
# connection, so the mark is lifted for the edit and set again after it
proc attach {inst pin net} {
  set iterm   [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set held    [list $inst]
  foreach item [list $old_net $net] {
    if {$item ne "NULL"} {
      lappend held $item
    }
  }
  set marks [lmap item $held {$item isDoNotTouch}]
  foreach item $held {
    $item setDoNotTouch 0
  }
  touch $old_net
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach item $held mark $marks {
    $item setDoNotTouch $mark
  }
}

set index 0
foreach change $changes {
  incr index
  set register [$block findInst [dict get $change register]]
  if {$register eq "NULL"} {
    error "metal eco: no register [dict get $change register]"
  }
  set input [$register findITerm [dict get $change pin]]
  set old_net [$input getNet]
  if {[$old_net getName] ne [dict get $change old_net]} {
    error "metal eco: [dict get $change point] is on [$old_net getName], not [dict get $change old_net]"
  }
  set anchor [center $register]

  # Literals that exist only inverted take an inverter of their own
  set cells [dict get $change cells]
  set inverters 0
  foreach literal [dict get $change literals] {
    if {[llength [dict get $literal nets]] == 0} {
      incr inverters
    }
  }
  set needed [dict create]
  foreach cell $cells {
    dict incr needed [dict get $cell cell]
  }
  if {$inverters > 0} {
    dict incr needed inv_2 $inverters
  }

  # Nearest group that holds every cell needed
  set best_group ""
  set best_distance ""
  foreach key [dict keys $free *,[dict get [lindex $cells 0] cell]] {
    set group [lindex [split $key ,] 0]
    set complete 1
    dict for {type count} $needed {
      if {![dict exists $free $group,$type] || [llength [dict get $free $group,$type]] < $count} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set d [distance [center [lindex [dict get $free $key] 0]] $anchor]
    if {$best_distance eq "" || $d < $best_distance} {
      set best_group $group
      set best_distance $d
    }
  }
  if {$best_group eq ""} {
    error "metal eco: no spare group holds [dict keys $needed] for [dict get $change point]"
  }

  lappend report "[dict get $change point]: group $best_group, [dict get $change operation] with [dict get $change old_net]"

  # Each literal on its nearest net
  set gate_point [center [lindex [dict get $free $best_group,[dict get [lindex $cells 0] cell]] 0]]
  set nets [dict create old $old_net]
  set literal_index 0
  foreach literal [dict get $change literals] {
    set candidates [dict get $literal nets]
    set inverted 0
    if {[llength $candidates] == 0} {
      set candidates [dict get $literal inverted_nets]
      set inverted 1
    }
    set chosen ""
    set chosen_distance ""
    foreach name $candidates {
      set net [$block findNet $name]
      set d [pin_distance $net $gate_point]
      if {$chosen_distance eq "" || $d < $chosen_distance} {
        set chosen $net
        set chosen_distance $d
      }
    }
    if {$inverted} {
      set inverter [take inv_2]
      set net [odb::dbNet_create $block eco1_${index}_literal$literal_index]
      attach $inverter A $chosen
      attach $inverter Y $net
      lappend report [format "  %-28s %s on %s, inverted" [$inverter getName] \
        [dict get $literal name] [$chosen getName]]
      set chosen $net
    }
    lappend report [format "  literal %-20s net %s, %.1f um from the gate" [dict get $literal name] \
      [$chosen getName] [expr {double($chosen_distance) / $dbu}]]
    dict set nets literal$literal_index $chosen
    incr literal_index
  }

  # New nets, then the spare cells' pins
  foreach name {inverse new} {
    dict set nets $name [odb::dbNet_create $block eco1_${index}_$name]
  }
  foreach cell $cells {
    set inst [take [dict get $cell cell]]
    dict for {pin role} [dict get $cell pins] {
      attach $inst $pin [dict get $nets $role]
    }
    lappend report [format "  %-28s %s at (%.1f, %.1f) um, %.1f um from the register" [$inst getName] \
      [dict get $cell cell] {*}[lmap v [center $inst] {expr {double($v) / $dbu}}] \
      [expr {double([distance [center $inst] $anchor]) / $dbu}]]
  }
  attach $register [dict get $change pin] [dict get $nets new]
}

# ------------------------------------------------------------------------------
# Touched nets lose their wires
# ------------------------------------------------------------------------------

# The highest routing layer of their old wires bounds the new ones, so that
# no mask above it changes
set top_level [[[$block getTech] findLayer $signal_layer_min] getRoutingLevel]
set touched_file [open $::env(ECO_NETS) w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape    [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        set level [[$shape getTechLayer] getRoutingLevel]
        set top_level [expr {max($top_level, $level)}]
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $touched_file $name
}
close $touched_file
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] == $top_level} {
    set top_layer [$layer getName]
  }
}
set layer_file [open $::env(ECO_LAYER) w]
puts $layer_file $top_layer
close $layer_file
lappend report "Highest layer of the old wires: $top_layer"
lappend report "Nets to route: [dict size $touched] ([join [dict keys $touched] {, }])"

set summary [open $::env(ECO_REPORT) w]
puts $summary [join $report "\n"]
close $summary
puts [join $report "\n"]

write_def $::env(OUT_DEF)
