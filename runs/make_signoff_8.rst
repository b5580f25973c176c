Two-class release run of release 1.1.2
======================================

A clean clone of ``3525234`` built both levels on an empty build folder
(``make route-tile abstract-tile gds-top``). It then took the commits up to
``3197417``: the scan stitch that keeps each reset synchronizer's stages
together, the buffer for far registers on the SRAM's clock leaf, records and
documents. ``make gds-top`` rebuilt the top from the scan stitch, and
``make signoff SIGNOFF_ARGS=--release`` ran at ``3197417``. The RTL, the bench
and the tile flow are those of ``3525234``.

========================= ================== ==================
file (SHA-256)            release 1.1        ``make_signoff_8``
========================= ================== ==================
tile synthesized netlist  938711c95e3f6b5a   938711c95e3f6b5a
tile routed DEF           5dfaa914bc53cee9   5dfaa914bc53cee9
top synthesized netlist   7ed661097facbcfd   29ef0765403a909f
top routed DEF            53b3d4a022731f76   2aefb3a8a48489cc
========================= ================== ==================

::

   SIGNOFF PASS fsched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   FAIL  record       24 of 25 items passed, 0 s
           fail cell_area_um2: 5139, recorded as 4969.6 (within 99.4)
   SIGNOFF FAIL fsched (not signed off): 29 passed; failed: record; not
   applicable: frozen, antenna, rebuilt, faults
   handoff: run fsched (.../report.json) has the verdict FAIL, not PASS

The top's cell area grew by 169 um2 (3.4%) over the figure recorded for
release 1.1, beyond the record's 2% band. The AXI repair adds logic (14,379
synthesized cells against 14,334) and the post-route hold stage 15 delay
buffers; the rest comes from the repairs of the new placement, which were not
broken down. No other figure left its band. The
hand-off takes only passed runs, so it refused the top. The record of cell
area and synthesized cells was renewed afterwards from this layout
(``signoff run --only placement,size --record``, ``c4e4ef4``), and a release
run on it has not been made.

================================= ================== ==================
figure                            ``make_signoff_7`` ``make_signoff_8``
================================= ================== ==================
tile setup (SS) / hold (FF)       +50.2 / +15.1 ps   +50.2 / +15.1 ps
top setup (SS) / hold (FF)        +57.5 / +8.6 ps    +44.9 / +6.2 ps
tile power in the virus           5.65 mW            5.64 mW
top power in the virus            71.5 mW            72.1 mW
top drop at the SRAM              1.084%             1.084%
top cell area                     4,970 um2          5,139 um2
top SLVT share                    8.5%               9.5%
coverage, top bench               99.05%, 98.86%     99.12%, 98.95%
mutants, top draw                 28 of 30, 18 of 20 28 of 30, 18 of 20
bench time, tile / top run        18.3 / 18.0 s      26.4 / 23.9 s
================================= ================== ==================

The bench times were taken beside the derivative's release run and a CI
run, at a load of 10 to 15 on 15 cores. The project's checks in the same
run: scan shift of both levels (13 and 115 chains), SLVT share, four-state
reset, flat timing of every path in both modes at SS and FF, IR at clock-tree
cells and the flat sums, and clock arrival across levels passed. The power
check of every bench run simulated the routed netlists and then failed: its
report reads the tile's constraints from the hand-off, which had refused the
failed top run (``STA-0340 .../handoff/fsched_tile/fsched_tile_func.sdc
can't be opened``), so the power of the runs was not judged.
