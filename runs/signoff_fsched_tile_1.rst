First sign-off of the routed tile
=================================

We ran the whole sign-off once on the final DEF and GDS of the first routed
tile (see First routed tile), with ``--record``, which wrote the main figures
to ``runs/signoff.csv``. It took 21 minutes on 8 cores. The verdict was
SIGNOFF FAIL, with 24 checks passed and two failed, neither of them in the
layout or its timing. ``runs/signoff_fsched_tile.txt`` keeps the console
lines, with the list of gatesim items and the figures cut short.

Results
-------

=========================== ============== ===========================
figure                      sign-off       limit
=========================== ============== ===========================
setup slack, func SS        +34 ps         0
hold slack, func FF         +17 ps         0
hold slack, shift FF        +17 ps         0
clock latency, SS mean      192 ps
clock skew / port skew      15 ps / 6 ps   within 5% or 30 ps of mean
clock-pin slew, TT          37.7 ps        60 ps
static IR drop              0.21% (1.3 mV) 1.2%
router markers, DRC         0, 0           0 (17,730 stock markers)
cell area, utilization      5,747 um², 54% 56% planned
power, virus run at SS      3.0 mW
=========================== ============== ===========================

The layout checks (placement, grid, routing, drc, lvs), the timing checks in
both modes and the equivalence and RTL proofs all passed. The bench passed
through the top's testbench with the tile RTL, with 100% of lines and 96% of
branches covered.

Failures
--------

* ``gatesim``: every run from random starts 1 and 3 stops at 1 ns on the no
  overflow assertion of the top's link buffers (``fsched_link_buffer.sv``
  line 96), on the synthesized and the final tile netlist alike. Random
  start 2 and the all-ones start pass all 22 runs. The assertion holds only
  once the core reset has reached the buffer, so this is the top's RTL
  assertion firing before reset, not a fault of the tile netlist.
* ``mutants``: the check could not start, because the bench fails on the RTL
  as Yosys reads it. In ``test=sustained`` every port's grant and dequeue is
  charged 1 unit at cycle 3827 where the head was 19 to 36 (192 checks), and
  ``test=errors`` counts 16,392 dequeues of the overfilled queue where 8 are
  due. The same RTL passes in Verilator, so the difference lies in how the
  two tools read one construct, which we have not found.

Both stand in ``signoff/pending`` with these figures.

Not judged
----------

* Antennas (the kit has none), macros, levels, goals and faults were N/A.
* The DRC deck ran on 36 of the die's 121 windows.
* IR drop at the tile's clock-tree cells (its 0.4% share) is for the
  project's own script. The 0.21% worst drop over all cells is below it.
* The power figure comes from a simulation without cell delays, so glitch
  power is left out.
