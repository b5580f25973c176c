// Packet lengths and random numbers shared by the bench models.
package fsched_tb_pkg;

  // LENGTH MODES
  localparam int LEN_RANDOM    = 0;
  localparam int LEN_ALTERNATE = 1;
  localparam int LEN_FIXED     = 2;
  localparam int LEN_LONG      = 3;

  // READY PATTERNS
  localparam int READY_ALWAYS   = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_STRETCH  = 2;
  localparam int READY_PERIODIC = 3;   // low one cycle in READY_PERIOD, at a phase set by the port
  localparam int READY_PERIOD   = 8;
  localparam int READY_FILL     = 4;   // high while the output holds more than a set number of packets

  // CLOCK-GATE PROBES
  // Filled by the probes that the project's own bench binds into every clock gate.
  int   gate_probes = 0;      // probes built in
  int   gate_edges  = 0;      // gated clock edges while watched
  logic gate_watch  = 1'b0;

  function automatic int unsigned mix(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h2545f491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Both partners derive a packet's length from its place in its flow, so the
  // crossbar model knows what the traffic manager sent without a data path.
  function automatic int packet_len(int mode, int fixed, int unsigned seed, int port, int flow, int seq);
    int unsigned key;
    case (mode)
      LEN_ALTERNATE: return ((seq + flow) % 2 == 1) ? 36 : 1;
      LEN_FIXED:     return fixed;
      LEN_LONG: begin
        key = mix(seed ^ mix(port * 64 + flow) ^ mix(seq * 32'h9e3779b9 + 1));
        return 19 + int'(key % 18);
      end
      default: begin
        key = mix(seed ^ mix(port * 64 + flow) ^ mix(seq * 32'h9e3779b9 + 1));
        return 1 + int'(key % 36);
      end
    endcase
  endfunction

endpackage
