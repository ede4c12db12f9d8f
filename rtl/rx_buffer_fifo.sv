// Receive write FIFO, lane to half

module rx_buffer_fifo #(
  parameter int WIDTH = 83
) (
  input  logic             clk_lane,
  input  logic             clk_half,
  input  logic             rst_lane_n,
  input  logic             rst_half_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_entry,
  output logic             overflow,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_entry,
  output logic             read_marked
);

  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [WIDTH-1:0] storage [4];
  logic [3:0]       marks;
  logic             dropped;
  logic             full;
  logic             accept;

  // Full test on the lane side. The half-side pointer moves only on half
  // edges, so at worst a pop at the same edge is seen one lane cycle late.
  assign full = (write_pointer[2] != read_pointer[2]) && (write_pointer[1:0] == read_pointer[1:0]);
  assign accept = write && !full;

  // Write on the lane clock
  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n)
      write_pointer <= 3'd0;
    else if (accept)
      write_pointer <= write_pointer + 3'd1;
  end

  always_ff @(posedge clk_lane) begin
    if (accept)
      storage[write_pointer[1:0]] <= write_entry;
  end

  // Mark the first entry taken after a drop
  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n)
      dropped <= 1'b0;
    else if (write && full)
      dropped <= 1'b1;
    else if (accept)
      dropped <= 1'b0;
  end

  always_ff @(posedge clk_lane) begin
    if (accept)
      marks[write_pointer[1:0]] <= dropped;
  end

  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n)
      overflow <= 1'b0;
    else
      overflow <= write && full;
  end

  // Read one entry per half cycle
  assign read_valid = write_pointer != read_pointer;
  assign read_entry = storage[read_pointer[1:0]];
  assign read_marked = marks[read_pointer[1:0]];

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n)
      read_pointer <= 3'd0;
    else if (read_valid)
      read_pointer <= read_pointer + 3'd1;
  end

endmodule
