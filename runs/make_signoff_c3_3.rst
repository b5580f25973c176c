Derivative release run on the renewed record
============================================

``make signoff-c3 SIGNOFF_ARGS="--release -j 6"`` from a clean clone of
``99148ce`` placed beside the locked limits, started on an empty build folder.
It repeats ``make_signoff_c3_2`` on the top's renewed record
(``record_c3_top_3``) and with the top's placement depending on the tile's
fast view (``316c087``). Every step ran in 2 h 13 min.

::

   SIGNOFF PASS fsched_c3_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS fsched_c3: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   power of the bench runs: PASS, 11 runs, 31 regions, virus is the highest
   in every region and at the sign-off instance
   checks passed: check-scan-tile check-scan-top check-slvt check-xprop
   check-flat-timing check-ir-clock check-skew check-power-runs
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

Both levels passed with the release bars and their records, and nothing is
open in either report. The hand-off took both runs, tied by SHA-256 to their
reports (``d3b8b4720e0fd78a`` for the tile, ``1a3c0b6b1b929299`` for the
top), and its read-back of the top's LEF and Liberty found no difference
(``runs/handoff_readback_c3.txt``). The top's LEF declares ``clk``,
``clk_axi`` and ``scan_clk`` with USE CLOCK.

Layouts
-------

The clone rebuilt both levels from the RTL. Their DEFs are those of
``make_signoff_c3_2`` and ``proof_316c087``, so the derivative's layout
repeats from the committed files:

=========== ==================== ====================
level       DEF SHA-256          GDS SHA-256
=========== ==================== ====================
tile        ``0beba4aac69280dc`` ``264c43204ec884cd``
top         ``aa0af5a756158547`` ``43ba7e04095e23f5``
=========== ==================== ====================

Figures
-------

=============================== ==================== ====================
figure                          ``fsched_c3_tile``   ``fsched_c3``
=============================== ==================== ====================
setup, func SS                  +36.2 ps             +68.2 ps
hold, FF                        +16.0 ps             +8.2 ps func, +4.5 ps shift
power, virus                    8.049 mW             91.19 mW
static IR                       0.433% (VSS)         0.971% VDD, 1.123% VSS
cell area                       9,537 um²            4,980 um²
utilization                     56.1%
DRC                             0 (37 of 182)        0 (385 of 1,922 windows)
mutants, all and control        27 of 30, 20 of 20   28 of 30, 18 of 20
coverage, lines and branches    100%, 100%           99.05%, 98.86%
bench processor time            36.4 s               34.9 s
=============================== ==================== ====================

The bench time is the sum of the Verilator ``cpu`` lines of the eleven run
logs in each sign-off folder. The sign-off command gave no note on it this
time. In ``make_signoff_c3_2`` the same bench took 40.4 s in the tile's run,
so the figure moves by about 10% between runs on this machine and stands
close to the 40 s goal.

Project checks on the clone's layouts:

* scan shift through the tile's 19 chains (394 or 395 flops) and the top's
  163 chains;
* SLVT 5.4% of 76,373 placed tile cells and 11.4% of 42,881 top cells;
* four-state reset, 1,838 clock gates read, no unknown control output;
* flat timing of every path at +34.6 ps setup (func SS) and +3.1 ps hold
  (shift FF, from inputs), TNS 0 in every session;
* IR at the tile's clock-tree cells 0.358% (limit 0.4%); flat sums 1.264%
  (VSS) and 1.250% (VDD) over every tile pin, 1.580% at 1.25 times; flat
  clock-tree sums 1.189%, 1.486% at 1.25 times;
* port registers within 12.0 ps of their mean of 485.2 ps at SS and 9.9 ps
  of 303.5 ps at FF; tile registers 11.0 ps earlier than the port registers;
* power of every bench run: the virus leads in all 31 regions, smallest lead
  9.5% (south strip over ``latency``); the sign-off instance
  ``g_tile[0]`` is the hottest tile at 8.108 mW
  (``runs/power_regions_c3_3.txt``).

The timing reports by path group agreed with sign-off within 2 ps at both
levels, and their excerpts are ``runs/timing_fsched_c3_tile.txt``,
``runs/timing_fsched_c3.txt`` and ``runs/timing_flat_c3.txt``, written in
the clone by ``make timing-reports-c3 TIMING_RECORD=runs``. The IR maps
``runs/fsched_c3*_ir_*.png`` and ``runs/ir_virus_c3.txt`` were written there
by ``make runs-ir-c3`` from this hand-off, and replace the maps drawn on the
main build's layouts.

Not run or not checked
----------------------

* DRC ran on sampled windows, as the sign-off notes say.
* The SRAM's timing rests on a typical view and its power on the Liberty
  figure plus the specification's 4 mW, so the top's IR at the SRAM is an
  estimate.
* Power comes from zero-delay activity and leaves glitches out.
