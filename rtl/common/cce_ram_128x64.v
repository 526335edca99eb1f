// Two-port 128 x 64 staging and record memory on one clock.
module cce_ram_128x64 (
  input  wire        clk,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data
);

  // The macro returns read data in the cycle after rd_en and holds it until the next read.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
