// Status calendar

module status_calendar #(
  parameter int CHANNELS = 64
) (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [6:0]  slot,
  input  logic [7:0]  data,
  output logic [7:0]  read_data,
  input  logic [19:0] read_group,
  output logic [31:0] read_channels
);

  logic [7:0] entry [128];

  // Store one entry per gated row
  for (genvar i = 0; i < 128; i++) begin : g_entry
    localparam logic [7:0] RESET_CHANNEL = 8'(i % CHANNELS);

    logic       row_enable;
    logic       row_clk;
    logic [7:0] value;

    assign row_enable = (write && (slot == 7'(i))) || !rst_half_n;

    clock_gate u_gate (
      .clk        (clk_half),
      .enable     (row_enable),
      .test_enable(test_mode),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_half_n) begin
      if (!rst_half_n) begin
        value <= RESET_CHANNEL;
      end else begin
        value <= data;
      end
    end

    assign entry[i] = value;
  end

  // Read the addressed slot
  assign read_data = entry[slot];

  // Read one group of four slots per residue
  for (genvar j = 0; j < 4; j++) begin : g_read
    logic [4:0] group;

    assign group = read_group[5*j +: 5];
    assign read_channels[8*j +: 8] = entry[{group, 2'(j)}];
  end

endmodule
