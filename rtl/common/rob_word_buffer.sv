// Coalescing write buffer and word valid flags in front of one 128 x 64 macro.
module rob_word_buffer #(
  parameter int ENTRIES = 3,
  parameter bit WRITE_STAGE = 1'b0                // register the field writes for one edge
) (
  input  logic        clk,
  input  logic        reset_n,                // synchronous

  // FIELD WRITES
  input  logic        write_valid [2],        // input 0 wins a field that both write
  input  logic [6:0]  write_word  [2],
  input  logic [1:0]  write_field [2],
  input  logic [11:0] write_value [2],
  output logic        full,                   // at most one write may come at the next edge

  // MACRO READ AT THE COMING EDGE
  input  logic        read_valid,
  input  logic [6:0]  read_word,

  // MERGE FOR THE WORD READ AT THE LAST EDGE
  input  logic [6:0]  merge_word,
  output logic [3:0]  merge_hit,
  output logic [47:0] merge_value,
  output logic        merge_word_valid,

  // MACRO WRITE PORT
  output logic        sram_write_enable,
  output logic [6:0]  sram_write_address,
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_write_mask
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // STATE
  logic [ENTRIES-1:0]      entry_valid;
  logic [6:0]              entry_word  [ENTRIES];
  logic [3:0]              entry_mask  [ENTRIES];
  logic [11:0]             entry_value [ENTRIES][4];
  logic [127:0]            word_valid;
  logic [POINTER_BITS-1:0] issue_pointer;

  // WRITE STAGE
  // With the stage, a write given in one cycle enters the entries one edge
  // later. Until then the merge takes it from the stage, so a reader sees the
  // same values as without the stage. The stage keeps a late write_valid off
  // the coalescing logic.
  logic        stage_valid [2];
  logic [6:0]  stage_word  [2];
  logic [1:0]  stage_field [2];
  logic [11:0] stage_value [2];
  logic        enter_valid [2];                   // writes that enter the entries at the coming edge
  logic [6:0]  enter_word  [2];
  logic [1:0]  enter_field [2];
  logic [11:0] enter_value [2];

  if (WRITE_STAGE) begin : g_stage
    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        if (!reset_n) begin
          stage_valid[i] <= 1'b0;
        end else begin
          stage_valid[i] <= write_valid[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        stage_word[i] <= write_word[i];
        stage_field[i] <= write_field[i];
        stage_value[i] <= write_value[i];
      end
    end

    assign enter_valid = stage_valid;
    assign enter_word = stage_word;
    assign enter_field = stage_field;
    assign enter_value = stage_value;
  end else begin : g_direct
    for (genvar i = 0; i < 2; i++) begin : g_input
      assign stage_valid[i] = 1'b0;
      assign stage_word[i] = '0;
      assign stage_field[i] = '0;
      assign stage_value[i] = '0;
    end

    assign enter_valid = write_valid;
    assign enter_word = write_word;
    assign enter_field = write_field;
    assign enter_value = write_value;
  end

  // ISSUE
  // An entry whose word the macro reads at this edge waits, because the macro
  // returns X for the whole word when one edge reads and writes it.
  logic [ENTRIES-1:0]      issue_eligible;
  logic [ENTRIES-1:0]      issue_select;
  logic [POINTER_BITS-1:0] next_issue_pointer;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      issue_eligible[e] = entry_valid[e] && !(read_valid && entry_word[e] == read_word);
    end
  end

  always_comb begin
    issue_select = '0;
    for (int start = 0; start < ENTRIES; start++) begin
      if (int'(issue_pointer) == start) begin
        for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
          if (issue_eligible[(start + offset) % ENTRIES]) begin
            issue_select = '0;
            issue_select[(start + offset) % ENTRIES] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    sram_write_enable = |issue_select;
    sram_write_address = '0;
    sram_write_data = '0;
    sram_write_mask = '0;
    next_issue_pointer = issue_pointer;
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_select[e]) begin
        sram_write_address = entry_word[e];
        for (int f = 0; f < 4; f++) begin
          sram_write_data[f*16 +: 16] = {4'b0000, entry_value[e][f]};
          sram_write_mask[f*16 +: 16] = {16{entry_mask[e][f]}};
        end
        if (e == ENTRIES - 1) begin
          next_issue_pointer = '0;
        end else begin
          next_issue_pointer = POINTER_BITS'(e + 1);
        end
      end
    end
  end

  // COALESCE OR ALLOCATE
  // A write that finds its word pending joins that entry, even one issued at
  // this edge, which then stays and writes the word again later. There is
  // never more than one entry for a word. A new word takes a free entry, else
  // the entry issued at this edge, so one write always fits.
  logic [ENTRIES-1:0] write_hit [2];
  logic               write_hit_any [2];
  logic               same_new_word;
  logic               allocate [2];
  logic [ENTRIES-1:0] start_free;
  logic [ENTRIES-1:0] recycled;
  logic [ENTRIES-1:0] allocate_select [2];
  logic [ENTRIES-1:0] target [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_hit[i][e] = enter_valid[i] && entry_valid[e] && entry_word[e] == enter_word[i];
      end
      write_hit_any[i] = |write_hit[i];
    end
    same_new_word = enter_valid[0] && enter_valid[1] && enter_word[0] == enter_word[1] && !write_hit_any[0];
    allocate[0] = enter_valid[0] && !write_hit_any[0];
    allocate[1] = enter_valid[1] && !write_hit_any[1] && !same_new_word;
  end

  always_comb begin
    start_free = ~entry_valid;
    recycled = issue_select & ~write_hit[0] & ~write_hit[1];
    allocate_select[0] = '0;
    allocate_select[1] = '0;

    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (recycled[e]) begin
        allocate_select[0] = '0;
        allocate_select[0][e] = 1'b1;
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (start_free[e]) begin
        allocate_select[0] = '0;
        allocate_select[0][e] = 1'b1;
      end
    end
    if (!allocate[0]) begin
      allocate_select[0] = '0;
    end

    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (recycled[e] && !allocate_select[0][e]) begin
        allocate_select[1] = '0;
        allocate_select[1][e] = 1'b1;
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (start_free[e] && !allocate_select[0][e]) begin
        allocate_select[1] = '0;
        allocate_select[1][e] = 1'b1;
      end
    end
    if (!allocate[1]) begin
      allocate_select[1] = '0;
    end

    target[0] = write_hit[0] | allocate_select[0];
    if (same_new_word) begin
      target[1] = allocate_select[0];
    end else begin
      target[1] = write_hit[1] | allocate_select[1];
    end
  end

  // NEXT ENTRY STATE
  // The first write of a word since reset covers all four fields, zero where
  // no value is pending, so that stale macro contents never show.
  logic [ENTRIES-1:0] next_valid;
  logic [6:0]         next_word  [ENTRIES];
  logic [3:0]         next_mask  [ENTRIES];
  logic [11:0]        next_value [ENTRIES][4];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_valid[e] = entry_valid[e] && !issue_select[e];
      next_word[e] = entry_word[e];
      next_mask[e] = entry_mask[e];
      next_value[e] = entry_value[e];

      for (int i = 0; i < 2; i++) begin
        if (allocate_select[i][e]) begin
          next_word[e] = enter_word[i];
          if (word_valid[enter_word[i]]) begin
            next_mask[e] = 4'b0000;
          end else begin
            next_mask[e] = 4'b1111;
          end
          for (int f = 0; f < 4; f++) begin
            next_value[e][f] = '0;
          end
        end
      end

      for (int i = 1; i >= 0; i--) begin
        if (target[i][e]) begin
          next_valid[e] = 1'b1;
          next_mask[e][enter_field[i]] = 1'b1;
          next_value[e][enter_field[i]] = enter_value[i];
        end
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      issue_pointer <= '0;
    end else begin
      entry_valid <= next_valid;
      issue_pointer <= next_issue_pointer;
    end
  end

  // Each entry's word, mask and fields are plain registers of their own
  // generate scope, one packed vector each, so that every reader of the RTL
  // names them alike (register arrays can be read as memories).
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [6:0]  word_q;
    logic [3:0]  mask_q;
    logic [47:0] value_q;                         // field f in bits 12*f +: 12

    always_ff @(posedge clk) begin
      word_q <= next_word[e];
      mask_q <= next_mask[e];
      for (int f = 0; f < 4; f++) begin
        value_q[f*12 +: 12] <= next_value[e][f];
      end
    end

    assign entry_word[e] = word_q;
    assign entry_mask[e] = mask_q;
    for (genvar f = 0; f < 4; f++) begin : g_field
      assign entry_value[e][f] = value_q[f*12 +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (enter_valid[i]) begin
          word_valid[enter_word[i]] <= 1'b1;
        end
      end
    end
  end

  // FULL
  // With a free entry, or the entry issued at this edge, two writes fit. When
  // every entry is pending at least two can issue, so one write still fits.
  // With the stage, a write given now enters an edge later, after the staged
  // writes. The entries then in use are at most those pending now plus the
  // staged ones, less the one that two or more pending entries always issue.
  if (WRITE_STAGE) begin : g_full_staged
    logic [POINTER_BITS:0]   pending_count;
    logic [POINTER_BITS+1:0] bound;

    always_comb begin
      pending_count = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pending_count = pending_count + (POINTER_BITS + 1)'(entry_valid[e]);
      end
      bound = (POINTER_BITS + 2)'(pending_count) + (POINTER_BITS + 2)'(stage_valid[0]) + (POINTER_BITS + 2)'(stage_valid[1]);
      if (pending_count >= (POINTER_BITS + 1)'(2)) begin
        bound = bound - 1'b1;
      end
    end

    assign full = (bound >= (POINTER_BITS + 2)'(ENTRIES));
  end else begin : g_full_direct
    assign full = &entry_valid;
  end

  // MERGE
  // A staged write is newer than any entry, and input 0 wins a field.
  always_comb begin
    merge_hit = '0;
    merge_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_word[e] == merge_word) begin
        merge_hit = entry_mask[e];
        for (int f = 0; f < 4; f++) begin
          merge_value[f*12 +: 12] = entry_value[e][f];
        end
      end
    end
    for (int i = 1; i >= 0; i--) begin
      for (int f = 0; f < 4; f++) begin
        if (stage_valid[i] && stage_word[i] == merge_word && stage_field[i] == 2'(f)) begin
          merge_hit[f] = 1'b1;
          merge_value[f*12 +: 12] = stage_value[i];
        end
      end
    end
  end

  assign merge_word_valid = word_valid[merge_word];

  // CHECKS
  // The checks start after the first reset, since a two-state simulation
  // begins with random flops.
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
      assert (!(allocate[0] && allocate_select[0] == '0))
        else $error("rob_word_buffer: no entry for write 0");
      assert (!(allocate[1] && allocate_select[1] == '0))
        else $error("rob_word_buffer: no entry for write 1");
      assert (!(full && write_valid[0] && write_valid[1]))
        else $error("rob_word_buffer: two writes while full");
      for (int e = 0; e < ENTRIES; e++) begin
        for (int other = e + 1; other < ENTRIES; other++) begin
          assert (!(entry_valid[e] && entry_valid[other] && entry_word[e] == entry_word[other]))
            else $error("rob_word_buffer: word %0d pending twice", entry_word[e]);
        end
      end
    end
  end
  // synthesis translate_on

endmodule
