include = ["signoff/fsched.limits.toml", "signoff/fsched_bumps.toml"]
design = "designs/fsched_eco.json"

[vars]
tile_lef = "build/tile/abstract/fsched_tile.lef"
tile_lib_slow = "build/tile/abstract/fsched_tile_slow.lib"
tile_lib_typical = "build/tile/abstract/fsched_tile_typical.lib"
tile_lib_fast = "build/tile/abstract/fsched_tile_fast.lib"
tile_gds = "build/tile/final/fsched_tile.gds"
tile_report = "build/signoff/fsched_tile/report.json"

[files]
synth = "build/eco/synth/fsched.v"
def = "build/top/orfs/results/asap7/fsched/eco/6_final.def"
gds = "build/top/orfs/results/asap7/fsched/eco/6_final.gds"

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
start = "build/top/orfs/results/asap7/fsched/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "The new registers of register revision 1 join clk_core's ungated leaves, and the released cells that drove only the old read multiplexer, the old SLVERR decode and their repair buffers are swept (the ECO's report lists each)."
except = [
    "u_weight_table.tile_error_pulse_q*",
    "u_weight_table.tile_errors_q*",
    "_24320_",
    "hold9157",
    "hold8647",
    "hold8651",
    "hold9201",
    "hold9179",
    "hold8653",
    "hold9183",
    "hold9195",
    "hold9173",
    "hold9194",
    "hold9197",
    "hold9192",
    "hold9175",
    "hold9191",
    "hold9198",
    "hold8652",
    "hold9189",
    "hold9193",
    "hold9165",
    "hold9171",
    "hold9200",
    "hold9169",
    "hold9159",
    "hold9196",
    "hold9177",
    "hold8645",
    "hold9155",
    "hold9190",
    "hold9187",
    "hold8650",
    "hold9161",
    "hold9167",
    "_24316_",
    "_24319_",
    "hold9156",
    "hold8646",
    "_16464_",
    "_16467_",
    "hold9178",
    "_16473_",
    "hold9182",
    "_16477_",
    "hold9172",
    "_16479_",
    "_16480_",
    "_16436_",
    "hold9174",
    "_16482_",
    "_16483_",
    "_16484_",
    "hold9188",
    "_16486_",
    "hold9164",
    "hold9170",
    "_16489_",
    "hold9168",
    "hold9158",
    "_16491_",
    "hold9176",
    "hold8644",
    "hold9154",
    "_16446_",
    "hold9186",
    "hold8649",
    "hold9160",
    "hold9166",
    "_24315_",
    "_24314_",
    "_16427_",
    "_16461_",
    "load_slew18090",
    "_16463_",
    "_16466_",
    "_16470_",
    "_16472_",
    "_16476_",
    "_16478_",
    "_16428_",
    "_16434_",
    "_16481_",
    "load_slew23632",
    "load_slew17558",
    "_16485_",
    "_16487_",
    "_16488_",
    "_16490_",
    "_16438_",
    "_16492_",
    "_16441_",
    "_16443_",
    "_16445_",
    "_16449_",
    "_16452_",
    "_16455_",
    "_16458_",
    "_16423_",
    "_16460_",
    "rebuffer8362",
    "load_slew23220",
    "_16469_",
    "_16426_",
    "_16475_",
    "load_slew23293",
    "_16433_",
    "load_slew17557",
    "load_slew7591",
    "_16437_",
    "_16440_",
    "_16442_",
    "_16448_",
    "_16451_",
    "_16454_",
    "_16457_",
    "_16416_",
    "_16422_",
    "load_slew17555",
    "_16435_",
    "_16432_",
    "_16439_",
    "load_slew16321",
    "_16415_",
    "_16425_",
    "load_slew16322",
    "_16421_",
    "_16419_",
    "_16413_",
    "_16420_",
    "_16418_",
    "_16412_",
    "_16417_",
    "_16411_",
    "_16406_",
]

[[goal]]
figure = "cells_moved"
max = 0

# Counts stated from the cones before the ECO ran (runs/eco_trial_1.rst): 261 cone cells and 80 registers,
# with up to half as many again for the timing repair of the new nets, and the 72 released cone cells that
# only the changed inputs used, with as many again for the flow's buffers on them.
[[goal]]
figure = "cells_added"
max = 512

[[goal]]
figure = "cells_removed"
max = 144
