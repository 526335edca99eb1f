// Outstanding-load tag table of a port slice.
module cce_slice_tags #(
  parameter LOAD_TAGS = 64             // 32 to 96
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       take,
  output wire       ready,
  output reg  [6:0] pick,
  input  wire       write_valid,
  input  wire [6:0] write_tag,
  input  wire [7:0] write_record,
  input  wire [4:0] write_slot,
  input  wire [1:0] write_beat,
  input  wire       lookup_valid,
  input  wire [6:0] lookup_tag,
  output wire       hit,
  output wire [7:0] found_record,
  output wire [4:0] found_slot,
  output wire [1:0] found_beat,
  output wire       outstanding
);

  // Four entries beyond LOAD_TAGS cover the cycles from allocation to the port register and from
  // the return's port register to the free.
  localparam ENTRIES = LOAD_TAGS + 4;
  localparam GROUPS = (ENTRIES + 7) / 8;
  localparam WIDTH = 8 * GROUPS;

  reg [ENTRIES-1:0] taken;
  reg [14:0]        entries [0:ENTRIES-1];   // record, slot, beat

  reg [14:0]         found;
  wire [WIDTH-1:0]   free;
  wire [WIDTH-1:0]   first;
  wire [GROUPS-1:0]  group_free;
  wire [GROUPS-1:0]  group_pick;
  wire [WIDTH-1:0]   chosen;
  wire [ENTRIES-1:0] match;
  wire [ENTRIES-1:0] retire;

  integer n;
  integer m;
  integer k;
  genvar  g;
  genvar  i;

  // FREE ENTRIES
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : column
      if (i < ENTRIES) begin : used
        assign free[i] = !taken[i];
      end else begin : spare
        assign free[i] = 1'b0;
      end
    end
  endgenerate

  // LOWEST FREE ENTRY
  // The search runs in groups of eight so that no priority chain is longer than one group.
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      assign group_free[g] = |free[8*g+7:8*g];

      if (g == 0) begin : lowest
        assign group_pick[g] = group_free[g];
      end else begin : upper
        assign group_pick[g] = group_free[g] & !(|group_free[g-1:0]);
      end

      assign first[8*g] = free[8*g];

      for (i = 1; i < 8; i = i + 1) begin : position
        assign first[8*g+i] = free[8*g+i] & !(|free[8*g+i-1:8*g]);
      end

      assign chosen[8*g+7:8*g] = first[8*g+7:8*g] & {8{group_pick[g]}};
    end
  endgenerate

  assign ready = |group_free;

  always @(*) begin
    pick = 7'd0;
    for (n = 0; n < ENTRIES; n = n + 1)
      pick = pick | (n[6:0] & {7{chosen[n]}});
  end

  // RETURN MATCH
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : entry
      assign match[i] = lookup_tag == i;
    end
  endgenerate

  assign retire = match & taken & {ENTRIES{lookup_valid}};
  assign hit = |(match & taken);

  // TAKEN ENTRIES
  // The free of each entry uses only its own taken bit and not the hit, to keep it off the
  // lookup's reduction, so that a return frees its tag in the cycle after its port register.
  always @(posedge clk) begin
    if (!rst_n)
      taken <= {ENTRIES{1'b0}};
    else
      taken <= (taken | (chosen[ENTRIES-1:0] & {ENTRIES{take}})) & ~retire;
  end

  assign outstanding = |taken;

  // ENTRY CONTENTS
  // Written from the header register, a cycle after allocation and well before any return.
  always @(posedge clk) begin
    for (m = 0; m < ENTRIES; m = m + 1)
      if (write_valid && write_tag == m[6:0])
        entries[m] <= {write_record, write_slot, write_beat};
  end

  always @(*) begin
    found = 15'd0;
    for (k = 0; k < ENTRIES; k = k + 1)
      found = found | (entries[k] & {15{match[k]}});
  end

  assign found_record = found[14:7];
  assign found_slot = found[6:2];
  assign found_beat = found[1:0];

endmodule
