// Ring-visible registers of the tagger: node information and request counters.
module rob_tagger_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  request_taken,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        access_valid,       // reads have no side effect
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,  // every register is read-only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,
  output logic        access_error
);

  import rob_pkg::LANES;
  import rob_pkg::NODE_KIND_TAGGER;
  import rob_pkg::REG_NODE_INFO;
  import rob_pkg::REG_TAGGER_REQUESTS;

  // REQUEST COUNTERS
  logic [31:0] requests_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        requests_q[lane] <= '0;
      end else if (request_taken[lane]) begin
        requests_q[lane] <= requests_q[lane] + 32'd1;
      end
    end
  end

  // READ
  logic known_address;

  always_comb begin
    access_read_data = '0;
    known_address = 1'b1;
    case (access_address)
      REG_NODE_INFO:           access_read_data = {24'd0, NODE_KIND_TAGGER};
      REG_TAGGER_REQUESTS:     access_read_data = requests_q[0];
      REG_TAGGER_REQUESTS + 1: access_read_data = requests_q[1];
      REG_TAGGER_REQUESTS + 2: access_read_data = requests_q[2];
      REG_TAGGER_REQUESTS + 3: access_read_data = requests_q[3];
      default:                 known_address = 1'b0;
    endcase
  end

  assign access_error = !known_address || access_write;

endmodule
