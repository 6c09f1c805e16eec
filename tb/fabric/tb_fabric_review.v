// Fabric transmitter reset request cases

`timescale 1ps / 1ps

module tb_fabric_review;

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

  // Take the request straight, or through a release synchronizer as
  // fic_top does, from an asynchronous request
  reg  through_release = 1'b0;
  reg  enter_n = 1'b1;
  wire released_n;

  sync_cell fabric_release (
    .clk(fab_sclk), .reset_n(enter_n), .d(1'b1), .q(released_n));

  wire request_n = through_release ? released_n : fab_reset_n;

  fabric_tx transmitter (
    .core_clk(core_clk), .core_reset_n(core_reset_n),
    .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_data(cell_data),
    .cell_last(cell_last),
    .fab_sclk(fab_sclk), .fab_eclk({2{fab_eclk}}), .fab_reset_n(request_n), .fab_clocks_running(1'b1),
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

  fabric_rx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CELL_FILE("review_cells_straight.txt"),
                    .NAME("straight")) straight_receiver (
    .lane_in(lane_out), .clock_in(clock_out), .locked(straight_locked),
    .cells(straight_cells), .idle_slots(straight_idle), .code_errors(straight_code_errors),
    .framing_errors(straight_framing_errors), .realignments(straight_realignments),
    .largest_spread(straight_spread), .cell_data(straight_cell));

  fabric_rx_model #(.UNIT_INTERVAL(UNIT_INTERVAL), .CELL_FILE("review_cells_skewed.txt"),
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

  task check(input condition, input [8*100-1:0] name);
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  endtask

  // Sweep a request of a few fab_sclk edges over two slots of
  // back-to-back cells, one point a cycle, each placed by counting cycles
  // from the release before it. The request falls and rises in the middle
  // of a cycle, so it is taken on exactly `edges` rising edges.
  localparam integer SWEEP_CYCLES = 25;
  localparam integer SWEEP_SETTLE = 120;

  reg     sweep_done;
  integer point;
  integer point_discarded;
  integer point_straight_lost;
  integer point_skewed_lost;
  integer point_skewed_split;
  integer point_errors;
  integer skewed_errors;
  integer quiet_points;
  integer point_released;
  integer before_mismatches;

  task finish_point(input integer number, input integer edges);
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
      if (discarded != straight_lost || discarded != skewed_lost || skewed_split != 0)
        $display("  request %0d at cycle %0d: %0d discarded, %0d lost, skewed lanes %0d lost and %0d split",
                 edges, number, discarded, straight_lost, skewed_lost, skewed_split);
    end
  endtask

  task request_edges(input integer edges);
    begin
      @(negedge fab_sclk);
      #(SCLK_PERIOD / 4);
      fab_reset_n = 1'b0;
      repeat (edges) @(posedge fab_sclk);
      #(SCLK_PERIOD / 4);
      fab_reset_n = 1'b1;
    end
  endtask

  // Pulse the asynchronous request for 1 ns, just after a rising edge
  // or ending just before one
  task glitch(input late);
    begin
      @(posedge fab_sclk);
      if (late)
        #(SCLK_PERIOD - 1100);
      else
        #(100);
      enter_n = 1'b0;
      #(1000);
      enter_n = 1'b1;
    end
  endtask

  // A negative count sends 1 ns glitches through the release synchronizer,
  // early in the cycle for -1 and late for -2
  task sweep(input integer edges);
    reg [8*100-1:0] label;
    reg [8*40-1:0]  name;
    begin
      if (edges == -1)
        name = "1 ns glitch after an edge";
      else if (edges == -2)
        name = "1 ns glitch before an edge";
      else
        $sformat(name, "%0d-edge", edges);
      if (edges < 0)
        $display("Sweeping a 1 ns fab_tx request %0s a rising edge through a release synchronizer over %0d cycles",
                 edges == -1 ? "just after" : "just before", SWEEP_CYCLES);
      else
        $display("Sweeping a fab_tx request of %0d fab_sclk edges over %0d cycles", edges, SWEEP_CYCLES);
      sweep_done = 1'b0;
      point_errors = 0;
      skewed_errors = 0;
      quiet_points = 0;
      before_mismatches = straight_mismatches;
      fork
        while (!sweep_done)
          offer_cells(1, 0);
        begin
          wait_fabric(50);
          through_release = 1'b0;
          request_edges(9);
          for (point = 0; point <= SWEEP_CYCLES; point = point + 1) begin
            repeat (SWEEP_SETTLE + point) @(posedge fab_sclk);
            if (point > 0)
              finish_point(point - 1, edges);
            point_discarded = cells_discarded;
            point_straight_lost = straight_skipped;
            point_skewed_lost = skewed_skipped;
            point_skewed_split = skewed_mismatches;
            if (point < SWEEP_CYCLES) begin
              through_release = edges < 0;
              if (edges < 0)
                glitch(edges == -2);
              else
                request_edges(edges);
              point_released = straight_cells;
            end
          end
          sweep_done = 1'b1;
        end
      join
      wait_fabric(300);
      $display("  %0d of %0d points inexact, %0d inexact or split on the skewed lanes, %0d without steady traffic",
               point_errors, SWEEP_CYCLES, skewed_errors, quiet_points);
      $sformat(label, "%0s fab_tx request sweep: back-to-back cells at every point", name);
      check(quiet_points == 0, label);
      $sformat(label, "%0s fab_tx request sweep: discard count exact at every point", name);
      check(point_errors == 0 && straight_mismatches == before_mismatches, label);
      $sformat(label, "%0s fab_tx request sweep: skewed lanes, every cell whole or discarded", name);
      check(skewed_errors == 0, label);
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

    // Reset both domains
    $display("Reset");
    wait_fabric(5);
    fab_reset_n = 1'b1;
    wait_fabric(2);
    core_reset_n = 1'b1;
    wait_fabric(100);
    check(straight_locked && skewed_locked, "both receivers lock on idle slots");
    offer_cells(20, 0);
    wait_fabric(100);
    check(straight_cells == 20 && skewed_cells == 20 && straight_mismatches == 0 && skewed_mismatches == 0,
          "20 cells bit for bit before the sweeps");

    // Requests taken on three and two edges, 1 ns glitches through a
    // release synchronizer as in fic_top, then requests taken on one edge.
    // The port takes the request on fab_sclk edges and states no shortest
    // request.
    in_order = 1'b0;
    sweep(3);
    sweep(2);
    sweep(-1);
    sweep(-2);
    sweep(1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
