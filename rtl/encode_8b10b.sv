// 8b/10b symbol encoder

module encode_8b10b (
  input  logic [7:0] data,
  input  logic       k,
  input  logic       disparity_in,
  output logic [9:0] symbol,
  output logic       disparity_out
);

  logic [4:0] value_5b;
  logic [2:0] value_3b;
  logic [5:0] negative_6b;
  logic [3:0] negative_4b;
  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic       unbalanced_6b;
  logic       flip_6b;
  logic       unbalanced_4b;
  logic       flip_4b;
  logic       k28;
  logic       disparity_middle;
  logic       alternate_7;

  assign value_5b = data[4:0];
  assign value_3b = data[7:5];
  assign k28 = k && (value_5b == 5'd28);

  // Look up the 6b sub-block for negative disparity
  always_comb begin
    case (value_5b)
      5'd0:    negative_6b = 6'b100111;
      5'd1:    negative_6b = 6'b011101;
      5'd2:    negative_6b = 6'b101101;
      5'd3:    negative_6b = 6'b110001;
      5'd4:    negative_6b = 6'b110101;
      5'd5:    negative_6b = 6'b101001;
      5'd6:    negative_6b = 6'b011001;
      5'd7:    negative_6b = 6'b111000;
      5'd8:    negative_6b = 6'b111001;
      5'd9:    negative_6b = 6'b100101;
      5'd10:   negative_6b = 6'b010101;
      5'd11:   negative_6b = 6'b110100;
      5'd12:   negative_6b = 6'b001101;
      5'd13:   negative_6b = 6'b101100;
      5'd14:   negative_6b = 6'b011100;
      5'd15:   negative_6b = 6'b010111;
      5'd16:   negative_6b = 6'b011011;
      5'd17:   negative_6b = 6'b100011;
      5'd18:   negative_6b = 6'b010011;
      5'd19:   negative_6b = 6'b110010;
      5'd20:   negative_6b = 6'b001011;
      5'd21:   negative_6b = 6'b101010;
      5'd22:   negative_6b = 6'b011010;
      5'd23:   negative_6b = 6'b111010;
      5'd24:   negative_6b = 6'b110011;
      5'd25:   negative_6b = 6'b100110;
      5'd26:   negative_6b = 6'b010110;
      5'd27:   negative_6b = 6'b110110;
      5'd28:   negative_6b = k28 ? 6'b001111 : 6'b001110;
      5'd29:   negative_6b = 6'b101110;
      5'd30:   negative_6b = 6'b011110;
      default: negative_6b = 6'b101011;
    endcase
  end

  // Complement the 6b sub-block at positive disparity
  always_comb begin
    case (value_5b)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: unbalanced_6b = 1'b1;
      5'd28:                             unbalanced_6b = k28;
      default:                           unbalanced_6b = 1'b0;
    endcase
  end
  assign flip_6b = disparity_in && (unbalanced_6b || (value_5b == 5'd7));
  assign abcdei = flip_6b ? ~negative_6b : negative_6b;
  assign disparity_middle = disparity_in ^ unbalanced_6b;

  // Use the alternate x.7 code where the primary would make a run of five
  assign alternate_7 = k
                       || (!disparity_middle && ((value_5b == 5'd17) || (value_5b == 5'd18) || (value_5b == 5'd20)))
                       || (disparity_middle && ((value_5b == 5'd11) || (value_5b == 5'd13) || (value_5b == 5'd14)));

  // Look up the 4b sub-block for negative disparity
  always_comb begin
    case (value_3b)
      3'd0:    negative_4b = 4'b1011;
      3'd1:    negative_4b = 4'b1001;
      3'd2:    negative_4b = 4'b0101;
      3'd3:    negative_4b = 4'b1100;
      3'd4:    negative_4b = 4'b1101;
      3'd5:    negative_4b = 4'b1010;
      3'd6:    negative_4b = 4'b0110;
      default: negative_4b = alternate_7 ? 4'b0111 : 4'b1110;
    endcase
  end

  // Complement the 4b sub-block by the disparity after the 6b sub-block
  // K28.1, K28.2, K28.5 and K28.6 complement their balanced 4b code after a
  // negative 6b block, which keeps the comma in K28.5.
  assign unbalanced_4b = (value_3b == 3'd0) || (value_3b == 3'd4) || (value_3b == 3'd7);
  always_comb begin
    if (k28 && !unbalanced_4b && (value_3b != 3'd3)) begin
      flip_4b = !disparity_middle;
    end else begin
      flip_4b = disparity_middle && (unbalanced_4b || (value_3b == 3'd3));
    end
  end
  assign fghj = flip_4b ? ~negative_4b : negative_4b;
  assign disparity_out = disparity_middle ^ unbalanced_4b;

  // Put bit a first on the line
  assign symbol = {fghj[0], fghj[1], fghj[2], fghj[3],
                   abcdei[0], abcdei[1], abcdei[2], abcdei[3], abcdei[4], abcdei[5]};

endmodule
