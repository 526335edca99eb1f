// Channel registers between the sequencer and the four slices.
module cce_channel (
  input  wire        clk,
  input  wire        clk_data,
  input  wire        rst_n,

  input  wire        seq_sh_valid,
  input  wire [11:0] seq_sh_group,
  input  wire [15:0] seq_sh_chunk,
  input  wire [7:0]  seq_sh_record,
  input  wire        seq_lc_valid,
  input  wire [11:0] seq_lc_group,
  input  wire [15:0] seq_lc_chunk,
  input  wire [7:0]  seq_lc_record,
  input  wire [4:0]  seq_lc_slot,
  output reg         sh_valid,
  output reg  [11:0] sh_group,
  output reg  [15:0] sh_chunk,
  output reg  [7:0]  sh_record,
  output reg         lc_valid,
  output reg  [11:0] lc_group,
  output reg  [15:0] lc_chunk,
  output reg  [7:0]  lc_record,
  output reg  [4:0]  lc_slot,

  input  wire [3:0]  slice_ob_free,
  input  wire [3:0]  slice_lc_free,
  input  wire [3:0]  slice_ret_valid,
  input  wire [19:0] slice_ret_slot,
  input  wire [7:0]  slice_ret_beat,
  input  wire [3:0]  slice_ret_error,
  input  wire [3:0]  slice_gce_valid,
  input  wire [31:0] slice_gce_record,
  input  wire [3:0]  slice_gce_error,
  output reg  [3:0]  ob_free,
  output reg  [3:0]  lc_free,
  output reg  [3:0]  ret_valid,
  output reg  [19:0] ret_slot,
  output reg  [7:0]  ret_beat,
  output reg  [3:0]  ret_error,
  output reg  [3:0]  gce_valid,
  output reg  [31:0] gce_record,
  output reg  [3:0]  gce_error,

  output wire        to_slices,
  output wire        to_seq
);

  assign to_slices = seq_sh_valid | seq_lc_valid;
  assign to_seq = |{slice_ob_free, slice_lc_free, slice_ret_valid, slice_gce_valid};

  // VALIDS
  always @(posedge clk) begin
    if (!rst_n) begin
      sh_valid <= 1'b0;
      lc_valid <= 1'b0;
      ob_free <= 4'd0;
      lc_free <= 4'd0;
      ret_valid <= 4'd0;
      gce_valid <= 4'd0;
    end else begin
      sh_valid <= seq_sh_valid;
      lc_valid <= seq_lc_valid;
      ob_free <= slice_ob_free;
      lc_free <= slice_lc_free;
      ret_valid <= slice_ret_valid;
      gce_valid <= slice_gce_valid;
    end
  end

  // DATA
  always @(posedge clk_data) begin
    sh_group <= seq_sh_group;
    sh_chunk <= seq_sh_chunk;
    sh_record <= seq_sh_record;
    lc_group <= seq_lc_group;
    lc_chunk <= seq_lc_chunk;
    lc_record <= seq_lc_record;
    lc_slot <= seq_lc_slot;
    ret_slot <= slice_ret_slot;
    ret_beat <= slice_ret_beat;
    ret_error <= slice_ret_error;
  end

  // A group-complete can reach a slice while no share is in flight, so its fields skip the data gate.
  always @(posedge clk) begin
    gce_record <= slice_gce_record;
    gce_error <= slice_gce_error;
  end

endmodule
