Bench run time at three classes, second pass
============================================

The three-class bench of ``1365ec3`` took 75,171 simulated cycles and 36.1 s in
the sign-off's own count at a load of about 7, against the 40 s that the
sign-off allows its runs together. Under heavier load the same bench went past
40 s. The aim of this pass was at most 64,000 cycles and 34 s, with every
check, window and figure kept and the virus run unchanged.

Profile
-------

We sampled the sign-off build of the sustained and both-resets runs with
``perf`` and gave each generated function to the bench or the design by the
variables that it touches:

============================ =========== ============
share of the samples         sustained   reset_both
============================ =========== ============
design                       81%         85%
reference model              6%          2%
traffic-manager model        2%          3%
crossbar model               1.5%        2.2%
rest of the bench            1.5%        2%
simulator runtime            4%          4%
============================ =========== ============

The same backpressure run with the reference model switched off took 2.24 to
2.40 s against 2.27 to 2.37 s with it, inside the noise of the machine. The
design is the cost even in runs whose links are quiet, so cycles are the lever.
Both partner models scanned all 768 flows or queues in every cycle for their
idle test, and now stop at the first one with work left (``307bc3d``). A run
with ``scan_clk`` held still took the same time within the noise, so it was
left toggling.

Cuts
----

``fa045b6`` cuts the cycles that only waited (verification notes, Run time):
drains end after 8 idle cycles instead of 20 (the virus keeps 20), credit audits
end 24 cycles after every flow has its eight grants, the per-cycle core resets
of the both-resets run stop at the cycle in which the response is taken, the
16:1 fairness rounds use packets of 16 units and drain beside the next table
write, the answers with nothing unanswered move into the AXI run beside its
table accesses, and the latency run settles after each request instead of
waiting 30 cycles.

Two other moves were tried and dropped. The credit sweep and the backlog sweep
of 15 were moved from the errors run into the sustained run, to run while its
first table is written. The throughput window after them fell to 15.779
dequeues a cycle at two classes and 15.808 at three, so the window still needs
the state after reset. Writing the errors run's weight-15 table beside the link
error checks made that run longer (8,306 cycles), because the checks' reads of
ERRORS then wait behind the writes.

=============== ======== ======== ======== ========
cycles          two      two      three    three
                before   after    before   after
=============== ======== ======== ======== ========
sustained       12,713   12,665   19,139   19,103
virus           5,047    5,047    6,012    6,012
latency         1,526    1,152    1,526    1,152
permutation     1,511    1,499    3,799    3,799
fairness        5,853    4,715    7,033    5,781
backpressure    3,993    3,881    4,400    4,288
axi             9,248    9,684    9,372    9,828
reset_core      2,256    2,144    2,634    2,522
reset_axi       2,634    2,622    2,866    2,854
reset_both      10,381   8,840    10,730   9,220
errors          5,854    4,978    7,660    6,782
total           61,016   57,227   75,171   71,341
=============== ======== ======== ======== ========

At three classes this is 5.1% fewer cycles, not the 15% aimed at. Most of the
rest is bound by the design (verification notes, Run time): a full table write
takes 2,686 cycles, of which about 5,600 at three classes are not covered by
other work, each of the 43 per-cycle core resets waits for the table's clear of
128 cycles, and the weight rounds need whole rounds under each table.

Seconds
-------

Both sign-off builds (``1365ec3`` and ``fa045b6``) ran each run in turn on one
core, three rounds, while the machine carried a load of 11 to 12 from other
jobs and the mutants of this pass ran on three of our four cores. Means of the
three rounds, in seconds:

============== ======= =======
run            three   three
               before  after
============== ======= =======
sustained      10.40   11.60
virus          5.23    4.92
latency        0.68    0.50
permutation    1.97    2.03
fairness       3.27    2.79
backpressure   2.72    2.88
axi            5.60    5.20
reset_core     1.74    1.52
reset_axi      1.63    1.54
reset_both     5.30    4.66
errors         4.40    3.77
total          42.94   41.38
============== ======= =======

A single run varied by up to 20% between rounds. The sustained run was slower
after the change in all three rounds although its cycles fell by 36. It was not
slower in the sign-off runs below, and we did not find a cause. The two-class
rounds were disturbed by another job of ours on the same core and are not
reported.

The sign-off's own count is the processor time of its bench runs, summed over
the run logs of the bench item, which it reports only once it passes 40 s.
``signoff run signoff/fsched_c3_tile.toml --only design,bench -j 2`` ran twice
for each bench, the old one on two of our cores and the new one on the other
two at the same time:

============== ======= ======= ======= =======
run            first   first   second  second
               before  after   before  after
============== ======= ======= ======= =======
sustained      11.52   10.04   9.31    9.29
virus          4.46    5.09    4.66    4.62
latency        0.61    0.55    0.56    0.41
permutation    1.68    2.15    2.12    1.59
fairness       3.11    2.69    3.62    2.90
backpressure   2.69    2.88    2.59    2.24
axi            5.46    4.86    5.28    4.93
reset_core     1.57    1.45    1.66    1.30
reset_axi      1.55    1.27    1.28    1.26
reset_both     5.04    4.61    4.48    3.76
errors         4.08    3.40    3.66    3.33
total          41.77   38.97   39.20   35.63
============== ======= ======= ======= =======

The first pair ran at a load of 8 to 9 from other jobs, the second at about 6.

.. code-block:: text

   before, first pair:  note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   after, mutant run:   note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The virus run, which is the same in both, moved by up to 14% between the two
benches of one pair, which shows the noise. The new bench takes 7% to 9% less
processor time than the old one beside it, and
stays under 40 s at a load of up to about 9, but it misses the aim of 34 s. In
the mutant run of this pass, at a load of about 13 with ``-j 3``, it counted
41.9 s.

At two classes one pair ran the same way at a load of about 6, and the new
bench took 20.96 s against 22.22 s, so it is no longer than before:

============== ======= =======
run            two     two
               before  after
============== ======= =======
sustained      4.86    5.10
virus          2.61    2.81
latency        0.38    0.43
permutation    0.50    0.63
fairness       1.69    1.39
backpressure   1.55    1.48
axi            3.07    3.15
reset_core     0.93    0.78
reset_axi      1.07    0.78
reset_both     2.96    2.62
errors         2.60    1.78
total          22.22   20.96
============== ======= =======

Power virus
-----------

A module bound into ``fsched``, in a build of our own and outside the
repository, wrote every top-level port of the DUT at each falling clock edge of
the virus run (``+test=virus``, seed 1) to a file. The sign-off build of each
bench was otherwise unchanged.

============== ====== ==================================================================
class count    cycles SHA-256 of the port dump, before and after
============== ====== ==================================================================
two            5,047  ``eddc3581c58d9f2b7390cbf74e1ed7312f7aba141d702317c87faa653a1903c3``
three          6,012  ``bcfa57c14c315bbf87371c46747188a1eb3e424783eb58d46fa4d0b61bfef501``
============== ====== ==================================================================

The dumps before and after are the same byte for byte at both class counts. The
comparison tells runs apart: the virus with seed 2 gives another checksum and
differs from line 39 on.

Checks
------

==================================== ============================= =============================
check                                two classes                   three classes
==================================== ============================= =============================
``make bench``, 11 runs              pass                          pass
idle clock gates                     1,262 probed, 0 edges         1,838 probed, 0 edges
``make model-test``                  31 passed                     31 passed
``make tile-vectors``                4 files pass                  4 files pass
sign-off bench (with coverage run)   11 runs pass                  11 runs pass
==================================== ============================= =============================

The figures are unchanged except the fairness ratios, which the 16-unit
packets move: ``fairness_ratio_input`` 16.347 to 15.687 and
``fairness_ratio_output`` 16.747 to 16.534 at two classes, 15.958 to 15.833 and
16.328 to 16.197 at three, all within the 20% that the bench allows. The
throughput figures stay 16.0000, the latencies 5 and 3 cycles, the permutation
rates 0.7275 and the ready-drop rates 0.8750.

Coverage and mutants
--------------------

``signoff run ... --only design,bench,coverage,mutants -j 3`` on both tile
levels of ``fa045b6``:

=================== =============== =============== =============== ===============
figure              two, before     two, after      three, before   three, after
=================== =============== =============== =============== ===============
lines               155 of 155      155 of 155      155 of 155      155 of 155
branches            75 of 75        75 of 75        75 of 75        75 of 75
mutants, all        29 of 30        29 of 30        27 of 30        27 of 30
mutants, control    18 of 20        18 of 20        20 of 20        20 of 20
=================== =============== =============== =============== ===============

The survivors are those of the run record ``bench_c3_1``: 4, 108 and 109 at two
classes and 5 at three, which the idle clock-gate check of ``make bench``
catches, and 22 and 25 at three, a dead credit-over or backlog-over bit at one
flow. No test was added for 22 and 25. ERRORS is the OR of every scheduler, so
each flow needs a window of its own with a read and clear of ERRORS, about 50
cycles with both bits provoked together: 4,800 cycles for the 96 input flows of
the sign-off tile and 38,000 for the whole top, against a bench that is already
near its 40 s.

Not run
-------

* The power of every bench run. Every run but the virus changed its activity,
  and removing idle cycles raises a run's mean power a little.
* Gate simulation, and the four-state and random-start runs
  (``make bench-4state``, ``make bench-random-start``).
* Coverage and mutants of the top levels.

Fairness packets kept at four units
-----------------------------------

The sign-off record holds the released two-class figures to 2%, and the
16-unit packets moved ``fairness_ratio_input`` by 4.0% there, so the two-class
design would no longer reproduce its record. ``e512942`` puts the packets of
the 16:1 rounds back to four units and keeps their drain beside the next table
write. The ratios are again 16.347 and 16.747 at two classes and 15.958 and
16.328 at three (``make bench`` and ``make bench-c3``). The fairness run takes
5,829 cycles at two classes and 7,009 at three in the sign-off build, so the
bench takes 58,341 and 72,569 cycles, 4.4% and 3.5% fewer than at ``1365ec3``.
The seconds above were not measured again; scaled by the cycles, the
three-class bench takes about 40 s in the sign-off's count at a load of 8 to 9
and about 36 s at a load of 6.

Before the merge, ``737c04a`` made the backlog-of-24 check wait a
cycle after it sets the fixed head length. Its arrivals carry that length, and
in the four-state simulator the nonblocking update had not landed, so the AXI
run failed there at both class counts while Verilator passed. Every run now
passes in both simulators at both class counts.

