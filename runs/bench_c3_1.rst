Bench, model and tile vectors at three classes
==============================================

The reference model, the tile vectors and the top bench now run at both class
counts from the same sources. The model takes its class count from
``FSCHED_NUM_CLASSES``, which the make targets set from the build's defines,
and the three-class tile vectors have a folder of their own
(``make vectors-c3``).

=========================== ============================= =============================
check                       two classes                   three classes
=========================== ============================= =============================
model tests                 31 passed                     31 passed
tile against its vectors    4 files, 81,000 comparisons   4 files, 81,072 comparisons
bench, make bench           11 runs pass                  11 runs pass
idle clock gates            1,262 probed, 0 edges         1,838 probed, 0 edges
bench, sign-off build       11 runs pass                  11 runs pass
=========================== ============================= =============================

The two-class vectors were written again by their generator and are the same
byte for byte. Each vector bench was seen to stop on the other class count's
file.

Adjacent pairs at three classes
-------------------------------

The first three-class bench failed the sustained and fairness runs, and every
other run passed:

.. code-block:: text

   ERROR bench cycle 23783: adjacent pairs:  input scheduler 0 never wrapped to flow 2 with flow 3 preferred too
   adjacent pairs: 260 of 768 pairs seen at a wrapping boundary
   ERROR bench cycle 7029: adjacent pairs:  input scheduler 0 never wrapped to flow 1 with flow 2 preferred too
   adjacent pairs: 4 of 736 pairs seen at a wrapping boundary

The fault was in the bench. Its two passes paired even and odd flows, which at
two classes are the pairs from class 0 and from class 1. At three classes a pass
has to take the pairs from one class, and each class needs weights of its own.
A single rising table (weights 3, 1 and 2) was tried and failed for the pairs
from class 2 (240 of 480), because a flow of weight 3 spends all eight credits
in its round and is not ready at the boundary. The reference model agreed with
the design in every cycle of these runs, so the RTL was not at fault. Each pass
now has weight 1 on its class and 2 on the next, and at three classes every
pair wraps: 512 from class 0, 480 from class 1 and 480 from class 2.

Figures
-------

================================= =========== =============
figure                            two classes three classes
================================= =========== =============
grants_per_cycle                  16.0000     16.0000
dequeues_per_cycle                16.0000     16.0000
req_to_grant_cycles               5           5
credit_return_cycles              3           3
permutation_grants_per_cycle      0.7275      0.7275
permutation_dequeues_per_cycle    0.7275      0.7275
fairness_ratio_input              16.347      15.958
fairness_ratio_output             16.747      16.328
ready_drop_grants_per_cycle       0.8750      0.8750
ready_drop_dequeues_per_cycle     0.8750      0.8750
================================= =========== =============

The two-class figures are those of the release. At three classes the
specification's bars hold: at least 16.0 grants and dequeues a cycle, at most 6
cycles from request to grant and at most 5 for the credit return.

Run time
--------

At three classes the bench of ``e7d4206`` took 46 to 50 s in the sign-off's own
count, over the 40 s that it allows. Its runs were shortened as the
verification notes (Run time) describe, with every check, window and figure
kept and the virus run unchanged. Simulated cycles fell from 95,838 to 75,198
at three classes and from 76,123 to 61,044 at two.

Seconds are the mean of three rounds in which the sign-off builds of
``e7d4206`` and of this bench ran alternately on one core each. The machine
carried a load of 5 to 8 from other jobs, and a run's time varied by up to a
factor of two between rounds:

============== ======= ======= ======= =======
run            two     two     three   three
               before  after   before  after
============== ======= ======= ======= =======
sustained      6.82    5.01    12.83   11.10
virus          2.58    2.62    4.06    4.29
latency        0.46    0.51    0.57    0.65
permutation    1.10    0.63    1.74    1.89
fairness       1.86    1.93    4.56    3.46
backpressure   2.16    1.66    3.56    2.79
axi            3.35    3.41    5.08    5.10
reset_core     1.11    1.02    1.94    1.58
reset_axi      1.54    1.01    2.20    1.56
reset_both     3.97    3.55    5.95    5.31
errors         3.78    2.39    7.10    4.46
total          28.73   23.74   49.60   42.20
============== ======= ======= ======= =======

``signoff run signoff/fsched_c3_tile.toml --only design,bench -j 3``, run twice
beside the bench of ``e7d4206`` in the same way, counted 42.1 and 41.4 s
against 47.1 and 50.0 s. Early in the session, on a quieter machine, the old
bench took 46.7 s on one core for 92,918 cycles, so the new one would take
about 38 s there. The aim of 32 s is not met, and the bench stays under 40 s
only on a quiet machine.

Coverage and mutants
--------------------

``signoff run ... --only design,bench,coverage,mutants -j 3`` on both tile
levels, before (``e7d4206``) and after:

=================== =============== =============== =============== ===============
figure              two, before     two, after      three, before   three, after
=================== =============== =============== =============== ===============
lines               155 of 155      155 of 155      155 of 155      155 of 155
branches            75 of 75        75 of 75        75 of 75        75 of 75
mutants, all        29 of 30        29 of 30        27 of 30        27 of 30
mutants, control    18 of 20        18 of 20        19 of 20        20 of 20
=================== =============== =============== =============== ===============

The bars are 26 of 30 and 14 of 20, with 90% of lines and branches. The
three-class draw left mutant 102 alive, ``'refilled > ZERO' stuck at 1`` at
input 0 flow 35: no legal traffic leaves a ready flow at or below zero after a
boundary. A traffic manager that answers with a fix of +63 now drives deficits
below the quantum in the error run, every input flow meets such a boundary
within 433 cycles, and the mutant is caught. The survivors left:

.. code-block:: text

   survivor 5 (all): rtl/fsched_clock_gate.sv:9: g_port[0].in_sched.weights.g_word[0].active_gate.test_enable inverted at pin SE of g_port[0].out_sched.g_queue[21].gate.icg
   survivor 22 (all): rtl/fsched_in_sched.sv:95: g_port[1].in_sched.g_flow[42].account.grant inverted in '!grant[flow]', in the logic of g_port[1].in_sched.credit_over
   survivor 25 (all): rtl/fsched_in_sched.sv:90: bit 1 of a constant inverted in 'grant[flow] ? BACKLOG_MAX + 1'b1 : BACKLOG_MAX', in the logic of g_port[1].in_sched.backlog_over

* 5 holds a queue gate's test enable high, which only the idle clock-gate check
  of ``make bench`` can see, as at two classes (survivors 4, 108 and 109 of the
  two-class draw).
* 22 and 25 silence the credit-over and backlog-over bits of one flow. ERRORS is
  the OR of every scheduler, and the sweeps raise the same bit at every other
  flow, so one dead bit does not show. A check of each flow alone would cost
  about 50 cycles a flow.

Not run
-------

* Coverage and mutants of the top levels: ``fsched_c3`` cannot be read yet, and
  ``fsched`` was not run.
* Gate simulation, and the power of every bench run. The bench change moves the
  activity of every run but the virus, so the power check must run again before
  it is relied on.
* The four-state and random-start runs (``make bench-4state``,
  ``make bench-random-start``) at either class count.
