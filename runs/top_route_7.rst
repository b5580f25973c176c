Top routing with deeper link buffers
====================================

The grant and dequeue buffers in the strips grew from four to six entries
(threshold 4), which added 768 flops and their muxes to the west and east
strips, and the tile's abstract now carries its own wires at the edge pins as
pin shapes. The first build of this top stopped in scan stitching:

::

   Error: global_place_skip_io.tcl, 17 4183 core and 93 AXI flops do not fit 9 chains of 450

The chain formula of the plan gives ``ceil(4183 / 450) + 1 = 11`` top chains,
10 for the core domain and one for the AXI domain, so ``TOP_CHAINS`` went from
9 to 11 and the block has 115 chains.

The second build routed with setup met but hold missed at FF:

::

   worst slack max 40.08
   worst slack min -61.21
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.
   [INFO RSZ-9481] The rows are packed where 633 fixes of hold want their cells

Cause
-----

Every port input needs about 45 ps of hold padding at FF, because its budget
counts from the mean arrival and the capture edge takes the late derate of a
260 ps tree. The padding goes beside the input register, inside its link's
fence. The fences took the pin-side half of each strip (7 x 12.96 um), and with
the larger buffers their own cells filled 75% to 95% of that, and all cells
together 98% to 101%. The strips as a whole were only 39% (west) and 36%
(east) full.

Fix
---

The link fences take the pin-side three quarters of each strip (10.5 um). The
quarter beside the tiles stays free for the repeaters between the links and
the tiles, which is what the half-width fences were for.

Results
-------

The flow's own figures, setup at SS and hold at FF, with extracted wires at
GDS. Cells and SLVT share count the top's own cells.

=================== ============== ============== ==============
figure              top_route_6    first build    top_route_7
=================== ============== ============== ==============
setup WNS           +69 ps         +40 ps         +47 ps
hold WNS            +10 ps         -61 ps         +9 ps
cells               40,215         n/a            46,266
SLVT share          15.0%          n/a            9.9%
router DRC          0              0              0
=================== ============== ============== ==============

A partial sign-off of this build (``so_check``) then failed the clock slew
at TT on two pins (63.4 ps against 60 ps). The tree builder had hung the core
reset synchronizer, placed in the middle channel, on a west-strip leaf 84 um
away. After the tree, registers more than 40 um from their leaf buffer now get
a buffer of their own (three registers here), which gave setup +33 ps and hold
+9 ps, and the clocks check passes.

The sign-off routing check on this layout, with the new abstract, finds no
marker (the 2,500 end-of-line markers at the tile pins of ``signoff_fsched_1``
are gone). Slack, electrical and clock checks of the sign-off command pass on
it (``so_check``, partial run).
