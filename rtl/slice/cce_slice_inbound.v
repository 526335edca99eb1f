// Inbound staging of a port slice and its read path to the write merge.
module cce_slice_inbound (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         write_valid,
  input  wire [4:0]   write_slot,
  input  wire [1:0]   write_beat,
  input  wire [127:0] write_data,
  input  wire         ir_valid,
  input  wire [4:0]   ir_slot,
  input  wire [1:0]   ir_beat,
  output reg          ird_valid,
  output reg  [127:0] ird_data,
  output wire         busy
);

  reg       ir_valid_q;
  reg [6:0] ir_address_q;
  reg       read_valid;

  wire [63:0] low_data;
  wire [63:0] high_data;

  // INPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      ir_valid_q <= 1'b0;
    else
      ir_valid_q <= ir_valid;
  end

  always @(posedge clk) begin
    ir_address_q <= {ir_slot, ir_beat};
  end

  // INBOUND STAGING
  // A beat is read only after the sequencer has seen its return event, which follows the write,
  // and its chunk slot is not loaded again until the fourth read of that slot has been issued, so a
  // read and a write of one address never fall in the same cycle.
  cce_ram_128x64 u_low (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr ({write_slot, write_beat}),
    .wr_data (write_data[63:0]),
    .rd_en   (ir_valid_q),
    .rd_addr (ir_address_q),
    .rd_data (low_data)
  );

  cce_ram_128x64 u_high (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr ({write_slot, write_beat}),
    .wr_data (write_data[127:64]),
    .rd_en   (ir_valid_q),
    .rd_addr (ir_address_q),
    .rd_data (high_data)
  );

  // READ DATA REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      ird_valid <= 1'b0;
    end else begin
      read_valid <= ir_valid_q;
      ird_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    ird_data <= {high_data, low_data};
  end

  // BUSY
  assign busy = ir_valid_q | read_valid | ird_valid;

endmodule
