// Lookup testbench

`timescale 1ns / 1ps

module tb_lookup #(
  parameter LOOKUP_LATENCY = 3,
  parameter BITMAP_LATENCY = 2,
  parameter SWEEP_CYCLES = 1024
);

  localparam CLASSES = 2;

  // Wait this long after the last request for every answer to be checked
  localparam ANSWER_WAIT = LOOKUP_LATENCY > BITMAP_LATENCY ? LOOKUP_LATENCY : BITMAP_LATENCY;

  reg         clk = 1'b0;
  reg         reset_n = 1'b0;
  wire        sweep_done;
  reg         lookup_request = 1'b0;
  reg  [47:0] lookup_dmac = 48'd0;
  reg  [2:0]  lookup_pcp = 3'd0;
  wire        lookup_done;
  wire        lookup_hit;
  wire        lookup_drop;
  wire        lookup_multicast;
  wire [9:0]  lookup_destination;
  wire [1:0]  lookup_class;
  wire        group_write_request;
  wire [9:0]  group_write_group;
  reg         group_write_ack = 1'b0;
  reg         group_write_busy = 1'b0;
  reg         bitmap_read = 1'b0;
  reg  [9:0]  bitmap_group = 10'd0;
  wire [63:0] bitmap;
  reg         reg_select = 1'b0;
  reg         reg_write = 1'b0;
  reg  [11:0] reg_addr = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        reg_error;

  lookup #(
    .CLASSES (CLASSES)
  ) dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (1'b0),
    .sweep_done          (sweep_done),
    .lookup_request      (lookup_request),
    .lookup_dmac         (lookup_dmac),
    .lookup_pcp          (lookup_pcp),
    .lookup_done         (lookup_done),
    .lookup_hit          (lookup_hit),
    .lookup_drop         (lookup_drop),
    .lookup_multicast    (lookup_multicast),
    .lookup_destination  (lookup_destination),
    .lookup_class        (lookup_class),
    .group_write_request (group_write_request),
    .group_write_group   (group_write_group),
    .group_write_ack     (group_write_ack),
    .group_write_busy    (group_write_busy),
    .bitmap_read         (bitmap_read),
    .bitmap_group        (bitmap_group),
    .bitmap              (bitmap),
    .reg_select          (reg_select),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error)
  );

  always #10 clk = !clk;

  // Name the register addresses
  localparam ADDRESS_MAC_HIGH = 12'h000;
  localparam ADDRESS_MAC_LOW = 12'h001;
  localparam ADDRESS_RESULT = 12'h002;
  localparam ADDRESS_COMMAND = 12'h003;
  localparam ADDRESS_HASH = 12'h004;
  localparam GROUP_BITMAP_LOW = 12'h010;
  localparam GROUP_BITMAP_HIGH = 12'h011;
  localparam GROUP_CLASS = 12'h012;
  localparam GROUP_COMMAND = 12'h013;
  localparam CLASS_MAP = 12'h020;
  localparam MISS_ACTION = 12'h021;
  localparam ECC_INJECT = 12'h022;
  localparam LOOKUPS = 12'h030;
  localparam HITS = 12'h031;
  localparam MISSES = 12'h032;
  localparam GROUP_WRITES_REFUSED = 12'h033;
  localparam ECC_CORRECTED = 12'h034;
  localparam ECC_UNCORRECTABLE = 12'h035;
  localparam ECC_LAST_GROUP = 12'h036;
  localparam STATUS = 12'h037;
  localparam CLASS_CORRECTED = 12'h038;
  localparam CLASS_UNCORRECTABLE = 12'h039;

  integer passed = 0;
  integer failed = 0;
  integer errors = 0;

  // Keep a reference copy of the tables
  reg         model_valid [0:1023];
  reg  [47:0] model_mac [0:1023];
  reg         model_multicast [0:1023];
  reg  [9:0]  model_destination [0:1023];
  reg  [63:0] model_bitmap [0:1023];
  reg  [1:0]  model_class [0:1023];
  reg         model_broken [0:2047];
  reg         model_default_broken = 1'b0;
  reg  [15:0] model_class_map = 16'd0;
  reg         model_miss_forward = 1'b0;
  reg  [9:0]  model_default_group = 10'd0;
  reg         busy [0:1023];

  // Compute the set index as documented for the host
  function [8:0] hash(input [47:0] mac);
    integer bit_index;
    begin
      hash = 9'd0;
      for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1)
        hash[bit_index % 9] = hash[bit_index % 9] ^ mac[bit_index];
    end
  endfunction

  task clear_model;
    integer i;
    begin
      for (i = 0; i < 1024; i = i + 1) begin
        model_valid[i] = 1'b0;
        model_mac[i] = 48'd0;
        model_multicast[i] = 1'b0;
        model_destination[i] = 10'd0;
        model_bitmap[i] = 64'd0;
        model_class[i] = 2'd0;
        model_broken[2 * i] = 1'b0;
        model_broken[2 * i + 1] = 1'b0;
        busy[i] = 1'b0;
      end
      model_default_broken = 1'b0;
      model_class_map = 16'd0;
      model_miss_forward = 1'b0;
      model_default_group = 10'd0;
    end
  endtask

  // Access a register on the falling edge
  reg [31:0] read_value;
  reg        read_error;

  task register_access(input write, input [11:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      reg_select = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      wait_cycles = 0;
      @(negedge clk);
      while (!reg_ack && wait_cycles < 200) begin
        @(negedge clk);
        wait_cycles = wait_cycles + 1;
      end
      read_value = reg_rdata;
      read_error = reg_error;
      if (!reg_ack) begin
        $display("  register 0x%03h: no answer", address);
        errors = errors + 1;
      end
      reg_select = 1'b0;
      @(negedge clk);
      if (reg_ack) begin
        $display("  register 0x%03h: answer longer than one cycle", address);
        errors = errors + 1;
      end
    end
  endtask

  task write_register(input [11:0] address, input [31:0] data, input expect_error);
    begin
      register_access(1'b1, address, data);
      if (read_error !== expect_error) begin
        $display("  write 0x%08h to 0x%03h: error %0d, expected %0d",
                 data, address, read_error, expect_error);
        errors = errors + 1;
      end
    end
  endtask

  task expect_register(input [11:0] address, input [31:0] value);
    begin
      register_access(1'b0, address, 32'd0);
      if (read_error || read_value !== value) begin
        $display("  register 0x%03h: read 0x%08h error %0d, expected 0x%08h",
                 address, read_value, read_error, value);
        errors = errors + 1;
      end
    end
  endtask

  // Program one address entry through the indirect registers
  task program_address(input [47:0] mac, input way, input valid, input multicast,
                       input [9:0] destination);
    begin
      write_register(ADDRESS_MAC_HIGH, {16'd0, mac[47:32]}, 1'b0);
      write_register(ADDRESS_MAC_LOW, mac[31:0], 1'b0);
      write_register(ADDRESS_RESULT, {valid, 14'd0, multicast, 6'd0, destination}, 1'b0);
      write_register(ADDRESS_COMMAND, {31'd0, way}, 1'b0);
      model_valid[{hash(mac), way}] = valid;
      model_mac[{hash(mac), way}] = mac;
      model_multicast[{hash(mac), way}] = multicast;
      model_destination[{hash(mac), way}] = destination;
    end
  endtask

  // Program one group through the handshake
  task program_group(input [9:0] group, input [63:0] group_bitmap, input [1:0] group_class,
                     input expect_refused);
    begin
      write_register(GROUP_BITMAP_LOW, group_bitmap[31:0], 1'b0);
      write_register(GROUP_BITMAP_HIGH, group_bitmap[63:32], 1'b0);
      write_register(GROUP_CLASS, {30'd0, group_class}, 1'b0);
      write_register(GROUP_COMMAND, {22'd0, group}, expect_refused);
      if (!expect_refused) begin
        model_bitmap[group] = group_bitmap;
        model_class[group] = group_class;
        model_broken[2 * group] = 1'b0;
        model_broken[2 * group + 1] = 1'b0;
        if (group == model_default_group)
          model_default_broken = 1'b0;
      end
    end
  endtask

  // Acknowledge group writes after a delay, as the segmenter does
  reg     segmenter_auto = 1'b1;
  integer ack_delay = 2;
  integer ack_wait = 0;
  integer group_acks = 0;

  always @(negedge clk) begin
    if (segmenter_auto) begin
      group_write_ack = 1'b0;
      group_write_busy = 1'b0;
      if (group_write_request && ack_wait == ack_delay) begin
        group_write_ack = 1'b1;
        group_write_busy = busy[group_write_group];
        group_acks = group_acks + 1;
        ack_wait = 0;
      end else if (group_write_request) begin
        ack_wait = ack_wait + 1;
      end
    end
  end

  // Predict lookup answers from the reference tables
  reg         expect_done [0:LOOKUP_LATENCY-1];
  reg         expect_hit [0:LOOKUP_LATENCY-1];
  reg         expect_drop [0:LOOKUP_LATENCY-1];
  reg         expect_multicast [0:LOOKUP_LATENCY-1];
  reg  [9:0]  expect_destination [0:LOOKUP_LATENCY-1];
  reg  [1:0]  expect_class [0:LOOKUP_LATENCY-1];
  reg  [47:0] expect_dmac [0:LOOKUP_LATENCY-1];
  integer     lookups_checked = 0;
  integer     model_lookups = 0;
  integer     model_hits = 0;

  task model_lookup(input [47:0] mac, input [2:0] pcp);
    integer way;
    integer entry;
    reg     found;
    begin
      found = 1'b0;
      expect_done[0] = 1'b1;
      expect_dmac[0] = mac;
      expect_hit[0] = 1'b0;
      expect_drop[0] = !model_miss_forward || model_default_broken;
      expect_multicast[0] = !expect_drop[0];
      expect_destination[0] = expect_drop[0] ? 10'd0 : model_default_group;
      expect_class[0] = expect_drop[0] ? 2'd0 : model_class[model_default_group];
      for (way = 1; way >= 0; way = way - 1) begin
        entry = {hash(mac), way[0]};
        if (model_valid[entry] && model_mac[entry] == mac) begin
          found = 1'b1;
          expect_hit[0] = 1'b1;
          expect_drop[0] = 1'b0;
          expect_multicast[0] = model_multicast[entry];
          expect_destination[0] = model_destination[entry];
          expect_class[0] = model_multicast[entry] ? model_class[model_destination[entry]]
                                                   : model_class_map[2*pcp +: 2];

          // A group class word with a double error in the array of this way answers drop
          if (model_multicast[entry] && model_broken[{model_destination[entry], way[0]}]) begin
            expect_drop[0] = 1'b1;
            expect_class[0] = 2'd0;
          end
        end
      end
      model_lookups = model_lookups + 1;
      if (found)
        model_hits = model_hits + 1;
    end
  endtask

  // Hold the expected bitmaps
  reg         expect_bitmap_valid [0:BITMAP_LATENCY-1];
  reg  [63:0] expect_bitmap [0:BITMAP_LATENCY-1];
  reg  [9:0]  expect_bitmap_group [0:BITMAP_LATENCY-1];
  integer     bitmaps_checked = 0;

  // Check each answer its latency after the request and shift the expectations
  integer stage;

  always @(negedge clk) begin
    if (reset_n) begin
      if (lookup_done !== expect_done[LOOKUP_LATENCY-1]) begin
        $display("  lookup_done %0d, expected %0d", lookup_done, expect_done[LOOKUP_LATENCY-1]);
        errors = errors + 1;
      end else if (expect_done[LOOKUP_LATENCY-1]) begin
        lookups_checked = lookups_checked + 1;
        if (lookup_hit !== expect_hit[LOOKUP_LATENCY-1]
            || lookup_drop !== expect_drop[LOOKUP_LATENCY-1]
            || lookup_multicast !== expect_multicast[LOOKUP_LATENCY-1]
            || lookup_destination !== expect_destination[LOOKUP_LATENCY-1]
            || lookup_class !== expect_class[LOOKUP_LATENCY-1]) begin
          if (errors < 20)
            $display("  lookup %012h: hit %0d drop %0d multicast %0d destination %0d class %0d, expected %0d %0d %0d %0d %0d",
                     expect_dmac[LOOKUP_LATENCY-1], lookup_hit, lookup_drop, lookup_multicast,
                     lookup_destination, lookup_class, expect_hit[LOOKUP_LATENCY-1],
                     expect_drop[LOOKUP_LATENCY-1], expect_multicast[LOOKUP_LATENCY-1],
                     expect_destination[LOOKUP_LATENCY-1], expect_class[LOOKUP_LATENCY-1]);
          errors = errors + 1;
        end
      end
      if (expect_bitmap_valid[BITMAP_LATENCY-1]) begin
        bitmaps_checked = bitmaps_checked + 1;
        if (bitmap !== expect_bitmap[BITMAP_LATENCY-1]) begin
          if (errors < 20)
            $display("  bitmap of group %0d: 0x%016h, expected 0x%016h",
                     expect_bitmap_group[BITMAP_LATENCY-1], bitmap, expect_bitmap[BITMAP_LATENCY-1]);
          errors = errors + 1;
        end
      end
    end
    for (stage = LOOKUP_LATENCY - 1; stage > 0; stage = stage - 1) begin
      expect_done[stage] = expect_done[stage-1];
      expect_hit[stage] = expect_hit[stage-1];
      expect_drop[stage] = expect_drop[stage-1];
      expect_multicast[stage] = expect_multicast[stage-1];
      expect_destination[stage] = expect_destination[stage-1];
      expect_class[stage] = expect_class[stage-1];
      expect_dmac[stage] = expect_dmac[stage-1];
    end
    expect_done[0] = 1'b0;
    for (stage = BITMAP_LATENCY - 1; stage > 0; stage = stage - 1) begin
      expect_bitmap_valid[stage] = expect_bitmap_valid[stage-1];
      expect_bitmap[stage] = expect_bitmap[stage-1];
      expect_bitmap_group[stage] = expect_bitmap_group[stage-1];
    end
    expect_bitmap_valid[0] = 1'b0;
  end

  // Forget every answer in flight
  task clear_expectations;
    integer index;
    begin
      for (index = 0; index < LOOKUP_LATENCY; index = index + 1)
        expect_done[index] = 1'b0;
      for (index = 0; index < BITMAP_LATENCY; index = index + 1)
        expect_bitmap_valid[index] = 1'b0;
    end
  endtask

  // Issue one lookup for the next rising edge
  task issue_lookup(input [47:0] mac, input [2:0] pcp);
    begin
      lookup_request = 1'b1;
      lookup_dmac = mac;
      lookup_pcp = pcp;
      #1;
      model_lookup(mac, pcp);
    end
  endtask

  task issue_bitmap_read(input [9:0] group, input [63:0] expected);
    begin
      bitmap_read = 1'b1;
      bitmap_group = group;
      #1;
      expect_bitmap_valid[0] = 1'b1;
      expect_bitmap[0] = expected;
      expect_bitmap_group[0] = group;
    end
  endtask

  task idle_ports;
    begin
      lookup_request = 1'b0;
      bitmap_read = 1'b0;
    end
  endtask

  task single_lookup(input [47:0] mac, input [2:0] pcp);
    begin
      issue_lookup(mac, pcp);
      @(negedge clk);
      idle_ports;
      repeat (ANSWER_WAIT) @(negedge clk);
    end
  endtask

  task finish_test(input [8*48-1:0] name);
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

  // Count rising edges since the reset was released
  integer edges_since_release = 0;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      edges_since_release <= 0;
    else
      edges_since_release <= edges_since_release + 1;

  // Wait for sweep_done and check that it rose on the expected edge. The
  // loop samples between edges, so its first sight of sweep_done high gives
  // the edge it rose on, and a rise before the call shows up as a late one.
  task wait_sweep;
    integer cycles;
    begin
      cycles = 0;
      while (!sweep_done && cycles < 5000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (!sweep_done) begin
        $display("  sweep never ended");
        errors = errors + 1;
      end else if (edges_since_release != SWEEP_CYCLES) begin
        $display("  sweep_done rose %0d cycles after the reset release, expected %0d",
                 edges_since_release, SWEEP_CYCLES);
        errors = errors + 1;
      end else
        $display("  sweep_done rose %0d cycles after the reset release", edges_since_release);
    end
  endtask

  integer     i;
  integer     way;
  reg  [47:0] mac;
  reg  [47:0] colliding [0:3];
  reg  [47:0] class_way0;
  reg  [47:0] class_way1;
  reg  [47:0] class_card;
  integer     class_errors;
  integer     corrected_before;
  integer     uncorrectable_before;
  integer     word_distance;
  reg  [1:0]  word_class;

  // Find the class of a stored word by the documented majority rule and its
  // distance from the nearest valid word
  task expect_class_word(input [5:0] word);
    integer   candidate;
    integer   distance;
    reg [5:0] valid_word;
    reg [5:0] difference;
    begin
      word_class[0] = (word[0] + word[2] + (word[1] ^ word[4])) >= 2;
      word_class[1] = (word[1] + word[3] + (word[0] ^ word[5])) >= 2;
      word_distance = 6;
      for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
        valid_word = {{2{candidate[1] ^ candidate[0]}}, candidate[1:0], candidate[1:0]};
        difference = word ^ valid_word;
        distance = difference[0] + difference[1] + difference[2] + difference[3] + difference[4]
                   + difference[5];
        if (distance < word_distance)
          word_distance = distance;
      end
    end
  endtask
  reg  [63:0] value;
  reg  [63:0] old_bitmap;
  integer     hits_before;
  integer     lookups_before;
  integer     bitmaps_before;
  integer     errors_before;
  integer     seed = 7;
  reg  [31:0] random_word;
  integer     run_index;
  integer     run_length;
  integer     expected_delay;
  integer     reads_timed = 0;

  // Address table read acknowledge, in core cycles from the request cycle
  localparam ADDRESS_READ_CYCLES = 4;
  localparam LONGEST_LOOKUP_RUN = 2352;
  localparam ADDRESS_READ_BOUND = ADDRESS_READ_CYCLES + LONGEST_LOOKUP_RUN;

  // Read an address entry with a lookup of lookup_mac requested in every
  // cycle from run_start to run_start + count - 1, counted from the
  // request cycle, and give the cycle of the acknowledge in read_delay
  integer read_delay;
  integer run_cycle;

  task timed_address_read(input way_bit, input [47:0] lookup_mac, input integer run_start,
                          input integer count);
    begin
      read_delay = -1;
      run_cycle = run_start < 0 ? run_start : 0;
      while (read_delay < 0 && run_cycle <= run_start + count + 2 * ADDRESS_READ_BOUND) begin
        if (run_cycle >= run_start && run_cycle < run_start + count)
          issue_lookup(lookup_mac, 3'd0);
        else
          lookup_request = 1'b0;
        if (run_cycle == 0) begin
          reg_select = 1'b1;
          reg_write = 1'b1;
          reg_addr = ADDRESS_COMMAND;
          reg_wdata = {27'd0, 1'b1, 3'd0, way_bit};
        end else if (reg_ack) begin
          read_delay = run_cycle;
          reg_select = 1'b0;
          if (reg_error) begin
            $display("  address read answered with error");
            errors = errors + 1;
          end
        end
        @(negedge clk);
        run_cycle = run_cycle + 1;
      end
      reg_select = 1'b0;
      idle_ports;
      repeat (ANSWER_WAIT) @(negedge clk);
    end
  endtask

  initial begin
    $display("lookup testbench, %0d classes, lookups answered after %0d cycles, bitmaps after %0d",
             CLASSES, LOOKUP_LATENCY, BITMAP_LATENCY);
    clear_model;
    clear_expectations;

    // Sweep after reset, with an access in the first cycle after it
    $display("test: sweep after reset");
    repeat (3) @(negedge clk);
    if (reg_ack) begin
      $display("  reg_ack high in reset");
      errors = errors + 1;
    end
    reset_n = 1'b1;
    expect_register(STATUS, 32'd0);
    write_register(ADDRESS_COMMAND, 32'd0, 1'b1);
    write_register(GROUP_COMMAND, 32'd5, 1'b1);
    if (group_write_request) begin
      $display("  group write raised during the sweep");
      errors = errors + 1;
    end
    wait_sweep;
    expect_register(STATUS, 32'd1);
    single_lookup(48'h020000000001, 3'd0);
    issue_bitmap_read(10'd1023, 64'd0);
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    finish_test("sweep after reset");

    // Check the hash against the documented fold and its examples
    $display("test: hash");
    write_register(ADDRESS_MAC_HIGH, 32'h0000_0200, 1'b0);
    write_register(ADDRESS_MAC_LOW, 32'h0000_0005, 1'b0);
    expect_register(ADDRESS_HASH, 32'h025);
    write_register(ADDRESS_MAC_HIGH, 32'h0000_0123, 1'b0);
    write_register(ADDRESS_MAC_LOW, 32'h4567_89ab, 1'b0);
    expect_register(ADDRESS_HASH, 32'h14c);
    write_register(ADDRESS_MAC_HIGH, 32'h0000_0100, 1'b0);
    write_register(ADDRESS_MAC_LOW, 32'h5e00_0003, 1'b0);
    expect_register(ADDRESS_HASH, 32'h198);
    for (i = 0; i < 40; i = i + 1) begin
      random_word = $random(seed);
      mac = {random_word[15:0], 32'd0} ^ {16'd0, $random(seed)};
      write_register(ADDRESS_MAC_HIGH, {16'd0, mac[47:32]}, 1'b0);
      write_register(ADDRESS_MAC_LOW, mac[31:0], 1'b0);
      expect_register(ADDRESS_HASH, {23'd0, hash(mac)});
    end
    finish_test("hash");

    // Hit in both ways of one set
    $display("test: hits in both ways");
    write_register(CLASS_MAP, 32'h0000_0055, 1'b0);
    model_class_map = 16'h0055;
    program_group(10'd12, 64'h8000_0000_0000_0003, 2'd1, 1'b0);
    program_group(10'd900, 64'h0000_0001_0000_0000, 2'd0, 1'b0);
    colliding[0] = 48'h020000000005;
    colliding[1] = colliding[0] ^ 48'h000000000200 ^ 48'h000000000001;
    colliding[2] = colliding[0] ^ 48'h000000040000 ^ 48'h000000000200;
    if (hash(colliding[1]) != hash(colliding[0]) || hash(colliding[2]) != hash(colliding[0])) begin
      $display("  colliding addresses do not collide");
      errors = errors + 1;
    end
    program_address(colliding[0], 1'b0, 1'b1, 1'b0, 10'd5);
    program_address(colliding[1], 1'b1, 1'b1, 1'b1, 10'd12);
    program_address(48'h01005e000384, 1'b1, 1'b1, 1'b1, 10'd900);
    program_address(48'h020000000021, 1'b0, 1'b1, 1'b0, 10'd33);
    for (i = 0; i < 8; i = i + 1)
      single_lookup(colliding[0], i[2:0]);
    single_lookup(colliding[1], 3'd7);
    single_lookup(colliding[2], 3'd1);
    single_lookup(48'h01005e000384, 3'd2);
    single_lookup(48'h020000000021, 3'd6);
    register_access(1'b0, ADDRESS_RESULT, 32'd0);
    write_register(ADDRESS_MAC_HIGH, {16'd0, colliding[1][47:32]}, 1'b0);
    write_register(ADDRESS_MAC_LOW, colliding[1][31:0], 1'b0);
    write_register(ADDRESS_RESULT, 32'd0, 1'b0);
    write_register(ADDRESS_COMMAND, 32'h0000_0011, 1'b0);
    expect_register(ADDRESS_RESULT, 32'h8001_000c);
    write_register(ADDRESS_COMMAND, 32'h0000_0010, 1'b0);
    expect_register(ADDRESS_RESULT, 32'h8000_0005);
    expect_register(ADDRESS_MAC_LOW, colliding[0][31:0]);
    finish_test("hits in both ways");

    // Miss under either action, and after a delete
    $display("test: misses");
    single_lookup(48'h02ffffffffff, 3'd0);
    program_group(10'd77, 64'h0000_0000_0000_0f00, 2'd1, 1'b0);
    write_register(MISS_ACTION, 32'h0001_004d, 1'b0);
    model_miss_forward = 1'b1;
    model_default_group = 10'd77;
    single_lookup(48'h02ffffffffff, 3'd0);
    program_group(10'd77, 64'h0000_0000_0000_0f00, 2'd0, 1'b0);
    single_lookup(48'h02fffffffffe, 3'd3);
    program_address(48'h020000000021, 1'b0, 1'b0, 1'b0, 10'd33);
    single_lookup(48'h020000000021, 3'd6);
    write_register(MISS_ACTION, 32'h0000_0000, 1'b0);
    model_miss_forward = 1'b0;
    model_default_group = 10'd0;
    single_lookup(48'h020000000021, 3'd6);
    finish_test("misses");

    // Write MISS_ACTION with a miss looked up in every cycle from three before
    // the write's request to three after it. A plain write is answered one
    // cycle after its request, and the new action applies from lookups
    // requested in the acknowledge cycle on.
    $display("test: MISS_ACTION write against lookups");
    program_group(10'd88, 64'h0000_0000_0000_00c0, 2'd1, 1'b0);
    program_group(10'd89, 64'h0000_0000_0000_3000, 2'd0, 1'b0);
    for (way = 0; way < 3; way = way + 1) begin
      for (i = 0; i < 7; i = i + 1) begin
        if (i == 4) begin
          model_miss_forward = way < 2;
          model_default_group = way == 0 ? 10'd88 : way == 1 ? 10'd89 : 10'd0;
        end
        issue_lookup(48'h02aa_0000_0100 + way * 16 + i, 3'd0);
        if (i == 3) begin
          reg_select = 1'b1;
          reg_write = 1'b1;
          reg_addr = MISS_ACTION;
          reg_wdata = way == 0 ? 32'h0001_0058 : way == 1 ? 32'h0001_0059 : 32'd0;
        end
        @(negedge clk);
        if (i == 3) begin
          if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
            $display("  MISS_ACTION write: ack %b error %b one cycle after the request", reg_ack, reg_error);
            errors = errors + 1;
          end
          reg_select = 1'b0;
        end
      end
      idle_ports;
      repeat (ANSWER_WAIT) @(negedge clk);
    end
    finish_test("MISS_ACTION write against lookups");

    // Refuse illegal writes
    $display("test: refused register writes");
    write_register(ADDRESS_MAC_HIGH, 32'h0000_0200, 1'b0);
    write_register(ADDRESS_MAC_LOW, 32'h0000_0099, 1'b0);
    write_register(ADDRESS_RESULT, 32'h8000_0040, 1'b0);
    write_register(ADDRESS_COMMAND, 32'd0, 1'b1);
    write_register(CLASS_MAP, 32'h0000_0200, 1'b1);
    write_register(GROUP_CLASS, 32'd2, 1'b1);
    write_register(LOOKUPS, 32'd0, 1'b1);
    write_register(ADDRESS_HASH, 32'd0, 1'b1);
    register_access(1'b0, 12'h0ff, 32'd0);
    if (!read_error) begin
      $display("  unmapped read not refused");
      errors = errors + 1;
    end
    expect_register(CLASS_MAP, 32'h0000_0055);
    finish_test("refused register writes");

    // Look up once a cycle in a populated table
    $display("test: one lookup a cycle");
    for (i = 0; i < 200; i = i + 1) begin
      mac = 48'h020000001000 + i * 48'h0000_0001_0203;
      if (!model_valid[{hash(mac), 1'b0}])
        program_address(mac, 1'b0, 1'b1, i[0], i[0] ? {2'd0, i[7:0]} : {4'd0, i[5:0]});
      else if (!model_valid[{hash(mac), 1'b1}])
        program_address(mac, 1'b1, 1'b1, i[0], i[0] ? {2'd0, i[7:0]} : {4'd0, i[5:0]});
    end
    for (i = 0; i < 256; i = i + 1)
      if (i % 5 == 0)
        program_group(i[9:0], {32'd0, i[31:0]} ^ 64'hdead_beef_0000_0000, i[1:1], 1'b0);
    register_access(1'b0, LOOKUPS, 32'd0);
    lookups_before = read_value;
    register_access(1'b0, HITS, 32'd0);
    hits_before = read_value;
    model_lookups = 0;
    model_hits = 0;
    for (i = 0; i < 1000; i = i + 1) begin
      random_word = $random(seed);
      if (random_word[1:0] == 2'd0)
        mac = {16'h02ab, $random(seed)};
      else
        mac = 48'h020000001000 + random_word[15:8] % 200 * 48'h0000_0001_0203;
      issue_lookup(mac, random_word[30:28]);
      @(negedge clk);
    end
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    expect_register(LOOKUPS, lookups_before + model_lookups);
    expect_register(HITS, hits_before + model_hits);
    $display("  %0d lookups back to back, %0d hits", model_lookups, model_hits);
    finish_test("one lookup a cycle");

    // Give groups 400 to 463 distinct bitmaps, with the index in the top six
    // bits, then read them once a cycle with a stride of 7. No two reads
    // within 64 cycles of each other return the same bitmap, so a wrong
    // latency fails every read.
    $display("test: bitmap reads");
    for (i = 0; i < 64; i = i + 1) begin
      value = {$random(seed), $random(seed)};
      value[63:58] = i[5:0];
      program_group(10'd400 + i[9:0], value, model_class[400 + i], 1'b0);
    end
    bitmaps_before = bitmaps_checked;
    errors_before = errors;
    for (i = 0; i < 600; i = i + 1) begin
      issue_bitmap_read(10'd400 + (i * 7) % 64, model_bitmap[400 + (i * 7) % 64]);
      @(negedge clk);
    end

    // Read group 1000 (all zero) without a check, so that a late check of
    // the last read does not find that read's bitmap still held
    bitmap_read = 1'b1;
    bitmap_group = 10'd1000;
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    $display("  %0d reads of 64 distinct bitmaps, %0d wrong", bitmaps_checked - bitmaps_before,
             errors - errors_before);
    finish_test("bitmap reads");

    // Refuse group writes while the group is busy
    $display("test: group writes to a busy group");
    busy[12] = 1'b1;
    expect_register(GROUP_WRITES_REFUSED, 32'd0);
    program_group(10'd12, 64'hffff_ffff_ffff_ffff, 2'd0, 1'b1);
    issue_bitmap_read(10'd12, model_bitmap[12]);
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    single_lookup(colliding[1], 3'd0);
    expect_register(GROUP_WRITES_REFUSED, 32'd1);
    busy[12] = 1'b0;
    ack_delay = 0;
    program_group(10'd12, 64'h0123_4567_89ab_cdef, 2'd0, 1'b0);
    ack_delay = 5;
    busy[13] = 1'b1;
    program_group(10'd13, 64'h1, 2'd1, 1'b1);
    ack_delay = 2;
    issue_bitmap_read(10'd12, model_bitmap[12]);
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    single_lookup(colliding[1], 3'd0);
    expect_register(GROUP_WRITES_REFUSED, 32'd2);
    finish_test("group writes to a busy group");

    // Read in the cycles around a group write
    $display("test: reads around a group write");
    segmenter_auto = 1'b0;
    group_write_ack = 1'b0;
    old_bitmap = model_bitmap[12];
    fork
      program_group(10'd12, 64'h5555_0000_aaaa_0001, 2'd1, 1'b0);
      begin
        while (!group_write_request)
          @(negedge clk);
        if (group_write_group !== 10'd12) begin
          $display("  group_write_group %0d", group_write_group);
          errors = errors + 1;
        end
        repeat (3) @(negedge clk);
        if (!group_write_request) begin
          $display("  group_write_request dropped before the acknowledge");
          errors = errors + 1;
        end

        // Expect the old contents in the cycle before the acknowledge
        lookup_request = 1'b1;
        lookup_dmac = colliding[1];
        lookup_pcp = 3'd0;
        bitmap_read = 1'b1;
        bitmap_group = 10'd12;
        #1;
        model_lookup(colliding[1], 3'd0);
        expect_bitmap_valid[0] = 1'b1;
        expect_bitmap[0] = old_bitmap;
        expect_bitmap_group[0] = 10'd12;
        @(negedge clk);

        // Expect the new contents in the acknowledge cycle
        group_write_ack = 1'b1;
        group_write_busy = 1'b0;
        #1;
        model_class[12] = 2'd1;
        model_lookup(colliding[1], 3'd0);
        expect_bitmap_valid[0] = 1'b1;
        expect_bitmap[0] = 64'h5555_0000_aaaa_0001;
        expect_bitmap_group[0] = 10'd12;
        @(negedge clk);
        group_write_ack = 1'b0;
        idle_ports;
        single_lookup(colliding[1], 3'd0);
      end
    join
    segmenter_auto = 1'b1;
    repeat (3) @(negedge clk);
    if (group_write_request) begin
      $display("  group_write_request still high");
      errors = errors + 1;
    end
    finish_test("reads around a group write");

    // Write CLASS_MAP with a card entry looked up in every cycle from three
    // before the write's request to three after it, at every PCP
    $display("test: CLASS_MAP write against lookups");
    for (way = 0; way < 2; way = way + 1) begin
      for (i = 0; i < 7; i = i + 1) begin
        if (i == 4)
          model_class_map = way == 0 ? 16'h5500 : 16'h0055;
        issue_lookup(colliding[0], i[2:0] + way[2:0]);
        if (i == 3) begin
          reg_select = 1'b1;
          reg_write = 1'b1;
          reg_addr = CLASS_MAP;
          reg_wdata = way == 0 ? 32'h0000_5500 : 32'h0000_0055;
        end
        @(negedge clk);
        if (i == 3) begin
          if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
            $display("  CLASS_MAP write: ack %b error %b one cycle after the request", reg_ack, reg_error);
            errors = errors + 1;
          end
          reg_select = 1'b0;
        end
      end
      idle_ports;
      repeat (ANSWER_WAIT) @(negedge clk);
    end
    finish_test("CLASS_MAP write against lookups");

    // Rewrite the class of the default group with a miss requested in each
    // of the two cycles before the acknowledge, in it and after it
    $display("test: default group write against misses");
    write_register(MISS_ACTION, 32'h0001_0058, 1'b0);
    model_miss_forward = 1'b1;
    model_default_group = 10'd88;
    segmenter_auto = 1'b0;
    group_write_ack = 1'b0;
    for (way = 0; way < 2; way = way + 1) begin
      fork
        program_group(10'd88, 64'h0000_0000_0000_00c0, way[1:0], 1'b0);
        begin
          while (!group_write_request)
            @(negedge clk);
          repeat (2) @(negedge clk);
          issue_lookup(48'h02bb_0000_0000 + way * 16, 3'd0);
          @(negedge clk);
          issue_lookup(48'h02bb_0000_0001 + way * 16, 3'd0);
          @(negedge clk);
          group_write_ack = 1'b1;
          group_write_busy = 1'b0;
          model_class[88] = way[1:0];
          $display("  group 88 class %0d acknowledged at %0t, miss %012h requested then",
                   way, $time, 48'h02bb_0000_0002 + way * 16);
          issue_lookup(48'h02bb_0000_0002 + way * 16, 3'd0);
          @(negedge clk);
          group_write_ack = 1'b0;
          issue_lookup(48'h02bb_0000_0003 + way * 16, 3'd0);
          @(negedge clk);
          idle_ports;
        end
      join
      repeat (ANSWER_WAIT) @(negedge clk);
    end
    segmenter_auto = 1'b1;
    write_register(MISS_ACTION, 32'd0, 1'b0);
    model_miss_forward = 1'b0;
    model_default_group = 10'd0;
    finish_test("default group write against misses");

    // Hold off an address write with lookups of its set
    $display("test: address write against lookups of its set");
    write_register(ADDRESS_MAC_HIGH, {16'd0, colliding[2][47:32]}, 1'b0);
    write_register(ADDRESS_MAC_LOW, colliding[2][31:0], 1'b0);
    write_register(ADDRESS_RESULT, 32'h8000_0007, 1'b0);
    fork
      register_access(1'b1, ADDRESS_COMMAND, 32'd0);
      begin
        for (i = 0; i < 6; i = i + 1) begin
          issue_lookup(colliding[2], 3'd0);
          @(negedge clk);
          if (reg_ack) begin
            $display("  address write applied during a lookup of its set");
            errors = errors + 1;
          end
        end
        idle_ports;
      end
    join
    model_valid[{hash(colliding[2]), 1'b0}] = 1'b1;
    model_mac[{hash(colliding[2]), 1'b0}] = colliding[2];
    model_multicast[{hash(colliding[2]), 1'b0}] = 1'b0;
    model_destination[{hash(colliding[2]), 1'b0}] = 10'd7;
    single_lookup(colliding[2], 3'd4);
    single_lookup(colliding[0], 3'd4);
    finish_test("address write against lookups of its set");

    // Read an address entry with runs of lookups around the request. The
    // read waits for the first cycle after the request without a lookup,
    // so a run that covers the cycle after the request delays the answer by
    // its cycles from there on. The last read meets the longest run that the
    // segmenter can request.
    $display("test: address read against lookups");
    for (i = -2; i <= 3; i = i + 1)
      for (run_index = 0; run_index < 6; run_index = run_index + 1) begin
        run_length = run_index == 5 ? 7 : run_index;
        write_register(ADDRESS_MAC_HIGH, {16'd0, colliding[0][47:32]}, 1'b0);
        write_register(ADDRESS_MAC_LOW, colliding[0][31:0], 1'b0);
        timed_address_read(1'b0, colliding[0], i, run_length);

        // Count the run's cycles from the cycle after the request on
        expected_delay = ADDRESS_READ_CYCLES + (i <= 1 && i + run_length > 1 ? i + run_length - 1 : 0);
        if (read_delay != expected_delay) begin
          $display("  lookups from cycle %0d for %0d cycles: answer after %0d cycles, expected %0d",
                   i, run_length, read_delay, expected_delay);
          errors = errors + 1;
        end
        expect_register(ADDRESS_RESULT, 32'h8000_0007);
        expect_register(ADDRESS_MAC_LOW, colliding[2][31:0]);
        reads_timed = reads_timed + 1;
      end
    $display("  %0d reads with runs of 0 to 7 lookups from 2 cycles before to 3 after the request, %0d errors",
             reads_timed, errors);
    timed_address_read(1'b1, colliding[0], 1, LONGEST_LOOKUP_RUN);
    $display("  after %0d lookups in a row from the cycle after the request: answer after %0d cycles, bound %0d",
             LONGEST_LOOKUP_RUN, read_delay, ADDRESS_READ_BOUND);
    if (read_delay < 0 || read_delay > ADDRESS_READ_BOUND) begin
      $display("  answer later than the bound");
      errors = errors + 1;
    end
    expect_register(ADDRESS_RESULT, 32'h8001_000c);
    expect_register(ADDRESS_MAC_LOW, colliding[1][31:0]);
    finish_test("address read against lookups");

    // Inject single and double errors in a group word
    $display("test: bitmap ECC");
    write_register(ECC_INJECT, 32'd1, 1'b0);
    program_group(10'd600, 64'h0f0f_0f0f_0f0f_0f0f, 2'd1, 1'b0);
    expect_register(ECC_INJECT, 32'd0);
    issue_bitmap_read(10'd600, 64'h0f0f_0f0f_0f0f_0f0f);
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    expect_register(ECC_CORRECTED, 32'd1);
    expect_register(ECC_LAST_GROUP, 32'd600);
    write_register(GROUP_BITMAP_LOW, 32'd0, 1'b0);
    write_register(GROUP_CLASS, 32'd0, 1'b0);
    write_register(GROUP_COMMAND, 32'h0001_0258, 1'b0);
    expect_register(GROUP_BITMAP_LOW, 32'h0f0f_0f0f);
    expect_register(GROUP_CLASS, 32'd1);
    expect_register(ECC_CORRECTED, 32'd2);
    write_register(ECC_INJECT, 32'd3, 1'b0);
    program_group(10'd601, 64'h0000_0000_0000_00f0, 2'd0, 1'b0);
    issue_bitmap_read(10'd601, 64'h0000_0000_0000_00f3);
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    expect_register(ECC_UNCORRECTABLE, 32'd1);
    expect_register(ECC_LAST_GROUP, 32'd601);
    finish_test("bitmap ECC");

    // Corrected and double errors in the class words of both ways
    $display("test: class ECC");
    class_way0 = 48'h01005e001234;
    class_way1 = class_way0 ^ 48'h000000000200 ^ 48'h000000000001;
    class_card = 48'h020000007777;
    if (hash(class_way1) != hash(class_way0)) begin
      $display("  class test addresses are not in one set");
      errors = errors + 1;
    end
    write_register(ECC_INJECT, 32'h4, 1'b0);
    program_group(10'd610, 64'h0000_0000_0000_0300, 2'd1, 1'b0);
    expect_register(ECC_INJECT, 32'd0);
    write_register(ECC_INJECT, 32'h4, 1'b0);
    program_group(10'd611, 64'h0000_0000_0000_0c00, 2'd1, 1'b0);
    write_register(ECC_INJECT, 32'hc, 1'b0);
    program_group(10'd612, 64'h0000_0000_0000_3000, 2'd1, 1'b0);
    write_register(ECC_INJECT, 32'hc, 1'b0);
    program_group(10'd5, 64'h0000_0000_0000_0001, 2'd0, 1'b0);
    program_address(class_way0, 1'b0, 1'b1, 1'b1, 10'd610);
    program_address(class_way1, 1'b1, 1'b1, 1'b1, 10'd611);
    program_address(class_card, 1'b0, 1'b1, 1'b0, 10'd5);
    expect_register(ECC_CORRECTED, 32'd2);
    expect_register(ECC_UNCORRECTABLE, 32'd1);

    // A lookup counts only the way that hits, and a card entry counts none
    single_lookup(class_way0, 3'd0);
    expect_register(CLASS_CORRECTED, 32'd1);
    expect_register(ECC_LAST_GROUP, 32'd610);
    single_lookup(class_way1, 3'd0);
    expect_register(CLASS_CORRECTED, 32'd2);
    expect_register(ECC_LAST_GROUP, 32'd611);
    single_lookup(class_card, 3'd0);
    expect_register(CLASS_UNCORRECTABLE, 32'd0);

    // A double error in both arrays answers drop
    program_address(class_way0, 1'b0, 1'b1, 1'b1, 10'd612);
    model_broken[2 * 612] = 1'b1;
    model_broken[2 * 612 + 1] = 1'b1;
    single_lookup(class_way0, 3'd0);
    expect_register(CLASS_UNCORRECTABLE, 32'd1);
    expect_register(ECC_LAST_GROUP, 32'd612);

    // Host reads of the class count as well
    write_register(GROUP_COMMAND, 32'h0001_0262, 1'b0);
    expect_register(GROUP_CLASS, 32'd1);
    expect_register(CLASS_CORRECTED, 32'd3);
    expect_register(ECC_LAST_GROUP, 32'd610);

    // A lookup and a MISS_ACTION write counting in one cycle move the counter
    // by two. The write follows the lookup by one to four cycles, so that one
    // of them meets the lookup's class read at any latency up to five.
    for (i = 0; i < 4; i = i + 1) begin
      issue_lookup(class_way0, 3'd0);
      @(negedge clk);
      idle_ports;
      repeat (i) @(negedge clk);
      write_register(MISS_ACTION, 32'h0001_0264, 1'b0);
      model_miss_forward = 1'b1;
      model_default_group = 10'd612;
      model_default_broken = 1'b1;
      repeat (ANSWER_WAIT) @(negedge clk);
    end
    expect_register(CLASS_UNCORRECTABLE, 32'd9);

    // A miss to a default group read with a double error answers drop
    single_lookup(48'h02000000bbbb, 3'd0);
    write_register(MISS_ACTION, 32'd0, 1'b0);
    model_miss_forward = 1'b0;
    model_default_broken = 1'b0;
    expect_register(ECC_CORRECTED, 32'd2);

    // Every stored word, planted in the class array, read back by the host
    class_errors = 0;
    for (i = 0; i < 64; i = i + 1) begin
      dut.group_class[620] = i[5:0];
      expect_class_word(i[5:0]);
      register_access(1'b0, CLASS_CORRECTED, 32'd0);
      corrected_before = read_value;
      register_access(1'b0, CLASS_UNCORRECTABLE, 32'd0);
      uncorrectable_before = read_value;
      register_access(1'b1, GROUP_COMMAND, 32'h0001_026c);
      register_access(1'b0, GROUP_CLASS, 32'd0);
      if (read_value != {30'd0, word_class}) begin
        class_errors = class_errors + 1;
        $display("  word 0x%02h read as class %0d, expected %0d", i, read_value, word_class);
      end
      register_access(1'b0, CLASS_CORRECTED, 32'd0);
      if (read_value != corrected_before + (word_distance == 1))
        class_errors = class_errors + 1;
      register_access(1'b0, CLASS_UNCORRECTABLE, 32'd0);
      if (read_value != uncorrectable_before + (word_distance >= 2))
        class_errors = class_errors + 1;
    end
    $display("  64 class words read, %0d wrong", class_errors);
    errors = errors + class_errors;
    finish_test("class ECC");

    // A double error planted in the way 0 array only, 0x35 to 0x30, whose
    // majority is class 0, a valid class other than the group's
    $display("test: class double error in one array");
    program_group(10'd630, 64'h0000_0000_0000_0006, 2'd1, 1'b0);
    program_address(class_way0, 1'b0, 1'b1, 1'b1, 10'd630);
    program_address(class_way1, 1'b1, 1'b1, 1'b1, 10'd630);
    register_access(1'b0, CLASS_UNCORRECTABLE, 32'd0);
    uncorrectable_before = read_value;
    dut.group_class[630] = dut.group_class[630] ^ 6'h05;
    model_broken[2 * 630] = 1'b1;
    single_lookup(class_way0, 3'd0);
    expect_register(CLASS_UNCORRECTABLE, uncorrectable_before + 1);
    expect_register(ECC_LAST_GROUP, 32'd630);
    single_lookup(class_way1, 3'd0);
    expect_register(CLASS_UNCORRECTABLE, uncorrectable_before + 1);

    // The default group takes the class of the way 0 array, so misses drop too
    write_register(MISS_ACTION, 32'h0001_0276, 1'b0);
    model_miss_forward = 1'b1;
    model_default_group = 10'd630;
    model_default_broken = 1'b1;
    single_lookup(48'h02000000cccc, 3'd0);
    expect_register(CLASS_UNCORRECTABLE, uncorrectable_before + 2);

    // Writing the group again clears the error and the default group's drop
    program_group(10'd630, 64'h0000_0000_0000_0006, 2'd1, 1'b0);
    single_lookup(class_way0, 3'd0);
    single_lookup(class_way1, 3'd0);
    single_lookup(48'h02000000cccc, 3'd0);
    expect_register(CLASS_UNCORRECTABLE, uncorrectable_before + 2);
    write_register(MISS_ACTION, 32'd0, 1'b0);
    model_miss_forward = 1'b0;
    program_address(class_way0, 1'b0, 1'b0, 1'b0, 10'd0);
    program_address(class_way1, 1'b1, 1'b0, 1'b0, 10'd0);
    finish_test("class double error in one array");

    // Reset in mid-traffic and expect cleared tables
    $display("test: reset mid-traffic");
    for (i = 0; i < 5; i = i + 1) begin
      issue_lookup(colliding[0], 3'd0);
      @(negedge clk);
    end
    reset_n = 1'b0;
    idle_ports;
    clear_expectations;
    @(negedge clk);
    if (lookup_done || sweep_done || reg_ack) begin
      $display("  outputs active in reset");
      errors = errors + 1;
    end
    reset_n = 1'b1;
    expect_register(CLASS_MAP, 32'd0);
    clear_model;
    wait_sweep;
    single_lookup(colliding[0], 3'd0);
    issue_bitmap_read(10'd12, 64'd0);
    @(negedge clk);
    idle_ports;
    repeat (ANSWER_WAIT) @(negedge clk);
    expect_register(LOOKUPS, 32'd1);
    finish_test("reset mid-traffic");

    $display("%0d lookups and %0d bitmap reads checked", lookups_checked, bitmaps_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #50000000;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
