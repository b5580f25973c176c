Two-class release run on the final bench and virus
==================================================

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``1a073b6``,
placed beside the locked limits so that the lock was compared. Since
``make_signoff_5`` only the bench changed: its runs were shortened
(``runs/bench_c3_2.rst``), a four-state fault of its AXI run was mended, and
the crossbar answers 24 to 56 cycles after a dequeue in the virus
(``runs/power_virus_5.rst``). The figures on that bench were recorded by
``two_virus_6``.

The layouts were built first in the same clone (``make abstract-tile`` and
``make gds-top``, 7 minutes), while the derivative's run held the sign-off, and
``make signoff`` then found them current. Sign-off, timing reports, hand-off
and checks took 95 minutes.

Both levels were rebuilt from the RTL, byte for byte as released:

========================= ================== ==================
file (SHA-256)            release 1.0        ``make_signoff_6``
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
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

================================= ================== ==================
figure                            ``make_signoff_5`` ``make_signoff_6``
================================= ================== ==================
tile setup (SS) / hold (FF)       +50.2 / +15.1 ps   +50.2 / +15.1 ps
top setup (SS) / hold (FF)        +57.5 / +8.6 ps    +57.5 / +8.6 ps
tile power in the virus           5.62 mW            5.65 mW
top power in the virus            71.3 mW            71.5 mW
tile drop, worst rail             0.248%             0.262% (VSS)
top drop at the SRAM, VDD / VSS   1.083 / 0.918%     1.084 / 0.918%
flat sum, VDD / VSS               0.933 / 0.860%     0.945 / 0.877%
flat sum at 1.25 times            1.166 / 1.074%     1.181 / 1.096%
tile clock-tree cells             0.236%             0.247%
flat timing setup / hold          +42.8 / +8.4 ps    +42.8 / +8.4 ps
power check, smallest lead        1.1%               13.5% (east strip)
top mutants, control draw         28/30, 18/20       28/30, 18/20
tile mutants, control draw        29/30, 18/20       29/30, 18/20
bench time, tile / top run        25.7 s (top)       19.1 / 18.3 s
================================= ================== ==================

Every project check passed: scan shift through the tile's 13 chains and the
top's 115, SLVT 2.8% and 8.5%, the four-state reset check, flat timing of
every path in both modes at SS and FF, IR at clock-tree cells and the flat
sums, clock arrival across levels (the port registers within 13.8 ps of their
mean at SS), and the power of every bench run in all 31 regions, the virus
ahead by 13.5% at least (the top's east strip over ``latency``) and the
sign-off tile ``g_tile[0]`` the hottest at 5.680 mW. The timing reports by
path group agreed with sign-off within 2 ps.

The hand-off ties both views to the passed reports by SHA-256
(``fsched_tile`` ``d052cabc8d91da96``, ``fsched`` ``1370952c568d3817``). Its
records name the runs by their folders, ``fsched_tile`` and ``fsched``, since
the run was started without run names. The read-back of the top's LEF found
2,039 signal pins in the LEF, DEF, GDS and each Liberty view, its three clock
pins CLOCK (``runs/handoff_readback.txt``).

The timing excerpts, IR maps and ``runs/ir_virus.txt`` were written from the
same clone after the run (``make timing-reports TIMING_RECORD=runs``,
``make runs-ir``, ``make runs/handoff_readback.txt``), on the run's sessions
and hand-off. Each names the checkout and counts the excerpts written before
it as changed files.

Not run: DRC outside the sign-off's sampled windows (245 of 1,225 in the
top).
