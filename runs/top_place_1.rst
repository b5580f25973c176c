Top placement on the real tile outline
=======================================

With the placed tile's views (108.864 x 103.68 um) the top missed setup at
placement by 69 ps at SS with ideal clocks. Two paths failed:

::

   g_tm_link[15].u_tm_link.u_grant_buffer.entry_q[3] -> tm_gnt_len[93]     -69.2
     599.2 data arrival, 530.0 required, seven buffers of about 60 ps each
   g_tm_link[6].u_tm_link.req_arr_len[5] -> g_tile[3].u_tile/req_arr_len[5]   -31.7
     1087.0 data arrival, INVx1 of 161 ps in a chain of 13 buffers

Cause
-----

* The strip script clamped each register into its strip in x only, so a
  link register kept the height that the free placement gave it, often beside
  the middle channel and far from its own pins.
* The macro step leaves soft blockages in the strips beside the mirrored row,
  which admit only buffers, so links 8 to 15 had hardly any room by their pins.
* The platform prices every signal wire at 32 ohm/um. The top's long nets can
  cross a tile only on its free M6 bands or on M7, at about 12 ohm/um. The
  repair answered the high estimate with about 10,000 small buffers.

Fix
---

* Each link's registers, and the logic between them and its pins (found by a
  trace from each port to the first register), are fenced into the band of
  that port's pins. The credit bus is fenced beside the middle channel in the
  east strip, and the table and AXI registers in the south strip. The soft
  blockages that meet a fence are removed.
* Signal wires are estimated on M6 across and M7 up (flow/top/wire_rc.tcl),
  clock wires on M5.

Results
-------

=========================================== ======== ======== =========
placement (SS, ideal clocks)                WNS (ps) TNS (ps) hold (ps)
=========================================== ======== ======== =========
registers clamped, platform wire values     -69.2    -130     -18.9
fences by port band, M6 and M7 wires        +23.5    0        -21.6
same, with the top's scan chains stitched   -42.6    -42.6    -7.3
=========================================== ======== ======== =========

After scan the worst path ran from the west strip to tile 7 (req_ans_fix),
where a scan flop drove 14 fF. The layout that was kept later places without
timing and repairs behind the tree (see Top routing), and reads -116 ps here,
because no setup repair runs before the tree. The figures at placement are
taken with the placed tile's views, whose input budget was then still below
the 800 ps of the routed tile.
