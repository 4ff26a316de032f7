// Ring-visible registers of the bank: timeout setting and event counters.
module rob_bank_registers #(
  parameter int WINDOWS = 48
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_error,
  output logic [15:0] timeout_limit,     // TIMEOUT - 1, at least 0
  input  logic        event_released,
  input  logic        event_cut_through,
  input  logic        event_parked,
  input  logic        event_skipped,
  input  logic        event_late,
  input  logic        event_ahead,
  input  logic        event_duplicate,
  input  logic        event_forced,
  input  logic        event_allocated,
  input  logic        event_freed
);

  import rob_pkg::*;

  localparam int ACTIVE_BITS = $clog2(WINDOWS + 1);
  localparam int COUNTERS = 8;

  logic [15:0]            timeout_q;
  logic [15:0]            timeout_limit_q;
  logic [COUNTERS-1:0]    event_q;
  logic [COUNTERS-1:0]    event_in;
  logic [31:0]            counter_q [COUNTERS];
  logic                   allocated_q;
  logic                   freed_q;
  logic [ACTIVE_BITS-1:0] active_q;
  logic                   timeout_write;
  logic                   known_address;

  // EVENTS
  // Counter order follows the register map from RELEASED (0x02) upward.
  assign event_in = {
    event_forced,
    event_duplicate,
    event_ahead,
    event_late,
    event_skipped,
    event_parked,
    event_cut_through,
    event_released
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_q <= '0;
      allocated_q <= 1'b0;
      freed_q <= 1'b0;
    end else begin
      event_q <= event_in;
      allocated_q <= event_allocated;
      freed_q <= event_freed;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n) begin
        counter_q[i] <= '0;
      end else if (event_q[i]) begin
        counter_q[i] <= counter_q[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= '0;
    end else if (allocated_q && !freed_q) begin
      active_q <= active_q + 1'b1;
    end else if (freed_q && !allocated_q) begin
      active_q <= active_q - 1'b1;
    end
  end

  // TIMEOUT
  // A written zero acts as one, so the limit never goes below zero.
  assign timeout_write = access_valid && access_write && (access_address == REG_BANK_TIMEOUT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_q <= 16'(TIMEOUT_DEFAULT);
      timeout_limit_q <= 16'(TIMEOUT_DEFAULT - 1);
    end else if (timeout_write) begin
      timeout_q <= access_write_data[15:0];
      if (access_write_data[15:0] == '0) begin
        timeout_limit_q <= '0;
      end else begin
        timeout_limit_q <= access_write_data[15:0] - 1'b1;
      end
    end
  end

  assign timeout_limit = timeout_limit_q;

  // READ
  always_comb begin
    access_read_data = '0;
    known_address = 1'b1;
    case (access_address)
      REG_NODE_INFO:           access_read_data = {8'd0, 8'(WINDOWS), 8'd0, NODE_KIND_BANK};
      REG_BANK_TIMEOUT:        access_read_data = {16'd0, timeout_q};
      REG_BANK_RELEASED:       access_read_data = counter_q[0];
      REG_BANK_CUT_THROUGH:    access_read_data = counter_q[1];
      REG_BANK_PARKED:         access_read_data = counter_q[2];
      REG_BANK_SKIPPED:        access_read_data = counter_q[3];
      REG_BANK_LATE:           access_read_data = counter_q[4];
      REG_BANK_AHEAD:          access_read_data = counter_q[5];
      REG_BANK_DUPLICATE:      access_read_data = counter_q[6];
      REG_BANK_FORCED:         access_read_data = counter_q[7];
      REG_BANK_ACTIVE_WINDOWS: access_read_data = 32'(active_q);
      default:                 known_address = 1'b0;
    endcase
  end

  assign access_error = !known_address || (access_write && (access_address != REG_BANK_TIMEOUT));

endmodule
