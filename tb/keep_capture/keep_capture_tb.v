// Kept value capture testbench
`timescale 1ns / 1ps

module keep_capture_tb;

  parameter WIDTH = 16;

  localparam real PERIOD = 10.0;
  localparam HISTORY = 16;
  localparam KIND_NONE = 0;
  localparam KIND_LOAD = 1;
  localparam KIND_TORN = 2;

  reg              clk = 1'b0;
  reg              keep_reset_n = 1'b1;
  reg              domain_reset_n = 1'b1;
  reg              load = 1'b0;
  reg  [WIDTH-1:0] data = {WIDTH{1'b0}};
  wire [WIDTH-1:0] kept;

  keep_capture #(.WIDTH(WIDTH)) dut (
    .clk(clk), .keep_reset_n(keep_reset_n), .domain_reset_n(domain_reset_n),
    .load(load), .data(data), .kept(kept));

  always #(PERIOD / 2) clk = ~clk;

  // Run settings
  integer seed = 1;
  integer stimulus_seed;
  integer keep_seed;
  integer assertions = 1000;
  integer load_percent;
  reg     unknown_tear;
  integer late_tear = 0;
  integer shortest_reset = 2;

  // Results
  integer errors = 0;
  integer edges = 0;
  integer loads_required = 0;
  integer window_taken = 0;
  integer window_dropped = 0;
  integer torn_edges = 0;
  integer torn_loads = 0;
  integer early_assertions = 0;
  integer short_resets = 0;
  integer late_assertions = 0;
  integer keep_resets = 0;

  // Edge history and the expected kept value
  reg  [1:0]       kind [0:HISTORY-1];
  reg  [WIDTH-1:0] value [0:HISTORY-1];
  reg              domain_high [0:HISTORY-1];
  reg  [WIDTH-1:0] model = {WIDTH{1'b0}};
  reg              tearing = 1'b0;
  reg              lagging = 1'b0;
  realtime         edge_time = 0.0;
  integer          candidate;
  integer          back;
  reg              required;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("keep_capture: error at %0.2f ns, edge %0d: %0s, kept %h, expected %h",
                 $realtime, edges, what, kept, model);
      model = kept;
    end
  endtask

  // Record each edge
  always @(posedge clk) begin
    edge_time = $realtime;
    edges = edges + 1;
    domain_high[edges % HISTORY] = (domain_reset_n === 1'b1);
    value[edges % HISTORY] = data;
    if (tearing)
      kind[edges % HISTORY] = KIND_TORN;
    else if (load === 1'b1)
      kind[edges % HISTORY] = KIND_LOAD;
    else
      kind[edges % HISTORY] = KIND_NONE;
    if (!tearing && ((^{load, data}) === 1'bx))
      fail("unknown input on a clean edge");
    if (!tearing && !lagging && load === 1'b1 && domain_reset_n !== 1'b1)
      fail("load driven high in domain reset");

    // Check the take of the load presented three edges ago
    #0.2;
    candidate = edges - 3;
    if (keep_reset_n !== 1'b1) begin
      model = {WIDTH{1'b0}};
      if (kept !== model)
        fail("kept not clear in keep reset");
    end else if (candidate >= 1 && kind[candidate % HISTORY] == KIND_LOAD) begin
      required = 1'b1;
      for (back = candidate - 3; back <= candidate + 3; back = back + 1)
        if (back < 1 || !domain_high[back % HISTORY])
          required = 1'b0;
      if (required) begin
        loads_required = loads_required + 1;
        model = value[candidate % HISTORY];
        if (kept !== model)
          fail("load with the domain running not taken");
      end else if (kept === value[candidate % HISTORY] && kept !== model) begin
        window_taken = window_taken + 1;
        model = kept;
      end else if (kept === model)
        window_dropped = window_dropped + 1;
      else
        fail("load near an assertion taken other than whole");
    end else if (kept !== model)
      fail("kept changed without a clean load");
  end

  // Allow kept to change only on an edge or in keep reset
  always @(kept)
    if (keep_reset_n === 1'b1 && $realtime != edge_time)
      fail("kept changed between edges");

  always @(negedge keep_reset_n) begin
    #0.05;
    model = {WIDTH{1'b0}};
    if (kept !== model)
      fail("keep reset did not clear kept at once");
  end

  // Drive a clean value for the next edge
  task drive_clean;
    begin
      load = ({$random(stimulus_seed)} % 100) < load_percent;
      data = $random(stimulus_seed);
    end
  endtask

  task drive_idle;
    begin
      load = 1'b0;
      data = $random(stimulus_seed);
    end
  endtask

  // Tear one bit between its old and new value
  function torn_bit(input old_bit, input new_bit, input integer choice);
    case (choice)
      0: torn_bit = old_bit;
      1: torn_bit = new_bit;
      2: torn_bit = unknown_tear ? 1'bx : old_bit;
      default: torn_bit = $random(stimulus_seed);
    endcase
  endfunction

  integer bit_index;
  reg     mix_bits;

  task drive_torn;
    begin
      mix_bits = $random(stimulus_seed);
      if (mix_bits) begin
        load = torn_bit(load, 1'b0, {$random(stimulus_seed)} % 4);
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
          data[bit_index] = torn_bit(data[bit_index], 1'b0, {$random(stimulus_seed)} % 4);
      end else begin
        load = $random(stimulus_seed);
        data = $random(stimulus_seed);
      end
      if (load !== 1'b0)
        torn_loads = torn_loads + 1;
      torn_edges = torn_edges + 1;
    end
  endtask

  // Load random state into the unreset flops, as an ASIC powers up
  task power_up_state;
    integer stage;
    begin
      for (stage = 0; stage < 3; stage = stage + 1) begin
        dut.load_stage[stage] = $random(stimulus_seed);
        dut.data_stage[stage] = $random(stimulus_seed);
      end
      dut.domain_seen.first = $random(stimulus_seed);
      dut.domain_seen.second = $random(stimulus_seed);
    end
  endtask

  // Assert the domain reset around a torn edge
  // The tear is placed in the window of an edge, and the assertion lands up
  // to 8.9 ns before or 9.8 ns after that edge, so the two flops in front of
  // the gate first see it on the torn edge or on the one after. With
  // +late_tear=N half of the assertions land N cycles plus 0.1 to 8.9 ns
  // before the torn edge instead, as if the clear reached load and data N
  // cycles late.
  integer offset_ps;
  integer low_edges;
  integer first_low;
  integer release_edge;
  integer lead_edges;
  reg     early;
  reg     late;
  realtime entry_time;
  realtime torn_time;

  task assert_domain;
    begin
      late = late_tear > 0 ? $random(stimulus_seed) : 1'b0;
      early = $random(stimulus_seed);
      if (late)
        offset_ps = -(late_tear * 10000 + 100 + {$random(stimulus_seed)} % 8801);
      else if (early)
        offset_ps = -(100 + {$random(stimulus_seed)} % 8801);
      else
        offset_ps = 100 + {$random(stimulus_seed)} % 9701;
      if ({$random(stimulus_seed)} % 2)
        low_edges = shortest_reset;
      else
        low_edges = shortest_reset + 1 + {$random(stimulus_seed)} % 6;
      if (early || late)
        early_assertions = early_assertions + 1;
      if (late)
        late_assertions = late_assertions + 1;
      if (low_edges == 2)
        short_resets = short_resets + 1;

      // Place the torn edge, the assertion and the release
      first_low = late ? -late_tear : (early ? 0 : 1);
      release_edge = first_low + low_edges - 1;
      lead_edges = late ? late_tear + 1 : 1;
      entry_time = $realtime;
      torn_time = entry_time + lead_edges * PERIOD - 1.0;
      fork
        begin
          #(torn_time - 0.5 - $realtime) drive_torn;
          lagging = 1'b0;
          tearing = 1'b1;
          #1.0 tearing = 1'b0;
          drive_idle;
          repeat (release_edge - 1) begin
            @(posedge clk);
            #1.0 drive_idle;
          end
        end
        begin
          #(torn_time + offset_ps / 1000.0 - $realtime) domain_reset_n = 1'b0;
          lagging = late;
        end
        #(torn_time + release_edge * PERIOD + 0.3 - $realtime) domain_reset_n = 1'b1;
      join
      #(torn_time + release_edge * PERIOD + 1.0 - $realtime) drive_clean;
    end
  endtask

  // Assert keep reset now and then, also across domain resets
  reg running = 1'b0;

  initial begin : keep_reset_source
    wait (running);
    forever begin
      repeat (20 + {$random(keep_seed)} % 300) @(posedge clk);
      #(1.2 + ({$random(keep_seed)} % 8001) / 1000.0) keep_reset_n = 1'b0;
      keep_resets = keep_resets + 1;
      repeat (1 + {$random(keep_seed)} % 4) @(posedge clk);
      #0.3 keep_reset_n = 1'b1;
    end
  end

  integer episode;
  integer gap;
  integer keep_release;
  integer domain_release;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("assertions=%d", assertions))
      assertions = 1000;
    if ($value$plusargs("late_tear=%d", late_tear))
      $display("keep_capture: half of the tears one edge after the first edge that samples the reset");
    if (!$value$plusargs("shortest_reset=%d", shortest_reset) || shortest_reset < 2)
      shortest_reset = 2;
    stimulus_seed = seed;
    keep_seed = seed * 7919 + 17;
    unknown_tear = seed % 2;
    load_percent = 25 + {$random(stimulus_seed)} % 76;
    $display("keep_capture: seed %0d, width %0d, %0d assertions, load on %0d percent of edges, torn bits %0s",
             seed, WIDTH, assertions, load_percent, unknown_tear ? "0, 1 or X" : "0 or 1");

    // Power up with both resets asserted and the clock running
    #1.0;
    keep_reset_n = 1'b0;
    domain_reset_n = 1'b0;
    power_up_state;
    keep_release = 2 + {$random(stimulus_seed)} % 4;
    domain_release = 2 + {$random(stimulus_seed)} % 5;
    if ($value$plusargs("keep_release=%d", keep_release))
      $display("keep_capture: keep reset released on edge %0d", keep_release);
    fork
      begin
        repeat (keep_release) @(posedge clk);
        #0.3 keep_reset_n = 1'b1;
      end
      begin
        repeat (domain_release) @(posedge clk);
        #0.3 domain_reset_n = 1'b1;
      end
    join
    #0.7 drive_clean;
    running = 1'b1;

    // Run clean traffic between assertions
    for (episode = 1; episode <= assertions; episode = episode + 1) begin
      gap = 1 + {$random(stimulus_seed)} % 24;
      repeat (gap) begin
        @(posedge clk);
        #1.0 drive_clean;
      end
      assert_domain;
      if (episode % (assertions / 5 > 0 ? assertions / 5 : 1) == 0)
        $display("keep_capture: %0d of %0d assertions, %0d loads taken on time, %0d near an assertion taken, %0d dropped, %0d errors",
                 episode, assertions, loads_required, window_taken, window_dropped, errors);
    end

    // Drain the stages
    repeat (8) begin
      @(posedge clk);
      #1.0 drive_clean;
    end
    @(posedge clk);
    #1.0;

    $display("keep_capture: %0d edges, %0d torn (%0d with load not low), %0d assertions before their torn edge (%0d a cycle before), %0d of two edges, %0d keep resets",
             edges, torn_edges, torn_loads, early_assertions, late_assertions, short_resets, keep_resets);
    // Fail on an error or on a case that the run never reached
    if (loads_required == 0 || window_taken == 0 || window_dropped == 0 || torn_loads == 0)
      $display("keep_capture: the run missed a case, so it fails");
    if (errors == 0 && loads_required > 0 && window_taken > 0 && window_dropped > 0 && torn_loads > 0)
      $display("PASS seed %0d: %0d loads taken on time, %0d near an assertion taken, %0d dropped",
               seed, loads_required, window_taken, window_dropped);
    else begin
      $display("FAIL seed %0d: %0d errors, %0d loads taken on time, %0d near an assertion taken, %0d dropped",
               seed, errors, loads_required, window_taken, window_dropped);
      $fatal(1, "keep_capture: failed");
    end
    $finish;
  end

endmodule
