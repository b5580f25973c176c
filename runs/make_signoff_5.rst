Two-class sign-off on the per-region virus
==========================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``6362866``,
placed beside the locked limits so that the lock was compared, with the
hand-off tied to the runs ``make_signoff_5/fsched_tile`` and
``make_signoff_5/fsched``. The virus and the power check changed since release
1.0 (``runs/power_virus_3.rst``, ``runs/power_virus_4.rst``), and the virus
raised the tile's power by 9% and the top's by 23%, outside the record's band.
The figures were recorded first on the release-1.0 layouts in the main build
(``record_fsched_tile_6``: whole tile run, SIGNOFF PASS, 5.62 mW, IR 0.248%;
``record_fsched_6``: the top's power and IR, 71.3 mW, 1.08% on VDD and 0.92%
on VSS at the SRAM), because ``--release`` and ``--record`` cannot share a
run.

Tile
----

The clone rebuilt the tile from the RTL. Its synthesized netlist and routed
DEF are byte for byte those of release 1.0:

========================= ================== ==================
file                      release 1.0        ``make_signoff_5``
========================= ================== ==================
synthesized netlist       938711c95e3f6b5a   938711c95e3f6b5a
routed DEF                5dfaa914bc53cee9   5dfaa914bc53cee9
========================= ================== ==================

::

   SIGNOFF PASS fsched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

Setup +50.2 ps at SS, hold +15.1 ps at FF, 56.3% utilization, 5.62 mW in the
virus and a static drop of 0.248%, with mutants caught at 96.7% (29 of 30) and
the control draw at 90% (18 of 20), as before.

Top
---

The top's synthesized netlist (``7ed661097facbcfd``) and routed DEF
(``53b3d4a022731f76``) are also those of release 1.0.

::

   SIGNOFF PASS fsched: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

================================= =============== ===============
figure                            release 1.0     ``make_signoff_5``
================================= =============== ===============
top setup (func, SS) / hold (FF)  +57.5 / +8.6 ps +57.5 / +8.6 ps
power in the virus                57.8 mW         71.3 mW
top drop at the SRAM, VDD / VSS   1.066 / 0.907%  1.083 / 0.918%
top's own clock-tree cells        0.575 / 0.546%  0.605 / 0.563%
tile drop, VDD / VSS              0.204 / 0.221%  0.227 / 0.248%
flat sum, VDD / VSS               0.845 / 0.777%  0.933 / 0.860%
flat sum at 1.25 times            1.057 / 0.972%  1.166 / 1.074%
flat timing setup / hold          +42.8 / +8.4 ps +42.8 / +8.4 ps
top mutants, control draw         28/30, 18/20    28/30, 18/20
sign-off bench time               28.9 s          25.7 s
================================= =============== ===============

Every project check passed: scan shift through all 115 chains, SLVT share
(2.8% and 8.5%), the four-state reset check, flat timing of every path in both
modes at SS and FF, IR at clock-tree cells and the flat sums, clock arrival
across the levels (worst port register 13.8 ps from its mean), and the power of
every bench run in all 31 regions, the virus ahead by 1.1% at least (the west
halves of ``g_tile[4]`` and ``g_tile[7]`` over ``reset_axi``) and the sign-off
tile ``g_tile[0]`` the hottest (``runs/power_runs.txt``). The hand-off was tied
by SHA-256 to both passed runs, and the read-back of the top's LEF found its
three clock pins CLOCK and nothing else changed (``runs/handoff_readback.txt``).
The run took 114 minutes on 12 cores.

The timing excerpts were written again from the same clone with
``TIMING_RECORD=runs`` on the sessions of the run. Each names the checkout and
counts as changed the excerpts written before it.

The bench was shortened after ``6362866`` (``runs/bench_c3_1.rst``). Its CI
runs (bench, coverage and mutants of the two-class top) passed on ``0b3ac9f``,
but neither sign-off nor the power check has run on the shortened bench.
