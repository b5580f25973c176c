// AXI4-Lite slave with the control and status registers.
module fsched_axi_slave
  import fsched_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // AXI4-LITE
  input  logic               axi_awvalid,
  output logic               axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        axi_awaddr,      // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        axi_araddr,      // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  // CORE DOMAIN, read straight from its flops
  input  logic               core_reset,
  input  logic               busy,
  input  logic               clearing,
  input  logic [ERR_W-1:0]   errors,
  input  logic [15:0]        commits,
  output logic               request,
  output logic [1:0]         request_op,
  output logic [INDEX_W-1:0] request_word,
  output logic               request_half,
  output logic [31:0]        request_data,
  output logic [3:0]         request_strobe,
  input  logic               acknowledge,
  input  logic               pending,
  input  logic [31:0]        response_data
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_TAKE_WRITE,
    S_TAKE_READ,
    S_DECODE,
    S_WAIT,
    S_RESPOND
  } state_t;

  localparam logic [9:0] REG_CTRL    = 10'h100;
  localparam logic [9:0] REG_STATUS  = 10'h101;
  localparam logic [9:0] REG_ERRORS  = 10'h102;
  localparam logic [9:0] REG_CONFIG  = 10'h103;
  localparam logic [9:0] REG_COMMITS = 10'h104;

  state_t       state_q;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic         rvalid_q;
  logic         error_q;
  logic         write_q;
  logic         request_q;
  logic [1:0]   op_q;

  logic         capture_clk;
  logic [9:0]   address_q;        // byte address bits 11:2
  logic [31:0]  data_q;
  logic [3:0]   strobe_q;

  logic         read_clk;
  logic         read_load;
  logic [31:0]  read_next;
  logic [31:0]  read_q;

  logic         in_table;
  logic         in_registers;
  logic         commit_write;
  logic         errors_write;
  logic         needs_core;
  logic         refused;
  logic [1:0]   decoded_op;
  logic [31:0]  register_value;
  logic         response_taken;

  // DECODE
  assign in_table = (address_q[9:8] == 2'b00);
  assign in_registers = (address_q >= REG_CTRL) && (address_q <= REG_COMMITS);
  assign commit_write = write_q & (address_q == REG_CTRL) & data_q[0] & strobe_q[0];
  assign errors_write = write_q & (address_q == REG_ERRORS);

  always_comb begin
    decoded_op = write_q ? OP_WRITE : OP_READ;
    if (commit_write) begin
      decoded_op = OP_COMMIT;
    end else if (errors_write) begin
      decoded_op = OP_CLEAR_ERRORS;
    end
  end

  // Table accesses and commits are refused during a core reset. An ERRORS
  // write then has nothing to clear, so it is answered OKAY without the core.
  assign needs_core = ~core_reset & (in_table | commit_write | errors_write);
  assign refused = ~(in_table | in_registers) | (core_reset & (in_table | commit_write));

  always_comb begin
    case (address_q)
      REG_STATUS:  register_value = {29'd0, core_reset, clearing & ~core_reset, busy & ~core_reset};
      REG_ERRORS:  register_value = {{(32 - ERR_W){1'b0}}, errors & {ERR_W{~core_reset}}};
      REG_CONFIG:  register_value = {19'd0, 5'(NUM_PORTS), 4'd0, 4'(NUM_CLASSES)};
      REG_COMMITS: register_value = {16'd0, commits & {16{~core_reset}}};
      default:     register_value = '0;
    endcase
  end

  assign response_taken = (bvalid_q & axi_bready) | (rvalid_q & axi_rready);

  // CONTROL
  // Ready is raised one cycle after both valids are seen, so the two write
  // channels always complete together and every output leaves a flop. A master
  // that enters reset drops its valids while ready is high, so the access goes
  // on only if they are still high at that edge. No access starts while the
  // core still holds one that an AXI reset cut, so each acknowledge is the
  // waiting access's own.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= S_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      error_q <= 1'b0;
      write_q <= 1'b0;
      request_q <= 1'b0;
      op_q <= OP_READ;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (!pending && axi_awvalid && axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            write_q <= 1'b1;
            state_q <= S_TAKE_WRITE;
          end else if (!pending && axi_arvalid) begin
            arready_q <= 1'b1;
            write_q <= 1'b0;
            state_q <= S_TAKE_READ;
          end
        end
        S_TAKE_WRITE: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          state_q <= (axi_awvalid && axi_wvalid) ? S_DECODE : S_IDLE;
        end
        S_TAKE_READ: begin
          arready_q <= 1'b0;
          state_q <= axi_arvalid ? S_DECODE : S_IDLE;
        end
        S_DECODE: begin
          op_q <= decoded_op;
          if (needs_core) begin
            request_q <= 1'b1;
            state_q <= S_WAIT;
          end else begin
            error_q <= refused;
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
            state_q <= S_RESPOND;
          end
        end
        S_WAIT: begin
          if (core_reset || acknowledge) begin
            request_q <= 1'b0;
            error_q <= core_reset & (op_q != OP_CLEAR_ERRORS);
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
            state_q <= S_RESPOND;
          end
        end
        S_RESPOND: begin
          if (response_taken) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND DATA CAPTURE
  fsched_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((state_q == S_TAKE_WRITE) | (state_q == S_TAKE_READ) | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      address_q <= '0;
      data_q <= '0;
      strobe_q <= '0;
    end else begin
      address_q <= write_q ? axi_awaddr[11:2] : axi_araddr[11:2];
      data_q <= axi_wdata;
      strobe_q <= axi_wstrb;
    end
  end

  // READ DATA
  // A refused read and a read cut by a core reset return zero.
  always_comb begin
    read_load = 1'b0;
    read_next = '0;
    if (state_q == S_DECODE && !needs_core && !write_q) begin
      read_load = 1'b1;
      read_next = refused ? '0 : register_value;
    end else if (state_q == S_WAIT && !write_q && (core_reset || acknowledge)) begin
      read_load = 1'b1;
      read_next = core_reset ? '0 : response_data;
    end
  end

  fsched_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_q <= '0;
    end else begin
      read_q <= read_next;
    end
  end

  // OUTPUTS
  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = {error_q, 1'b0};
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = read_q;
  assign axi_rresp = {error_q, 1'b0};

  assign request = request_q;
  assign request_op = op_q;
  assign request_word = address_q[7:1];
  assign request_half = address_q[0];
  assign request_data = data_q;
  assign request_strobe = strobe_q;

endmodule
