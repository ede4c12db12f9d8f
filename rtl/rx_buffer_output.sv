// Client RX output register with two-word skid

module rx_buffer_output (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        land_valid,
  input  logic        land_bank0,
  input  logic        land_bank1,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic [13:0] land_header,
  input  logic        client_rx_ready,
  output logic        space,
  output logic [63:0] client_rx_data,
  output logic [13:0] client_rx_header,
  output logic        client_rx_valid
);

  logic [63:0] skid0_data;
  logic [13:0] skid0_header;
  logic        skid0_valid;
  logic [63:0] skid1_data;
  logic [13:0] skid1_header;
  logic        skid1_valid;
  logic        take;
  logic [1:0]  held;
  logic [1:0]  remain;
  logic [63:0] land_data;

  // Count words held and words left after the client takes one
  assign take = client_rx_valid && client_rx_ready;
  assign held = 2'(client_rx_valid) + 2'(skid0_valid) + 2'(skid1_valid);
  assign remain = held - 2'(take);

  // A read may issue when the held words and the one in flight leave a
  // register free for it, even if the client takes nothing meanwhile.
  assign space = 3'(held) + 3'(land_valid) <= 3'd2;

  // Select the bank of the landing word. An error word selects neither and
  // lands as zero.
  assign land_data = ({64{land_bank0}} & bank0_data) | ({64{land_bank1}} & bank1_data);

  // Shift the queue towards the port and append the landing word
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      client_rx_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      client_rx_valid <= remain >= 2'd1 || land_valid;
      skid0_valid <= remain >= 2'd2 || (remain >= 2'd1 && land_valid);
      skid1_valid <= remain >= 2'd3 || (remain >= 2'd2 && land_valid);
    end
  end

  always_ff @(posedge clk_half) begin
    if (take && skid0_valid) begin
      client_rx_data <= skid0_data;
      client_rx_header <= skid0_header;
    end else if (!take && client_rx_valid) begin
      client_rx_data <= client_rx_data;
      client_rx_header <= client_rx_header;
    end else begin
      client_rx_data <= land_data;
      client_rx_header <= land_header;
    end
  end

  always_ff @(posedge clk_half) begin
    if (take && skid1_valid) begin
      skid0_data <= skid1_data;
      skid0_header <= skid1_header;
    end else if (!take && skid0_valid) begin
      skid0_data <= skid0_data;
      skid0_header <= skid0_header;
    end else begin
      skid0_data <= land_data;
      skid0_header <= land_header;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!take && skid1_valid) begin
      skid1_data <= skid1_data;
      skid1_header <= skid1_header;
    end else begin
      skid1_data <= land_data;
      skid1_header <= land_header;
    end
  end

endmodule
