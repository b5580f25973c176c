Implementation plan
===================

Tile boundary
-------------

``fsched_tile`` serves ports ``2t`` and ``2t+1``, where ``t`` is the value on
its ``tile_id`` pins, tied at the top. It is one hardened block placed eight
times, so it takes no parameter. Local port ``k`` (0 or 1) of a bus occupies
bits ``[k*W +: W]``. Every input is registered once in the tile (the tile input
register and tile credit register), and every output leaves from a register.

================== === ===== ==============================================================
port               dir width meaning
================== === ===== ==============================================================
``clk``            in  1     core clock, after the top's clock mux
``core_reset``     in  1     synchronous, active high, from the top's reset register
``tile_id``        in  3     tile number ``t``
``scan_en``        in  1     shift enable; also the test enable of every clock gate
``scan_in``        in  C     chain inputs (``C`` chains, see Scan)
``scan_out``       out C     chain outputs, low in the RTL
``req_valid``      in  2     request from the west strip (no ready: the tile always takes it)
``req_arr``        in  2     arrival part valid
``req_arr_flow``   in  12    6 a port
``req_arr_count``  in  8     4 a port
``req_arr_len``    in  12    6 a port
``req_ans``        in  2     answer part valid
``req_ans_flow``   in  12    6 a port
``req_ans_fix``    in  14    7 a port, signed
``req_ans_len``    in  12    6 a port
``gnt_valid``      out 2     grant to the west strip
``gnt_flow``       out 12    6 a port
``gnt_len``        out 12    6 a port
``gnt_hold``       in  2     the west strip's grant buffer has no room: stop picking
``st_valid``       in  2     status from the east strip
``st_arr``         in  2
``st_arr_queue``   in  12
``st_arr_count``   in  8
``st_arr_len``     in  12
``st_ans``         in  2
``st_ans_queue``   in  12
``st_ans_fix``     in  14
``st_ans_len``     in  12
``deq_valid``      out 2     dequeue to the east strip
``deq_queue``      out 12
``deq_len``        out 12
``deq_hold``       in  2     the east strip's dequeue buffer has no room: stop picking
``credit_valid``   in  16    credit bus, lane ``o`` from output port ``o``
``credit_input``   in  64    4 a lane: the input that gets the credit
``credit_class``   in  32    2 a lane: the class, so the flow is ``o*NUM_CLASSES + class``
``weight_valid``   in  1     weight bus word valid
``weight_index``   in  7     table word index
``weight_data``    in  64    table word
``weight_swap``    in  1     all schedulers move shadow to weight
``link_error``     out 5     one-cycle pulses, bit order of the ERRORS register
================== === ===== ==============================================================

``req_valid`` qualifies the two parts; a part is applied when both its own
valid bit and ``req_valid`` are high. The same holds for ``st_valid``.

The west strip's grant buffer raises ``gnt_hold`` early enough to take every
grant already picked or in flight when it rises. The hold reaches the pick
through the tile input register, so three grants can still arrive after the
strip raises it.

Tile timing
~~~~~~~~~~~

Counted from the cycle in which a value is on the tile's input pins:

============================== ========================================= =====
input                          effect                                    cycle
============================== ========================================= =====
request or status part         flow or queue state updated at the end of 1
                               first pick that sees it                   2
                               ``gnt_valid`` or ``deq_valid`` at the pins 3
credit lane                    credit count updated at the end of        1
                               first pick that can use it                2
``gnt_hold`` or ``deq_hold``   first pick that it stops                  1
``weight_valid`` word          shadow weights loaded at the end of       1
``weight_swap``                weights moved at the end of               1
                               first round boundary that uses them       2
``core_reset``                 state at reset values at the end of       1
============================== ========================================= =====

A pick in cycle ``n`` is at the pins in cycle ``n + 1``.
