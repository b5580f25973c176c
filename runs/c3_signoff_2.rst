Derivative signed off on the per-region virus
=============================================

Whole sign-off runs of both derivative levels with ``--record``, on the
layouts of ``c3_tile_route_2`` and ``c3_top_route_1`` in the main build, with
the bench and virus of ``1365ec3``. The records were missing, so these runs
wrote the derivative's rows of ``runs/signoff.csv`` (``fd1e877``). The tile
took 40 minutes at ``-j 8`` and the top 99 minutes at ``-j 4``, most of them in
DRC.

::

   SIGNOFF PASS fsched_c3_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fsched_c3: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

=========================== ======================== ==========================
figure                      ``fsched_c3_tile``       ``fsched_c3``
=========================== ======================== ==========================
setup, SS                   +36.2 ps                 +73.0 ps
hold, FF                    +16.0 ps                 +9.7 ps
clock insertion, SS         220 ps, skew 22 ps       505 ps (core), skew 122 ps
power, virus                7.85 mW                  87.9 mW
static IR, worst rail       0.358% (VSS)             1.12% (VSS, at the SRAM)
DRC                         0                        0 (385 of 1,922 windows)
mutants, all and control    27 of 30, 20 of 20       28 of 30, 18 of 20
coverage, lines, branches   100%, 100%               99.05%, 98.86%
=========================== ======================== ==========================

The top's levels check read the derivative tile's report
(``build/c3/signoff/fsched_c3_tile/report.json says PASS``), and its power
counts each tile at that run's 7.851 mW.

The SRAM's place
----------------

The top's worst drop is at the SRAM, 0.97% on VDD and 1.12% on VSS, the same
as on the release-1.0 virus within 0.01 point. The SRAM's own 4 mW sets it,
not the stronger traffic. The SRAM stands where the floorplan script puts it
on every outline, its pin edge at the foot of the centre channel. On the
derivative's 12 x 6 bump map that place is 2.9 um nearer the VDD bump than
the VSS one, so VSS is the higher rail. A place midway between the two bumps
would put the pin edge 2.5 um west of the channel, where the floorplan check
refuses it, and a shift of the bump map would move the two-class sources and
figures. We kept the place: 1.12% is 0.08 point under the top's share of
1.2%, and the flat sums below stay under their limits.

Project checks
--------------

Run on the same layouts in the main build at ``737c04a`` (``c3_checks_1``),
each reading the derivative's files (``build/c3/...``):

================================== ==========================================
check                              result
================================== ==========================================
flat timing, both modes, SS and FF setup +34.6 ps (func SS), hold +9.7 ps (FF)
IR at the tile's clock-tree cells  0.358% on VSS, limit 0.4%
flat sums over every tile pin      1.168% (VSS, g_tile[4]), 1.460% at 1.25x
top's own clock-tree cells         0.661%, limit 1.6%
clock arrival across levels        port registers within 12.4 ps of their
                                   mean, tiles 22.4 ps before them at SS
SLVT share                         5.4% (tile), 12.8% (top), limit 32%
scan shift                         19 tile chains of 395, 163 top chains
four-state reset                   no unknown control output, gates known
================================== ==========================================

The tile's clock-tree figure, 0.358% against 0.4%, has the least margin of
the derivative's IR figures.

What failed or was not run
--------------------------

* The power check of every bench run first failed at the AXI run, in its
  gate-level simulation, at both class counts: ``grant charged 1, head was
  5`` at cycle 234. The bench's backlog-of-24 check set the fixed head length
  by a nonblocking assignment and sent its arrivals in the same step, so the
  four-state simulator announced the old length. Verilator, which runs the
  sign-off bench, passed. ``737c04a`` waits a cycle first, and every run now
  passes in both simulators at both class counts.
* The bench changed after these runs (``b4bd2d3``: the cuts of
  ``runs/bench_c3_2.rst``). Its figures are those recorded, and the virus is
  the same cycle for cycle, but the sign-off bench, gate simulation and mutants
  did not run on it here.
* The hand-off was not built in the main build, because its rules would
  merge the tile's GDS again. The release run builds it.
* The top draw's survivors 94 and 104 hold a bank's clock gate open, and 9
  holds a test enable high. Run later with the clock-gate probes on this
  run's flattened mutant design, the idle clock-gate check fails each of the
  three in the latency run and passes with no mutant on (Verification
  notes, Idle clock gates).

After the virus change
----------------------

The crossbar now answers late in the virus (``runs/power_virus_5.rst``), and
the bench runs were shortened (``runs/bench_c3_2.rst``). On the same layouts:

=============================== =================== ===================
figure                          before              after
=============================== =================== ===================
tile, whole sign-off            PASS, 26 checks     PASS, 26 checks
                                                    (``c3_signoff_tile_3``)
tile power                      7.851 mW            8.049 mW
tile static IR                  0.358% (VSS)        0.433% (VSS)
top power (power and IR only)   87.9 mW             90.5 mW
                                                    (``record_c3_top_2``)
top static IR at the SRAM       0.97%, 1.12%        0.971%, 1.124%
flat sum, all cells             1.168%              1.263%
tile clock-tree cells           0.358%              0.358%
=============================== =================== ===================

The tile's worst point moved from a clock leaf buffer to the crossbar status
input buffers on its east edge, whose answer fields now toggle in the virus.
The records in ``runs/signoff.csv`` hold the new power figures. The top was
not run whole on the new virus; its timing, layout and decks checks rest on
``c3_signoff_top_2``, which nothing since has changed.
