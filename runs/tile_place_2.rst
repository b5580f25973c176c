Tile placement with the wider port budgets
==========================================

The top's placement put the strip-to-tile request at the farthest tile pin
about 770 ps after the mean clock arrival, while the tile's constraints left
only 500 ps outside the tile. The tile registers every input and output next
to its pins, so the share inside is small and we moved the budget to the
outside.

* Input: the strip register's clock-to-output and up to 297 um of repeated
  wire reach the pin at about 770 ps. We set 800 ps, which leaves
  1250 - 800 - 40 = 410 ps inside for the input buffer, the wire to the tile
  input register and its setup.
* Output: the same wire runs back to a strip register, so the outside needs
  about 770 ps less the clock-to-output plus the strip register's setup,
  about 720 ps. We set 800 ps here too. Inside, a port register's
  clock-to-output and the output buffer take about 150 ps of the 410 ps.

The same run brought in a flow variant of the functional constraints, which
leaves ``scan_en`` free so that hold on the scan paths is repaired with the
functional paths, and timing at both the slow and the fast corner.

============================= ============== ===============
placement (SS, ideal clocks)  500 ps budgets 800 ps budgets
============================= ============== ===============
worst setup slack             +94 ps         +83 ps
total negative slack          0              0
cell area                     not kept       5,500 um²
utilization                   not kept       50.8%
============================= ============== ===============

The worst paths are still the output schedulers' deficit updates, not port
paths. The early sign-off, the
floorplan and scan check and the equivalence of the placed netlist passed
again on this placement. Hold is not judged before the clock tree.
