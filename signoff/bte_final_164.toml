# ==============================================================================
# bte_final_164.toml
# Sign-off configuration, final revision at 163.68 MHz
# ==============================================================================

include = "signoff/bte_final_164.limits.toml"
design  = "eco/bte_final_164.json"

# Clocks of one tester or of one divider run in step
related_clocks = [["core_clk", "axi_clk"], ["scan_clk", "scan_aclk"]]

[files]
synth = "build/final_164/synth/siegenite_bte.v"
def   = "build/final_164/final/final.def"
gds   = "build/final_164/final/final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The final netlist is placed and routed anew inside the floorplan of the
# speed grade's base, which is release 1.2's, so cells, nets and trees differ
# from the base's. The outline, the ports, their pins and order, and the
# TopMetal1 grid, which holds the supply pins, stay. Macro placement has no
# keep item of its own: the floorplan check holds each macro to the base's
# origin and orientation.
[frozen]
start  = "build/base/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/siegenite_bte.sdc"]
vars = { SDC_MODE = "func", SDC_GRADE = "164" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/siegenite_bte.sdc"]
vars = { SDC_MODE = "scan_shift", SDC_GRADE = "164" }

# ------------------------------------------------------------------------------
# Ports outside their own mode
# ------------------------------------------------------------------------------

# In functional mode the stitched chains still end at scan_out, which is held
# to the budget of the estimate link on the same edge
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.06]
output_ns = [0.0, 3.06]

# Functional ports keep the tester's budget while the chains shift, so that
# every output stays a timed endpoint in that mode too
[[timing.port]]
name      = "corr_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "est_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "s_axi_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "pt_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The project's own model replaces the kit's, so that the testbench can count
# each bank's reads without reaching into the design
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/bte_sram_model.sv"

[[timing.macro_pin]]
name   = ["u_*_sram_*.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty limits A_DOUT to 6.4e-14 pF, which no wire meets; its tables end at 0.064 pF, which the constraints set"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["scan_shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives every clear straight from the pin"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous outside resets, each asserted at once and released through its own two-stage synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["est_data[6]", "est_data[7]", "est_data[120]", "est_data[121]", "est_data[122]",
          "est_data[123]", "est_data[124]", "est_data[125]", "est_data[126]", "est_data[127]"]
reason = "reserved bits of the estimate word, which the interface specification defines as 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb[3]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, protection is ignored, and no register holds a bit in byte 3"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The base's published abstract, which the final revision must write unchanged
[[rebuilt]]
committed = "views/siegenite_bte.lef"
built     = "build/final_164/views/siegenite_bte.lef"
