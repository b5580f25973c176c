Tile on its 56% outline
=======================

The first outline, 108.864 x 103.68 um, was sized from estimates of the clock
tree (2%) and repair (10%). On the frozen netlist those came out smaller, and
the routed tile filled only 53.5% of its core (``signoff_fsched_tile_3``),
where the specification asks for near-square tiles at 56% and at most
10,800 um².

Change
------

The floorplan script now grows the synthesized area, with scan flops swapped
in, by the growth that the routed tile showed on this netlist (5,746.8 um² of
cells over 4,938.5 + 374.3 um², a factor of 1.0817), adds the taps, and takes
the near-square outline on the row and site grids whose final utilization
comes nearest 56%. The netlist is unchanged (synthesis gives it byte for
byte), and the pin, band, strap and tap scripts read the outline from the
database, so no other script changed.

The M6 bands keep 540 of 1,620 tracks, and the two pick columns keep their
five extra M5 straps each, placed from the new core width by the grid script.

Results
-------

The flow's figures are setup at SS and hold at FF from its final report. The
sign-off figures are from ``signoff_fsched_tile_4``.

=========================== ====================== ======================
figure                      tile_route_1           tile_route_2
=========================== ====================== ======================
outline                     108.864 x 103.68 um    103.68 x 103.68 um
die area                    11,287 um²             10,750 um²
placed utilization          50.8%                  53.4%
global route overflow       0                      0 (M6 at 24% of its
                                                   free tracks)
cells, routed               45,281                 44,787
cell area, taps left out    5,746.8 um²            5,751.6 um²
final utilization           53.5%                  56.3%
setup, flow / sign-off      +25 / +34 ps           +40 / +50 ps
hold at FF, flow / sign-off +16 / +17 ps           +15 / +15 ps
router DRC                  0                      0
SLVT share                  3.3%                   2.8%
IR, VDD and VSS             0.174%, 0.214%         0.174%, 0.181%
power in the virus run      3.02 mW                2.97 mW
=========================== ====================== ======================

The smaller tile shortened the wires inside each scheduler's flow bank, so
setup improved by 16 ps. The worst path still runs from one queue's deficit
through an output scheduler's pick to another queue's deficit. The mean clock arrival at the tile's port registers is
186 ps at SS (192 ps before), with 9 ps of port skew.

``signoff_fsched_tile_4`` passes every check (27, with the outline goal). Its
bench, coverage and mutant figures are not quoted here, because the bench was
being changed in the checkout while it ran. Those figures are taken from the
clean ``make signoff`` run that follows.
