AXI reset repair
================

Three faults of the AXI slave and its handshake with the weight table, all in
the top's own logic and present since release 1.0 at both class counts:

* An access whose valids fell while its ready was high, as a master's do when
  it enters reset, was carried out. ``S_TAKE_WRITE`` and ``S_TAKE_READ`` went
  on to decode without looking at the valids at the edge that ends the ready,
  and the slave's own reset came two to three AXI cycles after the pin.
* After an AXI reset cut a table access that waited in the core (behind the
  clear or a copy), the next access took the cut access's acknowledge as its
  own: it was answered OKAY and never carried out. The table took a request
  only while it held none, and the slave started a new access on a low
  acknowledge alone.
* STATUS read 0x5 (CORE_RESET with BUSY) in the first read of a core reset,
  and COMMITS and ERRORS their old values, since those registers clear one
  edge after the reset register that CORE_RESET reads.

The repair (``fead1b1``): the slave goes on only if the valids are still high
at the end of the ready, the table's new ``pending`` output (an access held or
acknowledged) keeps the slave from taking any access until the cut one is
done, and the register view masks BUSY, COMMITS and ERRORS with the core
reset. The specification says that an access transferred before the reset is
carried out whole, that one never transferred is not, and that the readies can
stay low after an AXI reset for up to 272 ``clk`` cycles (336 at three
classes). Four simulation-only assertions were restored or added in the same
release (``a43d0e0``), and both synthesized tiles stayed byte for byte as
released.

The new run ``axi_reset_cuts`` fails on the RTL before the repair with the
same 11 errors in Verilator and in the four-state simulator at both class
counts, for example::

   ERROR bench cycle 298: axi_reset_cuts A table write, reset in cycle 1: 0x184 reads
   0x9eacd16b after the reset, expected 0xf8c6a6f8, since the write was not transferred
   ERROR bench cycle 2866: axi_reset_cuts B table read cut behind the clear: 0x0e0
   reads 0x00000000 after the reset's write of 0x79a46e76
   ERROR bench cycle 11108: axi_reset_cuts C rst_n falling 19 clk cycles after the
   commit's response (cycle 10959): STATUS read 2, answered 24 clk cycles after the
   commit's response, reads 0x00000005, not CORE_RESET alone

=============================== ================ ===================
``axi_reset_cuts``              before repair    after repair
=============================== ================ ===================
Verilator, two classes          FAIL, 11 errors  PASS, 4.0 s
Verilator, three classes        FAIL, 11 errors  PASS, 6.4 s
four-state, two classes         FAIL, 11 errors  PASS, 1.8 s
four-state, three classes       FAIL, 11 errors  PASS, 3.4 s
longest wait for a ready        not reached      107 / 169 clk cycles
=============================== ================ ===================

The repaired slave first failed every run in Verilator at its first STATUS
read. The bench's AXI master drove at the rising edge, and the DUT's AXI
flops, clocked a few delta cycles later through the clock mux, saw ARVALID
already low at the edge that should take the read. The master now drives and
decides transfers while ``clk_axi`` is low, and drops its valids at once when
``rst_axi_n`` falls. The cuts run's resets were moved a quarter ``clk`` period
after a falling edge, since at the falling edge itself the master saw them an
AXI cycle late, and the four-state simulator then cut the read that followed.
With both, every run passes in both simulators at both class counts, with the
random-start resets.

Two layouts followed at each class count on the released tiles, whose DEFs
came out byte for byte as released (``5dfaa914…``, ``0beba4aa…``). The
derivative's first top missed hold by 0.4 ps on a scan link of the credit bus,
and the top flow gained a post-route hold stage:

================== ====================== ======================
sign-off slack     ``fsched``             ``fsched_c3``
================== ====================== ======================
first top          +69.3 / +5.8 ps        +71.6 / -0.4 ps
post-route stage   +69.3 / +8.9 ps        +68.2 / +8.2 ps
buffers added      15                     150
================== ====================== ======================

Not checked here: cuts under traffic, resets that fall at an edge of
``clk_axi``, and stalled response readies (verification notes, Weaknesses).
