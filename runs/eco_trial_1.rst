First ECO trials on the two-class top
=====================================

Register revision 1 made as an ECO on the released two-class top, in the
clean clone of ``make_signoff_7`` after that run, so that the start is the
released database (DEF ``53b3d4a022731f76``). Each trial is ``make eco-top``
and then ``make signoff-eco`` without the release bars. Neither is a release
run, and the derivative's ECO has not been run.

Cones, stated before the ECO
----------------------------

``make cones-eco`` on the released and the patched top's synthesized netlists
(``build/eco/cones/cones.json``):

=========================================== =========
register inputs and output ports compared   12,288
built alike in both netlists                9,921
proved equal by the SMT solver              2,174
changed                                     33
new registers                               80
cone cells to copy                          261
cells added with the registers              341
released cells that only the changed inputs 72
use (synthesis)
=========================================== =========

The changed inputs are the 32 bits of the AXI read data register and the
slave's SLVERR register; nothing else changes function. The 2,174 inputs that
synthesis built differently are the same function, so the ECO leaves them. From
these counts the configuration's goals allow 512 cells added (the 341 and up to
half as many again for the timing repair of the new nets) and 144 removed (the
72 and as many again for the flow's buffers on them).

Trial 1 (``96e8e90``)
----------------------

``make eco-top`` took a minute. It added 80 registers and 261 cone cells,
rewired 33 register inputs, swept 133 released cells (72 logic cells and 61 of
the flow's buffers that only fed them), and added 204 cells in its timing
repair; the detailed route ended with no violation. Sign-off (60 min):

::

   PASS  equiv        6 of 6 items passed
   FAIL  frozen       8 of 10 items passed
           fail placement: 133 changes: _16406_ (removed), ...
           fail clock_tree: 80 changes: u_weight_table.tile_error_pulse_q[0]$_SDFF_PP0_ (added), ...
   FAIL  parasitics   0 of 3 items passed
           fail SS: 190 of 45807 loaded nets have no or partial parasitics (unrouted or open?): _00052_, ...
   FAIL  slack        33 of 36 items passed
           fail hold/func/SS: -0.011168 ns, u_weight_table.tile_errors_q[38]$_SDFF_PP0_/QN to
           u_axi_slave.read_q[31]$_SDFF_PP0_/D
   ERROR power / ir   the parasitics do not fit the layout (net u_weight_table.tile_error_pulse_q\[11\]$_SDFF_PP0_ not found)
   ERROR record       runs/signoff.csv has no row for fsched_eco
   SIGNOFF FAIL fsched_eco (not signed off): 25 passed; failed: frozen, power, ir, parasitics, slack, record

Passed: equivalence of the routed netlist with the patched RTL and its
netlist, the RTL check, the patched bench on the RTL and on both netlists from
random starts (gatesim), coverage and mutants (the released survivors 8, 17,
92 and 99), clocks (slew and skew with up to 32 sinks on a leaf), electrical,
placement, routing, the grid, DRC on the sampled windows and LVS, the frozen
items ports, pins, pin order, outline and the layers V7 to M9, and cells moved
0.

Causes and fixes (``38e9455``):

* Parasitics, power and IR. The ECO named the new registers with plain
  brackets, where the released registers' names keep synthesis's escaped ones.
  The DEF then wrote them so that sign-off's reader did not match their pins,
  and every net on a new register's pin counted as partial. New registers now
  take the escaped form.
* Scan. Each chain took an equal share of 8 registers, so chains with no
  register near the south strip took some from 300 to 400 um away. Each new
  register now goes into the nearest chain with room, up to 450: chains 106,
  107 and 108 reach 438, 450 and 447, the longest new link is 7.3 um, and the
  repair's cells fell from 204 to 160.
* Hold. The repair met hold with the flow's 10 ps on placement estimates and
  missed it by 11 ps once routed and extracted. The new cells are now
  repaired to 30 ps, with every net that the ECO did not touch kept as it is:
  without that, the wider margin reached 4,832 released paths.
* Frozen and record. The removed cells and the added registers need the
  configuration's exceptions, each with its reason, and the ECO's level needs
  a recorded row once it passes.

Trial 2 (``0ab6ff1``)
---------------------

With those fixes and the configuration's exceptions and goals, ``make
eco-top`` again added 80 registers and 261 cone cells and swept the same 133
released cells; the repair added 160 cells, and 744 nets were routed again
with no violation. Sign-off (60 min, DEF ``92a03489af819c7c``):

::

   PASS  frozen       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        8 of 8 items passed
   ERROR record       runs/signoff.csv has no row for fsched_eco: run once with --record, and commit it
   SIGNOFF FAIL fsched_eco (not signed off): 30 passed; failed: record

=============================== ================== ==================
figure                          released top       ECO's top
=============================== ================== ==================
setup (SS) / hold (FF)          +57.5 / +8.6 ps    +51.3 / +8.9 ps
power in the virus              71.52 mW           71.60 mW
drop at the SRAM                1.084%             1.085%
cells added / removed / moved   none               501 / 133 / 0
nets routed again               none               1,063
coverage, lines / branches      99.05 / 98.86%     99.07 / 98.88%
mutants, all / control          28/30, 18/20       28/30, 18/20
bench time                      18.0 s             17.8 s
=============================== ================== ==================

Every check but the record passed: equivalence with the patched RTL and its
netlist, the frozen table (ports, pins, pin order, outline, placement and
clock tree but for the listed cells, the layers V7 to M9 unchanged), the
patched bench on the RTL and the netlists, parasitics, timing in both modes at
every corner, clocks, electrical, power and IR on the released virus, DRC on
the sampled windows and LVS. The record needs a run with ``--record`` whose row
is committed; none was made, since the ECO is not final.

The derivative's ECO (``make eco-top-c3`` on the clone of
``make_signoff_c3_4``) added 80 registers and 271 cone cells, swept 164
released cells and added 184 in its repair, so by the two-class rule its
cells added (535 against 526) and removed (164 against 156) exceed its goals.
Its sign-off (``make signoff-eco-c3``, 97 min) passed every other check but
the record, frozen and DRC among them:

::

   FAIL  goals        5 of 7 items passed
           fail cells_added: 535 (at most 526)
           fail cells_removed: 164 (at most 156)
   SIGNOFF FAIL fsched_c3_eco (not signed off): 29 passed; failed: goals, record

Its setup slack is +68.1 ps and hold +4.4 ps, against +68.2 and +4.5 ps
released, at 91.28 mW and 1.125% drop. Whether the rule for the goals or the
repair's cell count should give is open.

Clock leaves
------------

Only seven ungated leaves of ``clk_core`` lie in the south strip, with 1 to 29
sinks, against about 50 on the strips' leaves. The new registers take the
nearest leaves up to 32 sinks each: 3, 6, 21, 25 and 25 new sinks on five
leaves, at most 30 um away, and no clock gate on any path. The plan asked for
a few new sinks on each leaf; with seven leaves near the table logic that
cannot hold for 80 registers, and the sign-off's clocks check passed on the
trial with this load.

Not run
-------

* The project's checks on the ECO's
  layout (scan shift, flat timing and IR, power of every run with the patched
  bench, which also needs the power check to take the patched bench's runs),
  the ECO's hand-off, and ``make signoff`` with the ECO in it.
* A mutant draw in the new logic: the sign-off's draw of 30 and 20 took no
  mutant in the new registers or their read terms. The bench's hand-made
  faults in the new logic are listed in the verification notes.
* Repeatability through make. Two runs of ``flow/eco/eco_top.tcl`` at 3
  threads on the same start gave the same database, written as DEF byte for
  byte (``620a9054b24b4cd4``), and a run at 4 threads another; ``make eco-top``
  pins 4.
