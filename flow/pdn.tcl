# ==============================================================================
# pdn.tcl
# Supply nets, core and SRAM power grids
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)
file mkdir [file dirname $::env(OUT_DB)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Grid parameters
# ------------------------------------------------------------------------------

set rail_width        0.44
set top_width         2.20
set top_pitch         37.80
set strap_width       1.20
set strap_rows_min    20
set macro_width       2.00
set macro_spacing     2.00
set macro_pitch       24.00
set macro_offset      4.00
set macro_halo        1.00
set macro_free_min    [expr {2.0 / 3.0}]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Corridor band
# ------------------------------------------------------------------------------

# The pass-through pins mark the corridor. Its Metal5 tracks are left to the
# bus, so the Metal5 straps are phased to miss the band between the SRAM rows.
set core   [$block getCoreArea]
set core_y [$core yMin]

set pin_low  1e12
set pin_high -1e12
foreach bterm [$block getBTerms] {
  if {[string match pt_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set pin_low  [expr {min($pin_low, [[$bpin getBBox] yMin])}]
      set pin_high [expr {max($pin_high, [[$bpin getBBox] yMax])}]
    }
  }
}
if {$pin_low > $pin_high} {
  error "pdn: no pass-through pins placed"
}

set corridor_low  [$core yMin]
set corridor_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] <= $pin_low} {
      set corridor_low [expr {max($corridor_low, [$box yMax])}]
    }
    if {[$box yMin] >= $pin_high} {
      set corridor_high [expr {min($corridor_high, [$box yMin])}]
    }
  }
}
set corridor_low  [expr {($corridor_low - $core_y) / double($dbu)}]
set corridor_high [expr {($corridor_high - $core_y) / double($dbu)}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# TopMetal1 carries each net every 37.8 um: at twice that pitch the rails
# between straps dropped 6 % of the supply under the default activity.
set core_w      [expr {[$core dx] / double($dbu)}]
set top_offset  [expr {fmod($core_w, $top_pitch) / 2.0 + $top_pitch / 4.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset

# Each Metal5 strap lies midway between two rails and is narrow enough to
# leave room for the rail vias beside it; at 1.8 um those vias fail. The
# pitch grows with the corridor, the first pair above it sets the phase, and
# the pair one pitch below must clear it too.
set site        [[lindex [$block getRows] 0] getSite]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set pair_height [expr {$row_height + $strap_width}]
set strap_rows  [expr {max($strap_rows_min, int(ceil(($corridor_high - $corridor_low + $pair_height) / $row_height)) + 1)}]
set strap_pitch [expr {$strap_rows * $row_height}]
set first_row   [expr {int(ceil(($corridor_high + $strap_width / 2.0) / $row_height - 0.5))}]
set strap_start [expr {($first_row + 0.5) * $row_height - $strap_width / 2.0}]
if {$strap_start - $strap_pitch + $pair_height > $corridor_low} {
  error [format "pdn: a Metal5 pitch of %.2f um cannot clear the %.2f um corridor" \
    $strap_pitch [expr {$corridor_high - $corridor_low}]]
}
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch $strap_pitch -offset [expr {fmod($strap_start, $strap_pitch)}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# VDD! reaches only the periphery band, the lowest 38.8 um of an R0 macro,
# and the pitch keeps at least one pair inside it in either orientation.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_width -spacing $macro_spacing \
  -pitch $macro_pitch -offset $macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
      }
    }
  }
}
puts "Supply pins left off the grid nets: $unconnected"
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins are not on VDD or VSS"
}

# Metal5 is the only signal layer over an SRAM, so at most a third of its
# tracks there may lie under straps or their spacing.
set metal5      [[ord::get_db_tech] findLayer Metal5]
set track_pitch [expr {round(0.42 * $dbu)}]
set keep_off    [expr {[$metal5 getSpacing] + [$metal5 getWidth] / 2}]
set worst_free  1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box     [$inst getBBox]
  set first   [expr {int(ceil([$box yMin] / double($track_pitch)))}]
  set last    [expr {int(floor([$box yMax] / double($track_pitch)))}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5} {
          continue
        }
        if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} {
          continue
        }
        for {set track $first} {$track <= $last} {incr track} {
          set y [expr {$track * $track_pitch}]
          if {$y > [$sbox yMin] - $keep_off && $y < [$sbox yMax] + $keep_off} {
            dict set blocked $track 1
          }
        }
      }
    }
  }
  set total [expr {$last - $first + 1}]
  set free  [expr {double($total - [dict size $blocked]) / $total}]
  set worst_free [expr {min($worst_free, $free)}]
}
puts [format "Metal5 tracks free over the SRAMs: %.1f %% at worst" [expr {100 * $worst_free}]]
if {$worst_free < $macro_free_min} {
  error "pdn: the SRAM straps leave under two thirds of the Metal5 tracks free"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [file rootname $::env(OUT_DB)].$net.rpt
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
