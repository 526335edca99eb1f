// Read-return and write-merge lane registers under one slice.
module cce_lane (
  input  wire         clk,
  input  wire         clk_data,
  input  wire         rst_n,
  input  wire         keep,
  input  wire [127:0] noc_rdata,
  output reg          ob_valid,
  output reg  [127:0] ob_data,
  input  wire [127:0] ird_data,
  output reg  [127:0] noc_wr_data
);

  // READ RETURN
  always @(posedge clk) begin
    if (!rst_n)
      ob_valid <= 1'b0;
    else
      ob_valid <= keep;
  end

  always @(posedge clk_data) begin
    ob_data <= noc_rdata;
  end

  // WRITE MERGE
  always @(posedge clk_data) begin
    noc_wr_data <= ird_data;
  end

endmodule
