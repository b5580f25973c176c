Second whole sign-off of the tile
=================================

The first whole sign-off of the tile failed gate simulation from two of its
three random starts. The top's link buffers, simulated as RTL around the tile
netlist, carried an overflow assertion that fired at the first clock edge of
a random start, before the core reset reached them. The tile's credit and
occupancy assertions had the same weakness in four-state runs. We dropped the
link buffer's assertion, whose case the bench's backpressure run counts at the
ports, and made the other two one-cycle steps (a legal value stays legal),
which hold from any start (commit ``50ed374``).

The same run could not draw mutants, because the bench then failed on the
RTL as Yosys reads it. That run read a working copy of the bench in the
middle of an edit. In the second run the bench (``cff6e6e`` with further edits
in progress to the two partner models) passed there and the mutants were
drawn.

The layout was not rebuilt: the change touched assertions only, which
synthesis does not read.

================ ===================== =====================
check            first run (95d9af1)   second run (6836987)
================ ===================== =====================
gatesim          0 of 22               22 of 22
mutants          not drawn             25 of 30, control 18 of 20
every other      passed                passed
================ ===================== =====================

The mutant bar is 26 of 30. The five survivors are listed in
``signoff_fsched_tile.txt``. Two need per-scheduler tests that the bench does
not have yet (an error bit of one scheduler, and a deficit pushed past its
12-bit range by a partner that breaks the link rules), one is a clock gate's
test enable (power only), and two sit in one pick's prefix logic and one
backlog compare. The row stays in the pending list.
