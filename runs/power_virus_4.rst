Power virus with flows at the credit limit
==========================================

The requirements describe the power virus as a run in which credits cycle
at their limits, so that eligibility toggles in every cycle. The virus of
``power_virus_3`` kept every flow off its credit limit (0.0% of the flows at
zero credit), because a flow without credit is not ready and its bank's clock
gate stays shut. The virus must still lead every region of ``make
check-power-runs``, and the input schedulers (tile west halves) led
``reset_axi`` by only 3.3 to 4.4%.

We now hold a defined share of the flows at the limit: the flow of the last
class to the last output, at every input (16 of the 512 flows, one in 32).
The crossbar announces a packet of such a queue only once the queue holds
eight packets and none is announced. The output scheduler then dequeues that
one packet, its credit returns, the input grants the flow again and the queue
is back at eight, so the flow moves between zero and one credit. Every other
flow keeps the fill of three packets a queue and stays clocked. The change is
in the crossbar model (``limit_flows``) and the virus alone, which also prints
the figures of the limited flows.

Cause of the cost
-----------------

An input grants one flow a cycle among 32, so a limited flow waits for its
turn at one credit and for the output scheduler's turn at zero credit. The
input schedulers' gate enable opens its bank at zero credit only for an
arrival, an answer, a credit return or a round boundary. With one flow an
input at the limit, the flow gates, deficits, head lengths and counts of the
west half of ``g_tile[4]`` drew 0.08 mW less (3.120 to 3.040 mW, 2.6%). In
the east half of ``g_tile[7]``, which holds the output with the limited
queues, the queue banks drew 0.26 mW less (2.551 to 2.295 mW).

A second limited flow an input would cost about the same again and leave
``g_tile[4]`` and ``g_tile[7]`` at or below ``reset_axi``. This was estimated
from the figures above and was not run. The earlier fills of five and six
packets a queue, with 8.9% and 31.7% of the flows at zero credit, failed by
up to 8.1% and 14%.

Credit limit, before and after
------------------------------

Gate-level activity run of the check (Verilator gives the same within 0.7
points):

================================== ======== ========
figure                             before   after
================================== ======== ========
flows at zero credit               0.0%     2.1%
flows at one credit                0.1%     3.0%
limited flows, cycles at zero      0.0%     62.1%
limited flows, cycles at one       0.0%     37.9%
changes a cycle, each limited flow 0.029    0.052
input flows changing a cycle       15.1     15.8
round boundary, cycles an input    106.7    106.7
================================== ======== ========

The before figures for the limited flows come from Verilator, with the
limit switched off in the same testbench. The limited flows give 0.83 of the 15.8 eligibility
changes a cycle, and the deficits give the rest. At three classes the
limited flows spend 66.0% of their cycles at zero credit and change 0.032
times a cycle.

Results
-------

``runs/power_regions_2.txt``, on the same copies of the release-1.0 netlists,
layouts, sign-off parasitics and hand-off constraints as before. The check
passes in all 31 regions and at the sign-off instance. The ten other runs
give the same figures as before. Power in mW at SS, smallest margins:

=================== ========== ========= ========= ======= ======
region              virus      virus     reset_axi margin  margin
                    before     after               before  after
=================== ========== ========= ========= ======= ======
g_tile[4] west half 3.120      3.040     3.007     +3.8%   +1.1%
g_tile[7] west half 3.108      3.044     3.010     +3.3%   +1.1%
g_tile[1] west half 3.114      3.040     3.004     +3.7%   +1.2%
g_tile[5] west half 3.119      3.055     3.008     +3.7%   +1.6%
g_tile[0] west half 3.139      3.073     3.007     +4.4%   +2.2%
g_tile[7] total     5.659      5.339     5.058     +11.9%  +5.6%
g_tile[7] east half 2.551      2.295     2.048     +24.5%  +12.0%
hottest tile        5.730      5.636     5.058     +13.3%  +11.4%
top east_strip      4.897      4.912     4.310     +13.6%  +14.0%
top total           71.754     70.847    58.363    +22.9%  +21.4%
=================== ========== ========= ========= ======= ======

The top east strip compares with ``latency``. The sign-off instance
``g_tile[0]`` stays the hottest tile (5.636 mW), ahead of ``g_tile[5]``
(5.586 mW) by 0.9%. The power window grows from 5,386 to 5,473 cycles, with
16 grants and 15.92 dequeues a cycle.

The virus passes with all its checks in Verilator and in four-state
simulation, at two and at three classes, and in the check's gate-level
run. Bench seconds in Verilator on one core, two passes:

============ ============ ============
run          before       after
============ ============ ============
virus        2.2 to 2.8   2.2 to 2.8
all 11 runs  28.8 to 31.2 28.0 to 31.4
============ ============ ============

Weaknesses and what was not checked
-----------------------------------

* Only one flow in 32 runs at its credit limit, and it changes eligibility
  about once in 19 cycles, not in every cycle. An input grants once a
  cycle, so every cycle could bring a credit change only with most flows at
  the limit, and in this design those flows' banks would be gated. The virus
  therefore still falls short of the requirements' description.
* The west halves now lead ``reset_axi`` by 1.1% at least, down from 3.3%,
  in zero-delay simulation without glitch power.
* Sign-off power and IR were not run on this virus. The documents' IR
  figures still come from the earlier virus.
* The power check cannot run at three classes, since no three-class layout
  exists.
