rtl/bte_reset_sync.sv
rtl/bte_clock_gate.sv
rtl/bte_sram.sv
rtl/bte_passthru.sv
rtl/bte_intake.sv
rtl/bte_regs.sv
rtl/bte_lag.sv
rtl/bte_acs_lane.sv
rtl/bte_sched.sv
rtl/bte_traceback.sv
rtl/bte_estimator.sv
rtl/siegenite_bte.sv
