# ==============================================================================
# report_reset.tcl
# Reset assertion from each reset pin to every clear
# ==============================================================================

# Run alone on a routed database with IN_DB, SPEF_DIR (the corner SPEF files
# of parasitics.tcl), SDC_GRADE and REPORT, in func mode at the slow corner.
# Assertion has no timing check at a clear, so the timer reports no path
# that ends there. The arrival of the falling edge at each clear is read
# instead, with the clear-to-output arcs of the flip-flops enabled and the
# clock-to-output arcs of the flip-flops that drive clears disabled, so that
# every arrival left at a clear comes from a reset pin.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $flow_threads

set ::env(SDC_MODE) func
foreach name {IN_DB SPEF_DIR} {
  if {![file exists $::env($name)]} {
    error "report_reset: $name $::env($name) does not exist"
  }
}
foreach corner $corner_names {
  if {![file exists $::env(SPEF_DIR)/$corner.spef]} {
    error "report_reset: no $corner.spef in $::env(SPEF_DIR)"
  }
}

read_design $::env(IN_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
set_propagated_clock [all_clocks]
set_corner_rc
read_corner_spefs $::env(SPEF_DIR)

set sta_preset_clear_arcs_enabled 1

set reset_ports {rst_n axi_rst_n}
set bound [get_property [get_clocks core_clk] period]

# ------------------------------------------------------------------------------
# Register pins from the slow Liberty
# ------------------------------------------------------------------------------

# Clear and preset pins with their active level, the clock pin and the data
# pins of every sequential cell. Scan inputs and scan enables are no data.
# A scan cell's test_cell group repeats its flip-flop without the scan
# multiplexer and is skipped.
foreach liberty_file $corner_libs(slow) {
  set liberty [open $liberty_file]
  set cell ""
  set pin_name ""
  set in_test_cell 0
  while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set async_pins($cell) {}
      set data_pins($cell) {}
      set scan_pins($cell) {}
      set in_test_cell 0
    } elseif {[regexp {^\s*test_cell\s*\(} $line]} {
      set in_test_cell 1
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin_name]} {
    } elseif {[regexp {^\s*signal_type\s*:\s*"?(test_scan_in|test_scan_enable)} $line]} {
      lappend scan_pins($cell) $pin_name
    } elseif {$in_test_cell} {
    } elseif {[regexp {^\s*(ff|latch|ff_bank|latch_bank)\s*\(} $line]} {
      set sequential($cell) 1
    } elseif {[regexp {^\s*(clear|preset)\s*:\s*"([^"]+)"} $line -> kind expression]} {
      set edge [expr {[string match *' $expression] ? "fall" : "rise"}]
      foreach name [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]] {
        lappend async_pins($cell) [list $name $kind $edge]
      }
    } elseif {[regexp {^\s*(?:clocked_on|enable)\s*:\s*"?([A-Za-z_][A-Za-z0-9_]*)} $line -> name]} {
      set clock_pin($cell) $name
    } elseif {[regexp {^\s*(?:next_state|data_in)\s*:\s*"([^"]+)"} $line -> expression]} {
      set data_pins($cell) [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]]
    }
  }
  close $liberty
}

# Macros such as the SRAMs are registers to the timer but have no
# flip-flop group in their Liberty, and no clear
set registers [all_registers -cells]
set macros [dict create]
set clears {}
foreach register $registers {
  set master [get_property $register ref_name]
  if {![info exists async_pins($master)]} {
    error "report_reset: no slow Liberty cell $master for [get_full_name $register]"
  }
  if {![info exists sequential($master)]} {
    dict incr macros $master
    continue
  }
  if {![info exists clock_pin($master)]} {
    error "report_reset: no clock pin for $master in the slow Liberty"
  }
  set register_master([get_full_name $register]) $master
  set cell_object([get_full_name $register]) $register
  foreach entry $async_pins($master) {
    lassign $entry name kind edge
    set pin [get_pins -quiet -of_objects $register -filter "name == $name"]
    if {$pin eq ""} {
      error "report_reset: [get_full_name $register] has no pin $name"
    }
    lappend clears $pin
    set pin_object([get_full_name $pin]) $pin
    set clear_kind([get_full_name $pin]) $kind
    set clear_edge([get_full_name $pin]) $edge
  }
}
if {[llength $clears] == 0} {
  error "report_reset: no clear or preset pin in the design"
}

proc register_of {pin_name} {
  return [regsub {/[^/]+$} $pin_name {}]
}

# ------------------------------------------------------------------------------
# Clears reached at once
# ------------------------------------------------------------------------------

# From the pin, and on through the clear-to-output arc of every flip-flop
# whose clear is reached, until no new clear turns up
foreach port $reset_ports {
  set reached($port) [dict create]
  set frontier [get_ports $port]
  while {[llength $frontier] > 0} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only -trace_arcs timing] {
      set name [get_full_name $pin]
      if {![info exists clear_kind($name)] || [dict exists $reached($port) $name]} {
        continue
      }
      dict set reached($port) $name 1
      foreach output [get_pins -of_objects $cell_object([register_of $name]) -filter "direction == output"] {
        lappend next $output
      }
    }
    set frontier $next
  }
  if {[dict size $reached($port)] == 0} {
    error "report_reset: $port reaches no clear"
  }
}

set timed_registers [dict create]
foreach port $reset_ports {
  foreach name [dict keys $reached($port)] {
    dict set timed_registers [register_of $name] 1
  }
}

# Flip-flops that drive clears pass the reset on, and their clock edge must
# not stand in for it
set relays [dict create]
foreach port $reset_ports {
  foreach name [dict keys $reached($port)] {
    set register [register_of $name]
    foreach output [get_pins -of_objects $cell_object($register) -filter "direction == output"] {
      foreach pin [get_fanout -from $output -endpoints_only -trace_arcs timing] {
        if {[info exists clear_kind([get_full_name $pin])]} {
          dict set relays $register 1
          break
        }
      }
    }
  }
}
foreach register [dict keys $relays] {
  set cell $cell_object($register)
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set_disable_timing -from $clock_pin($register_master($register)) -to [get_property $output name] $cell
  }
}

# ------------------------------------------------------------------------------
# Synchronous reset chains
# ------------------------------------------------------------------------------

# Flip-flops whose data input takes only the reset pin or the previous stage
# of a chain, with the clock edges after which each stage holds the reset
proc data_inputs {register} {
  global register_master data_pins scan_pins cell_object
  set master $register_master($register)
  set pins {}
  foreach name $data_pins($master) {
    if {$name ni $scan_pins($master)} {
      lappend pins [get_pins -of_objects $cell_object($register) -filter "name == $name"]
    }
  }
  return $pins
}

proc registers_fed_by {sources} {
  global register_master data_pins scan_pins
  set fed [dict create]
  foreach pin [get_fanout -from $sources -endpoints_only -trace_arcs timing] {
    set register [register_of [get_full_name $pin]]
    if {![info exists register_master($register)]} {
      continue
    }
    set master $register_master($register)
    set name [get_property $pin name]
    if {$name in $data_pins($master) && $name ni $scan_pins($master)} {
      dict set fed $register 1
    }
  }
  return [dict keys $fed]
}

foreach port $reset_ports {
  set chain($port) [dict create]
  set sources [get_ports $port]
  set allowed [list [get_full_name [get_ports $port]]]
  set level 0
  while {[llength $sources] > 0} {
    incr level
    set next {}
    foreach register [registers_fed_by $sources] {
      if {[dict exists $chain($port) $register]} {
        continue
      }
      set pure 1
      foreach start [get_fanin -to [data_inputs $register] -startpoints_only -trace_arcs timing] {
        if {[get_full_name $start] ni $allowed && [sta::pin_sim_logic_value $start] ni {0 1}} {
          set pure 0
          break
        }
      }
      if {$pure} {
        dict set chain($port) $register $level
        lappend next [get_pins -of_objects $cell_object($register) -filter "direction == output"]
      }
    }
    set allowed {}
    foreach output [concat {*}$next] {
      set register [register_of [get_full_name $output]]
      lappend allowed "$register/$clock_pin($register_master($register))"
    }
    set sources [concat {*}$next]
  }

  # Registers that read a chain's stage in their data input, and the edge
  # on which they first can take the reset
  set through_data($port) [dict create]
  dict for {register level} $chain($port) {
    set outputs [get_pins -of_objects $cell_object($register) -filter "direction == output"]
    foreach reader [registers_fed_by $outputs] {
      if {[dict exists $chain($port) $reader] || [dict exists $timed_registers $reader]} {
        continue
      }
      set edges [expr {$level + 1}]
      if {![dict exists $through_data($port) $reader] || $edges < [dict get $through_data($port) $reader]} {
        dict set through_data($port) $reader $edges
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Class of every clear
# ------------------------------------------------------------------------------

# timed     reached at once from a reset pin, arrival read at the clear
# clocked   driven only by stages of a synchronous chain, after its edges
# constant  held inactive in func mode, by a tie cell or the mode pins
# unknown   anything else, which fails the check
set rows {}
foreach pin $clears {
  set name [get_full_name $pin]
  set ports {}
  foreach port $reset_ports {
    if {[dict exists $reached($port) $name]} {
      lappend ports $port
    }
  }
  set starts [get_fanin -to $pin -startpoints_only -trace_arcs timing]

  if {[llength $ports] > 0} {
    set class timed
    set detail [get_property $pin arrival_max_$clear_edge($name)]
    foreach start $starts {
      set start_name [get_full_name $start]
      if {$start_name ni $reset_ports && ![dict exists $relays [register_of $start_name]]
          && [sta::pin_sim_logic_value $start] ni {0 1}} {
        set class unknown
        set detail "also_from:$start_name"
        break
      }
    }
    if {$class eq "timed" && [string is double -strict $detail] && abs($detail) < 1e3} {
      set detail [format %.3f $detail]
    } elseif {$class eq "timed"} {
      set class unknown
      set detail no_arrival
    }
  } elseif {[sta::pin_sim_logic_value $pin] eq [expr {$clear_edge($name) eq "fall" ? 1 : 0}]} {
    set class constant
    set detail [sta::pin_sim_logic_value $pin]
  } else {
    set class unknown
    set detail "from:[join [lrange [get_full_name $starts] 0 3] ,]"
    foreach port $reset_ports {
      set edges 0
      foreach start $starts {
        set register [register_of [get_full_name $start]]
        if {![dict exists $chain($port) $register]} {
          set edges 0
          break
        }
        set edges [expr {max($edges, [dict get $chain($port) $register])}]
      }
      if {$edges > 0} {
        set class clocked
        set ports $port
        set detail $edges
      }
    }
  }
  lappend rows [list $name $clear_kind($name) $class [join $ports ,] $detail]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "Reset assertion at slow, mode func, grade $::env(SDC_GRADE), database $::env(IN_DB)"
puts $report [format "Bound %.3f ns, the core clock's period, from the pin without clock latency" $bound]
set macro_count 0
dict for {master count} $macros {
  incr macro_count $count
}
puts $report "Macros without clears: $macro_count"
puts $report ""

puts $report [format "%-10s %7s %11s %11s  %s" Pin Clears "Worst (ns)" "Slack (ns)" "Worst clear"]
foreach port $reset_ports {
  set count 0
  set worst ""
  foreach row $rows {
    lassign $row name kind class ports detail
    if {$class eq "timed" && $port in [split $ports ,]} {
      incr count
      if {$worst eq "" || $detail > [lindex $worst 0]} {
        set worst [list $detail $name]
      }
    }
  }
  if {$worst eq ""} {
    error "report_reset: no timed clear from $port"
  }
  lassign $worst arrival name
  set worst_clear($port) $name
  puts $report [format "%-10s %7d %11.3f %11.3f  %s" $port $count $arrival [expr {$bound - $arrival}] $name]
}
puts $report ""

puts $report [format "%-10s %7s" Class Clears]
foreach class {timed clocked constant unknown} {
  set count 0
  foreach row $rows {
    if {[lindex $row 2] eq $class} {
      incr count
    }
  }
  puts $report [format "%-10s %7d" $class $count]
}
puts $report ""

puts $report "Registers reset through their data input by a synchronous chain"
puts $report [format "%-10s %7s %9s %6s" Pin Chain Registers Edges]
foreach port $reset_ports {
  set by_edges [dict create]
  dict for {register edges} $through_data($port) {
    dict incr by_edges $edges
  }
  if {[dict size $by_edges] == 0} {
    puts $report [format "%-10s %7d %9d %6s" $port [dict size $chain($port)] 0 -]
  }
  dict for {edges count} $by_edges {
    puts $report [format "%-10s %7d %9d %6d" $port [dict size $chain($port)] $count $edges]
  }
}
puts $report ""

puts $report [format "%-6s %-8s %-8s %-10s %-10s %s" Clear Kind Class Pins Detail Pin]
foreach row [lsort -index 0 $rows] {
  lassign $row name kind class ports detail
  puts $report [format "%-6s %-8s %-8s %-10s %-10s %s" clear $kind $class [expr {$ports eq "" ? "-" : $ports}] \
                  $detail $name]
}
close $report

# The worst path from each pin, through its worst clear, in full. Its
# arrival at that clear must be the one reported, which shows that the
# arrival comes from the pin.
set paths_file [open $::env(REPORT).paths w]
foreach port $reset_ports {
  set pin $pin_object($worst_clear($port))
  set path [lindex [find_timing_paths -path_delay max -scenes slow -from [get_ports $port] -through $pin \
                      -unconstrained -group_path_count 1] 0]
  if {$path eq ""} {
    error "report_reset: no path from $port through $worst_clear($port)"
  }
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $worst_clear($port)} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq "" || abs($arrival - [get_property $pin arrival_max_$clear_edge($worst_clear($port))]) > 0.001} {
    error "report_reset: the path from $port does not arrive at $worst_clear($port) as reported"
  }
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from [get_ports $port] -through $pin \
      -unconstrained -fields {slew capacitance fanout} -digits 3
  }
  puts $paths_file "== $port through $worst_clear($port), arrival [format %.3f $arrival] ns"
  puts $paths_file $text
}
close $paths_file
puts [exec sed -n {1,/^Clear /p} $::env(REPORT)]
