// Receive lane deskew

module rx_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_byte,
  input  logic [3:0]  in_k,
  input  logic [3:0]  in_error,
  input  logic [3:0]  in_comma,
  output logic        out_valid,
  output logic [31:0] out_byte,
  output logic [3:0]  out_k,
  output logic [3:0]  out_error,
  output logic        lock,
  output logic        lock_lost
);

  localparam int LANES = 4;
  localparam int DEPTH = 5;
  localparam int PERIOD_BITS = 10;

  // Lane n is in bits 31-8n to 24-8n of the bytes and bit 3-n of the flags.
  logic [7:0] lane_byte  [LANES];
  logic       lane_k     [LANES];
  logic       lane_error [LANES];
  logic       lane_comma [LANES];

  logic [7:0] line_byte  [LANES][DEPTH];
  logic       line_k     [LANES][DEPTH];
  logic       line_error [LANES][DEPTH];
  logic       line_comma [LANES][DEPTH];

  logic [DEPTH-1:0] history [LANES];
  logic [2:0]       position [LANES];
  logic [LANES-1:0] seen;
  logic             gain;

  logic [2:0]             delay [LANES];
  logic [7:0]             read_byte [LANES];
  logic                   read_k [LANES];
  logic                   read_error [LANES];
  logic [PERIOD_BITS-1:0] period_count;
  logic [LANES-1:0]       read_comma;
  logic                   aligned;
  logic                   expected;
  logic                   loss;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_byte[n] = in_byte[31 - 8 * n -: 8];
      lane_k[n] = in_k[3 - n];
      lane_error[n] = in_error[3 - n];
      lane_comma[n] = in_comma[3 - n];
    end
  end

  // Delay each lane by up to 4 cycles
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      line_byte[n][0] <= lane_byte[n];
      line_k[n][0] <= lane_k[n];
      line_error[n][0] <= lane_error[n];
      for (int d = 1; d < DEPTH; d++) begin
        line_byte[n][d] <= line_byte[n][d - 1];
        line_k[n][d] <= line_k[n][d - 1];
        line_error[n][d] <= line_error[n][d - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        for (int d = 0; d < DEPTH; d++) begin
          line_comma[n][d] <= 1'b0;
        end
      end
    end else begin
      for (int n = 0; n < LANES; n++) begin
        line_comma[n][0] <= lane_comma[n];
        for (int d = 1; d < DEPTH; d++) begin
          line_comma[n][d] <= line_comma[n][d - 1];
        end
      end
    end
  end

  // Find an alignment cycle with all four commas within 4 cycles
  // Position 0 is the comma arriving now, so the latest lane of a new
  // alignment cycle always gets delay 0.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      history[n][0] = lane_comma[n];
      for (int d = 1; d < DEPTH; d++) begin
        history[n][d] = line_comma[n][d - 1];
      end
      seen[n] = |history[n];
      position[n] = 3'd0;
      for (int d = DEPTH - 1; d >= 0; d--) begin
        if (history[n][d]) begin
          position[n] = 3'(d);
        end
      end
    end
  end

  assign gain = ~lock & (&seen);

  // Check the alignment cycle at the read point
  // Decode the delays over the stages, so that no code reads past the line
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      read_comma[n] = 1'b0;
      read_byte[n] = '0;
      read_k[n] = 1'b0;
      read_error[n] = 1'b0;
      for (int d = 0; d < DEPTH; d++) begin
        if (delay[n] == 3'(d)) begin
          read_comma[n] = line_comma[n][d];
          read_byte[n] = line_byte[n][d];
          read_k[n] = line_k[n][d];
          read_error[n] = line_error[n][d];
        end
      end
    end
  end

  assign aligned = &read_comma;
  assign expected = period_count == '0;
  assign loss = lock & expected & ~aligned;

  // Track lock and the alignment period
  // An aligned alignment cycle away from the expected one restarts the period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      lock_lost <= 1'b0;
      period_count <= '0;
      for (int n = 0; n < LANES; n++) begin
        delay[n] <= 3'd0;
      end
    end else begin
      lock_lost <= loss;
      if (gain) begin
        lock <= 1'b1;
        period_count <= '0;
        for (int n = 0; n < LANES; n++) begin
          delay[n] <= position[n];
        end
      end else if (loss) begin
        lock <= 1'b0;
      end else if (aligned) begin
        period_count <= PERIOD_BITS'(1);
      end else begin
        period_count <= period_count + PERIOD_BITS'(1);
      end
    end
  end

  // Register the aligned lanes and drop the alignment cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lock & ~aligned & ~loss;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      out_byte[31 - 8 * n -: 8] <= read_byte[n];
      out_k[3 - n] <= read_k[n];
      out_error[3 - n] <= read_error[n];
    end
  end

endmodule
