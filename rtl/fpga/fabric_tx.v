// Fabric link transmitter

module fabric_tx #(
  parameter FIFO_ADDR_BITS = 4
) (
  input  wire         core_clk,
  input  wire         core_reset_n,
  input  wire         cell_valid,
  output wire         cell_ready,
  input  wire [287:0] cell_data,
  input  wire         cell_last,

  input  wire         fab_sclk,
  input  wire [1:0]   fab_eclk,
  input  wire         fab_reset_n,
  input  wire         fab_clocks_running,
  output wire [15:0]  lane_out,
  output wire         clock_out,

  output reg  [31:0]  cells_discarded,
  output reg  [31:0]  slots_sent,
  output reg  [31:0]  idle_slots
);

  localparam FIFO_DEPTH = 1 << FIFO_ADDR_BITS;

  // Core side: gather a whole cell, then write its two beats back to back
  localparam GATHER_EMPTY = 2'd0;
  localparam GATHER_HEAD = 2'd1;
  localparam GATHER_FULL = 2'd2;
  localparam GATHER_SECOND = 2'd3;

  reg  [1:0]                gather_state;
  reg  [287:0]              head_beat;
  reg  [287:0]              tail_beat;
  wire                      fifo_write_ready;
  wire                      fifo_open;
  wire                      fifo_write_valid;
  wire [383:0]              fifo_write_data;
  wire [383:0]              head_words;
  wire [383:0]              tail_words;
  reg                       fab_out_of_reset;
  wire                      fab_running_core;
  reg                       fab_running_previous;
  reg                       fab_running_earlier;
  wire [3:0]                sent_gray;

  // Wait for room for both beats, so the read side never sees half a cell
  wire room_for_cell;

  assign cell_ready = fifo_write_ready &&
                      (gather_state == GATHER_EMPTY || gather_state == GATHER_HEAD ||
                       gather_state == GATHER_SECOND);
  assign fifo_write_valid = (gather_state == GATHER_FULL && room_for_cell) ||
                            gather_state == GATHER_SECOND;
  assign fifo_write_data = (gather_state == GATHER_SECOND) ? tail_words : head_words;

  wire take_beat = cell_valid && cell_ready;

  // Watch the fab_tx side leave reset, for the slot counters
  sync_cell #(.WIDTH(1)) fab_reset_synchronizer (
    .clk(core_clk), .reset_n(core_reset_n), .d(fab_out_of_reset), .q(fab_running_core));

  // Bring the count of cells sent at the pins into the core clock. Cells
  // leave at most one per 12 fab_sclk cycles, so the Gray count moves by at
  // most one between two core clock samples.
  wire [3:0] sent_gray_core;
  reg  [3:0] sent_seen;

  sync_cell #(.WIDTH(4)) sent_synchronizer (
    .clk(core_clk), .reset_n(core_reset_n), .d(sent_gray), .q(sent_gray_core));

  wire [3:0] sent_now = {sent_gray_core[3], ^sent_gray_core[3:2], ^sent_gray_core[3:1],
                         ^sent_gray_core[3:0]};
  wire [3:0] sent_new = sent_now - sent_seen;

  // Count cells written and not yet sent. When the FIFO opens again after a
  // reset, the sent count has long settled, and every cell still outstanding
  // was lost with the FIFO and the transmitter pipeline. A cell written in
  // the cycle that the FIFO opens is a new one.
  reg  [4:0] outstanding;
  reg        open_before;

  wire       cell_written = gather_state == GATHER_SECOND && fifo_write_ready;
  wire       reopened = fifo_open && !open_before;
  // Stop at zero, for cells of the pipeline that a core reset shorter than
  // three slots would let the sent count report
  wire [4:0] outstanding_left = (outstanding > {1'b0, sent_new}) ? outstanding - {1'b0, sent_new}
                                                                 : 5'd0;
  wire       lost_second = (gather_state == GATHER_SECOND) && !fifo_write_ready;
  wire       orphan_beat = take_beat && (cell_last ? gather_state != GATHER_HEAD
                                                   : gather_state == GATHER_HEAD);

  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      gather_state <= GATHER_EMPTY;
      cells_discarded <= 32'd0;
      fab_running_previous <= 1'b0;
      fab_running_earlier <= 1'b0;
      sent_seen <= 4'd0;
      outstanding <= 5'd0;
      open_before <= 1'b0;
    end else begin
      fab_running_previous <= fab_running_core;
      fab_running_earlier <= fab_running_previous;
      sent_seen <= sent_now;
      open_before <= fifo_open;
      outstanding <= (reopened ? 5'd0 : outstanding_left) + {4'd0, cell_written};

      // Count discards: the cells outstanding when the FIFO reopens, a head
      // whose tail found the FIFO in reset, and a beat that is not part of a cell
      cells_discarded <= cells_discarded +
                         (reopened ? {27'd0, outstanding_left} : 32'd0) +
                         {31'd0, lost_second} + {31'd0, orphan_beat};

      // Gather and write
      case (gather_state)
        GATHER_EMPTY:
          if (take_beat && !cell_last)
            gather_state <= GATHER_HEAD;
        GATHER_HEAD:
          if (take_beat && cell_last)
            gather_state <= GATHER_FULL;
        GATHER_FULL:
          if (fifo_write_ready && room_for_cell)
            gather_state <= GATHER_SECOND;
        default:
          gather_state <= (take_beat && !cell_last) ? GATHER_HEAD : GATHER_EMPTY;
      endcase
    end

  // Hold the beats, qualified by the gather state
  always @(posedge core_clk)
    if (take_beat) begin
      if (cell_last)
        tail_beat <= cell_data;
      else
        head_beat <= cell_data;
    end

  // Cell FIFO to fab_tx, as eight 48-bit FIFOs that move in step. Every
  // slice is asked only when all of them hold both beats, and a reset clears
  // all of them, so they cannot drift apart.
  localparam SLICES = 8;
  localparam SLICE_WIDTH = 48;
  localparam GROUPS = 8;

  // Release copies, below
  wire [1:0]          half_reset_n;
  wire                framer_reset_n;
  wire [GROUPS-1:0]   group_reset_n;
  wire [GROUPS-1:0]   serializer_reset;

  // Give each slice the bytes of one lane pair, so that the FIFO, the slot
  // bytes and the two lanes can sit together beside the lanes' pins. Slice s
  // holds the header bytes of lanes 2s and 2s+1 and their body bytes 8+l,
  // 24+l, 40+l and 56+l, in six byte positions. Bytes 24+l are in the head
  // beat for lanes 0 to 11 and in the tail beat for lanes 12 to 15.
  function [7:0] beat_byte(input [287:0] beat, input integer index);
    beat_byte = beat[287 - 8 * index -: 8];
  endfunction

  genvar pair;
  generate
    for (pair = 0; pair < SLICES; pair = pair + 1) begin : slice_layout
      localparam EVEN = 2 * pair;
      localparam ODD = 2 * pair + 1;

      if (pair < 6) begin : late_in_head
        assign head_words[SLICE_WIDTH * pair +: SLICE_WIDTH] =
            {beat_byte(head_beat, EVEN % 8), beat_byte(head_beat, ODD % 8),
             beat_byte(head_beat, 8 + EVEN), beat_byte(head_beat, 8 + ODD),
             beat_byte(head_beat, 24 + EVEN), beat_byte(head_beat, 24 + ODD)};
        assign tail_words[SLICE_WIDTH * pair +: SLICE_WIDTH] =
            {beat_byte(tail_beat, 4 + EVEN), beat_byte(tail_beat, 4 + ODD),
             beat_byte(tail_beat, 20 + EVEN), beat_byte(tail_beat, 20 + ODD), 16'd0};
      end else begin : late_in_tail
        assign head_words[SLICE_WIDTH * pair +: SLICE_WIDTH] =
            {beat_byte(head_beat, EVEN % 8), beat_byte(head_beat, ODD % 8),
             beat_byte(head_beat, 8 + EVEN), beat_byte(head_beat, 8 + ODD), 16'd0};
        assign tail_words[SLICE_WIDTH * pair +: SLICE_WIDTH] =
            {beat_byte(tail_beat, 4 + EVEN), beat_byte(tail_beat, 4 + ODD),
             beat_byte(tail_beat, 20 + EVEN), beat_byte(tail_beat, 20 + ODD),
             beat_byte(tail_beat, EVEN - 12), beat_byte(tail_beat, ODD - 12)};
      end
    end
  endgenerate

  wire [SLICES-1:0]       slice_write_ready;
  wire [SLICES-1:0]       slice_open;
  wire [SLICES-1:0]       slice_read_valid;
  wire [SLICES-1:0]       slice_room;
  wire [SLICES-1:0]       slice_two;
  wire [FIFO_ADDR_BITS:0] slice_write_level [0:SLICES-1];
  wire [FIFO_ADDR_BITS:0] slice_read_level [0:SLICES-1];
  wire [383:0]            fifo_read_data;
  wire                    fifo_read_valid = &slice_read_valid;
  wire                    fifo_two_beats = &slice_two;
  reg                     taking_tail;
  reg                     pending_full;
  reg                     head_ready;
  reg                     tail_taken;
  reg  [383:0]            read_stage;
  wire [SLICES-1:0]       stage_head;
  wire [SLICES-1:0]       stage_tail;
  wire                    fifo_read_ready = taking_tail || head_ready;

  assign fifo_write_ready = &slice_write_ready;
  assign fifo_open = &slice_open;
  assign room_for_cell = &slice_room;

  genvar slice;
  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : cell_fifo
      assign slice_room[slice] = slice_write_level[slice] <= FIFO_DEPTH - 2;
      assign slice_two[slice] = slice_read_level[slice] >= 2;

      async_fifo #(.WIDTH(SLICE_WIDTH), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_RAM(0),
                 .REGISTERED_EMPTY(1)) slice_fifo (
        .write_clk(core_clk), .write_reset_n(core_reset_n),
        .write_valid(fifo_write_valid && fifo_write_ready),
        .write_data(fifo_write_data[SLICE_WIDTH * slice +: SLICE_WIDTH]),
        .write_ready(slice_write_ready[slice]), .write_level(slice_write_level[slice]),
        .write_open(slice_open[slice]),
        .read_clk(fab_sclk), .read_reset_n(group_reset_n[slice]),
        .read_valid(slice_read_valid[slice]),
        .read_data(fifo_read_data[SLICE_WIDTH * slice +: SLICE_WIDTH]),
        .read_ready(fifo_read_ready), .read_level(slice_read_level[slice]));
    end
  endgenerate

  // Slot timing: two characters every five cycles, in steps of 2 and 3
  reg [2:0] phase;
  reg [2:0] column;
  reg       slot_odd;
  reg       slot_cell;
  reg [383:0] pending_head;
  reg [383:0] pending_tail;
  wire [639:0] slot_bytes;
  reg       slot_toggle;
  reg       idle_toggle;
  reg       column_strobe;
  reg       last_column;
  reg       lane_column_early;
  reg       lane_first_early;
  reg       lane_second_early;

  // Next state of the slot load, so that its enable can be registered in
  // copies beside the slot bytes
  wire last_column_next = (phase == 3'd4 || phase == 3'd1) && column == 3'd4;
  wire pending_full_next = (last_column && pending_full) ? 1'b0 :
                           tail_taken ? 1'b1 : pending_full;
  reg       lane_gear_early;

  // Decode last_column_next a cycle early, so that the slot load copies take
  // one LUT from flops. last_column_next is never high in two cycles in a
  // row, so the load is last_column_next && (tail_taken || pending_full).
  wire [2:0] phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;
  reg        slot_end_early;

  // Next state of the slot, so that the lanes' character picks can be
  // registered here and copied in every lane
  wire [2:0] column_next = !column_strobe ? column :
                           (column == 3'd4) ? 3'd0 : column + 3'd1;
  wire       slot_odd_next = last_column ? !slot_odd : slot_odd;
  wire       slot_cell_next = last_column ? pending_full : slot_cell;
  reg        pick_head_early;
  reg  [4:1] pick_body_early;
  reg        pick_idle_early;
  reg        framing_low_early;
  reg        framing_high_early;

  // Take the reset request on fab_sclk edges through two flops that no
  // reset clears, so that the domain's reset asserts and releases on an
  // edge and never clears a register part way through a cycle. Only
  // stopped clocks reset the domain at once, because it then has no edge to
  // take the request on.
  wire request_seen_n;

  sync_cell #(.WIDTH(1)) request_synchronizer (
    .clk(fab_sclk), .reset_n(1'b1), .d(fab_reset_n), .q(request_seen_n));

  // Spread the reset through a tree of copies, one for each half of the
  // strip, then one for the framer and one for each lane pair with its cell
  // FIFO slice. Every copy of a level takes the request on the same edge,
  // so the lanes still start their words together, and no reset net spans
  // the whole strip.
  //
  // Each copy takes the stopped-clock reset through a synchronizer of its
  // own. With one synchronizer for all of them, its timed reset net spanned
  // the strip and the placer drew the copies together, away from their
  // lanes. The copies may leave that reset an edge apart, which is harmless:
  // fab_clocks_running holds the request too, and the request then needs
  // four edges (fabric_release and request_synchronizer) against a copy's
  // two or three, so every copy still reads it low for an edge or more.
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : reset_half
      wire clocks_released;
      (* keep *) reg release_copy;

      sync_cell #(.WIDTH(1)) clock_release (
        .clk(fab_sclk), .reset_n(fab_clocks_running), .d(1'b1), .q(clocks_released));

      (* keep *)
      always @(posedge fab_sclk or negedge clocks_released)
        if (!clocks_released)
          release_copy <= 1'b0;
        else
          release_copy <= request_seen_n;

      assign half_reset_n[half] = release_copy;
    end
  endgenerate

  // Give each lane pair a copy for its serializers as well, which rises
  // with the pair's reset
  genvar group;
  generate
    for (group = 0; group <= GROUPS; group = group + 1) begin : reset_region
      wire half_released_n = half_reset_n[(group % GROUPS) / (GROUPS / 2)];
      wire clocks_released;
      (* keep *) reg release_copy;

      sync_cell #(.WIDTH(1)) clock_release (
        .clk(fab_sclk), .reset_n(fab_clocks_running), .d(1'b1), .q(clocks_released));

      (* keep *)
      always @(posedge fab_sclk or negedge clocks_released)
        if (!clocks_released)
          release_copy <= 1'b0;
        else
          release_copy <= half_released_n;

      if (group == GROUPS) begin : framer
        assign framer_reset_n = release_copy;
      end else begin : lanes
        (* keep *) reg serializer_copy;

        (* keep *)
        always @(posedge fab_sclk or negedge clocks_released)
          if (!clocks_released)
            serializer_copy <= 1'b1;
          else
            serializer_copy <= !half_released_n;

        assign group_reset_n[group] = release_copy;
        assign serializer_reset[group] = serializer_copy;
      end
    end
  endgenerate

  always @(posedge fab_sclk or negedge framer_reset_n)
    if (!framer_reset_n) begin
      phase <= 3'd0;
      column_strobe <= 1'b1;
      last_column <= 1'b0;
      lane_column_early <= 1'b0;
      lane_first_early <= 1'b0;
      lane_second_early <= 1'b0;
      lane_gear_early <= 1'b1;
      slot_end_early <= 1'b0;
      pick_head_early <= 1'b1;
      pick_body_early <= 4'd0;
      pick_idle_early <= 1'b1;
      framing_low_early <= 1'b0;
      framing_high_early <= 1'b1;
      column <= 3'd0;
      slot_odd <= 1'b1;
      slot_cell <= 1'b0;
      pending_full <= 1'b0;
      taking_tail <= 1'b0;
      head_ready <= 1'b0;
      tail_taken <= 1'b0;
      slot_toggle <= 1'b0;
      idle_toggle <= 1'b0;
      fab_out_of_reset <= 1'b0;
    end else begin
      fab_out_of_reset <= 1'b1;
      phase <= phase_next;
      slot_end_early <= (phase_next == 3'd4 || phase_next == 3'd1) && column_next == 3'd4;

      // Decode the strobes a cycle early, because they enable wide registers
      column_strobe <= phase == 3'd4 || phase == 3'd1;
      last_column <= last_column_next;

      // Decode the lanes' strobes two cycles early, for a copy in each lane
      lane_column_early <= phase == 3'd3 || phase == 3'd0;
      lane_first_early <= phase == 3'd1;
      lane_second_early <= phase == 3'd3;
      lane_gear_early <= phase == 3'd4;

      // Decode the character picks of the slot's next state, which the
      // lanes copy a cycle later
      pick_head_early <= column_next == 3'd0;
      pick_body_early <= {column_next == 3'd4, column_next == 3'd3,
                          column_next == 3'd2, column_next == 3'd1};
      pick_idle_early <= !slot_cell_next;
      framing_low_early <= column_next == 3'd0 && !slot_odd_next;
      framing_high_early <= column_next == 3'd0 && slot_odd_next;

      // Take both beats of the next cell. The head is asked for a cycle
      // after the level shows both beats, and only while nothing else is
      // taken, so the level cannot have fallen since. A head beat without
      // its tail means the FIFO was reset in between, so the head is dropped.
      head_ready <= !pending_full && !taking_tail && !tail_taken && !head_ready &&
                    fifo_two_beats;

      // Stage every read word in flops with no enable, so the FIFO's read
      // word can sit next to its control. The beats are loaded from the
      // stage whether or not they are valid, which keeps the 288-bit enables
      // on registers. Only the flags look at read_valid.
      taking_tail <= head_ready && fifo_read_valid;
      tail_taken <= taking_tail && fifo_read_valid;
      pending_full <= pending_full_next;

      // Advance the column and start the next slot
      if (column_strobe)
        column <= (column == 3'd4) ? 3'd0 : column + 3'd1;
      if (last_column) begin
        slot_odd <= !slot_odd;
        slot_cell <= pending_full;
        slot_toggle <= !slot_toggle;
        if (!pending_full)
          idle_toggle <= !idle_toggle;
      end
    end

  // Count each cell once its last bits have left every serializer. The
  // word that holds them enters the gear at the end of the eighth cycle
  // after last_column and the ODDRX2F at the end of the tenth, and leaves in
  // the two cycles after. The token is cleared with that word while the
  // word is in cleared flops, and is then staged beside it. It counts only
  // if no serializer reset was high on the first or second edge after the
  // ODDRX2F took the word, so the count follows the serializer resets
  // themselves, even a reset that lasts one cycle.
  localparam SENT_DELAY = 10;
  localparam SENT_STAGES = 3;

  reg  [SENT_DELAY-1:0]  sent_token;
  reg  [SENT_STAGES-1:0] sent_stage;
  reg  [1:0]             serializers_blocked;
  reg  [1:0]             serializers_blocked_late;
  reg                    sent_taken;
  reg  [3:0]             sent_count;
  reg  [3:0]             sent_gray_fab;
  wire                   sent_reset_n;

  sync_cell #(.WIDTH(1)) sent_release (
    .clk(fab_sclk), .reset_n(core_reset_n), .d(1'b1), .q(sent_reset_n));

  always @(posedge fab_sclk or negedge framer_reset_n)
    if (!framer_reset_n)
      sent_token <= {SENT_DELAY{1'b0}};
    else
      sent_token <= {sent_token[SENT_DELAY-2:0], last_column && slot_cell};

  // Stage the token in flops with no reset, and gather the serializer
  // resets of each half of the strip
  always @(posedge fab_sclk) begin
    sent_stage <= {sent_stage[SENT_STAGES-2:0], sent_token[SENT_DELAY-1]};
    serializers_blocked <= {|serializer_reset[GROUPS-1:GROUPS/2], |serializer_reset[GROUPS/2-1:0]};
    serializers_blocked_late <= serializers_blocked;
  end

  always @(posedge fab_sclk or negedge sent_reset_n)
    if (!sent_reset_n) begin
      sent_taken <= 1'b0;
      sent_count <= 4'd0;
      sent_gray_fab <= 4'd0;
    end else begin
      sent_taken <= sent_stage[SENT_STAGES-1] && serializers_blocked == 2'b00 &&
                    serializers_blocked_late == 2'b00;
      if (sent_taken) begin
        sent_count <= sent_count + 4'd1;
        sent_gray_fab <= (sent_count + 4'd1) ^ ((sent_count + 4'd1) >> 1);
      end
    end

  assign sent_gray = sent_gray_fab;

  // Copy the beat load enables once per slice. One enable net across the
  // 288 flops of a beat took 6.35 ns of routing (runs/fpga-pnr-10), and
  // synthesis would merge the copies without the keep.
  genvar stage_part;
  generate
    for (stage_part = 0; stage_part < SLICES; stage_part = stage_part + 1) begin : stage_copy
      (* keep *) reg head_copy;
      (* keep *) reg tail_copy;

      wire pair_reset_n = group_reset_n[stage_part];

      (* keep *)
      always @(posedge fab_sclk or negedge pair_reset_n)
        if (!pair_reset_n) begin
          head_copy <= 1'b0;
          tail_copy <= 1'b0;
        end else begin
          head_copy <= head_ready;
          tail_copy <= taking_tail;
        end

      assign stage_head[stage_part] = head_copy;
      assign stage_tail[stage_part] = tail_copy;
    end
  endgenerate

  // Move cell data without reset, qualified by stage_head, stage_tail,
  // pending_full and slot_cell
  integer stage_slice;

  always @(posedge fab_sclk) begin
    read_stage <= fifo_read_data;
    for (stage_slice = 0; stage_slice < SLICES; stage_slice = stage_slice + 1) begin
      if (stage_head[stage_slice])
        pending_head[SLICE_WIDTH * stage_slice +: SLICE_WIDTH] <=
            read_stage[SLICE_WIDTH * stage_slice +: SLICE_WIDTH];
      if (stage_tail[stage_slice])
        pending_tail[SLICE_WIDTH * stage_slice +: SLICE_WIDTH] <=
            read_stage[SLICE_WIDTH * stage_slice +: SLICE_WIDTH];
    end
  end

  // Load the slot register in one part for each lane's five bytes, each
  // through its own copy of the load enable, which equals last_column &&
  // pending_full in every cycle. A single enable net across the 576 flops of
  // the fabric region took 6.8 ns of routing (runs/fpga-pnr-9).
  genvar part;
  generate
    for (part = 0; part < 16; part = part + 1) begin : slot_part
      localparam TOP = SLICE_WIDTH * (part / 2) + 47 - 8 * (part % 2);

      (* keep *) reg load_copy;
      reg  [39:0] lane_part;
      wire [7:0]  late_byte = (part < 12) ? pending_head[TOP - 32 -: 8] : pending_tail[TOP - 32 -: 8];
      wire        pair_reset_n = group_reset_n[part / 2];

      (* keep *)
      always @(posedge fab_sclk or negedge pair_reset_n)
        if (!pair_reset_n)
          load_copy <= 1'b0;
        else
          load_copy <= slot_end_early && (tail_taken || pending_full);

      // Header byte, then body bytes 8+l, 24+l, 40+l and 56+l
      always @(posedge fab_sclk)
        if (load_copy)
          lane_part <= {pending_head[TOP -: 8], pending_head[TOP - 16 -: 8], late_byte,
                        pending_tail[TOP -: 8], pending_tail[TOP - 16 -: 8]};

      assign slot_bytes[40 * part +: 40] = lane_part;
    end
  endgenerate

  // Code parts of the framing and idle characters
  wire [19:0] framing_parts;
  wire [19:0] idle_parts;

  enc_8b10b_lookup framing_lookup (.data(8'hbc), .k(1'b1), .parts(framing_parts));
  enc_8b10b_lookup idle_lookup (.data(8'h1c), .k(1'b1), .parts(idle_parts));

  // Lane characters, encoding and gearing. Each lane copies its five bytes
  // of the slot and its strobes into its own flops, so that only plain
  // register paths cross from the framer to the lanes along the edge. The
  // table half of the encoder is registered, and its parts are copied once
  // more, which leaves the disparity loop a few LUTs beside the pins.
  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : lanes
      wire lane_reset_n = group_reset_n[lane / 2];
      reg  [39:0] lane_bytes;
      // The strobe and pick copies of the lanes of one reset group are equal,
      // and synthesis would merge them into one per group without the keep
      (* keep *) reg         column_strobe_copy;
      (* keep *) reg         finish_first_copy;
      (* keep *) reg         finish_second_copy;
      (* keep *) reg         gear_load_copy;
      (* keep *) reg         pick_framing;
      (* keep *) reg         pick_idle;
      (* keep *) reg         pick_head;
      (* keep *) reg  [4:1]  pick_body;
      reg  [7:0]  column_byte;
      reg         column_framing;
      reg         column_idle;
      wire [19:0] data_parts;
      reg  [19:0] character_parts;
      reg  [19:0] parts_copy;
      reg  [9:0]  first_code;
      reg  [9:0]  second_code;
      reg         disparity;
      reg  [19:0] gear;
      reg  [3:0]  lane_word;
      wire [9:0]  lane_code;
      wire        next_disparity;

      // Copy the lane's bytes of the slot every cycle. The slot register
      // changes only at the last column, and the next strobe that reads it
      // comes two or three cycles later.
      always @(posedge fab_sclk)
        lane_bytes <= slot_bytes[40 * lane +: 40];

      // Copy the strobes, which leave reset as the framer's own do
      (* keep *)
      always @(posedge fab_sclk or negedge lane_reset_n)
        if (!lane_reset_n) begin
          column_strobe_copy <= 1'b1;
          finish_first_copy <= 1'b0;
          finish_second_copy <= 1'b0;
          gear_load_copy <= 1'b0;
        end else begin
          column_strobe_copy <= lane_column_early;
          finish_first_copy <= lane_first_early;
          finish_second_copy <= lane_second_early;
          gear_load_copy <= lane_gear_early;
        end

      // Copy the character choice a cycle ahead into every lane's own
      // flops. The column and slot only change at a strobe, so the choice
      // is ready when the next strobe comes.
      (* keep *)
      always @(posedge fab_sclk or negedge lane_reset_n)
        if (!lane_reset_n) begin
          pick_framing <= 1'b0;
          pick_idle <= 1'b1;
          pick_head <= 1'b0;
          pick_body <= 4'd0;
        end else begin
          pick_framing <= (lane >= 8) ? framing_high_early : framing_low_early;
          pick_idle <= pick_idle_early;
          pick_head <= pick_head_early;
          pick_body <= pick_body_early;
        end

      wire [7:0] cell_byte = ({8{pick_head}} & lane_bytes[39:32]) |
                             ({8{pick_body[1]}} & lane_bytes[31:24]) |
                             ({8{pick_body[2]}} & lane_bytes[23:16]) |
                             ({8{pick_body[3]}} & lane_bytes[15:8]) |
                             ({8{pick_body[4]}} & lane_bytes[7:0]);

      // Choose the character: K28.5 framing, K28.0 idle, else a cell byte.
      // The first strobe after reset loads it from the reset picks.
      always @(posedge fab_sclk)
        if (column_strobe_copy) begin
          column_byte <= cell_byte;
          column_framing <= pick_framing;
          column_idle <= pick_idle;
        end

      // Look up data bytes only, and take the two control characters'
      // parts as constants
      (* keep_hierarchy *) enc_8b10b_data_lookup lookup (
        .data(column_byte), .parts(data_parts));

      enc_8b10b_select select (
        .parts(parts_copy), .disparity_in(disparity),
        .code(lane_code), .disparity_out(next_disparity));

      // Look up the code parts and copy them
      always @(posedge fab_sclk) begin
        character_parts <= column_framing ? framing_parts :
                           column_idle ? idle_parts : data_parts;
        parts_copy <= character_parts;
      end

      // Finish each character three cycles after its strobe, then gear 20
      // bits into 4-bit words. The codes and the gear keep their reset, so
      // the pins carry zeros until the first character is finished.
      always @(posedge fab_sclk or negedge lane_reset_n)
        if (!lane_reset_n) begin
          first_code <= 10'd0;
          second_code <= 10'd0;
          disparity <= 1'b0;
          gear <= 20'd0;
        end else begin
          if (finish_first_copy || finish_second_copy)
            disparity <= next_disparity;
          if (finish_first_copy)
            first_code <= lane_code;
          if (finish_second_copy)
            second_code <= lane_code;
          if (gear_load_copy)
            gear <= {second_code, first_code};
          else
            gear <= {4'd0, gear[19:4]};
        end

      // Stage each word in a flop beside the pins
      always @(posedge fab_sclk)
        lane_word <= gear[3:0];

      // Send bit 0 of each word first, lanes 8 to 15 on the bank 3 edge clock
      ODDRX2F serializer (
        .SCLK(fab_sclk), .ECLK(fab_eclk[lane / 8]), .RST(serializer_reset[lane / 2]),
        .D0(lane_word[0]), .D1(lane_word[1]), .D2(lane_word[2]), .D3(lane_word[3]),
        .Q(lane_out[lane]));
    end
  endgenerate

  // Stop the forwarded clock two cycles after lanes 6 and 7, beside its
  // pins, and restart it a cycle after them. A far end whose lanes trail the
  // clock still clocks in the last bits of a word that left as the lanes
  // reset.
  reg clock_reset_late;
  reg clock_reset;

  always @(posedge fab_sclk) begin
    clock_reset_late <= serializer_reset[3];
    clock_reset <= serializer_reset[3] && clock_reset_late;
  end

  // Forwarded clock, edge-aligned with the data
  ODDRX2F clock_serializer (
    .SCLK(fab_sclk), .ECLK(fab_eclk[0]), .RST(clock_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(clock_out));

  // Slot counters in the core clock. Slots are 12 or 13 fab_sclk cycles
  // apart, over three core cycles, so a toggle synchronizer keeps up.
  wire [1:0] toggles_core;
  reg  [1:0] toggles_delayed;
  reg  [1:0] toggles_previous;

  sync_cell #(.WIDTH(2)) toggle_synchronizer (
    .clk(core_clk), .reset_n(core_reset_n),
    .d({idle_toggle, slot_toggle}), .q(toggles_core));

  // Delay the toggles one cycle more than the reset, and count only after
  // two settled cycles, so toggles cleared by a reset or first seen after
  // one are never counted as slots
  always @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      toggles_delayed <= 2'b00;
      toggles_previous <= 2'b00;
      slots_sent <= 32'd0;
      idle_slots <= 32'd0;
    end else begin
      toggles_delayed <= toggles_core;
      toggles_previous <= toggles_delayed;
      if (fab_running_core && fab_running_previous && fab_running_earlier) begin
        if (toggles_delayed[0] != toggles_previous[0])
          slots_sent <= slots_sent + 32'd1;
        if (toggles_delayed[1] != toggles_previous[1])
          idle_slots <= idle_slots + 32'd1;
      end
    end

endmodule
