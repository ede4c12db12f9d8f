// Transmit lane

module tx_lane (
  input  logic       clk_lane_gated,
  input  logic       rst_lane_n,
  input  logic [7:0] in_byte,
  input  logic       in_k,
  output logic [9:0] symbol_out
);

  logic       disparity;
  logic [9:0] symbol;
  logic       disparity_next;

  encode_8b10b u_encode (
    .data         (in_byte),
    .k            (in_k),
    .disparity_in (disparity),
    .symbol       (symbol),
    .disparity_out(disparity_next)
  );

  // Register the symbol and the running disparity
  always_ff @(posedge clk_lane_gated or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      symbol_out <= 10'd0;
      disparity <= 1'b0;
    end else begin
      symbol_out <= symbol;
      disparity <= disparity_next;
    end
  end

endmodule
