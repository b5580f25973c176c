Derivative release run of release 1.1.1
=======================================

``make signoff-c3 SIGNOFF_ARGS="--release -j 6"`` in a clean clone of
``4754cc7``, placed beside the locked limits and started on an empty build
folder, side by side with the two-class run (``make_signoff_7``). It took
2 h 7 min.

Both levels were rebuilt from the RTL to the DEFs of release 1.1:

========================= ================== ====================
file (SHA-256)            release 1.1        ``make_signoff_c3_4``
========================= ================== ====================
tile synthesized netlist  4971f38a54adc046   4971f38a54adc046
tile routed DEF           0beba4aac69280dc   0beba4aac69280dc
top synthesized netlist   f298485590ff4f41   f298485590ff4f41
top routed DEF            aa0af5a756158547   aa0af5a756158547
========================= ================== ====================

::

   SIGNOFF PASS fsched_c3_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fsched_c3: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   power of the bench runs: PASS, 12 runs, 31 regions, virus is the highest
   in every region and at the sign-off instance
   checks passed: check-scan-tile check-scan-top check-slvt check-xprop
   check-flat-timing check-ir-clock check-skew check-power-runs
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

================================= ===================== =====================
figure                            ``make_signoff_c3_3``  ``make_signoff_c3_4``
================================= ===================== =====================
tile setup (SS) / hold (FF)       +36.2 / +16.0 ps      +36.2 / +16.0 ps
top setup (SS) / hold (FF)        +68.2 / +4.5 ps       +68.2 / +4.5 ps
tile power in the virus           8.049 mW              8.049 mW
top power in the virus            91.19 mW              91.19 mW
tile drop, worst rail             0.433%                0.433%
top drop at the SRAM              1.123%                1.123%
power check, smallest lead        9.5% (south strip)    9.5% (south strip)
mutants, tile / top               27/30, 28/30          27/30, 28/30
bench time, tile / top run        36.4 / 34.9 s         33.0 / 32.8 s
================================= ===================== =====================

The error sweep, now in the power check's runs, passed on both routed
netlists (44,012 cycles) and draws 39.2 mW in all against the virus's 91.1 mW.
In the south strip it takes 1.578 mW against the virus's 1.829 mW; the latency
run (1.670 mW) still comes closest there (``runs/power_regions_c3_4.txt``).
These are the figures that the check by hand in ``error_sweep_2`` gave.

The hand-off ties both views to the passed reports by SHA-256
(``fsched_c3_tile`` ``f1b9cc661e77df21``, ``fsched_c3`` ``1a1f1109f9afc540``),
and the read-back of the top's LEF and Liberty found no difference. The bench
time is the sign-off's processor time, 9% under release 1.1's at about the
same load, within the variation listed in the README.

After the run the clone took the later commits up to ``96e8e90`` and ran
``make checks-c3`` again on the same layouts (``make_checks_c3_4``).

Not run: DRC outside the sign-off's sampled windows.
