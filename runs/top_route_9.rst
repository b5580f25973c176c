Top on the 56% tile
===================

The top was built again on the views of the tile of ``tile_route_2``
(103.68 x 103.68 um). Nothing in the top's scripts changed. The floorplan
script reads the tile's size from its LEF, so the columns moved in by
5.184 um each and the die shrank from 502.524 to 481.788 um. The strips, the
link fences, the channels and the SRAM's place relative to the centre channel
are as in ``top_route_8``. The bump array stays centred on the die, so its
columns moved by 10.4 um and the SRAM still stands 27.9 um east of a VDD bump
and 22.1 um west of a VSS bump of the south row. The bump sources were written
again from the new floorplan.

Sign-off ran in ``signoff_fsched_4`` and passed every check (29). The first
attempt at that run was stopped by the machine running out of memory while
other simulation builds ran beside it, and was started again with fewer jobs.

Results
-------

============================= ====================== ======================
figure                        signoff_fsched_3       signoff_fsched_4
============================= ====================== ======================
die                           502.524 x 249.48 um    481.788 x 249.48 um
die area (goal 122,000 um²)   125,370 um²            120,196 um²
aspect                        2.01                   1.93
channels, columns and row     11.664, 11.928 um      11.664, 11.928 um
utilization, tiles as macros  77.7%                  77.2%
placed cells                  45,635                 43,431
SLVT share                    13.3%                  8.5%
setup, func at SS             +58.3 ps               +57.5 ps
hold, FF                      +6.6 ps                +8.6 ps
clock slew at TT (60 ps)      46.4 ps                54.8 ps
port registers, clk_core SS   mean 455 ps, 18.1 ps   mean 443 ps, 13.3 ps
IR, VDD and VSS (1.2%)        1.037%, 0.925%         1.048%, 0.899%
power in the virus run        43.01 mW               42.10 mW
router DRC                    0                      0
DRC deck markers              0                      0 (245 of 1,225 windows)
============================= ====================== ======================

The shorter strip-to-tile wires took repair buffers out (2,200 fewer cells,
and two fifths of the SLVT cells). Setup stays where it was. The worst path
is now a credit bus register into tile 0. The worst
point of each rail is still the SRAM, 0.011 points higher on VDD and 0.026
lower on VSS. The clock slew rose to 54.8 ps at the reset register that
feeds the eight tiles, a register far from its leaf, which is within the
60 ps limit but is the figure with the least margin.

The project's checks on these runs (``make checks``) all pass. Flat timing
now judges every path with the top's own reference: setup +42.8 ps (func,
SS), hold +8.4 ps (inputs, shift, FF). The flat IR sums over every supply pin
of each tile are 0.565% on VDD (tile 2) and 0.512% on VSS (tile 1), against
2.4% for all cells and 1.6% for clock-tree cells. The tiles' registers are
clocked 21.8 ps before the port registers on average at SS, and the port
registers lie within 13.8 ps of their mean.
