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
  // The pin is registered in four copies, each for one part of the bank. Every
  // copy samples the pin at the same edge, so all flops still leave reset
  // together, and no copy drives more than about 1,400 flops.
  logic       reset_q;                     // pipeline, input buffer and write buffers
  logic [1:0] reset_window_q;              // window table, one half each
  logic       reset_side_q;                // registers, ring node and oldest window
  logic       ring_reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    reset_window_q <= {2{rst_n}};
    reset_side_q <= rst_n;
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
  logic [BUCKET_BITS+TAG_BITS-1:0] b1_key;
  logic [DESC_BITS-1:0]   b1_desc;
  logic [BUCKET_BITS-1:0] b1_bucket;
  logic [TAG_BITS-1:0]    b1_tag;
  logic                   b1_take;
  logic                   b2_accept;

  rob_bank_input_buffer #(
    .WIDTH    (ENTRY_BITS),
    .DEPTH    (BANK_INPUT_DEPTH),
    .KEY_BITS (BUCKET_BITS + TAG_BITS)
  ) u_input_buffer (
    .clk        (clk),
    .reset_n    (reset_q),
    .scan_en    (scan_en),
    .in_valid   (in_valid_q),
    .in_data    ({in_desc_q, in_bucket_q, in_tag_q}),
    .head_valid (b1_valid),
    .head_data  (b1_desc),
    .head_key   (b1_key),
    .take       (b1_take),
    .credit     (fp_credit)
  );

  assign {b1_bucket, b1_tag} = b1_key;
  assign b1_take = b1_valid && b2_accept;

  // WINDOW TABLE
  logic [WINDOWS-1:0]     win_valid_q;
  logic [BUCKET_BITS-1:0] win_bucket_q [WINDOWS];
  logic [TAG_BITS-1:0]    win_head_q [WINDOWS];
  logic [SLOTS-1:0]       win_map_q [WINDOWS];
  logic [15:0]            win_timer_q [WINDOWS];
  logic [WINDOWS-1:0]     win_expired_q;
  logic [WINDOWS-1:0]     win_forced;       // forced out at the last edge, flag not yet set
  logic [WINDOWS-1:0]     win_expired;

  logic [TAG_BITS-1:0]    win_head_next [WINDOWS];
  logic [WINDOWS-1:0]     win_present_q;    // head slot parked
  logic [WINDOWS-1:0]     win_present;
  logic [WINDOWS-1:0]     win_last;         // head slot is the only one parked
  logic [WINDOWS-1:0]     win_counting;
  logic [WINDOWS-1:0]     win_reached;      // timer at TIMEOUT - 1 or more
  logic [WINDOWS-1:0]     win_released_q;   // released at the last edge, timer still to clear
  logic [15:0]            win_timer [WINDOWS];

  logic [15:0]            timeout_limit;
  logic [CREDIT_BITS-1:0] credits_q;
  logic                   credit_held;

  assign credit_held = (credits_q != '0);
  assign win_present = win_present_q;
  assign win_expired = win_expired_q | win_forced;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      win_head_next[w] = win_head_q[w] + 1'b1;
      win_last[w] = ((win_map_q[w] & ~(SLOTS'(1) << win_head_q[w][3:0])) == '0);
      win_counting[w] = win_valid_q[w] && !win_present[w] && credit_held && !win_expired[w];
      win_timer[w] = win_released_q[w] ? '0 : win_timer_q[w];
      win_reached[w] = (win_timer[w] >= timeout_limit);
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

  logic [BUCKET_BITS-1:0] b2_bucket;

  for (genvar e = 0; e < 2; e++) begin : g_expected
    assign expected_read_enable[e] = b1_valid && (b1_bucket[9] == 1'(e));

    rob_word_buffer #(
      .ENTRIES     (3),
      .WRITE_STAGE (1'b1)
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
      .merge_word         (b1_bucket[8:2]),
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

  // B1: PENDING FIELD
  // The write buffer's merge is taken for B1's word and registered for B2,
  // which adds only the writes of its own edge.
  logic                b2_pending_hit_q;
  logic [TAG_BITS-1:0] b2_pending_value_q;
  logic                b2_word_valid_q;

  always_ff @(posedge clk) begin
    b2_pending_hit_q <= wb_merge_hit[b1_bucket[9]][b1_bucket[1:0]];
    b2_pending_value_q <= wb_merge_value[b1_bucket[9]][12*b1_bucket[1:0] +: 12];
    b2_word_valid_q <= wb_merge_word_valid[b1_bucket[9]];
  end

  // DRAIN PICK
  logic                   drain_release_allowed;
  logic [WINDOWS-1:0]     drain_ready;          // with a release allowed
  logic [WINDOWS-1:0]     drain_ready_skip;     // with none allowed
  logic [WINDOWS-1:0]     drain_grant;
  logic [WINDOWS-1:0]     drain_grant_main;     // grant if a release is allowed
  logic [WINDOWS-1:0]     drain_release_pick;   // release if one is allowed
  logic [WINDOWS-1:0]     drain_release_onehot;
  logic                   drain_release;
  logic                   drain_skip;
  logic                   drain_free_candidate;
  logic                   drain_free;
  logic [BUCKET_BITS-1:0] drain_bucket;
  logic [TAG_BITS-1:0]    drain_writeback_value;
  logic                   drain_owns_q;         // output register takes slot data this cycle
  logic [WINDOWS-1:0]     park_local;           // B2 parks into the window at the coming edge
  logic                   focus_valid;          // next pick starts at the focus window
  logic [WINDOWS-1:0]     b2_onehot;            // B2's hinted window
  logic                   b2_drain_takes;       // drain advances the hinted window at the coming edge
  logic [WINDOWS-1:0]     focus_onehot;

  // A release may empty its window, whose write-back needs a buffer entry.
  assign drain_release_allowed = credit_held && !wb_full[0] && !wb_full[1];

  // A window is ready when its head slot is parked and a release is allowed, or
  // when it has expired. Both cases are picked apart, so that the allowance,
  // which waits for the write buffers, only selects the grant. A forced window
  // is picked from its flag, a cycle after the force, to keep the force
  // register off the pick.
  assign drain_ready = win_valid_q & (win_present | win_expired_q);
  assign drain_ready_skip = win_valid_q & ~win_present & win_expired_q;

  rob_bank_arbiter #(
    .REQUESTS (WINDOWS)
  ) u_drain_arbiter (
    .clk              (clk),
    .reset_n          (reset_q),
    .request          (drain_ready),
    .request_fallback (drain_ready_skip),
    .fallback         (!drain_release_allowed),
    .focus_valid      (focus_valid),
    .focus            (focus_onehot),
    .grant            (drain_grant),
    .grant_main       (drain_grant_main),
    .probe            (b2_onehot),
    .probe_granted    (b2_drain_takes)
  );

  // A skip never picks a parked head, so a release can only be the main pick.
  // Its bucket, head and slot address are taken from that pick, ahead of the
  // allowance.
  assign drain_release_pick = drain_grant_main & win_present;
  assign drain_release_onehot = drain_release_allowed ? drain_release_pick : '0;
  assign drain_release = |drain_release_onehot;
  assign drain_skip = |(drain_grant & ~win_present);
  assign drain_free_candidate = |(drain_release_onehot & win_last);

  always_comb begin
    drain_bucket = '0;
    drain_writeback_value = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (drain_release_pick[w]) begin
        drain_bucket = drain_bucket | win_bucket_q[w];
        drain_writeback_value = drain_writeback_value | win_head_next[w];
      end
    end
  end

  // B1: HINTED HEAD
  // The hinted head is taken here so that B2 starts from a register. Whether
  // the drain advances it at the coming edge is kept beside it, and B2 adds
  // the step.
  logic [TAG_BITS-1:0] b1_head;
  logic                b1_head_advances;

  always_comb begin
    b1_head = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (b1_match[w]) begin
        b1_head = b1_head | win_head_q[w];
      end
    end
  end

  assign b1_head_advances = |(drain_grant & b1_match);

  // B2 REGISTER
  // The operand sits in one of two banks. The spare bank takes B1's operand at
  // every edge and B2 turns to it when it accepts, so the late accept decision
  // drives a single select flop. The bank in use keeps its operand and follows
  // the hinted head while B2 holds.
  logic                   b2_select_q;          // bank in use
  logic                   b2_valid_bank_q [2];
  logic [BUCKET_BITS-1:0] b2_bucket_bank_q [2];
  logic [TAG_BITS-1:0]    b2_tag_bank_q [2];
  logic [DESC_BITS-1:0]   b2_desc_bank_q [2];
  logic                   b2_hit_bank_q [2];
  logic [WINDOWS-1:0]     b2_onehot_bank_q [2];
  logic [INDEX_BITS-1:0]  b2_index_bank_q [2];
  logic [TAG_BITS-1:0]    b2_head_bank_q [2];   // head of the hinted window, one step behind
  logic                   b2_step_bank_q [2];   // the drain advanced that head at the last edge
  logic                   b2_slot_bank_q [2];   // tag's slot in the hinted window is parked
  logic                   b2_allocated_q;       // hint from the allocation at the last edge
  logic [WINDOWS-1:0]     allocated_onehot_q;
  logic [INDEX_BITS-1:0]  allocated_index_q;
  logic [TAG_BITS-1:0]    allocated_head_q;
  logic                   allocated_slot_q;
  logic                   b2_saved_q;           // expected tag held below, not in the macro output
  logic [TAG_BITS-1:0]    b2_expected_saved_q;

  logic                   b2_valid;
  logic [TAG_BITS-1:0]    b2_tag;
  logic [DESC_BITS-1:0]   b2_desc;
  logic                   b2_hit;
  logic [INDEX_BITS-1:0]  b2_index;
  logic [TAG_BITS-1:0]    b2_head;
  logic                   slot_taken;

  logic                   b2_hold;
  logic                   b2_allocate;
  logic [WINDOWS-1:0]     allocate_onehot;
  logic [INDEX_BITS-1:0]  allocate_index;
  logic                   hint_from_allocation;
  logic [TAG_BITS-1:0]    b2_expected;
  logic                   hinted_frees;
  logic [TAG_BITS-1:0]    hinted_head_next;
  logic                   b2_present;           // head slot of the hinted window is parked
  logic                   b2_park;

  assign b2_accept = !b2_hold;

  assign b2_valid = b2_valid_bank_q[b2_select_q];
  assign b2_bucket = b2_bucket_bank_q[b2_select_q];
  assign b2_tag = b2_tag_bank_q[b2_select_q];
  assign b2_desc = b2_desc_bank_q[b2_select_q];

  // SLOT OF B1'S TAG
  // Whether the tag's slot is taken in the hinted window, as the map will stand
  // after the coming edge: the drain may release the head from that slot, and
  // B2 may park an operand of the same bucket there.
  logic [WINDOWS-1:0] b1_slot_bits;
  logic               b1_slot_taken;
  logic               b1_slot_released;
  logic               b1_slot_parked;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      b1_slot_bits[w] = win_map_q[w][b1_tag[3:0]];
    end
  end

  assign b1_slot_taken = |(b1_match & b1_slot_bits);
  assign b1_slot_released = drain_release_allowed && |(drain_release_pick & b1_match) && (b1_head[3:0] == b1_tag[3:0]);
  assign b1_slot_parked = b2_park && b1_hit && (b1_bucket == b2_bucket) && (b2_tag[3:0] == b1_tag[3:0]);

  // An operand entering behind an allocation for its own bucket takes the new
  // window, because its match ran against the table before the allocation.
  // The allocation's registers stand in for the bank in its first cycle.
  assign hint_from_allocation = b2_allocate && (b1_bucket == b2_bucket);

  always_comb begin
    if (b2_allocated_q) begin
      b2_hit = 1'b1;
      b2_onehot = allocated_onehot_q;
      b2_index = allocated_index_q;
      b2_head = allocated_head_q;
      slot_taken = allocated_slot_q;
    end else begin
      b2_hit = b2_hit_bank_q[b2_select_q];
      b2_onehot = b2_onehot_bank_q[b2_select_q];
      b2_index = b2_index_bank_q[b2_select_q];
      b2_head = b2_head_bank_q[b2_select_q] + TAG_BITS'(b2_step_bank_q[b2_select_q]);
      slot_taken = b2_slot_bank_q[b2_select_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      b2_select_q <= 1'b0;
      b2_allocated_q <= 1'b0;
      b2_saved_q <= 1'b0;
    end else begin
      if (b2_accept) begin
        b2_select_q <= !b2_select_q;
      end
      b2_allocated_q <= b2_accept && hint_from_allocation;
      b2_saved_q <= !b2_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!reset_q) begin
        b2_valid_bank_q[i] <= 1'b0;
        b2_bucket_bank_q[i] <= '0;
        b2_tag_bank_q[i] <= '0;
        b2_hit_bank_q[i] <= 1'b0;
        b2_onehot_bank_q[i] <= '0;
        b2_index_bank_q[i] <= '0;
        b2_head_bank_q[i] <= '0;
        b2_step_bank_q[i] <= 1'b0;
        b2_slot_bank_q[i] <= 1'b0;
      end else if (b2_select_q != 1'(i)) begin
        b2_valid_bank_q[i] <= b1_valid;
        b2_bucket_bank_q[i] <= b1_bucket;
        b2_tag_bank_q[i] <= b1_tag;
        b2_hit_bank_q[i] <= b1_hit;
        b2_onehot_bank_q[i] <= b1_match;
        b2_index_bank_q[i] <= b1_index;
        b2_head_bank_q[i] <= b1_head;
        b2_step_bank_q[i] <= b1_head_advances;
        b2_slot_bank_q[i] <= (b1_slot_taken && !b1_slot_released) || b1_slot_parked;
      end else begin
        b2_hit_bank_q[i] <= b2_hit;
        b2_onehot_bank_q[i] <= b2_onehot;
        b2_index_bank_q[i] <= b2_index;
        b2_head_bank_q[i] <= b2_head;
        b2_step_bank_q[i] <= b2_drain_takes;
        b2_slot_bank_q[i] <= slot_taken && !(b2_drain_takes && b2_present && b2_head[3:0] == b2_tag[3:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (b2_select_q != 1'(i)) begin
        b2_desc_bank_q[i] <= b1_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    allocated_onehot_q <= allocate_onehot;
    allocated_index_q <= allocate_index;
    allocated_head_q <= b2_expected;
    allocated_slot_q <= (b2_tag[3:0] == b1_tag[3:0]);
  end

  // Holding: the macro now shows the next operand's word, so the expected tag
  // is kept here, following a write-back of this bucket. It is taken at every
  // edge and read only after a hold.
  always_ff @(posedge clk) begin
    if (hinted_frees) begin
      b2_expected_saved_q <= hinted_head_next;
    end else begin
      b2_expected_saved_q <= b2_expected;
    end
  end

  // B2: WINDOW VIEW
  // Both outcomes, with and without a drain advance of this window, come from
  // registers. The drain's pick only selects between them late in the cycle.
  logic                   b2_window;
  logic [TAG_BITS-1:0]    distance_stay;
  logic [TAG_BITS-1:0]    distance_advance;
  logic                   stay_near;
  logic                   stay_park;
  logic                   stay_release;
  logic [STATUS_BITS-1:0] stay_status;
  logic                   advance_near;
  logic                   advance_conflict;
  logic                   advance_park;
  logic                   advance_release;
  logic [STATUS_BITS-1:0] advance_status;
  logic                   b2_present_advance;   // slot after the head is parked
  logic [WINDOWS-1:0]     present_advance;      // slot after the head parked, before B2
  logic                   window_park;
  logic                   window_release;
  logic [STATUS_BITS-1:0] window_status;

  assign b2_window = b2_hit && |(b2_onehot & win_valid_q);
  assign b2_present = |(b2_onehot & win_present);
  assign b2_present_advance = |(b2_onehot & present_advance);

  assign distance_stay = b2_tag - b2_head;
  assign distance_advance = b2_tag + ~b2_head;

  // An operand 16 or more tags ahead of a head whose slot is parked waits:
  // the drain releases that run and moves the head, and the operand may then
  // fall inside the window. It is released as AHEAD only against a head whose
  // slot is empty, which only its own tag or the timeout fills.

  // Head stays
  assign stay_near = (distance_stay < TAG_BITS'(SLOTS));
  assign stay_park = stay_near && !slot_taken;
  assign stay_release = !stay_park && (stay_near || distance_stay[11] || !b2_present);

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
  assign advance_conflict = b2_present && (b2_tag[3:0] == b2_head[3:0]);
  assign advance_park = advance_near && !slot_taken;
  assign advance_release = (!advance_near && (distance_advance[11] || !b2_present_advance))
                           || (advance_near && slot_taken && !advance_conflict);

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

  // DRAIN FOCUS
  // An operand 16 or more tags ahead of its window head holds B2 while the
  // head slot is parked, until the drain has moved that head past the run.
  // The arbiter's next pick therefore starts at that window, so the hold does
  // not last whole round-robin passes. The flag comes
  // from B2's registers and loads only the arbiter's pointer, off the grant
  // path. B1's operand is left out, because its hinted head is found too late
  // in the cycle.
  assign focus_valid = b2_valid && b2_window && !distance_stay[11] && !stay_near;
  assign focus_onehot = b2_onehot;

  // B2: EXPECTED TAG
  // The macro data arrives late in the cycle, while every other source of the
  // expected tag is a register. The two distances are classified apart and
  // the macro's class is chosen only at the end. Writes given to the buffer at
  // the last edge are newer than the pending field and are forwarded here.
  logic [63:0]            expected_word;
  logic [1:0]             field;
  logic                   last_cut_through_q;
  logic [TAG_BITS-1:0]    last_cut_through_value_q;
  logic                   last_writeback_q;
  logic [TAG_BITS-1:0]    last_writeback_value_q;
  logic                   cut_through_hit_q;    // last edge's writes were for this operand's bucket
  logic                   writeback_hit_q;
  logic                   early_known;          // expected tag found without the macro
  logic [TAG_BITS-1:0]    early_expected;
  logic [TAG_BITS-1:0]    macro_expected;
  logic [TAG_BITS-1:0]    early_distance;
  logic [TAG_BITS-1:0]    macro_distance;
  logic                   expected_zero;
  logic                   expected_near;
  logic                   expected_late;

  assign expected_word = b2_bucket[9] ? expected_read_data[1] : expected_read_data[0];
  assign field = b2_bucket[1:0];

  always_comb begin
    early_known = 1'b1;
    early_expected = '0;
    if (b2_saved_q) begin
      early_expected = b2_expected_saved_q;
    end else if (cut_through_hit_q) begin
      early_expected = last_cut_through_value_q;
    end else if (writeback_hit_q) begin
      early_expected = last_writeback_value_q;
    end else if (b2_pending_hit_q) begin
      early_expected = b2_pending_value_q;
    end else if (b2_word_valid_q) begin
      early_known = 1'b0;
    end
  end

  assign macro_expected = expected_word[16*field +: 12];
  assign b2_expected = early_known ? early_expected : macro_expected;
  assign early_distance = b2_tag - early_expected;
  assign macro_distance = b2_tag - macro_expected;

  always_comb begin
    if (early_known) begin
      expected_zero = (early_distance == '0);
      expected_near = (early_distance < TAG_BITS'(SLOTS));
      expected_late = early_distance[11];
    end else begin
      expected_zero = (b2_tag == macro_expected);
      expected_near = (macro_distance < TAG_BITS'(SLOTS));
      expected_late = macro_distance[11];
    end
  end

  // B2: DECISION
  logic                   any_free;
  logic                   any_expired;
  logic                   want_park;
  logic                   want_allocate;
  logic                   want_release;
  logic                   want_cut_through;
  logic [STATUS_BITS-1:0] release_status;
  logic                   release_possible;
  logic                   b2_release;
  logic                   b2_cut_through;
  logic                   b2_force;
  logic                   wb_full_b2;
  logic                   allocate_candidate;

  assign any_expired = |(win_valid_q & win_expired);
  assign allocate_index = encode(allocate_onehot);
  assign wb_full_b2 = b2_bucket[9] ? wb_full[1] : wb_full[0];
  assign allocate_candidate = b2_valid && !b2_window;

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
  assign b2_park = b2_valid && want_park;
  assign b2_allocate = b2_valid && want_allocate && any_free;
  assign b2_release = b2_valid && want_release && release_possible && !(want_cut_through && wb_full_b2);
  assign b2_cut_through = b2_release && want_cut_through;
  assign b2_hold = b2_valid && !(b2_park || b2_allocate || b2_release);

  // Forced timeout: only a gap allocation waits for a window, and only when no
  // window is on its way out (expired or freeing now).
  assign b2_force = b2_valid && want_allocate && !expected_zero && (&win_valid_q) && !any_expired && !drain_free_candidate;

  // A window of B2's bucket can only be the hinted one, so this needs neither
  // the drain's bucket nor its head.
  assign hinted_frees = b2_drain_takes && b2_present && |(b2_onehot & win_last);
  assign hinted_head_next = b2_head + 1'b1;

  // FREE WINDOW
  // The next allocation target is picked a cycle ahead so that its one-hot
  // select comes from a register. A window that frees joins a cycle later.
  // Both candidates are kept, and the late allocation decision loads only the
  // flop that chooses between them.
  logic [WINDOWS-1:0] free_after_allocation_q;
  logic [WINDOWS-1:0] free_without_allocation_q;
  logic               any_free_after_q;
  logic               any_free_without_q;
  logic               allocated_last_q;
  logic [WINDOWS-1:0] free_after_allocation;
  logic [WINDOWS-1:0] free_without_allocation;

  assign free_without_allocation = lowest(~win_valid_q);
  assign free_after_allocation = lowest(~win_valid_q & ~allocate_onehot);
  assign allocate_onehot = allocated_last_q ? free_after_allocation_q : free_without_allocation_q;
  assign any_free = allocated_last_q ? any_free_after_q : any_free_without_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      allocated_last_q <= 1'b0;
      free_after_allocation_q <= '0;
      free_without_allocation_q <= WINDOWS'(1);
      any_free_after_q <= 1'b0;
      any_free_without_q <= 1'b1;
    end else begin
      allocated_last_q <= b2_allocate;
      free_after_allocation_q <= free_after_allocation;
      free_without_allocation_q <= free_without_allocation;
      any_free_after_q <= |free_after_allocation;
      any_free_without_q <= |free_without_allocation;
    end
  end

  // OLDEST WINDOW
  logic [INDEX_BITS-1:0] oldest_index;

  rob_bank_oldest #(
    .WINDOWS (WINDOWS)
  ) u_oldest (
    .clk     (clk),
    .reset_n (reset_side_q),
    .timer   (win_timer),
    .oldest  (oldest_index)
  );

  // FORCED TIMEOUT
  // The late force decision loads one register instead of a flag per window.
  // The window counts as expired from that edge on, as if its flag were set,
  // and the flag follows at the next edge. The drain alone waits for the flag,
  // so a forced window is drained a cycle later.
  logic               force_q;
  logic [WINDOWS-1:0] force_target_q;
  logic [WINDOWS-1:0] oldest_onehot;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      oldest_onehot[w] = (oldest_index == INDEX_BITS'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      force_q <= 1'b0;
    end else begin
      force_q <= b2_force;
    end
  end

  always_ff @(posedge clk) begin
    force_target_q <= oldest_onehot & ~drain_release_onehot;
  end

  // The force reaches the windows through a copy per group of eight, which
  // synthesis keeps apart, so no single flop drives every window.
  logic [GROUPS-1:0] force_group_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      force_group_q <= '0;
    end else begin
      force_group_q <= {GROUPS{b2_force}};
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      win_forced[w] = force_group_q[w/8] && force_target_q[w];
    end
  end

  // WINDOW UPDATE
  // A park into the window the drain picks takes the advance outcome, so each
  // window steers with its own grant bit instead of the reduced one.
  logic [SLOTS-1:0]   b2_slot_bit;
  logic [WINDOWS-1:0] free_local;

  assign b2_slot_bit = SLOTS'(1) << b2_tag[3:0];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (drain_grant[w]) begin
        park_local[w] = b2_valid && b2_window && b2_onehot[w] && advance_park;
      end else begin
        park_local[w] = b2_valid && b2_window && b2_onehot[w] && stay_park;
      end
      free_local[w] = drain_release_onehot[w] && win_last[w] && !park_local[w];
      present_advance[w] = win_map_q[w][win_head_next[w][3:0]];
    end
  end

  // Only B2's own window can take a park, so the write-back valid needs no
  // wide reduction of the per-window terms.
  assign drain_free = drain_free_candidate && !(b2_park && b2_drain_takes && b2_present);

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (!reset_window_q[w/(WINDOWS/2)]) begin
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
        win_bucket_q[w] <= b2_bucket;
        win_head_q[w] <= b2_expected;
        win_map_q[w] <= b2_slot_bit;
        win_present_q[w] <= (b2_tag[3:0] == b2_expected[3:0]);
        win_timer_q[w] <= '0;
        win_expired_q[w] <= 1'b0;
      end else begin
        if (free_local[w]) begin
          win_valid_q[w] <= 1'b0;
        end

        if (drain_grant[w]) begin
          win_head_q[w] <= win_head_next[w];
          win_present_q[w] <= present_advance[w] || (park_local[w] && b2_tag[3:0] == win_head_next[w][3:0]);
        end else if (park_local[w] && b2_tag[3:0] == win_head_q[w][3:0]) begin
          win_present_q[w] <= 1'b1;
        end

        if (drain_release_onehot[w] && park_local[w]) begin
          win_map_q[w] <= (win_map_q[w] & ~(SLOTS'(1) << win_head_q[w][3:0])) | b2_slot_bit;
        end else if (drain_release_onehot[w]) begin
          win_map_q[w] <= win_map_q[w] & ~(SLOTS'(1) << win_head_q[w][3:0]);
        end else if (park_local[w]) begin
          win_map_q[w] <= win_map_q[w] | b2_slot_bit;
        end

        if (win_counting[w]) begin
          win_timer_q[w] <= win_timer[w] + 1'b1;
        end else if (win_released_q[w]) begin
          win_timer_q[w] <= '0;
        end

        if (drain_release_onehot[w]) begin
          win_expired_q[w] <= 1'b0;
        end else if ((win_counting[w] && win_reached[w]) || win_forced[w]) begin
          win_expired_q[w] <= 1'b1;
        end
      end
    end
  end

  // TIMER CLEAR
  // A release clears its window's timer one edge later, and until then the
  // timer reads as zero, so the late release drives one flop per window.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      win_released_q <= '0;
    end else begin
      win_released_q <= drain_release_onehot;
    end
  end

  // SLOT MACROS
  logic [63:0]           slot_read_data [GROUPS];
  logic [GROUPS-1:0]     slot_read;
  logic [INDEX_BITS-1:0] park_index;
  logic                  slot_write;

  // The operand is written to its slot whenever that slot is free, parked or
  // not, so that the write enable does not wait for the decision. A free slot
  // is read only after a park has written it again, and a slot that the drain
  // reads at this edge is never free.
  assign park_index = b2_window ? b2_index : allocate_index;

  always_comb begin
    slot_write = 1'b0;
    if (b2_valid) begin
      if (b2_window) begin
        slot_write = !slot_taken;
      end else begin
        slot_write = any_free;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_slot
    logic [7:0] group_release;
    logic [7:0] group_pick;
    logic [2:0] read_window;
    logic [3:0] read_slot;

    assign group_release = drain_release_onehot[8*g +: 8];
    assign group_pick = drain_release_pick[8*g +: 8];

    always_comb begin
      read_window = '0;
      read_slot = '0;
      for (int i = 0; i < 8; i++) begin
        if (group_pick[i]) begin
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
      .write_address ({park_index[2:0], b2_tag[3:0]}),
      .write_data    (b2_desc),
      .write_mask    ({64{1'b1}})
    );
  end

  // WRITE BUFFER INPUTS
  for (genvar e = 0; e < 2; e++) begin : g_write
    assign wb_write_valid[e][0] = b2_cut_through && (b2_bucket[9] == 1'(e));
    assign wb_write_word[e][0] = b2_bucket[8:2];
    assign wb_write_field[e][0] = b2_bucket[1:0];
    assign wb_write_value[e][0] = b2_tag + 1'b1;

    assign wb_write_valid[e][1] = drain_free && (drain_bucket[9] == 1'(e));
    assign wb_write_word[e][1] = drain_bucket[8:2];
    assign wb_write_field[e][1] = drain_bucket[1:0];
    assign wb_write_value[e][1] = drain_writeback_value;
  end

  // LAST WRITES
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      last_cut_through_q <= 1'b0;
      last_writeback_q <= 1'b0;
    end else begin
      last_cut_through_q <= b2_cut_through;
      last_writeback_q <= drain_free;
    end
  end

  always_ff @(posedge clk) begin
    last_cut_through_value_q <= b2_tag + 1'b1;
    last_writeback_value_q <= drain_writeback_value;
  end

  // The bucket matches are made here for the operand that B2 takes next, so B2
  // reads them from single flops. They are read only after B2 accepts, which
  // every cut-through does, and then the next operand is B1's. B1's match
  // holds every window that the drain can free at this edge.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      cut_through_hit_q <= 1'b0;
      writeback_hit_q <= 1'b0;
    end else begin
      cut_through_hit_q <= b2_cut_through && (b2_bucket == b1_bucket);
      writeback_hit_q <= drain_free && |(drain_release_onehot & b1_match);
    end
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
      enq_desc_q <= b2_desc;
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
  // The events are registered here, beside the decisions that make them, and
  // again in the register file, which stands apart. The counters lag by the
  // extra cycle.
  // Releases and their statuses are read from the output register, an
  // allocation from the valid flag of the window that was offered, and
  // cut-throughs and frees from the last writes.
  logic event_parked_q;
  logic event_skipped_q;
  logic event_allocated;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      event_parked_q <= 1'b0;
      event_skipped_q <= 1'b0;
    end else begin
      event_parked_q <= b2_park || b2_allocate;
      event_skipped_q <= drain_skip;
    end
  end

  assign event_allocated = |(allocated_onehot_q & win_valid_q);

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
    .reset_n           (reset_side_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .timeout_limit     (timeout_limit),
    .event_released    (enq_valid_q),
    .event_cut_through (last_cut_through_q),
    .event_parked      (event_parked_q),
    .event_skipped     (event_skipped_q),
    .event_late        (enq_valid_q && enq_status_q == STATUS_LATE),
    .event_ahead       (enq_valid_q && enq_status_q == STATUS_AHEAD),
    .event_duplicate   (enq_valid_q && enq_status_q == STATUS_DUPLICATE),
    .event_forced      (force_q),
    .event_allocated   (event_allocated),
    .event_freed       (last_writeback_q)
  );

  rob_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_q),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .reset_n           (reset_side_q),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

endmodule
