// Tagger partition: four independent lanes of per-bucket tag counters and the ring node.
module rob_tagger (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,              // synchronous
  input  logic         ring_rst_n,         // synchronous in ring_clk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,            // used once scan cells are stitched
  input  logic [rob_pkg::TAGGER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [rob_pkg::TAGGER_SCAN_CHAINS-1:0] scan_out,
  input  logic [3:0]   tag_req_valid,
  input  logic [511:0] tag_req_key,
  output logic [3:0]   tag_rsp_valid,
  output logic [39:0]  tag_rsp_bucket,
  output logic [47:0]  tag_rsp_tag,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  import rob_pkg::LANES;
  import rob_pkg::KEY_BITS;
  import rob_pkg::TAG_BITS;
  import rob_pkg::BUCKET_BITS;

  // RESETS
  logic reset_q;
  logic ring_reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_rst_n;
  end

  // LANES
  logic [3:0] request_taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rob_tagger_lane u_lane (
      .clk             (clk),
      .reset_n         (reset_q),
      .request_valid   (tag_req_valid[lane]),
      .request_key     (tag_req_key[lane*KEY_BITS +: KEY_BITS]),
      .request_taken   (request_taken[lane]),
      .response_valid  (tag_rsp_valid[lane]),
      .response_bucket (tag_rsp_bucket[lane*BUCKET_BITS +: BUCKET_BITS]),
      .response_tag    (tag_rsp_tag[lane*TAG_BITS +: TAG_BITS])
    );

  end

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  rob_tagger_registers u_registers (
    .clk               (clk),
    .reset_n           (reset_q),
    .request_taken     (request_taken),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // RING NODE
  rob_ring_node u_ring_node (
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

  // SCAN
  assign scan_out = '0;

endmodule
