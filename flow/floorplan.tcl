# ==============================================================================
# floorplan.tcl
# Outline, SRAM stack, rows, tracks and block pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline parameters
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The outline is frozen at the published core, and the derived figures are
# only reported. With both sizes empty the core is derived from the netlist.
set frozen_core_width   [lindex $outline_core_size 0]
set frozen_core_height  [lindex $outline_core_size 1]

set target_utilization  0.50
set die_aspect          1.5
set core_margin         10.0

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $::env(IN_NETLIST)
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan-inserted cell area
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because the swap comes
# after this step and the outline must already hold it.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set twin [$db findMaster [regsub {_df} [$master getName] {_sdf}]]
  if {$twin ne "NULL"} {
    if {[$twin getName] ne [$master getName]} {
      incr flop_count
    }
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Grid units
# ------------------------------------------------------------------------------

set site ""
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {$site eq "" && [$master getType] eq "CORE" && [$master getSite] ne "NULL"} {
      set site [$master getSite]
    }
  }
}
set site_width    [expr {[$site getWidth] / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]
set track_pitch_x 0.48
set track_pitch_y 0.42

proc snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-9) * $step}]]
}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

# The die is 3:2, so the core solves 1.5 h^2 + (3 my - 2 mx) h = area.
set derived_area [expr {$cell_area / $target_utilization + $macro_area}]
set linear       [expr {$die_aspect * 2 * $margin_y - 2 * $margin_x}]
set derived_h    [expr {(-$linear + sqrt($linear * $linear + 4 * $die_aspect * $derived_area)) / (2 * $die_aspect)}]
set derived_h    [snap $derived_h $row_height]
set derived_w    [snap [expr {$die_aspect * ($derived_h + 2 * $margin_y) - 2 * $margin_x}] $site_width]

if {$frozen_core_width ne "" && $frozen_core_height ne ""} {
  set core_w [snap $frozen_core_width $site_width]
  set core_h [snap $frozen_core_height $row_height]
  set outline_source frozen
} else {
  set core_w $derived_w
  set core_h $derived_h
  set outline_source derived
}
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set utilization [expr {$cell_area / ($core_w * $core_h - $macro_area)}]

# Grid snapping or a new margin must not move the frozen outline
if {$outline_source eq "frozen"} {
  set built     [list $die_w $die_h $margin_x $margin_y $core_w $core_h]
  set published [concat $outline_die $outline_core_origin $outline_core_size]
  foreach value $built target $published {
    if {abs($value - $target) > 0.0005} {
      error [format "floorplan: die %.2f x %.2f with core at (%.2f, %.2f) of %.2f x %.2f um is not the published outline (%s)" \
        {*}$built $published]
    }
  }
}

# ------------------------------------------------------------------------------
# Macro stack
# ------------------------------------------------------------------------------

set edge_margin      15.0
set back_gap         40.0
set channel_min      120.0
set spine_min        300.0
set bus_track_share  [expr {1.0 / 3.0}]

# Rows from north to south: group, west index, east index, orientation, and
# the space below the row.
set stack {
  {corr 0 2 R0 channel}
  {corr 1 3 MX corridor}
  {pm   0 2 R0 channel}
  {sv   0 2 MX gap}
  {pm   1 3 R0 channel}
  {sv   1 3 MX edge}
}

array set sram {}
foreach inst $macros {
  if {[regexp {u_(corr|pm|sv)_sram_([0-9]+)} [$inst getName] -> group index]} {
    set sram($group,$index) $inst
  }
}
if {[llength $macros] != 12 || [array size sram] != 12} {
  error "floorplan: expected 12 SRAMs named u_corr/pm/sv_sram_N, found [llength $macros] macros and [array size sram] by name"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_w [expr {[$macro_master getWidth] / double($dbu)}]
set macro_h [expr {[$macro_master getHeight] / double($dbu)}]

# The corridor is sized so that the pass-through bus takes at most a share
# of its horizontal tracks on Metal3 and Metal5 together.
set bus_bits 0
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]]} {
    incr bus_bits
  }
}
set corridor_height [expr {$bus_bits * $track_pitch_y / (2 * $bus_track_share)}]

set fixed_height [expr {6 * $macro_h + $corridor_height + $back_gap + 2 * $edge_margin}]
set channel_h    [expr {($core_h - $fixed_height) / 3.0}]
set spine_w      [expr {$core_w - 2 * $macro_w}]

if {$channel_h < $channel_min || $spine_w < $spine_min} {
  set need_h [expr {$fixed_height + 3 * $channel_min}]
  set need_w [expr {2 * $macro_w + $spine_min}]
  error [format "floorplan: the SRAM stack needs a core of at least %.2f x %.2f um, the %s core is %.2f x %.2f um (channels %.2f, spine %.2f); the outline is not grown here" \
    $need_w $need_h $outline_source $core_w $core_h $channel_h $spine_w]
}

# ------------------------------------------------------------------------------
# Rows and tracks
# ------------------------------------------------------------------------------

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_w}]
set core_ury [expr {$margin_y + $core_h}]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      [$site getName]

# Cell pins sit on a 0.48 x 0.42 um grid on every layer up to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Two rows along each SRAM edge stay free of cells, so that the router can
# fan out from the pin row.
set halo_x 7.68
set halo_y 7.56

set west_x [snap $core_llx $track_pitch_x]
set east_x [snap_down [expr {$core_urx - $macro_w}] $track_pitch_x]
set top    [expr {$core_ury - $edge_margin}]
array set spaces [list channel $channel_h corridor $corridor_height gap $back_gap edge $edge_margin]

set placements {}
foreach row $stack {
  lassign $row group west east orient below
  set y [snap_down [expr {$top - $macro_h}] $track_pitch_y]
  foreach index [list $west $east] x [list $west_x $east_x] {
    set inst $sram($group,$index)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placements [list [$inst getName] $x $y $orient]
  }
  set top [expr {$y - $spaces($below)}]
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The halos are kept on the macros for later steps and the checks. They go
# on after the cut, which would otherwise add them to its own margin.
foreach inst $macros {
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# ------------------------------------------------------------------------------
# Derived regions
# ------------------------------------------------------------------------------

proc macro_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set spine_llx       [lindex [macro_box $sram(corr,0)] 2]
set spine_urx       [lindex [macro_box $sram(corr,2)] 0]
set corridor_top    [lindex [macro_box $sram(corr,1)] 1]
set corridor_bottom [lindex [macro_box $sram(pm,0)] 3]

# ------------------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------------------

# The first stage is fenced at the west end of the corridor and the second at
# the east end, as both neighbours assume; wire length alone would put them
# anywhere on the line. A pt_out port is driven by a second-stage register,
# whose data comes from a first-stage register, found through any buffers.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc driving_register {net registers} {
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $registers [$driver getName]]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set stage_cells(west) {}
set stage_cells(east) {}
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} {
    continue
  }
  set second [driving_register [$bterm getNet] $registers]
  set first  ""
  if {$second ne ""} {
    foreach iterm [$second getITerms] {
      if {$first eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set first [driving_register [$iterm getNet] $registers]
      }
    }
  }
  if {$first eq ""} {
    error "floorplan: no two register stages behind [$bterm getName]"
  }
  lappend stage_cells(west) $first
  lappend stage_cells(east) $second
}

# Each fence spans the corridor's rows and is wide enough to hold its stage
# at the fence density, counting the scan flip-flop each register becomes.
set fence_density 0.50

set corridor_rows_low  1e12
set corridor_rows_high -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $corridor_bottom * $dbu && [$box yMax] <= $corridor_top * $dbu} {
    set corridor_rows_low  [expr {min($corridor_rows_low, [$box yMin])}]
    set corridor_rows_high [expr {max($corridor_rows_high, [$box yMax])}]
  }
}
set fence_height [expr {($corridor_rows_high - $corridor_rows_low) / double($dbu)}]

foreach side {west east} {
  set area 0.0
  foreach inst $stage_cells($side) {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {_df} [$master getName] {_sdf}]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set fence_width [expr {ceil($area / $fence_density / $fence_height / $site_width) * $site_width}]
  if {$side eq "west"} {
    set fence_x [list $core_llx [expr {$core_llx + $fence_width}]]
  } else {
    set fence_x [list [expr {$core_urx - $fence_width}] $core_urx]
  }
  set region [odb::dbRegion_create $block passthru_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round([lindex $fence_x 0] * $dbu)}] $corridor_rows_low \
    [expr {round([lindex $fence_x 1] * $dbu)}] $corridor_rows_high
  set group [odb::dbGroup_create $region passthru_$side]
  foreach inst $stage_cells($side) {
    $group addInst $inst
  }
  set fence($side) $fence_x
}

# Other logic is kept out of the corridor between the fences, spine crossing
# included: the bus takes most of its horizontal tracks, and each other wire
# there would run along the bus. Placement may still legalise buffers into it.
set blockage [odb::dbBlockage_create $block [expr {round([lindex $fence(west) 1] * $dbu)}] $corridor_rows_low \
  [expr {round([lindex $fence(east) 0] * $dbu)}] $corridor_rows_high]
$blockage setSoft

# The 40 um gaps between the back-to-back lane pairs have no SRAM pins, and
# the macros on both sides block Metal1 to Metal4 above and below. Logic
# placed there could only leave through the gap's ends, which are the mouths
# of the lane channels, so placement keeps it out.
set gap_lly [expr {round([lindex [macro_box $sram(pm,1)] 3] * $dbu)}]
set gap_ury [expr {round([lindex [macro_box $sram(sv,0)] 1] * $dbu)}]
foreach index {1 3} {
  set box [$sram(pm,$index) getBBox]
  set gap_blockage [odb::dbBlockage_create $block [$box xMin] $gap_lly [$box xMax] $gap_ury]
  $gap_blockage setSoft
}

# ------------------------------------------------------------------------------
# Pass-through pins
# ------------------------------------------------------------------------------

# Bit i of pt_out leaves at the height at which bit i of pt_in enters.
# Neighbouring bits alternate between Metal3 and Metal5, one track apart,
# so each layer has its pins two tracks apart.
proc port_order {name} {
  if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

set pt_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match pt_in_* [$bterm getName]]} {
    lappend pt_inputs [concat [port_order [$bterm getName]] [list [$bterm getName]]]
  }
}
set pt_inputs [lsort -index 1 -integer $pt_inputs]
set pt_inputs [lsort -index 0 -decreasing $pt_inputs]

# A frozen outline takes the published heights; a derived one centres the
# pins on the corridor.
set pin_count  [llength $pt_inputs]
set pin_span   [expr {($pin_count - 1) * $track_pitch_y}]
set corridor_y [expr {($corridor_top + $corridor_bottom) / 2.0}]
set first_y    [snap [expr {$corridor_y - $pin_span / 2.0}] $track_pitch_y]
if {$outline_source eq "frozen"} {
  set first_y $passthrough_data_y
}
if {$first_y < $corridor_bottom || $first_y + $pin_span > $corridor_top} {
  error [format "floorplan: %d pass-through pins need %.2f um from %.2f um, the corridor is %.2f to %.2f um" \
    $pin_count $pin_span $first_y $corridor_bottom $corridor_top]
}

set pt_report {}
set bit 0
foreach entry $pt_inputs {
  set in_name  [lindex $entry 2]
  set out_name [regsub {^pt_in_} $in_name {pt_out_}]
  if {[$block findBTerm $out_name] eq "NULL"} {
    error "floorplan: $in_name has no output $out_name"
  }
  set y [expr {$first_y + $bit * $track_pitch_y}]
  if {$outline_source eq "frozen"} {
    set y [passthrough_pin_y $in_name]
    if {$y eq ""} {
      error "floorplan: $in_name has no published height"
    }
  }
  set position [expr {round(($y - $first_y) / $track_pitch_y)}]
  set layer [expr {$position % 2 == 0 ? "Metal3" : "Metal5"}]
  set y     [format %.3f $y]
  place_pin -pin_name $in_name  -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_name -layer $layer -location [list $die_w $y] -force_to_die_boundary
  lappend pt_report [list $in_name $out_name $layer]
  incr bit
}

# ------------------------------------------------------------------------------
# Other pins
# ------------------------------------------------------------------------------

# The correlation link enters north and all but the pass-through leaves
# south, both over the spine. Each pin stands where the published abstract
# puts it, with its layer and shape, since a netlist of its own would move
# the pins that a placer chose.
set abstract_file [file join [file dirname [info script]] .. views siegenite_bte.lef]
set abstract [open $abstract_file]
set abstract_text [read $abstract]
close $abstract
set pin_pattern {PIN (\S+)\s+DIRECTION \w+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END\s}
array set published_pins {}
foreach {match name layer x_min y_min x_max y_max} [regexp -all -inline $pin_pattern $abstract_text] {
  set published_pins($name) [list $layer $x_min $y_min $x_max $y_max]
}

set pins_placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match pt_* $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists published_pins($name)]} {
    error "floorplan: port $name has no pin in $abstract_file"
  }
  lassign $published_pins($name) layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]] -force_to_die_boundary
  incr pins_placed
}
puts "Pins placed as published: $pins_placed"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report_dir [file dirname $::env(OUT_DB)]
file mkdir $report_dir

proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set out [open $report_dir/passthrough_pins.rpt w]
puts $out [format "%-18s %-18s %-7s %10s %10s" "Input" "Output" "Layer" "In y (um)" "Out y (um)"]
set mismatches 0
foreach entry $pt_report {
  lassign $entry in_name out_name layer
  set in_y  [pin_y $in_name]
  set out_y [pin_y $out_name]
  if {abs($in_y - $out_y) > 1e-6} {
    incr mismatches
  }
  puts $out [format "%-18s %-18s %-7s %10.3f %10.3f" $in_name $out_name $layer $in_y $out_y]
}
close $out
if {$mismatches > 0} {
  error "floorplan: $mismatches pass-through pin pairs differ in height"
}

set window_h [expr {[lindex [macro_box $sram(corr,0)] 1] - [lindex [macro_box $sram(corr,1)] 3]}]
set lane_0_h [expr {[lindex [macro_box $sram(pm,0)] 1] - [lindex [macro_box $sram(sv,0)] 3]}]
set lane_1_h [expr {[lindex [macro_box $sram(pm,1)] 1] - [lindex [macro_box $sram(sv,1)] 3]}]
set gap_h    [expr {[lindex [macro_box $sram(sv,0)] 1] - [lindex [macro_box $sram(pm,1)] 3]}]

set lines {}
lappend lines [format "%-26s %10.2f um2" "Scan-inserted cell area" $cell_area]
lappend lines [format "%-26s %10d" "Flops counted as scan" $flop_count]
lappend lines [format "%-26s %10.2f um2" "Macro area" $macro_area]
lappend lines [format "%-26s %10.2f x %.2f um" "Derived core" $derived_w $derived_h]
lappend lines [format "%-26s %10.2f x %.2f um (%s)" "Core" $core_w $core_h $outline_source]
lappend lines [format "%-26s %10.2f x %.2f um" "Die" $die_w $die_h]
lappend lines [format "%-26s %10.4f" "Die aspect" [expr {$die_w / $die_h}]]
lappend lines [format "%-26s %10.2f %%" "Utilization" [expr {100 * $utilization}]]
lappend lines [format "%-26s %10.2f um" "Window channel" $window_h]
lappend lines [format "%-26s %10.2f / %.2f um" "Lane channels" $lane_0_h $lane_1_h]
lappend lines [format "%-26s %10.2f um" "Back-to-back gap" $gap_h]
lappend lines [format "%-26s %10.2f um (%.2f to %.2f)" "Corridor" \
  [expr {$corridor_top - $corridor_bottom}] $corridor_bottom $corridor_top]
lappend lines [format "%-26s %10.2f um (%.2f to %.2f)" "Spine" \
  [expr {$spine_urx - $spine_llx}] $spine_llx $spine_urx]
lappend lines [format "%-26s %10.2f / %.2f um" "Halo x / y" $halo_x $halo_y]
lappend lines [format "%-26s %10.2f to %.2f / %.2f to %.2f um" "Pass-through fences" \
  {*}$fence(west) {*}$fence(east)]
lappend lines ""
lappend lines [format "%-26s %10s %10s %6s" "Macro" "x (um)" "y (um)" "Orient"]
foreach entry $placements {
  lappend lines [format "%-26s %10.2f %10.2f %6s" {*}$entry]
}

set out [open $report_dir/floorplan.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
