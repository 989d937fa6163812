include = ["signoff/okanogan_pgc.limits.toml", "signoff/power_sources.toml"]
name = "okanogan_pgc_eco4"
design = "build/eco4/design.json"
patience = 4
related_clocks = [["clk", "cfg_clk"]]

[vars]
results = "build/flow/results/ihp-sg13g2/okanogan_pgc/eco4"
release = "build/flow/results/ihp-sg13g2/okanogan_pgc/eco3"

[files]
synth = "build/eco4/src/build/flow/results/ihp-sg13g2/okanogan_pgc/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# release 1.2 stays as it is: the ECO only adds cells in place of fill, and
# removes the gate that revision 2 put ahead of read data bit 17
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["eco_rdata_17"]
reason = "INFO reads revision 4, whose bit 17 is clear as in revision 1, so the revision 2 gate that set it is removed"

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
name = "input_fade_without_hold"
build = "sh eco/faults/plant.sh input_fade_without_hold build/eco4/src"
fails = "bench"

[[fault]]
name = "input_fade_on_first_dump"
build = "sh eco/faults/plant.sh input_fade_on_first_dump build/eco4/src"
fails = "bench"

# the ECO's plan, from its trial (runs/eco-3.rst): 40 operand flops with
# their 40 multiplexers and 5 shared tie cells, the select (3 gates and 6
# buffers), the gate on the stage 3 clock enable, 2 gates for INFO and up to
# two scan hop buffers for each of chains 0 to 6; the revision 2 gate on read
# data bit 17 removed; the nets that change pins, with the neighbours that
# the router moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 111

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 600

# hand-off views of release 1.3, committed by make eco4-views-commit
[[rebuilt]]
committed = "views/eco4/okanogan_pgc.lef"
built = "build/flow/views-eco4/okanogan_pgc.lef"

[[rebuilt]]
committed = "views/eco4/okanogan_pgc_slow.lib"
built = "build/flow/views-eco4/okanogan_pgc_slow.lib"

[[rebuilt]]
committed = "views/eco4/okanogan_pgc_fast.lib"
built = "build/flow/views-eco4/okanogan_pgc_fast.lib"
