# ==============================================================================
# standalone_sdc.tcl
# Hand-off SDC of one mode, with published clock latency
# ==============================================================================

# The project's SDC runs with the mode set, in an interpreter whose timing
# commands only record their words, so that the hand-off copy follows it and
# needs no sign-off procedure. Budgets against the mean clock arrival are
# written against the published latency of one corner, as plain numbers.

if {[llength $argv] != 4} {
  puts stderr "usage: standalone_sdc.tcl SDC MODE OUT CORNER=LATENCY"
  exit 2
}
lassign $argv sdc_file sdc_mode out_file latency_item

set sdc_file [file normalize $sdc_file]
set fid [open $sdc_file r]
set sdc_lines [split [read $fid] "\n"]
close $fid

# ------------------------------------------------------------------------------
# Published latency
# ------------------------------------------------------------------------------

if {![regexp {^(\w+)=([0-9]+(?:\.[0-9]+)?)$} $latency_item -> sdc_corner clock_latency]} {
  puts stderr "standalone_sdc: latency must read CORNER=NS, not $latency_item"
  exit 2
}

# ------------------------------------------------------------------------------
# Recording interpreter
# ------------------------------------------------------------------------------

# Commands that constrain the design are recorded. Object queries return
# tokens that are written back as queries. Any other command of the SDC
# stops the generator, so that a new kind of constraint is never dropped.
set recorded_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  set_driving_cell set_input_transition set_load set_max_capacitance
  set_max_transition set_max_fanout set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_timing_derate group_path
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}

set records {}
set mean_marker @mean_arrival@

proc record {line command arguments} {
  global records
  lappend records [list $line $command $arguments]
}

proc query {command arguments} {
  set flags {}
  set patterns {}
  foreach word $arguments {
    if {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {![llength $patterns]} {
    return [list [list @ $command $flags {}]]
  }
  return [lmap pattern $patterns {list @ $command $flags $pattern}]
}

proc refuse_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "standalone_sdc: the SDC sources $file, which the hand-off cannot carry"
  }
}

set child [interp create]
interp alias $child record {} record
interp alias $child query {} query
interp alias $child refuse_source {} refuse_source
interp eval $child [list set ::env(SDC_MODE) $sdc_mode]
interp eval $child [list set mean_marker $mean_marker]
foreach command $recorded_commands {
  interp eval $child [list proc $command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source" || ![dict exists $frame line]} {
      error "standalone_sdc: %1$s is not called from the SDC's own lines"
    }
    record [dict get $frame line] %1$s $args
  } $command]]
}
foreach command $query_commands {
  interp eval $child [list proc $command {args} [format {query %s $args} $command]]
}
interp eval $child {
  rename source builtin_source
  proc source {file} { refuse_source $file }
  proc at_mean_arrival {clock} { return [list -clock $clock $::mean_marker] }
}

if {[catch {interp eval $child [list builtin_source $sdc_file]} message]} {
  puts stderr "standalone_sdc: $sdc_file, mode $sdc_mode: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

proc is_query {word} {
  if {![llength $word]} {
    return 0
  }
  foreach token $word {
    if {[llength $token] != 4 || [lindex $token 0] ne "@"} {
      return 0
    }
  }
  return 1
}

# Consecutive tokens of one query and one set of flags become one query
proc query_text {word} {
  set groups {}
  foreach token $word {
    lassign $token -> command flags pattern
    set key [list $command $flags]
    if {[llength $groups] && [lindex $groups end 0] eq $key} {
      lset groups end 1 [concat [lindex $groups end 1] [list $pattern]]
    } else {
      lappend groups [list $key [expr {$pattern eq "" ? {} : [list $pattern]}]]
    }
  }
  set texts {}
  foreach group $groups {
    lassign $group key patterns
    lassign $key command flags
    set text [concat $command $flags]
    if {[llength $patterns] == 1} {
      append text " " [list [lindex $patterns 0]]
    } elseif {[llength $patterns] > 1} {
      append text " {" [join $patterns] "}"
    }
    lappend texts "\[$text\]"
  }
  return $texts
}

proc word_text {word} {
  if {[is_query $word]} {
    return [join [query_text $word]]
  }
  return [list $word]
}

# Plain decimal of a figure in ns, without trailing zeros
proc decimal {value} {
  set text [string trimright [format %.6f $value] 0]
  set text [string trimright $text .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# A budget against the mean arrival: inputs arrive that much after the
# registers' clock, and outputs are captured that much after it
proc command_text {command arguments} {
  global mean_marker late_latency early_latency
  set marked [lsearch -exact $arguments $mean_marker]
  if {$marked < 0} {
    return [join [concat $command [lmap word $arguments {word_text $word}]]]
  }
  if {$command ni {set_input_delay set_output_delay}} {
    error "standalone_sdc: $command takes the mean arrival, which only port delays may"
  }
  set arguments [lreplace $arguments $marked $marked]
  set words [list $command]
  set side ""
  foreach word $arguments {
    if {$side ne ""} {
      if {![string is double -strict $word]} {
        error "standalone_sdc: $command $side takes $word, which is not a number"
      }
      switch -- $command,$side {
        set_input_delay,-max  { set value [expr {$word + $late_latency}] }
        set_input_delay,-min  { set value [expr {$word + $early_latency}] }
        set_output_delay,-max { set value [expr {$word - $early_latency}] }
        set_output_delay,-min { set value [expr {$word - $late_latency}] }
      }
      lappend words [decimal $value]
      set side ""
      continue
    }
    if {$word in {-max -min}} {
      set side $word
    }
    lappend words [word_text $word]
  }
  if {$side ne "" || ("-max" ni $arguments && "-min" ni $arguments)} {
    error "standalone_sdc: $command against the mean arrival needs -max or -min with a value"
  }
  return [join $words]
}

# Ruled section title above a line of the SDC, or empty
proc section_of {line} {
  global sdc_lines
  for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
    if {[string match "# ---*" [lindex $sdc_lines $index]] &&
        [string match "# ---*" [lindex $sdc_lines [expr {$index - 2}]]]} {
      return [string range [lindex $sdc_lines [expr {$index - 1}]] 2 end]
    }
  }
  return ""
}

# Comment lines right above a line of the SDC, and the first of them
proc comment_of {line} {
  global sdc_lines
  set comment {}
  set first $line
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $sdc_lines $index]]
    if {![string match "#*" $text] || [string match "# ---*" $text] || [string match "# ===*" $text]} {
      break
    }
    set comment [linsert $comment 0 $text]
    set first [expr {$index + 1}]
  }
  return [list $first $comment]
}

# Global derates of the clock paths, early and late, from the SDC
array set derate {early 1.0 late 1.0}
foreach item $records {
  lassign $item line command arguments
  if {$command ne "set_timing_derate"} {
    continue
  }
  set side [expr {"-early" in $arguments ? "early" : "late"}]
  set factor [lindex [lmap word $arguments {expr {[string is double -strict $word] ? $word : [continue]}}] 0]
  if {[llength $arguments] != 3 || $factor eq ""} {
    puts stderr "standalone_sdc: line $line: only global cell and net derates are carried, not $arguments"
    exit 1
  }
  if {[info exists derate_seen($side)] && $derate_seen($side) != $factor} {
    puts stderr "standalone_sdc: line $line: cell and net derates differ ($derate_seen($side) and $factor)"
    exit 1
  }
  set derate_seen($side) $factor
  set derate($side) $factor
}

# The budgets count from one register's clock pin, and its arrival takes the
# derates like any clock path. Setup takes the late arrival for inputs and the
# early one for outputs, and hold the reverse.
set late_latency  [expr {$derate(late) * $clock_latency}]
set early_latency [expr {$derate(early) * $clock_latency}]
set late_text     [decimal $late_latency]
set early_text    [decimal $early_latency]

set rule "# [string repeat - 78]"
set out_name [file tail $out_file]
set lines {}
lappend lines "# [string repeat = 78]" "# $out_name" "# Standalone constraints of mode $sdc_mode, $sdc_corner corner" "# [string repeat = 78]" ""
lappend lines "# Generated by make views from the project's SDC with scripts/standalone_sdc.tcl."
lappend lines "# Edit the project's SDC and rebuild, never this file." ""

lappend lines $rule "# Published clock latency" $rule ""
lappend lines "# Port budgets count from the mean clock arrival at the block's registers,"
lappend lines "# which both trees keep within 0.1 ns of the published latency, $clock_latency ns"
lappend lines "# at the $sdc_corner corner. That arrival takes the derates like any clock path,"
lappend lines "# so each input delay below is its budget plus $late_text ns ($derate(late) x $clock_latency)"
lappend lines "# as maximum and plus $early_text ns ($derate(early) x $clock_latency) as minimum. Each output"
lappend lines "# delay is its budget less $early_text ns as maximum and less $late_text ns as minimum."

set section ""
set written_comments {}
set previous_line 0
foreach item $records {
  lassign $item line command arguments
  set this_section [section_of $line]
  if {$this_section ne $section} {
    set section $this_section
    lappend lines "" $rule "# $section" $rule ""
  } elseif {[lsearch -exact [lrange $sdc_lines $previous_line [expr {$line - 2}]] ""] >= 0} {
    lappend lines ""
  }
  set previous_line $line
  lassign [comment_of $line] first comment
  if {[llength $comment] && $first ni $written_comments} {
    lappend written_comments $first
    lappend lines {*}$comment
  }
  if {[catch {command_text $command $arguments} text]} {
    puts stderr "standalone_sdc: $sdc_file line $line: $text"
    exit 1
  }
  lappend lines $text
}

lappend lines "" $rule "# Clock trees" $rule ""
lappend lines "# The block's trees are built, so its clocks are timed propagated"
lappend lines "set_propagated_clock \[all_clocks\]"

set fid [open $out_file w]
puts $fid [join $lines "\n"]
close $fid
puts "standalone_sdc: $out_file, mode $sdc_mode, $sdc_corner corner, [llength $records] constraints"
