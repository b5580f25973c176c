Top routing with the SRAM's own grid
====================================

This build answers the two failures of ``signoff_fsched_2``: the SRAM's VDD
drop (1.45% against the level's 1.2%) and V4 spacing markers at the tile pins.
The causes are in that run's record.

Changes
-------

* The SRAM's macro grid has M5 straps at 1.08 um, M6 at 2.16 um and M7 at
  2.7 um, twice the density of the strip's grid, joined down to its M4 rails
  and up to the top's M8.
* The SRAM's pin edge moves from x = 265.248 um to x = 245.808 um, the west
  side of the centre channel, midway between the VDD bump at x = 227 um and
  the VSS bump at x = 277 um of the south row.
* The tile's abstract adds every cut within 0.6 um of the tile's edge to its
  obstructions (398 cuts on V2 to V5).

Drop at the SRAM
----------------

Each variant was built to GDS in a scratch folder and its grid solved with the
instance powers of ``signoff_fsched_2`` and the same bump feed points. The
figures are the drop at the SRAM, the top's worst point in every variant.

========================================== ========= =========
variant                                    VDD       VSS
========================================== ========= =========
strip grid, x = 265.248 (signoff_fsched_2) 9.12 mV   5.80 mV
M5 at 1.08 um and M6 at 2.16 um            7.48 mV   n/a
and M7 at 2.7 um                           7.15 mV   n/a
and the SRAM at x = 245.808 (kept)         6.55 mV   5.85 mV
========================================== ========= =========

The level's share is 7.56 mV (1.2% of 0.63 V).

Results
-------

The flow's own figures, setup at SS and hold at FF. Global route read
-12 ps on its estimates, and the extracted layout met with 55 ps.

=================== ============== ==============
figure              top_route_7    top_route_8
=================== ============== ==============
setup WNS           +33 ps         +55 ps
hold WNS            +9 ps          +7 ps
cells               46,266         45,635
SLVT share          9.9%           13.3%
router DRC          0              0
=================== ============== ==============
