# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan targets
# ==============================================================================

# Inputs: IN_DB, or LAYOUT_DEF read with the kit's LEFs, and NETLIST_DEF, the
# scan stage's DEF, for the utilization. REVISION=final takes the final
# revision's targets, and BASE_DEF, the base's layout, holds the macros to
# the base's. Any FAIL, or an input that can't be read, ends the
# run with 1.

set failures 0

proc verdict {pass item figure} {
  global failures
  if {$pass} {
    puts [format "PASS  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr failures
  }
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 50.0
set utilization_slack  2.0
set region_density_max 65.0
set die_aspect         1.5
set aspect_slack       0.002
set macro_count        12
set top_signal_layer   Metal5
set base_required      0
set pin_layers         {Metal2 Metal3 Metal4 Metal5}
set track_pitch_x      0.48
set track_pitch_y      0.42

# The final revision adds about 8% logic in the base's outline
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "final"} {
  set target_utilization 54.0
  set region_density_max 70.0
  set base_required      1
}

# The 163.68 MHz netlists are about 0.8% larger in the same outline, so the
# speed grade keeps each revision's target with a band of 3 points
if {[info exists ::env(SDC_GRADE)] && $::env(SDC_GRADE) eq "164"} {
  set utilization_slack 3.0
  set base_required     1
}

# Planned stack from north to south: group, west index, east index and
# orientation. R0 has the pins on the bottom edge, MX on the top edge.
set planned_stack {
  {corr 0 2 R0}
  {corr 1 3 MX}
  {pm   0 2 R0}
  {sv   0 2 MX}
  {pm   1 3 R0}
  {sv   1 3 MX}
}

# Edge of each port by prefix; ports matching none go south
set port_edges {
  corr_    north
  pt_in_   west
  pt_out_  east
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
if {[catch {source $settings_file} message]} {
  verdict 0 input "flow settings unreadable: $message"
  exit 1
}

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set design $::env(IN_DB)
  set status [catch {read_db $design} message]
} elseif {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
  set design $::env(LAYOUT_DEF)
  set status [catch {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $design
  } message]
} else {
  verdict 0 input "neither IN_DB nor LAYOUT_DEF is given"
  exit 1
}
if {$status != 0 || [ord::get_db_block] eq "NULL"} {
  verdict 0 input "$design unreadable: $message"
  exit 1
}
verdict 1 input $design

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die_w  [microns [$die dx]]
set die_h  [microns [$die dy]]
set aspect [expr {$die_h > 0 ? $die_w / $die_h : 0}]
verdict [expr {abs($aspect / $die_aspect - 1) <= $aspect_slack}] outline_aspect \
  [format "%.2f x %.2f um, %.4f (target %.1f)" $die_w $die_h $aspect $die_aspect]

# The published outline, to the database unit
proc at_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_want [list 0 0 [at_dbu [lindex $outline_die 0]] [at_dbu [lindex $outline_die 1]]]
verdict [expr {$die_box eq $die_want}] outline_die \
  [format "%.2f x %.2f um at (%.2f, %.2f) (published %.2f x %.2f at the origin)" $die_w $die_h \
    [microns [$die xMin]] [microns [$die yMin]] {*}$outline_die]

lassign $outline_core_origin core_x core_y
lassign $outline_core_size core_w core_h
set core_box  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_want [list [at_dbu $core_x] [at_dbu $core_y] [at_dbu [expr {$core_x + $core_w}]] [at_dbu [expr {$core_y + $core_h}]]]
verdict [expr {$core_box eq $core_want}] outline_core \
  [format "%.2f x %.2f um at (%.2f, %.2f) (published %.2f x %.2f at (%.2f, %.2f))" \
    [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]] \
    $core_w $core_h $core_x $core_y]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
verdict [expr {[llength $macros] == $macro_count}] macro_count \
  "[llength $macros] (target $macro_count)"

array set sram {}
set unnamed {}
foreach inst $macros {
  if {[regexp {u_(corr|pm|sv)_sram_([0-9]+)} [$inst getName] -> group index]} {
    set sram($group,$index) $inst
  } else {
    lappend unnamed [$inst getName]
  }
}
verdict [expr {[llength $unnamed] == 0 && [array size sram] == $macro_count}] macro_names \
  "[array size sram] named u_<group>_sram_<n>[expr {[llength $unnamed] ? ", unknown: $unnamed" : ""}]"

set wrong_master {}
set wrong_size   {}
foreach inst $macros {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master getName] ne $sram_master} {
    lappend wrong_master [$inst getName]
  }
  if {[$box getDX] != [$master getWidth] || [$box getDY] != [$master getHeight]} {
    lappend wrong_size [$inst getName]
  }
}
set master [$db findMaster $sram_master]
set size_text [expr {$master eq "NULL" ? "no LEF for $sram_master" : \
  [format "%.2f x %.2f um" [microns [$master getWidth]] [microns [$master getHeight]]]}]
verdict [expr {$master ne "NULL" && [llength $wrong_master] == 0 && [llength $wrong_size] == 0}] \
  macro_size "$sram_master $size_text[expr {[llength $wrong_master] ? ", other master: $wrong_master" : ""}][expr {[llength $wrong_size] ? ", other size: $wrong_size" : ""}]"

# Orientation, column and order from north to south
set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong_orient {}
set wrong_place  {}
foreach side {west east} position {1 2} {
  set expected {}
  foreach row $planned_stack {
    set index [lindex $row $position]
    set key   [lindex $row 0],$index
    lappend expected $key
    if {![info exists sram($key)]} {
      continue
    }
    set inst $sram($key)
    if {[$inst getOrient] ne [lindex $row 3]} {
      lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
    set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    if {($side eq "west") != ($center < $die_mid_x)} {
      lappend wrong_place "[$inst getName] not $side"
    }
  }
  set placed {}
  foreach key $expected {
    if {[info exists sram($key)]} {
      lappend placed [list $key [[$sram($key) getBBox] yMax]]
    }
  }
  set order [lmap entry [lsort -integer -decreasing -index 1 $placed] {lindex $entry 0}]
  if {$order ne $expected} {
    lappend wrong_place "$side column reads $order"
  }
}
verdict [expr {[llength $wrong_orient] == 0}] macro_orientation \
  [expr {[llength $wrong_orient] ? [join $wrong_orient ", "] : "corr 0/2 R0, corr 1/3 MX, pm R0, sv MX"}]
verdict [expr {[llength $wrong_place] == 0}] macro_arrangement \
  [expr {[llength $wrong_place] ? [join $wrong_place ", "] : "two columns as planned"}]

set grid      [$tech getManufacturingGrid]
set track_x   [expr {round($track_pitch_x * $dbu)}]
set track_y   [expr {round($track_pitch_y * $dbu)}]
set off_grid  {}
set outside   {}
set loose     {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] % $track_x || [$box yMin] % $track_y} {
    lappend off_grid [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
verdict [expr {[llength $off_grid] == 0}] macro_grid \
  [expr {[llength $off_grid] ? "off grid: $off_grid" : "origins on the $track_pitch_x x $track_pitch_y um tracks"}]
verdict [expr {[llength $outside] == 0}] macro_inside_core \
  [expr {[llength $outside] ? "outside: $outside" : "all inside"}]
verdict [expr {[llength $loose] == 0}] macro_fixed \
  [expr {[llength $loose] ? [join $loose ", "] : "all fixed"}]

set overlaps {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName]/[$second getName]"
    }
  }
}
verdict [expr {[llength $overlaps] == 0}] macro_overlap \
  [expr {[llength $overlaps] ? [join $overlaps ", "] : "none"}]

# Each macro where the base has it: same name, origin and orientation, read
# from the base's DEF
proc def_orient {name} {
  array set odb_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  return [expr {[info exists odb_orient($name)] ? $odb_orient($name) : $name}]
}

set base_def ""
if {[info exists ::env(BASE_DEF)]} {
  set base_def $::env(BASE_DEF)
}
if {$base_def ne ""} {
  set base_macros [dict create]
  if {[catch {
    set def_file  [open $base_def]
    set def_units 0
    while {[gets $def_file line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
        continue
      }
      if {[regexp {^END COMPONENTS} $line]} {
        break
      }
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
             $line -> name master_name x y orient]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL" && [$master isBlock]} {
          dict set base_macros $name [list $x $y [def_orient $orient]]
        }
      }
    }
    close $def_file
    if {$def_units != $dbu} {
      error "DEF units $def_units against $dbu in the design"
    }
  } message]} {
    verdict 0 base_layout "$base_def unreadable: $message"
  } else {
    set moved {}
    foreach inst $macros {
      set name [$inst getName]
      set here [list {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $base_macros $name]} {
        lappend moved "$name not in the base"
      } elseif {$here ne [dict get $base_macros $name]} {
        lappend moved "$name at $here, base [dict get $base_macros $name]"
      }
    }
    foreach name [dict keys $base_macros] {
      if {[$block findInst $name] eq "NULL"} {
        lappend moved "$name missing"
      }
    }
    verdict [expr {[dict size $base_macros] > 0 && [llength $moved] == 0}] macro_placement_base \
      [expr {[llength $moved] ? "[llength $moved] differ: [join [lrange $moved 0 2] {, }]" : \
        "[dict size $base_macros] macros at the base's origins and orientations"}]
  }
} elseif {$base_required} {
  verdict 0 base_layout "the final revision needs BASE_DEF, the base's layout"
}

# Keep-outs: each macro has a halo and no cell lies in it or under the macro
set no_halo  {}
set keepouts {}
foreach inst $macros {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend no_halo [$inst getName]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set intruders 0
set first_intruder ""
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$first_intruder eq ""} {
        set first_intruder [$inst getName]
      }
      break
    }
  }
}
verdict [expr {[llength $no_halo] == 0}] macro_halo \
  [expr {[llength $no_halo] ? "no halo: $no_halo" : [format "%.2f / %.2f um" \
    [microns [[[lindex $macros 0] getHalo] xMin]] [microns [[[lindex $macros 0] getHalo] yMin]]]}]
verdict [expr {$intruders == 0}] keepout \
  [expr {$intruders ? "$intruders cells in halos or under macros, first $first_intruder" : "no cell in a halo"}]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Flops count at their scan twin's size, and cells that placement added
# (source TIMING) are left out, as in the floorplan's own figure.
proc cell_area {master} {
  set twin [[ord::get_db] findMaster [regsub {_df} [$master getName] {_sdf}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set netlist_area 0.0
set placed_area  0.0
set unplaced     0
foreach inst $cells {
  set area [cell_area [$inst getMaster]]
  set placed_area [expr {$placed_area + $area}]
  if {[$inst getSourceType] ne "TIMING"} {
    set netlist_area [expr {$netlist_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]

# Placement removes the synthesis buffers, so the scan-inserted netlist is
# taken from its own DEF where NETLIST_DEF names it.
set basis "placed netlist cells"
if {[info exists ::env(NETLIST_DEF)] && $::env(NETLIST_DEF) ne ""} {
  set basis [file tail $::env(NETLIST_DEF)]
  if {[catch {
    set def_file [open $::env(NETLIST_DEF)]
    set in_components 0
    set netlist_area 0.0
    while {[gets $def_file line] >= 0} {
      if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        break
      } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "unknown master $master_name"
        }
        if {![$master isBlock] && [$master getType] eq "CORE"} {
          set netlist_area [expr {$netlist_area + [cell_area $master]}]
        }
      }
    }
    close $def_file
    if {!$in_components} {
      error "no COMPONENTS section"
    }
  } message]} {
    verdict 0 utilization "$::env(NETLIST_DEF) unreadable: $message"
    set netlist_area -1
  }
}
if {$netlist_area >= 0} {
  set utilization [expr {100.0 * $netlist_area / $free_area}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_slack}] utilization \
    [format "%.2f %% of %.0f um2 free, %s (target %.0f +- %.0f; placed %.2f %%)" \
      $utilization [expr {$free_area / $dbu / $dbu}] $basis $target_utilization $utilization_slack \
      [expr {100.0 * $placed_area / $free_area}]]

  # The spare cells and their ties, which join after global placement, held
  # to the same band with the scan-inserted netlist
  set spare_area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
      incr spare_cells
    }
  }
  set with_spares [expr {100.0 * ($netlist_area + $spare_area) / $free_area}]
  verdict [expr {$spare_cells > 0 && abs($with_spares - $target_utilization) <= $utilization_slack}] \
    utilization_spares [format "%.2f %% with %d spare cells and ties, %.0f um2 (%.2f %% of %s's cells)" \
      $with_spares $spare_cells [expr {$spare_area / $dbu / $dbu}] \
      [expr {100.0 * $spare_area / $netlist_area}] $basis]
}
verdict [expr {$unplaced == 0}] cells_placed "$unplaced of [llength $cells] unplaced"

# ------------------------------------------------------------------------------
# Region density
# ------------------------------------------------------------------------------

# Regions follow the macros: the spine between the columns over the full
# height, and in each column the bands between stacked macros.
set west {}
set east {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] <= $die_mid_x} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}

proc band_name {upper lower side} {
  set above [expr {$upper eq "" ? "" : [regsub {^.*u_(corr|pm|sv)_sram_([0-9]+).*$} [$upper getName] {\1\2}]}]
  set below [expr {$lower eq "" ? "" : [regsub {^.*u_(corr|pm|sv)_sram_([0-9]+).*$} [$lower getName] {\1\2}]}]
  if {$upper eq ""} {
    return north_$side
  }
  if {$lower eq ""} {
    return south_$side
  }
  if {[string match corr* $above] && [string match corr* $below]} {
    return window_$side
  }
  if {[string match corr* $above] && [string match pm* $below]} {
    return corridor
  }
  if {[string match pm* $above] && [string match sv* $below]} {
    return lane_[string range $above 2 end]
  }
  return gap_$side
}

set regions {}
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
foreach inst $west {
  set spine_x0 [expr {max($spine_x0, [[$inst getBBox] xMax])}]
}
foreach inst $east {
  set spine_x1 [expr {min($spine_x1, [[$inst getBBox] xMin])}]
}
dict lappend regions spine [list $spine_x0 [$core yMin] $spine_x1 [$core yMax]]

foreach side {west east} column [list $west $east] x0 [list [$core xMin] $spine_x1] x1 [list $spine_x0 [$core xMax]] {
  set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $column]
  set top [$core yMax]
  set upper ""
  foreach inst [concat $stack [list ""]] {
    set bottom [expr {$inst eq "" ? [$core yMin] : [[$inst getBBox] yMax]}]
    if {$top > $bottom} {
      dict lappend regions [band_name $upper $inst $side] [list $x0 $bottom $x1 $top]
    }
    if {$inst ne ""} {
      set top [[$inst getBBox] yMin]
    }
    set upper $inst
  }
}

proc overlap_area {box x0 y0 x1 y1} {
  lassign $box a0 b0 a1 b1
  set dx [expr {min($a1, $x1) - max($a0, $x0)}]
  set dy [expr {min($b1, $y1) - max($b0, $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

foreach name [lsort [dict keys $regions]] {
  set boxes [dict get $regions $name]
  set free 0.0
  foreach box $boxes {
    foreach row $row_boxes {
      set free [expr {$free + [overlap_area $box {*}$row]}]
    }
  }
  set used_netlist 0.0
  set used_all     0.0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[inside $boxes [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      set area [expr {double([$box getDX]) * [$box getDY]}]
      set used_all [expr {$used_all + $area}]
      if {[$inst getSourceType] ne "TIMING"} {
        set used_netlist [expr {$used_netlist + $area}]
      }
    }
  }
  if {$free <= 0} {
    verdict [expr {$used_all == 0}] density_$name "no rows, [expr {$used_all / $dbu / $dbu}] um2 of cells"
    continue
  }
  set density [expr {100.0 * $used_netlist / $free}]
  verdict [expr {$density <= $region_density_max}] density_$name \
    [format "%5.1f %% of %8.0f um2 free (max %.0f; %5.1f %% with placement cells)" \
      $density [expr {$free / $dbu / $dbu}] $region_density_max [expr {100.0 * $used_all / $free}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

set wrong_edge  {}
set wrong_layer {}
set unpinned    {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected south
  foreach {prefix edge} $port_edges {
    if {[string match ${prefix}* $name]} {
      set expected $edge
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unpinned $name
    continue
  }
  if {[pin_edge $bterm] ne $expected} {
    lappend wrong_edge "$name on [expr {[pin_edge $bterm] eq "" ? "no edge" : [pin_edge $bterm]}], not $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        lappend wrong_layer "$name [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $unpinned] == 0}] pins_placed \
  [expr {[llength $unpinned] ? "no pin: [lrange $unpinned 0 4]" : "every signal port"}]
verdict [expr {[llength $wrong_edge] == 0}] pin_edges \
  [expr {[llength $wrong_edge] ? "[llength $wrong_edge] wrong: [join [lrange $wrong_edge 0 3] {, }]" : "corr_ north, pt_in_ west, pt_out_ east, others south"}]
verdict [expr {[llength $wrong_layer] == 0}] pin_layers \
  [expr {[llength $wrong_layer] ? "[llength $wrong_layer] wrong: [lrange $wrong_layer 0 3]" : "[lindex $pin_layers 0] to [lindex $pin_layers end]"}]

# Pass-through pairs: bit i leaves at the height at which it enters
proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set pairs      0
set unequal    {}
set pt_low     ""
set pt_high    ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_in_* $name]} {
    continue
  }
  set partner [$block findBTerm [regsub {^pt_in_} $name {pt_out_}]]
  if {$partner eq "NULL" || [llength [$bterm getBPins]] == 0 || [llength [$partner getBPins]] == 0} {
    lappend unequal "$name unpaired"
    continue
  }
  incr pairs
  if {[pin_y $bterm] != [pin_y $partner]} {
    lappend unequal [format "%s %.3f/%.3f" $name [microns [pin_y $bterm]] [microns [pin_y $partner]]]
  }
  foreach y [list [pin_y $bterm] [pin_y $partner]] {
    set pt_low  [expr {$pt_low eq "" ? $y : min($pt_low, $y)}]
    set pt_high [expr {$pt_high eq "" ? $y : max($pt_high, $y)}]
  }
}
verdict [expr {$pairs > 0 && [llength $unequal] == 0}] passthrough_heights \
  [expr {[llength $unequal] ? "[llength $unequal] unequal: [join [lrange $unequal 0 3] {, }]" : \
    [format "%d pairs level, %.2f to %.2f um" $pairs [microns $pt_low] [microns $pt_high]]}]

# Every pass-through pin at its published height, and none missing
set published  0
set off_height {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_* $name]} {
    continue
  }
  set want [passthrough_pin_y $name]
  if {$want eq ""} {
    lappend off_height "$name unpublished"
  } elseif {[llength [$bterm getBPins]] == 0} {
    lappend off_height "$name unplaced"
  } elseif {[pin_y $bterm] != [at_dbu $want]} {
    lappend off_height [format "%s %.3f, not %.3f" $name [microns [pin_y $bterm]] $want]
  } else {
    incr published
  }
}
set published_want [expr {2 * ($passthrough_data_bits + $passthrough_ctrl_bits)}]
verdict [expr {[llength $off_height] == 0 && $published == $published_want}] passthrough_published \
  [expr {[llength $off_height] ? "[llength $off_height] off: [join [lrange $off_height 0 3] {, }]" : \
    [format "%d of %d pins, data from %.2f um, control from %.2f um, %.2f um apart" $published $published_want \
      $passthrough_data_y $passthrough_ctrl_y $passthrough_pitch]}]

set corridor ""
if {[dict exists $regions corridor]} {
  set corridor [lindex [dict get $regions corridor] 0]
}
verdict [expr {$corridor ne "" && $pt_low ne "" && $pt_low >= [lindex $corridor 1] && $pt_high <= [lindex $corridor 3]}] \
  passthrough_in_corridor \
  [expr {$corridor eq "" ? "no corridor found" : [format "corridor %.2f to %.2f um" \
    [microns [lindex $corridor 1]] [microns [lindex $corridor 3]]]}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 6 shift in the
# core domain and chain 7 in the AXI domain, and the chains of one domain
# share its flops evenly. Spare flops stay outside every chain.
set chain_domains {clk clk clk clk clk clk clk axi_clk}
set chain_balance 2

# Placement repair puts buffers and inverter pairs on the scan paths
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input port behind a pin through repeaters, with an even count of
# inverters, and for clocks also through clock gates; empty where other
# logic drives it
proc source_port {iterm {clock 0}} {
  set net    [$iterm getNet]
  set invert 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$invert && !$clock ? "" : [$bterm getName]}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      set invert [expr {$invert ^ ($kind eq "inverter")}]
      set net [[$inst findITerm A] getNet]
    } elseif {$clock && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops and scan outputs that a net reaches through repeaters, each
# with the parity of the inverters on the way
proc scan_loads {start} {
  set flops {}
  set ports {}
  set queue [list $start 0]
  set seen  [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net invert]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend ports [list [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops [list $inst $invert]
      } elseif {$kind ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$invert ^ ($kind eq "inverter")}]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops  {}
set spare_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    if {[string match spare_g* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend scan_flops $inst
    }
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops $inst
  }
}

array set domain_count {}
array set flop_domain  {}
foreach inst [concat $scan_flops $spare_flops] {
  set flop_domain([$inst getName]) [source_port [$inst findITerm CLK] 1]
}
foreach inst $scan_flops {
  incr domain_count($flop_domain([$inst getName]))
}

# Each chain from its scan input, flop by flop along Q to the next SCD
set scan_in_ports  [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set scan_out_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
set chain_faults   {}
set chains_found   0
array set chain_of {}
array set members  {}
for {set index 0} {$index < [llength $chain_domains]} {incr index} {
  set members($index) {}
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "no scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  while {1} {
    lassign [scan_loads $net] next ports
    set length [llength $members($index)]
    foreach entry [concat $next $ports] {
      if {[lindex $entry 1]} {
        set name [lindex $entry 0]
        lappend chain_faults "chain $index inverts into [expr {[string match scan_out* $name] ? $name : [$name getName]}]"
      }
    }
    set ports [lmap entry $ports {lindex $entry 0}]
    if {[llength $next] == 0} {
      if {$ports eq [list "scan_out\[$index\]"]} {
        incr chains_found
      } elseif {[llength $ports] == 0} {
        lappend chain_faults "chain $index stops after $length flops"
      } else {
        incr chains_found
        lappend chain_faults "chain $index ends at [join $ports {, }] after $length flops"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $index forks after $length flops"
      break
    }
    if {[llength $ports] > 0} {
      lappend chain_faults "chain $index passes [join $ports {, }] after $length flops"
    }
    set inst [lindex $next 0 0]
    if {[info exists chain_of([$inst getName])]} {
      lappend chain_faults "chain $index returns to [$inst getName]"
      break
    }
    set chain_of([$inst getName]) $index
    lappend members($index) $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index stops at [$inst getName], whose Q is open"
      break
    }
  }
}

set chain_count [llength $chain_domains]
verdict [expr {$scan_in_ports == $chain_count && $scan_out_ports == $chain_count && $chains_found == $chain_count}] \
  scan_chain_count "$chains_found chains reach a scan output, $scan_in_ports scan_in and $scan_out_ports scan_out ports (target $chain_count)"
verdict [expr {[llength $chain_faults] == 0}] scan_chain_ports \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 2] {, }]" : \
    "chain i from scan_in\[i\] to scan_out\[i\], no fork or loop"}]

set foreign {}
foreach index [array names members] {
  set want [lindex $chain_domains $index]
  set wrong 0
  foreach inst $members($index) {
    if {$flop_domain([$inst getName]) ne $want} {
      incr wrong
    }
  }
  if {$wrong} {
    lappend foreign "chain $index has $wrong flops off $want"
  }
}
verdict [expr {[llength $foreign] == 0}] scan_chain_domains \
  [expr {[llength $foreign] ? [join [lsort $foreign] {, }] : "chains 0 to 6 on clk, chain 7 on axi_clk"}]

# Each domain's flops, spares aside, shared out over its chains
set uneven  {}
set figures {}
foreach domain [lsort -unique $chain_domains] {
  set indices [lsearch -all $chain_domains $domain]
  set flops   [expr {[info exists domain_count($domain)] ? $domain_count($domain) : 0}]
  set share   [expr {double($flops) / [llength $indices]}]
  set lengths {}
  foreach index $indices {
    set length [llength $members($index)]
    lappend lengths $length
    if {abs($length - $share) > $chain_balance} {
      lappend uneven "chain $index $length"
    }
  }
  lappend figures [format "%s %d flops, %.1f a chain, chains %s" $domain $flops $share \
    [join [lsort -integer -unique $lengths] /]]
}
foreach domain [array names domain_count] {
  if {$domain ni $chain_domains} {
    lappend uneven "[set domain_count($domain)] flops clocked from '$domain'"
  }
}
verdict [expr {[llength $uneven] == 0}] scan_chain_lengths \
  "[join $figures {; }] (within $chain_balance)[expr {[llength $uneven] ? ", off: [join $uneven {, }]" : ""}]"

set unchained {}
foreach inst $scan_flops {
  if {![info exists chain_of([$inst getName])]} {
    lappend unchained [$inst getName]
  }
}
set spares_in [lmap inst $spare_flops {
  expr {[info exists chain_of([$inst getName])] ? [$inst getName] : [continue]}
}]
verdict [expr {[llength $scan_flops] > 0 && [llength $unchained] == 0 && [llength $spares_in] == 0 && [llength $plain_flops] == 0}] \
  scan_chain_membership \
  [format "%d of %d scan flops in a chain, %d spare flops outside%s%s%s" \
    [expr {[llength $scan_flops] - [llength $unchained]}] [llength $scan_flops] \
    [expr {[llength $spare_flops] - [llength $spares_in]}] \
    [expr {[llength $unchained] ? ", outside: [join [lrange $unchained 0 2] {, }]" : ""}] \
    [expr {[llength $spares_in] ? ", spares in a chain: [join [lrange $spares_in 0 2] {, }]" : ""}] \
    [expr {[llength $plain_flops] ? ", [llength $plain_flops] flops without scan" : ""}]]

set unshifted 0
set first_unshifted ""
foreach inst $scan_flops {
  if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
    incr unshifted
    if {$first_unshifted eq ""} {
      set first_unshifted [$inst getName]
    }
  }
}
verdict [expr {$unshifted == 0}] scan_enable \
  [expr {$unshifted ? "$unshifted scan flops off scan_en, first $first_unshifted" : "every scan flop's SCE from scan_en"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set settings_ok [expr {[[$tech findLayer $signal_layer_max] getRoutingLevel] <= $top_level &&
                       [[$tech findLayer $clock_layer_max] getRoutingLevel] <= $top_level}]
verdict $settings_ok routing_layer_settings \
  "signal $signal_layer_min-$signal_layer_max, clock $clock_layer_min-$clock_layer_max (top $top_signal_layer)"

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set max_signal [$block getMaxRoutingLayer]
  set max_clock  [$block getMaxLayerForClock]
  verdict [expr {$max_signal > 0 && $max_signal <= $top_level && $max_clock > 0 && $max_clock <= $top_level}] \
    routing_layers_in_design \
    "signal up to level $max_signal, clock up to level $max_clock (top level $top_level)"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    verdict 0 supply_$net "no net $net"
    continue
  }
  set failed [catch {check_power_grid -net $net} message]
  verdict [expr {!$failed}] supply_$net [expr {$failed ? $message : "every shape and pin connected"}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [expr {$failures ? "check_floorplan: $failures items failed" : "check_floorplan: all items pass"}]
exit [expr {$failures ? 1 : 0}]
