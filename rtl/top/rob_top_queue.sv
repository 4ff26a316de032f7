// Eight-entry descriptor queue with clock-gated entry registers.
module rob_top_queue #(
  parameter int WIDTH = 86,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_enable,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    write_accept;
  logic [WIDTH-1:0]        entries [DEPTH];

  assign write_accept = write_valid && !full;

  // ENTRY STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_accept && write_pointer == POINTER_BITS'(entry);

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

  assign head = entries[read_pointer];

  // POINTERS AND COUNT
  always_comb begin
    count_next = count;
    if (write_accept && !read_enable) begin
      count_next = count + 1'b1;
    end else if (!write_accept && read_enable) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      not_empty <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      full <= count_next == COUNT_BITS'(DEPTH);
      not_empty <= count_next != '0;
    end
  end

endmodule
