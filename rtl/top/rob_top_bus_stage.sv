// Register stage on a bus between the west or east strip and a bank.
module rob_top_bus_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
