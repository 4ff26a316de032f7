// Recirculation ordering restorer, top level.
module rob_top
  import rob_pkg::LANES;
  import rob_pkg::DESC_BITS;
  import rob_pkg::BUCKET_BITS;
  import rob_pkg::TAG_BITS;
  import rob_pkg::KEY_BITS;
  import rob_pkg::STATUS_BITS;
  import rob_pkg::TOP_SCAN_CHAINS;
  import rob_pkg::TOP_OWN_SCAN_CHAINS;
  import rob_pkg::BANK_SCAN_CHAINS;
  import rob_pkg::TAGGER_SCAN_CHAINS;
(
  input  logic                                 clk,
  input  logic                                 ring_clk,
  input  logic                                 rst_n,
  input  logic                                 ring_rst_n,
  input  logic                                 scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]           scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]           scan_out,
  input  logic [LANES-1:0]                     fp_valid,
  input  logic [LANES*DESC_BITS-1:0]           fp_desc,
  input  logic [LANES*(BUCKET_BITS+2)-1:0]     fp_bucket,
  input  logic [LANES*TAG_BITS-1:0]            fp_tag,
  output logic [LANES*LANES-1:0]               fp_credit,
  output logic                                 fp_link_up,
  output logic [LANES-1:0]                     enq_valid,
  output logic [LANES*DESC_BITS-1:0]           enq_desc,
  output logic [LANES*STATUS_BITS-1:0]         enq_status,
  input  logic [LANES-1:0]                     enq_ready,
  input  logic [LANES-1:0]                     tag_req_valid,
  input  logic [LANES*KEY_BITS-1:0]            tag_req_key,
  output logic [LANES-1:0]                     tag_rsp_valid,
  output logic [LANES*(BUCKET_BITS+2)-1:0]     tag_rsp_bucket,
  output logic [LANES*TAG_BITS-1:0]            tag_rsp_tag,
  input  logic                                 ring_in_valid,
  input  logic [31:0]                          ring_in_data,
  output logic                                 ring_out_valid,
  output logic [31:0]                          ring_out_data
);

  localparam int ENTRY_BITS = DESC_BITS + BUCKET_BITS + TAG_BITS;
  localparam int DESTINATIONS = LANES + 2;
  localparam int TOP = 0;
  localparam int TAGGER = 1;
  localparam int BANK0 = 2;
  localparam int TAGGER_SCAN_BASE = TOP_OWN_SCAN_CHAINS + LANES * BANK_SCAN_CHAINS;

  // RESETS
  logic [DESTINATIONS-1:0] core_reset_n;
  logic [DESTINATIONS-1:0] ring_reset_n;

  rob_top_reset #(
    .DESTINATIONS (DESTINATIONS)
  ) u_core_reset (
    .clk           (clk),
    .reset_async_n (rst_n),
    .reset_n       (core_reset_n)
  );

  rob_top_reset #(
    .DESTINATIONS (DESTINATIONS)
  ) u_ring_reset (
    .clk           (ring_clk),
    .reset_async_n (ring_rst_n),
    .reset_n       (ring_reset_n)
  );

  // Scan chains of the top's own flops are stitched by the flow.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_OWN_SCAN_CHAINS-1:0];
  assign scan_out[TOP_OWN_SCAN_CHAINS-1:0] = '0;

  // INGRESS
  logic [LANES*LANES-1:0]                 queue_not_empty;
  logic [LANES*LANES-1:0][ENTRY_BITS-1:0] queue_head;
  logic [LANES*LANES-1:0]                 queue_pop;
  logic [LANES-1:0]                       accepted;
  logic [LANES-1:0]                       overflow;

  rob_top_ingress u_ingress (
    .clk             (clk),
    .reset_n         (core_reset_n[TOP]),
    .scan_en         (scan_en),
    .fp_valid        (fp_valid),
    .fp_desc         (fp_desc),
    .fp_bucket       (fp_bucket),
    .fp_tag          (fp_tag),
    .fp_credit       (fp_credit),
    .fp_link_up      (fp_link_up),
    .queue_not_empty (queue_not_empty),
    .queue_head      (queue_head),
    .queue_pop       (queue_pop),
    .accepted        (accepted),
    .overflow        (overflow)
  );

  // TAGGER
  logic [LANES*BUCKET_BITS-1:0] tagger_rsp_bucket;
  logic        tagger_ring_valid;
  logic [31:0] tagger_ring_data;
  logic        top_ring_valid;
  logic [31:0] top_ring_data;

  rob_tagger u_tagger (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n[TAGGER]),
    .ring_rst_n     (ring_reset_n[TAGGER]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TAGGER_SCAN_BASE +: TAGGER_SCAN_CHAINS]),
    .scan_out       (scan_out[TAGGER_SCAN_BASE +: TAGGER_SCAN_CHAINS]),
    .tag_req_valid  (tag_req_valid),
    .tag_req_key    (tag_req_key),
    .tag_rsp_valid  (tag_rsp_valid),
    .tag_rsp_bucket (tagger_rsp_bucket),
    .tag_rsp_tag    (tag_rsp_tag),
    .ring_in_valid  (top_ring_valid),
    .ring_in_data   (top_ring_data),
    .ring_out_valid (tagger_ring_valid),
    .ring_out_data  (tagger_ring_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rsp_bucket
    assign tag_rsp_bucket[lane*(BUCKET_BITS+2) +: BUCKET_BITS] = tagger_rsp_bucket[lane*BUCKET_BITS +: BUCKET_BITS];
    assign tag_rsp_bucket[lane*(BUCKET_BITS+2)+BUCKET_BITS +: 2] = 2'(lane);
  end

  // BANKS
  // Every bus between a strip and a bank crosses up to three banks, so each
  // direction gets one register stage in the channels.
  logic [LANES:0]                         bank_ring_valid;
  logic [LANES:0][31:0]                   bank_ring_data;
  logic [LANES-1:0]                       released;
  logic [LANES-1:0]                       bank_fp_valid;
  logic [LANES-1:0][DESC_BITS-1:0]        bank_fp_desc;
  logic [LANES-1:0][BUCKET_BITS-1:0]      bank_fp_bucket;
  logic [LANES-1:0][TAG_BITS-1:0]         bank_fp_tag;
  logic [LANES-1:0]                       bank_fp_credit;
  logic [LANES-1:0]                       bank_enq_valid;
  logic [LANES-1:0][DESC_BITS-1:0]        bank_enq_desc;
  logic [LANES-1:0][STATUS_BITS-1:0]      bank_enq_status;
  logic [LANES-1:0]                       bank_enq_credit;

  assign bank_ring_valid[0] = tagger_ring_valid;
  assign bank_ring_data[0] = tagger_ring_data;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    logic [LANES-1:0]                 request;
    logic [LANES-1:0][ENTRY_BITS-1:0] head;
    logic [LANES-1:0]                 pop;
    logic                             crossbar_valid;
    logic [DESC_BITS-1:0]             crossbar_desc;
    logic [BUCKET_BITS-1:0]           crossbar_bucket;
    logic [TAG_BITS-1:0]              crossbar_tag;
    logic                             release_valid;
    logic [DESC_BITS-1:0]             release_desc;
    logic [STATUS_BITS-1:0]           release_status;
    logic                             egress_credit;
    logic                             reset_q;
    logic                             input_credit_stage;
    logic                             egress_credit_stage;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane] = queue_not_empty[lane * LANES + bank];
      assign head[lane] = queue_head[lane * LANES + bank];
      assign queue_pop[lane * LANES + bank] = pop[lane];
    end

    rob_top_arbiter u_arbiter (
      .clk         (clk),
      .reset_n     (core_reset_n[TOP]),
      .request     (request),
      .head        (head),
      .pop         (pop),
      .bank_credit (input_credit_stage),
      .bank_valid  (crossbar_valid),
      .bank_desc   (crossbar_desc),
      .bank_bucket (crossbar_bucket),
      .bank_tag    (crossbar_tag)
    );

    rob_top_bus_stage #(
      .WIDTH (ENTRY_BITS)
    ) u_crossbar_stage (
      .clk       (clk),
      .reset_n   (core_reset_n[TOP]),
      .in_valid  (crossbar_valid),
      .in_data   ({crossbar_desc, crossbar_bucket, crossbar_tag}),
      .out_valid (bank_fp_valid[bank]),
      .out_data  ({bank_fp_desc[bank], bank_fp_bucket[bank], bank_fp_tag[bank]})
    );

    rob_top_bus_stage #(
      .WIDTH (DESC_BITS + STATUS_BITS)
    ) u_release_stage (
      .clk       (clk),
      .reset_n   (core_reset_n[TOP]),
      .in_valid  (bank_enq_valid[bank]),
      .in_data   ({bank_enq_desc[bank], bank_enq_status[bank]}),
      .out_valid (release_valid),
      .out_data  ({release_desc, release_status})
    );

    // CREDIT STAGES
    always_ff @(posedge clk) begin
      reset_q <= core_reset_n[TOP];
    end

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        input_credit_stage <= 1'b0;
        egress_credit_stage <= 1'b0;
      end else begin
        input_credit_stage <= bank_fp_credit[bank];
        egress_credit_stage <= egress_credit;
      end
    end

    assign bank_enq_credit[bank] = egress_credit_stage;

    rob_top_egress u_egress (
      .clk         (clk),
      .reset_n     (core_reset_n[TOP]),
      .bank_valid  (release_valid),
      .bank_desc   (release_desc),
      .bank_status (release_status),
      .bank_credit (egress_credit),
      .enq_valid   (enq_valid[bank]),
      .enq_desc    (enq_desc[bank * DESC_BITS +: DESC_BITS]),
      .enq_status  (enq_status[bank * STATUS_BITS +: STATUS_BITS]),
      .enq_ready   (enq_ready[bank]),
      .released    (released[bank])
    );
  end

  rob_bank u_bank0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n[BANK0 + 0]),
    .ring_rst_n     (ring_reset_n[BANK0 + 0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_OWN_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_OWN_SCAN_CHAINS + 0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .fp_valid       (bank_fp_valid[0]),
    .fp_desc        (bank_fp_desc[0]),
    .fp_bucket      (bank_fp_bucket[0]),
    .fp_tag         (bank_fp_tag[0]),
    .fp_credit      (bank_fp_credit[0]),
    .enq_valid      (bank_enq_valid[0]),
    .enq_desc       (bank_enq_desc[0]),
    .enq_status     (bank_enq_status[0]),
    .enq_credit     (bank_enq_credit[0]),
    .ring_in_valid  (bank_ring_valid[0]),
    .ring_in_data   (bank_ring_data[0]),
    .ring_out_valid (bank_ring_valid[1]),
    .ring_out_data  (bank_ring_data[1])
  );

  rob_bank u_bank1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n[BANK0 + 1]),
    .ring_rst_n     (ring_reset_n[BANK0 + 1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_OWN_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_OWN_SCAN_CHAINS + 1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .fp_valid       (bank_fp_valid[1]),
    .fp_desc        (bank_fp_desc[1]),
    .fp_bucket      (bank_fp_bucket[1]),
    .fp_tag         (bank_fp_tag[1]),
    .fp_credit      (bank_fp_credit[1]),
    .enq_valid      (bank_enq_valid[1]),
    .enq_desc       (bank_enq_desc[1]),
    .enq_status     (bank_enq_status[1]),
    .enq_credit     (bank_enq_credit[1]),
    .ring_in_valid  (bank_ring_valid[1]),
    .ring_in_data   (bank_ring_data[1]),
    .ring_out_valid (bank_ring_valid[2]),
    .ring_out_data  (bank_ring_data[2])
  );

  rob_bank u_bank2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n[BANK0 + 2]),
    .ring_rst_n     (ring_reset_n[BANK0 + 2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_OWN_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_OWN_SCAN_CHAINS + 2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .fp_valid       (bank_fp_valid[2]),
    .fp_desc        (bank_fp_desc[2]),
    .fp_bucket      (bank_fp_bucket[2]),
    .fp_tag         (bank_fp_tag[2]),
    .fp_credit      (bank_fp_credit[2]),
    .enq_valid      (bank_enq_valid[2]),
    .enq_desc       (bank_enq_desc[2]),
    .enq_status     (bank_enq_status[2]),
    .enq_credit     (bank_enq_credit[2]),
    .ring_in_valid  (bank_ring_valid[2]),
    .ring_in_data   (bank_ring_data[2]),
    .ring_out_valid (bank_ring_valid[3]),
    .ring_out_data  (bank_ring_data[3])
  );

  rob_bank u_bank3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_reset_n[BANK0 + 3]),
    .ring_rst_n     (ring_reset_n[BANK0 + 3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_OWN_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_OWN_SCAN_CHAINS + 3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .fp_valid       (bank_fp_valid[3]),
    .fp_desc        (bank_fp_desc[3]),
    .fp_bucket      (bank_fp_bucket[3]),
    .fp_tag         (bank_fp_tag[3]),
    .fp_credit      (bank_fp_credit[3]),
    .enq_valid      (bank_enq_valid[3]),
    .enq_desc       (bank_enq_desc[3]),
    .enq_status     (bank_enq_status[3]),
    .enq_credit     (bank_enq_credit[3]),
    .ring_in_valid  (bank_ring_valid[3]),
    .ring_in_data   (bank_ring_data[3]),
    .ring_out_valid (bank_ring_valid[4]),
    .ring_out_data  (bank_ring_data[4])
  );

  // REGISTERS AND RING
  rob_top_registers u_registers (
    .clk            (clk),
    .reset_n        (core_reset_n[TOP]),
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n[TOP]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (top_ring_valid),
    .ring_out_data  (top_ring_data),
    .accepted       (accepted),
    .overflow       (overflow),
    .released       (released),
    .link_up        (fp_link_up)
  );

  rob_top_ring_output u_ring_output (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n[TOP]),
    .ring_in_valid  (bank_ring_valid[LANES]),
    .ring_in_data   (bank_ring_data[LANES]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

endmodule
