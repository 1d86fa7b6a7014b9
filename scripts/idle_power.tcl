# ==============================================================================
# idle_power.tcl
# Power of each instance over the idle and update windows
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------------------

# The SRAM's read arc is a clock-to-output arc, across which the timer
# carries no activity, so its read data would keep none. A copy of its
# Liberty in the run folder makes that one arc combinational, which changes
# no power table.
foreach lib $corner_libs(typical) {
  if {[string match *${sram_master}* [file tail $lib]]} {
    set in [open $lib]
    set text [read $in]
    close $in
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
      error "$lib: expected exactly one rising_edge arc"
    }
    set lib [file join $::env(POWER_DIR) [file tail $lib]]
    set out [open $lib w]
    puts -nonewline $out $text
    close $out
  }
  read_liberty $lib
}

# The routed database, or its netlist where the database can't be read
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $::env(IN_NETLIST)
  link_design $top_module
}

read_spef $::env(IN_SPEF)

set ::env(SDC_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
set_propagated_clock [all_clocks]

# Every output carries the specification's load
set_load [expr {$::env(PORT_LOAD_FF) / 1000.0}] [all_outputs]

# ------------------------------------------------------------------------------
# Instance kinds
# ------------------------------------------------------------------------------

# A clock gate is any cell other than a buffer or inverter whose output
# carries a clock
array set registers {}
foreach inst [all_registers -cells] {
  set registers([get_full_name $inst]) 1
}

set kinds {}
foreach inst [get_cells *] {
  set name   [get_full_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set flags  {}
  if {[$master isBlock]} {
    lappend flags macro
  } elseif {[info exists registers($name)]} {
    lappend flags register
  }
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  if {$clocked} {
    set cell [get_property $inst liberty_cell]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend flags clock
    } elseif {"macro" ni $flags && "register" ni $flags} {
      lappend flags gate
    }
  }
  if {$flags eq ""} {
    set flags logic
  }
  lappend kinds $inst [join $flags ,]
}

# ------------------------------------------------------------------------------
# Activity from the dumps alone
# ------------------------------------------------------------------------------

# The timer gives a pin in a clock network the activity of its clock, not the
# dump's, so every gated clock would toggle in every cycle. Once the instances
# are classified the clocks are therefore replaced by one virtual clock, which
# read_vcd requires, and every pin takes its activity from the dump.
set dump_period [get_property [get_clocks core_clk] period]
delete_clock [all_clocks]
create_clock -name dump -period $dump_period

# ------------------------------------------------------------------------------
# Power of each window
# ------------------------------------------------------------------------------

# The activity that each connected pin was given, for the check against the
# dump
proc write_activities {file_name} {
  set out [open $file_name w]
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    puts $out "[get_full_name $pin] [get_property $pin activity]"
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} {
      continue
    }
    puts $out "[get_full_name $port] [get_property $port activity]"
  }
  close $out
}

set scene [sta::cmd_scene]
foreach window {idle update} {
  read_vcd -scope dut [file join $::env(POWER_DIR) $window.vcd]
  write_activities [file join $::env(POWER_DIR) ${window}_activity.txt]

  set table [open [file join $::env(POWER_DIR) ${window}_power.tsv] w]
  puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach {inst kind} $kinds {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] $kind \
                         {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table
  report_power > [file join $::env(POWER_DIR) ${window}_report_power.rpt]
}
