include = ["signoff/okanogan_pgc.limits.toml", "signoff/power_sources.toml"]
name = "okanogan_pgc_eco3"
design = "build/eco3/design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[vars]
results = "build/flow/results/ihp-sg13g2/okanogan_pgc/eco3"
release = "build/flow/results/ihp-sg13g2/okanogan_pgc/eco"

[files]
synth = "build/eco3/src/build/flow/results/ihp-sg13g2/okanogan_pgc/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# release 1.1 stays as it is: the ECO only adds cells in place of fill, and
# removes the gate that revision 2 put ahead of read data bit 16
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["eco_rdata_16"]
reason = "INFO reads revision 3, whose bit 16 is set as in revision 1, so the revision 2 gate that cleared it is removed"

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

# planted bugs in the patched copy that the testbench must catch
[[fault]]
name = "skip_without_hold"
build = "sh eco/faults/plant.sh skip_without_hold build/eco3/src"
fails = "bench"

[[fault]]
name = "skip_on_first_dump"
build = "sh eco/faults/plant.sh skip_on_first_dump build/eco3/src"
fails = "bench"

# the ECO's plan: one gate in each bank's write enable, the revision 2 gate
# on read data bit 16 removed, and the nets that change pins (the two
# enables, the two gates' inputs, the held-word signals and the read data
# bit), with the neighbours that the router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 40

# hand-off views of release 1.2, committed by make eco3-views-commit
[[rebuilt]]
committed = "views/eco3/okanogan_pgc.lef"
built = "build/flow/views-eco3/okanogan_pgc.lef"

[[rebuilt]]
committed = "views/eco3/okanogan_pgc_slow.lib"
built = "build/flow/views-eco3/okanogan_pgc_slow.lib"

[[rebuilt]]
committed = "views/eco3/okanogan_pgc_fast.lib"
built = "build/flow/views-eco3/okanogan_pgc_fast.lib"
