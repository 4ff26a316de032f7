// Top ring node and the top's status counters.
module rob_top_registers
  import rob_pkg::LANES;
  import rob_pkg::NODE_KIND_TOP;
  import rob_pkg::REG_NODE_INFO;
  import rob_pkg::REG_TOP_ACCEPTED;
  import rob_pkg::REG_TOP_RELEASED;
  import rob_pkg::REG_TOP_OVERFLOW;
  import rob_pkg::REG_TOP_STATUS;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,
  input  logic [LANES-1:0] accepted,
  input  logic [LANES-1:0] overflow,
  input  logic [LANES-1:0] released,
  input  logic             link_up
);

  logic reset_q;
  logic ring_reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_reset_n;
  end

  // COUNTERS
  logic [LANES-1:0][31:0] accepted_count;
  logic [LANES-1:0][31:0] released_count;
  logic [31:0]            overflow_count;
  logic [2:0]             overflow_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rob_top_counter u_accepted (
      .clk     (clk),
      .reset_n (reset_q),
      .step    (accepted[lane]),
      .value   (accepted_count[lane])
    );

    rob_top_counter u_released (
      .clk     (clk),
      .reset_n (reset_q),
      .step    (released[lane]),
      .value   (released_count[lane])
    );
  end

  always_comb begin
    overflow_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_step = overflow_step + 3'(overflow[lane]);
    end
  end

  rob_top_counter #(
    .STEP_BITS (3)
  ) u_overflow (
    .clk     (clk),
    .reset_n (reset_q),
    .step    (overflow_step),
    .value   (overflow_count)
  );

  // RING NODE
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  rob_ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_q),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .reset_n           (reset_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // READ DECODE
  // Every top register is read-only, so a write answers NO_REGISTER. The write
  // data and the access strobe are not needed here.
  logic unused_access;

  assign unused_access = ^{access_valid, access_write_data};

  always_comb begin
    access_read_data = 32'd0;
    access_error = 1'b0;
    if (access_address == REG_NODE_INFO) begin
      access_read_data = {24'd0, NODE_KIND_TOP};
    end else if (access_address >= REG_TOP_ACCEPTED && access_address < REG_TOP_ACCEPTED + 8'(LANES)) begin
      access_read_data = accepted_count[2'(access_address - REG_TOP_ACCEPTED)];
    end else if (access_address >= REG_TOP_RELEASED && access_address < REG_TOP_RELEASED + 8'(LANES)) begin
      access_read_data = released_count[2'(access_address - REG_TOP_RELEASED)];
    end else if (access_address == REG_TOP_OVERFLOW) begin
      access_read_data = overflow_count;
    end else if (access_address == REG_TOP_STATUS) begin
      access_read_data = {31'd0, link_up};
    end else begin
      access_error = 1'b1;
    end
    if (access_write) begin
      access_error = 1'b1;
    end
  end

endmodule
