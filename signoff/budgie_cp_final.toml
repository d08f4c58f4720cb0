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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both reset ports are asynchronous and reach the logic only through their reset synchronisers"

# DECKS
# The extra rules take over an hour on this die; a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false
