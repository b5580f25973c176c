Release sign-off on the stronger virus
======================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of ``63ae95c``
placed beside the locked limits, so that the lock was compared and the release
bars applied. It rebuilt both levels from the RTL, ran sign-off at each level,
wrote the tile's views, the timing reports by path group and the hand-off, and
ran every project check. It took 127 minutes on 15 cores.

.. code-block:: text

   SIGNOFF PASS fsched_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fsched: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   power of the bench runs: PASS, 11 runs, virus is the highest at the tile and the top
   checks passed: check-scan-tile check-scan-top check-slvt check-xprop check-flat-timing check-ir-clock check-skew check-power-runs
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports handoff checks

The tile and top DEFs are byte for byte those of ``tile_route_2`` and
``top_route_9``. Only the virus changed since ``make_signoff_3``. The record
of figures was renewed before it, by a whole tile run and a power-only top run
(``record_fsched_tile_5``, ``record_fsched_5``), because the release bars and
the recording cannot share a run. A first attempt that asked for both stopped
at once with a sign-off error and left the layouts built.

============================= ====================== ======================
figure                        make_signoff_3         make_signoff_4
============================= ====================== ======================
tile power, virus at SS       2.97 mW                5.16 mW
top power, virus at SS        42.1 mW                57.8 mW
tile IR, VDD and VSS          0.174%, 0.181%         0.204%, 0.221%
top IR at the SRAM            1.048%, 0.899%         1.066%, 0.907%
top's own clock-tree cells    0.552%, 0.534%         0.575%, 0.546%
flat sum, VDD and VSS         0.565%, 0.512%         0.845%, 0.777%
flat sum at 1.25 times        0.707%, 0.640%         1.057%, 0.972%
setup, tile and top           +50.2, +57.5 ps        +50.2, +57.5 ps
hold, tile and top            +15.1, +8.6 ps         +15.1, +8.6 ps
sign-off bench time           21.4 s                 28.9 s
============================= ====================== ======================

The tile's worst point moved to another leaf clock buffer
(``clkbuf_leaf_8_clk``), at 55% of the tile's clock-tree share of 0.4%. The
SRAM's drop hardly moved, because its own current and the south strip's
decide it. Timing is unchanged, since no layout changed. The sign-off DRC deck
again ran on sampled windows only.
