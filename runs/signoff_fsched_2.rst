Second whole sign-off of the top
================================

The first whole run on the top's current layout (``top_route_7`` with the
far-leaf clock buffers), on the RTL and bench of ``1a79fdc``, with the tile's
passing run (``signoff_fsched_tile_3``) beside it. It took 50 minutes on six
jobs. 27 checks pass, among them every check that the first run failed:
gate simulation (22 of 22), equivalence and RTL at the SRAM clock pin,
structure, crossings and routing (no marker at the tile pins).

::

   FAIL  ir     fail drop/VDD: 1.4473 % (at most 1.2), 9.12 mV at u_weight_table.u_sram.u_macro (273.608, 11.904)
   FAIL  drc    fail rule/V4.S.1-2-3: 222 of 'Min. spacing between V4 : 33nm' at (151.98, 131.60) in fsched ...
   SIGNOFF FAIL fsched (not signed off): 27 passed; failed: ir, drc

Causes
------

* IR. The SRAM counts as its Liberty power plus the specification's 4 mW
  (6.28 mW in all, 2.15 mW of it the clock pin's internal power now that its
  clock is free-running), and it sat under a VSS bump, 46 um from the
  nearest VDD bump. Its VSS drop was 0.92%. A drop analysis of the same grid
  with one group of layers made ideal at a time showed M4 to V5 worth 4.2 mV,
  M6 and V6 6.0 mV and M7 to M9 5.0 mV of the 9.1 mV.
* DRC. All 222 markers lie at tile pins, 220 of them at the north pins along
  the middle channel. The abstract now shows each pin's own wire through the
  0.5 um edge band as part of the pin, so the top's router dropped V4 cuts on
  it beside the tile's own cuts, which the abstract did not show. The deck
  ran on 255 of 1,275 windows, so the whole die holds about five times as
  many.

Fixes, in ``top_route_8``
-------------------------

* The SRAM has its own grid: M5 straps at 1.08 um (was 2.16), M6 straps at
  2.16 um (was the strip's 4.32) and M7 straps at 2.7 um (was 5.4), joined
  down to its M4 rails. Its pin edge moves to the west side of the centre
  channel, which sets it midway between a VDD and a VSS bump. The same drop
  analysis, with this run's instance powers, gave 6.55 mV (1.04%) on VDD and
  5.85 mV (0.93%) on VSS at the SRAM.
* The tile's abstract lists every cut within 0.6 um of its edge among its
  obstructions, so the top's router keeps its vias clear of them.

Other figures
-------------

================================ =====================================
setup, hold                      +37.8 ps (func SS), +8.6 ps (FF)
port registers, clock slew       17.5 ps from their mean (at most
                                 62.5 ps), 44.1 ps (at most 60 ps)
power (virus, SS)                43.09 mW, 30.45 mW of it the tiles and
                                 the SRAM
coverage                         99.05% of 423 lines, 98.86% of 175
                                 branches
mutants                          28 of 30, control 18 of 20
bench                            11 runs in 34.5 s, every goal met
================================ =====================================

The four surviving mutants cannot be seen at the ports in functional mode:
two clock-gate enables stuck at 1 and one clock gate's test enable stuck at
1 (power only), and one SRAM address bit inverted at the macro pin, which
permutes the table's rows for reads and writes alike.
