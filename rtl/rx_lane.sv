// Receive lane

module rx_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] symbol_in,
  output logic [7:0] out_byte,
  output logic       out_k,
  output logic       out_code_error,
  output logic       out_disparity_error,
  output logic       out_comma
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;

  logic [9:0]  previous_symbol;
  logic [19:0] window;
  logic [9:0]  candidate [10];
  logic [9:0]  comma_found;
  logic        comma_any;
  logic [3:0]  comma_shift;
  logic [3:0]  shift;
  logic [3:0]  shift_next;
  logic [9:0]  aligned_symbol;
  logic        shift_kept;

  logic        disparity;
  logic        disparity_known;
  logic [7:0]  decoded_byte;
  logic        decoded_k;
  logic        decoded_code_error;
  logic        decoded_disparity_error;
  logic        decoded_disparity;
  logic        decoded_comma;

  // Keep the previous symbol for the 20-bit window
  always_ff @(posedge clk) begin
    previous_symbol <= symbol_in;
  end

  // Look for K28.5 at every bit offset
  // Shift s takes s bits from the previous symbol, so shift 0 is the symbol at the pin.
  assign window = {symbol_in, previous_symbol};

  always_comb begin
    for (int s = 0; s < 10; s++) begin
      candidate[s] = window[19 - s -: 10];
      comma_found[s] = (candidate[s] == COMMA_NEGATIVE) | (candidate[s] == COMMA_POSITIVE);
    end
  end

  assign comma_any = |comma_found;

  always_comb begin
    comma_shift = 4'd0;
    for (int s = 9; s >= 0; s--) begin
      if (comma_found[s]) begin
        comma_shift = 4'(s);
      end
    end
  end

  assign shift_next = comma_any ? comma_shift : shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd0;
    end else begin
      shift <= shift_next;
    end
  end

  // Register the aligned symbol
  // The select is decoded over the ten shifts so that no code reads past the
  // candidate array.
  logic [9:0] selected_symbol;

  always_comb begin
    selected_symbol = '0;
    for (int s = 0; s < 10; s++) begin
      if (shift_next == 4'(s)) begin
        selected_symbol = candidate[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned_symbol <= selected_symbol;
  end

  // Trust the aligned symbol once its shift is kept
  // At the last edge of the reset the symbol is aligned on that cycle's comma while shift stays at 0,
  // so a comma aligned there must not report lock or start the running disparity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_kept <= 1'b0;
    end else begin
      shift_kept <= 1'b1;
    end
  end

  // Decode with running disparity
  decode_8b10b u_decode (
    .symbol          (aligned_symbol),
    .disparity_in    (disparity),
    .data            (decoded_byte),
    .k               (decoded_k),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error),
    .disparity_out   (decoded_disparity)
  );

  assign decoded_comma = shift_kept & ((aligned_symbol == COMMA_NEGATIVE) | (aligned_symbol == COMMA_POSITIVE));

  // Start the running disparity at the first K28.5
  // Errors before it come from an unaligned stream and are not reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      disparity_known <= 1'b0;
    end else begin
      disparity <= decoded_disparity;
      if (decoded_comma) begin
        disparity_known <= 1'b1;
      end
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    out_byte <= decoded_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_k <= 1'b0;
      out_code_error <= 1'b0;
      out_disparity_error <= 1'b0;
      out_comma <= 1'b0;
    end else begin
      out_k <= decoded_k;
      out_code_error <= decoded_code_error & disparity_known;
      out_disparity_error <= decoded_disparity_error & disparity_known;
      out_comma <= decoded_comma;
    end
  end

endmodule
