// AXI4-Lite control registers on the control clock.
module cce_regs (
  input  wire        clk_ctrl,
  input  wire        rst_n,
  input  wire        rst_sync_n,

  input  wire        axil_awvalid,
  output reg         axil_awready,
  input  wire [11:2] axil_awaddr,
  input  wire        axil_wvalid,
  output reg         axil_wready,
  input  wire        axil_wdata,
  input  wire        axil_wstrb,
  output reg         axil_bvalid,
  input  wire        axil_bready,
  output reg  [1:0]  axil_bresp,
  input  wire        axil_arvalid,
  output reg         axil_arready,
  input  wire [11:2] axil_araddr,
  output reg         axil_rvalid,
  input  wire        axil_rready,
  output reg  [31:0] axil_rdata,
  output reg  [1:0]  axil_rresp,

  input  wire        desc_ready,
  input  wire        busy,
  input  wire        core_reset,
  input  wire        draining,
  input  wire [4:0]  st_descs,
  input  wire [8:0]  st_records,
  input  wire [4:0]  clocks_on,
  input  wire [1:0]  gen,
  input  wire [31:0] desc_count,
  input  wire [31:0] cpl_count,
  input  wire [31:0] stale_count,
  input  wire [31:0] error_count,
  output reg         enable
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // These must match the slice's default LOAD_TAGS and its tag table of LOAD_TAGS + 4 entries.
  localparam [7:0] LOAD_TAGS = 8'd96;
  localparam [7:0] TAG_ENTRIES = LOAD_TAGS + 8'd4;

  reg        aw_held;
  reg        aw_ctrl;
  reg        aw_listed;
  reg        w_held;
  reg        w_enable;
  reg        w_strobe;
  reg        ar_held;
  reg  [3:0] ar_index;
  reg        ar_listed;

  wire aw_take = axil_awvalid & axil_awready;
  wire w_take = axil_wvalid & axil_wready;
  wire ar_take = axil_arvalid & axil_arready;

  wire write = aw_held & w_held;

  wire aw_held_next = !write & (aw_held | aw_take);
  wire w_held_next = !write & (w_held | w_take);
  wire bvalid_next = axil_bvalid ? !axil_bready : write;
  wire rvalid_next = axil_rvalid ? !axil_rready : ar_held;

  // HANDSHAKE
  // These take the control reset one control cycle before the rest, so no channel is ready or valid in any
  // cycle in which the logic behind it is in reset.
  always @(posedge clk_ctrl) begin
    if (!rst_sync_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      axil_awready <= !aw_held_next & !bvalid_next;
      axil_wready <= !w_held_next & !bvalid_next;
      axil_bvalid <= bvalid_next;
      axil_arready <= !ar_take & !rvalid_next;
      axil_rvalid <= rvalid_next;
    end
  end

  // WRITE
  always @(posedge clk_ctrl) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_bresp <= OKAY;
      enable <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (write)
        axil_bresp <= aw_listed ? OKAY : SLVERR;
      if (write && aw_ctrl && w_strobe)
        enable <= w_enable;
    end
  end

  always @(posedge clk_ctrl) begin
    if (aw_take) begin
      aw_ctrl <= axil_awaddr == 10'd1;
      aw_listed <= (axil_awaddr <= 10'd8);
    end
    if (w_take) begin
      w_enable <= axil_wdata;
      w_strobe <= axil_wstrb;
    end
  end

  // READ
  always @(posedge clk_ctrl) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      axil_rresp <= OKAY;
    end else begin
      ar_held <= ar_take;
      if (ar_held)
        axil_rresp <= ar_listed ? OKAY : SLVERR;
    end
  end

  always @(posedge clk_ctrl) begin
    if (ar_take) begin
      ar_index <= axil_araddr[5:2];
      ar_listed <= (axil_araddr <= 10'd8);
    end
    if (ar_held) begin
      if (!ar_listed)
        axil_rdata <= 32'd0;
      else
        case (ar_index)
          4'd0: axil_rdata <= 32'h5643_4345;
          4'd1: axil_rdata <= {31'd0, enable};
          4'd2: axil_rdata <= {2'd0, clocks_on, st_records, 3'd0, st_descs, 4'd0, draining, core_reset, busy, desc_ready};
          4'd3: axil_rdata <= {30'd0, gen};
          4'd4: axil_rdata <= desc_count;
          4'd5: axil_rdata <= cpl_count;
          4'd6: axil_rdata <= stale_count;
          4'd7: axil_rdata <= error_count;
          default: axil_rdata <= {16'd0, TAG_ENTRIES, LOAD_TAGS};
        endcase
    end
  end

endmodule
