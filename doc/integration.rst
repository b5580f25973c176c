Integration notes
=================

``fsched`` is delivered as one hard block of 481.788 x 249.48 um, one for each
fabric plane. Its signals route up to M7, its supply grid uses M8 and M9 under
its own bump array, and all of its pins lie on the west, east and south edges.
The north edge has no pins. Inside are eight copies of the hardened tile
``fsched_tile`` (103.68 x 103.68 um) and the top's own logic and SRAM. The
ports and registers are specified in the Interface specification, and the
floorplan, clocking and budgets are derived in the implementation plan.

Both levels of both designs are signed off in release 1.1.2, which repairs
the AXI slave and lays out the top again (README, Release). Figures name the
run that measured them (see ``runs/``), and the limits that still stand are
listed under Known limits.

Pins
----

Every signal pin is a rectangle on the block's edge, on the preferred
direction's track grid of its layer. The supply pins are the M8 and M9 straps
(see Supply).

===== ====== ==== ============ =============================================
edge  layer  pins pitch        span along the edge
===== ====== ==== ============ =============================================
west  M4     486  0.096 um     y = 38.124 to 247.212 um
west  M6     362  0.128 um     y = 38.160 to 247.184 um
east  M4     487  0.096 um     y = 28.044 to 237.132 um
east  M6     361  0.128 um     y = 28.048 to 237.200 um
south M5     196  0.096 um     x = 21.228 to 464.364 um
south M7     147  0.128 um     x = 21.264 to 464.400 um
===== ====== ==== ============ =============================================

The pitch is the closest spacing of two pins on one layer. The counts were
read back from the hand-off LEF in a fresh router session and agree with the
DEF, the GDS labels and the three Liberty views (``runs/handoff_readback.txt``).

* The west and east pins of port ``p`` lie in an eighth of the height of the
  tile row that serves it (12.96 um a port, 53 pins). Ports 0 to 7 are beside
  the south row and ports 8 to 15 beside the north row, in port order from
  the south. Port ``p`` of a bus occupies bits ``[p*W +: W]``.
* The AXI pins lie west of the centre of the south edge, the clock, reset and
  test pins at the centre, and the pins of each tile's scan chains under that
  tile's column.

Port budgets
------------

Port delays count from the mean clock arrival at the block's own port
registers, not from its clock pin (see Clocks). Inputs are driven by a BUFx2
and outputs loaded with 10 fF in the constraints, and each port has a buffer
at its pin.

================================== ===== ==== ====================== =============
ports                              edge  pins clock                  outside delay
================================== ===== ==== ====================== =============
``tm_*``, 16 ports                 west  848  ``clk_core``           680 ps
``xb_*``, 16 ports                 east  848  ``clk_core``           500 ps
``axi_*``                          south 106  ``clk_axi``            1.1 of 2.5 ns
``scan_in``, ``scan_out``          south 226  ``scan_clk`` (shift)   3.0 of 10 ns
``test_mode``, ``scan_en``         south 2    ``scan_clk`` (shift)   3.0 of 10 ns
``clk``, ``clk_axi``, ``scan_clk`` south 3    clock inputs
``rst_n``, ``rst_axi_n``           south 2    asynchronous
================================== ===== ==== ====================== =============

* The minimum delay is 0 at every port. An input may change at the mean clock
  arrival itself, and an output does not change before it, so the wire on the
  chip must cover the partner register's own hold time.
* The scan pins carry no data in functional mode and are timed there at half
  a core period. The last chain is timed against ``clk_axi`` because it holds
  the AXI flops.
* The reset pins are asynchronous. Inside, each is bounded to one core period
  from the pin to its synchronizer.
* In sign-off the worst port paths keep 45 ps (inputs to registers) and
  78 ps (registers to outputs) of setup slack at SS, and 8.3 ps of hold slack
  at FF (``runs/timing_fsched.txt``, ``make_signoff_9``).

Clocks
------

===================== ========== ========= ==================================
pin                   clock      period    mode
===================== ========== ========= ==================================
``clk``               clk_core   1.25 ns   functional
``clk_axi``           clk_axi    2.5 ns    functional, divided from ``clk``
``scan_clk``          scan_clk   10 ns     shift, selected by ``test_mode``
===================== ========== ========= ==================================

``clk_axi`` must come from the divider that also clocks the AXI master, and
rise on every other rising edge of ``clk``. Its rising edge must reach the
``clk_axi`` pin within 30 ps of the coincident ``clk`` edge, early or late, at
every corner. The constraints charge this window to every path between the
two clocks, and a wider window is not covered by sign-off.

The strip and AXI port registers are clocked well after the ``clk`` and
``clk_axi`` pins, and the budgets above count from their mean arrival. The
chip must clock the partners' registers that much later than the block's
clock pins, or take the difference out of the partners' own budgets.

Mean arrival at the port registers after the clock pin, from sign-off's clocks
check on its own extraction (``make_signoff_9``):

============ ========= ========= =========
clock        SS        TT        FF
============ ========= ========= =========
``clk_core`` 425 ps    321 ps    261 ps
``clk_axi``  447 ps    328 ps    258 ps
``scan_clk`` 512 ps    376 ps    299 ps
============ ========= ========= =========

The worst core port register is the core reset synchronizer's second stage,
44.9 ps after that mean in functional mode at SS (at most 62.5 ps). The
project's skew check finds every other core port register within 20.1 ps of
their mean, and sign-off the worst AXI port register within 3.6 ps of its own
(at most 125 ps). In shift mode all port registers share one mean, and
the worst is at most 61.5 ps from it at any corner (at most 500 ps). The AXI tree is lengthened on
purpose to the strips' arrival, so both clocks reach their port registers at
about the same delay.

Across all 4,184 of the top's own registers and the SRAM, ``clk_core``
arrives between 404 and 470 ps at SS (248 and 289 ps at FF), and in the flat
design between 395 and 470 ps at SS over 45,256 registers, the tiles' included
(``runs/timing_fsched.txt``, ``runs/timing_flat.txt``). The highest clock slew
in sign-off is 52.7 ps at TT.

Resets
------

The block takes two active-low resets, asynchronous at the pins and
synchronized inside. The rules below are those of the Interface specification
(Resets).

* ``rst_n`` is a plane reset. The traffic managers and the crossbar must reset
  their link state with it, because credits, backlog and occupancy cannot be
  rebuilt from one side.
* ``rst_n`` must stay low for at least 16 ``clk`` cycles with ``clk`` running.
  The ports show reset from at most 3 cycles after it falls until at most 8
  cycles after it rises, counted from the first ``clk`` edge that samples it.
  The tiles reach their reset values at most 3 cycles after the ports do.
* ``rst_axi_n`` must stay low for at least 8 ``clk_axi`` cycles with
  ``clk_axi`` running. The AXI domain is in reset from at most 3 ``clk_axi``
  cycles after it falls until at most 4 after it rises.
* While a domain is in reset its ports take no transfer. ``tm_req_ready``,
  ``xb_st_ready`` and the grant and dequeue valids are low in a core reset,
  and every AXI ready and valid is low in an AXI reset.
* Each domain keeps running through a reset of the other. After a core reset
  the weight table is cleared for 128 cycles, and table accesses wait for the
  clear.
* An AXI access transferred before ``rst_axi_n`` falls is carried out in the
  core domain, and its response can be lost. After an AXI reset the slave
  can hold its readies low for up to 272 ``clk`` cycles (336 at three
  classes) while the core finishes an access that the reset cut. The master
  must drop its valids in reset, as AXI4 asks.

Test
----

``test_mode`` selects ``scan_clk`` at both clock roots, and ``scan_en`` turns
every scan flop and clock gate to its test input. Both must be low in
functional mode. In shift mode ``clk`` and ``clk_axi`` reach only the
unselected inputs of the root muxes. ``scan_clk`` runs at 100 MHz.

============== ======= ===================== ===================== ==============
chains         count   flops                 end to end            block bits
============== ======= ===================== ===================== ==============
tile ``t``     13 each 394 (first) or 395    even keeps, odd       ``13t`` to
                                             inverts               ``13t + 12``
top, core      10      418 or 419            even keeps, odd       104 to 113
                                             inverts
top, AXI       1       93                    inverts               114
============== ======= ===================== ===================== ==============

ASAP7's scan flop has only an inverted output, so a chain of an odd length
inverts its data from ``scan_in`` to ``scan_out``. The project's scan check
traced every chain in the routed netlists of both levels and shifted a
stimulus through all 115 at once (``make_signoff_9``).

Supply
------

The block is fed from its own bump array on M9. There are no other supply
pins.

=========================== ===============================================
item                        value
=========================== ===============================================
array                       10 x 5 bumps, 50 um pitch, centred on the die
first bump (VDD)            x = 26.262 um, y = 24.74 um from the die origin
pad                         20 um square on M9
rails                       VDD and VSS alternating in both directions,
                            25 bumps each
grid                        M9 vertical and M8 horizontal straps, 1.6 um
                            wide, VDD and VSS alternating every 2.8 um
supply at the IR corner     0.63 V at SS
=========================== ===============================================

In the virus run at SS the block draws 72.1 mW (``make_signoff_9``): 45.2 mW
in the eight tiles (5.64 mW each), 6.3 mW for the SRAM counted at its Liberty
power and the specification's 4 mW, and 20.7 mW in the top's own cells, from a
simulation without cell delays. That is 115 mA on each rail at 0.63 V, or
4.6 mA a bump on average, and 143 mA at 1.25 times the virus power. The
project's power check shows that no other bench run draws more in any half of
a tile, any region of the top or any total (``runs/power_regions_5.txt``).

The static drop limits count from the bump pads. They are 2.4% on all cells
and 1.6% on clock-tree cells at the power-virus power (3% and 2% at 1.25
times), shared between the top and the tiles as the implementation plan
derives (Power). The drop in the package and above the bumps is not part of
them. What the block uses of them (``runs/ir_virus.txt``, ``make_signoff_9``):

============================== ========= ========= ======== =================
figure                         VDD       VSS       limit    worst at
============================== ========= ========= ======== =================
tile, all cells                0.236%    0.262%    1.2%     fill and buffers at the
                                                            east edge
tile, clock-tree cells         0.223%    0.247%    0.4%     the clock gate of an
                                                            answer register
top, own cells                 1.084%    0.917%    1.2%     the SRAM
top, own clock-tree cells      0.600%    0.567%    1.2%     ``clkbuf_leaf_3__04804_``,
                                                            ``clkbuf_leaf_83__04799_``
flat, all cells                0.944%    0.876%    2.4%     tile 2 (VDD), tile 7
                                                            (VSS)
flat, clock-tree cells         0.931%    0.861%    1.6%     same
flat at 1.25 times the power   1.180%    1.095%    3.0%     same
============================== ========= ========= ======== =================

The flat figures add the top's drop at each tile's supply pins to the tile's
own worst, so they include the short pin straps once more than the solver
does.

M6 bands over the tiles
-----------------------

Each tile keeps one third of its M6 tracks free for the top's east-west port
buses, in four full-width bands, 135 tracks (8.64 um) each:

====== ================ =======
band   y in the tile    tracks
====== ================ =======
0      8.608 to 17.248  135
1      34.592 to 43.232 135
2      60.512 to 69.152 135
3      86.432 to 95.072 135
====== ================ =======

The bands are symmetric about mid-height, so the mirrored north row shows them
at the same height. The top's buses use 312 of the 540 kept tracks in every
column. A chip-level router must not route over the block, whose LEF closes
every layer over the die.

Estimates and samples
---------------------

* The SRAM (``fakeram7_128x64``) has only a typical-corner view in the kit.
  Its timing at SS and FF rests on that view with a 10% derate, and its power
  on the specification's 4 mW, so the top's timing around the SRAM and its
  IR drop there are estimates.
* Sign-off's DRC deck ran on sampled windows, 245 of the top's 1,225 and 36 of
  the tile's 121, with no violation. The rest of the die was not run through
  the deck. The router reported no violation anywhere.
* Power comes from simulations without cell delays, so glitch power is left
  out.

Known limits
------------

* One flow alone reaches 8 grants in 11 cycles, 0.7275 grants a cycle in the
  permutation run, not one a cycle. Eight credits cover a credit loop of 10
  cycles plus the partner's answer delay, and one flow at line rate would
  need a crosspoint queue of at least 11 packets (design review, I1). The
  aggregate rate of 16 grants a cycle is met.
* The resolved constraints of the hand-off name the port budgets' reference
  registers chosen at SS. At FF sign-off chooses its own, and port slacks
  there move by up to 3 ps.
* The top's LEF and Liberty were read back in a router session, but no
  chip-level design has been routed to them.

Link rules
----------

The partners must keep the rules of the Interface specification:

* the valid/ready handshake of Conventions, with a sender holding valid and
  its payload until the transfer
* the backlog and occupancy bounds, the answer order, the earliest answer, the
  head-length range and the limit of unanswered grants of Link rules for the
  partners
* the plane reset of Resets (Core reset).

The block holds ``tm_req_ready`` and ``xb_st_ready`` high outside a core
reset, so a partner can send a request or a status in every cycle. The grant
and dequeue readies may fall in any cycle, and no grant or dequeue is lost.
Once ready rises again, the port sends in every cycle in which ready is high,
with no gap after a stall. The credit of a dequeue returns when the dequeue is accepted at the
port. A partner that breaks a rule gets the outcome of Updates in one cycle
and an ERRORS bit, and the block does not hang.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/``, one
folder for each level, from one passed sign-off run of each level and the
layouts that those runs checked. It rebuilds no layout. A file that it needs
and does not find stops it with the name of that file. It writes the top's
own LEF and Liberty views, the resolved constraints and both levels'
netlists, and draws the IR maps.

=============== ========================================= ========================================
view            ``fsched_tile/``                          ``fsched/``
=============== ========================================= ========================================
GDS             ``fsched_tile.gds``, the routed tile      ``fsched.gds``, the routed top with the
                                                          eight tiles merged
LEF             ``fsched_tile.lef``, the tile's abstract  ``fsched.lef``, every layer in use closed
                                                          over the die
Liberty         ``fsched_tile_slow.lib``, ``_typical``,   ``fsched_slow.lib``, ``_typical``,
                ``_fast`` (SS, TT, FF)                    ``_fast`` (SS, TT, FF)
netlist         ``fsched_tile.v``, and ``.pg.v`` with     ``fsched.v``, and ``.pg.v`` with supply
                supply pins                               pins, the tiles as instances
SPEF            ``fsched_tile_SS.spef``, ``_TT`` and      ``fsched_SS.spef``, ``_TT`` and ``_FF``,
                ``_FF``                                   the top's own nets
SDC             ``fsched_tile_func.sdc``,                 ``fsched_func.sdc``, ``fsched_shift.sdc``
                ``fsched_tile_shift.sdc``
IR maps         ``ir/VDD.png``, ``ir/VSS.png``, legends   ``ir/VDD.png``, ``ir/VSS.png``, legends
                and voltage tables                        and voltage tables
timing reports  ``timing/MODE/CORNER/*.rpt`` of sign-off, ``timing/MODE/CORNER/*.rpt`` of sign-off,
                ``timing_reports/`` by path group         ``timing_reports/`` by path group
read-back                                                 ``readback.txt``
=============== ========================================= ========================================

The reports of flat timing across both levels are in ``flat_timing/``.
``build/handoff/MANIFEST.txt`` gives the commit of the checkout, each sign-off
run with its verdict and the sign-off command's version, the sources checked
against the runs, and every file with its SHA-256, size in bytes, path and
origin. A file without a recorded origin stops the manifest. Session logs and
the read-back results of the constraints are kept in ``build/handoff/logs/``.

Sign-off runs
~~~~~~~~~~~~~

The runs are the folders ``HANDOFF_TILE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF``
(by default ``build/signoff/fsched_tile`` and ``build/signoff/fsched``), and
their names for the manifest are ``HANDOFF_TILE_RUN`` and ``HANDOFF_TOP_RUN``,
by default the folder names. The hand-off stops unless:

* each run's ``report.json`` gives the verdict PASS;
* each source equals, by SHA-256, the input of the same path in that
  ``report.json``: the GDS and DEF of each level, its synthesis netlist and
  both modes' constraints, and for the top the tile's GDS, LEF and three
  Liberty views;
* every file that a level's sign-off configuration names under ``[files]`` and
  for its modes is among those sources.

The message names the file that differs. The sources can be pointed at copies
with ``HANDOFF_TILE_RESULTS``, ``HANDOFF_TILE_VIEWS``, ``HANDOFF_TILE_SYNTH``,
``HANDOFF_TOP_RESULTS`` and ``HANDOFF_TOP_SYNTH``, and are still compared with
the paths that the runs read. The other inputs of a run (RTL, bench and design
files) are compared with the checkout and listed in the manifest, not judged.

* Every view of a layout is made in a router session that loads the checked
  ``6_final.def`` on the kit's technology and cell LEFs, with the tile's LEF
  and the SRAM's at the top. The flow's database is not read, because it keeps
  routing obstructions that the flow drops before it writes the DEF. The
  netlist without supply pins leaves out taps, fill and decaps. On
  ``signoff_fsched_tile_4`` it held the same lines as the flow's
  ``6_final.v``, with the wire declarations in another order.
* The SPEF of each corner is the one that its sign-off run extracted. The kit
  has one set of extraction rules, so the three corners' files are equal, and
  the manifest lists them as such.
* The project's constraints take the mean clock arrival at the port registers
  from a procedure of the sign-off command (``signoff``), so they load only
  where that command is installed. The hand-off constraints are resolved from
  them on the routed layout at SS, with the reference register of every port
  delay written out by name. They load in any OpenSTA-based timer.
* Each resolved file is read back in a fresh session that never loads the
  sign-off command. The target fails if the file still names ``signoff`` or
  ``at_mean_arrival``, or if its worst setup or hold slack, or the slack at
  any endpoint, differs from that of the project's constraints by more than
  1 ps. The endpoints are compared because a lost constraint off the worst
  path leaves the worst slack as it was.
* The top's Liberty views are written one corner to a session, from the
  functional constraints without the driving cells and derates, as for the
  tile. Each view reads the tile's view of its corner, the SRAM's typical
  view and the sign-off parasitics of its corner.
* The top's LEF has its signal pins at the west, east and south edges on M4
  to M7, and its M8 and M9 supply straps as the ``VDD`` and ``VSS`` pins. The
  chip supplies the block through its bump array alone.
* The IR maps show the worst static drop in each grid cell (1 um in the tile,
  2 um in the top) under the power-virus load at SS, 0.63 V, from the
  sign-off run of each level. Each picture has a legend line beside it with
  the least and worst drop in mV and percent of the supply.
* The SRAM's timing rests on the kit's typical view with a 10% derate, so the
  top's timing around it is an estimate.

Timing reports
~~~~~~~~~~~~~~

The sign-off run's own reports cover both modes at SS, TT and FF. The reports
by path group come from ``make timing-reports`` (``build/timing/fsched_tile``,
``build/timing/fsched`` and ``build/timing/flat``). The hand-off stops when a
folder is missing, and takes one only when every line of its ``sources.txt``
names, by SHA-256, one of these:

* a source checked against a sign-off run;
* a file that a run or the hand-off made from the checked ones (the run's own
  layout exports and parasitics, the hand-off's netlists and resolved
  constraints);
* a library in the kit's folder, which is taken as it is.

Each level's folder must list a layout, parasitics and constraints of that
level, and the flat folder those of both levels, with the top's constraints.
``make timing-reports`` reads the checked DEF of each level, the sign-off
parasitics and the project's constraints, so it runs before the hand-off, and
``make signoff`` runs it so.

Each level's summary gives, in func and shift at SS and FF, the worst setup and
hold slack of register-to-register, input, output, input-to-output and
clock-gating paths, and of every pair of clocks, with the worst path's start
and end. For each clock it gives the insertion delay at the register clock
pins (least, mean and most), their spread and the highest slew on any pin of
the tree. The overall worst setup and hold of each session must agree with
sign-off's within 2 ps, or the target fails. TT is left out, and the reports
judge no slack, which sign-off and the flat timing check do.

Read-back of the top's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh router session for each Liberty view reads only the technology and
cell LEFs, ``fsched.lef`` and that one view (the three define the same cell),
places the master in a block of its own, and reports every pin shape with its
direction, use, layer and nearest die edge, the obstructions per layer and the
supply pins. ``flow/common/readback_check.py`` compares that with the checked
DEF, the Liberty views and the GDS, and fails on any difference:

* the pin names and counts of the LEF, the DEF's pins, the GDS labels and each
  Liberty view;
* each signal pin's layer, rectangle and edge in the LEF, the DEF and the GDS
  pin shapes, and its GDS label inside that shape;
* direction against the DEF and each Liberty view, and use against the DEF,
  except that ``clk``, ``clk_axi`` and ``scan_clk`` must be CLOCK (each feeds
  an input buffer ahead of its root mux, so the layout takes its net for a
  signal, and the LEF declares it a clock);
* the ``VDD`` and ``VSS`` shapes against the DEF's M8 and M9 straps, each
  drawn in the GDS, and the LEF's size against the DEF's die.

The obstructions are reported and not judged. ``runs/handoff_readback.txt``
keeps the summary of the last recorded hand-off. The check was seen to fail
on two copies of the LEF, one without ``tm_gnt_valid[3]`` and one with that
pin moved from M6 to M4, and the run checks on a ``report.json`` with the
verdict FAIL and on a DEF with one line added.

Three-class derivative
----------------------

The derivative (sign-off levels ``fsched_c3_tile`` and ``fsched_c3``) carries
the three fabric classes of the Interface specification, 48 flows a scheduler,
with ports, clocks, resets, budgets and link rules as above. Its figures come
from ``make_signoff_c3_6``, which rebuilt both levels from a clean checkout of
``1c2c536`` and passed sign-off at both levels with the release bars
(``runs/make_signoff_c3_6.rst``). Its hand-off views are built by
``make handoff-c3`` into ``build/c3/handoff``.

=========================== ============================ ============================
item                        two classes                  three classes
=========================== ============================ ============================
flow and queue fields       ``flow = output * 2 +``      ``flow = output * 3 +``
                            ``class``, classes 0 and 1   ``class``, classes 0 to 2
weight words                64 copied a commit           96 copied a commit
``CONFIG`` register         classes field 2              classes field 3
die                         481.788 x 249.48 um          613.116 x 301.32 um
tile                        103.68 x 103.68 um           136.512 x 129.6 um
bumps                       10 x 5                       12 x 6, first (VDD) at
                                                         x = 31.558, y = 25.66 um
scan chains                 115 (13 a tile, 11 top)      163 (19 a tile, 11 top)
power in the virus, SS      72.1 mW                      91.6 mW (8.06 mW a tile)
current a rail at 0.63 V    115 mA (143 mA at 1.25x)     145 mA (182 mA at 1.25x)
=========================== ============================ ============================

* The pin names, widths and edges are those of the two-class design, but for
  ``scan_in`` and ``scan_out``, which are 163 bits wide. Each tile's 19 chains
  hold 394 or 395 flops.
* The strip-to-tile wire to the farthest tile takes 491 ps at SS over 450 um.
  The tile's budgets stay at 800 ps, no register is added, and the latencies
  are unchanged: 5 cycles from request to grant and 3 from dequeue to a usable
  credit. In flat timing at SS the paths from the inputs keep +68.4 ps, those
  to the outputs +131.0 ps and every register path +34.6 ps. At FF the
  thinnest hold is +7.3 ps, register to register.
* The port registers are clocked 508 ps after ``clk`` at SS and 320 ps at FF,
  within 21.5 ps of their mean in the project's skew check, and the tiles'
  registers 4 to 8 ps before them. Sign-off's clocks check finds its latest
  port register, the weight bus register ``u_weight_table.weight_data[46]``
  beside the SRAM, 57.1 ps after its mean at SS (at most 62.5 ps).

The static drop in the virus run, against the same shares as the two-class
design:

============================== ========= ========= ======== =================
figure                         VDD       VSS       limit    worst at
============================== ========= ========= ======== =================
tile, all cells                0.424%    0.432%    1.2%     status input buffers
                                                            at the east edge
tile, clock-tree cells         0.328%    0.358%    0.4%     a clock gate and a
                                                            clock leaf buffer
top, own cells                 0.971%    1.122%    1.2%     the SRAM
top, own clock-tree cells      0.621%    0.620%    1.2%     leaf buffers
flat, all cells (pins + tile)  1.251%    1.264%    2.4%     tiles 5 and 4
flat, clock-tree cells         1.154%    1.189%    1.6%     tiles 5 and 4
============================== ========= ========= ======== =================

The SRAM's place follows the same rule as in the two-class design, its pin edge
at the foot of the centre channel. On the derivative's bump map it lies 2.9 um
nearer a VDD bump than a VSS one, so VSS is its higher rail.
