Two-class sign-off on the per-region virus
==========================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``6362866``,
placed beside the locked limits so that the lock was compared, with the
hand-off tied to the runs ``make_signoff_5/fsched_tile`` and
``make_signoff_5/fsched``. The virus and the power check changed since release
1.0 (``runs/power_virus_3.rst``, ``runs/power_virus_4.rst``), and the virus
raised the tile's power by 9% and the top's by 23%, outside the record's band.
The figures were recorded first on the release-1.0 layouts in the main build
(``record_fsched_tile_6``: whole tile run, SIGNOFF PASS, 5.62 mW, IR 0.248%;
``record_fsched_6``: the top's power and IR, 71.3 mW, 1.08% on VDD and 0.92%
on VSS at the SRAM), because ``--release`` and ``--record`` cannot share a
run.

Tile
----

The clone rebuilt the tile from the RTL. Its synthesized netlist and routed
DEF are byte for byte those of release 1.0:

========================= ================== ==================
file                      release 1.0        ``make_signoff_5``
========================= ================== ==================
synthesized netlist       938711c95e3f6b5a   938711c95e3f6b5a
routed DEF                5dfaa914bc53cee9   5dfaa914bc53cee9
========================= ================== ==================

::

   SIGNOFF PASS fsched_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

Setup +50.2 ps at SS, hold +15.1 ps at FF, 56.3% utilization, 5.62 mW in the
virus and a static drop of 0.248%, with mutants caught at 96.7% (29 of 30) and
the control draw at 90% (18 of 20), as before.

Top
---

The top's sign-off, timing reports, hand-off and project checks were still
running when this record was first written.
