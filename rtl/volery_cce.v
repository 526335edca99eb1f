// Volery-CCE top level: the two-phase allreduce requester of one scale-up plane.
module volery_cce (
  input  wire           clk,
  input  wire           rst_core_n,
  input  wire           rst_ctrl_n,
  input  wire           rst_full_n,
  output wire           ctrl_phase,
  input  wire           scan_mode,
  input  wire           scan_en,
  // The top's own chains are stitched by the flow, so scan_in[23:20] is not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [23:0]    scan_out,

  input  wire           desc_valid,
  output wire           desc_ready,
  input  wire [127:0]   desc_data,
  output wire           cpl_valid,
  input  wire           cpl_ready,
  output wire [63:0]    cpl_data,

  output wire           noc_rd_valid,
  output wire [47:0]    noc_rd_addr,
  input  wire           noc_rd_credit,
  input  wire           noc_rdata_valid,
  input  wire [511:0]   noc_rdata,
  output wire           noc_wr_valid,
  output wire [47:0]    noc_wr_addr,
  output wire [511:0]   noc_wr_data,
  input  wire           noc_wr_credit,
  input  wire           noc_wr_done,

  output wire           lnk0_st_valid,
  output wire [63:0]    lnk0_st_hdr,
  output wire [127:0]   lnk0_st_data,
  input  wire           lnk0_st_credit,
  output wire           lnk0_ld_valid,
  output wire [63:0]    lnk0_ld_hdr,
  input  wire           lnk0_ld_credit,
  input  wire           lnk0_rsp_valid,
  input  wire [6:0]     lnk0_rsp_tag,
  input  wire [15:0]    lnk0_rsp_hdr,
  input  wire [127:0]   lnk0_rsp_data,
  input  wire           lnk0_gc_valid,
  input  wire [15:0]    lnk0_gc_hdr,
  output wire           lnk0_gc_credit,

  output wire           lnk1_st_valid,
  output wire [63:0]    lnk1_st_hdr,
  output wire [127:0]   lnk1_st_data,
  input  wire           lnk1_st_credit,
  output wire           lnk1_ld_valid,
  output wire [63:0]    lnk1_ld_hdr,
  input  wire           lnk1_ld_credit,
  input  wire           lnk1_rsp_valid,
  input  wire [6:0]     lnk1_rsp_tag,
  input  wire [15:0]    lnk1_rsp_hdr,
  input  wire [127:0]   lnk1_rsp_data,
  input  wire           lnk1_gc_valid,
  input  wire [15:0]    lnk1_gc_hdr,
  output wire           lnk1_gc_credit,

  output wire           lnk2_st_valid,
  output wire [63:0]    lnk2_st_hdr,
  output wire [127:0]   lnk2_st_data,
  input  wire           lnk2_st_credit,
  output wire           lnk2_ld_valid,
  output wire [63:0]    lnk2_ld_hdr,
  input  wire           lnk2_ld_credit,
  input  wire           lnk2_rsp_valid,
  input  wire [6:0]     lnk2_rsp_tag,
  input  wire [15:0]    lnk2_rsp_hdr,
  input  wire [127:0]   lnk2_rsp_data,
  input  wire           lnk2_gc_valid,
  input  wire [15:0]    lnk2_gc_hdr,
  output wire           lnk2_gc_credit,

  output wire           lnk3_st_valid,
  output wire [63:0]    lnk3_st_hdr,
  output wire [127:0]   lnk3_st_data,
  input  wire           lnk3_st_credit,
  output wire           lnk3_ld_valid,
  output wire [63:0]    lnk3_ld_hdr,
  input  wire           lnk3_ld_credit,
  input  wire           lnk3_rsp_valid,
  input  wire [6:0]     lnk3_rsp_tag,
  input  wire [15:0]    lnk3_rsp_hdr,
  input  wire [127:0]   lnk3_rsp_data,
  input  wire           lnk3_gc_valid,
  input  wire [15:0]    lnk3_gc_hdr,
  output wire           lnk3_gc_credit,

  input  wire           axil_awvalid,
  output wire           axil_awready,
  // Address bits [1:0], the protection fields and the write bits above ENABLE are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]    axil_awaddr,
  input  wire [2:0]     axil_awprot,
  input  wire           axil_wvalid,
  output wire           axil_wready,
  input  wire [31:0]    axil_wdata,
  input  wire [3:0]     axil_wstrb,
  output wire           axil_bvalid,
  input  wire           axil_bready,
  output wire [1:0]     axil_bresp,
  input  wire           axil_arvalid,
  output wire           axil_arready,
  input  wire [11:0]    axil_araddr,
  input  wire [2:0]     axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire           axil_rvalid,
  input  wire           axil_rready,
  output wire [31:0]    axil_rdata,
  output wire [1:0]     axil_rresp
);

  // Clocks and resets
  wire           clk_ctrl;
  wire           clk_data;
  wire           clk_intake;
  wire           core_sync_n;
  wire           ctrl_sync_n;
  wire           full_sync_n;
  wire           core_n;
  wire           full_n;
  wire           ctrl_core_n;
  wire           ctrl_n;
  wire           core_run;
  wire [1:0]     gen;

  // Partition control
  wire [3:0]     slice_clk_en;
  wire [3:0]     slice_rst_n;
  wire [3:0]     slice_rst_full_n;
  wire [3:0]     slice_busy;
  wire [3:0]     slice_gen_draining;
  wire           slice_present;
  wire           seq_clk_en;
  wire           seq_rst_n;
  wire           seq_rst_full_n;
  wire           seq_busy;
  wire           seq_present;

  // Intake and completion
  wire           enable;
  wire           intake_busy;
  wire           desc_accept;
  wire           dsc_valid;
  wire [127:0]   dsc_data;
  wire           seq_cpl_valid;
  wire [63:0]    seq_cpl_data;
  wire [255:0]   slice_st_hdr;
  wire [255:0]   slice_ld_hdr;
  wire           cpl_taken;

  // NoC read
  wire           seq_rd_valid;
  wire [41:0]    seq_rd_line;
  wire           rd_token;
  wire           rd_issue;
  wire           read_keep;
  wire           reads_owed;
  wire           read_draining;
  wire           draining;
  wire [41:0]    noc_rd_line;
  wire [3:0]     ob_valid;
  wire [511:0]   ob_data;

  // NoC write
  wire           seq_wr_valid;
  wire [41:0]    seq_wr_line;
  wire [4:0]     seq_wr_slot;
  wire [1:0]     seq_wr_beat;
  wire           seq_wr_last;
  wire           ir_valid;
  wire [4:0]     ir_slot;
  wire [1:0]     ir_beat;
  wire           ir_last;
  wire           wr_issue;
  wire           wd_valid;
  wire           writes_owed;
  wire           write_draining;
  wire [3:0]     ird_valid;
  wire [511:0]   ird_data;
  wire [41:0]    noc_wr_line;

  // Sequencer to slices
  wire           seq_sh_valid;
  wire [11:0]    seq_sh_group;
  wire [15:0]    seq_sh_chunk;
  wire [7:0]     seq_sh_record;
  wire           seq_lc_valid;
  wire [11:0]    seq_lc_group;
  wire [15:0]    seq_lc_chunk;
  wire [7:0]     seq_lc_record;
  wire [4:0]     seq_lc_slot;
  wire           sh_valid;
  wire [11:0]    sh_group;
  wire [15:0]    sh_chunk;
  wire [7:0]     sh_record;
  wire           lc_valid;
  wire [11:0]    lc_group;
  wire [15:0]    lc_chunk;
  wire [7:0]     lc_record;
  wire [4:0]     lc_slot;
  wire           channel_to_slices;

  // Slices to sequencer
  wire [3:0]     slice_ob_free;
  wire [3:0]     slice_lc_free;
  wire [3:0]     slice_ret_valid;
  wire [19:0]    slice_ret_slot;
  wire [7:0]     slice_ret_beat;
  wire [3:0]     slice_ret_error;
  wire [3:0]     slice_gce_valid;
  wire [31:0]    slice_gce_record;
  wire [3:0]     slice_gce_error;
  wire [3:0]     ob_free;
  wire [3:0]     lc_free;
  wire [3:0]     ret_valid;
  wire [19:0]    ret_slot;
  wire [7:0]     ret_beat;
  wire [3:0]     ret_error;
  wire [3:0]     gce_valid;
  wire [31:0]    gce_record;
  wire [3:0]     gce_error;
  wire           channel_to_seq;

  // Events and status
  wire [7:0]     slice_stale;
  wire [7:0]     slice_error;
  wire [3:0]     seq_error;
  wire [4:0]     seq_st_descs;
  wire [8:0]     seq_st_records;
  wire [4:0]     st_descs;
  wire [8:0]     st_records;
  wire [31:0]    desc_count;
  wire [31:0]    cpl_count;
  wire [31:0]    stale_count;
  wire [31:0]    error_count;

  // CLOCK ROOT
  cce_clock u_clock (
    .clk         (clk),
    .full_n      (full_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .data_busy   (intake_busy),
    .intake_open (desc_ready),
    .clk_ctrl    (clk_ctrl),
    .clk_data    (clk_data),
    .clk_intake  (clk_intake),
    .ctrl_phase  (ctrl_phase)
  );

  // RESETS
  cce_reset u_reset (
    .clk             (clk),
    .clk_ctrl        (clk_ctrl),
    .rst_core_n      (rst_core_n),
    .rst_ctrl_n      (rst_ctrl_n),
    .rst_full_n      (rst_full_n),
    .partition_rst_n ({seq_rst_n, slice_rst_n}),
    .core_sync_n     (core_sync_n),
    .ctrl_sync_n     (ctrl_sync_n),
    .full_sync_n     (full_sync_n),
    .core_n          (core_n),
    .full_n          (full_n),
    .ctrl_core_n     (ctrl_core_n),
    .ctrl_n          (ctrl_n),
    .core_run        (core_run),
    .gen             (gen)
  );

  // PARTITION CONTROL
  assign slice_present = reads_owed | channel_to_slices | wr_issue;

  // desc_valid arrives late from the west edge, so it meets only the last OR of the sequencer's present. The rest
  // is kept as a net, so that synthesis cannot fold desc_valid into it.
  (* keep *) wire seq_traffic = rd_issue | wr_issue | writes_owed | channel_to_seq;

  assign seq_present = desc_accept | seq_traffic;

  cce_partition_control u_slice0_control (
    .clk         (clk),
    .core_sync_n (core_sync_n),
    .ctrl_sync_n (ctrl_sync_n),
    .full_sync_n (full_sync_n),
    .present     (slice_present),
    .busy        (slice_busy[0]),
    .rst_n       (slice_rst_n[0]),
    .rst_full_n  (slice_rst_full_n[0]),
    .clk_en      (slice_clk_en[0])
  );

  cce_partition_control u_slice1_control (
    .clk         (clk),
    .core_sync_n (core_sync_n),
    .ctrl_sync_n (ctrl_sync_n),
    .full_sync_n (full_sync_n),
    .present     (slice_present),
    .busy        (slice_busy[1]),
    .rst_n       (slice_rst_n[1]),
    .rst_full_n  (slice_rst_full_n[1]),
    .clk_en      (slice_clk_en[1])
  );

  cce_partition_control u_slice2_control (
    .clk         (clk),
    .core_sync_n (core_sync_n),
    .ctrl_sync_n (ctrl_sync_n),
    .full_sync_n (full_sync_n),
    .present     (slice_present),
    .busy        (slice_busy[2]),
    .rst_n       (slice_rst_n[2]),
    .rst_full_n  (slice_rst_full_n[2]),
    .clk_en      (slice_clk_en[2])
  );

  cce_partition_control u_slice3_control (
    .clk         (clk),
    .core_sync_n (core_sync_n),
    .ctrl_sync_n (ctrl_sync_n),
    .full_sync_n (full_sync_n),
    .present     (slice_present),
    .busy        (slice_busy[3]),
    .rst_n       (slice_rst_n[3]),
    .rst_full_n  (slice_rst_full_n[3]),
    .clk_en      (slice_clk_en[3])
  );

  cce_partition_control u_seq_control (
    .clk         (clk),
    .core_sync_n (core_sync_n),
    .ctrl_sync_n (ctrl_sync_n),
    .full_sync_n (full_sync_n),
    .present     (seq_present),
    .busy        (seq_busy),
    .rst_n       (seq_rst_n),
    .rst_full_n  (seq_rst_full_n),
    .clk_en      (seq_clk_en)
  );

  // DESCRIPTOR INTAKE
  assign draining = read_draining | write_draining | (|slice_gen_draining);

  cce_intake u_intake (
    .clk         (clk),
    .clk_intake  (clk_intake),
    .rst_n       (core_n),
    .rst_early_n (core_sync_n),
    .enable      (enable),
    .core_run    (core_run),
    .draining    (draining),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .cpl_taken   (cpl_taken),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .accept      (desc_accept),
    .busy        (intake_busy)
  );

  // COMPLETION QUEUE
  cce_cpl_queue u_cpl_queue (
    .clk         (clk),
    .clk_data    (clk_data),
    .scan_en     (scan_en),
    .rst_n       (core_n),
    .rst_early_n (core_sync_n),
    .push        (seq_cpl_valid),
    .push_data   ({seq_cpl_data[63:32], 3'd0, seq_cpl_data[28:0]}),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .taken       (cpl_taken)
  );

  // NOC READ
  cce_noc_read u_noc_read (
    .clk             (clk),
    .clk_data        (clk_data),
    .scan_en         (scan_en),
    .rst_n           (core_n),
    .full_n          (full_n),
    .rd_valid        (seq_rd_valid),
    .rd_line         (seq_rd_line),
    .rd_token        (rd_token),
    .noc_rd_valid    (noc_rd_valid),
    .noc_rd_line     (noc_rd_line),
    .noc_rd_credit   (noc_rd_credit),
    .noc_rdata_valid (noc_rdata_valid),
    .keep            (read_keep),
    .owing           (reads_owed),
    .issue           (rd_issue),
    .draining        (read_draining)
  );

  assign noc_rd_addr = {noc_rd_line, 6'd0};

  cce_lane u_lane0 (
    .clk         (clk),
    .clk_data    (clk_data),
    .rst_n       (core_n),
    .keep        (read_keep),
    .noc_rdata   (noc_rdata[127:0]),
    .ob_valid    (ob_valid[0]),
    .ob_data     (ob_data[127:0]),
    .ird_data    (ird_data[127:0]),
    .noc_wr_data (noc_wr_data[127:0])
  );

  cce_lane u_lane1 (
    .clk         (clk),
    .clk_data    (clk_data),
    .rst_n       (core_n),
    .keep        (read_keep),
    .noc_rdata   (noc_rdata[255:128]),
    .ob_valid    (ob_valid[1]),
    .ob_data     (ob_data[255:128]),
    .ird_data    (ird_data[255:128]),
    .noc_wr_data (noc_wr_data[255:128])
  );

  cce_lane u_lane2 (
    .clk         (clk),
    .clk_data    (clk_data),
    .rst_n       (core_n),
    .keep        (read_keep),
    .noc_rdata   (noc_rdata[383:256]),
    .ob_valid    (ob_valid[2]),
    .ob_data     (ob_data[383:256]),
    .ird_data    (ird_data[383:256]),
    .noc_wr_data (noc_wr_data[383:256])
  );

  cce_lane u_lane3 (
    .clk         (clk),
    .clk_data    (clk_data),
    .rst_n       (core_n),
    .keep        (read_keep),
    .noc_rdata   (noc_rdata[511:384]),
    .ob_valid    (ob_valid[3]),
    .ob_data     (ob_data[511:384]),
    .ird_data    (ird_data[511:384]),
    .noc_wr_data (noc_wr_data[511:384])
  );

  // NOC WRITE
  cce_noc_write u_noc_write (
    .clk           (clk),
    .clk_data      (clk_data),
    .scan_en       (scan_en),
    .rst_n         (core_n),
    .full_n        (full_n),
    .wr_valid      (seq_wr_valid),
    .wr_line       (seq_wr_line),
    .wr_slot       (seq_wr_slot),
    .wr_beat       (seq_wr_beat),
    .wr_last       (seq_wr_last),
    .ir_valid      (ir_valid),
    .ir_slot       (ir_slot),
    .ir_beat       (ir_beat),
    .ir_last       (ir_last),
    .ird_valid     (ird_valid),
    .noc_wr_valid  (noc_wr_valid),
    .noc_wr_line   (noc_wr_line),
    .noc_wr_credit (noc_wr_credit),
    .noc_wr_done   (noc_wr_done),
    .wd_valid      (wd_valid),
    .issue         (wr_issue),
    .owing         (writes_owed),
    .draining      (write_draining)
  );

  assign noc_wr_addr = {noc_wr_line, 6'd0};

  // CHANNEL REGISTERS
  cce_channel u_channel (
    .clk              (clk),
    .clk_data         (clk_data),
    .rst_n            (core_n),
    .seq_sh_valid     (seq_sh_valid),
    .seq_sh_group     (seq_sh_group),
    .seq_sh_chunk     (seq_sh_chunk),
    .seq_sh_record    (seq_sh_record),
    .seq_lc_valid     (seq_lc_valid),
    .seq_lc_group     (seq_lc_group),
    .seq_lc_chunk     (seq_lc_chunk),
    .seq_lc_record    (seq_lc_record),
    .seq_lc_slot      (seq_lc_slot),
    .sh_valid         (sh_valid),
    .sh_group         (sh_group),
    .sh_chunk         (sh_chunk),
    .sh_record        (sh_record),
    .lc_valid         (lc_valid),
    .lc_group         (lc_group),
    .lc_chunk         (lc_chunk),
    .lc_record        (lc_record),
    .lc_slot          (lc_slot),
    .slice_ob_free    (slice_ob_free),
    .slice_lc_free    (slice_lc_free),
    .slice_ret_valid  (slice_ret_valid),
    .slice_ret_slot   (slice_ret_slot),
    .slice_ret_beat   (slice_ret_beat),
    .slice_ret_error  (slice_ret_error),
    .slice_gce_valid  (slice_gce_valid),
    .slice_gce_record (slice_gce_record),
    .slice_gce_error  (slice_gce_error),
    .ob_free          (ob_free),
    .lc_free          (lc_free),
    .ret_valid        (ret_valid),
    .ret_slot         (ret_slot),
    .ret_beat         (ret_beat),
    .ret_error        (ret_error),
    .gce_valid        (gce_valid),
    .gce_record       (gce_record),
    .gce_error        (gce_error),
    .to_slices        (channel_to_slices),
    .to_seq           (channel_to_seq)
  );

  // EVENT COUNTERS
  cce_monitor u_monitor (
    .clk         (clk),
    .rst_n       (ctrl_core_n),
    .desc_event  (dsc_valid),
    .cpl_event   (cpl_taken),
    .stale_event (slice_stale),
    .error_event ({seq_error, slice_error}),
    .seq_descs   (seq_st_descs),
    .seq_records (seq_st_records),
    .desc_count  (desc_count),
    .cpl_count   (cpl_count),
    .stale_count (stale_count),
    .error_count (error_count),
    .st_descs    (st_descs),
    .st_records  (st_records)
  );

  // CONTROL REGISTERS
  cce_regs u_regs (
    .clk_ctrl     (clk_ctrl),
    .rst_n        (ctrl_n),
    .rst_sync_n   (ctrl_sync_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr[11:2]),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata[0]),
    .axil_wstrb   (axil_wstrb[0]),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr[11:2]),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .desc_ready   (desc_ready),
    .busy         (intake_busy),
    .core_reset   (!core_run),
    .draining     (draining),
    .st_descs     (st_descs),
    .st_records   (st_records),
    .clocks_on    ({seq_clk_en, slice_clk_en}),
    .gen          (gen),
    .desc_count   (desc_count),
    .cpl_count    (cpl_count),
    .stale_count  (stale_count),
    .error_count  (error_count),
    .enable       (enable)
  );

  // LINK HEADER CONSTANTS
  // The opcode, a store's tag and the reserved bits are driven here and not from the slices, because a
  // partition's timing view has no arc for a tied output and would leave these ports unconstrained.
  assign lnk0_st_hdr = {22'd0, 2'b01, slice_st_hdr[39:0]};
  assign lnk1_st_hdr = {22'd0, 2'b01, slice_st_hdr[103:64]};
  assign lnk2_st_hdr = {22'd0, 2'b01, slice_st_hdr[167:128]};
  assign lnk3_st_hdr = {22'd0, 2'b01, slice_st_hdr[231:192]};
  assign lnk0_ld_hdr = {15'd0, slice_ld_hdr[48:42], 2'b10, slice_ld_hdr[39:0]};
  assign lnk1_ld_hdr = {15'd0, slice_ld_hdr[112:106], 2'b10, slice_ld_hdr[103:64]};
  assign lnk2_ld_hdr = {15'd0, slice_ld_hdr[176:170], 2'b10, slice_ld_hdr[167:128]};
  assign lnk3_ld_hdr = {15'd0, slice_ld_hdr[240:234], 2'b10, slice_ld_hdr[231:192]};

  // PORT SLICES
  cce_slice u_slice0 (
    .clk           (clk),
    .clk_en        (slice_clk_en[0]),
    .rst_n         (slice_rst_n[0]),
    .rst_full_n    (slice_rst_full_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .busy          (slice_busy[0]),
    .lnk_st_valid  (lnk0_st_valid),
    .lnk_st_hdr    (slice_st_hdr[63:0]),
    .lnk_st_data   (lnk0_st_data),
    .lnk_st_credit (lnk0_st_credit),
    .lnk_ld_valid  (lnk0_ld_valid),
    .lnk_ld_hdr    (slice_ld_hdr[63:0]),
    .lnk_ld_credit (lnk0_ld_credit),
    .lnk_rsp_valid (lnk0_rsp_valid),
    .lnk_rsp_tag   (lnk0_rsp_tag),
    .lnk_rsp_hdr   (lnk0_rsp_hdr),
    .lnk_rsp_data  (lnk0_rsp_data),
    .lnk_gc_valid  (lnk0_gc_valid),
    .lnk_gc_hdr    (lnk0_gc_hdr),
    .lnk_gc_credit (lnk0_gc_credit),
    .gen           (gen),
    .ob_valid      (ob_valid[0]),
    .ob_data       (ob_data[127:0]),
    .sh_valid      (sh_valid),
    .sh_group      (sh_group),
    .sh_chunk      (sh_chunk),
    .sh_record     (sh_record),
    .lc_valid      (lc_valid),
    .lc_group      (lc_group),
    .lc_chunk      (lc_chunk),
    .lc_record     (lc_record),
    .lc_slot       (lc_slot),
    .ir_valid      (ir_valid),
    .ir_slot       (ir_slot),
    .ir_beat       (ir_beat),
    .ob_free       (slice_ob_free[0]),
    .lc_free       (slice_lc_free[0]),
    .ret_valid     (slice_ret_valid[0]),
    .ret_slot      (slice_ret_slot[4:0]),
    .ret_beat      (slice_ret_beat[1:0]),
    .ret_error     (slice_ret_error[0]),
    .gce_valid     (slice_gce_valid[0]),
    .gce_record    (slice_gce_record[7:0]),
    .gce_error     (slice_gce_error[0]),
    .ird_valid     (ird_valid[0]),
    .ird_data      (ird_data[127:0]),
    .stale         (slice_stale[1:0]),
    .error         (slice_error[1:0]),
    .gen_draining  (slice_gen_draining[0])
  );

  cce_slice u_slice1 (
    .clk           (clk),
    .clk_en        (slice_clk_en[1]),
    .rst_n         (slice_rst_n[1]),
    .rst_full_n    (slice_rst_full_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .busy          (slice_busy[1]),
    .lnk_st_valid  (lnk1_st_valid),
    .lnk_st_hdr    (slice_st_hdr[127:64]),
    .lnk_st_data   (lnk1_st_data),
    .lnk_st_credit (lnk1_st_credit),
    .lnk_ld_valid  (lnk1_ld_valid),
    .lnk_ld_hdr    (slice_ld_hdr[127:64]),
    .lnk_ld_credit (lnk1_ld_credit),
    .lnk_rsp_valid (lnk1_rsp_valid),
    .lnk_rsp_tag   (lnk1_rsp_tag),
    .lnk_rsp_hdr   (lnk1_rsp_hdr),
    .lnk_rsp_data  (lnk1_rsp_data),
    .lnk_gc_valid  (lnk1_gc_valid),
    .lnk_gc_hdr    (lnk1_gc_hdr),
    .lnk_gc_credit (lnk1_gc_credit),
    .gen           (gen),
    .ob_valid      (ob_valid[1]),
    .ob_data       (ob_data[255:128]),
    .sh_valid      (sh_valid),
    .sh_group      (sh_group),
    .sh_chunk      (sh_chunk),
    .sh_record     (sh_record),
    .lc_valid      (lc_valid),
    .lc_group      (lc_group),
    .lc_chunk      (lc_chunk),
    .lc_record     (lc_record),
    .lc_slot       (lc_slot),
    .ir_valid      (ir_valid),
    .ir_slot       (ir_slot),
    .ir_beat       (ir_beat),
    .ob_free       (slice_ob_free[1]),
    .lc_free       (slice_lc_free[1]),
    .ret_valid     (slice_ret_valid[1]),
    .ret_slot      (slice_ret_slot[9:5]),
    .ret_beat      (slice_ret_beat[3:2]),
    .ret_error     (slice_ret_error[1]),
    .gce_valid     (slice_gce_valid[1]),
    .gce_record    (slice_gce_record[15:8]),
    .gce_error     (slice_gce_error[1]),
    .ird_valid     (ird_valid[1]),
    .ird_data      (ird_data[255:128]),
    .stale         (slice_stale[3:2]),
    .error         (slice_error[3:2]),
    .gen_draining  (slice_gen_draining[1])
  );

  cce_slice u_slice2 (
    .clk           (clk),
    .clk_en        (slice_clk_en[2]),
    .rst_n         (slice_rst_n[2]),
    .rst_full_n    (slice_rst_full_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .busy          (slice_busy[2]),
    .lnk_st_valid  (lnk2_st_valid),
    .lnk_st_hdr    (slice_st_hdr[191:128]),
    .lnk_st_data   (lnk2_st_data),
    .lnk_st_credit (lnk2_st_credit),
    .lnk_ld_valid  (lnk2_ld_valid),
    .lnk_ld_hdr    (slice_ld_hdr[191:128]),
    .lnk_ld_credit (lnk2_ld_credit),
    .lnk_rsp_valid (lnk2_rsp_valid),
    .lnk_rsp_tag   (lnk2_rsp_tag),
    .lnk_rsp_hdr   (lnk2_rsp_hdr),
    .lnk_rsp_data  (lnk2_rsp_data),
    .lnk_gc_valid  (lnk2_gc_valid),
    .lnk_gc_hdr    (lnk2_gc_hdr),
    .lnk_gc_credit (lnk2_gc_credit),
    .gen           (gen),
    .ob_valid      (ob_valid[2]),
    .ob_data       (ob_data[383:256]),
    .sh_valid      (sh_valid),
    .sh_group      (sh_group),
    .sh_chunk      (sh_chunk),
    .sh_record     (sh_record),
    .lc_valid      (lc_valid),
    .lc_group      (lc_group),
    .lc_chunk      (lc_chunk),
    .lc_record     (lc_record),
    .lc_slot       (lc_slot),
    .ir_valid      (ir_valid),
    .ir_slot       (ir_slot),
    .ir_beat       (ir_beat),
    .ob_free       (slice_ob_free[2]),
    .lc_free       (slice_lc_free[2]),
    .ret_valid     (slice_ret_valid[2]),
    .ret_slot      (slice_ret_slot[14:10]),
    .ret_beat      (slice_ret_beat[5:4]),
    .ret_error     (slice_ret_error[2]),
    .gce_valid     (slice_gce_valid[2]),
    .gce_record    (slice_gce_record[23:16]),
    .gce_error     (slice_gce_error[2]),
    .ird_valid     (ird_valid[2]),
    .ird_data      (ird_data[383:256]),
    .stale         (slice_stale[5:4]),
    .error         (slice_error[5:4]),
    .gen_draining  (slice_gen_draining[2])
  );

  cce_slice u_slice3 (
    .clk           (clk),
    .clk_en        (slice_clk_en[3]),
    .rst_n         (slice_rst_n[3]),
    .rst_full_n    (slice_rst_full_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .busy          (slice_busy[3]),
    .lnk_st_valid  (lnk3_st_valid),
    .lnk_st_hdr    (slice_st_hdr[255:192]),
    .lnk_st_data   (lnk3_st_data),
    .lnk_st_credit (lnk3_st_credit),
    .lnk_ld_valid  (lnk3_ld_valid),
    .lnk_ld_hdr    (slice_ld_hdr[255:192]),
    .lnk_ld_credit (lnk3_ld_credit),
    .lnk_rsp_valid (lnk3_rsp_valid),
    .lnk_rsp_tag   (lnk3_rsp_tag),
    .lnk_rsp_hdr   (lnk3_rsp_hdr),
    .lnk_rsp_data  (lnk3_rsp_data),
    .lnk_gc_valid  (lnk3_gc_valid),
    .lnk_gc_hdr    (lnk3_gc_hdr),
    .lnk_gc_credit (lnk3_gc_credit),
    .gen           (gen),
    .ob_valid      (ob_valid[3]),
    .ob_data       (ob_data[511:384]),
    .sh_valid      (sh_valid),
    .sh_group      (sh_group),
    .sh_chunk      (sh_chunk),
    .sh_record     (sh_record),
    .lc_valid      (lc_valid),
    .lc_group      (lc_group),
    .lc_chunk      (lc_chunk),
    .lc_record     (lc_record),
    .lc_slot       (lc_slot),
    .ir_valid      (ir_valid),
    .ir_slot       (ir_slot),
    .ir_beat       (ir_beat),
    .ob_free       (slice_ob_free[3]),
    .lc_free       (slice_lc_free[3]),
    .ret_valid     (slice_ret_valid[3]),
    .ret_slot      (slice_ret_slot[19:15]),
    .ret_beat      (slice_ret_beat[7:6]),
    .ret_error     (slice_ret_error[3]),
    .gce_valid     (slice_gce_valid[3]),
    .gce_record    (slice_gce_record[31:24]),
    .gce_error     (slice_gce_error[3]),
    .ird_valid     (ird_valid[3]),
    .ird_data      (ird_data[511:384]),
    .stale         (slice_stale[7:6]),
    .error         (slice_error[7:6]),
    .gen_draining  (slice_gen_draining[3])
  );

  // SEQUENCER
  cce_seq u_seq (
    .clk         (clk),
    .clk_en      (seq_clk_en),
    .rst_n       (seq_rst_n),
    .rst_full_n  (seq_rst_full_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .busy        (seq_busy),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .rd_valid    (seq_rd_valid),
    .rd_line     (seq_rd_line),
    .rd_token    (rd_token),
    .sh_valid    (seq_sh_valid),
    .sh_group    (seq_sh_group),
    .sh_chunk    (seq_sh_chunk),
    .sh_record   (seq_sh_record),
    .ob_free     (ob_free),
    .lc_valid    (seq_lc_valid),
    .lc_group    (seq_lc_group),
    .lc_chunk    (seq_lc_chunk),
    .lc_record   (seq_lc_record),
    .lc_slot     (seq_lc_slot),
    .lc_free     (lc_free),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .ret_beat    (ret_beat),
    .ret_error   (ret_error),
    .gce_valid   (gce_valid),
    .gce_record  (gce_record),
    .gce_error   (gce_error),
    .wr_valid    (seq_wr_valid),
    .wr_line     (seq_wr_line),
    .wr_slot     (seq_wr_slot),
    .wr_beat     (seq_wr_beat),
    .wr_last     (seq_wr_last),
    .wi_valid    (ir_valid),
    .wi_slot     (ir_slot),
    .wi_last     (ir_last),
    .wd_valid    (wd_valid),
    .cpl_valid   (seq_cpl_valid),
    .cpl_data    (seq_cpl_data),
    .st_descs    (seq_st_descs),
    .st_records  (seq_st_records),
    .error       (seq_error)
  );

  // Top's own chains
  assign scan_out[23:20] = 4'd0;

endmodule
