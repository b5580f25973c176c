First routed tile
=================

This run took the placed tile through the clock tree, global and detailed
routing, filler cells and the GDS merge in one pass, with no stage repeated.
Every stage was timed at the slow (SS) and fast (FF) corners, with the port
budgets read again behind the tree so that they count from the mean clock
arrival.

Settings
--------

* Clock tree of BUFx12 cells, clock wires priced on M5, skew bounded at
  40 ps and register clock slew aimed at 60 ps.
* Timing repaired after the tree and on global routes, setup at SS and hold
  at both corners with a 20 ps hold margin.
* Routing on M2 to M6 with the four M6 bands blocked. No signal segment of
  the final DEF lies in a band, and the abstract keeps them open.

Results
-------

=================== ========= ============ ======= ========
figure              tree      global route final   sign-off
=================== ========= ============ ======= ========
setup WNS at SS     +28 ps    +13 ps       +25 ps  +34 ps
setup WNS at FF     +270 ps   +273 ps      +281 ps +280 ps
hold WNS at SS      +44 ps    +47 ps       +45 ps  +44 ps
hold WNS at FF      +19 ps    +20 ps       +16 ps  +17 ps
TNS                 0         0            0       0
clock latency, SS   184-238   183-239      168-220 192 mean
clock latency, FF   103-136   103-139      95-128  110 mean
register skew, SS   54 ps     56 ps        52 ps
register skew, FF   33 ps     36 ps        33 ps
overflow                      0            0
router markers                             0
cell area           5,781 um² 5,796 um²    5,796 um²
utilization         53.4%     53.5%        54.0%
=================== ========= ============ ======= ========

The latencies are in ps and the skews include the 5% derates, which make
about 20 ps of them at SS. The sign-off column is its timing group alone,
run on the final DEF (clock skew 15 ps and port skew 6 ps as it counts them,
clock-pin slew 37.7 ps at the typical corner against the 60 ps limit).

The tightest hold ends are the input registers, which take three or four
hold buffers after each port buffer because the inputs' minimum delay is 0.

::

    req_arr_len[0] (in)                        101.7
    input267/Y (BUFx2_ASAP7_75t_R)             115.8
    hold3895/Y (BUFx2_ASAP7_75t_R)             128.3
    ...
    g_port[0].request_register.arrival_length[0]$_DFF_P_/D   155.8
    slack (MET)                                 16.2

The final netlist has 45,281 cells, 3.3% of them SLVT. Global routing left no
overflow after three extra passes, with M6 at 24% of its unblocked tracks.

Not checked here
----------------

* The flow times both corners in one session. The sign-off column is the
  check of that, one corner a session.
* The flow times the scan paths at the core clock with ``scan_en`` free and
  without a setup budget on it. Shift mode was judged only in the sign-off
  column, where its hold is the same +17 ps at FF.
