# ==============================================================================
# clock_report.tcl
# Clock insertion, skew and SRAM clock lead
# ==============================================================================

# Sourced at the end of a stage, or run alone on a stage's database with
# IN_DB, REPORT_DIR and PARASITICS (placement, global_routing or extraction)
if {![info exists report_dir]} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set report_dir $::env(REPORT_DIR)
  read_design $::env(IN_DB)
  set ::clock_tree_built 1
  set ::env(SDC_MODE) func
  read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
  set_corner_rc
  set parasitics placement
  if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
  }
  switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction     { extract_parasitics -for_timing -ext_model_file $extraction_rules }
    default        { error "clock_report: unknown PARASITICS $parasitics" }
  }
}
file mkdir $report_dir

set sram_lead_min  0.75
set report_clocks  {core_clk axi_clk}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Early and late rising arrival of a clock at a pin, in ns
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_report: no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the edge-triggered registers of a clock, without macros and
# clock gates
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

proc register_clock_pins {clock} {
  global block_masters
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $block_masters || [string match *lgcp* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

# Mode pins and resets carry no budget, so their registers are left out
set unbudgeted [get_ports {scan_en test_mode rst_n axi_rst_n}]
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $unbudgeted $port] < 0} {
    lappend budget_inputs $port
  }
}
set port_cells [concat \
  [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_registers [dict create]
foreach cell $port_cells {
  dict set port_registers [get_full_name $cell] 1
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

set clock_file [open $report_dir/clock.rpt w]
puts $clock_file [format "%-9s %-6s %7s %8s %8s %8s %8s %8s %9s %9s" \
  Clock Corner Sinks "Min" "Mean" "Max" "Skew" "Spread" "Port mean" "Port off"]
puts $clock_file [format "%-9s %-6s %7s %8s %8s %8s %8s %8s %9s %9s" \
  "" "" "" "(ns)" "(ns)" "(ns)" "(ns)" "(ns)" "(ns)" "(ns)"]

array unset clock_mean
foreach clock $report_clocks {
  set pins [register_clock_pins $clock]
  if {[llength $pins] == 0} {
    error "clock_report: $clock reaches no register"
  }
  foreach scene $corner_names {
    set earlies {}
    set lates   {}
    set mids    {}
    set port_mids {}
    foreach pin $pins {
      lassign [clock_arrival $pin $clock $scene] early late
      lappend earlies $early
      lappend lates   $late
      lappend mids    [expr {($early + $late) / 2}]
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_mids [expr {($early + $late) / 2}]
      }
    }
    set clock_mean($clock,$scene) [mean $mids]
    set clock_skew($clock,$scene) [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]
    set port_mean NaN
    set port_off  NaN
    if {[llength $port_mids] > 0} {
      set port_mean [mean $port_mids]
      set port_off 0.0
      foreach value $port_mids {
        set port_off [expr {max($port_off, abs($value - $clock_mean($clock,$scene)))}]
      }
    }
    puts $clock_file [format "%-9s %-6s %7d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" \
      $clock $scene [llength $pins] [tcl::mathfunc::min {*}$earlies] $clock_mean($clock,$scene) \
      [tcl::mathfunc::max {*}$lates] $clock_skew($clock,$scene) \
      [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] $port_mean $port_off]
  }
}
puts $clock_file ""
foreach scene $corner_names {
  puts $clock_file [format "Mean insertion core_clk - axi_clk at %-4s %7.3f ns" $scene \
    [expr {$clock_mean(core_clk,$scene) - $clock_mean(axi_clk,$scene)}]]
}
puts $clock_file ""
puts $clock_file "Min and max are the early and late arrivals, derates included; skew is their"
puts $clock_file "difference, spread that of the mean arrivals. Port off is the largest distance"
puts $clock_file "of a register on a port path from the clock's mean."
puts $clock_file ""
foreach scene $corner_names {
  with_output_to_variable text {report_clock_skew -scenes $scene -digits 3}
  puts $clock_file "report_clock_skew, $scene\n$text"
}
close $clock_file

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Flops that write an SRAM's inputs, through hold and repair buffers
proc write_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend flops $inst
        break
      }
      if {![is_buffer $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $flops]
}

# Flops that capture an SRAM's read data, through the enable mux and buffers
proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set step 0} {$step < 4 && [llength $nets] > 0} {incr step} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $macro || ![$load isInputSignal]} {
            continue
          }
          if {[is_flop $inst]} {
            if {[[$load getMTerm] getName] eq "D"} {
              lappend flops $inst
            }
          } elseif {[$inst getFirstOutput] ne "NULL"} {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $flops]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

set sram_file [open $report_dir/sram_clock.rpt w]
puts $sram_file [format "%-22s %-6s %6s %6s %9s %9s %10s %10s %10s" \
  SRAM Corner Write Read "Clock pin" "Flops" "Lead min" "Lead write" "Lead read"]
puts $sram_file [format "%-22s %-6s %6s %6s %9s %9s %10s %10s %10s" \
  "" "" "flops" "flops" "late (ns)" "mean (ns)" "(ns)" "mean (ns)" "mean (ns)"]

array unset sram_lead_worst
foreach scene $corner_names {
  set sram_lead_worst($scene) 1e9
}
set sram_faults 0
foreach macro $macros {
  set name   [$macro getName]
  set writes [write_flops $macro]
  set reads  [capture_flops $macro]
  if {[llength $writes] == 0 || [llength $reads] == 0} {
    error "clock_report: $name has [llength $writes] write and [llength $reads] capture flops"
  }
  set clock_pin [get_pins "$name/A_CLK"]
  foreach scene $corner_names {
    lassign [clock_arrival $clock_pin core_clk $scene] pin_early pin_late
    set pin_mid [expr {($pin_early + $pin_late) / 2}]
    set lead_min 1e9
    foreach group {writes reads} {
      set mids {}
      foreach inst [set $group] {
        set flop_pin [get_pins "[$inst getName]/CLK"]
        lassign [clock_arrival $flop_pin core_clk $scene] early late
        lappend mids [expr {($early + $late) / 2}]
        set lead_min [expr {min($lead_min, $early - $pin_late)}]
      }
      set lead_mean($group) [expr {[mean $mids] - $pin_mid}]
    }
    set sram_lead_worst($scene) [expr {min($sram_lead_worst($scene), $lead_min)}]
    puts $sram_file [format "%-22s %-6s %6d %6d %9.3f %9.3f %10.3f %10.3f %10.3f" \
      $name $scene [llength $writes] [llength $reads] $pin_late \
      [expr {$pin_mid + ($lead_mean(writes) + $lead_mean(reads)) / 2}] \
      $lead_min $lead_mean(writes) $lead_mean(reads)]
    if {$scene eq "slow" && $lead_min < $sram_lead_min} {
      incr sram_faults
    }
  }
}
puts $sram_file ""
foreach scene $corner_names {
  puts $sram_file [format "Least lead at %-4s %7.3f ns" $scene $sram_lead_worst($scene)]
}
puts $sram_file ""
puts $sram_file "Lead min is the earliest arrival at any of the SRAM's own flops less the latest"
puts $sram_file "arrival at its clock pin, derates included. It must reach $sram_lead_min ns at the slow corner."
close $sram_file

puts [exec cat $report_dir/clock.rpt]
puts [exec cat $report_dir/sram_clock.rpt]
if {$sram_faults > 0} {
  puts "clock_report: $sram_faults SRAM clock pins lead their flops by less than $sram_lead_min ns at the slow corner"
}
