include = "signoff/griffon_bre.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base_eco_eco"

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

# CLOCK DOMAIN CROSSINGS
# The interface specification, sections "Configuration commit" and "Registers", gives
# the handshakes named here.
[[crossing]]
scheme = "synchroniser"
from = ["clk_config.commit_ack", "clk_config.ready", "clk_config.snap_ack", "regfile.commit_req", "regfile.ctl_alive", "regfile.snap_req"]
reason = "single-bit request, acknowledge and status levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["regfile.committed_quant", "regfile.committed_s", "regfile.committed_threshold", "regfile.committed_uw_i", "regfile.committed_uw_q", "regfile.committed_w_half", "regfile.committed_nco_start", "regfile.committed_nco_spacing"]
reason = "committed configuration, held from the commit request until its acknowledge; the clk side loads its waiting set on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["clk_config.held_waiting", "clk_config.held_search", "clk_config.held_running", "clk_config.held_mbist_fail", "clk_config.held_mbist_done", "clk_config.held_macro_fail", "clk_config.held_locks", "clk_config.held_lock_drops", "clk_config.held_fines", "clk_config.held_fine_drops", "clk_config.held_fine_busy"]
reason = "status snapshot, held from the snapshot request until the next one; the register file loads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["clk_reset_sync.second_stage"]
to = ["regfile.committed_defined"]
reason = "the clk reset clears the committed-set flag of the ctl_clk domain only while ctl_rst_n is also asserted, and releases it while that domain is still in reset with the flag's input at 0, so neither edge is timed to ctl_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clk_reset_sync.first_stage", "clk_reset_sync.second_stage"]
reason = "asynchronous assertion, release through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["ctl_reset_sync.first_stage", "ctl_reset_sync.second_stage"]
reason = "asynchronous assertion, release through the ctl_clk reset synchronizer"
