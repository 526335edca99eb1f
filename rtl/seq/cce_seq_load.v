// Phase two: inbound chunk slots, the record read and the load command.
module cce_seq_load (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pick_any,
  input  wire        pick_valid,
  input  wire [7:0]  pick_record,
  output wire        pick_allow,
  output wire        read_even,
  output wire        read_odd,
  output wire [6:0]  read_address,
  input  wire [61:0] even_word,
  input  wire [61:0] odd_word,
  output wire [3:0]  load_index,
  input  wire [11:0] load_group,
  input  wire [3:0]  lc_free,
  input  wire        slot_release,
  input  wire [4:0]  release_slot,
  output reg         lc_valid,
  output reg  [11:0] lc_group,
  output reg  [15:0] lc_chunk,
  output reg  [7:0]  lc_record,
  output reg  [4:0]  lc_slot,
  output wire        slot_write,
  output wire [4:0]  slot_index,
  output wire [7:0]  slot_record,
  output wire [41:0] slot_destination,
  output wire        active
);

  // SLOT FREE MAP
  reg  [31:0] free;
  wire        free_any;
  wire [31:0] free_first;
  wire [4:0]  free_index;

  cce_seq_find #(
    .BITS (5)
  ) u_slot (
    .request (free),
    .any     (free_any),
    .grant   (free_first),
    .index   (free_index)
  );

  // LOAD COMMAND CREDITS
  wire [3:0] credit_held;
  wire       fire;

  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : slice
      reg [3:0] credit;

      always @(posedge clk) begin
        if (!rst_n)
          credit <= 4'd8;
        else
          credit <= credit + {3'd0, lc_free[i]} - {3'd0, fire};
      end

      assign credit_held[i] = credit != 4'd0;
    end
  endgenerate

  // PICK GRANT
  assign pick_allow = free_any & (&credit_held);

  assign fire = pick_any & pick_allow;

  wire [31:0] released = {31'd0, slot_release} << release_slot;

  always @(posedge clk) begin
    if (!rst_n)
      free <= {32{1'b1}};
    else
      free <= (free & ~(free_first & {32{fire}})) | released;
  end

  reg [4:0] pick_slot;

  always @(posedge clk) begin
    pick_slot <= free_index;
  end

  // RECORD READ
  assign read_even = pick_valid & ~pick_record[0];
  assign read_odd = pick_valid & pick_record[0];
  assign read_address = pick_record[7:1];

  reg       read_valid;
  reg [7:0] read_record;
  reg [4:0] read_slot;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= pick_valid;
  end

  always @(posedge clk) begin
    read_record <= pick_record;
    read_slot <= pick_slot;
  end

  wire [61:0] word = read_record[0] ? odd_word : even_word;

  assign load_index = word[61:58];

  // Slot table entry
  assign slot_write = read_valid;
  assign slot_index = read_slot;
  assign slot_record = read_record;
  assign slot_destination = word[41:0];

  // COMMAND REGISTER
  reg        command_valid;
  reg [11:0] command_group;
  reg [15:0] command_chunk;
  reg [7:0]  command_record;
  reg [4:0]  command_slot;

  always @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= read_valid;
  end

  always @(posedge clk) begin
    command_group <= load_group;
    command_chunk <= word[57:42];
    command_record <= read_record;
    command_slot <= read_slot;
  end

  // OUTPUT
  always @(posedge clk) begin
    if (!rst_n)
      lc_valid <= 1'b0;
    else
      lc_valid <= command_valid;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lc_group <= 12'd0;
      lc_chunk <= 16'd0;
      lc_record <= 8'd0;
      lc_slot <= 5'd0;
    end else if (command_valid) begin
      lc_group <= command_group;
      lc_chunk <= command_chunk;
      lc_record <= command_record;
      lc_slot <= command_slot;
    end
  end

  assign active = pick_valid | read_valid | command_valid | lc_valid;

endmodule
