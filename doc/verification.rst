Verification notes
==================

``fsched`` is verified at its ports by one self-checking testbench,
``fsched_tb``, with models of the 16 traffic managers, the crossbar and the AXI
master, and a cycle model of the 32 schedulers that predicts every grant and
dequeue. Its eleven runs and what each checks are listed in the
implementation plan (Verification).

Two builds of the bench
-----------------------

The sign-off command builds the bench from the files in ``design.json``. Its
bench may not look inside the design, because the same runs go on to the
netlists and the flattened mutant designs. ``make bench`` builds the same
bench with the clock-gate probes (``tb/fsched_gate_probe.sv`` and the define
``FSCHED_GATE_PROBE``), which the sign-off build leaves out. A run of the
sign-off build prints that the idle check was not built in.

The probes are bound into the kit's gate cell, ``ICGx2_ASAP7_75t_R``, and not
into the wrapper ``fsched_clock_gate``, because the cell is the only name that
stays in a flattened design and in a netlist.

Idle clock gates
----------------

At the end of every run the bench waits until all traffic is granted,
dequeued and answered, then 8 more cycles, and counts the gated clock edges
at every gate for 32 cycles. Any edge fails the run. No enable term can be
high then:

* no arrival, answer or credit return reaches a flow or queue
* no flow or queue is ready, so no round boundary forms and none is eligible
* the link buffers are empty, so no scheduler is held
* no commit is under way, so no weight word loads and no swap comes
* no table access, clear or register access is under way
* ``scan_en`` is low

So no gate is excluded. The run also fails if fewer than 1,152 gates are
probed, the flow, queue and weight banks of the plan's clock-gating table. All
1,262 gates are probed, and none opens at the end of any run. At three classes
the bar is 1,728 and all 1,838 gates are probed, with the same result.

We saw the check fail on the flattened mutant design of the last sign-off of
the top (``signoff_fsched_3``), built with the probes. With mutant 8, 92 or
99 the latency run fails with edges at the mutated gate, and with no mutant
on it passes.

The same was done with the tile's draw in ``make_signoff_3``, whose survivors
are mutants 4 (a test enable inverted), 108 and 109 (a queue gate's enable
terms stuck at 1). With any of them the latency run counts 256 gated clock
edges in the idle window, one gate in each of the eight tiles for 32 cycles,
and fails. With no mutant on it passes.

Four-state reset check
----------------------

``make check-xprop`` runs the top in four states through each reset alone and
both together. Besides the control outputs, a probe in every gate cell reads
the enable and the test enable at each falling edge of the gate's clock.

* While both resets are held, at power-up and again later, every enable must
  be a known 1, because each includes its domain's reset, and every test
  enable a known 0.
* Once the resets have acted, no enable may be unknown.
* Each reset window must read all 1,262 gates. Each of the 32 schedulers has
  37 (32 flow or queue banks, the shadow and active gates of its two weight
  words, and the pointer). Each tile adds 9 (the arrival and answer parts of
  the request and status registers of both ports, and the weight bus
  register), and the top has 6.

An enable that misses its reset term is unknown only until the reset reaches
its gate. The simulator then clocks the gate on the unknown enable, which
resets the bank, so the outputs stay known and the earlier check passed. The
enable then reads 0 in reset, which the new check fails. It failed on three
scratch copies of the RTL outside the repository, given as ``CHECK_RTL``:

========================================= =========================================
change in the copy                        result
========================================= =========================================
flow banks' enable without ``reset``      4,096 readings low in reset, FAIL
active weight gates without ``reset``     512 readings low in reset, FAIL
gate wrapper without the kit cell         0 of 1,262 gates read, FAIL
========================================= =========================================

Mutants
-------

The top's draw leaves four survivors. None is a fault that a port can show,
and the design review records why (rows T1 and T2):

====== ============================================= =============================
draw   change                                        covered by
====== ============================================= =============================
8      test enable stuck at 1 at one queue's gate    idle clock gates, ``make bench``
92     one queue's enable terms stuck at 1           idle clock gates, ``make bench``
99     one flow's enable terms stuck at 1            idle clock gates, ``make bench``
17     SRAM address bit 5 inverted at the macro pin  equivalent at every port
====== ============================================= =============================

The sign-off figure counts 8, 92 and 99 as survivors still, since its bench
is built without the probes. Run with the bench of ``6cb1421``
(``signoff --only bench,coverage,mutants``), it gives 28 of 30 mutants and 18
of 20 in control logic, 99.05% of lines and 98.86% of branches, as in
``signoff_fsched_3``.

Run time
--------

The sign-off allows the bench's runs 40 s together, and gate simulation and
mutants repeat them. The design takes about 80% of each simulated cycle, and a
cycle costs about 1.5 times as much at three classes as at two, so the bench
that took 29 s at two classes took about 48 s at three. We cut cycles where a
run waited with nothing to check, and kept every check, window and figure:

* Checks that need no weights run while AXI work leaves the core idle: the
  backlog of 24 and the occupancy sweeps during the AXI run's table writes and
  read-back, and the late answers during the AXI reset run's per-cycle resets.
  Each AXI access takes a ticket for its channel, and a series of table writes
  waits while a read is under way, because the slave serves a waiting write
  first.
* At three classes the adjacent pairs from class 2 run in the permutation run,
  whose traffic covers the writes of their table.
* Traffic managers keep four packets a backlogged flow rather than 15 where no
  check counts on the depth (the throughput window, the last half of the weight
  rounds, and the background traffic of the AXI, error, reset and backpressure
  runs), so that the drains are shorter.
* sustained: the weight rounds use packets of 36 units, so each quantum takes
  the fewest grants, and they still end on the same boundaries
* backpressure: random and stretched ready for 400 and 700 cycles, and the
  one-sided stretches for 300 each
* axi: 200 and 150 cycles of traffic between the commits under traffic
* errors: the deficit range starts its refunds after the first boundary under
  weight 15 instead of after a core reset, and weight 15 is written during the
  traffic after the link errors
* reset_both: after a core reset in an access, only a write's word and a
  commit's count are read back, and the resets of each kind end two core cycles
  after the access

The virus run is unchanged cycle for cycle. One check was added, at two and
three classes: a traffic manager answers with a fix of +63, so that a round
boundary finds ready flows at or below zero after their quantum, which must stay
out of the pick. Every input flow must meet such a boundary.

Simulated cycles (the bench of ``e7d4206`` before, the sign-off build):

============== ======== ======== ======== ========
run            two      two      three    three
               before   after    before   after
============== ======== ======== ======== ========
sustained      16,959   12,713   23,787   19,139
virus          5,075    5,075    6,039    6,039
latency        1,526    1,526    1,526    1,526
permutation    2,896    1,511    3,552    3,799
fairness       5,853    5,853    9,953    7,033
backpressure   5,450    3,993    6,015    4,400
axi            10,196   9,248    10,658   9,372
reset_core     2,606    2,256    3,162    2,634
reset_axi      3,243    2,634    3,710    2,866
reset_both     12,925   10,381   13,472   10,730
errors         10,394   5,854    13,964   7,660
total          76,123   61,044   95,838   75,198
============== ======== ======== ======== ========

The seconds are in the run record ``bench_c3_1``. The machine was shared, and
single runs varied by up to a factor of two between rounds, so only the means
of alternating rounds are compared there.

Power virus
-----------

The virus run (``+test=virus``) is the IR load, so it must clock as many
flow and queue banks as it can in every cycle. A bank's gate opens for every
flow or queue that could be picked, so the run keeps every flow backlogged
with credit left and every crosspoint queue occupied:

================================ ==============================================
setting                          value
================================ ==============================================
backlog                          every flow of every input, in both classes
packet lengths                   alternating 1 and 36 units
crossbar transit                 1 cycle from the grant to the status link
crossbar dequeue ready           high while the output holds more than
                                 ``(CREDITS - 2) * NUM_FLOWS`` packets (192)
answer delay, both partners      30 to 40 cycles
commits                          10, one every 140 AXI cycles, each giving two
                                 schedulers one new weight over all their flows
================================ ==============================================

The crossbar model's ready rule (``READY_FILL``) keeps about six packets in
each queue, so a flow runs on its last one or two credits. In the measurement
window about 2% of the flows are at zero credit and 63% at one, so a grant often
takes a flow's last credit and the next dequeue gives it back. Eligibility
thus toggles at the credit limit while all 32 schedulers grant or dequeue in
every cycle (16.000 of each a cycle). The answers come after the flow's next
grant, which is then charged the longest length, so most answers carry a
correction. A commit writes one weight to every flow of a scheduler, because
unequal weights within a scheduler let its heavier flows take more grants than
their credits cover, and those flows then wait at zero credit (24% of the
flows with weights 0 and 1 mixed in a scheduler).

The fill rule never lets an output's last packets go, so the run switches the
crossbar back to taking every dequeue before it drains. Without that switch the
run stopped at the watchdog. The reference model's comparison stays off, as it
was, because the commits change weights while flows are ready.

We counted gated clock edges at every gate cell in a scratch build of the RTL
bench. A tile clocks 63 of its 64 flow banks and all 64 queue banks in each
cycle from about cycle 750 until the drain. Over whole runs and all tiles the
means are 55.9 and 57.9, against 17.8 and 8.5 in the earlier virus and 57.1
and 26.9 in ``reset_axi``.
The first 500 cycles fill the queues and draw less, so the run has ten commits
rather than seven to give the full load a larger share. It now lasts 5,074
cycles instead of 3,942. In ``make bench`` on one core it took 2.04 s, and all
eleven runs 26.5 s.

Power of every bench run
------------------------

The virus run is the IR load on the grounds that it draws the most power.
``make check-power-runs`` tests that claim on the final layouts. Every run
named in ``design.json`` or in the bench's case list runs on the final tile
and top netlists at zero delay, and its activity (SAIF) covers the whole run
from the release of the first reset at 25.625 ns, as sign-off does for the
virus. A module bound into the bench, ``tb/fsched_power_window.sv``, prints
both ends of that window, and the check compares them with the activity.
The router then reads the activity on each final layout at SS, with the
sign-off parasitics and the resolved func constraints of the hand-off:

* tile: each of the eight tile instances on the tile's layout, for the mean
  and the highest
* top: its own cells on the top's layout, and a total of its own cells, the
  SRAM at its Liberty power plus the specification's 4 mW, and the eight
  tiles of the same run

The check fails when a run or report is missing, a simulation fails, the
activity misses part of the run or holds unknown values, a report cannot be
read or leaves a pin without activity, or any run's tile maximum or top total
exceeds the virus's. It writes ``build/checks/power_runs/power_runs.csv`` and a
table, whose copy is ``runs/power_runs.txt``. We saw it fail on a window that
started at 26 ns, on a tile report cut short, on a missing activity file, on
a run that the bench does not know, and with ``POWER_REFERENCE=latency``. With
``POWER_REFERENCE=reset_axi`` it passes.

On the layouts of ``tile_route_2`` and ``top_route_9`` with the parasitics of
``signoff_fsched_tile_4`` and ``signoff_fsched_4``, the check passes. The
other runs are unchanged. Figures are in mW:

============== ========= ========= ========= ========= =========
run            tile max  top own   top total tile max  top total
               before    before    before    now       now
============== ========= ========= ========= ========= =========
virus          2.957     12.188    41.962    5.308     58.641
reset_axi      5.058     14.155    58.363    5.058     58.363
reset_core     4.281     12.823    51.639    4.281     51.639
backpressure   3.640     14.149    49.137    3.640     49.137
sustained      3.114     13.493    44.613    3.114     44.613
latency        1.209     15.603    31.455    1.209     31.455
============== ========= ========= ========= ========= =========

The virus now leads ``reset_axi`` by 4.9% in the hottest tile and by 0.5% in
the top's total. Its hottest tile draws 2.92 mW in registers and 1.46 mW in
its clock tree, against 2.60 mW and 1.36 mW in ``reset_axi``.

The top's own cells draw 10.27 mW in the virus, less than in every other run
(12.07 to 15.60 mW). Their power lies in the link registers of both strips and
the repeaters in the channels, which load the payload in every cycle. The bench
drives noise on a link while its valid is low, and in the virus the links are
valid in nearly every cycle, so their payloads carry traffic whose flow numbers
step in order and whose lengths alternate. The top's own flops toggled 591
times a cycle in the latency run against 361 in the earlier virus.

Sign-off ran again on this virus in ``make_signoff_4``: 5.16 mW in the tile
and 57.8 mW at the top (2.965 and 42.10 mW with the earlier one). The tile's
worst drop rose from 0.181% to 0.221%, the top's at the SRAM from 1.048% to
1.066%, and the flat sum from 0.565% to 0.845% (``runs/ir_virus.txt``).

Not covered:

* Zero-delay activity has no glitches, in the pick logic and the adders
  least of all, in any run.
* Registers start at 0, where the sign-off simulation starts them at random
  values.
* The SRAM has no characterized power. Its Liberty figure plus 4 mW is taken,
  as the specification counts it.
* Each tile is taken on its own layout and parasitics, with the port loads of
  its own constraints rather than the top's wires.

Weaknesses
----------

* The idle check runs only in ``make bench``. Sign-off neither runs it on the
  netlists nor counts it against the mutants.
* The idle window shows a gate that stays open. A gate that opens too often
  under traffic, for a flow that cannot be picked, is not checked.
* The time figures come from a machine that other jobs were using, and
  single rounds varied by up to 2 s. At three classes the bench is near the
  sign-off's 40 s: about 38 s on a quiet machine, and 41 to 42 s in the
  sign-off's own count while the machine carried a load of about 7.
* ERRORS is the OR of every scheduler, so a dead credit-over or backlog-over bit
  at one flow is hidden while the sweeps raise the same bit at every other flow.
  Two mutants of the three-class tile draw survive for this reason. Checking
  each flow alone would take an AXI read and clear per flow, about 50 cycles
  each, or 38,000 cycles for the whole top.
* The throughput window starts from the state after reset. When the backlog of
  24 ran before it, the same window gave 15.956 dequeues a cycle at two classes,
  with the reference model in agreement, so the figure depends on the state that
  the window starts from.
* The virus leads the top's total by 0.5% only, and its top's own cells
  draw the least of all runs. The load on the top's grid from its own cells
  is higher in every other run.
* The virus reaches its full load only after the queues fill, in about 750
  cycles. A longer run would draw more on average, and a shorter one less.
* The power check judges only the tile maximum and the top total. Its notes
  show where the top's own cells draw more than in the virus, but such a run
  does not fail it, although the top's strips see that power on their own
  grid.
* The power check keeps each run's activity until the netlists or the bench
  change. A changed reset time is caught by the window check, not rerun.
