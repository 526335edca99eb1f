module volery_cce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int     MAX_SHARES  = 512;
  localparam int     MAX_CHUNKS  = 4096;
  localparam int     POOL        = 512;
  localparam int     RING        = 1024;
  localparam int     MAX_CYCLES  = 40000;
  localparam int     PEERS       = 3;
  localparam int     REACH       = 8;       // cycles from a reset pin's edge to its effect inside the block
  localparam int     GC_CREDITS  = 8;
  localparam int     CHANNELS    = 10;
  localparam int     CREDIT_READ       = 0;
  localparam int     CREDIT_WRITE       = 1;
  localparam int     CREDIT_STORE       = 2;
  localparam int     CREDIT_LOAD       = 6;
  localparam longint LINE_MASK   = 64'h0000_03FF_FFFF_FFFF;

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_GENERATION  = 12'h00C;
  localparam bit [11:0] REG_DESC_COUNT  = 12'h010;
  localparam bit [11:0] REG_CPL_COUNT   = 12'h014;
  localparam bit [11:0] REG_STALE_COUNT = 12'h018;
  localparam bit [11:0] REG_ERROR_COUNT = 12'h01C;
  localparam bit [11:0] REG_PARAMS      = 12'h020;

  // PORTS
  reg          clk;
  reg          rst_core_n;
  reg          rst_ctrl_n;
  reg          rst_full_n;
  wire         ctrl_phase;
  reg          scan_mode;
  reg          scan_en;
  reg  [23:0]  scan_in;
  wire [23:0]  scan_out;

  reg          desc_valid;
  wire         desc_ready;
  reg  [127:0] desc_data;
  wire         cpl_valid;
  reg          cpl_ready;
  wire [63:0]  cpl_data;

  wire         noc_rd_valid;
  wire [47:0]  noc_rd_addr;
  reg          noc_rd_credit;
  reg          noc_rdata_valid;
  reg  [511:0] noc_rdata;
  wire         noc_wr_valid;
  wire [47:0]  noc_wr_addr;
  wire [511:0] noc_wr_data;
  reg          noc_wr_credit;
  reg          noc_wr_done;

  wire [3:0]   st_valid;
  wire [63:0]  st_hdr [4];
  wire [127:0] st_data [4];
  reg  [3:0]   st_credit;
  wire [3:0]   ld_valid;
  wire [63:0]  ld_hdr [4];
  reg  [3:0]   ld_credit;
  reg  [3:0]   rsp_valid;
  reg  [6:0]   rsp_tag [4];
  reg  [15:0]  rsp_hdr [4];
  reg  [127:0] rsp_data [4];
  reg  [3:0]   gc_valid;
  reg  [15:0]  gc_hdr [4];
  wire [3:0]   gc_credit;

  reg          axil_awvalid;
  wire         axil_awready;
  reg  [11:0]  axil_awaddr;
  reg  [2:0]   axil_awprot;
  reg          axil_wvalid;
  wire         axil_wready;
  reg  [31:0]  axil_wdata;
  reg  [3:0]   axil_wstrb;
  wire         axil_bvalid;
  reg          axil_bready;
  wire [1:0]   axil_bresp;
  reg          axil_arvalid;
  wire         axil_arready;
  reg  [11:0]  axil_araddr;
  reg  [2:0]   axil_arprot;
  wire         axil_rvalid;
  reg          axil_rready;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;

  // DESIGN
  volery_cce dut (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_ctrl_n       (rst_ctrl_n),
    .rst_full_n       (rst_full_n),
    .ctrl_phase       (ctrl_phase),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .noc_rd_valid     (noc_rd_valid),
    .noc_rd_addr      (noc_rd_addr),
    .noc_rd_credit    (noc_rd_credit),
    .noc_rdata_valid  (noc_rdata_valid),
    .noc_rdata        (noc_rdata),
    .noc_wr_valid     (noc_wr_valid),
    .noc_wr_addr      (noc_wr_addr),
    .noc_wr_data      (noc_wr_data),
    .noc_wr_credit    (noc_wr_credit),
    .noc_wr_done      (noc_wr_done),
    .lnk0_st_valid    (st_valid[0]),
    .lnk0_st_hdr      (st_hdr[0]),
    .lnk0_st_data     (st_data[0]),
    .lnk0_st_credit   (st_credit[0]),
    .lnk0_ld_valid    (ld_valid[0]),
    .lnk0_ld_hdr      (ld_hdr[0]),
    .lnk0_ld_credit   (ld_credit[0]),
    .lnk0_rsp_valid   (rsp_valid[0]),
    .lnk0_rsp_tag     (rsp_tag[0]),
    .lnk0_rsp_hdr     (rsp_hdr[0]),
    .lnk0_rsp_data    (rsp_data[0]),
    .lnk0_gc_valid    (gc_valid[0]),
    .lnk0_gc_hdr      (gc_hdr[0]),
    .lnk0_gc_credit   (gc_credit[0]),
    .lnk1_st_valid    (st_valid[1]),
    .lnk1_st_hdr      (st_hdr[1]),
    .lnk1_st_data     (st_data[1]),
    .lnk1_st_credit   (st_credit[1]),
    .lnk1_ld_valid    (ld_valid[1]),
    .lnk1_ld_hdr      (ld_hdr[1]),
    .lnk1_ld_credit   (ld_credit[1]),
    .lnk1_rsp_valid   (rsp_valid[1]),
    .lnk1_rsp_tag     (rsp_tag[1]),
    .lnk1_rsp_hdr     (rsp_hdr[1]),
    .lnk1_rsp_data    (rsp_data[1]),
    .lnk1_gc_valid    (gc_valid[1]),
    .lnk1_gc_hdr      (gc_hdr[1]),
    .lnk1_gc_credit   (gc_credit[1]),
    .lnk2_st_valid    (st_valid[2]),
    .lnk2_st_hdr      (st_hdr[2]),
    .lnk2_st_data     (st_data[2]),
    .lnk2_st_credit   (st_credit[2]),
    .lnk2_ld_valid    (ld_valid[2]),
    .lnk2_ld_hdr      (ld_hdr[2]),
    .lnk2_ld_credit   (ld_credit[2]),
    .lnk2_rsp_valid   (rsp_valid[2]),
    .lnk2_rsp_tag     (rsp_tag[2]),
    .lnk2_rsp_hdr     (rsp_hdr[2]),
    .lnk2_rsp_data    (rsp_data[2]),
    .lnk2_gc_valid    (gc_valid[2]),
    .lnk2_gc_hdr      (gc_hdr[2]),
    .lnk2_gc_credit   (gc_credit[2]),
    .lnk3_st_valid    (st_valid[3]),
    .lnk3_st_hdr      (st_hdr[3]),
    .lnk3_st_data     (st_data[3]),
    .lnk3_st_credit   (st_credit[3]),
    .lnk3_ld_valid    (ld_valid[3]),
    .lnk3_ld_hdr      (ld_hdr[3]),
    .lnk3_ld_credit   (ld_credit[3]),
    .lnk3_rsp_valid   (rsp_valid[3]),
    .lnk3_rsp_tag     (rsp_tag[3]),
    .lnk3_rsp_hdr     (rsp_hdr[3]),
    .lnk3_rsp_data    (rsp_data[3]),
    .lnk3_gc_valid    (gc_valid[3]),
    .lnk3_gc_hdr      (gc_hdr[3]),
    .lnk3_gc_credit   (gc_credit[3]),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_awprot      (axil_awprot),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_arprot      (axil_arprot),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp)
  );

  // RUN STATE
  string     test_name;
  real       period_ns;
  longint    cycle;
  int        errors;
  int        max_errors;
  longint    max_cycles;
  bit [63:0] random_state;
  int        seed;

  // knobs
  int  gc_delay;
  int  ld_delay;
  int  gc_shuffle;
  int  gc_slow_port;
  int  gc_slow_max;
  int  ld_shuffle;
  int  ld_lag;             // extra return delay of one lagging port for each chunk and beat
  int  rd_latency;
  int  wr_latency;
  int  burst_gap;
  int  cpl_mode;           // 0 always ready, 1 random, 2 held low
  bit  switch_hold;        // the switch holds every group-complete and load return
  bit [3:0] hold_ports;    // the same for some ports only
  bit  gc_hold_all;
  bit  desc_pause;
  bit  axi_ready_random;
  bit  expect_silence;
  int  load_tags;
  int  tag_entries;
  int  twice_delay;
  bit  twice_all;          // every chunk gets a duplicate group-complete while another port lags

  // shares
  longint share_source [MAX_SHARES];
  longint share_dest [MAX_SHARES];
  int     share_count [MAX_SHARES];
  int     share_group [MAX_SHARES];
  int     share_base [MAX_SHARES];
  int     share_tag [MAX_SHARES];
  int     share_first [MAX_SHARES];
  int     share_gen [MAX_SHARES];
  int     share_state [MAX_SHARES];       // 0 queued, 1 accepted, 2 completed, 3 dropped
  longint share_offer_from [MAX_SHARES];
  longint share_accepted [MAX_SHARES];
  longint share_cpl_seen [MAX_SHARES];
  longint share_cpl_taken [MAX_SHARES];
  longint share_cpl_cycles [MAX_SHARES];
  int     share_acks [MAX_SHARES];
  bit     share_error [MAX_SHARES];
  int     share_total;
  longint source_next;
  longint dest_next;
  int     group_base [int];
  int     desc_queue [MAX_SHARES];
  int     desc_head;
  int     desc_tail;
  int     cpl_queue [MAX_SHARES];
  int     cpl_head;
  int     cpl_tail;

  // chunks, by global index in acceptance order
  int     chunk_share [MAX_CHUNKS];
  int     chunk_index [MAX_CHUNKS];
  int     chunk_group [MAX_CHUNKS];
  int     chunk_address [MAX_CHUNKS];
  int     chunk_gen [MAX_CHUNKS];
  int     chunk_epoch [MAX_CHUNKS];
  int     chunk_record [MAX_CHUNKS];
  bit     chunk_dropped [MAX_CHUNKS];
  bit     chunk_read [MAX_CHUNKS];
  int     chunk_stores [MAX_CHUNKS];
  longint chunk_first_store [MAX_CHUNKS];
  longint chunk_last_store [MAX_CHUNKS];
  int     chunk_gc_mask [MAX_CHUNKS];
  longint chunk_gc_last [MAX_CHUNKS];
  int     chunk_next_load [MAX_CHUNKS][4];
  int     chunk_loads [MAX_CHUNKS];
  longint chunk_first_load [MAX_CHUNKS];
  int     chunk_returns [MAX_CHUNKS];
  int     chunk_writes [MAX_CHUNKS];
  int     chunk_acks [MAX_CHUNKS];
  bit     chunk_gc_hold [MAX_CHUNKS];
  int     chunk_gc_status [MAX_CHUNKS][4];
  int     chunk_gc_extra [MAX_CHUNKS][4];
  bit     chunk_gc_partial [MAX_CHUNKS][4];  // a port's group-complete of a chunk that a reset cut short
  int     chunk_gc_twice [MAX_CHUNKS];    // port that sends a duplicate group-complete, or -1
  int     next_global;
  int     epoch_first;
  int     epoch;
  int     current_gen;

  // stream pointers
  int store_chunk [4];
  int store_beat [4];
  int read_chunk;
  int read_beat;

  // switch state
  int         live_chunks [int];
  bit [127:0] reduced [longint];
  int         record_owner [256];
  int         rsp_status_injected [int];
  int         rsp_record_injected [int];
  int         ready_list [POOL];
  int         ready_size;
  bit         tag_busy [4][128];
  int         outstanding [4];
  int         max_outstanding [4];

  longint gc_pool_due [4][POOL];
  longint gc_pool_order [4][POOL];
  int     gc_pool_chunk [4][POOL];
  int     gc_pool_hdr [4][POOL];
  int     gc_pool_kind [4][POOL];      // 0 chunk, 1 unexpected, 2 stale
  int     gc_pool_size [4];

  longint     return_pool_due [4][POOL];
  longint     return_pool_order [4][POOL];
  int         return_pool_chunk [4][POOL];
  int         return_pool_tag [4][POOL];
  int         return_pool_hdr [4][POOL];
  bit [127:0] return_pool_data [4][POOL];
  int         return_pool_kind [4][POOL];  // 0 load, 1 unknown tag, 2 stale
  int         return_pool_epoch [4][POOL];
  int         return_pool_size [4];
  longint     pool_order;

  int     controller_credits [4];
  longint controller_sent [4][64];
  int     controller_head [4];
  int     controller_tail [4];

  int     current_gc_kind [4];
  int     current_gc_chunk [4];
  int     current_rsp_kind [4];
  int     current_rsp_chunk [4];
  int     current_rsp_tag [4];
  int     current_rsp_epoch [4];
  int     current_ack_item;

  // NoC state
  longint read_queue_due [RING];
  longint read_queue_line [RING];
  int     read_queue_head;
  int     read_queue_tail;
  longint read_queue_last;
  longint ack_queue_due [RING];
  int     ack_queue_item [RING];
  int     ack_queue_head;
  int     ack_queue_tail;
  longint ack_queue_last;
  int     line_owner [longint];
  int     lines_written;

  // credit channels
  longint credit_due [CHANNELS][RING];
  int     credit_head [CHANNELS];
  int     credit_tail [CHANNELS];
  int     credit_mode [CHANNELS];      // 0 prompt, 1 withheld, 2 bursts
  int     credit_grant [CHANNELS];
  int     credit_initial [CHANNELS];
  int     credit_held [CHANNELS];
  int     credit_delay [CHANNELS];
  longint credit_burst_next [CHANNELS];
  int     credit_burst_left [CHANNELS];
  bit     credit_pulse [CHANNELS];

  // resets
  bit     request_full_reset;
  bit     request_full_release;
  bit     request_core_reset;
  bit     request_core_release;
  bit     request_ctrl_reset;
  bit     request_ctrl_release;
  longint core_low_at;
  longint ctrl_low_at;
  longint core_drop_at;
  bit     full_ignore;
  longint grant_at;
  longint phase_check_from;
  bit     phase_last;
  longint drain_end;
  longint open_from;
  longint open_until;
  int     owed_reads_at_reset;
  int     owed_writes_at_reset;

  // intake and completion
  bit     intake_on;
  longint intake_grace;
  bit     desc_taken;
  bit     cpl_wait;
  bit [63:0] cpl_last_data;
  longint cpl_ready_low_last;

  // transfers at the pins since the counters' last clear
  int     pin_descs;
  int     pin_cpls;
  longint pin_desc_at;          // cycle of the last of each
  longint pin_cpl_at;
  longint desc_valid_from;      // first cycle of the present desc_valid
  bit     desc_valid_last;
  longint core_fall_edge;       // first rising edge that finds rst_core_n low
  bit     core_pin_last;

  // expected register values
  int expected_desc_count;
  int expected_cpl_count;
  int expected_stale;
  int expected_stale_open;
  int expected_error;
  int stale_gc_sent;
  int stale_rsp_sent;
  int returns_in_reset [4];

  // occupancy seen at the ports
  int records_seen;
  int records_seen_max;
  int records_seen_min;
  int slot_list [POOL];
  int slots_used;
  int staged_max [4];      // lines read for a port and not yet stored on it
  int writes_out_max;
  int loads_sent [4];
  int alias_seen;
  int ready_out_of_order;

  // activity by cycle
  byte stores_at [MAX_CYCLES];
  byte returns_at [MAX_CYCLES];
  byte loads_at [MAX_CYCLES];
  bit  desc_ready_at [MAX_CYCLES];

  // AXI4-Lite master
  bit        axi_op_write [64];
  bit [11:0] axi_op_addr [64];
  bit [31:0] axi_op_wdata [64];
  bit [3:0]  axi_op_strb [64];
  int        axi_op_order [64];     // 0 together, 1 address first, 2 data first
  bit [31:0] axi_op_rdata [64];
  bit [1:0]  axi_op_resp [64];
  longint    axi_op_cycle [64];
  bit        axi_op_done [64];
  int        axi_op_head;
  int        axi_op_tail;
  int        axi_state;             // 0 idle, 1 write, 2 read
  int        axi_slot;
  bit        axi_aw_on;
  bit        axi_w_on;
  bit        axi_ar_on;
  bit        axi_aw_done;
  bit        axi_w_done;
  bit        axi_ar_done;
  longint    axi_start;
  bit        axi_b_wait;
  bit        axi_r_wait;
  bit [1:0]  axi_last_bresp;
  bit [1:0]  axi_last_rresp;
  bit [31:0] axi_last_rdata;
  bit        poll_on;
  int        poll_records_max;
  int        poll_descs_max;

  // next values of the bench's outputs
  bit         next_rdata_valid;
  bit [511:0] next_rdata;
  bit         next_wr_done;
  bit [3:0]   next_gc_valid;
  bit [15:0]  next_gc_hdr [4];
  bit [3:0]   next_rsp_valid;
  bit [6:0]   next_rsp_tag [4];
  bit [15:0]  next_rsp_hdr [4];
  bit [127:0] next_rsp_data [4];
  bit         next_desc_valid;
  bit [127:0] next_desc_data;
  bit         next_cpl_ready;
  bit         next_awvalid;
  bit [11:0]  next_awaddr;
  bit         next_wvalid;
  bit [31:0]  next_wdata;
  bit [3:0]   next_wstrb;
  bit         next_arvalid;
  bit [11:0]  next_araddr;
  bit         next_bready;
  bit         next_rready;

  // figures
  real figure_start_ns;
  real figure_end_ns;
  longint figure_from;
  longint figure_to;

  // local memory written back
  bit [511:0] memory_line [longint];   // lines written, each taken in at its acknowledgement
  longint     memory_write_line [RING];
  bit [511:0] memory_write_data [RING];
  int         memory_write_head;
  int         memory_write_tail;
  bit         read_queue_written [RING];
  bit [511:0] read_queue_data [RING];
  bit [511:0] read_data [int];         // line returned for chunk g beat b, by g * 4 + b, where it was written

  // store command queue seen at the ports
  int chunks_open_max [4];             // chunks with a NoC read issued and a store beat still to leave the port

  // UTILITIES
  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, what);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int n);
    if (n <= 1)
      return 0;
    return int'(random_word() % n);
  endfunction

  function automatic bit [31:0] hash32(input bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic bit [127:0] random128();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // DATA
  function automatic bit [127:0] source_quarter(input longint line, input int port);
    bit [127:0] q;
    bit [41:0]  l;
    l = line[41:0];
    for (int j = 0; j < 4; j++)
      q[32*j +: 32] = hash32({l, 6'(4 * port + j), 16'h51CE});
    return q;
  endfunction

  function automatic bit [511:0] source_line(input longint line);
    bit [511:0] d;
    for (int i = 0; i < 4; i++)
      d[128*i +: 128] = source_quarter(line, i);
    return d;
  endfunction

  function automatic bit [127:0] peer_quarter(input int port, input int group, input int chunk, input int beat, input int peer);
    bit [127:0] q;
    for (int j = 0; j < 4; j++)
      q[32*j +: 32] = hash32({8'hA7, 2'(peer), 2'(port), 2'(j), 12'(group), 16'(chunk), 2'(beat), 20'h0});
    return q;
  endfunction

  function automatic bit [127:0] reduce_quarter(input bit [127:0] local_part, input int port, input int group, input int chunk, input int beat);
    bit [127:0] s;
    bit [127:0] p;
    s = local_part;
    for (int k = 1; k <= PEERS; k++) begin
      p = peer_quarter(port, group, chunk, beat, k);
      for (int j = 0; j < 4; j++)
        s[32*j +: 32] = s[32*j +: 32] + p[32*j +: 32];
    end
    return s;
  endfunction

  function automatic longint chunk_source_line(input int g, input int beat);
    return (share_source[chunk_share[g]] + 4 * chunk_index[g] + beat) & LINE_MASK;
  endfunction

  function automatic longint chunk_dest_line(input int g, input int beat);
    return (share_dest[chunk_share[g]] + 4 * chunk_index[g] + beat) & LINE_MASK;
  endfunction

  // What the NoC returned for a chunk's line, which is a written line where the share read one
  function automatic bit [127:0] chunk_source_quarter(input int g, input int beat, input int port);
    if (read_data.exists(g * 4 + beat))
      return read_data[g * 4 + beat][128*port +: 128];
    return source_quarter(chunk_source_line(g, beat), port);
  endfunction

  function automatic bit [511:0] expected_line(input int g, input int beat);
    bit [511:0] d;
    for (int i = 0; i < 4; i++)
      d[128*i +: 128] = reduce_quarter(chunk_source_quarter(g, beat, i), i, chunk_group[g], chunk_address[g], beat);
    return d;
  endfunction

  function automatic int chunk_key(input int group, input int chunk);
    return (group << 16) | (chunk & 16'hFFFF);
  endfunction

  function automatic longint reduced_key(input int port, input int group, input int chunk, input int beat);
    return (longint'(port) << 32) | (longint'(group) << 18) | (longint'(chunk & 16'hFFFF) << 2) | longint'(beat);
  endfunction

  function automatic bit [127:0] descriptor(input int s);
    return {8'(share_tag[s]), 16'(share_base[s]), 12'(share_group[s]), 8'(share_count[s] - 1), share_dest[s][41:0], share_source[s][41:0]};
  endfunction

  // INITIAL STATE
  task automatic clear_state();
    cycle = 0;
    errors = 0;
    gc_delay = 40;
    ld_delay = 40;
    gc_shuffle = 0;
    gc_slow_port = -1;
    gc_slow_max = 0;
    ld_shuffle = 0;
    ld_lag = 0;
    twice_delay = 21;
    twice_all = 0;
    rd_latency = 16;
    wr_latency = 8;
    burst_gap = 60;
    cpl_mode = 0;
    switch_hold = 0;
    hold_ports = 0;
    gc_hold_all = 0;
    desc_pause = 0;
    axi_ready_random = 0;
    expect_silence = 0;
    load_tags = 96;
    tag_entries = 100;
    share_total = 0;
    source_next = 42'h001_0000_0000;
    dest_next = 42'h100_0000_0000;
    desc_head = 0;
    desc_tail = 0;
    cpl_head = 0;
    cpl_tail = 0;
    for (int s = 0; s < MAX_SHARES; s++) begin
      share_state[s] = 0;
      share_error[s] = 0;
      share_acks[s] = 0;
      share_offer_from[s] = 0;
      share_accepted[s] = -1;
      share_cpl_seen[s] = -1;
      share_cpl_taken[s] = -1;
      share_cpl_cycles[s] = -1;
    end
    for (int g = 0; g < MAX_CHUNKS; g++) begin
      chunk_gc_hold[g] = 0;
      chunk_gc_twice[g] = -1;
      for (int i = 0; i < 4; i++) begin
        chunk_gc_status[g][i] = 0;
        chunk_gc_extra[g][i] = 0;
      end
    end
    next_global = 0;
    epoch_first = 0;
    epoch = 0;
    current_gen = 0;
    read_chunk = 0;
    read_beat = 0;
    for (int i = 0; i < 4; i++) begin
      store_chunk[i] = 0;
      store_beat[i] = 0;
      max_outstanding[i] = 0;
    end
    pool_order = 0;
    lines_written = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      credit_initial[ch] = (ch < CREDIT_STORE) ? 32 : 64;
      credit_delay[ch] = 4;
      credit_mode[ch] = 0;
    end
    request_full_reset = 1;
    request_full_release = 0;
    request_core_reset = 0;
    request_core_release = 0;
    request_ctrl_reset = 0;
    request_ctrl_release = 0;
    core_low_at = -1;
    ctrl_low_at = -1;
    core_drop_at = -1;
    full_ignore = 0;
    grant_at = -1;
    phase_check_from = MAX_CYCLES;
    phase_last = 0;
    drain_end = -1;
    open_from = -1;
    open_until = -1;
    owed_reads_at_reset = 0;
    owed_writes_at_reset = 0;
    intake_on = 0;
    intake_grace = -1;
    desc_taken = 0;
    cpl_wait = 0;
    cpl_last_data = 0;
    cpl_ready_low_last = 0;
    pin_descs = 0;
    pin_cpls = 0;
    pin_desc_at = -1;
    pin_cpl_at = -1;
    desc_valid_from = -1;
    desc_valid_last = 0;
    core_fall_edge = -1;
    core_pin_last = 0;
    expected_desc_count = 0;
    expected_cpl_count = 0;
    expected_stale = 0;
    expected_stale_open = 0;
    expected_error = 0;
    stale_gc_sent = 0;
    stale_rsp_sent = 0;
    for (int i = 0; i < 4; i++)
      returns_in_reset[i] = 0;
    records_seen_max = 0;
    records_seen_min = 0;
    writes_out_max = 0;
    for (int i = 0; i < 4; i++)
      staged_max[i] = 0;
    ready_out_of_order = 0;
    alias_seen = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      stores_at[c] = 0;
      returns_at[c] = 0;
      loads_at[c] = 0;
      desc_ready_at[c] = 0;
    end
    for (int k = 0; k < 64; k++)
      axi_op_done[k] = 0;
    axi_op_head = 0;
    axi_op_tail = 0;
    poll_on = 0;
    poll_records_max = 0;
    poll_descs_max = 0;
    figure_start_ns = 0.0;
    figure_end_ns = 0.0;
    figure_from = -1;
    figure_to = -1;
    memory_write_head = 0;
    memory_write_tail = 0;
    for (int i = 0; i < 4; i++)
      chunks_open_max[i] = 0;
    clear_traffic();
  endtask

  // Everything that a full reset takes back to its start.
  task automatic clear_traffic();
    live_chunks.delete();
    reduced.delete();
    line_owner.delete();
    for (int r = 0; r < 256; r++)
      record_owner[r] = -1;
    ready_size = 0;
    records_seen = 0;
    slots_used = 0;
    for (int i = 0; i < 4; i++) begin
      loads_sent[i] = 0;
      gc_pool_size[i] = 0;
      return_pool_size[i] = 0;
      outstanding[i] = 0;
      for (int t = 0; t < 128; t++)
        tag_busy[i][t] = 0;
      controller_credits[i] = GC_CREDITS;
      controller_head[i] = 0;
      controller_tail[i] = 0;
      current_gc_kind[i] = -1;
      current_gc_chunk[i] = -1;
      current_rsp_kind[i] = -1;
      current_rsp_chunk[i] = -1;
      current_rsp_tag[i] = 0;
      current_rsp_epoch[i] = 0;
    end
    current_ack_item = -1;
    read_queue_head = 0;
    read_queue_tail = 0;
    read_queue_last = 0;
    ack_queue_head = 0;
    ack_queue_tail = 0;
    ack_queue_last = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      credit_head[ch] = 0;
      credit_tail[ch] = 0;
      credit_grant[ch] = 0;
      credit_held[ch] = 0;
      credit_burst_next[ch] = 0;
      credit_burst_left[ch] = 0;
      credit_pulse[ch] = 0;
    end
    axi_state = 0;
    axi_slot = 0;
    axi_start = 0;
    axi_last_bresp = 0;
    axi_last_rresp = 0;
    axi_last_rdata = 0;
    axi_aw_on = 0;
    axi_w_on = 0;
    axi_ar_on = 0;
    axi_b_wait = 0;
    axi_r_wait = 0;
  endtask

  // RESET EVENTS
  task automatic drop_in_flight();
    int s;
    while (cpl_head != cpl_tail) begin
      s = cpl_queue[cpl_head];
      cpl_head++;
      share_state[s] = 3;
    end
    for (int g = epoch_first; g < next_global; g++) begin
      if (share_state[chunk_share[g]] == 3 && !chunk_dropped[g]) begin
        chunk_dropped[g] = 1;
        for (int b = 0; b < 4; b++)
          if (line_owner.exists(chunk_dest_line(g, b)))
            line_owner.delete(chunk_dest_line(g, b));
        if (live_chunks.exists(chunk_key(chunk_group[g], chunk_address[g])) && live_chunks[chunk_key(chunk_group[g], chunk_address[g])] == g)
          live_chunks.delete(chunk_key(chunk_group[g], chunk_address[g]));
        for (int i = 0; i < 4; i++)
          for (int b = 0; b < 4; b++)
            if (reduced.exists(reduced_key(i, chunk_group[g], chunk_address[g], b)))
              reduced.delete(reduced_key(i, chunk_group[g], chunk_address[g], b));
      end
    end
    // Each port's switch plane completes a chunk once it holds that port's four beats, whatever the other ports
    // sent, so a chunk that a reset cut short still owes a group-complete on every port that stored it whole.
    for (int i = 0; i < 4; i++)
      for (int g = epoch_first; g < store_chunk[i]; g++)
        if (chunk_stores[g] < 16 && !chunk_gc_partial[g][i]) begin
          chunk_gc_partial[g][i] = 1;
          gc_add(i, cycle + gc_delay, g, 0, 0);
        end
    for (int r = 0; r < 256; r++)
      record_owner[r] = -1;
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 128; t++)
        tag_busy[i][t] = 0;
      outstanding[i] = 0;
      store_chunk[i] = next_global;
      store_beat[i] = 0;
    end
    read_chunk = next_global;
    read_beat = 0;
    ready_size = 0;
    records_seen = 0;
    slots_used = 0;
    epoch = epoch + 1;
    epoch_first = next_global;
    cpl_wait = 0;
  endtask

  task automatic reset_events();
    if (request_full_reset) begin
      request_full_reset = 0;
      core_low_at = cycle;
      ctrl_low_at = cycle;
      full_ignore = 1;
      drop_in_flight();
      clear_traffic();
      current_gen = 0;
      expected_desc_count = 0;
      expected_cpl_count = 0;
      pin_descs = 0;
      pin_cpls = 0;
      expected_stale = 0;
      expected_stale_open = 0;
      expected_error = 0;
      intake_on = 0;
      intake_grace = cycle + REACH + 5;
      drain_end = -1;
      phase_check_from = MAX_CYCLES;
    end
    if (request_full_release) begin
      request_full_release = 0;
      core_low_at = -1;
      ctrl_low_at = -1;
      full_ignore = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        credit_held[ch] = 0;
      for (int i = 0; i < 4; i++)
        controller_credits[i] = GC_CREDITS;
      grant_at = cycle + 16;
      phase_check_from = cycle + REACH;
    end
    if (request_core_reset) begin
      request_core_reset = 0;
      core_low_at = cycle;
      core_drop_at = cycle + REACH;
      open_from = cycle;
      open_until = MAX_CYCLES;
    end
    if (request_core_release) begin
      request_core_release = 0;
      core_low_at = -1;
      open_until = cycle + REACH;
      drain_end = cycle;
      if (read_queue_head != read_queue_tail && read_queue_due[(read_queue_tail - 1) % RING] > drain_end)
        drain_end = read_queue_due[(read_queue_tail - 1) % RING];
      if (ack_queue_head != ack_queue_tail && ack_queue_due[(ack_queue_tail - 1) % RING] > drain_end)
        drain_end = ack_queue_due[(ack_queue_tail - 1) % RING];
    end
    if (request_ctrl_reset) begin
      request_ctrl_reset = 0;
      ctrl_low_at = cycle;
      intake_on = 0;
      intake_grace = cycle + REACH + 5;
      expected_desc_count = 0;
      expected_cpl_count = 0;
      pin_descs = 0;
      pin_cpls = 0;
      expected_stale = 0;
      expected_stale_open = 0;
      expected_error = 0;
    end
    if (request_ctrl_release) begin
      request_ctrl_release = 0;
      ctrl_low_at = -1;
    end
    if (cycle == core_drop_at) begin
      owed_reads_at_reset = read_queue_tail - read_queue_head;
      owed_writes_at_reset = ack_queue_tail - ack_queue_head;
      drop_in_flight();
      current_gen = (current_gen + 1) % 4;
    end
    if (cycle == grant_at)
      for (int ch = 0; ch < CHANNELS; ch++)
        credit_grant[ch] = credit_grant[ch] + credit_initial[ch];
  endtask

  // CREDIT CHANNELS
  task automatic credit_return(input int ch, input longint due);
    credit_due[ch][credit_tail[ch] % RING] = due;
    credit_tail[ch]++;
  endtask

  task automatic credit_use(input int ch, input string what);
    if (credit_held[ch] == 0)
      fail($sformatf("%s sent without a credit", what));
    else
      credit_held[ch]--;
  endtask

  task automatic drive_credits();
    bit pulse;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      pulse = 0;
      if (full_ignore) begin
        pulse = 0;
      end else if (credit_grant[ch] > 0) begin
        pulse = 1;
        credit_grant[ch]--;
      end else if (credit_mode[ch] == 0) begin
        if (credit_head[ch] != credit_tail[ch] && credit_due[ch][credit_head[ch] % RING] <= cycle + 1) begin
          pulse = 1;
          credit_head[ch]++;
        end
      end else if (credit_mode[ch] == 2) begin
        if (credit_burst_left[ch] == 0 && cycle + 1 >= credit_burst_next[ch]) begin
          for (int k = credit_head[ch]; k != credit_tail[ch]; k++)
            if (credit_due[ch][k % RING] <= cycle + 1)
              credit_burst_left[ch]++;
          credit_burst_next[ch] = cycle + 1 + credit_burst_left[ch] + 10 + random_below(burst_gap);
        end
        if (credit_burst_left[ch] > 0) begin
          pulse = 1;
          credit_head[ch]++;
          credit_burst_left[ch]--;
        end
      end
      credit_pulse[ch] = pulse;
    end
  endtask

  task automatic observe_credits();
    if (full_ignore)
      return;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (credit_pulse[ch])
        credit_held[ch]++;
  endtask

  // NOC MODEL
  task automatic observe_noc_read();
    longint line;
    int     g;
    if (!noc_rd_valid || full_ignore)
      return;
    if (expect_silence)
      fail("NoC read request from an idle block");
    credit_use(CREDIT_READ, "NoC read");
    if (noc_rd_addr[5:0] != 0)
      fail($sformatf("NoC read address %h is not line aligned", noc_rd_addr));
    line = longint'(noc_rd_addr[47:6]);
    read_queue_last = (cycle + rd_latency > read_queue_last) ? cycle + rd_latency : read_queue_last + 1;
    read_queue_due[read_queue_tail % RING] = read_queue_last;
    read_queue_line[read_queue_tail % RING] = line;
    read_queue_tail++;
    credit_return(CREDIT_READ, read_queue_last);
    if (read_chunk >= next_global) begin
      fail($sformatf("NoC read of line %h with no share left to read", line));
      return;
    end
    g = read_chunk;
    if (line != chunk_source_line(g, read_beat))
      fail($sformatf("NoC read of line %h, expected line %h (share %0d chunk %0d beat %0d)", line, chunk_source_line(g, read_beat), chunk_share[g], chunk_index[g], read_beat));
    if (read_beat == 0 && !chunk_read[g]) begin
      chunk_read[g] = 1;
      records_seen++;
      if (records_seen > 256)
        fail("more than 256 chunks between first NoC read and last write acknowledgement");
      if (records_seen > records_seen_max)
        records_seen_max = records_seen;
    end
    read_beat++;
    if (read_beat == 4) begin
      read_beat = 0;
      read_chunk++;
    end

    // outbound slots in use
    for (int i = 0; i < 4; i++) begin
      if (staged(i) > 128)
        fail($sformatf("%0d lines read and not yet stored on port %0d, more than the 128 outbound slots", staged(i), i));
      if (staged(i) > staged_max[i])
        staged_max[i] = staged(i);
    end
  endtask

  function automatic int staged(input int port);
    return (read_chunk - store_chunk[port]) * 4 + read_beat - store_beat[port];
  endfunction

  task automatic observe_noc_write();
    longint line;
    int     item;
    int     g;
    int     b;
    if (!noc_wr_valid || full_ignore)
      return;
    if (expect_silence)
      fail("NoC write request from an idle block");
    credit_use(CREDIT_WRITE, "NoC write");
    if (noc_wr_addr[5:0] != 0)
      fail($sformatf("NoC write address %h is not line aligned", noc_wr_addr));
    line = longint'(noc_wr_addr[47:6]);
    item = -1;
    if (!line_owner.exists(line)) begin
      fail($sformatf("NoC write to line %h, which no share in flight owns or which was written before", line));
    end else begin
      item = line_owner[line];
      line_owner.delete(line);
      g = item / 4;
      b = item % 4;
      if (noc_wr_data != expected_line(g, b))
        fail($sformatf("NoC write data wrong at line %h (share %0d chunk %0d beat %0d)", line, chunk_share[g], chunk_index[g], b));
      chunk_writes[g]++;
      lines_written++;
      if (chunk_writes[g] == 4)
        slot_release(g);
    end
    ack_queue_last = (cycle + wr_latency > ack_queue_last) ? cycle + wr_latency : ack_queue_last + 1;
    ack_queue_due[ack_queue_tail % RING] = ack_queue_last;
    ack_queue_item[ack_queue_tail % RING] = item;
    ack_queue_tail++;
    credit_return(CREDIT_WRITE, ack_queue_last);
    if (ack_queue_tail - ack_queue_head > 32)
      fail($sformatf("%0d NoC writes wait for acknowledgement, more than the 32 writes in flight", ack_queue_tail - ack_queue_head));
    if (ack_queue_tail - ack_queue_head > writes_out_max)
      writes_out_max = ack_queue_tail - ack_queue_head;
  endtask

  task automatic observe_write_done();
    int g;
    int s;
    if (!noc_wr_done || full_ignore || current_ack_item < 0)
      return;
    g = current_ack_item / 4;
    s = chunk_share[g];
    chunk_acks[g]++;
    share_acks[s]++;
    if (chunk_acks[g] == 4 && !chunk_dropped[g]) begin
      records_seen--;
      if (record_owner[chunk_record[g] & 255] == g)
        record_owner[chunk_record[g] & 255] = -1;
    end
  endtask

  task automatic drive_noc();
    next_rdata_valid = 0;
    next_rdata = {random128(), random128(), random128(), random128()};
    if (!full_ignore && read_queue_head != read_queue_tail && read_queue_due[read_queue_head % RING] <= cycle + 1) begin
      next_rdata_valid = 1;
      if (read_queue_written[read_queue_head % RING])
        next_rdata = read_queue_data[read_queue_head % RING];
      else
        next_rdata = source_line(read_queue_line[read_queue_head % RING]);
      read_queue_head++;
    end
    next_wr_done = 0;
    current_ack_item = -1;
    if (!full_ignore && ack_queue_head != ack_queue_tail && ack_queue_due[ack_queue_head % RING] <= cycle + 1) begin
      next_wr_done = 1;
      current_ack_item = ack_queue_item[ack_queue_head % RING];
      ack_queue_head++;
    end
  endtask

  // SWITCH MODEL
  task automatic schedule_gc(input int g);
    int     common;
    int     late;
    longint due;
    late = -1;
    if (twice_all) begin
      chunk_gc_twice[g] = chunk_record[g] % 4;
      late = (chunk_record[g] + 1) % 4;
    end
    common = random_below(gc_shuffle + 1);
    for (int i = 0; i < 4; i++) begin
      due = cycle + gc_delay + common + chunk_gc_extra[g][i];
      if (i == gc_slow_port)
        due = due + random_below(gc_slow_max + 1);
      if (i == late)
        due = due + 30;
      gc_add(i, due, g, 0, 0);
    end
  endtask

  task automatic gc_add(input int port, input longint due, input int g, input int hdr, input int kind);
    int k;
    k = gc_pool_size[port];
    if (k >= POOL) begin
      fail("switch model group-complete pool overflow");
      return;
    end
    gc_pool_due[port][k] = due;
    gc_pool_order[port][k] = pool_order;
    gc_pool_chunk[port][k] = g;
    gc_pool_hdr[port][k] = hdr;
    gc_pool_kind[port][k] = kind;
    gc_pool_size[port] = k + 1;
    pool_order++;
  endtask

  task automatic rsp_add(input int port, input longint due, input int g, input int tag, input int hdr, input bit [127:0] data, input int kind);
    int k;
    k = return_pool_size[port];
    if (k >= POOL) begin
      fail("switch model load-return pool overflow");
      return;
    end
    return_pool_due[port][k] = due;
    return_pool_order[port][k] = pool_order;
    return_pool_chunk[port][k] = g;
    return_pool_tag[port][k] = tag;
    return_pool_hdr[port][k] = hdr;
    return_pool_data[port][k] = data;
    return_pool_kind[port][k] = kind;
    return_pool_epoch[port][k] = epoch;
    return_pool_size[port] = k + 1;
    pool_order++;
  endtask

  task automatic observe_stores();
    int        g;
    int        b;
    int        field_group;
    int        field_chunk;
    int        field_beat;
    int        field_record;
    int        field_gen;
    int        field_opcode;
    int        field_tag;
    bit [14:0] field_reserved;
    longint    key;
    for (int i = 0; i < 4; i++) begin
      if (!st_valid[i] || full_ignore)
        continue;
      if (expect_silence)
        fail($sformatf("store beat on port %0d from an idle block", i));
      credit_use(CREDIT_STORE + i, $sformatf("store beat on port %0d", i));
      stores_at[cycle]++;
      credit_return(CREDIT_STORE + i, cycle + credit_delay[CREDIT_STORE + i]);
      field_group = st_hdr[i][11:0];
      field_chunk = st_hdr[i][27:12];
      field_beat = st_hdr[i][29:28];
      field_record = st_hdr[i][37:30];
      field_gen = st_hdr[i][39:38];
      field_opcode = st_hdr[i][41:40];
      field_tag = st_hdr[i][48:42];
      field_reserved = st_hdr[i][63:49];
      if (store_chunk[i] >= read_chunk && !(store_chunk[i] == read_chunk && store_beat[i] < read_beat)) begin
        fail($sformatf("store beat on port %0d ahead of the NoC reads (header %h)", i, st_hdr[i]));
        continue;
      end
      g = store_chunk[i];
      b = store_beat[i];
      if (field_group != chunk_group[g] || field_chunk != chunk_address[g] || field_beat != b)
        fail($sformatf("store on port %0d carries group %0h chunk %0h beat %0d, expected group %0h chunk %0h beat %0d (share %0d chunk %0d)", i, field_group, field_chunk, field_beat, chunk_group[g], chunk_address[g], b, chunk_share[g], chunk_index[g]));
      if (field_gen != chunk_gen[g])
        fail($sformatf("store on port %0d carries generation %0d, expected %0d", i, field_gen, chunk_gen[g]));
      if (field_opcode != 1)
        fail($sformatf("store on port %0d carries opcode %0d", i, field_opcode));
      if (field_tag != 0 || field_reserved != 0)
        fail($sformatf("store on port %0d has nonzero tag or reserved bits (header %h)", i, st_hdr[i]));
      if (chunk_record[g] < 0) begin
        chunk_record[g] = field_record;
        if (record_owner[field_record] >= 0)
          fail($sformatf("record %0d reused while chunk %0d of share %0d still holds it", field_record, chunk_index[record_owner[field_record]], chunk_share[record_owner[field_record]]));
        record_owner[field_record] = g;
      end else if (field_record != chunk_record[g]) begin
        fail($sformatf("store on port %0d carries record %0d, the chunk's other beats carry %0d", i, field_record, chunk_record[g]));
      end
      if (st_data[i] != chunk_source_quarter(g, b, i))
        fail($sformatf("store data wrong on port %0d (share %0d chunk %0d beat %0d)", i, chunk_share[g], chunk_index[g], b));
      key = reduced_key(i, field_group, field_chunk, field_beat);
      if (reduced.exists(key))
        fail($sformatf("collision at the switch: group %0h chunk %0h beat %0d stored again while in flight", field_group, field_chunk, field_beat));
      reduced[key] = reduce_quarter(st_data[i], i, field_group, field_chunk, field_beat);
      if (chunk_first_store[g] < 0)
        chunk_first_store[g] = cycle;
      chunk_stores[g]++;
      if (chunk_stores[g] == 16) begin
        chunk_last_store[g] = cycle;
        schedule_gc(g);
      end
      store_beat[i]++;
      if (store_beat[i] == 4) begin
        store_beat[i] = 0;
        store_chunk[i]++;
      end
    end
  endtask

  // Lagging port of a load return
  function automatic int lagging_port(input int g, input int beat);
    return (chunk_index[g] / 8 + chunk_share[g] + beat) % 4;
  endfunction

  // Two chunks whose records differ by a multiple of 32 in inbound staging at once
  task automatic slot_take(input int g);
    for (int k = 0; k < slots_used; k++)
      if (((chunk_record[slot_list[k]] - chunk_record[g]) & 31) == 0)
        alias_seen++;
    if (slots_used < POOL) begin
      slot_list[slots_used] = g;
      slots_used++;
    end
  endtask

  task automatic slot_release(input int g);
    for (int k = 0; k < slots_used; k++)
      if (slot_list[k] == g) begin
        slot_list[k] = slot_list[slots_used - 1];
        slots_used--;
        break;
      end
  endtask

  task automatic oldest_ready_check(input int y);
    int k;
    k = 0;
    while (k < ready_size) begin
      if (ready_list[k] == y) begin
        ready_list[k] = ready_list[ready_size - 1];
        ready_size--;
      end else begin
        if (ready_list[k] < y && chunk_gc_last[ready_list[k]] <= chunk_gc_last[y])
          fail($sformatf("chunk %0d of share %0d loaded before the older ready chunk %0d of share %0d", chunk_index[y], chunk_share[y], chunk_index[ready_list[k]], chunk_share[ready_list[k]]));
        k++;
      end
    end
  endtask

  task automatic observe_loads();
    int        g;
    int        s;
    int        field_group;
    int        field_chunk;
    int        field_beat;
    int        field_record;
    int        field_gen;
    int        field_opcode;
    int        field_tag;
    bit [14:0] field_reserved;
    int        status;
    int        record;
    int        injection;
    longint    key;
    bit [127:0] data;
    for (int i = 0; i < 4; i++) begin
      if (!ld_valid[i] || full_ignore)
        continue;
      if (expect_silence)
        fail($sformatf("load request on port %0d from an idle block", i));
      credit_use(CREDIT_LOAD + i, $sformatf("load request on port %0d", i));
      loads_at[cycle]++;
      loads_sent[i]++;
      credit_return(CREDIT_LOAD + i, cycle + credit_delay[CREDIT_LOAD + i]);
      field_group = ld_hdr[i][11:0];
      field_chunk = ld_hdr[i][27:12];
      field_beat = ld_hdr[i][29:28];
      field_record = ld_hdr[i][37:30];
      field_gen = ld_hdr[i][39:38];
      field_opcode = ld_hdr[i][41:40];
      field_tag = ld_hdr[i][48:42];
      field_reserved = ld_hdr[i][63:49];
      if (field_opcode != 2 || field_reserved != 0)
        fail($sformatf("load request on port %0d has opcode %0d or nonzero reserved bits (header %h)", i, field_opcode, ld_hdr[i]));
      if (tag_busy[i][field_tag])
        fail($sformatf("load request on port %0d reuses tag %0d while it is outstanding", i, field_tag));
      tag_busy[i][field_tag] = 1;
      outstanding[i]++;
      if (outstanding[i] > tag_entries)
        fail($sformatf("%0d loads outstanding on port %0d, more than the %0d tag entries", outstanding[i], i, tag_entries));
      if (outstanding[i] > max_outstanding[i])
        max_outstanding[i] = outstanding[i];
      if (!live_chunks.exists(chunk_key(field_group, field_chunk))) begin
        fail($sformatf("load request on port %0d for group %0h chunk %0h, which is not in flight", i, field_group, field_chunk));
        rsp_add(i, cycle + ld_delay, -1, field_tag, {6'd0, 2'(field_gen), 8'(field_record)}, 0, 0);
        continue;
      end
      g = live_chunks[chunk_key(field_group, field_chunk)];
      s = chunk_share[g];
      if (field_beat != chunk_next_load[g][i])
        fail($sformatf("load request on port %0d for beat %0d, expected beat %0d (share %0d chunk %0d)", i, field_beat, chunk_next_load[g][i], s, chunk_index[g]));
      if (chunk_gc_mask[g] != 15 || chunk_gc_last[g] >= cycle)
        fail($sformatf("load request on port %0d before all four group-completes of share %0d chunk %0d", i, s, chunk_index[g]));
      if (field_record != chunk_record[g] || field_gen != chunk_gen[g])
        fail($sformatf("load request on port %0d carries record %0d generation %0d, the stores carried %0d and %0d", i, field_record, field_gen, chunk_record[g], chunk_gen[g]));
      if (chunk_first_load[g] < 0) begin
        chunk_first_load[g] = cycle;
        slot_take(g);
        oldest_ready_check(g);
      end
      chunk_next_load[g][i]++;
      chunk_loads[g]++;
      if (chunk_loads[g] == 16)
        live_chunks.delete(chunk_key(field_group, field_chunk));
      key = reduced_key(i, field_group, field_chunk, field_beat);
      data = 0;
      if (!reduced.exists(key)) begin
        fail($sformatf("load request on port %0d for group %0h chunk %0h beat %0d with no reduced data at the switch", i, field_group, field_chunk, field_beat));
      end else begin
        data = reduced[key];
        reduced.delete(key);
      end
      status = 0;
      record = field_record;
      injection = g * 16 + i * 4 + field_beat;
      if (rsp_status_injected.exists(injection))
        status = rsp_status_injected[injection];
      if (rsp_record_injected.exists(injection))
        record = record ^ rsp_record_injected[injection];
      rsp_add(i, cycle + ld_delay + random_below(ld_shuffle + 1) + ((i == lagging_port(g, field_beat)) ? ld_lag : 0), g, field_tag, {6'(status), 2'(field_gen), 8'(record)}, data, 0);
    end
  endtask

  // A message in the first REACH cycles of a core reset may still be taken before the reset acts, so the count is
  // open only there.
  function automatic int reset_window();
    if (core_low_at < 0)
      return 0;
    if (cycle < core_low_at + REACH)
      return 1;
    return 2;
  endfunction

  // Stale and error accounting for what the switch presents in this cycle.
  task automatic count_event(input int g, input int gen, input int status, input bit mismatch);
    if (reset_window() == 1) begin
      expected_stale_open++;
      return;
    end
    if (gen != current_gen || reset_window() == 2 || (g >= 0 && chunk_epoch[g] != epoch)) begin
      expected_stale++;
      return;
    end
    if (status != 0) begin
      expected_error++;
      if (g >= 0)
        share_error[chunk_share[g]] = 1;
    end
    if (mismatch) begin
      expected_error++;
      if (g >= 0)
        share_error[chunk_share[g]] = 1;
    end
  endtask

  // Injected messages
  task automatic count_injected(input bit stale);
    if (stale || reset_window() == 2)
      expected_stale++;
    else if (reset_window() == 1)
      expected_stale_open++;
    else
      expected_error++;
  endtask

  task automatic observe_switch_events();
    int g;
    for (int i = 0; i < 4; i++) begin
      if (rsp_valid[i]) begin
        returns_at[cycle]++;
        if (current_rsp_kind[i] == 0) begin
          g = current_rsp_chunk[i];
          if (current_rsp_epoch[i] == epoch) begin
            tag_busy[i][current_rsp_tag[i]] = 0;
            outstanding[i]--;
          end
          if (rsp_hdr[i][9:8] != current_gen)
            stale_rsp_sent++;
          if (reset_window() == 2)
            returns_in_reset[i]++;
          if (g >= 0) begin
            chunk_returns[g]++;
            count_event(g, rsp_hdr[i][9:8], rsp_hdr[i][15:10], rsp_hdr[i][7:0] != chunk_record[g]);
          end
        end else if (current_rsp_kind[i] == 1) begin
          count_injected(0);
        end else if (current_rsp_kind[i] == 2) begin
          count_injected(1);
        end
      end
      if (gc_valid[i]) begin
        if (current_gc_kind[i] == 0) begin
          g = current_gc_chunk[i];
          if (gc_hdr[i][9:8] != current_gen)
            stale_gc_sent++;
          count_event(g, gc_hdr[i][9:8], gc_hdr[i][15:10], 0);
          chunk_gc_mask[g] = chunk_gc_mask[g] | (1 << i);
          if (chunk_gc_mask[g] == 15) begin
            chunk_gc_last[g] = cycle;
            if (!chunk_dropped[g] && chunk_epoch[g] == epoch) begin
              for (int k = 0; k < ready_size; k++)
                if (ready_list[k] > g) begin
                  ready_out_of_order++;
                  break;
                end
              if (ready_size < POOL) begin
                ready_list[ready_size] = g;
                ready_size++;
              end
            end
          end
        end else if (current_gc_kind[i] == 1) begin
          count_injected(0);
        end else if (current_gc_kind[i] == 2) begin
          count_injected(1);
        end
      end
    end
  endtask

  function automatic bit gc_held(input int port, input int k);
    if (gc_pool_kind[port][k] != 0)
      return 0;
    return switch_hold || hold_ports[port] || gc_hold_all || chunk_gc_hold[gc_pool_chunk[port][k]];
  endfunction

  function automatic bit return_held(input int port, input int k);
    if (return_pool_kind[port][k] != 0)
      return 0;
    return switch_hold || hold_ports[port];
  endfunction

  task automatic drive_switch();
    int best;
    int g;
    int k;
    for (int i = 0; i < 4; i++) begin
      next_gc_valid[i] = 0;
      next_gc_hdr[i] = 16'(random_word());
      current_gc_kind[i] = -1;
      best = -1;
      if (!full_ignore && controller_credits[i] > 0)
        for (k = 0; k < gc_pool_size[i]; k++)
          if (gc_pool_due[i][k] <= cycle + 1 && !gc_held(i, k))
            if (best < 0 || gc_pool_due[i][k] < gc_pool_due[i][best] || (gc_pool_due[i][k] == gc_pool_due[i][best] && gc_pool_order[i][k] < gc_pool_order[i][best]))
              best = k;
      if (best >= 0) begin
        g = gc_pool_chunk[i][best];
        next_gc_valid[i] = 1;
        current_gc_kind[i] = gc_pool_kind[i][best];
        current_gc_chunk[i] = g;
        if (gc_pool_kind[i][best] == 0)
          next_gc_hdr[i] = {6'(chunk_gc_status[g][i]), 2'(chunk_gen[g]), 8'(chunk_record[g])};
        else
          next_gc_hdr[i] = 16'(gc_pool_hdr[i][best]);
        if (gc_pool_kind[i][best] == 0 && chunk_gc_twice[g] == i)
          gc_add(i, cycle + twice_delay, -1, {6'd0, 2'(chunk_gen[g]), 8'(chunk_record[g])}, 1);
        gc_pool_size[i]--;
        gc_pool_due[i][best] = gc_pool_due[i][gc_pool_size[i]];
        gc_pool_order[i][best] = gc_pool_order[i][gc_pool_size[i]];
        gc_pool_chunk[i][best] = gc_pool_chunk[i][gc_pool_size[i]];
        gc_pool_hdr[i][best] = gc_pool_hdr[i][gc_pool_size[i]];
        gc_pool_kind[i][best] = gc_pool_kind[i][gc_pool_size[i]];
        controller_credits[i]--;
        controller_sent[i][controller_tail[i] % 64] = cycle + 1;
        controller_tail[i]++;
      end
      next_rsp_valid[i] = 0;
      next_rsp_tag[i] = 7'(random_word());
      next_rsp_hdr[i] = 16'(random_word());
      next_rsp_data[i] = random128();
      current_rsp_kind[i] = -1;
      best = -1;
      if (!full_ignore)
        for (k = 0; k < return_pool_size[i]; k++)
          if (return_pool_due[i][k] <= cycle + 1 && !return_held(i, k))
            if (best < 0 || return_pool_due[i][k] < return_pool_due[i][best] || (return_pool_due[i][k] == return_pool_due[i][best] && return_pool_order[i][k] < return_pool_order[i][best]))
              best = k;
      if (best >= 0) begin
        next_rsp_valid[i] = 1;
        next_rsp_tag[i] = 7'(return_pool_tag[i][best]);
        next_rsp_hdr[i] = 16'(return_pool_hdr[i][best]);
        next_rsp_data[i] = return_pool_data[i][best];
        current_rsp_kind[i] = return_pool_kind[i][best];
        current_rsp_chunk[i] = return_pool_chunk[i][best];
        current_rsp_tag[i] = return_pool_tag[i][best];
        current_rsp_epoch[i] = return_pool_epoch[i][best];
        return_pool_size[i]--;
        return_pool_due[i][best] = return_pool_due[i][return_pool_size[i]];
        return_pool_order[i][best] = return_pool_order[i][return_pool_size[i]];
        return_pool_chunk[i][best] = return_pool_chunk[i][return_pool_size[i]];
        return_pool_tag[i][best] = return_pool_tag[i][return_pool_size[i]];
        return_pool_hdr[i][best] = return_pool_hdr[i][return_pool_size[i]];
        return_pool_data[i][best] = return_pool_data[i][return_pool_size[i]];
        return_pool_kind[i][best] = return_pool_kind[i][return_pool_size[i]];
        return_pool_epoch[i][best] = return_pool_epoch[i][return_pool_size[i]];
      end
    end
  endtask

  task automatic observe_gc_credit();
    if (full_ignore)
      return;
    for (int i = 0; i < 4; i++) begin
      if (gc_credit[i]) begin
        if (expect_silence)
          fail($sformatf("gc_credit on port %0d from an idle block", i));
        if (controller_head[i] == controller_tail[i]) begin
          fail($sformatf("gc_credit on port %0d with no group-complete owed a credit", i));
        end else begin
          controller_head[i]++;
          controller_credits[i]++;
          if (controller_credits[i] > GC_CREDITS)
            fail($sformatf("port %0d link controller now holds %0d group-complete credits", i, controller_credits[i]));
        end
      end
      if (controller_head[i] != controller_tail[i] && cycle >= controller_sent[i][controller_head[i] % 64] + 4)
        fail($sformatf("group-complete on port %0d in cycle %0d got no gc_credit within 4 cycles", i, controller_sent[i][controller_head[i] % 64]));
    end
  endtask

  // INTAKE AND COMPLETION
  task automatic accept_share(input int s);
    int g;
    share_state[s] = 1;
    share_accepted[s] = cycle;
    share_first[s] = next_global;
    share_gen[s] = current_gen;
    expected_desc_count++;
    for (int c = 0; c < share_count[s]; c++) begin
      g = next_global + c;
      chunk_share[g] = s;
      chunk_index[g] = c;
      chunk_group[g] = share_group[s];
      chunk_address[g] = (share_base[s] + c) & 16'hFFFF;
      chunk_gen[g] = current_gen;
      chunk_epoch[g] = epoch;
      chunk_record[g] = -1;
      chunk_dropped[g] = 0;
      chunk_read[g] = 0;
      chunk_stores[g] = 0;
      for (int i = 0; i < 4; i++)
        chunk_gc_partial[g][i] = 0;
      chunk_first_store[g] = -1;
      chunk_last_store[g] = -1;
      chunk_gc_mask[g] = 0;
      chunk_gc_last[g] = -1;
      chunk_loads[g] = 0;
      chunk_first_load[g] = -1;
      chunk_returns[g] = 0;
      chunk_writes[g] = 0;
      chunk_acks[g] = 0;
      for (int i = 0; i < 4; i++)
        chunk_next_load[g][i] = 0;
      if (live_chunks.exists(chunk_key(chunk_group[g], chunk_address[g])))
        fail($sformatf("test traffic error: group %0h chunk %0h given to two shares in flight", chunk_group[g], chunk_address[g]));
      live_chunks[chunk_key(chunk_group[g], chunk_address[g])] = g;
      for (int b = 0; b < 4; b++) begin
        if (line_owner.exists(chunk_dest_line(g, b)))
          fail("test traffic error: destination lines overlap");
        line_owner[chunk_dest_line(g, b)] = g * 4 + b;
      end
    end
    next_global = next_global + share_count[s];
    cpl_queue[cpl_tail] = s;
    cpl_tail++;
  endtask

  task automatic observe_descriptor();
    int s;
    desc_taken = 0;
    desc_ready_at[cycle] = desc_ready;
    if (!(desc_valid && desc_ready))
      return;
    desc_taken = 1;
    s = desc_queue[desc_head];
    desc_head++;
    if (full_ignore) begin
      share_state[s] = 3;
      return;
    end
    if (!intake_on && cycle > intake_grace)
      fail($sformatf("descriptor of share %0d accepted while CTRL.ENABLE is clear", s));
    if (cycle <= drain_end)
      fail($sformatf("descriptor of share %0d accepted while NoC traffic from before the core reset is owed (until cycle %0d)", s, drain_end));
    if (earlier_use_owed())
      fail($sformatf("descriptor of share %0d accepted while link traffic of an earlier use of generation %0d is owed", s, current_gen));
    accept_share(s);
  endtask

  task automatic observe_completion();
    int        s;
    longint    took;
    bit [31:0] cycles;
    if (!cpl_ready)
      cpl_ready_low_last = cycle;
    if (full_ignore || (core_low_at >= 0 && cycle >= core_low_at + REACH)) begin
      cpl_wait = 0;
      return;
    end
    if (!cpl_valid) begin
      if (cpl_wait && core_low_at < 0)
        fail("cpl_valid fell before the completion was taken");
      cpl_wait = 0;
      return;
    end
    if (cpl_wait) begin
      if (cpl_data != cpl_last_data)
        fail("cpl_data changed while the completion waited for cpl_ready");
    end else if (cpl_head == cpl_tail) begin
      fail($sformatf("completion %h with no share owed one", cpl_data));
    end else begin
      s = cpl_queue[cpl_head];
      took = cycle - share_accepted[s];
      cycles = cpl_data[63:32];
      share_cpl_seen[s] = cycle;
      share_cpl_cycles[s] = cycles;
      if (cpl_data[7:0] != share_tag[s] || cpl_data[19:8] != share_group[s] || cpl_data[27:20] != share_count[s] - 1 || cpl_data[31:29] != 0)
        fail($sformatf("completion %h, expected tag %0h group %0h count_m1 %0d of share %0d", cpl_data, share_tag[s], share_group[s], share_count[s] - 1, s));
      if (cpl_data[28] != share_error[s])
        fail($sformatf("completion of share %0d has error bit %0d, expected %0d", s, cpl_data[28], share_error[s]));
      if (share_acks[s] != 4 * share_count[s])
        fail($sformatf("completion of share %0d offered with %0d of its %0d writes acknowledged", s, share_acks[s], 4 * share_count[s]));
      if (longint'(cycles) > took)
        fail($sformatf("completion of share %0d reports %0d cycles, but only %0d passed since its descriptor was taken", s, cycles, took));
      if (cpl_ready_low_last < share_accepted[s] && longint'(cycles) < took - 8)
        fail($sformatf("completion of share %0d reports %0d cycles, more than 8 below the %0d seen at the ports", s, cycles, took));
    end
    if (cpl_ready) begin
      if (cpl_head != cpl_tail) begin
        s = cpl_queue[cpl_head];
        cpl_head++;
        share_state[s] = 2;
        share_cpl_taken[s] = cycle;
      end
      expected_cpl_count++;
      cpl_wait = 0;
    end else begin
      cpl_wait = 1;
    end
    cpl_last_data = cpl_data;
  endtask

  task automatic drive_intake();
    int s;
    next_desc_valid = desc_valid && !desc_taken;
    next_desc_data = desc_data;
    if (!next_desc_valid) begin
      next_desc_data = {random128()};
      if (desc_head != desc_tail && !desc_pause) begin
        s = desc_queue[desc_head];
        if (cycle + 1 >= share_offer_from[s]) begin
          next_desc_valid = 1;
          next_desc_data = descriptor(s);
        end
      end
    end
    case (cpl_mode)
      0: next_cpl_ready = 1;
      1: next_cpl_ready = random_below(2);
      default: next_cpl_ready = 0;
    endcase
  endtask

  // TRANSFERS AT THE PINS
  task automatic observe_pins();
    if (!rst_core_n && core_pin_last)
      core_fall_edge = cycle;
    core_pin_last = rst_core_n;
    if (desc_valid && !desc_valid_last)
      desc_valid_from = cycle;
    desc_valid_last = desc_valid;
    if (full_ignore)
      return;
    if (desc_valid && desc_ready) begin
      pin_descs++;
      pin_desc_at = cycle;
    end
    if (cpl_valid && cpl_ready) begin
      pin_cpls++;
      pin_cpl_at = cycle;
    end
  endtask

  // RESET WINDOWS AND CLOCK PHASE
  task automatic observe_quiet();
    if (!full_ignore && cycle >= phase_check_from && ctrl_phase == phase_last)
      fail("ctrl_phase did not alternate");
    phase_last = ctrl_phase;
    if (core_low_at >= 0 && cycle >= core_low_at + REACH)
      if (noc_rd_valid || noc_wr_valid || st_valid != 0 || ld_valid != 0 || desc_ready || cpl_valid)
        fail("a core-side valid or desc_ready is high during the core reset");
    if (ctrl_low_at >= 0 && cycle >= ctrl_low_at + REACH)
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("an AXI4-Lite ready or valid is high during the control reset");
  endtask

  // AXI4-LITE MASTER
  task automatic axil_step();
    if (ctrl_low_at >= 0 || full_ignore)
      return;
    if (axil_bvalid && !(axi_state == 1 && axi_aw_done && axi_w_done))
      fail("bvalid with no write owed a response");
    if (axil_rvalid && !(axi_state == 2 && axi_ar_done))
      fail("rvalid with no read owed data");
    if (axi_b_wait && (!axil_bvalid || axil_bresp != axi_last_bresp))
      fail("write response changed before bready");
    if (axi_r_wait && (!axil_rvalid || axil_rresp != axi_last_rresp || axil_rdata != axi_last_rdata))
      fail("read response changed before rready");
    axi_b_wait = axil_bvalid && !axil_bready;
    axi_r_wait = axil_rvalid && !axil_rready;
    axi_last_bresp = axil_bresp;
    axi_last_rresp = axil_rresp;
    axi_last_rdata = axil_rdata;
    if (axi_state == 1) begin
      if (axi_aw_on && axil_awready) begin
        axi_aw_on = 0;
        axi_aw_done = 1;
      end
      if (axi_w_on && axil_wready) begin
        axi_w_on = 0;
        axi_w_done = 1;
        if (axi_op_addr[axi_slot][11:2] == REG_CTRL[11:2] && axi_op_strb[axi_slot][0] && axi_op_wdata[axi_slot][0])
          intake_on = 1;
      end
      if (axil_bvalid && axil_bready && axi_aw_done && axi_w_done) begin
        axi_op_resp[axi_slot] = axil_bresp;
        axi_op_cycle[axi_slot] = cycle;
        axi_op_done[axi_slot] = 1;
        axi_state = 0;
        if (axi_op_addr[axi_slot][11:2] == REG_CTRL[11:2] && axi_op_strb[axi_slot][0] && !axi_op_wdata[axi_slot][0] && intake_on) begin
          intake_on = 0;
          intake_grace = cycle + 5;
        end
      end else begin
        if (axi_op_order[axi_slot] == 1 && axi_aw_done && !axi_w_done)
          axi_w_on = 1;
        if (axi_op_order[axi_slot] == 2 && axi_w_done && !axi_aw_done)
          axi_aw_on = 1;
      end
    end else if (axi_state == 2) begin
      if (axi_ar_on && axil_arready) begin
        axi_ar_on = 0;
        axi_ar_done = 1;
      end else if (axil_rvalid && axil_rready && axi_ar_done) begin
        axi_op_rdata[axi_slot] = axil_rdata;
        axi_op_resp[axi_slot] = axil_rresp;
        axi_op_cycle[axi_slot] = cycle;
        axi_op_done[axi_slot] = 1;
        axi_state = 0;
      end
    end
    if (axi_state != 0 && cycle - axi_start > 400)
      fail("AXI4-Lite access not finished within 400 cycles");
    if (axi_state == 0 && axi_op_head != axi_op_tail) begin
      axi_slot = axi_op_head % 64;
      axi_op_head++;
      axi_start = cycle;
      axi_aw_done = 0;
      axi_w_done = 0;
      axi_ar_done = 0;
      if (axi_op_write[axi_slot]) begin
        axi_state = 1;
        axi_aw_on = axi_op_order[axi_slot] != 2;
        axi_w_on = axi_op_order[axi_slot] != 1;
      end else begin
        axi_state = 2;
        axi_ar_on = 1;
      end
    end
    next_awvalid = axi_aw_on;
    next_awaddr = axi_aw_on ? axi_op_addr[axi_slot] : 12'(random_word());
    next_wvalid = axi_w_on;
    next_wdata = axi_w_on ? axi_op_wdata[axi_slot] : random_word();
    next_wstrb = axi_w_on ? axi_op_strb[axi_slot] : 4'(random_word());
    next_arvalid = axi_ar_on;
    next_araddr = axi_ar_on ? axi_op_addr[axi_slot] : 12'(random_word());
    next_bready = axi_state == 1 && (!axi_ready_random || random_below(3) != 0);
    next_rready = axi_state == 2 && (!axi_ready_random || random_below(3) != 0);
  endtask

  // MEMORY AND STORE COMMAND QUEUE
  // A write reaches local memory at its acknowledgement, the latest point that the interface allows, and a read
  // returns memory as it stands at the request. Writes still owed at a full reset are lost with the NoC.
  task automatic observe_memory();
    longint line;
    if (full_ignore) begin
      memory_write_head = memory_write_tail;
      return;
    end
    if (noc_wr_done && memory_write_head != memory_write_tail) begin
      memory_line[memory_write_line[memory_write_head % RING]] = memory_write_data[memory_write_head % RING];
      memory_write_head++;
    end
    if (noc_wr_valid) begin
      memory_write_line[memory_write_tail % RING] = longint'(noc_wr_addr[47:6]);
      memory_write_data[memory_write_tail % RING] = noc_wr_data;
      memory_write_tail++;
    end
    if (noc_rd_valid) begin
      line = longint'(noc_rd_addr[47:6]);
      read_queue_written[read_queue_tail % RING] = memory_line.exists(line);
      if (memory_line.exists(line)) begin
        read_queue_data[read_queue_tail % RING] = memory_line[line];
        if (read_chunk < next_global)
          read_data[read_chunk * 4 + read_beat] = memory_line[line];
      end
    end
  endtask

  function automatic int chunks_open(input int port);
    return read_chunk + ((read_beat > 0) ? 1 : 0) - store_chunk[port];
  endfunction

  // Each chunk that has a NoC read issued and a store beat still to send on a port holds one of that slice's 32
  // store headers.
  task automatic observe_chunks_open();
    for (int i = 0; i < 4; i++) begin
      if (chunks_open(i) > 32)
        fail($sformatf("%0d chunks read and not yet fully stored on port %0d, more than the 32 store headers", chunks_open(i), i));
      if (chunks_open(i) > chunks_open_max[i])
        chunks_open_max[i] = chunks_open(i);
    end
  endtask

  // CYCLE
  always @(posedge clk) begin
    reset_events();
    observe_quiet();
    observe_memory();
    observe_noc_read();
    observe_noc_write();
    observe_stores();
    observe_loads();
    observe_switch_events();
    observe_gc_credit();
    observe_completion();
    observe_write_done();
    observe_descriptor();
    observe_pins();
    observe_credits();
    observe_chunks_open();
    if (ctrl_phase)
      axil_step();
    if (records_seen < records_seen_min)
      records_seen_min = records_seen;

    drive_noc();
    drive_credits();
    drive_switch();
    drive_intake();

    if (cycle == figure_from)
      figure_start_ns = $realtime;
    if (cycle == figure_to)
      figure_end_ns = $realtime;
    if (cycle >= max_cycles) begin
      $display("ERROR %s cycle %0d: watchdog, the run did not finish", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
    cycle = cycle + 1;
  end

  // The inputs computed at a rising edge are applied at the falling edge that follows, so that no input
  // changes while a clock edge is still spreading through a gated or buffered clock tree.
  always @(negedge clk) begin
    noc_rdata_valid = next_rdata_valid;
    noc_rdata = next_rdata;
    noc_wr_done = next_wr_done;
    noc_rd_credit = credit_pulse[CREDIT_READ];
    noc_wr_credit = credit_pulse[CREDIT_WRITE];
    for (int i = 0; i < 4; i++) begin
      st_credit[i] = credit_pulse[CREDIT_STORE + i];
      ld_credit[i] = credit_pulse[CREDIT_LOAD + i];
      gc_valid[i] = next_gc_valid[i];
      gc_hdr[i] = next_gc_hdr[i];
      rsp_valid[i] = next_rsp_valid[i];
      rsp_tag[i] = next_rsp_tag[i];
      rsp_hdr[i] = next_rsp_hdr[i];
      rsp_data[i] = next_rsp_data[i];
    end
    desc_valid = next_desc_valid;
    desc_data = next_desc_data;
    cpl_ready = next_cpl_ready;
    axil_awvalid = next_awvalid;
    axil_awaddr = next_awaddr;
    axil_wvalid = next_wvalid;
    axil_wdata = next_wdata;
    axil_wstrb = next_wstrb;
    axil_arvalid = next_arvalid;
    axil_araddr = next_araddr;
    axil_bready = next_bready;
    axil_rready = next_rready;
  end

  // CLOCK
  initial begin : clock
    int period_ps;
    int high_ps;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  // TEST STEPS
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic axi_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb, input int order, output bit [31:0] rdata, output bit [1:0] resp, output longint done_cycle);
    int slot;
    slot = axi_op_tail % 64;
    axi_op_write[slot] = write;
    axi_op_addr[slot] = addr;
    axi_op_wdata[slot] = wdata;
    axi_op_strb[slot] = strb;
    axi_op_order[slot] = order;
    axi_op_done[slot] = 0;
    axi_op_tail++;
    while (!axi_op_done[slot])
      @(negedge clk);
    rdata = axi_op_rdata[slot];
    resp = axi_op_resp[slot];
    done_cycle = axi_op_cycle[slot];
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    longint   done_cycle;
    axi_access(0, addr, 0, 0, 0, data, resp, done_cycle);
    if (resp != 2'b00)
      fail($sformatf("read of register %h answered with response %0d", addr, resp));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, output longint done_cycle);
    bit [31:0] unused;
    bit [1:0]  resp;
    axi_access(1, addr, data, 4'hF, 0, unused, resp, done_cycle);
    if (resp != 2'b00)
      fail($sformatf("write of register %h answered with response %0d", addr, resp));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string name);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
  endtask

  task automatic enable_intake();
    longint done_cycle;
    reg_write(REG_CTRL, 1, done_cycle);
  endtask

  function automatic int add_share_at(input int count, input int group, input int base, input longint src, input longint dst);
    int s;
    s = share_total;
    share_total++;
    share_count[s] = count;
    share_group[s] = group;
    share_base[s] = base & 16'hFFFF;
    share_tag[s] = (s * 37 + 11) & 8'hFF;
    share_source[s] = src & LINE_MASK;
    share_dest[s] = dst & LINE_MASK;
    share_offer_from[s] = 0;
    desc_queue[desc_tail] = s;
    desc_tail++;
    return s;
  endfunction

  function automatic int add_share(input int count, input int group);
    int s;
    int base;
    base = group_base.exists(group) ? group_base[group] : 0;
    group_base[group] = (base + count) & 16'hFFFF;
    s = add_share_at(count, group, base, source_next, dest_next);
    source_next = source_next + 4 * count + 64;
    dest_next = dest_next + 4 * count + 64;
    return s;
  endfunction

  function automatic bit nothing_owed();
    if (read_queue_head != read_queue_tail || ack_queue_head != ack_queue_tail)
      return 0;
    for (int i = 0; i < 4; i++)
      if (gc_pool_size[i] != 0 || return_pool_size[i] != 0 || controller_head[i] != controller_tail[i])
        return 0;
    return 1;
  endfunction

  function automatic bit traffic_done();
    if (desc_head != desc_tail || desc_valid || cpl_head != cpl_tail)
      return 0;
    return nothing_owed();
  endfunction

  task automatic wait_done(input string what, input int limit);
    longint start;
    start = cycle;
    while (!traffic_done()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not finish within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_share_state(input int s, input int state, input int limit);
    longint start;
    start = cycle;
    while (share_state[s] < state) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("share %0d did not reach state %0d within %0d cycles", s, state, limit));
        return;
      end
    end
  endtask

  task automatic full_reset(input int length);
    @(negedge clk);
    rst_full_n = 0;
    request_full_reset = 1;
    wait_cycles(length);
    rst_full_n = 1;
    request_full_release = 1;
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_core_n = 0;
    request_core_reset = 1;
    wait_cycles(length);
    rst_core_n = 1;
    request_core_release = 1;
  endtask

  task automatic ctrl_reset(input int length);
    @(negedge clk);
    rst_ctrl_n = 0;
    request_ctrl_reset = 1;
    wait_cycles(length);
    rst_ctrl_n = 1;
    request_ctrl_release = 1;
  endtask

  // The full reset that opens every run starts at time zero.
  task automatic bring_up();
    bit [31:0] params;
    wait_cycles(20);
    rst_core_n = 1;
    rst_ctrl_n = 1;
    rst_full_n = 1;
    request_full_release = 1;
    wait_cycles(REACH + 2);
    reg_read(REG_PARAMS, params);
    load_tags = params[7:0];
    tag_entries = params[15:8];
    if (load_tags < 32 || load_tags > 96 || tag_entries != load_tags + 4)
      fail($sformatf("PARAMS reads %h: LOAD_TAGS %0d and %0d tag entries", params, load_tags, tag_entries));
    if (params != 32'h0000_6460)
      fail($sformatf("PARAMS reads %h, the block is specified with LOAD_TAGS 96 and 100 tag entries", params));
    if (tag_entries < 1)
      tag_entries = 100;
    enable_intake();
  endtask

  task automatic poll_status(input int gap);
    bit [31:0] status;
    int        oldest;
    longint    asked;
    while (poll_on) begin
      oldest = (cpl_head != cpl_tail) ? cpl_queue[cpl_head] : -1;
      records_seen_min = records_seen;
      asked = cycle;
      reg_read(REG_STATUS, status);
      if (figure_from >= 0 && asked >= figure_from && cycle <= figure_to && status[29:25] != 5'h1F)
        fail($sformatf("STATUS reads %h during sustained traffic, not every partition clock runs", status));
      if (status[12:8] > 16 || status[24:16] > 256)
        fail($sformatf("STATUS reads %h: more than 16 descriptors or 256 records", status));
      if (core_low_at < 0 && open_until < cycle && status[2])
        fail($sformatf("STATUS reads %h: CORE_RESET set with no core reset", status));
      if (oldest >= 0 && share_state[oldest] == 1 && share_cpl_seen[oldest] < 0 && !status[1])
        fail($sformatf("STATUS reads %h: BUSY clear while share %0d is in flight", status, oldest));
      if (status[24:16] < records_seen_min)
        fail($sformatf("STATUS reads %h: fewer records than the %0d chunks in flight at the ports", status, records_seen_min));
      if (status[24:16] > poll_records_max)
        poll_records_max = status[24:16];
      if (status[12:8] > poll_descs_max)
        poll_descs_max = status[12:8];
      wait_cycles(gap);
    end
  endtask

  task automatic finish_run(input bit stale_exact);
    bit [31:0] value;
    bit [31:0] stale;
    wait_done("the traffic", 20000);
    wait_cycles(40);
    if (line_owner.size() != 0)
      fail($sformatf("%0d destination lines of completed shares were never written", line_owner.size()));
    if (live_chunks.size() != 0)
      fail($sformatf("%0d chunks never fully loaded", live_chunks.size()));
    for (int s = 0; s < share_total; s++)
      if (share_state[s] != 2 && share_state[s] != 3)
        fail($sformatf("share %0d never completed", s));
    for (int i = 0; i < 4; i++) begin
      if (outstanding[i] != 0)
        fail($sformatf("%0d loads still outstanding on port %0d", outstanding[i], i));
      if (controller_credits[i] != GC_CREDITS)
        fail($sformatf("port %0d link controller holds %0d of its %0d group-complete credits", i, controller_credits[i], GC_CREDITS));
    end
    expect_reg(REG_STATUS, {2'd0, 5'd0, 9'd0, 3'd0, 5'd0, 4'd0, 1'b0, 1'b0, 1'b0, 1'b0}, 32'h3FFF_1F0E, "STATUS at the end");
    expect_reg(REG_GENERATION, current_gen, 32'h3, "GENERATION");
    expect_reg(REG_DESC_COUNT, expected_desc_count, 32'hFFFF_FFFF, "DESC_COUNT");
    expect_reg(REG_CPL_COUNT, expected_cpl_count, 32'hFFFF_FFFF, "CPL_COUNT");
    expect_reg(REG_ERROR_COUNT, expected_error, 32'hFFFF_FFFF, "ERROR_COUNT");
    reg_read(REG_STALE_COUNT, stale);
    if (stale_exact && expected_stale_open == 0) begin
      if (stale != expected_stale)
        fail($sformatf("STALE_COUNT reads %0d, expected %0d", stale, expected_stale));
    end else if (stale < expected_stale || stale > expected_stale + expected_stale_open) begin
      fail($sformatf("STALE_COUNT reads %0d, expected %0d to %0d", stale, expected_stale, expected_stale + expected_stale_open));
    end
    $display("run %s: %0d shares, %0d lines written, %0d cycles", test_name, share_total, lines_written, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real window_rate(input int which, input longint from, input longint length);
    longint total;
    total = 0;
    for (longint c = from; c < from + length && c < MAX_CYCLES; c++)
      total += (which == 0) ? stores_at[c] : (which == 1) ? returns_at[c] : loads_at[c];
    return real'(total) / real'(length);
  endfunction

  // GENERATION REUSE
  // A group-complete or load return still held by the switch for a chunk of an earlier epoch that carries the
  // current generation.
  function automatic bit earlier_use_owed();
    int g;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < gc_pool_size[i]; k++) begin
        g = gc_pool_chunk[i][k];
        if (gc_pool_kind[i][k] == 0 && g >= 0 && chunk_epoch[g] != epoch && chunk_gen[g] == current_gen)
          return 1;
      end
      for (int k = 0; k < return_pool_size[i]; k++)
        if (return_pool_kind[i][k] == 0 && return_pool_epoch[i][k] != epoch && return_pool_hdr[i][k][9:8] == current_gen)
          return 1;
    end
    return 0;
  endfunction

  // Four core resets bring the generation back to that of a share whose group-completes the switch still holds.
  // A first core reset of the idle block puts that share in generation 1.
  task automatic run_gen_wrap();
    int        s0;
    int        s1;
    int        first;
    longint    limit;
    bit [31:0] status;
    bring_up();
    core_reset(20);
    wait_cycles(40);
    s0 = add_share(4, 1);
    wait_share_state(s0, 1, 300);
    first = share_first[s0];
    for (int c = 0; c < 4; c++)
      chunk_gc_hold[first + c] = 1;
    limit = cycle + 2000;
    while (chunk_stores[first + 3] != 16 && cycle < limit)
      wait_cycles(1);
    if (chunk_stores[first + 3] != 16)
      fail("the first share never stored all its chunks");
    desc_pause = 1;
    wait_cycles(20);

    for (int k = 0; k < 4; k++) begin
      core_reset(20);
      wait_cycles(40);
    end
    expect_reg(REG_GENERATION, 1, 32'hFFFF_FFFF, "GENERATION after five core resets");
    reg_read(REG_STATUS, status);
    if (!status[3] || status[0])
      fail($sformatf("STATUS reads %h with group-completes of generation 1 owed, expected DRAINING and no DESC_READY", status));

    // the next share waits for the old group-completes
    s1 = add_share(4, 2);
    share_offer_from[s1] = cycle + 1;
    desc_pause = 0;
    // The old group-completes are held for longer than a 9-bit owed count takes to wrap.
    for (int k = 0; k < 700; k++) begin
      wait_cycles(1);
      if (share_state[s1] != 0)
        for (int c = 0; c < 4; c++)
          chunk_gc_hold[share_first[s1] + c] = 1;
    end
    for (int c = 0; c < 4; c++)
      chunk_gc_hold[first + c] = 0;
    wait_share_state(s1, 1, 1000);
    wait_cycles(200);
    for (int c = 0; c < 4; c++)
      chunk_gc_hold[share_first[s1] + c] = 0;
    wait_share_state(s1, 2, 2000);

    // every other generation, with nothing owed, opens at once
    for (int k = 0; k < 4; k++) begin
      core_reset(20);
      s0 = add_share(1, 3 + k);
      share_offer_from[s0] = cycle + 1;
      wait_share_state(s0, 2, 1000);
    end
    expect_reg(REG_GENERATION, 1, 32'hFFFF_FFFF, "GENERATION after nine core resets");
    finish_run(1);
  endtask

  // OVERLAPPING RESETS
  // A control reset asserted before a core reset ends, with NoC reads owed and store credits still with the link
  // controllers. Each reset acts alone, and the state that outlives both is kept.
  task automatic run_reset_overlap();
    int        s [4];
    longint    limit;
    longint    done_cycle;
    bit        held;
    credit_initial[CREDIT_READ] = 64;
    credit_initial[CREDIT_WRITE] = 64;
    for (int i = 0; i < 4; i++)
      credit_delay[CREDIT_STORE + i] = 60;
    bring_up();
    rd_latency = 80;
    for (int k = 0; k < 3; k++)
      s[k] = add_share(64, 1 + k);
    limit = cycle + 3000;
    held = 0;
    while (!(held && read_queue_tail - read_queue_head >= 16) && cycle < limit) begin
      wait_cycles(1);
      held = 1;
      for (int i = 0; i < 4; i++)
        if (credit_tail[CREDIT_STORE + i] - credit_head[CREDIT_STORE + i] < 16)
          held = 0;
    end
    if (!held || read_queue_tail - read_queue_head < 16)
      fail("the resets found fewer than 16 NoC reads owed or 16 store credits with a link controller");
    desc_pause = 1;
    switch_hold = 1;
    wait_cycles(2);

    fork
      core_reset(30);
      begin
        wait_cycles(10);
        ctrl_reset(30);
      end
    join
    wait_cycles(REACH + 4);
    switch_hold = 0;
    expect_reg(REG_GENERATION, current_gen, 32'hFFFF_FFFF, "GENERATION after overlapping core and control resets");
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after overlapping core and control resets");
    s[3] = add_share(32, 4);
    desc_pause = 0;
    reg_write(REG_CTRL, 1, done_cycle);
    wait_share_state(s[3], 1, 1000);
    finish_run(1);
  endtask

  // TRANSFERS AT THE EDGE OF A CORE RESET
  // A completion waits at a low cpl_ready, or a descriptor waits at desc_pause, and is released so that it first
  // meets the pins at a given rising edge, counted from the first edge after rst_core_n falls (edge 0 is the
  // last one before). Every transfer that the pins make must show in DESC_COUNT and CPL_COUNT.
  task automatic reset_at_edge(input int offset, input bit completion);
    fork
      begin
        wait_cycles(2);
        core_reset(16);
      end

      // The bench applies its inputs one falling edge after it works them out, so the release goes in two
      // falling edges ahead of the rising edge that must see it.
      begin
        wait_cycles(offset + 1);
        if (completion)
          cpl_mode = 0;
        else
          desc_pause = 0;
      end
    join
  endtask

  // A count that fell short at one offset stays short at the offsets after it, so each failure also says how
  // much of the shortfall is new.
  task automatic check_pin_counts(input string pass, input int offset, input string outcome, inout int descs_short, inout int cpls_short);
    bit [31:0] descs;
    bit [31:0] cpls;
    reg_read(REG_DESC_COUNT, descs);
    reg_read(REG_CPL_COUNT, cpls);
    $display("%s offset %0d: %s, DESC_COUNT %0d and CPL_COUNT %0d against %0d and %0d at the pins", pass, offset, outcome, descs, cpls, pin_descs, pin_cpls);
    if (descs != pin_descs)
      fail($sformatf("%s offset %0d: DESC_COUNT reads %0d, but %0d descriptors were accepted at the pins (%0d missed at this offset)", pass, offset, descs, pin_descs, pin_descs - int'(descs) - descs_short));
    if (cpls != pin_cpls)
      fail($sformatf("%s offset %0d: CPL_COUNT reads %0d, but %0d completions were taken at the pins (%0d missed at this offset)", pass, offset, cpls, pin_cpls, pin_cpls - int'(cpls) - cpls_short));
    descs_short = pin_descs - int'(descs);
    cpls_short = pin_cpls - int'(cpls);
  endtask

  task automatic run_reset_edge();
    int     s;
    int     cpls_at_fall;
    int     edge_seen;
    int     descs_short;
    int     cpls_short;
    longint limit;
    string  outcome;
    descs_short = 0;
    cpls_short = 0;
    gc_delay = 10;
    ld_delay = 10;
    bring_up();

    // completions
    for (int k = 0; k < 10; k++) begin
      cpl_mode = 2;
      s = add_share(1, 1 + k % 4);
      wait_share_state(s, 1, 300);
      limit = cycle + 400;
      while (share_cpl_seen[s] < 0 && cycle < limit)
        wait_cycles(1);
      wait_cycles(10);
      if (share_cpl_seen[s] < 0 || !cpl_valid || !nothing_owed())
        fail($sformatf("completion offset %0d: the completion is not waiting alone at the port", k));
      cpls_at_fall = pin_cpls;
      reset_at_edge(k, 1);
      wait_done($sformatf("the traffic after the core reset at completion offset %0d", k), 1000);
      wait_cycles(20);
      edge_seen = int'(cpl_ready_low_last + 2 - core_fall_edge);
      if (edge_seen != k)
        fail($sformatf("completion offset %0d: cpl_ready first high at edge %0d", k, edge_seen));
      if (pin_cpls != cpls_at_fall)
        outcome = $sformatf("taken at edge %0d", pin_cpl_at + 1 - core_fall_edge);
      else
        outcome = "dropped by the reset";
      check_pin_counts("completion", k, outcome, descs_short, cpls_short);
    end

    // descriptors
    cpl_mode = 0;
    for (int k = 0; k < 10; k++) begin
      desc_pause = 1;
      s = add_share(1, 5 + k % 4);
      limit = cycle + 400;
      while (!desc_ready && cycle < limit)
        wait_cycles(1);
      reset_at_edge(k, 0);
      wait_done($sformatf("the traffic after the core reset at descriptor offset %0d", k), 1000);
      wait_cycles(20);
      if (!desc_ready_at[core_fall_edge])
        fail($sformatf("descriptor offset %0d: desc_ready low when rst_core_n fell", k));
      edge_seen = int'(desc_valid_from + 1 - core_fall_edge);
      if (edge_seen != k)
        fail($sformatf("descriptor offset %0d: desc_valid first high at edge %0d", k, edge_seen));
      outcome = $sformatf("accepted at edge %0d", pin_desc_at + 1 - core_fall_edge);
      if (share_state[s] == 3)
        outcome = {outcome, " and dropped"};
      else
        outcome = {outcome, " and completed"};
      check_pin_counts("descriptor", k, outcome, descs_short, cpls_short);
    end
    finish_run(1);
  endtask

  // RUNS
  task automatic run_workload();
    int     lone;
    int     first;
    int     sizes [11];
    longint start;
    longint gc_to_load;
    real    store_rate;
    real    load_rate;
    sizes = '{64, 96, 48, 80, 64, 32, 128, 64, 48, 80, 64};
    bring_up();

    lone = add_share(256, 1);
    wait_done("the lone share", 4000);
    gc_to_load = 0;
    for (int g = share_first[lone]; g < share_first[lone] + 256; g++)
      if (chunk_first_load[g] - chunk_gc_last[g] > gc_to_load)
        gc_to_load = chunk_first_load[g] - chunk_gc_last[g];

    first = add_share(sizes[0], 2);
    for (int k = 1; k < 11; k++)
      void'(add_share(sizes[k], 2 + k % 4));
    poll_on = 1;
    fork
      poll_status(64);
    join_none
    wait_share_state(first, 1, 200);
    while (chunk_first_store[share_first[first]] < 0)
      wait_cycles(1);
    start = chunk_first_store[share_first[first]];
    figure_from = start + 512;
    figure_to = start + 512 + 2048;
    wait_done("the sustained traffic", 8000);
    poll_on = 0;
    wait_cycles(20);

    store_rate = 16.0 * window_rate(0, figure_from, 2048);
    load_rate = 16.0 * window_rate(1, figure_from, 2048);
    $display("FIGURE store_bytes_per_cycle %0.2f", store_rate);
    $display("FIGURE load_bytes_per_cycle %0.2f", load_rate);
    $display("FIGURE share_cycles %0d", share_cpl_taken[lone] - share_accepted[lone] - gc_delay - ld_delay);
    $display("FIGURE gc_to_load_cycles %0d", gc_to_load);
    $display("FIGURE workload_from_ns %0.1f", figure_start_ns);
    $display("FIGURE workload_to_ns %0.1f", figure_end_ns);
    $display("records in flight: %0d at most seen at the ports, %0d at most in STATUS", records_seen_max, poll_records_max);
    finish_run(1);
  endtask

  task automatic run_idle();
    bit [31:0] data;
    bit [1:0]  resp;
    longint    done_cycle;
    longint    w_cycle;
    longint    from;
    bit [31:0] status;
    axi_ready_random = 1;
    wait_cycles(20);
    rst_core_n = 1;
    rst_ctrl_n = 1;
    rst_full_n = 1;
    request_full_release = 1;
    wait_cycles(REACH + 2);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after reset");
    expect_reg(REG_STATUS, 0, 32'h0000_000F, "STATUS before enable");
    from = cycle;
    reg_write(REG_CTRL, 1, done_cycle);
    wait_cycles(8);
    for (longint c = from; c < done_cycle - 4; c++)
      if (desc_ready_at[c])
        fail($sformatf("desc_ready high in cycle %0d before CTRL.ENABLE was written", c));
    if (!desc_ready_at[done_cycle + 5])
      fail("desc_ready not high within 4 cycles of the CTRL.ENABLE write response");

    // registers
    expect_reg(REG_ID, 32'h5643_4345, 32'hFFFF_FFFF, "ID");
    expect_reg(12'h003, 32'h5643_4345, 32'hFFFF_FFFF, "ID at address 0x003");
    expect_reg(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL");
    expect_reg(REG_GENERATION, 0, 32'hFFFF_FFFF, "GENERATION");
    expect_reg(REG_DESC_COUNT, 0, 32'hFFFF_FFFF, "DESC_COUNT");
    expect_reg(REG_STALE_COUNT, 0, 32'hFFFF_FFFF, "STALE_COUNT");
    expect_reg(REG_PARAMS, 32'h0000_6460, 32'hFFFF_FFFF, "PARAMS");
    axi_access(1, REG_CTRL, 32'h0, 4'b1110, 1, data, resp, done_cycle);
    expect_reg(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a write without byte lane 0");
    axi_access(1, REG_CTRL, 32'hFFFF_FFFE, 4'hF, 2, data, resp, done_cycle);
    wait_cycles(8);
    if (desc_ready_at[done_cycle + 5])
      fail("desc_ready still high 4 cycles after CTRL.ENABLE was cleared");
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after clearing ENABLE");
    axi_access(1, REG_CTRL, 32'hFFFF_FFFF, 4'hF, 1, data, resp, done_cycle);
    expect_reg(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL with bits 31:1 written");
    axi_access(1, REG_ID, 32'h0, 4'hF, 0, data, resp, done_cycle);
    if (resp != 2'b00)
      fail("write to the read-only ID register did not answer OKAY");
    expect_reg(REG_ID, 32'h5643_4345, 32'hFFFF_FFFF, "ID after a write");
    axi_access(1, 12'h024, 32'h1, 4'hF, 0, data, resp, done_cycle);
    if (resp != 2'b10)
      fail($sformatf("write to unlisted address 0x024 answered %0d, expected SLVERR", resp));
    axi_access(0, 12'h024, 0, 0, 0, data, resp, done_cycle);
    if (resp != 2'b10)
      fail($sformatf("read of unlisted address 0x024 answered %0d, expected SLVERR", resp));
    axi_access(0, 12'hFFC, 0, 0, 0, data, resp, done_cycle);
    if (resp != 2'b10)
      fail($sformatf("read of unlisted address 0xFFC answered %0d, expected SLVERR", resp));
    expect_reg(REG_CTRL, 1, 32'hFFFF_FFFF, "CTRL after writes elsewhere");

    // idle window
    expect_silence = 1;
    figure_from = cycle + 2;
    figure_to = cycle + 3002;
    while (cycle < figure_to) begin
      reg_read(REG_STATUS, status);
      if (status[3:0] != 4'b0001 || status[12:8] != 0 || status[24:16] != 0)
        fail($sformatf("STATUS reads %h in an idle, enabled block", status));
      if (status[29:25] != 0)
        fail($sformatf("STATUS reads %h in an idle block, a partition clock still runs", status));
      wait_cycles(10);
    end
    $display("FIGURE idle_from_ns %0.1f", figure_start_ns);
    $display("FIGURE idle_to_ns %0.1f", figure_end_ns);
    finish_run(1);
  endtask

  task automatic run_reset_core();
    int        s [8];
    bit [31:0] status;
    longint    limit;
    int        ahead;
    credit_initial[CREDIT_READ] = 64;
    credit_initial[CREDIT_WRITE] = 64;
    bring_up();
    rd_latency = 80;
    wr_latency = 60;
    for (int k = 0; k < 4; k++)
      s[k] = add_share(64, 1 + k);
    limit = cycle + 3000;
    while (!(lines_written >= 24 && read_queue_tail - read_queue_head >= 40 && ack_queue_tail - ack_queue_head >= 4 && outstanding[0] > 0 && outstanding[1] > 0 && gc_pool_size[0] > 0) && cycle < limit)
      wait_cycles(1);
    desc_pause = 1;
    switch_hold = 1;
    wait_cycles(2);

    // stale messages of the next generation
    ahead = (current_gen + 1) % 4;
    for (int k = 0; k < 12; k++)
      for (int i = 0; i < 4; i++) begin
        rsp_add(i, cycle + k, -1, 7'(random_word()), {6'(random_word()), 2'(ahead), 8'(random_word())}, random128(), 2);
        if (k % 2 == 0)
          gc_add(i, cycle + k, -1, {6'(random_word()), 2'(ahead), 8'(random_word())}, 2);
      end

    // held traffic of ports 0 and 1 in the reset
    fork
      core_reset(20);
      begin
        wait_cycles(10);
        reg_read(REG_STATUS, status);
        if (!status[2])
          fail($sformatf("STATUS reads %h during the core reset, CORE_RESET clear", status));
        if (status[29:25] != 5'h1F)
          fail($sformatf("STATUS reads %h during the core reset, not every partition clock runs", status));
        expect_reg(REG_GENERATION, 1, 32'hFFFF_FFFF, "GENERATION during the core reset");
      end
      begin
        wait_cycles(12);
        hold_ports = 4'b1100;
        switch_hold = 0;
      end
    join
    s[4] = add_share(32, 5);
    s[5] = add_share(48, 6);
    share_offer_from[desc_queue[desc_head]] = cycle + 1;
    desc_pause = 0;
    reg_read(REG_STATUS, status);
    if (drain_end > cycle + 2 && !status[3])
      fail($sformatf("STATUS reads %h after the core reset with NoC traffic owed until cycle %0d, DRAINING clear", status, drain_end));
    wait_cycles(12);
    switch_hold = 0;
    hold_ports = 0;
    if (owed_reads_at_reset == 0 || owed_writes_at_reset == 0)
      fail($sformatf("the core reset found %0d reads and %0d writes owed, the run needs both", owed_reads_at_reset, owed_writes_at_reset));
    if (owed_reads_at_reset < 32)
      fail($sformatf("the core reset found %0d reads owed, the run needs at least 32", owed_reads_at_reset));
    if (returns_in_reset[0] == 0 || returns_in_reset[1] == 0)
      fail($sformatf("%0d and %0d load returns reached ports 0 and 1 during the core reset, the run needs both", returns_in_reset[0], returns_in_reset[1]));
    wait_done("the shares after the core reset", 6000);
    if (stale_gc_sent == 0 || stale_rsp_sent == 0)
      fail($sformatf("%0d stale group-completes and %0d stale returns reached the block, the run needs both", stale_gc_sent, stale_rsp_sent));
    for (int k = 0; k < 6; k++)
      $display("share %0d: state %0d", s[k], share_state[s[k]]);
    $display("owed at the reset: %0d reads, %0d writes; returns during the reset on ports 0 and 1: %0d, %0d", owed_reads_at_reset, owed_writes_at_reset, returns_in_reset[0], returns_in_reset[1]);
    finish_run(1);
  endtask

  task automatic run_reset_ctrl();
    int        s [8];
    longint    limit;
    longint    done_cycle;
    bit [31:0] status;
    bring_up();
    s[0] = add_share(32, 1);
    wait_share_state(s[0], 1, 300);
    limit = cycle + 2000;
    while (chunk_stores[share_first[s[0]] + 12] == 0 && cycle < limit)
      wait_cycles(1);
    desc_pause = 1;
    switch_hold = 1;
    wait_cycles(2);
    core_reset(20);
    for (int k = 1; k <= 4; k++)
      s[k] = add_share(48, 1 + k);
    share_offer_from[s[1]] = cycle + 1;
    desc_pause = 0;
    wait_cycles(16);
    switch_hold = 0;
    expect_reg(REG_GENERATION, 1, 32'hFFFF_FFFF, "GENERATION after the core reset");

    wait_share_state(s[4], 1, 2000);
    limit = cycle + 2000;
    while (!(share_acks[s[3]] >= 8 && chunk_first_store[share_first[s[4]]] >= 0) && cycle < limit)
      wait_cycles(1);
    if (share_state[s[3]] != 1 || share_state[s[4]] != 1)
      fail("the control reset found no shares in flight");
    cpl_mode = 2;
    wait_cycles(4);
    ctrl_reset(20);
    s[5] = add_share(16, 7);
    share_offer_from[s[5]] = cycle + 1;
    wait_cycles(REACH - 2);
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the control reset");
    expect_reg(REG_GENERATION, 1, 32'hFFFF_FFFF, "GENERATION after the control reset");
    expect_reg(REG_DESC_COUNT, 0, 32'hFFFF_FFFF, "DESC_COUNT after the control reset");
    expect_reg(REG_CPL_COUNT, 0, 32'hFFFF_FFFF, "CPL_COUNT after the control reset");
    expect_reg(REG_STALE_COUNT, 0, 32'hFFFF_FFFF, "STALE_COUNT after the control reset");
    cpl_mode = 0;
    wait_cycles(100);
    if (share_state[s[5]] != 0)
      fail("a descriptor was taken after the control reset before CTRL.ENABLE was set");
    reg_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("STATUS reads %h after the control reset, DESC_READY set", status));
    reg_write(REG_CTRL, 1, done_cycle);
    wait_share_state(s[5], 1, 100);
    finish_run(1);
  endtask

  task automatic run_reset_full();
    int        s [8];
    longint    limit;
    longint    done_cycle;
    bit [31:0] status;
    int        sent;
    bring_up();
    wait_cycles(20);
    fork
      core_reset(20);
      begin
        wait_cycles(10);
        reg_read(REG_STATUS, status);
        if (!status[2] || status[29:25] != 5'h1F)
          fail($sformatf("STATUS reads %h during a core reset of the idle block, expected CORE_RESET and every partition clock running", status));
      end
    join
    s[5] = add_share(4, 6);
    share_offer_from[s[5]] = cycle + 1;
    wait_share_state(s[5], 2, 1000);
    expect_reg(REG_GENERATION, 1, 32'hFFFF_FFFF, "GENERATION after a core reset");
    for (int k = 0; k < 3; k++)
      s[k] = add_share(64, 1 + k);
    limit = cycle + 3000;
    while (!(lines_written >= 24 && read_queue_tail - read_queue_head >= 4 && outstanding[1] > 0) && cycle < limit)
      wait_cycles(1);
    desc_pause = 1;
    while (desc_valid)
      wait_cycles(1);

    // no link credits after the full reset
    for (int i = 0; i < 4; i++) begin
      credit_initial[CREDIT_STORE + i] = 0;
      credit_initial[CREDIT_LOAD + i] = 0;
      credit_mode[CREDIT_STORE + i] = 1;
      credit_mode[CREDIT_LOAD + i] = 1;
    end
    full_reset(20);
    s[3] = add_share(48, 4);
    share_offer_from[s[3]] = cycle + 1;
    desc_pause = 0;
    wait_cycles(REACH - 2);
    expect_reg(REG_GENERATION, 0, 32'hFFFF_FFFF, "GENERATION after the full reset");
    expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the full reset");
    expect_reg(REG_DESC_COUNT, 0, 32'hFFFF_FFFF, "DESC_COUNT after the full reset");
    expect_reg(REG_CPL_COUNT, 0, 32'hFFFF_FFFF, "CPL_COUNT after the full reset");
    expect_reg(REG_STALE_COUNT, 0, 32'hFFFF_FFFF, "STALE_COUNT after the full reset");
    expect_reg(REG_ERROR_COUNT, 0, 32'hFFFF_FFFF, "ERROR_COUNT after the full reset");
    wait_cycles(100);
    if (share_state[s[3]] != 0)
      fail("a descriptor was taken after the full reset before CTRL.ENABLE was set");
    reg_write(REG_CTRL, 1, done_cycle);
    wait_share_state(s[3], 1, 100);
    if (share_accepted[s[3]] > done_cycle + 5)
      fail($sformatf("the waiting descriptor was taken %0d cycles after the CTRL.ENABLE write response", share_accepted[s[3]] - done_cycle));

    // store credits one by one
    limit = cycle + 2000;
    while (read_chunk - share_first[s[3]] < 8 && cycle < limit)
      wait_cycles(1);
    wait_cycles(100);
    for (int i = 0; i < 4; i++)
      if (store_chunk[i] != share_first[s[3]] || store_beat[i] != 0)
        fail($sformatf("port %0d sent store beats after the full reset before any store credit was granted", i));
    for (int i = 0; i < 4; i++)
      credit_grant[CREDIT_STORE + i] = 5;
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      sent = (store_chunk[i] - share_first[s[3]]) * 4 + store_beat[i];
      if (sent != 5)
        fail($sformatf("port %0d sent %0d store beats on the 5 store credits granted after the full reset", i, sent));
    end
    for (int i = 0; i < 4; i++) begin
      credit_mode[CREDIT_STORE + i] = 0;
      credit_grant[CREDIT_STORE + i] = 59;
    end

    // load credits one by one
    limit = cycle + 2000;
    while (chunk_gc_mask[share_first[s[3]]] != 15 && cycle < limit)
      wait_cycles(1);
    wait_cycles(100);
    for (int i = 0; i < 4; i++)
      if (loads_sent[i] != 0)
        fail($sformatf("port %0d sent %0d load requests after the full reset before any load credit was granted", i, loads_sent[i]));
    for (int i = 0; i < 4; i++)
      credit_grant[CREDIT_LOAD + i] = 3;
    wait_cycles(60);
    for (int i = 0; i < 4; i++)
      if (loads_sent[i] != 3)
        fail($sformatf("port %0d sent %0d load requests on the 3 load credits granted after the full reset", i, loads_sent[i]));
    for (int i = 0; i < 4; i++) begin
      credit_mode[CREDIT_LOAD + i] = 0;
      credit_grant[CREDIT_LOAD + i] = 61;
    end
    s[4] = add_share(32, 5);
    finish_run(1);
  endtask

  task automatic run_reset_credit();
    int     s0;
    int     s1;
    int     sent;
    longint limit;
    bit     stalled;
    for (int i = 0; i < 4; i++)
      credit_initial[CREDIT_LOAD + i] = 32;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      credit_mode[CREDIT_STORE + i] = 1;
      credit_mode[CREDIT_LOAD + i] = 1;
    end
    s0 = add_share(64, 1);
    wait_share_state(s0, 1, 300);
    for (int c = 8; c < 16; c++)
      chunk_gc_hold[share_first[s0] + c] = 1;
    limit = cycle + 3000;
    stalled = 0;
    while (!stalled && cycle < limit) begin
      wait_cycles(1);
      stalled = 1;
      for (int i = 0; i < 4; i++)
        if (credit_held[CREDIT_STORE + i] != 0 || credit_held[CREDIT_LOAD + i] != 0 || outstanding[i] != 0)
          stalled = 0;
      for (int c = 0; c < 8; c++)
        if (chunk_acks[share_first[s0] + c] != 4)
          stalled = 0;
    end
    if (!stalled)
      fail("the block never used up its store and load credits");
    wait_cycles(20);
    switch_hold = 1;
    fork
      core_reset(20);
      begin
        wait_cycles(10);
        switch_hold = 0;
        for (int c = 8; c < 12; c++)
          chunk_gc_hold[share_first[s0] + c] = 0;
      end
    join
    wait_cycles(24);
    for (int c = 12; c < 16; c++)
      chunk_gc_hold[share_first[s0] + c] = 0;
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      credit_mode[CREDIT_STORE + i] = 0;
      credit_mode[CREDIT_LOAD + i] = 0;
    end
    wait_cycles(90);
    for (int i = 0; i < 4; i++)
      if (credit_held[CREDIT_STORE + i] != 64 || credit_held[CREDIT_LOAD + i] != 32)
        fail($sformatf("port %0d: the block should now hold 64 store and 32 load credits, the bench counts %0d and %0d", i, credit_held[CREDIT_STORE + i], credit_held[CREDIT_LOAD + i]));
    for (int i = 0; i < 4; i++)
      credit_mode[CREDIT_STORE + i] = 1;
    s1 = add_share(64, 2);
    wait_share_state(s1, 1, 300);
    limit = cycle + 2000;
    while ((store_chunk[3] - share_first[s1]) * 4 + store_beat[3] < 64 && cycle < limit)
      wait_cycles(1);
    wait_cycles(100);
    for (int i = 0; i < 4; i++) begin
      sent = (store_chunk[i] - share_first[s1]) * 4 + store_beat[i];
      if (sent != 64)
        fail($sformatf("port %0d sent %0d store beats on 64 credits", i, sent));
    end
    for (int i = 0; i < 4; i++)
      credit_mode[CREDIT_STORE + i] = 0;
    reset_repeat_part();
    finish_run(1);
  endtask

  task automatic run_full_tables();
    int        a;
    int        b;
    int        c;
    longint    limit;
    longint    quiet_from;
    int        last_rd;
    bit [31:0] status;
    int        slots_seen;
    bring_up();
    gc_hold_all = 1;
    a = add_share(256, 1);
    b = add_share(64, 2);
    c = add_share(1, 3);
    wait_share_state(a, 1, 300);
    limit = cycle + 2000;
    while (chunk_first_store[share_first[a]] < 0 && cycle < limit)
      wait_cycles(1);
    wait_cycles(200);
    for (int i = 0; i < 4; i++)
      credit_mode[CREDIT_STORE + i] = 1;
    wait_cycles(150);
    for (int i = 0; i < 4; i++)
      if (credit_held[CREDIT_STORE + i] != 0)
        fail($sformatf("port %0d still holds %0d store credits after 150 cycles without returns", i, credit_held[CREDIT_STORE + i]));
    for (int i = 0; i < 4; i++)
      credit_mode[CREDIT_STORE + i] = 0;

    limit = cycle + 3000;
    last_rd = read_chunk;
    quiet_from = cycle;
    while (cycle - quiet_from < 100 && cycle < limit) begin
      wait_cycles(1);
      if (read_chunk != last_rd) begin
        last_rd = read_chunk;
        quiet_from = cycle;
      end
    end
    if (records_seen != 256)
      fail($sformatf("%0d chunks in flight when the reads stopped, expected all 256 records in use", records_seen));
    reg_read(REG_STATUS, status);
    if (status[24:16] != 256)
      fail($sformatf("STATUS reads %h with every record in use, expected 256 records", status));
    if (status[12:8] != 3)
      fail($sformatf("STATUS reads %h, expected 3 descriptors in the sequencer", status));

    ld_delay = 200;
    ld_shuffle = 40;
    gc_hold_all = 0;
    wait_cycles(240);
    for (int i = 0; i < 4; i++)
      if (max_outstanding[i] < load_tags)
        fail($sformatf("port %0d had at most %0d loads outstanding at a 200-cycle round trip, expected %0d", i, max_outstanding[i], load_tags));
    ld_delay = 40;
    ld_shuffle = 0;
    credit_mode[CREDIT_WRITE] = 1;
    wait_cycles(300);
    limit = cycle + 2000;
    slots_seen = -1;
    quiet_from = cycle;
    while (cycle - quiet_from < 150 && cycle < limit) begin
      wait_cycles(1);
      if (slots_used != slots_seen) begin
        slots_seen = slots_used;
        quiet_from = cycle;
      end
    end
    if (slots_used != 32)
      fail($sformatf("%0d chunks loaded and waiting for NoC write credits, expected all 32 inbound slots in use", slots_used));
    credit_mode[CREDIT_WRITE] = 0;
    $display("records in flight %0d, loads outstanding %0d %0d %0d %0d, inbound slots %0d", records_seen_max, max_outstanding[0], max_outstanding[1], max_outstanding[2], max_outstanding[3], slots_seen);
    finish_run(1);
  endtask

  task automatic run_same_group();
    bring_up();
    gc_delay = 200;
    cpl_mode = 1;
    axi_ready_random = 1;
    void'(add_share(8, 7));
    void'(add_share(8, 7));
    void'(add_share(1, 7));
    void'(add_share(1, 7));
    void'(add_share(30, 7));
    void'(add_share(1, 7));
    void'(add_share(16, 7));
    void'(add_share_at(64, 9, 16'hFFF0, LINE_MASK - 7, LINE_MASK - 3));
    poll_on = 1;
    fork
      poll_status(32);
    join_none
    wait_done("the shares on one group", 8000);

    // completions held back until the queue is full
    cpl_mode = 2;
    for (int k = 0; k < 24; k++)
      void'(add_share(1, 11));
    wait_cycles(600);
    if (cpl_tail - cpl_head < 16)
      fail($sformatf("only %0d completions owed while cpl_ready is low, expected the queue to fill", cpl_tail - cpl_head));
    cpl_mode = 1;
    wait_done("the one-chunk shares", 4000);
    poll_on = 0;
    wait_cycles(20);
    $display("descriptors in the sequencer: at most %0d in STATUS", poll_descs_max);
    completion_ring_part();
    memory_order_part();
    finish_run(1);
  endtask

  task automatic load_rate_part(input int group, input int round_trip, output real rate);
    int     s;
    int     last;
    longint limit;
    longint first_ld;
    gc_hold_all = 1;
    ld_delay = round_trip;
    s = add_share(128, group);
    wait_share_state(s, 1, 300);
    last = share_first[s] + 127;
    limit = cycle + 3000;
    while (chunk_stores[last] < 16 && cycle < limit)
      wait_cycles(1);
    wait_cycles(10);
    gc_hold_all = 0;
    wait_done("the load-rate share", 4000);
    first_ld = chunk_first_load[share_first[s]];
    rate = window_rate(2, first_ld + 64, 384) / 4.0;
    $display("load requests per cycle and port at a %0d-cycle round trip: %0.3f", round_trip, rate);
  endtask

  task automatic run_load_rate();
    real full;
    real beyond;
    real slow;
    real low;
    real high;
    bring_up();
    load_rate_part(1, load_tags, full);
    load_rate_part(3, 120, beyond);
    load_rate_part(2, load_tags * 3 / 2, slow);
    if (full < 0.995)
      fail($sformatf("load rate %0.3f at a round trip of LOAD_TAGS cycles, expected full rate", full));

    // beyond LOAD_TAGS cycles
    low = real'(load_tags) / 120.0 - 0.01;
    high = real'(tag_entries) / 120.0 + 0.01;
    if (beyond < low || beyond > high)
      fail($sformatf("load rate %0.3f at a round trip of 120 cycles, expected %0.3f to %0.3f", beyond, low, high));
    low = real'(load_tags) / real'(load_tags * 3 / 2) - 0.05;
    high = real'(tag_entries) / real'(load_tags * 3 / 2) + 0.05;
    if (slow < low || slow > high)
      fail($sformatf("load rate %0.3f at a round trip of %0d cycles, expected %0.3f to %0.3f", slow, load_tags * 3 / 2, low, high));
    finish_run(1);
  endtask

  task automatic run_noc_credit();
    int     a;
    bit     full;
    longint limit;
    credit_initial[CREDIT_READ] = 64;
    credit_initial[CREDIT_WRITE] = 64;
    bring_up();
    wait_cycles(100);
    credit_mode[CREDIT_READ] = 2;
    credit_mode[CREDIT_WRITE] = 2;
    burst_gap = 70;
    for (int k = 0; k < 4; k++)
      void'(add_share(48, 1 + k));
    wait_done("the shares under bursty NoC credits", 6000);

    // write window
    // Skewed returns mix the beats of different chunks in the write order.
    credit_mode[CREDIT_READ] = 0;
    credit_mode[CREDIT_WRITE] = 0;
    wr_latency = 48;
    ld_lag = 40;
    ld_shuffle = 8;
    void'(add_share(64, 5));
    void'(add_share(64, 6));
    wait_done("the shares with slow write acknowledgements", 6000);
    if (writes_out_max != 32)
      fail($sformatf("at most %0d NoC writes waited for acknowledgement, the run needs the 32 writes in flight", writes_out_max));

    // outbound staging full
    // With all ports stopped only the port furthest behind fills. Slots are taken four at a time, so a full slice
    // has at most three free.
    wr_latency = 8;
    ld_lag = 0;
    ld_shuffle = 0;
    a = add_share(256, 7);
    void'(add_share(256, 8));
    wait_share_state(a, 1, 300);
    limit = cycle + 2000;
    while (chunk_first_store[share_first[a]] < 0 && cycle < limit)
      wait_cycles(1);
    for (int p = 0; p <= 4; p++) begin
      for (int i = 0; i < 4; i++)
        if (p == 4 || i == p)
          credit_mode[CREDIT_STORE + i] = 1;
      limit = cycle + 800;
      full = 0;
      while (!full && cycle < limit) begin
        wait_cycles(1);
        for (int i = 0; i < 4; i++)
          if ((p == 4 || i == p) && staged(i) >= 125)
            full = 1;
      end
      wait_cycles(30);
      if (!full)
        fail($sformatf("lines staged %0d %0d %0d %0d with store credits withheld, expected the 128 outbound slots of a port full", staged(0), staged(1), staged(2), staged(3)));
      for (int i = 0; i < 4; i++)
        credit_mode[CREDIT_STORE + i] = 0;
      wait_cycles(100);
    end
    $display("writes in flight at most %0d, lines staged at most %0d %0d %0d %0d", writes_out_max, staged_max[0], staged_max[1], staged_max[2], staged_max[3]);
    store_stall_parts();
    finish_run(1);
  endtask

  task automatic run_gc_order();
    bit     toggling;
    bit     done;
    int     w;
    int     first;
    int     waiting;
    longint limit;
    bring_up();
    gc_slow_port = 2;
    gc_slow_max = 160;
    gc_shuffle = 40;
    ld_shuffle = 24;
    ld_lag = 60;
    for (int k = 0; k < 3; k++)
      void'(add_share(64, 1 + k));
    toggling = 1;
    fork
      begin
        wait_cycles(200);
        while (!traffic_done()) begin
          credit_mode[CREDIT_WRITE] = 1;
          wait_cycles(150);
          credit_mode[CREDIT_WRITE] = 0;
          wait_cycles(100);
        end
        toggling = 0;
      end
    join_none
    wait_done("the reordered shares", 8000);
    credit_mode[CREDIT_WRITE] = 0;
    while (toggling)
      wait_cycles(1);
    $display("chunks ready ahead of an older one: %0d, inbound staging shared by records 32 apart: %0d times", ready_out_of_order, alias_seen);
    if (ready_out_of_order < 16 || alias_seen == 0)
      fail($sformatf("the run reordered %0d chunks and held records 32 apart together %0d times, it needs both", ready_out_of_order, alias_seen));

    // ring wrap
    // After 255 records the next share starts at record 255. Its first chunk is held back, so the ring head stays
    // there while records 0 to 254 are picked from below it.
    gc_slow_port = -1;
    gc_shuffle = 0;
    ld_shuffle = 0;
    ld_lag = 0;
    void'(add_share(63, 4));
    wait_done("the share that moves the ring head", 3000);
    for (int pass = 0; pass < 2; pass++) begin
      w = add_share(256, 5 + pass);
      wait_share_state(w, 1, 300);
      first = share_first[w];
      chunk_gc_hold[first] = 1;
      if (pass == 1)
        for (int i = 0; i < 4; i++)
          credit_mode[CREDIT_LOAD + i] = 1;
      limit = cycle + 4000;
      done = 0;
      while (!done && cycle < limit) begin
        wait_cycles(1);
        done = 1;
        for (int g = first + 1; g < first + 256; g++)
          if ((pass == 0 && chunk_loads[g] != 16) || (pass == 1 && chunk_gc_mask[g] != 15))
            done = 0;
      end
      if (chunk_record[first] != 255 || chunk_record[first + 1] != 0)
        fail($sformatf("the share meant to wrap the ring starts at records %0d and %0d", chunk_record[first], chunk_record[first + 1]));
      if (pass == 1) begin
        waiting = ready_size;
        if (waiting < 200)
          fail($sformatf("only %0d chunks ready behind the stopped load credits, the run needs at least 200", waiting));
        wait_cycles(20);
        for (int i = 0; i < 4; i++)
          credit_mode[CREDIT_LOAD + i] = 0;
        limit = cycle + 3000;
        done = 0;
        while (!done && cycle < limit) begin
          wait_cycles(1);
          done = 1;
          for (int g = first + 1; g < first + 256; g++)
            if (chunk_loads[g] != 16)
              done = 0;
        end
        $display("ring wrap: %0d chunks ready at once, loaded oldest first", waiting);
      end
      if (!done)
        fail($sformatf("the chunks behind the held record 255 were not all loaded in pass %0d", pass));
      chunk_gc_hold[first] = 0;
      wait_done("the share across the ring wrap", 4000);
    end
    finish_run(1);
  endtask

  task automatic run_errors();
    int     a;
    int     b;
    int     c;
    int     d;
    int     base;
    int     round_share [16];
    longint limit;
    bring_up();
    a = add_share(16, 1);
    b = add_share(16, 2);
    c = add_share(16, 3);
    wait_share_state(a, 1, 300);
    chunk_gc_status[share_first[a] + 5][2] = 6'h05;
    chunk_gc_extra[share_first[a] + 9][3] = 120;
    chunk_gc_twice[share_first[a] + 9] = 1;
    wait_share_state(c, 1, 300);
    rsp_status_injected[(share_first[b] + 3) * 16 + 0 * 4 + 2] = 6'h21;
    rsp_record_injected[(share_first[b] + 7) * 16 + 3 * 4 + 1] = 8'h55;
    wait_done("the shares with errors", 4000);
    if (share_error[a] != 1 || share_error[b] != 1 || share_error[c] != 0)
      fail("the error run did not inject what it planned");

    // into an idle block
    wait_cycles(40);
    gc_add(0, cycle + 1, -1, {6'd0, 2'(current_gen), 8'h63}, 1);
    rsp_add(1, cycle + 1, -1, 7'h11, {6'd0, 2'(current_gen), 8'h00}, 0, 1);
    gc_add(2, cycle + 1, -1, {6'd0, 2'(current_gen ^ 1), 8'h10}, 2);
    rsp_add(3, cycle + 1, -1, 7'h05, {6'd0, 2'(current_gen ^ 2), 8'h22}, 0, 2);
    wait_cycles(60);
    expect_reg(REG_ERROR_COUNT, 6, 32'hFFFF_FFFF, "ERROR_COUNT after the injected errors");
    expect_reg(REG_STALE_COUNT, 2, 32'hFFFF_FFFF, "STALE_COUNT after the injected stale messages");

    // a burst on every port, as many as the link controllers' credits allow
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < GC_CREDITS; k++)
        gc_add(i, cycle + 1 + k, -1, {6'd0, 2'(current_gen), 8'(8'h80 + 8 * i + k)}, 1);
    wait_cycles(80);
    expect_reg(REG_ERROR_COUNT, 6 + 4 * GC_CREDITS, 32'hFFFF_FFFF, "ERROR_COUNT after a burst of unexpected group-completes");
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < GC_CREDITS; k++)
        gc_add(i, cycle + 1 + k, -1, {6'd0, 2'(current_gen ^ 3), 8'(8'h40 + 8 * i + k)}, 2);
    wait_cycles(80);
    expect_reg(REG_STALE_COUNT, 2 + 4 * GC_CREDITS, 32'hFFFF_FFFF, "STALE_COUNT after a burst of stale group-completes");
    d = add_share(8, 4);
    wait_done("the share after the injected messages", 2000);

    // a duplicate for every record
    twice_all = 1;
    twice_delay = 6;
    void'(add_share(256, 5));
    wait_done("the share with duplicate group-completes", 6000);
    twice_all = 0;
    expect_reg(REG_ERROR_COUNT, expected_error, 32'hFFFF_FFFF, "ERROR_COUNT after a duplicate group-complete for every record");

    // failed returns in every inbound slot
    // With the NoC write credits spent, the 32 chunks take slots 0 to 31 in age order and wait there.
    for (int round = 0; round < 2; round++) begin
      while (credit_head[CREDIT_WRITE] != credit_tail[CREDIT_WRITE])
        wait_cycles(1);
      credit_mode[CREDIT_WRITE] = 1;
      void'(add_share(8, 6));
      wait_done("the share that spends the NoC write credits", 2000);
      if (credit_held[CREDIT_WRITE] != 0)
        fail($sformatf("the block still holds %0d NoC write credits", credit_held[CREDIT_WRITE]));
      base = next_global;
      for (int j = 0; j < 16; j++) begin
        round_share[j] = add_share(2, 7 + j % 4);
        rsp_status_injected[(base + 2 * j + round) * 16 + ((j + 2 * round) % 4) * 4 + (j / 4)] = 6'(j + 1);
      end
      limit = cycle + 3000;
      while (slots_used < 32 && cycle < limit)
        wait_cycles(1);
      if (slots_used != 32)
        fail($sformatf("%0d chunks wait in inbound staging, the run needs all 32 slots", slots_used));
      credit_mode[CREDIT_WRITE] = 0;
      wait_done("the shares with failed returns", 3000);
      for (int j = 0; j < 16; j++)
        if (!share_error[round_share[j]])
          fail($sformatf("the failed return of share %0d was never presented", round_share[j]));
    end

    // failed group-completes on every port
    base = next_global;
    for (int j = 0; j < 10; j++) begin
      round_share[j] = add_share(2, 11);
      if (j % 2 == 0 && j < 8)
        chunk_gc_status[base + 2 * j + (j / 2) % 2][j / 2] = 6'(8 * j + 3);
    end
    rsp_record_injected[(base + 17) * 16 + 2 * 4 + 1] = 8'h3C;
    wait_done("the shares with failed group-completes", 3000);
    for (int j = 0; j < 10; j++)
      if (share_error[round_share[j]] != (j % 2 == 0))
        fail($sformatf("share %0d did not get the error planned for it", round_share[j]));
    finish_run(1);
  endtask

  // STORE STALL IN MID-CHUNK
  // Store credits stop on one port after a given beat of a chunk. The sequencer must stop reading once that
  // port's staging is full, so the chunk that stalled and 31 behind it hold the 32 store headers.
  task automatic store_stall_part(input int port, input int beat);
    int     step;
    int     expected;
    longint limit;
    credit_mode[CREDIT_STORE + port] = 1;
    limit = cycle + 600;
    while (credit_held[CREDIT_STORE + port] != 0 && cycle < limit)
      wait_cycles(1);
    wait_cycles(8);
    if (credit_held[CREDIT_STORE + port] != 0)
      fail($sformatf("port %0d did not spend its store credits", port));

    // release exactly the credits that stop the port after the beat asked for
    step = (beat + 1 - store_beat[port] + 4) % 4;
    credit_head[CREDIT_STORE + port] += step;
    credit_grant[CREDIT_STORE + port] += step;
    wait_cycles(step + 8);
    if (store_beat[port] != (beat + 1) % 4)
      fail($sformatf("port %0d stopped before beat %0d, expected before beat %0d", port, store_beat[port], (beat + 1) % 4));

    expected = 127 - beat;
    limit = cycle + 800;
    while (staged(port) < expected && cycle < limit)
      wait_cycles(1);
    wait_cycles(60);
    if (staged(port) != expected || chunks_open(port) != 32)
      fail($sformatf("port %0d stopped after beat %0d holds %0d lines of %0d chunks, expected %0d lines of 32 chunks", port, beat, staged(port), chunks_open(port), expected));
    $display("port %0d stopped after beat %0d: %0d lines staged in %0d chunks", port, beat, staged(port), chunks_open(port));
    credit_mode[CREDIT_STORE + port] = 0;
    wait_cycles(150);
  endtask

  task automatic store_stall_parts();
    int     a;
    longint limit;
    wait_done("the traffic before the store stalls", 6000);
    a = add_share(256, 21);
    void'(add_share(256, 22));
    wait_share_state(a, 1, 300);
    limit = cycle + 2000;
    while (chunk_first_store[share_first[a]] < 0 && cycle < limit)
      wait_cycles(1);
    wait_cycles(50);
    store_stall_part(1, 0);
    store_stall_part(3, 0);
    store_stall_part(0, 2);
    store_stall_part(2, 1);
    wait_done("the shares after the store stalls", 6000);
    $display("chunks open at most %0d %0d %0d %0d", chunks_open_max[0], chunks_open_max[1], chunks_open_max[2], chunks_open_max[3]);
  endtask

  // REPEATED CORE RESETS
  // Twenty core resets fall at offsets that move through the read, store, load and write phases of two shares.
  // Afterwards the block must still spend every credit of each kind and run a 64 KiB share at full rate.
  task automatic wait_credits_spent(input int first, input int last, input string what);
    longint limit;
    bit     spent;
    limit = cycle + 1500;
    spent = 0;
    while (!spent && cycle < limit) begin
      wait_cycles(1);
      spent = 1;
      for (int ch = first; ch <= last; ch++)
        if (credit_held[ch] != 0)
          spent = 0;
    end
    if (!spent)
      for (int ch = first; ch <= last; ch++)
        if (credit_held[ch] != 0)
          fail($sformatf("after the core resets the block stopped with %0d %s credits of channel %0d unspent", credit_held[ch], what, ch));
  endtask

  // A burst still being counted out is dropped with its mode, and its credits stay queued for the next mode.
  task automatic set_credit_mode(input int ch, input int mode);
    credit_mode[ch] = mode;
    credit_burst_left[ch] = 0;
  endtask

  task automatic reset_repeat_part();
    int     s;
    int     next;
    int     lone;
    int     offset;
    int     cycles;
    int     stores_out;
    int     loads_out;
    int     found [4];
    found = '{0, 0, 0, 0};
    wait_done("the traffic before the repeated core resets", 4000);
    for (int k = 0; k < 20; k++) begin
      set_credit_mode(CREDIT_READ, (k % 3 == 1) ? 2 : 0);
      set_credit_mode(CREDIT_WRITE, (k % 3 == 1) ? 2 : 0);
      for (int i = 0; i < 4; i++) begin
        set_credit_mode(CREDIT_STORE + i, (k % 3 == 2) ? 2 : 0);
        set_credit_mode(CREDIT_LOAD + i, (k % 3 == 2) ? 2 : 0);
      end
      s = add_share(32, 1 + k % 4);
      next = add_share(32, 1 + (k + 1) % 4);
      wait_share_state(s, 1, 2000);
      offset = 3 + (k * 37) % 230;
      wait_cycles(offset);
      if (share_state[next] == 2)
        fail($sformatf("both shares completed before core reset %0d at offset %0d", k, offset));
      desc_pause = 1;
      switch_hold = 1;
      wait_cycles(2);
      fork
        core_reset(16 + k % 5);
        begin
          wait_cycles(2);
          stores_out = 0;
          loads_out = 0;
          for (int i = 0; i < 4; i++) begin
            stores_out += credit_tail[CREDIT_STORE + i] - credit_head[CREDIT_STORE + i];
            loads_out += outstanding[i];
          end
          wait_cycles(REACH);
          switch_hold = 0;
        end
      join
      $display("core reset %0d at offset %0d: %0d NoC reads and %0d writes owed, %0d store credits out, %0d loads outstanding", k, offset, owed_reads_at_reset, owed_writes_at_reset, stores_out, loads_out);
      found[0] += (owed_reads_at_reset > 0);
      found[1] += (owed_writes_at_reset > 0);
      found[2] += (stores_out > 0);
      found[3] += (loads_out > 0);
      for (int ch = 0; ch < CHANNELS; ch++)
        set_credit_mode(ch, 0);
      desc_pause = 0;
      wait_done($sformatf("the traffic after core reset %0d", k), 4000);
    end
    if (found[0] < 4 || found[1] < 4 || found[2] < 4 || found[3] < 4)
      fail($sformatf("of the 20 core resets %0d found NoC reads owed, %0d writes owed, %0d store credits out and %0d loads outstanding, the run needs 4 of each", found[0], found[1], found[2], found[3]));

    // stores and NoC writes
    for (int ch = CREDIT_WRITE; ch < CREDIT_LOAD; ch++)
      set_credit_mode(ch, 1);
    void'(add_share(64, 1));
    wait_credits_spent(CREDIT_WRITE, CREDIT_LOAD - 1, "store or NoC write");
    for (int ch = 0; ch < CHANNELS; ch++)
      set_credit_mode(ch, 0);
    wait_done("the share with store and NoC write credits withheld", 4000);

    // loads
    for (int ch = CREDIT_LOAD; ch < CHANNELS; ch++)
      set_credit_mode(ch, 1);
    void'(add_share(64, 2));
    wait_credits_spent(CREDIT_LOAD, CHANNELS - 1, "load");
    for (int ch = 0; ch < CHANNELS; ch++)
      set_credit_mode(ch, 0);
    wait_done("the share with load credits withheld", 4000);

    // NoC reads
    set_credit_mode(CREDIT_READ, 1);
    void'(add_share(64, 3));
    wait_credits_spent(CREDIT_READ, CREDIT_READ, "NoC read");
    set_credit_mode(CREDIT_READ, 0);
    wait_done("the share with NoC read credits withheld", 4000);

    // full rate
    lone = add_share(256, 4);
    wait_done("the 64 KiB share after the core resets", 4000);
    cycles = int'(share_cpl_taken[lone] - share_accepted[lone]) - gc_delay - ld_delay;
    if (cycles > 1100)
      fail($sformatf("the 64 KiB share after the core resets took %0d cycles beside the switch delays, more than 1,100", cycles));
    $display("64 KiB share after 20 core resets: %0d cycles beside the switch delays", cycles);
  endtask

  // COMPLETIONS STORED BEHIND WAITING ONES
  // Twelve completions wait at a low cpl_ready while four one-chunk shares are held at their group-completes.
  // Once the first of the four has its writes acknowledged, cpl_ready turns random, so the four complete back to
  // back while the port register and the ring hold older completions and cpl_ready is often high.
  task automatic completion_ring_part();
    int     first;
    int     held;
    int     behind;
    int     later;
    longint left;
    longint limit;
    bit     stored;
    wait_done("the traffic before the completion ring", 4000);
    behind = 0;
    for (int round = 0; round < 5; round++) begin
      cpl_mode = 2;
      first = share_total;
      for (int k = 0; k < 12; k++)
        void'(add_share(1, 12));
      limit = cycle + 1500;
      while (share_acks[first + 11] != 4 && cycle < limit)
        wait_cycles(1);
      wait_cycles(30);

      // four more held at their group-completes
      gc_hold_all = 1;
      held = share_total;
      for (int k = 0; k < 4; k++)
        void'(add_share(1, 13));
      wait_share_state(held + 3, 1, 600);
      limit = cycle + 1500;
      stored = 0;
      while (!stored && cycle < limit) begin
        wait_cycles(1);
        stored = 1;
        for (int k = 0; k < 4; k++)
          if (chunk_stores[share_first[held + k]] != 16)
            stored = 0;
      end
      if (!stored)
        fail("the four held one-chunk shares did not store their chunks");
      gc_hold_all = 0;
      limit = cycle + 1500;
      while (share_acks[held] != 4 && cycle < limit)
        wait_cycles(1);
      cpl_mode = 1;
      wait_done("the completions released at a random cpl_ready", 3000);
      cpl_mode = 0;

      // A completion leaves the sequencer at most 8 cycles after its arrival there plus its reported cycles.
      // Two older completions taken after that were waiting in the queue when it was stored.
      for (int j = held; j < held + 4; j++) begin
        left = share_accepted[j] + 8 + share_cpl_cycles[j];
        later = 0;
        for (int k = first; k < j; k++)
          if (share_cpl_taken[k] > left)
            later++;
        if (later >= 2)
          behind++;
      end
    end
    $display("completions stored behind two waiting ones: %0d of 20", behind);
    if (behind < 16)
      fail($sformatf("only %0d of 20 completions were stored behind two waiting ones, the run needs 16", behind));
  endtask

  // MEMORY ORDER BETWEEN SHARES
  function automatic int add_share_from(input int count, input int group, input longint src, input longint dst);
    int base;
    base = group_base.exists(group) ? group_base[group] : 0;
    group_base[group] = (base + count) & 16'hFFFF;
    return add_share_at(count, group, base, src, dst);
  endfunction

  task automatic memory_order_part();
    int     a;
    int     b;
    int     c;
    int     d;
    int     e;
    int     g;
    int     j;
    int     newer;
    longint line;
    wait_done("the traffic before the overlapping shares", 4000);

    // B reads the destination of A while A is in flight, so either contents may be read
    gc_delay = 300;
    a = add_share(16, 1);
    b = add_share_from(16, 2, share_dest[a], dest_next);
    dest_next = dest_next + 4 * 16 + 64;
    wait_done("the overlapping shares", 4000);
    newer = 0;
    for (int k = 0; k < 64; k++)
      if (read_data.exists((share_first[b] + k / 4) * 4 + k % 4))
        newer++;
    $display("share B read %0d of its 64 lines after share A wrote them", newer);

    // C reads the same lines after A's completion and must read A's result
    gc_delay = 40;
    c = add_share_from(16, 3, share_dest[a], dest_next);
    dest_next = dest_next + 4 * 16 + 64;
    wait_done("the share after the completion", 4000);
    for (int k = 0; k < 64; k++) begin
      g = share_first[c] + k / 4;
      if (!read_data.exists(g * 4 + k % 4) || read_data[g * 4 + k % 4] != expected_line(share_first[a] + k / 4, k % 4))
        fail($sformatf("share C did not read share A's result at line %h", chunk_source_line(g, k % 4)));
    end

    // in place, and a destination one line below the source
    d = add_share_from(16, 4, source_next, source_next);
    source_next = source_next + 4 * 16 + 64;
    e = add_share_from(16, 5, source_next, source_next - 1);
    source_next = source_next + 4 * 16 + 64;
    wait_done("the shares that write over their own source", 4000);
    for (int n = 0; n < 2; n++) begin
      j = (n == 0) ? d : e;
      for (int k = 0; k < 64; k++) begin
        g = share_first[j] + k / 4;
        line = chunk_dest_line(g, k % 4);
        if (read_data.exists(g * 4 + k % 4))
          fail($sformatf("share %0d read line %h after its own write", j, chunk_source_line(g, k % 4)));
        if (!memory_line.exists(line) || memory_line[line] != expected_line(g, k % 4))
          fail($sformatf("line %h does not hold the result of share %0d", line, j));
      end
    end
  endtask

  // MAIN
  initial begin : main
    rst_core_n = 0;
    rst_ctrl_n = 0;
    rst_full_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    desc_valid = 0;
    desc_data = 0;
    cpl_ready = 0;
    noc_rd_credit = 0;
    noc_rdata_valid = 0;
    noc_rdata = 0;
    noc_wr_credit = 0;
    noc_wr_done = 0;
    st_credit = 0;
    ld_credit = 0;
    rsp_valid = 0;
    gc_valid = 0;
    for (int i = 0; i < 4; i++) begin
      rsp_tag[i] = 0;
      rsp_hdr[i] = 0;
      rsp_data[i] = 0;
      gc_hdr[i] = 0;
    end
    axil_awvalid = 0;
    axil_awaddr = 0;
    axil_awprot = 0;
    axil_wvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_bready = 0;
    axil_arvalid = 0;
    axil_araddr = 0;
    axil_arprot = 0;
    axil_rready = 0;
    next_rdata_valid = 0;
    next_rdata = 0;
    next_wr_done = 0;
    next_gc_valid = 0;
    next_rsp_valid = 0;
    for (int i = 0; i < 4; i++) begin
      next_gc_hdr[i] = 0;
      next_rsp_tag[i] = 0;
      next_rsp_hdr[i] = 0;
      next_rsp_data[i] = 0;
    end
    next_desc_valid = 0;
    next_desc_data = 0;
    next_cpl_ready = 0;
    next_awvalid = 0;
    next_awaddr = 0;
    next_wvalid = 0;
    next_wdata = 0;
    next_wstrb = 0;
    next_arvalid = 0;
    next_araddr = 0;
    next_bready = 0;
    next_rready = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    clear_state();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17);
    if ($value$plusargs("gc_delay=%d", gc_delay))
      $display("gc_delay %0d", gc_delay);
    if ($value$plusargs("ld_delay=%d", ld_delay))
      $display("ld_delay %0d", ld_delay);
    max_cycles = 20000;
    case (test_name)
      "workload":     begin max_cycles = 12000; run_workload(); end
      "idle":         begin max_cycles = 6000;  run_idle(); end
      "reset_core":   run_reset_core();
      "reset_ctrl":   run_reset_ctrl();
      "reset_full":   run_reset_full();
      "reset_credit": run_reset_credit();
      "full_tables":  run_full_tables();
      "same_group":   run_same_group();
      "load_rate":    run_load_rate();
      "noc_credit":   run_noc_credit();
      "gc_order":     run_gc_order();
      "errors":       run_errors();
      "gen_wrap":     run_gen_wrap();
      "reset_overlap": run_reset_overlap();
      "reset_edge":   run_reset_edge();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
