First synthesis and the class count
===================================

The tile was synthesized at full size with every class count that the
requirements accept, at the SS corner against the full 1.25 ns clock, with
LVT, RVT and SLVT cells, the clock gates of the RTL and every register kept
under its RTL name. The script is the project's synthesis script, run by
``make synth-tile`` with ``NUM_CLASSES`` edited in a copy of the package.

============ ========= ========= ============== ================================
classes      cells     registers area (um2)     clock at the synthesis estimate
============ ========= ========= ============== ================================
2            40,902    5,134     4,951.8        met
3            69,596    7,502     8,310.5        met
4            93,109    9,870     11,045.6       met, 127 ps short in an earlier
                                                run with other wire settings
============ ========= ========= ============== ================================

The plan asks for the count nearest 26,000 cells a tile, which is two classes
(40,902). Three classes would give 69,596, which is also over the specification's
planned 52,000 but under its 78,000 bar. We set ``NUM_CLASSES = 2``. Class 0
then carries network control and low-latency traffic, and class 1 best effort.

The tile is larger than the 26,000 cells that the requirements estimate for
three classes. Each flow forms four candidate deficits of 13 bits with
saturation ahead of the pick, so that no adder follows it, and about 8,200 of
the cells are inverters, because ASAP7 flops have only an inverted output and
registers keep their polarity for equivalence.

The scan chain count follows: 5,134 flops in 13 chains of at most 395.

The top's own logic synthesized to 10,589 standard cells (3,444 registers) at
two classes, with the tiles as black boxes, against the specification's
planned 24,000.

Not run: a synthesis of the top with the tiles flat.
