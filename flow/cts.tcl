# ==============================================================================
# cts.tcl
# Clock trees, early SRAM clocks and timing repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir [file dirname $::env(OUT_DB)]
file mkdir $report_dir
set sdc_file   [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]

set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------

read_design $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::env(SDC_MODE) func
read_sdc $sdc_file
if {$repair_test_bypass} {
  unset_case_analysis [get_ports test_mode]
}
set_corner_rc
set_dont_use $dont_use_cells

# Repair times the shift paths too, and keeps the scan_en tree
unset_case_analysis [get_ports scan_en]

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# scan_en buffer tree
# ------------------------------------------------------------------------------

# Walks the buffers behind scan_en and fails on a net above the fanout limit
proc buffer_tree {port} {
  set nets  [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set sinks 0
  set buffers 0
  set widest 0
  set depth 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr buffers
          lappend next [[$inst getFirstOutput] getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr depth
  }
  return [list $sinks $buffers $widest $depth]
}

lassign [buffer_tree scan_en] scan_sinks scan_buffers scan_widest scan_depth
puts "scan_en tree: $scan_sinks pins, $scan_buffers buffers, $scan_depth levels, widest net $scan_widest loads"
if {$scan_widest > $max_fanout} {
  error "cts: scan_en has a net with $scan_widest loads, over the limit of $max_fanout"
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the net before the tree is built. The tree then
# balances the registers alone, and the SRAMs join its root afterwards, so
# that the register tree's own insertion makes them early.
set clock_net  [[$block findBTerm clk] getNet]
set sram_pins  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {[$iterm getNet] ne $clock_net} {
    error "cts: [$inst getName]/A_CLK is not on the clk net"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "SRAM clock pins taken off clk: [llength $sram_pins]"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Leaves drive at most the fanout limit. The tree builder needs no distance between
# buffers here: the smallest one it takes (151 um) made the core tree 24
# levels deep and 3.2 ns late at the slow corner.
clock_tree_synthesis \
  -sink_clustering_size $max_fanout \
  -root_buf             $clock_root_buffer \
  -buf_list             $clock_buffers

report_cts -out_file $report_dir/cts.rpt

# ------------------------------------------------------------------------------
# SRAM clock tree
# ------------------------------------------------------------------------------

# The SRAMs hang on the clk port net itself, behind one buffer by the port,
# and get a small tree of their own.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Loads of the clk port net that belong to the register tree
set register_roots [lmap iterm [$clock_net getITerms] {sta_pin $iterm}]

foreach iterm $sram_pins {
  $iterm connect $clock_net
}
set sram_root [insert_buffer -buffer_cell $sram_clock_buffer \
  -load_pins   [lmap iterm $sram_pins {sta_pin $iterm}] \
  -location    [near_port clk] \
  -buffer_name sram_clock_root -net_name sram_clock]
set sram_net [get_full_name [get_nets -of_objects [get_pins -of_objects $sram_root -filter "direction == output"]]]
clock_tree_synthesis -clk_nets $sram_net \
  -sink_clustering_size $max_fanout \
  -buf_list             $clock_buffers
report_cts -out_file $report_dir/cts_sram.rpt

puts "Buffers joined to the pass-through fences: [join_fences]"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register tree delay
# ------------------------------------------------------------------------------

# Buffers ahead of the register tree's root make the registers late against
# the SRAM clock pins. The target counts from the mean register arrival, so
# it leaves room for the skew and derates between an SRAM and its own flops.
set ::clock_tree_built 1

proc sram_clock_latest {pins scene} {
  set latest 0.0
  foreach iterm $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 [sta_pin $iterm]}
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      error "cts: no core_clk arrival at [[$iterm getInst] getName]/A_CLK"
    }
    set latest [expr {max($latest, $late)}]
  }
  return $latest
}

proc sram_lead {pins} {
  return [expr {[mean_clock_arrival core_clk slow] - [sram_clock_latest $pins slow]}]
}

# A buffer moves the lead by about 0.12 ns, and what it adds also goes into
# the published latency of both trees. Buffers go in while the lead falls
# short of its target, or the core tree's mean, less what routing takes off
# it, falls short of the published latency, each by more than half a step.
proc core_latency_short {} {
  return [expr {$::latency_target_slow + $::core_route_shift - [mean_clock_arrival core_clk slow]}]
}

set lead [sram_lead $sram_pins]
set lead_step $clock_delay_step
set register_delay_cells 0
puts [format "Register mean less latest SRAM clock at slow before delay: %.3f ns" $lead]
while {($lead + $lead_step / 2 < $sram_lead_target || [core_latency_short] > $lead_step / 2)
       && $register_delay_cells < $clock_delay_cells_max} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $register_roots -location [near_port clk] \
    -buffer_name core_clock_delay -net_name core_clock_delay
  incr register_delay_cells
  estimate_parasitics -placement
  set new_lead  [sram_lead $sram_pins]
  set lead_step [expr {$new_lead - $lead}]
  set lead      $new_lead
}
puts [format "Register tree delay: %d buffers; register mean less latest SRAM clock at slow %.3f ns, mean %.3f ns" \
  $register_delay_cells $lead [mean_clock_arrival core_clk slow]]

# ------------------------------------------------------------------------------
# Insertion of the two trees
# ------------------------------------------------------------------------------

# Paths between the domains are timed at the shared edge, and both trees are
# held to one published latency, so the AXI tree's root is delayed until its
# mean insertion at the slow corner, less what routing takes off it, meets
# that latency. mean_clock_arrival, from the sign-off command's SDC
# procedures, counts registers alone.
proc insertion_gap {scene} {
  return [expr {[mean_clock_arrival core_clk $scene] - [mean_clock_arrival axi_clk $scene]}]
}

proc axi_latency_short {} {
  return [expr {$::latency_target_slow + $::axi_route_shift - [mean_clock_arrival axi_clk slow]}]
}

set axi_roots [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] {sta_pin $iterm}]
set step_delay $clock_delay_step
set axi_delay_cells 0
puts [format "Insertion core_clk - axi_clk at slow before matching: %.3f ns" [insertion_gap slow]]
set short [axi_latency_short]
while {$short > $step_delay / 2 && $axi_delay_cells < $clock_delay_cells_max} {
  insert_buffer -buffer_cell $clock_delay_buffer -load_pins $axi_roots -location [near_port axi_clk] \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr axi_delay_cells
  estimate_parasitics -placement
  set new_short  [axi_latency_short]
  set step_delay [expr {$short - $new_short}]
  set short      $new_short
}
puts [format "AXI tree delay: %d buffers; insertion core_clk - axi_clk at slow %.3f ns, fast %.3f ns; mean %.3f ns" \
  $axi_delay_cells [insertion_gap slow] [insertion_gap fast] [mean_clock_arrival axi_clk slow]]

# The SRAM branch and both delay chains stay as built
foreach inst [$block getInsts] {
  if {[regexp {^(sram_clock_root|core_clock_delay|axi_clock_delay)} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
puts "Buffers joined to the pass-through fences: [join_fences]"
detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
read_sdc $sdc_file
if {$repair_test_bypass} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

set hold_before [hold_buffer_count]
repair_timing -hold -hold_margin $hold_margin
set hold_added [expr {[hold_buffer_count] - $hold_before}]
puts "Hold buffers added: $hold_added (total [hold_buffer_count])"

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

puts "Buffers joined to the pass-through fences: [join_fences]"
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "cts: the placement is not legal: $message"
}
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

set summary [open $report_dir/cts_summary.rpt w]
regexp {Total number of Buffers Inserted: (\d+)} [exec cat $report_dir/cts.rpt] -> tree_buffers
puts $summary [format "%-34s %d" "Clock tree buffers" $tree_buffers]
puts $summary [format "%-34s %d" "Register tree delay buffers" $register_delay_cells]
puts $summary [format "%-34s %d" "AXI tree delay buffers" $axi_delay_cells]
puts $summary [format "%-34s %d" "Hold buffers added" $hold_added]
puts $summary [format "%-34s %d pins, %d buffers, %d levels" "scan_en tree" $scan_sinks $scan_buffers $scan_depth]
puts $summary [format "%-34s %.3f ns" "Setup WNS slow" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "%-34s %.3f ns" "Setup TNS slow" [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]]
puts $summary [format "%-34s %.3f ns" "Hold WHS slow" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]]
puts $summary [format "%-34s %.3f ns" "Hold WHS fast" [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
puts $summary [format "%-34s %.3f ns" "Least SRAM clock lead slow" $sram_lead_worst(slow)]
puts $summary [format "%-34s %.3f ns" "Least SRAM clock lead fast" $sram_lead_worst(fast)]
close $summary
puts [exec cat $report_dir/cts_summary.rpt]

if {$sram_faults > 0} {
  error "cts: $sram_faults SRAM clock pins lead their flops by less than $sram_lead_min ns at the slow corner"
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
