Power virus at three classes: the south strip
=============================================

The power check of every bench run (``make check-power-runs``) ran for the
first time on the derivative, on the layouts of ``c3_tile_route_2`` and
``c3_top_route_1`` with the bench of ``e512942``. It failed in one region:

::

   top south_strip   1.637   1.677   latency   -2.4%   FAIL
   top east_strip    4.481   4.450   latency   +0.7%   pass
   FAIL: top south_strip: latency draws 1.677 mW, more than virus at 1.637 mW

Every other region passed, the tile halves by 20% at least
(``runs/power_regions_c3_1.txt``). At two classes, on the layouts of release
1.0, the same bench passed everywhere, the south strip by 19.9%.

Cause
-----

The check's sources (each buffer counted with the register at the head of its
chain) show where the latency run draws more in the south strip. The
repeaters of the crossbar links' status buses run through the strip to the
lower tiles, and their answer fields toggle more in the latency run:

================================ ========= =========
source (south strip), uW         latency   virus
================================ ========= =========
``st_ans_fix`` repeaters         228.0     53.2
``st_ans_len`` repeaters         179.8     92.4
``st_ans`` (part valid)          39.1      4.7
``st_arr`` (part valid)          36.4      11.2
================================ ========= =========

The latency run's links are idle most of the time and carry noise, which
toggles half the bits a cycle. In the virus every answer part is valid, and
its fix was mostly zero: the crossbar answered 1 to 40 cycles after a dequeue,
so a queue was seldom dequeued again before its answer, each dequeue was
charged the head length, and the answer carried no correction.

Tries
-----

================================================== ============ ======== ========
virus change (three classes, gate-level activity)  south strip  east     result
================================================== ============ ======== ========
none (``e512942``)                                 -2.4%        +0.7%    fail
15 commits 100 cycles apart, not 10 at 280         -2.1%        +1.4%    fail
crossbar answers 24 to 56 cycles after dequeue     +9.5%        +10.9%   pass
================================================== ============ ======== ========

More commits keep the copy engine and the weight bus busier, but they are not
what the strip lacks. Later answers mean that a queue is often dequeued again
while an answer is due, so the dequeue is charged the longest length and the
answer's fix alternates with the packet lengths. ``9f76df4`` makes that
change. The virus still gives 16.0 grants and about 15.9 dequeues a cycle.

After
-----

``make check-power-runs`` with the bench of ``9f76df4``, every run's activity
simulated again:

======================= ===================== =====================
figure                  two classes           three classes
======================= ===================== =====================
verdict                 PASS, 31 regions      PASS, 31 regions
smallest lead           +13.5% (east strip)   +9.5% (south strip)
tile west halves        +20.9% at least       +20.4% at least
hottest tile, virus     g_tile[0], 5.680 mW   g_tile[0], 8.212 mW
top total, virus        71.0 mW               91.3 mW
======================= ===================== =====================

The two-class check read the final layouts of ``make_signoff_5``
(``runs/power_regions_3.txt``), the three-class one those of
``c3_signoff_2`` (``runs/power_regions_c3_2.txt``). At two classes the lead of
the tile west halves over ``reset_axi``, 1.1% before, is now 20.9% over
``reset_core``. The bench cuts of ``runs/bench_c3_2.rst`` changed the
activity of every run but the virus, and ``reset_axi`` no longer comes
closest. We did not trace which cut did it.

The virus change moves the derivative's tile power in sign-off from 7.851 to
8.049 mW (``record_c3_tile_1``), and its static drop from 0.358% to 0.433%.
The worst point moved from a clock leaf buffer to the crossbar status input
buffers on the tile's east edge, whose answer fields now toggle.

Not run
-------

* A two-class release run on this virus. On the released layouts the
  two-class tile then passed whole sign-off with its record (``two_virus_6``:
  5.652 mW against the recorded 5.621, IR 0.262%), and the top's power and IR
  passed with its record (71.5 mW, 1.084% on VDD at the SRAM, flat sum
  0.945%).
* The derivative's release run.
