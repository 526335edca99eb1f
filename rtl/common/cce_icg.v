// Integrated clock gate with test enable.
module cce_icg (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
