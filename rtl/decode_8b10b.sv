// 8b/10b symbol decoder

module decode_8b10b (
  input  logic [9:0] symbol,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       k,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic [3:0] fghj_decoded;
  logic [4:0] value_5b;
  logic [2:0] value_3b;
  logic       valid_6b;
  logic       valid_4b;
  logic       k28;
  logic       k_x7;
  logic       alternate_7;
  logic       primary_7;
  logic       alternate_allowed;
  logic       alternate_k;
  logic       rule_error;
  logic [2:0] ones_6b;
  logic [2:0] ones_4b;
  logic       positive_6b;
  logic       negative_6b;
  logic       positive_4b;
  logic       negative_4b;
  logic       middle_from_negative;
  logic       middle_from_positive;
  logic       start_negative_ok;
  logic       start_positive_ok;
  logic       valid;
  logic       middle;

  // Order the bits as the tables are written
  assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // Decode the 6b sub-block
  always_comb begin
    value_5b = 5'd0;
    valid_6b = 1'b1;
    case (abcdei)
      6'b100111, 6'b011000: value_5b = 5'd0;
      6'b011101, 6'b100010: value_5b = 5'd1;
      6'b101101, 6'b010010: value_5b = 5'd2;
      6'b110001:            value_5b = 5'd3;
      6'b110101, 6'b001010: value_5b = 5'd4;
      6'b101001:            value_5b = 5'd5;
      6'b011001:            value_5b = 5'd6;
      6'b111000, 6'b000111: value_5b = 5'd7;
      6'b111001, 6'b000110: value_5b = 5'd8;
      6'b100101:            value_5b = 5'd9;
      6'b010101:            value_5b = 5'd10;
      6'b110100:            value_5b = 5'd11;
      6'b001101:            value_5b = 5'd12;
      6'b101100:            value_5b = 5'd13;
      6'b011100:            value_5b = 5'd14;
      6'b010111, 6'b101000: value_5b = 5'd15;
      6'b011011, 6'b100100: value_5b = 5'd16;
      6'b100011:            value_5b = 5'd17;
      6'b010011:            value_5b = 5'd18;
      6'b110010:            value_5b = 5'd19;
      6'b001011:            value_5b = 5'd20;
      6'b101010:            value_5b = 5'd21;
      6'b011010:            value_5b = 5'd22;
      6'b111010, 6'b000101: value_5b = 5'd23;
      6'b110011, 6'b001100: value_5b = 5'd24;
      6'b100110:            value_5b = 5'd25;
      6'b010110:            value_5b = 5'd26;
      6'b110110, 6'b001001: value_5b = 5'd27;
      6'b001110:            value_5b = 5'd28;
      6'b001111, 6'b110000: value_5b = 5'd28;
      6'b101110, 6'b010001: value_5b = 5'd29;
      6'b011110, 6'b100001: value_5b = 5'd30;
      6'b101011, 6'b010100: value_5b = 5'd31;
      default:              valid_6b = 1'b0;
    endcase
  end

  assign k28 = (abcdei == 6'b001111) | (abcdei == 6'b110000);

  // Decode the 4b sub-block
  // K28 after 110000 sends the 4b codes complemented, so decode them inverted.
  assign fghj_decoded = (abcdei == 6'b110000) ? ~fghj : fghj;

  always_comb begin
    value_3b = 3'd0;
    valid_4b = 1'b1;
    case (fghj_decoded)
      4'b1011, 4'b0100: value_3b = 3'd0;
      4'b1001:          value_3b = 3'd1;
      4'b0101:          value_3b = 3'd2;
      4'b1100, 4'b0011: value_3b = 3'd3;
      4'b1101, 4'b0010: value_3b = 3'd4;
      4'b1010:          value_3b = 3'd5;
      4'b0110:          value_3b = 3'd6;
      4'b1110, 4'b0001: value_3b = 3'd7;
      4'b0111, 4'b1000: value_3b = 3'd7;
      default:          valid_4b = 1'b0;
    endcase
  end

  // Check the 7 codes against their 6b neighbours
  assign alternate_7 = (fghj == 4'b0111) | (fghj == 4'b1000);
  assign primary_7 = (fghj == 4'b1110) | (fghj == 4'b0001);

  always_comb begin
    alternate_allowed = 1'b0;
    alternate_k = 1'b0;
    if (fghj == 4'b0111) begin
      case (abcdei)
        6'b100011, 6'b010011, 6'b001011: alternate_allowed = 1'b1;
        6'b000101, 6'b001001, 6'b010001, 6'b100001: begin
          alternate_allowed = 1'b1;
          alternate_k = 1'b1;
        end
        6'b110000: alternate_allowed = 1'b1;
        default: alternate_allowed = 1'b0;
      endcase
    end else begin
      case (abcdei)
        6'b110100, 6'b101100, 6'b011100: alternate_allowed = 1'b1;
        6'b111010, 6'b110110, 6'b101110, 6'b011110: begin
          alternate_allowed = 1'b1;
          alternate_k = 1'b1;
        end
        6'b001111: alternate_allowed = 1'b1;
        default: alternate_allowed = 1'b0;
      endcase
    end
  end

  // Reject runs of five and K28 with the primary 7
  assign rule_error = (alternate_7 & ~alternate_allowed)
                    | (primary_7 & k28)
                    | ((fghj == 4'b1110) & abcdei[1] & abcdei[0])
                    | ((fghj == 4'b0001) & ~abcdei[1] & ~abcdei[0]);

  assign k_x7 = alternate_7 & alternate_k;

  // Count the ones of each sub-block
  assign ones_6b = 3'(abcdei[5]) + 3'(abcdei[4]) + 3'(abcdei[3])
                 + 3'(abcdei[2]) + 3'(abcdei[1]) + 3'(abcdei[0]);
  assign ones_4b = 3'(fghj[3]) + 3'(fghj[2]) + 3'(fghj[1]) + 3'(fghj[0]);

  assign positive_6b = ones_6b > 3'd3;
  assign negative_6b = ones_6b < 3'd3;
  assign positive_4b = ones_4b > 3'd2;
  assign negative_4b = ones_4b < 3'd2;

  // Find the running disparities under which the symbol is legal
  // D.7 and D.x.3 are balanced but still belong to one running disparity.
  assign middle_from_negative = positive_6b;
  assign middle_from_positive = ~negative_6b;

  assign start_negative_ok = ~negative_6b
                           & (abcdei != 6'b000111)
                           & (middle_from_negative ? (~positive_4b & (fghj != 4'b1100))
                                                   : (~negative_4b & (fghj != 4'b0011)));

  assign start_positive_ok = ~positive_6b
                           & (abcdei != 6'b111000)
                           & (middle_from_positive ? (~positive_4b & (fghj != 4'b1100))
                                                   : (~negative_4b & (fghj != 4'b0011)));

  assign valid = valid_6b & valid_4b & ~rule_error & (start_negative_ok | start_positive_ok);

  // Drive the results
  assign data = {value_3b, value_5b};
  assign k = k28 | k_x7;
  assign code_error = ~valid;
  assign disparity_error = valid & (disparity_in ? ~start_positive_ok : ~start_negative_ok);

  assign middle = positive_6b | (disparity_in & ~negative_6b);
  assign disparity_out = positive_4b | (middle & ~negative_4b);

endmodule
