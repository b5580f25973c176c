Two-class release run of release 1.1.1
======================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``4754cc7``,
placed beside the locked limits and started on an empty build folder, side by
side with the derivative's run (``make_signoff_c3_4``). Since release 1.1 the
error sweep waits at the falling edge (``error_sweep_2``), CI runs the bench's
own runs in the four-state simulator, and ``make netlist-own-runs`` was added.
The run took 94 minutes from the empty folder.

Both levels were rebuilt from the RTL, byte for byte as released:

========================= ================== ==================
file (SHA-256)            release 1.1        ``make_signoff_7``
========================= ================== ==================
tile synthesized netlist  938711c95e3f6b5a   938711c95e3f6b5a
tile routed DEF           5dfaa914bc53cee9   5dfaa914bc53cee9
top synthesized netlist   7ed661097facbcfd   7ed661097facbcfd
top routed DEF            53b3d4a022731f76   53b3d4a022731f76
========================= ================== ==================

::

   SIGNOFF PASS fsched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS fsched: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   runs: sustained virus latency permutation fairness backpressure axi
   reset_core reset_axi reset_both errors error_sweep
   power of the bench runs: PASS, 12 runs, 31 regions, virus is the highest
   in every region and at the sign-off instance
   checks passed: check-scan-tile check-scan-top check-slvt check-xprop
   check-flat-timing check-ir-clock check-skew check-power-runs
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

The figures repeat those of ``make_signoff_6`` (release 1.1):

================================= ================== ==================
figure                            ``make_signoff_6`` ``make_signoff_7``
================================= ================== ==================
tile setup (SS) / hold (FF)       +50.2 / +15.1 ps   +50.2 / +15.1 ps
top setup (SS) / hold (FF)        +57.5 / +8.6 ps    +57.5 / +8.6 ps
tile power in the virus           5.65 mW            5.65 mW
top power in the virus            71.5 mW            71.5 mW
tile drop, worst rail             0.262% (VSS)       0.262% (VSS)
top drop at the SRAM              1.084%             1.084%
tile clock-tree cells             0.247%             0.247%
flat timing setup / hold          +42.8 / +8.4 ps    +42.8 / +8.4 ps
power check, smallest lead        13.5% (east strip) 13.5% (east strip)
bench time, tile / top run        19.1 / 18.3 s      18.3 / 18.0 s
================================= ================== ==================

The power check now takes the error sweep as its twelfth run, on both routed
netlists, and judges it like the others. The sweep passed there (29,420
cycles) and draws 31.5 mW in all against the virus's 71.0 mW; its AXI reads
and clears put it at 1.413 mW in the south strip, against 1.805 mW in the
virus and 1.490 mW in the latency run, which stays the closest there
(``runs/power_regions_4.txt``).

The hand-off ties both views to the passed reports by SHA-256
(``fsched_tile`` ``365affb1e2243ed7``, ``fsched`` ``5f4e2e78068924e8``), and
its read-back of the top's LEF and Liberty found no difference.

After the run the clone took the later commits up to ``d4bf98e``, which add
make rules for the ECO of release 1.2 and CI targets and change no check, and
``make checks`` passed again on the same layouts (``make_checks_7``).

Not run: DRC outside the sign-off's sampled windows.
