// AXI4-Lite master of the bench, one access per task call.
module fsched_axi_master
  import fsched_tb_pkg::*;
(
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  int unsigned seed,
  input  int          stall_percent,   // chance of holding bready or rready low in a cycle
  input  logic        idle_toggle,     // address, data and strobes flip in every cycle between accesses

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,

  // ACCESS REQUESTS FROM THE BENCH
  input  int          write_number,    // raised by one for each write
  input  logic [11:0] write_addr,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strb,
  output int          write_served,
  output logic [1:0]  write_resp,
  output logic        write_done,
  input  int          read_number,
  input  logic [11:0] read_addr,
  output int          read_served,
  output logic [31:0] read_data,
  output logic [1:0]  read_resp,
  output logic        read_done,

  output int          errors
);

  localparam int TIMEOUT = 4000;

  int unsigned random_state;
  int          write_order;
  int          read_order;
  int          order;

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR axi at %0t: %s", $time, text);
  endtask

  // Outputs change only while clk_axi is low, and each transfer is decided there from the valid and
  // ready that then hold until the rising edge that takes it. Values changed at the rising edge itself
  // reached the DUT's AXI flops, which are clocked through its clock mux a few delta cycles later, in
  // that edge in Verilator and in the next one in the four-state simulator. A ready read while clk_axi
  // is low must come from a flop, since one that followed its valid through logic could still change.

  // Starts at once while clk_axi is low, otherwise at its next falling edge. Returns at the rising edge
  // that takes the response, with every valid low and the ready left for the channel's process to drop
  // at the next falling edge. An AXI reset drops every valid and ready when it falls, the access ends
  // at the first falling edge that sees it, and done is then low. A time-out leaves them low as well.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output logic done);
    logic aw_done;
    logic w_done;
    logic b_seen;
    logic [1:0] held_resp;
    int waited;

    done = 1'b0;
    resp = 2'b11;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_seen = 1'b0;
    waited = 0;
    if (clk_axi !== 1'b0)
      @(negedge clk_axi);
    axi_bready = 1'b0;
    if (!rst_axi_n)
      return;

    // address and data
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    forever begin
      if (axi_awvalid && axi_awready)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready)
        w_done = 1'b1;
      if (aw_done && w_done)
        break;
      if (aw_done || w_done)
        fail($sformatf("write to 0x%03h: address and data taken in different cycles", addr));
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to 0x%03h: not taken", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      @(negedge clk_axi);
      if (!rst_axi_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
    end

    // response
    @(negedge clk_axi);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!rst_axi_n)
      return;
    axi_bready = (draw() % 100) >= stall_percent;
    forever begin
      if (b_seen && (!axi_bvalid || axi_bresp != held_resp))
        fail($sformatf("write to 0x%03h: B response changed while waiting", addr));
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        @(posedge clk_axi);
        done = 1'b1;
        order++;
        write_order = order;
        return;
      end
      b_seen = axi_bvalid;
      held_resp = axi_bresp;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("write to 0x%03h: no response", addr));
        axi_bready = 1'b0;
        return;
      end
      @(negedge clk_axi);
      if (!rst_axi_n) begin
        axi_bready = 1'b0;
        return;
      end
      axi_bready = (draw() % 100) >= stall_percent;
    end
  endtask

  // Starts and returns as a write does.
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output logic done);
    logic r_seen;
    logic [31:0] held_data;
    logic [1:0] held_resp;
    int waited;

    done = 1'b0;
    resp = 2'b11;
    data = '0;
    r_seen = 1'b0;
    waited = 0;
    if (clk_axi !== 1'b0)
      @(negedge clk_axi);
    axi_rready = 1'b0;
    if (!rst_axi_n)
      return;

    // address
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    while (!axi_arready) begin
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of 0x%03h: not taken", addr));
        axi_arvalid = 1'b0;
        return;
      end
      @(negedge clk_axi);
      if (!rst_axi_n) begin
        axi_arvalid = 1'b0;
        return;
      end
    end

    // response
    @(negedge clk_axi);
    axi_arvalid = 1'b0;
    if (!rst_axi_n)
      return;
    axi_rready = (draw() % 100) >= stall_percent;
    forever begin
      if (r_seen && (!axi_rvalid || axi_rdata !== held_data || axi_rresp != held_resp))
        fail($sformatf("read of 0x%03h: R response changed while waiting", addr));
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        @(posedge clk_axi);
        done = 1'b1;
        order++;
        read_order = order;
        return;
      end
      r_seen = axi_rvalid;
      held_data = axi_rdata;
      held_resp = axi_rresp;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of 0x%03h: no response", addr));
        axi_rready = 1'b0;
        return;
      end
      @(negedge clk_axi);
      if (!rst_axi_n) begin
        axi_rready = 1'b0;
        return;
      end
      axi_rready = (draw() % 100) >= stall_percent;
    end
  endtask

  // A master in reset drives its valids and readies low (AXI4, A3.1.2), at once and not at the next
  // edge, so that a reset that falls while a ready is high can stop the transfer. The access tasks
  // then see the reset at their next falling edge and end the access as cut.
  always @(negedge rst_axi_n) begin
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  end

  // One process for each channel, so that each access task has a single caller. While a channel
  // waits for a request, its ready is low and, with idle_toggle, its payloads flip at every falling
  // edge.
  initial begin
    logic [1:0] resp;
    logic done;
    write_served = 0;
    forever begin
      while (write_number == write_served) begin
        @(negedge clk_axi or write_number);
        if (write_number == write_served) begin
          axi_bready = 1'b0;
          if (idle_toggle) begin
            axi_awaddr = ~axi_awaddr;
            axi_wdata  = ~axi_wdata;
            axi_wstrb  = ~axi_wstrb;
          end
        end
      end
      write(write_addr, write_data, write_strb, resp, done);
      write_resp = resp;
      write_done = done;
      write_served = write_served + 1;
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    read_served = 0;
    forever begin
      while (read_number == read_served) begin
        @(negedge clk_axi or read_number);
        if (read_number == read_served) begin
          axi_rready = 1'b0;
          if (idle_toggle)
            axi_araddr = ~axi_araddr;
        end
      end
      read(read_addr, data, resp, done);
      read_data = data;
      read_resp = resp;
      read_done = done;
      read_served = read_served + 1;
    end
  end

  initial begin
    errors = 0;
    order = 0;
    write_order = 0;
    read_order = 0;
    random_state = 0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;
    #1;
    random_state = mix(seed ^ 32'ha54ff53a);
  end

endmodule
