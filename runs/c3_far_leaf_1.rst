Far-leaf step limited to clock pins (trial)
===========================================

The timing summary of ``make_signoff_c3_6`` read 160.6 ps of clock slew at SS
at ``u_weight_table.u_weight_gate.icg/CLK`` and a latest ``clk_core`` sink at
629 ps. The far-leaf step of ``flow/top/post_cts.tcl`` takes every sink of a
leaf net that is not an output or a block for a register. On the
derivative's top the tree builder had given ``clknet_leaf_7__04799_`` the
inputs of two leaf buffers and the weight gate, 65 to 180 um from its driver,
and the step placed one BUFx4 at their centre, under 1 um from that driver:

::

   3 registers of clknet_leaf_7__04799_ moved behind far_leaf_buffer_0
   net far_leaf_net_0: far_leaf_buffer_0 Y (310.662, 63.18)
     u_weight_table.u_weight_gate.icg CLK (286.416, 8.37)
     clkbuf_leaf_8__04799_ A (293.814, 14.31)
     clkbuf_leaf_9__04799_ A (385.614, 167.4)

The trial keeps only sinks whose pin the cell library's LEF declares USE
CLOCK, which are the clock pins of registers and clock gates. The one-line
change was made in scratch copies of ``1c2c536`` whose build folders held
the release runs' layouts, and each top was laid out again from its
floorplan. It is not committed, because it changes the derivative's top
after its release run.

* Two classes: the step moves the same 4 registers, and the routed DEF is
  byte for byte that of ``make_signoff_9`` (``2aefb3a8a48489cc``).
* Three classes: only the gate moves behind ``far_leaf_buffer_0``; the DEF
  becomes ``0dc1c6cf98837c5b``. Sign-off's slack, clocks, electrical and
  parasitics checks passed on it (the rest was not run), and the project's
  timing summary of the top agreed with sign-off within 0.73 ps.

================================== ===================== =====================
derivative's top                   ``make_signoff_c3_6`` trial
================================== ===================== =====================
setup (SS) / hold (FF)             +69.8 / +7.4 ps       +57.9 / +8.1 ps
``clk_core`` insertion at SS       485.0 / 508.7 / 629.4 487.4 / 512.3 / 551.2
(least / mean / most)
skew at SS                         144.4 ps              63.8 ps
highest clock slew at SS           160.6 ps (gate)       67.3 ps (register)
worst port register from its mean  57.1 ps               29.2 ps
================================== ===================== =====================

The setup slack dropped by 12 ps with the new placement and repair, and its
worst path is still a ``tm_gnt_ready`` input. The change belongs in the next
release, with a release run of both designs.
