// Merge of two event streams into one pulse a cycle.
module cce_slice_merge (
  input  wire clk,
  input  wire rst_full_n,
  input  wire first,
  input  wire second,
  output reg  pulse
);

  reg       first_q;
  reg       second_q;
  reg [6:0] backlog;

  wire held;
  wire both;
  wire none;

  // EVENT REGISTERS
  always @(posedge clk) begin
    if (!rst_full_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= first;
      second_q <= second;
    end
  end

  assign held = |backlog;
  assign both = first_q & second_q;
  assign none = !(first_q | second_q);

  // PULSE
  always @(posedge clk) begin
    if (!rst_full_n)
      pulse <= 1'b0;
    else
      pulse <= first_q | second_q | held;
  end

  // BACKLOG
  // Two events in one cycle leave one behind, sent in a later cycle without an event. The count
  // saturates, which loses events only under a sustained stream of both kinds.
  always @(posedge clk) begin
    if (!rst_full_n)
      backlog <= 7'd0;
    else if (both && !(&backlog))
      backlog <= backlog + 7'd1;
    else if (none && held)
      backlog <= backlog - 7'd1;
  end

endmodule
