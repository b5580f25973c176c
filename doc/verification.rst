Verification notes
==================

``fsched`` is verified at its ports by one self-checking testbench,
``fsched_tb``, with models of the 16 traffic managers, the crossbar and the AXI
master, and a cycle model of the 32 schedulers that predicts every grant and
dequeue. Its eleven sign-off runs, the error sweep that only ``make bench``
runs, and what each checks are listed in the implementation plan
(Verification). The AXI reset run ``axi_reset_cuts`` is described below. The
tile-bit run ``error_tiles`` of register revision 1 is described under Error
sources.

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

At three classes the draws of ``c3_signoff_top_2`` and ``c3_signoff_tile_3``
leave the same kinds of survivor: the top's 9 (a test enable stuck at 1), 94
and 104 (a queue's and a flow's gate enable terms stuck at 1), and the tile's
5 (a test enable inverted). The flattened mutant designs of those runs, built
with the probes and run in the four-state simulator, fail the latency run with
edges at the mutated gate (256 edges for the tile's 5, one gate in each tile),
and pass with no mutant on.

The AXI repair of release 1.1.2 changed the top's RTL, and with it the
numbering of the top's draws. In ``make_signoff_9`` and ``make_signoff_c3_6``
the survivors are the top's 8, 92 and 98 at two classes and 9, 94 and 103 at
three, the last of each being the flow gate change that was drawn as 99 and
104 before, with 17 at both. The tiles' draws are unchanged. The flattened
mutant designs of those two runs, built with the probes in Verilator, fail the
latency run with 32 gated clock edges for each of the six and pass with no
mutant on (``mutant_idle_2``).

Invariants in the RTL
---------------------

Four assertions in the RTL guard what no port shows in time. They are
simulation only (outside synthesis) and are checked from the clock edge after
the first reset that their module sees, because a random start state breaks
them before it. A check that starts at the edge that first sees the reset is
not enough, since a simulator may evaluate the disable term after that edge's
updates while the property reads the values before it.

===================== ======================== ===============================================
assertion             module                   what it holds
===================== ======================== ===============================================
``no_overflow``       ``fsched_link_buffer``   no grant or dequeue is offered to a full
                                               buffer, which would drop it with its credit
``credit_limit``      ``fsched_in_sched``      every flow's credit is at most 8
``occupancy_limit``   ``fsched_out_sched``     every queue's occupancy is at most 8
``copy_in_order``,    ``fsched_weight_table``  the swap comes only after every used word went
``swap_after_copy``                            out on the weight bus, in order, since the
                                               last swap
===================== ======================== ===============================================

Each failed on a scratch copy of the RTL with one change, in the run named:
the hold threshold at the full depth (``no_overflow`` in ``backpressure``), a
credit that counts past 8 (``credit_limit`` in ``errors``), an occupancy that
counts past 8 (``occupancy_limit`` in ``errors``), and a copy one word short
(``swap_after_copy`` in ``axi``). Every run passes with them in Verilator and
in the four-state simulator, and the resets pass from three random start
states (``make bench-random-start``). The first form of the qualifier, which
started at the edge that first saw the reset, failed there at the first edge
(129 to 236 firings a run). The netlist runs have no assertions.

AXI master
----------

The master model drives its outputs only while ``clk_axi`` is low and decides
each transfer there, from the valid and ready that then hold until the rising
edge that takes it. It used to drive at the rising edge, and Verilator let the
DUT's AXI flops, which a clock mux clocks a few delta cycles later, see the new
values in that same edge. The slave before release 1.1.2 did not look at the
valids at the end of its ready, which hid this. A master in reset drops its
valids and readies at once, as AXI4 asks (A3.1.2), and the access tasks end
the access as cut at the next falling edge. Every run passes in both
simulators at both class counts. The sign-off's eleven runs took 25.65 s of
processor time in Verilator at two classes and 41.79 s at three on a loaded
machine, against 25.72 s and 42.37 s with the old master in the same rounds
(before the drop at the reset was added). The master fails the axi run on scratch slaves
that never raise ARREADY, raise it a cycle early, drop an access after ARREADY
or hold RVALID for one cycle only.

AXI reset cuts
--------------

``axi_reset_cuts``, which only ``make bench`` runs (and CI in the four-state
simulator), checks what the specification asks of an AXI reset and of a core
reset at the registers:

* The shortest AXI reset falls in each AXI cycle of an access to the idle
  slave, from before its valids rise to after its response, for a table write
  over a known word, a commit, an ERRORS clear of a set bit and a table read.
  A watch reads the ports before each rising edge of ``clk_axi``. The core
  domain must have carried out exactly the accesses that were transferred,
  whole, and a cut read must not answer the next access. Each reset falls and
  rises a quarter of a ``clk`` period after a falling edge of ``clk_axi``,
  away from every edge.
* Table reads, table writes and commits are cut after their transfer while
  they wait behind the clear that follows a core reset, or behind a commit's
  copy and a held commit. Each is followed by a table write that is read
  back, two reads of the cut word and a commit.
* STATUS, COMMITS and ERRORS are read back to back across the fall of
  ``rst_n`` while a commit runs, with the fall swept over one read period.
  Where STATUS shows CORE_RESET it must read 0x4, and COMMITS and ERRORS must
  read 0 in the same read slot of the other passes.
* It prints the longest wait from the rise of ``rst_axi_n`` to the first AXI
  ready and fails beyond 2,000 ``clk`` cycles. The longest was 107 cycles at
  two classes (a read cut behind the clear) and 169 at three (a read cut
  behind a copy and a held copy), under the specification's 272 and 336.

On the RTL before release 1.1.2 it fails with the same 11 errors in Verilator
and in the four-state simulator at both class counts:

======================================================== ==========================================
case                                                     failure
======================================================== ==========================================
table write, commit, ERRORS clear whose valids fell       carried out: 0x184 reads the new word,
in the cycle of their ready                              COMMITS counts one more, ERRORS bit 4 is
                                                         cleared
write after a read or a write cut behind the clear or a   answered OKAY and lost
copy (4 cases)
STATUS, COMMITS and ERRORS in the first read of a core    0x5, 1 and 0x10
reset
======================================================== ==========================================

On the repaired RTL it passes in both simulators at both class counts, in
4 s and 6.4 s in Verilator.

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
98     one flow's enable terms stuck at 1            idle clock gates, ``make bench``
17     SRAM address bit 5 inverted at the macro pin  equivalent at every port
====== ============================================= =============================

The sign-off figure counts 8, 92 and 98 as survivors still, since its bench
is built without the probes. Run with the bench of ``6cb1421``
(``signoff --only bench,coverage,mutants``), it gives 28 of 30 mutants and 18
of 20 in control logic, 99.05% of lines and 98.86% of branches, as in
``signoff_fsched_3``.

Error flags at every flow
-------------------------

ERRORS is the OR of every scheduler. The errors run raises the credit-over and
backlog-over bits at every flow at once (the credit sweep and the backlog
sweeps), so a flag that is dead or wrong at one flow does not show. The error
sweep (``+test=error_sweep``) takes every flow of every input alone, with its
own read and clear of ERRORS. ``make bench`` and ``make bench-c3`` run it after
the eleven runs, and ``make bench-error_sweep`` alone. It is listed in
``BENCH_OWN_TESTS`` in ``tb/bench.mk``, so that ``BENCH_TESTS`` stays the
sign-off's list.

The limits are those of the Interface specification (Updates in one cycle),
counted after the cycle's own grant: a credit return is over when the credit
would pass 8, and an arrival when the backlog would pass 15. Each flow meets
these cases:

========================================== ================================ ========
case                                       how it is made                   ERRORS
========================================== ================================ ========
credit return at 8 credits, no grant       the crossbar announces a packet  bit 2
                                           it never received to the idle
                                           flow's queue
credit return at 8 credits in the cycle    the same packet, dequeued so     none
of the flow's grant                        that its credit meets the first
                                           grant
backlog 0 + 15, no grant                   arrival of 15 at an idle flow    none
backlog 15 + 1 with a grant                arrival of 1 right after it      none
backlog 2 + 15 with a grant                arrival of 15 right after 2      bit 0
backlog 1 + 15, no grant                   arrival of 15 once the flow has  bit 0
                                           spent its credits
========================================== ================================ ========

The run has three parts:

* The edges that must raise nothing go first, at one flow of every input at a
  time, and ERRORS is read once at the end, since any flag there is false.
* Then each flow has a window with the credit return before its first grant
  and the backlog of 17, which must read 0x05.
* Then each flow has a window with the credit return in its first grant's
  cycle and the backlog of 16 without a grant, which must read 0x01. The
  crossbar model loses the packet of that grant (its drop command), which takes
  the extra credit back, and holds the output's status, so that the flow spends
  its eight credits and then waits with a backlog of 1. The next flow's start
  runs during the read, and its arrival of 15 waits for the clear.

Each next flow has another input and another output, so the drain of one flow
runs beside the windows of the next ones without meeting them at a scheduler.
The bench checks the timing of every case at the ports, from the specification's
latency tables: an arrival reaches the flow in the cycle of the grant that shows
4 cycles after its transfer, and a credit in the cycle of the grant that shows 4
cycles after its dequeue transfer. A case whose timing is off fails the run, so
no case passes without being met.

The bench's monitor and the link models record each transfer at the rising
edge that takes it. The sweep's waits read those records at the falling edge
and act at the next rising edge, because simulators run the processes of one
edge in different orders: a check that read them at the rising edge of a
grant's cycle found the grant in Verilator and missed it in the four-state
simulator, on the RTL and on the routed netlists alike (``error_sweep_2``).
Stimulus never starts at a falling edge, since Verilator took an injection
made there in another cycle.

The clear writes back the expected bits as soon as the slave has taken the
read, and a bit read beyond them is cleared after the window fails. ERRORS is
read 2 cycles after the last transfer of a window. The specification gives no
time from a transfer to its flag in ERRORS. In the RTL the flag is in the
register 5 cycles after the transfer, and the read samples it later than that.
A flag that came later would fail its window, not pass it.

========== =========== ======== ============================================
classes    flows       cycles   seconds (``make bench``, one core, loaded)
========== =========== ======== ============================================
two        512         29,453   9.0
three      768         44,045   17.4 to 19.1
========== =========== ======== ============================================

At three classes the backlog edges take 2,316 cycles, the first windows 30
cycles a flow and the second 24, most of it in the AXI read and clear.

The sweep passes in Verilator, in the four-state simulator on the RTL (``make
bench-4state-own``, which CI runs at both class counts) and on both released
netlists of each design (``make netlist-own-runs``, and the power check's
runs). Its windows take the same cycles in all three, and with the AXI master
of release 1.1.2 (AXI master, below) so does the whole run (29,461 cycles at
two classes, 44,053 at three).

Run on the flattened mutant design of the derivative tile's last sign-off draw
(``make_signoff_c3_3``), built with the project's bench, the error sweep fails
on both survivors and passes with no mutant on (``error_sweep_1``, and in both
simulators with the present waits in ``error_sweep_2``):

====== ================================================ ======================
mutant change                                           error sweep
====== ================================================ ======================
none                                                    pass
22     credit over at flow 42 of port 1 of each tile    fail, 16 windows
       takes the grant inverted
25     a bit of the backlog limit without a grant       fail, 8 windows
       inverted
====== ================================================ ======================

Because each flow's start runs during the read of the window before, a false
flag from a credit in a grant's cycle fails the window of the flow before, and
the message names both.

The sign-off's mutant figure still counts 22 and 25 as survivors, because the
error sweep is not among the sign-off's runs.

Error sources
-------------

Register revision 1 adds ERROR_TILES and ERROR_TILES_HI, whose bit ``(k, t)``
names tile ``t`` as a source of ERRORS kind ``k`` (Interface specification,
Error sources). Its RTL and bench changes stand in ``eco/error_sources.patch``,
which make applies to a copy of ``rtl/`` and ``tb/`` (``make eco-sources``), so
that ``rtl/`` and ``tb/`` stay those of revision 0. ``make bench-eco`` and
``make bench-4state-eco`` run the patched bench on the patched RTL. The bench reads the two registers as one map of 40 bits, and
reads ERRORS, ERROR_TILES and ERROR_TILES_HI in that order. In every such read
each ERRORS bit must equal the OR of the tile bits of its kind. The three reads
are three samples, so they start only once nothing raises an error: 8 cycles
after the last transfer that raises one, while the partners send nothing but
legal traffic.

The errors run opens with eight rounds. Each round raises every kind at one
tile, and kinds 3 and 4 once more from the other link at another tile. With
``r`` the round, tiles are counted modulo 8:

==== ==================================================== ========== ==========
kind how it is raised                                     tile       other link
==== ==================================================== ========== ==========
0    two arrivals of 15 at an idle flow                   ``r``
1    nine packets, none of them sent, announced to an     ``r + 1``
     empty queue
2    the eight dequeues of that queue, whose credits      ``3r + 1``
     return to a flow that holds eight
3    an answer at an idle flow, and at an idle queue      ``r + 3``  ``3r + 6``
4    a part naming a flow, or a queue, of ``N`` or above  ``r + 5``  ``5r + 2``
==== ==================================================== ========== ==========

Each round reads the map and must find exactly the tiles above.

* Every tile bit is read set in one to three rounds and clear in the others.
* The credit overflow comes from a crossbar port of another tile in six
  rounds, as in the specification's example, and of the same tile in rounds
  0 and 4.
* The two tiles of kind 3, and those of kind 4, are a new pair in every round,
  and kind 4's are mirrored (``t`` and ``7 - t``) in two rounds only, so that a
  bit wired to the wrong tile shows.
* Round ``r`` clears every kind but kind ``r`` (rounds 0 to 4), and the next
  round must read the old tile bit of that kind beside the new one. A clear
  that misses a tile shows in the next round.
* Round 1 writes ones to both tile registers before its read, which must
  change nothing. Round 3 reads through addresses with bits 1:0 set.

After the rounds, tile 2 raises kinds 3 and 4 once, and tile 6 raises both in
every cycle from 16 cycles before a clear of the two kinds until 8 cycles after
its response. The read after must show tile 6 alone.

The other runs check the rest of the revision:

* axi: REVISION reads 1, and SLVERR starts at 0x41C.
* reset_core: errors from two tiles are read before the shortest core reset,
  input 3 raises errors until the reset comes, and the map reads 0 after it.
  Two more tiles raise errors before the long core reset, and the map reads 0
  during and after it.
* reset_axi: errors from two tiles, raised before the shortest AXI reset, are
  read unchanged after it.

Tile bits at every port
~~~~~~~~~~~~~~~~~~~~~~~

The bench's own run ``error_tiles`` (``+test=error_tiles``, in
``BENCH_OWN_TESTS``) takes the same checks further, outside the sign-off's
runs:

* 32 rounds raise every kind at every port that can raise it, alone in its
  kind, kinds 3 and 4 first at every input and then at every output, and
  credit over 8 at every input through a crossbar port of another tile and of
  the same tile.
* Clears met by errors. One tile of each kind raises it once, another raises
  it in every cycle, and the stream stops from 8 cycles before the clear's
  write to 24 cycles after its start, one cycle a trial. Every trial must clear
  the single errors and keep ERRORS equal to its tile bits, and each streaming
  bit must go from cleared to kept exactly once. Kinds 0 and 4 stream from a
  traffic manager (arrivals at a flow held at 15 without credit, answers
  naming flow 63), kinds 1 and 3 from a crossbar port (arrivals at a queue held
  at eight behind a low dequeue ready, answers at an idle queue), and credit
  over 8 comes from eight dequeues released just before the stop.

A held output's scheduler goes on picking until its dequeue buffer is full,
and the bench cannot count those picks, so the crossbar model takes any number
of extra packets that were never sent at the two held outputs of this run.

On the revision-1 RTL the first stop that keeps a
bit is 3 cycles after the write's start for kinds 0, 1, 3 and 4, and 7 for kind
2, in both simulators and at both class counts. The run takes 5,273 cycles in
Verilator (5,488 in the four-state simulator) and about 2 s.

Results
~~~~~~~

All eleven runs, the error sweep and ``error_tiles`` pass on the revision-1
RTL in Verilator with the clock-gate probes (1,262 and 1,838 gates, no idle
edge), and in the four-state simulator at both class counts, as do the
random-start resets. The released RTL fails axi, reset_core, reset_axi,
errors and ``error_tiles``: CONFIG reads REVISION 0, and the tile registers
answer SLVERR with data 0, so every ERRORS bit that is set disagrees with its
tile bits.

Scratch copies of the revision-1 RTL, each with one fault and without the
RTL's own assertion on the invariant, gave in the four-state simulator at two
classes:

================================================= ===================================
fault                                             runs that fail
================================================= ===================================
tile bit (2, 5) stuck at 0                        errors (round 4), ``error_tiles``
clear of kind 3 misses tile 4                     errors (round 3), ``error_tiles``
a clear of kind ``k`` also clears kind ``k + 1``  errors (round 2)
tile bits without the core reset                  reset_core, reset_axi, errors,
                                                  ``error_tiles``
tile pulse register without the core reset        as above (unknown reads), and in
                                                  Verilator reset_core only
ERROR_TILES_HI reads the bits of kind 0           reset_core, reset_axi, errors,
                                                  ``error_tiles``
REVISION 0                                        axi, reset_core, reset_axi
0x41C inside the register range                   axi
a write to ERROR_TILES acts as one to ERRORS      errors (round 1)
a clear waits for a cycle without an error of its errors (clear met by an error),
kind                                              ``error_tiles``
a tile bit loses an error that meets its clear,   ``error_tiles`` only
while ERRORS keeps it
================================================= ===================================

In Verilator, whose registers start at 0, the tile bits without the core reset
fail reset_core after and during the reset. The pulse register without it
passed the bench until reset_core streamed errors into the shortest reset.
With no fault every run passes.

The new checks add about 600 simulated cycles, nearly all in the errors run.
Sign-off build, Verilator, seed 1, before (the bench and RTL of release 1.1)
and after (this bench on the revision-1 RTL), processor seconds the mean of
two interleaved rounds on one core at a load of 9 to 13:

============== ======== ======== ======= ======= ======== ======== ======= =======
run            two      two      two     two     three    three    three   three
               cycles   cycles   s       s       cycles   cycles   s       s
               before   after    before  after   before   after    before  after
============== ======== ======== ======= ======= ======== ======== ======= =======
axi            9,684    9,684    3.21    3.24    9,828    9,828    4.56    4.65
reset_core     2,144    2,175    0.77    0.79    2,522    2,569    1.27    1.30
reset_axi      2,622    2,620    0.87    0.90    2,854    2,864    1.42    1.44
errors         4,978    5,536    1.79    2.03    6,782    7,368    3.47    3.70
other seven    38,943   38,943   14.02   14.00   50,599   50,599   24.66   24.96
total          58,371   58,958   20.65   20.95   72,585   73,228   35.36   36.04
============== ======== ======== ======= ======= ======== ======== ======= =======

The seven runs that did not change moved by up to 0.3 s in all between the two
builds, which is the noise of the machine. The old bench on the revision-1 RTL
took 20.89 s and 35.73 s in the same rounds. The bench's own cost is the errors
run's 0.24 s at two and three classes, and the sign-off's 40 s are still met at
three classes, with about 10% to spare at this load.

Run time
--------

The sign-off allows the bench's runs 40 s together, and gate simulation and
mutants repeat them. The design takes about 85% of each simulated cycle, even
in the runs whose links are mostly quiet, and a cycle costs about 1.5 times as
much at three classes as at two. The partner models and the reference model
take most of the rest. Both partner models now stop their idle test at the
first flow or queue with work left, so under traffic they no longer scan all
768 flows and queues every cycle.

We cut cycles where a run waited with nothing to check, and kept every check,
window and figure:

* Checks that need no weights run while AXI work leaves the core idle: the
  backlog of 24, the occupancy sweeps and the answers with nothing unanswered
  (one input at a time) during the AXI run's table writes and read-back, and
  the late answers during the AXI reset run's per-cycle resets. Each AXI access
  takes a ticket for its channel, and a series of table writes waits while a
  read is under way, because the slave serves a waiting write first.
* At three classes the adjacent pairs from class 2 run in the permutation run,
  whose traffic covers the writes of their table.
* Traffic managers keep four packets a backlogged flow rather than 15 where no
  check counts on the depth (the throughput window, the last half of the weight
  rounds, and the background traffic of the AXI, error, reset and backpressure
  runs), so that the drains are shorter.
* A drain ends after 8 idle cycles rather than 20. The virus run keeps 20,
  because the released power and IR figures rest on it as it is.
* A credit audit ends 24 cycles after every flow has taken its eight grants,
  rather than after a fixed 504 cycles (384 at two classes). A flow with a
  credit too many takes its ninth grant as soon as the others have none.
* sustained: the weight rounds use packets of 36 units, so each quantum takes
  the fewest grants, and they still end on the same boundaries
* fairness: the drain of the 16:1 rounds runs beside the writes of the next
  table. Their packets stay at four units. Packets of 16 units would take a
  quarter of the grants, but they moved the measured ratios by 4% at two
  classes, and the sign-off record holds the released figures to 2%.
* backpressure: random and stretched ready for 400 and 700 cycles, and the
  one-sided stretches for 300 each
* axi: 200 and 150 cycles of traffic between the commits under traffic
* latency: each request waits until the traffic has settled rather than a
  fixed 30 cycles
* errors: the deficit range starts its refunds after the first boundary under
  weight 15 instead of after a core reset, and weight 15 is written during the
  traffic after the link errors
* reset_both: after a core reset in an access, only a write's word and a
  commit's count are read back, and the per-cycle core resets end in the cycle
  in which the response is taken. The measured length counts one AXI cycle past
  the response, so the resets run from 0 to ``2 * length - 2`` core cycles
  after the access starts.

The virus run is unchanged cycle for cycle. We checked this with a dump of
every top-level port of the DUT at each falling clock edge, from a build with
a monitor bound into ``fsched`` that only that comparison uses, before and
after the change at both class counts (run record ``bench_c3_2``).

Simulated cycles (the sign-off build, ``1365ec3`` before and ``e512942``
after):

============== ======== ======== ======== ========
run            two      two      three    three
               before   after    before   after
============== ======== ======== ======== ========
sustained      12,713   12,665   19,139   19,103
virus          5,047    5,047    6,012    6,012
latency        1,526    1,152    1,526    1,152
permutation    1,511    1,499    3,799    3,799
fairness       5,853    5,829    7,033    7,009
backpressure   3,993    3,881    4,400    4,288
axi            9,248    9,684    9,372    9,828
reset_core     2,256    2,144    2,634    2,522
reset_axi      2,634    2,622    2,866    2,854
reset_both     10,381   8,840    10,730   9,220
errors         5,854    4,978    7,660    6,782
total          61,016   58,341   75,171   72,569
============== ======== ======== ======== ========

The AXI run grows by 456 cycles, because the answers with nothing unanswered
share its AXI channels with the table read-back. Most of what is left is bound
by the design, not by waiting:

* A table write takes 7 AXI cycles (14 core cycles), so a full table takes
  2,686 core cycles at three classes and 1,792 at two. The sustained run's first
  table, its two pair-sweep tables and the permutation run's table of the
  adjacent pairs from class 2 are written while the core has less to do than
  the writes take, which leaves about 5,600 cycles at three classes bound by
  the writes.
* Each per-cycle core reset of the both-resets run waits for the table's clear
  of 128 cycles before the next access, about 175 cycles an iteration and 43
  iterations at three classes.
* The weight rounds of the sustained run need whole rounds at every scheduler
  under each table, and the output halves drain full crosspoint queues.

The seconds are in the run record ``bench_c3_2``.

Power virus
-----------

The virus run (``+test=virus``) is the IR load, so it must draw the most
power wherever an IR figure is taken: in each half of every tile, in each
region of the top and in each level's total. A bank's gate opens for every
flow or queue that could be picked, so the run keeps the flows backlogged
with credit left and the crosspoint queues occupied, and it fills every link
field that no valid covers with a new value in every cycle:

================================ ==============================================
setting                          value
================================ ==============================================
backlog                          every flow of every input, in every class
packet lengths                   alternating 1 and 36 units
crossbar transit                 1 cycle from the grant to the status link
crossbar dequeue ready           high while the output holds more than three
                                 packets a queue
flows at the credit limit        the last class to the last output, at every
                                 input (one flow in 32 at two classes)
idle link fields                 every bit flips in every cycle
arrival parts                    a flow is announced once its backlog is down
                                 to three, the crossbar's in pairs
answers                          1 to 40 cycles after a grant and 24 to 56
                                 after a dequeue, the due one that differs
                                 most from the last answer
commits                          10, each giving weights 1 to 15 to both output
                                 schedulers of another tile; inputs and the
                                 sign-off tile keep weight 0
AXI between commits              writes of the unused table words with every
                                 bit flipping, each read back
================================ ==============================================

A flow at the credit limit waits at zero credit with its bank's gate shut
until its credit returns, so the share of such flows is what the run gives
up for the eligibility toggles that the specification asks of a virus. The
limited flows sit at zero credit in 62% of their cycles and change
eligibility 0.052 times a cycle, and the input flows change eligibility 15.8
times a cycle in all (``runs/power_virus_4.rst``). The weights of 0 on the
inputs make round boundaries frequent. The sign-off tile (``g_tile[0]``,
named in the tile's design description) announces every packet as it comes,
which draws more in that tile than free arrival fields would.

The fill rule never lets an output's last packets go, so the run switches the
crossbar back to taking every dequeue before it drains. The reference model
predicts every input grant of the run. It does not follow the outputs,
whose weights change at commits while their queues are ready.

Power of every bench run
------------------------

``make check-power-runs`` tests the virus's claim on the final layouts. Every
run named in the design description or in the bench's case list runs on the
final tile and top netlists at zero delay, and its activity (SAIF) covers the
whole run from the release of the first reset at 25.625 ns, as sign-off does
for the virus. A module bound into the bench, ``tb/fsched_power_window.sv``,
prints both ends of that window, and the check compares them with the
activity. The router then reads the activity on each final layout at SS, with
the sign-off parasitics and the resolved func constraints of the hand-off. It
judges, against the virus and with no tolerance, 31 regions:

* each half (west and east, in the tile's own coordinates) of each of the
  eight tile instances, and each instance's total
* the hottest tile
* the top's own cells in its west, east and south strips and its channels,
  their sum, and the top's total of its own cells, the SRAM at its Liberty
  power plus the specification's 4 mW, and the eight tiles

It also fails unless the virus loads the tile instance that the tile's design
description names for sign-off power at least as hard as any other tile, and
then names the hottest. It fails when a run or report is missing, a simulation
fails, the activity misses part of the run or holds unknown values, or a
report cannot be read or leaves a pin without activity. We saw it fail on a
window that started at 26 ns, a tile report cut short, a missing activity
file, a run that the bench does not know, a design description with no
instance or with ``g_tile[9]``, and on the release-1.0 virus, in 13 regions
and at the sign-off instance (``runs/power_regions_1.txt``).

On the release-1.0 layouts and parasitics the virus of ``power_virus_4`` passed in every
region (``runs/power_regions_2.txt``, figures in mW):

==================== =============== =============== ================= =======
region               release-1.0     that virus      highest other     margin
                     virus                           run
==================== =============== =============== ================= =======
g_tile[4] west half  2.920           3.040           3.007 reset_axi   +1.1%
g_tile[7] west half  2.851           3.044           3.010 reset_axi   +1.1%
g_tile[7] east half  2.375           2.295           2.048 reset_axi   +12.0%
hottest tile         5.308           5.636           5.058 reset_axi   +11.4%
                     (``g_tile[3]``) (``g_tile[0]``)
top west strip       3.010           5.382           4.441 latency     +21.2%
top channels         3.351           8.045           5.412 axi         +48.7%
top own cells        10.273          20.125          15.603 latency    +29.0%
top total            58.641          70.847          58.363 reset_axi  +21.4%
==================== =============== =============== ================= =======

The other ten runs give the same figures as before. The check takes about 14
minutes on four cores.

At three classes the same virus failed in the south strip, where the latency
run drew 2.4% more. The repeaters of the crossbar links' answer fields run
through that strip, and the virus's answers carried no fix, because the
crossbar answered before the queue was dequeued again, while the latency
run's idle links carried noise. The crossbar now answers a dequeue 24 to 56
cycles late, so that answers often correct the longest length
(``runs/power_virus_5.rst``). The bench was also shortened meanwhile
(Run time), which changed every other run. With both, the check passes at
both class counts:

=================== ======================== ========================
figure              two classes              three classes
=================== ======================== ========================
smallest lead       +13.5%, east strip       +9.5%, south strip
                    over ``latency``         over ``latency``
tile west halves    +20.9% over reset_core   +20.4% over reset_core
hottest tile        5.680 (``g_tile[0]``)    8.212 (``g_tile[0]``)
top total           71.002                   91.327
=================== ======================== ========================

The figures are in ``runs/power_regions_3.txt`` (release-1.0 layouts) and
``runs/power_regions_c3_2.txt`` (the derivative's layouts of
``c3_signoff_2``). The derivative's release run gave the same leads on its
final layouts (``runs/power_regions_c3_3.txt``, ``make_signoff_c3_3``), with
8.108 mW in the hottest tile and 91.06 mW at the top.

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
* The time figures come from a machine that other jobs were using, and a
  single run varied by up to 20% between rounds. At three classes the bench is
  still near the sign-off's 40 s. The sign-off counts the runs' processor
  time, which also grows with the machine's load. Run side by side at a load of
  about 8, the bench of ``1365ec3`` took 41.8 s and this one 39.0 s, and this
  one took 41.9 s in the mutant run at a load of about 13 (run record
  ``bench_c3_2``). In the clean-clone release runs it
  took 40.4 s in the tile's sign-off and 39.98 s in the top's
  (``make_signoff_c3_2``), then 36.4 s and 34.9 s (``make_signoff_c3_3``).
  The derivative's goal of 40 s is met in the release run, with about 10%
  to spare.
* The run-time cuts fall short of their aim of 64,000 cycles at three classes.
  What is left is bound by the table writes, the clear after each core reset
  and whole weight rounds (Run time), and shorter runs would need fewer checks
  or shorter windows.
* The credit-over and backlog-over flags are checked at each flow alone only by
  the error sweep, which runs in ``make bench`` and not in sign-off, since it
  would take about 19 s more than the sign-off's 40 s allow. The
  sign-off's mutant figure therefore still counts mutants 22 and 25 of the
  derivative tile's draw as survivors. It now takes 44,045 cycles at three
  classes. The occupancy-over flag is still checked
  at every queue at once only. Each queue alone would take a window of about 25
  cycles more, about 19,000 cycles at three classes.
* No sign-off run shows a tile bit that loses an error meeting its clear while
  ERRORS keeps it, because the stream around the clear sets the bit again in
  the next cycle. Only the clears met by errors in ``error_tiles`` show it,
  and the sign-off's mutant figure does not count that run. A design that
  loses such an error in ERRORS and in its tile bit alike looks at the ports
  like one whose path to the registers is a cycle longer, which the
  specification allows, so no run can tell it.
* The reads of ERRORS and the tile registers wait 8 cycles after the last
  transfer that raises an error. The specification gives no such time, so a
  design with a slower path could fail the rounds without a fault.
* ERRORS is held to the OR of its tile bits only in the reads. In every cycle
  it is an assertion in the RTL, which the netlist runs do not have.
* The error sweep reads ERRORS 2 cycles after a window's last transfer, which
  suits the RTL's 5-cycle path to the register and the read's own latency. The
  specification gives no such time, so a design with a slower path could fail
  the sweep without a fault.
* Elsewhere in the bench, a wait or check may still read at a rising edge
  what a monitor records at that edge. Only the error sweep was found to
  depend on it, and the eleven sign-off runs pass in both simulators and on
  the netlists, but their cycle counts are not compared between simulators.
  The models of the traffic managers and the crossbar take their commands
  from the run at a rising edge, which the two simulators order differently,
  so an injection can start one cycle apart between them.
* The AXI master assumes that the slave's readies and valids come from flops,
  which they do. A ready that followed its valid through logic would be read
  before it settles.
* The AXI reset cuts run covers the idle slave with no stall on the response
  readies, one reset phase in each AXI cycle and no traffic. Its checks of
  READY pairs, of the commit count after a cut commit and of the two reads of a
  cut word were not seen to fail on any input.
* The throughput window starts from the state after reset. When the backlog of
  24 ran before it, the same window gave 15.956 dequeues a cycle at two classes,
  and after the credit sweep and the backlog sweep of 15 it gave 15.779 at two
  classes and 15.808 at three, with the reference model in agreement each time,
  so the figure depends on the state that the window starts from.
* The virus leads every region by 9.5% at least, in zero-delay activity, and
  its smallest leads are in the top's strips over the latency run, whose idle
  links carry noise. One flow in 32 runs at its credit limit, not every flow,
  because a flow at zero credit shuts its bank's gate and the west halves
  then fell below ``reset_axi`` (by up to 8.1% with about a tenth of the
  flows there).
* The virus reaches its full load only after the queues fill. A longer run
  would draw more on average, and a shorter one less.
* Each cut of the shortened runs removes idle cycles, so it raises a run's
  mean power a little. The power check ran on them at both class counts.
* The power check keeps each run's activity until the netlists or the bench
  change. A changed reset time is caught by the window check, not rerun.
