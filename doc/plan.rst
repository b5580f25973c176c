Implementation plan
===================

``fsched`` is built from eight copies of one hardened tile, ``fsched_tile``,
and a top level around them. Each tile holds the two input and two output
schedulers of ports ``2t`` and ``2t+1``. The top holds the traffic-manager
links in a strip along the west edge, the crossbar links in a strip along the
east edge, the credit bus and weight bus in the channel between the two rows of
tiles, and the SRAM, AXI slave, clock roots and reset synchronizers in a strip
along the south edge. The clock is 800 MHz in ASAP7. What is seen at the ports
and registers is given in the Interface specification, and what chip
integration must provide is in the Integration notes.

Figures below name the run that measured them (see ``runs/``). Figures that
are not measured are marked as estimates.

Scheduling arithmetic
---------------------

The rules are those of the Interface specification (Scheduling). In short:

* An input scheduler serves ``N = 16 * NUM_CLASSES`` flows and an output
  scheduler ``N`` crosspoint queues, 32 each at two classes. A flow is
  eligible when it has backlog, credit and a deficit above zero.
* Preferred flows (deficit above 64) are picked first. Within the chosen set
  the pick is one ``N``-way round robin from the flow after the last grant.
* A grant charges the head length when the flow has no unanswered grant, and
  36 units otherwise. The partner's corrections can then only refund, so a
  ready flow owes at most 35 units.
* When no flow is eligible and at least one is ready, a round boundary sets
  each deficit to ``min(deficit + Q, Q)`` with ``Q = (weight + 1) * 64``, and
  the pick uses the new deficits in the same cycle.
* Output schedulers use occupancy in place of backlog and credit.

The field widths follow from the ranges:

=================== ================ ========== ======================================
field               range            bits       set by
=================== ================ ========== ======================================
deficit             -35 to 1,304     12, signed Interface specification (Bounds)
quantum ``Q``       64 to 1,024      not stored weight 0 to 15
head length, ``L``  1 to 36 units    6          9,216 B in 256 B units
fix                 -35 to 35        7, signed  real length minus ``L``
backlog, count      0 to 15          4
credit, occupancy   0 to 8           4          eight-deep crosspoint queue
unanswered          0 to 15          4
=================== ================ ========== ======================================

Even with 15 unanswered grants each refunding 35 units, the deficit would stay
below ``1024 + 15 * 35 = 1549``, inside 12 bits.

Each flow computes its candidate deficits from its own flops and the tile input
register, in parallel with the pick. With ``d`` the deficit, ``b = min(d + Q,
Q)`` and ``fix`` zero when no answer is present, the candidates are ``d - fix``,
``d - fix - L``, ``b - fix`` and ``b - fix - L``. The flow also forms its
eligible and preferred bits for both ``d`` and ``b``. The grant and the round
boundary only select among these, so no adder follows the pick.

The critical loop of a scheduler runs from the flow flops through the
eligibility test, the ``N``-way ORs that decide the round boundary and the
preferred set, the select of one of four request vectors, the round-robin
priority and the grant's fan-out into the next-state muxes of ``N`` flows. The
round-boundary net drives the deficit bits of every flow and is duplicated for
each group of flows. In the routed tile the worst setup paths are still the
output schedulers' deficit updates, with +34 ps at SS
(``signoff_fsched_tile_1``).

Units
-----

We set ``NUM_CLASSES = 2`` from the first synthesis of the whole tile at two,
three and four classes (``synth_classes``). Two classes gave the tile nearest
the 26,000 cells that the specification estimates. Class 0 carries network
control and low-latency traffic, and class 1 best effort.

=========== ========= ========= ==================
classes     cells     registers cell area
=========== ========= ========= ==================
2           40,902    5,134     4,951.8 um²
3           69,596    7,502     8,310.5 um²
4           93,109    9,870     11,045.6 um²
=========== ========= ========= ==================

The tile is larger than the specification's estimate because each flow forms
four 13-bit candidate deficits ahead of the pick, and about 8,200 of its cells
are inverters that keep register polarity behind flops with only an inverted
output.

Synthesis flattens each level, so cells are measured per level only. Flops are
counted per unit from the synthesized register maps at two classes:

==================== ======================= ===== ============ =============================
unit                 module                  count flops each   cells
==================== ======================= ===== ============ =============================
input scheduler      ``fsched_in_sched``     16    1,247        in the tile's count
output scheduler     ``fsched_out_sched``    16    1,119        in the tile's count
tile boundary        request and status      8     254 + 148    in the tile's count
                     registers, tile ports
tile                 ``fsched_tile``         8     5,134        40,902 (``synth_classes``)
traffic-manager link ``fsched_tm_link``      16    92           in the top's count
crossbar link        ``fsched_xb_link``      16    92           in the top's count
credit bus           ``fsched_credit_bus``   1     112          in the top's count
weight table         ``fsched_weight_table`` 1     284          in the top's count
AXI slave            ``fsched_axi_slave``    1     91           in the top's count
reset registers      top level               1     13           in the top's count
top's own logic      ``fsched``              1     3,444        10,589 (``synth_classes``)
==================== ======================= ===== ============ =============================

* The tile boundary holds the request and status registers of both ports
  (148 flops) and 254 other port registers (credit, weight, grant, dequeue,
  hold, ``link_error``, ``tile_id`` and reset).
* The synthesis signed off in ``signoff_fsched_tile_1`` is a later one of the
  same design, with 40,725 cells and 4,938.5 um² (the same 5,134 flops). The
  routed tile has 45,281 cells and 5,747 um² of cells, 3.3% of them SLVT
  (``tile_route_1``).
* The routed top has 37,350 standard cells of its own (4,641 um², 18.4%
  SLVT), 8,779 of them hold buffers (``top_route_5``).
* The wrappers ``fsched_clock_gate``, ``fsched_clock_mux``, ``fsched_sync`` and
  ``fsched_sram_128x64`` hold the kit cells and the SRAM.

Pipelines and latency
---------------------

Every port of the top is registered in its strip, and every tile input and
output is registered in the tile. The wire between a strip register and a tile
register has no register of its own, so it must close in one cycle. The
farthest tile edge lies ``3 * 103.68 + 3 * 11.664 = 346.0`` um from its
strip (361.6 um on the first outline, where the strip-to-tile request reached
the farthest tile pin about 770 ps after the mean clock arrival in the top
placement, ``tile_place_2``).

Request at the west port to grant at the west port, against a bound of 6:

===== ======================================== ============================================
cycle register                                 path into it
===== ======================================== ============================================
0     west input register                      west port, at the pin
1     tile input register                      west strip to the tile, up to 361.6 um
2     backlog, head and deficit registers      flow state update
3     grant register                           pick
4     west output register                     tile to the west strip, up to 361.6 um
5                                              ``tm_gnt_valid`` high at the west port
===== ======================================== ============================================

Dequeue accepted at the east port to its credit usable by the input pick,
against a bound of 5:

===== ======================================== ============================================
cycle register                                 path into it
===== ======================================== ============================================
0     east credit register                     dequeue accepted at the east port
1     tile credit register                     credit bus to every tile
2     flow credit register                     credit count update
3                                              credit usable by the pick
===== ======================================== ============================================

The bench measures 5 and 3 cycles (``signoff_fsched_tile_1``). The credit
registers of the east strip sit beside the middle channel, and the bus runs
along that channel to the north edges of all eight tiles. The crossbar status
reaches the queue state through the east input register and the tile input
register in 3 cycles, for which there is no bound.

Neither the strip-to-tile buses nor the credit bus needed the spare register
that the bounds would allow (one on the request path, two on the credit path).
A register on the credit path would also lengthen the credit loop below by a
cycle.

Credit loop
~~~~~~~~~~~

A credit taken by a grant in cycle ``c`` is usable again at the earliest in
cycle ``c + 10 + d``:

=============================================================== =========
part of the loop                                                cycles
=============================================================== =========
pick to the west port                                           2
grant transfer to the crossbar's status transfer (partners)     ``d``, at least 1
status transfer to the first dequeue pick that sees it          3
dequeue pick to the east port                                   2
dequeue accepted to credit usable                               3
=============================================================== =========

With eight credits, one flow alone is limited to ``8 / (10 + d)`` grants a
cycle, 0.7273 at ``d = 1``. The permutation run measures 0.7275 grants and
dequeues a cycle (``signoff_fsched_tile_1``). A crosspoint queue alone is
limited the same way, since it refills only from those grants. A port whose
traffic spreads over two or more flows has 16 credits in the loop and grants in
every cycle. One flow at line rate would need a queue of at least ``10 + d``
packets, and the specification fixes the depth at eight, so this stays open.

Link buffers
~~~~~~~~~~~~

Request and status transfers need no buffer, because the tile takes both parts
in every cycle and the strips hold ``tm_req_ready`` and ``xb_st_ready`` high
outside reset. The grant and dequeue links each have a buffer
(``fsched_link_buffer``) in their strip, whose head entry drives the port. It
holds the grants still in flight when the partner drops ready.

The hold register is loaded from the buffer's next occupancy, so the hold is
high in the same cycle as an occupancy of ``T``. A hold at the
tile pins in cycle ``m`` stops the pick of cycle ``m + 1``. The picks of
cycles ``m - 1`` and ``m`` still arrive, so the occupancy can reach ``T + 2``
and the depth must be ``D >= T + 2``. When the hold falls, the first new pick
reaches the buffer 3 cycles later, so ``T - 1`` entries must cover those 3
cycles for the port to send in every cycle.

========== ===== ==================================================
parameter  value reason
========== ===== ==================================================
``T``      4     ``T - 1`` entries cover the 3 cycles from the hold
                 falling to the next pick's arrival
``D``      6     ``T + 2`` entries for the picks already made
========== ===== ==================================================

A partner that keeps ready high pops an entry every cycle and holds the
occupancy at 1. Each single cycle of ready low raises it by one until it
reaches ``T``. The hold then pauses the picks, and the ``T - 1`` entries left
when it falls cover the restart. The port sends in every cycle in which its
partner is ready, so a partner ready 7 cycles in 8 gets 7 grants in 8, and a
port shows no gap after a stall. The 32 buffers
hold two 12-bit entries more than the first choice of ``T = 2`` and ``D = 4``
(768 flops), which lost three transfers for every single cycle of ready low
(see the design review, row L1).

Tile boundary
-------------

``fsched_tile`` serves ports ``2t`` and ``2t+1``, where ``t`` is the value on
its ``tile_id`` pins, tied at the top. It is one hardened block placed eight
times, so it takes no parameter. Local port ``k`` (0 or 1) of a bus occupies
bits ``[k*W +: W]``. Every input is registered once in the tile (the tile input
register and tile credit register), and every output leaves from a register.

================== === ===== ==============================================================
port               dir width meaning
================== === ===== ==============================================================
``clk``            in  1     core clock, after the top's clock mux
``core_reset``     in  1     synchronous, active high, from the top's reset register
``tile_id``        in  3     tile number ``t``
``scan_en``        in  1     shift enable, also the test enable of every clock gate
``scan_in``        in  13    chain inputs (see Scan)
``scan_out``       out 13    chain outputs, low in the RTL
``req_valid``      in  2     request from the west strip, always taken
``req_arr``        in  2     arrival part valid
``req_arr_flow``   in  12    6 a port
``req_arr_count``  in  8     4 a port
``req_arr_len``    in  12    6 a port
``req_ans``        in  2     answer part valid
``req_ans_flow``   in  12    6 a port
``req_ans_fix``    in  14    7 a port, signed
``req_ans_len``    in  12    6 a port
``gnt_valid``      out 2     grant to the west strip
``gnt_flow``       out 12    6 a port
``gnt_len``        out 12    6 a port
``gnt_hold``       in  2     the west strip's grant buffer is at its threshold, stop picking
``st_valid``       in  2     status from the east strip
``st_arr``         in  2
``st_arr_queue``   in  12
``st_arr_count``   in  8
``st_arr_len``     in  12
``st_ans``         in  2
``st_ans_queue``   in  12
``st_ans_fix``     in  14
``st_ans_len``     in  12
``deq_valid``      out 2     dequeue to the east strip
``deq_queue``      out 12
``deq_len``        out 12
``deq_hold``       in  2     the east strip's dequeue buffer is at its threshold, stop picking
``credit_valid``   in  16    credit bus, lane ``o`` from output port ``o``
``credit_input``   in  64    4 a lane, the input that gets the credit
``credit_class``   in  32    2 a lane, the class, so the flow is ``o*NUM_CLASSES + class``
``weight_valid``   in  1     weight bus word valid
``weight_index``   in  7     table word index
``weight_data``    in  64    table word
``weight_swap``    in  1     all schedulers move shadow to weight
``link_error``     out 5     one-cycle pulses, bit order of the ERRORS register
================== === ===== ==============================================================

``req_valid`` qualifies the two parts. A part is applied when both its own
valid bit and ``req_valid`` are high. The same holds for ``st_valid``.

Tile timing
~~~~~~~~~~~

Counted from the cycle in which a value is on the tile's input pins:

============================== ========================================== =====
input                          effect                                     cycle
============================== ========================================== =====
request or status part         flow or queue state updated at the end of  1
\                              first pick that sees it                    2
\                              ``gnt_valid`` or ``deq_valid`` at the pins 3
credit lane                    credit count updated at the end of         1
\                              first pick that can use it                 2
``gnt_hold`` or ``deq_hold``   first pick that it stops                   1
``weight_valid`` word          shadow weights loaded at the end of        1
``weight_swap``                weights moved at the end of                1
\                              first round boundary that uses them        2
``core_reset``                 state at reset values at the end of        1
============================== ========================================== =====

A pick in cycle ``n`` is at the pins in cycle ``n + 1``. A link error caused
by a part on the pins in cycle ``n`` pulses ``link_error`` in cycle ``n + 2``.
A swap in the cycle of a shadow load moves the old shadow. The tile takes
parts from its pins from the second cycle after ``core_reset`` falls. The
top's links stay in reset longer than that, so none is offered earlier.

Clocks and modes
----------------

============ ========================================================== ======= ======
clock        source                                                     period  modes
============ ========================================================== ======= ======
``clk_core`` port ``clk``, through the core root mux                    1.25 ns func
``clk_axi``  port ``clk_axi``, through the AXI root mux, generated      2.5 ns  func
             clock of ``clk`` divided by 2
``scan_clk`` port ``scan_clk``, selected by ``test_mode`` at both muxes 10 ns   shift
============ ========================================================== ======= ======

``clk_axi`` comes from a divider outside the block, the same one that clocks
the AXI master, and rises on every other rising edge of ``clk``. The block
holds no divider. The AXI ports are timed against ``clk_axi`` as it arrives at
the pin, and paths between the two clocks are ordinary timed paths.

The uncertainty is 40 ps for setup and 10 ps for hold. The rising edge of
``clk_axi`` may arrive up to 30 ps either side of the coincident ``clk`` edge,
and the constraints add this window to the uncertainty of the paths between
the clocks, which gives them 70 ps for setup and 40 ps for hold. The tightest
such path has one core period from launch to capture, so it keeps 1.18 ns.

======= ============= =========== ===================== ============================
mode    ``test_mode`` ``scan_en`` clocks                timed at
======= ============= =========== ===================== ============================
func    0             0           ``clk_core``,         SS and FF
                                  ``clk_axi``
shift   1             1           ``scan_clk``          SS and FF
======= ============= =========== ===================== ============================

Both root muxes (``fsched_clock_mux``) sit in the south strip at the foot of
the centre channel. In shift mode both select ``scan_clk``, and the
constraints of that mode create no other clock.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's tree is built from BUFx12 cells with its wires on M5, from the
clock pin at the centre of the north edge. Skew is bounded at 40 ps and the
register clock slew is aimed at 60 ps.

=============================== ============ ==========================
figure                          value        run
=============================== ============ ==========================
insertion delay, mean, SS       192 ps       ``signoff_fsched_tile_1``
insertion delay, mean, FF       110 ps       ``signoff_fsched_tile_1``
clock skew, port skew           15 ps, 6 ps  ``signoff_fsched_tile_1``
clock-pin slew, TT              37.7 ps      ``signoff_fsched_tile_1``
register skew with derates, SS  52 ps        ``tile_route_1``
=============================== ============ ==========================

Top clock trees
~~~~~~~~~~~~~~~

The core tree has 98 BUFx12 cells on M5. It runs from its root up the centre
channel to the middle channel, and from there to the strips and to the tiles'
clock pins on their north edges. The tree balances each tile's own insertion
delay with the strips, so the tiles' pins are clocked about 200 ps ahead of the
strip registers. The SRAM is taken off the tree before it is built and clocked
from the leaf of the nearest weight-table register, because the tree builder
would otherwise put it on a macro tree with the tiles.

The AXI tree has 3 buffers and a chain of 14 BUFx4 after its root mux. The
chain brings the AXI port registers to the strips' arrival. In shift mode both
trees carry ``scan_clk`` and the port budgets count from one mean over all
port registers, and without the chain the AXI registers were 600 ps early.

Arrival at the clock pins of the routed top, with extracted wires and derates
(the flow's final report of ``top_route_9``):

================== ====== ========= ========= ========= ==========
pins               corner min (ps)  mean (ps) max (ps)  off mean
================== ====== ========= ========= ========= ==========
west link regs     SS     448.8     457.7     462.1     8.9
east link regs     SS     460.8     467.8     473.7     7.1
credit bus regs    SS     465.0     468.2     471.1     3.2
AXI port regs      SS     445.9     474.5     478.1     28.6
tile clock pins    SS     247.8     260.8     267.3     13.0
west link regs     FF     239.9     246.0     250.4     6.1
east link regs     FF     241.9     247.2     251.4     5.3
AXI port regs      FF     226.5     240.7     243.0     14.1
tile clock pins    FF     128.0     138.9     143.7     10.9
================== ====== ========= ========= ========= ==========

Sign-off's clocks check reads the port registers from its own extraction
(``signoff_fsched_4``). Their mean arrival for ``clk_core`` is 443 ps at SS,
333 ps at TT and 271 ps at FF, with the worst register 13.3 ps from the mean,
against 62.5 ps. In shift mode the worst is 18.4 ps against 500 ps. The clock
slew at TT is at most 54.8 ps, at the tiles' reset register, against 60 ps.
After the tree, a register more than 40 um from its leaf buffer gets a buffer
of its own (``top_route_7``). On the first outline (``signoff_fsched_3``) the
mean was 455 ps at SS, the worst register 18.1 ps from it and the slew
46.4 ps.

Resets
------

============== ============= ======================================== ======================
pin            domain        path to the flops                        minimum low time
============== ============= ======================================== ======================
``rst_n``      ``clk_core``  two-stage synchronizer, the top's reset  16 ``clk`` cycles
                             register, the tile's reset register
``rst_axi_n``  ``clk_axi``   two-stage synchronizer                   8 ``clk_axi`` cycles
============== ============= ======================================== ======================

Both pins are asynchronous. The synchronizers (``fsched_sync``) sit in the
south strip. All flops use synchronous reset, because ASAP7's scan flops have
no reset pin. The core path reaches the last tile flop up to 6 cycles after
``rst_n`` changes, and the AXI path up to 4 ``clk_axi`` cycles, so the minimum
lengths in the Interface specification (Resets) leave each reset several
cycles at every flop.

The links in the strips are reset straight from the synchronizer's output,
one cycle ahead of the reset register that drives the tiles and the
weight-table logic. This keeps the ports within the 3 cycles that the
Interface specification allows from the fall of ``rst_n``, while the tile
state reaches its reset values up to three cycles later, behind ports that are
already quiet.

The reset pins are the only asynchronous inputs. The constraints bound each
with a maximum delay of one core period to the first synchronizer stage and
drop its hold check, because the pin has no timing relation to the clock.

* A core reset is a plane reset. The traffic managers and the crossbar reset
  their link state with ``rst_n``, because credits, backlog and occupancy
  cannot be rebuilt from the block's side.
* After each core reset the weight-table logic writes zeros to all 128 words,
  one a cycle, before it serves a table access or a commit. The SRAM model
  starts from random contents so that the bench sees the clear.
* The AXI domain keeps running through a core reset, and the core domain keeps
  scheduling through an AXI reset.

Clock gating
------------

Each register bank with a load enable is clocked through an ASAP7 ICG in
``fsched_clock_gate``, with ``scan_en`` as its test enable:

===================== ============== =====================
bank                  one gate per   flops
===================== ============== =====================
flow state            flow           30
queue state           queue          26
shadow weights        table word     64
weights               table word     64
AXI registers         register       up to 32
===================== ============== =====================

* Each enable includes its domain's synchronized reset, because a synchronous
  reset reaches a gated bank only while its clock runs.
* No enable depends on the grant. The gates are clocked ahead of the flops
  they feed and the grant settles late in the cycle. A flow's bank is enabled
  when the tile registers hold an arrival, answer or credit for it, when a
  round boundary forms, and while the scheduler is not held and the flow is
  eligible on its deficit after a boundary. A flow outside that set cannot be
  granted.

Scan
----

Scan is full, and a chain holds at most 450 flops. With ``F`` the flop count
of a level and ``F_axi`` the top's AXI-domain flops:

* tile chains ``C = ceil(F_tile / 450) + 1``, one more than the bar needs, so
  that chains stay near 400 flops and a register added by an ECO does not
  force a new stitch
* top chains ``C_top = ceil((F_top - F_axi) / 450) + 1``
* block chains ``N = 8 * C + C_top``, each with its own ``scan_in`` and
  ``scan_out`` bit.

At two classes this gives the following chains (``TILE_CHAINS`` and
``TOP_CHAINS`` in ``fsched_pkg``). The tile's chains were traced through the
routed netlist of ``tile_route_1`` by the scan shift check, and the top's are
counted by the stitch of ``top_route_7``:

============== ========== ======= ===================== ==============
chains         level      count   flops a chain         block bits
============== ========== ======= ===================== ==============
tile ``t``     tile       13      394 (chain 0) or 395  ``13t`` to ``13t + 12``
core domain    top        10      418 or 419            104 to 113
AXI domain     top        1       93                    114
============== ========== ======= ===================== ==============

The block has 115 chains at its pins. The tile's 5,134 flops fill 13 chains,
and the top's 4,183 core-domain flops fill 10, with its 93 AXI-domain flops
(the AXI slave and its reset synchronizer) on a chain of their own. The top
had 3,351 core-domain flops on 8 chains until the link buffers grew from four
to six entries.

* Chains are stitched by location after the first global placement. In the
  tile a chain stays within one scheduler where it can.
* The AXI-domain flops have a chain of their own, because the two trees are
  balanced apart in functional mode and a chain that crossed between them
  would need a lockup latch. Its scan ports are timed against ``clk_axi`` in
  functional mode.
* ASAP7's scan flop (SDFH) has only an inverted output, so the data inverts
  at each stage. A chain of an odd length inverts from ``scan_in`` to
  ``scan_out`` and one of an even length does not. The scan shift simulation
  expects this.

Weight table and commit
-----------------------

The table is one ``fakeram7_128x64`` (16.72 x 21.6 um) on ``clk_core``,
behind ``fsched_sram_128x64``. The kit ships only an empty stub for it, so the
project writes its behavioural model, and its timing rests on the kit's
typical view with a 10% derate. The word layout and the AXI view are in the
Interface specification (Weight table and registers).

* The macro has no write mask. A half-word or byte write reads the word,
  merges the strobed bytes and writes it back, and the copy engine is held off
  between the read and the write.
* A commit reads the ``32 * NUM_CLASSES`` scheduler words (64 at two classes)
  one a cycle onto the weight bus (valid, 7-bit index, 64-bit data). The bus
  runs from the south strip up the centre channel and along the middle
  channel, and is registered once in each tile.
* Each tile loads the words of its four schedulers into their shadow weights.
  After the last word, ``weight_swap`` moves shadow to weight in all 32
  schedulers in the same cycle, and BUSY falls.
* A scheduler reads its weights only when a round boundary forms its quanta,
  so the new set takes effect at its next boundary.
* The AXI slave hands table accesses, commits and ERRORS clears to the table
  by a level request, and the table holds its acknowledge until the request
  falls. An AXI reset can drop a request that the table has already taken.
  That access still completes in the core, and the table's ``pending`` output
  (an access held or acknowledged) keeps the slave from taking another access
  until it is done, so each acknowledge answers the access that waits for it.
* The slave goes on with an access only if its valids are still high at the
  edge that ends its ready, because a master that enters reset drops them
  while ready is high.

A commit takes about 64 core cycles and the swap. The weight bus has no
latency bound, so registers can be added along it if it does not close in a
cycle, as long as ``weight_swap`` passes as many registers as the words.

Floorplan
---------

================== ===========================================================================
item               plan
================== ===========================================================================
tile               hardened once, placed eight times in a 4 x 2 array, tile ``t`` in column
                   ``t mod 4`` and row ``t div 4`` from the south-west corner
orientation        row 0 as drawn, row 1 mirrored about x, so both rows face the middle
                   channel with their north edges
tile regions       input schedulers in the west half, output schedulers in the east half,
                   each pick near the middle of its quarter
channels           at most 12 um, between columns and between the rows, holding only
                   repeaters, clock buffers and any pipeline register that a path needs
west, east strips  16 um, the registers, port buffers, hold buffers and repeaters of the
                   16 links
south strip        28 um, the SRAM, AXI slave, weight-table logic, clock roots, reset
                   synchronizers and test ports
================== ===========================================================================

Tile outline
~~~~~~~~~~~~

We size the tile for 56% final utilization, counting standard cells and taps
over the core. The floorplan script derives the outline from the synthesized
netlist and the growth that the routed tile showed on that netlist. The first
outline, 108.864 x 103.68 um, came from estimates of the clock tree (2%) and
repair (10%), and the routed tile filled it to 53.5%
(``signoff_fsched_tile_3``). The frozen netlist gives:

============================================ ============
term                                         area
============================================ ============
synthesized cells                            4,938.5 um²
scan flops in place of plain flops           374.3 um²
routed cells, taps left out                  5,746.8 um²
growth, routed over synthesized with scan    1.0817
taps (planned)                               54.8 um²
planned final area                           5,801.6 um²
============================================ ============

* The height is the whole multiple of 8.64 um (whole rows and whole M4 and M6
  pitches) nearest the side of a square core at 56%, plus the core margins.
* The width is the multiple of 1.728 um (whole sites and whole M1, M3, M5 and
  M7 pitches) whose planned final utilization comes nearest 56%.
* The core stands 1.08 um inside the die on every side.
* This gives a die of 103.68 x 103.68 um (10,750 um², within the 10,800 um²
  that the specification allows) and a core of 101.52 x 101.52 um, planned at
  56.3%.

The routed tile on this outline holds 5,751.6 um² of cells and 49.5 um² of
taps, 56.3% of its core (``tile_route_2``). The CI floorplan check holds the
planned final utilization within one point of 56% and fails on any other
outline (0.536 on the old one).

Tile pins
~~~~~~~~~

======= ============================================================== ==============
edge    pins                                                           count
======= ============================================================== ==============
west    request, grant and ``gnt_hold`` of both ports, on M4           104
east    status, dequeue and ``deq_hold`` of both ports, on M4          104
north   clock, reset, ``tile_id``, scan, credit bus, weight bus and    ``196 + 2C``,
        ``link_error``, on M5                                          222
======= ============================================================== ==============

Each port takes half of its edge. The clock pin sits at the centre of the
north edge. A 103.68 um edge has 2,160 M4 tracks and 2,160 M5 tracks, so the
pins take about a tenth of them.

Top
~~~

The die follows from the tile. The floorplan script snaps each tile origin to
the 0.432 um macro grid in x and the 0.192 um grid in y, so the channels come
out slightly under 12 um:

* across: 15.984 (west strip) + 4 x 103.68 (tiles) + 3 x 11.664 (column
  channels) + 16.092 (east strip) = 481.788 um
* up: 28.032 (south strip) + 2 x 103.68 (tiles) + 11.928 (middle channel) +
  2.16 (north edge) = 249.48 um, as placed in the routed DEF.

The die (120,196 um², within the specification's 122,000 um²) is 1.93 times
as wide as tall. The strips were planned at 10 um and
widened to 16 um, because global routing overflowed at the edge of the east
strip (``top_route_1``). The port buffers, inverters and repeaters of the
links had been pushed out of the full-width link fences into the mouth of the
middle channel, so most strip-to-tile nets crossed that edge twice. The link
fences then took the pin-side half of each strip (``top_route_2``). Once the
grant and dequeue buffers grew to six entries, those halves were full (75% to
95% with their own cells alone) and the hold repair of the port inputs found
no room, leaving -61 ps at FF, so the fences now take the pin-side three
quarters (``top_route_7``).

* The west and east strips run the height of the die. The 16 links of a strip
  take 848 pins (53 a port). Port ``p`` has an eighth of the height of the
  tile row that serves it (12.96 um), ports 0 to 7 beside row 0 and ports 8 to
  15 beside row 1, in port order from the south.
* Each link's registers, and the logic between them and its pins, are fenced
  into its port's band. The credit bus registers are fenced beside the middle
  channel in the east strip.
* The SRAM stands upright (21.6 um) on the core's south edge at x = 245.808 um,
  its pin edge on the west side of the centre channel, facing west to the
  weight-table logic. That sets it midway between a VDD bump and a VSS bump
  (``top_route_8``). At x = 265.248 um it stood under a VSS bump, 46 um from
  the nearest VDD bump, and its VDD drop was 1.45% (``signoff_fsched_2``). Its inputs need about 50 ps of hold at every corner
  (an estimate from the typical view), so the rows beside the pin edge are kept
  for hold buffers.
* The middle channel carries the credit bus (112 wires) and the weight bus
  (73) east-west.
* The south edge carries the AXI ports (106 pins) west of the centre, the
  clock, reset and test pins at the foot of the centre channel, and the 226
  scan pins. The pins of each tile's chains lie under its column, and those of
  the top's own chains beside the clock pins.

Routing layers
~~~~~~~~~~~~~~

========= ====================================== ==============================
level     signals                                power
========= ====================================== ==============================
tile      M2 to M6, four M6 bands kept free      M1, M2, M5 and M6
top       up to M7                               M7 straps to the tiles, M8, M9
========= ====================================== ==============================

The port buses run east-west over the tiles on M6 and north-south on M7, with
repeaters only in the channels and strips. M7 is free over the tiles, so the
top's other north-south wiring (scan chains and ``link_error``) also runs
there.

Hold is repaired behind the tree on estimated wires with a 10 ps margin. On
the routed top of release 1.1.2 the wires of a few short scan links in the
credit bus took more than that, and one missed hold by 0.4 ps at sign-off at
three classes (``c3_top_route_2``). After detailed routing the top is
therefore extracted at both corners, every endpoint within 5 ps of a hold miss
gets delay buffers, and only the nets that they cut are routed again. That
added 15 buffers at two classes and 150 at three (``top_route_11``,
``c3_top_route_3``).

The tile keeps one third of its M6 tracks free, in four full-width bands that
hold no tile wire and no strap. A 103.68 um tile has 1,620 M6 tracks
(0.064 um pitch), and each band is 135 tracks (8.64 um) wide:

====== ================ =======
band   y in the tile    tracks
====== ================ =======
0      8.608 to 17.248  135
1      34.592 to 43.232 135
2      60.512 to 69.152 135
3      86.432 to 95.072 135
====== ================ =======

The 540 kept tracks are a third of the 1,620. The bands are symmetric about
mid-height, so a mirrored tile shows them at the same height, and the bands of
both rows line up along each row. A tile in column ``k`` is crossed by the
west buses of the ``3 - k`` tiles east of it and the east buses of the ``k``
tiles west of it, 104 wires each. That is 312 wires in every column, 58% of the
kept tracks. No signal segment of the routed tile lies in a band
(``tile_route_1``).

Power
-----

The bumps form a 10 x 5 array at 50 um pitch, centred on the die, with 20 um
pads on M9 and VDD and VSS alternating in both directions (25 a rail). The
bump file for sign-off is generated from the floorplan's grid by
``flow/top/bumps.py``, and sign-off feeds the grid only at the bump pads, with
three points along each M9 strap under a pad, because M9 is thin and one point
a bump overstates the drop.

========================= ====================================================================
level                     grid
========================= ====================================================================
top                       M9 vertical and M8 horizontal straps, 1.6 um wide, VDD and VSS
                          alternating every 2.8 um, so every pad covers straps of its own
                          net. M7 straps 0.544 um wide at a 5.4 um pitch come down to the
                          tiles' M6 pins and leave about 80% of M7 to signals
top strips and channels   M1 and M2 rails, M5 straps at 2.16 um and M6 straps at 4.32 um,
                          tied to M7. Obstructions over the tiles keep these straps off the
                          tiles' M6 bands
SRAM                      macro grid of M5 straps at 1.08 um over its M4 rails, M6 straps at
                          2.16 um and M7 straps at 2.7 um, twice the density of the strip's
                          grid, joined to the top's M8
tile                      M1 and M2 rails, M5 straps at 5.4 um, and M6 straps only in the
                          gaps between the bands (eight VDD and VSS pairs), which are the
                          tile's supply pins for the top's M7
========================= ====================================================================

The pick of each scheduler lands near the middle of its quarter of the tile,
at a quarter and three quarters of the width. Five more M5 straps around each
of those two columns halve the M5 pitch there, so that the extra straps take no
M6 or M7 track.

The via arrays between M6 and M7 and between M8 and M9 are given an explicit
cut pitch (0.34 um and 0.114 um), because the defaults break the kit's via
spacing rules. M8 and M9 get resistances in the flow, which the platform
leaves out.

A static drop scales with current, so the limit of 3% at 1.25 times the
power-virus power is 2.4% at the virus power, and the clock-tree limit of 2%
is 1.6%. The levels' drops add, so we share both:

==================================== ============== ==================
level                                all cells      clock-tree cells
==================================== ============== ==================
top (bumps to tile pins, its cells)  1.2% (7.6 mV)  1.2% (7.6 mV)
tile (its pins to its cells)         1.2% (7.6 mV)  0.4% (2.5 mV)
sum, checked flat on the final grid  2.4% (15.1 mV) 1.6% (10.1 mV)
==================================== ============== ==================

The millivolts are at the IR corner, SS at 0.63 V. The load is the power-virus
run, and the SRAM counts as 4 mW. The sign-off command adds those 4 mW to the
SRAM's Liberty power, 2.28 mW in the virus run with its clock free-running,
so the top's IR figures take the SRAM at 6.28 mW.

The tile draws 5.16 mW in the virus run at SS and the top 57.8 mW with its
eight tiles and the SRAM (``make_signoff_4``),
from a simulation without cell delays, so glitch power is left out. The
tile's drops on its sign-off IR maps, as read by the project's clock-tree IR
check:

====== =================== ===================
rail   all cells           clock-tree cells
====== =================== ===================
VDD    0.204% (1.29 mV)    0.204% (1.29 mV)
VSS    0.221% (1.39 mV)    0.221% (1.39 mV)
====== =================== ===================

Flat IR sums
~~~~~~~~~~~~

The drops of the two levels add. For each tile and rail, the project's check
adds the top's drop at the tile's supply pins to the tile's own worst drop,
once for all cells and once for clock-tree cells, and holds the sums to 2.4%
and 1.6%.

The top's IR map has one row for each tile. Its solver joins every supply pin
shape of a macro to one node through 1 mOhm and draws the whole tile current
there, in the middle of the pin straps. That row is therefore the top's drop
at each of the tile's pins, and it also carries the straps' own drop from the
M7 landings to that node. The reports give no voltage at the landings
themselves, so the sums are on the safe side by that share. The check also
places the tile's pin straps in the top and fails when one of them meets no M7
strap in the map's segment report, because the row would not stand for that
pin. A missing report, an unreadable row, or a voltage map with fewer rows
than the layout has instances also fails it.

On the sign-off runs of ``make_signoff_4`` every one of the eight
pin straps of each rail meets the top's M7 straps, at 152 landings a tile.
The worst tiles give:

====== =============== ============ ======== ================= ========
rail   top at pins     tile, all    sum      tile, clock tree  sum
====== =============== ============ ======== ================= ========
VDD    0.641% (tile 2) 0.204%       0.845%   0.204%            0.845%
VSS    0.556% (tile 7) 0.221%       0.777%   0.221%            0.777%
====== =============== ============ ======== ================= ========

The top's own worst cell is the SRAM, at 1.066% on VDD and 0.907% on VSS, and
its own clock-tree cells reach 0.575% and 0.546%. At 1.25 times the virus
power the flat sums are 1.057% and 0.972%, against 3% and 2%.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the port registers. Inputs
are driven by a BUFx2 and outputs loaded with 10 fF, and each port has a buffer
at its pin.

============================ ======= ============= ================== =============
ports                        edge    clock         outside delay      left in block
============================ ======= ============= ================== =============
``tm_*``                     west    ``clk_core``  680 ps             530 ps
``xb_*``                     east    ``clk_core``  500 ps             710 ps
``axi_*``                    south   ``clk_axi``   1.1 of 2.5 ns      1.36 ns
all, shift mode                      ``scan_clk``  3.0 of 10 ns       6.96 ns
============================ ======= ============= ================== =============

What is left in the block is the period less the outside delay and the 40 ps
of setup uncertainty, for the wire from the pin to the strip register and its
setup, or its clock-to-output and the wire to the pin. The minimum delay is 0
at every port, so the port registers need hold against the 10 ps uncertainty
alone.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile registers every input and output next to its pins, so most of the
period belongs to the wire outside. We give 800 ps outside for every input
and output of the tile, counted from the mean clock arrival at the tile's
port registers (``tile_place_2``):

* Input. The strip register's clock-to-output and up to 361.6 um of repeated
  wire reached the farthest tile pin at about 770 ps in the top placement. The
  800 ps budget leaves ``1250 - 800 - 40 = 410`` ps inside for the input
  buffer, the wire to the tile input register and its setup.
* Output. The same wire runs back to a strip register. Inside, a port
  register's clock-to-output and the output buffer take about 150 ps of the
  410 ps (an estimate from placement).

The minimum delay is 0, so the tile's input registers take three or four hold
buffers behind each port buffer (``tile_route_1``).

Flat timing
~~~~~~~~~~~

Both levels' sign-off netlists and parasitics are also timed flat, in each
mode at SS and FF, with the top's constraints and their 40 ps and 10 ps of
uncertainty. Every path is judged. The worst slack is reported for
register-to-register paths, for paths from the inputs and for paths to the
outputs, and the check fails when a reported clocked path carries less than
that uncertainty.

The port budgets count from the top's own reference, as in the top's
sign-off. That is the register nearest the mean clock arrival over the top's
registers, with the tiles left out. Taken over the flat design, the mean would
move into the tiles, whose registers are clocked 21 to 28 ps ahead of the
strips, and the port paths would read up to 11 ps short of hold. The router's
timer also counts an output delay from the reference's early arrival for
setup and its late arrival for hold, where the sign-off timer takes the
arrival on the side of the check. The flat session therefore sets each port
delay from the ideal clock edge, and adds the reference's late arrival for
setup and its early arrival for hold to an input delay, or takes them from an
output delay. A register whose clock arrival cannot be read stops the session.

``make check-flat-timing`` on ``signoff_fsched_tile_4`` and
``signoff_fsched_4`` (worst slack in ps):

====== ====== ====== ==================== =========== ==========
mode   corner check  register to register from inputs to outputs
====== ====== ====== ==================== =========== ==========
func   SS     setup  42.8                 64.0        113.9
func   SS     hold   26.1                 35.0        121.5
func   FF     setup  551.5                281.7       330.5
func   FF     hold   8.6                  8.9         55.1
shift  SS     setup  8,792.8              1,157.4     6,489.1
shift  SS     hold   26.1                 32.7        122.4
shift  FF     setup  9,301.5              1,207.3     6,705.2
shift  FF     hold   8.6                  8.4         55.4
====== ====== ====== ==================== =========== ==========

The references of that run lie within 0.5 ps of the mean arrivals that the
top's sign-off reports (442.7 against 442.8 ps for ``clk_core`` at SS, 278.4
against 278.5 ps for ``scan_clk`` at FF), and its port figures within 1 ps of
the top's own (output hold 121.5 against 121.5 ps in func at SS). On the
first outline (``signoff_fsched_3``) the same check gave setup +33.3 ps and
hold +6.7 ps.

Three-class derivative
----------------------

The derivative restores the three fabric classes of the specification for the
service-provider part: class 0 network control, class 1 low latency and class
2 best effort, 48 flows a scheduler. It is built from the same RTL, bench and
scripts with ``FSCHED_NUM_CLASSES`` defined as 3, which the package reads in
place of its default of 2. ``make X-c3`` runs any target with the derivative's
design descriptions (``designs/fsched_c3_tile.json`` and
``designs/fsched_c3.json``, which carry the define), its sign-off levels
``fsched_c3_tile`` and ``fsched_c3`` and its build root ``build/c3``. Every
project check, the timing reports and the hand-off take their level and build
root from the target, and the derivative top's tile macro names the derivative
tile's LEF, Liberty, GDS and sign-off report. The two-class design is unchanged
by this: its synthesized netlists are byte for byte those of release 1.0.

======================== ========================= ==========================
item                     two classes               three classes
======================== ========================= ==========================
tile at synthesis        40,725 cells, 5,134       69,879 cells, 7,502
                         registers, 4,938.5 um²    registers, 8,349.9 um²
top's own logic          14,343 cells              14,838 cells
tile scan chains         13, at most 395 flops     19, at most 395 flops
growth after synthesis   1.0817                    1.0724
tile outline             103.68 x 103.68 um        136.512 x 129.6 um
weight words a commit    64                        96
die                      481.788 x 249.48 um       613.116 x 301.32 um
bumps                    10 x 5                    12 x 6
======================== ========================= ==========================

* The chain count is six a class plus one, because a class adds about 2,370
  tile flops, six chains of about 395.
* The tile's outline comes from the same script and the growth measured on the
  derivative's own first route (``c3_tile_route_1``), one width step narrower
  than the two-class growth gave.
* The top follows from the tile's LEF as before: strips of 16 um, column
  channels of 11.664 um and a middle channel of 11.928 um, aspect 2.03. The
  bump map and the SRAM's place are generated again from the new die.

Strip-to-tile timing
~~~~~~~~~~~~~~~~~~~~

The farthest tile edge now lies 450 um from its strip (346 um at two classes).
On the placed top at SS (``c3_trial_1``), the wire from tile 4's dequeue pins
to the east strip takes 491 ps with four repeaters, between 215 ps inside the
tile and 486 ps of the strip's dequeue-buffer write logic. The worst arrival at
a tile input is 811 ps on ideal clocks (805 ps at two classes), with 390 ps or
more in hand inside the tile. We keep the tile's port budgets at 800 ps in and
out and add no register on any strip-to-tile path:

* request to grant stays at 5 cycles against the bound of 6;
* the grant and dequeue paths and the credit bus close in one cycle through
  the repeaters in the channels (after the clock-tree repair, +167 ps on the
  worst tile output and +126 ps on the worst tile input);
* the credit loop stays at 3 cycles from dequeue to a usable credit.

Flat timing of both levels then checks that the budgets hold on the routed
layouts.

Verification
------------

One self-checking testbench, ``fsched_tb``, is written from the Interface
specification by someone other than the RTL's author. It tests the top, and
the tile's sign-off uses it with the tile as an instance. Its traffic-manager
and crossbar models keep the link rules, and a reference model of the
scheduling arithmetic, with tests of its own, predicts grants and shares.

================ ====================================================================
run              checks
================ ====================================================================
sustained        16 ports with traffic over several flows each, for the figures
                 ``grants_per_cycle`` and ``dequeues_per_cycle`` under random
                 nonzero weights, then rounds of long packets under those weights
                 and their complements at every scheduler, and pairs of flows of
                 weight 1 and 0 whose short rounds are decided by the preference
virus            every input backlogged in every class, lengths alternating 1 and
                 36, credits at their limits, a commit every few hundred cycles,
                 giving the activity for power and IR
latency          ``req_to_grant_cycles`` and ``credit_return_cycles`` with no
                 contention, and the debt case of late corrections
backpressure     grant and dequeue ready held low, in order and with no grant lost,
                 then ready low one cycle in eight at every grant port and then
                 every dequeue port, with a transfer in every cycle of ready high
                 (``ready_drop_grants_per_cycle``, ``ready_drop_dequeues_per_cycle``)
fairness         mixed weights with a partner round trip of at least 8 cycles, each
                 flow's byte share against its quantum share
permutation      one flow per port in one class, the rate against ``8 / (10 + d)``;
                 at three classes, the adjacent pairs from class 2
axi              half-word and byte writes, read-back, commits while busy, the
                 clear after a core reset, SLVERR cases; while the table is
                 written and read, a backlog of exactly 24 in the cycle of a grant
                 at every flow, occupancy over 8 at every queue and the
                 unanswered-answer bit at each input in turn
reset            each reset alone in mid-traffic at its minimum length, both
                 together, from a random start, an access in the first cycle after
                 each, partner models reset with ``rst_n``; during the AXI resets,
                 answers that reach flows with eight or more grants unanswered
errors           partners that break the link rules, the ERRORS bits and the
                 dropped parts, credit over 8 and backlog over 15 at every flow,
                 deficits driven below the quantum and every input deficit driven
                 to its 2,047 limit by refunds
error_sweep      in ``make bench`` only, not in sign-off: the credit-over and
                 backlog-over flags of every input flow alone, at their limits and
                 at the legal cases beside them, each flow with its own read and
                 clear of ERRORS
axi_reset_cuts   in ``make bench`` only: the shortest AXI reset swept across an
                 access to the idle slave (table write, commit, ERRORS clear,
                 table read), cuts of accesses that wait behind the clear or a
                 copy, and STATUS, COMMITS and ERRORS read across a core reset
================ ====================================================================

Sign-off (``signoff``) runs on both levels, ``fsched_tile`` and ``fsched``,
each in func and shift mode at SS and FF. It checks:

* the bench on the RTL and the netlists, coverage and mutants
* equivalence and clock-domain crossings
* setup and hold with extracted parasitics and 5% OCV, port budgets, skew at
  the port registers, slew, capacitance and fanout
* placement, routing, the grid and static IR drop at 1.2% a level
* DRC and LVS
* the goals on the bench figures, at least 16.0 grants and dequeues a cycle
  and at most 6 and 5 cycles of latency.

The project's own scripts cover the rest:

* the SLVT share, at most 32% of cells at each level
* IR drop at the tile's clock-tree cells (0.4%) and the flat sums on the final
  grid (2.4% and 1.6%)
* flat timing across the hierarchy, and clock skew and insertion delay across
  the levels
* utilization, channel widths, keep-outs, the M6 bands, pin sides, macro
  orientation, routing layers and chain lengths, checked on the placed design
  in CI
* a scan shift simulation through each chain
* a four-state simulation in which no control output is unknown after reset.

The constraints set no slew limit on clock paths, so no check of our own
reads the slew at each clock-tree pin. The sign-off command's clocks check
holds the slew at every clock pin of both levels to 60 ps at TT.

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` on each
landing, the flow through global placement of the tile with an equivalence
check of its netlist, the top placed on views of the placed tile, the early
checks of each level and the floorplan and scan scripts.

RTL freeze
----------

The RTL is frozen at ``47d227b``. Its last changes were the link buffers at
threshold 4 and depth 6 (design review, row L1) and the 11 top scan chains
that their flops need. A later change to the RTL needs a reason from a
sign-off report, a review row or a failing test, and names it in its commit.
Release 1.1.2 changes the AXI slave and the weight table for the AXI reset
faults that the run ``axi_reset_cuts`` shows (``fead1b1``, verification
notes), and restores simulation-only assertions in the link buffer, the
schedulers and the weight table (``a43d0e0``), which leave both tile netlists
byte for byte as before.

The outlines were fixed with it at 108.864 x 103.68 um and 502.524 x
249.48 um. The routed tile filled only 53.5% of that outline, so both were
derived again from the routed growth of the frozen netlist (Tile outline
above, design review row C1). The netlists did not change:

================ ============ ============ =============== ==========================
level            width        height       area            utilization
================ ============ ============ =============== ==========================
``fsched_tile``  103.68 um    103.68 um    10,750 um2      56.3% final
``fsched``       481.788 um   249.48 um    120,196 um2     77.2%, the tiles counted
                                                           as macros
================ ============ ============ =============== ==========================

The top is 1.93 times as wide as tall. At freeze the bench covered 99.1% of
the RTL's lines and 98.9% of its branches (``signoff_fsched_2``), and 100% of
the tile's (``signoff_fsched_tile_3``). CI checks coverage on every landing
from the freeze on.

Late change by ECO: error sources and revision
----------------------------------------------

Register revision 1 (Interface specification, Revisions and Error sources)
names the tile behind each kind of ERRORS. It was begun as an ECO on the
routed tops of release 1.1, so the tiles, their views and ``rtl/`` stay as
released, and ``make`` still builds the released top. Release 1.1.2 laid the
tops out again for the AXI repair, so this ECO now runs only at ``c6d608c``,
on the release 1.1 layouts, and its make rules are outside the build. The
patch is kept current with ``rtl/`` and ``tb/`` (``runs/revision_1.rst``).
The rest of this section describes the ECO as it stands at ``c6d608c``.

* The RTL and bench changes are one patch, ``eco/error_sources.patch``, which
  ``make eco-sources`` applies to a copy of ``rtl/`` and ``tb/`` in the build
  folder. It touches the weight-table unit, the AXI slave and the top's wiring
  only. Each tile's ``link_error`` gets its own pulse register, loaded as the
  OR's pulse register is, and its own sticky register, set and cleared with
  ERRORS, so ERRORS equals the OR of its tile bits in every cycle, which an
  RTL assertion checks. That is 80 new registers, on the ungated core clock.
* ``make synth-eco`` synthesizes the patched top with the project's synthesis
  script. ``make cones-eco`` (``flow/eco/cones.py``) compares every register
  input of the released and patched netlists: inputs built alike are left,
  the rest are proved equal or different by an SMT solver, and the fan-in
  cones of the changed ones and of the new registers are listed for copying,
  with their counts, before the ECO runs.
* ``make eco-top`` runs ``flow/eco/eco_top.tcl`` on a copy of the released
  top's routed database, as a variant of the top's flow: it adds the new
  registers as scan flops and the cones, rewires the changed register inputs,
  removes the released cells that then drive nothing, places the new cells
  with every released cell locked, moves each new input to the nearest net
  of its signal's buffer tree, clocks the new registers from ungated leaves
  of ``clk_core``'s register tree, stitches them into the top's core-domain
  chains, sizes and buffers only new cells, routes the touched nets again
  and puts the fill back. The flow's final report and GDS merge finish it.
* ``fsched_eco`` and ``fsched_c3_eco`` sign it off, with the locked limits of
  the released tops and a ``[frozen]`` table started at the released top's
  DEF.

Release procedure
-----------------

A release is a commit at which ``make signoff`` passed whole with the release
bars (``SIGNOFF_ARGS=--release``), for each design, in a clean clone placed
beside the locked limits and started on an empty build folder: every level
signed off, every project check of ``make checks`` passed and the hand-off
gathered. Its record names that commit and that run. Between releases:

* A change to a file that ``make signoff`` reads (RTL, bench, checks, flow
  scripts, constraints, make rules) is followed by ``make checks`` and ``make
  checks-c3`` on the built layouts of both designs before it lands.
* A change to a file that both designs share also leaves the two-class
  synthesized netlists and DEFs byte for byte those released, or the two-class
  design is signed off again whole and its figures are recorded again.
* A new bench run is also run in the four-state simulator, on the RTL and on
  the routed netlists, before it lands, since the power check simulates every
  run of the bench there.
* Documents and run records that change no file that ``make signoff`` reads
  land without these runs.

Open items
----------

Every level of both designs has a whole sign-off with the release bars on
its current layout (``make_signoff_9`` and ``make_signoff_c3_6``, release
1.1.2). One row stands in ``signoff/pending``, under a key of the project's
own:

* One flow alone reaches at most ``8 / (10 + d)`` grants a cycle within the
  eight-deep crosspoint queue (design review, row I1). The permutation run
  measures 0.7275. One flow at line rate would need a queue of at least 11
  packets, and the specification fixes eight.

Found in the release runs of 1.1.2 and not yet mended, since each would need
new release runs:

* The far-leaf step of the top's clock-tree script takes every sink of a leaf
  net that is not a block for a register. In the derivative's top it hung two
  leaf buffers and the weight table's clock gate behind a BUFx4 beside their
  own leaf buffer, and the gate's clock pin sees 160.6 ps of slew at SS
  (``runs/make_signoff_c3_6.rst``). The step should take only clock pins, as
  the trial ``c3_far_leaf_1`` did. The two-class top's far-leaf nets hold
  registers only, and its DEF did not change in that trial.
* At three classes the virus leads ``axi_reset_cuts`` by only 1.8% in the
  top's south strip (14.2% at two classes).

These rest on estimates or on samples:

* The SRAM's timing rests on its typical view with a 10% derate. The sign-off
  command counts the SRAM at its Liberty power plus the specification's 4 mW
  (6.28 mW in the virus run), more than the 4 mW that the specification asks
  for, so the top's IR figures at the SRAM are on the safe side.
* The DRC deck runs on a sample of windows (36 of 121 in the tile, 245 of
  1,225 in the top), and the markers in rules that a stock block also breaks
  are not judged (16,774 in the tile's sample, 388,516 in the top's, in
  ``make_signoff_9``).
* The top's IR map gives one figure for each tile and rail, at the node where
  its solver draws the tile's current. The flat sums therefore carry the pin
  straps' drop to that node, and the drop at each M7 landing is not resolved.

Known weaknesses of the project's own checks:

* The idle clock-gate check of the project's bench cannot join the sign-off
  bench, which may not look inside the design, so mutants that hold a gate
  open still count as survivors in the sign-off figure (design review, T1).
  It also catches only a gate that stays open, not one that opens too often
  under traffic.
* The bench's shorter runs load the per-cycle core resets with quiet links
  and stress backpressure for fewer cycles than before (design review, C5).
* ``make handoff`` checks the tile's LEF and Liberty views only as the inputs
  that the top's sign-off read. ``make abstract-tile`` makes them from the
  flow's database, not from the checked DEF.
* The hand-off's read-back reports the obstructions of the top's LEF without
  judging them.
* Libraries of the kit that a timing report lists are taken by their path,
  not checked against a sign-off run.
* The top's LEF has not been used by a chip-level router.
* Flat timing measures the top's reference in its own session. It agreed with
  the reference of the top's sign-off within 0.5 ps on ``signoff_fsched_4``,
  but the two are not compared on every run.
