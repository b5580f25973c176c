Error sweep on the routed netlists
==================================

The release check of ``ab9e434`` (``make signoff`` with the release bars from
clean clones of both designs) gave SIGNOFF PASS at every level with the
released DEFs, and then ``make checks`` failed in the power check, whose runs
simulate both routed netlists in the four-state simulator:

.. code-block:: text

   ERROR bench cycle 1318: backlog edges at input 15 flow 29: arrivals in cycles 1313 and 1314, first grant in 1283, not 1318
   bench error_sweep: 29030 cycles, errors bench 1 traffic managers 0 crossbar 0 axi 0 model 0 (0 mismatches)
   BENCH FAIL
   checks failed: check-power-runs

The derivative failed the same way at input 15 flow 44 (cycle 1878). The error
sweep joined the bench after the signed-off commit ``99148ce``, and its record
(``error_sweep_1``) had run it in Verilator only.

Cause
-----

The same failure shows on the RTL in the four-state simulator, at the same
cycle, so the netlists play no part. The sweep's monitor records each arrival,
grant and dequeue at the rising edge that takes it, with blocking writes, and
the link models count their transfers the same way. The sweep's own waits read
those counts at the rising edge too. Which process of one edge runs first is
not defined, and the two simulators choose differently.

The backlog edges end with a wait of 5 cycles after the last arrival of input
15, whose first grant is due in exactly that cycle. In Verilator the monitor
had taken the grant when the check ran; in the four-state simulator it had
not, so the check found no grant and printed the previous flow's (1283) from
the monitor's array. Inputs 0 to 14 passed, since their grants came 2 to 30
cycles before the check. The other waits (a flow and its neighbours idle, nine
grants taken, the read of the window before done) only moved by a cycle, which
is why the sweep took 28,009 cycles in Verilator and 29,030 on the netlists.

Fix
---

The bench alone changed (``6559c5f``). Every wait of the sweep now reads the
monitor and the models at the falling edge, after every process of the rising
edge has run, and the sweep acts at the next rising edge. The final backlog
check reads at the falling edge after the grant's cycle. A first version that
also acted at the falling edge passed in the four-state simulator and failed in
Verilator, which took an injection made there in another cycle, so every
stimulus stays at the rising edge. Each wait now costs one cycle more.

Runs
----

All from the bench of ``6559c5f``. The netlists are those of the released
layouts: the two-class tile and top of release 1.1 (DEFs ``5dfaa914...`` and
``53b3d4a0...``) in our build folder, and the derivative's from the clean
clone of ``make_signoff_c3_3`` (``0beba4aa...``, ``aa0af5a7...``). The netlist
runs are the power check's simulation (zero delay, registers from 0), run
alone with the command of ``make netlist-own-runs``.

=========== ========================== ========= ============ ============ ===========
classes     simulator, design          result    backlog      first        second
                                                 edges        windows      windows
=========== ========================== ========= ============ ============ ===========
two         Verilator, RTL             pass      1,548        15,360       12,306
two         four-state, RTL            pass      1,550        15,360       12,308
two         four-state, netlists       pass      1,550        15,360       12,308
three       Verilator, RTL             pass      2,316        23,040       18,450
three       four-state, RTL            pass      2,318        23,040       18,452
three       four-state, netlists       pass      2,318        23,040       18,452
=========== ========================== ========= ============ ============ ===========

The whole run took 29,453 cycles (8.95 s) and 44,045 cycles (19.1 s) in
Verilator. The 2 cycles between the simulators come from the AXI reads, which
start one AXI cycle later in the four-state simulator when they are asked for
at a rising edge of ``clk_axi``. This is the same in every run of the bench,
and no check depends on it; the sweep's windows are the same in all six runs.

The bench of ``ab9e434`` fails in the four-state simulator on the RTL too
(two classes at cycle 1318, 29,071 cycles), so ``make bench-4state-own``,
which CI now runs at both class counts in about 7 s, fails on it and passes
on ``6559c5f``.

Mutants
-------

The derivative tile's flattened mutant design from ``make_signoff_c3_3`` in
place of the tile's RTL, with the project's bench, in both simulators. The
counts of failing windows are the same in each:

====== ========= ======================================================================
mutant result    first line
====== ========= ======================================================================
none   pass      44,045 cycles in Verilator, 44,053 in the four-state simulator
22     fail, 16  credit over and backlog over with a grant at input 13 flow 42: ERRORS
                 reads 0x01, expected 0x05
25     fail, 8   credit in a grant's cycle and backlog over without one at input 11 flow
                 35, or the next flow's credit in its grant's cycle: ERRORS reads 0x00,
                 expected 0x01
====== ========= ======================================================================

The eleven runs
---------------

``make bench`` and ``make bench-c3`` of ``ab9e434`` and of ``6559c5f`` give the
same log lines in all eleven sign-off runs at both class counts, apart from
the simulator's own report (source line of ``$finish`` and wall time), since
no code that they run changed.

Power of the sweep
------------------

Before the release runs, the power check was run by hand on the derivative's
released layouts and sign-off parasitics from ``make_signoff_c3_3``: the
activity of the virus and the error sweep came from the netlist simulations of
``6559c5f``, and the eleven other runs' from that release run, whose log lines
are unchanged. It passed, with the virus highest in all 31 regions:

.. code-block:: text

           run  cycles  tile mean  tile max  top own  SRAM lib  top total
         virus    6448      8.016     8.108   20.576     2.284     91.060
   error_sweep   43992      2.098     2.099   16.157     2.281     39.228

           run  west_strip  east_strip  south_strip  channels     own
         virus       5.615       4.750        1.829     8.382  20.576
   error_sweep       4.821       4.108        1.578     5.650  16.157

   power of the bench runs: PASS, 12 runs, 31 regions, virus is the highest in every region and at the sign-off instance

The sweep's AXI traffic (a read and a clear for each of 1,536 windows) puts it
second in the south strip, where the virus leads it by 15.9%; the latency run
still comes closest there (1.670 mW, a lead of 9.5%). The release runs of both designs take the power
check whole, with the rest of ``make checks``.
