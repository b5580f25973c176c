Third whole sign-off of the tile
================================

The tile passes its whole sign-off (``SIGNOFF PASS fsched_tile``, 26 checks,
21 minutes on 8 jobs). The run read the RTL and bench of ``4f433b0``: the
deeper link buffers in the top's strips (the tile's bench simulates them as
RTL), the package with 11 top scan chains, and the backpressure run's
ready-drop check. The layout is still that of ``f34604c``, since synthesis of
the tile gives the same netlist from this RTL, byte for byte.

================ ===================== =====================
check            second run (6836987)  third run (4f433b0)
================ ===================== =====================
gatesim          22 of 22              22 of 22
mutants          25 of 30, control     28 of 30, control
                 18 of 20              16 of 20
coverage         not judged            100% of 155 lines,
                                       100% of 75 branches
IR, VDD and VSS  0.17%, 0.19%          0.174%, 0.214%
power            3.00 mW               3.02 mW
setup, hold      +34 ps, +17 ps        +34 ps, +17 ps
================ ===================== =====================

The two surviving mutants of the full draw are a clock gate's test enable,
inverted (power only in functional mode), and one prefix term of an output
pick stuck at 0. The four control survivors are a credit compare stuck at 1,
an unanswered-count bit and two more in the same groups (``mutants.csv`` of
the run). The run's lines, short, are in ``signoff_fsched_tile.txt``.
