// Reordering bank: input buffer, window table, drain and release to egress.
module rob_bank #(
  parameter int WINDOWS = rob_pkg::WINDOWS
) (
  input  logic                                    clk,
  input  logic                                    ring_clk,
  input  logic                                    rst_n,
  input  logic                                    ring_rst_n,
  input  logic                                    scan_en,
  input  logic [rob_pkg::BANK_SCAN_CHAINS-1:0]    scan_in,
  output logic [rob_pkg::BANK_SCAN_CHAINS-1:0]    scan_out,
  input  logic                                    fp_valid,
  input  logic [rob_pkg::DESC_BITS-1:0]           fp_desc,
  input  logic [rob_pkg::BUCKET_BITS-1:0]         fp_bucket,
  input  logic [rob_pkg::TAG_BITS-1:0]            fp_tag,
  output logic                                    fp_credit,
  output logic                                    enq_valid,
  output logic [rob_pkg::DESC_BITS-1:0]           enq_desc,
  output logic [rob_pkg::STATUS_BITS-1:0]         enq_status,
  input  logic                                    enq_credit,
  input  logic                                    ring_in_valid,
  input  logic [31:0]                             ring_in_data,
  output logic                                    ring_out_valid,
  output logic [31:0]                             ring_out_data
);

  import rob_pkg::*;

  localparam int INDEX_BITS = $clog2(WINDOWS);
  localparam int GROUPS = WINDOWS / 8;
  localparam int ENTRY_BITS = DESC_BITS + BUCKET_BITS + TAG_BITS;
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  // One-hot to binary, an OR tree per index bit.
  function automatic logic [INDEX_BITS-1:0] encode(input logic [WINDOWS-1:0] onehot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < WINDOWS; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  // Lowest set bit, prefix OR in log depth.
  function automatic logic [WINDOWS-1:0] lowest(input logic [WINDOWS-1:0] value);
    logic [WINDOWS-1:0] below;
    below = value;
    for (int shift = 1; shift < WINDOWS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return value & ~(below << 1);
  endfunction

  // RESET
  logic reset_q;
  logic ring_reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_rst_n;
  end

  assign scan_out = '0;

  // INPUT REGISTER
  logic                   in_valid_q;
  logic [DESC_BITS-1:0]   in_desc_q;
  logic [BUCKET_BITS-1:0] in_bucket_q;
  logic [TAG_BITS-1:0]    in_tag_q;
  logic                   enq_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      in_valid_q <= 1'b0;
      enq_credit_q <= 1'b0;
    end else begin
      in_valid_q <= fp_valid;
      enq_credit_q <= enq_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_desc_q <= fp_desc;
    in_bucket_q <= fp_bucket;
    in_tag_q <= fp_tag;
  end

  // INPUT BUFFER
  logic                   b1_valid;
  logic [ENTRY_BITS-1:0]  b1_entry;
  logic [DESC_BITS-1:0]   b1_desc;
  logic [BUCKET_BITS-1:0] b1_bucket;
  logic [TAG_BITS-1:0]    b1_tag;
  logic                   b1_take;
  logic                   b2_accept;

  rob_bank_input_buffer #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (BANK_INPUT_DEPTH)
  ) u_input_buffer (
    .clk        (clk),
    .reset_n    (reset_q),
    .scan_en    (scan_en),
    .in_valid   (in_valid_q),
    .in_data    ({in_desc_q, in_bucket_q, in_tag_q}),
    .head_valid (b1_valid),
    .head_data  (b1_entry),
    .take       (b1_take),
    .credit     (fp_credit)
  );

  assign {b1_desc, b1_bucket, b1_tag} = b1_entry;
  assign b1_take = b1_valid && b2_accept;

  // WINDOW TABLE
  logic [WINDOWS-1:0]     win_valid_q;
  logic [BUCKET_BITS-1:0] win_bucket_q [WINDOWS];
  logic [TAG_BITS-1:0]    win_head_q [WINDOWS];
  logic [SLOTS-1:0]       win_map_q [WINDOWS];
  logic [15:0]            win_timer_q [WINDOWS];
  logic [WINDOWS-1:0]     win_expired_q;

  logic [TAG_BITS-1:0]    win_head_next [WINDOWS];
  logic [WINDOWS-1:0]     win_present_q;    // head slot parked
  logic [WINDOWS-1:0]     win_present;
  logic [WINDOWS-1:0]     win_last;         // head slot is the only one parked
  logic [WINDOWS-1:0]     win_counting;
  logic [WINDOWS-1:0]     win_reached;      // timer at TIMEOUT - 1 or more

  logic [15:0]            timeout_limit;
  logic [CREDIT_BITS-1:0] credits_q;
  logic                   credit_held;

  assign credit_held = (credits_q != '0);
  assign win_present = win_present_q;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      win_head_next[w] = win_head_q[w] + 1'b1;
      win_last[w] = ((win_map_q[w] & ~(SLOTS'(1) << win_head_q[w][3:0])) == '0);
      win_counting[w] = win_valid_q[w] && !win_present[w] && credit_held && !win_expired_q[w];
      win_reached[w] = (win_timer_q[w] >= timeout_limit);
    end
  end

  // B1: BUCKET MATCH
  logic [WINDOWS-1:0]    b1_match;
  logic                  b1_hit;
  logic [INDEX_BITS-1:0] b1_index;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      b1_match[w] = win_valid_q[w] && (win_bucket_q[w] == b1_bucket);
    end
  end

  assign b1_hit = |b1_match;
  assign b1_index = encode(b1_match);

  // EXPECTED-TAG MACROS
  logic        expected_read_enable [2];
  logic [63:0] expected_read_data [2];
  logic        wb_write_valid [2][2];  // input 0 from B2, input 1 from window frees
  logic [6:0]  wb_write_word [2][2];
  logic [1:0]  wb_write_field [2][2];
  logic [11:0] wb_write_value [2][2];
  logic        wb_full [2];
  logic [3:0]  wb_merge_hit [2];
  logic [47:0] wb_merge_value [2];
  logic        wb_merge_word_valid [2];
  logic        wb_sram_write_enable [2];
  logic [6:0]  wb_sram_write_address [2];
  logic [63:0] wb_sram_write_data [2];
  logic [63:0] wb_sram_write_mask [2];

  logic [BUCKET_BITS-1:0] b2_bucket_q;

  for (genvar e = 0; e < 2; e++) begin : g_expected
    assign expected_read_enable[e] = b1_valid && (b1_bucket[9] == 1'(e));

    rob_word_buffer #(
      .ENTRIES (3)
    ) u_write_buffer (
      .clk                (clk),
      .reset_n            (reset_q),
      .write_valid        (wb_write_valid[e]),
      .write_word         (wb_write_word[e]),
      .write_field        (wb_write_field[e]),
      .write_value        (wb_write_value[e]),
      .full               (wb_full[e]),
      .read_valid         (expected_read_enable[e]),
      .read_word          (b1_bucket[8:2]),
      .merge_word         (b2_bucket_q[8:2]),
      .merge_hit          (wb_merge_hit[e]),
      .merge_value        (wb_merge_value[e]),
      .merge_word_valid   (wb_merge_word_valid[e]),
      .sram_write_enable  (wb_sram_write_enable[e]),
      .sram_write_address (wb_sram_write_address[e]),
      .sram_write_data    (wb_sram_write_data[e]),
      .sram_write_mask    (wb_sram_write_mask[e])
    );

    rob_sram_2p u_expected (
      .clk           (clk),
      .read_enable   (expected_read_enable[e]),
      .read_address  (b1_bucket[8:2]),
      .read_data     (expected_read_data[e]),
      .write_enable  (wb_sram_write_enable[e]),
      .write_address (wb_sram_write_address[e]),
      .write_data    (wb_sram_write_data[e]),
      .write_mask    (wb_sram_write_mask[e])
    );
  end

  // B2 REGISTER
  logic                   b2_valid_q;
  logic [DESC_BITS-1:0]   b2_desc_q;
  logic [TAG_BITS-1:0]    b2_tag_q;
  logic                   b2_hit_q;
  logic [WINDOWS-1:0]     b2_onehot_q;
  logic [INDEX_BITS-1:0]  b2_index_q;
  logic                   b2_saved_q;           // expected tag held below, not in the macro output
  logic [TAG_BITS-1:0]    b2_expected_saved_q;

  logic                   b2_hold;
  logic                   b2_allocate;
  logic [WINDOWS-1:0]     allocate_onehot;
  logic [INDEX_BITS-1:0]  allocate_index;
  logic                   hint_from_allocation;
  logic [TAG_BITS-1:0]    b2_expected;
  logic                   writeback_match;
  logic [TAG_BITS-1:0]    drain_writeback_value;

  assign b2_accept = !b2_hold;

  // An operand entering behind an allocation for its own bucket takes the new
  // window, because its match ran against the table before the allocation.
  assign hint_from_allocation = b2_allocate && (b1_bucket == b2_bucket_q);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      b2_valid_q <= 1'b0;
      b2_bucket_q <= '0;
      b2_tag_q <= '0;
      b2_hit_q <= 1'b0;
      b2_onehot_q <= '0;
      b2_index_q <= '0;
      b2_saved_q <= 1'b0;
      b2_expected_saved_q <= '0;
    end else if (b2_accept) begin
      b2_valid_q <= b1_valid;
      b2_bucket_q <= b1_bucket;
      b2_tag_q <= b1_tag;
      b2_saved_q <= 1'b0;
      if (hint_from_allocation) begin
        b2_hit_q <= 1'b1;
        b2_onehot_q <= allocate_onehot;
        b2_index_q <= allocate_index;
      end else begin
        b2_hit_q <= b1_hit;
        b2_onehot_q <= b1_match;
        b2_index_q <= b1_index;
      end
    end else begin
      // Holding: the macro now shows the next operand's word, so keep the
      // expected tag here and follow a window write-back of this bucket.
      b2_saved_q <= 1'b1;
      if (writeback_match) begin
        b2_expected_saved_q <= drain_writeback_value;
      end else begin
        b2_expected_saved_q <= b2_expected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b2_accept) begin
      b2_desc_q <= b1_desc;
    end
  end

  // DRAIN PICK
  logic                   drain_release_allowed;
  logic [WINDOWS-1:0]     drain_ready;
  logic [WINDOWS-1:0]     drain_grant;
  logic [WINDOWS-1:0]     drain_release_onehot;
  logic                   drain_release;
  logic                   drain_skip;
  logic                   drain_free_candidate;
  logic                   drain_free;
  logic [BUCKET_BITS-1:0] drain_bucket;
  logic                   drain_owns_q;         // output register takes slot data this cycle

  // A release may empty its window, whose write-back needs a buffer entry.
  assign drain_release_allowed = credit_held && !wb_full[0] && !wb_full[1];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      drain_ready[w] = win_valid_q[w] && (win_present[w] ? drain_release_allowed : win_expired_q[w]);
    end
  end

  rob_bank_arbiter #(
    .REQUESTS (WINDOWS)
  ) u_drain_arbiter (
    .clk     (clk),
    .reset_n (reset_q),
    .request (drain_ready),
    .grant   (drain_grant)
  );

  assign drain_release_onehot = drain_grant & win_present;
  assign drain_release = |drain_release_onehot;
  assign drain_skip = |(drain_grant & ~win_present);
  assign drain_free_candidate = |(drain_release_onehot & win_last);

  always_comb begin
    drain_bucket = '0;
    drain_writeback_value = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (drain_grant[w]) begin
        drain_bucket = drain_bucket | win_bucket_q[w];
        drain_writeback_value = drain_writeback_value | win_head_next[w];
      end
    end
  end

  // B2: WINDOW VIEW
  // Both outcomes, with and without a drain advance of this window, come from
  // registers; the drain's pick only selects between them late in the cycle.
  logic                   b2_window;
  logic [TAG_BITS-1:0]    b2_head;
  logic [TAG_BITS-1:0]    b2_head_next;
  logic [SLOTS-1:0]       b2_map;
  logic                   b2_present;
  logic                   b2_drain_takes;    // drain advances this window at the coming edge
  logic [TAG_BITS-1:0]    distance_stay;
  logic [TAG_BITS-1:0]    distance_advance;
  logic                   slot_taken;
  logic                   stay_near;
  logic                   stay_park;
  logic                   stay_release;
  logic [STATUS_BITS-1:0] stay_status;
  logic                   advance_near;
  logic                   advance_conflict;
  logic                   advance_park;
  logic                   advance_release;
  logic [STATUS_BITS-1:0] advance_status;
  logic                   window_park;
  logic                   window_release;
  logic [STATUS_BITS-1:0] window_status;

  assign b2_window = b2_hit_q && |(b2_onehot_q & win_valid_q);
  assign b2_drain_takes = |(drain_grant & b2_onehot_q);
  assign b2_present = |(b2_onehot_q & win_present);

  always_comb begin
    b2_head = '0;
    b2_head_next = '0;
    b2_map = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (b2_onehot_q[w]) begin
        b2_head = b2_head | win_head_q[w];
        b2_head_next = b2_head_next | win_head_next[w];
        b2_map = b2_map | win_map_q[w];
      end
    end
  end

  assign distance_stay = b2_tag_q - b2_head;
  assign distance_advance = b2_tag_q - b2_head_next;
  assign slot_taken = b2_map[b2_tag_q[3:0]];

  // Head stays
  assign stay_near = (distance_stay < TAG_BITS'(SLOTS));
  assign stay_park = stay_near && !slot_taken;
  assign stay_release = !stay_park;

  always_comb begin
    if (stay_near) begin
      stay_status = STATUS_DUPLICATE;
    end else if (distance_stay[11]) begin
      stay_status = STATUS_LATE;
    end else begin
      stay_status = STATUS_AHEAD;
    end
  end

  // Head advances. A released head frees its slot word only after the drain's
  // read at the coming edge, so a tag 16 above it waits a cycle.
  assign advance_near = (distance_advance < TAG_BITS'(SLOTS));
  assign advance_conflict = b2_present && (b2_tag_q[3:0] == b2_head[3:0]);
  assign advance_park = advance_near && !slot_taken;
  assign advance_release = !advance_near || (slot_taken && !advance_conflict);

  always_comb begin
    if (advance_near) begin
      advance_status = STATUS_DUPLICATE;
    end else if (distance_advance[11]) begin
      advance_status = STATUS_LATE;
    end else begin
      advance_status = STATUS_AHEAD;
    end
  end

  assign window_park = b2_drain_takes ? advance_park : stay_park;
  assign window_release = b2_drain_takes ? advance_release : stay_release;
  assign window_status = b2_drain_takes ? advance_status : stay_status;

  // B2: EXPECTED TAG
  logic [63:0]         expected_word;
  logic [3:0]          merge_hit;
  logic [47:0]         merge_value;
  logic                merge_word_valid;
  logic [1:0]          field;
  logic [TAG_BITS-1:0] merged_expected;
  logic [TAG_BITS-1:0] distance_expected;
  logic                expected_zero;
  logic                expected_near;
  logic                expected_late;

  assign expected_word = b2_bucket_q[9] ? expected_read_data[1] : expected_read_data[0];
  assign merge_hit = b2_bucket_q[9] ? wb_merge_hit[1] : wb_merge_hit[0];
  assign merge_value = b2_bucket_q[9] ? wb_merge_value[1] : wb_merge_value[0];
  assign merge_word_valid = b2_bucket_q[9] ? wb_merge_word_valid[1] : wb_merge_word_valid[0];
  assign field = b2_bucket_q[1:0];

  always_comb begin
    if (merge_hit[field]) begin
      merged_expected = merge_value[12*field +: 12];
    end else if (merge_word_valid) begin
      merged_expected = expected_word[16*field +: 12];
    end else begin
      merged_expected = '0;
    end
  end

  assign b2_expected = b2_saved_q ? b2_expected_saved_q : merged_expected;
  assign distance_expected = b2_tag_q - b2_expected;
  assign expected_zero = (distance_expected == '0);
  assign expected_near = (distance_expected < TAG_BITS'(SLOTS));
  assign expected_late = distance_expected[11];

  // B2: DECISION
  logic                   any_free;
  logic                   any_expired;
  logic                   want_park;
  logic                   want_allocate;
  logic                   want_release;
  logic                   want_cut_through;
  logic [STATUS_BITS-1:0] release_status;
  logic                   release_possible;
  logic                   b2_park;
  logic                   b2_release;
  logic                   b2_cut_through;
  logic                   b2_force;
  logic                   wb_full_b2;
  logic                   allocate_candidate;

  assign any_free = |allocate_onehot;
  assign any_expired = |(win_valid_q & win_expired_q);
  assign allocate_index = encode(allocate_onehot);
  assign wb_full_b2 = b2_bucket_q[9] ? wb_full[1] : wb_full[0];
  assign allocate_candidate = b2_valid_q && !b2_window;

  always_comb begin
    want_park = 1'b0;
    want_allocate = 1'b0;
    want_release = 1'b0;
    want_cut_through = 1'b0;
    release_status = STATUS_ORDERED;
    if (b2_window) begin
      want_park = window_park;
      want_release = window_release;
      release_status = window_status;
    end else begin
      if (expected_zero && !drain_owns_q) begin
        want_release = 1'b1;
        want_cut_through = 1'b1;
        release_status = STATUS_ORDERED;
      end else if (expected_near) begin
        want_allocate = 1'b1;
      end else if (expected_late) begin
        want_release = 1'b1;
        release_status = STATUS_LATE;
      end else begin
        want_release = 1'b1;
        release_status = STATUS_AHEAD;
      end
    end
  end

  // The drain takes a credit first; B2 may use the next one at the same edge.
  assign release_possible = !drain_owns_q && ((credits_q > CREDIT_BITS'(1)) || (credits_q == CREDIT_BITS'(1) && !drain_release));

  // Each action carries its own hold reasons; B2 holds when none goes ahead.
  assign b2_park = b2_valid_q && want_park;
  assign b2_allocate = b2_valid_q && want_allocate && any_free;
  assign b2_release = b2_valid_q && want_release && release_possible && !(want_cut_through && wb_full_b2);
  assign b2_cut_through = b2_release && want_cut_through;
  assign b2_hold = b2_valid_q && !(b2_park || b2_allocate || b2_release);

  // Forced timeout: only a gap allocation waits for a window, and only when no
  // window is on its way out (expired or freeing now).
  assign b2_force = b2_valid_q && want_allocate && !expected_zero && (&win_valid_q) && !any_expired && !drain_free_candidate;

  assign writeback_match = drain_free_candidate && (drain_bucket == b2_bucket_q);

  // FREE WINDOW
  // The next allocation target is picked a cycle ahead so that its one-hot
  // select comes from a register. A window that frees joins a cycle later.
  logic [WINDOWS-1:0] allocate_onehot_q;
  logic [WINDOWS-1:0] free_after_allocation;
  logic [WINDOWS-1:0] free_without_allocation;

  assign free_without_allocation = lowest(~win_valid_q);
  assign free_after_allocation = lowest(~win_valid_q & ~allocate_onehot_q);
  assign allocate_onehot = allocate_onehot_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      allocate_onehot_q <= WINDOWS'(1);
    end else if (b2_allocate) begin
      allocate_onehot_q <= free_after_allocation;
    end else begin
      allocate_onehot_q <= free_without_allocation;
    end
  end

  // OLDEST WINDOW
  logic [INDEX_BITS-1:0] oldest_index;

  rob_bank_oldest #(
    .WINDOWS (WINDOWS)
  ) u_oldest (
    .clk     (clk),
    .reset_n (reset_q),
    .timer   (win_timer_q),
    .oldest  (oldest_index)
  );

  // WINDOW UPDATE
  // A park into the window the drain picks takes the advance outcome, so each
  // window steers with its own grant bit instead of the reduced one.
  logic [SLOTS-1:0]   b2_slot_bit;
  logic [WINDOWS-1:0] park_local;
  logic [WINDOWS-1:0] free_local;
  logic [WINDOWS-1:0] present_advance;  // slot after the head parked, before B2

  assign b2_slot_bit = SLOTS'(1) << b2_tag_q[3:0];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (drain_grant[w]) begin
        park_local[w] = b2_valid_q && b2_window && b2_onehot_q[w] && advance_park;
      end else begin
        park_local[w] = b2_valid_q && b2_window && b2_onehot_q[w] && stay_park;
      end
      free_local[w] = drain_release_onehot[w] && win_last[w] && !park_local[w];
      present_advance[w] = win_map_q[w][win_head_next[w][3:0]];
    end
  end

  assign drain_free = |free_local;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (!reset_q) begin
        win_valid_q[w] <= 1'b0;
        win_bucket_q[w] <= '0;
        win_head_q[w] <= '0;
        win_map_q[w] <= '0;
        win_present_q[w] <= 1'b0;
        win_timer_q[w] <= '0;
        win_expired_q[w] <= 1'b0;
      end else if (allocate_onehot[w] && allocate_candidate) begin
        // The lowest free window takes the operand's fields whether or not B2
        // allocates, so only the valid bit waits for the decision.
        win_valid_q[w] <= b2_allocate;
        win_bucket_q[w] <= b2_bucket_q;
        win_head_q[w] <= b2_expected;
        win_map_q[w] <= b2_slot_bit;
        win_present_q[w] <= (b2_tag_q[3:0] == b2_expected[3:0]);
        win_timer_q[w] <= '0;
        win_expired_q[w] <= 1'b0;
      end else begin
        if (free_local[w]) begin
          win_valid_q[w] <= 1'b0;
        end

        if (drain_grant[w]) begin
          win_head_q[w] <= win_head_next[w];
          win_present_q[w] <= present_advance[w] || (park_local[w] && b2_tag_q[3:0] == win_head_next[w][3:0]);
        end else if (park_local[w] && b2_tag_q[3:0] == win_head_q[w][3:0]) begin
          win_present_q[w] <= 1'b1;
        end

        if (drain_release_onehot[w] && park_local[w]) begin
          win_map_q[w] <= (win_map_q[w] & ~(SLOTS'(1) << win_head_q[w][3:0])) | b2_slot_bit;
        end else if (drain_release_onehot[w]) begin
          win_map_q[w] <= win_map_q[w] & ~(SLOTS'(1) << win_head_q[w][3:0]);
        end else if (park_local[w]) begin
          win_map_q[w] <= win_map_q[w] | b2_slot_bit;
        end

        if (drain_release_onehot[w]) begin
          win_timer_q[w] <= '0;
          win_expired_q[w] <= 1'b0;
        end else begin
          if (win_counting[w]) begin
            win_timer_q[w] <= win_timer_q[w] + 1'b1;
          end
          if ((win_counting[w] && win_reached[w]) || (b2_force && oldest_index == INDEX_BITS'(w))) begin
            win_expired_q[w] <= 1'b1;
          end
        end
      end
    end
  end

  // SLOT MACROS
  logic [63:0]           slot_read_data [GROUPS];
  logic [GROUPS-1:0]     slot_read;
  logic [INDEX_BITS-1:0] park_index;
  logic                  slot_write;

  assign park_index = b2_window ? b2_index_q : allocate_index;
  assign slot_write = b2_park || b2_allocate;

  for (genvar g = 0; g < GROUPS; g++) begin : g_slot
    logic [7:0] group_release;
    logic [2:0] read_window;
    logic [3:0] read_slot;

    assign group_release = drain_release_onehot[8*g +: 8];

    always_comb begin
      read_window = '0;
      read_slot = '0;
      for (int i = 0; i < 8; i++) begin
        if (group_release[i]) begin
          read_window = read_window | 3'(i);
          read_slot = read_slot | win_head_q[8*g+i][3:0];
        end
      end
    end

    assign slot_read[g] = |group_release;

    rob_sram_2p u_slot (
      .clk           (clk),
      .read_enable   (slot_read[g]),
      .read_address  ({read_window, read_slot}),
      .read_data     (slot_read_data[g]),
      .write_enable  (slot_write && (park_index[INDEX_BITS-1:3] == (INDEX_BITS-3)'(g))),
      .write_address ({park_index[2:0], b2_tag_q[3:0]}),
      .write_data    (b2_desc_q),
      .write_mask    ({64{1'b1}})
    );
  end

  // WRITE BUFFER INPUTS
  for (genvar e = 0; e < 2; e++) begin : g_write
    assign wb_write_valid[e][0] = b2_cut_through && (b2_bucket_q[9] == 1'(e));
    assign wb_write_word[e][0] = b2_bucket_q[8:2];
    assign wb_write_field[e][0] = b2_bucket_q[1:0];
    assign wb_write_value[e][0] = b2_tag_q + 1'b1;

    assign wb_write_valid[e][1] = drain_free && (drain_bucket[9] == 1'(e));
    assign wb_write_word[e][1] = drain_bucket[8:2];
    assign wb_write_field[e][1] = drain_bucket[1:0];
    assign wb_write_value[e][1] = drain_writeback_value;
  end

  // OUTPUT REGISTER
  logic [GROUPS-1:0]      drain_group_q;
  logic [63:0]            drain_data;
  logic                   enq_valid_q;
  logic [DESC_BITS-1:0]   enq_desc_q;
  logic [STATUS_BITS-1:0] enq_status_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      drain_owns_q <= 1'b0;
      drain_group_q <= '0;
      enq_valid_q <= 1'b0;
      enq_status_q <= STATUS_ORDERED;
    end else begin
      drain_owns_q <= drain_release;
      drain_group_q <= slot_read;
      enq_valid_q <= drain_owns_q || b2_release;
      if (drain_owns_q) begin
        enq_status_q <= STATUS_ORDERED;
      end else begin
        enq_status_q <= release_status;
      end
    end
  end

  always_comb begin
    drain_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (drain_group_q[g]) begin
        drain_data = drain_data | slot_read_data[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_owns_q) begin
      enq_desc_q <= drain_data;
    end else begin
      enq_desc_q <= b2_desc_q;
    end
  end

  assign enq_valid = enq_valid_q;
  assign enq_desc = enq_desc_q;
  assign enq_status = enq_status_q;

  // EGRESS CREDITS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + CREDIT_BITS'(enq_credit_q) - CREDIT_BITS'(drain_release) - CREDIT_BITS'(b2_release);
    end
  end

  // REGISTERS AND RING
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  rob_bank_registers #(
    .WINDOWS (WINDOWS)
  ) u_registers (
    .clk               (clk),
    .reset_n           (reset_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .timeout_limit     (timeout_limit),
    .event_released    (drain_owns_q || b2_release),
    .event_cut_through (b2_cut_through),
    .event_parked      (b2_park || b2_allocate),
    .event_skipped     (drain_skip),
    .event_late        (b2_release && release_status == STATUS_LATE),
    .event_ahead       (b2_release && release_status == STATUS_AHEAD),
    .event_duplicate   (b2_release && release_status == STATUS_DUPLICATE),
    .event_forced      (b2_force),
    .event_allocated   (b2_allocate),
    .event_freed       (drain_free)
  );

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

endmodule
