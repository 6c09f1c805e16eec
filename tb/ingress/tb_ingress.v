// Ingress port testbench

`timescale 1ns / 1ps

module tb_ingress;

  localparam PORT = 3;
  localparam BLOCK = PORT * 256;

  reg          clk = 1'b0;
  reg          reset_n = 1'b0;
  reg          enable = 1'b0;
  reg          port_valid = 1'b0;
  reg  [35:0]  port_data = 36'd0;
  wire         port_ready;
  reg          isolate = 1'b0;
  wire         head_valid;
  wire [8:0]   head_row;
  wire [10:0]  head_length;
  wire [11:0]  head_sequence;
  wire [47:0]  head_dmac;
  wire [2:0]   head_pcp;
  reg          head_pop = 1'b0;
  reg          read_enable = 1'b0;
  reg  [8:0]   read_row = 9'd0;
  wire [255:0] read_data;
  reg          reg_select = 1'b0;
  reg          reg_write = 1'b0;
  reg  [11:0]  reg_addr = 12'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  ingress_port #(
    .PORT (PORT)
  ) dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (1'b0),
    .enable        (enable),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_ready    (port_ready),
    .isolate       (isolate),
    .head_valid    (head_valid),
    .head_row      (head_row),
    .head_length   (head_length),
    .head_sequence (head_sequence),
    .head_dmac     (head_dmac),
    .head_pcp      (head_pcp),
    .head_pop      (head_pop),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (read_data),
    .reg_select    (reg_select),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  always #10 clk = !clk;

  // Name the register offsets
  localparam FRAMES_GOOD = 8'h00;
  localparam FRAMES_BAD = 8'h01;
  localparam FRAMES_RUNT = 8'h02;
  localparam FRAMES_OVERSIZE = 8'h03;
  localparam FRAMES_FULL = 8'h04;
  localparam FRAMES_ISOLATED = 8'h05;
  localparam FRAMES_DISABLED = 8'h06;
  localparam WORDS_ISOLATED = 8'h07;
  localparam BUFFER_LEVEL = 8'h08;
  localparam PORT_ENABLE = 8'h09;
  localparam PORT_ID = 8'h0f;

  integer passed = 0;
  integer failed = 0;
  integer errors = 0;

  // Keep the expected frames in commit order
  localparam EXPECTED = 1024;
  reg  [10:0] expected_length [0:EXPECTED-1];
  reg  [47:0] expected_dmac [0:EXPECTED-1];
  reg  [2:0]  expected_pcp [0:EXPECTED-1];
  reg         expected_vlan [0:EXPECTED-1];
  reg  [7:0]  expected_seed [0:EXPECTED-1];
  reg  [11:0] expected_sequence [0:EXPECTED-1];
  integer     expected_write = 0;
  integer     expected_read = 0;
  integer     next_sequence = 0;
  integer     frames_checked = 0;

  // Generate byte b of a frame
  function [7:0] frame_byte(input [47:0] dmac, input vlan, input [2:0] pcp,
                            input [7:0] seed, input integer b);
    begin
      if (b < 6)
        frame_byte = dmac[47 - 8*b -: 8];
      else if (b < 11)
        frame_byte = 8'h00;
      else if (b == 11)
        frame_byte = 8'h20 + PORT;
      else if (vlan && b == 12)
        frame_byte = 8'h81;
      else if (vlan && b == 13)
        frame_byte = 8'h00;
      else if (vlan && b == 14)
        frame_byte = {pcp, 1'b0, seed[3:0]};
      else if (!vlan && b == 12)
        frame_byte = 8'h08;
      else if (!vlan && b == 13)
        frame_byte = 8'h00;
      else
        frame_byte = seed + b[7:0] * (seed | 8'h01) + b[15:8];
    end
  endfunction

  // Drive one bridge word on the falling edge, unless the bridge FIFO is flushed
  reg flush_bridge = 1'b0;

  task put_word(input [35:0] word);
    begin
      port_valid = 1'b1;
      port_data = word;
      while (!port_ready && !flush_bridge)
        @(negedge clk);
      if (!flush_bridge)
        @(negedge clk);
      port_valid = 1'b0;
    end
  endtask

  // Count the words taken while isolated
  integer words_isolated_seen = 0;

  always @(posedge clk)
    if (port_valid && port_ready && isolate)
      words_isolated_seen = words_isolated_seen + 1;

  // Send a frame as bridge words
  task send_frame(input integer length, input error, input [47:0] dmac, input vlan,
                  input [2:0] pcp, input [7:0] seed, input commit, input integer gap);
    integer word;
    integer words;
    integer b;
    reg [31:0] data;
    reg [35:0] bridge;
    reg [1:0]  count;
    begin
      flush_bridge = 1'b0;

      // Note the frame before sending it, so the consumer knows it in any process order
      if (commit) begin
        expected_length[expected_write % EXPECTED] = length[10:0];
        expected_dmac[expected_write % EXPECTED] = dmac;
        expected_pcp[expected_write % EXPECTED] = vlan ? pcp : 3'd0;
        expected_vlan[expected_write % EXPECTED] = vlan;
        expected_seed[expected_write % EXPECTED] = seed;
        expected_sequence[expected_write % EXPECTED] = next_sequence[11:0];
        expected_write = expected_write + 1;
        next_sequence = next_sequence + 1;
      end

      words = (length + 3) / 4;
      count = (length - 1) % 4;
      for (word = 0; word < words && !flush_bridge; word = word + 1) begin
        for (b = 0; b < 4; b = b + 1)
          data[31 - 8*b -: 8] = (4*word + b < length)
                                ? frame_byte(dmac, vlan, pcp, seed, 4*word + b) : 8'h00;
        if (word == words - 1)
          bridge = {1'b1, error, count, data};
        else
          bridge = {2'b00, 2'd3, data};
        put_word(bridge);
      end
      repeat (gap) @(negedge clk);
    end
  endtask

  // Send the first words of a frame and end it with the bridge's cut word
  task send_cut(input integer taken, input [7:0] seed);
    integer word;
    integer b;
    reg [31:0] data;
    begin
      flush_bridge = 1'b0;
      for (word = 0; word < taken; word = word + 1) begin
        for (b = 0; b < 4; b = b + 1)
          data[31 - 8*b -: 8] = frame_byte(48'h020000000c00 + {40'd0, seed}, 1'b0, 3'd0, seed,
                                           4*word + b);
        put_word({2'b00, 2'd3, data});
      end
      put_word({2'b11, 2'd3, 32'd0});
    end
  endtask

  // Access a register on the falling edge
  reg [31:0] read_value;
  reg        read_error;

  task register_access(input write, input [7:0] offset, input [31:0] data);
    integer wait_cycles;
    begin
      reg_select = 1'b1;
      reg_write = write;
      reg_addr = BLOCK[11:0] + {4'd0, offset};
      reg_wdata = data;
      wait_cycles = 0;
      @(negedge clk);
      while (!reg_ack && wait_cycles < 20) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      read_value = reg_rdata;
      read_error = reg_error;
      if (!reg_ack) begin
        $display("  register 0x%02h: no answer", offset);
        errors = errors + 1;
      end
      reg_select = 1'b0;
      @(negedge clk);
      if (reg_ack) begin
        $display("  register 0x%02h: answer longer than one cycle", offset);
        errors = errors + 1;
      end
    end
  endtask

  task expect_register(input [7:0] offset, input [31:0] value);
    begin
      register_access(1'b0, offset, 32'd0);
      if (read_error || read_value !== value) begin
        $display("  register 0x%02h: read 0x%08h error %0d, expected 0x%08h",
                 offset, read_value, read_error, value);
        errors = errors + 1;
      end
    end
  endtask

  // Read every committed frame and check it
  reg         consumer_on = 1'b0;
  integer     consumer_rows = 0;
  integer     consumer_issued = 0;
  integer     consumer_frame = 0;
  reg         consumer_busy = 1'b0;
  reg  [8:0]  consumer_row;
  reg  [1:0]  pipe_valid = 2'd0;
  integer     pipe_frame [0:1];
  integer     pipe_offset [0:1];
  integer     check_frame;
  integer     check_offset;
  integer     b;
  reg  [7:0]  got;
  reg  [7:0]  want;

  always @(negedge clk) begin
    head_pop = 1'b0;
    read_enable = 1'b0;

    // Check the row read two cycles ago
    if (pipe_valid[1]) begin
      check_frame = pipe_frame[1];
      check_offset = pipe_offset[1];
      for (b = 0; b < 32; b = b + 1)
        if (32*check_offset + b < expected_length[check_frame % EXPECTED]) begin
          got = read_data[255 - 8*b -: 8];
          want = frame_byte(expected_dmac[check_frame % EXPECTED],
                            expected_vlan[check_frame % EXPECTED],
                            expected_pcp[check_frame % EXPECTED],
                            expected_seed[check_frame % EXPECTED], 32*check_offset + b);
          if (got !== want) begin
            if (errors < 20)
              $display("  frame %0d byte %0d: read 0x%02h, expected 0x%02h",
                       check_frame, 32*check_offset + b, got, want);
            errors = errors + 1;
          end
        end
    end
    pipe_valid[1] = pipe_valid[0];
    pipe_frame[1] = pipe_frame[0];
    pipe_offset[1] = pipe_offset[0];
    pipe_valid[0] = 1'b0;

    // Take a new head frame
    if (reset_n && consumer_on && !consumer_busy && head_valid) begin
      if (expected_read == expected_write) begin
        $display("  unexpected frame at the head, length %0d", head_length);
        errors = errors + 1;
      end else begin
        consumer_frame = expected_read;
        expected_read = expected_read + 1;
        if (head_length !== expected_length[consumer_frame % EXPECTED]
            || head_dmac !== expected_dmac[consumer_frame % EXPECTED]
            || head_pcp !== expected_pcp[consumer_frame % EXPECTED]
            || head_sequence !== expected_sequence[consumer_frame % EXPECTED]) begin
          $display("  frame %0d head: length %0d dmac %012h pcp %0d sequence %0d, expected %0d %012h %0d %0d",
                   consumer_frame, head_length, head_dmac, head_pcp, head_sequence,
                   expected_length[consumer_frame % EXPECTED],
                   expected_dmac[consumer_frame % EXPECTED],
                   expected_pcp[consumer_frame % EXPECTED],
                   expected_sequence[consumer_frame % EXPECTED]);
          errors = errors + 1;
        end
        consumer_rows = (head_length + 31) / 32;
        consumer_row = head_row;
        consumer_issued = 0;
        consumer_busy = 1'b1;
      end
    end

    // Read one row a cycle and pop with the last
    if (consumer_busy) begin
      read_enable = 1'b1;
      read_row = consumer_row + consumer_issued[8:0];
      pipe_valid[0] = 1'b1;
      pipe_frame[0] = consumer_frame;
      pipe_offset[0] = consumer_issued;
      consumer_issued = consumer_issued + 1;
      if (consumer_issued == consumer_rows) begin
        head_pop = 1'b1;
        consumer_busy = 1'b0;
        frames_checked = frames_checked + 1;
      end
    end
  end

  // Wait for the consumer to drain the expected frames
  task drain;
    integer timeout;
    begin
      timeout = 0;
      while ((expected_read != expected_write || consumer_busy || pipe_valid != 0 || head_valid)
             && timeout < 20000) begin
        @(negedge clk);
        timeout = timeout + 1;
      end
      repeat (4) @(negedge clk);
      if (expected_read != expected_write || head_valid) begin
        $display("  drain: %0d frames expected, %0d seen, head_valid %0d",
                 expected_write, expected_read, head_valid);
        errors = errors + 1;
      end
    end
  endtask

  task finish_test(input [8*40-1:0] name);
    begin
      if (errors == 0) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s (%0d errors)", name, errors);
      end
      errors = 0;
    end
  endtask

  task apply_reset;
    begin
      reset_n = 1'b0;
      flush_bridge = 1'b1;
      consumer_busy = 1'b0;
      pipe_valid = 2'd0;
      expected_read = 0;
      expected_write = 0;
      next_sequence = 0;
      repeat (3) @(negedge clk);
      if (port_ready || head_valid || reg_ack) begin
        $display("  port_ready, head_valid or reg_ack high in reset");
        errors = errors + 1;
      end
      reset_n = 1'b1;
    end
  endtask

  integer i;
  integer cycles;
  integer start_time;
  integer frames_before;
  real    rate;

  initial begin
    $display("ingress_port testbench, port %0d", PORT);

    // Access registers in the first cycle after reset
    $display("test: reset and enable");
    apply_reset;
    expect_register(PORT_ID, PORT);
    expect_register(FRAMES_GOOD, 32'd0);
    expect_register(PORT_ENABLE, 32'd1);
    if (port_ready) begin
      $display("  port_ready high with enable low");
      errors = errors + 1;
    end
    enable = 1'b1;
    @(negedge clk);
    if (!port_ready) begin
      $display("  port_ready low with enable high");
      errors = errors + 1;
    end
    finish_test("reset and enable");

    // Send good frames of many lengths, with and without a VLAN tag
    $display("test: good frames");
    consumer_on = 1'b1;
    send_frame(64, 1'b0, 48'h01005e000001, 1'b0, 3'd0, 8'd1, 1'b1, 0);
    send_frame(65, 1'b0, 48'h020000000007, 1'b1, 3'd5, 8'd2, 1'b1, 3);
    send_frame(95, 1'b0, 48'h020000000011, 1'b1, 3'd7, 8'd3, 1'b1, 0);
    send_frame(96, 1'b0, 48'h0200000000aa, 1'b0, 3'd0, 8'd4, 1'b1, 1);
    send_frame(97, 1'b0, 48'h123456789abc, 1'b1, 3'd1, 8'd5, 1'b1, 0);
    send_frame(127, 1'b0, 48'hfedcba987654, 1'b0, 3'd0, 8'd6, 1'b1, 0);
    send_frame(128, 1'b0, 48'h0200000000ff, 1'b1, 3'd3, 8'd7, 1'b1, 5);
    send_frame(1518, 1'b0, 48'h02000000003f, 1'b1, 3'd6, 8'd8, 1'b1, 0);
    send_frame(1999, 1'b0, 48'h010203040506, 1'b0, 3'd0, 8'd9, 1'b1, 0);
    send_frame(2000, 1'b0, 48'h0a0b0c0d0e0f, 1'b1, 3'd2, 8'd10, 1'b1, 0);
    drain;
    expect_register(FRAMES_GOOD, 32'd10);
    expect_register(BUFFER_LEVEL, 32'd0);
    finish_test("good frames");

    // Drop and count bad, runt and oversize frames
    $display("test: bad, runt and oversize frames");
    send_frame(100, 1'b1, 48'h020000000001, 1'b0, 3'd0, 8'd11, 1'b0, 0);
    send_frame(64, 1'b0, 48'h020000000002, 1'b0, 3'd0, 8'd12, 1'b1, 0);
    send_frame(60, 1'b0, 48'h020000000003, 1'b0, 3'd0, 8'd13, 1'b0, 0);
    send_frame(63, 1'b1, 48'h020000000004, 1'b0, 3'd0, 8'd14, 1'b0, 0);
    send_frame(2000, 1'b1, 48'h020000000005, 1'b0, 3'd0, 8'd15, 1'b0, 0);
    send_frame(2004, 1'b0, 48'h020000000006, 1'b0, 3'd0, 8'd16, 1'b0, 0);
    send_frame(2400, 1'b0, 48'h020000000007, 1'b0, 3'd0, 8'd17, 1'b0, 0);
    send_frame(1999, 1'b1, 48'h020000000008, 1'b0, 3'd0, 8'd18, 1'b0, 0);
    send_frame(70, 1'b0, 48'h020000000009, 1'b1, 3'd4, 8'd19, 1'b1, 0);
    drain;
    expect_register(FRAMES_GOOD, 32'd12);
    expect_register(FRAMES_BAD, 32'd2);
    expect_register(FRAMES_RUNT, 32'd2);
    expect_register(FRAMES_OVERSIZE, 32'd3);
    finish_test("bad, runt and oversize frames");

    // Count frames cut by the bridge as bad at every length below 2,000 bytes
    $display("test: frames ended by the bridge's cut word");
    send_cut(0, 8'd20);
    send_cut(3, 8'd21);
    send_cut(14, 8'd22);
    send_cut(15, 8'd23);
    send_cut(40, 8'd24);
    send_cut(499, 8'd25);
    send_frame(63, 1'b1, 48'h020000000c1a, 1'b0, 3'd0, 8'd26, 1'b0, 0);
    send_frame(8, 1'b1, 48'h020000000c1b, 1'b0, 3'd0, 8'd27, 1'b0, 0);
    drain;
    expect_register(FRAMES_GOOD, 32'd12);
    expect_register(FRAMES_BAD, 32'd7);
    expect_register(FRAMES_RUNT, 32'd4);
    expect_register(FRAMES_OVERSIZE, 32'd4);
    finish_test("frames ended by the bridge's cut word");

    // Fill the buffer by rows with large frames, then with minimum frames
    $display("test: buffer full");
    consumer_on = 1'b0;
    for (i = 0; i < 10; i = i + 1)
      send_frame(1500, 1'b0, 48'h020000000100 + i, 1'b0, 3'd0, 8'd20 + i[7:0], 1'b1, 0);
    expect_register(BUFFER_LEVEL, {6'd0, 10'd10, 6'd0, 10'd470});
    send_frame(1500, 1'b0, 48'h020000000200, 1'b0, 3'd0, 8'd40, 1'b0, 0);
    send_frame(1345, 1'b0, 48'h020000000201, 1'b0, 3'd0, 8'd41, 1'b0, 0);
    send_frame(1344, 1'b0, 48'h020000000202, 1'b0, 3'd0, 8'd42, 1'b1, 0);
    expect_register(FRAMES_FULL, 32'd2);
    expect_register(BUFFER_LEVEL, {6'd0, 10'd11, 6'd0, 10'd512});
    consumer_on = 1'b1;
    drain;
    consumer_on = 1'b0;
    for (i = 0; i < 256; i = i + 1)
      send_frame(64, 1'b0, 48'h020000000300 + i, 1'b0, 3'd0, 8'd50 + i[7:0], 1'b1, 0);
    send_frame(64, 1'b0, 48'h020000000400, 1'b0, 3'd0, 8'd43, 1'b0, 0);
    expect_register(FRAMES_FULL, 32'd3);
    expect_register(BUFFER_LEVEL, {6'd0, 10'd256, 6'd0, 10'd512});
    consumer_on = 1'b1;
    drain;
    send_frame(300, 1'b0, 48'h020000000401, 1'b1, 3'd1, 8'd44, 1'b1, 0);
    drain;
    expect_register(BUFFER_LEVEL, 32'd0);
    finish_test("buffer full");

    // Isolate in the middle of a frame whose tail still arrives
    $display("test: isolate mid-frame");
    send_frame(200, 1'b0, 48'h020000000501, 1'b0, 3'd0, 8'd60, 1'b1, 2);
    fork
      send_frame(400, 1'b0, 48'h020000000502, 1'b0, 3'd0, 8'd61, 1'b0, 0);
      begin
        repeat (30) @(negedge clk);
        isolate = 1'b1;
      end
    join
    repeat (10) @(negedge clk);
    isolate = 1'b0;
    send_frame(200, 1'b0, 48'h020000000503, 1'b1, 3'd6, 8'd62, 1'b1, 2);
    drain;
    expect_register(FRAMES_ISOLATED, 32'd1);

    // Flush the bridge FIFO under the cut frame
    fork
      send_frame(400, 1'b0, 48'h020000000504, 1'b0, 3'd0, 8'd63, 1'b0, 0);
      begin
        repeat (10) @(negedge clk);
        isolate = 1'b1;
        repeat (5) @(negedge clk);
        flush_bridge = 1'b1;
      end
    join
    repeat (20) @(negedge clk);
    isolate = 1'b0;
    send_frame(64, 1'b0, 48'h020000000505, 1'b0, 3'd0, 8'd64, 1'b1, 0);

    // Discard whole frames while isolated
    isolate = 1'b1;
    send_frame(100, 1'b0, 48'h020000000506, 1'b0, 3'd0, 8'd65, 1'b0, 0);
    send_frame(100, 1'b0, 48'h020000000507, 1'b0, 3'd0, 8'd66, 1'b0, 0);
    isolate = 1'b0;
    send_frame(100, 1'b0, 48'h020000000508, 1'b0, 3'd0, 8'd67, 1'b1, 0);
    drain;
    expect_register(FRAMES_ISOLATED, 32'd2);
    expect_register(WORDS_ISOLATED, words_isolated_seen);
    $display("  %0d words discarded while isolated", words_isolated_seen);
    expect_register(FRAMES_GOOD, 32'd284);
    finish_test("isolate mid-frame");

    // Send minimum frames back to back at one word a cycle
    $display("test: 64-byte frames back to back at 1.6 Gb/s");
    register_access(1'b0, FRAMES_GOOD, 32'd0);
    frames_before = read_value;
    start_time = $time;
    for (i = 0; i < 300; i = i + 1)
      send_frame(64, 1'b0, 48'h020000000600 + i, i[0], i[2:0], i[7:0], 1'b1, 0);
    cycles = ($time - start_time) / 20;
    drain;
    register_access(1'b0, FRAMES_GOOD, 32'd0);
    rate = 300.0 * 64.0 * 8.0 / (cycles * 20.0);
    $display("  300 frames in %0d cycles, %0.3f Gb/s, %0d committed", cycles, rate,
             read_value - frames_before);
    if (read_value - frames_before != 300 || cycles != 300 * 16) begin
      $display("  expected 300 frames in 4800 cycles");
      errors = errors + 1;
    end
    expect_register(FRAMES_FULL, 32'd3);
    finish_test("64-byte frames back to back");

    // Discard whole frames while disabled
    $display("test: port disable");
    register_access(1'b1, PORT_ENABLE, 32'd0);
    send_frame(80, 1'b0, 48'h020000000701, 1'b0, 3'd0, 8'd70, 1'b0, 0);
    register_access(1'b1, PORT_ENABLE, 32'd1);
    send_frame(80, 1'b0, 48'h020000000702, 1'b0, 3'd0, 8'd71, 1'b1, 0);
    drain;
    expect_register(FRAMES_DISABLED, 32'd1);
    finish_test("port disable");

    // Refuse bad register accesses
    $display("test: register errors");
    register_access(1'b1, FRAMES_GOOD, 32'd5);
    if (!read_error) begin
      $display("  write to a counter not refused");
      errors = errors + 1;
    end
    register_access(1'b0, 8'h40, 32'd0);
    if (!read_error) begin
      $display("  unmapped read not refused");
      errors = errors + 1;
    end
    reg_select = 1'b1;
    reg_write = 1'b0;
    reg_addr = 12'h100 ^ BLOCK[11:0];
    @(negedge clk);
    if (!reg_ack || !reg_error) begin
      $display("  another port's block not refused");
      errors = errors + 1;
    end
    reg_select = 1'b0;
    @(negedge clk);
    finish_test("register errors");

    // Reset in mid-traffic
    $display("test: reset mid-traffic");
    consumer_on = 1'b0;
    send_frame(100, 1'b0, 48'h020000000801, 1'b0, 3'd0, 8'd80, 1'b0, 0);
    fork
      send_frame(400, 1'b0, 48'h020000000802, 1'b0, 3'd0, 8'd81, 1'b0, 0);
      begin
        repeat (40) @(negedge clk);
        apply_reset;
      end
    join
    expect_register(FRAMES_GOOD, 32'd0);
    if (head_valid) begin
      $display("  a frame survived the reset");
      errors = errors + 1;
    end
    consumer_on = 1'b1;
    send_frame(100, 1'b0, 48'h020000000803, 1'b1, 3'd2, 8'd82, 1'b1, 0);
    drain;
    finish_test("reset mid-traffic");

    $display("%0d frames read back and checked", frames_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
