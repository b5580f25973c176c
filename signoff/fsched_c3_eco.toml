include = ["signoff/fsched_c3.limits.toml", "signoff/fsched_c3_bumps.toml"]
design = "designs/fsched_c3_eco.json"

[vars]
tile_lef = "build/c3/tile/abstract/fsched_tile.lef"
tile_lib_slow = "build/c3/tile/abstract/fsched_tile_slow.lib"
tile_lib_typical = "build/c3/tile/abstract/fsched_tile_typical.lib"
tile_lib_fast = "build/c3/tile/abstract/fsched_tile_fast.lib"
tile_gds = "build/c3/tile/final/fsched_tile.gds"
tile_report = "build/c3/signoff/fsched_c3_tile/report.json"

[files]
synth = "build/c3/eco/synth/fsched.v"
def = "build/c3/top/orfs/results/asap7/fsched/eco/6_final.def"
gds = "build/c3/top/orfs/results/asap7/fsched/eco/6_final.gds"

# The scan ports carry no data in functional mode, and the clock, reset and
# test pins have no budget there. Both get the drivers and loads of the links.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fsched_tile"
lef = "$tile_lef"
gds = "$tile_gds"
report = "$tile_report"
lib = { slow = "$tile_lib_slow", typical = "$tile_lib_typical", fast = "$tile_lib_fast" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fsched/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsched/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous at the pins; each reset is synchronised in its own domain by a chain of plain flops"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched in the layout"

# AXI4-Lite with 32-bit data addresses whole words, and the slave answers
# only OKAY (00) and SLVERR (10).
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the slave addresses 32-bit words, so the byte-offset bits of both addresses are not read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low response bit is 0"

# The ECO starts from the released top, which make rebuilds byte for byte. Only the cells that the patch
# needs are added or removed, no start cell moves, and the supply layers above the router's stay as they are.
[frozen]
start = "build/c3/top/orfs/results/asap7/fsched/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "The new registers of register revision 1 join clk_core's ungated leaves, and the released cells that drove only the old read multiplexer, the old SLVERR decode and their repair buffers are swept (the ECO's report lists each)."
except = [
    "u_weight_table.tile_error_pulse_q*",
    "u_weight_table.tile_errors_q*",
    "_25187_",
    "hold8849",
    "hold11875",
    "hold11881",
    "hold9018",
    "hold9014",
    "hold9024",
    "hold9012",
    "hold8873",
    "hold8880",
    "hold9002",
    "hold9004",
    "hold8844",
    "hold8861",
    "hold9008",
    "hold8864",
    "hold9000",
    "hold8879",
    "hold8876",
    "hold8870",
    "hold9006",
    "hold8867",
    "hold8998",
    "hold8839",
    "hold8855",
    "hold8858",
    "hold9020",
    "hold9026",
    "hold9010",
    "hold11871",
    "hold11883",
    "hold11877",
    "hold11885",
    "_25184_",
    "_25185_",
    "_25186_",
    "hold8848",
    "hold11874",
    "hold11880",
    "hold9017",
    "hold9013",
    "hold9023",
    "hold9011",
    "hold8872",
    "hold8852",
    "hold9001",
    "hold9003",
    "hold8843",
    "hold8860",
    "hold9007",
    "hold8863",
    "hold8999",
    "hold8878",
    "hold8875",
    "hold8869",
    "hold9005",
    "hold8866",
    "hold8997",
    "hold8838",
    "hold8854",
    "hold8857",
    "hold9019",
    "hold9025",
    "hold9009",
    "hold11870",
    "hold11882",
    "hold11876",
    "hold11884",
    "_25183_",
    "hold8847",
    "_16909_",
    "_16912_",
    "_16914_",
    "_16917_",
    "_16920_",
    "_16923_",
    "hold8871",
    "hold8851",
    "_16926_",
    "_16927_",
    "hold8842",
    "hold8859",
    "_16929_",
    "hold8862",
    "_16931_",
    "hold8877",
    "hold8874",
    "hold8868",
    "_16935_",
    "hold8865",
    "_16937_",
    "hold8837",
    "hold8853",
    "hold8856",
    "_16884_",
    "_16887_",
    "_16894_",
    "_16897_",
    "_16900_",
    "_16903_",
    "_16906_",
    "hold8846",
    "_16850_",
    "_16907_",
    "load_slew23365",
    "_16910_",
    "_16913_",
    "_16915_",
    "_16918_",
    "_16921_",
    "_16924_",
    "hold8850",
    "hold8841",
    "_16928_",
    "_16930_",
    "_16932_",
    "_16933_",
    "_16934_",
    "_16936_",
    "hold8836",
    "_16938_",
    "_16939_",
    "_16883_",
    "_16886_",
    "_16888_",
    "_16895_",
    "_16898_",
    "_16901_",
    "_16904_",
    "hold8845",
    "_16892_",
    "_16925_",
    "hold8840",
    "hold8835",
    "_16882_",
    "_16885_",
    "_16876_",
    "_16889_",
    "_16890_",
    "_16879_",
    "_16881_",
    "load_slew7516",
    "_16875_",
    "_16863_",
    "_16878_",
    "_16880_",
    "_16849_",
    "_16866_",
    "_16870_",
    "_16874_",
    "_16861_",
    "_16862_",
    "_16877_",
    "_16871_",
    "_16865_",
    "_16869_",
    "_16873_",
    "_16860_",
    "_16864_",
    "_16867_",
    "_16868_",
    "_16872_",
    "_16859_",
    "_16854_",
]

[[goal]]
figure = "cells_moved"
max = 0

# Counts from the cones, by the rule of the two-class ECO (runs/eco_trial_1.rst): 271 cone cells and 80
# registers with up to half as many again for the timing repair of the new nets, and the 78 released cone
# cells that only the changed inputs used, with as many again for the flow's buffers on them.
[[goal]]
figure = "cells_added"
max = 526

[[goal]]
figure = "cells_removed"
max = 156
