Top routing
===========

The first clock tree met setup by 1.4 ps and hold by 19.8 ps on estimated
wires, but global routing failed:

::

   [WARNING GRT-1285] 3555 nets must cross the edge of the area from (479.4, 28.5)
   to (490.4, 249.5) um, but at these settings the router counts 1715 tracks across it
   Tightest area (476.5, 144.8) (478.8, 147.1) um: 1513% of what detailed routing can fill
   Total overflow 204480

Cause
-----

The east strip's edge can be crossed only on the M6 bands of tiles 3 and 7
and through the middle channel. The strip-to-tile buses need about 750 such
crossings, but most nets crossed twice: their port buffers, inverters and
repeaters had been pushed out of the strips into the mouth of the middle
channel. The placer keeps cells that are not in a fence out of its box, and
the link fences covered the whole width of the 10 um strips. A trace of
tile 7's st_arr_len[0] showed the inverter after the link register at
(442, 141) um, while the register sat at (492, 229) and the tile pin at
(480, 220).

Fix
---

* The west and east strips grow from 10 to 16 um (die 502.5 x 249.5 um, still
  2.0 times as wide as tall). The link fences take only the half of a strip on
  the pin side, and the south fence the lower half of the south strip.
* The port buffers join their link's fence after global placement.
* Global placement runs without timing. The timed placement met by 42 ps at
  placement but buffered the long nets where the cells stood while spreading,
  and its routed top missed setup by 152 ps. Setup is repaired behind the tree
  instead, with 30 ps in hand, which the routed wires took back.
* Hold repair may add up to 40% buffers. Every port input and every scan link
  between neighbours needs one or two against the strips' skew and the 5%
  derates on a 430 ps tree.
* The last chain holds the AXI flops, so its scan ports are timed against
  clk_axi. Against clk_core, whose strips are clocked about 340 ps later, the
  hold repair put 22 buffers on scan_out[112], which then missed setup by
  35 ps.

Results
-------

All figures are the flow's own, at SS for setup and FF for hold, with
extracted wires at GDS. The tiles' GDS was not merged yet.

============================================ ========= ======== ========= ========== ======
run                                          setup     TNS      hold      overflow   DRC
============================================ ========= ======== ========= ========== ======
10 um strips, full-width fences              +1.4 CTS  0        +19.8     204,480    not run
16 um strips, pin-side fences, untimed       -35.4     -35.4    +4.2      0          0
same, timed global placement                 -151.5    -9,136   +3.6      0          0
AXI chain on clk_axi                         -17.3     -170.5   +8.2      0          0
setup repaired with 30 ps in hand            +102.0    0        +9.6      0          0
AXI tree lengthened, clock ports buffered    +84.2     0        +9.9      0          0
SRAM clocked from an ungated leaf (kept)      +69.1     0        +10.2     0          0
============================================ ========= ======== ========= ========== ======

The last two rows differ in the clock tree (see Top clock tree). Sign-off's
slack check on the next to last showed every shift-mode hold miss that the
flow cannot see, because the flow times functional mode only:

::

   fail output_hold/shift/SS: -0.45274 ns, u_axi_slave.read_q[10] QN to axi_rdata[10]; 40 of 600 endpoints miss
   fail port_skew/shift/SS/scan_clk: 0.60581 ns (at most 0.5), u_axi_slave.read_q[0]/CLK at 0.1533, mean 0.7591
   fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_axi

On the kept layout the same checks pass:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=1.25 setup_slack_ns=0.096175 hold_slack_ns=0.004853

The whole sign-off that ran on the next to last layout found that the SRAM's
clock pin had been hung on the leaf of the nearest weight-table register,
which sits behind the write-data clock gate:

::

   fail macros: 1 of 2954 macro inputs differ from the synthesised netlist: u_weight_table.u_sram.u_macro/clk

The SRAM now takes the nearest leaf that comes from its own root through tree
buffers alone (that of tile_reset_q[2], 10.9 um away). The kept run has
40,215 standard cells (4,752 um2, 15.0% SLVT), 8,403 of them hold buffers.
Global routing leaves 17,165 tracks over the adjusted capacity, all within
the free tracks, and the detailed route ends with no violation. The
placement reads -116 ps before the tree, as no setup repair runs there. The
sign-off figures above are those of the next to last layout.

Sign-off's placement, macros and grid checks pass on the kept layout. Its
routing check does not:

::

   fail rules/Lef58EolKeepOut/M4: 756, _03511_ and inst:g_tile[7].u_tile at 377.652 197.664 um and 755 more
   fail rules/Lef58EolKeepOut/M5: 1744, _03564_ and inst:g_tile[7].u_tile at 441.024 143.736 um and 1743 more

Every marker lies within 0.1 um of a tile pin. The tile's abstract lists each
M4 pin shape again among its obstructions, and on M5 keeps the tile's own
wire as an obstruction right behind the pin, so the end of any top wire that
lands on a pin meets an obstruction. The router does not count these. The
abstract is the tile flow's, and both rows stand in the pending list.

Not checked
-----------

Of sign-off, only slack, clocks, electrical, placement, macros, grid and
routing ran on the top, with the tile's views and routed GDS from the tile
flow. Crossings, power, IR, DRC, LVS and the levels check were not run, and
the SRAM's timing rests on its typical view.
