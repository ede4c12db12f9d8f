// Two-level lowest-request picker

module tx_pick_first #(
  parameter int WIDTH = 64,
  parameter int GROUP_SIZE = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int GROUPS = WIDTH / GROUP_SIZE;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_pick;
  logic [WIDTH-1:0]  member_pick;

  // Pick the lowest request within each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |request[g*GROUP_SIZE +: GROUP_SIZE];
    assign member_pick[g*GROUP_SIZE] = request[g*GROUP_SIZE];
    for (genvar i = 1; i < GROUP_SIZE; i++) begin : g_member
      assign member_pick[g*GROUP_SIZE+i] = request[g*GROUP_SIZE+i] && !(|request[g*GROUP_SIZE +: i]);
    end
  end

  // Pick the lowest group with a request
  assign group_pick[0] = group_any[0];
  for (genvar g = 1; g < GROUPS; g++) begin : g_group_pick
    assign group_pick[g] = group_any[g] && !(|group_any[g-1:0]);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_grant
    assign grant[g*GROUP_SIZE +: GROUP_SIZE] = member_pick[g*GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{group_pick[g]}};
  end

  assign any = |group_any;

endmodule
