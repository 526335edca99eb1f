// Phase one: NoC line reads, store headers and record allocation in descriptor order.
module cce_seq_issue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        next_valid,
  input  wire [3:0]  next_index,
  input  wire [41:0] next_source,
  input  wire [41:0] next_destination,
  input  wire [7:0]  next_count,
  input  wire [11:0] next_group,
  input  wire [15:0] next_chunk,
  output wire        next_take,
  input  wire        rd_token,
  input  wire [3:0]  ob_free,
  input  wire        retire,
  output reg         rd_valid,
  output reg  [41:0] rd_line,
  output reg         sh_valid,
  output reg  [11:0] sh_group,
  output reg  [15:0] sh_chunk,
  output reg  [7:0]  sh_record,
  output wire        alloc,
  output wire [7:0]  alloc_record,
  output reg         record_write,
  output reg  [7:0]  record_index,
  output reg  [63:0] record_word,
  output reg  [8:0]  records,
  output wire        active
);

  // CURRENT SHARE
  reg        current_valid;
  reg [3:0]  current_index;
  reg [11:0] current_group;
  reg [41:0] read_line;
  reg [41:0] chunk_destination;
  reg [15:0] chunk_address;
  reg [7:0]  chunks_left;
  reg [1:0]  beat;

  // CREDITS AND WINDOWS
  reg  [3:0] tokens;
  reg  [7:0] tail;
  wire [3:0] slots_held;

  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : slice
      reg [7:0] outbound;

      always @(posedge clk) begin
        if (!rst_n)
          outbound <= 8'd128;
        else if (alloc)
          outbound <= outbound - 8'd4 + {7'd0, ob_free[i]};
        else
          outbound <= outbound + {7'd0, ob_free[i]};
      end

      assign slots_held[i] = outbound[7:2] != 6'd0;
    end
  endgenerate

  // Space for a chunk is registered from the counters a cycle old. This is safe because chunk starts are at
  // least four cycles apart and the counters only grow between them.
  reg space;

  always @(posedge clk) begin
    if (!rst_n)
      space <= 1'b0;
    else
      space <= ~records[8] & (&slots_held);
  end

  // ISSUE
  wire chunk_start = beat == 2'd0;
  wire chunk_end = beat == 2'd3;
  wire issue = current_valid & (tokens != 4'd0) & (~chunk_start | space);
  wire share_end = issue & chunk_end & (chunks_left == 8'd0);

  // The next descriptor is taken in the cycle of the current one's last read, which leaves no gap between
  // shares.
  assign next_take = next_valid & (~current_valid | share_end);
  assign alloc = issue & chunk_start;
  assign alloc_record = tail;

  always @(posedge clk) begin
    if (!rst_n)
      current_valid <= 1'b0;
    else if (next_take)
      current_valid <= 1'b1;
    else if (share_end)
      current_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      beat <= 2'd0;
    else if (next_take)
      beat <= 2'd0;
    else if (issue)
      beat <= beat + 2'd1;
  end

  always @(posedge clk) begin
    if (next_take) begin
      current_index <= next_index;
      current_group <= next_group;
      read_line <= next_source;
      chunk_destination <= next_destination;
      chunk_address <= next_chunk;
      chunks_left <= next_count;
    end else if (issue) begin
      read_line <= read_line + 42'd1;
      if (chunk_end) begin
        chunk_destination <= chunk_destination + 42'd4;
        chunk_address <= chunk_address + 16'd1;
        chunks_left <= chunks_left - 8'd1;
      end
    end
  end

  // Counters
  always @(posedge clk) begin
    if (!rst_n)
      tokens <= 4'd8;
    else
      tokens <= tokens + {3'd0, rd_token} - {3'd0, issue};
  end

  always @(posedge clk) begin
    if (!rst_n)
      tail <= 8'd0;
    else if (alloc)
      tail <= tail + 8'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      records <= 9'd0;
    else
      records <= records + {8'd0, alloc} - {8'd0, retire};
  end

  // READ REQUEST
  always @(posedge clk) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= issue;
  end

  always @(posedge clk) begin
    if (!rst_n)
      rd_line <= 42'd0;
    else if (issue)
      rd_line <= read_line;
  end

  // STORE HEADER
  always @(posedge clk) begin
    if (!rst_n)
      sh_valid <= 1'b0;
    else
      sh_valid <= alloc;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sh_group <= 12'd0;
      sh_chunk <= 16'd0;
      sh_record <= 8'd0;
    end else if (alloc) begin
      sh_group <= current_group;
      sh_chunk <= chunk_address;
      sh_record <= tail;
    end
  end

  // RECORD WORD
  always @(posedge clk) begin
    if (!rst_n)
      record_write <= 1'b0;
    else
      record_write <= alloc;
  end

  always @(posedge clk) begin
    if (alloc) begin
      record_index <= tail;
      record_word <= {2'd0, current_index, chunk_address, chunk_destination};
    end
  end

  assign active = current_valid | rd_valid | sh_valid | record_write | (records != 9'd0);

endmodule
