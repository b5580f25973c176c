Interface specification
=======================

``fsched`` is the weighted-fair scheduler of one fabric plane of a 16-port
buffered-crossbar switch. Every 1.25 ns cycle each of its 16 input schedulers
grants one flow of its ingress traffic manager, and each of its 16 output
schedulers dequeues one crosspoint queue of the data crossbar. This document
gives what is seen at the ports and at the AXI registers, fully enough to verify
the block from. The structure, floorplan and budgets are in the implementation
plan.

Sizes used below: 16 ports and ``NUM_CLASSES`` = 2 fabric classes (class 0
carries network control and low-latency traffic, class 1 best effort), so
``N = 16 * NUM_CLASSES`` = 32 flows per input scheduler and 32 queues per
output scheduler. The class count was set from the first synthesis (see the
implementation plan). Every rule below holds for 2 to 4 classes.

Conventions
-----------

* Every link is valid/ready. A transfer takes place on a rising ``clk`` edge
  at which both valid and ready are high. A sender that raises valid keeps it
  and its payload unchanged until the transfer.
* Port ``p`` of a link bus occupies bits ``[p*W +: W]``, where ``W`` is the
  field's width in the port tables.
* A cycle is one period of ``clk``. Cycle ``n`` ends with rising edge ``n+1``.
  Latencies below count the cycles from the cycle of a transfer at one port to
  the first cycle in which the answer is visible at another.
* The payload of a link is undefined while its valid is low.
* Lengths are in units of 256 bytes. A packet is 1 to 36 units long (64 B to
  9,216 B rounded up).

Scheduling
----------

Flows and queues
~~~~~~~~~~~~~~~~

Input scheduler ``p`` serves the ``N`` flows of ingress port ``p``, flow
``f = output * NUM_CLASSES + class``. Output scheduler ``o`` serves the ``N``
crosspoint queues that feed egress port ``o``, queue
``q = input * NUM_CLASSES + class``. The crosspoint queue of input ``i``,
output ``o`` and class ``c`` is flow ``o*NUM_CLASSES + c`` of input ``i`` and
queue ``i*NUM_CLASSES + c`` of output ``o``. It holds eight packets.

Each flow holds:

========== ======== ===== ====================================================
state      range    reset meaning
========== ======== ===== ====================================================
deficit    signed   0     units that the flow may still be granted this round
weight     0 to 15  0     in force; quantum ``Q = (weight + 1) * 64`` units
shadow     0 to 15  0     weight loaded by a commit, not yet in force
head       0 to 36  0     head-packet length as last reported by the partner
backlog    0 to 15  0     packets announced and not yet granted
credit     0 to 8   8     free slots in the flow's crosspoint queue
unanswered 0 to 15  0     grants not yet answered by the partner
========== ======== ===== ====================================================

A queue holds the same state with occupancy (0 to 8, reset 0, packets
announced by the crossbar and not yet dequeued) in place of backlog and credit.

The deficit is held in 12 bits. It stays within -35 and 1,304 (see Bounds
below), so it never wraps.

Eligibility and the pick
~~~~~~~~~~~~~~~~~~~~~~~~

A flow is *ready* when its backlog and its credit are both above zero, and a queue
is ready when its occupancy is above zero. A ready flow is *eligible* when its
deficit is above zero, and *preferred* when its deficit is above 64.

In every cycle in which the scheduler is not held (see Traffic-manager grant),
it does
the following, reading the state as it stood at the start of the cycle:

1. If no flow is eligible and at least one flow is ready, a *round boundary*
   forms. Every flow's deficit becomes ``min(deficit + Q, Q)``, and the
   eligible and preferred sets are taken again from the new deficits.
2. If any flow is eligible, one is granted. If any eligible flow is preferred,
   the grant goes to a preferred flow. The flow granted is the first in the
   chosen set in the order ``last + 1, last + 2, ...`` modulo ``N``, where
   ``last`` is the flow granted most recently (``N - 1`` after reset).
3. The grant charges the flow ``L`` units: its head length when it has no
   unanswered grant and its head length lies in 1 to 36, else 36. The grant
   takes ``L`` from the deficit, one credit and one packet of backlog, adds one
   unanswered grant, and carries ``L`` to the partner.

A round boundary forms whether or not a grant follows, and a held scheduler
forms no round boundary. The same flow can be granted in consecutive cycles.
Because a flow is charged the longest length whenever its head is not known,
the partner's corrections only refund, and every ready flow is eligible after
one boundary. A round boundary therefore costs no cycle: a scheduler that has a
ready flow grants in that cycle.

The preference spends the larger quanta first, while light flows fill the
cycles in which heavy flows wait for credit. Without it, a weight-15 flow among
31 weight-0 flows is served one grant in 32 until the light flows are spent,
and can then use only the eight credits of one round trip before the next
boundary caps it. With it, the long-run shares follow the quanta.

Corrections
~~~~~~~~~~~

The partner answers every grant of a flow in order, with ``fix`` = (length of
the packet that it sent) - ``L``, and with the flow's head length after that
packet (0 when the flow is then empty at the partner). An answer subtracts
``fix`` from the deficit, sets the head length, and takes one unanswered grant.
Once every grant of a flow is answered, every packet it sent has been charged
exactly its length.

Updates in one cycle
~~~~~~~~~~~~~~~~~~~~

All that reaches a flow in one cycle is applied together at the end of that
cycle: an arrival, an answer, a credit return, the flow's own grant and a round
boundary. With ``D`` the deficit after a boundary, if one forms (else the
deficit), the new state is:

* deficit = ``D - L`` (if granted) ``- fix`` (if answered);
* backlog = backlog + count (if an arrival) - 1 (if granted), held at 15;
* credit = credit - 1 (if granted) + 1 (if a credit returns), held at 8;
* unanswered = unanswered + 1 (if granted) - 1 (if answered), held within 0 to
  15;
* head = the answer's length if answered, else the arrival's length if an
  arrival came (also one whose count overflows the backlog), else unchanged.
  The head register keeps any value 0 to 63 that a partner sends, and a head
  outside 1 to 36 is charged 36.

A grant always reads the state from the start of the cycle, so an arrival in
the cycle of a grant does not change the grant's ``L``. An answer that arrives
for a flow with no unanswered grant is dropped whole (its fix and length are
not applied). An arrival that would take the backlog over 15, a credit return
that would take the credit over 8 (both counted after the cycle's own grant), and such an answer each set a sticky bit in
the ``ERRORS`` register. A part that names a flow or queue of ``N`` or above is
dropped and sets a sticky bit too. A credit lane whose class is
``NUM_CLASSES`` or above is dropped without one. An answer that finds no
unanswered grant at the start of the cycle is dropped even if the flow is
granted in that cycle, and the unanswered count holds at 15 without an error
bit. A deficit that would leave the 12-bit range
(-2,048 to 2,047), which only a partner that breaks the link rules can cause,
is held at the end of the range. Every held value is then still within its
range, and the scheduler goes on.

Bounds
~~~~~~

A grant needs a deficit of at least 1 and charges at most 36, so a deficit
never falls below -35 after a grant, and corrections only raise it. A boundary
raises a ready flow to at least ``-35 + 64 = 29``. The cap of a boundary
touches only flows that are not ready. A boundary leaves at most ``Q``, and
the refunds of the at most eight grants still unanswered add at most
``8 * 35``, so the deficit stays below ``1024 + 280 = 1304``.

Commit of weights
~~~~~~~~~~~~~~~~~

The weight table (AXI 0x000 to 0x3FF) holds every scheduler's weights.
A commit copies the table into the shadow weights of all 32 schedulers, and
then moves every shadow weight to weight at one ``clk`` edge (the swap, see
Commit). A scheduler reads its weights only when a round boundary forms, so
the new set takes effect at each scheduler's next boundary and never mixes
with the old one. A boundary formed in the cycle that ends with the swap uses
the old set, and a boundary in any later cycle uses the new set.

Output schedulers
~~~~~~~~~~~~~~~~~

An output scheduler applies the same rules to its queues, with occupancy in
place of both backlog and credit. A dequeue takes one packet of occupancy and
carries ``L``. Occupancy is held at 8, counted after the cycle's own dequeue,
and an arrival that would take it over 8 sets ``ERRORS`` bit 1. The crossbar
answers every dequeue in order as the traffic manager answers grants.

Every dequeue that the crossbar accepts at port ``o`` returns one credit to
flow ``o*NUM_CLASSES + c`` of input ``i``, where the queue was
``i*NUM_CLASSES + c``.

Ports
-----

Traffic-manager request (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== =====================================================
port                  dir width meaning
===================== === ===== =====================================================
``tm_req_valid``      in  1     a request transfer is offered
``tm_req_ready``      out 1     high whenever the core domain is out of reset
``tm_req_arr``        in  1     the arrival part is valid
``tm_req_arr_flow``   in  6     flow of the arrival part
``tm_req_arr_count``  in  4     packets that joined the flow since its last arrival part
``tm_req_arr_len``    in  6     head length of the flow after the arrival
``tm_req_ans``        in  1     the answer part is valid
``tm_req_ans_flow``   in  6     flow of the answer part
``tm_req_ans_fix``    in  7     signed correction of the oldest unanswered grant
``tm_req_ans_len``    in  6     head length of the flow after the answered packet
===================== === ===== =====================================================

A transfer with neither part valid has no effect. The two parts of a transfer
may name the same flow, and both are then applied as above. ``tm_req_ready``
never falls outside a core reset, so the traffic manager can offer a request
in every cycle.

Traffic-manager grant (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===== ===========================================
port                dir width meaning
=================== === ===== ===========================================
``tm_gnt_valid``    out 1     a grant is offered
``tm_gnt_ready``    in  1     the traffic manager takes the grant
``tm_gnt_flow``     out 6     flow granted
``tm_gnt_len``      out 6     ``L``, the length that the grant charged
=================== === ===== ===========================================

Grants of a port leave in the order in which they were picked. When
``tm_gnt_ready`` falls, grants already picked wait in the block, and the port's
scheduler stops picking while they fill its buffer, so none is lost. A scheduler
that has stopped forms no round boundary.

Crossbar status (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``xb_st_valid``, ``xb_st_ready``, ``xb_st_arr``, ``xb_st_arr_queue`` (6),
``xb_st_arr_count`` (4), ``xb_st_arr_len`` (6), ``xb_st_ans``,
``xb_st_ans_queue`` (6), ``xb_st_ans_fix`` (7, signed) and ``xb_st_ans_len``
(6) follow the traffic-manager request exactly, with queues in place of flows
and the crossbar's occupancy in place of backlog.

Crossbar dequeue (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``xb_deq_valid`` (out), ``xb_deq_ready`` (in), ``xb_deq_queue`` (out, 6) and
``xb_deq_len`` (out, 6) follow the traffic-manager grant exactly. The credit of
a dequeue returns when the dequeue is accepted at the port, not when it is
picked.

Link rules for the partners
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The traffic manager announces a packet once, in an arrival part, and never
  lets a flow's backlog (announced and not yet granted) pass 15. The crossbar
  never lets a queue's occupancy pass 8, which the credits ensure by keeping every
  crosspoint queue within eight packets.
* A partner answers every grant (or dequeue) of a flow (or queue), in the order
  of the grants, and sends the packet that it names. It answers a grant at the
  earliest in the cycle after the transfer of the grant.
* A partner reports 1 to 36 as the head length of a non-empty flow.
* A partner keeps at most eight grants of a flow (or dequeues of a queue)
  unanswered. The traffic manager meets this by answering a grant no later
  than it sends the packet, because a ninth grant needs a credit that only
  the dequeue of that packet returns.
* Both partners reset their link state with ``rst_n`` (see Resets).

A partner that breaks these rules gets the outcome given under Updates in one
cycle. The block never hangs and no held value leaves its range.

AXI4-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~~

``axi_awvalid``, ``axi_awready``, ``axi_awaddr`` (12), ``axi_wvalid``,
``axi_wready``, ``axi_wdata`` (32), ``axi_wstrb`` (4), ``axi_bvalid``,
``axi_bready``, ``axi_bresp`` (2), ``axi_arvalid``, ``axi_arready``,
``axi_araddr`` (12), ``axi_rvalid``, ``axi_rready``, ``axi_rdata`` (32) and
``axi_rresp`` (2), all on ``clk_axi``. There is no ``prot`` signal.

* The slave takes the write address and the write data together and answers
  with one B response. It takes a read address and answers with one R
  response. It serves one access at a time and is free from the cycle after
  the transfer of the last response.
* A write is waiting once both ``axi_awvalid`` and ``axi_wvalid`` are high,
  and a read once ``axi_arvalid`` is high. In the cycle after the first cycle
  in which the slave is free and an access is waiting, the slave raises
  ``axi_awready`` and ``axi_wready``, or ``axi_arready``, for one cycle. With
  the valids already high, the readies therefore rise in the second
  ``clk_axi`` cycle after the transfer of the last response. When a write and
  a read are both waiting, the write goes first. A read whose ``axi_arvalid``
  is high goes ahead of a write that has only one of its valids high. After
  an AXI reset the slave is not free until the core domain has finished the
  accesses that the reset cut (see AXI reset).
* The response's valid rises 2 ``clk_axi`` cycles after the access's
  transfer. A commit or an ERRORS write takes 4 cycles and a table access 5,
  or fewer when the core domain is in reset, and a table access can also wait
  in the core for a table clear and for copies (see Commit). A register read
  returns the register's value in the last ``clk`` cycle before
  ``axi_rvalid`` rises.
* Addresses are byte addresses, and bits 1 and 0 are ignored.
* A response is OKAY (0) or SLVERR (2). SLVERR answers an address above the
  last register, and a table access or a commit while the core domain is in
  reset. A read that gets SLVERR returns 0, and a write that gets it changes
  nothing.

Clocks, test and reset ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== ==========================================================
port            dir width meaning
=============== === ===== ==========================================================
``clk``         in  1     core clock, 800 MHz
``clk_axi``     in  1     AXI clock, ``clk`` divided by 2 outside the block
``scan_clk``    in  1     scan shift clock, 100 MHz, used when ``test_mode`` is high
``rst_n``       in  1     core reset, active low, asynchronous at the pin
``rst_axi_n``   in  1     AXI reset, active low, asynchronous at the pin
``test_mode``   in  1     selects ``scan_clk`` at both clock roots
``scan_en``     in  1     shift enable of every chain
``scan_in``     in  N     one bit for each scan chain
``scan_out``    out N     one bit for each scan chain
=============== === ===== ==========================================================

``clk_axi`` rises at every other rising edge of ``clk``. Its rising edge must
arrive at the pin within 30 ps of the coincident ``clk`` edge, early or late.
The constraints add this window to the uncertainty of the paths between the
two clocks, and chip integration must hold it. In functional mode
``test_mode`` and ``scan_en`` are low. The chain count ``N`` and the chain
lengths are given in the implementation plan. In the RTL ``scan_out`` is low.

Weight table and registers
--------------------------

Table
~~~~~

The table has 128 words of 64 bits, each with 16 four-bit weights, and weight ``k``
of a word is bits ``[4k +: 4]``. The weight of flow ``f`` of input scheduler
``p`` is weight ``f mod 16`` of word ``NUM_CLASSES*p + f/16``. The weight of
queue ``q`` of output scheduler ``o`` is weight ``q mod 16`` of word
``16*NUM_CLASSES + NUM_CLASSES*o + q/16``. At two classes words 0 to 63 are
used. The others read and write as memory and are never copied.

AXI sees word ``w`` at byte address ``8w`` (bits 31:0) and ``8w + 4``
(bits 63:32). A table write changes only the bytes that ``axi_wstrb`` selects.

Registers
~~~~~~~~~

============== ============== ====== ============================================================
address        name           access fields
============== ============== ====== ============================================================
0x400          CTRL           W      bit 0 COMMIT: writing 1 requests a commit. Reads 0.
0x404          STATUS         R      bit 0 BUSY, bit 1 CLEARING, bit 2 CORE_RESET
0x408          ERRORS         R/W1C  sticky bits: 0 backlog over 15, 1 occupancy over 8, 2 credit
                                     over 8, 3 answer with no grant unanswered, 4 flow or queue
                                     out of range; writing 1 clears a bit
0x40C          CONFIG         R      bits 3:0 NUM_CLASSES, bits 12:8 number of ports (16), bits
                                     23:16 REVISION
0x410          COMMITS        R      bits 15:0 commits completed since the core reset, wrapping
0x414          ERROR_TILES    R      revision 1: bit ``8k + t`` set while kind ``k`` (0 to 3) of
                                     ERRORS has been raised by tile ``t`` since it was last
                                     cleared
0x418          ERROR_TILES_HI R      revision 1: bits 7:0 the same for kind 4, bits 31:8 read 0
============== ============== ====== ============================================================

Bits that the table does not name read 0, and writes to them are ignored. A
register write changes only the bytes that ``axi_wstrb`` selects, so a CTRL
write with ``axi_wstrb[0]`` low requests no commit. Writes to read-only
registers are ignored and answered OKAY. Addresses from 0x41C up are answered
SLVERR (from 0x414 up in revision 0). A link error sets its ERRORS bit 5
cycles after the transfer that causes it, which for a credit over 8 is the
dequeue transfer that returns the credit. When a link error and a write of 1
meet on one ERRORS bit in one cycle, the bit stays set. While the core domain
is in reset, STATUS reads CORE_RESET alone, ERRORS and COMMITS read 0 (and so
do the tile bits of revision 1), and an ERRORS write is answered OKAY.

Revisions
~~~~~~~~~

CONFIG's REVISION field tells the two register maps apart. Nothing else
differs between them.

======== ============== ===========================================================
revision releases       registers
======== ============== ===========================================================
0        1.0 to 1.1.2   CTRL to COMMITS; SLVERR from 0x414; REVISION reads 0
1        none yet       adds ERROR_TILES and ERROR_TILES_HI; SLVERR from 0x41C;
                        REVISION reads 1
======== ============== ===========================================================

Error sources
~~~~~~~~~~~~~

In revision 1, ERROR_TILES and ERROR_TILES_HI name the tiles that raised each
kind of ERRORS. Tile ``t`` (0 to 7) holds the schedulers of ports ``2t`` and
``2t + 1``. Tile bit ``(k, t)`` is bit ``8k + t`` of ERROR_TILES for kinds 0 to
3 and bit ``t`` of ERROR_TILES_HI for kind 4.

* A link error of kind ``k`` at a scheduler of tile ``t`` sets ERRORS bit ``k``
  and tile bit ``(k, t)`` in the same cycle.
* A write of 1 to ERRORS bit ``k`` clears that bit and the eight tile bits of
  kind ``k``. An error of kind ``k`` from tile ``t`` that reaches the registers
  in the cycle of the clear keeps ERRORS bit ``k`` and tile bit ``(k, t)``
  set, and the other tile bits of kind ``k`` are cleared. A tile bit cannot be
  cleared alone, since writes to ERROR_TILES and ERROR_TILES_HI are ignored.
* At every rising edge of ``clk_axi``, ERRORS bit ``k`` is set exactly when at
  least one tile bit of kind ``k`` is set. Each read is its own sample, so a
  read of ERROR_TILES that follows a read of ERRORS can show an error that
  came in between.
* The core reset clears the tile bits in the same cycle as ERRORS, and an AXI
  reset leaves them as they are.

The bits name a tile, not a port, a link or a flow, and the kind does not
always name the link at fault:

==== ============================== ====================== ==============================================
kind error                          raised by              a set bit of tile ``t`` points to
==== ============================== ====================== ==============================================
0    backlog over 15                input schedulers       the traffic manager of port ``2t`` or ``2t + 1``
1    occupancy over 8               output schedulers      the crossbar status link of port ``2t`` or
                                                           ``2t + 1``
2    credit over 8                  input schedulers       input port ``2t`` or ``2t + 1``, whose credit
                                                           overflowed; the fault can lie with its traffic
                                                           manager (a packet sent without a grant) or
                                                           with any crossbar port whose dequeues returned
                                                           the credit (a packet dequeued that was never
                                                           sent)
3    answer with no grant           input and output       either link of port ``2t`` or ``2t + 1``
     unanswered                     schedulers
4    flow or queue out of range     input and output       either link of port ``2t`` or ``2t + 1``
                                    schedulers
==== ============================== ====================== ==============================================

For example, at two classes a crossbar port 9 (tile 4) that announces a packet
in queue 0, which input 0 never sent, dequeues it, and its credit returns to
flow 18 of input 0. If that flow holds its eight credits, tile 0 raises kind 2
and tile 4 raises nothing.

Commit
~~~~~~

Let ``X`` be the ``clk`` edge at which a CTRL write that requests a commit is
transferred. BUSY is high from cycle ``X + 4``, 2 cycles before the B
response's valid rises, also when the table is still clearing (the copy then
runs after the clear). The copy reads the used words one a cycle and loads
the shadow weights. One cycle after the last word, COMMITS counts up and BUSY
falls, and 2 cycles later all 32 schedulers move shadow to weight at one
``clk`` edge (the swap). When no clear or copy delays the copy, BUSY is low
again from cycle ``X + 32 * NUM_CLASSES + 8`` (``X + 72`` at two classes), and
the swap is edge ``X + 32 * NUM_CLASSES + 10``.

A commit whose cycle ``X + 3`` finds BUSY high is held and runs after the copy
in progress, and any number of held commits make one. BUSY then stays high
from the first commit until the copy of the last commit held behind it ends,
and COMMITS counts up once for each copy. Table accesses wait while a copy
runs, and a copy waits for a table write in progress. Table accesses, register
accesses and commits are served in the order in which the slave takes them.

An access that finds the table clearing (below) waits until the clear ends.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` resets the core domain: every scheduler, link buffer, the credit bus
and the weight-table logic. It is a plane reset: the traffic managers and the
crossbar reset their link state with it, since backlog, credit and occupancy
cannot be rebuilt from one side.

* ``rst_n`` must stay low for at least 16 ``clk`` cycles with ``clk`` running.
  Let ``F`` and ``R`` be the first ``clk`` edges that sample ``rst_n`` low and
  high. The core domain is in reset from cycle ``F + 2`` to cycle ``R + 1``.
* In those cycles ``tm_req_ready``, ``xb_st_ready``, ``tm_gnt_valid`` and
  ``xb_deq_valid`` are low, and the readies are high again from cycle
  ``R + 2``. The tiles' state holds its reset values from cycle ``F + 4`` to
  cycle ``R + 3``.
* After the core reset, the table is cleared: every word is written with zero,
  one a cycle for 128 cycles, with CLEARING high from cycle ``R + 2`` to cycle
  ``R + 129``. Together with the reset values of the weights, every weight is
  then 0 wherever software reads it.
* The AXI domain keeps running and serves register accesses as usual. STATUS
  reads CORE_RESET from cycle ``F + 2`` to cycle ``R + 1``. A table access or
  a commit is answered SLVERR when CORE_RESET is 1 in the last ``clk`` cycle
  before its response's valid rises, whether it arrived during the reset or
  was waiting in the core when the reset came, even if the core domain had
  already carried it out, which the reset undoes by clearing the table and the
  weights. A held commit is dropped. COMMITS, ERRORS and the tile bits of revision 1 restart from 0.

AXI reset
~~~~~~~~~

``rst_axi_n`` resets the AXI slave.

* ``rst_axi_n`` must stay low for at least 8 ``clk_axi`` cycles with
  ``clk_axi`` running. The AXI domain is in reset from at most 3 ``clk_axi``
  cycles after it falls until at most 4 after it rises.
* While the AXI domain is in reset, every AXI ready and valid output is low.
* The core domain keeps scheduling. An access transferred before
  ``rst_axi_n`` falls is carried out whole in the core domain (a table write
  is written whole, a commit runs, an ERRORS write clears its bits), and no
  response is given for it unless the response was transferred before the
  reset. An access whose valid falls before its transfer, as a master's does
  when it enters reset, is not carried out. ERRORS, its tile bits, COMMITS,
  the table and the weights are core-domain state, and an AXI reset leaves
  them as they are.
* After the reset the slave raises no ready until the core domain has
  finished every access that the reset cut, so that each response answers its
  own access. A cut table access can wait for the rest of a table clear and
  for two copies (one running and one held), so the readies can stay low for
  up to 128 + 2 * (32 * ``NUM_CLASSES`` + 4) + 8 ``clk`` cycles after
  ``rst_axi_n`` rises (272 at two classes, 336 at three).

Accesses right after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request offered in the first cycle after either reset ends waits for the
ready of its link, which rises within the times above, and is then served as
usual. The first table access after a core reset waits for the clear.

Latency
-------

The pipeline below, with no contention and every ready high, gives the two
latency figures. Stage names are those of the implementation plan.

================================================ ======= ========================================
step                                             cycle   where
================================================ ======= ========================================
request transfer at the west port                0       west input register takes it
request in the tile                              1       tile input register
flow state updated                               2       backlog, head and deficit registers
pick                                             3       grant register
grant in the west strip                          4       west output register
``tm_gnt_valid`` high at the west port           5
================================================ ======= ========================================

``req_to_grant_cycles`` is 5, against a limit of 6. The bench measures it as
the cycle of the first ``tm_gnt_valid`` for a flow minus the cycle of the
request that made it ready, with the port idle before.

================================================ ======= ========================================
step                                             cycle   where
================================================ ======= ========================================
dequeue accepted at the east port                0       east credit register takes the credit
credit in the tile                               1       tile credit register
credit count updated                             2       flow credit register
credit usable by the pick                        3
================================================ ======= ========================================

``credit_return_cycles`` is 3, against a limit of 5. Since a pick reaches the
west port two cycles later, the bench measures it as the cycle of the first
``tm_gnt_valid`` for a flow that had no credit left, minus the cycle of the
dequeue transfer that returned its credit, minus 2.

A credit taken by a grant in cycle ``c`` is usable again at the earliest in
cycle ``c + 10 + d``: two cycles from the pick to the west port, three from the
crossbar's status transfer to the queue state, two from the dequeue pick to the
east port and three for the credit, where ``d`` (at least 1) is the partners'
time from the grant transfer to the status transfer. One flow alone is
therefore limited by its eight credits to ``8 / (10 + d)`` grants a cycle,
0.73 at ``d = 1``. A port reaches one grant a cycle when its traffic spreads
over two or more flows.

Figures printed by the bench
----------------------------

================================== ============== ============================================
line                               run            how
================================== ============== ============================================
``FIGURE grants_per_cycle``        sustained      grant transfers at all 16 west ports in the
                                                  measurement window, over its cycles
``FIGURE dequeues_per_cycle``      sustained      dequeue transfers at all 16 east ports, alike
``FIGURE req_to_grant_cycles``     latency        largest measured value, as above
``FIGURE credit_return_cycles``    latency        largest measured value, as above
================================== ============== ============================================

A scheduler picks in every cycle in which it is not held and has a ready flow
or queue, so 16 dequeues a cycle needs every output scheduler to keep a ready
queue through the window. The sustained run keeps every flow of every input
backlogged with packets of one unit, with random weights from 1 to 15 and
every ready high, and opens its 1,000-cycle window 300 cycles after the load
starts. It measures 16 dequeues a cycle in that window. Because the input
picks need not spread evenly over the outputs, the same load leaves an output
without a ready queue in some cycles of a longer window (15.9380 dequeues a
cycle over 3,000 cycles at seed 1), and also when the crosspoint queues start
empty.
