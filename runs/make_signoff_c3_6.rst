Derivative's release run of release 1.1.2
=========================================

A clean clone of ``1c2c536`` on an empty build folder ran ``make signoff-c3
SIGNOFF_ARGS="--release -j 6"`` in 3 h 11 min, beside the two-class release
run (``make_signoff_9``). It is the first release run after the records of
the top's cell area and synthesized cells were renewed from
``make_signoff_c3_5``.

::

   SIGNOFF PASS fsched_c3_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fsched_c3: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   top south_strip   1.630   1.601  axi_reset_cuts   +1.8%   pass
   power of the bench runs: PASS, 13 runs, 31 regions, virus is the highest
   in every region and at the sign-off instance
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

The tile's DEF is ``0beba4aac69280dc`` (release 1.1) and the top's
``83d1709823e7b4f8``, as in ``make_signoff_c3_5``; the synthesized netlists
are also unchanged (``4971f38a54adc046``, ``0c1c1adc259a8fbf``). The hand-off
is tied to both passed reports (``a28d9fc30a0550eb``, ``07722fde23bedfcf``)
and the read-back of the top's LEF and Liberty found 0 differences
(``runs/handoff_readback_c3.txt``).

================================= ===================== =====================
figure                            ``make_signoff_c3_4`` ``make_signoff_c3_6``
================================= ===================== =====================
tile setup (SS) / hold (FF)       +36.2 / +16.0 ps      +36.2 / +16.0 ps
top setup (SS) / hold (FF)        +68.2 / +4.5 ps       +69.8 / +7.4 ps
flat setup (SS) / hold (FF)       +34.6 / +3.1 ps       +34.6 / +7.3 ps
tile power in the virus           8.05 mW               8.06 mW
top power in the virus            91.2 mW               91.6 mW
top drop at the SRAM (VSS)        1.123%                1.122%
flat drop, all cells (VSS)        1.264%                1.264%
top cell area                     4,980 um2             5,122 um2
top SLVT share                    11.4%                 16.5%
coverage, top bench               99.05%, 98.86%        99.12%, 98.95%
mutants, tile draw                27 of 30, 20 of 20    27 of 30, 20 of 20
mutants, top draw                 28 of 30, 18 of 20    28 of 30, 18 of 20
smallest lead of the virus        9.5%                  1.8%
bench time, tile / top run        33.0 / 32.8 s         44.4 / 38.8 s
================================= ===================== =====================

Two findings stay open.

* The power check judged the new run ``axi_reset_cuts`` for the first time.
  In the top's south strip, which holds the AXI slave and the weight table,
  this run of AXI resets, table accesses and commits comes within 1.8% of the
  virus (1.601 against 1.630 mW); which of its parts draws the most there was
  not broken down. The check passes, since it allows no tolerance either way,
  but the lead that kept the virus the IR load everywhere is now thin there.
  At two classes the same run is 14.2% under the virus.
* The timing summary of the top reads a clock slew of 160.6 ps at SS (88.8 ps
  at FF) at the clock pin of the weight table's gate ``u_weight_gate``, and
  the latest ``clk_core`` sink at 629 ps against a mean of 509 ps. Cause: the
  far-leaf step of the top's clock-tree script counts every sink of a leaf net
  that is not an output or a block as a register. The tree builder gave
  ``clknet_leaf_7__04799_`` two leaf buffers and that gate, 65 to 180 um
  from its buffer, and the step hung the three behind one BUFx4 placed at
  their centre, under 1 um from the leaf buffer itself, so a weaker buffer
  now drives the same net, about 260 um in half-perimeter. Sign-off's clock slew item reads register clock
  pins at TT (worst 51.5 ps of 60) and passed; its port skew item found the
  weight bus register ``weight_data[46]``, clocked behind that gate, 57.1 ps
  after the mean at SS, of the 62.5 ps allowed. The two-class top's far-leaf
  nets hold registers only (both reset synchronizers and two tile reset
  registers). The fix, leaving buffers and inverters out of the far sinks, would
  lay out the derivative's top again and needs its own release run, which
  this session did not make.

The bench times were taken beside the two-class release run. The tile's
44.4 s is over the 40 s target, as in ``make_signoff_c3_5``; sign-off notes
the time and does not judge it.
