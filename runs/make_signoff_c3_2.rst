Derivative release run from a clean clone
=========================================

``make signoff-c3 SIGNOFF_ARGS="--release -j 6"`` from a clean clone of
``1a073b6`` placed beside the locked limits, started on an empty build folder.
The first attempt (``make_signoff_c3_1``) was stopped when the power check
failed at three classes, before the virus change of ``9f76df4``. This one ran
every step in 2 h 35 min.

::

   SIGNOFF PASS fsched_c3_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   FAIL  record       23 of 25 items passed
           fail cell_area_um2: 4980.2, recorded as 4812.6 (within 96.3)
           fail wire_length_um: 9.3495e+05, recorded as 9.1097e+05 (within 1.82e+04)
   SIGNOFF FAIL fsched_c3 (not signed off): 29 passed; failed: record
   make signoff failed: signoff-top handoff checks

The tile passed with the release bars and its record (24 figures). The top
passed every check but the record. The hand-off refused the top's run, since
its verdict is FAIL. The power check of every run then stopped, because it reads
the tile's constraints from the hand-off folder. Every other project check
passed.

Cause
-----

The clone rebuilt both levels from the RTL. The tile's netlist and DEF, the
tile's views and the top's netlist are byte for byte those of the main build.
The top's DEF is not (SHA-256 ``aa0af5a756158547`` here, ``5292808ca68b2818``
for ``c3_top_route_1``). The two builds' stage databases are equal up to
global placement and differ from the first repair on:

======================= ============== ==============
stage database (SHA-1)  main build     clone
======================= ============== ==============
``3_3_place_gp``        ``dfbc382b6b`` ``dfbc382b6b``
``3_4_place_resized``   ``9aea5040c9`` ``4f7170278f``
``6_1_fill``            ``d6363e5004`` ``faa383b298``
======================= ============== ==============

The repair reads the tile's fast view. In the main build that view was
written at 22:52, a minute after the top's repair stage had run, so the
top of ``c3_top_route_1`` was repaired against the fast view before it and
not against the one in the build now. The repair stage in the clone
repeated exactly three times on its inputs (``4f7170278f``, 1,015 cells
resized, 776 capacitance violations found, against 1,014 and 783 in the main
build). The clone's layout is therefore the one that make builds from the
committed files, and the record held the figures of a layout that it does not
rebuild.

Figures
-------

=============================== ==================== =========================
figure                          ``fsched_c3_tile``   ``fsched_c3`` (clone)
=============================== ==================== =========================
setup, func SS                  +36.2 ps             +68.2 ps (+73.0 recorded)
hold, FF                        +16.0 ps             +8.2 ps func, +4.5 ps shift
power, virus                    8.049 mW             91.19 mW (90.52 recorded)
static IR                       0.433% (VSS)         0.971% VDD, 1.123% VSS
cell area                       9,537 um²            4,980 um² (4,813 recorded)
DRC                             0 (37 of 182)        0 (385 of 1,922 windows)
mutants, all and control        27 of 30, 20 of 20   28 of 30, 18 of 20
coverage, lines and branches    100%, 100%           99.05%, 98.86%
bench time in the sign-off      40.4 s               40.0 s
=============================== ==================== =========================

The tile's bench took 40.4 s with the note ``over 40 s makes gatesim and
mutants slow``; the check passed, and the run time stands as a miss of the
derivative's 40 s goal.

Project checks on the clone's layouts: scan shift through the tile's 19
chains and the top's 163, SLVT 5.4% (tile) and 11.4% (top), four-state reset
(1,838 clock gates), flat timing of every path at +34.6 ps setup (func SS) and
+3.1 ps hold (shift FF, from inputs), IR at the tile's clock-tree cells 0.358%
and the flat sums 1.264% (1.580% at 1.25 times), clock arrival across levels.
The timing reports by path group agreed with sign-off within 2 ps. The power
check of every run did not run (see above).

Fix
---

The top's figures were recorded on the clone's layout by a run of its own
(``record_c3_top_3``: placement, routing, slack and power with ``--record``,
the tile views and report of this run): cell area 4,980.21 um², wire length
934,949 um, power 91.19 mW, setup +68.2 ps and hold +4.5 ps. The derivative's
release run is repeated from a clean clone of the commit that holds this
record. The two-class top's DEF came out byte for byte the same in each clean
clone so far, the one of this session included (``make_signoff_6``).
