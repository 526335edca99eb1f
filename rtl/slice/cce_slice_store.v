// Store command queue, outbound staging and store packetizer of a port slice.
module cce_slice_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   gen,
  input  wire         ob_valid,
  input  wire [127:0] ob_data,
  input  wire         sh_valid,
  input  wire [11:0]  sh_group,
  input  wire [15:0]  sh_chunk,
  input  wire [7:0]   sh_record,
  input  wire         credit_ready,
  output reg          stage_valid,
  output reg          lnk_st_valid,
  output reg  [63:0]  lnk_st_hdr,
  output reg  [127:0] lnk_st_data,
  output reg          ob_free,
  output wire         busy
);

  reg         ob_valid_q;
  reg [127:0] ob_data_q;
  reg         sh_valid_q;
  reg [35:0]  sh_header_q;             // record, chunk, group

  reg [35:0]  headers [0:31];
  reg [5:0]   header_write;
  reg [5:0]   header_read;
  reg [7:0]   slot_write;
  reg [7:0]   slot_read;

  reg [1:0]   stage_beat;
  reg [35:0]  stage_header;

  wire [63:0] low_data;
  wire [63:0] high_data;
  wire        filled;
  wire        queued;
  wire        send;
  wire        chunk_done;

  // INPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      ob_valid_q <= 1'b0;
      sh_valid_q <= 1'b0;
    end else begin
      ob_valid_q <= ob_valid;
      sh_valid_q <= sh_valid;
    end
  end

  always @(posedge clk) begin
    ob_data_q <= ob_data;
    sh_header_q <= {sh_record, sh_chunk, sh_group};
  end

  // STORE COMMAND QUEUE
  always @(posedge clk) begin
    if (sh_valid_q)
      headers[header_write[4:0]] <= sh_header_q;
  end

  always @(posedge clk) begin
    if (!rst_n)
      header_write <= 6'd0;
    else if (sh_valid_q)
      header_write <= header_write + 6'd1;
  end

  // OUTBOUND STAGING
  // Slots are written at slot_write and read at slot_read only while the two differ, and the
  // sequencer never has more than 128 slots reserved, so a read and a write of one address never
  // fall in the same cycle.
  cce_ram_128x64 u_low (
    .clk     (clk),
    .wr_en   (ob_valid_q),
    .wr_addr (slot_write[6:0]),
    .wr_data (ob_data_q[63:0]),
    .rd_en   (send),
    .rd_addr (slot_read[6:0]),
    .rd_data (low_data)
  );

  cce_ram_128x64 u_high (
    .clk     (clk),
    .wr_en   (ob_valid_q),
    .wr_addr (slot_write[6:0]),
    .wr_data (ob_data_q[127:64]),
    .rd_en   (send),
    .rd_addr (slot_read[6:0]),
    .rd_data (high_data)
  );

  always @(posedge clk) begin
    if (!rst_n)
      slot_write <= 8'd0;
    else if (ob_valid_q)
      slot_write <= slot_write + 8'd1;
  end

  // SEND DECISION
  assign filled = slot_write != slot_read;
  assign queued = header_write != header_read;
  assign send = filled & queued & credit_ready;
  assign chunk_done = send & (&slot_read[1:0]);

  always @(posedge clk) begin
    if (!rst_n)
      slot_read <= 8'd0;
    else if (send)
      slot_read <= slot_read + 8'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      header_read <= 6'd0;
    else if (chunk_done)
      header_read <= header_read + 6'd1;
  end

  // READ STAGE
  always @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= send;
  end

  always @(posedge clk) begin
    stage_beat <= slot_read[1:0];
    stage_header <= headers[header_read[4:0]];
  end

  // LINK PORT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      lnk_st_valid <= 1'b0;
      ob_free <= 1'b0;
    end else begin
      lnk_st_valid <= stage_valid;
      ob_free <= stage_valid;
    end
  end

  always @(posedge clk) begin
    lnk_st_hdr <= {22'd0, 2'b01, gen, stage_header[35:28], stage_beat, stage_header[27:0]};
    lnk_st_data <= {high_data, low_data};
  end

  // BUSY
  assign busy = ob_valid_q | sh_valid_q | filled | queued | stage_valid | lnk_st_valid | ob_free;

endmodule
