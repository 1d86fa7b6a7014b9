# ==============================================================================
# settings.tcl
# Kit views, layers and threads of the flow
# ==============================================================================

set top_module  siegenite_bte
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Published outline
# ------------------------------------------------------------------------------

# Frozen with the RTL and published to chip integration, in um. The
# floorplan builds exactly this outline and these pin heights, and the
# floorplan check fails on any other.
set outline_die          {2205.60 1470.42}
set outline_core_origin  {10.08 11.34}
set outline_core_size    {2185.44 1447.74}

set passthrough_data_y     941.64
set passthrough_data_bits  128
set passthrough_ctrl_y     995.40
set passthrough_ctrl_bits  8
set passthrough_pitch      0.42

# Published height of a pass-through pin in um, the same on both edges;
# empty for any other port
proc passthrough_pin_y {name} {
  global passthrough_data_y passthrough_data_bits passthrough_ctrl_y passthrough_ctrl_bits passthrough_pitch
  if {![regexp {^pt_(in|out)_(data|ctrl)\\?\[([0-9]+)\\?\]$} $name -> side bus bit]} {
    return ""
  }
  if {$bit >= [set passthrough_${bus}_bits]} {
    return ""
  }
  return [expr {[set passthrough_${bus}_y] + $bit * $passthrough_pitch}]
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The kit's views as its flow directory holds them, which sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef     $platform_dir/lef/$sram_master.lef
set lef_files    [list $tech_lef $cell_lef $sram_lef]

# Liberty by corner; the SRAM's fast view is characterized at -55 C
set corner_libs(slow)    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(typical) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set corner_libs(fast)    [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# Single-corner steps read the slow views
set lib_files $corner_libs(slow)

# Wire values fitted by the kit's flow, and its extraction rules
set rc_script        $platform_dir/setRC.tcl
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# The extraction rules hold one nominal model. Sign-off times the slow corner
# with its capacitance times 1.12 and the fast corner times 0.88, resistance
# kept, and the flow scales its own extraction and estimates alike.
array set corner_cap_scale {slow 1.12 fast 0.88}

# The kit's wire values for every corner, each with its capacitance scaled as
# sign-off scales the extraction, so that the estimates of placement, the
# trees and global routing time each corner as sign-off does
proc set_corner_rc {} {
  global rc_script corner_names corner_cap_scale
  source $rc_script
  set kit_file [open $rc_script]
  set lines [split [read $kit_file] "\n"]
  close $kit_file
  foreach corner $corner_names {
    foreach line $lines {
      if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} {
        continue
      }
      set words [string trim $line]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        incr at
        lset words $at [expr {[lindex $words $at] * $corner_cap_scale($corner)}]
      }
      {*}$words -corner $corner
    }
  }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1}

# Scan flip-flops come in by the swap after the floorplan, clock gates only
# where the RTL places them, and delay cells with hold repair
set synth_dont_use [concat $dont_use_cells {sg13g2_sdf* sg13g2_dlygate*}]

# Plain flip-flop and its scan twin
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set signal_layer_min Metal2
set signal_layer_max Metal5
set clock_layer_min  Metal3
set clock_layer_max  Metal5

# Share of each layer's tracks that global routing leaves to detailed
# routing. Placement reads the same figures for its routability passes. At
# 0.1 on every layer the first routed run (R06) closed with no violation.
set global_route_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.1 Metal5 0.1}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit binds the clock tree too
set max_fanout         8
set clock_root_buffer  sg13g2_buf_16
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_buffer  sg13g2_buf_16

# Buffers that delay the register trees' roots, and the lead of the mean
# register arrival over the latest SRAM clock pin at the slow corner. Each
# buffer of drive 8 adds about 0.12 ns at slow; one of drive 4 added 0.17 to
# 0.22 ns (R25), close to the 0.2 ns window of the published latency, so a
# tree could meet the lead target only above the window.
set clock_delay_buffer    sg13g2_buf_8
set clock_delay_cells_max 24
set sram_lead_target      1.05

# Published mean register latency at slow (specification, section 8.5), and
# what routing takes off each tree's placement estimate of it: 0.08 and
# 0.02 ns in both revisions of release 1.0 and in the final revision of R18
set latency_target_slow   1.90
set core_route_shift      0.08
set axi_route_shift       0.02
set clock_delay_step      0.13

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

set setup_margin 0.0
set hold_margin  0.05

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# 143 or 164, from SDC_GRADE as the constraints take it
set speed_grade 143
if {[info exists ::env(SDC_GRADE)] && $::env(SDC_GRADE) ne ""} {
  set speed_grade $::env(SDC_GRADE)
}

# In shift mode the reset pins reach every clear through the synchronizers'
# test bypass, bounded to one core period. At 163.68 MHz that bound is no
# longer met without repair, so every repair step leaves test_mode free and
# times those paths, where release 1.2 freed it only on the routed design.
set repair_test_bypass [expr {$speed_grade == 164}]

# Soft blockages in the spine beside each lane channel's four corners, in
# um from the macro edge across and from the corner up and down; zero for
# none. At 163.68 MHz the lane nets that turn round these corners and the
# spine logic placed beside them overflowed the vertical edges there by one
# track on 3 of 12 placement seeds of the final revision.
set lane_corner_reach [expr {$speed_grade == 164 ? 36.0 : 0.0}]
set lane_corner_rise  21.6

# ------------------------------------------------------------------------------
# Corners and threads
# ------------------------------------------------------------------------------

set corner_names {slow fast}

set flow_threads 4
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set flow_threads $::env(FLOW_THREADS)
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Liberty views of every corner, then a stage's database
proc read_design {db_file} {
  global corner_names corner_libs
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db_file
}

# Place in the core, in microns, nearest to a port's pin, for a buffer that
# serves the port
proc near_port {port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core  [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 2.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 2.0)}]
  return [list $x $y]
}

# Buffers and inverters that drive only clock, scan enable and reset pins
# of a pass-through fence's cells join that fence's group, so that legal placement keeps them inside it. Left out, leaves of
# the clock tree and buffers of the scan enable were legalised into the
# macro channels above and below the corridor, and their wires ran round
# the SRAMs' ends outside the core (R21). The stages' data repeaters and the
# clock tree above its leaves stay free. Returns the number that joined.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set members [dict create]
    foreach inst [$group getInsts] {
      dict set members [$inst getName] cell
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] ||
          ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        incr loads
        if {![dict exists $members [$load getName]] ||
            [[$iterm getMTerm] getName] ni {CLK SCE RESET_B}} {
          set inside 0
          break
        }
      }
      if {$inside && $loads > 0} {
        $group addInst $inst
        incr joined
      }
    }
  }
  return $joined
}
