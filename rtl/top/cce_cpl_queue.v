// Completion queue from the sequencer to the completion port.
module cce_cpl_queue (
  input  wire        clk,
  input  wire        clk_data,
  input  wire        scan_en,
  input  wire        rst_n,
  input  wire        rst_early_n,
  input  wire        push,
  input  wire [63:0] push_data,
  output reg         cpl_valid,
  input  wire        cpl_ready,
  output reg  [63:0] cpl_data,
  output reg         taken
);

  // Fifteen ring entries and the port register hold the sixteen completions that the descriptor credits allow.
  wire [959:0] ring;
  reg  [3:0]   head;
  reg  [3:0]   tail;
  reg  [3:0]   count;

  wire ring_empty = count == 4'd0;
  wire take = cpl_valid & cpl_ready;
  wire load = !cpl_valid | cpl_ready;

  // NEXT STATE FOR BOTH VALUES OF THE READY
  // cpl_valid falls with the reset synchronizer's output, one cycle ahead of the reset of taken, so that every
  // completion taken at the pins reaches CPL_COUNT.
  // cpl_ready arrives late from the west edge, so it only picks one of these sets in the last multiplexer. The
  // sets are kept as nets, because synthesis takes every input as early and would fold the ready back into them.
  wire       head_last = head == 4'd14;
  wire       tail_last = tail == 4'd14;

  (* keep *) wire       ready_pop = !ring_empty;
  (* keep *) wire       ready_store = push & !ring_empty;
  (* keep *) wire [3:0] ready_head = (ready_pop & head_last) ? 4'd0 : head + {3'd0, ready_pop};
  (* keep *) wire [3:0] ready_tail = (ready_store & tail_last) ? 4'd0 : tail + {3'd0, ready_store};
  (* keep *) wire [3:0] ready_count = count + {3'd0, ready_store} - {3'd0, ready_pop};
  (* keep *) wire       ready_valid = rst_early_n & (push | !ring_empty);

  (* keep *) wire       stall_pop = !cpl_valid & !ring_empty;
  (* keep *) wire       stall_store = push & (cpl_valid | !ring_empty);
  (* keep *) wire [3:0] stall_head = (stall_pop & head_last) ? 4'd0 : head + {3'd0, stall_pop};
  (* keep *) wire [3:0] stall_tail = (stall_store & tail_last) ? 4'd0 : tail + {3'd0, stall_store};
  (* keep *) wire [3:0] stall_count = count + {3'd0, stall_store} - {3'd0, stall_pop};
  (* keep *) wire       stall_valid = rst_early_n & (cpl_valid | push | !ring_empty);

  // RING
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 4'd0;
    end else if (cpl_ready) begin
      head <= ready_head;
      tail <= ready_tail;
      count <= ready_count;
    end else begin
      head <= stall_head;
      tail <= stall_tail;
      count <= stall_count;
    end
  end

  // Each entry has its own clock gate in place of a load multiplexer. The entry at tail is always free, so it is
  // written on every push, also when the completion goes straight to the port register.
  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : entry
      localparam [3:0] INDEX = i;

      wire        entry_clk;
      reg  [63:0] data;

      cce_icg u_gate (
        .clk     (clk_data),
        .en      (push & (tail == INDEX)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign ring[64*i+63:64*i] = data;
    end
  endgenerate

  // PORT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      cpl_valid <= cpl_ready ? ready_valid : stall_valid;
      taken <= take;
    end
  end

  // An empty ring passes the sequencer's completion straight to the port register.
  always @(posedge clk_data) begin
    if (load)
      cpl_data <= ring_empty ? push_data : ring[64*head +: 64];
  end

endmodule
