// First request at or above a start mask, else the lowest request, in groups of sixteen.
module cce_seq_pick #(
  parameter GROUP_BITS = 4
) (
  input  wire [(16<<GROUP_BITS)-1:0] request,
  input  wire [(16<<GROUP_BITS)-1:0] start,
  output wire                        any,
  output wire [(16<<GROUP_BITS)-1:0] grant,
  output wire [GROUP_BITS+3:0]       index
);

  localparam GROUPS = 1 << GROUP_BITS;

  genvar group;

  // PICK INSIDE EACH GROUP
  wire [GROUPS-1:0]    upper_any;
  wire [16*GROUPS-1:0] upper_grant;
  wire [4*GROUPS-1:0]  upper_index;
  wire [GROUPS-1:0]    whole_any;
  wire [16*GROUPS-1:0] whole_grant;
  wire [4*GROUPS-1:0]  whole_index;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : member
      cce_seq_find #(
        .BITS (4)
      ) u_upper (
        .request (request[16*group +: 16] & start[16*group +: 16]),
        .any     (upper_any[group]),
        .grant   (upper_grant[16*group +: 16]),
        .index   (upper_index[4*group +: 4])
      );

      cce_seq_find #(
        .BITS (4)
      ) u_whole (
        .request (request[16*group +: 16]),
        .any     (whole_any[group]),
        .grant   (whole_grant[16*group +: 16]),
        .index   (whole_index[4*group +: 4])
      );
    end
  endgenerate

  // PICK THE GROUP
  wire                  upper_found;
  wire [GROUPS-1:0]     upper_group;
  wire [GROUP_BITS-1:0] upper_group_index;
  wire                  whole_found;
  wire [GROUPS-1:0]     whole_group;
  wire [GROUP_BITS-1:0] whole_group_index;

  cce_seq_find #(
    .BITS (GROUP_BITS)
  ) u_upper_group (
    .request (upper_any),
    .any     (upper_found),
    .grant   (upper_group),
    .index   (upper_group_index)
  );

  cce_seq_find #(
    .BITS (GROUP_BITS)
  ) u_whole_group (
    .request (whole_any),
    .any     (whole_found),
    .grant   (whole_group),
    .index   (whole_group_index)
  );

  // COMBINE
  wire [GROUPS-1:0]    chosen_group = upper_found ? upper_group : whole_group;
  wire [16*GROUPS-1:0] chosen_grant = upper_found ? upper_grant : whole_grant;
  wire [4*GROUPS-1:0]  chosen_index = upper_found ? upper_index : whole_index;
  wire [4*GROUPS-1:0]  kept_index;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : combine
      assign grant[16*group +: 16] = chosen_grant[16*group +: 16] & {16{chosen_group[group]}};
      assign kept_index[4*group +: 4] = chosen_index[4*group +: 4] & {4{chosen_group[group]}};
    end
  endgenerate

  reg [3:0] inner_index;
  integer   source;

  always @(*) begin
    inner_index = 4'd0;
    for (source = 0; source < GROUPS; source = source + 1)
      inner_index = inner_index | kept_index[4*source +: 4];
  end

  assign index = {upper_found ? upper_group_index : whole_group_index, inner_index};
  assign any = whole_found;

endmodule
