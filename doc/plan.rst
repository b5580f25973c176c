Implementation plan
===================

``fsched`` is built from eight copies of one hardened tile, ``fsched_tile``,
and a top level around them. Each tile holds the two input and two output
schedulers of ports ``2t`` and ``2t+1``. The top holds the traffic-manager
links in a strip along the west edge, the crossbar links in a strip along the
east edge, the credit bus and weight bus in the channel between the two rows of
tiles, and the SRAM, AXI slave, clock roots and reset synchronizers in a strip
along the south edge. The clock is 800 MHz in ASAP7. What is seen at the ports
and registers is given in the Interface specification.

Scheduling arithmetic
---------------------

The rules are those of the Interface specification (Scheduling). In short:

* An input scheduler serves 48 flows and an output scheduler 48 crosspoint
  queues. A flow is eligible when it has backlog, credit and a deficit above
  zero.
* Preferred flows (deficit above 64) are picked first. Within the chosen set
  the pick is one 48-way round robin from the flow after the last grant.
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
eligibility test, the 48-way ORs that decide the round boundary and the
preferred set, the select of one of four request vectors, the round-robin
priority and the grant's fan-out into the next-state muxes of 48 flows. The
round-boundary net drives 48 x 12 deficit bits and is duplicated for each group
of flows.

Units
-----

==================== ======================= ===== ============ ====================
unit                 module                  count flops        cells (estimate)
==================== ======================= ===== ============ ====================
input scheduler      ``fsched_in_sched``     16    1,824        7,200 with its pick
output scheduler     ``fsched_out_sched``    16    1,632        6,600 with its pick
pick                 ``fsched_pick``         32    6            400
tile                 ``fsched_tile``         8     about 7,300  28,500
traffic-manager link ``fsched_tm_link``      16                 150
crossbar link        ``fsched_xb_link``      16                 150
credit bus           ``fsched_credit_bus``   1                  300
weight table         ``fsched_weight_table`` 1                  600
AXI slave            ``fsched_axi_slave``    1                  1,500
==================== ======================= ===== ============ ====================

* The flop column follows from the state in the Interface specification (38
  flops a flow, 34 a queue) and from the tile's boundary registers (399 flops:
  the request, status, credit and weight registers, the grant and dequeue
  registers, ``link_error`` and the reset register).
* The cell column holds estimates that do not yet count the unanswered
  counters. The first synthesis replaces both columns.
* The wrappers ``fsched_clock_gate``, ``fsched_clock_mux``, ``fsched_sync`` and
  ``fsched_sram_128x64`` hold the kit cells and the SRAM.

The requirements expect about 26,000 cells a tile and about 12,000 at the top.
Our top units add up to about 7,200 cells plus the SRAM. ``NUM_CLASSES`` is set
to the value in 2 to 4 whose synthesized tile comes nearest 26,000 cells, and
the chain counts and outlines below are then derived again from the measured
counts.

Pipelines and latency
---------------------

Every port of the top is registered in its strip, and every tile input and
output is registered in the tile. The wire between a strip register and a tile
register has no register of its own, so it must close in one cycle. The
farthest tile edge lies ``3 * 87 + 3 * 12 = 297`` um from a strip.

Request at the west port to grant at the west port, against a bound of 6:

===== ======================================== ============================================
cycle register                                 path into it
===== ======================================== ============================================
0     west input register                      west port, at the pin
1     tile input register                      west strip to the tile, up to 297 um
2     backlog, head and deficit registers      flow state update
3     grant register                           pick
4     west output register                     tile to the west strip, up to 297 um
5                                              ``tm_gnt_valid`` high at the west port
===== ======================================== ============================================

This takes 5 cycles, one less than the bound.

Dequeue accepted at the east port to its credit usable by the input pick,
against a bound of 5:

===== ======================================== ============================================
cycle register                                 path into it
===== ======================================== ============================================
0     east credit register                     dequeue accepted at the east port
1     tile credit register                     credit bus to every tile, up to about 430 um
2     flow credit register                     credit count update
3                                              credit usable by the pick
===== ======================================== ============================================

This takes 3 cycles, two less than the bound. The 430 um run is from a port pin
along the east strip to the middle channel and along it to the westmost tile.
The crossbar status reaches the queue state through the east input register
and the tile input register in 3 cycles, for which there is no bound.

If a strip-to-tile wire or the credit bus cannot close in a cycle, a register
in the channels can take a spare cycle. The request path has one and the credit
path two. A register on the credit path also lengthens the credit loop below by
a cycle.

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
cycle, 0.73 at ``d = 1``. A crosspoint queue alone is limited the same way,
since it refills only from those grants. A port whose traffic spreads over two
or more flows has 16 credits in the loop and grants in every cycle. One flow at
line rate would need a queue of at least ``10 + d`` packets, and the
requirements fix the depth at eight, so this stays open (see Open items).

Link buffers
~~~~~~~~~~~~

Request and status transfers need no buffer, because the tile takes both parts
in every cycle and the strips hold ``tm_req_ready`` and ``xb_st_ready`` high
outside reset. The grant and dequeue links each have a buffer in their strip
that holds the grants still in flight when the partner drops ready. The depth
of each buffer is derived from the hold latency of ``gnt_hold`` and
``deq_hold`` given under Tile boundary.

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
``scan_en``        in  1     shift enable; also the test enable of every clock gate
``scan_in``        in  C     chain inputs (``C`` chains, see Scan)
``scan_out``       out C     chain outputs, low in the RTL
``req_valid``      in  2     request from the west strip (no ready: the tile always takes it)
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
``gnt_hold``       in  2     the west strip's grant buffer has no room: stop picking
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
``deq_hold``       in  2     the east strip's dequeue buffer has no room: stop picking
``credit_valid``   in  16    credit bus, lane ``o`` from output port ``o``
``credit_input``   in  64    4 a lane: the input that gets the credit
``credit_class``   in  32    2 a lane: the class, so the flow is ``o*NUM_CLASSES + class``
``weight_valid``   in  1     weight bus word valid
``weight_index``   in  7     table word index
``weight_data``    in  64    table word
``weight_swap``    in  1     all schedulers move shadow to weight
``link_error``     out 5     one-cycle pulses, bit order of the ERRORS register
================== === ===== ==============================================================

``req_valid`` qualifies the two parts; a part is applied when both its own
valid bit and ``req_valid`` are high. The same holds for ``st_valid``.

The west strip's grant buffer raises ``gnt_hold`` early enough to take every
grant already picked or in flight when it rises. The hold reaches the pick
through the tile input register, so three grants can still arrive after the
strip raises it.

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
parts from its pins from the second cycle after ``core_reset`` falls; the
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
such path has one core period from launch to capture, so it keeps 1.18 ns. The
Integration notes give the 30 ps window as a requirement on the chip.

======= ============= =========== ===================== ============================
mode    ``test_mode`` ``scan_en`` clocks                timed at
======= ============= =========== ===================== ============================
func    0             0           ``clk_core``,         SS and FF
                                  ``clk_axi``
shift   1             1           ``scan_clk``          SS and FF
======= ============= =========== ===================== ============================

Both root muxes (``fsched_clock_mux``) sit in the south strip. In shift mode
both select ``scan_clk``, and the constraints of that mode create no other
clock.

The core tree runs from its root up the column channels to the middle channel,
where every tile has its clock pin on its north edge. The SRAM is clocked from
the register tree rather than from a macro tree of its own, to keep its clock
close to the flops that drive it. The strip registers are balanced among
themselves to sign-off's port-skew bar. Their insertion delay is a target for
chip integration, stated in the Integration notes from the final layout, and
the strip-to-tile paths absorb the difference from the tiles' own latency.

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
with a maximum delay of one period of its domain's clock to the first
synchronizer stage and drop its hold check, because the pin has no timing
relation to the clock.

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

Scan is full, and a tile chain holds at most 450 flops. With ``F`` the flop
count of the synthesized level:

* tile chains ``C = ceil(F_tile / 450)``
* top chains ``C_top = ceil(F_top / 450)``
* block chains ``N = 8 * C + C_top``, each with its own ``scan_in`` and
  ``scan_out`` bit.

The counts are set from the first synthesis at the chosen ``NUM_CLASSES``.

* Chains are stitched by location after the first global placement. In the
  tile a chain stays within one scheduler where it can.
* The top keeps its AXI-domain flops on chains of their own, because the two
  trees are balanced apart and a chain that crosses between them would need a
  lockup latch.
* ASAP7's scan flop has only an inverted output, so the data inverts at each
  stage. The scan shift simulation expects this.

Weight table and commit
-----------------------

The table is one ``fakeram7_128x64`` (16.72 x 21.6 um) on ``clk_core``,
behind ``fsched_sram_128x64``. The kit ships only an empty stub for it, so the
project writes its behavioural model. The word layout and the AXI view are in
the Interface specification (Weight table and registers).

* The macro has no write mask. A half-word or byte write reads the word,
  merges the strobed bytes and writes it back, and the copy engine is held off
  between the read and the write.
* A commit reads the ``32 * NUM_CLASSES`` scheduler words (96 at three classes)
  one a cycle onto the weight bus (valid, 7-bit index, 64-bit data). The bus
  runs from the south strip up a column channel and along the middle channel,
  and is registered once in each tile.
* Each tile loads the words of its four schedulers into their shadow weights.
  After the last word, ``weight_swap`` moves shadow to weight in all 32
  schedulers in the same cycle, and BUSY falls.
* A scheduler reads its weights only when a round boundary forms its quanta,
  so the new set takes effect at its next boundary.

A commit takes about 100 core cycles at three classes. The weight bus has no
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
                   each pick at the centre of its flow bank
channels           at most 12 um, between columns and between the rows, holding only
                   repeaters, clock buffers and any pipeline register that a path needs
west, east strips  about 10 um, the registers and buffers of the 16 links
south strip        about 28 um, the SRAM, AXI slave, weight-table logic, clock roots,
                   reset synchronizers and test ports
================== ===========================================================================

Tile outline
~~~~~~~~~~~~

We size the tile for 56% final utilization, counting standard cells, taps,
buffers and the clock tree over the core. A near-square tile of placed cell
area ``A`` has the side

    ``s = sqrt(A / 0.56)``

At three classes we estimate about 7,300 scan flops of 0.36 um² (SDFHx1,
1.35 x 0.27 um), or 2,660 um², and about 21,200 other cells at an average of
about 0.075 um², or 1,590 um². These estimates give ``A`` of about 4,250 um²
and a side of 87 um, the first estimate of 87 x 87 um. The outline is rounded
to whole rows of 0.27 um and set again from the first placed tile.

Tile pins
~~~~~~~~~

======= ============================================================== ==============
edge    pins                                                           count
======= ============================================================== ==============
west    request, grant and ``gnt_hold`` of both ports, on M4           104
east    status, dequeue and ``deq_hold`` of both ports, on M4          104
north   clock, reset, ``tile_id``, scan, credit bus, weight bus and    ``196 + 2C``
        ``link_error``, on M5
======= ============================================================== ==============

An 87 um edge has about 1,800 tracks on M4 or M5, so the pins take well under a
fifth of them.

Top
~~~

The die follows from the tile. At the limits above it is

* across: ``2 * 10 + 4 * 87 + 3 * 12 = 404`` um (two strips, four tiles,
  three channels)
* up: ``28 + 2 * 87 + 12 = 214`` um (the south strip, two tiles, the middle
  channel).

This is close to the first estimate of about 400 x 216 um, near 2:1 (1.9).

* The west and east strips run the height of the die. The 16 links of a strip
  take 848 pins (53 a port) along 214 um, about one M4 track in five. Ports 0
  to 7 sit beside row 0 and ports 8 to 15 beside row 1, in port order.
* A 10 um strip gives about 1,900 um² of rows beside the tiles, room at 56% for
  about 1,060 um² of cells. That is three times the link estimate, which leaves
  room for the grant and dequeue buffers once their depth is set.
* The SRAM stands upright (21.6 um) against the south edge, with its pin edge
  facing west to the copy engine. Its inputs need about 50 ps of hold at every
  corner, so the rows beside the pin edge are kept for hold buffers. About
  6 um above the SRAM keeps a halo and rows below the tiles, which gives the
  28 um strip.
* The middle channel carries the credit bus (112 wires) and the weight bus
  (73) east-west on M4 and M6, against about 250 M4 and 187 M6 tracks in
  12 um, less the straps.
* The south edge carries the AXI ports (106 pins), the clock, reset and test
  pins and the ``2N`` scan pins.

Routing layers
~~~~~~~~~~~~~~

========= ====================================== ==============================
level     signals                                power
========= ====================================== ==============================
tile      M1 to M6, a third of M6 kept free      M1, M2, M5 and M6
top       up to M7                               M7 straps to the tiles, M8, M9
========= ====================================== ==============================

The port buses run east-west over the tiles on M6 and north-south on M7, with
repeaters only in the channels. M7 is free over the tiles, so the top's other
north-south wiring (scan chains and ``link_error``) also runs there.

The tile leaves one third of its M6 tracks free, in bands across its full
width, holding no tile wire and no strap. An 87 um tile has 1,359 M6 tracks
(0.064 um pitch), so 453 are kept. A tile in column ``k`` is crossed by the
west buses of the ``3 - k`` tiles east of it and the east buses of the ``k``
tiles west of it, 104 wires each. That is 312 wires in every column, about
two thirds of the kept tracks. Because the tiles of a row share an
orientation, the bands line up along the row and a bus keeps one track from
its strip to its tile.

Power
-----

The bumps form a 50 um array over the die, VDD and VSS alternating, landing on
M9. That is about 8 x 4 bumps, 16 a rail.

========================= ====================================================================
level                     grid
========================= ====================================================================
top                       M9 vertical and M8 horizontal straps under the bumps, M7 straps
                          down to the tiles' M6 pins
top strips and channels   M1 and M2 rails, with M5 and M6 straps tied to M7
SRAM                      macro grid of M5 straps over its M4 rails
tile                      M1 and M2 rails, M5 and M6 straps, with denser M5 straps over the
                          pick logic so that the extra straps take no M6 or M7 track
========================= ====================================================================

The via arrays between M6 and M7 and between M8 and M9 are given an explicit
cut pitch, because the defaults break the kit's via spacing rules. M8 and M9
get resistances in the flow, which the platform leaves out. Sign-off is fed at
the bump pads, with points spread over each pad, because M9 is thin and one
point a bump overstates the drop.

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
run, and the SRAM counts as 4 mW.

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

The tile's input and output delays follow from the top floorplan, from the
strip registers and the middle channel to each tile edge.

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
backpressure     grant and dequeue ready held low, in order and with no grant lost
fairness         mixed weights with a partner round trip of at least 8 cycles, each
                 flow's byte share against its quantum share
permutation      one flow per port in one class, the rate against ``8 / (10 + d)``
axi              half-word and byte writes, read-back, commits while busy, the
                 clear after a core reset, SLVERR cases
reset            each reset alone in mid-traffic at its minimum length, both
                 together, from a random start, an access in the first cycle after
                 each, partner models reset with ``rst_n``
errors           partners that break the link rules, the ERRORS bits and the
                 dropped parts, occupancy over 8 at every queue, credit over 8 and
                 backlog over 15 at every flow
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
  and at most 6 and 5 cycles of latency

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

CI runs ``signoff run --only lock,design,bench`` on each landing, the flow
through global placement of the tile with an equivalence check of its
netlist, the early checks of each level and the floorplan and scan script.

Open items
----------

* One flow per port reaches at most ``8 / (10 + d)`` grants a cycle within the
  eight-deep crosspoint queue (Design review, row I1).
* ``NUM_CLASSES``, the chain counts, the tile outline and the die follow from
  the first synthesis.
* The specification's planned sizes (52,000 cells for the tile and 24,000 for
  the top) are about twice our estimates. A tile near 52,000 cells would grow
  to about 118 um a side and the die to about 526 x 275 um.
* The depth of the grant and dequeue buffers, from the hold latency.
* The tile port budgets.
* Whether the strip-to-tile buses (297 um) and the credit bus (about 430 um)
  close in one cycle, or need their spare cycles.
* The power-virus power, and with it the real IR margins, is not yet measured.
* The strip registers' insertion delay for the Integration notes.
