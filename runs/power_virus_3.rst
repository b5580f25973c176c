Power virus in every region
===========================

The power virus is the IR load, so it must draw the most wherever an IR
figure is taken, not only in the hottest tile and the top's total. ``make
check-power-runs`` now judges each half of every tile instance (in the tile's
own coordinates), each tile's total, the hottest tile, each region of the
top's own cells, their sum and the top's total, all against the virus with no
tolerance. It also reads the tile instance that the tile's design description
names for sign-off (``g_tile[0]``) and fails unless the virus loads that
instance at least as hard as any other tile.

Both passes below ran on the same copies of the final netlists, layouts,
sign-off parasitics and hand-off constraints of release 1.0. The ten other
runs gave the same figures in both, to the last digit.

Release-1.0 virus
-----------------

On the release-1.0 virus the check failed in 13 of 31 regions and at the
sign-off instance (``runs/power_regions_1.txt``):

.. code-block:: text

   FAIL: g_tile[0] west half: reset_axi draws 3.007 mW, more than virus at 2.795 mW
   FAIL: top west_strip: latency draws 4.441 mW, more than virus at 3.010 mW; also above: axi, ...
   FAIL: top channels: axi draws 5.412 mW, more than virus at 3.351 mW; also above: latency, ...
   FAIL: top own cells: latency draws 15.603 mW, more than virus at 10.273 mW; also above: axi, ...
   FAIL: virus loads the sign-off instance dut.g_tile[0].u_tile at 5.164 mW, less than its hottest tile g_tile[3] at 5.308 mW
   power of the bench runs: FAIL, 11 runs, 31 regions, virus is not the highest in every region

The west half of all eight tiles failed against ``reset_axi``, and all four
regions of the top failed against every other run.

Cause
-----

The check now also writes ``power_sources.csv``, the power of each cell
charged to the register or port at the head of its buffer chain. Summed by
source, the top's own cells draw (mW):

========================== ========= ======= ======= =========
source                     old virus latency axi     new virus
========================== ========= ======= ======= =========
request link payload       2.191     5.975   5.189   7.567
status link payload        2.002     5.666   4.941   5.823
grant and dequeue buffers  2.241     1.956   2.155   2.363
credit bus                 1.036     0.143   0.461   1.073
tile outputs               0.995     0.145   0.771   1.323
clock roots                1.418     1.418   1.418   1.418
AXI slave and weight table 0.175     0.127   0.173   0.175
other                      0.215     0.173   0.205   0.271
total                      10.273    15.603  15.314  20.012
========================== ========= ======= ======= =========

The link payload registers in the strips load in every cycle, and their
repeaters fill the channels and part of the south strip. The bench drives
noise on a link while its valid is low, and in the old virus the links were
valid in nearly every cycle with ordered traffic: flow numbers in
round-robin order, counts of about one, lengths alternating between two
values. The other runs
leave the links idle most of the time and so toggle about half of every
payload bit each cycle. AXI draws little at any activity, so the south strip
follows the status repeaters placed there.

In the tiles, the west half (input schedulers) of the old virus drew less in
registers and clock than ``reset_axi`` (1.480 and 0.796 against 1.571 and
0.827 mW at ``g_tile[0]``). A flow bank's clock gate opens only for a flow that
could be picked or gets an event, and the old virus kept 2.2% of the flows at
zero credit. Its commits also gave weights up to 15 to some input schedulers,
whose larger quanta make round boundaries rarer: ``g_tile[0]``, whose input 0
ended at weight 15, was the coolest tile, while sign-off takes its power from
it. The west-half logic drew 0.519 against 0.609 mW, because ``reset_axi``
charges random head lengths where the old virus charged 36 on nearly every
grant.

Fix
---

The changes are in the testbench alone, and only in the virus:

* Link fields that no valid covers (an absent part, or the whole link while
  valid is low) flip in every cycle, which gives each bit a transition where
  noise gives half of one.
* The traffic managers announce a flow only once its backlog is down to
  three, and the crossbar announces two landed packets of a queue at a time,
  so that the arrival fields are free in most cycles.
* Both partners answer the due grant or dequeue whose fields differ in the
  most bits from the last answer part. Only the order within a flow is kept,
  as the link rules require. Answers come 1 to 40 cycles after their grant, so
  a grant is charged either the head length or the longest length.
* The crossbar takes dequeues while an output holds more than three packets a
  queue (six before), so that no flow waits at zero credit with its clock
  gate shut.
* Commits give weights 1 to 15 only to both output schedulers of another tile
  in turn. Every input scheduler and the sign-off tile keep weight 0, the
  smallest quantum. The sign-off tile's traffic managers announce every
  packet as it comes, which draws more in that tile than the free arrival
  fields draw at the top.
* Between commits the AXI master writes the unused table words with data
  that flips every bit from one write to the next, with every strobe pattern,
  and reads each word back against the bench's copy. Its address, data and
  strobes flip between accesses.
* The model now predicts every input grant of the virus, and the virus prints
  the eligibility changes and round boundaries of the inputs.

Seen to fail on the way: batching the crossbar's arrivals at the old fill of
six packets a queue left 31.7% of the flows at zero credit, and the west
halves fell 11 to 14% below ``reset_axi``. A fill of five packets gave 8.9% at
zero credit and failed by up to 8.1%, a fill of four passed by 1.7 to 3.3%,
and three by 3.2 to 3.8%.

Results
-------

``runs/power_regions_2.txt``, power in mW at SS:

=================== ========= ========= ============= ========= ======
region              old virus new virus highest other run       margin
=================== ========= ========= ============= ========= ======
g_tile[0] west half 2.795     3.139     3.007         reset_axi +4.4%
g_tile[1] west half 2.836     3.114     3.004         reset_axi +3.7%
g_tile[2] west half 2.867     3.119     3.005         reset_axi +3.8%
g_tile[3] west half 2.919     3.118     3.006         reset_axi +3.7%
g_tile[4] west half 2.920     3.120     3.007         reset_axi +3.8%
g_tile[5] west half 2.895     3.119     3.008         reset_axi +3.7%
g_tile[6] west half 2.894     3.116     3.008         reset_axi +3.6%
g_tile[7] west half 2.851     3.108     3.010         reset_axi +3.3%
g_tile[0] east half 2.369     2.590     1.917         reset_axi +35.1%
g_tile[1] east half 2.363     2.533     1.646         reset_axi +53.9%
g_tile[2] east half 2.380     2.536     1.576         reset_axi +60.9%
g_tile[3] east half 2.389     2.557     1.543         reset_axi +65.7%
g_tile[4] east half 2.385     2.544     1.516         reset_axi +67.8%
g_tile[5] east half 2.404     2.572     1.855         reset_axi +38.7%
g_tile[6] east half 2.394     2.557     1.663         reset_axi +53.7%
g_tile[7] east half 2.375     2.551     2.048         reset_axi +24.5%
g_tile[0] total     5.164     5.730     4.925         reset_axi +16.3%
g_tile[1] total     5.199     5.647     4.650         reset_axi +21.5%
g_tile[2] total     5.247     5.655     4.582         reset_axi +23.4%
g_tile[3] total     5.308     5.675     4.549         reset_axi +24.8%
g_tile[4] total     5.305     5.664     4.523         reset_axi +25.2%
g_tile[5] total     5.300     5.692     4.862         reset_axi +17.1%
g_tile[6] total     5.289     5.673     4.671         reset_axi +21.5%
g_tile[7] total     5.226     5.659     5.058         reset_axi +11.9%
hottest tile        5.308     5.730     5.058         reset_axi +13.3%
top west_strip      3.010     5.354     4.441         latency   +20.6%
top east_strip      3.164     4.897     4.310         latency   +13.6%
top south_strip     0.749     1.768     1.490         latency   +18.7%
top channels        3.351     7.993     5.412         axi       +47.7%
top own cells       10.273    20.012    15.603        latency   +28.3%
top total           58.641    71.754    58.363        reset_axi +22.9%
=================== ========= ========= ============= ========= ======

The check passes. The hottest tile is now the sign-off instance ``g_tile[0]``
(5.730 mW), ahead of ``g_tile[5]`` (5.692 mW) by 0.7%. The window grows from
5,074 to 5,386 cycles, and the virus still reaches 16 grants and 15.99
dequeues a cycle. At each input about one flow a cycle changes eligibility
(15.1 a cycle over the 16 inputs, a round boundary every 107 cycles an
input), against 20.0 in the old virus, where most of the changes came from
the credit limit.

The virus passes with all its checks in Verilator, in four-state simulation
(``make bench-4state`` for the virus alone) and at three classes in both. The
other runs' logs are unchanged. Bench seconds in Verilator on one core:

============ ============ ============
run          before       after
============ ============ ============
sustained    6.7 to 7.0   6.6 to 6.7
virus        2.1 to 2.6   2.2 to 2.8
all 11 runs  28.0 to 30.5 28.8 to 31.2
============ ============ ============

The spread comes from the load on the machine, since the ten other runs
simulate the same cycles in both.

Not checked
-----------

* The credits no longer cycle at their limit, as the requirements describe
  the virus: in this design a flow without credit has its bank's clock gate
  shut, and with a fill of five packets a queue, which keeps two fifths of the
  flows at one credit or none, the west halves drew up to 8.1% less than
  ``reset_axi``. Eligibility still changes about once a cycle at each input,
  through the deficits.
* Sign-off power and IR were not run on the new virus. The sign-off line of
  the check still compares with the figures of the release (5.16 mW in the
  tile, 42.10 mW in a stale top report), and the IR figures in the documents
  come from the old virus. The top's total grows by 22% and the sign-off
  tile by 11% (5.164 to 5.730 mW).
* The margins come from zero-delay simulation, which holds no glitch power.
  The smallest are 3.3% (west halves) and 0.7% for the sign-off tile over the
  next tile.
* The testbench names the sign-off tile itself (``SIGNOFF_TILE``). The check
  reads the instance from the design description and fails if the two
  disagree.
* The power check cannot run at three classes, since no three-class layout
  exists. At three classes the sustained and fairness runs fail their
  adjacent-pair checks, with the release bench as well.
* The cycle counts differ between Verilator (5,016) and the gate-level and
  four-state runs (5,406 and 5,447), as they did before (5,116 and 5,094).
