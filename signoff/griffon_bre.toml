include = "signoff/griffon_bre.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/griffon_bre/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/griffon_bre/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/griffon_bre/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/griffon_bre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/griffon_bre_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/griffon_bre_mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "tb/models/bre_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/models/bre_sram_model.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are inserted by the flow after placement; the RTL ties scan_out low"

# POWER AND IR
# The chip's TopMetal2 trunks feed each rail at 10, 30, 50, 70 and 90% of the block's length.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [["TopMetal1", 374.220, 480.060], ["TopMetal1", 1127.020, 480.060], ["TopMetal1", 1879.820, 480.060], ["TopMetal1", 2632.620, 480.060], ["TopMetal1", 3385.420, 480.060]]
sources.VSS = [["TopMetal1", 378.620, 480.060], ["TopMetal1", 1131.420, 480.060], ["TopMetal1", 1884.220, 480.060], ["TopMetal1", 2637.020, 480.060], ["TopMetal1", 3389.820, 480.060]]
