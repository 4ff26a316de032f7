// One tagger lane: hash the flow key, return its bucket counter and count it up.
module rob_tagger_lane (
  input  logic         clk,
  input  logic         reset_n,            // synchronous, already registered
  input  logic         request_valid,
  input  logic [127:0] request_key,
  output logic         request_taken,      // request register holds a request
  output logic         response_valid,
  output logic [9:0]   response_bucket,
  output logic [11:0]  response_tag
);

  import rob_pkg::HASH_MATRIX;
  import rob_pkg::BUCKET_BITS;

  // REQUEST REGISTER
  logic         request_valid_q;
  logic [127:0] request_key_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_key_q <= request_key;
  end

  assign request_taken = request_valid_q;

  // HASH
  logic [9:0] bucket;

  always_comb begin
    for (int i = 0; i < BUCKET_BITS; i++) begin
      bucket[i] = ^(request_key_q & HASH_MATRIX[i]);
    end
  end

  // COUNTER MACROS
  // bucket[9] picks the macro, bucket[8:2] the word and bucket[1:0] the field.
  logic        read_enable [2];
  logic [63:0] read_data   [2];
  logic        write_valid [2];
  logic        buffer_full [2];
  logic [3:0]  merge_hit   [2];
  logic [47:0] merge_value [2];
  logic        merge_word_valid [2];
  logic        sram_write_enable  [2];
  logic [6:0]  sram_write_address [2];
  logic [63:0] sram_write_data    [2];
  logic [63:0] sram_write_mask    [2];
  logic [9:0]  lookup_bucket;
  logic [11:0] next_tag;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        buffer_write_valid [2];
    logic [6:0]  buffer_write_word  [2];
    logic [1:0]  buffer_write_field [2];
    logic [11:0] buffer_write_value [2];

    assign read_enable[m] = request_valid_q && bucket[9] == 1'(m);
    assign write_valid[m] = response_valid && response_bucket[9] == 1'(m);

    assign buffer_write_valid[0] = write_valid[m];
    assign buffer_write_word[0] = response_bucket[8:2];
    assign buffer_write_field[0] = response_bucket[1:0];
    assign buffer_write_value[0] = next_tag;
    assign buffer_write_valid[1] = 1'b0;
    assign buffer_write_word[1] = '0;
    assign buffer_write_field[1] = '0;
    assign buffer_write_value[1] = '0;

    rob_word_buffer u_buffer (
      .clk                (clk),
      .reset_n            (reset_n),
      .write_valid        (buffer_write_valid),
      .write_word         (buffer_write_word),
      .write_field        (buffer_write_field),
      .write_value        (buffer_write_value),
      .full               (buffer_full[m]),
      .read_valid         (read_enable[m]),
      .read_word          (bucket[8:2]),
      .merge_word         (lookup_bucket[8:2]),
      .merge_hit          (merge_hit[m]),
      .merge_value        (merge_value[m]),
      .merge_word_valid   (merge_word_valid[m]),
      .sram_write_enable  (sram_write_enable[m]),
      .sram_write_address (sram_write_address[m]),
      .sram_write_data    (sram_write_data[m]),
      .sram_write_mask    (sram_write_mask[m])
    );

    rob_sram_2p u_counters (
      .clk           (clk),
      .read_enable   (read_enable[m]),
      .read_address  (bucket[8:2]),
      .read_data     (read_data[m]),
      .write_enable  (sram_write_enable[m]),
      .write_address (sram_write_address[m]),
      .write_data    (sram_write_data[m]),
      .write_mask    (sram_write_mask[m])
    );
  end

  // LOOKUP REGISTER
  logic lookup_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q) begin
      lookup_bucket <= bucket;
    end
  end

  // MERGE
  // The response register holds the previous request, whose increment reaches
  // the write buffer only at the coming edge, so the same bucket takes it here.
  logic        lookup_macro;
  logic [1:0]  lookup_field;
  logic [63:0] macro_word;
  logic [11:0] current_tag;
  logic        forward;

  assign lookup_macro = lookup_bucket[9];
  assign lookup_field = lookup_bucket[1:0];
  assign macro_word = read_data[lookup_macro];
  assign forward = response_valid && response_bucket == lookup_bucket;

  always_comb begin
    if (forward) begin
      current_tag = next_tag;
    end else if (merge_hit[lookup_macro][lookup_field]) begin
      current_tag = merge_value[lookup_macro][lookup_field*12 +: 12];
    end else if (merge_word_valid[lookup_macro]) begin
      current_tag = macro_word[lookup_field*16 +: 12];
    end else begin
      current_tag = '0;
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_bucket <= '0;
      response_tag <= '0;
    end else begin
      response_valid <= lookup_valid;
      if (lookup_valid) begin
        response_bucket <= lookup_bucket;
        response_tag <= current_tag;
      end
    end
  end

  assign next_tag = response_tag + 12'd1;

  // CHECKS
  // One write a cycle never fills three coalescing entries. The check starts
  // after the first reset, since a two-state simulation begins with random flops.
  // synthesis translate_off
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && reset_n) begin
      assert (!buffer_full[0] && !buffer_full[1])
        else $error("rob_tagger_lane: counter write buffer full");
    end
  end
  // synthesis translate_on

endmodule
