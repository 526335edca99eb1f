// Return masks, NoC write commands and the attribution of write acknowledgements.
module cce_seq_write (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  ret_valid,
  input  wire [19:0] ret_slot,
  input  wire [7:0]  ret_beat,
  input  wire [3:0]  ret_error,
  input  wire        slot_write,
  input  wire [4:0]  slot_index,
  input  wire [7:0]  slot_record,
  input  wire [41:0] slot_destination,
  input  wire        wd_valid,
  output reg         wr_valid,
  output reg  [41:0] wr_line,
  output reg  [4:0]  wr_slot,
  output reg  [1:0]  wr_beat,
  output reg         wr_last,
  output wire        written,
  output wire [7:0]  written_record,
  output wire        written_error,
  output wire        active
);

  // WRITE CREDITS
  reg  [5:0] credit;
  wire       credit_held = credit != 6'd0;
  wire       pick_any;
  wire       fire = pick_any & credit_held;

  always @(posedge clk) begin
    if (!rst_n)
      credit <= 6'd32;
    else
      credit <= credit + {5'd0, wd_valid} - {5'd0, fire};
  end

  // SLOT TABLE AND RETURN MASKS
  // Slot table entries are written at each pick before any return can reach the slot and need no reset.
  // A beat is writable once all four slices have returned their quarter. The sweep mask lets each beat win
  // at most once until every writable beat has had its turn, which bounds the wait of every slot.
  wire [127:0]  writable;
  wire [127:0]  sweep;
  wire [127:0]  grant;
  wire [6:0]    grant_index;
  wire [127:0]  finished;
  wire [31:0]   failed;
  wire [255:0]  record;
  wire [1343:0] destination;
  wire          wrapped = ~(|(writable & sweep));

  // Return decoders
  wire [511:0] return_select;    // port p at bits [128*p+127:128*p], indexed by {slot, beat}
  wire [127:0] failure_select;   // port p at bits [32*p+31:32*p]

  genvar p;
  genvar s;
  genvar b;

  generate
    for (p = 0; p < 4; p = p + 1) begin : port
      cce_seq_decode #(
        .HIGH (5),
        .LOW  (2)
      ) u_return (
        .enable (ret_valid[p]),
        .index  ({ret_slot[5*p +: 5], ret_beat[2*p +: 2]}),
        .select (return_select[128*p +: 128])
      );

      cce_seq_decode #(
        .HIGH (3),
        .LOW  (2)
      ) u_failure (
        .enable (ret_valid[p] & ret_error[p]),
        .index  (ret_slot[5*p +: 5]),
        .select (failure_select[32*p +: 32])
      );
    end
  endgenerate

  generate
    for (s = 0; s < 32; s = s + 1) begin : slot
      localparam [4:0] INDEX = s;

      wire       clear = slot_write & (slot_index == INDEX);
      wire       fails = failure_select[s] | failure_select[32+s] | failure_select[64+s] | failure_select[96+s];
      wire       entry_clock;
      reg        failed_bit;
      reg [7:0]  record_index;
      reg [41:0] destination_line;

      // Slot table entry
      cce_icg u_gate (
        .clk     (clk),
        .en      (clear),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        record_index <= slot_record;
        destination_line <= slot_destination;
      end

      assign record[8*s +: 8] = record_index;
      assign destination[42*s +: 42] = destination_line;

      always @(posedge clk) begin
        if (clear)
          failed_bit <= 1'b0;
        else if (fails)
          failed_bit <= 1'b1;
      end

      assign failed[s] = failed_bit;

      for (b = 0; b < 4; b = b + 1) begin : beat
        reg        done;
        reg  [3:0] mask;
        reg        sweep_bit;
        wire [3:0] hit = {return_select[384+4*s+b], return_select[256+4*s+b], return_select[128+4*s+b], return_select[4*s+b]};
        wire       take = grant[4*s+b] & credit_held;

        always @(posedge clk) begin
          if (!rst_n)
            mask <= 4'd0;
          else if (take)
            mask <= 4'd0;
          else
            mask <= mask | hit;
        end

        always @(posedge clk) begin
          if (clear)
            done <= 1'b0;
          else if (take)
            done <= 1'b1;
        end

        always @(posedge clk) begin
          if (!rst_n)
            sweep_bit <= 1'b1;
          else if (fire)
            sweep_bit <= ~grant[4*s+b] & (wrapped | sweep_bit);
        end

        assign writable[4*s+b] = &mask;
        assign sweep[4*s+b] = sweep_bit;
        assign finished[4*s+b] = done;
      end
    end
  endgenerate

  // WRITABLE BEAT PICK
  cce_seq_pick #(
    .GROUP_BITS (3)
  ) u_pick (
    .request (writable),
    .start   (sweep),
    .any     (pick_any),
    .grant   (grant),
    .index   (grant_index)
  );

  reg       pick_valid;
  reg [6:0] pick_index;

  always @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= fire;
  end

  always @(posedge clk) begin
    pick_index <= grant_index;
  end

  // SLOT LOOKUP
  // The fourth beat of a slot sees all four done bits here, because each take sets its bit a cycle earlier.
  wire [4:0] pick_slot = pick_index[6:2];

  reg        lookup_valid;
  reg [4:0]  lookup_slot;
  reg [1:0]  lookup_beat;
  reg        lookup_last;
  reg        lookup_error;
  reg [7:0]  lookup_record;
  reg [41:0] lookup_destination;

  always @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= pick_valid;
  end

  always @(posedge clk) begin
    lookup_slot <= pick_slot;
    lookup_beat <= pick_index[1:0];
    lookup_last <= &finished[4*pick_slot +: 4];
    lookup_error <= failed[pick_slot];
    lookup_record <= record[8*pick_slot +: 8];
    lookup_destination <= destination[42*pick_slot +: 42];
  end

  // WRITE COMMAND
  always @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= lookup_valid;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_line <= 42'd0;
      wr_slot <= 5'd0;
      wr_beat <= 2'd0;
      wr_last <= 1'b0;
    end else if (lookup_valid) begin
      wr_line <= lookup_destination + {40'd0, lookup_beat};
      wr_slot <= lookup_slot;
      wr_beat <= lookup_beat;
      wr_last <= lookup_last;
    end
  end

  // ACKNOWLEDGEMENT ORDER
  // Acknowledgements return in write order, so the one for a record's fourth write is also its last.
  reg  [4:0]   order_write;
  reg  [4:0]   order_read;
  wire [319:0] order;

  always @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 5'd0;
      order_read <= 5'd0;
    end else begin
      order_write <= order_write + {4'd0, lookup_valid};
      order_read <= order_read + {4'd0, wd_valid};
    end
  end

  genvar e;

  generate
    for (e = 0; e < 32; e = e + 1) begin : order_entry
      localparam [4:0] INDEX = e;

      wire      entry_clock;
      reg [9:0] entry;

      cce_icg u_gate (
        .clk     (clk),
        .en      (lookup_valid & (order_write == INDEX)),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= {lookup_error, lookup_last, lookup_record};
      end

      assign order[10*e +: 10] = entry;
    end
  endgenerate

  wire [9:0] order_head = order[10*order_read +: 10];

  assign written = wd_valid & order_head[8];
  assign written_record = order_head[7:0];
  assign written_error = order_head[9];

  assign active = pick_valid | lookup_valid | wr_valid | (credit != 6'd32);

endmodule
