// Descriptor intake with the sequencer's descriptor credits.
module cce_intake (
  input  wire         clk,
  input  wire         clk_intake,
  input  wire         rst_n,
  input  wire         rst_early_n,
  input  wire         enable,
  input  wire         core_run,
  input  wire         draining,
  input  wire         desc_valid,
  output reg          desc_ready,
  input  wire [127:0] desc_data,
  input  wire         cpl_taken,
  output reg          dsc_valid,
  output wire [127:0] dsc_data,
  output wire         accept,
  output wire         busy
);

  reg  [4:0]   credits;
  reg  [127:0] data_q;

  assign accept = desc_valid & desc_ready;

  wire [4:0] credits_next = credits - {4'd0, dsc_valid} + {4'd0, cpl_taken};

  // The descriptor that may be taken in this cycle is counted before it arrives, so desc_ready comes from
  // registers alone and no descriptor waits for a credit.
  wire       credit_left = credits_next > {4'd0, desc_ready};

  assign busy = (credits != 5'd16) | dsc_valid;

  // CREDITS AND READY
  // desc_ready falls with the synchronizer's output, one cycle ahead of the reset of the registers behind it, so
  // that a descriptor accepted at the pins always reaches dsc_valid and DESC_COUNT.
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd16;
      dsc_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      dsc_valid <= accept;
      desc_ready <= rst_early_n & enable & core_run & !draining & credit_left;
    end
  end

  // DATA
  // The register's clock runs in every cycle that a descriptor may arrive (desc_ready). It takes desc_data only
  // with accept and zero otherwise, so its long lines to the sequencer stand still outside descriptors: they
  // change only at an accepted descriptor and at the first open cycle after one. The mask sits at the register's
  // input, so the lines to the sequencer start at a register.
  always @(posedge clk_intake) begin
    data_q <= desc_data & {128{accept}};
  end

  assign dsc_data = data_q;

endmodule
