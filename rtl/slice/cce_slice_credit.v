// Link credit counter for one request channel of a port slice.
module cce_slice_credit (
  input  wire clk,
  input  wire rst_full_n,
  input  wire credit,
  input  wire stage_valid,
  input  wire port_valid,
  output wire ready
);

  reg       credit_q;
  reg [6:0] count;                     // 0 to 64

  wire [1:0] pending;

  // CREDIT PORT REGISTER
  always @(posedge clk) begin
    if (!rst_full_n)
      credit_q <= 1'b0;
    else
      credit_q <= credit;
  end

  // COUNTER
  // A credit is spent by the request in the link port register, which has left the slice. A request
  // that a core reset drops before that register keeps its credit.
  always @(posedge clk) begin
    if (!rst_full_n)
      count <= 7'd0;
    else
      count <= count + {6'd0, credit_q} - {6'd0, port_valid};
  end

  // READY
  // The requests in the stage before the port and in the port register still hold counted credits.
  assign pending = {1'b0, stage_valid} + {1'b0, port_valid};
  assign ready = count > {5'd0, pending};

endmodule
