diff --git a/rtl/fsched.sv b/rtl/fsched.sv
index ba23ed3..407a668 100644
--- a/rtl/fsched.sv
+++ b/rtl/fsched.sv
@@ -255,6 +255,7 @@ module fsched
   logic                       busy;
   logic                       clearing;
   logic [ERR_W-1:0]           errors;
+  logic [NUM_TILES*ERR_W-1:0] error_tiles;
   logic [15:0]                commits;
   logic [NUM_TILES*ERR_W-1:0] link_error;
   logic                       weight_valid;
@@ -278,6 +279,7 @@ module fsched
     .busy           (busy),
     .clearing       (clearing),
     .errors         (errors),
+    .error_tiles    (error_tiles),
     .commits        (commits),
     .link_error     (link_error),
     .weight_valid   (weight_valid),
@@ -312,6 +314,7 @@ module fsched
     .busy           (busy),
     .clearing       (clearing),
     .errors         (errors),
+    .error_tiles    (error_tiles),
     .commits        (commits),
     .request        (request),
     .request_op     (request_op),
diff --git a/rtl/fsched_axi_slave.sv b/rtl/fsched_axi_slave.sv
index d041107..42605d1 100644
--- a/rtl/fsched_axi_slave.sv
+++ b/rtl/fsched_axi_slave.sv
@@ -34,6 +34,7 @@ module fsched_axi_slave
   input  logic               busy,
   input  logic               clearing,
   input  logic [ERR_W-1:0]   errors,
+  input  logic [NUM_TILES*ERR_W-1:0] error_tiles,
   input  logic [15:0]        commits,
   output logic               request,
   output logic [1:0]         request_op,
@@ -60,6 +61,9 @@ module fsched_axi_slave
   localparam logic [9:0] REG_ERRORS  = 10'h102;
   localparam logic [9:0] REG_CONFIG  = 10'h103;
   localparam logic [9:0] REG_COMMITS = 10'h104;
+  localparam logic [9:0] REG_ERROR_TILES    = 10'h105;
+  localparam logic [9:0] REG_ERROR_TILES_HI = 10'h106;
+  localparam logic [7:0] REVISION = 8'd1;
 
   state_t       state_q;
   logic         awready_q;
@@ -94,7 +98,7 @@ module fsched_axi_slave
 
   // DECODE
   assign in_table = (address_q[9:8] == 2'b00);
-  assign in_registers = (address_q >= REG_CTRL) && (address_q <= REG_COMMITS);
+  assign in_registers = (address_q >= REG_CTRL) && (address_q <= REG_ERROR_TILES_HI);
   assign commit_write = write_q & (address_q == REG_CTRL) & data_q[0] & strobe_q[0];
   assign errors_write = write_q & (address_q == REG_ERRORS);
 
@@ -116,8 +120,10 @@ module fsched_axi_slave
     case (address_q)
       REG_STATUS:  register_value = {29'd0, core_reset, clearing & ~core_reset, busy & ~core_reset};
       REG_ERRORS:  register_value = {{(32 - ERR_W){1'b0}}, errors & {ERR_W{~core_reset}}};
-      REG_CONFIG:  register_value = {19'd0, 5'(NUM_PORTS), 4'd0, 4'(NUM_CLASSES)};
+      REG_CONFIG:  register_value = {8'd0, REVISION, 3'd0, 5'(NUM_PORTS), 4'd0, 4'(NUM_CLASSES)};
       REG_COMMITS: register_value = {16'd0, commits & {16{~core_reset}}};
+      REG_ERROR_TILES:    register_value = error_tiles[31:0] & {32{~core_reset}};
+      REG_ERROR_TILES_HI: register_value = {24'd0, error_tiles[39:32] & {8{~core_reset}}};
       default:     register_value = '0;
     endcase
   end
diff --git a/rtl/fsched_weight_table.sv b/rtl/fsched_weight_table.sv
index b1ed353..4b0b36d 100644
--- a/rtl/fsched_weight_table.sv
+++ b/rtl/fsched_weight_table.sv
@@ -21,6 +21,7 @@ module fsched_weight_table
   output logic                       busy,
   output logic                       clearing,
   output logic [ERR_W-1:0]           errors,
+  output logic [NUM_TILES*ERR_W-1:0] error_tiles,     // bit NUM_TILES*k + t, kind k from tile t
   output logic [15:0]                commits,
 
   // TILES
@@ -84,6 +85,9 @@ module fsched_weight_table
   logic [ERR_W-1:0]     error_any;
   logic [ERR_W-1:0]     error_clear;
   logic [ERR_W-1:0]     errors_q;
+  logic [NUM_TILES*ERR_W-1:0] tile_error_pulse_q;  // bit ERR_W*t + k, as link_error
+  logic [NUM_TILES*ERR_W-1:0] tile_error_clear;
+  logic [NUM_TILES*ERR_W-1:0] tile_errors_q;
 
   // HANDSHAKE
   assign take = request & ~acknowledge_q & ~taken_q;
@@ -353,11 +357,34 @@ module fsched_weight_table
 
   assign errors = errors_q;
 
-  // WHOLE COPIES
+  // ERROR SOURCES
+  // Every tile and kind has its own pulse and sticky flop, loaded and cleared
+  // in the same cycles as error_pulse_q and errors_q, so that an ERRORS bit is
+  // set exactly when one of its tile bits is.
+  assign tile_error_clear = {NUM_TILES{error_clear}};
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      tile_error_pulse_q <= '0;
+      tile_errors_q <= '0;
+    end else begin
+      tile_error_pulse_q <= link_error;
+      tile_errors_q <= (tile_errors_q & ~tile_error_clear) | tile_error_pulse_q;
+    end
+  end
+
+  for (genvar k = 0; k < ERR_W; k++) begin : g_error_kind
+    for (genvar t = 0; t < NUM_TILES; t++) begin : g_error_tile
+      assign error_tiles[NUM_TILES*k + t] = tile_errors_q[ERR_W*t + k];
+    end
+  end
+
+  // INVARIANTS
   // Simulation only. The tiles move shadow to weight at the swap, so every used
-  // word must have gone out on the weight bus, in order, since the last swap.
-  // Random start states can break it before the first reset, so it is checked
-  // from the edge after the first reset.
+  // word must have gone out on the weight bus, in order, since the last swap,
+  // and an ERRORS bit is set exactly when one of its tile bits is. Random start
+  // states can break both before the first reset, so they are checked from the
+  // edge after the first reset.
 `ifndef SYNTHESIS
   logic reset_seen;
   logic checking;
@@ -382,6 +409,10 @@ module fsched_weight_table
 
   copy_in_order: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) weight_valid |-> !weight_swap && weight_index == INDEX_W'(copied_words));
   swap_after_copy: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) weight_swap |-> copied_words == USED_WORDS);
+
+  for (genvar k = 0; k < ERR_W; k++) begin : g_error_check
+    errors_agree: assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) errors_q[k] == |error_tiles[NUM_TILES*k +: NUM_TILES]);
+  end
 `endif
 
 endmodule
diff --git a/tb/fsched_tb.sv b/tb/fsched_tb.sv
index 05e7ee2..f245aaf 100644
--- a/tb/fsched_tb.sv
+++ b/tb/fsched_tb.sv
@@ -8,10 +8,15 @@ module fsched_tb;
   localparam logic [11:0] ERRORS  = 12'h408;
   localparam logic [11:0] CONFIG  = 12'h40C;
   localparam logic [11:0] COMMITS = 12'h410;
+  localparam logic [11:0] ERROR_TILES    = 12'h414;
+  localparam logic [11:0] ERROR_TILES_HI = 12'h418;
+  localparam logic [11:0] PAST_REGISTERS = 12'h41C;   // first address answered SLVERR
   localparam logic [1:0]  OKAY    = 2'b00;
   localparam logic [1:0]  SLVERR  = 2'b10;
   localparam int          ALL_FLOWS = NUM_PORTS * NUM_FLOWS;
-  localparam logic [31:0] CONFIG_VALUE = (32'(NUM_PORTS) << 8) | 32'(NUM_CLASSES);
+  localparam int          REVISION = 1;
+  localparam logic [31:0] CONFIG_VALUE = (32'(REVISION) << 16) | (32'(NUM_PORTS) << 8) | 32'(NUM_CLASSES);
+  localparam logic [31:0] CONFIG_MASK  = 32'h00FF_1F0F;
   localparam int          PHANTOM_OUT = 5;
   localparam int          PHANTOM_QUEUE = 7 * NUM_CLASSES + 1;                // input 7, class 1
   localparam int          PHANTOM_FLOW = PHANTOM_OUT * NUM_CLASSES + 1;       // its flow at input 7
@@ -106,6 +111,7 @@ module fsched_tb;
   logic [NUM_FLOWS-1:0]     xb_limit_flows;
   logic [NUM_PORTS-1:0]     xb_ready_off;
   logic [NUM_PORTS-1:0]     xb_status_hold;
+  logic [NUM_PORTS-1:0]     xb_extra_phantoms;
   int                       axi_stall_percent;
   logic                     axi_idle_toggle;
 
@@ -330,6 +336,7 @@ module fsched_tb;
     .limit_flows      (xb_limit_flows),
     .ready_off        (xb_ready_off),
     .status_hold      (xb_status_hold),
+    .extra_phantoms   (xb_extra_phantoms),
     .inject_valid     (xb_inject_valid),
     .inject_port      (xb_inject_port),
     .inject_phantom   (xb_inject_phantom),
@@ -684,6 +691,7 @@ module fsched_tb;
     xb_limit_flows    <= '0;
     xb_ready_off      <= '0;
     xb_status_hold    <= '0;
+    xb_extra_phantoms <= '0;
     axi_stall_percent <= 20;
     axi_idle_toggle   <= 1'b0;
     add_valid         <= 1'b0;
@@ -2069,8 +2077,8 @@ module fsched_tb;
     expect_read(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
     expect_read(STATUS, 32'h0, 32'h7, "STATUS after reset");
     expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after reset");
-    expect_read(CONFIG, CONFIG_VALUE, 32'h0000_1F0F, "CONFIG");
-    expect_read(CONFIG | 12'h3, CONFIG_VALUE, 32'h0000_1F0F, "CONFIG with address bits 1:0 set");
+    expect_read(CONFIG, CONFIG_VALUE, CONFIG_MASK, "CONFIG");
+    expect_read(CONFIG | 12'h3, CONFIG_VALUE, CONFIG_MASK, "CONFIG with address bits 1:0 set");
     expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after reset");
 
     // The register and table accesses below leave the core idle, which meanwhile takes the backlog
@@ -2088,7 +2096,7 @@ module fsched_tb;
         axi_write(CONFIG, 32'h0, 4'hF, OKAY);
         axi_write(COMMITS, 32'h1234, 4'hF, OKAY);
         expect_read(STATUS, 32'h0, 32'h7, "STATUS after a write");
-        expect_read(CONFIG, CONFIG_VALUE, 32'h0000_1F0F, "CONFIG after a write");
+        expect_read(CONFIG, CONFIG_VALUE, CONFIG_MASK, "CONFIG after a write");
         expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after a write");
 
         // a CTRL write without its lowest byte strobe requests no commit
@@ -2097,11 +2105,11 @@ module fsched_tb;
         expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after a CTRL write without byte 0");
 
         // addresses past the last register
-        axi_read(12'h414, data, SLVERR);
+        axi_read(PAST_REGISTERS, data, SLVERR);
         if (data !== 32'h0)
           fail("a read answered SLVERR returned data");
         axi_read(12'hFFC, data, SLVERR);
-        axi_write(12'h414, 32'hFFFF_FFFF, 4'hF, SLVERR);
+        axi_write(PAST_REGISTERS, 32'hFFFF_FFFF, 4'hF, SLVERR);
         axi_write(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR);
 
         // halves and single bytes, which the SRAM writes by read-modify-write
@@ -2200,6 +2208,113 @@ module fsched_tb;
       fail("the read was served before the write that waited with it");
   endtask
 
+  // ERROR SOURCES
+  // ERROR_TILES and ERROR_TILES_HI are read as one map whose bit 8k + t is tile bit (k, t), so that kind 4
+  // sits in bits 39:32.
+  localparam int ERROR_KINDS = 5;
+  localparam int ERROR_SETTLE_CYCLES = 8;   // from the last transfer that raises an error to the first read
+
+  logic meeting_stream = 1'b0;
+
+  function automatic logic [8*ERROR_KINDS-1:0] tile_bit(input int kind, input int tile);
+    return (8*ERROR_KINDS)'(1) << (8 * kind + tile);
+  endfunction
+
+  function automatic logic [8*ERROR_KINDS-1:0] kind_mask(input int kind);
+    return (8*ERROR_KINDS)'(8'hFF) << (8 * kind);
+  endfunction
+
+  function automatic string tile_text(input logic [8*ERROR_KINDS-1:0] tiles);
+    return $sformatf("kinds 0 to 4: %02h %02h %02h %02h %02h", tiles[7:0], tiles[15:8], tiles[23:16], tiles[31:24],
+                     tiles[39:32]);
+  endfunction
+
+  // Reads ERRORS and the two tile registers, in that order, and holds every ERRORS bit to the OR of the
+  // tile bits of its kind. The three reads are three samples, so no error may be raised meanwhile.
+  task automatic read_error_sources(output logic [4:0] kinds, output logic [8*ERROR_KINDS-1:0] tiles, input string what,
+                                    input logic [1:0] byte_offset = 2'b00);
+    logic [31:0] errors_data;
+    logic [31:0] low;
+    logic [31:0] high;
+    axi_read(ERRORS | 12'(byte_offset), errors_data, OKAY);
+    axi_read(ERROR_TILES | 12'(byte_offset), low, OKAY);
+    axi_read(ERROR_TILES_HI | 12'(byte_offset), high, OKAY);
+    if (high[31:8] !== '0)
+      fail($sformatf("%s: ERROR_TILES_HI reads 0x%08h, bits 31:8 set", what, high));
+    kinds = errors_data[4:0];
+    tiles = {high[7:0], low};
+    for (int k = 0; k < ERROR_KINDS; k++)
+      if (kinds[k] !== |tiles[8*k +: 8])
+        fail($sformatf("%s: ERRORS bit %0d reads %0b, and its tile bits 0x%02h", what, k, kinds[k], tiles[8*k +: 8]));
+  endtask
+
+  task automatic expect_error_sources(input logic [8*ERROR_KINDS-1:0] expected, input string what,
+                                      input logic [1:0] byte_offset = 2'b00);
+    logic [4:0] kinds;
+    logic [8*ERROR_KINDS-1:0] tiles;
+    read_error_sources(kinds, tiles, what, byte_offset);
+    for (int k = 0; k < ERROR_KINDS; k++)
+      if (kinds[k] !== |expected[8*k +: 8])
+        fail($sformatf("%s: ERRORS bit %0d reads %0b, expected %0b", what, k, kinds[k], |expected[8*k +: 8]));
+    if (tiles !== expected)
+      fail($sformatf("%s: tile bits read %s, expected %s", what, tile_text(tiles), tile_text(expected)));
+  endtask
+
+  // RAISING EACH KIND
+  // Two arrivals of 15 in consecutive transfers at an idle flow: the second finds 15 and takes at most one
+  // grant, so it passes 15 whenever the flow is granted. Both announce the flow's next packet as its head.
+  task automatic raise_backlog_over(input int port, input int flow);
+    int head;
+    head = packet_len(len_mode, len_fixed, seed, port, flow, u_tm.granted[port][flow]);
+    tm_inject_counted <= 1'b1;
+    tm_inject(port, 1'b1, flow, 15, head, 1'b0, 0, 0, 0);
+    tm_inject(port, 1'b1, flow, 15, head, 1'b0, 0, 0, 0);
+    tm_inject_counted <= 1'b0;
+  endtask
+
+  // Nine packets, none of them sent, announced to an empty queue. The queue keeps eight, and their
+  // dequeues return credits to the flow of the queue's input, which holds all eight, so the input's tile
+  // raises credit over 8 eight times.
+  task automatic raise_occupancy_over(input int out, input int queue);
+    xb_inject(out, CREDITS, 1'b1, queue, CREDITS + 1, len_fixed, 1'b0, 0, 0, 0);
+  endtask
+
+  task automatic raise_unanswered_input(input int port, input int flow);
+    tm_inject(port, 1'b0, 0, 0, 0, 1'b1, flow, 3, 5);
+  endtask
+
+  task automatic raise_unanswered_output(input int out, input int queue);
+    xb_inject(out, 0, 1'b0, 0, 0, 0, 1'b1, queue, 0, 5);
+  endtask
+
+  task automatic raise_range_input(input int port, input logic in_answer);
+    if (in_answer)
+      tm_inject(port, 1'b0, 0, 0, 0, 1'b1, 63, 0, 5);
+    else
+      tm_inject(port, 1'b1, NUM_FLOWS + 2, 2, 5, 1'b0, 0, 0, 0);
+  endtask
+
+  task automatic raise_range_output(input int out, input logic in_answer);
+    if (in_answer)
+      xb_inject(out, 0, 1'b0, 0, 0, 0, 1'b1, 62, 0, 5);
+    else
+      xb_inject(out, 0, 1'b1, NUM_FLOWS + 1, 1, 5, 1'b0, 0, 0, 0);
+  endtask
+
+  task automatic wait_phantoms_taken(input int out, input int queue, input string what);
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge clk);
+      if (u_xb.phantom[out][queue] == 0 || waited >= 200)
+        break;
+      waited++;
+    end
+    @(posedge clk);
+    if (u_xb.phantom[out][queue] != 0)
+      fail($sformatf("%s: output %0d did not dequeue the packets announced to queue %0d", what, out, queue));
+  endtask
+
   // CORE RESET
   task automatic check_core_reset_access(input string what);
     logic [31:0] data;
@@ -2212,8 +2327,9 @@ module fsched_tb;
       fail($sformatf("%s: table read answered SLVERR returned data", what));
     axi_write(12'h010, 32'hFFFF_FFFF, 4'hF, SLVERR);
     axi_write(CTRL, 32'h1, 4'hF, SLVERR);
-    expect_read(CONFIG, CONFIG_VALUE, 32'h0000_1F0F, $sformatf("%s: CONFIG", what));
+    expect_read(CONFIG, CONFIG_VALUE, CONFIG_MASK, $sformatf("%s: CONFIG", what));
     expect_read(ERRORS, 32'h0, 32'h1F, $sformatf("%s: ERRORS", what));
+    expect_error_sources('0, $sformatf("%s: error sources", what));
     axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
   endtask
 
@@ -2224,28 +2340,42 @@ module fsched_tb;
     watchdog_cycles = 16000;
     backlog_depth <= SHALLOW_BACKLOG;
     backlogged <= '1;
+
+    // two flows kept idle for answers with nothing unanswered
+    backlogged[9 * NUM_FLOWS + 4] <= 1'b0;
+    backlogged[14 * NUM_FLOWS + 6] <= 1'b0;
     wait_cycles(100);
 
-    // a commit, an error and a held commit before the reset
+    // a commit, errors from two tiles and a held commit before the reset
     wait_axi_edge();
     commit("before the core reset");
     expect_read(COMMITS, 32'h1, 32'hFFFF, "COMMITS before the core reset");
     tm_inject(3, 1'b1, 60, 1, 5, 1'b0, 0, 0, 0);
+    raise_unanswered_input(9, 4);
     wait_cycles(20);
     wait_axi_edge();
-    expect_read(ERRORS, 32'h10, 32'h1F, "ERRORS before the core reset");
-    axi_write(CTRL, 32'h1, 4'hF, OKAY);
-    axi_write(CTRL, 32'h1, 4'hF, OKAY);
+    expect_error_sources(tile_bit(4, 1) | tile_bit(3, 4), "errors before the core reset");
 
-    // shortest core reset in mid-traffic, with a table read while it starts
+    // Input 3 raises an error in every cycle until the reset, so that the last ones are still on their
+    // way to the registers when it comes. None may set a bit after the reset.
     fork
-      core_reset(CORE_RESET_CYCLES);
+      while (rst_n)
+        tm_inject(3, 1'b1, 60, 1, 5, 1'b0, 0, 0, 0);
       begin
-        wait_cycles(4);
-        wait_axi_edge();
-        axi_raw_read(12'h008, data, resp, done);
-        if (!done || (resp !== SLVERR && resp !== OKAY) || data !== 32'h0)
-          fail($sformatf("table read across the core reset answered %0d with 0x%08h", resp, data));
+        axi_write(CTRL, 32'h1, 4'hF, OKAY);
+        axi_write(CTRL, 32'h1, 4'hF, OKAY);
+
+        // shortest core reset in mid-traffic, with a table read while it starts
+        fork
+          core_reset(CORE_RESET_CYCLES);
+          begin
+            wait_cycles(4);
+            wait_axi_edge();
+            axi_raw_read(12'h008, data, resp, done);
+            if (!done || (resp !== SLVERR && resp !== OKAY) || data !== 32'h0)
+              fail($sformatf("table read across the core reset answered %0d with 0x%08h", resp, data));
+          end
+        join
       end
     join
     table_words = '0;
@@ -2254,10 +2384,21 @@ module fsched_tb;
     read_status(data);
     wait_core_ready("after the shortest core reset");
     expect_read(COMMITS, 32'h0, 32'hFFFF, "COMMITS after the core reset");
-    expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after the core reset");
+    expect_error_sources('0, "errors after the core reset");
     expect_read(STATUS, 32'h0, 32'h7, "STATUS after the core reset, held commit dropped");
     expect_read(12'h008, 32'h0, 32'hFFFF_FFFF, "table after the core reset");
-    wait_cycles(150);
+
+    // errors from two more tiles, set when the long reset comes
+    fork
+      wait_cycles(150);
+      begin
+        tm_inject(11, 1'b0, 0, 0, 0, 1'b1, 63, 0, 5);
+        raise_unanswered_input(14, 6);
+        wait_cycles(20);
+        wait_axi_edge();
+        expect_error_sources(tile_bit(4, 5) | tile_bit(3, 7), "errors before the long core reset");
+      end
+    join
 
     // a long core reset, to see the AXI side answer during it
     fork
@@ -2273,7 +2414,10 @@ module fsched_tb;
       fail($sformatf("table read in the first cycle after the core reset answered %0d with 0x%08h", resp, data));
     wait_core_ready("after the long core reset");
     expect_read(12'h010, 32'h0, 32'hFFFF_FFFF, "table written during the core reset");
-    wait_cycles(150);
+    fork
+      wait_cycles(150);
+      expect_error_sources('0, "errors after the long core reset");
+    join
     drain(4000, "reset_core");
     credit_audit("reset_core");
   endtask
@@ -2382,18 +2526,28 @@ module fsched_tb;
     watchdog_cycles = 24000;
     backlog_depth <= SHALLOW_BACKLOG;
     backlogged <= '1;
-    wait_cycles(100);
+    backlogged[12 * NUM_FLOWS + 7] <= 1'b0;
+    wait_cycles(60);
+
+    // errors from two tiles, which the AXI reset must leave
+    tm_inject(1, 1'b1, NUM_FLOWS + 2, 2, 5, 1'b0, 0, 0, 0);
+    raise_unanswered_input(12, 7);
+    wait_cycles(38);
 
     // shortest AXI reset in mid-traffic, then an access in its first cycle after
     axi_reset(AXI_RESET_CYCLES);
     axi_raw_read(CONFIG, data, resp, done);
-    if (!done || resp !== OKAY || data[12:0] !== CONFIG_VALUE[12:0])
+    if (!done || resp !== OKAY || (data & CONFIG_MASK) !== CONFIG_VALUE)
       fail($sformatf("first access after the AXI reset answered %0d with 0x%08h", resp, data));
 
     // The resets cut AXI accesses alone, so the core meanwhile drains and then takes the late
     // answers, whose check reads ERRORS once the resets are over.
     fork
-      axi_reset_in_accesses();
+      begin
+        expect_error_sources(tile_bit(4, 0) | tile_bit(3, 6), "errors after the AXI reset");
+        axi_write(ERRORS, 32'h18, 4'hF, OKAY);
+        axi_reset_in_accesses();
+      end
       begin
         drain(4000, "reset_axi");
         late_answers();
@@ -2589,6 +2743,115 @@ module fsched_tb;
     end
   endtask
 
+  // EVERY KIND FROM EVERY TILE
+  // Each round raises every kind at one tile, and kinds 3 and 4 again from the other side at another
+  // tile, so that over eight rounds every kind comes from every tile and from each side that raises it.
+  // The two tiles of kind 3, and those of kind 4, are another pair in every round and are not mirrored
+  // (t and 7 - t) in most, so that bits taken from the wrong tile show. The credit overflow comes from the
+  // dequeues of the overfilled queue, at an input of another tile in six rounds and of the same tile in two.
+  //
+  // Each round's clear leaves one kind, another in each of the first five rounds, so that a clear is seen
+  // to keep the tile bits of the kinds that it does not name. The next round then reads the old tile
+  // bit of that kind beside the new one. Any tile bit that a clear missed shows in the next round's read.
+  task automatic error_sources();
+    logic [8*ERROR_KINDS-1:0] expected;
+    logic [8*ERROR_KINDS-1:0] kept;
+    logic [4:0] clear;
+    int backlog_port;
+    int backlog_flow;
+    int occupancy_out;
+    int credit_port;
+    int occupancy_queue;
+    int answer_port;
+    int answer_flow;
+    int answer_out;
+    int answer_queue;
+    int range_port;
+    int range_out;
+    string what;
+    axi_stall_percent <= 0;
+    kept = '0;
+    for (int r = 0; r < NUM_TILES; r++) begin
+      backlog_port    = 2 * r + r % 2;
+      backlog_flow    = ((backlog_port + 5) % NUM_PORTS) * NUM_CLASSES;
+      occupancy_out   = 2 * ((r + 1) % NUM_TILES) + (r / 2) % 2;
+      credit_port     = 2 * ((3 * r + 1) % NUM_TILES) + (r + 1) % 2;
+      occupancy_queue = credit_port * NUM_CLASSES + 1;
+      answer_port     = 2 * ((r + 3) % NUM_TILES) + (r / 2 + 1) % 2;
+      answer_flow     = ((answer_port + 3) % NUM_PORTS) * NUM_CLASSES;
+      answer_out      = 2 * ((3 * r + 6) % NUM_TILES) + r % 2;
+      answer_queue    = ((answer_out + 7) % NUM_PORTS) * NUM_CLASSES + 1;
+      range_port      = 2 * ((r + 5) % NUM_TILES) + (r + 1) % 2;
+      range_out       = 2 * ((5 * r + 2) % NUM_TILES) + (r / 2) % 2;
+      what = $sformatf("error sources round %0d", r);
+
+      settle(400, what);
+      fork
+        begin
+          raise_backlog_over(backlog_port, backlog_flow);
+          raise_unanswered_input(answer_port, answer_flow);
+          raise_range_input(range_port, r % 2 == 1);
+        end
+        begin
+          raise_occupancy_over(occupancy_out, occupancy_queue);
+          raise_unanswered_output(answer_out, answer_queue);
+          raise_range_output(range_out, r % 2 == 0);
+        end
+      join
+      wait_phantoms_taken(occupancy_out, occupancy_queue, what);
+      wait_cycles(ERROR_SETTLE_CYCLES);
+      wait_axi_edge();
+
+      expected = kept | tile_bit(0, backlog_port / TILE_PORTS) | tile_bit(1, occupancy_out / TILE_PORTS) |
+                 tile_bit(2, credit_port / TILE_PORTS) | tile_bit(3, answer_port / TILE_PORTS) |
+                 tile_bit(3, answer_out / TILE_PORTS) | tile_bit(4, range_port / TILE_PORTS) |
+                 tile_bit(4, range_out / TILE_PORTS);
+
+      // Writes to the tile registers must change no bit, set or clear.
+      if (r == 1) begin
+        axi_write(ERROR_TILES, 32'hFFFF_FFFF, 4'hF, OKAY);
+        axi_write(ERROR_TILES_HI, 32'hFFFF_FFFF, 4'hF, OKAY);
+        what = {what, ", after writes of ones to both tile registers"};
+      end
+
+      // address bits 1:0 are ignored
+      expect_error_sources(expected, what, r == 3 ? 2'b11 : 2'b00);
+
+      clear = '1;
+      if (r < ERROR_KINDS)
+        clear[r] = 1'b0;
+      axi_write(ERRORS, 32'(clear), 4'hF, OKAY);
+      kept = '0;
+      if (r < ERROR_KINDS)
+        kept[8*r +: 8] = expected[8*r +: 8];
+    end
+
+    // A CLEAR MET BY AN ERROR
+    // Tile 2 raises kinds 3 and 4 once, then tile 6 raises both in every cycle from well before the clear
+    // of the two kinds until after its response. The time from a transfer to the registers is not
+    // specified, so the stream is what makes one error meet the clear's cycle. The clear must drop tile
+    // 2's bits and keep tile 6's, and ERRORS must agree with them.
+    settle(400, "clear met by an error");
+    tm_inject(5, 1'b1, NUM_FLOWS + 3, 1, 5, 1'b1, 1, 3, 5);
+    meeting_stream = 1'b1;
+    fork
+      while (meeting_stream)
+        xb_inject(13, 0, 1'b1, NUM_FLOWS + 4, 1, 5, 1'b1, 3 * NUM_CLASSES + 1, 0, 5);
+      begin
+        wait_cycles(16);
+        wait_axi_edge();
+        axi_write(ERRORS, 32'h18, 4'hF, OKAY);
+        wait_cycles(8);
+        meeting_stream = 1'b0;
+      end
+    join
+    wait_cycles(ERROR_SETTLE_CYCLES);
+    wait_axi_edge();
+    expect_error_sources(tile_bit(3, 6) | tile_bit(4, 6), "a clear of kinds 3 and 4 met by errors of tile 6");
+    axi_write(ERRORS, 32'h18, 4'hF, OKAY);
+    axi_stall_percent <= 20;
+  endtask
+
   task automatic run_errors();
     int                   start;
     int                   taken;
@@ -2601,6 +2864,7 @@ module fsched_tb;
     len_fixed <= 5;
     wait_axi_edge();
     expect_read(ERRORS, 32'h0, 32'h1F, "ERRORS after reset");
+    error_sources();
 
     // backlog over 15: input 0 flow 0 spends its credits, then gets 15 more and one too many
     xb_status_hold[0] <= 1'b1;
@@ -3510,6 +3774,234 @@ module fsched_tb;
     $display("axi_reset_cuts: that wait followed the reset of %s", cuts_longest_case);
   endtask
 
+  // ERROR TILES AT EVERY PORT
+  // The bench's own run of the tile bits, beside the rounds of the errors run. Every kind is raised at
+  // every port that can raise it, alone in its kind, and a clear is met by errors of every kind at every
+  // distance from the clear's write.
+  //
+  // In rounds 0 to 15 the traffic managers raise kinds 3 and 4, in rounds 16 to 31 the crossbar. In
+  // round n, with p = n mod 16, kind 0 comes from input p, kind 1 from output p + 2, kind 3 from port
+  // p + 4, kind 4 from port p + 10, and credit over 8 from input p + 6 in the first half, through a
+  // crossbar port of another tile, and from input p + 3 in the second, through one of the same tile
+  // whenever p is even. Kinds 0, 1, 3 and 4 come from four different tiles in every round.
+  task automatic error_tile_rounds();
+    logic [8*ERROR_KINDS-1:0] expected;
+    int p;
+    int side;
+    int occupancy_out;
+    int credit_port;
+    int occupancy_queue;
+    int answer_port;
+    int range_port;
+    string what;
+    for (int n = 0; n < 2 * port_count; n++) begin
+      p = n % NUM_PORTS;
+      side = n / NUM_PORTS;
+      occupancy_out = (p + 2) % NUM_PORTS;
+      credit_port = side == 0 ? (p + 6) % NUM_PORTS : (p + 3) % NUM_PORTS;
+      occupancy_queue = credit_port * NUM_CLASSES + (side == 0 ? NUM_CLASSES - 1 : 0);
+      answer_port = (p + 4) % NUM_PORTS;
+      range_port = (p + 10) % NUM_PORTS;
+      what = $sformatf("error tiles round %0d", n);
+
+      settle(400, what);
+      fork
+        begin
+          raise_backlog_over(p, ((p + 5) % NUM_PORTS) * NUM_CLASSES + n % NUM_CLASSES);
+          if (side == 0) begin
+            raise_unanswered_input(answer_port, ((answer_port + 3) % NUM_PORTS) * NUM_CLASSES);
+            raise_range_input(range_port, p % 2 == 1);
+          end
+        end
+        begin
+          raise_occupancy_over(occupancy_out, occupancy_queue);
+          if (side == 1) begin
+            raise_unanswered_output(answer_port, ((answer_port + 7) % NUM_PORTS) * NUM_CLASSES + 1);
+            raise_range_output(range_port, p % 2 == 0);
+          end
+        end
+      join
+      wait_phantoms_taken(occupancy_out, occupancy_queue, what);
+      wait_cycles(ERROR_SETTLE_CYCLES);
+      wait_axi_edge();
+      expected = tile_bit(0, p / TILE_PORTS) | tile_bit(1, occupancy_out / TILE_PORTS) |
+                 tile_bit(2, credit_port / TILE_PORTS) | tile_bit(3, answer_port / TILE_PORTS) |
+                 tile_bit(4, range_port / TILE_PORTS);
+      expect_error_sources(expected, what);
+      axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
+    end
+  endtask
+
+  // CLEARS MET BY ERRORS
+  // One tile of each kind raises it once, and another raises it in every cycle until a stop that moves
+  // from 8 cycles before the clear's write to 24 after its start, one cycle a trial. Kinds 0 and 4 come
+  // from one traffic-manager transfer a cycle (an arrival at a flow held at a backlog of 15 without
+  // credit, and an answer naming flow 63), kinds 1 and 3 from one crossbar transfer a cycle (an arrival
+  // at a queue held at eight with its output's dequeue ready low, and an answer at an idle queue), and
+  // credit over 8 from the eight dequeues of an output released just before the stop. Whichever side of
+  // the clear the last error lands on, the single errors must be cleared and ERRORS must equal the OR
+  // of its tile bits. The streaming tile's bit must go from clear to set once as the stop moves later,
+  // and the trial where it first stays set is the one whose last error met the clear.
+  localparam int MEET_FIRST = -8;
+  localparam int MEET_LAST = 24;
+  localparam int MEET_LEAD = 16;   // stream cycles before the clear's write
+
+  // inputs held without credit, outputs held with full queues
+  localparam int MEET_STREAM_IN = 0;
+  localparam int MEET_STREAM_FLOW = 8 * NUM_CLASSES;
+  localparam int MEET_SINGLE_IN = 6;
+  localparam int MEET_SINGLE_FLOW = 10 * NUM_CLASSES;
+  localparam int MEET_STREAM_OUT = 4;
+  localparam int MEET_STREAM_QUEUE = 1 * NUM_CLASSES + 1;
+  localparam int MEET_STREAM_IDLE = 2 * NUM_CLASSES + 1;
+  localparam int MEET_SINGLE_OUT = 12;
+  localparam int MEET_SINGLE_QUEUE = 3 * NUM_CLASSES + 1;
+  localparam int MEET_SINGLE_IDLE = 5 * NUM_CLASSES + 1;
+
+  // credit over 8: a burst of eight dequeues at output 14 to input 11, a single one at output 2 to input 15
+  localparam int MEET_BURST_OUT = 14;
+  localparam int MEET_BURST_QUEUE = 11 * NUM_CLASSES;
+  localparam int MEET_CREDIT_OUT = 2;
+  localparam int MEET_CREDIT_QUEUE = 15 * NUM_CLASSES;
+
+  function automatic logic [8*ERROR_KINDS-1:0] meeting_tiles(input logic stream);
+    if (stream)
+      return tile_bit(0, MEET_STREAM_IN / TILE_PORTS) | tile_bit(1, MEET_STREAM_OUT / TILE_PORTS) |
+             tile_bit(2, MEET_BURST_QUEUE / NUM_CLASSES / TILE_PORTS) | tile_bit(3, MEET_STREAM_OUT / TILE_PORTS) |
+             tile_bit(4, MEET_STREAM_IN / TILE_PORTS);
+    return tile_bit(0, MEET_SINGLE_IN / TILE_PORTS) | tile_bit(1, MEET_SINGLE_OUT / TILE_PORTS) |
+           tile_bit(2, MEET_CREDIT_QUEUE / NUM_CLASSES / TILE_PORTS) | tile_bit(3, MEET_SINGLE_OUT / TILE_PORTS) |
+           tile_bit(4, MEET_SINGLE_IN / TILE_PORTS);
+  endfunction
+
+  // A held output's scheduler goes on picking until its dequeue buffer is full, which takes packets
+  // from the queue. A second arrival, once those picks are made, fills the queue to eight again. How
+  // many packets wait in the buffer is the design's own, so the crossbar model takes any number more
+  // at these outputs.
+  task automatic meeting_setup();
+    xb_status_hold[MEET_STREAM_FLOW / NUM_CLASSES] <= 1'b1;
+    xb_status_hold[MEET_SINGLE_FLOW / NUM_CLASSES] <= 1'b1;
+    for (int o = 0; o < NUM_PORTS; o++)
+      if (o == MEET_STREAM_OUT || o == MEET_SINGLE_OUT || o == MEET_BURST_OUT) begin
+        out_sync[o] <= 1'b0;
+        xb_ready_off[o] <= 1'b1;
+      end
+    xb_extra_phantoms[MEET_STREAM_OUT] <= 1'b1;
+    xb_extra_phantoms[MEET_SINGLE_OUT] <= 1'b1;
+    @(posedge clk);
+    tm_add(MEET_STREAM_IN, MEET_STREAM_FLOW, CREDITS + 15);
+    tm_add(MEET_SINGLE_IN, MEET_SINGLE_FLOW, CREDITS + 15);
+    xb_inject(MEET_STREAM_OUT, CREDITS, 1'b1, MEET_STREAM_QUEUE, CREDITS, len_fixed, 1'b0, 0, 0, 0);
+    xb_inject(MEET_SINGLE_OUT, CREDITS, 1'b1, MEET_SINGLE_QUEUE, CREDITS, len_fixed, 1'b0, 0, 0, 0);
+    wait_cycles(30);
+    xb_inject(MEET_STREAM_OUT, 0, 1'b1, MEET_STREAM_QUEUE, 15, len_fixed, 1'b0, 0, 0, 0);
+    xb_inject(MEET_SINGLE_OUT, 0, 1'b1, MEET_SINGLE_QUEUE, 15, len_fixed, 1'b0, 0, 0, 0);
+    wait_cycles(30);
+    if (u_tm.granted[MEET_STREAM_IN][MEET_STREAM_FLOW] != CREDITS ||
+        u_tm.granted[MEET_SINGLE_IN][MEET_SINGLE_FLOW] != CREDITS)
+      fail("clears met by errors: the held flows did not stop after their eight credits");
+    wait_axi_edge();
+    expect_error_sources(tile_bit(1, MEET_STREAM_OUT / TILE_PORTS) | tile_bit(1, MEET_SINGLE_OUT / TILE_PORTS),
+                         "clears met by errors, the held queues filled");
+    axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
+  endtask
+
+  task automatic meeting_trial(input int offset, output logic [8*ERROR_KINDS-1:0] tiles);
+    logic [4:0] kinds;
+    int write_start;
+    int stop;
+    string what;
+    what = $sformatf("clear met by errors, stream stopped %0d cycles from the write", offset);
+
+    // the single errors, and eight packets for the burst
+    tm_inject(MEET_SINGLE_IN, 1'b1, MEET_SINGLE_FLOW, 1, len_fixed, 1'b1, 63, 0, 5);
+    xb_inject(MEET_SINGLE_OUT, 0, 1'b1, MEET_SINGLE_QUEUE, 1, len_fixed, 1'b1, MEET_SINGLE_IDLE, 0, 5);
+    xb_inject(MEET_CREDIT_OUT, 1, 1'b1, MEET_CREDIT_QUEUE, 1, len_fixed, 1'b0, 0, 0, 0);
+    xb_inject(MEET_BURST_OUT, CREDITS, 1'b1, MEET_BURST_QUEUE, CREDITS, len_fixed, 1'b0, 0, 0, 0);
+    wait_phantoms_taken(MEET_CREDIT_OUT, MEET_CREDIT_QUEUE, what);
+    wait_cycles(ERROR_SETTLE_CYCLES);
+
+    // Every process here compares the cycle count at a rising edge, before the edge's count is stored.
+    write_start = cycle + MEET_LEAD;
+    stop = write_start + offset;
+    fork
+      while (cycle < stop)
+        tm_inject(MEET_STREAM_IN, 1'b1, MEET_STREAM_FLOW, 1, len_fixed, 1'b1, 63, 0, 5);
+      while (cycle < stop)
+        xb_inject(MEET_STREAM_OUT, 0, 1'b1, MEET_STREAM_QUEUE, 1, len_fixed, 1'b1, MEET_STREAM_IDLE, 0, 5);
+      begin
+        while (cycle < stop - CREDITS - 4)
+          @(posedge clk);
+        xb_ready_off[MEET_BURST_OUT] <= 1'b0;
+      end
+      begin
+        while (cycle < write_start)
+          @(posedge clk);
+        axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
+      end
+    join
+    wait_phantoms_taken(MEET_BURST_OUT, MEET_BURST_QUEUE, what);
+    xb_ready_off[MEET_BURST_OUT] <= 1'b1;
+    wait_cycles(ERROR_SETTLE_CYCLES);
+    wait_axi_edge();
+    read_error_sources(kinds, tiles, what);
+    if ((tiles & meeting_tiles(1'b0)) !== '0)
+      fail($sformatf("%s: the single errors before the clear were not cleared (%s)", what, tile_text(tiles)));
+    if ((tiles & ~meeting_tiles(1'b0) & ~meeting_tiles(1'b1)) !== '0)
+      fail($sformatf("%s: tile bits of tiles that raised nothing are set (%s)", what, tile_text(tiles)));
+    axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
+  endtask
+
+  task automatic clears_met_by_errors();
+    logic [8*ERROR_KINDS-1:0] tiles;
+    logic [8*ERROR_KINDS-1:0] streaming;
+    int first_set [ERROR_KINDS];
+    meeting_setup();
+    streaming = meeting_tiles(1'b1);
+    for (int k = 0; k < ERROR_KINDS; k++)
+      first_set[k] = MEET_LAST + 1;
+    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
+      meeting_trial(offset, tiles);
+      for (int k = 0; k < ERROR_KINDS; k++) begin
+        if ((tiles & streaming & kind_mask(k)) !== '0) begin
+          if (first_set[k] > MEET_LAST)
+            first_set[k] = offset;
+        end else if (first_set[k] <= MEET_LAST) begin
+          fail($sformatf("clears met by errors: kind %0d was kept with the stream stopped %0d cycles from the write, and cleared at %0d",
+                         k, first_set[k], offset));
+        end
+      end
+    end
+    for (int k = 0; k < ERROR_KINDS; k++) begin
+      $display("clears met by errors: kind %0d kept from a stop %0d cycles after the write's start", k, first_set[k]);
+      if (first_set[k] == MEET_FIRST || first_set[k] > MEET_LAST)
+        fail($sformatf("clears met by errors: kind %0d was %s in every trial, so no error met the clear", k,
+                       first_set[k] > MEET_LAST ? "cleared" : "kept"));
+    end
+
+    // release the held flows and queues, whose phantom dequeues overflow the credits of inputs 1 and 3
+    xb_status_hold <= '0;
+    xb_ready_off <= '0;
+    drain(2000, "clears met by errors");
+    xb_extra_phantoms <= '0;
+    axi_write(ERRORS, 32'h1F, 4'hF, OKAY);
+  endtask
+
+  task automatic run_error_tiles();
+    watchdog_cycles = 40000;
+    len_mode <= LEN_FIXED;
+    len_fixed <= 5;
+    axi_stall_percent <= 0;
+    wait_axi_edge();
+    expect_error_sources('0, "error tiles after reset");
+    error_tile_rounds();
+    clears_met_by_errors();
+    settle(400, "error tiles");
+    wait_cycles(ERROR_SETTLE_CYCLES);
+    wait_axi_edge();
+    expect_error_sources('0, "error tiles at the end");
+  endtask
+
   // IDLE CLOCK GATES
   // Once the traffic has drained and no AXI access, clear or commit is under way, no gate's enable
   // has a term that is high: no arrival, answer or credit return, no ready flow and so no round
@@ -3593,6 +4085,7 @@ module fsched_tb;
       "errors":       run_errors();
       "error_sweep":  run_error_sweep();
       "axi_reset_cuts": run_axi_reset_cuts();
+      "error_tiles":  run_error_tiles();
       default:        fail($sformatf("no test named %s", test));
     endcase
     check_idle_gates();
diff --git a/tb/fsched_xb_model.sv b/tb/fsched_xb_model.sv
index bb05bc3..8672002 100644
--- a/tb/fsched_xb_model.sv
+++ b/tb/fsched_xb_model.sv
@@ -24,6 +24,8 @@ module fsched_xb_model
   input  logic [NUM_FLOWS-1:0]          limit_flows,    // by flow number at an input, queues held at eight
   input  logic [NUM_PORTS-1:0]          ready_off,
   input  logic [NUM_PORTS-1:0]          status_hold,    // announce nothing at these outputs
+  input  logic [NUM_PORTS-1:0]          extra_phantoms, // these outputs may dequeue more packets that were never
+                                                        // sent than were announced as such
 
   // COMMANDS
   input  logic                          inject_valid,
@@ -361,6 +363,9 @@ module fsched_xb_model
             seq = -1;
             phantom[o][queue] -= 1;
             phantom_taken += 1;
+          end else if (extra_phantoms[o]) begin
+            seq = -1;
+            phantom_taken += 1;
           end else begin
             fail($sformatf("output %0d: dequeue of queue %0d, which has no packet announced", o, queue));
           end
