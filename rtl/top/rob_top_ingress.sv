// Fast-path input registers, the sixteen lane and bank queues and their credits.
module rob_top_ingress
  import rob_pkg::LANES;
  import rob_pkg::DESC_BITS;
  import rob_pkg::BUCKET_BITS;
  import rob_pkg::TAG_BITS;
  import rob_pkg::QUEUE_DEPTH;
#(
  parameter int ENTRY_BITS = DESC_BITS + BUCKET_BITS + TAG_BITS
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [LANES-1:0]                       fp_valid,
  input  logic [LANES*DESC_BITS-1:0]             fp_desc,
  input  logic [LANES*(BUCKET_BITS+2)-1:0]       fp_bucket,
  input  logic [LANES*TAG_BITS-1:0]              fp_tag,
  output logic [LANES*LANES-1:0]                 fp_credit,
  output logic                                   fp_link_up,
  output logic [LANES*LANES-1:0]                 queue_not_empty,   // index lane*4 + bank
  output logic [LANES*LANES-1:0][ENTRY_BITS-1:0] queue_head,
  input  logic [LANES*LANES-1:0]                 queue_pop,
  output logic [LANES-1:0]                       accepted,          // per lane, registered
  output logic [LANES-1:0]                       overflow           // per lane, registered
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // LINK UP
  // The port has a register of its own, so the internal fanout stays off its path.
  logic link_up;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      fp_link_up <= 1'b0;
      link_up <= 1'b0;
    end else begin
      fp_link_up <= 1'b1;
      link_up <= 1'b1;
    end
  end

  // INPUT REGISTERS
  logic [LANES-1:0]                  input_valid;
  logic [LANES-1:0][DESC_BITS-1:0]   input_desc;
  logic [LANES-1:0][BUCKET_BITS+1:0] input_bucket;
  logic [LANES-1:0][TAG_BITS-1:0]    input_tag;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      input_valid <= '0;
    end else begin
      input_valid <= fp_valid & {LANES{link_up}};
    end
  end

  always_ff @(posedge clk) begin
    input_desc <= fp_desc;
    input_bucket <= fp_bucket;
    input_tag <= fp_tag;
  end

  // QUEUES
  logic [LANES*LANES-1:0] queue_full;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ENTRY_BITS-1:0] entry;

    assign entry = {input_desc[lane], input_bucket[lane][BUCKET_BITS-1:0], input_tag[lane]};

    for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
      localparam int QUEUE = lane * LANES + bank;

      logic write_valid;

      assign write_valid = input_valid[lane] && input_bucket[lane][BUCKET_BITS+1:BUCKET_BITS] == 2'(bank);

      rob_top_queue #(
        .WIDTH (ENTRY_BITS),
        .DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk         (clk),
        .reset_n     (reset_q),
        .scan_en     (scan_en),
        .write_valid (write_valid),
        .write_data  (entry),
        .full        (queue_full[QUEUE]),
        .read_enable (queue_pop[QUEUE]),
        .not_empty   (queue_not_empty[QUEUE]),
        .head        (queue_head[QUEUE])
      );

      rob_top_credit_return #(
        .DEPTH (QUEUE_DEPTH)
      ) u_credit (
        .clk           (clk),
        .reset_n       (reset_q),
        .enable        (link_up),
        .release_entry (queue_pop[QUEUE]),
        .credit        (fp_credit[QUEUE])
      );
    end
  end

  // ACCEPT AND OVERFLOW EVENTS
  logic [LANES-1:0] lane_full;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_full[lane] = queue_full[lane * LANES + int'(input_bucket[lane][BUCKET_BITS+1:BUCKET_BITS])];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      accepted <= '0;
      overflow <= '0;
    end else begin
      accepted <= input_valid & ~lane_full;
      overflow <= input_valid & lane_full;
    end
  end

endmodule
