// Descriptor table in ring order with arrival stamps and completion generation.
module cce_seq_desc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         dsc_valid,
  input  wire [127:0] dsc_data,
  input  wire         next_take,
  output wire         next_valid,
  output wire [3:0]   next_index,
  output wire [41:0]  next_source,
  output wire [41:0]  next_destination,
  output wire [7:0]   next_count,
  output wire [11:0]  next_group,
  output wire [15:0]  next_chunk,
  input  wire [3:0]   load_index,
  output wire [11:0]  load_group,
  input  wire         retire,
  input  wire         retire_error,
  output reg          cpl_valid,
  output reg  [63:0]  cpl_data,
  output reg  [4:0]   held,
  output wire         active
);

  // CYCLE COUNTER
  // The wrap is flagged from its own register, set a cycle ahead, which keeps the 32-bit compare off the
  // paths into the wrap counts.
  reg [31:0] cycle_count;
  reg        count_wraps;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      count_wraps <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      count_wraps <= cycle_count == 32'hFFFF_FFFE;
    end
  end

  // TABLE
  // Each entry has its own clock gate, opened in the cycle it is filled. Entries are qualified by the ring
  // pointers and need no reset. The stamp is taken one cycle after the descriptor is at the input port and
  // the counter is read two cycles before the completion is at the output port. The stamp is therefore set
  // three cycles early.
  reg  [4:0]   write_pointer;
  wire [671:0] source;
  wire [671:0] destination;
  wire [127:0] count;
  wire [191:0] group;
  wire [255:0] chunk;
  wire [127:0] tag;
  wire [511:0] stamp;
  wire [31:0]  wrap_counts;

  always @(posedge clk) begin
    if (!rst_n)
      write_pointer <= 5'd0;
    else if (dsc_valid)
      write_pointer <= write_pointer + 5'd1;
  end

  genvar d;

  generate
    for (d = 0; d < 16; d = d + 1) begin : entry
      localparam [3:0] INDEX = d;

      wire       filled = dsc_valid & (write_pointer[3:0] == INDEX);
      wire       entry_clock;
      reg [41:0] source_line;
      reg [41:0] destination_line;
      reg [7:0]  count_m1;
      reg [11:0] group_handle;
      reg [15:0] chunk_base;
      reg [7:0]  tag_value;
      reg [31:0] stamp_value;
      reg [1:0]  passed;

      cce_icg u_gate (
        .clk     (clk),
        .en      (filled),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        source_line <= dsc_data[41:0];
        destination_line <= dsc_data[83:42];
        count_m1 <= dsc_data[91:84];
        group_handle <= dsc_data[103:92];
        chunk_base <= dsc_data[119:104];
        tag_value <= dsc_data[127:120];
        stamp_value <= cycle_count - 32'd3;
      end

      // Each entry counts the wraps of the cycle counter since its stamp and saturates at three, which makes
      // the elapsed time saturate exactly at 2^32 - 1. A stamp taken below three has wrapped back already.
      always @(posedge clk) begin
        if (filled)
          passed <= {1'b0, count_wraps | (cycle_count < 32'd3)};
        else if (count_wraps & (passed != 2'd3))
          passed <= passed + 2'd1;
      end

      assign source[42*d +: 42] = source_line;
      assign destination[42*d +: 42] = destination_line;
      assign count[8*d +: 8] = count_m1;
      assign group[12*d +: 12] = group_handle;
      assign chunk[16*d +: 16] = chunk_base;
      assign tag[8*d +: 8] = tag_value;
      assign stamp[32*d +: 32] = stamp_value;
      assign wrap_counts[2*d +: 2] = passed;
    end
  endgenerate

  // PHASE-ONE LOOKAHEAD
  reg [4:0] next_pointer;

  assign next_valid = next_pointer != write_pointer;
  assign next_index = next_pointer[3:0];
  assign next_source = source[42*next_pointer[3:0] +: 42];
  assign next_destination = destination[42*next_pointer[3:0] +: 42];
  assign next_count = count[8*next_pointer[3:0] +: 8];
  assign next_group = group[12*next_pointer[3:0] +: 12];
  assign next_chunk = chunk[16*next_pointer[3:0] +: 16];

  always @(posedge clk) begin
    if (!rst_n)
      next_pointer <= 5'd0;
    else if (next_take)
      next_pointer <= next_pointer + 5'd1;
  end

  // LOAD COMMAND GROUP
  assign load_group = group[12*load_index +: 12];

  // RETIREMENT
  reg  [3:0] retire_pointer;
  reg  [7:0] retired;
  reg        retired_error;
  wire       last = retired == count[8*retire_pointer +: 8];
  wire       finish = retire & last;

  always @(posedge clk) begin
    if (!rst_n) begin
      retire_pointer <= 4'd0;
      retired <= 8'd0;
      retired_error <= 1'b0;
    end else if (finish) begin
      retire_pointer <= retire_pointer + 4'd1;
      retired <= 8'd0;
      retired_error <= 1'b0;
    end else if (retire) begin
      retired <= retired + 8'd1;
      retired_error <= retired_error | retire_error;
    end
  end

  // COMPLETION
  reg        finish_valid;
  reg [3:0]  finish_index;
  reg        finish_error;
  reg [31:0] finish_stamp;

  always @(posedge clk) begin
    if (!rst_n)
      finish_valid <= 1'b0;
    else
      finish_valid <= finish;
  end

  always @(posedge clk) begin
    finish_index <= retire_pointer;
    finish_error <= retired_error | retire_error;
    finish_stamp <= stamp[32*retire_pointer +: 32];
  end

  // Elapsed cycles
  reg        elapsed_valid;
  reg [3:0]  elapsed_index;
  reg        elapsed_error;
  reg [33:0] elapsed;

  always @(posedge clk) begin
    if (!rst_n)
      elapsed_valid <= 1'b0;
    else
      elapsed_valid <= finish_valid;
  end

  always @(posedge clk) begin
    elapsed_index <= finish_index;
    elapsed_error <= finish_error;
    elapsed <= {wrap_counts[2*finish_index +: 2], cycle_count} - {2'd0, finish_stamp};
  end

  wire [31:0] cycles = (|elapsed[33:32]) ? 32'hFFFF_FFFF : elapsed[31:0];
  wire [7:0]  completed_count = count[8*elapsed_index +: 8];
  wire [11:0] completed_group = group[12*elapsed_index +: 12];
  wire [7:0]  completed_tag = tag[8*elapsed_index +: 8];

  // Output
  always @(posedge clk) begin
    if (!rst_n)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= elapsed_valid;
  end

  always @(posedge clk) begin
    if (!rst_n)
      cpl_data <= 64'd0;
    else if (elapsed_valid)
      cpl_data <= {cycles, 3'd0, elapsed_error, completed_count, completed_group, completed_tag};
  end

  always @(posedge clk) begin
    if (!rst_n)
      held <= 5'd0;
    else
      held <= held + {4'd0, dsc_valid} - {4'd0, elapsed_valid};
  end

  assign active = finish_valid | elapsed_valid | cpl_valid | (held != 5'd0);

endmodule
