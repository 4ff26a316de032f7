// Round-robin pick among the lane queues of one bank into its crossbar register.
module rob_top_arbiter
  import rob_pkg::LANES;
  import rob_pkg::DESC_BITS;
  import rob_pkg::BUCKET_BITS;
  import rob_pkg::TAG_BITS;
  import rob_pkg::BANK_INPUT_DEPTH;
#(
  parameter int ENTRY_BITS = DESC_BITS + BUCKET_BITS + TAG_BITS
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic [LANES-1:0]                 request,     // queue not empty, per lane
  input  logic [LANES-1:0][ENTRY_BITS-1:0] head,
  output logic [LANES-1:0]                 pop,
  input  logic                             bank_credit,
  output logic                             bank_valid,
  output logic [DESC_BITS-1:0]             bank_desc,
  output logic [BUCKET_BITS-1:0]           bank_bucket,
  output logic [TAG_BITS-1:0]              bank_tag
);

  localparam int CREDIT_BITS = $clog2(BANK_INPUT_DEPTH + 1);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  // BANK CREDITS
  // The bank's credit pulse is registered first because it crosses a partition
  // edge and a long wire before it reaches the counter.
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   credit_held;
  logic                   send;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      credit_in <= 1'b0;
      credit_count <= '0;
      credit_held <= 1'b0;
    end else begin
      credit_in <= bank_credit;
      if (credit_in && !send) begin
        credit_count <= credit_count + 1'b1;
        credit_held <= 1'b1;
      end else if (!credit_in && send) begin
        credit_count <= credit_count - 1'b1;
        credit_held <= credit_count != CREDIT_BITS'(1);
      end
    end
  end

  // ROUND ROBIN
  // The pick ignores the credit so the head select starts from flops alone. The
  // credit only decides whether the pick is sent.
  logic [1:0]             last;
  logic [LANES-1:0]       grant;
  logic [1:0]             winner;
  logic                   any_request;
  logic [ENTRY_BITS-1:0]  selected;

  always_comb begin
    grant = '0;
    for (int step = LANES; step >= 1; step--) begin
      logic [1:0] lane;
      lane = last + 2'(step);
      if (request[lane]) begin
        grant = '0;
        grant[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    winner = '0;
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        winner = 2'(lane);
      end
      selected = selected | (head[lane] & {ENTRY_BITS{grant[lane]}});
    end
  end

  assign any_request = |request;
  assign send = credit_held && any_request;
  assign pop = grant & {LANES{send}};

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      last <= 2'(LANES - 1);
    end else if (send) begin
      last <= winner;
    end
  end

  // CROSSBAR REGISTER
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (any_request) begin
      {bank_desc, bank_bucket, bank_tag} <= selected;
    end
  end

endmodule
