Power of every bench run, and a stronger virus
==============================================

The requirements take the power-virus run as the IR load because it draws the
most power. Sign-off measures power only for the virus, so ``make
check-power-runs`` measures every bench run on the final layouts at SS, from
zero-delay simulations of the routed netlists (see the verification notes,
Power of every bench run). Its first pass failed:

.. code-block:: text

   FAIL: reset_axi draws 5.058 mW (tile max), more than virus at 2.957 mW
   FAIL: reset_axi draws 58.363 mW (top total), more than virus at 41.962 mW
   power of the bench runs: FAIL, 11 runs, virus is not the highest at the tile and the top

Sustained, backpressure and ``reset_core`` drew more than the virus too. The
method agreed with sign-off on the virus within 1.3% (tile 2.957 against
2.965 mW, top 41.96 against 42.10 mW).

Cause
-----

A tile's power follows the number of flow and queue banks whose clock gates
open in a cycle, and a gate opens for a flow or queue that could be picked.
The first virus held each packet about 236 cycles in the crossbar model, so
80% of the flows sat at zero credit and a tile clocked about 18 of its 64 flow
banks and 9 of its 64 queue banks a cycle. ``reset_axi`` keeps every flow
backlogged with packets reported one cycle after the grant, and clocked 58
and 41.

Fix
---

The virus now reports packets one cycle after the grant and lets the crossbar
model take dequeues only while an output holds more than six packets a queue,
so every flow runs on its last one or two credits and every queue stays
occupied. Answers come 30 to 40 cycles late so that they carry corrections,
each commit gives one weight to all flows of two schedulers, and the run has
ten commits instead of seven (5,074 cycles). A tile now clocks 63 of 64 flow
banks and all 64 queue banks a cycle at full load. The RTL is unchanged.

Results
-------

Power in mW at SS from ``make check-power-runs`` (``runs/power_runs.txt``):

============== ============ ============ ============ ============
run            tile max     top own      top total    virus ahead
============== ============ ============ ============ ============
virus, first   2.957        12.188       41.962
virus, now     5.308        10.273       58.641
reset_axi      5.058        14.155       58.363       4.9%, 0.5%
reset_core     4.281        12.823       51.639
backpressure   3.640        14.149       49.137
============== ============ ============ ============ ============

The check now passes. The virus leads the top's total by only 0.5%, because
the top's own cells draw less in the virus (10.3 mW) than in any other run:
the links are busy in nearly every cycle and carry ordered traffic, where the
other runs drive noise on idle links. That margin is within what glitch
power, which no zero-delay simulation holds, could move.

A sign-off run of the tile's power and IR alone on the new virus
(``virus_tile_2``) gave 5.16 mW and a drop of 0.204% on VDD and 0.221% on VSS,
both at ``clkbuf_leaf_8_clk``, against 2.97 mW and 0.174% and 0.181% before.
The same run of the top (``virus_top_2``) counted the tiles at no power,
because a partial tile run gives the top no tile figure. Its drop at the SRAM,
1.018% on VDD and 0.885% on VSS against 1.048% and 0.899% with the tiles
counted, shows that the tiles add only about 0.03 points there. Both
levels were then signed off whole on the new virus in ``make_signoff_4``.
