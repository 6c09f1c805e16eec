// Fabric transmitter testbench

`timescale 1ps / 1ps

module tb_fabric_tx;

  localparam integer UNIT_INTERVAL = 1667;
  localparam integer CORE_HALF = 10000;
  localparam integer MAX_CELLS = 8192;
  localparam integer SCLK_PERIOD = 4 * UNIT_INTERVAL;

  reg          core_clk = 1'b0;
  reg          core_reset_n = 1'b0;
  reg          fab_eclk = 1'b0;
  reg          fab_sclk = 1'b0;
  reg          fab_reset_n = 1'b0;
  reg          cell_valid = 1'b0;
  reg  [287:0] cell_data = 288'd0;
  reg          cell_last = 1'b0;
  wire         cell_ready;
  wire [15:0]  lane_out;
  wire         clock_out;
  wire [31:0]  cells_discarded;
  wire [31:0]  slots_sent;
  wire [31:0]  idle_slots;

  // Clocks, SCLK divided from ECLK as CLKDIVF does
  always #CORE_HALF core_clk = !core_clk;
  always #UNIT_INTERVAL fab_eclk = !fab_eclk;
  always @(posedge fab_eclk) fab_sclk <= !fab_sclk;

  fabric_tx transmitter (
    .core_clk(core_clk), .core_reset_n(core_reset_n),
    .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_data(cell_data),
    .cell_last(cell_last),
    .fab_sclk(fab_sclk), .fab_eclk({2{fab_eclk}}), .fab_reset_n(fab_reset_n), .fab_clocks_running(1'b1),
    .lane_out(lane_out), .clock_out(clock_out),
    .cells_discarded(cells_discarded), .slots_sent(slots_sent), .idle_slots(idle_slots));

  // Skew chosen lanes by whole and part unit intervals
  reg  [15:0] skewed_lanes;
  integer     skew [0:15];

  // Transport delay per lane: queue each transition and replay it late
  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < 16; lane_number = lane_number + 1) begin : skews
      time    change_time [0:63];
      reg     change_value [0:63];
      integer change_head;
      integer change_count;

      initial begin
        skewed_lanes[lane_number] = 1'b0;
        change_head = 0;
        change_count = 0;
      end

      always @(lane_out[lane_number]) begin
        change_time[(change_head + change_count) % 64] = $time;
        change_value[(change_head + change_count) % 64] = lane_out[lane_number];
        change_count = change_count + 1;
      end

      initial forever begin
        wait (change_count != 0);
        if ($time < change_time[change_head] + skew[lane_number])
          #(change_time[change_head] + skew[lane_number] - $time);
        skewed_lanes[lane_number] = change_value[change_head];
        change_head = (change_head + 1) % 64;
        change_count = change_count - 1;
      end
    end
  endgenerate

  wire         straight_locked;
  wire [31:0]  straight_cells;
  wire [31:0]  straight_idle;
  wire [31:0]  straight_code_errors;
  wire [31:0]  straight_framing_errors;
  wire [31:0]  straight_realignments;
  wire [31:0]  straight_spread;
  wire [575:0] straight_cell;
  wire         skewed_locked;
  wire [31:0]  skewed_cells;
  wire [31:0]  skewed_idle;
  wire [31:0]  skewed_code_errors;
  wire [31:0]  skewed_framing_errors;
  wire [31:0]  skewed_realignments;
  wire [31:0]  skewed_spread;
  wire [575:0] skewed_cell;

  fabric_rx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CELL_FILE("fabric_cells_straight.txt"),
                    .NAME("straight")) straight_receiver (
    .lane_in(lane_out), .clock_in(clock_out), .locked(straight_locked),
    .cells(straight_cells), .idle_slots(straight_idle), .code_errors(straight_code_errors),
    .framing_errors(straight_framing_errors), .realignments(straight_realignments),
    .largest_spread(straight_spread), .cell_data(straight_cell));

  fabric_rx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CELL_FILE("fabric_cells_skewed.txt"),
                    .NAME("skewed")) skewed_receiver (
    .lane_in(skewed_lanes), .clock_in(clock_out), .locked(skewed_locked),
    .cells(skewed_cells), .idle_slots(skewed_idle), .code_errors(skewed_code_errors),
    .framing_errors(skewed_framing_errors), .realignments(skewed_realignments),
    .largest_spread(skewed_spread), .cell_data(skewed_cell));

  // Cells offered and cells seen, in order
  reg  [575:0] sent [0:MAX_CELLS-1];
  integer      sent_count;
  integer      straight_next;
  integer      skewed_next;
  integer      straight_mismatches;
  integer      skewed_mismatches;
  integer      straight_skipped;
  integer      passed;
  integer      failed;
  integer      seed;
  integer      index;
  reg          in_order;

  // Match each received cell against the next one sent. While in_order is
  // low, cells may be skipped (discarded by a reset) but never repeated. A
  // cell that matches none still to come keeps the place, so one split cell
  // fails alone and is counted lost when the next cell arrives.
  integer      straight_match;
  integer      skewed_match;
  integer      skewed_skipped;

  always @(straight_cells)
    if (straight_cells != 0) begin
      straight_match = straight_next;
      while (!in_order && straight_match < sent_count && sent[straight_match] != straight_cell)
        straight_match = straight_match + 1;
      if (straight_match < sent_count && sent[straight_match] == straight_cell) begin
        straight_skipped = straight_skipped + straight_match - straight_next;
        straight_next = straight_match + 1;
      end else begin
        straight_mismatches = straight_mismatches + 1;
        $display("  straight: cell %0d differs at %0t, received %h", straight_next, $time, straight_cell);
        if (in_order)
          straight_next = straight_next + 1;
      end
    end

  always @(skewed_cells)
    if (skewed_cells != 0) begin
      skewed_match = skewed_next;
      while (!in_order && skewed_match < sent_count && sent[skewed_match] != skewed_cell)
        skewed_match = skewed_match + 1;
      if (skewed_match < sent_count && sent[skewed_match] == skewed_cell) begin
        skewed_skipped = skewed_skipped + skewed_match - skewed_next;
        skewed_next = skewed_match + 1;
      end else begin
        skewed_mismatches = skewed_mismatches + 1;
        $display("  skewed: cell %0d differs at %0t, received %h", skewed_next, $time, skewed_cell);
        if (in_order)
          skewed_next = skewed_next + 1;
      end
    end

  function [575:0] random_cell(input integer number);
    integer word;
    begin
      for (word = 0; word < 18; word = word + 1)
        random_cell[32 * word +: 32] = $random(seed);
      random_cell[575:560] = number[15:0];
    end
  endfunction

  // Drive at the falling edge, so the rising edge takes the beat
  task offer_beat(input [287:0] beat, input last);
    begin
      if (core_clk)
        @(negedge core_clk);
      cell_valid = 1'b1;
      cell_data = beat;
      cell_last = last;
      while (!cell_ready)
        @(negedge core_clk);
      @(negedge core_clk);
      cell_valid = 1'b0;
    end
  endtask

  // Offer cells with random gaps between and inside them
  task offer_cells(input integer count, input integer gap_limit);
    integer number;
    integer gap;
    begin
      for (number = 0; number < count; number = number + 1) begin
        sent[sent_count] = random_cell(sent_count);
        offer_beat(sent[sent_count][575:288], 1'b0);
        gap = ($random(seed) & 32'h7fffffff) % (gap_limit + 1);
        if (gap > gap_limit / 2)
          repeat (gap - gap_limit / 2) @(negedge core_clk);
        offer_beat(sent[sent_count][287:0], 1'b1);
        sent_count = sent_count + 1;
        gap = ($random(seed) & 32'h7fffffff) % (gap_limit + 1);
        repeat (gap) @(negedge core_clk);
      end
    end
  endtask

  task wait_fabric(input integer core_cycles);
    repeat (core_cycles) @(posedge core_clk);
  endtask

  task check(input condition, input [8*64-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  reg [575:0] from_file;
  integer     file;
  integer     lines;
  integer     file_errors;
  integer     scanned;
  integer     before_sent;
  integer     before_idle;
  integer     before_cells;
  integer     before_discarded;
  integer     before_errors;
  integer     before_skipped;
  integer     phase_index;
  integer     phase_errors;

  // Reset sweep over two slots, one of 12 and one of 13 cycles
  localparam integer SWEEP_CYCLES = 25;
  localparam integer SWEEP_SETTLE = 120;
  localparam integer SWEEP_HOLD = 9;
  localparam integer SWEEP_STEADY = 40;
  localparam integer EDGE_MARGIN = 100;

  reg         sweep_done;
  integer     point;
  integer     point_errors;
  integer     skewed_errors;
  integer     quiet_points;
  integer     point_discarded;
  integer     point_straight_lost;
  integer     point_skewed_lost;
  integer     point_skewed_split;
  integer     point_released;
  integer     point_idle;
  integer     before_mismatches;
  reg [8*40-1:0] point_place;

  // Compare the last point's discards with the cells that each far end
  // missed, and start the next point's window. The first cell after the
  // release must have arrived, or a loss would not be seen yet.
  task finish_point(input integer number);
    integer discarded;
    integer straight_lost;
    integer skewed_lost;
    integer skewed_split;
    begin
      discarded = cells_discarded - point_discarded;
      straight_lost = straight_skipped - point_straight_lost;
      skewed_lost = skewed_skipped - point_skewed_lost;
      skewed_split = skewed_mismatches - point_skewed_split;
      if (straight_cells - point_released < 2)
        quiet_points = quiet_points + 1;
      if (discarded != straight_lost)
        point_errors = point_errors + 1;
      if (discarded != skewed_lost || skewed_split != 0)
        skewed_errors = skewed_errors + 1;
      $display("  point %0d, cycle %0d %0s: %0d discarded, %0d lost, skewed lanes %0d lost and %0d split, %0d received after the release",
               number, number / 4, point_place, discarded, straight_lost, skewed_lost, skewed_split,
               straight_cells - point_released);
    end
  endtask

  // Assert fab_tx reset, hold it and release it on a falling edge
  task pulse_fabric_reset;
    begin
      fab_reset_n = 1'b0;
      repeat (SWEEP_HOLD) @(posedge fab_sclk);
      @(negedge fab_sclk);
      fab_reset_n = 1'b1;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    seed = 7;
    sent_count = 0;
    straight_next = 0;
    skewed_next = 0;
    straight_mismatches = 0;
    skewed_mismatches = 0;
    straight_skipped = 0;
    skewed_skipped = 0;
    in_order = 1'b1;
    for (index = 0; index < 16; index = index + 1)
      skew[index] = 0;
    skew[3] = 2 * UNIT_INTERVAL;
    skew[8] = 2 * UNIT_INTERVAL;
    skew[9] = UNIT_INTERVAL;
    skew[12] = UNIT_INTERVAL + UNIT_INTERVAL / 3;
    skew[15] = UNIT_INTERVAL / 3;

    // Reset both domains
    $display("Reset");
    wait_fabric(5);
    fab_reset_n = 1'b1;
    wait_fabric(2);
    core_reset_n = 1'b1;
    wait_fabric(100);
    check(straight_locked && skewed_locked, "both receivers lock on idle slots");
    check(straight_cells == 0 && straight_idle > 0, "idle slots only before traffic");
    check(straight_spread == 0, "every lane starts its words on the same edge");

    // Back-to-back cells, then random gaps
    $display("Sending 400 cells back to back, skew 0 and up to 2 UI");
    offer_cells(400, 0);
    wait_fabric(200);
    check(straight_cells == 400 && straight_mismatches == 0, "straight lanes: 400 cells bit for bit");
    check(skewed_cells == 400 && skewed_mismatches == 0, "skewed lanes: 400 cells bit for bit");
    $display("Sending 400 cells with random gaps");
    offer_cells(400, 12);
    wait_fabric(200);
    check(straight_cells == 800 && straight_mismatches == 0, "straight lanes: 800 cells bit for bit");
    check(skewed_cells == 800 && skewed_mismatches == 0, "skewed lanes: 800 cells bit for bit");
    check(straight_code_errors == 0 && skewed_code_errors == 0, "no code errors");
    check(straight_framing_errors == 0 && skewed_framing_errors == 0 &&
          straight_realignments == 0 && skewed_realignments == 0, "no framing errors or realignment");
    check(skewed_spread == 2, "skewed receiver saw the injected 2 UI");

    // Slot counters against the receiver
    $display("Slots sent %0d, idle %0d, receiver idle %0d", slots_sent, idle_slots, straight_idle);
    check(slots_sent - idle_slots == 800, "slot counters: 800 cell slots");
    check(idle_slots >= straight_idle && idle_slots <= straight_idle + 4,
          "idle slot counter matches the receiver");
    check(cells_discarded == 0, "nothing discarded");

    // A fab_tx reset in mid-traffic discards whole cells only
    $display("Resetting fab_tx in mid-traffic");
    in_order = 1'b0;
    before_cells = straight_cells;
    before_discarded = cells_discarded;
    before_sent = sent_count;
    fork
      offer_cells(200, 2);
      begin
        wait_fabric(150);
        @(negedge fab_sclk);
        #(UNIT_INTERVAL / 4);
        fab_reset_n = 1'b0;
        wait_fabric(3);
        @(negedge fab_sclk);
        fab_reset_n = 1'b1;
      end
    join
    wait_fabric(300);
    $display("  %0d received, %0d discarded, %0d skipped by the receiver",
             straight_cells - before_cells, cells_discarded - before_discarded, straight_skipped);
    check(straight_mismatches == 0 && skewed_mismatches == 0, "fab_tx reset: no split, stale or repeated cell");
    check(straight_cells - before_cells + straight_skipped == 200, "fab_tx reset: cells received plus lost is 200");
    check(cells_discarded - before_discarded == straight_skipped,
          "fab_tx reset: every lost cell counted in cells_discarded");
    check(straight_locked && skewed_locked, "fab_tx reset: both receivers lock again");

    // Reset fab_tx at each cycle of a slot and a few more, so the reset
    // meets each character of the transmitter pipeline. The reset falls a
    // quarter bit into one of the four bits of a cycle, never on a clock
    // edge, where the receiver model and the ODDRX2F model would race.
    $display("Resetting fab_tx at 16 phases of a slot");
    phase_errors = 0;
    for (phase_index = 0; phase_index < 16; phase_index = phase_index + 1) begin
      before_discarded = cells_discarded;
      before_skipped = straight_skipped;
      fork
        offer_cells(60, 0);
        begin
          wait_fabric(100 + phase_index);
          @(posedge fab_sclk);
          #(UNIT_INTERVAL / 4 + (phase_index % 4) * UNIT_INTERVAL);
          fab_reset_n = 1'b0;
          wait_fabric(3);
          @(negedge fab_sclk);
          fab_reset_n = 1'b1;
        end
      join
      wait_fabric(300);
      if (cells_discarded - before_discarded != straight_skipped - before_skipped) begin
        phase_errors = phase_errors + 1;
        $display("  phase %0d: %0d discarded, %0d lost", phase_index, cells_discarded - before_discarded,
                 straight_skipped - before_skipped);
      end
    end
    check(phase_errors == 0 && straight_mismatches == 0, "fab_tx reset at 16 phases: discard count exact");
    check(straight_mismatches == 0 && skewed_mismatches == 0,
          "fab_tx reset at 16 phases: no split, stale or repeated cell");

    // Sweep the reset over 25 cycles of back-to-back traffic, each point
    // counted from the release before it, because the slot timing restarts
    // there. Points sit 100 ps before and after each edge of fab_sclk, to
    // take both outcomes of a reset that lands on an edge without a race.
    $display("Sweeping the fab_tx reset over %0d cycles, four points a cycle", SWEEP_CYCLES);
    sweep_done = 1'b0;
    point_errors = 0;
    skewed_errors = 0;
    quiet_points = 0;
    before_mismatches = straight_mismatches;
    fork
      while (!sweep_done)
        offer_cells(1, 0);
      begin
        // Start from a release on a known edge
        wait_fabric(50);
        pulse_fabric_reset;
        for (point = 0; point <= 4 * SWEEP_CYCLES; point = point + 1) begin
          // Look for idle slots in the last few slots before the point
          repeat (SWEEP_SETTLE - SWEEP_STEADY) @(posedge fab_sclk);
          point_idle = straight_idle;
          repeat (SWEEP_STEADY + point / 4 - 1) @(posedge fab_sclk);
          if (point > 0)
            finish_point(point - 1);
          point_discarded = cells_discarded;
          point_straight_lost = straight_skipped;
          point_skewed_lost = skewed_skipped;
          point_skewed_split = skewed_mismatches;

          // Place the point around the next rising or falling edge
          if (point < 4 * SWEEP_CYCLES) begin
            if (straight_idle != point_idle) begin
              quiet_points = quiet_points + 1;
              $display("  point %0d: idle slots received from cycle %0d after the release", point,
                       SWEEP_SETTLE - SWEEP_STEADY);
            end
            case (point % 4)
              0: begin
                point_place = "before the rising edge";
                #(SCLK_PERIOD - EDGE_MARGIN);
              end
              1: begin
                point_place = "after the rising edge";
                #(SCLK_PERIOD + EDGE_MARGIN);
              end
              2: begin
                point_place = "before the falling edge";
                #(SCLK_PERIOD + SCLK_PERIOD / 2 - EDGE_MARGIN);
              end
              default: begin
                point_place = "after the falling edge";
                #(SCLK_PERIOD + SCLK_PERIOD / 2 + EDGE_MARGIN);
              end
            endcase
            pulse_fabric_reset;
            point_released = straight_cells;
          end
        end
        sweep_done = 1'b1;
      end
    join
    wait_fabric(300);
    $display("  %0d of %0d points inexact, %0d inexact or split on the skewed lanes, %0d without steady traffic",
             point_errors, 4 * SWEEP_CYCLES, skewed_errors, quiet_points);
    check(quiet_points == 0, "fab_tx reset sweep: back-to-back cells at every point");
    check(point_errors == 0 && straight_mismatches == before_mismatches,
          "fab_tx reset sweep: discard count exact at every point");
    check(skewed_errors == 0, "fab_tx reset sweep: skewed lanes, every cell whole or discarded");
    before_errors = straight_code_errors + straight_framing_errors + skewed_code_errors +
                    skewed_framing_errors + straight_realignments + skewed_realignments;

    // A core reset in mid-traffic, with a head beat offered alone before it
    $display("Resetting the core in mid-traffic");
    before_cells = straight_cells;
    before_mismatches = straight_mismatches + skewed_mismatches;
    straight_skipped = 0;
    offer_cells(50, 1);
    sent[sent_count] = random_cell(sent_count);
    offer_beat(sent[sent_count][575:288], 1'b0);
    sent_count = sent_count + 1;
    @(negedge core_clk);
    core_reset_n = 1'b0;
    wait_fabric(2);
    @(negedge core_clk);
    core_reset_n = 1'b1;
    check(!cell_ready, "core reset: no cell taken in the first cycle after reset");
    offer_cells(50, 1);
    wait_fabric(300);
    $display("  %0d received, %0d lost", straight_cells - before_cells, straight_skipped);
    check(straight_mismatches + skewed_mismatches == before_mismatches,
          "core reset: no split, stale or repeated cell");
    check(straight_cells - before_cells + straight_skipped == 101, "core reset: cells received plus lost is 101");
    check(straight_cells - before_cells >= 50, "core reset: every cell after the reset arrives");
    check(straight_code_errors + straight_framing_errors + skewed_code_errors +
          skewed_framing_errors + straight_realignments + skewed_realignments == before_errors,
          "core reset: the lanes stay aligned and error free");

    // Read the receiver's cell file back
    $display("Reading the receiver's cell file");
    $fflush();
    file = $fopen("fabric_cells_straight.txt", "r");
    lines = 0;
    file_errors = 0;
    straight_next = 0;
    if (file == 0)
      file_errors = 1;
    else begin
      scanned = $fscanf(file, "%h\n", from_file);
      while (scanned == 1) begin
        while (straight_next < sent_count && sent[straight_next] != from_file)
          straight_next = straight_next + 1;
        if (straight_next == sent_count)
          file_errors = file_errors + 1;
        lines = lines + 1;
        scanned = $fscanf(file, "%h\n", from_file);
      end
      $fclose(file);
    end
    check(file_errors == 0 && lines == straight_cells, "cell file holds every received cell");


    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
