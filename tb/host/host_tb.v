// Host bridge testbench
`timescale 1ps / 1ps
module host_tb;

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*72-1:0] what);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS %0s", what);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  // Run the clocks, the core clock can stop
  reg core_clock_on = 1'b1;
  reg core_clk = 1'b0;
  reg other_clk = 1'b0;
  reg board_reset_n = 1'b0;
  reg host_lock = 1'b1;

  always begin
    #10000;
    if (core_clock_on)
      core_clk = !core_clk;
  end

  always #4000 other_clk = !other_clk;

  // Place the USB FIFO chip
  wire       usb_clk;
  wire [7:0] usb_data;
  wire       usb_rxf_n;
  wire       usb_txe_n;
  wire       usb_rd_n;
  wire       usb_wr_n;
  wire       usb_oe_n;
  wire       usb_siwu_n;
  wire [7:0] usb_data_out;
  wire       usb_data_oe;

  usb_fifo_host host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n));

  assign usb_data = usb_data_oe ? usb_data_out : 8'bz;

  // Place the reset controller with block 0x0000
  wire [5:0]  rx_reset_n;
  wire        eth_tx_reset_n;
  wire        core_reset_n;
  wire        fab_tx_reset_n;
  wire        crd_rx_reset_n;
  wire        sdram_reset_n;
  wire        host_reset_n;
  wire        host_board_reset_n;
  wire        local_select;
  wire        local_write;
  wire [11:0] local_addr;
  wire [31:0] local_wdata;
  wire        local_ack;
  wire [31:0] local_rdata;
  wire        local_error;

  reset_control resets (
    .board_reset_n(board_reset_n), .pll_lock(3'b111), .host_lock(host_lock),
    .fab_clocks_running(1'b1), .crd_clocks_running(1'b1), .clock_lost(6'd0),
    .messages_lost(32'h0000_0017),
    .rx_clk({6{other_clk}}), .eth_tx_clk(other_clk), .core_clk(core_clk),
    .fab_sclk(other_clk), .crd_sclk(other_clk), .sdram_clk(other_clk), .host_clk(usb_clk),
    .rx_reset_n(rx_reset_n), .eth_tx_reset_n(eth_tx_reset_n), .core_reset_n(core_reset_n),
    .fab_tx_reset_n(fab_tx_reset_n), .crd_rx_reset_n(crd_rx_reset_n),
    .sdram_reset_n(sdram_reset_n), .host_reset_n(host_reset_n), .host_board_reset_n(host_board_reset_n),
    .reg_select(local_select), .reg_write(local_write), .reg_addr(local_addr),
    .reg_wdata(local_wdata), .reg_ack(local_ack), .reg_rdata(local_rdata),
    .reg_error(local_error));

  // Place the bridge and router
  wire        core_request;
  wire        core_tag;
  wire        core_acknowledge_tag;
  wire        core_write;
  wire [15:0] core_addr;
  wire [31:0] core_wdata;
  wire        core_acknowledge;
  wire [31:0] core_rdata;
  wire [1:0]  core_status;
  wire [15:0] timeouts;

  host_bridge bridge (
    .host_clk(usb_clk), .host_reset_n(host_reset_n), .board_reset_n(host_board_reset_n),
    .usb_data_in(usb_data), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .local_select(local_select), .local_write(local_write), .local_addr(local_addr),
    .local_wdata(local_wdata), .local_ack(local_ack), .local_rdata(local_rdata),
    .local_error(local_error),
    .core_request(core_request), .core_tag(core_tag), .core_write(core_write), .core_addr(core_addr),
    .core_wdata(core_wdata), .core_acknowledge(core_acknowledge), .core_acknowledge_tag(core_acknowledge_tag),
    .core_rdata(core_rdata),
    .core_status(core_status),
    .trace_request(), .trace_count(), .trace_tag(), .trace_word_valid(1'b0), .trace_word(69'd0),
    .trace_word_ready(), .timeouts(timeouts));

  wire        bus_req;
  wire        bus_write;
  wire [15:0] bus_addr;
  wire [31:0] bus_wdata;
  reg         bus_ack;
  reg  [31:0] bus_rdata;
  reg         bus_error;
  wire        fabric_select;
  reg         fabric_ack;
  wire        mdio_select;
  reg         mdio_ack;
  wire        trace_select;
  reg         trace_ack;

  register_router router (
    .clk(core_clk), .reset_n(core_reset_n),
    .host_request(core_request), .host_tag(core_tag), .host_write(core_write), .host_addr(core_addr),
    .host_wdata(core_wdata), .host_acknowledge(core_acknowledge), .host_acknowledge_tag(core_acknowledge_tag),
    .host_rdata(core_rdata),
    .host_status(core_status),
    .core_req(bus_req), .core_write(bus_write), .core_addr(bus_addr), .core_wdata(bus_wdata),
    .core_ack(bus_ack), .core_rdata(bus_rdata), .core_error(bus_error),
    .fabric_select(fabric_select), .fabric_ack(fabric_ack), .fabric_rdata(32'h5ab0_0001),
    .fabric_error(1'b0),
    .trace_select(trace_select), .trace_ack(trace_ack), .trace_rdata(32'h6ab0_0003),
    .trace_error(1'b0),
    .mdio_select(mdio_select), .mdio_ack(mdio_ack), .mdio_rdata(32'h7ab0_0002),
    .mdio_error(1'b0));

  // Answer as a register slave with offsets 0x00-0x7e RW, 0x7f RO, the rest unmapped
  reg [31:0] registers [0:4*128-1];
  integer    latency = 1;
  integer    wait_count = 0;
  integer    slave_requests = 0;
  integer    slave_writes = 0;
  integer    index;
  integer    slave_seed = 11;
  wire [8:0] slot = {bus_addr[13:12] - 2'd1, bus_addr[6:0]};
  wire       mapped = (bus_addr[11:7] == 5'd0);
  reg        bus_req_seen = 1'b0;

  initial
    for (index = 0; index < 512; index = index + 1)
      registers[index] = 32'hc0de_0000 | index;

  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      bus_ack <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= 32'd0;
      wait_count <= 0;
      fabric_ack <= 1'b0;
      trace_ack <= 1'b0;
      mdio_ack <= 1'b0;
      bus_req_seen <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      fabric_ack <= fabric_select && !fabric_ack;
      mdio_ack <= mdio_select && !mdio_ack;
      trace_ack <= trace_select && !trace_ack;
      bus_req_seen <= bus_req && !bus_ack;
      if (bus_req && !bus_req_seen)
        slave_requests = slave_requests + 1;
      if (bus_req && !bus_ack) begin
        if (wait_count + 1 >= latency) begin
          wait_count <= 0;
          bus_ack <= 1'b1;
          bus_error <= !mapped || (bus_write && bus_addr[6:0] == 7'h7f);
          bus_rdata <= (!mapped || bus_write) ? 32'd0 : registers[slot];
          if (mapped && bus_write && bus_addr[6:0] != 7'h7f) begin
            registers[slot] <= bus_wdata;
            slave_writes = slave_writes + 1;
          end
        end else
          wait_count <= wait_count + 1;
      end
    end

  // Count every core reset entry
  integer core_resets = 0;
  always @(negedge core_reset_n)
    if (board_reset_n)
      core_resets = core_resets + 1;

  // Note where the first request after a core reset lands
  time    release_time = 0;
  time    first_request_time = 0;
  always @(posedge core_reset_n)
    release_time = $time;
  always @(posedge bus_req)
    if (first_request_time == 0 || first_request_time < release_time)
      first_request_time = $time;

  // Count usb_clk edges from the last command byte that the chip hands over to the
  // answer code that it takes
  integer clock_edges = 0;
  integer handed_edge = 0;
  integer answer_edges = 0;
  reg     answer_open = 1'b0;

  always @(posedge usb_clk) begin
    clock_edges = clock_edges + 1;
    if (!usb_rd_n && !usb_rxf_n) begin
      handed_edge = clock_edges;
      answer_open = 1'b1;
    end
    if (!usb_wr_n && !usb_txe_n && answer_open) begin
      answer_edges = clock_edges - handed_edge;
      answer_open = 1'b0;
    end
  end

  // Time each RESET write from its acknowledge to its held request, and the hold
  integer reset_ack_edge = 0;
  integer apply_cycles = -1;
  integer apply_shortest = 1000;
  integer apply_longest = 0;
  integer hold_cycles = 0;
  integer hold_shortest = 1000;
  reg     reset_pending = 1'b0;

  integer reset_edges = 0;

  always @(posedge usb_clk) begin
    reset_edges = reset_edges + 1;
    if (local_ack && local_write && local_addr == 12'h002 && local_wdata != 32'd0) begin
      reset_ack_edge = reset_edges;
      reset_pending = 1'b1;
    end
    if (reset_pending && resets.request != 11'd0) begin
      apply_cycles = reset_edges - reset_ack_edge;
      if (apply_cycles < apply_shortest)
        apply_shortest = apply_cycles;
      if (apply_cycles > apply_longest)
        apply_longest = apply_cycles;
      reset_pending = 1'b0;
    end
    if (resets.request != 11'd0)
      hold_cycles = hold_cycles + 1;
    else if (hold_cycles > 0) begin
      if (hold_cycles < hold_shortest)
        hold_shortest = hold_cycles;
      hold_cycles = 0;
    end
  end

  // Count the host cycles that a held request lasts after the host domain release
  integer release_cycles = -1;
  integer release_held = -1;

  always @(posedge usb_clk)
    if (release_cycles >= 0) begin
      if (resets.request != 11'd0)
        release_cycles = release_cycles + 1;
      else begin
        release_held = release_cycles;
        release_cycles = -1;
      end
    end

  reg [31:0] data;
  reg [7:0]  status;
  reg [31:0] expected [0:511];
  integer    shortest;
  integer    longest;
  integer    number;
  integer    address_slot;
  integer    errors;
  integer    requests_before;
  integer    offset;
  integer    first_cycle_hits;
  reg [15:0] address;
  integer    seed = 5;

  initial begin
    $display("host_tb: bridge, router, reset controller and register slave");
    #(200000);
    board_reset_n = 1'b1;
    wait (host_reset_n && core_reset_n);
    #(1000000);

    // Read the host block
    host.reg_read(16'h0000, data, status);
    check(status == 0 && data == 32'h4649_4353, "IDENTITY reads 0x46494353");
    host.reg_read(16'h0001, data, status);
    check(status == 0 && data == 32'h0001_0000, "VERSION reads 0x00010000");
    host.reg_read(16'h0003, data, status);
    check(status == 0 && data[2:0] == 3'b111, "PLL shows every lock");
    host.reg_read(16'h0005, data, status);
    check(status == 0 && data == 32'h0000_0017, "MESSAGES_LOST reads the credit receiver's count");
    host.reg_write(16'h0005, 32'd0, status);
    check(status == 2, "write to MESSAGES_LOST answers status 2 (refused write)");
    host.reg_read(16'h0006, data, status);
    check(status == 2, "host register 0x0006 answers status 2 (unit error)");
    host.reg_read(16'h0010, data, status);
    check(status == 2, "unmapped host register answers status 2 (unit error)");
    host.reg_write(16'h0000, 32'd1, status);
    check(status == 2, "write to IDENTITY answers status 2 (refused write)");

    // Time plain reads of both kinds at every phase of the core clock
    shortest = 1000;
    longest = 0;
    for (number = 0; number < 12; number = number + 1) begin
      repeat (number) @(posedge usb_clk);
      host.reg_read(16'h0001, data, status);
      if (answer_edges < shortest)
        shortest = answer_edges;
      if (answer_edges > longest)
        longest = answer_edges;
    end
    $display("  block 0x0000 read answered after %0d to %0d host cycles", shortest, longest);
    check(shortest == 8 && longest == 8, "block 0x0000 answer time 8 host cycles");
    shortest = 1000;
    longest = 0;
    for (number = 0; number < 12; number = number + 1) begin
      repeat (number) @(posedge usb_clk);
      host.reg_read(16'h1001, data, status);
      if (answer_edges < shortest)
        shortest = answer_edges;
      if (answer_edges > longest)
        longest = answer_edges;
    end
    $display("  core read answered after %0d to %0d host cycles", shortest, longest);
    check(shortest >= 17 && longest <= 19, "core block answer code taken at edge 17, 18 or 19");

    // Access the core blocks at every latency
    errors = 0;
    for (number = 0; number < 512; number = number + 1)
      expected[number] = 32'hc0de_0000 | number;
    for (number = 0; number < 60; number = number + 1) begin
      latency = 1 + number % 9;
      address_slot = $unsigned($random(seed)) % 508;
      address_slot = (address_slot / 127) * 128 + address_slot % 127;
      address = 16'h1000 * (address_slot / 128 + 1) + address_slot % 128;
      if (number % 3 != 2) begin
        data = $random(seed);
        host.reg_write(address, data, status);
        if (status != 0)
          errors = errors + 1;
        expected[address_slot] = data;
      end else begin
        host.reg_read(address, data, status);
        if (status != 0 || data != expected[address_slot]) begin
          errors = errors + 1;
          $display("  read %h = %h status %0d, expected %h", address, data, status,
                   expected[address_slot]);
        end
      end
    end
    check(errors == 0, "60 core writes and reads at latencies 1 to 9");

    // Read registers back through a busy USB chip
    host.txe_busy_percent = 30;
    host.rxf_gap_percent = 30;
    latency = 2;
    errors = 0;
    for (number = 0; number < 40; number = number + 1) begin
      address_slot = number * 12;
      address_slot = (address_slot / 127) * 128 + address_slot % 127;
      address = 16'h1000 * (address_slot / 128 + 1) + address_slot % 128;
      host.reg_read(address, data, status);
      if (status != 0 || data != expected[address_slot])
        errors = errors + 1;
    end
    check(errors == 0, "40 reads with TXE# and RXF# gaps");
    host.txe_busy_percent = 0;
    host.rxf_gap_percent = 0;

    // Provoke errors from every block
    host.reg_write(16'h307f, 32'h1234, status);
    check(status == 2, "write to a read-only core register answers status 2");
    host.reg_read(16'h3180, data, status);
    check(status == 2, "read of an unmapped core register answers status 2 (unit error)");
    host.reg_read(16'h6000, data, status);
    check(status == 0 && data == 32'h6ab0_0003, "trace block 0x6000 reached");
    host.reg_read(16'h9000, data, status);
    check(status == 3, "block 0x9000 answers status 3");
    host.reg_read(16'h5003, data, status);
    check(status == 0 && data == 32'h5ab0_0001, "fabric block 0x5000 reached");
    host.reg_read(16'h7001, data, status);
    check(status == 0 && data == 32'h7ab0_0002, "MDIO block 0x7000 reached");

    // Stop the core clock before the request
    core_clock_on = 1'b0;
    #(1000000);
    requests_before = slave_requests;
    host.reg_write(16'h3001, 32'h55, status);
    check(status == 1, "write with the core clock stopped times out with status 1");
    host.reg_read(16'h3001, data, status);
    check(status == 1, "read with the core clock stopped times out with status 1");
    host.reg_read(16'h0000, data, status);
    check(status == 0 && data == 32'h4649_4353, "block 0x0000 answers with the core clock stopped");
    host.reg_write(16'h0002, 32'h80, status);
    check(status == 0, "core reset written with the core clock stopped");
    host.reg_read(16'h0002, data, status);
    check(status == 0 && data[7], "RESET shows the core in reset while its clock is stopped");
    check(timeouts == 16'd2, "bridge counted two time-outs");
    core_clock_on = 1'b1;
    #(3000000);
    host.reg_read(16'h0002, data, status);
    check(status == 0 && data[10:0] == 11'd0, "every domain out of reset once the clock runs");
    host.reg_read(16'h1005, data, status);
    check(status == 0 && data == expected[5], "core answers again after the clock returns");
    check(slave_requests == requests_before + 1, "no access was replayed after the stop");

    // Stop the core clock in the middle of a handshake
    latency = 40;
    fork
      host.reg_write(16'h2003, 32'hfeed_0003, status);
      begin
        wait (bus_req);
        #(100000);
        core_clock_on = 1'b0;
      end
    join
    check(status == 1, "clock stopped mid-access times out with status 1");
    core_clock_on = 1'b1;
    latency = 1;
    #(2000000);
    host.reg_read(16'h2004, data, status);
    check(status == 0 && data == expected[128 + 4], "next access after a stalled handshake is correct");

    // Reset the core from the host, then access it around the end of the hold
    first_cycle_hits = 0;
    errors = 0;
    for (offset = 0; offset < 90; offset = offset + 6) begin
      requests_before = core_resets;
      host.reg_write(16'h0002, 32'h80, status);
      if (status != 0)
        errors = errors + 1;
      repeat (offset) @(posedge usb_clk);
      host.reg_read(16'h1003, data, status);
      if (status != 0 || data != expected[3]) begin
        errors = errors + 1;
        $display("  offset %0d: read %h status %0d", offset, data, status);
      end
      if (core_resets != requests_before + 1) begin
        errors = errors + 1;
        $display("  offset %0d: %0d core resets for one write", offset, core_resets - requests_before);
      end
      if (first_request_time > release_time && first_request_time - release_time <= 60000)
        first_cycle_hits = first_cycle_hits + 1;
    end
    check(errors == 0, "15 core resets, each applied once, every access after it correct");
    $display("  RESET writes applied %0d to %0d host cycles after the acknowledge, held at least %0d cycles",
             apply_shortest, apply_longest, hold_shortest);
    check(apply_shortest == 3 && apply_longest == 3 && hold_shortest >= 64,
          "RESET applied 3 cycles after the acknowledge, held 64 cycles");
    $display("  %0d accesses reached the bus within three core cycles of the release", first_cycle_hits);
    check(first_cycle_hits > 0, "an access reached the bus right after a core reset ended");

    // Drop the host PLL lock inside a hold, which restarts after the release
    #(2000000);
    requests_before = core_resets;
    host.reg_write(16'h0002, 32'h80, status);
    check(status == 0, "core reset written before a host PLL loss");
    host_lock = 1'b0;
    #(1000000);
    check(resets.request[7] && !core_reset_n, "core reset held through the host domain reset");
    host_lock = 1'b1;
    @(posedge host_reset_n);
    release_cycles = 0;
    wait (release_held >= 0);
    $display("  held request lasted %0d host cycles after the release, a plain hold %0d", release_held,
             hold_shortest);
    check(release_held == hold_shortest + 3 && core_resets == requests_before + 1,
          "hold restarts three cycles after the host release, one core reset");
    #(1000000);

    // Drop the host PLL lock after three bytes of a write, then resynchronize
    host.claim;
    host.put_byte(8'h01);
    host.put_byte(8'h20);
    host.put_byte(8'h05);
    wait (host.to_head == host.to_tail);
    repeat (4) @(posedge usb_clk);
    #(3000);
    host_lock = 1'b0;
    #(1000000);
    host_lock = 1'b1;
    wait (host_reset_n);
    host.put_byte(8'h01);
    host.put_byte(8'h00);
    host.put_byte(8'h02);
    host.put_byte(8'h00);
    host.busy = 1'b0;
    requests_before = core_resets;
    host.reg_read(16'h0001, data, status);
    check(status == 8'hff && host.from_head == host.from_tail,
          "rest of the cut write and the next read dropped after a host PLL loss");
    host.protocol_errors = host.protocol_errors - 1;
    host.claim;
    for (number = 0; number < 7; number = number + 1)
      host.put_byte(8'hff);
    host.busy = 1'b0;
    host.reg_read(16'h0001, data, status);
    check(status == 0 && data == 32'h0001_0000 && core_resets == requests_before,
          "VERSION read after seven sync bytes, no reset applied");
    host.reg_read(16'h2005, data, status);
    check(status == 0 && data == expected[128 + 5], "core read after the resynchronization");

    check(host.protocol_errors == 0 && host.bus_faults == 0, "no framing or bus fault on the USB FIFO");
    check(host.short_answers == 0, "every read answer carries four data bytes");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(10000000000);
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
