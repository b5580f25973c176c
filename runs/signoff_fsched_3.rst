Third whole sign-off of the top
===============================

``SIGNOFF PASS fsched``: 29 checks pass, in 42 minutes on eight jobs. The run
read the layout of ``top_route_8`` (the SRAM's own grid, the SRAM between a
VDD and a VSS bump, the tile's abstract with its edge cuts) and the RTL and
bench of ``88d2884``, with the tile's passing run (``signoff_fsched_tile_3``)
beside it for the levels check. Both checks that failed in
``signoff_fsched_2`` now pass.

================ ======================== ========================
check            signoff_fsched_2         signoff_fsched_3
================ ======================== ========================
ir, VDD          1.447% (9.12 mV), FAIL   1.037% (6.53 mV)
ir, VSS          0.920% (5.80 mV)         0.925% (5.83 mV)
drc              222 V4 markers, FAIL     0 markers
setup, func SS   +37.8 ps                 +58.3 ps
hold, FF         +8.6 ps                  +6.6 ps (shift)
clock slew, TT   44.1 ps                  46.4 ps (at most 60)
power            43.09 mW                 43.01 mW
bench            34.5 s                   37.2 s (at most 40)
================ ======================== ========================

Both drops are worst at the SRAM. The DRC deck ran on 255 of the die's 1,275
windows, and 394,358 markers in 14 rules that stock blocks also break were
not judged. The mutants (28 of 30, control 18 of 20) and coverage (99.05% of
lines, 98.86% of branches) are as in the second run. The bench's total time
is now 37.2 s of the 40 s that the bench check allows, so any further run or
phase must be short.

The project's checks on this run's outputs (``make checks`` targets, run one by
one on the same folders) pass:

* flat timing, register to register: setup +33.3 ps (func SS), hold +8.6 ps
  (FF), both modes
* IR: the tile's clock-tree cells 0.213% (at most 0.4%), the flat sums at the
  tiles 0.535% (VDD) and 0.570% (VSS), the top's own clock-tree cells 0.609%
* clock arrival: the core port registers within 18.0 ps of their mean at SS,
  the tiles' registers 27.5 ps earlier than the port registers on average
* scan shift through all 115 chains, SLVT 13.3% of the top's cells, and no
  unknown control output after reset

Flat timing now runs in the router's timer and judges register-to-register
paths. Fed the same outputs with the core period cut to 1,150 ps in a scratch
copy of the constraints, it failed with -66.7 ps, as it must.

The run's lines are in ``signoff_fsched.txt``.
