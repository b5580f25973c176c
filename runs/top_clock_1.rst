Top clock tree
==============

Both trees start at the root muxes at the foot of the centre channel. The
core tree has 98 BUFx12 cells on M5 and reaches the strips through the
middle channel and the tiles' clock pins on their north edges. The AXI tree
has 3. The SRAM is taken off the tree before it is built and then clocked
from the leaf of the nearest weight-table register, since the tree builder
otherwise puts it on a macro tree with the tiles.

The AXI tree was about 105 ps deep against 430 ps at the strips. In shift
mode both root muxes pass scan_clk and the port budgets count from the mean
over all registers, so the AXI registers were 600 ps early there. A chain of
14 BUFx4 after the AXI root mux now brings them to the strips' arrival, which
also balances the paths between clk_core and clk_axi.

Arrival at the clock pins in the kept layout (extracted wires, late arrival
at SS and early at FF, derates included, from 6_final_clock.rpt):

================== ====== ====== ====== ====== ========
pins               corner min    mean   max    off mean
================== ====== ====== ====== ====== ========
west link regs     SS     473.9  485.1  500.0  15.0
east link regs     SS     472.7  479.2  486.4  7.3
credit bus regs    SS     474.1  477.7  480.1  3.6
AXI port regs      SS     468.5  497.9  503.6  29.4
west link regs     FF     250.1  257.1  265.8  8.7
east link regs     FF     249.3  253.8  258.3  4.5
AXI port regs      FF     238.5  253.1  255.9  14.6
tile clock pins    SS     278.2  282.7  294.7  12.0
tile clock pins    FF     148.2  151.5  159.6  8.2
SRAM clock         SS     493.8  493.8  493.8  0
================== ====== ====== ====== ====== ========

Sign-off's clocks check reads the port registers from its own extraction.
Their mean arrival, the figure for chip integration, is 460 ps at SS,
345 ps at TT and 279 ps at FF for clk_core, with the worst register 14.9 ps
from the mean against a limit of 62.5 ps. In shift mode the worst is 92 ps
against 500 ps. The clock slew at the typical corner is at most 43.4 ps. The
tiles' clock pins are about 200 ps earlier than the strips, because the tree
balances the tiles' inner latency with the strips.

Balancing the tiles' pins with the strips instead (clock_tree_synthesis
-no_insertion_delay) shortened the strips only to 398 ps, since the trunk to
the far corners sets most of it. Setup behind the tree rose to +44.8 ps, but
the strip-to-tile paths next to the strips then needed so many hold buffers
that global routing overflowed (16,966), so that variant was not kept.
