# ==============================================================================
# views_sdc_check.tcl
# Port slacks of the hand-off netlist under one SDC
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Netlist at one corner
# ------------------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(IN_NETLIST)
link_design $top_module
read_spef $::env(IN_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The markers bound the constraint messages for the check
set ::clock_tree_built 1
set ::env(SDC_MODE) $::env(VIEW_MODE)
puts "views_sdc_check: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "views_sdc_check: constraints read"
set_propagated_clock [all_clocks]

# The project's budgets count from a register's clock pin, which shares the
# tree with the registers behind the outputs and so earns them a pessimism
# credit that no reference outside the block can earn. Both SDCs are
# compared without that credit.
set sta_crpr_enabled 0

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

# Clock ports are left out, because their slack is that of the paths inside
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set ports [concat [all_inputs] [all_outputs]]
set names [lsort -dictionary -unique [lmap port $ports {get_full_name $port}]]

set report [open $::env(OUT_REPORT) w]
foreach name $names {
  if {$name in $clock_ports} {
    continue
  }
  set port [get_ports $name]
  puts $report [format "%-24s %12s %12s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
