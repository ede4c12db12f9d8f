// Transmit lane unit test

`timescale 1ns/1ps

module tx_lane_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] in_byte = 8'h00;
  logic       in_k = 1'b0;
  logic [9:0] symbol_out;

  int errors = 0;
  int checked = 0;

  tx_lane u_tx_lane0 (
    .clk_lane_gated(clk),
    .rst_lane_n    (rst_n),
    .in_byte       (in_byte),
    .in_k          (in_k),
    .symbol_out    (symbol_out)
  );

  // Encoder and decoder for the table sweep
  logic [7:0] sweep_data;
  logic       sweep_k;
  logic       sweep_disparity;
  logic [9:0] sweep_symbol;
  logic       sweep_disparity_out;
  logic [7:0] decoded_data;
  logic       decoded_k;
  logic       decoded_code_error;
  logic       decoded_disparity_error;
  logic       decoded_disparity_out;

  encode_8b10b u_encode (
    .data         (sweep_data),
    .k            (sweep_k),
    .disparity_in (sweep_disparity),
    .symbol       (sweep_symbol),
    .disparity_out(sweep_disparity_out)
  );

  decode_8b10b u_decode (
    .symbol         (sweep_symbol),
    .disparity_in   (sweep_disparity),
    .data           (decoded_data),
    .k              (decoded_k),
    .code_error     (decoded_code_error),
    .disparity_error(decoded_disparity_error),
    .disparity_out  (decoded_disparity_out)
  );

  always #5.144 clk = !clk;

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Reference symbols typed from the 8b/10b code tables, bit a first in the
  // string, for negative (0) and positive (1) running disparity
  typedef struct {
    logic [7:0] data;
    logic       k;
    logic       disparity;
    string      bits;
  } reference_t;

  reference_t references[$] = '{
    '{8'hBC, 1'b1, 1'b0, "0011111010"},
    '{8'hBC, 1'b1, 1'b1, "1100000101"},
    '{8'h1C, 1'b1, 1'b0, "0011110100"},
    '{8'h1C, 1'b1, 1'b1, "1100001011"},
    '{8'h5C, 1'b1, 1'b0, "0011110101"},
    '{8'h5C, 1'b1, 1'b1, "1100001010"},
    '{8'h9C, 1'b1, 1'b0, "0011110010"},
    '{8'h9C, 1'b1, 1'b1, "1100001101"},
    '{8'h00, 1'b0, 1'b0, "1001110100"},
    '{8'h00, 1'b0, 1'b1, "0110001011"},
    '{8'hB5, 1'b0, 1'b0, "1010101010"},
    '{8'hFF, 1'b0, 1'b0, "1010110001"},
    '{8'hF1, 1'b0, 1'b0, "1000110111"},
    '{8'hEB, 1'b0, 1'b1, "1101001000"},
    '{8'h4A, 1'b0, 1'b0, "0101010101"},
    '{8'h07, 1'b0, 1'b1, "0001110100"}
  };

  function automatic logic [9:0] from_bits(input string bits);
    logic [9:0] value;
    for (int i = 0; i < 10; i++) begin
      value[i] = bits[i] == "1";
    end
    return value;
  endfunction

  initial begin
    logic [9:0] expected;
    logic [9:0] previous;
    int run;

    $display("tx_lane_tb: reference symbols");
    foreach (references[i]) begin
      sweep_data = references[i].data;
      sweep_k = references[i].k;
      sweep_disparity = references[i].disparity;
      #1;
      expected = from_bits(references[i].bits);
      checked++;
      if (sweep_symbol !== expected) begin
        $display("ERROR: %s%0d.%0d rd%s gives %b, expected %b",
                 sweep_k ? "K" : "D", sweep_data[4:0], sweep_data[7:5],
                 sweep_disparity ? "+" : "-", sweep_symbol, expected);
        errors++;
      end
    end

    $display("tx_lane_tb: every data and control code at both disparities");
    for (int d = 0; d < 2; d++) begin
      for (int code = 0; code < 268; code++) begin
        if (code < 256) begin
          sweep_data = 8'(code);
          sweep_k = 1'b0;
        end else if (code < 264) begin
          sweep_data = {3'(code - 256), 5'd28};
          sweep_k = 1'b1;
        end else begin
          sweep_data = {3'd7, (code == 264) ? 5'd23 : (code == 265) ? 5'd27 : (code == 266) ? 5'd29 : 5'd30};
          sweep_k = 1'b1;
        end
        sweep_disparity = 1'(d);
        #1;
        checked++;
        if (decoded_data !== sweep_data || decoded_k !== sweep_k || decoded_code_error || decoded_disparity_error) begin
          $display("ERROR: code %0d rd %0d: symbol %b decodes to %h k %b errors %b%b",
                   code, d, sweep_symbol, decoded_data, decoded_k, decoded_code_error, decoded_disparity_error);
          errors++;
        end
        if (decoded_disparity_out !== sweep_disparity_out) begin
          $display("ERROR: code %0d rd %0d: disparity out %b, decoder %b", code, d, sweep_disparity_out, decoded_disparity_out);
          errors++;
        end
        if (ones(sweep_symbol) != 5 && ones(sweep_symbol) != (d ? 4 : 6)) begin
          $display("ERROR: code %0d rd %0d: %0d ones in %b", code, d, ones(sweep_symbol), sweep_symbol);
          errors++;
        end
        if ((ones(sweep_symbol) != 5) != (sweep_disparity_out != sweep_disparity)) begin
          $display("ERROR: code %0d rd %0d: disparity does not follow the symbol", code, d);
          errors++;
        end
      end
    end

    $display("tx_lane_tb: reset and running disparity on the lane");
    repeat (3) @(posedge clk);
    #1;
    if (symbol_out !== 10'd0) begin
      $display("ERROR: symbol_out %b in reset", symbol_out);
      errors++;
    end
    in_byte = 8'hBC;
    in_k = 1'b1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (symbol_out !== from_bits("0011111010")) begin
      $display("ERROR: first K28.5 after reset is %b", symbol_out);
      errors++;
    end

    // Send random bytes and check disparity and run length on the stream
    run = 0;
    previous = symbol_out;
    for (int i = 0; i < 2000; i++) begin
      in_byte = 8'($urandom);
      in_k = 1'b0;
      if (($urandom % 8) == 0) begin
        in_byte = 8'hBC;
        in_k = 1'b1;
      end
      @(posedge clk);
      #1;
      checked++;
      for (int b = 0; b < 10; b++) begin
        logic current_bit;
        logic last_bit;
        current_bit = symbol_out[b];
        last_bit = (b == 0) ? previous[9] : symbol_out[b-1];
        run = (current_bit == last_bit) ? run + 1 : 1;
        if (run > 5) begin
          $display("ERROR: run of %0d equal bits at symbol %0d", run, i);
          errors++;
          run = 0;
        end
      end
      previous = symbol_out;
    end

    rst_n = 1'b0;
    #1;
    if (symbol_out !== 10'd0) begin
      $display("ERROR: symbol_out %b after reset asserts", symbol_out);
      errors++;
    end

    $display("tx_lane_tb: %0d checks, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
