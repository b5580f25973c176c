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

[[goal]]
figure = "cells_moved"
max = 0
