// Receive block descriptors

module rx_buffer_descriptors #(
  parameter int ROWS = 512
) (
  input  logic            clk_half,
  input  logic            test_mode,
  input  logic            write_enable,
  input  logic [8:0]      write_row,
  input  logic [6:0]      write_value,
  input  logic [8:0]      read_row,
  output logic [6:0]      read_value,
  output logic [ROWS-1:0] last_word,
  output logic [ROWS-1:0] first_word
);

  localparam int GROUPS = (ROWS + 15) / 16;

  logic [6:0]      rows [ROWS];
  logic [ROWS-1:0] row_clock;
  logic [GROUPS-1:0] select_high;
  logic [15:0]     select_low;

  // Predecode the row in two halves
  always_comb begin
    for (int index = 0; index < GROUPS; index++) begin
      select_high[index] = write_enable && write_row[8:4] == 5'(index);
    end
    for (int index = 0; index < 16; index++) begin
      select_low[index] = write_row[3:0] == 4'(index);
    end
  end

  // Clock each row through its own gate
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    clock_gate u_gate (
      .clk        (clk_half),
      .enable     (select_high[row/16] && select_low[row%16]),
      .test_enable(test_mode),
      .gated_clk  (row_clock[row])
    );

    logic [6:0] value;

    always_ff @(posedge row_clock[row]) begin
      value <= write_value;
    end

    assign rows[row] = value;
    assign last_word[row] = value[4];
    assign first_word[row] = value[6];
  end

  // Read the row of the word in flight
  assign read_value = rows[read_row];

endmodule
