Register revision 1 patch on release 1.1.2
==========================================

``eco/error_sources.patch`` adds ERROR_TILES, ERROR_TILES_HI and CONFIG's
REVISION field (Interface specification, Revisions and Error sources) to a
copy of ``rtl/`` and ``tb/``. It was written against the release 1.1 sources
and no longer applied once the AXI slave and the weight table were repaired:
its register hunk met the new masks of the core reset, and its invariant met
the new assertions at the end of the weight table.

The patch was applied to the sources of ``c6d608c`` and that change was
replayed on ``3525234`` with git, which left two conflicts:

* The register view takes the patch's two registers and REVISION beside the
  repaired lines, and ERROR_TILES and ERROR_TILES_HI read 0 while the core
  domain is in reset, as ERRORS does, so that an ERRORS bit and its tile bits
  still agree at every read.
* The invariant ``errors_agree`` joins the weight table's simulation-only
  block and is checked from the edge after the first reset, like the others.

The bench's hunks applied as they were beside the AXI reset cuts run. The
patched bench on the patched RTL, run by hand in a scratch copy (``make
bench``, ``make bench-4state``, ``make bench-4state-own`` and the run
``error_tiles``, which has no make target of its own):

================== ============ ============ ============ ============
runs               Verilator 2  Verilator 3  4-state 2    4-state 3
================== ============ ============ ============ ============
eleven sign-off    PASS         PASS         PASS         PASS
error_sweep        PASS         PASS         PASS         PASS
axi_reset_cuts     PASS         PASS         PASS         PASS
error_tiles        PASS         PASS         PASS         PASS
================== ============ ============ ============ ============

The columns are the simulator and the class count. ``error_tiles`` took
5,413 cycles at two classes.

Not run: the ECO scripts, which were written for the release 1.1 layouts
(README, Late change), the patched netlists, and a check that the tile bits
read 0 in a core reset, which no run of the patched bench reads.
