Two-class release run of release 1.1.2
======================================

A clean clone of ``1c2c536`` on an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` in 2 h 21 min, beside the derivative's release run
(``make_signoff_c3_6``). It is the first release run after the records of
the top's cell area and synthesized cells were renewed from
``make_signoff_8``, whose top had failed only that record.

::

   SIGNOFF PASS fsched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS fsched: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   PASS  record       25 of 25 items passed, 0 s
   power of the bench runs: PASS, 13 runs, 31 regions, virus is the highest
   in every region and at the sign-off instance
   make signoff passed: signoff-tile abstract-tile signoff-top timing-reports
   handoff checks

Every file that the layouts rest on came out byte for byte as in
``make_signoff_8``, which was built at ``3525234`` and ``3197417``:

========================= ================== ==================
file (SHA-256)            ``make_signoff_8`` ``make_signoff_9``
========================= ================== ==================
tile synthesized netlist  938711c95e3f6b5a   938711c95e3f6b5a
tile routed DEF           5dfaa914bc53cee9   5dfaa914bc53cee9
top synthesized netlist   29ef0765403a909f   29ef0765403a909f
top routed DEF            2aefb3a8a48489cc   2aefb3a8a48489cc
========================= ================== ==================

The tile's DEF is that of release 1.1. The hand-off is tied to both passed
reports (``17943dd156cc2cdb``, ``5a2844d6889c349a``), and the read-back of
the top's LEF and Liberty found 0 differences (``runs/handoff_readback.txt``).
The power check judged the new run ``axi_reset_cuts`` for the first time: it
is the highest other run in the south strip, 14.2% under the virus. The
smallest lead of the virus is now 12.1%, in the east strip over ``latency``
(13.5% in release 1.1).

================================= ================== ==================
figure                            ``make_signoff_7`` ``make_signoff_9``
================================= ================== ==================
tile setup (SS) / hold (FF)       +50.2 / +15.1 ps   +50.2 / +15.1 ps
top setup (SS) / hold (FF)        +57.5 / +8.6 ps    +44.9 / +6.2 ps
flat setup (SS) / hold (FF)       +42.8 / +8.4 ps    +44.8 / +6.3 ps
tile power in the virus           5.65 mW            5.64 mW
top power in the virus            71.5 mW            72.1 mW
top drop at the SRAM (VDD)        1.084%             1.084%
flat drop, all cells (VDD)        0.945%             0.944%
top cell area                     4,970 um2          5,139 um2
top synthesized cells             14,334             14,379
top SLVT share                    8.5%               9.5%
coverage, top bench               99.05%, 98.86%     99.12%, 98.95%
mutants, top draw                 28 of 30, 18 of 20 28 of 30, 18 of 20
smallest lead of the virus        13.5%              12.1%
bench time, tile / top run        18.3 / 18.0 s      25.5 / 23.0 s
================================= ================== ==================

The bench times were taken beside the derivative's run at a load of 10 to
15 on 15 cores. The top's worst setup path is now an input, ``tm_gnt_ready``
into a grant buffer entry. In sign-off's clocks check the latest core port
register is the core reset synchronizer's second stage, 44.9 ps after the
mean of 425.4 ps at SS (62.5 ps allowed; 13.3 ps in release 1.0). Since
``3197417`` the synchronizers sit on a clock buffer of their own beside the
SRAM's leaf. The project's skew check counts them among the top's other
registers (latest 470.2 ps) and finds its 3,792 port registers within
20.1 ps of their mean.

Nothing was waived or left unchecked beyond the estimates that the README
lists.
