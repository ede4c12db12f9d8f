// Register ring unit test

`timescale 1ns / 1ps

module reg_ring_tb;

  localparam int CHANNELS = 64;

  logic clk_lane = 1'b0;
  logic rst_n = 1'b0;
  logic clk_ring = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clk_lane_gated;
  logic clk_half;
  logic clk_qtr;
  logic clk_ring_muxed;
  logic rst_lane_n;
  logic rst_half_n;
  logic rst_qtr_n;
  logic rst_ring_n;
  logic [1:0] lane_phase;
  logic client_half_phase;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  ring_out_data;
  logic [3:0]  code_error = 4'd0;
  logic [3:0]  disparity_error = 4'd0;
  logic        event_dip4_error = 1'b0;
  logic        event_spacing_error = 1'b0;
  logic        event_fifo_overflow = 1'b0;
  logic        event_status_overflow = 1'b0;
  logic        lock_lost = 1'b0;
  logic        event_bad_channel = 1'b0;
  logic        event_region_full = 1'b0;
  logic        event_missing_sop = 1'b0;
  logic        event_missing_eop = 1'b0;
  logic        event_tx_bad_channel = 1'b0;
  logic        event_dip2_error_toggle = 1'b0;
  logic        event_sync_loss_toggle = 1'b0;
  logic        lock = 1'b1;
  logic        status_sync = 1'b0;
  logic        framing_only = 1'b1;
  logic        dip4_over = 1'b0;
  logic        calendar_write;
  logic        calendar_select_tx;
  logic [6:0]  calendar_slot;
  logic [7:0]  calendar_data;
  logic [7:0]  calendar_read_data;
  logic        cfg_tx_enable;
  logic [3:0]  cfg_maxburst1;
  logic [3:0]  cfg_maxburst2;
  logic [11:0] cfg_loopmax;
  logic [3:0]  cfg_dip2_lose;
  logic [3:0]  cfg_dip2_regain;
  logic [3:0]  cfg_dip4_limit;

  int errors = 0;

  clock_reset u_clock_reset (
    .scan_clk (1'b0),
    .test_mode(1'b0),
    .*
  );

  reg_ring #(
    .CHANNELS(CHANNELS)
  ) dut (
    .test_mode(1'b0),
    .*
  );

  always #5.144 clk_lane = ~clk_lane;
  always #25 clk_ring = ~clk_ring;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Model the calendar storage
  logic [7:0] calendar [256];
  int         calendar_writes = 0;

  assign calendar_read_data = calendar[{calendar_select_tx, calendar_slot}];

  always @(posedge clk_half) begin
    if (calendar_write) begin
      calendar[{calendar_select_tx, calendar_slot}] <= calendar_data;
      calendar_writes++;
    end
  end

  // Collect output frames with their arrival cycles
  typedef struct {
    logic [7:0] bytes [7];
    int         first_cycle;
    logic       consecutive;
  } frame_t;

  frame_t     frames [$];
  logic [7:0] out_bytes [$];
  int         out_cycles [$];
  int         ring_cycle = 0;

  always @(posedge clk_ring_muxed) begin
    ring_cycle++;
    #1;
    if (ring_out_valid) begin
      if (ring_out_start) begin
        out_bytes.delete();
        out_cycles.delete();
      end
      out_bytes.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
      if (out_bytes.size() == 7) begin
        frame_t frame;
        frame.first_cycle = out_cycles[0];
        frame.consecutive = (out_cycles[6] == out_cycles[0] + 6);
        for (int b = 0; b < 7; b++) begin
          frame.bytes[b] = out_bytes[b];
        end
        frames.push_back(frame);
      end
    end
  end

  // Check that a clear leaves 0 whatever the events
  always @(posedge clk_lane_gated) begin
    if (dut.clear_strobe[0]) begin
      #1;
      check(dut.counter[0] == 16'd0, "clear wins over a same-cycle event");
    end
  end

  task automatic send(input logic [7:0] header, input logic [15:0] address, input logic [31:0] data, input int gap);
    logic [7:0] frame [7];
    frame = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int b = 0; b < 7; b++) begin
      @(negedge clk_ring_muxed);
      ring_in_valid = 1'b1;
      ring_in_start = (b == 0);
      ring_in_data = frame[b];
      if (gap > 0) begin
        @(negedge clk_ring_muxed);
        ring_in_valid = 1'b0;
        repeat (gap - 1) @(negedge clk_ring_muxed);
      end
    end
    @(negedge clk_ring_muxed);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
  endtask

  task automatic wait_frame(output frame_t frame);
    int waited;
    waited = 0;
    while (frames.size() == 0 && waited < 200) begin
      @(posedge clk_ring_muxed);
      waited++;
    end
    #2;
    check(waited < 200, "frame arrives");
    if (frames.size() > 0) begin
      frame = frames.pop_front();
    end else begin
      frame.bytes = '{default: 8'h00};
    end
  endtask

  task automatic wait_response(output logic [7:0] header, output logic [31:0] data);
    frame_t frame;
    wait_frame(frame);
    header = frame.bytes[0];
    data = {frame.bytes[3], frame.bytes[4], frame.bytes[5], frame.bytes[6]};
    check(frame.consecutive, "response bytes on consecutive cycles");
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic [1:0] status, output logic [31:0] result);
    logic [7:0] header;
    send({write, 7'd0}, address, data, 0);
    wait_response(header, result);
    check(header == {write, 1'b1, status, 4'd0},
          $sformatf("address %04x header %02x, expected status %0d", address, header, status));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] result;
    access(1'b0, address, 32'd0, 2'b00, result);
    check(result == expected, $sformatf("read %04x gave %08x, expected %08x", address, result, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    access(1'b1, address, data, 2'b00, result);
    check(result == data, "write response carries the write data");
  endtask

  logic [31:0] result;
  logic [7:0]  header;

  initial begin
    for (int i = 0; i < 256; i++) begin
      calendar[i] = 8'(i % CHANNELS);
    end

    // Reset twice, since the simulator starts every flop at 0
    repeat (3) @(posedge clk_lane);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge rst_qtr_n);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    check(!ring_out_valid, "ring output idle in ring reset");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk_ring_muxed);

    $display("reg_ring_tb: reset values");
    read_expect(16'h0000, 32'h4B530040 + CHANNELS - 64);
    read_expect(16'h0001, 32'h00000001);
    read_expect(16'h0002, 32'h00000048);
    read_expect(16'h0003, 32'h00000100);
    read_expect(16'h0004, 32'h00000424);
    read_expect(16'h0005, 32'h00000005);
    check(cfg_tx_enable && cfg_maxburst1 == 8 && cfg_maxburst2 == 4 && cfg_loopmax == 12'h100, "configuration outputs at reset");
    check(cfg_dip2_lose == 4 && cfg_dip2_regain == 2 && cfg_dip4_limit == 4, "sync outputs at reset");

    $display("reg_ring_tb: configuration writes");
    write_register(16'h0001, 32'hFFFFFFFE);
    write_register(16'h0002, 32'h0000003F);
    write_register(16'h0003, 32'h00000123);
    write_register(16'h0004, 32'h00000ABC);
    check(!cfg_tx_enable && cfg_maxburst1 == 4'hF && cfg_maxburst2 == 4'h3, "CONTROL and MAXBURST written");
    check(cfg_loopmax == 12'h123 && cfg_dip2_lose == 4'hC && cfg_dip2_regain == 4'hB && cfg_dip4_limit == 4'hA, "LOOPMAX and SYNC written");
    read_expect(16'h0001, 32'h00000000);
    read_expect(16'h0003, 32'h00000123);
    write_register(16'h0000, 32'h12345678);
    read_expect(16'h0000, 32'h4B530040 + CHANNELS - 64);

    $display("reg_ring_tb: unknown addresses");
    access(1'b1, 16'h0006, 32'h11, 2'b10, result);
    access(1'b0, 16'h001C, 32'h0, 2'b10, result);
    check(result == 32'd0, "read of an unknown address returns 0");
    access(1'b0, 16'h0200, 32'h0, 2'b10, result);

    $display("reg_ring_tb: calendars");
    write_register(16'h0105, 32'h00000009);
    write_register(16'h01FF, 32'h00000046);
    check(calendar[5] == 8'd9 && calendar[255] == 8'h46 && calendar_writes == 2, "calendar writes reach the port");
    read_expect(16'h0105, 32'h00000009);
    read_expect(16'h0185, 32'h00000005);

    $display("reg_ring_tb: counters");
    @(negedge clk_lane_gated);
    code_error = 4'b1011;
    disparity_error = 4'b1111;
    event_spacing_error = 1'b1;
    event_fifo_overflow = 1'b1;
    event_status_overflow = 1'b1;
    lock_lost = 1'b1;
    event_dip4_error = 1'b1;
    @(negedge clk_lane_gated);
    @(negedge clk_lane_gated);
    code_error = 4'd0;
    disparity_error = 4'd0;
    event_spacing_error = 1'b0;
    event_fifo_overflow = 1'b0;
    event_status_overflow = 1'b0;
    lock_lost = 1'b0;
    event_dip4_error = 1'b0;
    @(negedge clk_half);
    event_bad_channel = 1'b1;
    event_region_full = 1'b1;
    event_missing_sop = 1'b1;
    event_missing_eop = 1'b1;
    event_tx_bad_channel = 1'b1;
    @(negedge clk_half);
    event_bad_channel = 1'b0;
    event_missing_sop = 1'b0;
    event_missing_eop = 1'b0;
    event_tx_bad_channel = 1'b0;
    @(negedge clk_half);
    event_region_full = 1'b0;
    @(negedge clk_qtr);
    event_dip2_error_toggle = 1'b1;
    event_sync_loss_toggle = 1'b1;
    @(negedge clk_qtr);
    event_dip2_error_toggle = 1'b0;
    read_expect(16'h0010, 32'd6);
    read_expect(16'h0011, 32'd8);
    read_expect(16'h0012, 32'd2);
    read_expect(16'h0013, 32'd6);
    read_expect(16'h0014, 32'd1);
    read_expect(16'h0015, 32'd2);
    read_expect(16'h0016, 32'd1);
    read_expect(16'h0017, 32'd1);
    read_expect(16'h0018, 32'd2);
    read_expect(16'h0019, 32'd1);
    read_expect(16'h001A, 32'd2);
    read_expect(16'h001B, 32'd1);

    // Clear with an event in every lane cycle
    code_error = 4'b0001;
    write_register(16'h0010, 32'hFFFF);
    code_error = 4'b0000;
    write_register(16'h0010, 32'hFFFF);
    read_expect(16'h0010, 32'd0);
    write_register(16'h0018, 32'd0);
    read_expect(16'h0018, 32'd0);
    read_expect(16'h0011, 32'd8);

    $display("reg_ring_tb: pass-through");
    begin
      frame_t frame;
      int     sent_cycle;
      send(8'h03, 16'hBEEF, 32'hCAFE0001, 0);
      sent_cycle = ring_cycle;
      wait_frame(frame);
      check(frame.bytes[0] == 8'h03 && frame.bytes[2] == 8'hEF && frame.bytes[6] == 8'h01, "frame for node 3 passed unchanged");
      check(frame.first_cycle == sent_cycle - 6, "passed one cycle later");
      send(8'h43, 16'h0000, 32'h0, 1);
      wait_frame(frame);
      check(frame.bytes[0] == 8'h43 && !frame.consecutive, "response frame passed with its gaps");
      send(8'h40, 16'h0000, 32'h0, 0);
      wait_frame(frame);
      check(frame.bytes[0] == 8'h40, "response for node 0 passed");

      // Another node's frame arrives while the node answers
      send(8'h00, 16'h0003, 32'h0, 0);
      @(posedge ring_out_start);
      send(8'h05, 16'h1234, 32'h55667788, 0);
      wait_frame(frame);
      check(frame.bytes[0] == 8'h40 && frame.consecutive, "response first");
      wait_frame(frame);
      check(frame.bytes[0] == 8'h05 && frame.bytes[6] == 8'h88 && frame.consecutive, "frame passed behind the response");
    end

    $display("reg_ring_tb: domain reset");
    rst_n = 1'b0;
    access(1'b1, 16'h0003, 32'h77, 2'b01, result);
    access(1'b0, 16'h0000, 32'h0, 2'b01, result);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_ring_muxed);
    read_expect(16'h0003, 32'h00000100);

    // Reset the lane domains while a request waits
    send(8'h80, 16'h0003, 32'h99, 0);
    repeat (3) @(posedge clk_ring_muxed);
    rst_n = 1'b0;
    #30;
    rst_n = 1'b1;
    wait_response(header, result);
    check(header == 8'hD0 || header == 8'hC0, "write across a reset answers");
    if (header == 8'hD0) begin
      repeat (10) @(posedge clk_ring_muxed);
      read_expect(16'h0003, 32'h00000100);
    end

    $display("reg_ring_tb: ring reset");
    send(8'h00, 16'h0001, 32'h0, 0);
    ring_rst_n = 1'b0;
    #200;
    check(!ring_out_valid, "ring output idle in ring reset");
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk_ring_muxed);
    check(frames.size() == 0, "no response after ring reset");
    while (frames.size() > 0) begin
      frame_t frame;
      frame = frames.pop_front();
      $display("reg_ring_tb: unexpected frame %02x %02x%02x at %0d", frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.first_cycle);
    end
    read_expect(16'h0002, 32'h00000048);

    if (errors == 0) begin
      $display("reg_ring_tb: PASS");
    end else begin
      $display("reg_ring_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("reg_ring_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
