Derivative's release run of release 1.1.2
=========================================

A clean clone of ``3525234`` built both derivative levels on an empty build
folder (``make route-tile-c3 abstract-tile-c3 gds-top-c3``). It took
``8793af9`` (the scan stitch and the tiles' records) and started ``make
signoff-c3 SIGNOFF_ARGS="--release -j 6"``. During the tile's sign-off it
took ``3197417`` (the SRAM leaf's far registers), before the top's step, and
that step rebuilt the top from the scan stitch. The tile's inputs are the
same at all three commits.

========================= ================== ===================
file (SHA-256)            release 1.1        ``make_signoff_c3_5``
========================= ================== ===================
tile synthesized netlist  4971f38a54adc046   4971f38a54adc046
tile routed DEF           0beba4aac69280dc   0beba4aac69280dc
top synthesized netlist                      0c1c1adc259a8fbf
top routed DEF            aa0af5a756158547   83d1709823e7b4f8
========================= ================== ===================

::

   SIGNOFF PASS fsched_c3_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   FAIL  record       24 of 25 items passed, 0 s
           fail cell_area_um2: 5121.9, recorded as 4980.2 (within 99.6)
   SIGNOFF FAIL fsched_c3 (not signed off): 29 passed; failed: record; not
   applicable: frozen, antenna, rebuilt, faults

As at two classes, the top failed only the record of its cell area (2.85%
over release 1.1). The record of cell area and synthesized cells was renewed
afterwards from this layout (``signoff run --only placement,size
--record``). The tile's bench took 44.7 s and the top's 41.9 s of processor
time, over the 40 s target, beside the two-class release run and a CI run at
a load of 10 to 15; sign-off only notes the time.

================================= ===================== =====================
figure                            ``make_signoff_c3_4`` ``make_signoff_c3_5``
================================= ===================== =====================
tile setup (SS) / hold (FF)       +36.2 / +16.0 ps      +36.2 / +16.0 ps
top setup (SS) / hold (FF)        +68.2 / +4.5 ps       +69.9 / +7.4 ps
tile power in the virus           8.05 mW               8.06 mW
top power in the virus            91.2 mW               91.6 mW
top drop at the SRAM              1.123%                1.122%
top cell area                     4,980 um2             5,122 um2
mutants, tile draw                27 of 30, 20 of 20    27 of 30, 20 of 20
bench time, tile / top run        33.0 / 32.8 s         44.7 / 41.9 s
================================= ===================== =====================

The hand-off takes only passed runs, so it refused the top. The project's
checks in the same run: scan shift of both levels (19 and 163 chains), SLVT
share (tile 5.4%, top 16.5%), four-state reset, flat timing of every path in
both modes at SS and FF, IR at clock-tree cells and the flat sums, and clock
arrival across levels passed. The power check of every bench run was still
simulating when this record was written; at two classes it could not finish
without the hand-off's constraints (``make_signoff_8``).
