// Top whose link flag comes from a flop that reset never reaches.
module rob_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out,
  input  logic [3:0]   fp_valid,
  input  logic [255:0] fp_desc,
  input  logic [47:0]  fp_bucket,
  input  logic [47:0]  fp_tag,
  output logic [15:0]  fp_credit,
  output logic         fp_link_up,
  output logic [3:0]   enq_valid,
  output logic [255:0] enq_desc,
  output logic [7:0]   enq_status,
  input  logic [3:0]   enq_ready,
  input  logic [3:0]   tag_req_valid,
  input  logic [511:0] tag_req_key,
  output logic [3:0]   tag_rsp_valid,
  output logic [47:0]  tag_rsp_bucket,
  output logic [47:0]  tag_rsp_tag,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  logic link_q;

  always_ff @(posedge clk) begin
    link_q <= link_q;
  end

  assign scan_out = '0;
  assign fp_credit = '0;
  assign fp_link_up = link_q;
  assign enq_valid = '0;
  assign enq_desc = 'x;
  assign enq_status = 'x;
  assign tag_rsp_valid = '0;
  assign tag_rsp_bucket = 'x;
  assign tag_rsp_tag = 'x;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = 'x;

endmodule
