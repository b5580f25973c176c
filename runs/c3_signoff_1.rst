First sign-off of the three-class derivative
===========================================

Commits ``02d073f`` to ``645b8fe``, layouts of ``c3_tile_route_2`` and
``c3_top_route_1``, with the bench and virus of release 1.0. The tile ran whole
(``make signoff-tile-c3``, 58 minutes at ``-j 8``). The top's run
(``make signoff-top-c3``) was stopped during DRC after 75 minutes, to free the
machine for the two-class sign-off, so it wrote no report. Its figures below
come from its logs.

Tile
----

``SIGNOFF FAIL`` on bench, coverage, mutants and gate simulation, all for one
cause, and on the record, which had no row for the new level yet. Every layout,
timing and decks check passed:

================== ==================================================
figure             ``fsched_c3_tile``
================== ==================================================
die                136.512 x 129.6 um, 56.1% of the core in cells
setup, SS          +36.2 ps (func), +6,721 ps (shift)
hold, FF           +16.0 ps
clock              220 ps insertion, 22 ps skew, 43.7 ps slew at SS
power, virus       7.65 mW (release-1.0 virus)
static IR          0.355% (2.24 mV), limit 1.2%
DRC                0 violations (19,077 stock markers not judged)
================== ==================================================

The bench failed in ``sustained`` and ``fairness``, in the check that every
pair of adjacent flows is seen to wrap with both preferred::

   ERROR bench cycle 23783: adjacent pairs:  input scheduler 0 never wrapped
   to flow 2 with flow 3 preferred too

The check paired even and odd flows as at two classes. It now takes each
class in turn (commit ``e7d4206``), and the derivative's bench passes all 15
items with 16.0 grants and 16.0 dequeues a cycle, 5 cycles from request to
grant and 3 from dequeue to credit (``signoff run signoff/fsched_c3.toml
--only lock,design,bench``). The RTL was not at fault.

Top
---

Passed before the stop: lock, size, placement, structure, design, equivalence,
crossings, grid, parasitics, electrical, slack (36 items), corners, rtl, LVS,
clocks, exceptions, constraints, SDC, power, macros, IR and routing. Bench,
coverage, mutants and gate simulation failed on the same bench check as the
tile. DRC, levels and the record did not run.

The top's worst static drop is at the SRAM, 6.10 mV (0.97%) on VDD and
7.05 mV (1.12%) on VSS, against the top's share of 1.2%. At two classes the
SRAM stands midway between a VDD and a VSS bump. Its offset from the centre
channel was kept, and on the wider die it now lies nearer a VDD bump than a
VSS one, so its VSS drop is the higher. The stronger virus will raise the
top's own power, so the SRAM's place must be derived again from the new bump
map before the derivative can pass.

Not run: the project's checks on the derivative (flat timing, IR at
clock-tree cells and flat sums, skew across levels, scan shift, SLVT share,
power of every run per region), its timing reports and its hand-off.
