Three-class trial layout
========================

Commits ``1ce50f0`` to ``02d073f``. The three-class tile and top were built on
a first outline and placed, and the strip-to-tile paths were timed at SS
before the outline and the tile's port budgets were fixed. The tile was then
routed, its outline derived again from its own growth, and both levels routed
on the result.

Sizes
-----

The tile synthesizes to 69,879 cells, 7,502 registers and 8,349.9 um², with a
worst slack of -133 ps on ideal clocks and fan-out wires (-287 ps at two
classes, which closed). The top's own logic synthesizes to 14,838 cells and
4,276 registers (14,343 and 4,276 at two classes). The 19 tile chains hold 394
or 395 flops each.

Tile outline
------------

=================== ============= ============ =========== ==================
run                 growth        die (um)     plan        routed utilization
=================== ============= ============ =========== ==================
``c3_tile_route_1`` 1.0817 (two   138.24 x     56.0%       55.4% (9,541.2 um²
                    classes)      129.6                    of 17,342 um² core)
``c3_tile_route_2`` 1.0724        136.512 x    56.2%       to be read from its
                    (measured)    129.6                    sign-off run
=================== ============= ============ =========== ==================

The first outline took the two-class tile's growth after synthesis. The routed
three-class tile grew less (9,541.2 over 8,349.9 + 546.9 um² of synthesized
cells and scan twins, 1.0724), so it came out at 55.4%. The floorplan script now
takes the build's growth, and the second outline is one width step narrower.
Both are near-square (1.07 and 1.05).

Placed on the first outline, the tile met setup at SS with scan flops, clock
gates, 5% OCV and 40 ps of uncertainty by +65.6 ps on ideal clocks. Routed, it
gave +25.0 ps (route 1) and +26.3 ps (route 2) at SS and +15.9 and +15.5 ps of
hold at FF in the flow's own report, with no routing violations.

Strip-to-tile paths
-------------------

``make links-top`` times the worst path into and out of each tile's pin groups
at SS on the placed top, with the placement's wire estimates and the tile's
slow timing view. The farthest tile edge now lies 450 um from its strip (three
tiles of 136.5 to 138.2 um and three channels), against 346 um at two classes.

============================ ===================== ===================
path                         two classes, placed   three classes,
                                                   placed
============================ ===================== ===================
worst arrival at a tile      805 ps (tile 0,       811 ps (tile 6,
input                        status)               requests)
tile 4 dequeue to east strip 1,098 ps, +70 ps      1,192 ps, -24 ps
tile 0 dequeue to east strip 1,079 ps, +89 ps      1,176 ps, -8 ps
tile 3 grant to west strip   1,073 ps, +104 ps     1,051 ps, +117 ps
============================ ===================== ===================

The dequeue path from tile 4 splits into 215 ps from the tile's clock to its
pin, 491 ps of wire over 450 um with four repeaters, and 486 ps of the strip's
dequeue-buffer write logic, whose cells are still the small ones that
placement leaves before repair. The wire is about half of the 920 ps that the
plan scaled from the two-class path, because that figure held the strip logic
too.

We kept the tile's port budgets at 800 ps in and out, and added no register on
any strip-to-tile path:

* Every tile input has 390 ps or more of slack against the tile's own input
  paths, so the 11 ps by which the worst arrival passes the budget on ideal
  clocks stays inside the tile, and flat timing checks it.
* The two dequeue paths that miss at placement are the same paths as at two
  classes, 95 ps longer. After the clock-tree stage's repair the worst output
  path has +167 ps (tile 0 dequeue) and the worst input path +126 ps (tile 7
  requests), ``make links-top LINKS_STAGE=4_cts``.
* Request to grant therefore stays at 5 cycles (bound 6), the grant and
  dequeue paths and the credit bus close in one cycle through the repeaters
  in the channels, and the credit loop stays at 3 cycles.

Top
---

On views of the placed tile, the top's clock-tree stage failed: the placed
tile has no clock tree, so its view carries a clock insertion of about a
nanosecond, and the tree builder delayed the top's registers to match it (52
levels, 855 ps of skew), after which the SRAM clock step found no ungated leaf.
A top beyond placement needs the routed tile's views, which is how the flow
runs. CI places the top only, on placed-tile views, and is not affected.

On the views of ``c3_tile_route_2`` the top (``c3_top_route_1``) places with
-112 ps on ideal clocks (the same scan-output and strip-input paths as -68 ps
at two classes), has +33.7 ps after the clock-tree repair, and routes with
+68.7 ps of setup and +10.3 ps of hold at the flow's corners and no routing
violations. The die is 613.1 x 301.3 um (aspect 2.03), with column channels of
11.66 um and a middle channel of 11.93 um, and 12 x 6 bumps.

Not checked here: sign-off timing with extracted wires, IR and DRC of both
levels, which come with their sign-off runs.
