`timescale 1ns/100fs
module x_after_reset_tb;

  localparam realtime CLK_HALF = 0.4255;
  localparam realtime RING_HALF = 5.0;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int DRAIN_CYCLES = 300;

  // PORTS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [65:0] scan_in = '0;
  wire [65:0] scan_out;
  logic [3:0] fp_valid = '0;
  logic [255:0] fp_desc = '0;
  logic [47:0] fp_bucket = '0;
  logic [47:0] fp_tag = '0;
  wire [15:0] fp_credit;
  wire fp_link_up;
  wire [3:0] enq_valid;
  wire [255:0] enq_desc;
  wire [7:0] enq_status;
  logic [3:0] enq_ready = '1;
  logic [3:0] tag_req_valid = '0;
  logic [511:0] tag_req_key = '0;
  wire [3:0] tag_rsp_valid;
  wire [47:0] tag_rsp_bucket;
  wire [47:0] tag_rsp_tag;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  rob_top dut (.*);

  always #CLK_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // CHECKS
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown = 0;
  int releases = 0;
  int responses = 0;
  int ring_words = 0;

  task automatic report_unknown(string what);
    unknown++;
    if (unknown <= 10) begin
      $display("%t: %s unknown", $realtime, what);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(fp_credit)) report_unknown($sformatf("fp_credit %b", fp_credit));
      if ($isunknown(fp_link_up)) report_unknown($sformatf("fp_link_up %b", fp_link_up));
      if ($isunknown(enq_valid)) report_unknown($sformatf("enq_valid %b", enq_valid));
      if ($isunknown(tag_rsp_valid)) report_unknown($sformatf("tag_rsp_valid %b", tag_rsp_valid));
      for (int lane = 0; lane < 4; lane++) begin
        if (enq_valid[lane] === 1'b1) begin
          releases += enq_ready[lane];
          if ($isunknown(enq_desc[lane * 64 +: 64]) || $isunknown(enq_status[lane * 2 +: 2])) begin
            report_unknown($sformatf("release data of lane %0d", lane));
          end
        end
        if (tag_rsp_valid[lane] === 1'b1) begin
          responses++;
          if ($isunknown(tag_rsp_bucket[lane * 12 +: 12]) || $isunknown(tag_rsp_tag[lane * 12 +: 12])) begin
            report_unknown($sformatf("tag response of lane %0d", lane));
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) report_unknown($sformatf("ring_out_valid %b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        if ($isunknown(ring_out_data)) report_unknown("ring_out_data");
      end
    end
  end

  // WEST SENDERS
  // Credits count only while the link is up. Each lane keeps to buckets of
  // its own and sends tags in swapped pairs, so windows open and drain.
  int credits [4][4];
  int sequence_number [4][4];
  bit sending = 1'b0;
  int sent = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (fp_link_up !== 1'b1) begin
          credits[lane][bank] = 0;
        end else if (fp_credit[lane * 4 + bank] === 1'b1) begin
          credits[lane][bank]++;
        end
      end
    end

    fp_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int bank = $urandom_range(3);
      if (sending && fp_link_up === 1'b1 && credits[lane][bank] > 0 && $urandom_range(3) != 0) begin
        automatic int number = sequence_number[lane][bank]++;
        automatic int tag = (number / 8) * 2 + (number % 2 ? 0 : 1);
        credits[lane][bank]--;
        fp_valid[lane] = 1'b1;
        fp_desc[lane * 64 +: 64] = {$urandom, $urandom};
        fp_bucket[lane * 12 +: 12] = {2'(bank), 10'(lane * 16 + (number / 2) % 4)};
        fp_tag[lane * 12 +: 12] = 12'(tag);
        sent++;
      end
    end
  end

  // EAST AND NORTH
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      enq_ready[lane] = !sending || $urandom_range(7) != 0;
      tag_req_valid[lane] = sending && $urandom_range(2) == 0;
      tag_req_key[lane * 128 +: 128] = {$urandom, $urandom, $urandom, 28'($urandom), 4'(lane)};
    end
  end

  // RING
  // One read a node, each sent after the answer to the last.
  task automatic ring_read(input int hop);
    int waited = 0;
    int words = ring_words;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'(hop), 4'b0000, 16'h0000, 8'h00};
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (ring_words < words + 2 && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  // RUN
  initial begin

    repeat (12) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    sending = 1'b1;
    fork
      repeat (TRAFFIC_CYCLES) @(negedge clk);
      for (int hop = 0; hop < 6; hop++) begin
        ring_read(hop);
      end
    join
    sending = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("%0d clk cycles checked after reset: %0d descriptors sent, %0d released, %0d tag responses, %0d ring words out",
             checked_cycles, sent, releases, responses, ring_words);
    if (unknown != 0) begin
      $error("X AFTER RESET FAIL: %0d unknown outputs", unknown);
    end else if (releases == 0 || responses == 0 || ring_words == 0) begin
      $error("X AFTER RESET FAIL: too little traffic to judge");
    end else begin
      $display("X AFTER RESET PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("X AFTER RESET FAIL: watchdog");
    $finish;
  end

endmodule
