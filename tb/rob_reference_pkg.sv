package rob_reference_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int BUCKETS = 1024;          // per lane
  localparam int ALL_BUCKETS = 4096;      // {lane, bucket}
  localparam int TAG_RANGE = 4096;
  localparam int WINDOWS = 64;
  localparam int QUEUE_DEPTH = 8;
  localparam int EGRESS_DEPTH = 8;
  localparam int TIMEOUT_DEFAULT = 1024;
  localparam int MAX_RECORDS = 131072;
  localparam int HISTORY = 8192;          // cycles of egress history kept per lane

  // LATENCIES
  localparam int CUT_THROUGH_CYCLES = 8;
  localparam int TAG_LATENCY_CYCLES = 2;

  // RELEASE STATUS
  localparam int ORDERED = 0;
  localparam int LATE = 1;
  localparam int AHEAD = 2;
  localparam int DUPLICATE = 3;
  localparam int ANY_STATUS = -1;

  // RECORD STATES
  localparam int QUEUED = 0;
  localparam int IN_FLIGHT = 1;
  localparam int RELEASED = 2;
  localparam int DROPPED = 3;
  localparam int IGNORED = 4;

  // RING
  localparam int HOP_TOP = 0;
  localparam int HOP_TAGGER = 1;
  localparam int HOP_BANK0 = 2;
  localparam int RING_OK = 0;
  localparam int RING_CORE_IN_RESET = 1;
  localparam int RING_NO_REGISTER = 2;
  localparam int RING_ABORTED = 3;

  // REGISTERS
  localparam logic [7:0] REG_NODE_INFO = 8'h00;
  localparam logic [7:0] REG_ACCEPTED = 8'h01;
  localparam logic [7:0] REG_RELEASED_LANE = 8'h05;
  localparam logic [7:0] REG_OVERFLOW = 8'h09;
  localparam logic [7:0] REG_STATUS = 8'h0A;
  localparam logic [7:0] REG_REQUESTS = 8'h01;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_RELEASED = 8'h02;
  localparam logic [7:0] REG_CUT_THROUGH = 8'h03;
  localparam logic [7:0] REG_PARKED = 8'h04;
  localparam logic [7:0] REG_SKIPPED = 8'h05;
  localparam logic [7:0] REG_LATE = 8'h06;
  localparam logic [7:0] REG_AHEAD = 8'h07;
  localparam logic [7:0] REG_DUPLICATE = 8'h08;
  localparam logic [7:0] REG_FORCED = 8'h09;
  localparam logic [7:0] REG_ACTIVE_WINDOWS = 8'h0A;
  localparam logic [31:0] NODE_INFO_TOP = 32'h0000_0001;
  localparam logic [31:0] NODE_INFO_TAGGER = 32'h0000_0002;
  localparam logic [31:0] NODE_INFO_BANK = {8'd0, 8'(WINDOWS), 8'd0, 8'd3};

  // HASH
  // Own copy of the tagger's matrix, so a wrong constant in the design shows as a wrong bucket.
  localparam logic [127:0] HASH_ROWS [10] = '{
    128'h6513270e269e0d37f2a74de452e6b438,
    128'hd23f0824128b2f330c5c7fd0a6a3a450,
    128'h9531985d5d9dc9f81818e811892f902b,
    128'h36f675cc81e74ef5e8e25d940ed90475,
    128'h6b0d549b6f03675a1600a35a099950d8,
    128'h8d116ece1738f7d93d9c172411e20b8f,
    128'h90c192cfd3ac94af0f21ddb66cad4a26,
    128'ha170b33839263059f28c105d1fb17c23,
    128'h0fd630f1f29d0da9953f48f1a09f76b5,
    128'h0cb1e29c658cda1495e60af593bd04cf
  };

  function automatic logic [9:0] hash_bucket(logic [127:0] key);
    logic [9:0] bucket;
    for (int i = 0; i < 10; i++) begin
      bucket[i] = ^(key & HASH_ROWS[i]);
    end
    return bucket;
  endfunction

  function automatic int distance(logic [11:0] tag, logic [11:0] reference);
    logic [11:0] difference;
    difference = tag - reference;
    return int'(difference);
  endfunction

  function automatic string status_name(int status);
    case (status)
      ORDERED: return "ORDERED";
      LATE: return "LATE";
      AHEAD: return "AHEAD";
      DUPLICATE: return "DUPLICATE";
      default: return "ANY";
    endcase
  endfunction

  // Descriptor payload: the record number and a check word derived from it.
  function automatic logic [63:0] encode_descriptor(int id);
    logic [31:0] number;
    number = id;
    return {(number * 32'h9e37_79b1) ^ 32'h6a09_e667, number};
  endfunction

  class rob_reference;

    // RECORDS
    logic [11:0] record_bucket [MAX_RECORDS];
    logic [11:0] record_tag [MAX_RECORDS];
    int record_state [MAX_RECORDS];
    int record_send_edge [MAX_RECORDS];
    int record_first_seen [MAX_RECORDS];
    int record_release_edge [MAX_RECORDS];
    int record_status [MAX_RECORDS];
    int record_expect [MAX_RECORDS];
    bit record_never [MAX_RECORDS];       // must never leave the design
    bit record_probe [MAX_RECORDS];       // sent into an idle pipeline
    int record_position [MAX_RECORDS];    // place in its east lane's release order
    int records;
    int in_flight;

    // BUCKET STATE
    logic [11:0] next_tag [ALL_BUCKETS];
    int last_ordered [ALL_BUCKETS];
    int first_send [ALL_BUCKETS];
    int pending [ALL_BUCKETS][$];         // LATE, AHEAD and DUPLICATE releases not yet judged
    int outstanding [ALL_BUCKETS][$];

    // BANK STATE
    int timeout [LANES];
    int busy_buckets [LANES];
    int pressure_edge [LANES];
    int epoch_edge;
    int position [LANES];
    int blocked_count [LANES][HISTORY];   // running count of stalled egress cycles

    // REGISTER MODEL
    int accepted [LANES];
    int released_lane [LANES];
    int overflow;
    int requests [LANES];
    int bank_released [LANES];
    int bank_ordered [LANES];
    int bank_late [LANES];
    int bank_ahead [LANES];
    int bank_duplicate [LANES];
    int bank_skipped [LANES];

    // TAGGER
    logic [11:0] counter [LANES][BUCKETS];
    logic [127:0] basis [10];             // key of each single bucket bit

    // RUN TOTALS
    int total_status [4];
    int total_skipped;
    int total_dropped;

    // FIGURES
    int worst_cut_through;
    int worst_tag_latency;

    string errors [$];

    function new();
      records = 0;
      in_flight = 0;
      overflow = 0;
      worst_cut_through = -1;
      worst_tag_latency = -1;
      epoch_edge = 0;
      total_skipped = 0;
      total_dropped = 0;
      for (int status = 0; status < 4; status++) total_status[status] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        position[lane] = 0;
        for (int i = 0; i < HISTORY; i++) blocked_count[lane][i] = 0;
      end
      clear_state(0);
      solve_basis();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // CORE RESET
    function void clear_state(int clock_edge);
      for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) begin
        next_tag[bucket] = '0;
        last_ordered[bucket] = -1;
        first_send[bucket] = -1;
        pending[bucket].delete();
        outstanding[bucket].delete();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        timeout[lane] = TIMEOUT_DEFAULT;
        busy_buckets[lane] = 0;
        pressure_edge[lane] = -1;
        accepted[lane] = 0;
        released_lane[lane] = 0;
        requests[lane] = 0;
        bank_released[lane] = 0;
        bank_ordered[lane] = 0;
        bank_late[lane] = 0;
        bank_ahead[lane] = 0;
        bank_duplicate[lane] = 0;
        bank_skipped[lane] = 0;
        for (int bucket = 0; bucket < BUCKETS; bucket++) counter[lane][bucket] = '0;
      end
      overflow = 0;
      epoch_edge = clock_edge;
    endfunction

    // Every accepted descriptor still inside is lost, and parked gaps may have been
    // skipped before the reset hit, so pending statuses are judged with any head in reach.
    function void core_reset(int clock_edge);
      for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) begin
        judge_pending(bucket, 16, -1);
        for (int i = 0; i < outstanding[bucket].size(); i++) begin
          record_state[outstanding[bucket][i]] = DROPPED;
          in_flight--;
          total_dropped++;
        end
      end
      clear_state(clock_edge);
    endfunction

    // RECORDS
    function int create(logic [11:0] bucket, logic [11:0] tag, int expect_status);
      int id;
      id = records;
      if (records >= MAX_RECORDS - 1) begin
        error("record table full");
        return 0;
      end
      records++;
      record_bucket[id] = bucket;
      record_tag[id] = tag;
      record_state[id] = QUEUED;
      record_send_edge[id] = -1;
      record_first_seen[id] = -1;
      record_release_edge[id] = -1;
      record_status[id] = -1;
      record_expect[id] = expect_status;
      record_never[id] = 1'b0;
      record_probe[id] = 1'b0;
      record_position[id] = -1;
      return id;
    endfunction

    function void note_pressure(int bank, int clock_edge);
      if (busy_buckets[bank] >= WINDOWS) pressure_edge[bank] = clock_edge;
    endfunction

    function void sent(int id, int lane, int clock_edge, bit taken);
      logic [11:0] bucket;
      int bank;
      bucket = record_bucket[id];
      bank = bucket[11:10];
      record_send_edge[id] = clock_edge;
      if (!taken) begin
        record_state[id] = IGNORED;
        return;
      end
      record_state[id] = IN_FLIGHT;
      in_flight++;
      accepted[lane]++;
      if (first_send[bucket] < 0) first_send[bucket] = clock_edge;
      if (outstanding[bucket].size() == 0) busy_buckets[bank]++;
      outstanding[bucket].push_back(id);
      note_pressure(bank, clock_edge);
    endfunction

    function void dropped_on_overflow(int id, int clock_edge);
      record_send_edge[id] = clock_edge;
      record_state[id] = IGNORED;
      overflow++;
    endfunction

    function void note_blocked(int lane, int clock_edge, bit blocked);
      int previous;
      previous = (clock_edge > 0) ? blocked_count[lane][(clock_edge - 1) % HISTORY] : 0;
      blocked_count[lane][clock_edge % HISTORY] = previous + int'(blocked);
    endfunction

    function int blocked_between(int lane, int first, int last);
      if (first < 0) first = 0;
      if (last - first >= HISTORY - 1) first = last - HISTORY + 2;
      if (last <= first) return 0;
      return blocked_count[lane][last % HISTORY] - blocked_count[lane][first % HISTORY];
    endfunction

    function int decode(logic [63:0] descriptor);
      int id;
      id = int'(descriptor[31:0]);
      if (id < 0 || id >= records) return -1;
      if (encode_descriptor(id) !== descriptor) return -1;
      return id;
    endfunction

    function void seen(int id, int clock_edge);
      if (record_first_seen[id] < 0) begin
        record_first_seen[id] = clock_edge;
        if (record_probe[id]) begin
          if (clock_edge - record_send_edge[id] > worst_cut_through) worst_cut_through = clock_edge - record_send_edge[id];
        end
      end
    endfunction

    // RELEASES
    function void release_descriptor(int lane, logic [63:0] descriptor, int status, int clock_edge);
      int id;
      logic [11:0] bucket;
      logic [11:0] tag;
      id = decode(descriptor);
      if (id < 0) begin
        error($sformatf("east lane %0d released unknown descriptor %h", lane, descriptor));
        return;
      end
      bucket = record_bucket[id];
      tag = record_tag[id];
      if (record_never[id]) begin
        error($sformatf("descriptor %0d (bucket %h tag %0d) should have been dropped but left on lane %0d", id, bucket, tag, lane));
        return;
      end
      case (record_state[id])
        RELEASED: begin
          error($sformatf("descriptor %0d (bucket %h tag %0d) released twice", id, bucket, tag));
          return;
        end
        DROPPED: begin
          error($sformatf("descriptor %0d (bucket %h tag %0d) released after a core reset dropped it", id, bucket, tag));
          return;
        end
        IN_FLIGHT: ;
        default: begin
          error($sformatf("descriptor %0d (bucket %h tag %0d) released but never accepted", id, bucket, tag));
          return;
        end
      endcase
      if (lane != int'(bucket[11:10])) error($sformatf("descriptor %0d of bucket %h left on east lane %0d", id, bucket, lane));
      seen(id, clock_edge - 1);
      position[lane]++;
      record_position[id] = position[lane];
      record_state[id] = RELEASED;
      record_status[id] = status;
      record_release_edge[id] = clock_edge;
      total_status[status]++;
      in_flight--;
      released_lane[lane]++;
      bank_released[lane]++;
      for (int i = 0; i < outstanding[bucket].size(); i++) begin
        if (outstanding[bucket][i] == id) begin
          outstanding[bucket].delete(i);
          break;
        end
      end
      if (outstanding[bucket].size() == 0) busy_buckets[bucket[11:10]]--;
      if (record_expect[id] != ANY_STATUS && record_expect[id] != status) begin
        error($sformatf("descriptor %0d bucket %h tag %0d released %s, expected %s (expected tag %0d)",
                        id, bucket, tag, status_name(status), status_name(record_expect[id]), next_tag[bucket]));
      end
      case (status)
        ORDERED: ordered(id);
        LATE: begin
          bank_late[lane]++;
          pending[bucket].push_back(id);
        end
        AHEAD: begin
          bank_ahead[lane]++;
          pending[bucket].push_back(id);
        end
        default: begin
          bank_duplicate[lane]++;
          if (!parked_copy(id)) begin
            error($sformatf("descriptor %0d bucket %h tag %0d released DUPLICATE with no earlier copy waiting", id, bucket, tag));
          end
          pending[bucket].push_back(id);
        end
      endcase
    endfunction

    function bit parked_copy(int id);
      logic [11:0] bucket;
      bucket = record_bucket[id];
      for (int i = 0; i < outstanding[bucket].size(); i++) begin
        if (outstanding[bucket][i] < id && record_tag[outstanding[bucket][i]] == record_tag[id]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // The head that decided a release lies between the expected tag and the next ORDERED
    // tag (skips), one further when the drain advanced in the same cycle.
    function void judge_pending(int bucket, int span, int ordered_position);
      int id;
      int reach;
      bit fits;
      while (pending[bucket].size() > 0) begin
        id = pending[bucket].pop_front();
        reach = span;
        if (ordered_position >= 0 && record_position[id] == ordered_position - 1) reach = span + 1;
        fits = 1'b0;
        for (int step = 0; step <= reach; step++) begin
          int d;
          d = distance(record_tag[id], next_tag[bucket] + 12'(step));
          case (record_status[id])
            LATE: if (d >= 2048) fits = 1'b1;
            AHEAD: if (d >= 16 && d < 2048) fits = 1'b1;
            DUPLICATE: if (d < 16) fits = 1'b1;
            default: ;
          endcase
        end
        if (!fits) begin
          error($sformatf("descriptor %0d bucket %h tag %0d released %s but the expected tag was %0d (up to %0d)",
                          id, 12'(bucket), record_tag[id], status_name(record_status[id]), next_tag[bucket],
                          12'(next_tag[bucket] + 12'(reach))));
        end
      end
    endfunction

    function void ordered(int id);
      logic [11:0] bucket;
      int gap;
      int bank;
      bucket = record_bucket[id];
      bank = bucket[11:10];
      gap = distance(record_tag[id], next_tag[bucket]);
      judge_pending(bucket, (gap < 16) ? gap : 16, record_position[id]);
      if (gap >= 16) begin
        error($sformatf("descriptor %0d bucket %h released ORDERED with tag %0d, expected tag %0d",
                        id, bucket, record_tag[id], next_tag[bucket]));
      end else if (gap > 0) begin
        check_skip(id, gap);
        bank_skipped[bank] += gap;
        total_skipped += gap;
      end
      bank_ordered[bank]++;
      next_tag[bucket] = record_tag[id] + 12'd1;
      last_ordered[bucket] = id;
    endfunction

    // A skip needs a timer of TIMEOUT cycles since the last restart, unless the bank ran out of windows.
    function void check_skip(int id, int gap);
      logic [11:0] bucket;
      int bank;
      int restart;
      int skip_edge;
      int limit;
      bucket = record_bucket[id];
      bank = bucket[11:10];
      if (last_ordered[bucket] >= 0) begin
        int previous_seen;
        previous_seen = record_first_seen[last_ordered[bucket]];
        restart = previous_seen - 12 - blocked_between(bank, previous_seen - TIMEOUT_DEFAULT, previous_seen);
      end else begin
        restart = first_send[bucket] + 4;
      end
      if (restart < epoch_edge) restart = epoch_edge;
      skip_edge = record_first_seen[id] - 2;
      limit = (timeout[bank] == 0) ? 1 : timeout[bank];
      if (skip_edge - restart < limit && pressure_edge[bank] < restart) begin
        error($sformatf("bucket %h skipped %0d tag(s) before %0d within %0d cycles of the last progress (TIMEOUT %0d)",
                        bucket, gap, record_tag[id], skip_edge - restart, limit));
      end
    endfunction

    // END OF RUN
    function void finish();
      int listed;
      listed = 0;
      for (int bucket = 0; bucket < ALL_BUCKETS; bucket++) judge_pending(bucket, 0, -1);
      for (int id = 0; id < records; id++) begin
        if (record_state[id] == IN_FLIGHT && listed < 8) begin
          error($sformatf("descriptor %0d bucket %h tag %0d sent at clock_edge %0d never released",
                          id, record_bucket[id], record_tag[id], record_send_edge[id]));
          listed++;
        end
      end
    endfunction

    // TAGGER
    function void tag_request(int lane, logic [127:0] key, output logic [9:0] bucket, output logic [11:0] tag);
      bucket = hash_bucket(key);
      tag = counter[lane][bucket];
      counter[lane][bucket] = tag + 12'd1;
      requests[lane]++;
    endfunction

    // Gaussian elimination over GF(2): basis[i] hashes to bucket bit i alone.
    function void solve_basis();
      logic [127:0] rows [10];
      logic [9:0] mix [10];
      int pivot [10];
      int rank;
      rank = 0;
      for (int i = 0; i < 10; i++) begin
        rows[i] = HASH_ROWS[i];
        mix[i] = 10'(1) << i;
        pivot[i] = 0;
      end
      for (int column = 0; column < 128 && rank < 10; column++) begin
        int found;
        found = -1;
        for (int r = rank; r < 10; r++) begin
          if (found < 0 && rows[r][column]) found = r;
        end
        if (found >= 0) begin
          logic [127:0] row_swap;
          logic [9:0] mix_swap;
          row_swap = rows[found];
          rows[found] = rows[rank];
          rows[rank] = row_swap;
          mix_swap = mix[found];
          mix[found] = mix[rank];
          mix[rank] = mix_swap;
          for (int r = 0; r < 10; r++) begin
            if (r != rank && rows[r][column]) begin
              rows[r] = rows[r] ^ rows[rank];
              mix[r] = mix[r] ^ mix[rank];
            end
          end
          pivot[rank] = column;
          rank++;
        end
      end
      if (rank < 10) error("hash matrix has rank below 10");
      for (int i = 0; i < 10; i++) begin
        basis[i] = '0;
        for (int r = 0; r < 10; r++) begin
          if (mix[r][i]) basis[i][pivot[r]] = 1'b1;
        end
      end
    endfunction

    function logic [127:0] key_for_bucket(logic [9:0] bucket, logic [127:0] seed);
      logic [127:0] key;
      logic [9:0] correction;
      key = seed;
      correction = hash_bucket(seed) ^ bucket;
      for (int i = 0; i < 10; i++) begin
        if (correction[i]) key = key ^ basis[i];
      end
      return key;
    endfunction

  endclass

endpackage
