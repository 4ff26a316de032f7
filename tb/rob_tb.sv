`timescale 1ns/1ps

module rob_tb;

  import rob_reference_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 0.851;
  real clk_high_ns = 0.426;
  real clk_low_ns = 0.425;

  // DESIGN PORTS
  logic         scan_en = 1'b0;
  logic [65:0]  scan_in = '0;
  logic [65:0]  scan_out;
  logic [3:0]   fp_valid = '0;
  logic [255:0] fp_desc = '0;
  logic [47:0]  fp_bucket = '0;
  logic [47:0]  fp_tag = '0;
  logic [15:0]  fp_credit;
  logic         fp_link_up;
  logic [3:0]   enq_valid;
  logic [255:0] enq_desc;
  logic [7:0]   enq_status;
  logic [3:0]   enq_ready = '0;
  logic [3:0]   tag_req_valid = '0;
  logic [511:0] tag_req_key = '0;
  logic [3:0]   tag_rsp_valid;
  logic [47:0]  tag_rsp_bucket;
  logic [47:0]  tag_rsp_tag;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  rob_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fp_valid       (fp_valid),
    .fp_desc        (fp_desc),
    .fp_bucket      (fp_bucket),
    .fp_tag         (fp_tag),
    .fp_credit      (fp_credit),
    .fp_link_up     (fp_link_up),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .enq_status     (enq_status),
    .enq_ready      (enq_ready),
    .tag_req_valid  (tag_req_valid),
    .tag_req_key    (tag_req_key),
    .tag_rsp_valid  (tag_rsp_valid),
    .tag_rsp_bucket (tag_rsp_bucket),
    .tag_rsp_tag    (tag_rsp_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN SELECTION
  string test_name = "workload";
  int seed = 1;
  rob_reference model;

  // FAILURES
  int cycle = 0;
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 25) $display("CHECK FAILED cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic void collect_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  // SITUATION COVERS
  // A directed case names its cover when it starts. Every named cover must be hit at least
  // once in the run, else the case did not reach the situation it was written for.
  int cover_count [string];

  function automatic void cover_expect(string name);
    if (!cover_count.exists(name)) cover_count[name] = 0;
  endfunction

  function automatic void cover_hit(string name);
    if (!cover_count.exists(name)) cover_count[name] = 0;
    cover_count[name]++;
  endfunction

  function automatic void report_covers();
    foreach (cover_count[name]) begin
      $display("cover %s: %0d", name, cover_count[name]);
      if (cover_count[name] == 0) fail($sformatf("cover %s never reached", name));
    end
  endfunction

  // CLOCK GENERATION
  // The ring clock starts at an odd offset, so its edges drift across the core clock.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(3.217);
    forever #(5.0) ring_clk = ~ring_clk;
  end

  // RESET TRACKING
  // Mirrors the two synchronizer flops, the distribution register and the partition's own
  // register: core_pipe[3] high means the cycle's closing edge is a normal, out-of-reset edge.
  logic [3:0] core_pipe = '0;
  int ring_cycle = 0;
  logic [3:0] ring_pipe = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_pipe <= {core_pipe[2:0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_pipe <= {ring_pipe[2:0], ring_rst_n};
  end

  event tick;
  event ring_tick;

  bit run_now = 1'b0;
  bit [7:0] run_history = '0;      // bit 0: this cycle, bit 1: the cycle before
  bit reset_applied = 1'b0;
  int run_start = -1;
  bit armed = 1'b0;

  // WEST SENDERS
  int west_queue [4][4][$];
  int rogue_queue [4][$];
  int first_cycle_rogue [4];       // sent in cycle R, while fp_link_up is still low
  int first_allowed = -1;          // first descriptor after a reset
  int not_before [MAX_RECORDS];
  bit overflow_send [MAX_RECORDS];
  int credits [4][4];
  int last_credit_cycle [4][4];
  int west_pointer [4];
  int west_percent [4];
  int west_burst = 0;              // cycles a lane stays on one bank, lanes staggered, or 0 to rotate
  bit junk_inputs = 1'b1;

  // GENERATOR
  localparam int SHAPE_THREE_SWAPS = 0;
  localparam int SHAPE_SWAPS = 1;
  localparam int SHAPE_SHUFFLE = 2;
  localparam int SHAPE_FALLING = 3;
  bit gen_on [4];
  int gen_sets = 8;
  int gen_salt = 0;
  int gen_macro = -1;               // expected-tag macro of every bucket, or -1 for both
  bit gen_reorder = 1'b0;
  int gen_shape = SHAPE_THREE_SWAPS; // reordered blocks: SHAPE_THREE_SWAPS, SHAPE_SWAPS, SHAPE_SHUFFLE or SHAPE_FALLING
  int gen_block = 16;              // tags in a block of SHAPE_SWAPS or SHAPE_SHUFFLE
  int gen_swaps = 8;               // disjoint swaps in a block of SHAPE_SWAPS
  int gen_run = 1;                 // descriptors of one bucket in a row before the next bucket
  bit gen_closing = 1'b0;          // stopped, sending the rest of the open blocks in rotation
  int gen_anomaly = 0;             // anomalies per thousand descriptors
  int gen_expect = ANY_STATUS;
  bit gen_probe = 1'b0;
  int gen_slot [4][4];
  int gen_run_count [4][4];
  logic [11:0] gen_next [ALL_BUCKETS];
  int reorder_block [ALL_BUCKETS][$];

  // NORTH REQUESTERS
  logic [127:0] north_queue [4][$];
  int north_mode [4];              // 0 queue only, 1 random keys, 2 one key, 3 key pool
  int north_percent [4];
  logic [127:0] north_fixed_key [4];
  logic [127:0] key_pool [16];
  logic [127:0] first_cycle_key [4];
  bit first_cycle_request [4];
  int tag_expect_edge [4][$];
  int last_request_edge [4];
  logic [11:0] tag_expect_bucket [4][$];
  logic [11:0] tag_expect_tag [4][$];

  // EAST RECEIVERS
  int ready_percent [4];
  bit hold_valid [4];
  logic [63:0] hold_desc [4];
  logic [1:0] hold_status [4];
  int window_from = -1;
  int window_to = -1;
  int window_count = 0;
  bit [3:0] watch_lanes = '0;
  int watch_from = 0;
  int watch_to = 0;
  int watch_misses [4];

  // RING HOST
  logic [31:0] frame_header [$];
  logic [31:0] frame_data [$];
  int frame_cycle [$];             // ring cycle of each response header on ring_out
  int ring_word_cycle = 0;
  int ring_latency_worst [4];      // by status, ring cycles from request header to response header
  bit ring_open = 1'b0;
  bit ring_word_pending = 1'b0;
  logic [31:0] ring_word = '0;
  bit ring_armed = 1'b0;
  bit ring_run_prev = 1'b0;

  // RUN TOTALS
  int tag_responses = 0;
  int ring_outcomes [5];           // by status, then unanswered

  // FIGURES
  int figure_throughput = -1;
  string figure_throughput_name = "";

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      west_pointer[lane] = 0;
      first_cycle_rogue[lane] = -1;
      west_percent[lane] = 100;
      gen_on[lane] = 1'b0;
      north_mode[lane] = 0;
      north_percent[lane] = 100;
      north_fixed_key[lane] = '0;
      first_cycle_key[lane] = '0;
      first_cycle_request[lane] = 1'b0;
      ready_percent[lane] = 100;
      hold_valid[lane] = 1'b0;
      hold_desc[lane] = '0;
      hold_status[lane] = '0;
      watch_misses[lane] = 0;
      for (int bank = 0; bank < 4; bank++) begin
        credits[lane][bank] = 0;
        last_credit_cycle[lane][bank] = 0;
        gen_slot[lane][bank] = 0;
        gen_run_count[lane][bank] = 0;
      end
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      not_before[i] = 0;
      overflow_send[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++) key_pool[i] = '0;
    for (int i = 0; i < 5; i++) ring_outcomes[i] = 0;
    for (int i = 0; i < 4; i++) ring_latency_worst[i] = -1;
    for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) gen_next[bucket] = '0;
  end

  // CORE CYCLE
  always @(negedge clk) begin
    if (model != null) begin
      core_step();
      collect_model_errors();
    end
    -> tick;
  end

  task automatic core_step();
    run_now = core_pipe[3];
    run_history = {run_history[6:0], run_now};
    if (cycle == 8) armed = 1'b1;

    // The flops took their reset at this cycle's opening edge.
    if (!run_history[1] && !reset_applied) begin
      reset_applied = 1'b1;
      model.core_reset(cycle);
      for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) begin
        gen_next[bucket] = '0;
        reorder_block[bucket].delete();
      end
      for (int lane = 0; lane < 4; lane++) begin
        tag_expect_edge[lane].delete();
        tag_expect_bucket[lane].delete();
        tag_expect_tag[lane].delete();
        hold_valid[lane] = 1'b0;
      end
    end
    if (run_history[1]) reset_applied = 1'b0;
    if (run_now && !run_history[1]) run_start = cycle;

    check_link();
    check_tags();
    east_step();
    generate_descriptors();
    west_step();
    north_step();
  endtask

  // LINK AND CREDITS
  task automatic check_link();
    int offset;
    if (!armed) return;
    if ($isunknown(fp_link_up)) fail("fp_link_up is X");
    if ($isunknown(fp_credit)) fail($sformatf("fp_credit is X (%b)", fp_credit));
    if (fp_link_up !== run_history[1]) begin
      fail($sformatf("fp_link_up is %b, expected %b (cycle R at %0d)", fp_link_up, run_history[1], run_start));
    end
    if (fp_link_up === 1'b1) begin
      for (int queue = 0; queue < 16; queue++) begin
        if (fp_credit[queue] === 1'b1) begin
          credits[queue / 4][queue % 4]++;
          last_credit_cycle[queue / 4][queue % 4] = cycle;
          if (credits[queue / 4][queue % 4] > QUEUE_DEPTH) begin
            fail($sformatf("queue lane %0d bank %0d returned more than %0d credits", queue / 4, queue % 4, QUEUE_DEPTH));
            credits[queue / 4][queue % 4] = QUEUE_DEPTH;
          end
        end
      end
    end else begin
      if (fp_credit !== '0) fail($sformatf("fp_credit %h while fp_link_up is low", fp_credit));
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 4; bank++) credits[lane][bank] = 0;
      end
    end
    if (run_now && run_start >= 0) begin
      offset = cycle - run_start;
      if (offset < 2 && fp_credit !== '0) fail($sformatf("fp_credit %h in cycle R+%0d", fp_credit, offset));
      if (offset >= 2 && offset <= 9 && fp_credit !== 16'hffff) begin
        fail($sformatf("fp_credit %h in cycle R+%0d, expected every queue to pulse", fp_credit, offset));
      end
      if (offset == 9 && fp_credit === 16'hffff) cover_hit("S5 eight initial credits on every queue");
    end
  endtask

  // TAG RESPONSES
  task automatic check_tags();
    for (int lane = 0; lane < 4; lane++) begin
      logic valid;
      // Outputs are judged from the cycle the reset has reached every flop.
      valid = armed ? tag_rsp_valid[lane] : 1'b0;
      if (armed && $isunknown(valid)) fail($sformatf("tag_rsp_valid[%0d] is X", lane));
      if (valid === 1'b1) begin
        logic [11:0] bucket;
        logic [11:0] tag;
        bucket = tag_rsp_bucket[lane * 12 +: 12];
        tag = tag_rsp_tag[lane * 12 +: 12];
        if ($isunknown({bucket, tag})) fail($sformatf("tag response lane %0d has X: bucket %h tag %h", lane, bucket, tag));
        if (!run_history[1]) fail($sformatf("tag_rsp_valid[%0d] during core reset", lane));
        if (tag_expect_edge[lane].size() == 0) begin
          fail($sformatf("tag response on lane %0d with no request (bucket %h tag %0d)", lane, bucket, tag));
        end else begin
          int sampled;
          logic [11:0] expected_bucket;
          logic [11:0] expected_tag;
          tag_responses++;
          sampled = tag_expect_edge[lane].pop_front();
          expected_bucket = tag_expect_bucket[lane].pop_front();
          expected_tag = tag_expect_tag[lane].pop_front();
          if (cycle - sampled > model.worst_tag_latency) model.worst_tag_latency = cycle - sampled;
          if (cycle - sampled != TAG_LATENCY_CYCLES) begin
            fail($sformatf("tag response lane %0d after %0d cycles, expected %0d", lane, cycle - sampled, TAG_LATENCY_CYCLES));
          end
          if (bucket !== expected_bucket || tag !== expected_tag) begin
            fail($sformatf("tag response lane %0d: bucket %h tag %0d, expected bucket %h tag %0d",
                           lane, bucket, tag, expected_bucket, expected_tag));
          end
        end
      end else if (tag_expect_edge[lane].size() > 0 && cycle - tag_expect_edge[lane][0] > TAG_LATENCY_CYCLES + 4) begin
        fail($sformatf("no tag response on lane %0d for the request sampled at edge %0d", lane, tag_expect_edge[lane][0]));
        void'(tag_expect_edge[lane].pop_front());
        void'(tag_expect_bucket[lane].pop_front());
        void'(tag_expect_tag[lane].pop_front());
      end
    end
  endtask

  // EAST RECEIVERS
  task automatic east_step();
    for (int lane = 0; lane < 4; lane++) begin
      logic valid;
      logic [63:0] descriptor;
      logic [1:0] status;
      bit ready;
      bit handshake;
      valid = armed ? enq_valid[lane] : 1'b0;
      descriptor = enq_desc[lane * 64 +: 64];
      status = enq_status[lane * 2 +: 2];
      handshake = 1'b0;
      if (armed && $isunknown(valid)) fail($sformatf("enq_valid[%0d] is X", lane));
      if (valid === 1'b1) begin
        int id;
        if ($isunknown({descriptor, status})) fail($sformatf("enq lane %0d valid with X data %h status %b", lane, descriptor, status));
        if (!run_history[1]) fail($sformatf("enq_valid[%0d] during core reset", lane));
        if (hold_valid[lane] && (descriptor !== hold_desc[lane] || status !== hold_status[lane])) begin
          fail($sformatf("enq lane %0d changed while stalled: %h/%0d became %h/%0d",
                         lane, hold_desc[lane], hold_status[lane], descriptor, status));
        end
        id = model.decode(descriptor);
        if (id >= 0) model.seen(id, cycle);
      end else if (valid === 1'b0 && hold_valid[lane] && run_history[1]) begin
        fail($sformatf("enq lane %0d dropped valid while stalled", lane));
      end
      ready = (ready_percent[lane] >= 100) ? 1'b1 :
              (ready_percent[lane] <= 0) ? 1'b0 : ($urandom_range(99) < ready_percent[lane]);
      enq_ready[lane] = ready;
      if (valid === 1'b1 && ready) begin
        handshake = 1'b1;
        model.release_descriptor(lane, descriptor, int'(status), cycle + 1);
        if (cycle + 1 >= window_from && cycle + 1 < window_to) window_count++;
      end
      if (watch_lanes[lane] && cycle >= watch_from && cycle < watch_to && !handshake) watch_misses[lane]++;
      hold_valid[lane] = (valid === 1'b1) && !ready;
      hold_desc[lane] = descriptor;
      hold_status[lane] = status;
      model.note_blocked(lane, cycle, (valid === 1'b1) && !ready);
    end
  endtask

  // GENERATOR
  function automatic logic [11:0] make_bucket(int bank, int lane, int slot);
    logic [7:0] row;
    row = 8'((slot * 37 + gen_salt) % 256);
    if (gen_macro >= 0) row[7] = gen_macro[0];
    return {2'(bank), row, 2'(lane)};
  endfunction

  function automatic void gen_reset();
    for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) reorder_block[bucket].delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        gen_slot[lane][bank] = 0;
        gen_run_count[lane][bank] = 0;
      end
    end
  endfunction

  // The next bucket of a west lane and bank after gen_run descriptors of the current one
  function automatic void gen_advance(int lane, int bank);
    gen_run_count[lane][bank]++;
    if (gen_run_count[lane][bank] >= gen_run) begin
      gen_run_count[lane][bank] = 0;
      gen_slot[lane][bank] = (gen_slot[lane][bank] + 1) % gen_sets;
    end
  endfunction

  // Blocks of gen_block tags with gen_swaps disjoint swaps. Each swap starts at a free position
  // and takes a free position 1 to 15 later, and no tag goes out 16 or more above the lowest
  // tag of the bucket not yet sent. A pick that leaves a position without a partner, or the
  // wrong number of swaps, draws the block again.
  function automatic void swap_block(logic [11:0] bucket);
    int order [];
    bit sent [];
    bit done;
    order = new[gen_block];
    sent = new[gen_block];
    done = 1'b0;
    for (int attempt = 0; attempt < 1000 && !done; attempt++) begin
      int made;
      int lowest;
      made = 0;
      lowest = 0;
      done = 1'b1;
      for (int position = 0; position < gen_block; position++) begin
        order[position] = -1;
        sent[position] = 1'b0;
      end

      // Partners
      for (int position = 0; position < gen_block && done; position++) begin
        int free_after;
        int choices [$];
        choices.delete();

        // The end of a swap sends the tag of its start
        if (order[position] >= 0) begin
          sent[order[position]] = 1'b1;
          continue;
        end
        while (lowest < gen_block && sent[lowest]) lowest++;
        free_after = 0;
        for (int later = position; later < gen_block; later++) if (order[later] < 0) free_after++;
        if (made < gen_swaps && $urandom_range(free_after - 1) < 2 * (gen_swaps - made)) begin
          for (int later = position + 1; later < gen_block && later <= position + 15 && later <= lowest + 15; later++) begin
            if (order[later] < 0) choices.push_back(later);
          end
          if (choices.size() == 0) begin
            done = 1'b0;
          end else begin
            int partner;
            partner = choices[$urandom_range(choices.size() - 1)];
            order[position] = partner;
            order[partner] = position;
            sent[partner] = 1'b1;
            made++;
          end
        end else begin
          order[position] = position;
          sent[position] = 1'b1;
        end
      end
      if (made != gen_swaps) done = 1'b0;

      // Reach: no tag 16 or more above the lowest one not yet sent
      if (done) begin
        for (int position = 0; position < gen_block; position++) sent[position] = 1'b0;
        lowest = 0;
        for (int position = 0; position < gen_block; position++) begin
          while (lowest < gen_block && sent[lowest]) lowest++;
          if (order[position] - lowest > 15) done = 1'b0;
          sent[order[position]] = 1'b1;
        end
      end
    end
    if (!done) begin
      fail($sformatf("no block of %0d tags with %0d swaps found", gen_block, gen_swaps));
      for (int position = 0; position < gen_block; position++) order[position] = position;
    end
    for (int position = 0; position < gen_block; position++) reorder_block[bucket].push_back(int'(gen_next[bucket]) + order[position]);
    gen_next[bucket] = gen_next[bucket] + 12'(gen_block);
  endfunction

  // Blocks of gen_block tags in random order.
  function automatic void shuffle_block(logic [11:0] bucket);
    int order [];
    order = new[gen_block];
    for (int position = 0; position < gen_block; position++) order[position] = position;
    for (int position = gen_block - 1; position > 0; position--) begin
      int other;
      int keep;
      other = $urandom_range(position);
      keep = order[position];
      order[position] = order[other];
      order[other] = keep;
    end
    for (int position = 0; position < gen_block; position++) reorder_block[bucket].push_back(int'(gen_next[bucket]) + order[position]);
    gen_next[bucket] = gen_next[bucket] + 12'(gen_block);
  endfunction

  // Blocks of gen_block tags in falling order: 15, 14, ..., 0, then 31, ..., 16 for blocks of 16.
  function automatic void falling_block(logic [11:0] bucket);
    for (int position = 0; position < gen_block; position++) begin
      reorder_block[bucket].push_back(int'(gen_next[bucket]) + gen_block - 1 - position);
    end
    gen_next[bucket] = gen_next[bucket] + 12'(gen_block);
  endfunction

  // Tags come in order, or in blocks of sixteen with three random swaps, so that every
  // arrival stays within fifteen of the head. The other shapes keep to the same reach.
  function automatic logic [11:0] gen_tag(logic [11:0] bucket);
    logic [11:0] tag;
    if (!gen_reorder) begin
      tag = gen_next[bucket];
      gen_next[bucket] = tag + 12'd1;
      return tag;
    end
    if (reorder_block[bucket].size() == 0 && gen_shape == SHAPE_SWAPS) swap_block(bucket);
    if (reorder_block[bucket].size() == 0 && gen_shape == SHAPE_SHUFFLE) shuffle_block(bucket);
    if (reorder_block[bucket].size() == 0 && gen_shape == SHAPE_FALLING) falling_block(bucket);
    if (reorder_block[bucket].size() == 0) begin
      int order [16];
      for (int i = 0; i < 16; i++) order[i] = i;
      for (int swap = 0; swap < 3; swap++) begin
        int first;
        int second;
        int keep;
        first = $urandom_range(15);
        second = $urandom_range(15);
        keep = order[first];
        order[first] = order[second];
        order[second] = keep;
      end
      for (int i = 0; i < 16; i++) reorder_block[bucket].push_back(int'(gen_next[bucket]) + order[i]);
      gen_next[bucket] = gen_next[bucket] + 12'd16;
    end
    return 12'(reorder_block[bucket].pop_front());
  endfunction

  function automatic int new_descriptor(logic [11:0] bucket, logic [11:0] tag, int expect_status);
    int id;
    id = model.create(bucket, tag, expect_status);
    not_before[id] = 0;
    overflow_send[id] = 1'b0;
    return id;
  endfunction

  function automatic int gen_item(int lane, int bank);
    logic [11:0] bucket;
    logic [11:0] tag;
    int id;
    int expect_status;
    bucket = make_bucket(bank, lane, gen_slot[lane][bank]);
    gen_advance(lane, bank);
    expect_status = gen_expect;
    if (gen_anomaly > 0 && $urandom_range(999) < gen_anomaly) begin
      case ($urandom_range(3))
        0: tag = gen_next[bucket] - 12'(1 + $urandom_range(30));
        1: tag = gen_next[bucket] + 12'(16 + $urandom_range(2000));
        2: tag = gen_next[bucket] - 12'd1;
        default: begin
          gen_next[bucket] = gen_next[bucket] + 12'd1;
          tag = gen_tag(bucket);
        end
      endcase
      expect_status = ANY_STATUS;
    end else begin
      tag = gen_tag(bucket);
    end
    id = new_descriptor(bucket, tag, expect_status);
    model.record_probe[id] = gen_probe;
    return id;
  endfunction

  // Once the generator stops, the rest of each open block goes out in the same rotation, so the
  // buckets keep their spacing to the end.
  function automatic int closing_item(int lane, int bank);
    for (int step = 0; step < gen_sets; step++) begin
      logic [11:0] bucket;
      bucket = make_bucket(bank, lane, gen_slot[lane][bank]);
      if (reorder_block[bucket].size() > 0) begin
        int id;
        id = new_descriptor(bucket, 12'(reorder_block[bucket].pop_front()), gen_expect);
        gen_advance(lane, bank);
        return id;
      end
      gen_run_count[lane][bank] = 0;
      gen_slot[lane][bank] = (gen_slot[lane][bank] + 1) % gen_sets;
    end
    return -1;
  endfunction

  function automatic bit blocks_open();
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int slot = 0; slot < gen_sets; slot++) begin
          if (reorder_block[make_bucket(bank, lane, slot)].size() > 0) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic generate_descriptors();
    for (int lane = 0; lane < 4; lane++) begin
      if (gen_on[lane]) begin
        for (int bank = 0; bank < 4; bank++) begin
          while (west_queue[lane][bank].size() < 2) west_queue[lane][bank].push_back(gen_item(lane, bank));
        end
      end else if (gen_closing) begin
        for (int bank = 0; bank < 4; bank++) begin
          while (west_queue[lane][bank].size() < 2) begin
            int id;
            id = closing_item(lane, bank);
            if (id < 0) break;
            west_queue[lane][bank].push_back(id);
          end
        end
      end
    end
  endtask

  // WEST SENDERS
  task automatic west_step();
    for (int lane = 0; lane < 4; lane++) begin
      int id;
      bit rogue;
      id = -1;
      rogue = 1'b0;
      if (first_cycle_rogue[lane] >= 0 && run_now && cycle == run_start) begin
        id = first_cycle_rogue[lane];
        first_cycle_rogue[lane] = -1;
        rogue = 1'b1;
      end else if (rogue_queue[lane].size() > 0 && not_before[rogue_queue[lane][0]] <= cycle) begin
        id = rogue_queue[lane].pop_front();
        rogue = 1'b1;
      end else if (fp_link_up === 1'b1 && (west_percent[lane] >= 100 || $urandom_range(99) < west_percent[lane])) begin
        for (int step = 0; step < 4 && id < 0; step++) begin
          int bank;
          bank = (west_pointer[lane] + step) % 4;
          if (west_burst > 0 && bank != (lane + cycle / west_burst) % 4) continue;
          if (west_queue[lane][bank].size() > 0 && credits[lane][bank] > 0 &&
              not_before[west_queue[lane][bank][0]] <= cycle) begin
            id = west_queue[lane][bank].pop_front();
            credits[lane][bank]--;
            west_pointer[lane] = (bank + 1) % 4;
          end
        end
      end
      if (id >= 0) begin
        bit taken;
        fp_valid[lane] = 1'b1;
        fp_desc[lane * 64 +: 64] = encode_descriptor(id);
        fp_bucket[lane * 12 +: 12] = model.record_bucket[id];
        fp_tag[lane * 12 +: 12] = model.record_tag[id];
        taken = (fp_link_up === 1'b1) && run_now;
        if (fp_link_up === 1'b1 && !run_now) cover_hit("S5 descriptor sampled at the reset edge");
        if (rogue && overflow_send[id] && taken) model.dropped_on_overflow(id, cycle + 1);
        else model.sent(id, lane, cycle + 1, taken);
      end else begin
        fp_valid[lane] = 1'b0;
        if (junk_inputs) begin
          fp_desc[lane * 64 +: 64] = {$urandom, $urandom};
          fp_bucket[lane * 12 +: 12] = 12'($urandom);
          fp_tag[lane * 12 +: 12] = 12'($urandom);
        end
      end
    end
  endtask

  // NORTH REQUESTERS
  task automatic north_step();
    for (int lane = 0; lane < 4; lane++) begin
      logic [127:0] key;
      bit request;
      request = 1'b0;
      key = '0;
      if (first_cycle_request[lane]) begin
        if (run_now && cycle == run_start) begin
          key = first_cycle_key[lane];
          request = 1'b1;
          first_cycle_request[lane] = 1'b0;
        end
      end else if (north_queue[lane].size() > 0) begin
        key = north_queue[lane].pop_front();
        request = 1'b1;
      end else if (north_mode[lane] != 0 && (north_percent[lane] >= 100 || $urandom_range(99) < north_percent[lane])) begin
        request = 1'b1;
        case (north_mode[lane])
          1: key = {$urandom, $urandom, $urandom, $urandom};
          2: key = north_fixed_key[lane];
          default: key = key_pool[$urandom_range(15)];
        endcase
      end
      if (request) begin
        tag_req_valid[lane] = 1'b1;
        tag_req_key[lane * 128 +: 128] = key;
        if (run_now) begin
          logic [9:0] bucket;
          logic [11:0] tag;
          model.tag_request(lane, key, bucket, tag);
          last_request_edge[lane] = cycle + 1;
          tag_expect_edge[lane].push_back(cycle + 1);
          tag_expect_bucket[lane].push_back({2'(lane), bucket});
          tag_expect_tag[lane].push_back(tag);
        end
      end else begin
        tag_req_valid[lane] = 1'b0;
        if (junk_inputs) tag_req_key[lane * 128 +: 128] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  // RING MONITOR
  always @(negedge ring_clk) begin
    ring_monitor();
    -> ring_tick;
  end

  task automatic ring_monitor();
    bit ring_run;
    ring_run = ring_pipe[3];
    if (ring_cycle == 6) ring_armed = 1'b1;
    if (!ring_run_prev) begin
      ring_word_pending = 1'b0;
      if (ring_armed && ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));
      ring_run_prev = ring_run;
      return;
    end
    ring_run_prev = ring_run;
    if (ring_armed && $isunknown(ring_out_valid)) fail("ring_out_valid is X");
    if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data)) fail($sformatf("ring_out_data is X (%h)", ring_out_data));
      if (!ring_word_pending) begin
        ring_word = ring_out_data;
        ring_word_cycle = ring_cycle;
        ring_word_pending = 1'b1;
      end else begin
        ring_word_pending = 1'b0;
        if (!ring_open) fail($sformatf("ring frame %h %h with no access open", ring_word, ring_out_data));
        frame_header.push_back(ring_word);
        frame_data.push_back(ring_out_data);
        frame_cycle.push_back(ring_word_cycle);
      end
    end else if (ring_word_pending) begin
      fail($sformatf("ring header %h without its data word", ring_word));
      ring_word_pending = 1'b0;
    end
  endtask

  // RING HOST
  // One access at a time: header and data on two ring cycles, then wait for the frame at ring_out.
  // The latency counts ring cycles from the request header on ring_in to the response header on
  // ring_out, the worst kept for each status.
  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, output bit answered,
                             input bit start_now = 1'b0, input int wait_limit = 120);
    logic [31:0] header;
    int header_cycle;
    int latency;
    header = {4'(hop), 1'b0, write, 2'b00, 16'h0000, address};
    frame_header.delete();
    frame_data.delete();
    frame_cycle.delete();
    ring_open = 1'b1;
    answered = 1'b0;
    status = -1;
    read_data = '0;
    if (!start_now) @(ring_tick);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    header_cycle = ring_cycle;
    @(ring_tick);
    ring_in_data = data;
    @(ring_tick);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < wait_limit && frame_header.size() == 0; wait_cycles++) @(ring_tick);
    ring_open = 1'b0;
    if (frame_header.size() == 0) begin
      ring_outcomes[4]++;
      return;
    end
    answered = 1'b1;
    header = frame_header.pop_front();
    read_data = frame_data.pop_front();
    latency = frame_cycle.pop_front() - header_cycle;
    status = int'(header[25:24]);
    ring_outcomes[status]++;
    if (hop <= 5 && latency > ring_latency_worst[status]) ring_latency_worst[status] = latency;
    if (hop > 5) begin
      if (header !== {4'(hop - 6), 1'b0, write, 2'b00, 16'h0000, address} || read_data !== data) begin
        fail($sformatf("unclaimed ring request came back as %h %h", header, read_data));
      end
      return;
    end
    if (header[31:28] !== 4'd0 || header[27] !== 1'b1 || header[26] !== write || header[23:8] !== 16'h0000 ||
        header[7:0] !== address) begin
      fail($sformatf("ring response header %h to request %h", header, {4'(hop), 1'b0, write, 2'b00, 16'h0000, address}));
    end
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output int status, output logic [31:0] value);
    bit answered;
    ring_access(hop, 1'b0, address, 32'h0, status, value, answered);
    if (!answered) fail($sformatf("no ring response to read hop %0d address %h", hop, address));
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] value, input int expected_status);
    bit answered;
    int status;
    logic [31:0] echo;
    ring_access(hop, 1'b1, address, value, status, echo, answered);
    if (!answered) fail($sformatf("no ring response to write hop %0d address %h", hop, address));
    else if (status != expected_status) begin
      fail($sformatf("ring write hop %0d address %h: status %0d, expected %0d", hop, address, status, expected_status));
    end else if (status == RING_OK && echo !== value) begin
      fail($sformatf("ring write hop %0d address %h: data word %h, expected the written %h", hop, address, echo, value));
    end
  endtask

  task automatic expect_register(int hop, logic [7:0] address, logic [31:0] expected, string name);
    int status;
    logic [31:0] value;
    ring_read(hop, address, status, value);
    if (status != RING_OK) fail($sformatf("%s: ring status %0d", name, status));
    else if (value !== expected) fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected));
  endtask

  task automatic expect_status(int hop, logic [7:0] address, bit write, int expected, string name);
    int status;
    logic [31:0] value;
    bit answered;
    ring_access(hop, write, address, 32'h0000_5a5a, status, value, answered);
    if (!answered) fail($sformatf("%s: no ring response", name));
    else if (status != expected) fail($sformatf("%s: ring status %0d, expected %0d", name, status, expected));
  endtask

  task automatic set_timeout(int bank, int value);
    ring_write(HOP_BANK0 + bank, REG_TIMEOUT, 32'(value), RING_OK);
    model.timeout[bank] = value;
  endtask

  function automatic logic [31:0] bank_register_model(int bank, logic [7:0] address);
    case (address)
      REG_NODE_INFO: return NODE_INFO_BANK;
      REG_TIMEOUT: return 32'(model.timeout[bank]);
      REG_RELEASED: return 32'(model.bank_released[bank]);
      REG_SKIPPED: return 32'(model.bank_skipped[bank]);
      REG_LATE: return 32'(model.bank_late[bank]);
      REG_AHEAD: return 32'(model.bank_ahead[bank]);
      REG_DUPLICATE: return 32'(model.bank_duplicate[bank]);
      default: return 32'h0;
    endcase
  endfunction

  // Compares a bank's counters with the model once the design is idle. CUT_THROUGH and
  // PARKED are checked as a sum because a B2 arrival may park behind a drain release.
  task automatic check_bank_counters(int bank, int forced = -1);
    int status;
    logic [31:0] cut;
    logic [31:0] parked;
    string prefix;
    prefix = $sformatf("bank %0d ", bank);
    expect_register(HOP_BANK0 + bank, REG_RELEASED, bank_register_model(bank, REG_RELEASED), {prefix, "RELEASED"});
    expect_register(HOP_BANK0 + bank, REG_SKIPPED, bank_register_model(bank, REG_SKIPPED), {prefix, "SKIPPED"});
    expect_register(HOP_BANK0 + bank, REG_LATE, bank_register_model(bank, REG_LATE), {prefix, "LATE"});
    expect_register(HOP_BANK0 + bank, REG_AHEAD, bank_register_model(bank, REG_AHEAD), {prefix, "AHEAD"});
    expect_register(HOP_BANK0 + bank, REG_DUPLICATE, bank_register_model(bank, REG_DUPLICATE), {prefix, "DUPLICATE"});
    expect_register(HOP_BANK0 + bank, REG_ACTIVE_WINDOWS, 32'h0, {prefix, "ACTIVE_WINDOWS"});
    ring_read(HOP_BANK0 + bank, REG_CUT_THROUGH, status, cut);
    ring_read(HOP_BANK0 + bank, REG_PARKED, status, parked);
    if (cut + parked !== 32'(model.bank_ordered[bank])) begin
      fail($sformatf("%sCUT_THROUGH %0d + PARKED %0d, expected %0d ORDERED releases", prefix, cut, parked,
                     model.bank_ordered[bank]));
    end
    if (forced >= 0) expect_register(HOP_BANK0 + bank, REG_FORCED, 32'(forced), {prefix, "FORCED"});
  endtask

  task automatic check_top_counters();
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(HOP_TOP, REG_ACCEPTED + 8'(lane), 32'(model.accepted[lane]), $sformatf("top ACCEPTED[%0d]", lane));
      expect_register(HOP_TOP, REG_RELEASED_LANE + 8'(lane), 32'(model.released_lane[lane]), $sformatf("top RELEASED[%0d]", lane));
    end
    expect_register(HOP_TOP, REG_OVERFLOW, 32'(model.overflow), "top OVERFLOW");
  endtask

  task automatic check_tagger_counters();
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(HOP_TAGGER, REG_REQUESTS + 8'(lane), 32'(model.requests[lane]), $sformatf("tagger REQUESTS[%0d]", lane));
    end
  endtask

  // PIPELINE EDGES
  // Edges as the bench numbers them, for a bank with nothing else in its pipeline. B2 decides
  // on an arrival six edges after the top samples it, and the drain picks a window three edges
  // before that release reaches enq_valid (plan, section Derived sizes and margins).
  function automatic int decision_edge(int id);
    return model.record_send_edge[id] + 6;
  endfunction

  function automatic int pick_edge(int id);
    return model.record_first_seen[id] - 3;
  endfunction

  // SCENARIO HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic int lane_of(logic [11:0] bucket);
    return int'(bucket[1:0]);
  endfunction

  function automatic int send(logic [11:0] bucket, logic [11:0] tag, int expect_status = ANY_STATUS, int earliest = 0);
    int id;
    id = new_descriptor(bucket, tag, expect_status);
    not_before[id] = earliest;
    if (distance(tag, gen_next[bucket]) < 2048) gen_next[bucket] = tag + 12'd1;
    west_queue[lane_of(bucket)][bucket[11:10]].push_back(id);
    return id;
  endfunction

  task automatic send_run(logic [11:0] bucket, int first, int count, int expect_status = ORDERED);
    for (int i = 0; i < count; i++) void'(send(bucket, 12'(first + i), expect_status));
  endtask

  function automatic bit senders_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (rogue_queue[lane].size() > 0 || north_queue[lane].size() > 0) return 1'b0;
      if (tag_expect_edge[lane].size() > 0) return 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        if (west_queue[lane][bank].size() > 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Stopping also sends the rest of every reordered block, so no gap is left to time out.
  task automatic stop_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      gen_on[lane] = 1'b0;
      north_mode[lane] = 0;
    end
    for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) begin
      while (reorder_block[bucket].size() > 0) begin
        logic [11:0] full_bucket;
        int id;
        full_bucket = 12'(bucket);
        id = new_descriptor(full_bucket, 12'(reorder_block[bucket].pop_front()), gen_expect);
        model.record_probe[id] = gen_probe;
        west_queue[lane_of(full_bucket)][full_bucket[11:10]].push_back(id);
      end
    end
  endtask

  // Stopping in rotation: the rest of every open block follows the generator's own order.
  task automatic close_blocks(int limit);
    int start;
    for (int lane = 0; lane < 4; lane++) gen_on[lane] = 1'b0;
    gen_closing = 1'b1;
    start = cycle;
    while (blocks_open() && cycle - start < limit) @(tick);
    gen_closing = 1'b0;
    if (blocks_open()) fail($sformatf("reordered blocks still open %0d cycles after the generator stopped", limit));
  endtask

  task automatic wait_drained(int limit = 6000);
    int start;
    start = cycle;
    while (!(senders_idle() && model.in_flight == 0)) begin
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d descriptors inside", limit, model.in_flight));
        return;
      end
      @(tick);
    end
    wait_cycles(4);
  endtask

  task automatic flush_senders();
    for (int lane = 0; lane < 4; lane++) begin
      rogue_queue[lane].delete();
      north_queue[lane].delete();
      for (int bank = 0; bank < 4; bank++) west_queue[lane][bank].delete();
    end
  endtask

  task automatic wait_link_ready();
    int start;
    start = cycle;
    while (!(run_now && run_start >= 0 && cycle >= run_start + 10)) begin
      if (cycle - start > 400) begin
        fail("fp_link_up and the initial credits did not come after reset");
        return;
      end
      @(tick);
    end
  endtask

  task automatic assert_core_reset();
    @(tick);
    #(0.1) rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(tick);
    #(0.1) rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int width);
    assert_core_reset();
    wait_cycles(width);
    release_core_reset();
    wait_link_ready();
  endtask

  task automatic wait_ring_ready();
    while (!ring_pipe[3]) @(ring_tick);
    @(ring_tick);
  endtask

  // R9: a tag request in cycle R and a descriptor at the first credit, after every reset.
  task automatic first_cycle_traffic(int lane, logic [11:0] bucket);
    first_cycle_request[lane] = 1'b1;
    first_cycle_key[lane] = model.key_for_bucket(10'($urandom_range(1023)), {4{$urandom}});
    first_allowed = send(bucket, gen_next[bucket], ANY_STATUS);
  endtask

  task automatic check_first_cycle_traffic();
    if (model.record_send_edge[first_allowed] != run_start + 3) begin
      fail($sformatf("first descriptor after reset was sampled at edge %0d, the first credit allowed edge %0d",
                     model.record_send_edge[first_allowed], run_start + 3));
    end else begin
      cover_hit("S5 first descriptor on the first credit");
    end
  endtask

  task automatic bring_up();
    first_cycle_traffic(0, {2'd3, 8'd255, 2'd3});
    wait_cycles(40);
    @(ring_tick);
    #(1.0) ring_rst_n = 1'b1;
    release_core_reset();
    wait_link_ready();
    check_first_cycle_traffic();
    wait_ring_ready();
  endtask

  task automatic traffic_on(int percent = 100);
    for (int lane = 0; lane < 4; lane++) begin
      gen_on[lane] = 1'b1;
      west_percent[lane] = percent;
    end
  endtask

  task automatic north_on(int mode, int percent = 100);
    for (int lane = 0; lane < 4; lane++) begin
      north_mode[lane] = mode;
      north_percent[lane] = percent;
    end
  endtask

  task automatic ready_all(int percent);
    for (int lane = 0; lane < 4; lane++) ready_percent[lane] = percent;
  endtask

  task automatic measure(int length, output int count);
    window_count = 0;
    window_from = cycle + 2;
    window_to = window_from + length;
    wait_cycles(length + 2);
    count = window_count;
    window_from = -1;
    window_to = -1;
  endtask

  task automatic fill_key_pool(int lane_bucket_base);
    for (int i = 0; i < 16; i++) begin
      key_pool[i] = model.key_for_bucket(10'(lane_bucket_base + (i % 4) + 64 * (i / 4)), {$urandom, $urandom, $urandom, $urandom});
    end
  endtask

  // BUCKET AND WINDOW SWEEPS
  // Every bucket of every bank once a pass, in order. Each west lane carries its own field,
  // so the four fields of a word are first written 256 steps apart.
  task automatic sweep_buckets(int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int step = 0; step < 256; step++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int bank = 0; bank < 4; bank++) begin
            logic [11:0] bucket;
            bucket = {2'(bank), 8'(step + 64 * lane), 2'(lane)};
            void'(send(bucket, gen_next[bucket], ORDERED));
          end
        end
      end
    end
  endtask

  task automatic sweep_tags(int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int step = 0; step < BUCKETS; step++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [9:0] bucket;
          bucket = {8'(step + 64 * lane), 2'(step / 256)};
          north_queue[lane].push_back(model.key_for_bucket(bucket, {$urandom, $urandom, $urandom, $urandom}));
        end
      end
    end
  endtask

  // Only in-order traffic since the last reset: no window can open, so every release is a
  // cut-through.
  task automatic check_all_cut_through();
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_CUT_THROUGH, 32'(model.bank_released[bank]), $sformatf("bank %0d CUT_THROUGH", bank));
    end
  endtask

  // Buckets of bank b come from west lane b, so each bank sees its arrivals in send order and
  // allocates windows in that order. Both expected-tag macros are used.
  function automatic logic [11:0] window_bucket(int bank, int index);
    return {2'(bank), 8'(64 + (index * 5) % 192), 2'(bank)};
  endfunction

  // Each round opens every window of every bank with a one-tag gap and then fills the gaps.
  // The expected tags are staggered so that over sixteen rounds every window parks a tag in
  // each of its sixteen slots. A cut-through goes ahead of each opening arrival, so the next
  // free window has just seen an arrival that did not take it.
  task automatic window_sweep();
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < WINDOWS; index++) begin
        logic [11:0] bucket;
        int count;
        bucket = window_bucket(bank, index);
        count = (index - int'(gen_next[bucket][3:0]) + 16) % 16;
        send_run(bucket, int'(gen_next[bucket]), count);
      end
    end
    wait_drained();
    for (int round = 0; round < 16; round++) begin
      int fill;
      fill = cycle + 2 * WINDOWS + 40;
      for (int bank = 0; bank < 4; bank++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          logic [11:0] bucket;
          logic [11:0] passing;
          passing = {2'(bank), 8'd50, 2'(bank)};
          void'(send(passing, gen_next[passing], ORDERED));
          bucket = window_bucket(bank, (window + round) % WINDOWS);
          void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED));
        end
        for (int window = 0; window < WINDOWS; window++) begin
          logic [11:0] bucket;
          bucket = window_bucket(bank, (window + round) % WINDOWS);
          void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED, fill));
        end
      end
      wait_drained();
    end
  endtask

  // Windows opened four cycles apart age in index order. Every later arrival for a new bucket
  // finds the table full and must force the oldest window, so the gaps go in window order.
  // The settle time delays the first force and so shifts every age at which timers are compared.
  task automatic oldest_sweep(int settle = 0);
    int aged [4][WINDOWS];
    int forced_before [4];
    int start;
    for (int bank = 0; bank < 4; bank++) begin
      int status;
      logic [31:0] value;
      set_timeout(bank, 4000);
      ring_read(HOP_BANK0 + bank, REG_FORCED, status, value);
      forced_before[bank] = int'(value);
    end

    start = cycle + 10;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < WINDOWS; index++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, index);
        aged[bank][index] = send(bucket, gen_next[bucket] + 12'd1, ORDERED, start + 4 * index);
      end
    end

    start = start + 4 * WINDOWS + 100 + settle;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < WINDOWS; index++) begin
        logic [11:0] bucket;
        bucket = {2'(bank), 8'(index), 2'(bank)};
        void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED, start + 30 * index));
      end
      for (int index = 0; index < WINDOWS; index++) begin
        logic [11:0] bucket;
        bucket = {2'(bank), 8'(index), 2'(bank)};
        void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED, start + 30 * WINDOWS + 20));
      end
    end
    wait_drained(30 * WINDOWS + 4 * WINDOWS + settle + 1000);

    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 1; index < WINDOWS; index++) begin
        if (model.record_first_seen[aged[bank][index]] <= model.record_first_seen[aged[bank][index - 1]]) begin
          fail($sformatf("bank %0d forced the window opened %0d-th before the one opened %0d-th", bank, index, index - 1));
          break;
        end
      end
      expect_register(HOP_BANK0 + bank, REG_FORCED, 32'(forced_before[bank] + WINDOWS), $sformatf("bank %0d FORCED", bank));
      set_timeout(bank, TIMEOUT_DEFAULT);
    end
  endtask

  // Window 0 waits past 2^14 cycles before the other windows open, and then must still be
  // the one forced out when the table is full.
  task automatic long_wait_sweep();
    int oldest [4];
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      set_timeout(bank, 16'hffff);
      bucket = window_bucket(bank, 0);
      oldest[bank] = send(bucket, gen_next[bucket] + 12'd1, ORDERED);
    end
    wait_cycles(16384 - 700);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 1; index < WINDOWS; index++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, index);
        void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED));
      end
    end
    wait_cycles(800);
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      bucket = {2'(bank), 8'd49, 2'(bank)};
      void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED));
    end
    wait_cycles(100);
    for (int bank = 0; bank < 4; bank++) begin
      if (model.record_state[oldest[bank]] != RELEASED) fail($sformatf("bank %0d did not force out the window open for 2^14 cycles", bank));
    end

    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      for (int index = 1; index < WINDOWS; index++) begin
        bucket = window_bucket(bank, index);
        void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
      end
      bucket = {2'(bank), 8'd49, 2'(bank)};
      void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
    end
    wait_drained();
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, TIMEOUT_DEFAULT);
  endtask

  // HELD EGRESS
  // Eight cut-throughs of a spare bucket fill each egress buffer and take every egress credit
  // of its bank. Windows then park without a release and their timers stand.
  task automatic hold_egress();
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] spare;
      spare = {2'(bank), 8'd50, 2'(bank)};
      ready_percent[bank] = 0;
      send_run(spare, int'(gen_next[spare]), EGRESS_DEPTH);
    end
    wait_cycles(40);
  endtask

  // DRAIN ROTATION
  // Four windows of every bank park sixteen tags each behind a held egress, the head last. All
  // four are ready when the egress reopens, so round-robin serves them in turn and any four
  // releases in a row come from four windows. An AHEAD tag without a window may wait in B2
  // behind the drain, and it must not change the turn.
  task automatic drain_rotation(bit ahead_waits);
    int ids [4][$];
    int rotation_window [int];
    int start;
    string situation;
    situation = ahead_waits ? "with an AHEAD tag waiting" : "alone";
    hold_egress();
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < 4; window++) begin
        logic [11:0] bucket;
        logic [11:0] head;
        bucket = {2'(bank), 8'(20 + window), 2'(bank)};
        head = gen_next[bucket];
        for (int i = 1; i <= 16; i++) begin
          int id;
          id = send(bucket, head + 12'(i % 16), ORDERED);
          ids[bank].push_back(id);
          rotation_window[id] = window;
        end
      end
      if (ahead_waits) begin
        logic [11:0] ahead;
        logic [11:0] expected;
        ahead = {2'(bank), 8'd30, 2'(bank)};
        expected = gen_next[ahead];
        void'(send(ahead, expected + 12'd100, AHEAD));
        gen_next[ahead] = expected;
      end
    end
    wait_cycles(120);
    ready_all(100);

    start = cycle;
    for (int bank = 0; bank < 4; bank++) begin
      foreach (ids[bank][i]) begin
        while (model.record_state[ids[bank][i]] != RELEASED && cycle - start < 400) @(tick);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      int order [$];
      order = ids[bank];
      if (order.find_first with (model.record_state[item] != RELEASED).size() > 0) begin
        fail($sformatf("bank %0d: parked rotation tags not released within 400 cycles", bank));
        continue;
      end
      order.sort with (model.record_position[item]);
      for (int i = 0; i + 3 < order.size(); i++) begin
        bit [3:0] served;
        served = '0;
        for (int k = 0; k < 4; k++) served[rotation_window[order[i + k]]] = 1'b1;
        if (served != 4'hf) begin
          fail($sformatf("bank %0d, four ready windows %s: releases %0d to %0d came from windows %b only", bank,
                         situation, i, i + 3, served));
          break;
        end
      end
    end
  endtask

  // Twenty-five windows wait on gaps meanwhile, so the four ready ones are not the lowest.
  task automatic rotation_sweep();
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 4000);
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < 25; window++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED));
      end
    end
    wait_cycles(60);
    drain_rotation(1'b0);
    drain_rotation(1'b1);
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < 25; window++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
      end
    end
    wait_drained();
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, TIMEOUT_DEFAULT);
  endtask

  // SKIP ROTATION WITHOUT CREDIT
  // Twenty-nine windows of every bank wait fifteen tags below their only parked tag, behind a
  // held egress and with TIMEOUT 1. Four egress credits let every timer expire and go to four
  // cut-throughs. From then on the drain only skips, one head a pick in round-robin order, so
  // sixty picks later the twenty-sixth window has moved about two heads. Its tag 8 must still
  // park and leave ORDERED.
  task automatic skip_rotation();
    int probe [4];
    int opened;
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 1);
    hold_egress();
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < 29; window++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] + 12'd15, ORDERED));
      end
      send_run({2'(bank), 8'd51, 2'(bank)}, int'(gen_next[{2'(bank), 8'd51, 2'(bank)}]), 4);
    end
    wait_cycles(60);

    ready_all(100);
    wait_cycles(4);
    ready_all(0);
    opened = cycle;
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      bucket = window_bucket(bank, 25);
      probe[bank] = send(bucket, gen_next[bucket] - 12'd8, ORDERED, opened + 60);
    end
    wait_cycles(200);
    ready_all(100);
    wait_drained();
    for (int bank = 0; bank < 4; bank++) begin
      if (model.record_send_edge[probe[bank]] - opened > 70) begin
        fail($sformatf("bank %0d: skip rotation probe sent %0d cycles after the credits, too late to judge",
                       bank, model.record_send_edge[probe[bank]] - opened));
      end
      set_timeout(bank, TIMEOUT_DEFAULT);
    end
  endtask

  // FORCED TIMEOUT WITH EVERY HEAD PARKED
  // Every window parks its head and the tag after it behind a held egress. A few egress
  // credits then let the drain release some heads and go, and a gap arrival comes while the
  // bank holds none. TIMEOUT is 1, but a timer runs only while its head slot is empty, so no
  // window has expired and the arrival must force one at once.
  task automatic forced_with_parked_heads(int credits_given);
    int forced_before [4];
    for (int bank = 0; bank < 4; bank++) begin
      int status;
      logic [31:0] value;
      ring_read(HOP_BANK0 + bank, REG_FORCED, status, value);
      forced_before[bank] = int'(value);
      set_timeout(bank, 1);
    end
    hold_egress();
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < WINDOWS; window++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED));
        void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
      end
    end
    wait_cycles(2 * WINDOWS + 40);

    ready_all(100);
    wait_cycles(credits_given);
    ready_all(0);
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      bucket = {2'(bank), 8'd49, 2'(bank)};
      void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED, cycle + 20));
      void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
    end
    wait_cycles(60);

    // The arrival still waits for a window, and the forced head cannot leave without a credit
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_FORCED, 32'(forced_before[bank] + 1),
                      $sformatf("bank %0d FORCED with every head parked and %0d credits given", bank, credits_given));
    end
    ready_all(100);
    wait_drained();
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, TIMEOUT_DEFAULT);
  endtask

  // FORCED CASCADE
  // Every window opens four cycles after the one before it, with tags 10 and 12 above its
  // head, and the last with tag 10 alone. A gap arrival forces the oldest, which skips ten
  // heads, releases tag 10 and waits on 11 with its timer restarted. The arrival, still
  // waiting, forces again. An expired timer stands still, so every force takes the next window
  // in opening order, until the last one closes and the arrival takes it.
  task automatic forced_cascade();
    int forced_before [4];
    int tenth [4][WINDOWS];
    int start;
    for (int bank = 0; bank < 4; bank++) begin
      int status;
      logic [31:0] value;
      ring_read(HOP_BANK0 + bank, REG_FORCED, status, value);
      forced_before[bank] = int'(value);
      set_timeout(bank, 16'hffff);
    end

    start = cycle + 10;
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      for (int window = 0; window < WINDOWS; window++) begin
        logic [11:0] head;
        bucket = window_bucket(bank, window);
        head = gen_next[bucket];
        tenth[bank][window] = send(bucket, head + 12'd10, ORDERED, start + 4 * window);
        if (window < WINDOWS - 1) void'(send(bucket, head + 12'd12, ORDERED));
      end

      // The settling time keeps every window that waits for its force older than any window
      // forced before it.
      bucket = {2'(bank), 8'd49, 2'(bank)};
      void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED, start + 4 * WINDOWS + 200));
      void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
    end
    wait_cycles(4 * WINDOWS + 200 + 14 * WINDOWS + 100);

    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < WINDOWS - 1; window++) begin
        logic [11:0] bucket;
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED));
      end
    end
    wait_drained();
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 1; window < WINDOWS; window++) begin
        if (model.record_first_seen[tenth[bank][window]] <= model.record_first_seen[tenth[bank][window - 1]]) begin
          fail($sformatf("bank %0d: in the forced cascade the window opened %0d-th skipped before the one opened %0d-th",
                         bank, window, window - 1));
          break;
        end
      end
      expect_register(HOP_BANK0 + bank, REG_FORCED, 32'(forced_before[bank] + WINDOWS), $sformatf("bank %0d FORCED after the cascade", bank));
      set_timeout(bank, TIMEOUT_DEFAULT);
    end
  endtask

  // TIMEOUT SWEEPS
  // One gap of one tag on every bank. The delay to its release changes by exactly the change of
  // TIMEOUT, because only the timer depends on it.
  task automatic skip_delays(int timeout, output int delay [4]);
    int ids [4];
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, timeout);
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] bucket;
      bucket = {2'(bank), 8'd230, 2'(bank)};
      ids[bank] = send(bucket, gen_next[bucket] + 12'd1, ORDERED);
    end
    wait_drained(timeout + 400);
    for (int bank = 0; bank < 4; bank++) delay[bank] = model.record_first_seen[ids[bank]] - model.record_send_edge[ids[bank]];
  endtask

  int window_delay [4][WINDOWS];

  // Every window of every bank waits on a gap of the given length for the same TIMEOUT. With
  // a spacing of four cycles the drain is never busy when a window expires, so each window's
  // delay shows its own timer, while back to back the drain sets the pace. A pause holds every
  // egress for the given cycles while all the timers run, by filling the egress buffers with
  // releases of another bucket.
  task automatic window_timeouts(int timeout, int gap, int spacing = 0, int pause_at = -1, int pause = 0);
    int ids [4][WINDOWS];
    int start;
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, timeout);
    start = cycle + 10;
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < WINDOWS; window++) begin
        logic [11:0] bucket;
        bucket = {2'(bank), 8'(100 + window), 2'(bank)};
        ids[bank][window] = send(bucket, gen_next[bucket] + 12'(gap), ORDERED, start + spacing * window);
      end
    end
    if (pause_at >= 0) begin
      wait_cycles(start + pause_at - cycle);
      ready_all(0);
      for (int bank = 0; bank < 4; bank++) send_run({2'(bank), 8'd99, 2'(bank)}, int'(gen_next[{2'(bank), 8'd99, 2'(bank)}]), EGRESS_DEPTH);
      wait_cycles(pause);
      ready_all(100);
    end
    wait_drained(timeout + spacing * WINDOWS + pause + 1000);
    for (int bank = 0; bank < 4; bank++) begin
      int shortest;
      int longest;
      shortest = 1 << 30;
      longest = 0;
      for (int window = 0; window < WINDOWS; window++) begin
        int delay;
        delay = model.record_first_seen[ids[bank][window]] - model.record_send_edge[ids[bank][window]];
        window_delay[bank][window] = delay;
        if (delay < shortest) shortest = delay;
        if (delay > longest) longest = delay;
      end
      $display("bank %0d: gaps of %0d in %0d windows with TIMEOUT %0d released after %0d to %0d cycles",
               bank, gap, WINDOWS, timeout, shortest, longest);
      if (longest - shortest > 2) begin
        fail($sformatf("bank %0d window timeouts took %0d to %0d cycles with TIMEOUT %0d", bank, shortest, longest, timeout));
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    int probe;
    int count;
    probe = send({2'd0, 10'h000}, 12'd0, ORDERED);
    model.record_probe[probe] = 1'b1;
    north_queue[1].push_back(model.key_for_bucket(10'h155, {4{32'h1234_5678}}));
    wait_cycles(30);
    if (model.record_first_seen[probe] - model.record_send_edge[probe] != CUT_THROUGH_CYCLES) begin
      fail($sformatf("cut-through into an idle pipeline took %0d cycles, expected %0d",
                     model.record_first_seen[probe] - model.record_send_edge[probe], CUT_THROUGH_CYCLES));
    end

    gen_reset();
    gen_expect = ORDERED;
    gen_probe = 1'b1;
    ready_all(100);
    traffic_on();
    north_on(1);
    wait_cycles(300);
    measure(2000, count);
    figure_throughput = count / 2;
    figure_throughput_name = "descriptors_per_kcycle";
    stop_traffic();
    wait_drained();
    check_top_counters();
  endtask

  task automatic test_reorder();
    int count;
    gen_reset();
    gen_reorder = 1'b1;
    gen_expect = ORDERED;
    ready_all(100);
    traffic_on();
    north_on(3);
    fill_key_pool(40);
    wait_cycles(300);
    measure(2000, count);
    figure_throughput = count / 2;
    figure_throughput_name = "reorder_descriptors_per_kcycle";
    stop_traffic();
    wait_drained();
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_SKIPPED, 32'h0, $sformatf("bank %0d SKIPPED", bank));
      expect_register(HOP_BANK0 + bank, REG_ACTIVE_WINDOWS, 32'h0, $sformatf("bank %0d ACTIVE_WINDOWS", bank));
    end

    // S4: tags 1, 0, 3, 2 and so on in one bucket a bank, every west lane at full rate. Every
    // other descriptor parks, and B2 must keep taking arrivals while the drain releases.
    begin
      int parked_before [4];
      int status;
      logic [31:0] value;
      cover_expect("S4 swapped pairs parked at full rate");
      for (int bank = 0; bank < 4; bank++) begin
        ring_read(HOP_BANK0 + bank, REG_PARKED, status, value);
        parked_before[bank] = int'(value);
      end
      for (int lane = 0; lane < 4; lane++) begin
        logic [11:0] bucket;
        logic [11:0] base;
        bucket = {2'(lane), 8'd200, 2'(lane)};
        base = gen_next[bucket];
        for (int pair = 0; pair < 700; pair++) begin
          void'(send(bucket, base + 12'(2 * pair + 1), ORDERED));
          void'(send(bucket, base + 12'(2 * pair), ORDERED));
        end
        gen_next[bucket] = base + 12'd1400;
      end
      wait_cycles(100);
      measure(1000, count);
      $display("swapped pairs: %0d descriptors per 1,000 cycles", count);
      if (count < 3960) fail($sformatf("swapped pairs gave %0d descriptors per 1,000 cycles, expected at least 3960", count));
      wait_drained();
      for (int bank = 0; bank < 4; bank++) begin
        ring_read(HOP_BANK0 + bank, REG_PARKED, status, value);
        if (int'(value) - parked_before[bank] >= 700) cover_hit("S4 swapped pairs parked at full rate");
      end
    end
  endtask

  task automatic test_backpressure();
    logic [11:0] bucket;
    logic [11:0] gap_bucket;
    int rogue;
    int start;

    // R1: one east lane held, the others keep one release per cycle
    gen_reset();
    gen_expect = ORDERED;
    ready_all(100);
    traffic_on();
    wait_cycles(200);
    ready_percent[2] = 0;
    watch_lanes = 4'b1011;
    watch_from = cycle + 40;
    watch_to = cycle + 200;
    wait_cycles(200);
    ready_percent[2] = 100;
    watch_lanes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2 && watch_misses[lane] != 0) begin
        fail($sformatf("east lane %0d missed %0d release cycles while lane 2 was held", lane, watch_misses[lane]));
      end
    end
    wait_cycles(200);
    stop_traffic();
    wait_drained();

    // Overflow: the sender breaks the credit rule into a full queue
    ready_percent[1] = 0;
    bucket = make_bucket(1, 0, 200);
    send_run(bucket, int'(gen_next[bucket]), 40);
    start = cycle;
    while (!(credits[0][1] == 0 && west_queue[0][1].size() > 0 && cycle - last_credit_cycle[0][1] > 64)) begin
      if (cycle - start > 2000) begin
        fail("queue lane 0 bank 1 never filled");
        break;
      end
      @(tick);
    end
    rogue = new_descriptor(make_bucket(1, 0, 201), 12'd0, ANY_STATUS);
    model.record_never[rogue] = 1'b1;
    overflow_send[rogue] = 1'b1;
    rogue_queue[0].push_back(rogue);
    wait_cycles(10);
    expect_register(HOP_TOP, REG_OVERFLOW, 32'd1, "top OVERFLOW");
    expect_register(HOP_TOP, REG_ACCEPTED, 32'(model.accepted[0]), "top ACCEPTED[0]");
    ready_percent[1] = 100;
    wait_drained();

    // R7: the timers pause while the bank holds no egress credit, in every window of every bank
    for (int bank = 0; bank < 4; bank++) begin
      set_timeout(bank, 50);
      ready_percent[bank] = 0;
      bucket = make_bucket(bank, 0, 10);
      send_run(bucket, int'(gen_next[bucket]), EGRESS_DEPTH);
    end
    wait_cycles(40);
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < WINDOWS; window++) begin
        gap_bucket = window_bucket(bank, window);
        void'(send(gap_bucket, gen_next[gap_bucket] + 12'd1, ORDERED));
      end
    end
    wait_cycles(4 * 50 + WINDOWS + 25);
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < WINDOWS; window++) begin
        gap_bucket = window_bucket(bank, window);
        void'(send(gap_bucket, gen_next[gap_bucket] - 12'd2, ORDERED));
      end
    end
    wait_cycles(50 + WINDOWS);
    ready_all(100);
    wait_drained();
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_SKIPPED, 32'h0, $sformatf("bank %0d SKIPPED after a held egress", bank));
      set_timeout(bank, TIMEOUT_DEFAULT);
    end

    // Timer pause from the release that takes the last egress credit. The window is left with
    // an empty head, and its timer must start from zero when the egress reopens.
    begin
      int behind_gap [4];
      int reopened;
      for (int bank = 0; bank < 4; bank++) begin
        logic [11:0] head;
        set_timeout(bank, 50);
        ready_percent[bank] = 0;
        bucket = {2'(bank), 8'd222, 2'(bank)};
        head = gen_next[bucket];
        for (int i = 1; i < EGRESS_DEPTH; i++) void'(send(bucket, head + 12'(i), ORDERED));
        behind_gap[bank] = send(bucket, head + 12'(EGRESS_DEPTH + 1), ORDERED);
        void'(send(bucket, head, ORDERED, cycle + 30));
      end
      wait_cycles(150);
      reopened = cycle;
      ready_all(100);
      wait_drained();
      for (int bank = 0; bank < 4; bank++) begin
        if (model.record_first_seen[behind_gap[bank]] - reopened < 50) begin
          fail($sformatf("bank %0d skipped a gap %0d cycles after its egress reopened, TIMEOUT 50", bank,
                         model.record_first_seen[behind_gap[bank]] - reopened));
        end
        set_timeout(bank, TIMEOUT_DEFAULT);
      end
    end

    // Random ready on every lane
    gen_salt = 3;
    ready_all(60);
    traffic_on();
    wait_cycles(800);
    stop_traffic();
    ready_all(100);
    wait_drained();
    check_top_counters();
  endtask

  // THREE PENDING WORDS
  // Eight windows of field 0 in macro 1 park three tags each, then their heads. An AHEAD tag
  // follows and waits in B2 while the drain owns the output, with a tag of the first window's
  // word waiting in B1 behind it. B1 reads that word at every edge, so when the first window
  // closes its write-back waits, and the next two closes take the other two entries. Each
  // window's next tag must then cut through in an idle bank.
  task automatic three_pending_words(int bank);
    logic [11:0] bucket;
    logic [11:0] expected;
    int start;
    int ids [8];
    for (int window = 0; window < 8; window++) begin
      bucket = {2'(bank), 8'(160 + window), 2'd0};
      send_run(bucket, int'(gen_next[bucket]) + 1, 3);
    end
    wait_cycles(40);

    start = cycle;
    for (int window = 0; window < 8; window++) begin
      bucket = {2'(bank), 8'(160 + window), 2'd0};
      void'(send(bucket, gen_next[bucket] - 12'd4, ORDERED, start));
    end
    bucket = {2'(bank), 8'd171, 2'd2};
    expected = gen_next[bucket];
    void'(send(bucket, expected + 12'd100, AHEAD, start + 14));
    gen_next[bucket] = expected;
    bucket = {2'(bank), 8'd160, 2'd1};
    void'(send(bucket, gen_next[bucket], ORDERED, start + 15));
    wait_drained();

    for (int window = 0; window < 8; window++) begin
      bucket = {2'(bank), 8'(160 + window), 2'd0};
      ids[window] = send(bucket, gen_next[bucket], ORDERED);
      wait_drained();
      if (model.record_first_seen[ids[window]] - model.record_send_edge[ids[window]] != CUT_THROUGH_CYCLES) begin
        fail($sformatf("bank %0d: tag %0d of bucket %h after its window closed took %0d cycles, expected a cut-through",
                       bank, model.record_tag[ids[window]], bucket,
                       model.record_first_seen[ids[window]] - model.record_send_edge[ids[window]]));
      end
    end
  endtask

  task automatic test_bank_hazards();
    logic [11:0] bucket;
    logic [11:0] other;
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 200);
    ready_all(100);

    // R2: one bucket every cycle, 7 6 5 after 4
    bucket = {2'd0, 8'd3, 2'd0};
    send_run(bucket, 0, 5);
    void'(send(bucket, 12'd7, ORDERED));
    void'(send(bucket, 12'd6, ORDERED));
    void'(send(bucket, 12'd5, ORDERED));
    send_run(bucket, 8, 8);
    wait_drained();

    // R3: 101 100 102 103
    bucket = {2'd1, 8'd5, 2'd1};
    send_run(bucket, 0, 100);
    void'(send(bucket, 12'd101, ORDERED));
    void'(send(bucket, 12'd100, ORDERED));
    void'(send(bucket, 12'd102, ORDERED));
    void'(send(bucket, 12'd103, ORDERED));
    wait_drained();

    // The R3 case again with every head past 2048, on every bank
    for (int bank = 0; bank < 4; bank++) send_run({2'(bank), 8'd250, 2'(bank)}, 0, 2100);
    wait_drained();
    for (int bank = 0; bank < 4; bank++) begin
      bucket = {2'(bank), 8'd250, 2'(bank)};
      void'(send(bucket, 12'd2101, ORDERED));
      void'(send(bucket, 12'd2100, ORDERED));
      void'(send(bucket, 12'd2102, ORDERED));
      void'(send(bucket, 12'd2103, ORDERED));
    end
    wait_drained();

    // The same bucket, head past 2048, takes every window index in turn. Each round fills the
    // lowest free window with a waiting gap, so the next round opens one index higher. The head
    // tag follows its gap a few cycles later and is judged against the window's head.
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 16'hffff);
    for (int window = 0; window < WINDOWS; window++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [11:0] filler;
        bucket = {2'(bank), 8'd250, 2'(bank)};
        filler = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] + 12'd1, ORDERED));
        void'(send(bucket, gen_next[bucket] - 12'd2, ORDERED, cycle + 5));
        void'(send(filler, gen_next[filler] + 12'd1, ORDERED, cycle + 14));
      end
      wait_cycles(20);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window < WINDOWS; window++) begin
        other = window_bucket(bank, window);
        void'(send(other, gen_next[other] - 12'd2, ORDERED));
      end
    end
    wait_drained();
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 200);

    // R4: window write-back and cut-through on one macro, swept over the edge, on both macros
    for (int step = 0; step < 16; step++) begin
      int offset;
      int row;
      offset = step % 8;
      row = 16 + 128 * (step / 8) + offset;
      bucket = {2'd2, 8'(row), 2'd0};
      other = (offset % 2 == 0) ? {2'd2, 8'(row), 2'd1} : {2'd2, 8'(row + 32), 2'd1};
      send_run(other, 0, 2);
      void'(send(other, 12'd3, ORDERED));
      wait_cycles(30);
      send_run(bucket, 0, 12);
      void'(send(other, 12'd2, ORDERED, cycle + 2 + offset));
      wait_drained();
      void'(send(other, 12'd4, ORDERED));
      void'(send(bucket, 12'd12, ORDERED));
      wait_drained();
    end

    // R6: head h missing with h+1 parked, then h and h+2 back to back beside a cut-through stream
    for (int spacing = 0; spacing < 3; spacing++) begin
      bucket = {2'd3, 8'(60 + spacing), 2'd1};
      other = {2'd3, 8'(64 + spacing), 2'd2};
      send_run(bucket, 0, 10);
      wait_drained();
      void'(send(bucket, 12'd11, ORDERED));
      wait_cycles(20);
      send_run(other, 0, 16);
      void'(send(bucket, 12'd10, ORDERED, cycle + 2));
      void'(send(bucket, 12'd12, ORDERED, cycle + 3 + spacing));
      void'(send(bucket, 12'd13, ORDERED));
      wait_drained();
    end

    // S1: head 4 missing with 5 parked, then 4 and 6 back to back
    cover_expect("S1 in-order arrival at the pick of its window");
    for (int spacing = 0; spacing < 3; spacing++) begin
      int five;
      int six;
      bucket = {2'd0, 8'(100 + spacing), 2'd2};
      send_run(bucket, 0, 4);
      wait_drained();
      five = send(bucket, 12'd5, ORDERED);
      wait_cycles(20);
      void'(send(bucket, 12'd4, ORDERED));
      six = send(bucket, 12'd6, ORDERED, cycle + 1 + spacing);
      wait_drained();
      // 6 parks as the drain takes 5, so its head slot is taken and the drain picks it next.
      if (decision_edge(six) == pick_edge(five)) begin
        cover_hit("S1 in-order arrival at the pick of its window");
        if (model.record_first_seen[six] != model.record_first_seen[five] + 1) begin
          fail($sformatf("tag 6 parked at the pick of 5 came out %0d cycles after it, expected the next cycle",
                         model.record_first_seen[six] - model.record_first_seen[five]));
        end
      end
    end
    expect_register(HOP_BANK0, REG_SKIPPED, 32'(model.bank_skipped[0]), "bank 0 SKIPPED after the parks at a pick");

    // S2: 4 and 21 back to back with 5 parked, where 21 may park in the slot being drained
    cover_expect("S2 tag 16 above the head at its pick");
    for (int spacing = 0; spacing < 4; spacing++) begin
      int five;
      int ahead;
      bucket = {2'd1, 8'(120 + spacing), 2'd3};
      send_run(bucket, 0, 4);
      wait_drained();
      five = send(bucket, 12'd5, ORDERED);
      wait_cycles(20);
      void'(send(bucket, 12'd4, ORDERED));
      ahead = send(bucket, 12'd21, ANY_STATUS, cycle + 1 + spacing);
      wait_cycles(20);
      send_run(bucket, 6, 15);
      void'(send(bucket, 12'd22, ORDERED));
      wait_drained();

      // Judged again after the hold, against head 6, it parks and leaves in order.
      if (decision_edge(ahead) == pick_edge(five)) begin
        cover_hit("S2 tag 16 above the head at its pick");
        if (model.record_status[ahead] != ORDERED) begin
          fail($sformatf("tag 21 arriving at the pick of head 5 released %s, expected ORDERED",
                         status_name(model.record_status[ahead])));
        end
      end
    end

    // S2 with the output free: head 5 missing with 6 parked, then 5 and 21 back to back. The
    // drain picks 5 with no release in the cycle before, so only the slot-word rule holds 21.
    cover_expect("S2 tag 16 above the head at its pick, output free");
    for (int spacing = 0; spacing < 3; spacing++) begin
      int five;
      int ahead;
      bucket = {2'd1, 8'(124 + spacing), 2'd3};
      send_run(bucket, 0, 5);
      wait_drained();
      void'(send(bucket, 12'd6, ORDERED));
      wait_cycles(20);
      five = send(bucket, 12'd5, ORDERED);
      ahead = send(bucket, 12'd21, ANY_STATUS, cycle + 1 + spacing);
      wait_cycles(20);
      send_run(bucket, 7, 14);
      void'(send(bucket, 12'd22, ORDERED));
      wait_drained();
      if (decision_edge(ahead) == pick_edge(five) && decision_edge(five) == pick_edge(five) - 1) begin
        cover_hit("S2 tag 16 above the head at its pick, output free");
        if (model.record_status[ahead] != ORDERED) begin
          fail($sformatf("tag 21 arriving at the pick of head 5 released %s, expected ORDERED",
                         status_name(model.record_status[ahead])));
        end
      end
    end

    // M1: a copy of tag 0 arrives as its window closes, while the drain owns the output
    cover_expect("M1 held copy while its window closes");
    for (int spacing = 2; spacing < 7; spacing++) begin
      int zero;
      int one;
      int copy;
      bucket = {2'd2, 8'(140 + spacing), 2'd3};
      one = send(bucket, 12'd1, ORDERED);
      zero = send(bucket, 12'd0, ORDERED);
      copy = send(bucket, 12'd0, ANY_STATUS, cycle + 1 + spacing);

      // A fresh bucket of another word right behind, so the macro shows that word while the
      // copy holds.
      void'(send({2'd2, 8'(180 + spacing), 2'd3}, 12'd0, ORDERED));
      wait_drained();
      void'(send(bucket, 12'd2, ORDERED));
      void'(send(bucket, 12'd3, ORDERED));
      wait_drained();
      if (decision_edge(copy) == pick_edge(one) && pick_edge(zero) == pick_edge(one) - 1) begin
        cover_hit("M1 held copy while its window closes");
        if (model.record_status[copy] != LATE) begin
          fail($sformatf("copy of tag 0 held across its window's close released %s, expected LATE",
                         status_name(model.record_status[copy])));
        end
      end
    end

    // M2: a copy of the tag that has just opened a window, held behind a drain burst
    cover_expect("M2 held copy of the tag that opened a window");
    for (int spacing = 0; spacing < 6; spacing++) begin
      logic [11:0] burst;
      logic [11:0] first;
      int burst_ids [11];
      int opener;
      int copy;
      bit drain_owned;
      burst = {2'd3, 8'd150, 2'd0};
      bucket = {2'd3, 8'(151 + spacing), 2'd0};
      first = gen_next[burst];
      for (int i = 1; i <= 10; i++) burst_ids[i] = send(burst, first + 12'(i), ORDERED);
      wait_cycles(30);
      burst_ids[0] = send(burst, first, ORDERED);
      opener = send(bucket, 12'd2, ORDERED, cycle + 1 + spacing);
      copy = send(bucket, 12'd2, DUPLICATE);
      wait_cycles(30);
      void'(send(bucket, 12'd0, ORDERED));
      void'(send(bucket, 12'd1, ORDERED));
      void'(send(bucket, 12'd3, ORDERED));
      wait_drained();
      drain_owned = 1'b0;
      foreach (burst_ids[i]) if (pick_edge(burst_ids[i]) == decision_edge(copy) - 1) drain_owned = 1'b1;
      if (decision_edge(copy) == decision_edge(opener) + 1 && drain_owned) cover_hit("M2 held copy of the tag that opened a window");
    end
    expect_register(HOP_BANK0 + 3, REG_ACTIVE_WINDOWS, 32'h0, "bank 3 ACTIVE_WINDOWS after held copies");

    // Expected-tag write buffers under pressure, one macro of every bank at a time
    // Twenty-four buckets a bank keep the windows below WINDOWS and every gap shorter than
    // TIMEOUT, so every release stays ORDERED.
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, TIMEOUT_DEFAULT);
    gen_expect = ORDERED;
    for (int macro = 0; macro < 2; macro++) begin
      gen_reset();
      gen_macro = macro;
      gen_sets = 6;
      gen_reorder = 1'b1;
      traffic_on();
      wait_cycles(500);
      stop_traffic();
      wait_drained();
      gen_sets = 64;
      gen_reorder = 1'b0;
      traffic_on();
      wait_cycles(300);
      stop_traffic();
      wait_drained();
    end
    gen_sets = 8;
    gen_macro = -1;

    for (int bank = 0; bank < 4; bank++) three_pending_words(bank);
    for (int bank = 0; bank < 4; bank++) check_bank_counters(bank);
  endtask

  task automatic test_full_table();
    int missing;
    int arrival;
    int head_one;
    ready_all(100);

    // R8: every window busy, the missing head queued behind the arrival that needs a window
    for (int window = 0; window < WINDOWS; window++) void'(send({2'd0, 8'(window), 2'd0}, 12'd1, ANY_STATUS));
    head_one = 0;
    wait_cycles(120);
    expect_register(HOP_BANK0, REG_ACTIVE_WINDOWS, 32'(WINDOWS), "bank 0 ACTIVE_WINDOWS with every window busy");
    arrival = send({2'd0, 8'(WINDOWS), 2'd0}, 12'd1, ORDERED);
    missing = send({2'd0, 8'd0, 2'd0}, 12'd0, LATE);
    wait_cycles(60);
    if (model.record_state[missing] != RELEASED) fail("missing head stuck behind a forced timeout");
    for (int window = 1; window <= WINDOWS; window++) void'(send({2'd0, 8'(window), 2'd0}, 12'd0, ORDERED));
    wait_drained();
    if (model.record_status[0] != ORDERED) fail("the oldest window was not the one expired");
    check_bank_counters(0, 1);

    // Forced timeouts on a second bank, windows spread over every lane
    for (int window = 0; window < WINDOWS + 4; window++) begin
      void'(send({2'd2, 8'(window / 4), 2'(window % 4)}, 12'd2, ANY_STATUS));
    end
    wait_cycles(200);
    for (int window = 0; window < WINDOWS + 4; window++) begin
      void'(send({2'd2, 8'(window / 4), 2'(window % 4)}, 12'd0, ANY_STATUS));
      void'(send({2'd2, 8'(window / 4), 2'(window % 4)}, 12'd1, ANY_STATUS));
    end
    wait_drained();
    begin
      int status;
      logic [31:0] forced;
      ring_read(HOP_BANK0 + 2, REG_FORCED, status, forced);
      if (status != RING_OK || forced < 4) fail($sformatf("bank 2 FORCED %0d with %0d windows asked for", forced, WINDOWS + 4));
    end
    expect_register(HOP_BANK0 + 2, REG_ACTIVE_WINDOWS, 32'h0, "bank 2 ACTIVE_WINDOWS");

    // Every window and slot of every bank, then forced timeouts in window order
    window_sweep();
    oldest_sweep();

    // Every window is forced again 256 cycles older, so each pair of timers is also compared
    // with bit 8 of their ages inverted
    oldest_sweep(256);
    long_wait_sweep();
    forced_with_parked_heads(40);
    forced_with_parked_heads(20);
    forced_cascade();
    rotation_sweep();
    skip_rotation();
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_ACTIVE_WINDOWS, 32'h0, $sformatf("bank %0d ACTIVE_WINDOWS", bank));
    end
  endtask

  task automatic test_tagger();
    logic [127:0] key;
    ready_all(100);

    // R5: buckets 4k and 4k+1 back to back, with spacings
    for (int spacing = 0; spacing < 4; spacing++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          north_queue[lane].push_back(model.key_for_bucket(10'(4 * (10 + spacing)), {4{$urandom}}));
          for (int idle = 0; idle < spacing; idle++) north_queue[lane].push_back('0);
          north_queue[lane].push_back(model.key_for_bucket(10'(4 * (10 + spacing) + 1), {4{$urandom}}));
        end
      end
      wait_cycles(30);
    end

    // Same word, every field, every cycle
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 64; i++) north_queue[lane].push_back(model.key_for_bucket(10'(512 + 4 * lane + (i % 4)), {4{$urandom}}));
    end
    wait_cycles(100);

    // Four words of one counter macro at random, every lane every cycle, on each macro in
    // turn, so that several words wait in the write buffer at once
    for (int macro = 0; macro < 2; macro++) begin
      fill_key_pool(40 + 512 * macro);
      north_on(3);
      wait_cycles(300);
      north_on(0);
      wait_cycles(10);
    end

    // One bucket every cycle through a counter wrap, other lanes on pools and random keys
    north_fixed_key[0] = model.key_for_bucket(10'h3ff, {$urandom, $urandom, $urandom, $urandom});
    north_mode[0] = 2;
    fill_key_pool(700);
    north_mode[1] = 3;
    north_mode[2] = 1;
    north_mode[3] = 3;
    north_percent[3] = 50;
    wait_cycles(TAG_RANGE + 120);

    // The same through field 0 of a word in the other counter macro, at random gaps, so
    // that most requests take the count from the write buffer rather than the response
    // register
    north_fixed_key[0] = model.key_for_bucket(10'h1fc, {$urandom, $urandom, $urandom, $urandom});
    north_percent[0] = 50;
    wait_cycles(2 * TAG_RANGE + 240);
    stop_traffic();
    wait_cycles(10);
    check_tagger_counters();

    // REQUESTS[0] past bit 19 (+requests_bit19), lane 0 alone
    if ($test$plusargs("requests_bit19")) begin
      north_mode[0] = 1;
      north_percent[0] = 100;
      wait_cycles((1 << 19) + 64 - model.requests[0]);
      stop_traffic();
      wait_cycles(10);
      if (model.requests[0] < (1 << 19)) fail($sformatf("tagger REQUESTS[0] run ended at %0d requests", model.requests[0]));
      check_tagger_counters();
    end
  endtask

  task automatic test_core_reset();
    logic [11:0] bucket;
    int late_probe;
    int status;
    logic [31:0] value;

    // Core reset alone in the middle of traffic
    gen_reset();
    gen_reorder = 1'b1;
    ready_all(70);
    traffic_on();
    north_on(1);
    wait_cycles(400);

    // S5: the west senders keep going into the reset, so one descriptor is sampled at the edge
    // at which fp_link_up falls and must be dropped
    cover_expect("S5 descriptor sampled at the reset edge");
    cover_expect("S5 eight initial credits on every queue");
    cover_expect("S5 first descriptor on the first credit");
    north_on(0);
    assert_core_reset();
    wait_cycles(6);
    stop_traffic();
    flush_senders();
    wait_cycles(6);
    late_probe = new_descriptor({2'd1, 8'd9, 2'd2}, 12'd0, ANY_STATUS);
    model.record_never[late_probe] = 1'b1;
    rogue_queue[2].push_back(late_probe);
    first_cycle_rogue[3] = new_descriptor({2'd0, 8'd9, 2'd3}, 12'd0, ANY_STATUS);
    model.record_never[first_cycle_rogue[3]] = 1'b1;
    gen_reset();
    for (int lane = 1; lane < 4; lane++) begin
      first_cycle_request[lane] = 1'b1;
      first_cycle_key[lane] = model.key_for_bucket(10'(lane * 100 + 3), {4{$urandom}});
    end
    first_cycle_traffic(0, {2'd3, 8'd7, 2'd1});
    release_core_reset();
    wait_link_ready();
    check_first_cycle_traffic();
    wait_drained();
    ready_all(100);

    // Advance the four fields of one word before a second reset
    cover_expect("S3 stale expected-tag field after one field written");
    cover_expect("S3 stale tag counter after one field written");
    for (int field = 0; field < 4; field++) begin
      bucket = {2'd2, 8'd33, 2'(field)};
      send_run(bucket, 0, 5 + field);
      for (int i = 0; i < 3 + field; i++) north_queue[field].push_back(model.key_for_bucket(10'(132 + field), {4{$urandom}}));
    end
    wait_drained();

    // Reset with the egress held, windows parked and queues full
    ready_all(0);
    for (int field = 0; field < 4; field++) begin
      bucket = {2'd2, 8'd40, 2'(field)};
      void'(send(bucket, 12'd2, ANY_STATUS));
      send_run({2'd2, 8'd41, 2'(field)}, 0, 12, ANY_STATUS);
    end
    wait_cycles(120);
    assert_core_reset();
    wait_cycles(8);
    expect_status(HOP_TOP, REG_STATUS, 1'b0, RING_CORE_IN_RESET, "top STATUS during core reset");
    expect_status(HOP_BANK0 + 2, REG_RELEASED, 1'b0, RING_CORE_IN_RESET, "bank 2 RELEASED during core reset");
    flush_senders();
    ready_all(100);
    first_cycle_traffic(1, {2'd0, 8'd200, 2'd1});
    release_core_reset();
    wait_link_ready();
    check_first_cycle_traffic();
    wait_cycles(40);
    expect_register(HOP_BANK0 + 2, REG_ACTIVE_WINDOWS, 32'h0, "bank 2 ACTIVE_WINDOWS after reset");
    expect_register(HOP_BANK0 + 2, REG_RELEASED, 32'h0, "bank 2 RELEASED after reset");
    expect_register(HOP_TOP, REG_ACCEPTED, 32'h0, "top ACCEPTED[0] after reset");
    expect_register(HOP_TOP, REG_STATUS, 32'h1, "top STATUS after reset");

    // S3: stale words must read as zero after the reset. One field of the word is written
    // first, and the others are read only after that write has reached the memory.
    begin
      int first_write;
      for (int field = 3; field >= 0; field--) begin
        int id;
        bucket = {2'd2, 8'd33, 2'(field)};
        id = send(bucket, 12'd0, ORDERED);
        void'(send(bucket, 12'd1, ORDERED));
        wait_drained();
        if (field == 3) first_write = decision_edge(id);
        else if (decision_edge(id) > first_write + 8) cover_hit("S3 stale expected-tag field after one field written");
      end
    end
    for (int field = 0; field < 4; field++) begin
      int written;
      north_queue[field].push_back(model.key_for_bucket(10'(132 + (field ^ 1)), {4{$urandom}}));
      wait_cycles(16);
      written = last_request_edge[field];
      north_queue[field].push_back(model.key_for_bucket(10'(132 + field), {4{$urandom}}));
      wait_cycles(16);
      if (last_request_edge[field] > written + 8) cover_hit("S3 stale tag counter after one field written");
    end
    wait_drained();
    check_bank_counters(2);
    check_top_counters();

    // Every counter of every bank away from zero, and every word of every expected-tag and
    // counter macro written, before a third reset
    for (int bank = 0; bank < 4; bank++) begin
      logic [11:0] next;
      bucket = {2'(bank), 8'd90, 2'(bank)};
      send_run(bucket, int'(gen_next[bucket]), 3);
      next = gen_next[bucket];
      void'(send(bucket, next - 12'd2, LATE));
      void'(send(bucket, next + 12'd40, AHEAD));
      void'(send(bucket, next + 12'd1, ORDERED));
      void'(send(bucket, next + 12'd1, DUPLICATE));
      void'(send(bucket, next, ORDERED));
      gen_next[bucket] = next + 12'd2;
      for (int window = 0; window <= WINDOWS; window++) begin
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] + 12'd1, ANY_STATUS));
      end
    end
    wait_cycles(150);
    for (int bank = 0; bank < 4; bank++) begin
      for (int window = 0; window <= WINDOWS; window++) begin
        bucket = window_bucket(bank, window);
        void'(send(bucket, gen_next[bucket] - 12'd2, ANY_STATUS));
      end
    end
    sweep_buckets(1);
    sweep_tags(1);
    wait_drained();
    core_reset_pulse(8);
    sweep_buckets(2);
    sweep_tags(2);
    wait_drained();
    check_all_cut_through();
    for (int bank = 0; bank < 4; bank++) check_bank_counters(bank, 0);
    check_tagger_counters();
  endtask

  task automatic test_ring_reset();
    int status;
    logic [31:0] value;
    bit answered;
    gen_reset();
    ready_all(80);
    traffic_on();
    north_on(1, 60);
    wait_cycles(200);

    // Ring reset with an access open: no answer is required, and none may be garbled
    fork
      ring_access(HOP_BANK0 + 3, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered, 1'b0, 60);
      begin
        repeat (4) @(ring_tick);
        #(1.0) ring_rst_n = 1'b0;
        repeat (3) @(ring_tick);
        #(1.0) ring_rst_n = 1'b1;
      end
    join
    if (answered && (status != RING_OK || value !== NODE_INFO_BANK)) begin
      fail($sformatf("access across a ring reset answered status %0d data %h", status, value));
    end

    // Second ring reset with the ring idle, then an access in the first cycle after it
    @(ring_tick);
    #(1.0) ring_rst_n = 1'b0;
    repeat (5) @(ring_tick);
    #(1.0) ring_rst_n = 1'b1;
    while (!ring_pipe[3]) @(ring_tick);
    ring_access(HOP_BANK0 + 2, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered, 1'b1);
    if (!answered || status != RING_OK || value !== NODE_INFO_BANK) begin
      fail($sformatf("first access after ring reset: answered %0d status %0d data %h", answered, status, value));
    end
    expect_register(HOP_TOP, REG_STATUS, 32'h1, "top STATUS");
    expect_register(HOP_TAGGER, REG_NODE_INFO, NODE_INFO_TAGGER, "tagger NODE_INFO");
    wait_cycles(200);
    stop_traffic();
    ready_all(100);
    wait_drained();
    check_top_counters();
    check_tagger_counters();
  endtask

  task automatic test_ring();
    int status;
    logic [31:0] value;
    bit answered;
    logic [11:0] bucket;
    for (int i = 0; i < 4; i++) ring_latency_worst[i] = -1;

    // Identity of every node
    expect_register(HOP_TOP, REG_NODE_INFO, NODE_INFO_TOP, "top NODE_INFO");
    expect_register(HOP_TAGGER, REG_NODE_INFO, NODE_INFO_TAGGER, "tagger NODE_INFO");
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_NODE_INFO, NODE_INFO_BANK, $sformatf("bank %0d NODE_INFO", bank));
      expect_register(HOP_BANK0 + bank, REG_TIMEOUT, 32'(TIMEOUT_DEFAULT), $sformatf("bank %0d TIMEOUT", bank));
    end

    // TIMEOUT keeps bits 15:0 only
    for (int bank = 0; bank < 4; bank++) begin
      ring_write(HOP_BANK0 + bank, REG_TIMEOUT, 32'hffff_ffff, RING_OK);
      expect_register(HOP_BANK0 + bank, REG_TIMEOUT, 32'h0000_ffff, $sformatf("bank %0d TIMEOUT after writing ones", bank));
    end

    // TIMEOUT write and read back, R14 back to back
    for (int bank = 0; bank < 4; bank++) begin
      ring_write(HOP_BANK0 + bank, REG_TIMEOUT, 32'(300 + bank), RING_OK);
      ring_access(HOP_BANK0 + bank, 1'b0, REG_TIMEOUT, 32'h0, status, value, answered, 1'b1);
      if (!answered || status != RING_OK || value !== 32'(300 + bank)) begin
        fail($sformatf("bank %0d TIMEOUT back-to-back read: answered %0d status %0d data %h", bank, answered, status, value));
      end
      model.timeout[bank] = 300 + bank;
    end
    ring_access(HOP_TAGGER, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered, 1'b1);
    if (!answered || status != RING_OK || value !== NODE_INFO_TAGGER) fail("back-to-back read of another node failed");

    // A read of NODE_INFO straight after an unknown address on the same node answers with its
    // own status and data, not with those of the first access
    for (int hop = HOP_TOP; hop < HOP_BANK0 + 4; hop++) begin
      logic [31:0] info;
      info = (hop == HOP_TOP) ? NODE_INFO_TOP : (hop == HOP_TAGGER) ? NODE_INFO_TAGGER : NODE_INFO_BANK;
      expect_status(hop, 8'h0c, 1'b0, RING_NO_REGISTER, $sformatf("hop %0d address 0x0c", hop));
      ring_access(hop, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered, 1'b1);
      if (!answered || status != RING_OK || value !== info) begin
        fail($sformatf("hop %0d read after an unknown address: answered %0d status %0d data %h", hop, answered, status, value));
      end
    end
    for (int hop = HOP_TOP; hop <= HOP_TAGGER; hop++) begin
      logic [31:0] info;
      info = (hop == HOP_TOP) ? NODE_INFO_TOP : NODE_INFO_TAGGER;
      expect_register(hop, REG_NODE_INFO, info, $sformatf("hop %0d NODE_INFO", hop));
      ring_access(hop, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered, 1'b1);
      if (!answered || status != RING_OK || value !== info) begin
        fail($sformatf("hop %0d back-to-back read: answered %0d status %0d data %h", hop, answered, status, value));
      end
    end

    // Unknown addresses, read-only registers, unclaimed frames
    expect_status(HOP_TOP, 8'h0b, 1'b0, RING_NO_REGISTER, "top address 0x0b");
    expect_status(HOP_TOP, REG_NODE_INFO, 1'b1, RING_NO_REGISTER, "write to top NODE_INFO");
    expect_status(HOP_TOP, REG_STATUS, 1'b1, RING_NO_REGISTER, "write to top STATUS");
    expect_status(HOP_TAGGER, 8'h05, 1'b0, RING_NO_REGISTER, "tagger address 0x05");
    expect_status(HOP_TAGGER, REG_REQUESTS, 1'b1, RING_NO_REGISTER, "write to tagger REQUESTS");
    expect_status(HOP_BANK0 + 1, 8'h0b, 1'b0, RING_NO_REGISTER, "bank 1 address 0x0b");
    expect_status(HOP_BANK0 + 3, 8'hff, 1'b0, RING_NO_REGISTER, "bank 3 address 0xff");
    for (int address = 8'h81; address <= 8'h8a; address++) begin
      expect_status(HOP_BANK0 + 1, 8'(address), 1'b0, RING_NO_REGISTER, $sformatf("bank 1 address 0x%h", 8'(address)));
    end
    expect_status(HOP_BANK0 + 2, REG_RELEASED, 1'b1, RING_NO_REGISTER, "write to bank 2 RELEASED");
    ring_access(7, 1'b0, 8'h03, 32'hfeed_beef, status, value, answered);
    if (!answered) fail("a frame for hop 7 did not come back around the ring");

    // Traffic with every status, then every counter
    ready_all(100);
    for (int bank = 0; bank < 4; bank++) begin
      bucket = {2'(bank), 8'd77, 2'(bank)};
      send_run(bucket, 0, 6);
      void'(send(bucket, 12'd2, LATE));
      void'(send(bucket, 12'd40, AHEAD));
      void'(send(bucket, 12'd8, ORDERED));
      void'(send(bucket, 12'd8, DUPLICATE));
      void'(send(bucket, 12'd6, ORDERED));
      void'(send(bucket, 12'd7, ORDERED));
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 5 + lane; i++) north_queue[lane].push_back({$urandom, $urandom, $urandom, $urandom});
    end
    wait_drained();
    for (int bank = 0; bank < 4; bank++) begin
      check_bank_counters(bank, 0);
      expect_register(HOP_BANK0 + bank, REG_TIMEOUT, 32'(300 + bank), $sformatf("bank %0d TIMEOUT", bank));
    end
    check_top_counters();
    check_tagger_counters();
    expect_register(HOP_TOP, REG_STATUS, 32'h1, "top STATUS");

    // Core in reset answers at once
    assert_core_reset();
    wait_cycles(10);
    expect_status(HOP_TAGGER, REG_NODE_INFO, 1'b0, RING_CORE_IN_RESET, "tagger read in core reset");
    expect_status(HOP_BANK0 + 1, REG_TIMEOUT, 1'b1, RING_CORE_IN_RESET, "bank 1 write in core reset");

    // Every node in the held reset, for the latency of its answer
    for (int hop = HOP_TOP; hop < HOP_BANK0 + 4; hop++) begin
      expect_status(hop, REG_NODE_INFO, 1'b0, RING_CORE_IN_RESET, $sformatf("hop %0d read in core reset", hop));
    end
    release_core_reset();
    wait_link_ready();
    expect_register(HOP_BANK0 + 1, REG_TIMEOUT, 32'(TIMEOUT_DEFAULT), "bank 1 TIMEOUT after core reset");

    // R13: a core reset pulse swept across an open read
    for (int offset = 0; offset < 14; offset++) begin
      ring_write(HOP_BANK0 + 3, REG_TIMEOUT, 32'h0000_1234, RING_OK);
      fork
        ring_access(HOP_BANK0 + 3, 1'b0, REG_TIMEOUT, 32'h0, status, value, answered);
        begin
          repeat (offset * 7) @(tick);
          assert_core_reset();
          wait_cycles(6);
          release_core_reset();
        end
      join
      if (!answered) fail($sformatf("no answer with a core reset %0d cycles into the read", offset * 7));
      else if (status == RING_OK && value !== 32'h0000_1234 && value !== 32'(TIMEOUT_DEFAULT)) begin
        fail($sformatf("read across a core reset answered OK with stale data %h", value));
      end else if (status == RING_NO_REGISTER) begin
        fail("read across a core reset answered NO_REGISTER");
      end
      wait_link_ready();
      expect_register(HOP_BANK0 + 3, REG_TIMEOUT, 32'(TIMEOUT_DEFAULT), "bank 3 TIMEOUT after the reset pulse");
      expect_register(HOP_BANK0 + 3, REG_NODE_INFO, NODE_INFO_BANK, "bank 3 NODE_INFO after the reset pulse");
    end

    // R13 on every node, with the reset pulse placed around the node's answer. The node sends
    // its header 7 - hop ring cycles before the read returns here.
    for (int hop = 0; hop < 6; hop++) begin
      logic [31:0] info;
      int start;
      int answer;
      info = (hop == HOP_TOP) ? NODE_INFO_TOP : (hop == HOP_TAGGER) ? NODE_INFO_TAGGER : NODE_INFO_BANK;
      start = cycle;
      ring_read(hop, REG_NODE_INFO, status, value);
      answer = cycle - start - (15 - 2 * hop) * 10 * 500 / int'(period_ns * 1000.0);
      for (int offset = (answer > 44) ? answer - 44 : 0; offset <= answer + 12; offset += 4) begin
        fork
          ring_access(hop, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered);
          begin
            repeat (offset) @(tick);
            assert_core_reset();
            wait_cycles(6);
            release_core_reset();
          end
        join
        if (!answered) fail($sformatf("hop %0d: no answer with a core reset %0d cycles into the read", hop, offset));
        else if (status == RING_OK && value !== info) fail($sformatf("hop %0d: read across a core reset answered OK with %h", hop, value));
        else if (status != RING_OK && value !== 32'h0) fail($sformatf("hop %0d: read answered status %0d with data %h", hop, status, value));
        else if (status == RING_NO_REGISTER) fail($sformatf("hop %0d: read across a core reset answered NO_REGISTER", hop));
        wait_link_ready();
      end
    end

    // Ring latency, from the request header on ring_in to the response header on ring_out
    if (ring_latency_worst[RING_OK] < 0) fail("no ring access answered OK to measure its latency");
    if (ring_latency_worst[RING_CORE_IN_RESET] < 0) fail("no ring access answered CORE_IN_RESET to measure its latency");
    $display("FIGURE ring_latency_performed_cycles %0d", ring_latency_worst[RING_OK]);
    $display("FIGURE ring_latency_core_in_reset_cycles %0d", ring_latency_worst[RING_CORE_IN_RESET]);
  endtask

  task automatic test_statuses();
    logic [11:0] bucket;
    int first;
    int second;
    ready_all(100);
    set_timeout(1, 100);
    set_timeout(2, 0);

    // LATE and AHEAD at the distance limits
    bucket = {2'd0, 8'd12, 2'd0};
    send_run(bucket, 0, 5);
    void'(send(bucket, 12'd2, LATE));
    void'(send(bucket, 12'd4, LATE));
    void'(send(bucket, 12'd21, AHEAD));
    void'(send(bucket, 12'(5 + 2047), AHEAD));
    void'(send(bucket, 12'(5 + 2048), LATE));
    void'(send(bucket, 12'd20, ORDERED));
    wait_cycles(20);
    send_run(bucket, 5, 15);
    void'(send(bucket, 12'd21, ORDERED));
    wait_drained();

    // DUPLICATE of parked tags
    bucket = {2'd0, 8'd13, 2'd1};
    void'(send(bucket, 12'd2, ORDERED));
    void'(send(bucket, 12'd2, DUPLICATE));
    void'(send(bucket, 12'd3, ORDERED));
    void'(send(bucket, 12'd3, DUPLICATE));
    wait_cycles(20);
    send_run(bucket, 0, 2);
    wait_drained();

    // Timeout skip of one tag
    bucket = {2'd1, 8'd14, 2'd0};
    first = send(bucket, 12'd1, ORDERED);
    wait_drained(400);
    $display("skip of one tag with TIMEOUT 100 released after %0d cycles", model.record_first_seen[first] - model.record_send_edge[first]);
    if (model.record_first_seen[first] - model.record_send_edge[first] > 100 + 40) begin
      fail($sformatf("skip after TIMEOUT 100 took %0d cycles", model.record_first_seen[first] - model.record_send_edge[first]));
    end

    // Timer restart: the second gap waits a full TIMEOUT again
    bucket = {2'd1, 8'd15, 2'd2};
    first = send(bucket, 12'd1, ORDERED);
    second = send(bucket, 12'd3, ORDERED);
    wait_drained(600);
    if (model.record_first_seen[second] - model.record_first_seen[first] > 100 + 40) begin
      fail($sformatf("second skip came %0d cycles after the first release", model.record_first_seen[second] - model.record_first_seen[first]));
    end

    // Consecutive empty heads go in one expiry
    bucket = {2'd1, 8'd16, 2'd3};
    first = send(bucket, 12'd4, ORDERED);
    wait_drained(400);
    if (model.record_first_seen[first] - model.record_send_edge[first] > 100 + 40) fail("four skips took more than one TIMEOUT");

    // Arrivals behind a skip are LATE
    bucket = {2'd1, 8'd17, 2'd1};
    void'(send(bucket, 12'd2, ORDERED));
    wait_drained(400);
    void'(send(bucket, 12'd0, LATE));
    void'(send(bucket, 12'd1, LATE));
    void'(send(bucket, 12'd3, ORDERED));
    wait_drained();

    // TIMEOUT 0 acts as 1
    bucket = {2'd2, 8'd18, 2'd0};
    first = send(bucket, 12'd1, ORDERED);
    wait_drained(200);
    if (model.record_first_seen[first] - model.record_send_edge[first] > CUT_THROUGH_CYCLES + 12) begin
      fail("TIMEOUT 0 did not expire at once");
    end

    // Skip delay follows TIMEOUT to the cycle
    begin
      int base [4];
      int delay [4];
      int timeouts [4];
      timeouts = '{0, 2, 100, 1024};
      skip_delays(1, base);
      foreach (timeouts[i]) begin
        skip_delays(timeouts[i], delay);
        for (int bank = 0; bank < 4; bank++) begin
          int expected;
          expected = base[bank] + ((timeouts[i] == 0) ? 0 : timeouts[i] - 1);
          if (delay[bank] != expected) begin
            fail($sformatf("bank %0d skip with TIMEOUT %0d took %0d cycles, expected %0d as TIMEOUT 1 took %0d",
                           bank, timeouts[i], delay[bank], expected, base[bank]));
          end
        end
      end
    end

    // Every window of every bank times out after the same delay, and each window's delay
    // follows a change of TIMEOUT to the cycle
    begin
      int delay_100 [4][WINDOWS];
      window_timeouts(100, 1, 4);
      delay_100 = window_delay;
      window_timeouts(102, 1, 4);
      for (int bank = 0; bank < 4; bank++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          if (window_delay[bank][window] - delay_100[bank][window] != 2) begin
            fail($sformatf("bank %0d window %0d: TIMEOUT 102 gave %0d cycles against %0d with TIMEOUT 100",
                           bank, window, window_delay[bank][window], delay_100[bank][window]));
            break;
          end
        end
      end
    end
    window_timeouts(100, 1);
    window_timeouts(4096, 2);

    // Every timer holds its count through a pause of the egress, so the windows still expire
    // together
    window_timeouts(400, 1, 4, 300, 60);
    for (int bank = 0; bank < 4; bank++) check_bank_counters(bank);
  endtask

  task automatic test_random();
    int length;
    gen_reset();
    gen_salt = $urandom_range(255);
    gen_sets = 4 + $urandom_range(12);
    gen_anomaly = 40;
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 40 + $urandom_range(200));
    fill_key_pool($urandom_range(900));
    for (int phase = 0; phase < 6; phase++) begin
      gen_reorder = $urandom_range(1);
      for (int lane = 0; lane < 4; lane++) begin
        gen_on[lane] = ($urandom_range(3) != 0);
        west_percent[lane] = 30 + $urandom_range(70);
        north_mode[lane] = $urandom_range(3);
        north_percent[lane] = 20 + $urandom_range(80);
        ready_percent[lane] = ($urandom_range(4) == 0) ? 100 : 20 + $urandom_range(80);
      end
      length = 300 + $urandom_range(300);
      if (phase == 3) begin
        fork
          wait_cycles(length);
          begin
            int status;
            logic [31:0] value;
            repeat (3) ring_read(HOP_BANK0 + $urandom_range(3), REG_RELEASED, status, value);
          end
        join
      end else begin
        wait_cycles(length);
      end
    end
    stop_traffic();
    ready_all(100);
    wait_drained();
    for (int bank = 0; bank < 4; bank++) check_bank_counters(bank);
    check_top_counters();
  endtask

  // WINDOW REACH
  // A window has sixteen slots, so a descriptor at most fifteen tags above the lowest tag of its
  // bucket that has not yet reached the bank must park, once the drain has released the parked
  // run at its head, and never leave AHEAD.
  task automatic test_window_reach();
    int tags [$];
    int load_cycles;
    int records_before;
    int ahead_before;
    ready_all(100);
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, TIMEOUT_DEFAULT);

    // Directed: tags 1 to 5, then 0, then 20 after a gap of 0 to 6 cycles, then 6 to 19 and
    // 21 to 45, one a cycle. Each bank takes a fresh bucket on its own west lane, so the four
    // sequences do not meet in the top.
    for (int tag = 1; tag <= 5; tag++) tags.push_back(tag);
    tags.push_back(0);
    tags.push_back(20);
    for (int tag = 6; tag <= 19; tag++) tags.push_back(tag);
    for (int tag = 21; tag <= 45; tag++) tags.push_back(tag);
    for (int gap = 0; gap <= 6; gap++) begin
      int start;
      start = cycle + 4;
      for (int bank = 0; bank < 4; bank++) begin
        logic [11:0] bucket;
        bucket = {2'(bank), 8'(120 + gap), 2'(bank)};
        if (gen_next[bucket] != 12'd0) fail($sformatf("window reach: bucket %h is not fresh", bucket));
        foreach (tags[i]) begin
          int earliest;
          earliest = start + i + ((i >= 6) ? gap : 0);
          void'(send(bucket, 12'(tags[i]), ORDERED, earliest));
        end
      end
      wait_drained();
    end
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_SKIPPED, 32'h0, $sformatf("bank %0d SKIPPED after the directed reach", bank));
      expect_register(HOP_BANK0 + bank, REG_AHEAD, 32'h0, $sformatf("bank %0d AHEAD after the directed reach", bank));
    end

    // Load: every west lane at full rate, sixteen buckets for each west lane and bank, each
    // bucket on one lane. Every tag is in a disjoint swap with a position 1 to 15 later in its
    // bucket, and none goes out 16 or more above the lowest one not yet sent. Each lane sends
    // a run of one bucket's tags before the next bucket, and stays on one bank for a burst,
    // the lanes staggered, so a bank takes one lane at a time and the arrivals of a bucket
    // come back to back. TIMEOUT is long, so only the reach decides, and none may leave AHEAD
    // or be skipped.
    load_cycles = 3000;
    gen_run = 16;
    west_burst = 64;
    void'($value$plusargs("reach_cycles=%d", load_cycles));
    void'($value$plusargs("reach_run=%d", gen_run));
    void'($value$plusargs("reach_burst=%d", west_burst));
    records_before = model.records;
    ahead_before = model.total_status[AHEAD];
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, 4000);
    gen_reset();
    gen_sets = 16;
    gen_reorder = 1'b1;
    gen_shape = SHAPE_SWAPS;
    gen_block = 64;
    void'($value$plusargs("reach_block=%d", gen_block));
    gen_swaps = gen_block / 2;
    gen_expect = ORDERED;
    traffic_on();
    wait_cycles(load_cycles);
    close_blocks(20000);
    stop_traffic();
    wait_drained(4000 + 3000);
    $display("window reach load: %0d cycles, runs of %0d, bursts of %0d, %0d descriptors, %0d AHEAD, %0d skipped tags",
             load_cycles, gen_run, west_burst, model.records - records_before, model.total_status[AHEAD] - ahead_before,
             model.total_skipped);
    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_SKIPPED, 32'h0, $sformatf("bank %0d SKIPPED after the reach load", bank));
      expect_register(HOP_BANK0 + bank, REG_AHEAD, 32'h0, $sformatf("bank %0d AHEAD after the reach load", bank));
      set_timeout(bank, TIMEOUT_DEFAULT);
    end
    gen_sets = 8;
    gen_run = 1;
    west_burst = 0;
    gen_reorder = 1'b0;
    gen_shape = SHAPE_THREE_SWAPS;
  endtask

  // RING ABORT
  // A write answered ABORTED must not be performed, so it leaves the register at its reset
  // value, and a write the core performed is answered OK. A core reset pulse is swept over a
  // write of 5000 to a bank's TIMEOUT. Its start counts clk cycles from the ring cycle in which
  // the header is on the bank's ring input, and TIMEOUT is read back after the reset. The
  // tagger and the top have no writable register, so the banks carry the case.
  int abort_outcomes [4];

  function automatic string ring_status_name(int status);
    case (status)
      RING_OK: return "OK";
      RING_CORE_IN_RESET: return "CORE_IN_RESET";
      RING_NO_REGISTER: return "NO_REGISTER";
      RING_ABORTED: return "ABORTED";
      default: return "none";
    endcase
  endfunction

  // A core reset of length clk cycles, start cycles after a header put on ring_in now
  // reaches the node at ring position hop.
  task automatic reset_after_header(int hop, int start, int length);
    // The header goes onto ring_in at this ring tick and reaches the node's ring input hop
    // ring cycles later.
    @(ring_tick);
    repeat (hop - 1) @(ring_tick);
    @(posedge ring_clk);
    repeat (start) @(tick);
    #(0.1) rst_n = 1'b0;
    repeat (length) @(tick);
    #(0.1) rst_n = 1'b1;
  endtask

  task automatic abort_case(int bank, int start, int length, output string mark);
    int hop;
    int status;
    int read_status;
    logic [31:0] echo;
    logic [31:0] value;
    bit answered;
    hop = HOP_BANK0 + bank;
    mark = "x";
    fork
      ring_access(hop, 1'b1, REG_TIMEOUT, 32'd5000, status, echo, answered);
      reset_after_header(hop, start, length);
    join
    wait_link_ready();
    ring_read(hop, REG_TIMEOUT, read_status, value);

    // ABORTED leaves the reset value, OK has written the value
    if (!answered) begin
      fail($sformatf("ring abort: bank %0d write with a core reset at %0d for %0d cycles was not answered", bank, start, length));
    end else if (read_status != RING_OK) begin
      fail($sformatf("ring abort: bank %0d TIMEOUT read after the reset answered %s", bank, ring_status_name(read_status)));
    end else if (status == RING_ABORTED && value === 32'(TIMEOUT_DEFAULT)) begin
      abort_outcomes[status]++;
      mark = "A";
      cover_hit("ring abort: write answered ABORTED and not performed");
    end else if (status == RING_OK && value === 32'd5000 && echo === 32'd5000) begin
      abort_outcomes[status]++;
      mark = "O";
      model.timeout[bank] = 5000;
      cover_hit("ring abort: write performed and answered OK");
    end else if (status == RING_CORE_IN_RESET && value === 32'(TIMEOUT_DEFAULT)) begin
      // The node saw the core in reset before it raised the access, as the status table allows
      abort_outcomes[status]++;
      mark = "C";
    end else begin
      fail($sformatf("ring abort: bank %0d write of 5000 with a core reset %0d clk cycles after the header for %0d cycles: answered %s, TIMEOUT reads %0d",
                     bank, start, length, ring_status_name(status), value));
    end
  endtask

  // The tagger's registers are read-only, so its answer to a read is judged by its status:
  // ABORTED, or CORE_IN_RESET, never OK.
  task automatic tagger_abort_case(int start, int length);
    int status;
    logic [31:0] value;
    bit answered;
    fork
      ring_access(HOP_TAGGER, 1'b0, REG_REQUESTS, 32'h0, status, value, answered);
      reset_after_header(HOP_TAGGER, start, length);
    join
    wait_link_ready();
    if (!answered) begin
      fail($sformatf("ring abort: tagger read with a core reset at %0d for %0d cycles was not answered", start, length));
    end else if (status == RING_ABORTED || status == RING_CORE_IN_RESET) begin
      abort_outcomes[status]++;
    end else begin
      fail($sformatf("ring abort: tagger REQUESTS[0] read with a core reset %0d clk cycles after the header for %0d cycles answered %s",
                     start, length, ring_status_name(status)));
    end
  endtask

  // A read that the core performed before a core reset is answered OK with the value read,
  // whatever the reset's length. For each start, a long reset shows whether the core had
  // answered the read before the reset began (OK). Where it had at this start and at the one
  // two cycles earlier, resets of 1 and 2 cycles at this start must be answered OK with the
  // same value. The earlier start leaves room for the phase between clk and ring_clk, which
  // moves the core's answer by a cycle from one access to the next.
  task automatic read_reset_case(int hop, logic [31:0] info, int start, int length, output int status);
    logic [31:0] value;
    bit answered;
    fork
      ring_access(hop, 1'b0, REG_NODE_INFO, 32'h0, status, value, answered);
      reset_after_header(hop, start, length);
    join
    wait_link_ready();
    if (!answered) begin
      fail($sformatf("ring abort: hop %0d NODE_INFO read with a core reset at %0d for %0d cycles was not answered", hop, start, length));
      status = -1;
    end else if (status == RING_OK && value !== info) begin
      fail($sformatf("ring abort: hop %0d NODE_INFO read with a core reset at %0d for %0d cycles answered OK with %h, expected %h",
                     hop, start, length, value, info));
    end
  endtask

  task automatic read_reset_sweep(int hop, logic [31:0] info, int first, int last);
    int long_status;
    int short_status;
    bit earlier_ok;
    string row;
    earlier_ok = 1'b0;
    for (int start = first; start <= last; start += 2) begin
      read_reset_case(hop, info, start, 40, long_status);
      row = $sformatf("%0d", long_status);
      if (long_status == RING_OK && earlier_ok) begin
        cover_hit("ring abort: read performed before a core reset");
        for (int length = 1; length <= 2; length++) begin
          read_reset_case(hop, info, start, length, short_status);
          row = {row, $sformatf(" %0d", short_status)};
          if (short_status != RING_OK) begin
            fail($sformatf("ring abort: hop %0d NODE_INFO read performed before a core reset at %0d (OK with a reset of 40 cycles) answered %s with a reset of %0d",
                           hop, start, ring_status_name(short_status), length));
          end
        end
      end
      $display("ring abort read hop %0d, start %2d, statuses at lengths 40, 1, 2: %s", hop, start, row);
      earlier_ok = (long_status == RING_OK);
    end
  endtask

  task automatic test_ring_abort();
    int starts [$];
    int lengths [$];
    string mark;
    for (int i = 0; i < 4; i++) abort_outcomes[i] = 0;
    cover_expect("ring abort: write answered ABORTED and not performed");
    cover_expect("ring abort: write performed and answered OK");

    // Bank 0 over a grid of starts 8 to 28 and lengths 4 to 25, with 10 and 13 in it
    for (int start = 8; start <= 28; start += 2) starts.push_back(start);
    for (int length = 4; length <= 25; length += 3) lengths.push_back(length);
    foreach (starts[i]) begin
      string row;
      row = "";
      foreach (lengths[j]) begin
        abort_case(0, starts[i], lengths[j], mark);
        row = {row, " ", mark};
      end
      $display("ring abort bank 0, start %2d, lengths 4 to 25 by 3:%s", starts[i], row);
    end

    // The other banks at a pulse that ends before the request reaches the core and at one
    // that covers it
    for (int bank = 1; bank < 4; bank++) begin
      abort_case(bank, 10, 13, mark);
      abort_case(bank, 24, 20, mark);
    end

    // Tagger reads whose request reaches the core inside the reset, which starts after the
    // node has raised it (bank 0 answers ABORTED from start 22 on at length 13 and more)
    foreach (starts[i]) begin
      if (starts[i] >= 24) begin
        tagger_abort_case(starts[i], 22);
        tagger_abort_case(starts[i], 60);
      end
    end
    // Reads of NODE_INFO that the core performs before a core reset of any length
    cover_expect("ring abort: read performed before a core reset");
    read_reset_sweep(HOP_BANK0, NODE_INFO_BANK, 33, 67);
    read_reset_sweep(HOP_TAGGER, NODE_INFO_TAGGER, 33, 67);
    $display("ring abort: ABORTED %0d, OK %0d, CORE_IN_RESET %0d", abort_outcomes[RING_ABORTED],
             abort_outcomes[RING_OK], abort_outcomes[RING_CORE_IN_RESET]);
    for (int bank = 0; bank < 4; bank++) set_timeout(bank, TIMEOUT_DEFAULT);
  endtask

  // RELEASE RATE WITH REORDERED BUCKETS
  // Every west lane sends one descriptor a cycle, rotating over the four banks, with the egress
  // always ready. The rate is printed, not judged; every release must still be ORDERED and no
  // tag skipped.
  task automatic reorder_workload(string name, int sets, int shape, int block, int swaps);
    int count;
    int skipped_before;
    skipped_before = model.total_skipped;
    gen_reset();
    gen_sets = sets;
    gen_reorder = 1'b1;
    gen_shape = shape;
    gen_block = block;
    gen_swaps = swaps;
    gen_expect = ORDERED;
    traffic_on();
    wait_cycles(300);
    measure(2000, count);
    $display("FIGURE %s %0d", name, count / 2);
    stop_traffic();
    wait_drained();
    if (model.total_skipped != skipped_before) begin
      fail($sformatf("%s: %0d tags skipped", name, model.total_skipped - skipped_before));
    end
  endtask

  task automatic test_reorder_rate();
    ready_all(100);

    // W1: blocks of 64 in which half the positions start a swap, one bucket a lane and bank
    reorder_workload("reorder_blocks64_per_kcycle", 1, SHAPE_SWAPS, 64, 32);

    // W2, W3: every descriptor swapped inside blocks of 16, one and four buckets
    reorder_workload("reorder_all_swapped_per_kcycle", 1, SHAPE_SWAPS, 16, 8);
    reorder_workload("reorder_all_swapped_4buckets_per_kcycle", 4, SHAPE_SWAPS, 16, 8);

    // W4: half the descriptors swapped, four buckets
    reorder_workload("reorder_half_swapped_4buckets_per_kcycle", 4, SHAPE_SWAPS, 16, 4);

    // W5, W6: blocks of 16 in random order, one and four buckets
    reorder_workload("reorder_random16_per_kcycle", 1, SHAPE_SHUFFLE, 16, 0);
    reorder_workload("reorder_random16_4buckets_per_kcycle", 4, SHAPE_SHUFFLE, 16, 0);

    // W7, W8: blocks of 16 in falling order, one and four buckets
    reorder_workload("reorder_falling16_per_kcycle", 1, SHAPE_FALLING, 16, 0);
    reorder_workload("reorder_falling16_4buckets_per_kcycle", 4, SHAPE_FALLING, 16, 0);

    for (int bank = 0; bank < 4; bank++) begin
      expect_register(HOP_BANK0 + bank, REG_SKIPPED, 32'h0, $sformatf("bank %0d SKIPPED after the reordered workloads", bank));
      expect_register(HOP_BANK0 + bank, REG_ACTIVE_WINDOWS, 32'h0, $sformatf("bank %0d ACTIVE_WINDOWS", bank));
    end
    gen_sets = 8;
    gen_reorder = 1'b0;
    gen_shape = SHAPE_THREE_SWAPS;
  endtask

  // END OF RUN
  task automatic finish_run();
    model.finish();
    collect_model_errors();
    report_covers();
    if (armed && fp_link_up === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (credits[lane][bank] != QUEUE_DEPTH && senders_idle()) begin
            fail($sformatf("queue lane %0d bank %0d holds %0d credits at the end, expected %0d",
                           lane, bank, credits[lane][bank], QUEUE_DEPTH));
          end
        end
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE descriptors_per_kcycle %0d", figure_throughput);
      $display("FIGURE tag_latency_cycles %0d", model.worst_tag_latency);
      $display("FIGURE cut_through_cycles %0d", model.worst_cut_through);
    end else if (figure_throughput_name != "") begin
      $display("FIGURE %s %0d", figure_throughput_name, figure_throughput);
    end
    $display("run %s: %0d cycles, %0d descriptors, %0d dropped by reset", test_name, cycle, model.records, model.total_dropped);
    $display("releases ORDERED %0d LATE %0d AHEAD %0d DUPLICATE %0d, skipped tags %0d, tag responses %0d",
             model.total_status[ORDERED], model.total_status[LATE], model.total_status[AHEAD],
             model.total_status[DUPLICATE], model.total_skipped, tag_responses);
    $display("ring answers OK %0d CORE_IN_RESET %0d NO_REGISTER %0d ABORTED %0d, unanswered %0d",
             ring_outcomes[RING_OK], ring_outcomes[RING_CORE_IN_RESET], ring_outcomes[RING_NO_REGISTER],
             ring_outcomes[RING_ABORTED], ring_outcomes[4]);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks, first: %s", failures, first_failure);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(100000.0);
    if ($test$plusargs("requests_bit19")) #(500000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int i = 0; i < 32; i++) begin
      logic [9:0] bucket;
      bucket = 10'($urandom);
      if (hash_bucket(model.key_for_bucket(bucket, {4{$urandom}})) !== bucket) fail("key solver of the reference model is wrong");
    end
    bring_up();
    case (test_name)
      "workload": test_workload();
      "reorder": begin
        test_reorder();
        test_reorder_rate();
      end
      "backpressure": test_backpressure();
      "bank_hazards": test_bank_hazards();
      "full_table": test_full_table();
      "tagger": test_tagger();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": begin
        test_ring();
        test_ring_abort();
      end
      "statuses": test_statuses();
      "random": test_random();
      "window_reach": test_window_reach();
      "ring_abort": test_ring_abort();
      "reorder_rate": test_reorder_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    finish_run();
  end

endmodule
