// Two-port 128 x 64 register file with a bit write mask.
module rob_sram_2p (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // A read of the word being written returns X for the whole word.
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && read_address == write_address))
      else $error("rob_sram_2p: read and write of word %0d at one edge", read_address);
  end

endmodule
