// 8b/10b reference encoder

// Return the 6b code of the negative column, abcdei from left to right
function automatic logic [5:0] table_6b(input logic [4:0] x);
  case (x)
    5'd0:  table_6b = 6'b100111;
    5'd1:  table_6b = 6'b011101;
    5'd2:  table_6b = 6'b101101;
    5'd3:  table_6b = 6'b110001;
    5'd4:  table_6b = 6'b110101;
    5'd5:  table_6b = 6'b101001;
    5'd6:  table_6b = 6'b011001;
    5'd7:  table_6b = 6'b111000;
    5'd8:  table_6b = 6'b111001;
    5'd9:  table_6b = 6'b100101;
    5'd10: table_6b = 6'b010101;
    5'd11: table_6b = 6'b110100;
    5'd12: table_6b = 6'b001101;
    5'd13: table_6b = 6'b101100;
    5'd14: table_6b = 6'b011100;
    5'd15: table_6b = 6'b010111;
    5'd16: table_6b = 6'b011011;
    5'd17: table_6b = 6'b100011;
    5'd18: table_6b = 6'b010011;
    5'd19: table_6b = 6'b110010;
    5'd20: table_6b = 6'b001011;
    5'd21: table_6b = 6'b101010;
    5'd22: table_6b = 6'b011010;
    5'd23: table_6b = 6'b111010;
    5'd24: table_6b = 6'b110011;
    5'd25: table_6b = 6'b100110;
    5'd26: table_6b = 6'b010110;
    5'd27: table_6b = 6'b110110;
    5'd28: table_6b = 6'b001110;
    5'd29: table_6b = 6'b101110;
    5'd30: table_6b = 6'b011110;
    default: table_6b = 6'b101011;
  endcase
endfunction

// Return the 4b code of the negative column, fghj from left to right
function automatic logic [3:0] table_4b(input logic [2:0] y, input logic alternate);
  case (y)
    3'd0: table_4b = 4'b1011;
    3'd1: table_4b = 4'b1001;
    3'd2: table_4b = 4'b0101;
    3'd3: table_4b = 4'b1100;
    3'd4: table_4b = 4'b1101;
    3'd5: table_4b = 4'b1010;
    3'd6: table_4b = 4'b0110;
    default: table_4b = alternate ? 4'b0111 : 4'b1110;
  endcase
endfunction

function automatic int ones(input logic [5:0] bits);
  ones = 0;
  for (int i = 0; i < 6; i++) ones += int'(bits[i]);
endfunction

// Encode one byte, returning the symbol with bit a in bit 0
function automatic logic [9:0] encode(input logic [7:0] value, input logic k,
                                      input logic disparity, output logic disparity_next);
  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] code6;
  logic [3:0] code4;
  logic       middle;
  logic       alternate;
  x = value[4:0];
  y = value[7:5];
  if (k && x == 5'd28) code6 = 6'b001111;
  else code6 = table_6b(x);
  if (disparity && (ones(code6) != 3 || code6 == 6'b111000 || code6 == 6'b001111)) code6 = ~code6;
  middle = (ones(code6) == 3) ? disparity : (ones(code6) > 3);
  alternate = k || (!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14));
  code4 = table_4b(y, alternate);
  // K28 uses the complement of the data code for y 1, 2, 5 and 6, and its
  // positive column is the complement of the negative one for every y
  if (k && x == 5'd28 && (y == 1 || y == 2 || y == 5 || y == 6)) code4 = ~code4;
  if (middle && (ones({2'b00, code4}) != 2 || code4 == 4'b1100 || (k && x == 5'd28))) code4 = ~code4;
  disparity_next = (ones({2'b00, code4}) == 2) ? middle : (ones({2'b00, code4}) > 2);
  encode = {code4[0], code4[1], code4[2], code4[3], code6[0], code6[1], code6[2], code6[3], code6[4], code6[5]};
endfunction
