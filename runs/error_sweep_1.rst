Error flags at every flow
=========================

Two mutants of the derivative tile's draw survived every run of the sign-off
bench in ``make_signoff_c3_3``:

* 22, ``fsched_in_sched.sv`` line 95: the grant of flow 42 of port 1 inverted
  in the credit-over flag (``!grant[flow]``)
* 25, ``fsched_in_sched.sv`` line 90: bit 1 of a constant inverted in the
  backlog-over limit without a grant

Both change the flag of one flow. ERRORS is the OR of every scheduler, and the
errors run raises each flag at every flow at once, so neither shows. The error
sweep (``+test=error_sweep``, ``23a5124``, with its message for the flow before
named in the commit after it)
reads and clears ERRORS for each input flow alone. ``make bench`` and
``make bench-c3`` run it, and the sign-off's eleven runs stay as they were
(verification notes, Error flags at every flow).

Runs
----

``make bench`` and ``make bench-c3`` side by side on cores 0 to 7, one core a
run, three times. Other jobs of ours used the other cores the second time:

=========== ======= ======== =================
classes     flows   cycles   seconds
=========== ======= ======== =================
two         512     28,009   8.3, 9.9, 8.2
three       768     41,865   17.8, 19.7, 17.7
=========== ======= ======== =================

At three classes the backlog edges take 1,672 cycles, the windows with the
credit over and the backlog of 17 take 21,504 (28 a flow) and the windows with
the credit in a grant's cycle and the backlog of 16 take 18,450 (24 a flow).
The aim of 40,000 cycles is missed by 1,865. Each window is mostly its read
and clear of ERRORS, about 18 to 20 core cycles, since the clear goes through
the core domain.

Mutants
-------

The three-class project bench was built in our build folder with the sign-off's
flattened mutant tile (``mutants/mutated.v`` of the derivative tile's sign-off
in ``make_signoff_c3_3``) in place of the tile's RTL modules, with the gate
probes, and ``+test=error_sweep`` run with the sign-off's draw. With no
``+signoff_mutant`` the netlist picks number 150, which is no mutant.

====== ============================================ ========== ===============================
mutant change                                        result     first lines
====== ============================================ ========== ===============================
none                                                pass       41,865 cycles
22     credit over at flow 42 of port 1 takes the   fail       16 windows, 8 without the flag
       grant inverted                                          and 8 with a false one
25     a bit of the backlog limit without a grant   fail       8 windows, 16 without a grant
       inverted                                                at flow 35 of every odd input
                                                               raises nothing
96     ``credit < CREDIT_MAX`` stuck at 1 in a      fail       grants that the reference model
       flow's kept credit (errors run catches it)              does not expect at flow 25
11     a deficit's range hold stuck at 0 (errors    pass       the sweep never takes a deficit
       run catches it)                                         out of its range
5      a queue gate's test enable inverted          fail       the idle clock gates of
       (survivor)                                              ``make bench``, not the sweep
====== ============================================ ========== ===============================

Lines from the runs:

.. code-block:: text

   22: credit over and backlog over with a grant at input 13 flow 42: ERRORS reads 0x01, expected 0x05
   22: credit in a grant's cycle and backlog over without one at input 12 flow 39, or the next
       flow's credit in its grant's cycle: ERRORS reads 0x05, expected 0x01
   25: credit in a grant's cycle and backlog over without one at input 11 flow 35, or the next
       flow's credit in its grant's cycle: ERRORS reads 0x00, expected 0x01

The mutant sits in every tile, so it shows at port 1 of each, the odd inputs.
With 22 the credit return at 8 credits without a grant raises nothing, and the
one in the first grant's cycle raises the flag. The second shows in the window
of the flow before, because each flow's start runs during that window's read.
With 25 the arrival of 15 to a flow with a backlog of 1 and no credit keeps
the backlog at 15 without the flag, while 15 at an idle flow still raises none,
so only the case of 16 without a grant finds it.

The eleven runs
---------------

Every log line of the eleven runs but the simulator's own report is the same
before (``0c065aa``) and after, at both class counts, and so are the FIGURE
lines and the simulated cycles of the project's build:

============== ======== ======== ======== ========
run            two      two      three    three
               before   after    before   after
============== ======== ======== ======== ========
sustained      12,706   12,706   19,144   19,144
virus          5,118    5,118    6,069    6,069
latency        1,193    1,193    1,193    1,193
permutation    1,540    1,540    3,840    3,840
fairness       5,870    5,870    7,050    7,050
backpressure   3,922    3,922    4,329    4,329
axi            9,725    9,725    9,869    9,869
reset_core     2,185    2,185    2,563    2,563
reset_axi      2,663    2,663    2,895    2,895
reset_both     8,881    8,881    9,261    9,261
errors         5,019    5,019    6,823    6,823
============== ======== ======== ======== ========

The project's build counts the idle clock-gate window at the end of each run,
so its counts are above the sign-off build's. A module bound into the bench, in
a build of our own outside the repository, wrote every port of the DUT at each
falling clock edge of the virus run (seed 1). The dumps are the same byte for
byte before and after: SHA-256 ``bb4348a3...60f85`` over 5,118 lines at two
classes and ``ea2e5016...86abb7`` over 6,069 at three. With seed 2 the dump
differs from line 39 on.

``signoff run ... --only bench`` passed on both tile levels with the new bench
(14 of 14 items, 60 s at two classes and 99 s at three).

Not run
-------

* The sign-off's mutant figure is unchanged, since the sweep is not a sign-off
  run. It still counts 22 and 25 as survivors.
* The occupancy-over flag is still checked at all queues at once. A window a
  queue would add about 19,000 cycles at three classes.
* The four-state simulator and the random starts were not run on the sweep.
