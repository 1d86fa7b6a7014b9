# ==============================================================================
# synth.tcl
# Synthesis of the top at the slow corner
# ==============================================================================

lassign $argv out_dir lanes threads rtl_list
source flow/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The cells' file comes first, because the first Liberty sets the units
read_liberty {*}$lib_files
read_lef $tech_lef $cell_lef $sram_lef
set_dont_use $synth_dont_use

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list_file

read_rtl -top $top_module -parameter LANES=$lanes {*}$sources

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Registers keep their names, constant and equal ones too, so that the
# netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_port_buffer -none

# Every module stays in the report, while logic is optimised across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/siegenite_bte.sdc

# Margin for what comes after synthesis: the scan flip-flops' input mux costs
# about 0.18 ns a path, and a late derate 5% over the layout's meets more
# clocks after placement
set_clock_uncertainty -setup 0.40 [all_clocks]
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Clock gates, each the cell u_cell of a bte_clock_gate, stay even where an
# enable is constant
set clock_gates [get_cells -quiet -hierarchical *u_cell]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Any change of the text draws the cells anew, and one draw can come out
# several percent worse than another, so the best of four builds stands
file delete -force $out_dir/stages
synthesize -tries 4 -stages $out_dir/stages

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cell_usage.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/$top_module.v
