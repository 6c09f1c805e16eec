// Top-level testbench
`timescale 1ps / 1ps
`ifndef FIC_CLASSES
`define FIC_CLASSES 3
`endif

module top_tb;

  // Build the far end for the image's class count
  localparam integer CLASSES = `FIC_CLASSES;

  // Take run settings from plusargs
  string case_path;
  string cells_path;
  string scenario = "normal";
  string work_path = ".";
  integer limit_us = 4000;
  integer dead_card = -1;
  integer slow_card = -1;
  real    slow_rate = 0.174;
  integer cut_port = 2;
  integer cut_frame = 1;
  integer reset_after_us = 40;
  integer link_down_us = 20;
  integer quiet_us = 150;
  integer flush_age_us = -1;
  integer reset_domain = -1;
  integer phase_frames = -1;
  integer held_frames = 0;
  integer pulls = 2;
  integer pull_card = 12;
  integer old_group = -1;
  integer new_group = -1;
  reg     backdoor = 1'b0;
  reg     measure = 1'b0;

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input string what);
    begin
      if (condition) begin
        passed = passed + 1;
        $display("PASS %0s", what);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s (at %0t ps)", what, $time);
      end
    end
  endtask

  function real now_us;
    now_us = $realtime / 1.0e6;
  endfunction

  // Drive the board clock and reset
  reg osc_25m = 1'b0;
  reg board_reset_n = 1'b0;

  reg osc_running = 1'b1;

  always #20000 if (osc_running) osc_25m = !osc_25m;

  // Connect every pin
  wire [5:0]  rgmii_rxc;
  wire [5:0]  rgmii_rx_ctl;
  wire [23:0] rgmii_rxd;
  wire [5:0]  rgmii_txc;
  wire [5:0]  rgmii_tx_ctl;
  wire [23:0] rgmii_txd;
  wire [15:0] fab_lane;
  wire        fab_clk;
  wire        crd_clk;
  wire [1:0]  crd_lane;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;
  wire        usb_clk;
  wire [7:0]  usb_data;
  wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  pullup (mdio);

  fic_top dut (
    .osc_25m(osc_25m), .board_reset_n(board_reset_n),
    .rgmii0_rxc(rgmii_rxc[0]), .rgmii0_rx_ctl(rgmii_rx_ctl[0]), .rgmii0_rxd(rgmii_rxd[3:0]),
    .rgmii0_txc(rgmii_txc[0]), .rgmii0_tx_ctl(rgmii_tx_ctl[0]), .rgmii0_txd(rgmii_txd[3:0]),
    .rgmii1_rxc(rgmii_rxc[1]), .rgmii1_rx_ctl(rgmii_rx_ctl[1]), .rgmii1_rxd(rgmii_rxd[7:4]),
    .rgmii1_txc(rgmii_txc[1]), .rgmii1_tx_ctl(rgmii_tx_ctl[1]), .rgmii1_txd(rgmii_txd[7:4]),
    .rgmii2_rxc(rgmii_rxc[2]), .rgmii2_rx_ctl(rgmii_rx_ctl[2]), .rgmii2_rxd(rgmii_rxd[11:8]),
    .rgmii2_txc(rgmii_txc[2]), .rgmii2_tx_ctl(rgmii_tx_ctl[2]), .rgmii2_txd(rgmii_txd[11:8]),
    .rgmii3_rxc(rgmii_rxc[3]), .rgmii3_rx_ctl(rgmii_rx_ctl[3]), .rgmii3_rxd(rgmii_rxd[15:12]),
    .rgmii3_txc(rgmii_txc[3]), .rgmii3_tx_ctl(rgmii_tx_ctl[3]), .rgmii3_txd(rgmii_txd[15:12]),
    .rgmii4_rxc(rgmii_rxc[4]), .rgmii4_rx_ctl(rgmii_rx_ctl[4]), .rgmii4_rxd(rgmii_rxd[19:16]),
    .rgmii4_txc(rgmii_txc[4]), .rgmii4_tx_ctl(rgmii_tx_ctl[4]), .rgmii4_txd(rgmii_txd[19:16]),
    .rgmii5_rxc(rgmii_rxc[5]), .rgmii5_rx_ctl(rgmii_rx_ctl[5]), .rgmii5_rxd(rgmii_rxd[23:20]),
    .rgmii5_txc(rgmii_txc[5]), .rgmii5_tx_ctl(rgmii_tx_ctl[5]), .rgmii5_txd(rgmii_txd[23:20]),
    .fab_lane(fab_lane), .fab_clk(fab_clk), .crd_clk(crd_clk), .crd_lane(crd_lane),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n));

  // Place the USB FIFO chip and host
  usb_fifo_host host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n));

  // Delay the SDRAM pins by the middle of the assumed board ranges, because the controller's read
  // capture point is placed for them
  localparam integer SDRAM_OUT_DELAY = 4500;
  localparam integer SDRAM_IN_DELAY = 500;
  wire        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  wire [1:0]  board_ba;
  wire [12:0] board_a;
  wire [1:0]  board_dqm;
  wire [15:0] board_dq;

  assign #(SDRAM_OUT_DELAY) {board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n,
                             board_ba, board_a, board_dqm} =
                            {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             sdram_ba, sdram_a, sdram_dqm};

  // Delay DQ by its driver in processes, because Verilator takes no delay on a tristate net
  reg        fpga_dq_on = 1'b0;
  reg [15:0] fpga_dq = 16'd0;
  reg        memory_dq_on = 1'b0;
  reg [15:0] memory_dq = 16'd0;

  always @(dut.sdram_dq_oe or sdram_dq) begin
    fpga_dq_on <= #(SDRAM_OUT_DELAY) dut.sdram_dq_oe;
    fpga_dq <= #(SDRAM_OUT_DELAY) sdram_dq;
  end

  always @(memory.drive or memory.drive_value) begin
    memory_dq_on <= #(SDRAM_IN_DELAY) memory.drive;
    memory_dq <= #(SDRAM_IN_DELAY) memory.drive_value;
  end

  assign board_dq = fpga_dq_on ? fpga_dq : 16'bz;
  assign sdram_dq = memory_dq_on ? memory_dq : 16'bz;

  sdram_model #(.NAME("sdram")) memory (
    .clk(board_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n),
    .cas_n(board_cas_n), .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm),
    .dq(board_dq));

  // Receive the lanes at the far end, with up to 2 UI of skew
  localparam integer UNIT_INTERVAL = 1667;
  reg  [15:0] lane_skewed = 16'd0;
  wire [31:0] fabric_cells;
  wire [575:0] fabric_cell_data;
  wire [31:0] code_errors;
  wire [31:0] framing_errors;
  wire [31:0] realignments;
  wire [31:0] largest_spread;
  wire [31:0] idle_slots;
  wire        fabric_locked;

  // Each lane is late by whole bits (0 to 2) plus a fraction of 0, 400 or 1250 ps, so the
  // largest skew is 2 UI. One process replays the lanes from the bits seen at each clock edge,
  // because a delay process per lane costs more simulation time than the whole core.
  integer lane_bits [0:15] = '{0, 2, 0, 1, 0, 1, 1, 0, 1, 0, 1, 2, 1, 0, 1, 0};
  integer lane_step [0:15] = '{0, 0, 2, 1, 1, 2, 0, 2, 2, 1, 1, 0, 2, 0, 1, 2};
  reg [15:0] lane_history [0:2] = '{16'd0, 16'd0, 16'd0};
  integer    skew_lane;

  reg [15:0] lane_stuck = 16'd0;

  task show_lanes(input integer step);
    for (skew_lane = 0; skew_lane < 16; skew_lane = skew_lane + 1)
      if (lane_step[skew_lane] == step)
        lane_skewed[skew_lane] = lane_history[lane_bits[skew_lane]][skew_lane] && !lane_stuck[skew_lane];
  endtask

  always @(fab_clk) begin
    #(1);
    lane_history[2] = lane_history[1];
    lane_history[1] = lane_history[0];
    lane_history[0] = fab_lane;
    show_lanes(0);
    #(399);
    show_lanes(1);
    #(850);
    show_lanes(2);
  end

  fabric_rx_model #(.CELL_FILE("fabric_rx_all.cells"), .CELL_PLUSARG("rx_cells=%s"), .NAME("fabric_rx")) far_receiver (
    .lane_in(lane_skewed), .clock_in(fab_clk), .locked(fabric_locked), .cells(fabric_cells),
    .idle_slots(idle_slots), .code_errors(code_errors), .framing_errors(framing_errors),
    .realignments(realignments), .largest_spread(largest_spread), .cell_data(fabric_cell_data));

  // Send credit from the far end, which sees only the cells that are not lost on the way
  reg [31:0]  kept_cells = 32'd0;
  reg [575:0] kept_data = 576'd0;
  integer     lose_cells = 0;
  integer     lost_cells = 0;

  far_end_credit #(.CLASSES(CLASSES), .NAME("far_end")) far_end (
    .cell_count(kept_cells), .cell_data(kept_data),
    .lane_out(crd_lane), .clock_out(crd_clk));

  // Offset the credit clock from its data and blur each data edge, in ps
  integer credit_clock_offset = 0;
  integer credit_data_invalid = 0;
  reg     training_checks = 1'b0;

  initial begin
    void'($value$plusargs("crd_offset_ps=%d", credit_clock_offset));
    void'($value$plusargs("crd_invalid_ps=%d", credit_data_invalid));
    training_checks = $test$plusargs("training_checks");

    // Set the timing a step after time 0, because the model's own initial block sets it from
    // its parameters and may run after this one
    #1;
    far_end.transmitter.set_timing(credit_clock_offset, credit_data_invalid);
  end

  // Time from each release of crd_rx to the credit link rising in the core
  time    credit_release_at = 0;
  time    credit_lock = 0;
  integer credit_locks = 0;

  always @(posedge dut.crd_rx_reset_n)
    credit_release_at = $time;

  always @(posedge dut.credit_link_up)
    if (credit_release_at != 0) begin
      credit_lock = $time - credit_release_at;
      credit_locks = credit_locks + 1;
      $display("[%0.1f us] credit link up %0.3f us after crd_rx left reset", $time / 1.0e6, credit_lock / 1.0e6);
      credit_release_at = 0;
    end

  // Phase of the sample within a credit bit at one tap. The lower left PLL's copy of crd_clk is
  // 90 degrees late, so at tap 0 it samples half a bit after the clock edge.
  function integer credit_phase(input integer tap);
    credit_phase = ((credit_clock_offset + 833 - 25 * tap) % 1667 + 1667) % 1667;
  endfunction

  // Check the last lock time against the cycles of a sweep or a check, and that each lane's tap lies
  // inside its passing window, within half a position of its middle, with taps 3 ps from an edge of
  // the invalid time counted out
  task check_credit_training(input string when, input integer cycles, input checked);
    reg [31:0] word;
    integer    lane;
    integer    tap;
    integer    low;
    integer    high;
    begin
      check(credit_lock >= cycles * 6668 && credit_lock <= (cycles + 1) * 6668 + 100000,
            $sformatf("credit link up %0.3f us after crd_rx left reset %s, within %0.3f to %0.3f us",
                      credit_lock / 1.0e6, when, cycles * 6668 / 1.0e6, ((cycles + 1) * 6668 + 100000) / 1.0e6));
      read_value(16'h5007, word);
      check(word[31] && word[30] == checked,
            $sformatf("CREDIT_TRAINING %h shows the lanes trained %s, taps %0s", word, when,
                      checked ? "checked" : "swept"));
      for (lane = 0; lane < 2; lane = lane + 1) begin
        tap = lane ? word[14:8] : word[6:0];
        low = tap;
        high = tap;
        while (low > -200 && credit_phase(low - 1) >= credit_data_invalid + 3)
          low = low - 1;
        while (high < 300 && credit_phase(high + 1) >= credit_data_invalid + 3)
          high = high + 1;
        check(credit_phase(tap) >= credit_data_invalid + 3 && credit_phase(tap) <= 1664 &&
              2 * tap - (low + high) <= 5 && (low + high) - 2 * tap <= 5,
              $sformatf("lane %0d tap %0d %s samples %0d ps into the bit, inside taps %0d to %0d and near their middle",
                        lane, tap, when, credit_phase(tap), low, high));
      end
      check(credit_phase(0) < credit_data_invalid - 3,
            $sformatf("tap 0 samples %0d ps into the bit, inside the %0d ps invalid time", credit_phase(0),
                      credit_data_invalid));
    end
  endtask

  // Hold the case contents
  reg [63:0]    group_bitmap [0:1023];
  reg [1:0]     group_class [0:1023];
  integer       group_list [$];
  longint       address_list [$];
  integer       address_multicast [$];
  integer       address_destination [$];
  integer       class_of_pcp [0:7];
  byte unsigned frame_bytes [$];
  integer       frame_offset [$];
  integer       frame_length [$];
  integer       frame_port [$];
  integer       frame_gap [$];
  string        frame_kind [$];
  integer       frame_line [$];
  reg           frame_started [0:65535];
  integer       expected_good [0:5];
  integer       expected_bad [0:5];
  integer       expected_runt [0:5];
  integer       expected_oversize [0:5];
  integer       expected_misses;

  function integer hex_value(input byte unsigned character);
    if (character >= "0" && character <= "9")
      hex_value = character - "0";
    else if (character >= "a" && character <= "f")
      hex_value = character - "a" + 10;
    else if (character >= "A" && character <= "F")
      hex_value = character - "A" + 10;
    else
      hex_value = -1;
  endfunction

  function longint hex_number(input string text);
    integer position;
    hex_number = 0;
    for (position = 0; position < text.len(); position = position + 1)
      hex_number = (hex_number << 4) | hex_value(text.getc(position));
  endfunction

  // Split a line into words at spaces
  string words [$];

  task split_words(input string line);
    integer position;
    integer start;
    byte    character;
    begin
      words.delete();
      start = -1;
      for (position = 0; position <= line.len(); position = position + 1) begin
        character = (position < line.len()) ? line.getc(position) : 8'd32;
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          if (start >= 0)
            words.push_back(line.substr(start, position - 1));
          start = -1;
        end else if (start < 0)
          start = position;
      end
    end
  endtask

  // Read the case file
  task read_case(output integer ok);
    integer file;
    integer line_number;
    integer fields;
    integer position;
    integer group;
    integer port;
    integer gap;
    integer value;
    string  line;
    string  tag;
    string  first;
    string  second;
    string  third;
    string  fourth;
    begin
      ok = 1;
      expected_misses = 0;
      for (port = 0; port < 6; port = port + 1) begin
        expected_good[port] = 0;
        expected_bad[port] = 0;
        expected_runt[port] = 0;
        expected_oversize[port] = 0;
      end
      for (value = 0; value < 8; value = value + 1)
        class_of_pcp[value] = 0;
      file = $fopen(case_path, "r");
      if (file == 0) begin
        $display("cannot open case %0s", case_path);
        ok = 0;
      end
      line_number = 0;
      while (ok && $fgets(line, file)) begin
        line_number = line_number + 1;
        split_words(line);
        fields = words.size();
        if (fields == 0 || words[0].getc(0) == "#")
          continue;
        tag = words[0];
        first = (fields > 1) ? words[1] : "";
        second = (fields > 2) ? words[2] : "";
        third = (fields > 3) ? words[3] : "";
        fourth = (fields > 4) ? words[4] : "";
        if (tag == "G" && fields == 4) begin
          group = first.atoi();
          group_list.push_back(group);
          group_class[group] = second.atoi();
          group_bitmap[group] = hex_number(third);
        end else if (tag == "A" && fields == 4) begin
          address_list.push_back(hex_number(first));
          address_multicast.push_back(second == "m");
          address_destination.push_back(third.atoi());
        end else if (tag == "M" && fields == 3) begin
          class_of_pcp[first.atoi()] = second.atoi();
        end else if ((tag == "F" && fields == 4) || (tag == "E" && fields == 5)) begin
          port = first.atoi();
          gap = second.atoi();
          if (tag == "F") begin
            frame_kind.push_back("good");
            line = third;
          end else begin
            frame_kind.push_back(third);
            line = fourth;
          end
          frame_port.push_back(port);
          frame_gap.push_back(gap);
          frame_offset.push_back(frame_bytes.size());
          frame_length.push_back(line.len() / 2);
          frame_line.push_back(line_number);
          for (position = 0; position < line.len() / 2; position = position + 1)
            frame_bytes.push_back(8'(hex_value(line.getc(2 * position)) * 16 +
                                     hex_value(line.getc(2 * position + 1))));
          if (tag == "F")
            expected_good[port] = expected_good[port] + 1;
          else if (third == "runt")
            expected_runt[port] = expected_runt[port] + 1;
          else if (third == "long")
            expected_oversize[port] = expected_oversize[port] + 1;
          else
            expected_bad[port] = expected_bad[port] + 1;
        end else begin
          $display("case %0s:%0d: cannot parse", case_path, line_number);
          ok = 0;
        end
      end
      if (file != 0)
        $fclose(file);
    end
  endtask

  // Count frames whose address misses the table
  task count_misses;
    integer frame;
    integer entry;
    integer found;
    longint address;
    begin
      expected_misses = 0;
      for (frame = 0; frame < frame_port.size(); frame = frame + 1)
        if (frame_kind[frame] == "good") begin
          address = 0;
          for (entry = 0; entry < 6; entry = entry + 1)
            address = (address << 8) | frame_bytes[frame_offset[frame] + entry];
          found = 0;
          for (entry = 0; entry < address_list.size(); entry = entry + 1)
            if (address_list[entry] == address)
              found = 1;
          if (!found)
            expected_misses = expected_misses + 1;
        end
    end
  endtask

  // Reach registers over the USB FIFO, or through the backdoor while the bridge is missing
  reg        backdoor_core_req = 1'b0;
  reg        backdoor_local_select = 1'b0;
  reg        backdoor_write = 1'b0;
  reg [15:0] backdoor_addr = 16'd0;
  reg [31:0] backdoor_wdata = 32'd0;
  reg        backdoor_busy = 1'b0;
  integer    register_faults = 0;

  task backdoor_access(input write, input [15:0] address, input [31:0] wdata,
                       output [31:0] rdata, output [7:0] status);
    integer waited;
    begin
      while (backdoor_busy)
        @(posedge dut.core_clk);
      backdoor_busy = 1'b1;
      rdata = 32'd0;
      status = 8'd1;
      backdoor_write = write;
      backdoor_addr = address;
      backdoor_wdata = wdata;
      if (address[15:12] == 4'h0) begin
        @(negedge usb_clk);
        backdoor_local_select = 1'b1;
        for (waited = 0; waited < 4096 && status == 8'd1; waited = waited + 1) begin
          @(posedge usb_clk);
          if (dut.resets.reg_ack) begin
            rdata = dut.resets.reg_rdata;
            status = dut.resets.reg_error ? (write ? 8'd2 : 8'd3) : 8'd0;
          end
        end
        @(negedge usb_clk);
        backdoor_local_select = 1'b0;
      end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h4) begin
        @(negedge dut.core_clk);
        backdoor_core_req = 1'b1;
        for (waited = 0; waited < 4096 && status == 8'd1; waited = waited + 1) begin
          @(posedge dut.core_clk);
          if (dut.core.reg_ack) begin
            rdata = dut.core.reg_rdata;
            status = dut.core.reg_error ? (write ? 8'd2 : 8'd3) : 8'd0;
          end
        end
        @(negedge dut.core_clk);
        backdoor_core_req = 1'b0;
      end else
        status = 8'd3;
      backdoor_busy = 1'b0;
    end
  endtask

  task reg_write(input [15:0] address, input [31:0] data, output [7:0] status);
    reg [31:0] unused;
    begin
      if (backdoor)
        backdoor_access(1'b1, address, data, unused, status);
      else
        host.reg_write(address, data, status);
    end
  endtask

  task reg_read(input [15:0] address, output [31:0] data, output [7:0] status);
    begin
      if (backdoor)
        backdoor_access(1'b0, address, 32'd0, data, status);
      else
        host.reg_read(address, data, status);
    end
  endtask

  // Write a register that must be taken
  task write_register(input [15:0] address, input [31:0] data);
    reg [7:0] status;
    begin
      reg_write(address, data, status);
      if (status != 8'd0) begin
        register_faults = register_faults + 1;
        $display("register write %h = %h answered status %0d at %0t", address, data, status, $time);
      end
    end
  endtask

  // Read a register that must answer
  task read_value(input [15:0] address, output [31:0] data);
    reg [7:0] status;
    begin
      reg_read(address, data, status);
      if (status != 8'd0) begin
        register_faults = register_faults + 1;
        $display("register read %h answered status %0d at %0t", address, status, $time);
      end
    end
  endtask

  // Program the lookup tables from the case
  reg [1:0] way_used [0:511];
  integer   address_way [0:1023];

  function [8:0] address_hash(input [47:0] address);
    address_hash = address[8:0] ^ address[17:9] ^ address[26:18] ^ address[35:27] ^
                   address[44:36] ^ {6'd0, address[47:45]};
  endfunction

  task program_tables;
    integer entry;
    integer group;
    integer way;
    integer map;
    reg [47:0] address;
    reg [8:0]  set;
    reg [31:0] data;
    begin
      for (entry = 0; entry < 512; entry = entry + 1)
        way_used[entry] = 2'b00;

      // Write the class map
      map = 0;
      for (entry = 0; entry < 8; entry = entry + 1)
        map = map | (class_of_pcp[entry] << (2 * entry));
      write_register(16'h2020, map);

      // Write the groups, leaving out the one that a move programs later
      for (entry = 0; entry < group_list.size(); entry = entry + 1) begin
        group = group_list[entry];
        if (group == new_group)
          continue;
        write_register(16'h2010, group_bitmap[group][31:0]);
        write_register(16'h2011, group_bitmap[group][63:32]);
        write_register(16'h2012, group_class[group]);
        write_register(16'h2013, group);
        far_end.set_group(group, group_bitmap[group]);
      end

      // Write each address in a free way of its set
      for (entry = 0; entry < address_list.size(); entry = entry + 1) begin
        address = address_list[entry];
        set = address_hash(address);
        way = way_used[set][0] ? 1 : 0;
        if (way_used[set] == 2'b11) begin
          register_faults = register_faults + 1;
          $display("address %h finds set %0d full", address, set);
        end
        way_used[set][way] = 1'b1;
        address_way[entry] = way;
        write_register(16'h2000, address[47:32]);
        write_register(16'h2001, address[31:0]);
        write_register(16'h2002, 32'h8000_0000 | (address_multicast[entry] << 16) | address_destination[entry]);
        write_register(16'h2003, way);
      end

      // Read back the first address and group
      if (address_list.size() > 0) begin
        address = address_list[0];
        write_register(16'h2000, address[47:32]);
        write_register(16'h2001, address[31:0]);
        write_register(16'h2003, 32'h10);
        read_value(16'h2002, data);
        check(data == (32'h8000_0000 | (address_multicast[0] << 16) | address_destination[0]),
              "address entry reads back from the table");
      end
      if (group_list.size() > 0) begin
        write_register(16'h2013, 32'h1_0000 | group_list[0]);
        read_value(16'h2010, data);
        check(data == group_bitmap[group_list[0]][31:0], "group bitmap reads back from the table");
      end
    end
  endtask

  // Wait for the sweep of every core unit, read from their status registers
  task wait_core_ready(input integer limit, output integer ready);
    reg [31:0] lookup_status;
    reg [31:0] segmenter_status;
    reg [31:0] scheduler_status;
    integer    tries;
    begin
      ready = 0;
      for (tries = 0; tries < limit && !ready; tries = tries + 1) begin
        read_value(16'h2037, lookup_status);
        read_value(16'h3000, segmenter_status);
        read_value(16'h4004, scheduler_status);
        ready = lookup_status[0] && segmenter_status[0] && scheduler_status[0];
        if (!ready)
          #(2000000);
      end
    end
  endtask

  // Wait for every receive clock monitor to report its clock good, then clear the flags
  task wait_clocks_good;
    reg [31:0] clocks;
    integer    tries;
    integer    port_number;
    begin
      for (tries = 0; tries < 100; tries = tries + 1) begin
        read_value(16'h0004, clocks);
        if (clocks[5:0] == 6'd0)
          break;
        #(5000000);
      end
      check(clocks[5:0] == 6'd0, $sformatf("every receive clock reported good at %0.1f us (CLOCKS %h)",
                                           now_us(), clocks));
      for (port_number = 0; port_number < 6; port_number = port_number + 1)
        port_clock_good[port_number] = (clocks[port_number] == 1'b0);
      write_register(16'h0004, 32'h3f00);
    end
  endtask

  // Wait for the scheduler's run state
  task wait_run_state(input integer limit, output integer running);
    reg [31:0] status;
    integer    tries;
    begin
      running = 0;
      for (tries = 0; tries < limit && !running; tries = tries + 1) begin
        read_value(16'h4004, status);
        running = (status[10:8] == 3'd4);
        if (!running)
          #(2000000);
      end
    end
  endtask

  // Capture cells, split at the first SYNC after a core reset. While the connector is pulled the
  // far end sees no cell at all, and the cells are only counted.
  reg     connector_pulled = 1'b0;
  integer pulled_cells = 0;
  integer pulled_control = 0;
  integer pulled_copies = 0;
  integer pulled_card_cells = 0;
  integer card_cells = 0;
  integer old_group_cells = 0;
  integer new_group_cells = 0;
  time    last_old_group_time = 0;

  // Tell whether a data cell reaches a card, and to how many cards it is copied
  function integer reaches_card(input [63:0] cell_header, input integer card);
    if (cell_header[63:62] == 2'd0)
      reaches_card = (cell_header[55:50] == card);
    else if (cell_header[63:62] == 2'd1)
      reaches_card = far_end.group_bitmap[cell_header[59:50]][card];
    else
      reaches_card = 0;
  endfunction

  function integer copies_of(input [63:0] cell_header);
    copies_of = (cell_header[63:62] == 2'd1) ? $countones(far_end.group_bitmap[cell_header[59:50]]) : 1;
  endfunction

  integer cells_file = 0;
  integer captured = 0;
  integer data_cells_seen = 0;
  time    first_data_time = 0;
  time    last_data_time = 0;
  time    last_cell_time = 0;
  reg     split_pending = 1'b0;
  string  phase_cells [1:2];
  reg [63:0] fabric_headers [$];

  always @(fabric_cells) if (fabric_cells != 0) begin
    fabric_headers.push_back(fabric_cell_data[575:512]);
    if (split_pending && fabric_cell_data[575:574] == 2'd2 && fabric_cell_data[571:568] == 4'd0) begin
      split_pending = 1'b0;
      $fclose(cells_file);
      cells_file = $fopen(phase_cells[2], "w");
      $display("[%0.1f us] SYNC after the core reset, capture continues in %0s", now_us(), phase_cells[2]);
    end
    if (connector_pulled) begin
      pulled_cells = pulled_cells + 1;
      if (fabric_cell_data[575:574] == 2'd2)
        pulled_control = pulled_control + 1;
      else
        pulled_copies = pulled_copies + copies_of(fabric_cell_data[575:512]);
      if (reaches_card(fabric_cell_data[575:512], pull_card))
        pulled_card_cells = pulled_card_cells + 1;
    end else if (lose_cells > 0 && fabric_cell_data[575:574] != 2'd2) begin
      lose_cells = lose_cells - 1;
      lost_cells = lost_cells + 1;
    end else begin
      if (reaches_card(fabric_cell_data[575:512], pull_card))
        card_cells = card_cells + 1;
      if (fabric_cell_data[575:574] == 2'd1 && fabric_cell_data[571:562] == old_group) begin
        old_group_cells = old_group_cells + 1;
        last_old_group_time = $time;
      end
      if (fabric_cell_data[575:574] == 2'd1 && fabric_cell_data[571:562] == new_group)
        new_group_cells = new_group_cells + 1;
      if (cells_file != 0)
        $fwrite(cells_file, "%h\n", fabric_cell_data);
      kept_data = fabric_cell_data;
      kept_cells = kept_cells + 1;
    end
    captured = captured + 1;
    last_cell_time = $time;
    if (fabric_cell_data[575:574] != 2'd2) begin
      data_cells_seen = data_cells_seen + 1;
      if (first_data_time == 0)
        first_data_time = $time;
      last_data_time = $time;
    end
  end

  // Run the RGMII sources with drifting clocks
  reg     traffic_go = 1'b0;
  reg     traffic_stop = 1'b0;
  reg     traffic_again = 1'b0;
  reg     port_hold [0:5] = '{6{1'b0}};
  reg     port_idle [0:5] = '{6{1'b0}};
  reg     port_done [0:5];
  reg     phase_one_done [0:5] = '{6{1'b0}};
  reg     phase_two_go = 1'b0;
  integer frames_sent [0:5];
  integer cut_global = -1;
  reg     rx_clock_stopped = 1'b0;
  reg     port_clock_good [0:5] = '{6{1'b0}};
  time    first_request_after_reset = 0;
  time    reset_release = 0;
  integer core_resets_seen = 0;
  reg     reset_watch = 1'b0;
  real    port_ppm [0:5];

  genvar port;
  generate
    for (port = 0; port < 6; port = port + 1) begin : ethernet
      rgmii_source source (
        .rgmii_rxc(rgmii_rxc[port]), .rgmii_rx_ctl(rgmii_rx_ctl[port]),
        .rgmii_rxd(rgmii_rxd[4*port +: 4]));

      // Offset each port within 100 ppm and let it wander back and forth
      initial begin : drift
        real direction;
        port_ppm[port] = -90.0 + 36.0 * port;
        direction = (port % 2) ? -1.0 : 1.0;
        source.gap = 0;
        source.preamble = 8;
        forever begin
          source.period = 8.0 * (1.0 + port_ppm[port] * 1.0e-6);
          #(1000000);
          port_ppm[port] = port_ppm[port] + 0.5 * direction;
          if (port_ppm[port] >= 99.0 || port_ppm[port] <= -99.0)
            direction = -direction;
        end
      end

      // Send this port's frames in file order
      initial begin : sender
        integer frame;
        integer position;
        integer symbols;
        integer error_at;
        integer start_index;
        integer count;
        integer first_part;
        port_done[port] = 1'b0;
        frames_sent[port] = 0;
        wait (traffic_go);

        // Start the second part after phase_frames frames, or held_frames before the port's last
        first_part = phase_frames;
        if (held_frames > 0) begin
          first_part = -held_frames;
          for (frame = 0; frame < frame_port.size(); frame = frame + 1)
            if (frame_port[frame] == port)
              first_part = first_part + 1;
        end
        count = 0;
        for (frame = 0; frame < frame_port.size() && !traffic_stop; frame = frame + 1)
          if (frame_port[frame] == port) begin
            // Hold the second part of the case until the first has left
            if (count == first_part) begin
              source.drain;
              phase_one_done[port] = 1'b1;
              wait (phase_two_go);
            end

            // Queue at most about one maximum frame ahead of the wire
            wait (source.tail - source.head < 2100);

            // Pause between frames while the port's receive domain is reset
            if (port_hold[port]) begin
              source.drain;
              port_idle[port] = 1'b1;
              wait (!port_hold[port]);
              port_idle[port] = 1'b0;
            end
            symbols = start_on_release[port] ? 0 : (frame_gap[frame] + 7) / 8;
            for (position = 0; position < symbols; position = position + 1)
              source.push(1'b0, 1'b0, 8'h00);
            for (position = 0; position < frame_length[frame]; position = position + 1)
              source.buffer[position] = frame_bytes[frame_offset[frame] + position];
            error_at = (frame_kind[frame] == "rxer") ? frame_length[frame] / 2 : -1;
            start_index = source.tail;
            frame_started[frame] = 1'b1;
            source.send_frame(frame_length[frame], error_at);
            frames_sent[port] = frames_sent[port] + 1;
            if (start_on_release[port]) begin
              wait (source.head > start_index);
              rx_first_symbol_time = $time;
              start_on_release[port] = 1'b0;
            end

            // Stop the receive clock in the middle of the chosen frame
            if (scenario == "lost_rx_clock" && port == cut_port && count == cut_frame) begin
              cut_global = frame;
              wait (source.head >= start_index + 8 + frame_length[frame] / 2);
              source.clock_on = 1'b0;
              rx_clock_stopped = 1'b1;
              $display("[%0.1f us] port %0d receive clock stopped in frame %0d", now_us(), port, frame);
              #(5000000);
              source.tail = source.head;
              source.clock_on = 1'b1;
              rx_clock_stopped = 1'b0;
              $display("[%0.1f us] port %0d receive clock running again", now_us(), port);
              wait (port_clock_good[port]);
            end

            // Reset the port's receive domain in the middle of frames 4 and 12. The line is silent
            // through the first reset, and the next frame starts on the first edge after it.
            if (scenario == "reset_alone" && port == reset_domain && (count == 4 || count == 12)) begin
              wait (source.head >= start_index + 8 + ((rx_cut_words > 0) ? 0 : frame_length[frame] / 4));
              rx_cut_frames.push_back(frame);
              rx_reset_asked = 1'b1;
              wait (!dut.rx_reset_n[port]);
              rx_cut_taken.push_back(port_words_in_frame[port] > 0);
              $display("[%0.1f us] port %0d receive domain reset in frame %0d after the core took %0d words of it",
                       now_us(), port, frame, port_words_in_frame[port]);
              if (count == 4) begin
                source.tail = source.head;
                start_on_release[port] = 1'b1;
                @(posedge dut.rx_reset_n[port]);
                rx_release_time = $time;
              end else
                wait (!rx_reset_asked);
            end
            count = count + 1;
          end
        source.drain;
        phase_one_done[port] = 1'b1;
        port_done[port] = 1'b1;
      end
    end
  endgenerate


  // Report progress
  initial begin
    #(1000);
    forever begin
      #(50000000);
      $display("[%0.1f us] frames sent %0d %0d %0d %0d %0d %0d, cells %0d (data %0d), far end holds %0d",
               now_us(), frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3],
               frames_sent[4], frames_sent[5], captured, data_cells_seen, far_end.total_held(0));
    end
  end

  // Stop a run that hangs
  initial begin
    #(1000);
    #(longint'(limit_us) * 1000000);
    $display("FAIL time limit of %0d us reached", limit_us);
    failed = failed + 1;
    finish_run(0);
  end

  // Copy the case with changes for the check
  task write_check_case(input string path, input integer mode);
    integer source_file;
    integer target_file;
    integer line_number;
    integer frame;
    string  line;
    string  tag;
    string  first;
    string  second;
    string  third;
    integer fields;
    integer port_index [0:5];
    begin
      for (fields = 0; fields < 6; fields = fields + 1)
        port_index[fields] = 0;
      source_file = $fopen(case_path, "r");
      target_file = $fopen(path, "w");
      line_number = 0;
      frame = 0;
      while ($fgets(line, source_file)) begin
        line_number = line_number + 1;
        if (frame < frame_line.size() && frame_line[frame] == line_number) begin
          split_words(line);
          if ((mode == 1 && frame == cut_global) || (mode == 5 && rx_cut_listed(frame)))
            $fwrite(target_file, "E %0s %0s rxer %0s\n", words[1], words[2], words[3]);
          else if (mode == 2 && !frame_started[frame])
            ;
          else if ((mode == 3 && port_index[frame_port[frame]] >= phase_frames) ||
                   (mode == 4 && port_index[frame_port[frame]] < phase_frames))
            ;
          else
            $fwrite(target_file, "%0s", line);
          port_index[frame_port[frame]] = port_index[frame_port[frame]] + 1;
          frame = frame + 1;
        end else
          $fwrite(target_file, "%0s", line);
      end
      $fclose(source_file);
      $fclose(target_file);
    end
  endtask

  // Run the reference check on a cell file
  task run_check(input string check_case, input string cells, input string options);
    string  command;
    integer result;
    begin
      if (options.len() == 0)
        command = $sformatf("python3 -m model.check --case %0s --cells %0s", check_case, cells);
      else
        command = $sformatf("python3 tb/top/check_top.py --case %0s --cells %0s %0s", check_case,
                            cells, options);
      $display("[%0.1f us] running %0s", now_us(), command);
      $fflush();
      result = $system(command);
      check(result == 0, $sformatf("reference check of %0s", cells));
    end
  endtask

  // Read the unit counters and compare them with the case
  task check_counters(input integer isolated_port);
    reg [31:0] value;
    reg [31:0] good;
    integer    port_number;
    integer    full_drops;
    begin
      full_drops = 0;
      for (port_number = 0; port_number < 6; port_number = port_number + 1) begin
        read_value(16'h1000 + 16'h100 * port_number, good);
        read_value(16'h1004 + 16'h100 * port_number, value);
        full_drops = full_drops + value;
        if (value != 0)
          $display("  port %0d dropped %0d frames for want of buffer", port_number, value);
        if (port_number == isolated_port) begin
          check(good == expected_good[port_number] - 1,
                $sformatf("port %0d committed %0d of %0d good frames, the cut one dropped",
                          port_number, good, expected_good[port_number]));
          read_value(16'h1005 + 16'h100 * port_number, value);
          check(value == 1, $sformatf("port %0d counted %0d isolated frames", port_number, value));
        end else
          check(good == expected_good[port_number],
                $sformatf("port %0d committed %0d of %0d good frames", port_number, good,
                          expected_good[port_number]));
        read_value(16'h1001 + 16'h100 * port_number, value);
        check(value == expected_bad[port_number],
              $sformatf("port %0d FRAMES_BAD %0d, expected %0d", port_number, value,
                        expected_bad[port_number]));
        read_value(16'h1002 + 16'h100 * port_number, value);
        check(value == expected_runt[port_number],
              $sformatf("port %0d FRAMES_RUNT %0d, expected %0d", port_number, value,
                        expected_runt[port_number]));
        read_value(16'h1003 + 16'h100 * port_number, value);
        check(value == expected_oversize[port_number],
              $sformatf("port %0d FRAMES_OVERSIZE %0d, expected %0d", port_number, value,
                        expected_oversize[port_number]));
      end
      check(full_drops == 0, "no frame dropped for want of buffer at any port");
      read_value(16'h300A, value);
      check(value == expected_misses, $sformatf("DROP_LOOKUP %0d, expected %0d misses", value,
                                                expected_misses));
    end
  endtask

  // Show the scheduler figures
  task show_scheduler;
    reg [31:0] value;
    reg [31:0] usage;
    reg [31:0] limit;
    reg [31:0] sent;
    integer    entry;
    integer    traffic_class;
    string     line;
    integer    usage_faults;
    integer    credit_faults;
    begin
      usage_faults = 0;
      credit_faults = 0;
      read_value(16'h4004, value);
      $display("  scheduler state %0d, link %0d, epoch %0d, far-end epoch %0d", value[10:8], value[12],
               value[23:16], value[31:24]);
      read_value(16'h4011, value);
      $display("  CELLS_OUT %0d", value);
      read_value(16'h4012, value);
      $display("  CELLS_DISCARDED %0d", value);
      read_value(16'h4013, value);
      $display("  PACKETS_DROPPED %0d", value);
      read_value(16'h4017, value);
      $display("  RESYNCS %0d", value);
      read_value(16'h4018, value);
      $display("  CARDS_WENT_DOWN %0d", value);
      read_value(16'h300C, value);
      $display("  FLUSH_CELLS %0d", value);
      read_value(16'h300B, value);
      $display("  DROP_ADMIT %0d", value);
      read_value(16'h400A, value);
      $display("  MCAST_USAGE %0d", value);

      // Stop the far end draining so every limit it sends is final, then show credit and usage
      far_end.drain_on = 1'b0;
      #(20000000);
      for (entry = 0; entry < 64; entry = entry + 1)
        if (card_named(entry)) begin
          write_register(16'h4003, entry);
          read_value(16'h4009, usage);
          line = $sformatf("  card %0d: usage %0d", entry, usage);
          for (traffic_class = 0; traffic_class < CLASSES; traffic_class = traffic_class + 1) begin
            write_register(16'h4003, (traffic_class << 8) | entry);
            read_value(16'h4007, limit);
            read_value(16'h4008, sent);
            line = {line, $sformatf(", class %0d limit %0d sent %0d", traffic_class, limit[15:0], sent[15:0])};
            if (entry != dead_card &&
                limit[15:0] - sent[15:0] != 16'(far_end.share - far_end.held(CLASSES * entry + traffic_class) -
                                                far_end.held_back[CLASSES * entry + traffic_class]))
              credit_faults = credit_faults + 1;
          end
          $display("%0s", line);
          if (usage != 0)
            usage_faults = usage_faults + 1;
        end
      check(credit_faults == 0, $sformatf("limit minus sent equals the far end's free space on every counter (%0d off)",
                                          credit_faults));
      check(usage_faults == 0 && value == 0,
            $sformatf("every card usage and MCAST_USAGE back to zero (%0d cards off, multicast %0d)",
                      usage_faults, value));
    end
  endtask

  function integer card_named(input integer card);
    integer entry;
    integer group;
    card_named = 0;
    for (entry = 0; entry < address_list.size(); entry = entry + 1)
      if (!address_multicast[entry] && address_destination[entry] == card)
        card_named = 1;
    for (entry = 0; entry < group_list.size(); entry = entry + 1)
      if (group_bitmap[group_list[entry]][card])
        card_named = 1;
  endfunction

  // Close the capture and end the run
  task finish_run(input integer run_checks);
    begin
      memory.show_spacing;
      if (run_checks)
        check(memory.setups > 0 && memory.spacing_violations == 0,
              "SDRAM set up, every command spaced by the controller's cycle counts");
      if (cells_file != 0) begin
        $fclose(cells_file);
        cells_file = 0;
      end
      $display("far end: %0d cells (%0d data), %0d SYNC (%0d restart), %0d CARD_DOWN, %0d messages",
               captured, data_cells_seen, far_end.syncs, far_end.restarts, far_end.card_downs,
               far_end.messages);
      $display("fabric receiver: %0d code errors, %0d framing errors, %0d realignments, spread %0d UI",
               code_errors, framing_errors, realignments, largest_spread);
      $display("sdram: %0d violations, %0d set-ups, %0d writes, %0d reads, %0d refreshes", memory.violations,
               memory.setups, memory.writes, memory.reads, memory.refreshes);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      wait (1'b0);
    end
  endtask

  // Run the case
  integer    ok;
  integer    ready;
  integer    running;
  integer    port_number;
  reg [31:0] value;
  reg [7:0]  status;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/short_mix.case";
    if (!$value$plusargs("cells=%s", cells_path)) cells_path = "top.cells";
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("dead_card=%d", dead_card));
    void'($value$plusargs("slow_card=%d", slow_card));
    void'($value$plusargs("slow_rate=%f", slow_rate));
    void'($value$plusargs("cut_port=%d", cut_port));
    void'($value$plusargs("cut_frame=%d", cut_frame));
    void'($value$plusargs("reset_after_us=%d", reset_after_us));
    void'($value$plusargs("quiet_us=%d", quiet_us));
    void'($value$plusargs("flush_age_us=%d", flush_age_us));
    void'($value$plusargs("reset_domain=%d", reset_domain));
    void'($value$plusargs("link_down_us=%d", link_down_us));
    void'($value$plusargs("phase_frames=%d", phase_frames));
    void'($value$plusargs("held_frames=%d", held_frames));
    void'($value$plusargs("pulls=%d", pulls));
    void'($value$plusargs("pull_card=%d", pull_card));
    void'($value$plusargs("old_group=%d", old_group));
    void'($value$plusargs("new_group=%d", new_group));
    backdoor = $test$plusargs("backdoor");
    measure = $test$plusargs("measure");
    $display("top_tb: case %0s, scenario %0s, cells %0s", case_path, scenario, cells_path);

    // Read the case file
    read_case(ok);
    if (!ok) begin
      check(0, "case file read");
      finish_run(0);
    end
    count_misses;
    $display("case: %0d groups, %0d addresses, %0d frames, %0d misses", group_list.size(),
             address_list.size(), frame_port.size(), expected_misses);

    // Set the far-end drain rates
    if (dead_card >= 0) begin
      far_end.drain_rate[dead_card] = 0.0;
      $display("far end: card %0d is dead", dead_card);
    end
    if (slow_card >= 0) begin
      far_end.drain_rate[slow_card] = slow_rate;
      $display("far end: card %0d drains %0.3f cells/us", slow_card, slow_rate);
    end

    // Hold back every credit message in the start-up case until traffic waits
    if (scenario == "startup")
      far_end.link_on = 1'b0;

    // Force the register bus in backdoor runs
    if (backdoor) begin
      force dut.core.reg_req = backdoor_core_req;
      force dut.core.reg_write = backdoor_write;
      force dut.core.reg_addr = backdoor_addr;
      force dut.core.reg_wdata = backdoor_wdata;
      force dut.resets.reg_select = backdoor_local_select;
      force dut.resets.reg_write = backdoor_write;
      force dut.resets.reg_addr = backdoor_addr[11:0];
      force dut.resets.reg_wdata = backdoor_wdata;
    end
    // Open the capture and release the board reset
    cells_file = $fopen(cells_path, "w");
    phase_cells[1] = cells_path;
    phase_cells[2] = {cells_path, ".after_reset"};
    #(1000000);
    board_reset_n = 1'b1;
    $display("[%0.1f us] board reset released", now_us());

    // Read the identity, then wait for the PLL locks
    #(2000000);
    reg_read(16'h0000, value, status);
    check(status == 0 && value == 32'h4649_4353,
          $sformatf("IDENTITY read over %0s (%h, status %0d)", backdoor ? "the backdoor" : "the USB FIFO",
                    value, status));
    if (status != 0) begin
      $display("the register bus cannot be reached from the pins, stopping");
      finish_run(0);
    end
    check(!backdoor, "register bus reached from the USB FIFO pins");
    for (ok = 0; ok < 50; ok = ok + 1) begin
      read_value(16'h0003, value);
      if (value[2:0] == 3'b111)
        break;
      #(2000000);
    end
    check(value[2:0] == 3'b111, $sformatf("every PLL locked (PLL %h)", value));

    // Wait for the core sweep
    wait_core_ready(100, ready);
    check(ready, "core_ready read from the lookup, segmenter and scheduler status");
    $display("[%0.1f us] core ready", now_us());
    if (!ready)
      finish_run(0);

    if (scenario == "host_paths")
      host_path_events;
    if (scenario == "sync_lost")
      sync_lost_events;
    if (scenario == "invalid_class")
      invalid_class_events;
    if (scenario == "sweep_last_message")
      sweep_message_events;
    if (scenario == "host_clock")
      host_clock_events;

    program_tables;
    if (scenario == "class_upset")
      class_upset_setup;
    check(register_faults == 0, "tables programmed with every write taken");
    $display("[%0.1f us] tables programmed", now_us());

    wait_clocks_good;

    // Wait for credits, except in the start-up case, where the far end is still silent
    if (scenario != "startup") begin
      wait_run_state(200, running);
      check(running, "scheduler reached the run state with the far end's limits");
      $display("[%0.1f us] credits running", now_us());
    end

    // Set the flush age for the traffic when a run asks, 0 turning flushes off
    if (flush_age_us >= 0)
      write_register(16'h3001, flush_age_us);

    // Let a write to a busy group through, to see the group checks fire
    if ($test$plusargs("plant_ignore_busy"))
      force dut.core.group_write_busy = 1'b0;

    // Lower the share the far end checks against, to see the overrun check fire
    if ($test$plusargs("plant_overrun"))
      far_end.share = 16;

    if (scenario == "trace" || scenario == "host_paths" || scenario == "reset_alone" || core_reset_extras ||
        scenario == "board_reset_trace")
      trace_start;
    if (scenario == "trace_load" || scenario == "trace_ring" || scenario == "trace_trigger" || scenario == "trace_start")
      trace_arm_case;

    // Start the traffic
    traffic_go = 1'b1;
    $display("[%0.1f us] traffic started", now_us());
    wait (scenario_done);
    for (port_number = 0; port_number < 6; port_number = port_number + 1)
      wait (port_done[port_number]);
    $display("[%0.1f us] every port has sent its frames", now_us());

    // Drain with short flushes so the residue leaves
    write_register(16'h3001, 5);
    write_register(16'h3003, 16);
    wait_quiet;
    $display("[%0.1f us] no cell for %0d us, reading counters", now_us(), quiet_us);
    if (cells_file != 0) begin
      $fclose(cells_file);
      cells_file = 0;
    end
    show_scheduler;
    check_counters(scenario == "lost_rx_clock" ? cut_port : -1);
    read_value(16'h400B, value);
    check(value == 0, $sformatf("scheduler buffer empty at the end (BUFFER_LEVEL %0d)", value));
    check(far_end.overruns == 0, $sformatf("far end saw %0d credit overruns (largest %0d of %0d)",
                                           far_end.overruns, far_end.largest_held, far_end.share));
    check(far_end.early_cells == 0, "no data cell before the SYNC of an epoch");
    if (reset_domain == 8)
      $display("  fabric lanes after the fab_tx reset: %0d code, %0d framing errors, %0d realignments",
               code_errors, framing_errors, realignments);
    else
      check(code_errors == 0 && framing_errors == 0,
            $sformatf("fabric lanes clean (%0d code, %0d framing errors)", code_errors, framing_errors));
    check(largest_spread <= 3, $sformatf("lane skew seen at the far end %0d UI", largest_spread));
    check(host.protocol_errors == 0 && host.bus_faults == 0, "USB FIFO framing and bus clean");
    check(register_faults == 0, $sformatf("%0d register accesses refused or timed out", register_faults));
    scenario_checks;
    finish_run(1);
  end

  // Wait until no cell has arrived for a while and the buffer is empty
  task wait_quiet;
    reg [31:0] level;
    begin
      forever begin
        #(5000000);
        if ($time - last_cell_time > longint'(quiet_us) * 1000000) begin
          read_value(16'h400B, level);
          if (level == 0)
            break;
        end
      end
    end
  endtask

  // Measure delivered rates in a window of steady traffic, from 30 us after the start until
  // the first port runs out of frames
  integer window_cells [0:1];
  time    window_time [0:1];
  reg [31:0] window_good [0:1][0:5];

  task snapshot(input integer which);
    integer port_number;
    begin
      window_time[which] = $time;
      window_cells[which] = data_cells_seen;
      for (port_number = 0; port_number < 6; port_number = port_number + 1)
        read_value(16'h1000 + 16'h100 * port_number, window_good[which][port_number]);
    end
  endtask

  // Count wire bytes of a port's first good frames, preamble and gap included
  function longint committed_bytes(input integer port_number, input integer count);
    integer frame;
    integer seen;
    committed_bytes = 0;
    seen = 0;
    for (frame = 0; frame < frame_port.size() && seen < count; frame = frame + 1)
      if (frame_port[frame] == port_number && frame_kind[frame] == "good") begin
        committed_bytes = committed_bytes + frame_length[frame] + 8 + (frame_gap[frame] + 7) / 8;
        seen = seen + 1;
      end
  endfunction

  initial begin : measurement
    real    seconds;
    real    rate;
    real    total;
    integer port_number;
    wait (traffic_go);
    if (measure) begin
      #(30000000);
      snapshot(0);
      wait (port_done[0] || port_done[1] || port_done[2] || port_done[3] || port_done[4] ||
            port_done[5]);
      snapshot(1);
      seconds = (window_time[1] - window_time[0]) * 1.0e-12;
      total = 0.0;
      for (port_number = 0; port_number < 6; port_number = port_number + 1) begin
        rate = (committed_bytes(port_number, window_good[1][port_number]) -
                committed_bytes(port_number, window_good[0][port_number])) * 8.0 / seconds / 1.0e9;
        total = total + rate;
        $display("RATE port %0d: %0d frames committed in %0.1f us, %0.3f Gb/s with preamble and gap",
                 port_number, window_good[1][port_number] - window_good[0][port_number],
                 seconds * 1.0e6, rate);
      end
      $display("RATE fabric: %0d data cells in %0.1f us, %0.3f M cells/s (%0.3f Gb/s of cells), ports %0.3f Gb/s",
               window_cells[1] - window_cells[0], seconds * 1.0e6,
               (window_cells[1] - window_cells[0]) / seconds / 1.0e6,
               (window_cells[1] - window_cells[0]) * 576.0 / seconds / 1.0e9, total);
    end
  end

  // Run the events of the special cases beside the traffic
  reg scenario_done = 1'b0;

  initial begin
    wait (traffic_go);
    scenario_events;
    scenario_done = 1'b1;
  end

  reg [31:0] resyncs_at_start;
  integer    cells_in_outage;

  // Read limit minus sent of one counter
  task credit_of(input integer card, input integer traffic_class, output integer available);
    reg [31:0] limit;
    reg [31:0] sent;
    begin
      write_register(16'h4003, (traffic_class << 8) | card);
      read_value(16'h4007, limit);
      read_value(16'h4008, sent);
      available = $signed(limit[15:0] - sent[15:0]);
    end
  endtask

  // Read limit minus sent of every class of one card and count the classes short of the share
  task classes_short(input integer card, output integer short_count, output string figures);
    integer traffic_class;
    integer available;
    begin
      short_count = 0;
      figures = "";
      for (traffic_class = 0; traffic_class < CLASSES; traffic_class = traffic_class + 1) begin
        credit_of(card, traffic_class, available);
        figures = {figures, (traffic_class == 0) ? "" : ", ", $sformatf("%0d", available)};
        if (available != far_end.share)
          short_count = short_count + 1;
      end
    end
  endtask

  // Pull the connector with cells in flight and put it back, then send the full-rate part
  integer    pull_lost [1:8];
  integer    pull_lost_card [1:8];
  integer    committed_first_part [0:5];
  integer    short_after_pulls;
  string     whole_after_pulls;
  reg [31:0] resyncs_before_pulls;
  real       card_rate = 0.0;
  real       card_demand = 0.0;

  task connector_pull_events;
    integer    pull;
    integer    waited;
    integer    cells_before;
    integer    card_before;
    integer    syncs_before;
    integer    port_number;
    integer    frame;
    integer    index [0:5];
    real       cells [0:5];
    real       wire_bytes [0:5];
    real       seconds;
    time       window_start;
    reg [31:0] value;
    begin
      read_value(16'h4017, resyncs_before_pulls);
      for (pull = 1; pull <= pulls; pull = pull + 1) begin
        // Pull while the card receives at least 6 cells a microsecond, so more are on the way
        #(longint'(reset_after_us) * 1000000);
        card_before = card_cells;
        for (waited = 0; waited < 200 && card_cells - card_before < 6; waited = waited + 1) begin
          card_before = card_cells;
          #(1000000);
        end
        cells_before = pulled_cells;
        card_before = pulled_card_cells;
        syncs_before = far_end.syncs;
        connector_pulled = 1'b1;
        far_end.link_on = 1'b0;
        far_end.transmitter.stop_clock();
        $display("[%0.1f us] connector pulled (%0d of %0d)", now_us(), pull, pulls);
        #(longint'(link_down_us) * 1000000);
        read_value(16'h4004, value);
        check(value[12] == 1'b0, $sformatf("pull %0d: scheduler shows the credit link down", pull));

        // Put it back. The far end has lost cells, so it starts a new epoch
        // and takes no data cell before the next SYNC.
        if (!$test$plusargs("plant_no_epoch")) begin
          far_end.new_epoch();
          far_end.expect_sync(2000000);
        end
        connector_pulled = 1'b0;
        far_end.transmitter.start_clock();
        far_end.link_on = 1'b1;
        pull_lost[pull] = pulled_cells - cells_before;
        pull_lost_card[pull] = pulled_card_cells - card_before;
        $display("[%0.1f us] connector back, %0d cells lost in it (%0d reaching card %0d), far end in epoch %0d",
                 now_us(), pull_lost[pull], pull_lost_card[pull], pull_card, far_end.epoch);
        check(pull_lost_card[pull] > 0, $sformatf("pull %0d: %0d cells for card %0d were in flight and lost",
                                                  pull, pull_lost_card[pull], pull_card));

        // Wait for the card's cells to flow again
        card_before = card_cells;
        for (waited = 0; waited < 200 && card_cells == card_before; waited = waited + 1)
          #(1000000);
        check(card_cells > card_before, $sformatf("pull %0d: cells reach card %0d again %0d us after the connector is back (%0d SYNC)",
                                                  pull, pull_card, waited, far_end.syncs - syncs_before));
      end

      // Let the first part drain and flush every residue, so each queue starts the second part
      // with a descriptor
      for (port_number = 0; port_number < 6; port_number = port_number + 1)
        wait (phase_one_done[port_number]);
      write_register(16'h3001, 5);
      write_register(16'h3003, 16);
      wait_quiet;
      write_register(16'h3001, 100);
      write_register(16'h3003, 64);
      far_end.drain_on = 1'b0;
      #(20000000);
      classes_short(pull_card, short_after_pulls, whole_after_pulls);
      far_end.drain_on = 1'b1;
      check(short_after_pulls == 0,
            $sformatf("card %0d credit whole after %0d pulls: limit minus sent %0s of %0d",
                      pull_card, pulls, whole_after_pulls, far_end.share));
      for (port_number = 0; port_number < 6; port_number = port_number + 1)
        read_value(16'h1000 + 16'h100 * port_number, committed_first_part[port_number]);
      $fclose(cells_file);
      cells_file = $fopen({cells_path, ".full_rate"}, "w");
      write_check_case({cells_path, ".pulls.case"}, 3);
      write_check_case({cells_path, ".full_rate.case"}, 4);

      // Work out the line-rate demand of the second part
      for (port_number = 0; port_number < 6; port_number = port_number + 1) begin
        index[port_number] = 0;
        cells[port_number] = 0.0;
        wire_bytes[port_number] = 0.0;
      end
      for (frame = 0; frame < frame_port.size(); frame = frame + 1) begin
        port_number = frame_port[frame];
        if (index[port_number] >= phase_frames) begin
          cells[port_number] = cells[port_number] + (frame_length[frame] + 4) / 64.0;
          wire_bytes[port_number] = wire_bytes[port_number] + frame_length[frame] + 8 +
                                    (frame_gap[frame] + 7) / 8;
        end
        index[port_number] = index[port_number] + 1;
      end
      card_demand = 0.0;
      for (port_number = 0; port_number < 6; port_number = port_number + 1)
        if (wire_bytes[port_number] > 0.0)
          card_demand = card_demand + 125.0 * cells[port_number] / wire_bytes[port_number];

      // Send the second part and measure the card's cells once every port runs
      $display("[%0.1f us] full-rate traffic to card %0d starts", now_us(), pull_card);
      phase_two_go = 1'b1;
      #(30000000);
      window_start = $time;
      cells_before = card_cells;
      wait (port_done[0] || port_done[1] || port_done[2] || port_done[3] || port_done[4] || port_done[5]);
      seconds = ($time - window_start) * 1.0e-12;
      card_rate = (card_cells - cells_before) / seconds / 1.0e6;
      $display("RATE card %0d: %0d cells in %0.1f us, %0.3f M cells/s against a demand of %0.3f M cells/s",
               pull_card, card_cells - cells_before, seconds * 1.0e6, card_rate, card_demand);
      check(card_rate >= 0.97 * card_demand,
            $sformatf("card %0d takes its full-rate traffic (%0.3f of %0.3f M cells/s)", pull_card, card_rate,
                      card_demand));
    end
  endtask

  // Move a group's addresses to a free group under traffic, then free the old group
  integer    group_refusals = 0;
  integer    busy_refused = 0;
  time       group_freed_at = 0;
  reg [31:0] refused_at_start;

  task stage_group(input [63:0] bitmap, input [1:0] traffic_class);
    begin
      write_register(16'h2010, bitmap[31:0]);
      write_register(16'h2011, bitmap[63:32]);
      write_register(16'h2012, traffic_class);
    end
  endtask

  task group_move_events;
    reg [31:0] low;
    reg [31:0] high;
    reg [7:0]  answer;
    reg [47:0] address;
    integer    entry;
    integer    tries;
    begin
      read_value(16'h2033, refused_at_start);
      #(longint'(reset_after_us) * 1000000);

      // Program the free group while the old one carries traffic
      far_end.set_group(new_group, group_bitmap[new_group]);
      stage_group(group_bitmap[new_group], group_class[new_group]);
      reg_write(16'h2013, new_group, answer);
      check(answer == 0, $sformatf("free group %0d programmed under traffic (status %0d)", new_group, answer));

      // Rewrite the busy old group in place, which must be refused
      for (tries = 0; tries < 3; tries = tries + 1) begin
        reg_write(16'h2013, old_group, answer);
        if (answer == 8'd2)
          busy_refused = busy_refused + 1;
        #(2000000);
      end
      group_refusals = busy_refused;
      check(busy_refused == 3, $sformatf("in-place writes of busy group %0d refused with status 2 (%0d of 3)",
                                         old_group, busy_refused));
      write_register(16'h2013, 32'h1_0000 | old_group);
      read_value(16'h2010, low);
      read_value(16'h2011, high);
      check({high, low} == group_bitmap[old_group],
            $sformatf("group %0d still holds its old bitmap %h", old_group, {high, low}));

      // Repoint every address of the old group, a few microseconds apart
      for (entry = 0; entry < address_list.size(); entry = entry + 1)
        if (address_multicast[entry] && address_destination[entry] == old_group) begin
          address = address_list[entry];
          write_register(16'h2000, address[47:32]);
          write_register(16'h2001, address[31:0]);
          write_register(16'h2002, 32'h8001_0000 | new_group);
          write_register(16'h2003, address_way[entry]);
          $display("[%0.1f us] address %h moved to group %0d", now_us(), address, new_group);
          #(3000000);
        end

      // The old group still holds residue or queued cells
      stage_group(group_bitmap[new_group], group_class[old_group]);
      reg_write(16'h2013, old_group, answer);
      if (answer == 8'd2)
        group_refusals = group_refusals + 1;
      check(answer == 8'd2, $sformatf("write to group %0d just after the move refused (status %0d)", old_group,
                                      answer));

      // Clear the old group as soon as it is idle
      stage_group(64'd0, group_class[old_group]);
      answer = 8'd2;
      for (tries = 0; tries < 60 && answer == 8'd2; tries = tries + 1) begin
        reg_write(16'h2013, old_group, answer);
        if (answer == 8'd2) begin
          group_refusals = group_refusals + 1;
          #(10000000);
        end
      end
      group_freed_at = $time;
      check(answer == 8'd0, $sformatf("group %0d cleared once idle at %0.1f us after %0d refusals", old_group,
                                      now_us(), tries - 1));
      far_end.set_group(old_group, 64'd0);
    end
  endtask


  // Follow one card's counter through a SYNC whose first message of the new epoch is lost. The
  // counter's messages go out when the case asks, each 63 us after the one before, and every other
  // counter keeps the far end's sweep.
  localparam integer DOUBT_CARD = 3;
  localparam integer DOUBT_CLASS = CLASSES - 1;
  localparam integer DOUBT_COUNTER = DOUBT_CARD * CLASSES + DOUBT_CLASS;
  localparam longint DOUBT_SPACING = 63000000;
  reg        doubt_armed = 1'b0;
  integer    sync_leaves = 0;
  integer    doubt_number [0:2] = '{-1, -1, -1};
  time       doubt_start [0:2] = '{0, 0, 0};
  time       sync_taken_time = 0;
  time       answer_time = 0;
  time       doubt_taken_time = 0;
  time       doubt_cell_time = 0;
  integer    doubt_cells_early = 0;
  time       card_down_time = 0;
  time       last_message_start [0:64*CLASSES-1];
  time       largest_gap [0:64*CLASSES-1];
  time       previous_message_start = 0;
  time       longest_interval = 0;
  integer    gap_counter = 0;
  reg [31:0] doubt_bad_before;
  reg [31:0] doubt_discarded_before;
  reg [31:0] doubt_resyncs;
  reg [31:0] doubt_down_before;

  initial
    for (gap_counter = 0; gap_counter < 64 * CLASSES; gap_counter = gap_counter + 1) begin
      last_message_start[gap_counter] = 0;
      largest_gap[gap_counter] = 0;
    end

  // Count SYNC cells as their first beat leaves the core
  always @(posedge dut.core.clk)
    if (dut.core.cell_valid && dut.core.cell_ready && !dut.core.cell_last &&
        dut.core.cell_data[287:286] == 2'd2 && dut.core.cell_data[283:280] == 4'd0)
      sync_leaves = sync_leaves + 1;

  // Time every message as it starts on the credit link
  always @(far_end.transmitter.messages_started)
    if (doubt_armed) begin
      reg [63:0] bytes;
      integer    counter;
      integer    number;
      bytes = far_end.transmitter.current;
      counter = bytes[45:40] * CLASSES + bytes[49:48];
      if (previous_message_start != 0 && $time - previous_message_start > longest_interval)
        longest_interval = $time - previous_message_start;
      previous_message_start = $time;
      if (counter < 64 * CLASSES) begin
        if (last_message_start[counter] != 0 && $time - last_message_start[counter] > largest_gap[counter])
          largest_gap[counter] = $time - last_message_start[counter];
        last_message_start[counter] = $time;
      end
      for (number = 0; number < 3; number = number + 1)
        if (far_end.transmitter.messages_started == doubt_number[number])
          doubt_start[number] = $time;
      if (sync_taken_time != 0 && answer_time == 0 && bytes[55])
        answer_time = $time;
    end

  // Note the counter's next message after the SYNC where the core takes it in
  always @(posedge dut.core.clk)
    if (doubt_armed && sync_taken_time != 0 && doubt_taken_time == 0 && dut.credit_valid &&
        dut.credit_data[47] && dut.credit_data[41:40] == DOUBT_CLASS && dut.credit_data[37:32] == DOUBT_CARD)
      doubt_taken_time = $time;

  // Watch the card's cells of that class and any CARD_DOWN at the far end
  always @(fabric_cells)
    if (fabric_cells != 0 && doubt_armed) begin
      reg [63:0] header;
      header = fabric_cell_data[575:512];
      if (header[63:62] == 2'd0 && header[55:50] == DOUBT_CARD && header[61:60] == DOUBT_CLASS) begin
        if (sync_taken_time != 0 && doubt_taken_time == 0)
          doubt_cells_early = doubt_cells_early + 1;
        else if (doubt_taken_time != 0 && doubt_cell_time == 0)
          doubt_cell_time = $time;
      end
      if (header[63:62] == 2'd2 && header[59:56] == 4'd1 && card_down_time == 0) begin
        card_down_time = $time;
        $display("[%0.1f us] CARD_DOWN for card %0d, %0.1f us after the SYNC's answer", now_us(), header[55:50],
                 ($time - answer_time) / 1.0e6);
      end
    end

  // Send the counter's message now and note the number it will start as
  task doubt_send(input integer number, input corrupt);
    begin
      doubt_number[number] = far_end.transmitter.messages_started + far_end.transmitter.waiting_count + 1;
      far_end.send_counter(DOUBT_COUNTER, corrupt);
      wait (doubt_start[number] != 0);
      $display("[%0.1f us] card %0d class %0d message %0d on the credit link%0s", now_us(), DOUBT_CARD,
               DOUBT_CLASS, number, corrupt ? ", one bit of its limit inverted" : "");
    end
  endtask

  task lost_first_message_events;
    integer syncs_before;
    integer leaves_before;
    begin
      doubt_armed = 1'b1;
      #(2000000);

      // Start an epoch of the far end's own and hold the counter back
      far_end.held_counter = DOUBT_COUNTER;
      far_end.answer_card = DOUBT_CARD;
      far_end.answer_delay = 900000;
      syncs_before = far_end.syncs;
      leaves_before = sync_leaves;
      far_end.new_epoch();
      $display("[%0.1f us] far end starts epoch %0d", now_us(), far_end.epoch);

      // Send the counter in the old epoch as the SYNC travels to the far end
      wait (sync_leaves > leaves_before);
      doubt_send(0, 1'b0);
      wait (far_end.syncs > syncs_before);
      sync_taken_time = $time;
      $display("[%0.1f us] far end took the SYNC of epoch %0d", now_us(), far_end.epoch);
      wait (answer_time != 0);
      $display("[%0.1f us] far end answers with card %0d's other counters first", now_us(), DOUBT_CARD);
      #(2000000);
      phase_two_go = 1'b1;
      $display("[%0.1f us] six more frames to card %0d", now_us(), DOUBT_CARD);
      read_value(16'h5005, doubt_bad_before);
      read_value(16'h4012, doubt_discarded_before);
      read_value(16'h4017, doubt_resyncs);

      // Lose the first message of the new epoch, then send the next one
      #(doubt_start[0] + DOUBT_SPACING - $time);
      doubt_send(1, 1'b1);
      #(doubt_start[1] + DOUBT_SPACING - 3000000 - $time);
      read_value(16'h4005, doubt_down_before);
      $display("[%0.1f us] CARDS_DOWN_LOW %h, %0.1f us after the answer", now_us(), doubt_down_before,
               ($time - answer_time) / 1.0e6);
      #(doubt_start[1] + DOUBT_SPACING - $time);
      doubt_send(2, 1'b0);
      far_end.held_counter = -1;
      wait (doubt_cell_time != 0 || $time > doubt_start[2] + 20000000);
      doubt_armed = 1'b0;
      if (doubt_cell_time != 0)
        $display("[%0.1f us] card %0d's cells leave %0.2f us after the core took its message", now_us(),
                 DOUBT_CARD, (doubt_cell_time - doubt_taken_time) / 1.0e6);
    end
  endtask

  task scenario_events;
    integer count_before;
    reg [31:0] data;
    reg [7:0]  answer;
    begin
      if (scenario == "startup") begin
        #(20000000);
        read_value(16'h4004, value);
        check(value[10:8] == 3'd1, $sformatf("scheduler still learning 20 us into traffic (state %0d)",
                                             value[10:8]));
        check(data_cells_seen == 0, "no data cell before the far end's first message");
        far_end.link_on = 1'b1;
        $display("[%0.1f us] far end starts sending its initial limits", now_us());
      end else if (scenario == "connector_pull") begin
        connector_pull_events;
      end else if (scenario == "group_move") begin
        group_move_events;
      end else if (scenario == "mdio") begin
        mdio_events;
      end else if (scenario == "reset_alone") begin
        reset_alone_events;
      end else if (scenario == "slot_pair") begin
        slot_pair_events;
      end else if (scenario == "board_reset_trace") begin
        board_reset_events;
      end else if (scenario == "lost_first_message") begin
        lost_first_message_events;
      end else if (dead_card >= 0) begin
        // Sample the dead card's usage while its cells wait, before it goes down
        #(60000000);
        write_register(16'h4003, dead_card);
        read_value(16'h4009, value);
        read_value(16'h4000, data);
        check(value <= data, $sformatf("dead card %0d holds %0d cells, within its cap of %0d", dead_card,
                                       value, data));
        read_value(16'h4018, data);
        check(data == 0, "dead card not yet down 60 us into traffic");
      end else if (scenario == "lost_rx_clock") begin
        wait (cut_global >= 0);
        wait (rx_clock_stopped);
        #(3000000);
        read_value(16'h0004, value);
        check(value[cut_port] && value[8 + cut_port],
              $sformatf("CLOCKS shows port %0d lost (CLOCKS %h)", cut_port, value));
        port_clock_good[cut_port] = 1'b0;
        wait (!rx_clock_stopped);
        for (ok = 0; ok < 100; ok = ok + 1) begin
          #(5000000);
          read_value(16'h0004, value);
          if (!value[cut_port])
            break;
        end
        check(!value[cut_port], $sformatf("port %0d clock good again after %0.1f us", cut_port, now_us()));
        port_clock_good[cut_port] = 1'b1;
      end else if (scenario == "domain_reset") begin
        #(longint'(reset_after_us) * 1000000);
        if (reset_domain < 6) begin
          port_hold[reset_domain] = 1'b1;
          wait (port_idle[reset_domain] || port_done[reset_domain]);
        end
        read_value(16'h4017, resyncs_at_start);
        reg_write(16'h0002, 32'd1 << reset_domain, answer);
        check(answer == 0, $sformatf("reset of domain %0d written from the host in mid-traffic", reset_domain));
        reg_read(16'h0002, data, answer);
        check(answer == 0 && data[reset_domain], $sformatf("RESET shows domain %0d in reset (%h)",
                                                           reset_domain, data));

        // The far end loses the cells on the lanes when the fabric side restarts
        if (reset_domain == 8)
          far_end.new_epoch();
        for (ok = 0; ok < 50 && data[reset_domain]; ok = ok + 1)
          reg_read(16'h0002, data, answer);
        check(!data[reset_domain], $sformatf("domain %0d out of reset at %0.1f us", reset_domain, now_us()));
        if (reset_domain < 6)
          port_hold[reset_domain] = 1'b0;

        // Measure the skew again once the lanes have settled after a fab_tx reset
        if (reset_domain == 8) begin
          #(20000000);
          $display("  lane spread %0d UI while the lanes restarted, measured again from %0.1f us",
                   largest_spread, now_us());
          far_receiver.largest_spread = 0;
        end
      end else if (scenario == "epoch_change") begin
        read_value(16'h4017, resyncs_at_start);
        repeat (2) begin
          #(longint'(reset_after_us) * 1000000);
          count_before = far_end.syncs;
          lose_cells = 5;
          wait (lose_cells == 0);
          far_end.new_epoch();
          $display("[%0.1f us] far end lost 5 cells and starts epoch %0d", now_us(), far_end.epoch);
          wait (far_end.syncs > count_before);
          $display("[%0.1f us] SYNC received for epoch %0d", now_us(), far_end.epoch);
        end
      end else if (scenario == "trace") begin
        // Start a new far-end epoch in mid-traffic, so a SYNC lies among the traced data cells
        #(10000000);
        count_before = far_end.syncs;
        far_end.new_epoch();
        $display("[%0.1f us] far end starts epoch %0d", now_us(), far_end.epoch);
        wait (far_end.syncs > count_before);
        $display("[%0.1f us] SYNC received for epoch %0d", now_us(), far_end.epoch);
      end else if (scenario == "trace_load" || scenario == "trace_ring") begin
        trace_follow_traffic;
      end else if (scenario == "lost_credit_link") begin
        integer resume_us;
        read_value(16'h4017, resyncs_at_start);
        #(longint'(reset_after_us) * 1000000);
        if (training_checks)
          check_credit_training("from reset", 2874, 1'b0);
        far_end.link_on = 1'b0;
        far_end.transmitter.stop_clock();
        $display("[%0.1f us] credit link clock stopped", now_us());
        #(3000000);
        count_before = data_cells_seen;
        #(longint'(link_down_us) * 1000000 - 3000000);
        cells_in_outage = data_cells_seen - count_before;
        check(cells_in_outage == 0, $sformatf("%0d data cells sent while the credit link was down",
                                              cells_in_outage));
        read_value(16'h4004, value);
        check(value[12] == 1'b0, "scheduler shows the credit link down");
        read_value(16'h400B, value);
        $display("  %0d cells wait in the scheduler buffer during the outage", value);
        check(value > 0, "cells were waiting while the link was down");
        far_end.transmitter.start_clock();
        far_end.link_on = 1'b1;
        $display("[%0.1f us] credit link clock running again", now_us());
        count_before = data_cells_seen;

        // Allow the PLL's lock, the phase training and the refresh of every counter
        for (resume_us = 0; resume_us < 50 && data_cells_seen == count_before; resume_us = resume_us + 1)
          #(1000000);
        $display("  data cells again after %0d us", resume_us);
        check(data_cells_seen > count_before, "data cells flow again within 50 us of the credit link returning");
        read_value(16'h0003, value);
        check(value[10], $sformatf("PLL shows the lower left lock lost (PLL %h)", value));
        if (training_checks) begin
          check(credit_locks == 2, $sformatf("credit link up twice, at reset and after the outage (%0d)",
                                             credit_locks));
          check_credit_training("after the outage", 948, 1'b1);
        end
      end else if (scenario == "core_reset") begin
        #(longint'(reset_after_us) * 1000000);
        if (core_reset_extras)
          core_reset_prepare;
        split_pending = 1'b1;
        reg_write(16'h0002, 32'h80, answer);
        check(answer == 0, "core reset written from the host in mid-traffic");

        // Queue an access at once, so it reaches the bus when the reset ends
        reg_read(16'h3001, data, answer);
        check(answer == 0 && data == 100,
              $sformatf("first access after the core reset answered with the reset value (%0d, status %0d)",
                        data, answer));
        $display("  access reached the core bus %0.1f ns after the core reset ended",
                 (first_request_after_reset - reset_release) / 1000.0);
        check(first_request_after_reset > reset_release &&
              first_request_after_reset - reset_release <= 80000,
              "access reached the bus within four core cycles of the reset ending");
        if (core_reset_extras)
          core_reset_extra_checks;
        traffic_stop = 1'b1;
        cut_sources;
        check(core_resets_seen == 1, $sformatf("one core reset for one write (%0d seen)", core_resets_seen));
        for (port_number = 0; port_number < 6; port_number = port_number + 1)
          wait (port_done[port_number]);
        write_check_case({cells_path, ".before_reset.case"}, 2);

        // Start again on clean tables
        wait_core_ready(100, ready);
        check(ready, "core ready again after the reset");
        program_tables;

        wait_clocks_good;
        wait_run_state(200, running);
        check(running, "scheduler back in the run state after the reset");

        // Count what the ports took between the reset and the new tables as lost by design.
        // Frames that arrived then were committed and dropped as lookup misses, and the frame
        // cut when the sources stopped is a runt or a bad frame.
        for (port_number = 0; port_number < 6; port_number = port_number + 1) begin
          read_value(16'h1000 + 16'h100 * port_number, value);
          expected_good[port_number] = expected_good[port_number] + value;
          committed_after_reset[port_number] = value;
          read_value(16'h1001 + 16'h100 * port_number, value);
          expected_bad[port_number] = expected_bad[port_number] + value;
          read_value(16'h1002 + 16'h100 * port_number, value);
          expected_runt[port_number] = expected_runt[port_number] + value;
          read_value(16'h1003 + 16'h100 * port_number, value);
          expected_oversize[port_number] = expected_oversize[port_number] + value;
        end
        read_value(16'h300A, value);
        expected_misses = expected_misses + value;
        $display("  %0d frames dropped as misses between the reset and the new tables", value);
        for (port_number = 0; port_number < 6; port_number = port_number + 1)
          port_done[port_number] = 1'b0;
        traffic_stop = 1'b0;
        traffic_again = 1'b1;
        for (port_number = 0; port_number < 6; port_number = port_number + 1)
          wait (port_done[port_number]);
      end
    end
  endtask

  // PHY on the MDIO pins
  localparam [15:0] MDIO_COMMAND   = 16'h7000;
  localparam [15:0] MDIO_STATUS    = 16'h7001;
  localparam [15:0] MDIO_PHY_RESET = 16'h7002;
  localparam [4:0]  PHY_ADDRESS    = 5'd1;
  localparam [4:0]  ABSENT_PHY     = 5'd9;
  localparam [31:0] PHY_IDENTIFIER = 32'h0f1c_0a01;

  mdio_phy_model #(.ADDRESS(PHY_ADDRESS), .IDENTIFIER(PHY_IDENTIFIER)) phy (
    .mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n));

  // Count cycles in which the master and the PHY drive the line together
  integer mdio_conflicts = 0;

  always @(posedge dut.core_clk)
    if (dut.mdio_oe && phy.drive)
      mdio_conflicts = mdio_conflicts + 1;

  // Run one frame: write COMMAND, then poll STATUS until busy clears
  task mdio_frame(input write, input [4:0] phy_address, input [4:0] register, input [15:0] data,
                  output [31:0] status_word, output [7:0] answer);
    reg [7:0] poll_answer;
    integer   polls;
    begin
      reg_write(MDIO_COMMAND, {5'd0, write, phy_address, register, data}, answer);
      status_word = 32'hffff_ffff;
      poll_answer = 8'd0;
      for (polls = 0; polls < 40 && answer == 8'd0 && poll_answer == 8'd0 && status_word[31]; polls = polls + 1) begin
        #(2000000);
        reg_read(MDIO_STATUS, status_word, poll_answer);
      end
      if (poll_answer != 8'd0)
        answer = poll_answer;
    end
  endtask

  // Shift every expectation of the new cases by one with +plant_expect, to see each check fail
  integer expect_shift = 0;

  initial
    if ($test$plusargs("plant_expect"))
      expect_shift = 1;

  // Compare one frame that the PHY heard with the command that started it

  task check_frame(input integer number, input write, input [4:0] phy_address, input [4:0] register,
                   input [15:0] data, input [1:0] turnaround, input string what);
    integer slot;
    time    length;
    begin
      slot = number % 64;
      length = phy.frame_last_edge[slot] - phy.frame_first_edge[slot];
      check(phy.frames > number && phy.frame_preamble[slot] == 32 && phy.frame_start[slot] == 2'b01 &&
            phy.frame_opcode[slot] == (write ? 2'b01 : 2'b10) &&
            phy.frame_phy[slot] == 5'(phy_address + expect_shift) && phy.frame_register[slot] == register &&
            phy.frame_turnaround[slot] == turnaround && phy.frame_data[slot] == data && length == 25200000,
            $sformatf("%0s: PHY heard %0d preamble ones, ST %b, OP %b, PHY %0d, REG %0d, TA %b, data %h in %0.1f us",
                      what, phy.frame_preamble[slot], phy.frame_start[slot], phy.frame_opcode[slot],
                      phy.frame_phy[slot], phy.frame_register[slot], phy.frame_turnaround[slot],
                      phy.frame_data[slot], length / 1.0e6));
    end
  endtask

  function integer near(input real value, input real target, input real tolerance);
    near = (value >= target - tolerance) && (value <= target + tolerance);
  endfunction

  // Reach the PHY over the host bridge beside the traffic
  task mdio_events;
    reg [31:0] status_word;
    reg [31:0] data;
    reg [7:0]  answer;
    integer    first;
    integer    polls;
    integer    resets_before;
    integer    answered_before;
    real       half_period;
    begin
      // Move the PHY's answer or the expected frames when a run asks, to see the checks fail
      if ($value$plusargs("phy_delay_ns=%d", polls))
        phy.output_delay = polls * 1000;
      $display("[%0.1f us] MDIO: PHY model at address %0d answers %0.0f ns after each rising edge of MDC",
               now_us(), PHY_ADDRESS, phy.output_delay / 1000.0);
      check(phy_reset_n === 1'b1 && mdc === 1'b0 && phy.frames == expect_shift,
            "MDC low, PHY reset released and no frame before the first command");
      first = phy.frames;

      // Read the identifier
      mdio_frame(1'b0, PHY_ADDRESS, 5'd2, 16'd0, status_word, answer);
      check(answer == expect_shift && !status_word[31] && !status_word[16] && status_word[15:0] == PHY_IDENTIFIER[31:16],
            $sformatf("PHY register 2 read over the host bridge (STATUS %h, status %0d)", status_word, answer));
      check_frame(first, 1'b0, PHY_ADDRESS, 5'd2, PHY_IDENTIFIER[31:16], 2'b10, "read of register 2");
      mdio_frame(1'b0, PHY_ADDRESS, 5'd3, 16'd0, status_word, answer);
      check(answer == expect_shift && !status_word[16] && status_word[15:0] == PHY_IDENTIFIER[15:0],
            $sformatf("PHY register 3 read (STATUS %h)", status_word));
      check_frame(first + 1, 1'b0, PHY_ADDRESS, 5'd3, PHY_IDENTIFIER[15:0], 2'b10, "read of register 3");

      // Write a register and read it back
      mdio_frame(1'b1, PHY_ADDRESS, 5'd17, 16'ha5c3, status_word, answer);
      check(answer == expect_shift && phy.registers[17] == 16'ha5c3,
            $sformatf("PHY register 17 written (%h, status %0d)", phy.registers[17], answer));
      check_frame(first + 2, 1'b1, PHY_ADDRESS, 5'd17, 16'ha5c3, 2'b10, "write of register 17");
      mdio_frame(1'b0, PHY_ADDRESS, 5'd17, 16'd0, status_word, answer);
      check(answer == expect_shift && !status_word[16] && status_word[15:0] == 16'ha5c3,
            $sformatf("PHY register 17 reads back (STATUS %h)", status_word));
      check_frame(first + 3, 1'b0, PHY_ADDRESS, 5'd17, 16'ha5c3, 2'b10, "read of register 17");
      reg_read(MDIO_COMMAND, data, answer);
      check(answer == expect_shift && data == {5'd0, 1'b0, PHY_ADDRESS, 5'd17, 16'd0},
            $sformatf("COMMAND reads the last command accepted (%h)", data));

      // Refuse a command while a frame is under way
      reg_write(MDIO_COMMAND, {5'd0, 1'b0, PHY_ADDRESS, 5'd0, 16'd0}, answer);
      check(answer == expect_shift, "read of register 0 started");
      reg_write(MDIO_COMMAND, {5'd0, 1'b1, PHY_ADDRESS, 5'd4, 16'h0de1}, answer);
      check(answer == 8'd2 + expect_shift, $sformatf("COMMAND write during a frame refused with status 2 (%0d)", answer));
      reg_read(MDIO_COMMAND, data, answer);
      check(answer == expect_shift && data == {5'd0, 1'b0, PHY_ADDRESS, 5'd0, 16'd0},
            $sformatf("COMMAND still holds the accepted read (%h)", data));
      status_word = 32'hffff_ffff;
      for (polls = 0; polls < 40 && status_word[31]; polls = polls + 1) begin
        #(2000000);
        reg_read(MDIO_STATUS, status_word, answer);
      end
      check(!status_word[31] && !status_word[16] && status_word[15:0] == 16'h1140 + expect_shift,
            $sformatf("the accepted read returns register 0 (STATUS %h)", status_word));
      #(2000000);
      check(phy.frames == 5 + expect_shift && phy.registers[4] == 16'h01e1,
            $sformatf("the refused write left no frame on the line (%0d frames, register 4 %h)", phy.frames,
                      phy.registers[4]));
      check_frame(4, 1'b0, PHY_ADDRESS, 5'd0, 16'h1140, 2'b10, "read of register 0");

      // Read an address where no PHY answers
      answered_before = phy.frames_answered;
      mdio_frame(1'b0, ABSENT_PHY, 5'd1, 16'd0, status_word, answer);
      check(answer == expect_shift && status_word[16] && status_word[15:0] == 16'hffff,
            $sformatf("read of absent PHY %0d flagged as no response (STATUS %h)", ABSENT_PHY, status_word));
      check_frame(5, 1'b0, ABSENT_PHY, 5'd1, 16'hffff, 2'b11, "read of an absent PHY");
      check(phy.frames_answered == answered_before + expect_shift, "the PHY model left the absent address alone");

      // Refuse the accesses the block does not take
      reg_write(MDIO_STATUS, 32'd0, answer);
      check(answer == 8'd2 + expect_shift, $sformatf("write to MDIO STATUS refused with status 2 (%0d)", answer));
      reg_read(16'h7003, data, answer);
      check(answer == 8'd2 + expect_shift && data == 0, $sformatf("read of unmapped MDIO offset 3 refused (status %0d, data %h)",
                                                   answer, data));
      reg_write(16'h7003, 32'hffff_ffff, answer);
      check(answer == 8'd2 + expect_shift, $sformatf("write to unmapped MDIO offset 3 refused (status %0d)", answer));

      // Pulse the PHY reset pin from its register
      resets_before = phy.resets_seen;
      write_register(MDIO_PHY_RESET, 32'd1);
      #(100000);
      reg_read(MDIO_PHY_RESET, data, answer);
      check(phy_reset_n === 1'b0 && phy.resets_seen == resets_before + 1 && data == 32'd1 + expect_shift,
            $sformatf("PHY_RESET drives the PHY reset pin low (PHY_RESET %h)", data));
      write_register(MDIO_PHY_RESET, 32'd0);
      #(100000);
      check(phy_reset_n === !expect_shift, "PHY_RESET 0 releases the pin");
      mdio_frame(1'b0, PHY_ADDRESS, 5'd17, 16'd0, status_word, answer);
      check(answer == expect_shift && !status_word[16] && status_word[15:0] == 16'h0000,
            $sformatf("register 17 cleared by the PHY reset (STATUS %h)", status_word));

      // Check the line timing that the PHY model measured
      half_period = 200.0 + 10.0 * expect_shift;
      $display("  MDC high %0.1f to %0.1f ns, low %0.1f to %0.1f ns, MDIO set up %0.1f ns before MDC rises",
               phy.shortest_high / 1000.0, phy.longest_high / 1000.0, phy.shortest_low / 1000.0,
               phy.longest_low / 1000.0, phy.shortest_setup / 1000.0);
      check(near(phy.shortest_high / 1000.0, half_period, 1.0) && near(phy.longest_high / 1000.0, half_period, 1.0) &&
            near(phy.shortest_low / 1000.0, half_period, 1.0) && near(phy.longest_low / 1000.0, half_period, 1.0),
            "MDC at 2.5 MHz, 200 ns high and 200 ns low");
      check(phy.shortest_setup >= 180000 && phy.setup_violations == expect_shift && phy.hold_violations == 0,
            $sformatf("MDIO changes on the falling edge of MDC (%0d setup, %0d hold violations)",
                      phy.setup_violations, phy.hold_violations));
      check(mdio_conflicts == expect_shift, $sformatf("master and PHY never drive MDIO together (%0d cycles)", mdio_conflicts));
      check(phy.frames == 7 + expect_shift && phy.frames_aborted == 0 && mdc === 1'b0 && mdio === 1'b1,
            $sformatf("%0d frames, none cut short, MDC low and the line released between frames", phy.frames));
    end
  endtask

  // Host bridge refusals and time-outs
  localparam real       ANSWER_TIMEOUT_US = 4096 * 16.667 / 1000.0;
  localparam [63:0]     GAP_MARKER = 64'hc200_0000_0000_0000;

  // Send one read or write and measure the time to its answer
  task timed_access(input write, input [15:0] address, input [31:0] wdata, output [31:0] rdata,
                    output [7:0] answer, output real microseconds);
    time start;
    begin
      start = $time;
      rdata = 32'd0;
      if (write)
        reg_write(address, wdata, answer);
      else
        reg_read(address, rdata, answer);
      microseconds = ($time - start) / 1.0e6;
    end
  endtask

  // Wait a little and tell whether the bridge sent bytes that no command asked for
  task expect_silence(input string what);
    begin
      #(3000000);
      check(host.from_tail - host.from_head == expect_shift,
            $sformatf("%0s, with no byte after it (%0d stray)", what, host.from_tail - host.from_head));
      host.from_head = host.from_tail;
    end
  endtask

  task wait_pll_lock;
    reg [31:0] pll;
    integer    tries;
    begin
      for (tries = 0; tries < 100; tries = tries + 1) begin
        read_value(16'h0003, pll);
        if (pll[2:0] == 3'b111)
          break;
        #(2000000);
      end
      check((pll[2:0] == 3'b111) ^ expect_shift, $sformatf("every PLL locked again at %0.1f us (PLL %h)", now_us(), pll));
    end
  endtask

  // Run every refusal and time-out of the host protocol before the traffic
  task host_path_events;
    reg [31:0] data;
    reg [31:0] previous;
    reg [31:0] written;
    reg [31:0] read_position;
    reg [7:0]  answer;
    reg [7:0]  second_answer;
    reg [15:0] address;
    time       started;
    integer    block;
    integer    index;
    integer    faults;
    integer    unread;
    integer    resets_before;
    real       waited;
    reg [15:0] unmapped [0:9];
    reg [15:0] read_only [0:8];
    reg [7:0]  junk [0:9];
    begin
      unmapped = '{16'h000f, 16'h100a, 16'h1600, 16'h1f00, 16'h2005, 16'h3005, 16'h401f, 16'h5008, 16'h601f,
                   16'h7003};
      read_only = '{16'h0000, 16'h0001, 16'h120f, 16'h2037, 16'h3000, 16'h400b, 16'h5000, 16'h600c, 16'h7001};
      junk = '{8'h00, 8'h04, 8'h3f, 8'h7f, 8'h80, 8'h81, 8'h82, 8'h83, 8'hc3, 8'hff};

      // Skip bytes that are not command codes
      host.claim;
      host.discard_pending;
      for (index = 0; index < 10; index = index + 1)
        host.put_byte(junk[index]);
      host.busy = 1'b0;
      expect_silence("ten bytes that are not command codes skipped");
      reg_read(16'h0000, data, answer);
      check(answer == expect_shift && data == 32'h4649_4353,
            $sformatf("the next command is answered for itself (IDENTITY %h, status %0d)", data, answer));

      // Answer status 3 where no unit sits
      faults = 0;
      for (block = 8; block < 16; block = block + 1) begin
        address = (block << 12) | 16'h0001;
        reg_read(address, data, answer);
        if (answer != 8'd3 + expect_shift || data != 0) begin
          faults = faults + 1;
          $display("  read of %h answered status %0d, data %h", address, answer, data);
        end
        reg_write(address, 32'hffff_ffff, answer);
        if (answer != 8'd3 + expect_shift) begin
          faults = faults + 1;
          $display("  write of %h answered status %0d", address, answer);
        end
      end
      check(faults == 0, $sformatf("reads and writes of blocks 0x8000 to 0xF000 answered status 3, read data zero (%0d off)",
                                   faults));

      // Answer status 2 at offsets that no register holds
      for (index = 0; index < 10; index = index + 1) begin
        reg_read(unmapped[index], data, answer);
        reg_write(unmapped[index], 32'hffff_ffff, second_answer);
        check(answer == 8'd2 + expect_shift && data == 0 && second_answer == 8'd2,
              $sformatf("unmapped offset %h refused with status 2 (read %0d, data %h, write %0d)", unmapped[index],
                        answer, data, second_answer));
      end

      // Refuse writes to read-only registers and keep their values
      for (index = 0; index < 9; index = index + 1) begin
        reg_read(read_only[index], previous, answer);
        reg_write(read_only[index], ~previous, answer);
        reg_read(read_only[index], data, second_answer);
        check(answer == 8'd2 + expect_shift && data == previous,
              $sformatf("write to read-only %h refused with status 2 and the value kept (%0d, %h)", read_only[index],
                        answer, data));
      end

      // Refuse the writes that a unit turns down
      reg_read(16'h2020, previous, answer);
      reg_write(16'h2020, {16{2'(CLASSES)}}, answer);
      reg_read(16'h2020, data, second_answer);
      check(answer == 8'd2 + expect_shift && data == previous,
            $sformatf("CLASS_MAP write of class %0d refused with status 2 (%0d, %h)", CLASSES, answer, data));
      write_register(16'h2002, 32'h8000_0040);
      reg_write(16'h2003, 32'd0, answer);
      write_register(16'h2002, 32'd0);
      check(answer == 8'd2 + expect_shift, $sformatf("ADDRESS_COMMAND for card 64 refused with status 2 (%0d)", answer));
      reg_write(16'h3004, 32'h7, answer);
      reg_read(16'h3004, data, second_answer);
      check(answer == 8'd2 + expect_shift && data == 0, $sformatf("ECC_INJECT of bank 3 refused with status 2 (%0d, %h)", answer, data));

      // Refuse trace settings while armed, then the readouts past the write position
      for (index = 0; index < 60; index = index + 1) begin
        read_value(TRACE_STATUS, data);
        if (data[8])
          break;
        #(10000000);
      end
      check(data[8] ^ expect_shift, $sformatf("SDRAM set up at %0.1f us", now_us()));
      write_register(TRACE_CONTROL, 32'd1);
      reg_write(16'h6004, 32'd1, answer);
      reg_read(16'h6004, data, second_answer);
      check(answer == 8'd2 + expect_shift && data == 0, $sformatf("FILTER_MASK_HIGH write while armed refused with status 2 (%0d, %h)",
                                                    answer, data));
      write_register(TRACE_CONTROL, 32'd2);
      #(12000000);
      read_value(TRACE_RING_WRITTEN, written);
      read_value(TRACE_RING_READ, read_position);
      unread = written - read_position;
      trace_read(0, answer);
      expect_silence($sformatf("trace command of 0 records answered status %0d", answer));
      check(answer == expect_shift, "a trace command of 0 records answered status 0");
      trace_read(unread + 1, answer);
      expect_silence($sformatf("trace command past the write position answered status %0d", answer));
      read_value(TRACE_RING_READ, data);
      check(answer == 8'd2 + expect_shift && data == read_position,
            $sformatf("trace command of %0d records with %0d unread refused with status 2, RING_READ kept at %0d",
                      unread + 1, unread, data));
      trace_records.delete();
      trace_read(unread, answer);
      check(answer == expect_shift && trace_records.size() == unread && unread > 0 && trace_records[0] == START_MARKER,
            $sformatf("trace command of the %0d unread records granted, the first being the start marker", unread));
      trace_records.delete();

      // Stop the board oscillator, which stops the core, fab_tx and sdram clocks
      resets_before = core_resets_seen;
      osc_running = 1'b0;
      $display("[%0.1f us] board oscillator stopped", now_us());
      #(5000000);
      reg_read(16'h0000, data, answer);
      check(answer == expect_shift && data == 32'h4649_4353, "block 0x0000 answers while the core clock is stopped");
      reg_read(16'h0003, data, answer);
      check(data[1:0] == 2'(expect_shift) && data[9:8] == 2'b11, $sformatf("PLL shows both oscillator PLLs unlocked (PLL %h)", data));
      reg_read(16'h0002, data, answer);
      check(data[6] && data[7] && data[8] && data[10] && !data[expect_shift ? 10 : 0],
            $sformatf("RESET shows eth_tx, core, fab_tx and sdram in reset (RESET %h)", data));

      // Time out a write, a read and a trace command
      timed_access(1'b1, 16'h3001, 32'd77, data, answer, waited);
      check(answer == 8'd1 && near(waited, ANSWER_TIMEOUT_US + 0.6 + 2.0 * expect_shift, 0.6),
            $sformatf("write to a stopped core answered status 1 after %0.2f us", waited));
      timed_access(1'b0, 16'h4004, 32'd0, data, answer, waited);
      check(answer == 8'd1 && data == 0 && near(waited, ANSWER_TIMEOUT_US + 0.6 + 2.0 * expect_shift, 0.6),
            $sformatf("read of a stopped core answered status 1 and zero data after %0.2f us", waited));
      started = $time;
      trace_read(1, answer);
      waited = ($time - started) / 1.0e6;
      expect_silence($sformatf("trace command with the SDRAM clock stopped answered status %0d after %0.2f us",
                               answer, waited));
      check(answer == 8'd1 && near(waited, ANSWER_TIMEOUT_US + 0.6 + 2.0 * expect_shift, 0.6),
            "trace command without a grant answered status 1");
      trace_records.delete();

      // Start the oscillator again. The next access is answered for itself, and the timed-out
      // write may or may not have been carried out after the core reset.
      osc_running = 1'b1;
      $display("[%0.1f us] board oscillator running again", now_us());
      wait_pll_lock;
      reg_read(16'h3003, data, answer);
      check(answer == 0 && data == 64 + expect_shift, $sformatf("the first access after the time-outs answered for itself (FLUSH_GAP %0d)",
                                                 data));
      wait_core_ready(100, index);
      check(index && core_resets_seen == resets_before + 1 + expect_shift,
            $sformatf("core ready again after one core reset (%0d)", core_resets_seen - resets_before));
      reg_read(16'h3001, data, answer);
      $display("  FLUSH_AGE reads %0d after the timed-out write of 77", data);
      check(answer == 0 && (data == 100 + expect_shift || data == 77 + expect_shift), "FLUSH_AGE holds its reset value or the timed-out write");
      write_register(16'h3001, 32'd100);
      write_register(16'h0003, 32'h0000_0700);

      // Count lane errors from here on, because the lanes stopped with the oscillator
      #(20000000);
      $display("  far end saw %0d code and %0d framing errors while the oscillator was stopped", code_errors,
               framing_errors);
      far_receiver.code_errors = 0;
      far_receiver.framing_errors = 0;
      far_receiver.largest_spread = 0;
    end
  endtask

  // Stop the oscillator in the middle of a readout, so the missing records become gap markers
  task host_path_checks;
    reg [31:0] records;
    reg [31:0] written;
    reg [31:0] read_position;
    reg [7:0]  header;
    reg [7:0]  answer;
    reg [7:0]  value;
    reg [63:0] record;
    reg        received;
    integer    count;
    integer    number;
    integer    index;
    integer    tries;
    integer    mismatches;
    integer    first_marker;
    integer    markers;
    time       last_record_time;
    real       gap_us;
    begin
      run_check(case_path, cells_path, "");

      write_register(TRACE_CONTROL, 32'd2);
      read_value(TRACE_RECORDS, records);
      for (tries = 0; tries < 20; tries = tries + 1) begin
        read_value(TRACE_RING_WRITTEN, written);
        if (written == records)
          break;
        #(2000000);
      end
      read_value(TRACE_RING_READ, read_position);
      count = written - read_position;
      check(written == records + expect_shift && count > 60, $sformatf("%0d records of the run wait in the ring", count));

      // Read them in one command and stop the oscillator after the twentieth record
      host.claim;
      host.discard_pending;
      host.put_byte(8'h03);
      host.put_byte(count[15:8]);
      host.put_byte(count[7:0]);
      host.get_byte(header, received);
      answer = 8'hff;
      if (received && header == 8'h83)
        host.get_byte(answer, received);
      first_marker = -1;
      markers = 0;
      mismatches = 0;
      gap_us = 0.0;
      last_record_time = $time;
      for (number = 0; number < count && received && answer == 0; number = number + 1) begin
        record = 64'd0;
        for (index = 0; index < 8 && received; index = index + 1) begin
          host.get_byte(value, received);
          record = {record[55:0], value};
        end
        if (received && record == GAP_MARKER) begin
          markers = markers + 1;
          if (first_marker < 0) begin
            first_marker = number;
            gap_us = ($time - last_record_time) / 1.0e6;
          end
        end else if (received && (first_marker >= 0 ||
                                  record != ((number == 0) ? START_MARKER :
                                             fabric_headers[trace_first_cell + number - 1 + expect_shift])))
          mismatches = mismatches + 1;
        last_record_time = $time;
        if (number == 20) begin
          osc_running = 1'b0;
          $display("[%0.1f us] board oscillator stopped after record 20 of %0d", now_us(), count);
        end
      end
      host.busy = 1'b0;
      expect_silence($sformatf("readout of %0d records answered with status %0d and %0d records", count, answer, number));
      check(answer == 0 && number == count + expect_shift && received,
            $sformatf("every one of the %0d records or its marker sent", count));
      check(first_marker > 20 && mismatches == 0 && markers == count - first_marker,
            $sformatf("records 0 to %0d equal the far end's cells, then %0d gap markers to the end (%0d off)",
                      first_marker - 1, markers, mismatches));
      check(near(gap_us, ANSWER_TIMEOUT_US + 2.0 * expect_shift, 0.5),
            $sformatf("first gap marker %0.2f us after the last record", gap_us));

      osc_running = 1'b1;
      $display("[%0.1f us] board oscillator running again", now_us());
      wait_pll_lock;
    end
  endtask

  // Follow the SDRAM commands at the device pins: rows held open, and the commands after a
  // reset of the sdram domain
  localparam time    ROW_OPEN_LIMIT   = 120000000;
  localparam [15:0]  RECORDS_DISCARDED = 16'h6013;

  reg [3:0] sdram_command;
  reg       row_open [0:3] = '{4{1'b0}};
  time      row_opened [0:3];
  time      longest_row_open = 0;
  integer   board_cycles_after_release = -1;
  integer   terminate_cycle = -1;
  integer   precharge_cycle = -1;
  integer   cke_low_in_reset = 0;
  integer   bank_number;

  task close_row(input integer bank);
    begin
      if (row_open[bank] && $time - row_opened[bank] > longest_row_open)
        longest_row_open = $time - row_opened[bank];
      row_open[bank] = 1'b0;
    end
  endtask

  always @(posedge dut.sdram_reset_n)
    if (traffic_go)
      board_cycles_after_release = 0;

  always @(posedge board_clk) begin
    sdram_command = {board_cs_n, board_ras_n, board_cas_n, board_we_n};
    if (traffic_go && !dut.sdram_reset_n && !board_cke)
      cke_low_in_reset = cke_low_in_reset + 1;
    if (board_cycles_after_release >= 0 && board_cycles_after_release < 16) begin
      board_cycles_after_release = board_cycles_after_release + 1;
      if (sdram_command != 4'b0111 && !board_cs_n) begin
        if (terminate_cycle < 0)
          terminate_cycle = (sdram_command == 4'b0110) ? board_cycles_after_release : 99;
        else if (precharge_cycle < 0)
          precharge_cycle = (sdram_command == 4'b0010 && board_a[10]) ? board_cycles_after_release : 99;
      end
    end
    if (sdram_command == 4'b0011) begin
      row_open[board_ba] = 1'b1;
      row_opened[board_ba] = $time;
    end else if (sdram_command == 4'b0010) begin
      for (bank_number = 0; bank_number < 4; bank_number = bank_number + 1)
        if (board_a[10] || board_ba == bank_number)
          close_row(bank_number);
    end
  end

  // Count the records that the SDRAM controller takes from the record FIFO before an sdram reset
  integer records_taken = 0;
  integer records_taken_before_reset = -1;

  always @(posedge dut.sdram_clock)
    if (dut.record_valid && dut.record_ready)
      records_taken = records_taken + 1;

  always @(negedge dut.sdram_reset_n)
    if (traffic_go)
      records_taken_before_reset = records_taken;

  // Count credit messages taken by the core, and compare the far end's messages with those taken
  // and those counted lost, with the far end quiet at both ends of the window
  localparam [15:0] MESSAGES_LOST = 16'h0005;

  integer messages_taken = 0;
  integer message_sent_mark [0:1];
  integer message_taken_mark [0:1];
  reg [31:0] message_lost_mark [0:1];

  always @(posedge dut.core_clk)
    if (dut.credit_valid)
      messages_taken = messages_taken + 1;

  task mark_messages(input integer which);
    begin
      far_end.link_on = 1'b0;
      wait (far_end.transmitter.waiting_count == 0 && far_end.transmitter.column == 0);
      #(2000000);
      message_sent_mark[which] = far_end.transmitter.messages_sent;
      message_taken_mark[which] = messages_taken;
      read_value(MESSAGES_LOST, message_lost_mark[which]);
      far_end.link_on = 1'b1;
    end
  endtask

  // One domain reset alone, with the trace running
  localparam [15:0] HOST_RESET       = 16'h0002;
  localparam [15:0] FABRIC_DISCARDED = 16'h5003;
  localparam [15:0] FABRIC_GOOD      = 16'h5004;
  localparam [15:0] FABRIC_BAD       = 16'h5005;
  localparam [15:0] FABRIC_DROPS     = 16'h5006;
  localparam integer HOST_DOMAIN     = 11;

  // Follow the words of each port's current frame that the core has taken
  integer port_words_in_frame [0:5] = '{6{0}};
  integer port_index;

  always @(posedge dut.core_clk)
    for (port_index = 0; port_index < 6; port_index = port_index + 1)
      if (dut.port_valid[port_index] && dut.port_ready[port_index])
        port_words_in_frame[port_index] = dut.port_data[36 * port_index + 35] ? 0 :
                                          port_words_in_frame[port_index] + 1;

  // Keep the frames that a receive domain reset cuts, and whether the core had taken part of them
  integer rx_cut_frames [$];
  integer rx_cut_taken [$];
  reg     rx_reset_asked = 1'b0;
  reg     start_on_release [0:5] = '{6{1'b0}};
  time    rx_release_time = 0;
  time    rx_first_symbol_time = 0;

  function integer rx_cut_listed(input integer frame);
    integer index;
    rx_cut_listed = 0;
    for (index = 0; index < rx_cut_frames.size(); index = index + 1)
      if (rx_cut_frames[index] == frame)
        rx_cut_listed = 1;
  endfunction

  // Watch the RGMII transmit pins, which carry idle only, and TXC around an eth_tx reset
  integer tx_pin_faults = 0;
  integer txc_edges_in_reset = 0;
  time    last_txc_edge = 0;
  time    eth_tx_release = 0;
  time    longest_txc_period = 0;

  always @(rgmii_tx_ctl or rgmii_txd)
    if (board_reset_n && (rgmii_tx_ctl != 6'd0 || rgmii_txd != 24'd0))
      tx_pin_faults = tx_pin_faults + 1;

  always @(posedge dut.eth_tx_reset_n)
    eth_tx_release = $time;

  always @(posedge rgmii_txc[0]) begin
    if (scenario == "reset_alone" && reset_domain == 6 && !dut.eth_tx_reset_n && traffic_go)
      txc_edges_in_reset = txc_edges_in_reset + 1;
    if (eth_tx_release != 0 && $time - eth_tx_release < 1000000 && $time - last_txc_edge > longest_txc_period)
      longest_txc_period = $time - last_txc_edge;
    last_txc_edge = $time;
  end

  // Count cell beats taken by the fabric side while its domain is in reset,
  // from the third core edge of the reset, once the cell FIFO's core side
  // has taken it. The domain takes the request on its fourth fab_sclk edge,
  // where the lane pairs' reset copies fall, so the edges are counted from
  // there. The netlist build has no copies by name and counts from the
  // request.
  integer fabric_beats_in_reset = 0;
  integer fab_tx_reset_edges = 0;
  time    fab_tx_release = 0;
  time    first_beat_after_release = 0;
`ifndef NETLIST
  wire    fab_tx_in_reset = !(&dut.fabric.group_reset_n);
`else
  wire    fab_tx_in_reset = !dut.fab_tx_reset_n;
`endif

  always @(posedge dut.fab_tx_reset_n)
    if (traffic_go) begin
      fab_tx_release = $time;
      first_beat_after_release = 0;
    end

  always @(posedge dut.core_clk) begin
    fab_tx_reset_edges = fab_tx_in_reset ? fab_tx_reset_edges + 1 : 0;
    if (dut.cell_valid && dut.cell_ready) begin
      if (fab_tx_in_reset && board_reset_n && fab_tx_reset_edges >= 3)
        fabric_beats_in_reset = fabric_beats_in_reset + 1;
      if (fab_tx_release != 0 && first_beat_after_release == 0)
        first_beat_after_release = $time;
    end
  end

  // Offer a credit message in the first column after a crd_rx reset
  integer release_messages = 0;

  always @(posedge dut.crd_rx_reset_n)
    if (scenario == "reset_alone" && reset_domain == 9 && traffic_go) begin
      far_end.transmitter.send_message(far_end.epoch, far_end.synced, 2'd0, 6'd2, far_end.base[4] + far_end.freed[4]);
      release_messages = release_messages + 1;
    end

  // Note whether a readout request waits when the sdram domain leaves reset
  reg  request_at_sdram_release = 1'b0;
  time sdram_release = 0;

  integer records_before_sdram_reset = 0;

  always @(negedge dut.sdram_reset_n)
    if (traffic_go)
      records_before_sdram_reset = memory.words_written / 4;

  always @(posedge dut.sdram_reset_n)
    if (traffic_go) begin
      request_at_sdram_release = dut.trace_request;
      sdram_release = $time;
    end

  // Write one domain's RESET bit and wait until the domain is out of reset
  task domain_reset_pulse(input integer domain, input integer queue_trace);
    reg [31:0] data;
    reg [7:0]  answer;
    integer    tries;
    begin
      reg_write(HOST_RESET, 32'd1 << domain, answer);
      check(answer == expect_shift, $sformatf("reset of domain %0d written from the host in mid-traffic at %0.1f us",
                                              domain, now_us()));
      if (queue_trace) begin
        trace_records.delete();
        trace_read(1, answer);
        check(answer == 8'd2 + expect_shift && request_at_sdram_release,
              $sformatf("trace command queued behind the sdram reset answered status %0d at once (request %0s at the release)",
                        answer, request_at_sdram_release ? "waiting" : "not waiting"));
        trace_records.delete();
      end else begin
        reg_read(HOST_RESET, data, answer);
        check(data[domain] ^ expect_shift, $sformatf("RESET shows domain %0d in reset (%h)", domain, data));
      end
      data = 32'hffff_ffff;
      for (tries = 0; tries < 50 && data[domain]; tries = tries + 1)
        reg_read(HOST_RESET, data, answer);
      check(data[domain] == expect_shift, $sformatf("domain %0d out of reset at %0.1f us", domain, now_us()));
    end
  endtask

  // Reset the host domain in the middle of a readout answer, with a command waiting at the release
  localparam integer CRD_RX_DOMAIN = 9;

  reg [31:0] host_read_after_reset = 32'd0;
  reg [31:0] lost_before_host_reset = 32'd0;
  reg        host_clock_stop = 1'b0;

  initial
    host_clock_stop = $test$plusargs("host_clock_stop");
  integer    interrupted_records = 0;

  task host_reset_events;
    reg [31:0] written;
    reg [31:0] read_position;
    reg [7:0]  header;
    reg [7:0]  answer;
    reg [7:0]  value;
    reg [63:0] record;
    reg        received;
    integer    count;
    integer    index;
    integer    stale;
    integer    tail_at_reset;
    integer    edges;
    integer    mismatches;
    integer    tries;
    reg [31:0] lost_after;
    begin
      // Lose credit messages to crd_rx resets first, so MESSAGES_LOST holds a count through the host reset
      #(10000000);
      for (tries = 0; tries < 16 && lost_before_host_reset == 0; tries = tries + 1) begin
        wait (dut.credit_link_up);
        #(1000000 + tries * 61000);
        domain_reset_pulse(CRD_RX_DOMAIN, 0);
        #(5000000);
        read_value(MESSAGES_LOST, lost_before_host_reset);
      end
      $display("[%0.1f us] MESSAGES_LOST %0d after %0d crd_rx resets", now_us(), lost_before_host_reset, tries);

      // Wait for the records, which come later when a crd_rx reset retrains the credit lanes
      #(longint'(reset_after_us) * 1000000);
      count = 0;
      for (tries = 0; tries < 10 && count <= 40 + 1000 * expect_shift; tries = tries + 1) begin
        if (tries != 0)
          #(10000000);
        read_value(TRACE_RING_WRITTEN, written);
        read_value(TRACE_RING_READ, read_position);
        count = written - read_position;
      end
      check(count > 40 + 1000 * expect_shift, $sformatf("%0d records wait in the ring before the host reset", count));

      // Take ten records of a longer answer, then reset the host domain
      host.claim;
      host.discard_pending;
      host.put_byte(8'h03);
      host.put_byte(count[15:8]);
      host.put_byte(count[7:0]);
      host.get_byte(header, received);
      host.get_byte(answer, received);
      mismatches = 0;
      for (interrupted_records = 0; interrupted_records < 10; interrupted_records = interrupted_records + 1) begin
        record = 64'd0;
        for (index = 0; index < 8; index = index + 1) begin
          host.get_byte(value, received);
          record = {record[55:0], value};
        end
        if (record != ((read_position + interrupted_records == 0) ? START_MARKER :
                       fabric_headers[trace_first_cell + read_position + interrupted_records - 1 + expect_shift]))
          mismatches = mismatches + 1;
      end
      check(header == 8'h83 && answer == 0 && mismatches == 0,
            $sformatf("readout of %0d records granted and its first ten records equal the far end's cells", count));
      // Stop usb_clk, so the host PLL loses lock, or force the host reset
      @(posedge usb_clk);
      #(3000);
      if (host_clock_stop)
        host.clock_on = 1'b0;
      else
        force dut.resets.host_reset_n = 1'b0;
      tail_at_reset = host.from_tail;
      $display("[%0.1f us] host domain reset in the middle of the readout%0s", now_us(),
               host_clock_stop ? ", usb_clk stopped" : "");

      // Queue a read while the bridge is in reset, so it waits in the chip at the release
      #(1000000);
      check(host.from_tail == tail_at_reset + expect_shift && usb_rd_n && usb_wr_n && usb_oe_n && !dut.host_reset_n,
            "no answer byte leaves while the host domain is in reset, RD#, WR# and OE# high");
      host.put_byte(8'h02);
      host.put_byte(8'h00);
      host.put_byte(8'h00);
      #(1000000);
      if (host_clock_stop) begin
        host.clock_on = 1'b1;
        wait (dut.host_reset_n);
        $display("[%0.1f us] host PLL locked again and the host domain released", now_us());
      end else begin
        @(posedge usb_clk);
        #(3000);
        release dut.resets.host_reset_n;
      end
      for (edges = 0; edges < 8 && usb_oe_n; edges = edges + 1)
        @(posedge usb_clk);
      check(edges <= 3 - 3 * expect_shift, $sformatf("bridge turns to the waiting command %0d host cycles after the release",
                                                 edges));

      // Drop the bytes of the lost answer that the chip already held, then take the read's answer
      stale = tail_at_reset - host.from_head;
      host.from_head = tail_at_reset;
      host.get_byte(header, received);
      host.get_byte(answer, received);
      host_read_after_reset = 32'd0;
      for (index = 0; index < 4; index = index + 1) begin
        host.get_byte(value, received);
        host_read_after_reset = {host_read_after_reset[23:0], value};
      end
      #(2000000);
      check(header == 8'h82 && answer == 0 && host_read_after_reset == 32'h4649_4353 &&
            host.from_tail == host.from_head + expect_shift,
            $sformatf("command waiting at the release answered alone (%h, status %0d, IDENTITY %h), the lost answer ended after %0d more bytes",
                      header, answer, host_read_after_reset, stale));
      host.busy = 1'b0;

      // Only the board reset clears MESSAGES_LOST
      read_value(MESSAGES_LOST, lost_after);
      check(lost_before_host_reset != 0 && lost_after == lost_before_host_reset + expect_shift,
            $sformatf("non-zero MESSAGES_LOST kept through the host reset (%0d before, %0d after)",
                      lost_before_host_reset, lost_after));
    end
  endtask

  // Stop usb_clk while the host domain holds a domain reset, or in the middle of a command
  reg     host_clock_rx0_reset = 1'b0;
  reg     host_clock_watch = 1'b0;
  string  host_clock_case = "hold";

  initial
    void'($value$plusargs("host_clock_case=%s", host_clock_case));

  always @(negedge dut.rx_reset_n[0])
    if (host_clock_watch)
      host_clock_rx0_reset = 1'b1;

  // Compare what the router takes with the request that the bridge raised
  reg        host_request_watch = 1'b0;
  reg [48:0] host_request_held;
  reg [48:0] host_request_taken = 49'd0;
  integer    host_request_changes = 0;

  always @(posedge dut.core_clk)
    if (host_request_watch && dut.router.state == 2'd0 && dut.router.request_sync) begin
      host_request_taken = {dut.bridge_write, dut.bridge_addr, dut.bridge_wdata};
      if (host_request_taken != host_request_held)
        host_request_changes = host_request_changes + 1;
    end

  realtime sdram_reset_rose = 0;

  always @(posedge dut.sdram_reset_n)
    sdram_reset_rose = $realtime;

  task host_clock_events;
    reg [7:0]  header;
    reg [7:0]  answer;
    reg [7:0]  value;
    reg [31:0] data;
    reg        received;
    realtime   fell;
    realtime   rose;
    integer    index;
    integer    extra;
    reg        resynchronized;
    begin
      host.claim;
      host.discard_pending;
      if (host_clock_case == "hold") begin
        // Reset the sdram domain from the host and take the answer
        host.put_byte(8'h01);
        host.put_byte(8'h00);
        host.put_byte(8'h02);
        host.put_byte(8'h00);
        host.put_byte(8'h00);
        host.put_byte(8'h04);
        host.put_byte(8'h00);
        wait (!dut.sdram_reset_n);
        fell = $realtime;
        host.get_byte(header, received);
        host.get_byte(answer, received);
        check(header == 8'h81 && answer == 8'd0,
              $sformatf("sdram reset written from the host (%h, status %0d)", header, answer));

        // Stop usb_clk inside the hold, so the host PLL loses lock
        @(posedge usb_clk);
        #(3000);
        host.clock_on = 1'b0;
        $display("[%0.1f us] usb_clk stopped %0.2f us into the sdram reset", now_us(), ($realtime - fell) / 1.0e6);
        #(2000000);
        host.clock_on = 1'b1;
        wait (dut.host_reset_n);
        $display("[%0.1f us] host PLL locked again and the host domain released", now_us());
        wait (sdram_reset_rose > fell);
        rose = sdram_reset_rose;
        $display("  sdram reset held %0.2f us", (rose - fell) / 1.0e6);
        check((rose - fell) >= 64 * 16667, "sdram reset held for the 64 host cycles (1.07 us) of its RESET write");
      end else if (host_clock_case == "request") begin
        // Write FLUSH_AGE and stop usb_clk on the edge that raises the request to the core
        host.put_byte(8'h01);
        host.put_byte(8'h30);
        host.put_byte(8'h01);
        host.put_byte(8'h00);
        host.put_byte(8'h00);
        host.put_byte(8'h00);
        host.put_byte(8'h64);
        @(posedge dut.bridge_request);
        host.clock_on = 1'b0;
        host_request_held = {dut.bridge_write, dut.bridge_addr, dut.bridge_wdata};
        host_request_watch = 1'b1;
        $display("[%0.1f us] usb_clk stopped as the bridge raised a write of %h to %h", now_us(),
                 dut.bridge_wdata, dut.bridge_addr);
        #(2000000);
        host_request_watch = 1'b0;
        host.clock_on = 1'b1;
        wait (dut.host_reset_n);
        $display("[%0.1f us] host PLL locked again and the host domain released", now_us());
        $display("  the router took write %0d, address %h, data %h (%0d changed fields seen)", host_request_taken[48],
                 host_request_taken[47:32], host_request_taken[31:0], host_request_changes);
        check(host_request_changes == 0, "register address, data and write held while the core sees the request");
        #(2000000);
        host.from_head = host.from_tail;
      end else begin
        // Send the first three bytes of a CLOCKS write of 0x01000200 and let the bridge take them
        host_clock_watch = 1'b1;
        host.put_byte(8'h01);
        host.put_byte(8'h00);
        host.put_byte(8'h04);
        wait (host.to_head == host.to_tail);
        @(posedge usb_clk);
        #(3000);
        host.clock_on = 1'b0;
        $display("[%0.1f us] usb_clk stopped after the bridge took three bytes of a write", now_us());

        // Queue the rest of the write, restart the clock, then read VERSION as the host gives up on the write
        #(1000000);
        host.put_byte(8'h01);
        host.put_byte(8'h00);
        host.put_byte(8'h02);
        host.put_byte(8'h00);
        #(1000000);
        host.clock_on = 1'b1;
        wait (dut.host_reset_n);
        $display("[%0.1f us] host PLL locked again and the host domain released", now_us());
        #(5000000);
        host.put_byte(8'h02);
        host.put_byte(8'h00);
        host.put_byte(8'h01);

        // Resynchronize as the host protocol asks when no answer comes
        host.get_byte(header, received);
        resynchronized = !received;
        if (!received) begin
          $display("[%0.1f us] no answer to the read, sending the sync bytes and the read again", now_us());
          host.from_head = host.from_tail;
          for (index = 0; index < 7; index = index + 1)
            host.put_byte(8'hff);
          host.put_byte(8'h02);
          host.put_byte(8'h00);
          host.put_byte(8'h01);
        end else
          host.from_head = host.from_head - 1;

        // Take every answer byte, the cut write's answer allowed ahead of the read's
        #(5000000);
        host_clock_watch = 1'b0;
        host.get_byte(header, received);
        extra = 0;
        if (received && header == 8'h81) begin
          host.get_byte(answer, received);
          extra = 2;
          host.get_byte(header, received);
        end
        host.get_byte(answer, received);
        data = 32'd0;
        for (index = 0; index < 4 && received; index = index + 1) begin
          host.get_byte(value, received);
          data = {data[23:0], value};
        end
        $display("  answer %h, status %0d, data %h, received %0d, %0d bytes of the cut write's answer before it%0s",
                 header, answer, data, received, extra, resynchronized ? ", after the sync bytes" : "");
        check(received && header == 8'h82 && answer == 8'd0 && data == 32'h0001_0000,
              "read of VERSION after the restart answered with VERSION");
        check(!host_clock_rx0_reset, "no domain reset that the host did not write (rx0 untouched)");
        host.from_head = host.from_tail;
      end
      host.busy = 1'b0;
    end
  endtask

  // Run the reset of the chosen domain beside the traffic
  task reset_alone_events;
    integer cut;
    integer taken;
    begin
      read_value(16'h4017, resyncs_at_start);
      if (reset_domain < 6) begin
        for (cut = 0; cut < 2; cut = cut + 1) begin
          wait (rx_reset_asked);
          if (rx_cut_words > 0)
            rx_reset_in_frame(reset_domain);
          else
            domain_reset_pulse(reset_domain, 0);
          rx_reset_asked = 1'b0;
        end
        taken = 0;
        for (cut = 0; cut < rx_cut_taken.size(); cut = cut + 1)
          taken = taken + rx_cut_taken[cut];
        expected_good[reset_domain] = expected_good[reset_domain] - 2;
        expected_bad[reset_domain] = expected_bad[reset_domain] + taken;
        $display("  port %0d: %0d cut frames, %0d of them partly taken by the core and counted bad", reset_domain,
                 rx_cut_frames.size(), taken);
        if (rx_cut_words > 0)
          rx_cut_short_checks(reset_domain);
      end else if (reset_domain == HOST_DOMAIN) begin
        host_reset_events;
      end else begin
        #(longint'(reset_after_us) * 1000000);
        if (reset_domain == 8)
          far_end.new_epoch();
        if (reset_domain == 9)
          mark_messages(0);
        domain_reset_pulse(reset_domain, reset_domain == 10);
        if (reset_domain == 9) begin
          #(5000000);
          mark_messages(1);
        end

        // Measure the skew again once the lanes have settled after a fab_tx reset
        if (reset_domain == 8) begin
          #(20000000);
          $display("  lane spread %0d UI while the lanes restarted, measured again from %0.1f us", largest_spread,
                   now_us());
          far_receiver.largest_spread = 0;
        end
      end
    end
  endtask

  // Cut a frame under a receive domain reset before the core has 64 bytes of it
  integer rx_cut_words = 0;
  integer rx_cut_lengths [$];
  integer rx_cut_errors [$];
  integer rx_cut_count [0:5] = '{6{0}};
  reg     rx_cut_open [0:5] = '{6{1'b0}};
  integer rx_cut_port;

  initial
    void'($value$plusargs("rx_cut_words=%d", rx_cut_words));

  // Take the length of each cut frame from its words as the core takes them
  always @(posedge dut.core_clk)
    for (rx_cut_port = 0; rx_cut_port < 6; rx_cut_port = rx_cut_port + 1)
      if (dut.port_valid[rx_cut_port] && dut.port_ready[rx_cut_port]) begin
        rx_cut_count[rx_cut_port] = rx_cut_count[rx_cut_port] + 1;
        if (dut.port_data[36 * rx_cut_port + 35]) begin
          if (rx_cut_open[rx_cut_port]) begin
            rx_cut_lengths.push_back(4 * (rx_cut_count[rx_cut_port] - 1) +
                                     dut.port_data[36 * rx_cut_port + 32 +: 2] + 1);
            rx_cut_errors.push_back(dut.port_data[36 * rx_cut_port + 34]);
          end
          rx_cut_open[rx_cut_port] = 1'b0;
          rx_cut_count[rx_cut_port] = 0;
        end
      end

  // Queue the RESET write without its last byte, then send that byte once the core has taken the chosen
  // words of the frame. A whole write takes longer than a 64-byte frame lasts.
  task rx_reset_in_frame(input integer domain);
    reg [31:0] data;
    reg [7:0]  header;
    reg [7:0]  answer;
    reg        received;
    integer    tries;
    integer    words;
    begin
      data = 32'd1 << domain;
      host.claim;
      host.discard_pending;
      host.put_byte(8'h01);
      host.put_byte(HOST_RESET[15:8]);
      host.put_byte(HOST_RESET[7:0]);
      host.put_byte(data[31:24]);
      host.put_byte(data[23:16]);
      host.put_byte(data[15:8]);
      wait (port_words_in_frame[domain] >= rx_cut_words);
      host.put_byte(data[7:0]);
      wait (!dut.rx_reset_n[domain]);
      words = port_words_in_frame[domain];
      rx_cut_open[domain] = words > 0;
      host.get_byte(header, received);
      answer = 8'hff;
      if (received && header == 8'h81)
        host.get_byte(answer, received);
      host.busy = 1'b0;
      check(received && answer == expect_shift,
            $sformatf("reset of domain %0d written from the host after the core took %0d words of the frame at %0.1f us",
                      domain, words, now_us()));
      data = 32'hffff_ffff;
      for (tries = 0; tries < 50 && data[domain]; tries = tries + 1)
        reg_read(HOST_RESET, data, answer);
      check(data[domain] == expect_shift, $sformatf("domain %0d out of reset at %0.1f us", domain, now_us()));
    end
  endtask

  // Every cut must reach the core as a frame of 4 to 60 bytes ending in error, or the case tests nothing
  task rx_cut_short_checks(input integer domain);
    integer index;
    integer short_cuts;
    begin
      short_cuts = 0;
      for (index = 0; index < rx_cut_lengths.size(); index = index + 1) begin
        $display("  cut frame %0d reached the core as %0d bytes %0s", index, rx_cut_lengths[index],
                 rx_cut_errors[index] ? "ending in the error word" : "without error");
        if (rx_cut_errors[index] && rx_cut_lengths[index] >= 4 && rx_cut_lengths[index] < 64)
          short_cuts = short_cuts + 1;
      end
      check(short_cuts == 2 + expect_shift && rx_cut_lengths.size() == 2,
            $sformatf("both cuts of port %0d ended a frame of fewer than 64 bytes with the error word (%0d of %0d)",
                      domain, short_cuts, rx_cut_lengths.size()));
    end
  endtask

  // Stop the capture and fetch every unread record
  task trace_fetch(output integer first_record);
    reg [31:0] records;
    reg [31:0] written;
    reg [31:0] previous;
    reg [31:0] read_position;
    reg [7:0]  answer;
    integer    left;
    integer    count;
    integer    tries;
    begin
      write_register(TRACE_CONTROL, 32'd2);
      read_value(TRACE_RECORDS, records);
      previous = 32'hffff_ffff;
      for (tries = 0; tries < 20; tries = tries + 1) begin
        read_value(TRACE_RING_WRITTEN, written);
        if (written == records || written == previous)
          break;
        previous = written;
        #(2000000);
      end
      read_value(TRACE_RING_READ, read_position);
      first_record = read_position;
      trace_records.delete();
      left = written - read_position;
      while (left > 0) begin
        count = (left > TRACE_CHUNK) ? TRACE_CHUNK : left;
        trace_read(count, answer);
        if (answer != 8'd0)
          trace_faults = trace_faults + 1;
        left = left - count;
      end
      $display("[%0.1f us] trace: RECORDS %0d, RING_WRITTEN %0d, records %0d to %0d fetched", now_us(), records,
               written, read_position, read_position + trace_records.size() - 1);
      check(trace_faults == 0 && trace_records.size() == written - read_position + expect_shift,
            $sformatf("every unread record fetched over the USB FIFO (%0d)", trace_records.size()));
    end
  endtask

  // Compare the fetched records with the far end's cells since the arm, record by record
  task trace_compare_exact(input integer first_record, input string what);
    integer index;
    integer number;
    integer mismatches;
    reg [63:0] expected;
    begin
      mismatches = 0;
      for (index = 0; index < trace_records.size(); index = index + 1) begin
        number = first_record + index;
        expected = (number == 0) ? START_MARKER : fabric_headers[trace_first_cell + number - 1 + expect_shift];
        if (trace_records[index] != expected) begin
          if (mismatches < 5)
            $display("  record %0d is %h, expected %h", number, trace_records[index], expected);
          mismatches = mismatches + 1;
        end
      end
      check(mismatches == 0 && first_record + trace_records.size() == fabric_headers.size() - trace_first_cell + 1,
            $sformatf("%0s: records %0d to %0d equal the far end's %0d cells since the arm (%0d off)", what, first_record,
                      first_record + trace_records.size() - 1, fabric_headers.size() - trace_first_cell, mismatches));
    end
  endtask

  // Find the one run of traced cells that never reached the far end
  integer traced_not_received = -1;

  task trace_compare_gap;
    integer index;
    integer start;
    integer gap;
    integer received;
    integer mismatches;
    begin
      received = fabric_headers.size() - trace_first_cell;
      gap = trace_records.size() - 1 - received;
      start = 0;
      while (start < received && 1 + start < trace_records.size() &&
             trace_records[1 + start] == fabric_headers[trace_first_cell + start])
        start = start + 1;
      mismatches = 0;
      for (index = start; index < received; index = index + 1)
        if (gap < 0 || 1 + index + gap >= trace_records.size() ||
            trace_records[1 + index + gap] != fabric_headers[trace_first_cell + index])
          mismatches = mismatches + 1;
      traced_not_received = gap;
      check(trace_records.size() > 0 && trace_records[0] == START_MARKER && mismatches == expect_shift && gap >= 0,
            $sformatf("far end's %0d cells are the %0d traced ones less one run of %0d from record %0d (%0d off)",
                      received, trace_records.size() - 1, gap, start + 1, mismatches));
    end
  endtask

  // Check what a reset of one domain alone left behind
  task reset_alone_checks;
    reg [31:0] value;
    reg [31:0] lost;
    reg [31:0] discarded;
    reg [31:0] written;
    integer    first_record;
    integer    first_header;
    integer    head_markers;
    integer    index;
    integer    position;
    integer    markers;
    integer    marker_count;
    integer    received;
    integer    mismatches;
    begin
      read_value(16'h4017, value);
      check(core_resets_seen == expect_shift, $sformatf("no core reset for the reset of domain %0d", reset_domain));
      if (reset_domain == 8)
        check(value == resyncs_at_start + 1 + expect_shift,
              $sformatf("one resynchronization after the fab_tx reset (RESYNCS %0d to %0d)", resyncs_at_start, value));
      else
        check(value == resyncs_at_start + expect_shift,
              $sformatf("no resynchronization (RESYNCS %0d to %0d)", resyncs_at_start, value));

      if (reset_domain < 6) begin
        $display("  first preamble symbol sampled %0.1f ns after the receive domain left reset",
                 (rx_first_symbol_time + 2000 - rx_release_time) / 1000.0);
        check(rx_first_symbol_time + 2000 > rx_release_time &&
              rx_first_symbol_time + 2000 - rx_release_time <= 8100 - 8000 * expect_shift,
              "the frame after the first cut starts on the first receive clock edge after the reset");
        write_check_case({cells_path, ".case"}, 5);
        trace_fetch(first_record);
        trace_compare_exact(first_record, "trace after two receive domain resets");
        run_check({cells_path, ".case"}, cells_path, "");
      end else if (reset_domain == 6) begin
        $display("  %0d TXC edges while eth_tx was in reset, longest TXC period around the release %0.2f ns",
                 txc_edges_in_reset, longest_txc_period / 1000.0);
        check(txc_edges_in_reset > 100 && longest_txc_period <= 8100 - 8000 * expect_shift,
              "TXC kept running through the eth_tx reset and its first cycles after it");
        check(tx_pin_faults == expect_shift, $sformatf("TX_CTL and TXD of every port low throughout (%0d changes)",
                                                        tx_pin_faults));
        trace_fetch(first_record);
        trace_compare_exact(first_record, "trace after the eth_tx reset");
        run_check(case_path, cells_path, "");
      end else if (reset_domain == 8) begin
        $display("  first cell beat taken %0.1f ns after the fab_tx reset ended", (first_beat_after_release -
                 fab_tx_release) / 1000.0);
        check(fabric_beats_in_reset == expect_shift && first_beat_after_release > fab_tx_release,
              $sformatf("no cell beat taken from the third core edge of the fab_tx reset (%0d), beats taken again after it",
                        fabric_beats_in_reset));
        trace_fetch(first_record);
        trace_compare_gap;
        read_value(FABRIC_DISCARDED, value);
        check(value == traced_not_received + expect_shift,
              $sformatf("fabric CELLS_DISCARDED %0d counts the %0d traced cells that never reached the far end", value,
                        traced_not_received));
        run_check(case_path, cells_path, "--allow-lost --allow-gaps");
      end else if (reset_domain == 9) begin
        read_value(FABRIC_DROPS, value);
        check(value == 1 + expect_shift, $sformatf("LINK_DROPS counts the one fall of the credit link (%0d)", value));
        read_value(FABRIC_GOOD, value);
        read_value(FABRIC_BAD, lost);
        $display("  far end sent %0d messages, %0d of them in the first column after the reset; %0d good, %0d bad",
                 far_end.transmitter.messages_sent, release_messages, value, lost);
        $display("  around the crd_rx reset: %0d messages sent, %0d taken by the core, MESSAGES_LOST %0d",
                 message_sent_mark[1] - message_sent_mark[0], message_taken_mark[1] - message_taken_mark[0],
                 message_lost_mark[1] - message_lost_mark[0]);
        check((message_sent_mark[1] - message_sent_mark[0] >= message_taken_mark[1] - message_taken_mark[0] +
               message_lost_mark[1] - message_lost_mark[0] &&
               message_sent_mark[1] - message_sent_mark[0] > message_taken_mark[1] - message_taken_mark[0]) ^ expect_shift,
              "messages lost to the crd_rx reset, those counted in MESSAGES_LOST among them");
        trace_fetch(first_record);
        trace_compare_exact(first_record, "trace after the crd_rx reset");
        run_check(case_path, cells_path, "");
      end else if (reset_domain == 10) begin
        trace_fetch(first_record);
        read_value(TRACE_LOST, lost);

        // The ring starts again without a start marker. Every header must follow the one before it
        // at the far end, except that a lost-records marker skips as many as it counts.
        markers = 0;
        marker_count = 0;
        mismatches = 0;
        position = -1;
        first_header = -1;
        for (index = 0; index < trace_records.size(); index = index + 1) begin
          if (trace_records[index][63:56] == 8'hc0) begin
            markers = markers + 1;
            marker_count = marker_count + trace_records[index][31:0];
            if (position >= 0)
              position = position + trace_records[index][31:0];
          end else if (position < 0) begin
            for (position = trace_first_cell; position < fabric_headers.size(); position = position + 1)
              if (fabric_headers[position] == trace_records[index])
                break;
            first_header = position - trace_first_cell;
            head_markers = marker_count;
            position = position + 1;
          end else begin
            if (position >= fabric_headers.size() || trace_records[index] != fabric_headers[position])
              mismatches = mismatches + 1;
            position = position + 1;
          end
        end
        $display("  ring after the sdram reset: %0d records, %0d markers counting %0d (%0d ahead of the first header), first header is cell %0d since the arm; LOST %0d",
                 trace_records.size(), markers, marker_count, head_markers, first_header, lost);
        $display("  %0d records written to the SDRAM before the reset, %0d cells since the arm", records_before_sdram_reset,
                 fabric_headers.size() - trace_first_cell);
        check(first_header >= 0 && mismatches == expect_shift && position == fabric_headers.size(),
              $sformatf("ring after the sdram reset holds every cell from cell %0d to the last, gaps only at markers (%0d off)",
                        first_header, mismatches));
        check(marker_count == lost + expect_shift, $sformatf("lost-records markers add up to LOST (%0d of %0d)", marker_count,
                                                             lost));
        read_value(TRACE_RECORDS, value);
        read_value(RECORDS_DISCARDED, discarded);
        read_value(TRACE_RING_WRITTEN, written);
        $display("  RECORDS %0d, RECORDS_DISCARDED %0d, RING_WRITTEN %0d, %0d records taken by the controller before the reset",
                 value, discarded, written, records_taken_before_reset);
        check(value - discarded == records_taken_before_reset + written + expect_shift && discarded > 0,
              "RECORDS - RECORDS_DISCARDED equals the records the controller took, before the reset and since");
        check(value - written == first_header - head_markers + 1 + expect_shift,
              $sformatf("records pushed before the reset (%0d) end where the ring starts again, less the cells lost while closed",
                        value - written));
        $display("  after the sdram reset: BURST TERMINATE in board cycle %0d, PRECHARGE ALL in cycle %0d; longest row open %0.2f us",
                 terminate_cycle, precharge_cycle, longest_row_open / 1.0e6);
        check(terminate_cycle >= 1 && terminate_cycle <= 4 && precharge_cycle == terminate_cycle + 2 + expect_shift &&
              cke_low_in_reset == 0,
              "CKE high through the sdram reset, then BURST TERMINATE as the first command and PRECHARGE ALL two cycles later");
        check(longest_row_open <= ROW_OPEN_LIMIT / (1 + 100 * expect_shift),
              "no SDRAM row open longer than the largest tRAS of 120 us");
        check(memory.setups == 2 + expect_shift, $sformatf("SDRAM set up again after the sdram reset (%0d set-ups)",
                                                           memory.setups));
        run_check(case_path, cells_path, "");
      end else if (reset_domain == HOST_DOMAIN) begin
        trace_fetch(first_record);
        trace_compare_exact(first_record, "trace read after the host reset");
        run_check(case_path, cells_path, "");
      end
    end
  endtask

  // Core reset with an MDIO frame under way and the trace running
  reg     core_reset_extras = 1'b0;
  integer sweep_transfers = 0;
  integer sweep_offers = 0;
  integer cycles_since_core_release = 0;
  integer core_reset_headers = 0;

  initial
    core_reset_extras = $test$plusargs("core_reset_extras");

  // Count bridge words offered and taken while the core sweeps its tables after a reset
  always @(posedge dut.core_clk)
    if (!dut.core_reset_n)
      cycles_since_core_release = 0;
    else begin
      if (traffic_go && cycles_since_core_release < 1025) begin
        sweep_offers = sweep_offers + $countones(dut.port_valid);
        sweep_transfers = sweep_transfers + $countones(dut.port_valid & dut.port_ready);
      end
      cycles_since_core_release = cycles_since_core_release + 1;
    end

  // Start an MDIO read and hold the PHY in reset, so the core reset has both to undo
  task core_reset_prepare;
    reg [7:0] answer;
    begin
      mark_messages(0);
      write_register(MDIO_PHY_RESET, 32'd1);
      reg_write(MDIO_COMMAND, {5'd0, 1'b0, PHY_ADDRESS, 5'd2, 16'd0}, answer);
      check(answer == expect_shift && !phy_reset_n, "MDIO read started and PHY reset pin low before the core reset");
      #(16000000);
    end
  endtask

  // Check what the core reset cleared, while the sweep runs
  task core_reset_extra_checks;
    reg [31:0] data;
    reg [31:0] records;
    reg [31:0] match_count;
    reg [31:0] drops;
    reg [31:0] bad;
    time       started;
    begin
      started = $time;
      check(mdc === 1'b0 && mdio === 1'b1 && phy_reset_n === !expect_shift,
            "the core reset released MDIO, stopped MDC and raised the PHY reset pin");
      reg_read(MDIO_STATUS, data, bad[7:0]);
      reg_read(MDIO_PHY_RESET, records, bad[7:0]);
      check(data == 0 && records == expect_shift, $sformatf("MDIO STATUS %h and PHY_RESET %h cleared by the core reset",
                                                            data, records));
      reg_read(TRACE_STATUS, data, bad[7:0]);
      reg_read(TRACE_RECORDS, records, bad[7:0]);
      reg_read(TRACE_MATCHES, match_count, bad[7:0]);
      check(data[2:0] == 3'(expect_shift) && records == 0 && match_count == 0,
            $sformatf("trace capture idle with RECORDS %0d and MATCHES %0d after the core reset (state %0d)", records,
                      match_count, data[2:0]));
      reg_read(FABRIC_DROPS, drops, bad[7:0]);
      reg_read(FABRIC_BAD, bad, data[7:0]);
      check(drops == expect_shift && bad == 0, $sformatf("fabric LINK_DROPS %0d and MESSAGES_BAD %0d cleared by the core reset",
                                                         drops, bad));
      core_reset_headers = fabric_headers.size();
      phy.close_frame;
      check(phy.frames_aborted == 1 + expect_shift,
            $sformatf("PHY saw the frame under way cut short after %0d preamble ones (%0d cut)",
                      phy.frame_preamble[(phy.frames + 63) % 64], phy.frames_aborted));

      // Let frames reach the bridge FIFOs through the sweep before the sources stop
      while ($time - started < 25000000)
        #(1000000);
      mark_messages(1);
      $display("  around the core reset: %0d credit messages sent, %0d taken by the core, MESSAGES_LOST %0d",
               message_sent_mark[1] - message_sent_mark[0], message_taken_mark[1] - message_taken_mark[0],
               message_lost_mark[1] - message_lost_mark[0]);
      check(message_sent_mark[1] - message_sent_mark[0] == message_taken_mark[1] - message_taken_mark[0] +
            message_lost_mark[1] - message_lost_mark[0] + expect_shift &&
            message_lost_mark[1] != message_lost_mark[0],
            "every credit message sent around the core reset was taken by the core or counted in MESSAGES_LOST");
      $display("  %0d bridge words offered and %0d taken in the 1,025 cycles of the sweep", sweep_offers,
               sweep_transfers);
      check(sweep_offers > 0 && sweep_transfers == expect_shift,
            "no bridge word taken while the core sweeps its tables");
    end
  endtask

  // After a core reset the ring holds the records written before it, which the far end saw. A write
  // burst under way at the reset is cut, and its last places, up to 31 of a 32-record burst, hold
  // no valid record.
  task core_reset_trace_check;
    integer first_record;
    integer common;
    integer received;
    integer repeated;
    begin
      trace_fetch(first_record);
      received = core_reset_headers - trace_first_cell;
      common = 0;
      while (common + 1 < trace_records.size() && common < received &&
             trace_records[common + 1] == fabric_headers[trace_first_cell + common + expect_shift])
        common = common + 1;
      repeated = 0;
      while (common + 2 + repeated < trace_records.size() &&
             trace_records[common + 2 + repeated] == trace_records[common + 1])
        repeated = repeated + 1;
      if (common + 1 < trace_records.size())
        repeated = repeated + 1;
      $display("  ring after the core reset: %0d records equal the far end's cells, then %0d places of the cut burst, %0d of them copies of %h",
               common, trace_records.size() - 1 - common, repeated,
               (common + 1 < trace_records.size()) ? trace_records[common + 1] : 64'd0);
      check(first_record == 0 && trace_records.size() > 1 && trace_records[0] == START_MARKER &&
            trace_records.size() - 1 - common < 32,
            $sformatf("ring holds the %0d records of the capture before the core reset, then at most 31 places of the cut burst",
                      common));
    end
  endtask

  // Lose the first SYNC after a core reset on the fabric link
  localparam [15:0] SYNCS_RESENT = 16'h4019;
  localparam integer SYNC_TIME_US_X100 = 512;

  reg     corrupt_next_sync = 1'b0;
  time    lost_sync_time = 0;
  time    first_sync_arrival = 0;
  integer syncs_before_loss = 0;
  integer restarts_before_loss = 0;

  always @(posedge dut.core_clk)
    if (corrupt_next_sync && dut.cell_valid && dut.cell_ready && !dut.cell_last &&
        dut.cell_data[287:286] == 2'd2 && dut.cell_data[283:280] == 4'd0) begin
      corrupt_next_sync = 1'b0;
      lost_sync_time = $time;
      lane_stuck[5] = 1'b1;
      $display("[%0.1f us] SYNC with epoch %0d taken by the fabric side, lane 5 held low for 2 us", now_us(),
               dut.cell_data[273:266]);
      #(2000000);
      lane_stuck[5] = 1'b0;
    end

  always @(far_end.syncs)
    if (lost_sync_time != 0 && first_sync_arrival == 0 && far_end.syncs > syncs_before_loss)
      first_sync_arrival = $time;

  task sync_lost_events;
    reg [7:0] answer;
    integer   ready;
    begin
      syncs_before_loss = far_end.syncs;
      restarts_before_loss = far_end.restarts;
      corrupt_next_sync = 1'b1;
      reg_write(HOST_RESET, 32'h80, answer);
      if ($test$plusargs("plant_no_resend"))
        write_register(16'h400C, 32'hffff);
      check(answer == expect_shift, "core reset written from the host before the traffic");
      wait_core_ready(100, ready);
      wait (lost_sync_time != 0 || !ready);
      check(ready ^ expect_shift, $sformatf("core ready again and its first SYNC sent at %0.1f us", lost_sync_time / 1.0e6));

      // Count lane errors from here on, once the lane has realigned after its two bad microseconds
      wait ($time > lost_sync_time + 12000000);
      $display("  far end saw %0d code and %0d framing errors and %0d realignments while lane 5 was held low",
               code_errors, framing_errors, realignments);
      far_receiver.code_errors = 0;
      far_receiver.framing_errors = 0;
      far_receiver.largest_spread = 0;
    end
  endtask

  task sync_lost_checks;
    reg [31:0] value;
    real       delay_us;
    begin
      delay_us = (first_sync_arrival - lost_sync_time) / 1.0e6;
      $display("  first SYNC after the loss reached the far end %0.2f us after the lost one left the core", delay_us);
      check(first_sync_arrival != 0 && delay_us >= SYNC_TIME_US_X100 / 100.0 + 2.0 * expect_shift && delay_us <= 7.70,
            "the lost SYNC was sent again after SYNC_TIME and answered within 7.70 us");
      check(far_end.syncs == syncs_before_loss + 1 + expect_shift && far_end.restarts == restarts_before_loss + 1,
            $sformatf("the far end took one SYNC, with the restart flag, after the lost one (%0d SYNC, %0d restart)",
                      far_end.syncs - syncs_before_loss, far_end.restarts - restarts_before_loss));
      read_value(SYNCS_RESENT, value);
      check(value == 1 + expect_shift, $sformatf("SYNCS_RESENT counts the one copy (%0d)", value));
      read_value(16'h4017, value);
      check(value == 1 + expect_shift, $sformatf("one resynchronization since the core reset (RESYNCS %0d)", value));
      check(core_resets_seen == 1 + expect_shift, $sformatf("no core reset besides the one written (%0d)", core_resets_seen));
      run_check(case_path, cells_path, "");
    end
  endtask

  // Read SLOTS_SENT and IDLE_SLOTS as a pair under traffic
  localparam [15:0] FABRIC_SLOTS = 16'h5001;
  localparam [15:0] FABRIC_IDLE  = 16'h5002;

  reg [31:0] last_pair_slots = 32'd0;
  reg [31:0] last_pair_idle = 32'd0;

  task read_slot_pair(output [31:0] slots, output [31:0] idle, output integer cells_before, output integer cells_after);
    reg [31:0] other;
    begin
      cells_before = captured;
      read_value(FABRIC_SLOTS, slots);
      read_value(16'h4011, other);
      read_value(FABRIC_IDLE, idle);
      #(1000000);
      cells_after = captured;
    end
  endtask

  task slot_pair_events;
    reg [31:0] slots;
    reg [31:0] idle;
    integer    cells_before;
    integer    cells_after;
    integer    pair;
    integer    faults;
    begin
      read_value(FABRIC_IDLE, idle);
      check(idle == expect_shift, $sformatf("IDLE_SLOTS reads zero before the first SLOTS_SENT read (%0d)", idle));
      faults = 0;
      for (pair = 0; pair < 24; pair = pair + 1) begin
        read_slot_pair(slots, idle, cells_before, cells_after);
        if (!(idle <= slots && slots - idle >= cells_before + expect_shift && slots - idle <= cells_after &&
              slots >= last_pair_slots && idle >= last_pair_idle)) begin
          faults = faults + 1;
          $display("  pair %0d: SLOTS_SENT %0d, IDLE_SLOTS %0d, %0d cell slots against %0d to %0d cells at the far end",
                   pair, slots, idle, slots - idle, cells_before, cells_after);
        end
        last_pair_slots = slots;
        last_pair_idle = idle;
        #(2000000);
      end
      check(faults == 0, $sformatf("24 pairs under traffic each give the cells at the far end at the read (%0d off)",
                                   faults));
    end
  endtask

  task slot_pair_checks;
    reg [31:0] slots;
    reg [31:0] idle;
    reg [31:0] again;
    integer    cells_before;
    integer    cells_after;
    begin
      read_slot_pair(slots, idle, cells_before, cells_after);
      #(5000000);
      read_value(FABRIC_IDLE, again);
      $display("  quiet link: SLOTS_SENT %0d, IDLE_SLOTS %0d, %0d cells at the far end", slots, idle, captured);
      check(slots - idle == captured + expect_shift && cells_before == cells_after,
            $sformatf("SLOTS_SENT - IDLE_SLOTS equals the %0d cells at the far end exactly", captured));
      check(again == idle + expect_shift, $sformatf("IDLE_SLOTS read alone keeps the copy of the last pair (%0d)", again));
      run_check(case_path, cells_path, "");
    end
  endtask

  // Plant class errors in the lookup: one upset in the array of the way that holds the
  // single-error group's address, and a double error written into both arrays of another group
  localparam [15:0] CLASS_CORRECTED     = 16'h2038;
  localparam [15:0] CLASS_UNCORRECTABLE = 16'h2039;
  localparam [15:0] ECC_LAST_GROUP      = 16'h2036;

  integer single_group = -1;
  integer double_group = -1;
  integer single_frames = 0;
  integer double_frames = 0;

  // Count good frames whose destination address names a group
  function integer frames_to_group(input integer group);
    integer frame;
    integer entry;
    integer index;
    longint address;
    frames_to_group = 0;
    for (frame = 0; frame < frame_port.size(); frame = frame + 1)
      if (frame_kind[frame] == "good") begin
        address = 0;
        for (index = 0; index < 6; index = index + 1)
          address = (address << 8) | frame_bytes[frame_offset[frame] + index];
        for (entry = 0; entry < address_list.size(); entry = entry + 1)
          if (address_list[entry] == address && address_multicast[entry] && address_destination[entry] == group)
            frames_to_group = frames_to_group + 1;
      end
  endfunction

  task class_upset_setup;
    integer entry;
    integer way;
    reg [7:0] answer;
    begin
      single_group = group_list[0];
      double_group = group_list[1];
      way = -1;
      for (entry = 0; entry < address_list.size(); entry = entry + 1)
        if (address_multicast[entry] && address_destination[entry] == single_group)
          way = address_way[entry];

      // Flip bit 2 of the stored word in the array that the hitting way reads
      // The netlist build has no such arrays, so this case does not run there
`ifndef NETLIST
      if (way == 0)
        dut.core.destination_lookup.group_class[single_group] =
          dut.core.destination_lookup.group_class[single_group] ^ 6'h04;
      else
        dut.core.destination_lookup.group_class_copy[single_group] =
          dut.core.destination_lookup.group_class_copy[single_group] ^ 6'h04;
`endif
      $display("[%0.1f us] class word of group %0d upset in the array of way %0d", now_us(), single_group, way);

      // Write the other group again with both class bits flipped
      write_register(16'h2022, 32'hc);
      stage_group(group_bitmap[double_group], group_class[double_group]);
      reg_write(16'h2013, double_group, answer);
      check(answer == expect_shift, $sformatf("group %0d written again with a planted double class error", double_group));
      single_frames = frames_to_group(single_group);
      double_frames = frames_to_group(double_group);

      // Drop every lookup of the double error group, counted in DROP_LOOKUP
      expected_misses = expected_misses + double_frames;
      $display("  %0d frames go to group %0d and %0d to group %0d", single_frames, single_group, double_frames,
               double_group);
    end
  endtask

  task class_upset_checks;
    reg [31:0] corrected;
    reg [31:0] uncorrectable;
    reg [31:0] last_group;
    reg [31:0] dropped;
    reg [31:0] drop_admit;
    begin
      read_value(CLASS_CORRECTED, corrected);
      read_value(CLASS_UNCORRECTABLE, uncorrectable);
      read_value(ECC_LAST_GROUP, last_group);
      read_value(16'h4013, dropped);
      read_value(16'h300B, drop_admit);
      check(corrected == single_frames + expect_shift,
            $sformatf("CLASS_CORRECTED %0d counts the %0d lookups of group %0d", corrected, single_frames, single_group));
      check(uncorrectable == double_frames + expect_shift,
            $sformatf("CLASS_UNCORRECTABLE %0d counts the %0d lookups of group %0d", uncorrectable, double_frames,
                      double_group));
      check((last_group[9:0] == single_group || last_group[9:0] == double_group) ^ expect_shift,
            $sformatf("ECC_LAST_GROUP names a group with an error (%0d)", last_group[9:0]));
      check(dropped == expect_shift && drop_admit == 0,
            $sformatf("no packet of group %0d reaches admission (PACKETS_DROPPED %0d, DROP_ADMIT %0d)", double_group,
                      dropped, drop_admit));
      run_check(case_path, cells_path, $sformatf("--drop-group %0d", double_group));
    end
  endtask

  // Offer a credit message of every class not below CLASSES in the scheduler's learn state after a core
  // reset, with the far end otherwise silent. Each carries an epoch that the scheduler must not learn.
  integer    design_classes = 2;
  integer    invalid_offered = 0;
  reg [7:0]  epoch_before_reset = 8'd0;
  reg [31:0] status_after_invalid = 32'd0;
  integer    syncs_before_invalid = 0;
  integer    syncs_after_invalid = 0;

`ifndef NETLIST
  initial
    design_classes = dut.core.CLASSES;
`endif

  task invalid_class_events;
    reg [31:0] status;
    reg [7:0]  answer;
    integer    tries;
    integer    traffic_class;
    integer    ready;
    begin
      epoch_before_reset = far_end.epoch;
      $display("[%0.1f us] far end in epoch %0d, design with %0d classes", now_us(), far_end.epoch, design_classes);

      // Silence the far end, then reset the core
      far_end.link_on = 1'b0;
      far_end.transmitter.wait_idle;
      reg_write(HOST_RESET, 32'h80, answer);
      check(answer == expect_shift, "core reset written from the host with the far end silent");
      wait_core_ready(100, ready);
      status = 32'd0;
      for (tries = 0; tries < 20 && status[10:8] != 3'd1; tries = tries + 1)
        read_value(16'h4004, status);
      check(ready && status[10:8] == 3'(1 + expect_shift), $sformatf("scheduler in the learn state after the sweep (STATUS %h)", status));

      // Send one message of each invalid class, two idle columns apart
      syncs_before_invalid = far_end.syncs;
      for (traffic_class = design_classes; traffic_class < 4; traffic_class = traffic_class + 1) begin
        far_end.transmitter.send_message(epoch_before_reset + 8'd5 + traffic_class, 1'b1, traffic_class, 6'd2, 16'h1234);
        invalid_offered = invalid_offered + 1;
      end
      far_end.transmitter.wait_idle;
      #(3000000);
      read_value(16'h4004, status_after_invalid);
      syncs_after_invalid = far_end.syncs;
      $display("[%0.1f us] %0d messages of classes %0d to 3 sent, STATUS %h, %0d SYNC since", now_us(), invalid_offered,
               design_classes, status_after_invalid, syncs_after_invalid - syncs_before_invalid);
      check(invalid_offered > 0 && status_after_invalid[10:8] == 3'd1 && syncs_after_invalid == syncs_before_invalid + expect_shift,
            "scheduler still in learn 3 us after the invalid messages, no SYNC sent");

      // Let the far end speak again, and wait for its answer to the new SYNC
      far_end.link_on = 1'b1;
      for (tries = 0; tries < 100 && far_end.syncs == syncs_after_invalid; tries = tries + 1)
        #(1000000);
      $display("[%0.1f us] SYNC after the core reset carries epoch %0d", now_us(), far_end.epoch);
      check(far_end.syncs == syncs_after_invalid + 1 + expect_shift && far_end.epoch == epoch_before_reset + 8'd1,
            $sformatf("the SYNC after the core reset has epoch %0d, the far end's %0d plus one", far_end.epoch,
                      epoch_before_reset));
    end
  endtask

  task invalid_class_checks;
    reg [31:0] value;
    begin
      read_value(16'h4017, value);
      check(value == 1 + expect_shift, $sformatf("one resynchronization since the core reset (RESYNCS %0d)", value));
      check(core_resets_seen == 1 + expect_shift, $sformatf("no core reset besides the one written (%0d)", core_resets_seen));
      run_check(case_path, cells_path, "");
    end
  endtask

  // Send the far end's messages at its longest interval of 60 columns (1.0 us) after a core reset,
  // the last one before a full interval reaching the scheduler near the end of its 256-cycle sweep
  localparam integer MESSAGE_INTERVAL = 60 * 10 * 1667;
  localparam time    FIRST_SYNC_LIMIT = 8880000;

  integer    far_interval = MESSAGE_INTERVAL;
  integer    sweep_message_cycles [$];
  reg        sweep_watch = 1'b0;
  time       sweep_sync_time = 0;
  reg [7:0]  sweep_epoch_before = 8'd0;
  integer    sweep_syncs_before = 0;
  integer    sweep_messages_sent = 0;
  integer    sweep_restarts_before = 0;

  always @(posedge dut.core_clk)
    if (sweep_watch && dut.credit_valid)
      sweep_message_cycles.push_back(cycles_since_core_release);

  always @(far_end.syncs)
    if (sweep_watch && sweep_sync_time == 0 && far_end.syncs > sweep_syncs_before)
      sweep_sync_time = $time;

  task sweep_message_events;
    reg [7:0] answer;
    integer   delay_ns;
    integer   ready;
    begin
      if ($value$plusargs("far_interval_ns=%d", delay_ns))
        far_interval = delay_ns * 1000;
      sweep_epoch_before = far_end.epoch;
      sweep_syncs_before = far_end.syncs;
      sweep_restarts_before = far_end.restarts;
      far_end.link_on = 1'b0;
      far_end.transmitter.wait_idle;
      reg_write(HOST_RESET, 32'h80, answer);
      check(answer == expect_shift, "core reset written from the host with the far end silent");
      wait (!dut.core_reset_n);
      @(posedge dut.core_reset_n);
      sweep_watch = 1'b1;

      // Time the last message of the sweep by the credit path's latency, then keep the interval
      #(4700000);
      while (sweep_sync_time == 0 && $time - reset_release < 40000000) begin
        far_end.transmitter.send_message(far_end.epoch, far_end.synced, 2'd0, 6'd2, far_end.base[4] + far_end.freed[4]);
        sweep_messages_sent = sweep_messages_sent + 1;
        #(far_interval);
      end
      far_end.link_on = 1'b1;
      $display("[%0.1f us] %0d messages sent %0.3f us apart after the core reset, taken in core cycles %0d, %0d and %0d",
               now_us(), sweep_messages_sent, far_interval / 1.0e6,
               (sweep_message_cycles.size() > 0) ? sweep_message_cycles[0] : -1,
               (sweep_message_cycles.size() > 1) ? sweep_message_cycles[1] : -1,
               (sweep_message_cycles.size() > 2) ? sweep_message_cycles[2] : -1);
      $display("[%0.1f us] first SYNC at the far end %0.3f us after the core reset ended, epoch %0d", now_us(),
               (sweep_sync_time - reset_release) / 1.0e6, far_end.epoch);
      sweep_watch = 1'b0;
      wait_core_ready(100, ready);
      check(ready ^ expect_shift, "core ready again after the reset");
    end
  endtask

  task sweep_message_checks;
    reg [31:0] value;
    begin
      check(sweep_message_cycles.size() >= 2 && sweep_message_cycles[0] >= 200 + 56 * expect_shift && sweep_message_cycles[0] < 256 &&
            sweep_message_cycles[1] >= 256,
            "the far end's first message after the reset reached the scheduler in the last 56 cycles of the sweep");
      check(sweep_sync_time != 0 && sweep_sync_time - reset_release <= FIRST_SYNC_LIMIT / (1 + 100 * expect_shift),
            $sformatf("first SYNC reached the far end %0.3f us after the core reset ended, within 8.88 us",
                      (sweep_sync_time - reset_release) / 1.0e6));
      check(far_end.syncs == sweep_syncs_before + 1 + expect_shift && far_end.epoch == sweep_epoch_before + 8'd1 &&
            far_end.restarts == sweep_restarts_before + 1,
            $sformatf("one SYNC with restart, epoch %0d after the far end's %0d", far_end.epoch, sweep_epoch_before));
      read_value(16'h4017, value);
      check(value == 1 + expect_shift, $sformatf("one resynchronization since the core reset (RESYNCS %0d)", value));
      check(core_resets_seen == 1 + expect_shift, $sformatf("no core reset besides the one written (%0d)", core_resets_seen));
      run_check(case_path, cells_path, "");
    end
  endtask

  // Watch the core reset

  always @(negedge dut.core_reset_n)
    if (board_reset_n && dut.resets.host_reset_n) begin
      core_resets_seen = core_resets_seen + 1;
      far_end.expect_sync(2000000);
    end

  always @(posedge dut.core_reset_n) begin
    reset_release = $time;
    reset_watch = 1'b1;
  end

  always @(posedge dut.core_clk)
    if (reset_watch && dut.core.reg_req) begin
      first_request_after_reset = $time;
      reset_watch = 1'b0;
    end

  task cut_sources;
    begin
      ethernet[0].source.tail = ethernet[0].source.head;
      ethernet[1].source.tail = ethernet[1].source.head;
      ethernet[2].source.tail = ethernet[2].source.head;
      ethernet[3].source.tail = ethernet[3].source.head;
      ethernet[4].source.tail = ethernet[4].source.head;
      ethernet[5].source.tail = ethernet[5].source.head;
    end
  endtask

  // Send the case again after a core reset
  generate
    for (port = 0; port < 6; port = port + 1) begin : again
      initial begin : resend
        integer frame;
        integer position;
        integer symbols;
        integer error_at;
        wait (traffic_again);
        for (frame = 0; frame < frame_port.size(); frame = frame + 1)
          if (frame_port[frame] == port) begin
            symbols = (frame_gap[frame] + 7) / 8;
            for (position = 0; position < symbols; position = position + 1)
              ethernet[port].source.push(1'b0, 1'b0, 8'h00);
            for (position = 0; position < frame_length[frame]; position = position + 1)
              ethernet[port].source.buffer[position] = frame_bytes[frame_offset[frame] + position];
            error_at = (frame_kind[frame] == "rxer") ? frame_length[frame] / 2 : -1;
            ethernet[port].source.send_frame(frame_length[frame], error_at);
          end
        ethernet[port].source.drain;
        port_done[port] = 1'b1;
      end
    end
  endgenerate


  // Trace registers and records
  localparam [15:0] TRACE_CONTROL      = 16'h6000;
  localparam [15:0] TRACE_STATUS       = 16'h6001;
  localparam [15:0] TRACE_MATCHES      = 16'h600C;
  localparam [15:0] TRACE_RECORDS      = 16'h600D;
  localparam [15:0] TRACE_LOST         = 16'h600E;
  localparam [15:0] TRACE_RING_WRITTEN = 16'h6010;
  localparam [15:0] TRACE_RING_READ    = 16'h6011;
  localparam [15:0] TRACE_RING_SKIPPED = 16'h6012;
  localparam [63:0] START_MARKER = 64'hc100_0000_0000_0000;
  localparam integer TRACE_CHUNK = 64;

  integer    trace_first_cell = 0;
  reg [63:0] trace_records [$];

  // Arm a capture of every header once the SDRAM is set up
  task trace_start;
    reg [31:0] trace_status;
    integer    tries;
    integer    offset;
    begin
      // Wait for the SDRAM power-up sequence
      for (tries = 0; tries < 60; tries = tries + 1) begin
        read_value(TRACE_STATUS, trace_status);
        if (trace_status[8])
          break;
        #(10000000);
      end
      check(trace_status[8], $sformatf("SDRAM set up at %0.1f us (trace STATUS %h)", now_us(), trace_status));

      // Clear filter and trigger masks, and leave TRIGGER_COUNT at 0 so the capture never fires
      for (offset = 2; offset <= 11; offset = offset + 1)
        write_register(TRACE_CONTROL + offset, 32'd0);

      // Arm and wait for the start marker
      write_register(TRACE_CONTROL, 32'd1);
      for (tries = 0; tries < 10; tries = tries + 1) begin
        read_value(TRACE_STATUS, trace_status);
        if (trace_status[2:0] == 3'd2)
          break;
      end
      trace_first_cell = fabric_headers.size();
      check(trace_status[2:0] == 3'd2, $sformatf("trace armed with filter and trigger open (state %0d)",
                                                 trace_status[2:0]));
      check($time - last_cell_time > 5000000, $sformatf("no cell on the way when the capture starts (last %0.1f us)",
                                                        last_cell_time / 1.0e6));
      $display("[%0.1f us] trace armed after %0d cells", now_us(), trace_first_cell);
    end
  endtask

  // Send one trace command: 0x03 and a count, answered by 0x83, a status and the records
  integer trace_faults = 0;

  task trace_read(input integer count, output [7:0] answer);
    reg [7:0]  header;
    reg [7:0]  value;
    reg [63:0] record;
    reg        received;
    integer    number;
    integer    index;
    begin
      host.claim;
      host.discard_pending;
      host.put_byte(8'h03);
      host.put_byte(count[15:8]);
      host.put_byte(count[7:0]);
      host.get_byte(header, received);
      answer = 8'hff;
      if (received && header == 8'h83)
        host.get_byte(answer, received);
      if (!received)
        answer = 8'hff;
      for (number = 0; number < count && answer == 8'd0; number = number + 1) begin
        trace_pace_record(count - number);
        record = 64'd0;
        for (index = 0; index < 8 && received; index = index + 1) begin
          host.get_byte(value, received);
          record = {record[55:0], value};
        end
        if (!received) begin
          trace_faults = trace_faults + 1;
          $display("trace command of %0d records ended after %0d at %0t", count, number, $time);
          answer = 8'hfe;
        end else
          trace_records.push_back(record);
      end
      host.busy = 1'b0;
    end
  endtask

  // Stop the capture, read the ring back and compare it with the cells of the far end
  task trace_check;
    reg [31:0] records;
    reg [31:0] written;
    reg [31:0] read_position;
    reg [31:0] skipped;
    reg [31:0] trigger_matches;
    reg [31:0] lost;
    reg [31:0] trace_status;
    reg [7:0]  answer;
    reg [63:0] record;
    integer    tries;
    integer    left;
    integer    count;
    integer    commands;
    integer    index;
    integer    position;
    integer    markers;
    integer    data_cells;
    integer    control_cells;
    integer    mismatches;
    integer    expected_cells;
    begin
      // Stop the capture
      write_register(TRACE_CONTROL, 32'd2);
      read_value(TRACE_RECORDS, records);

      // Wait for the last records to leave the record FIFO, at most 10.24 us
      for (tries = 0; tries < 20; tries = tries + 1) begin
        read_value(TRACE_RING_WRITTEN, written);
        if (written == records)
          break;
        #(2000000);
      end
      read_value(TRACE_RING_READ, read_position);
      read_value(TRACE_RING_SKIPPED, skipped);
      read_value(TRACE_MATCHES, trigger_matches);
      read_value(TRACE_LOST, lost);
      read_value(TRACE_STATUS, trace_status);
      $display("[%0.1f us] trace stopped: RECORDS %0d, RING_WRITTEN %0d, RING_READ %0d, MATCHES %0d, LOST %0d",
               now_us(), records, written, read_position, trigger_matches, lost);
      check(trace_status[2:0] == 3'd0 && written == records,
            $sformatf("trace idle after the stop with every record in the ring (state %0d, %0d of %0d)",
                      trace_status[2:0], written, records));
      check(lost == 0 && !trace_status[4], $sformatf("no header lost (LOST %0d)", lost));

      // Fetch the unread records in commands of TRACE_CHUNK
      left = written - read_position;
      commands = 0;
      while (left > 0) begin
        count = (left > TRACE_CHUNK) ? TRACE_CHUNK : left;
        trace_read(count, answer);
        commands = commands + 1;
        if (answer != 8'd0) begin
          trace_faults = trace_faults + 1;
          $display("trace command of %0d records answered status %0d", count, answer);
        end
        left = left - count;
      end
      $display("[%0.1f us] read %0d records in %0d trace commands", now_us(), trace_records.size(), commands);
      check(trace_faults == 0 && trace_records.size() == written,
            $sformatf("every record read back over the USB FIFO (%0d of %0d)", trace_records.size(), written));
      trace_read(1, answer);
      check(answer == 8'd2, $sformatf("a read past the write position is refused (status %0d)", answer));
      read_value(TRACE_RING_READ, read_position);
      check(read_position == written && skipped == 0,
            $sformatf("RING_READ %0d after the readout, RING_SKIPPED %0d", read_position, skipped));

      // Drop one record to see the comparison fail
      if ($test$plusargs("plant_trace_drop") && trace_records.size() > 2) begin
        $display("  record %0d dropped before the comparison", trace_records.size() / 2);
        trace_records.delete(trace_records.size() / 2);
      end

      // Compare the headers after the start marker with the cells captured since the arm
      check(trace_records.size() > 0 && trace_records[0] == START_MARKER,
            "record 0 is the capture start marker");
      expected_cells = fabric_headers.size() - trace_first_cell;
      markers = 0;
      data_cells = 0;
      control_cells = 0;
      mismatches = 0;
      position = trace_first_cell;
      for (index = 1; index < trace_records.size(); index = index + 1) begin
        record = trace_records[index];
        if (record[63:62] == 2'd3) begin
          markers = markers + 1;
          if (markers <= 5)
            $display("  record %0d is marker %h", index, record);
        end else begin
          if (position >= fabric_headers.size() || record != fabric_headers[position]) begin
            if (mismatches < 5)
              $display("  record %0d is %h, cell %0d at the far end %h", index, record,
                       position - trace_first_cell,
                       (position < fabric_headers.size()) ? fabric_headers[position] : 64'd0);
            mismatches = mismatches + 1;
          end else if (record[63:62] == 2'd2)
            control_cells = control_cells + 1;
          else
            data_cells = data_cells + 1;
          position = position + 1;
        end
      end
      check(markers == 0, $sformatf("no marker after the start marker (%0d)", markers));
      check(mismatches == 0 && position == fabric_headers.size(),
            $sformatf("trace equals the %0d cells at the far end in order (%0d data, %0d control equal, %0d off, %0d read)",
                      expected_cells, data_cells, control_cells, mismatches, position - trace_first_cell));
      check(control_cells > 0, $sformatf("the SYNC of the new epoch is among the records (%0d control)",
                                         control_cells));
      check(trigger_matches == expected_cells, $sformatf("MATCHES %0d counts every header", trigger_matches));

      // Close the refresh account of the SDRAM
      memory.finish_check;
      check(memory.violations == 0,
            $sformatf("SDRAM model saw no timing violation (%0d; %0d writes, %0d reads, %0d refreshes)",
                      memory.violations, memory.writes, memory.reads, memory.refreshes));
    end
  endtask

  // Trace settings of the trace_load, trace_ring, trace_trigger and trace_start cases
  localparam [15:0] TRACE_TRIGGER_INDEX = 16'h600F;
  localparam [15:0] TRACE_MODE          = 16'h6014;
  localparam [63:0] BURST_BASE = 64'h00fc_0000_0000_0000;

  reg [63:0] filter_value = 64'd0;
  reg [63:0] filter_mask = 64'd0;
  reg [63:0] trigger_value = 64'd0;
  reg [63:0] trigger_mask = 64'd0;
  integer    trigger_count = 0;
  integer    post_depth = 0;
  integer    trace_mode = -1;
  integer    trace_window = 4063232;
  integer    trace_chunk_max = 2048;
  integer    trace_behind = 0;
  integer    trace_pause_at_us = -1;
  integer    trace_pause_us = 0;
  integer    trace_burst = 0;
  integer    trace_sizes [0:5] = '{256, 1, 37, 700, 2048, 129};
  integer    trace_size_index = 0;

  // Log every trace command with the ring positions read before it
  integer    command_count [$];
  integer    command_status [$];
  reg [31:0] command_written [$];
  reg [31:0] command_read [$];
  reg [31:0] command_skipped [$];
  integer    command_first [$];
  reg [63:0] burst_headers [$];
  reg [31:0] unread_seen = 32'd0;
  reg [31:0] written_seen = 32'd0;
  time       seen_time = 0;

  // Arm the capture with the case's filter and trigger once the SDRAM is set up
  task trace_arm_case;
    reg [31:0] trace_status;
    reg [31:0] words [2:11];
    reg [31:0] value;
    integer    tries;
    integer    offset;
    integer    faults;
    begin
      void'($value$plusargs("filter_value=%h", filter_value));
      void'($value$plusargs("filter_mask=%h", filter_mask));
      void'($value$plusargs("trigger_value=%h", trigger_value));
      void'($value$plusargs("trigger_mask=%h", trigger_mask));
      void'($value$plusargs("trigger_count=%d", trigger_count));
      void'($value$plusargs("post_depth=%d", post_depth));
      void'($value$plusargs("trace_mode=%d", trace_mode));
      void'($value$plusargs("trace_window=%d", trace_window));
      void'($value$plusargs("trace_chunk_max=%d", trace_chunk_max));
      void'($value$plusargs("trace_behind=%d", trace_behind));
      void'($value$plusargs("trace_pause_at_us=%d", trace_pause_at_us));
      void'($value$plusargs("trace_pause_us=%d", trace_pause_us));
      void'($value$plusargs("trace_burst=%d", trace_burst));

      // Wait for the SDRAM power-up sequence
      for (tries = 0; tries < 60; tries = tries + 1) begin
        read_value(TRACE_STATUS, trace_status);
        if (trace_status[8])
          break;
        #(10000000);
      end
      check(trace_status[8], $sformatf("SDRAM set up at %0.1f us (trace STATUS %h)", now_us(), trace_status));

      // Write the filter and trigger, then read them back
      words[2] = filter_value[63:32];
      words[3] = filter_value[31:0];
      words[4] = filter_mask[63:32];
      words[5] = filter_mask[31:0];
      words[6] = trigger_value[63:32];
      words[7] = trigger_value[31:0];
      words[8] = trigger_mask[63:32];
      words[9] = trigger_mask[31:0];
      words[10] = trigger_count;
      words[11] = post_depth;
      for (offset = 2; offset <= 11; offset = offset + 1)
        write_register(TRACE_CONTROL + offset, words[offset]);
      faults = 0;
      for (offset = 2; offset <= 11; offset = offset + 1) begin
        read_value(TRACE_CONTROL + offset, value);
        if (value != words[offset])
          faults = faults + 1;
      end

      // Set MODE only in the cases that ask for it
      if (trace_mode >= 0) begin
        write_register(TRACE_MODE, trace_mode);
        read_value(TRACE_MODE, value);
        if (value != trace_mode)
          faults = faults + 1;
      end
      check(faults == 0, $sformatf("filter %h/%h, trigger %h/%h, count %0d, depth %0d%0s read back as written",
                                   filter_value, filter_mask, trigger_value, trigger_mask, trigger_count,
                                   post_depth, (trace_mode >= 0) ? $sformatf(", MODE %0d", trace_mode) : ""));

      // Arm while no cell is on the way, so the records line up with the far end's cells
      write_register(TRACE_CONTROL, 32'd1);
      for (tries = 0; tries < 10; tries = tries + 1) begin
        read_value(TRACE_STATUS, trace_status);
        if (trace_status[2:0] == 3'd2)
          break;
      end
      trace_first_cell = fabric_headers.size();
      check(trace_status[2:0] == 3'd2, $sformatf("trace armed (state %0d)", trace_status[2:0]));
      check($time - last_cell_time > 5000000, $sformatf("no cell on the way when the capture starts (last %0.1f us)",
                                                        last_cell_time / 1.0e6));
      $display("[%0.1f us] trace armed after %0d cells", now_us(), trace_first_cell);
    end
  endtask

  // Send one logged trace command for the unread records, at most the next size of the list
  task trace_fetch_chunk(output integer fetched);
    reg [31:0] written;
    reg [31:0] read_position;
    reg [31:0] skipped;
    reg [7:0]  answer;
    integer    count;
    integer    first;
    begin
      read_value(TRACE_RING_WRITTEN, written);
      read_value(TRACE_RING_READ, read_position);
      read_value(TRACE_RING_SKIPPED, skipped);
      seen_time = $time;
      written_seen = written;
      unread_seen = written - read_position;
      count = (trace_size > 0) ? trace_size : trace_sizes[trace_size_index % 6];
      if (count > trace_chunk_max)
        count = trace_chunk_max;
      if (count > unread_seen)
        count = unread_seen;
      fetched = 0;
      if (count > 0) begin
        trace_size_index = trace_size_index + 1;
        first = trace_records.size();
        command_count.push_back(count);
        command_written.push_back(written);
        command_read.push_back(read_position);
        command_skipped.push_back(skipped);
        command_first.push_back(first);
        trace_read(count, answer);
        command_status.push_back(answer);
        fetched = trace_records.size() - first;
        if (answer != 8'd0) begin
          trace_faults = trace_faults + 1;
          $display("trace command of %0d records answered status %0d at %0.1f us", count, answer, now_us());
        end
      end
    end
  endtask

  // Read the trace back while the ports send, and measure how far the readout falls behind
  time       follow_first_time = 0;
  time       follow_last_time = 0;
  reg [31:0] follow_first_written = 32'd0;
  reg [31:0] follow_first_unread = 32'd0;
  reg [31:0] follow_last_written = 32'd0;
  reg [31:0] follow_end_unread = 32'd0;
  integer    follow_first_records = 0;
  integer    follow_last_records = 0;
  integer    follow_commands = 0;

  function integer ports_sending;
    integer port_number;
    ports_sending = 0;
    for (port_number = 0; port_number < 6; port_number = port_number + 1)
      if (!port_done[port_number])
        ports_sending = 1;
  endfunction

  task trace_follow_traffic;
    integer    fetched;
    time       started;
    time       reported;
    reg        paused;
    reg [31:0] written;
    reg [31:0] read_position;
    begin
      started = $time;
      reported = $time;
      paused = 1'b0;
      while (ports_sending()) begin
        // Let the readout fall a ring behind
        if (trace_pause_at_us >= 0 && !paused && $time - started >= longint'(trace_pause_at_us) * 1000000) begin
          $display("[%0.1f us] trace readout pauses for %0d us with %0d records unread", now_us(), trace_pause_us,
                   unread_seen);
          #(longint'(trace_pause_us) * 1000000);
          paused = 1'b1;
        end

        // Keep the ring positions seen before each command while every port still sends
        trace_fetch_chunk(fetched);
        if (fetched > 0) begin
          follow_commands = follow_commands + 1;
          if (follow_first_time == 0) begin
            follow_first_time = seen_time;
            follow_first_records = trace_records.size() - fetched;
            follow_first_written = written_seen;
            follow_first_unread = unread_seen;
          end
        end else
          #(2000000);
        if (follow_first_time != 0 && ports_sending()) begin
          follow_last_time = seen_time;
          follow_last_records = trace_records.size() - fetched;
          follow_last_written = written_seen;
        end
        if ($time - reported >= 50000000) begin
          reported = $time;
          $display("[%0.1f us] trace readout: %0d records in %0d commands, %0d unread before the last",
                   now_us(), trace_records.size(), command_count.size(), unread_seen);
        end
      end

      // Take the backlog as the last port finishes
      read_value(TRACE_RING_WRITTEN, written);
      read_value(TRACE_RING_READ, read_position);
      follow_end_unread = written - read_position;
      $display("[%0.1f us] ports finished with %0d trace records unread", now_us(), follow_end_unread);
    end
  endtask

  // Check how the readout kept up with the capture while the traffic ran
  task trace_follow_checks;
    real seconds;
    real readout_rate;
    real capture_rate;
    begin
      seconds = (follow_last_time - follow_first_time) * 1.0e-12;
      readout_rate = (follow_last_records - follow_first_records) / seconds / 1.0e6;
      capture_rate = (follow_last_written - follow_first_written) / seconds / 1.0e6;
      $display("RATE trace readout: %0d records in %0.1f us of traffic, %0.3f M records/s, ring written at %0.3f M records/s",
               follow_last_records - follow_first_records, seconds * 1.0e6, readout_rate, capture_rate);
      check(follow_commands > 1 && seconds > 0.0,
            $sformatf("readout ran beside the traffic (%0d commands, %0d records)", follow_commands,
                      follow_last_records));
      check(follow_end_unread > follow_first_unread && readout_rate < capture_rate,
            $sformatf("readout fell behind the capture (backlog %0d records at the first grant, %0d when the ports finished)",
                      follow_first_unread, follow_end_unread));
      if (trace_behind > 0)
        check(follow_end_unread > trace_behind,
              $sformatf("backlog of %0d records when the ports finished, more than %0d", follow_end_unread,
                        trace_behind));
    end
  endtask

`ifdef TRACE_RING
  // Drive numbered headers into the trace in consecutive core cycles, 50 M/s, to overflow the record FIFO
  reg        burst_valid = 1'b0;
  reg [63:0] burst_header = 64'd0;
  reg        burst_running = 1'b0;

  task trace_header_burst(input integer count);
    integer number;
    begin
      force dut.trace.trace_valid = burst_valid;
      force dut.trace.trace_header = burst_header;
      for (number = 0; number < count; number = number + 1) begin
        @(negedge dut.core_clk);
        burst_valid = 1'b1;
        burst_header = BURST_BASE | (64'(number) << 34) | 64'(number);
        burst_headers.push_back(burst_header);
      end
      @(negedge dut.core_clk);
      burst_valid = 1'b0;
      @(negedge dut.core_clk);
      release dut.trace.trace_valid;
      release dut.trace.trace_header;
      burst_running = 1'b0;
    end
  endtask
`endif

  // Write the readout log and the trace input for check_trace.py
  task trace_write_log(input string log_path, input string headers_path);
    integer    file;
    integer    command;
    integer    index;
    integer    last;
    reg [31:0] records;
    reg [31:0] written;
    reg [31:0] read_position;
    reg [31:0] skipped;
    reg [31:0] trigger_matches;
    reg [31:0] lost;
    reg [31:0] trigger_index;
    reg [31:0] trace_status;
    reg [63:0] record;
    reg        marker_planted;
    begin
      read_value(TRACE_RECORDS, records);
      read_value(TRACE_RING_WRITTEN, written);
      read_value(TRACE_RING_READ, read_position);
      read_value(TRACE_RING_SKIPPED, skipped);
      read_value(TRACE_MATCHES, trigger_matches);
      read_value(TRACE_LOST, lost);
      read_value(TRACE_TRIGGER_INDEX, trigger_index);
      read_value(TRACE_STATUS, trace_status);
      $display("[%0.1f us] trace: RECORDS %0d, RING_WRITTEN %0d, RING_READ %0d, RING_SKIPPED %0d, MATCHES %0d, LOST %0d, TRIGGER_INDEX %0d, state %0d",
               now_us(), records, written, read_position, skipped, trigger_matches, lost, trigger_index,
               trace_status[2:0]);

      // Plant faults in the log to see the check fail
      if ($test$plusargs("plant_trace_drop") && trace_records.size() > 2) begin
        index = trace_records.size() / 2;
        $display("  record %0d dropped from the log", index);
        trace_records.delete(index);
        for (command = 0; command < command_first.size(); command = command + 1)
          if (command_first[command] > index)
            command_first[command] = command_first[command] - 1;
      end
      if ($test$plusargs("plant_trace_skip")) begin
        $display("  RING_SKIPPED written to the log as 0");
        skipped = 0;
        for (command = 0; command < command_skipped.size(); command = command + 1)
          command_skipped[command] = 0;
      end
      if ($test$plusargs("plant_trace_trigger")) begin
        $display("  TRIGGER_COUNT written to the log as %0d", trigger_count + 1);
        trigger_count = trigger_count + 1;
      end
      marker_planted = !$test$plusargs("plant_trace_marker");

      file = $fopen(log_path, "w");
      $fwrite(file, "# trace readout of %0s\n", case_path);
      $fwrite(file, "window %0d\n", trace_window);
      $fwrite(file, "filter %h %h\n", filter_value, filter_mask);
      $fwrite(file, "trigger %h %h %0d %0d\n", trigger_value, trigger_mask, trigger_count, post_depth);
      if (trace_mode >= 0)
        $fwrite(file, "mode %0d\n", trace_mode);
      for (command = 0; command < command_count.size(); command = command + 1) begin
        $fwrite(file, "command %0d %0d %0d %0d %0d\n", command_count[command], command_status[command],
                command_written[command], command_read[command], command_skipped[command]);
        last = (command + 1 < command_first.size()) ? command_first[command + 1] : trace_records.size();
        for (index = command_first[command]; index < last; index = index + 1) begin
          record = trace_records[index];
          if (!marker_planted && record[63:56] == 8'hc0) begin
            $display("  lost-record marker %h written to the log with a count one larger", record);
            record = record + 64'd1;
            marker_planted = 1'b1;
          end
          $fwrite(file, "record %h\n", record);
        end
      end
      $fwrite(file, "final %0d %0d %0d %0d %0d %0d %0d %0d\n", records, written, read_position, skipped,
              trigger_matches, lost, trigger_index, trace_status[2:0]);
      $fclose(file);

      file = $fopen(headers_path, "w");
      for (index = trace_first_cell; index < fabric_headers.size(); index = index + 1)
        $fwrite(file, "%h\n", fabric_headers[index]);
      for (index = 0; index < burst_headers.size(); index = index + 1)
        $fwrite(file, "%h\n", burst_headers[index]);
      $fclose(file);
    end
  endtask

  // Read out what is left, then compare every record with the trace input
  task trace_finish_case;
    reg [31:0] records;
    reg [31:0] written;
    reg [31:0] trace_status;
    reg [7:0]  answer;
    integer    fetched;
    integer    tries;
    integer    cells_before;
    integer    result;
    string     options;
    begin
      if (scenario != "trace_trigger" && scenario != "trace_start" && trace_record_ns == 0 && txe_hold_at_us < 0)
        trace_follow_checks;

`ifdef TRACE_RING
      // Catch up, then overflow the record FIFO while the readout goes on
      if (trace_burst > 0) begin
        fetched = 1;
        while (fetched > 0 || unread_seen > 0)
          trace_fetch_chunk(fetched);
        $display("[%0.1f us] trace readout caught up, %0d headers in consecutive core cycles", now_us(),
                 trace_burst);
        cells_before = fabric_headers.size();
        burst_running = 1'b1;
        fork
          trace_header_burst(trace_burst);
          while (burst_running) begin
            trace_fetch_chunk(fetched);
            if (fetched == 0)
              #(1000000);
          end
        join
        read_value(TRACE_LOST, records);
        $display("[%0.1f us] burst sent, LOST %0d", now_us(), records);
        check(fabric_headers.size() == cells_before, "no cell reached the far end during the burst");
      end
`endif

      // Stop a capture that is still running, and wait for its last records to reach the ring
      read_value(TRACE_STATUS, trace_status);
      if (trace_status[2:0] != 3'd4)
        write_register(TRACE_CONTROL, 32'd2);
      read_value(TRACE_RECORDS, records);
      for (tries = 0; tries < 20; tries = tries + 1) begin
        read_value(TRACE_RING_WRITTEN, written);
        if (written == records)
          break;
        #(2000000);
      end
      check(written == records, $sformatf("every record in the ring (%0d of %0d)", written, records));

      // Fetch the rest, then one record past the write position
      fetched = 1;
      while (fetched > 0 || unread_seen > 0)
        trace_fetch_chunk(fetched);
      command_count.push_back(1);
      command_written.push_back(written);
      command_read.push_back(written);
      read_value(TRACE_RING_SKIPPED, records);
      command_skipped.push_back(records);
      command_first.push_back(trace_records.size());
      trace_read(1, answer);
      command_status.push_back(answer);
      check(answer == 8'd2, $sformatf("a read past the write position is refused (status %0d)", answer));
      $display("[%0.1f us] read %0d records in %0d trace commands", now_us(), trace_records.size(),
               command_count.size());
      check(trace_faults == 0, $sformatf("every trace command granted and answered in full (%0d faults)",
                                         trace_faults));

      // Compare in the reference script
      trace_write_log({cells_path, ".trace_log"}, {cells_path, ".trace_headers"});
      options = (scenario == "trace_ring") ? "--markers some --lapped" : "--markers none";
      if (trace_record_ns > 0 || txe_hold_at_us >= 0)
        options = "--markers some";
      options = {options, (scenario == "trace_trigger" || scenario == "trace_start") ? " --state 4" : " --state 0"};
      $display("[%0.1f us] running python3 tb/top/check_trace.py --log %0s.trace_log --headers %0s.trace_headers %0s",
               now_us(), cells_path, cells_path, options);
      $fflush();
      result = $system($sformatf("python3 tb/top/check_trace.py --log %0s.trace_log --headers %0s.trace_headers %0s",
                                 cells_path, cells_path, options));
      check(result == 0, "trace records equal the trace input as the specification defines them (check_trace.py)");

      memory.finish_check;
      check(memory.violations == 0,
            $sformatf("SDRAM model saw no timing violation (%0d; %0d writes, %0d reads, %0d refreshes)",
                      memory.violations, memory.writes, memory.reads, memory.refreshes));
    end
  endtask


  // Take trace answers at a set pace while the ports send, or hold usb_txe_n high in the middle of an
  // answer. The host stops reading while the chip holds usb_txe_n, so the host model never times out.
  localparam [15:0] TRACE_RECORDS_DISCARDED = 16'h6013;

  integer trace_record_ns = 0;
  integer trace_size = 0;
  integer txe_hold_at_us = -1;
  integer txe_hold_us = 0;
  reg     reader_held = 1'b0;
  reg     reader_parked = 1'b0;
  time    txe_high_since = 0;
  time    paced_since = 0;
  time    paced_until = 0;
  integer paced_records = 0;
  time    longest_txe_high = 0;

  task trace_pace_record(input integer left);
    begin
      if (reader_held && left > 200) begin
        reader_parked = 1'b1;
        wait (!reader_held);
        reader_parked = 1'b0;
      end
      if (trace_record_ns > 0 && ports_sending()) begin
        #(trace_record_ns * 1000);
        if (paced_records == 0)
          paced_since = $time;
        paced_records = paced_records + 1;
        paced_until = $time;
      end
    end
  endtask

  always @(posedge usb_clk)
    if (usb_txe_n && txe_high_since == 0)
      txe_high_since = $time;
    else if (!usb_txe_n && txe_high_since != 0) begin
      if ($time - txe_high_since > longest_txe_high)
        longest_txe_high = $time - txe_high_since;
      txe_high_since = 0;
    end

  initial begin
    void'($value$plusargs("trace_record_ns=%d", trace_record_ns));
    void'($value$plusargs("trace_size=%d", trace_size));
    void'($value$plusargs("txe_hold_at_us=%d", txe_hold_at_us));
    void'($value$plusargs("txe_hold_us=%d", txe_hold_us));
    if (txe_hold_at_us >= 0) begin
      wait (traffic_go);
      #(longint'(txe_hold_at_us) * 1000000);
      reader_held = 1'b1;
      wait (reader_parked);
      host.txe_busy_percent = 100;
      $display("[%0.1f us] usb_txe_n held high for %0d us in the middle of a trace answer", now_us(), txe_hold_us);
      #(longint'(txe_hold_us) * 1000000);
      host.txe_busy_percent = 0;
      @(posedge usb_clk);
      @(posedge usb_clk);
      reader_held = 1'b0;
      $display("[%0.1f us] usb_txe_n released", now_us());
    end
  end

  task trace_slow_checks;
    reg [31:0] value;
    real       seconds;
    real       readout_rate;
    begin
      read_value(TRACE_RECORDS_DISCARDED, value);
      check(value == expect_shift, $sformatf("RECORDS_DISCARDED %0d, nothing discarded by a held writer", value));
      if (trace_record_ns > 0) begin
        seconds = (paced_until - paced_since) * 1.0e-12;
        readout_rate = (seconds > 0.0) ? (paced_records - 1) / seconds / 1.0e6 : 0.0;
        $display("RATE trace readout beside the traffic: %0d records in %0.1f us, %0.3f M records/s", paced_records,
                 seconds * 1.0e6, readout_rate);
        check(paced_records > 200 && readout_rate <= 1.0e3 / trace_record_ns + 0.01 - expect_shift,
              $sformatf("host took %0d records beside the traffic at %0.3f M records/s, one every %0d ns",
                        paced_records, readout_rate, trace_record_ns));
      end
      if (txe_hold_at_us >= 0)
        check(longest_txe_high >= longint'(txe_hold_us + 1000 * expect_shift) * 1000000,
              $sformatf("usb_txe_n high for %0.1f us without a break in the middle of an answer",
                        longest_txe_high / 1.0e6));
    end
  endtask

  // Reset the board in the middle of a trace write burst and follow the open row at the SDRAM pins
  localparam time PRECHARGE_LIMIT = 80000;

  integer board_reset_us = 2;
  time    write_seen = 0;
  time    precharge_all_seen = 0;
  time    board_reset_fall = 0;
  time    board_reset_rise = 0;
  time    cut_row_opened = 0;
  reg     cut_row_was_open = 1'b0;

  always @(posedge board_clk) begin
    if ({board_cs_n, board_ras_n, board_cas_n, board_we_n} == 4'b0100)
      write_seen = $time;
    if ({board_cs_n, board_ras_n, board_cas_n, board_we_n} == 4'b0010 && board_a[10] && precharge_all_seen == 0)
      precharge_all_seen = $time;
  end

  task board_reset_events;
    integer bank;
    integer waited;
    begin
      void'($value$plusargs("board_reset_us=%d", board_reset_us));
      #(longint'(reset_after_us) * 1000000);

      // Cut a write burst 16 SDRAM cycles after its WRITE command
      write_seen = 0;
      for (waited = 0; write_seen == 0 && waited < 20000; waited = waited + 1)
        @(posedge board_clk);
      #(160000);
      for (bank = 0; bank < 4; bank = bank + 1)
        if (row_open[bank]) begin
          cut_row_was_open = 1'b1;
          cut_row_opened = row_opened[bank];
        end
      board_reset_fall = $time;
      board_reset_n = 1'b0;
      $display("[%0.1f us] board reset %0.2f us after a WRITE command, row open since %0.2f us", now_us(),
               (board_reset_fall - write_seen - SDRAM_OUT_DELAY) / 1.0e6, cut_row_opened / 1.0e6);
      #(longint'(board_reset_us) * 1000000);
      board_reset_rise = $time;
      board_reset_n = 1'b1;
      $display("[%0.1f us] board reset released after %0d us", now_us(), board_reset_us);

      // Wait for the first PRECHARGE ALL, at most past the 200 us of a power-up sequence
      precharge_all_seen = 0;
      waited = 0;
      while (precharge_all_seen == 0 && waited < 260) begin
        #(1000000);
        waited = waited + 1;
      end
      $display("[%0.1f us] first PRECHARGE ALL %0.3f us after the board reset ended, longest row open %0.3f us",
               now_us(), precharge_all_seen == 0 ? -1.0 : (precharge_all_seen - SDRAM_OUT_DELAY - board_reset_rise) / 1.0e6,
               longest_row_open / 1.0e6);

      // Let the set-up that follows the board reset finish
      for (waited = 0; memory.setups < 2 && waited < 260; waited = waited + 1)
        #(1000000);
      $display("[%0.1f us] SDRAM set up %0d times", now_us(), memory.setups);
      board_reset_checks;
      finish_run(1);
    end
  endtask

  task board_reset_checks;
    time open_time;
    begin
      check(write_seen != 0 && cut_row_was_open && board_reset_fall - write_seen - SDRAM_OUT_DELAY < 1280000 / (1 + 100 * expect_shift),
            "the board reset fell inside a write burst with its row open");
      $display("  %0d SDRAM clock edges with CKE low in the reset, BURST TERMINATE and PRECHARGE ALL at edges %0d and %0d after it",
               cke_low_in_reset, terminate_cycle, precharge_cycle);
      check(terminate_cycle >= 1 && terminate_cycle <= 4 && precharge_cycle == terminate_cycle + 2 + expect_shift && cke_low_in_reset == 0,
            "CKE high through the board reset, then BURST TERMINATE as the first command and PRECHARGE ALL two cycles later");
      check(precharge_all_seen != 0 && precharge_all_seen - SDRAM_OUT_DELAY - board_reset_rise <= PRECHARGE_LIMIT / (1 + 100 * expect_shift),
            "PRECHARGE ALL at the pins within eight SDRAM cycles (0.08 us) of the end of the board reset");
      open_time = (precharge_all_seen != 0) ? precharge_all_seen - cut_row_opened : $time - cut_row_opened;
      check(open_time + 3000000 * expect_shift <= board_reset_rise - cut_row_opened + PRECHARGE_LIMIT + SDRAM_OUT_DELAY,
            $sformatf("cut row open %0.3f us, within the burst before the reset, the reset and 0.08 us",
                      open_time / 1.0e6));
      check(longest_row_open <= ROW_OPEN_LIMIT && open_time <= ROW_OPEN_LIMIT / (1 + 100 * expect_shift),
            $sformatf("no SDRAM row open longer than the largest tRAS of 120 us (longest %0.3f us)",
                      (open_time > longest_row_open ? open_time : longest_row_open) / 1.0e6));
      check(memory.setups == 2 + expect_shift, "SDRAM set up again after the board reset");
      check(memory.violations == expect_shift, $sformatf("SDRAM model saw no timing violation (%0d)", memory.violations));
    end
  endtask

  // Check the pulls: cells lost only in the connector, each of them counted, credit whole
  task connector_pull_checks;
    reg [31:0] value;
    reg [31:0] slots;
    reg [31:0] idle;
    reg [31:0] data_out;
    reg [31:0] control_out;
    integer    short_classes;
    string     figures;
    integer    pull;
    integer    lost_total;
    string     offsets;
    integer    port_number;
    begin
      lost_total = 0;
      for (pull = 1; pull <= pulls; pull = pull + 1)
        lost_total = lost_total + pull_lost[pull];
      read_value(16'h4017, value);
      check(value == resyncs_before_pulls + pulls,
            $sformatf("one resynchronization per pull (RESYNCS %0d to %0d)", resyncs_before_pulls, value));
      check(core_resets_seen == 0, "no core reset for a pulled connector");
      read_value(16'h5006, value);
      check(value == pulls, $sformatf("LINK_DROPS counts %0d falls of the credit link", value));

      // Account for every cell the device put on the lanes
      // Idle slots go on while the registers are read, so the slot count is bracketed by two reads
      read_value(16'h5001, slots);
      read_value(16'h5002, idle);
      read_value(16'h5001, value);
      read_value(16'h4011, data_out);
      read_value(16'h4014, control_out);
      $display("  %0d to %0d cell slots sent, %0d cells at the far end's receiver, %0d of them lost in the connector (%0d control)",
               slots - idle, value - idle, captured, pulled_cells, pulled_control);
      check(slots - idle <= captured && captured <= value - idle && data_out + control_out == captured,
            $sformatf("device counts every cell it sent (%0d to %0d cell slots, CELLS_OUT %0d, CONTROL_CELLS %0d, %0d received)",
                      slots - idle, value - idle, data_out, control_out, captured));
      check(pulled_cells == lost_total && pulled_control == 0,
            $sformatf("the far end counted %0d cells lost in %0d pulls, none of them control cells", pulled_cells,
                      pulls));
      read_value(16'h5003, value);
      $display("  fabric CELLS_DISCARDED %0d, no cell FIFO reset", value);
      check(value == 0, "no cell discarded inside the device, every lost cell left on the lanes");

      // Check the card's credit once more at the end
      classes_short(pull_card, short_classes, figures);
      check(short_classes == 0,
            $sformatf("card %0d credit whole after the full-rate traffic (%0s of %0d)", pull_card,
                      figures, far_end.share));

      // Allow losses only where the connector took cells, then check the full-rate part exactly
      run_check({cells_path, ".pulls.case"}, cells_path,
                $sformatf("--allow-lost --allow-gaps --max-lost %0d --gap-cells %0d", 2 * pulled_copies,
                          pulled_cells - pulled_control));
      offsets = "--continued";
      for (port_number = 0; port_number < 6; port_number = port_number + 1)
        offsets = {offsets, $sformatf(" --port-seq-offset %0d:%0d", port_number, committed_first_part[port_number])};
      run_check({cells_path, ".full_rate.case"}, {cells_path, ".full_rate"}, offsets);
    end
  endtask

  // Check the move: refusals counted, no cell of the old group after it was freed, credit whole
  task group_move_checks;
    reg [31:0] value;
    integer    card;
    integer    short_classes;
    string     figures;
    integer    faults;
    begin
      read_value(16'h2033, value);
      check(value - refused_at_start == group_refusals,
            $sformatf("GROUP_WRITES_REFUSED counts the %0d refusals (%0d)", group_refusals, value - refused_at_start));
      $display("  %0d cells of group %0d, %0d of group %0d, the last old one %0.1f us before the old group was freed",
               old_group_cells, old_group, new_group_cells, new_group, (real'(group_freed_at) - real'(last_old_group_time)) / 1.0e6);
      check(old_group_cells > 0 && new_group_cells > 0, "cells of both groups reached the far end");
      check(last_old_group_time < group_freed_at + 2000000,
            $sformatf("no cell of group %0d arrived later than 2 us after the group was freed", old_group));

      // Cards that left and joined keep whole credit
      faults = 0;
      for (card = 0; card < 64; card = card + 1)
        if (group_bitmap[old_group][card] != group_bitmap[new_group][card]) begin
          classes_short(card, short_classes, figures);
          $display("  card %0d (%0s): limit minus sent %0s", card,
                   group_bitmap[old_group][card] ? "left" : "joined", figures);
          if (short_classes != 0)
            faults = faults + 1;
        end
      check(faults == 0, $sformatf("cards that left or joined the group keep whole credit (%0d off)", faults));
      run_check(case_path, cells_path, $sformatf("--moved-group %0d:%0d", old_group, new_group));
    end
  endtask

  // Check that the card stayed up through its lost message and lost nothing
  task lost_first_message_checks;
    reg [31:0] value;
    reg [31:0] high;
    time       other_gap;
    integer    counter;
    begin
      other_gap = 0;
      for (counter = 0; counter < 64 * CLASSES; counter = counter + 1)
        if (counter != DOUBT_COUNTER && largest_gap[counter] > other_gap)
          other_gap = largest_gap[counter];
      $display("  card %0d class %0d messages %0.2f and %0.2f us apart, taken %0.1f us after the answer; other counters at most %0.2f us apart, messages at most %0.2f us",
               DOUBT_CARD, DOUBT_CLASS, (doubt_start[1] - doubt_start[0]) / 1.0e6,
               (doubt_start[2] - doubt_start[1]) / 1.0e6, (doubt_taken_time - answer_time) / 1.0e6,
               other_gap / 1.0e6, longest_interval / 1.0e6);
      check(doubt_start[1] - doubt_start[0] <= 64000000 && doubt_start[2] - doubt_start[1] <= 64000000 &&
            doubt_start[2] - doubt_start[1] >= DOUBT_SPACING && other_gap <= 64000000 &&
            longest_interval <= 1000000,
            "far end keeps the refresh period and the message interval on every counter");
      check(doubt_taken_time - answer_time > 100000000,
            $sformatf("card %0d's counter refreshed %0.1f us after the answer, beyond DOWN_TIME", DOUBT_CARD,
                      (doubt_taken_time - answer_time) / 1.0e6));
      check(card_down_time == 0 && far_end.card_downs == 0, $sformatf("no CARD_DOWN cell, card %0d stays up", DOUBT_CARD));
      read_value(16'h4018, value);
      check(value == 0 && doubt_down_before == 0, $sformatf("CARDS_WENT_DOWN %0d, CARDS_DOWN_LOW %h before the message",
                                                            value, doubt_down_before));
      read_value(16'h4005, value);
      read_value(16'h4006, high);
      check(value == 0 && high == 0, $sformatf("CARDS_DOWN_LOW %h and CARDS_DOWN_HIGH %h clear at the end", value, high));
      check(doubt_cells_early == 0 && doubt_cell_time != 0 && doubt_cell_time - doubt_taken_time <= 5000000,
            $sformatf("card %0d's cells of class %0d leave within 5 us of its counter's message (%0d before it)",
                      DOUBT_CARD, DOUBT_CLASS, doubt_cells_early));
      read_value(16'h5005, value);
      check(value == doubt_bad_before + 1, $sformatf("MESSAGES_BAD rises by one (%0d to %0d)", doubt_bad_before, value));
      read_value(16'h4012, value);
      check(value == doubt_discarded_before, $sformatf("CELLS_DISCARDED does not rise (%0d to %0d)",
                                                       doubt_discarded_before, value));
      read_value(16'h4013, value);
      read_value(16'h300B, high);
      check(value == 0 && high == 0, $sformatf("no admission answered drop (PACKETS_DROPPED %0d, DROP_ADMIT %0d)",
                                               value, high));
      read_value(16'h4017, value);
      check(value == doubt_resyncs, $sformatf("no resynchronization after the one for the far end's epoch (RESYNCS %0d to %0d)",
                                              doubt_resyncs, value));
      run_check(case_path, cells_path, "");
    end
  endtask

  // Check the captured cells
  integer committed_after_reset [0:5];

  task scenario_checks;
    reg [31:0] value;
    string     offsets;
    integer    port_number;
    begin
      if (scenario == "lost_rx_clock") begin
        write_check_case({cells_path, ".case"}, 1);
        run_check({cells_path, ".case"}, cells_path, "");
      end else if (scenario == "core_reset") begin
        run_check({cells_path, ".before_reset.case"}, cells_path, "--allow-lost");
        // Frames committed before the new tables took the first sequence numbers
        offsets = "";
        for (port_number = 0; port_number < 6; port_number = port_number + 1)
          offsets = {offsets, $sformatf(" --port-seq-offset %0d:%0d", port_number,
                                        committed_after_reset[port_number])};
        run_check(case_path, phase_cells[2], offsets);
        check(far_end.restarts >= 2, $sformatf("SYNC with restart after each core reset (%0d)",
                                                far_end.restarts));
        if (core_reset_extras)
          core_reset_trace_check;
      end else if (scenario == "domain_reset") begin
        read_value(16'h4017, value);
        check(core_resets_seen == 0, "no core reset for another domain's reset");
        if (reset_domain == 8) begin
          check(value == resyncs_at_start + 1, $sformatf("one resynchronization after the fab_tx reset (RESYNCS %0d to %0d)",
                                                         resyncs_at_start, value));
          run_check(case_path, cells_path, "--allow-lost --allow-gaps");
        end else begin
          check(value == resyncs_at_start, $sformatf("no resynchronization (RESYNCS %0d to %0d)",
                                                     resyncs_at_start, value));
          run_check(case_path, cells_path, "");
        end
      end else if (scenario == "epoch_change") begin
        read_value(16'h4017, value);
        check(value == resyncs_at_start + 2, $sformatf("two resynchronizations for two new epochs (RESYNCS %0d to %0d)",
                                                       resyncs_at_start, value));
        check(lost_cells == 10, $sformatf("%0d cells lost on the way", lost_cells));
        run_check(case_path, cells_path, "--allow-lost --allow-gaps");
      end else if (scenario == "lost_credit_link") begin
        read_value(16'h4017, value);
        check(value == resyncs_at_start, $sformatf("no resynchronization for a lost link (RESYNCS %0d to %0d)",
                                                   resyncs_at_start, value));
        check(core_resets_seen == 0, "no core reset during the lost link");
        run_check(case_path, cells_path, "");
      end else if (scenario == "connector_pull") begin
        connector_pull_checks;
      end else if (scenario == "group_move") begin
        group_move_checks;
      end else if (scenario == "host_paths") begin
        host_path_checks;
      end else if (scenario == "reset_alone") begin
        reset_alone_checks;
      end else if (scenario == "sync_lost") begin
        sync_lost_checks;
      end else if (scenario == "slot_pair") begin
        slot_pair_checks;
      end else if (scenario == "class_upset") begin
        class_upset_checks;
      end else if (scenario == "invalid_class") begin
        invalid_class_checks;
      end else if (scenario == "sweep_last_message") begin
        sweep_message_checks;
      end else if (scenario == "lost_first_message") begin
        lost_first_message_checks;
      end else if (scenario == "trace") begin
        trace_check;
        run_check(case_path, cells_path, "");
      end else if (scenario == "trace_load" || scenario == "trace_ring" || scenario == "trace_trigger" ||
                   scenario == "trace_start") begin
        trace_finish_case;
        if (trace_record_ns > 0 || txe_hold_at_us >= 0)
          trace_slow_checks;
        run_check(case_path, cells_path, "");
      end else if (slow_card >= 0) begin
        read_value(16'h4018, value);
        check(value == 0, $sformatf("slow card %0d never went down (CARDS_WENT_DOWN %0d)", slow_card, value));
        run_check(case_path, cells_path, "");
      end else if (dead_card >= 0) begin
        read_value(16'h4018, value);
        check(value >= 1, $sformatf("dead card %0d went down (CARDS_WENT_DOWN %0d)", dead_card, value));
        run_check(case_path, cells_path, $sformatf("--allow-lost-card %0d", dead_card));
      end else
        run_check(case_path, cells_path, "");
    end
  endtask

endmodule
