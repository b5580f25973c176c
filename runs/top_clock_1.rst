Top clock tree
==============

Both trees start at the root muxes at the foot of the centre channel. The
core tree has 100 BUFx12 cells on M5 and reaches the strips through the
middle channel and the tiles' clock pins on their north edges. The AXI tree
has 3. The SRAM is taken off
the tree before it is built and then clocked from the leaf of the nearest
weight-table register, since the tree builder otherwise puts it on a macro
tree with the tiles.

Arrival at the clock pins in the kept layout (extracted wires, late arrival
at SS and early at FF, derates included, from 6_final_clock.rpt):

================== ====== ====== ====== ====== ========
pins               corner min    mean   max    off mean
================== ====== ====== ====== ====== ========
west link regs     SS     420.5  430.1  435.9  9.6
east link regs     SS     417.6  424.3  428.5  6.7
credit bus regs    SS     416.7  423.9  427.3  7.3
west link regs     FF     222.6  230.0  235.8  7.3
east link regs     FF     219.2  224.6  227.8  5.4
tile clock pins    SS     222.9  233.5  247.2  13.7
tile clock pins    FF     121.0  124.7  132.1  7.3
SRAM clock         SS     455.9  455.9  455.9  0
AXI port regs      SS     75.3   105.1  110.0  29.9
================== ====== ====== ====== ====== ========

The strip registers lie within 10 ps of their mean, against sign-off's 5% of
the period or 30 ps. Their insertion delay, about 427 ps at SS and 227 ps at
FF, is the figure for chip integration. The tiles' clock pins are 190 ps
earlier, because the tree balances the tiles' inner latency with the strips.

Balancing the tiles' pins with the strips instead (clock_tree_synthesis
-no_insertion_delay) shortened the strips only to 398 ps, since the trunk to
the far corners sets most of it. Setup behind the tree rose to +44.8 ps, but
the strip-to-tile paths next to the strips then needed so many hold buffers
that global routing overflowed (16,966), so that variant was not kept.

The tree builder reports a largest slew of 57.1 ps at a register at SS. The
60 ps limit at the typical corner is therefore likely met, but sign-off's
clocks check has not run on the top.
