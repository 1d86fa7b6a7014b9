# ==============================================================================
# spares.tcl
# Spare cells for metal-only changes, inserted after global placement
# ==============================================================================

# Each spare flip-flop hangs on the clock root of the register nearest its
# group, so that the tree builder gives it a leaf like any other register
# and a metal-only change that uses it keeps the tree's latency and hold.

# Cells of one group, by master and count
set spare_group {
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_nand3_1   1
  sg13g2_a21oi_2   1
  sg13g2_o21ai_1   1
  sg13g2_a22oi_1   1
  sg13g2_mux2_2    1
  sg13g2_xor2_1    1
  sg13g2_inv_2     2
  sg13g2_buf_4     1
  sg13g2_sdfrbpq_1 1
}

# Grid pitch in um, and the width of a group's rows
set spare_pitch     157.0
set spare_row_width 24.0

# Control units with a group of their own
set spare_units {
  u_sched  {u_sched.*}  {u_sched.g_lane* u_sched.u_lag.*}
  u_regs   {u_regs.*}   {}
  u_intake {u_intake.*} {}
  u_traceback {u_traceback.*} {}
  u_estimator {u_estimator.*} {}
}

# Flip-flop pins tied high, all other inputs low
set spare_tie_high_pins {RESET_B}

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_db    [ord::get_db]

proc spare_um {value} {
  global spare_dbu
  return [expr {$value / double($spare_dbu)}]
}

# ------------------------------------------------------------------------------
# Regions by query
# ------------------------------------------------------------------------------

# Macros with their halos, by column
set spare_core [$spare_block getCoreArea]
set spare_core_box [list [spare_um [$spare_core xMin]] [spare_um [$spare_core yMin]] \
                         [spare_um [$spare_core xMax]] [spare_um [$spare_core yMax]]]
set spare_mid_x [expr {([lindex $spare_core_box 0] + [lindex $spare_core_box 2]) / 2.0}]
set spare_macros {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spare_macros $inst
  }
}
if {[llength $spare_macros] == 0} {
  error "spares: no macros in the block"
}

proc spare_halo_box {inst} {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set hx0 0; set hy0 0; set hx1 0; set hy1 0
  if {$halo ne "NULL"} {
    set hx0 [$halo xMin]; set hy0 [$halo yMin]; set hx1 [$halo xMax]; set hy1 [$halo yMax]
  }
  return [list [spare_um [expr {[$box xMin] - $hx0}]] [spare_um [expr {[$box yMin] - $hy0}]] \
               [spare_um [expr {[$box xMax] + $hx1}]] [spare_um [expr {[$box yMax] + $hy1}]]]
}

set spare_columns(west) {}
set spare_columns(east) {}
foreach inst $spare_macros {
  set box [[$inst getBBox] xMin]
  set side [expr {[spare_um [[$inst getBBox] xMin]] < $spare_mid_x ? "west" : "east"}]
  lappend spare_columns($side) $inst
}

# Regions as {name x0 y0 x1 y1 ?stretch?}. A channel lies between an R0
# macro above and an MX macro below, whose pins face each other.
set spare_regions {}
set spare_gaps {}
foreach side {west east} {
  set column [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $spare_columns($side)]
  for {set i 0} {$i + 1 < [llength $column]} {incr i} {
    set lower [lindex $column $i]
    set upper [lindex $column [expr {$i + 1}]]
    set lb [spare_halo_box $lower]
    set ub [spare_halo_box $upper]
    set band [list [expr {max([lindex $lb 0], [lindex $ub 0])}] [lindex $lb 3] \
                   [expr {min([lindex $lb 2], [lindex $ub 2])}] [lindex $ub 1]]
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
      lappend spare_regions [concat channel_${side}_[$lower getName] $band]
    } elseif {[$lower getOrient] eq "R0" && [$upper getOrient] eq "MX"} {
      # Corridor or lane-pair gap
      lappend spare_gaps [concat gap_${side}_[$lower getName] $band]
    }
  }
}
set spare_channels [llength $spare_regions]
if {$spare_channels != 6} {
  error "spares: found $spare_channels macro channels, not 6"
}

# Spine between the columns' halos
set spine_x0 -1e12
foreach inst $spare_columns(west) {
  set spine_x0 [expr {max($spine_x0, [lindex [spare_halo_box $inst] 2])}]
}
set spine_x1 1e12
foreach inst $spare_columns(east) {
  set spine_x1 [expr {min($spine_x1, [lindex [spare_halo_box $inst] 0])}]
}

# Corridor rows from the pass-through fences
set spare_fences {}
foreach side {west east} {
  set region [$spare_block findRegion passthru_$side]
  if {$region eq "NULL"} {
    error "spares: no region passthru_$side"
  }
  set box [lindex [$region getBoundaries] 0]
  lappend spare_fences [list $side [spare_um [$box xMin]] [spare_um [$box yMin]] \
                                   [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
set corridor_y0 [lindex [lindex $spare_fences 0] 2]
set corridor_y1 [lindex [lindex $spare_fences 0] 4]
lappend spare_regions [list spine_south $spine_x0 [lindex $spare_core_box 1] $spine_x1 $corridor_y0]
lappend spare_regions [list spine_north $spine_x0 $corridor_y1 $spine_x1 [lindex $spare_core_box 3]]

# Legal placement puts some lane cells and repair buffers in the corridor
# and the gaps despite their soft blockages. The gaps hold few cells, so
# their grid takes twice the pitch.
set fence_west_x1 [lindex [lindex $spare_fences 0] 3]
set fence_east_x0 [lindex [lindex $spare_fences 1] 1]
lappend spare_regions [list corridor $fence_west_x1 $corridor_y0 $fence_east_x0 $corridor_y1]

set spare_gap_count 0
foreach gap $spare_gaps {
  lassign $gap name x0 y0 x1 y1
  if {$y1 > $corridor_y0 && $y0 < $corridor_y1} {
    continue
  }
  lappend spare_regions [list $name $x0 $y0 $x1 $y1 2.0]
  incr spare_gap_count
}
if {$spare_gap_count != 2} {
  error "spares: found $spare_gap_count gaps between lane pairs, not 2"
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------

# Grid points at the middle of each grid cell
set spare_anchors {}
foreach region $spare_regions {
  lassign $region name x0 y0 x1 y1 stretch
  if {$stretch eq ""} {
    set stretch 1.0
  }
  set pitch   [expr {$stretch * $spare_pitch}]
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 0.05)))}]
  set rows    [expr {max(1, round(($y1 - $y0) / $pitch))}]
  if {$stretch == 1.0} {
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend spare_anchors [list $name \
        [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] ""]
    }
  }
}

# One group in each pass-through fence
foreach fence $spare_fences {
  lassign $fence side x0 y0 x1 y1
  lappend spare_anchors [list fence_$side [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] passthru_$side]
}

# A unit's middle may lie over a macro: clip it into the nearest region
proc spare_snap {x y} {
  global spare_regions
  set best ""
  set best_distance 1e12
  foreach region $spare_regions {
    lassign $region name x0 y0 x1 y1
    set cx [expr {min(max($x, $x0 + 15.0), $x1 - 15.0)}]
    set cy [expr {min(max($y, $y0 + 15.0), $y1 - 15.0)}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $name $cx $cy]
    }
  }
  return $best
}

foreach {unit pattern exclude} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set skip 0
    foreach other $exclude {
      if {[string match $other $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: unit $unit has no cells"
  }
  lassign [spare_snap [spare_um [expr {$sum_x / $count}]] [spare_um [expr {$sum_y / $count}]]] region x y
  lappend spare_anchors [list unit_$unit $x $y ""]
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# Clock port net above a register, through clock gates
proc spare_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk axi_clk}} {
        return $net
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]] || $input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers by place and clock root
set spare_registers {}
foreach inst [$spare_block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [spare_clock_root $inst]
  if {$root eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend spare_registers [list [spare_um [$box xMin]] [spare_um [$box yMin]] $root]
}
if {[llength $spare_registers] == 0} {
  error "spares: no register with a clock root"
}

proc spare_nearest_root {x y} {
  global spare_registers
  set best ""
  set best_distance 1e12
  foreach register $spare_registers {
    lassign $register rx ry root
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $root
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

proc spare_master {name} {
  global spare_db
  set master [$spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Tie cell and net. Their names differ, because the simulator warns on a
# netlist whose instance and net share a name.
proc spare_tie_net {group kind index} {
  global spare_block tie_low tie_high
  lassign [set tie_$kind] master pin
  set tie [odb::dbInst_create $spare_block [spare_master $master] \
    spare_g${group}_tie[string map {low lo high hi} $kind]_$index]
  set net [odb::dbNet_create $spare_block spare_g${group}_${kind}_$index]
  $net setSigType SIGNAL
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

set spare_count 0
set spare_area  0.0
set spare_ties  0
set spare_flops {}
set group_index 0
foreach anchor $spare_anchors {
  lassign $anchor region x y fence
  set group [format %02d $group_index]
  incr group_index

  # Group cells and ties
  set cells {}
  foreach {master count} $spare_group {
    for {set i 0} {$i < $count} {incr i} {
      set type [regsub {^sg13g2_} $master {}]
      set inst [odb::dbInst_create $spare_block [spare_master $master] spare_g${group}_${type}_$i]
      lappend cells $inst
    }
  }
  set low_pins  {}
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        set root [spare_nearest_root $x $y]
        $iterm connect $root
        lappend spare_flops [list [$inst getName] [$root getName]]
      } elseif {[$mterm getName] in $spare_tie_high_pins} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set ties {}
  set tie_nets {}
  foreach kind {low high} {
    set pins [set ${kind}_pins]
    for {set i 0} {$i < [llength $pins]} {incr i $max_fanout} {
      lassign [spare_tie_net $group $kind [expr {$i / $max_fanout}]] tie net
      foreach iterm [lrange $pins $i [expr {$i + $max_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
      lappend tie_nets $net
      incr spare_ties
    }
  }

  # Rows around the anchor, for legal placement to pack
  set members [concat $cells $ties]
  set width 0.0
  foreach inst $members {
    set width [expr {$width + [spare_um [[$inst getMaster] getWidth]]}]
  }
  set rows [expr {max(1, int(ceil($width / $spare_row_width)))}]
  set row_height [spare_um [[[lindex $members 0] getMaster] getHeight]]
  set left [expr {$x - $spare_row_width / 2.0}]
  set at_x $left
  set at_y [expr {$y - $rows * $row_height / 2.0}]
  foreach inst $members {
    set w [spare_um [[$inst getMaster] getWidth]]
    if {$at_x + $w > $left + $spare_row_width + 0.01} {
      set at_x $left
      set at_y [expr {$at_y + $row_height}]
    }
    $inst setLocation [expr {round($at_x * $spare_dbu)}] [expr {round($at_y * $spare_dbu)}]
    $inst setPlacementStatus PLACED
    set at_x [expr {$at_x + $w}]
    if {$fence ne ""} {
      [$spare_block findGroup $fence] addInst $inst
    }
  }

  # The tree builder stops on a dont_touch flip-flop
  foreach inst $ties {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    set master [$inst getMaster]
    if {![string match sg13g2_sdf* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr spare_count
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  foreach inst $ties {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  puts [format "Spare group %s: %-38s at (%8.2f, %8.2f) um, %d cells, %d ties" \
    $group $region $x $y [llength $cells] [llength $ties]]
}

set spare_roots [dict create]
foreach flop $spare_flops {
  dict incr spare_roots [lindex $flop 1]
}
if {[llength $spare_flops] != $group_index} {
  error "spares: [llength $spare_flops] spare flip-flops on a clock root, for $group_index groups"
}
puts [format "Spare cells: %d groups, %d cells and %d ties, %.1f um2; flip-flops by clock root: %s" \
  $group_index $spare_count $spare_ties $spare_area $spare_roots]
