// One-hot decode of an index with an enable, built from two predecoded halves.
module cce_seq_decode #(
  parameter HIGH = 4,
  parameter LOW  = 4
) (
  input  wire                       enable,
  input  wire [HIGH+LOW-1:0]        index,
  output wire [(1<<(HIGH+LOW))-1:0] select
);

  genvar h;
  genvar l;

  // PREDECODE
  wire [(1<<HIGH)-1:0] high_select;
  wire [(1<<LOW)-1:0]  low_select;

  generate
    for (h = 0; h < (1 << HIGH); h = h + 1) begin : high
      localparam [HIGH-1:0] VALUE = h;

      assign high_select[h] = enable & (index[HIGH+LOW-1:LOW] == VALUE);
    end

    for (l = 0; l < (1 << LOW); l = l + 1) begin : low
      localparam [LOW-1:0] VALUE = l;

      assign low_select[l] = index[LOW-1:0] == VALUE;
    end
  endgenerate

  // COMBINE
  generate
    for (h = 0; h < (1 << HIGH); h = h + 1) begin : row
      for (l = 0; l < (1 << LOW); l = l + 1) begin : column
        assign select[(h << LOW) + l] = high_select[h] & low_select[l];
      end
    end
  endgenerate

endmodule
