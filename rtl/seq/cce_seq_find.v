// Lowest set bit of a request vector, as a one-hot grant and an index.
module cce_seq_find #(
  parameter BITS = 4
) (
  input  wire [(1<<BITS)-1:0] request,
  output wire                 any,
  output wire [(1<<BITS)-1:0] grant,
  output wire [BITS-1:0]      index
);

  localparam WIDTH = 1 << BITS;

  genvar level;
  genvar position;
  genvar weight;

  // PREFIX OR OF LOWER REQUESTS
  // Written as a log-depth prefix to give synthesis a shallow tree to start from.
  wire [WIDTH*(BITS+1)-1:0] lower;

  assign lower[WIDTH-1:0] = {request[WIDTH-2:0], 1'b0};

  generate
    for (level = 0; level < BITS; level = level + 1) begin : span
      assign lower[WIDTH*(level+1) +: WIDTH] = lower[WIDTH*level +: WIDTH] | (lower[WIDTH*level +: WIDTH] << (1 << level));
    end
  endgenerate

  assign grant = request & ~lower[WIDTH*BITS +: WIDTH];
  assign any = |request;

  // ENCODE
  generate
    for (weight = 0; weight < BITS; weight = weight + 1) begin : encode
      wire [WIDTH-1:0] members;

      for (position = 0; position < WIDTH; position = position + 1) begin : member
        if (((position >> weight) & 1) == 1) begin : used
          assign members[position] = grant[position];
        end else begin : unused
          assign members[position] = 1'b0;
        end
      end

      assign index[weight] = |members;
    end
  endgenerate

endmodule
