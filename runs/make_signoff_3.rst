make signoff on the 56% tile
============================

``make signoff`` ran from a clean clone of ``d742eb8`` placed beside the
locked limits, so that each level's lock check compared them, on the
machine's 15 cores with the Makefile's thread counts (8 for the tile, 4 for
the top). It passed in one piece in 78 minutes:

* ``fsched_tile``: SIGNOFF PASS, 28 checks, the outline goal and the recorded
  figures among them.
* ``fsched``: SIGNOFF PASS, 30 checks, with the tile's sign-off as its level
  below.
* The hand-off views, and every project check: scan shift of 13 and 115
  chains, SLVT share, the four-state reset check, flat timing of every path,
  IR at clock-tree cells with the flat sums, and clock arrival across levels.

The tile and top DEFs are byte for byte those of ``tile_route_2`` and
``top_route_9``, and every figure equals those of ``signoff_fsched_tile_4``
and ``signoff_fsched_4`` except the bench's run time, which this clean run
read as 21.4 s at the top (25.6 s before).

The first clean run, ``make_signoff_2`` from ``15de39b``, passed every check
of substance at both levels, the project's checks too, but failed the record
check at both levels (and the top's levels check with it). Its
``runs/signoff.csv`` still held the first outline's die, core and wire figures,
because the sign-off runs that record them had written the new figures into
the working checkout only. They were committed in ``d742eb8``.

========================== ============== ==============
figure                     fsched_tile    fsched
========================== ============== ==============
die                        10,750 um²     120,196 um²
setup, func SS             +50.2 ps       +57.5 ps
hold, FF                   +15.1 ps       +8.6 ps
IR, worst rail             0.181%         1.048% (SRAM)
power, virus run           2.97 mW        42.1 mW
coverage, lines, branches  100%, 100%     99.1%, 98.9%
mutants, all and control   29/30, 18/20   28/30, 18/20
========================== ============== ==============

The sign-off excerpts are in ``signoff_fsched_tile.txt`` and
``signoff_fsched.txt``.
