// Load command queue and load-request issue of a port slice.
module cce_slice_load (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  gen,
  input  wire        lc_valid,
  input  wire [11:0] lc_group,
  input  wire [15:0] lc_chunk,
  input  wire [7:0]  lc_record,
  input  wire [4:0]  lc_slot,
  input  wire        credit_ready,
  input  wire        tag_ready,
  input  wire [6:0]  tag_pick,
  output wire        tag_take,
  output reg         request_valid,
  output reg  [6:0]  request_tag,
  output reg  [7:0]  request_record,
  output reg  [4:0]  request_slot,
  output reg  [1:0]  request_beat,
  output reg         lnk_ld_valid,
  output reg  [63:0] lnk_ld_hdr,
  output reg         lc_free,
  output wire        busy
);

  reg        lc_valid_q;
  reg [40:0] lc_command_q;             // slot, record, chunk, group

  reg [40:0] commands [0:7];
  reg [3:0]  command_write;
  reg [3:0]  command_read;
  reg [1:0]  beat;

  reg [11:0] request_group;
  reg [15:0] request_chunk;

  wire        queued;
  wire [40:0] head;
  wire        head_valid;
  wire        issue;
  wire        command_done;

  // SLICE INPUT
  always @(posedge clk) begin
    if (!rst_n)
      lc_valid_q <= 1'b0;
    else
      lc_valid_q <= lc_valid;
  end

  always @(posedge clk) begin
    lc_command_q <= {lc_slot, lc_record, lc_chunk, lc_group};
  end

  // LOAD COMMAND QUEUE
  // A command that finds the queue empty issues its first request from the input register in the
  // cycle in which it is written, and the queue then holds it as head.
  always @(posedge clk) begin
    if (lc_valid_q)
      commands[command_write[2:0]] <= lc_command_q;
  end

  always @(posedge clk) begin
    if (!rst_n)
      command_write <= 4'd0;
    else if (lc_valid_q)
      command_write <= command_write + 4'd1;
  end

  assign queued = command_write != command_read;
  assign head = queued ? commands[command_read[2:0]] : lc_command_q;
  assign head_valid = queued | lc_valid_q;

  // TAG ALLOCATION
  assign issue = head_valid & tag_ready & credit_ready;
  assign tag_take = issue;
  assign command_done = issue & (&beat);

  always @(posedge clk) begin
    if (!rst_n)
      beat <= 2'd0;
    else if (issue)
      beat <= beat + 2'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      command_read <= 4'd0;
    else if (command_done)
      command_read <= command_read + 4'd1;
  end

  // The command leaves the queue with its fourth request.
  always @(posedge clk) begin
    if (!rst_n)
      lc_free <= 1'b0;
    else
      lc_free <= command_done;
  end

  // HEADER REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= issue;
  end

  always @(posedge clk) begin
    request_tag <= tag_pick;
    request_group <= head[11:0];
    request_chunk <= head[27:12];
    request_record <= head[35:28];
    request_slot <= head[40:36];
    request_beat <= beat;
  end

  // LINK PORT REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      lnk_ld_valid <= 1'b0;
    else
      lnk_ld_valid <= request_valid;
  end

  always @(posedge clk) begin
    lnk_ld_hdr <= {15'd0, request_tag, 2'b10, gen, request_record, request_beat, request_chunk, request_group};
  end

  // BUSY
  assign busy = lc_valid_q | queued | request_valid | lnk_ld_valid | lc_free;

endmodule
