// Decoder check against the reference encoder

module decode_8b10b_tb;

  `include "encode_8b10b.svh"

  logic [9:0] symbol;
  logic       disparity_in;
  logic [7:0] data;
  logic       k;
  logic       code_error;
  logic       disparity_error;
  logic       disparity_out;

  decode_8b10b u_decode (
    .symbol          (symbol),
    .disparity_in    (disparity_in),
    .data            (data),
    .k               (k),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .disparity_out   (disparity_out)
  );

  // Symbols legal under each running disparity, with their value
  bit         legal [2][1024];
  logic [8:0] meaning [1024];
  logic       after [2][1024];
  int         failures = 0;
  int         codes = 0;

  function automatic bit is_control(input logic [7:0] value);
    is_control = value == 8'h1C || value == 8'h3C || value == 8'h5C || value == 8'h7C
              || value == 8'h9C || value == 8'hBC || value == 8'hDC || value == 8'hFC
              || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  task automatic check_known(input logic [9:0] expected, input logic [7:0] value, input logic control);
    logic next;
    logic [9:0] got;
    got = encode(value, control, 1'b0, next);
    if (got !== expected) begin
      $display("FAIL encoder %02h k=%0d gives %03h, expected %03h", value, control, got, expected);
      failures++;
    end
  endtask

  initial begin
    // Check the encoder on codes from the standard tables
    check_known(10'h17C, 8'hBC, 1'b1);
    check_known({4'b1001, 6'b111100}, 8'h3C, 1'b1);
    check_known({4'b0001, 6'b010111}, 8'hF7, 1'b1);
    check_known({4'b0101, 6'b010101}, 8'hB5, 1'b0);
    check_known({4'b0010, 6'b111001}, 8'h00, 1'b0);
    check_known({4'b0001, 6'b111100}, 8'hFC, 1'b1);
    check_known({4'b1010, 6'b111100}, 8'h5C, 1'b1);
    $display("reference encoder checked");

    // Enumerate every legal symbol
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 512; value++) begin
        logic next;
        logic [9:0] code;
        if (value >= 256 && !is_control(value[7:0])) continue;
        code = encode(value[7:0], value[8], rd[0], next);
        legal[rd][code] = 1;
        meaning[code] = value[8:0];
        after[rd][code] = next;
      end
    end

    // Decode all symbols under both disparities
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) begin
        bit any;
        symbol = code[9:0];
        disparity_in = rd[0];
        #1;
        any = legal[0][code] || legal[1][code];
        if (any) codes += (rd == 0) ? 1 : 0;
        if (code_error !== !any) begin
          $display("FAIL symbol %03h rd %0d code_error %0d", code, rd, code_error);
          failures++;
        end else if (any && disparity_error !== !legal[rd][code]) begin
          $display("FAIL symbol %03h rd %0d disparity_error %0d", code, rd, disparity_error);
          failures++;
        end else if (any && {k, data} !== meaning[code]) begin
          $display("FAIL symbol %03h decodes to %0d %02h, expected %03h", code, k, data, meaning[code]);
          failures++;
        end else if (legal[rd][code] && disparity_out !== after[rd][code]) begin
          $display("FAIL symbol %03h rd %0d disparity_out %0d", code, rd, disparity_out);
          failures++;
        end
      end
    end
    $display("decoded 2048 symbols, %0d distinct legal codes", codes);

    if (failures == 0 && codes > 0) $display("PASS decode_8b10b");
    else $display("FAIL decode_8b10b with %0d errors", failures);
    $finish;
  end

endmodule
