// Line coding for the kotka_spi4 testbench

package kotka_codec_pkg;

  localparam int CHANNELS = 32;
  localparam int BLOCKS = 512 / CHANNELS;
  localparam int ALIGN_PERIOD = 1024;
  localparam int SLOTS = 128;
  localparam int FRAME_BYTES = 33;

  localparam byte unsigned K28_0 = 8'h1C;
  localparam byte unsigned K28_2 = 8'h5C;
  localparam byte unsigned K28_4 = 8'h9C;
  localparam byte unsigned K28_5 = 8'hBC;

  localparam bit [1:0] STARVING = 2'b00;
  localparam bit [1:0] HUNGRY = 2'b01;
  localparam bit [1:0] SATISFIED = 2'b10;
  localparam bit [1:0] FRAMING = 2'b11;

  // Register addresses
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0001;
  localparam bit [15:0] REG_MAXBURST = 16'h0002;
  localparam bit [15:0] REG_LOOPMAX = 16'h0003;
  localparam bit [15:0] REG_SYNC = 16'h0004;
  localparam bit [15:0] REG_STATE = 16'h0005;
  localparam bit [15:0] REG_CODE_ERRORS = 16'h0010;
  localparam bit [15:0] REG_DISP_ERRORS = 16'h0011;
  localparam bit [15:0] REG_DIP4_ERRORS = 16'h0012;
  localparam bit [15:0] REG_SPACING_ERRORS = 16'h0013;
  localparam bit [15:0] REG_RX_BAD_CHANNEL = 16'h0014;
  localparam bit [15:0] REG_RX_REGION_FULL = 16'h0015;
  localparam bit [15:0] REG_RX_MISSING_SOP = 16'h0016;
  localparam bit [15:0] REG_RX_MISSING_EOP = 16'h0017;
  localparam bit [15:0] REG_DIP2_ERRORS = 16'h0018;
  localparam bit [15:0] REG_SYNC_LOSSES = 16'h0019;
  localparam bit [15:0] REG_LOCK_LOSSES = 16'h001A;
  localparam bit [15:0] REG_TX_BAD_CHANNEL = 16'h001B;
  localparam bit [15:0] REG_RX_CALENDAR = 16'h0100;
  localparam bit [15:0] REG_TX_CALENDAR = 16'h0180;

  function automatic string register_name(bit [15:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_MAXBURST: return "MAXBURST";
      REG_LOOPMAX: return "LOOPMAX";
      REG_SYNC: return "SYNC";
      REG_STATE: return "STATE";
      REG_CODE_ERRORS: return "CODE_ERRORS";
      REG_DISP_ERRORS: return "DISP_ERRORS";
      REG_DIP4_ERRORS: return "DIP4_ERRORS";
      REG_SPACING_ERRORS: return "SPACING_ERRORS";
      REG_RX_BAD_CHANNEL: return "RX_BAD_CHANNEL";
      REG_RX_REGION_FULL: return "RX_REGION_FULL";
      REG_RX_MISSING_SOP: return "RX_MISSING_SOP";
      REG_RX_MISSING_EOP: return "RX_MISSING_EOP";
      REG_DIP2_ERRORS: return "DIP2_ERRORS";
      REG_SYNC_LOSSES: return "SYNC_LOSSES";
      REG_LOCK_LOSSES: return "LOCK_LOSSES";
      REG_TX_BAD_CHANNEL: return "TX_BAD_CHANNEL";
      default: return $sformatf("0x%04h", address);
    endcase
  endfunction

  // 5b/6b and 3b/4b sub-blocks, RD- form, bit a or f first
  function automatic bit [5:0] code_6b(int x);
    case (x)
      0: return 6'b100111;
      1: return 6'b011101;
      2: return 6'b101101;
      3: return 6'b110001;
      4: return 6'b110101;
      5: return 6'b101001;
      6: return 6'b011001;
      7: return 6'b111000;
      8: return 6'b111001;
      9: return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic bit [3:0] code_4b(int y, bit k);
    if (k) begin
      case (y)
        0: return 4'b1011;
        1: return 4'b0110;
        2: return 4'b1010;
        3: return 4'b1100;
        4: return 4'b1101;
        5: return 4'b0101;
        6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic int ones(bit [9:0] value, int width);
    int count = 0;
    for (int index = 0; index < width; index++) count += value[index];
    return count;
  endfunction

  function automatic bit valid_k(byte unsigned value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // Encode one byte: code has bit a in bit 0, rd is 1 for positive
  function automatic bit [9:0] encode_symbol(byte unsigned value, bit k, bit rd_in, output bit rd_out);
    int x = value[4:0];
    int y = value[7:5];
    bit rd = rd_in;
    bit [5:0] six;
    bit [3:0] four;
    bit [9:0] code;
    six = (k && x == 28) ? 6'b001111 : code_6b(x);
    if (rd && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    if (ones({4'b0, six}, 6) != 3) rd = !rd;
    if (!k && y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    else
      four = code_4b(y, k);
    if (rd && (ones({6'b0, four}, 4) != 2 || four == 4'b1100 || k)) four = ~four;
    if (ones({6'b0, four}, 4) != 2) rd = !rd;
    for (int index = 0; index < 6; index++) code[index] = six[5 - index];
    for (int index = 0; index < 4; index++) code[6 + index] = four[3 - index];
    rd_out = rd;
    return code;
  endfunction

  // Decode table: bit 0 valid at RD-, bit 1 valid at RD+, bit 2 k, bits 3 and 4 RD out, 15:8 byte
  bit [15:0] decode_table[1024];
  bit decode_ready = 0;

  function automatic void build_decode_table();
    bit rd_out;
    bit [9:0] code;
    for (int index = 0; index < 1024; index++) decode_table[index] = 0;
    for (int k = 0; k < 2; k++) begin
      for (int value = 0; value < 256; value++) begin
        if (k == 1 && !valid_k(value[7:0])) continue;
        for (int rd = 0; rd < 2; rd++) begin
          code = encode_symbol(value[7:0], k[0], rd[0], rd_out);
          decode_table[code][rd] = 1'b1;
          decode_table[code][2] = k[0];
          decode_table[code][3 + rd] = rd_out;
          decode_table[code][15:8] = value[7:0];
        end
      end
    end
    decode_ready = 1;
  endfunction

  typedef struct packed {
    bit [7:0] value;
    bit k;
    bit code_error;
    bit disparity_error;
  } symbol_t;

  function automatic symbol_t decode_symbol(bit [9:0] code, bit rd_in, output bit rd);
    symbol_t symbol;
    bit [15:0] entry;
    rd = rd_in;
    entry = decode_table[code];
    symbol = '0;
    if (entry[1:0] == 2'b00) begin
      symbol.code_error = 1'b1;
      if (ones(code, 10) > 5) rd = 1'b1;
      else if (ones(code, 10) < 5) rd = 1'b0;
      return symbol;
    end
    symbol.value = entry[15:8];
    symbol.k = entry[2];
    if (entry[rd]) begin
      rd = entry[3 + rd];
    end else begin
      symbol.disparity_error = 1'b1;
      rd = entry[3 + !rd];
    end
    return symbol;
  endfunction

  // DIP-4 and DIP-2
  function automatic bit [15:0] rotate_left(bit [15:0] value);
    return {value[14:0], value[15]};
  endfunction

  function automatic bit [3:0] dip4_fold(bit [15:0] acc);
    return acc[15:12] ^ acc[11:8] ^ acc[7:4] ^ acc[3:0];
  endfunction

  function automatic bit [1:0] dip2_step(bit [1:0] acc, bit [1:0] value);
    return {acc[0], acc[1]} ^ value;
  endfunction

  function automatic bit frame_start(byte unsigned value);
    return value[7:2] == 6'h3F && value[1:0] != 2'b11;
  endfunction

endpackage
