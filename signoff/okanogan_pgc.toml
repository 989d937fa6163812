include = ["signoff/okanogan_pgc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[vars]
results = "build/flow/results/ihp-sg13g2/okanogan_pgc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# clk_mid is clk gated to the high half after the middle edge of each
# cfg_clk cycle (specification, Resets): the period of cfg_clk, with clk's
# uncertainty
[[timing.clock]]
name = ["clk_mid"]
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[allow]]
what = "latch"
names = ["u_core_reset.held_n", "u_config_reset.held_n", "u_ready_reset.first_n", "u_mid_gate.cfg_high"]
reason = "the reset latch behind each synchronizer, so that an assertion reaches the logic only in a high half of clk, away from a clock edge; the ready outputs' latch for the handshake edge, open while cfg_clk is high; and the latch that takes cfg_clk's level for the gate of clk_mid (specification, Resets)"

[[allow]]
what = "constant_output"
names = [
  "phase_tdata[26]", "phase_tdata[27]", "phase_tdata[28]",
  "phase_tdata[29]", "phase_tdata[30]", "phase_tdata[31]",
  "s_axil_bresp[0]", "s_axil_rresp[0]",
]
reason = "phase word bits 31 to 26 are zero, and a response is OKAY or SLVERR, whose bit 0 is zero"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets released while it shifts"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the eight chains after synthesis"

# the project's own goals, above the limits: release 1.3's setup and the
# workload power of release 1.3 plus 2%
[[goal]]
figure = "setup_slack_ns"
min = 0.354

[[goal]]
figure = "power_mw"
max = 74.67

# planted bugs that the testbench must catch
[[fault]]
patch = "tests/faults/tlast_lost_on_drop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/settings_set_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misplaced_sync_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cordic_last_atan.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/running_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_on_input_alone.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_on_low_pass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/low_pass_squares_without_hold.patch"
fails = "bench"

# hand-off views, committed by make views-commit
[[rebuilt]]
committed = "views/okanogan_pgc.lef"
built = "build/flow/views/okanogan_pgc.lef"

[[rebuilt]]
committed = "views/okanogan_pgc_slow.lib"
built = "build/flow/views/okanogan_pgc_slow.lib"

[[rebuilt]]
committed = "views/okanogan_pgc_fast.lib"
built = "build/flow/views/okanogan_pgc_fast.lib"
