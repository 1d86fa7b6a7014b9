# ==============================================================================
# siegenite_bte.sdc
# Timing constraints of both modes
# ==============================================================================

# The mode comes from SDC_MODE (func or scan_shift); func when it is unset
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func scan_shift}} {
  error "siegenite_bte.sdc: unknown mode $sdc_mode"
}

# The speed grade comes from SDC_GRADE: 143 for 143.22 MHz (seven times the
# 20.46 MHz sample clock), 164 for 163.68 MHz (eight times); 143 when unset.
# The port budgets keep each neighbor's share of the core period.
set sdc_grade 143
if {[info exists ::env(SDC_GRADE)] && $::env(SDC_GRADE) ne ""} {
  set sdc_grade $::env(SDC_GRADE)
}
switch -- $sdc_grade {
  143 {
    set core_period 6.982
    array set budget {corr 2.8 est 3.5 axi 6.3 pt 3.1}
  }
  164 {
    set core_period 6.109
    array set budget {corr 2.45 est 3.06 axi 5.51 pt 2.71}
  }
  default {
    error "siegenite_bte.sdc: unknown speed grade $sdc_grade"
  }
}
set axi_period  [expr {2 * $core_period}]
set scan_period 40.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  set core_clock core_clk
  set axi_clock  axi_clk
  create_clock -name core_clk -period $core_period [get_ports clk]
  # The AXI clock is clk divided by two outside the block, so its rising
  # edges line up with every other core edge and both are timed together.
  create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
} else {
  set core_clock scan_clk
  set axi_clock  scan_aclk
  create_clock -name scan_clk  -period $scan_period [get_ports clk]
  create_clock -name scan_aclk -period $scan_period [get_ports axi_clk]
}

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode holds scan shift and the test bypasses off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: every scan flip-flop takes its scan input, the clock gates
  # are open and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Port loads and drivers
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# SRAM outputs
# ------------------------------------------------------------------------------

# The SRAM's Liberty limits A_DOUT to 6.4e-14 pF, which no wire meets. Its
# tables end at 0.064 pF, so that is the limit held here instead.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set axi_outside  [at_mean_arrival $axi_clock]

set corr_inputs    [get_ports {corr_valid corr_last corr_chan* corr_data*}]
set corr_outputs   [get_ports corr_ready]
set est_inputs     [get_ports est_ready]
set est_outputs    [get_ports {est_valid est_data*}]
set axi_inputs     [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set pt_inputs      [get_ports pt_in_*]
set pt_outputs     [get_ports pt_out_*]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_scan_in    [get_ports {scan_in[7]}]
set axi_scan_out   [get_ports {scan_out[7]}]

if {$sdc_mode eq "func"} {
  # Correlation link
  set_input_delay  {*}$core_outside -max $budget(corr) $corr_inputs
  set_input_delay  {*}$core_outside -min 0.0 $corr_inputs
  set_output_delay {*}$core_outside -max $budget(corr) $corr_outputs
  set_output_delay {*}$core_outside -min 0.0 $corr_outputs

  # Estimate link
  set_input_delay  {*}$core_outside -max $budget(est) $est_inputs
  set_input_delay  {*}$core_outside -min 0.0 $est_inputs
  set_output_delay {*}$core_outside -max $budget(est) $est_outputs
  set_output_delay {*}$core_outside -min 0.0 $est_outputs

  # AXI4-Lite
  set_input_delay  {*}$axi_outside -max $budget(axi) $axi_inputs
  set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
  set_output_delay {*}$axi_outside -max $budget(axi) $axi_outputs
  set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

  # Pass-through bus
  set_input_delay  {*}$core_outside -max $budget(pt) $pt_inputs
  set_input_delay  {*}$core_outside -min 0.0 $pt_inputs
  set_output_delay {*}$core_outside -max $budget(pt) $pt_outputs
  set_output_delay {*}$core_outside -min 0.0 $pt_outputs

  # Scan ports, held to the estimate link's budget of the south edge
  set_input_delay  {*}$core_outside -max $budget(est) $core_scan_in
  set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
  set_output_delay {*}$core_outside -max $budget(est) $core_scan_out
  set_output_delay {*}$core_outside -min 0.0 $core_scan_out
  set_input_delay  {*}$axi_outside  -max $budget(est) $axi_scan_in
  set_input_delay  {*}$axi_outside  -min 0.0 $axi_scan_in
  set_output_delay {*}$axi_outside  -max $budget(est) $axi_scan_out
  set_output_delay {*}$axi_outside  -min 0.0 $axi_scan_out
} else {
  # Scan chains, 0 to 6 on the core clock and 7 on the AXI clock
  set_input_delay  {*}$core_outside -max 16.0 $core_scan_in
  set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
  set_output_delay {*}$core_outside -max 16.0 $core_scan_out
  set_output_delay {*}$core_outside -min 0.0  $core_scan_out
  set_input_delay  {*}$axi_outside  -max 16.0 $axi_scan_in
  set_input_delay  {*}$axi_outside  -min 0.0  $axi_scan_in
  set_output_delay {*}$axi_outside  -max 16.0 $axi_scan_out
  set_output_delay {*}$axi_outside  -min 0.0  $axi_scan_out

  # Functional ports follow the tester's budget while the chains shift
  set core_inputs  [concat $corr_inputs $est_inputs $pt_inputs]
  set core_outputs [concat $corr_outputs $est_outputs $pt_outputs]
  set_input_delay  {*}$core_outside -max 16.0 $core_inputs
  set_input_delay  {*}$core_outside -min 0.0  $core_inputs
  set_output_delay {*}$core_outside -max 16.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0  $core_outputs
  set_input_delay  {*}$axi_outside  -max 16.0 $axi_inputs
  set_input_delay  {*}$axi_outside  -min 0.0  $axi_inputs
  set_output_delay {*}$axi_outside  -max 16.0 $axi_outputs
  set_output_delay {*}$axi_outside  -min 0.0  $axi_outputs
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_n axi_rst_n}]

# Both resets are asynchronous inputs. Assertion reaches the flip-flops'
# clears at once, so the path is bounded to one core period from the pin.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# The outside reset has no clock, so it has no hold relation to our edges
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
