// Record scoreboard with group-complete masks, the oldest-ready pick and in-order retirement.
module cce_seq_board (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        alloc,
  input  wire [7:0]  alloc_record,
  input  wire [3:0]  gce_valid,
  input  wire [31:0] gce_record,
  input  wire [3:0]  gce_error,
  input  wire        pick_allow,
  output wire        pick_any,
  output reg         pick_valid,
  output reg  [7:0]  pick_record,
  input  wire        written,
  input  wire [7:0]  written_record,
  input  wire        written_error,
  output wire        retire,
  output wire        retire_error,
  output reg  [3:0]  error,
  output wire        active
);

  wire [255:0]  ready;
  wire [255:0]  head;
  wire [255:0]  head_record;
  wire [255:0]  written_state;
  wire [255:0]  failed_state;
  wire [1023:0] accepted;        // port p at bits [256*p+255:256*p]
  wire [255:0]  grant;
  wire [7:0]    grant_index;

  // The head mask holds ones from the ring head upwards, and its lowest set bit marks the head.
  assign head_record = head & ~{head[254:0], 1'b0};

  // DECODERS
  wire [255:0]  alloc_select;
  wire [1023:0] gce_select;
  wire [255:0]  written_select;

  cce_seq_decode u_alloc (
    .enable (alloc),
    .index  (alloc_record),
    .select (alloc_select)
  );

  cce_seq_decode u_written (
    .enable (written),
    .index  (written_record),
    .select (written_select)
  );

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : port
      cce_seq_decode u_gce (
        .enable (gce_valid[p]),
        .index  (gce_record[8*p +: 8]),
        .select (gce_select[256*p +: 256])
      );
    end
  endgenerate

  // RECORDS
  genvar r;

  generate
    for (r = 0; r < 256; r = r + 1) begin : record
      reg       taken;           // from the chunk's first read to its fourth write acknowledgement
      reg       picked;          // from the pick to retirement
      reg [3:0] mask;
      reg       ready_bit;
      reg       start_bit;
      reg       failed;

      wire       allocated = alloc_select[r];
      wire [3:0] hit = {gce_select[768+r], gce_select[512+r], gce_select[256+r], gce_select[r]};
      wire       collecting = taken & ~picked;
      wire [3:0] accepted_hit = hit & ~mask & {4{collecting}};
      wire [3:0] merged = mask | hit;
      wire       take = grant[r] & pick_allow;
      wire       done = written_select[r];
      wire       leave = retire & head_record[r];

      // State
      // The two bits step through free, collecting, loading and written in Gray order, so each is a plain
      // set and clear.
      always @(posedge clk) begin
        if (!rst_n)
          taken <= 1'b0;
        else if (allocated)
          taken <= 1'b1;
        else if (done)
          taken <= 1'b0;
      end

      always @(posedge clk) begin
        if (!rst_n)
          picked <= 1'b0;
        else if (take)
          picked <= 1'b1;
        else if (leave)
          picked <= 1'b0;
      end

      // Group-complete mask
      always @(posedge clk) begin
        if (allocated)
          mask <= 4'd0;
        else
          mask <= merged;
      end

      always @(posedge clk) begin
        if (!rst_n)
          ready_bit <= 1'b0;
        else
          ready_bit <= collecting & (&merged) & ~take;
      end

      // Head mask bit
      always @(posedge clk) begin
        if (!rst_n)
          start_bit <= 1'b1;
        else if (retire)
          start_bit <= head_record[255] | (start_bit & ~head_record[r]);
      end

      // Error flag
      always @(posedge clk) begin
        if (allocated)
          failed <= 1'b0;
        else if ((|(accepted_hit & gce_error)) | (done & written_error))
          failed <= 1'b1;
      end

      assign ready[r] = ready_bit;
      assign head[r] = start_bit;
      assign written_state[r] = picked & ~taken;
      assign failed_state[r] = failed;
      assign accepted[r] = accepted_hit[0];
      assign accepted[256+r] = accepted_hit[1];
      assign accepted[512+r] = accepted_hit[2];
      assign accepted[768+r] = accepted_hit[3];
    end
  endgenerate

  // PICK
  cce_seq_pick #(
    .GROUP_BITS (4)
  ) u_pick (
    .request (ready),
    .start   (head),
    .any     (pick_any),
    .grant   (grant),
    .index   (grant_index)
  );

  always @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= pick_any & pick_allow;
  end

  always @(posedge clk) begin
    pick_record <= grant_index;
  end

  // RETIREMENT
  assign retire = |(written_state & head_record);
  assign retire_error = |(failed_state & head_record);

  // UNEXPECTED GROUP-COMPLETES
  // One bit a port, since all four can miss in one cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
    end else begin
      error[0] <= gce_valid[0] & ~(|accepted[255:0]);
      error[1] <= gce_valid[1] & ~(|accepted[511:256]);
      error[2] <= gce_valid[2] & ~(|accepted[767:512]);
      error[3] <= gce_valid[3] & ~(|accepted[1023:768]);
    end
  end

  assign active = pick_valid | (|error);

endmodule
