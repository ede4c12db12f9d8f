// Round-robin output arbiter

module rx_buffer_arbiter #(
  parameter int CHANNELS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] request,
  input  logic                advance,
  output logic [CHANNELS-1:0] grant,
  output logic                any
);

  localparam int LEVELS = $clog2(CHANNELS);

  logic [CHANNELS-1:0] after_last;
  logic [CHANNELS-1:0] masked;
  logic [CHANNELS-1:0] masked_prefix;
  logic [CHANNELS-1:0] request_prefix;
  logic [CHANNELS-1:0] chosen_prefix;
  logic [CHANNELS-1:0] chosen;

  // Inclusive prefix OR from bit 0 upwards, in log depth
  function automatic logic [CHANNELS-1:0] prefix_or(input logic [CHANNELS-1:0] value);
    logic [CHANNELS-1:0] result;
    result = value;
    for (int level = 0; level < LEVELS; level++) begin
      result = result | (result << (1 << level));
    end
    return result;
  endfunction

  // Prefer requests above the last grant, else wrap to bit 0
  assign masked = request & after_last;
  assign masked_prefix = prefix_or(masked);
  assign request_prefix = prefix_or(request);
  assign any = request_prefix[CHANNELS-1];

  always_comb begin
    if (masked_prefix[CHANNELS-1]) begin
      chosen = masked;
      chosen_prefix = masked_prefix;
    end else begin
      chosen = request;
      chosen_prefix = request_prefix;
    end
  end

  // Keep the lowest set bit of the chosen set
  assign grant = chosen & ~(chosen_prefix << 1);

  // Move the priority past the granted channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_last <= '1;
    else if (advance && any)
      after_last <= chosen_prefix << 1;
  end

endmodule
