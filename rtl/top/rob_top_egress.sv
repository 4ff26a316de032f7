// Egress buffer of one east lane whose head is the release register at the port.
module rob_top_egress
  import rob_pkg::DESC_BITS;
  import rob_pkg::STATUS_BITS;
  import rob_pkg::EGRESS_DEPTH;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   bank_valid,
  input  logic [DESC_BITS-1:0]   bank_desc,
  input  logic [STATUS_BITS-1:0] bank_status,
  output logic                   bank_credit,
  output logic                   enq_valid,
  output logic [DESC_BITS-1:0]   enq_desc,
  output logic [STATUS_BITS-1:0] enq_status,
  input  logic                   enq_ready,
  output logic                   released      // registered, one per handshake
);

  localparam int STORE_DEPTH = EGRESS_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int WORD_BITS = DESC_BITS + STATUS_BITS;

  logic reset_q;
  logic started;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // STORE BEHIND THE HEAD
  logic [WORD_BITS-1:0]    store [STORE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    store_empty;
  logic [WORD_BITS-1:0]    store_head;
  logic [WORD_BITS-1:0]    bank_word;

  assign bank_word = {bank_desc, bank_status};

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        store_head = store[entry];
      end
    end
  end

  // The incoming word is written at the write pointer even when it bypasses into
  // the head, which keeps enq_ready off the store's write enables. That entry is
  // free whenever a bypass can happen.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (bank_valid && write_pointer == POINTER_BITS'(entry)) begin
        store[entry] <= bank_word;
      end
    end
  end

  // HEAD REGISTER
  logic pop;
  logic head_free;
  logic bypass;
  logic from_store;

  assign pop = enq_valid && enq_ready;
  assign head_free = !enq_valid || pop;
  assign from_store = head_free && !store_empty;
  assign bypass = head_free && store_empty && bank_valid;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      enq_valid <= 1'b0;
    end else if (head_free) begin
      enq_valid <= !store_empty || bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      {enq_desc, enq_status} <= store_head;
    end else if (bypass) begin
      {enq_desc, enq_status} <= bank_word;
    end
  end

  // STORE POINTERS
  logic store_push;

  assign store_push = bank_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
      store_empty <= 1'b1;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (store_push && !from_store) begin
        store_count <= store_count + 1'b1;
        store_empty <= 1'b0;
      end else if (!store_push && from_store) begin
        store_count <= store_count - 1'b1;
        store_empty <= store_count == COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      assert (!(store_push && !from_store && store_count == COUNT_BITS'(STORE_DEPTH)))
        else $error("rob_top_egress: bank released without an egress credit");
    end
  end

  // CREDITS AND COUNT
  rob_top_credit_return #(
    .DEPTH (EGRESS_DEPTH)
  ) u_credit (
    .clk           (clk),
    .reset_n       (reset_q),
    .enable        (started),
    .release_entry (pop),
    .credit        (bank_credit)
  );

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      released <= 1'b0;
    end else begin
      released <= pop;
    end
  end

endmodule
