include = ["signoff/budgie_cp.limits.toml", "signoff/budgie_cp.sources.toml"]
design = "design_final.json"

[files]
synth = "build/final_revision/synth/budgie_cp.v"
def = "build/final_revision/finish/budgie_cp.def"
gds = "build/final_revision/finish/budgie_cp.gds"

# FROZEN AGAINST THE BASE
# The final revision is laid out anew in the base's outline, with the base's pins in their order.
[frozen]
start = "build/finish/budgie_cp.def"
keep = ["outline", "pins"]
reason = "the final revision must close in the base outline with pin positions identical to the base database"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT ASSUMPTIONS
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# REGISTER NAMES
# The heap lanes' pipeline flags are unpacked arrays numbered from 1 (flight_q [1:LATE], write_q
# [1:DEPTH]). Synthesis keeps the declared index and the RTL check's reader counts from 0, so it
# pairs no register of these arrays, nor the logic behind them; the equivalence check (make
# equivalence) proves the routed netlist equal to the RTL.
[[retimed]]
registers = ["g_lane[*].u_heap.flight_q*", "g_lane[*].u_heap.write_q*", "g_lane[*].u_heap.level_write*"]
reason = "synthesis names the elements of the 1-based arrays flight_q and write_q by their declared index, which the RTL check's reader counts from 0; make equivalence proves the routed netlist equal to the RTL"

# The heap lanes' init flag copies hold the same value in every cycle, and synthesis lets each
# register or bank port that one copy feeds take another copy; make equivalence proves the routed
# netlist equal to the RTL.
[[retimed]]
registers = ["g_lane[*].u_heap.init_node_q*", "g_lane[*].u_heap.init_level_q*"]
reason = "the copies of init_busy_q are equal in every cycle, and synthesis feeds each flop node and bank port from any of them; make REVISION=final equivalence proves the routed netlist EQUIVALENT to the RTL"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the interface specification (AXI4-Lite slave) ignores address bits 1:0; every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field of the register map reaches bits 31:26, and the interface specification (Registers) ignores writes to unlisted bits"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both reset ports are asynchronous and reach the logic only through their reset synchronisers"

# DECKS
# The extra rules take over an hour on this die; a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false
