// Clock root: the control clock divider and the top's own clock gates.
module cce_clock (
  input  wire clk,
  input  wire full_n,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire data_busy,
  input  wire intake_open,
  output wire clk_ctrl,
  output wire clk_data,
  output wire clk_intake,
  output reg  ctrl_phase
);

  reg  phase;
  reg  data_en;

  // DIVIDER
  always @(posedge clk) begin
    if (!full_n) begin
      phase <= 1'b0;
      ctrl_phase <= 1'b0;
    end else begin
      phase <= !phase;
      ctrl_phase <= !phase;
    end
  end

  // The control clock runs at the core rate during a full reset, so that its registers take the reset even
  // when both reset pins rise together.
  wire ctrl_en = phase | !full_n;

  cce_icg u_ctrl_gate (
    .clk     (clk),
    .en      (ctrl_en),
    .test_en (scan_mode),
    .gclk    (clk_ctrl)
  );

  // DATAPATH GATES
  // The sequencer sends nothing while it holds no descriptor, so the data clock runs while any descriptor credit
  // is out.
  always @(posedge clk) begin
    data_en <= data_busy;
  end

  cce_icg u_data_gate (
    .clk     (clk),
    .en      (data_en),
    .test_en (scan_en),
    .gclk    (clk_data)
  );

  cce_icg u_intake_gate (
    .clk     (clk),
    .en      (intake_open),
    .test_en (scan_en),
    .gclk    (clk_intake)
  );

endmodule
