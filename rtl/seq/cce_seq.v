// Sequencer partition: descriptors, chunk records, the phase scoreboard and the NoC and slice commands.
module cce_seq (
  input  wire         clk,
  input  wire         clk_en,
  input  wire         rst_n,
  input  wire         scan_en,
  // The full reset and the scan inputs are left unread. No sequencer state outlives a core reset, and the
  // flow stitches the scan chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         rst_full_n,
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out,
  output reg          busy,
  input  wire         dsc_valid,
  input  wire [127:0] dsc_data,
  output wire         rd_valid,
  output wire [41:0]  rd_line,
  input  wire         rd_token,
  output wire         sh_valid,
  output wire [11:0]  sh_group,
  output wire [15:0]  sh_chunk,
  output wire [7:0]   sh_record,
  input  wire [3:0]   ob_free,
  output wire         lc_valid,
  output wire [11:0]  lc_group,
  output wire [15:0]  lc_chunk,
  output wire [7:0]   lc_record,
  output wire [4:0]   lc_slot,
  input  wire [3:0]   lc_free,
  input  wire [3:0]   ret_valid,
  input  wire [19:0]  ret_slot,
  input  wire [7:0]   ret_beat,
  input  wire [3:0]   ret_error,
  input  wire [3:0]   gce_valid,
  input  wire [31:0]  gce_record,
  input  wire [3:0]   gce_error,
  output wire         wr_valid,
  output wire [41:0]  wr_line,
  output wire [4:0]   wr_slot,
  output wire [1:0]   wr_beat,
  output wire         wr_last,
  input  wire         wi_valid,
  input  wire [4:0]   wi_slot,
  input  wire         wi_last,
  input  wire         wd_valid,
  output wire         cpl_valid,
  output wire [63:0]  cpl_data,
  output wire [4:0]   st_descs,
  output wire [8:0]   st_records,
  output wire [3:0]   error              // unexpected group-complete, by slice
);

  // ENTRY CLOCK GATE
  wire gclk;
  reg  rst_q;

  cce_icg u_gate (
    .clk     (clk),
    .en      (clk_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // RESET INPUT REGISTER
  // The core reset is registered before it fans out to the tables, so the port budget covers one register.
  always @(posedge gclk) begin
    rst_q <= rst_n;
  end

  assign scan_out = 4'd0;

  // INPUT REGISTERS
  reg         dsc_valid_q;
  reg [127:0] dsc_data_q;
  reg         rd_token_q;
  reg [3:0]   ob_free_q;
  reg [3:0]   lc_free_q;
  reg [3:0]   ret_valid_q;
  reg [19:0]  ret_slot_q;
  reg [7:0]   ret_beat_q;
  reg [3:0]   ret_error_q;
  reg [3:0]   gce_valid_q;
  reg [31:0]  gce_record_q;
  reg [3:0]   gce_error_q;
  reg         wi_valid_q;
  reg [4:0]   wi_slot_q;
  reg         wi_last_q;
  reg         wd_valid_q;

  always @(posedge gclk) begin
    if (!rst_q) begin
      dsc_valid_q <= 1'b0;
      rd_token_q <= 1'b0;
      ob_free_q <= 4'd0;
      lc_free_q <= 4'd0;
      ret_valid_q <= 4'd0;
      gce_valid_q <= 4'd0;
      wi_valid_q <= 1'b0;
      wd_valid_q <= 1'b0;
    end else begin
      dsc_valid_q <= dsc_valid;
      rd_token_q <= rd_token;
      ob_free_q <= ob_free;
      lc_free_q <= lc_free;
      ret_valid_q <= ret_valid;
      gce_valid_q <= gce_valid;
      wi_valid_q <= wi_valid;
      wd_valid_q <= wd_valid;
    end
  end

  always @(posedge gclk) begin
    dsc_data_q <= dsc_data;
    ret_slot_q <= ret_slot;
    ret_beat_q <= ret_beat;
    ret_error_q <= ret_error;
    gce_record_q <= gce_record;
    gce_error_q <= gce_error;
    wi_slot_q <= wi_slot;
    wi_last_q <= wi_last;
  end

  // DESCRIPTOR TABLE AND COMPLETION
  wire        next_valid;
  wire [3:0]  next_index;
  wire [41:0] next_source;
  wire [41:0] next_destination;
  wire [7:0]  next_count;
  wire [11:0] next_group;
  wire [15:0] next_chunk;
  wire        next_take;
  wire [3:0]  load_index;
  wire [11:0] load_group;
  wire        retire;
  wire        retire_error;
  wire        desc_active;

  cce_seq_desc u_desc (
    .clk              (gclk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .dsc_valid        (dsc_valid_q),
    .dsc_data         (dsc_data_q),
    .next_take        (next_take),
    .next_valid       (next_valid),
    .next_index       (next_index),
    .next_source      (next_source),
    .next_destination (next_destination),
    .next_count       (next_count),
    .next_group       (next_group),
    .next_chunk       (next_chunk),
    .load_index       (load_index),
    .load_group       (load_group),
    .retire           (retire),
    .retire_error     (retire_error),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .held             (st_descs),
    .active           (desc_active)
  );

  // PHASE ONE
  wire        alloc;
  wire [7:0]  alloc_record;
  wire        record_write;
  wire [7:0]  record_index;
  wire [63:0] record_word;
  wire        issue_active;

  cce_seq_issue u_issue (
    .clk              (gclk),
    .rst_n            (rst_q),
    .next_valid       (next_valid),
    .next_index       (next_index),
    .next_source      (next_source),
    .next_destination (next_destination),
    .next_count       (next_count),
    .next_group       (next_group),
    .next_chunk       (next_chunk),
    .next_take        (next_take),
    .rd_token         (rd_token_q),
    .ob_free          (ob_free_q),
    .retire           (retire),
    .rd_valid         (rd_valid),
    .rd_line          (rd_line),
    .sh_valid         (sh_valid),
    .sh_group         (sh_group),
    .sh_chunk         (sh_chunk),
    .sh_record        (sh_record),
    .alloc            (alloc),
    .alloc_record     (alloc_record),
    .record_write     (record_write),
    .record_index     (record_index),
    .record_word      (record_word),
    .records          (st_records),
    .active           (issue_active)
  );

  // RECORD MEMORY
  // Even record indices live in the even memory. A word is written one cycle after its record is taken, and
  // the pick can read it in that cycle only if the record were picked as it is written, which cannot happen
  // because a record needs four group-completes that follow its stores.
  wire        read_even;
  wire        read_odd;
  wire [6:0]  read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] even_word;
  wire [63:0] odd_word;
  /* verilator lint_on UNUSEDSIGNAL */

  cce_ram_128x64 u_even (
    .clk     (gclk),
    .wr_en   (record_write & ~record_index[0]),
    .wr_addr (record_index[7:1]),
    .wr_data (record_word),
    .rd_en   (read_even),
    .rd_addr (read_address),
    .rd_data (even_word)
  );

  cce_ram_128x64 u_odd (
    .clk     (gclk),
    .wr_en   (record_write & record_index[0]),
    .wr_addr (record_index[7:1]),
    .wr_data (record_word),
    .rd_en   (read_odd),
    .rd_addr (read_address),
    .rd_data (odd_word)
  );

  // SCOREBOARD AND PICK
  wire       pick_allow;
  wire       pick_any;
  wire       pick_valid;
  wire [7:0] pick_record;
  wire       written;
  wire [7:0] written_record;
  wire       written_error;
  wire       board_active;

  cce_seq_board u_board (
    .clk            (gclk),
    .rst_n          (rst_q),
    .alloc          (alloc),
    .alloc_record   (alloc_record),
    .gce_valid      (gce_valid_q),
    .gce_record     (gce_record_q),
    .gce_error      (gce_error_q),
    .pick_allow     (pick_allow),
    .pick_any       (pick_any),
    .pick_valid     (pick_valid),
    .pick_record    (pick_record),
    .written        (written),
    .written_record (written_record),
    .written_error  (written_error),
    .retire         (retire),
    .retire_error   (retire_error),
    .error          (error),
    .active         (board_active)
  );

  // PHASE TWO
  wire        slot_write;
  wire [4:0]  slot_index;
  wire [7:0]  slot_record;
  wire [41:0] slot_destination;
  wire        load_active;

  cce_seq_load u_load (
    .clk              (gclk),
    .rst_n            (rst_q),
    .pick_any         (pick_any),
    .pick_valid       (pick_valid),
    .pick_record      (pick_record),
    .pick_allow       (pick_allow),
    .read_even        (read_even),
    .read_odd         (read_odd),
    .read_address     (read_address),
    .even_word        (even_word[61:0]),
    .odd_word         (odd_word[61:0]),
    .load_index       (load_index),
    .load_group       (load_group),
    .lc_free          (lc_free_q),
    .slot_release     (wi_valid_q & wi_last_q),
    .release_slot     (wi_slot_q),
    .lc_valid         (lc_valid),
    .lc_group         (lc_group),
    .lc_chunk         (lc_chunk),
    .lc_record        (lc_record),
    .lc_slot          (lc_slot),
    .slot_write       (slot_write),
    .slot_index       (slot_index),
    .slot_record      (slot_record),
    .slot_destination (slot_destination),
    .active           (load_active)
  );

  // WRITE-BACK
  wire write_active;

  cce_seq_write u_write (
    .clk              (gclk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .ret_valid        (ret_valid_q),
    .ret_slot         (ret_slot_q),
    .ret_beat         (ret_beat_q),
    .ret_error        (ret_error_q),
    .slot_write       (slot_write),
    .slot_index       (slot_index),
    .slot_record      (slot_record),
    .slot_destination (slot_destination),
    .wd_valid         (wd_valid_q),
    .wr_valid         (wr_valid),
    .wr_line          (wr_line),
    .wr_slot          (wr_slot),
    .wr_beat          (wr_beat),
    .wr_last          (wr_last),
    .written          (written),
    .written_record   (written_record),
    .written_error    (written_error),
    .active           (write_active)
  );

  // BUSY
  wire credits_active = rd_token_q | (|ob_free_q) | (|lc_free_q);
  wire events_active = dsc_valid_q | (|ret_valid_q) | (|gce_valid_q) | wi_valid_q | wd_valid_q;

  always @(posedge gclk) begin
    if (!rst_q)
      busy <= 1'b0;
    else
      busy <= credits_active | events_active | desc_active | issue_active | board_active | load_active | write_active;
  end

endmodule
