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
1,262 gates are probed, and none opens at the end of any run.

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
mutants repeat them. The design takes about 77% of each simulated cycle and
the reference model about 10%. We cut cycles where a run waited with nothing
to check, and kept every check, window and figure:

* axi: one pass writes one half of every word, and one pass reads back all
  256 halves, so that the unwritten halves show the clear
* fairness: the 16:1 case uses packets of four units, which divide every
  quantum, over the same whole rounds
* sustained: the complement weights are written during the first weight
  rounds rather than after the throughput window
* reset runs: shorter traffic before and after the resets, and quiet links
  during the per-cycle core resets of reset_both
* backpressure: random and stretched ready for 1,000 and 400 cycles rather
  than 1,500 and 600
* errors: fewer waits and AXI accesses between the repeated error cases
* models: loops that the simulator does not unroll, and the reference model
  passes by a scheduler whose state cannot change in the cycle

The virus run, whose activity gives the power for IR, is unchanged cycle for
cycle. Times are the mean of four rounds in which the bench of ``88d2884``,
last signed off in ``signoff_fsched_3``, and that of ``6cb1421`` ran
alternately on one core:

============== ======== ======== ========= =========
run            cycles   cycles   time (s)  time (s)
               before   after    before    after
============== ======== ======== ========= =========
sustained      17,259   16,959   6.90      6.05
virus          3,959    3,959    1.59      1.50
latency        1,526    1,526    0.54      0.48
permutation    2,896    2,896    1.23      1.11
fairness       12,409   5,853    4.55      1.84
backpressure   6,859    5,450    2.82      2.02
axi            15,778   10,196   5.67      3.31
reset_core     3,217    2,606    1.25      0.91
reset_axi      3,439    3,243    1.46      1.26
reset_both     13,266   12,925   5.52      4.13
errors         12,432   10,394   4.64      3.52
total          93,040   76,007   36.17     26.13
============== ======== ======== ========= =========

The sign-off command's bench check on ``6cb1421`` took 25.9 s. The figures
are unchanged but for the fairness ratios, 16.347 at the input and 16.747 at
the output (16.277 and 16.988 with one-unit packets).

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
  single rounds varied by up to 2 s.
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
