// Cell scheduler and fabric credits
module scheduler #(
  parameter CLASSES = 2
) (
  input  wire            clk,
  input  wire            reset_n,
  input  wire            test_enable,
  output wire            sweep_done,

  input  wire            admit_request,
  input  wire            admit_multicast,
  input  wire [5:0]      admit_card,
  input  wire [1:0]      admit_class,
  input  wire [5:0]      admit_cells,
  input  wire [2:0]      admit_port,
  output wire [1:0]      admit_answer,
  input  wire            release_valid,
  input  wire            release_multicast,
  input  wire [5:0]      release_card,
  input  wire [1:0]      release_class,
  input  wire [5:0]      release_cells,

  input  wire            cell_in_valid,
  output wire            cell_in_ready,
  input  wire [575:0]    cell_in_data,
  output wire [8:0]      buffer_level,
  output wire [3*10-1:0] mcast_dequeued,

  output wire            bitmap_read,
  output wire [9:0]      bitmap_group,
  input  wire [63:0]     bitmap,

  input  wire            credit_valid,
  input  wire [55:0]     credit_data,
  input  wire            credit_link_up,
  input  wire            credit_error,

  output wire            cell_valid,
  input  wire            cell_ready,
  output wire [287:0]    cell_data,
  output wire            cell_last,
  output wire            trace_valid,
  output wire [63:0]     trace_header,

  input  wire            reg_select,
  input  wire            reg_write,
  input  wire [11:0]     reg_addr,
  input  wire [31:0]     reg_wdata,
  output reg             reg_ack,
  output reg  [31:0]     reg_rdata,
  output reg             reg_error
);

  localparam QUEUES = 65 * CLASSES;
  localparam MCAST_FIRST = 64 * CLASSES;
  localparam [7:0] MCAST_BASE = MCAST_FIRST[7:0];
  localparam TOKEN_BITS = 5;

  localparam [2:0] S_SWEEP = 3'd0;
  localparam [2:0] S_LEARN = 3'd1;
  localparam [2:0] S_FLUSH = 3'd2;
  localparam [2:0] S_WAIT = 3'd3;
  localparam [2:0] S_RUN = 3'd4;
  localparam [2:0] S_LINK = 3'd5;

  // Two worst-case packets of 2,000 bytes, 33 cells each
  localparam [9:0] UCAST_CAP_RESET = 10'd66;
  localparam [9:0] MCAST_CAP_RESET = 10'd66;
  localparam [9:0] MCAST_TOTAL_RESET = 10'd132;
  // Four stalled holders keep 4 x 33 + 66 cells and leave 58 of the 256
  localparam [10:0] SHARED_LIMIT = 11'd165;
  // Frames of 64 to 124 bytes
  localparam [5:0] SHORTEST_NEED = 6'd3;
  // A maximum packet and a shortest one, the room of classes 1 and 2 in a card
  localparam [9:0] LOWER_ROOM = 10'd36;
  // 100 us at 50 MHz
  localparam [23:0] DOWN_TIME_RESET = 24'd5000;
  // About twice the 129-cycle round trip of a SYNC and its answer
  localparam [15:0] SYNC_TIME_RESET = 16'd256;

  // Ignore the release class, because the card cap is summed over classes.
  // The zero bytes of a message and the top byte of a write are not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_inputs = ^{release_class, credit_data[46:42], credit_data[39:38],
                         credit_data[15:0], reg_wdata[31:24]};
  /* verilator lint_on UNUSEDSIGNAL */

  integer down_card;
  integer strike_card;
  integer fetch_scan;
  integer fetch_index;
  integer class_index;
  integer doubt_class;
  integer pick_class;
  integer discard_scan;
  integer discard_bit;
  integer notify_bit;
  integer slot;
  integer served_class;
  integer known_class;
  integer next_class;
  integer counter;
  integer counted;

  // Control registers
  reg  [9:0]  ucast_cap;
  reg  [9:0]  mcast_cap;
  reg  [9:0]  mcast_total;
  reg  [23:0] down_time;
  reg  [5:0]  select_card;
  reg  [1:0]  select_class;
  reg         select_load;

  // Credit state
  reg  [2:0]  state;
  reg  [7:0]  epoch;
  reg  [7:0]  far_epoch;
  reg         clear_active;
  reg  [5:0]  clear_index;
  reg  [63:0] card_down;
  reg  [63:0] notify;
  reg  [CLASSES-1:0] head_valid;

  // Count the sweep and the frame phase
  reg  [8:0]  sweep_count;
  reg  [1:0]  phase;
  wire        sweep_active = ~sweep_count[8];

  assign sweep_done = sweep_count[8];

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sweep_count <= 9'd0;
      phase <= 2'd0;
    end else begin
      if (sweep_active)
        sweep_count <= sweep_count + 9'd1;
      phase <= phase + 2'd1;
    end

  // Store and list the cells
  wire [QUEUES-1:0] nonempty;
  wire              arrival_valid;
  wire              arrival_stored;
  wire              arrival_bad;
  wire [5:0]        arrival_card;
  wire              arrival_multicast;
  wire [1:0]        arrival_class;
  wire              arrival_pad;
  wire              pop_valid;
  wire [7:0]        pop_queue;
  wire              pop_read;
  wire [287:0]      read_data;
  wire              head_event;
  wire [1:0]        head_class;
  wire [9:0]        head_group;
  wire              head_fresh;

  cell_buffer #(
    .CLASSES(CLASSES),
    .QUEUES(QUEUES)
  ) buffer (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .sweep_active(sweep_active),
    .sweep_index(sweep_count[7:0]),
    .running(sweep_done),
    .phase(phase),
    .card_down(card_down),
    .cell_in_valid(cell_in_valid),
    .cell_in_ready(cell_in_ready),
    .cell_in_data(cell_in_data),
    .arrival_valid(arrival_valid),
    .arrival_stored(arrival_stored),
    .arrival_bad(arrival_bad),
    .arrival_card(arrival_card),
    .arrival_multicast(arrival_multicast),
    .arrival_class(arrival_class),
    .arrival_pad(arrival_pad),
    .nonempty(nonempty),
    .pop_valid(pop_valid),
    .pop_queue(pop_queue),
    .pop_read(pop_read),
    .read_data(read_data),
    .head_event(head_event),
    .head_class(head_class),
    .head_group(head_group),
    .head_fresh(head_fresh),
    .buffer_level(buffer_level)
  );

  // Owe the far end a restart flag from reset until it answers a SYNC, so a
  // copy still carries the flag when the first SYNC after a reset was lost
  reg         restart_owed;

  // Register each credit message
  reg        msg_arrived;
  reg  [7:0] msg_epoch_in;
  reg        msg_synced_in;
  reg        msg_restarted_in;
  reg  [1:0] msg_class_in;
  reg  [5:0] msg_card_in;
  reg [15:0] msg_limit_in;
  reg        msg_valid;
  reg  [7:0] msg_epoch;
  reg        msg_synced;
  reg        msg_restarted;
  reg  [1:0] msg_class;
  reg  [5:0] msg_card;
  reg [15:0] msg_limit;
  reg        msg_advance;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      msg_arrived <= 1'b0;
      msg_epoch_in <= 8'd0;
      msg_synced_in <= 1'b0;
      msg_restarted_in <= 1'b0;
      msg_class_in <= 2'd0;
      msg_card_in <= 6'd0;
      msg_limit_in <= 16'd0;
    end else begin
      msg_arrived <= credit_valid & sweep_done;
      msg_epoch_in <= credit_data[55:48];
      msg_synced_in <= credit_data[47];
      msg_restarted_in <= credit_data[46];
      msg_class_in <= credit_data[41:40];
      msg_card_in <= credit_data[37:32];
      msg_limit_in <= credit_data[31:16];
    end

  // Keep the credits of each class
  wire [64*CLASSES-1:0] has_token;
  wire [16*CLASSES-1:0] limit_old;
  wire [16*CLASSES-1:0] select_limit;
  wire [16*CLASSES-1:0] select_sent;
  wire [5*CLASSES-1:0]  select_held;
  wire [63:0]           charge_cards;
  wire [CLASSES-1:0]    charge;
  wire                  msg_take;
  wire                  tokens_clear = sweep_active | (state == S_LEARN) | (state == S_FLUSH);
  wire                  refill_enable = (state == S_WAIT) | (state == S_RUN) | (state == S_LINK);
  wire                  table_clear = sweep_active | clear_active;
  wire [5:0]            table_index = sweep_active ? sweep_count[5:0] : clear_index;

  // Step the refill engines of every class together, so that the card of
  // each stage and its charge and select lookups are made once. A select load
  // borrows the read ports, and the engines step back to the card it dropped.
  reg  [5:0]            refill_card;
  reg                   refill_stage1_valid;
  reg  [5:0]            refill_stage1_card;
  reg  [5:0]            refill_stage2_card;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      refill_card <= 6'd0;
      refill_stage1_valid <= 1'b0;
      refill_stage1_card <= 6'd0;
      refill_stage2_card <= 6'd0;
    end else if (!refill_enable) begin
      refill_stage1_valid <= 1'b0;
    end else if (select_load) begin
      refill_card <= refill_stage1_card;
      refill_stage1_valid <= 1'b0;
    end else begin
      refill_card <= refill_card + 6'd1;
      refill_stage1_valid <= 1'b1;
      refill_stage1_card <= refill_card;
      refill_stage2_card <= refill_stage1_card;
    end

  wire [63:0] refill_stage2_onehot = 64'd1 << refill_stage2_card;

  // Register the card whose token counts the banks read next as one-hot, the
  // select card in a select load and the stage 1 card otherwise
  wire        select_write;
  wire [5:0]  token_card_next = select_write ? reg_wdata[5:0] :
                                (refill_enable && !select_load) ? refill_card : refill_stage1_card;

  // Give the banks the card that their RAMs serve next, the select card in a
  // select load and the refill card otherwise
  wire [5:0]  refill_card_next = !refill_enable ? refill_card :
                                 select_load ? refill_stage1_card : refill_card + 6'd1;
  wire [5:0]  read_card_next = select_write ? reg_wdata[5:0] : refill_card_next;
  reg  [63:0] token_onehot;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      token_onehot <= 64'd1;
    else
      token_onehot <= 64'd1 << token_card_next;

  wire        select_cleared = table_clear & (table_index == select_card);

  genvar cls;
  generate
    for (cls = 0; cls < CLASSES; cls = cls + 1) begin : bank
      credit_class #(
        .TOKEN_BITS(TOKEN_BITS)
      ) credits (
        .clk(clk),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .clear_active(table_clear),
        .clear_index(table_index),
        .tokens_clear(tokens_clear),
        .refill_enable(refill_enable),
        .limit_write(msg_take & (msg_class == cls)),
        .limit_card(msg_card),
        .limit_value(msg_limit),
        .old_card_next(credit_data[37:32]),
        .limit_old(limit_old[16*cls +: 16]),
        .charge(charge[cls]),
        .charge_cards(charge_cards),
        .has_token(has_token[64*cls +: 64]),
        .read_card_next(read_card_next),
        .stage1_valid(refill_stage1_valid),
        .token_onehot(token_onehot),
        .stage1_charged(charge_cards[refill_stage1_card]),
        .stage2_card(refill_stage2_card),
        .stage2_onehot(refill_stage2_onehot),
        .stage2_charged(charge_cards[refill_stage2_card]),
        .stage2_selected(refill_stage2_card == select_card),
        .select_card(select_card),
        .select_load(select_load),
        .select_cleared(select_cleared),
        .select_charged(charge_cards[select_card]),
        .select_limit(select_limit[16*cls +: 16]),
        .select_sent(select_sent[16*cls +: 16]),
        .select_held(select_held[5*cls +: 5])
      );
    end
  endgenerate

  // Compare with the stored limit a cycle ahead, forwarding a limit being written
  wire [15:0] stored_limit = limit_old[16*msg_class_in +: 16];
  wire        forward_limit = msg_take & (msg_class == msg_class_in) & (msg_card == msg_card_in);
  wire [15:0] previous_limit = forward_limit ? msg_limit : stored_limit;
  wire [15:0] limit_delta = msg_limit_in - previous_limit;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      msg_valid <= 1'b0;
      msg_epoch <= 8'd0;
      msg_synced <= 1'b0;
      msg_restarted <= 1'b0;
      msg_class <= 2'd0;
      msg_card <= 6'd0;
      msg_limit <= 16'd0;
      msg_advance <= 1'b0;
    end else begin
      msg_valid <= msg_arrived;
      msg_epoch <= msg_epoch_in;
      msg_synced <= msg_synced_in;
      msg_restarted <= msg_restarted_in;
      msg_class <= msg_class_in;
      msg_card <= msg_card_in;
      msg_limit <= msg_limit_in;
      msg_advance <= ~limit_delta[15] & (limit_delta != 16'd0);
    end

  // Classify a message. While the restart flag is owed, a message of the own
  // epoch without restarted answers a SYNC sent before the core reset, which
  // can carry the same epoch, so it is neither taken nor a reason to flush.
  wire        msg_class_ok = {30'd0, msg_class} < CLASSES;
  wire        msg_own = msg_synced & (msg_epoch == epoch);
  wire        msg_unanswered = restart_owed & ~msg_restarted;
  wire        msg_match = msg_class_ok & msg_own & ~msg_unanswered;
  wire        msg_stale = msg_epoch == epoch - 8'd1;
  wire        accepting = (state == S_WAIT) | (state == S_RUN) | (state == S_LINK);
  wire        learning = (state == S_LEARN) | (state == S_FLUSH);
  wire        checking = (state == S_RUN) | (state == S_LINK);
  wire        msg_learn = msg_valid & msg_class_ok & learning;
  wire        msg_restart = msg_valid & msg_class_ok &
                            (((state == S_WAIT) & ~msg_own & ~msg_stale) |
                             (checking & (~msg_match | (msg_advance & card_down[msg_card]))));

  assign msg_take = msg_valid & accepting & msg_match;

  // Use a decision in cycle 1 of the frame
  reg         dec_valid;
  reg         dec_control;
  reg         dec_sync;
  reg         dec_resend;
  reg  [63:0] dec_header;
  reg  [1:0]  dec_class;
  reg  [6:0]  dec_start;
  reg  [63:0] dec_charge_cards;
  reg         dec_multicast;
  reg  [63:0] dec_notify;
  reg         discard_valid;
  reg         discard_turn;
  reg  [2:0]  reserved;

  wire        at_consume = phase == 2'd1;
  wire        out_room = reserved <= 3'd2;
  // Drop a SYNC copy once the state has left wait. In the flush state it
  // would pass for the flush's own SYNC before the counters are cleared.
  wire        resend_dropped = dec_resend & (state != S_WAIT);
  wire        control_go = at_consume & dec_valid & dec_control & out_room & ~resend_dropped;
  reg         dec_pop_data;
  reg  [7:0]  dec_pop_queue;
  wire        data_go = at_consume & dec_pop_data & (state == S_RUN);
  wire        discard_go = at_consume & discard_valid;
  wire        sync_go = control_go & dec_sync;
  wire        resend_go = sync_go & dec_resend;
  wire        sync_answer = msg_take & (state == S_WAIT);

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      restart_owed <= 1'b1;
    else if (sync_answer)
      restart_owed <= 1'b0;

  // Time the wait for an answer while the credit link is up
  reg  [15:0] sync_time;
  reg  [15:0] sync_timer;
  reg         sync_answered;
  wire        resend_due = (state == S_WAIT) & ~sync_answered & (sync_timer >= sync_time);

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sync_timer <= 16'd0;
      sync_answered <= 1'b0;
    end else begin
      if (sync_go)
        sync_timer <= 16'd0;
      else if (state == S_WAIT && credit_link_up && sync_timer != 16'hffff)
        sync_timer <= sync_timer + 16'd1;
      if (sync_go && !dec_resend)
        sync_answered <= 1'b0;
      else if (sync_answer)
        sync_answered <= 1'b1;
    end

  assign pop_valid = data_go | discard_go;
  assign pop_queue = dec_pop_queue;
  assign pop_read = data_go;

  // Step the credit state
  wire sync_first = (state == S_FLUSH) & ~clear_active;
  wire sync_wanted = sync_first | resend_due;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state <= S_SWEEP;
      epoch <= 8'd0;
      far_epoch <= 8'd0;
      clear_active <= 1'b0;
      clear_index <= 6'd0;
    end else begin
      if (clear_active) begin
        clear_index <= clear_index + 6'd1;
        if (clear_index == 6'd63)
          clear_active <= 1'b0;
      end

      case (state)
        S_SWEEP:
          if (sweep_done)
            state <= S_LEARN;
        S_LEARN:
          if (msg_learn) begin
            far_epoch <= msg_epoch;
            state <= S_FLUSH;
            clear_active <= 1'b1;
            clear_index <= 6'd0;
          end
        S_FLUSH:
          if (sync_go) begin
            epoch <= dec_header[49:42];
            state <= S_WAIT;
          end else if (msg_learn) begin
            far_epoch <= msg_epoch;
          end
        S_WAIT, S_RUN, S_LINK:
          if (msg_restart) begin
            far_epoch <= msg_epoch;
            state <= S_FLUSH;
            clear_active <= 1'b1;
            clear_index <= 6'd0;
          end else if (state == S_RUN && !credit_link_up) begin
            state <= S_LINK;
          end else if (state != S_RUN && credit_link_up && msg_take) begin
            // Resume at the first message taken. Limits cleared by the flush
            // hold back every counter until its own message of the epoch, and
            // limits kept through a lost link only understate the far end's space.
            state <= S_RUN;
          end
        default:
          state <= S_LEARN;
      endcase
    end

  // Count strikes per DOWN_TIME/8 period
  reg  [20:0]   tick_count;
  reg  [63:0]   blocked_seen;
  reg  [63:0]   blocked_now;
  reg  [63:0]   advanced;
  reg  [4*64-1:0] strikes;
  reg  [63:0]   going_down;
  wire          in_run = state == S_RUN;
  wire [20:0]   down_period = (down_time[23:3] == 21'd0) ? 21'd1 : down_time[23:3];
  wire          tick = in_run & (tick_count + 21'd1 >= down_period);
  wire [63:0]   advance_now = (msg_take & msg_advance) ? (64'd1 << msg_card) : 64'd0;
  wire [63:0]   advanced_period = advanced | advance_now;

  // Doubt every counter at an error on the credit link, because the message
  // lost may have been its advance, until its next message is taken. A card
  // with a counter in doubt keeps its eighth strike for up to four more
  // periods, past the two refresh periods in which a live card's next
  // message must come.
  reg  [64*CLASSES-1:0] doubted;
  reg  [63:0]           card_doubted;
  wire [7:0]            msg_counter = {msg_class, msg_card};
  wire [64*CLASSES-1:0] message_seen = msg_take ? ({{(64*CLASSES-1){1'b0}}, 1'b1} << msg_counter) :
                                                  {(64*CLASSES){1'b0}};

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      doubted <= {(64*CLASSES){1'b0}};
    else if (credit_error)
      doubted <= {(64*CLASSES){1'b1}};
    else
      doubted <= doubted & ~message_seen;

  always @(*) begin
    card_doubted = 64'd0;
    for (doubt_class = 0; doubt_class < CLASSES; doubt_class = doubt_class + 1)
      card_doubted = card_doubted | doubted[64*doubt_class +: 64];
  end

  always @(*) begin
    going_down = 64'd0;
    for (down_card = 0; down_card < 64; down_card = down_card + 1)
      going_down[down_card] = tick & blocked_seen[down_card] & ~advanced_period[down_card] &
                              ~card_down[down_card] &
                              (((strikes[4*down_card +: 4] >= 4'd7) & ~card_doubted[down_card]) |
                               (strikes[4*down_card +: 4] == 4'd11));
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      tick_count <= 21'd0;
      blocked_seen <= 64'd0;
      advanced <= 64'd0;
      strikes <= {(4*64){1'b0}};
    end else if (!in_run) begin
      tick_count <= 21'd0;
      blocked_seen <= 64'd0;
      advanced <= 64'd0;
      strikes <= {(4*64){1'b0}};
    end else if (tick) begin
      tick_count <= 21'd0;
      blocked_seen <= blocked_now;
      advanced <= advance_now;
      for (strike_card = 0; strike_card < 64; strike_card = strike_card + 1)
        if (advanced_period[strike_card] || !blocked_seen[strike_card] || card_down[strike_card] ||
            going_down[strike_card])
          strikes[4*strike_card +: 4] <= 4'd0;
        else
          strikes[4*strike_card +: 4] <= strike_step(strikes[4*strike_card +: 4]);
    end else begin
      tick_count <= tick_count + 21'd1;
      blocked_seen <= blocked_seen | blocked_now;
      advanced <= advanced_period;
    end

  // Mark cards down and queue notices
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      card_down <= 64'd0;
      notify <= 64'd0;
    end else if (sync_go) begin
      card_down <= 64'd0;
      notify <= 64'd0;
    end else begin
      card_down <= card_down | going_down;
      notify <= (notify | going_down) & ~((control_go & ~dec_sync) ? dec_notify : 64'd0);
    end

  // Fetch multicast head bitmaps
  reg  [64*CLASSES-1:0] head_bitmap;
  reg  [CLASSES-1:0]    cache_valid;
  reg  [10*CLASSES-1:0] cache_group;
  reg  [CLASSES-1:0]    fetch_pending;
  reg                   fetch_issue;
  reg                   fetch_wait;
  reg                   fetch_capture;
  reg  [1:0]            fetch_class;
  reg  [9:0]            fetch_group;
  reg  [1:0]            fetch_next;
  wire                  fetch_busy = fetch_issue | fetch_wait | fetch_capture;

  assign bitmap_read = fetch_issue;
  assign bitmap_group = fetch_group;

  // Keep the bitmap after a dequeue, so that the next cell of the same group
  // can leave in the next frame. The notice of the new head comes before that
  // frame's cycle 1 and withdraws the bitmap for another group.
  reg  [CLASSES-1:0] head_valid_next;

  always @(*)
    for (next_class = 0; next_class < CLASSES; next_class = next_class + 1) begin
      head_valid_next[next_class] = head_valid[next_class] & nonempty[MCAST_FIRST + next_class];
      if (head_event && head_class == next_class[1:0])
        head_valid_next[next_class] = !head_fresh && cache_valid[next_class] &&
                                      cache_group[10*next_class +: 10] == head_group;
      if (fetch_capture && fetch_class == next_class[1:0])
        head_valid_next[next_class] = 1'b1;
    end

  always @(*) begin
    fetch_next = 2'd0;
    for (fetch_scan = CLASSES - 1; fetch_scan >= 0; fetch_scan = fetch_scan - 1)
      if (fetch_pending[fetch_scan])
        fetch_next = fetch_scan[1:0];
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      head_bitmap <= {(64*CLASSES){1'b0}};
      head_valid <= {CLASSES{1'b0}};
      cache_valid <= {CLASSES{1'b0}};
      cache_group <= {(10*CLASSES){1'b0}};
      fetch_pending <= {CLASSES{1'b0}};
      fetch_issue <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_capture <= 1'b0;
      fetch_class <= 2'd0;
      fetch_group <= 10'd0;
    end else begin
      head_valid <= head_valid_next;
      fetch_wait <= fetch_issue;
      fetch_capture <= fetch_wait;
      fetch_issue <= 1'b0;

      for (fetch_index = 0; fetch_index < CLASSES; fetch_index = fetch_index + 1) begin
        // Read the bitmap of a new head of another group
        if (head_event && head_class == fetch_index[1:0] &&
            (head_fresh || !cache_valid[fetch_index] || cache_group[10*fetch_index +: 10] != head_group)) begin
          cache_valid[fetch_index] <= 1'b0;
          cache_group[10*fetch_index +: 10] <= head_group;
          fetch_pending[fetch_index] <= 1'b1;
        end

        if (!fetch_busy && fetch_pending != {CLASSES{1'b0}} && fetch_next == fetch_index[1:0]) begin
          fetch_issue <= 1'b1;
          fetch_class <= fetch_next;
          fetch_group <= cache_group[10*fetch_index +: 10];
          fetch_pending[fetch_index] <= 1'b0;
        end

        if (fetch_capture && fetch_class == fetch_index[1:0]) begin
          head_bitmap[64*fetch_index +: 64] <= bitmap;
          cache_valid[fetch_index] <= 1'b1;
        end
      end
    end

  // Find the eligible queues
  reg  [64*CLASSES-1:0] member;
  reg  [CLASSES-1:0]    multicast_ready;
  reg  [CLASSES-1:0]    multicast_credit;
  reg  [65*CLASSES-1:0] eligible;
  reg  [63:0]           blocked;

  always @(*) begin
    blocked = 64'd0;
    for (class_index = 0; class_index < CLASSES; class_index = class_index + 1) begin
      member[64*class_index +: 64] = head_bitmap[64*class_index +: 64] & ~card_down;
      multicast_ready[class_index] = nonempty[MCAST_FIRST + class_index] & head_valid[class_index];
      multicast_credit[class_index] = &(~member[64*class_index +: 64] | has_token[64*class_index +: 64]);
      eligible[65*class_index +: 64] = nonempty[64*class_index +: 64] & has_token[64*class_index +: 64] & ~card_down;
      eligible[65*class_index + 64] = multicast_ready[class_index] & multicast_credit[class_index];
      blocked = blocked | (nonempty[64*class_index +: 64] & ~has_token[64*class_index +: 64]) |
                ({64{multicast_ready[class_index]}} & member[64*class_index +: 64] & ~has_token[64*class_index +: 64]);
    end
    blocked = blocked & ~card_down;
  end

  // Pick round-robin in the first class that has an eligible queue, which
  // needs one picker for all classes. Only that class's eligible queues are
  // registered, with its number and the class flags, so that the reduction
  // stays out of the picker path.
  reg  [64:0]           first_eligible;
  reg  [1:0]            first_class;
  reg  [64:0]           any_eligible;
  reg  [1:0]            any_first;
  reg  [CLASSES-1:0]    eligible_any;
  reg  [7*CLASSES-1:0]  rr_start;
  reg  [6:0]            pick_start;
  reg  [8:0]            start_high;
  reg  [7:0]            start_low;
  reg  [8:0]            high_below;
  reg  [7:0]            low_within;
  reg  [64:0]           pick_onehot;
  reg  [1:0]            picked_class;
  reg  [CLASSES-1:0]    pick_any;
  reg  [CLASSES-1:0]    class_any;
  reg  [64:0]           pick_eligible;
  reg  [64:0]           pick_mask;
  reg  [64:0]           pick_vector;
  reg  [64:0]           pick_masked;
  reg  [64:0]           pick_lowest;

  always @(*) begin
    any_first = 2'd0;
    any_eligible = eligible[64:0];
    for (pick_class = CLASSES - 1; pick_class >= 0; pick_class = pick_class - 1) begin
      class_any[pick_class] = eligible[65*pick_class +: 65] != 65'd0;
      if (class_any[pick_class]) begin
        any_first = pick_class[1:0];
        any_eligible = eligible[65*pick_class +: 65];
      end
    end
    pick_eligible = first_eligible;
    pick_start = rr_start[6:0];
    for (pick_class = 1; pick_class < CLASSES; pick_class = pick_class + 1)
      if (first_class == pick_class[1:0])
        pick_start = rr_start[7*pick_class +: 7];
    // Mask the slots below the class's start, none for a start of 65. Build the
    // thermometer from equality decodes, which need no carry chain.
    for (slot = 0; slot < 9; slot = slot + 1)
      start_high[slot] = pick_start[6:3] == slot[3:0];
    for (slot = 0; slot < 8; slot = slot + 1)
      start_low[slot] = pick_start[2:0] == slot[2:0];
    high_below[0] = 1'b0;
    for (slot = 1; slot < 9; slot = slot + 1)
      high_below[slot] = high_below[slot-1] | start_high[slot-1];
    low_within[0] = start_low[0];
    for (slot = 1; slot < 8; slot = slot + 1)
      low_within[slot] = low_within[slot-1] | start_low[slot];
    for (slot = 0; slot < 65; slot = slot + 1)
      pick_mask[slot] = high_below[slot / 8] | (start_high[slot / 8] & low_within[slot % 8]);
    pick_masked = pick_eligible & pick_mask;
    pick_vector = (pick_masked != 65'd0) ? pick_masked : pick_eligible;
    pick_lowest = pick_vector & (~pick_vector + 65'd1);
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      first_eligible <= 65'd0;
      first_class <= 2'd0;
      blocked_now <= 64'd0;
      eligible_any <= {CLASSES{1'b0}};
      pick_onehot <= 65'd0;
      picked_class <= 2'd0;
      pick_any <= {CLASSES{1'b0}};
    end else begin
      first_eligible <= any_eligible;
      first_class <= any_first;
      eligible_any <= class_any;
      blocked_now <= blocked;
      pick_onehot <= pick_lowest;
      picked_class <= first_class;
      pick_any <= eligible_any;
    end

  // Choose a down card to empty
  reg  [63:0] discard_cards;
  reg  [63:0] discard_lowest;
  reg  [5:0]  discard_card;
  reg  [1:0]  discard_class;

  always @(*) begin
    discard_cards = 64'd0;
    for (discard_scan = 0; discard_scan < CLASSES; discard_scan = discard_scan + 1)
      discard_cards = discard_cards | nonempty[64*discard_scan +: 64];
    discard_cards = discard_cards & card_down;
    discard_lowest = discard_cards & (~discard_cards + 64'd1);
    discard_card = 6'd0;
    for (discard_bit = 0; discard_bit < 64; discard_bit = discard_bit + 1)
      if (discard_lowest[discard_bit])
        discard_card = discard_card | discard_bit[5:0];
    discard_class = 2'd0;
    for (discard_scan = CLASSES - 1; discard_scan >= 0; discard_scan = discard_scan - 1)
      if ((nonempty[64*discard_scan +: 64] & discard_lowest) != 64'd0)
        discard_class = discard_scan[1:0];
  end

  // Pick the lowest pending card notice a cycle ahead of the decision
  reg         notify_any;
  reg  [63:0] notify_onehot;
  reg  [5:0]  notify_card;
  reg  [63:0] notify_lowest;
  reg  [5:0]  notify_index;

  always @(*) begin
    notify_lowest = notify & (~notify + 64'd1);
    notify_index = 6'd0;
    for (notify_bit = 0; notify_bit < 64; notify_bit = notify_bit + 1)
      if (notify_lowest[notify_bit])
        notify_index = notify_index | notify_bit[5:0];
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      notify_any <= 1'b0;
      notify_onehot <= 64'd0;
      notify_card <= 6'd0;
    end else begin
      notify_any <= notify != 64'd0;
      notify_onehot <= notify_lowest;
      notify_card <= notify_index;
    end

  // Build the next decision, control cells first
  reg  [1:0]  select_pick;
  reg         head_known;
  reg  [64:0] chosen;
  reg  [6:0]  chosen_slot;
  reg  [63:0] chosen_bitmap;

  always @(*) begin
    select_pick = picked_class;
    chosen = pick_onehot;
    head_known = 1'b0;
    for (known_class = 0; known_class < CLASSES; known_class = known_class + 1)
      if (select_pick == known_class[1:0])
        head_known = head_valid_next[known_class];
    chosen_slot = 7'd0;
    for (slot = 0; slot < 65; slot = slot + 1)
      if (chosen[slot])
        chosen_slot = chosen_slot | slot[6:0];
    chosen_bitmap = 64'd0;
    for (known_class = 0; known_class < CLASSES; known_class = known_class + 1)
      if (select_pick == known_class[1:0])
        chosen_bitmap = (fetch_capture && fetch_class == known_class[1:0]) ? bitmap :
                        head_bitmap[64*known_class +: 64];
  end

  // Register the cards that the decision charges, as the members would read
  // in cycle 1, so that the charge leaves a register and not the class choice
  wire [63:0] card_down_next = sync_go ? 64'd0 : card_down | going_down;

  // Settle the list pop in the decision, so that cycle 1 starts the list reads
  // from a register. A data cell and a discard take turns for the one pop.
  wire data_candidate = ~sync_wanted & ~notify_any & (pick_any != {CLASSES{1'b0}}) &
                        (~chosen_slot[6] | head_known) & (state == S_RUN) & out_room;
  wire pop_data = data_candidate & ~((discard_cards != 64'd0) & discard_turn);

  // Pick the header fields before the CRC, so that one CRC serves the SYNC, its
  // copy and the card notice
  wire       header_sync = sync_first | resend_due;
  wire [3:0] header_opcode = header_sync ? 4'd0 : 4'd1;
  wire [5:0] header_card = header_sync ? 6'd0 : notify_card;
  wire [7:0] header_epoch = sync_first ? far_epoch + 8'd1 : epoch;
  wire       header_restart = header_sync & restart_owed;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_control <= 1'b0;
      dec_sync <= 1'b0;
      dec_resend <= 1'b0;
      dec_header <= 64'd0;
      dec_class <= 2'd0;
      dec_start <= 7'd1;
      dec_multicast <= 1'b0;
      dec_charge_cards <= 64'd0;
      dec_notify <= 64'd0;
      dec_pop_data <= 1'b0;
      dec_pop_queue <= 8'd0;
      discard_valid <= 1'b0;
    end else begin
      dec_valid <= sync_wanted | notify_any | (pick_any != {CLASSES{1'b0}});
      dec_control <= sync_wanted | notify_any;
      dec_sync <= sync_wanted;
      dec_resend <= ~sync_first & resend_due;
      dec_header <= control_header(header_opcode, header_card, header_epoch, header_restart);
      dec_notify <= notify_onehot;
      dec_class <= select_pick;
      dec_start <= chosen_slot + 7'd1;
      dec_multicast <= chosen_slot[6];
      dec_charge_cards <= chosen_slot[6] ? chosen_bitmap & ~card_down_next : chosen[63:0];
      dec_pop_data <= pop_data;
      dec_pop_queue <= !pop_data ? {discard_class, discard_card} :
                       chosen_slot[6] ? MCAST_BASE + {6'd0, select_pick} : {select_pick, chosen_slot[5:0]};
      discard_valid <= (discard_cards != 64'd0) & ~pop_data;
    end

  // Consume the decision
  assign charge_cards = dec_charge_cards;

  generate
    for (cls = 0; cls < CLASSES; cls = cls + 1) begin : charging
      assign charge[cls] = data_go & (dec_class == cls);
    end
  endgenerate

  reg [10*3-1:0] multicast_count;

  assign mcast_dequeued = multicast_count;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      rr_start <= {CLASSES{7'd65}};
      discard_turn <= 1'b0;
      multicast_count <= 30'd0;
    end else begin
      // Start the class after the served slot. A served decision always holds
      // one slot, because a data pop needs a class with an eligible queue.
      for (served_class = 0; served_class < CLASSES; served_class = served_class + 1)
        if (data_go && dec_class == served_class[1:0]) begin
          rr_start[7*served_class +: 7] <= dec_start;
          if (dec_multicast)
            multicast_count[10*served_class +: 10] <= multicast_count[10*served_class +: 10] + 10'd1;
        end
      if (data_go)
        discard_turn <= 1'b1;
      else if (discard_go)
        discard_turn <= 1'b0;
    end

  // Answer admissions against the caps
  reg  [9:0] granted_table [0:63];
  reg  [9:0] released_table [0:63];
  reg  [9:0] flushed_table [0:63];
  reg  [9:0] mcast_usage;
  reg  [29:0] mcast_class_usage;
  reg  [1:0] answer;

  // Count flush cells as usage on arrival, because a flush has no reservation but its cell
  // is freed like any other
  wire [9:0]  card_usage = granted_table[admit_card] - released_table[admit_card] +
                           flushed_table[admit_card];
  wire [10:0] card_need = {1'b0, card_usage} + {5'd0, admit_cells};
  wire [9:0]  class_usage = mcast_class_usage[10*admit_class +: 10];
  wire [10:0] mcast_need = {1'b0, class_usage} + {5'd0, admit_cells};
  wire [10:0] total_need = {1'b0, mcast_usage} + {5'd0, admit_cells};
  wire        total_fits = total_need <= {1'b0, mcast_total};
  wire        admit_class_ok = {30'd0, admit_class} < CLASSES;
  wire        admit_top = admit_multicast | (admit_class == 2'd0);
  wire        admit_drop = admit_request & sweep_done &
                           (~admit_class_ok | (~admit_multicast & card_down[admit_card]));

  // Set aside freed cells of a card for two waiting ports. The owner is the first port
  // that waits with more than the 3 cells of the shortest frames, and the follower the
  // first that waits with 3 cells. They take alternate freed cells up to their own counts,
  // and each keeps its entry across the other's grant. One entry per port, and at most
  // one owner and one follower per card (or for the multicast cap) in class 0 and one
  // pair in classes 1 and 2.
  reg  [5:0]  aside_valid;
  reg  [5:0]  aside_follower;
  reg  [5:0]  aside_multicast;
  reg  [5:0]  aside_top;
  reg  [35:0] aside_card;
  reg  [35:0] aside_need;
  reg  [35:0] aside_cells;
  reg  [71:0] holder_room;
  reg  [71:0] partner_room;
  reg  [71:0] card_room;
  reg  [5:0]  partner_valid;
  reg  [17:0] partner_port;
  reg  [5:0]  lower_beside;
  reg  [5:0]  aside_used;
  reg  [5:0]  aside_group;
  reg  [5:0]  aside_phase;
  reg  [5:0]  aside_held;
  reg  [5:0]  aside_match;
  reg  [11:0] entry_room;
  reg  [11:0] matched_room;
  integer     entry;
  integer     need_entry;

  // Look up the room under the cap that the entries leave to the asking port. The port's
  // own entry and the other entry of its pair give the same room, and so do the two
  // entries of a pair for any other port, so the rooms of the matching entries are ORed.
  // Class 0 reads its own pair only. Classes 1 and 2 read theirs, whose rooms count the
  // class 0 pair as well, or the class 0 pair when the card has no lower class entry.
  always @(*) begin
    matched_room = 12'd0;
    for (entry = 0; entry < 6; entry = entry + 1) begin
      aside_match[entry] = aside_valid[entry] & (aside_multicast[entry] == admit_multicast) &
                           (aside_card[6*entry +: 6] == admit_card);
      aside_group[entry] = aside_match[entry] & (aside_top[entry] == admit_top);
      aside_used[entry] = aside_match[entry] & (admit_top ? aside_top[entry] : ~lower_beside[entry]);
      if (admit_port == entry[2:0])
        entry_room = holder_room[12*entry +: 12];
      else if (partner_valid[entry] && partner_port[3*entry +: 3] == admit_port)
        entry_room = partner_room[12*entry +: 12];
      else
        entry_room = card_room[12*entry +: 12];
      if (aside_used[entry])
        matched_room = matched_room | entry_room;
    end
  end

  wire [10:0] admit_cap = admit_multicast ? {1'b0, mcast_cap} : {1'b0, ucast_cap};
  wire [10:0] admit_need = admit_multicast ? mcast_need : card_need;
  wire        admit_holder = aside_match[admit_port];

  // Keep what a card's cap holds above 36 cells for class 0. Classes 1 and 2 are compared
  // with it added to their need, and class 0 looks past their set-asides. The 36 cells take
  // an owner of 33 and a follower of 3, because with less both set-asides can fill while
  // neither fits, and the two wait for good.
  reg  [9:0]  class0_reserve;
  wire [9:0]  class0_room = admit_top ? 10'd0 : class0_reserve;
  wire [11:0] class_need = {1'b0, admit_need} + {2'd0, class0_room};
  wire [9:0]  lower_cap = ucast_cap < LOWER_ROOM ? ucast_cap : LOWER_ROOM;
  wire        entries_seen = |aside_used;

  // Grant cells above the first half of a cap only within the shared limit of the buffer
  wire [9:0]  admit_half = admit_multicast ? {1'b0, mcast_cap[9:1]} : {1'b0, ucast_cap[9:1]};
  reg  [11:0] shared_room;
  wire        shared_fits = ({5'd0, admit_cells} <= shared_room[10:0]) & ~shared_room[11];
  wire        above_half = admit_need > {1'b0, admit_half};
  reg         shared_held;

  // Take the room from the entries' registered rooms, or the cap when no entry matches, so
  // that no subtraction lies between the request and the compare
  wire [11:0] admit_room = entries_seen ? matched_room : {1'b0, admit_cap};
  wire        admit_grant = admit_request & sweep_done & ~admit_drop & ~admit_room[11] &
                            (class_need <= admit_room) & (~admit_multicast | total_fits) &
                            (~above_half | shared_fits);

  assign admit_answer = answer;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      answer <= 2'd0;
    else if (!admit_request)
      answer <= 2'd0;
    else
      answer <= admit_grant ? 2'd1 : admit_drop ? 2'd3 : 2'd2;

  // Count granted cells per card
  wire granted_write = sweep_active | (admit_grant & ~admit_multicast);
  wire granted_clk;
  wire granted_clk_enable;

  clock_gate granted_gate (
    .clk(clk), .enable(granted_write), .test_enable(test_enable),
    .gated_clk(granted_clk), .clk_enable(granted_clk_enable));

  always @(posedge granted_clk)
    if (granted_clk_enable)
      granted_table[sweep_active ? sweep_count[5:0] : admit_card] <=
        sweep_active ? 10'd0 : granted_table[admit_card] + {4'd0, admit_cells};

  // Count released cells per card
  wire release_unicast = release_valid & ~release_multicast & sweep_done;
  wire released_write = sweep_active | release_unicast;
  wire released_clk;
  wire released_clk_enable;

  clock_gate released_gate (
    .clk(clk), .enable(released_write), .test_enable(test_enable),
    .gated_clk(released_clk), .clk_enable(released_clk_enable));

  always @(posedge released_clk)
    if (released_clk_enable)
      released_table[sweep_active ? sweep_count[5:0] : release_card] <=
        sweep_active ? 10'd0 : released_table[release_card] + {4'd0, release_cells};

  // Count flush cells less freed cells per card in one table. Arrivals update
  // it in even cycles and pops in cycle 3, two cycles after the pop, so the
  // table has one writer and a pop reaches the usage late, toward wait.
  wire       arrival_flush = arrival_valid & arrival_pad & ~arrival_multicast & ~arrival_bad;
  wire       arrival_refused = arrival_valid & ~arrival_stored & ~arrival_bad;
  wire       free_unicast_pop = (data_go & ~dec_multicast) | discard_go;
  reg        pop_pending;
  reg        pop_free;
  reg  [5:0] pop_card;
  reg  [5:0] free_card;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pop_pending <= 1'b0;
      pop_free <= 1'b0;
      pop_card <= 6'd0;
      free_card <= 6'd0;
    end else begin
      pop_pending <= free_unicast_pop;
      pop_free <= pop_pending;
      if (free_unicast_pop)
        pop_card <= dec_pop_queue[5:0];
      free_card <= pop_card;
    end

  wire       flushed_write = sweep_active | pop_free | arrival_flush | arrival_refused;
  wire [5:0] flushed_card = sweep_active ? sweep_count[5:0] : pop_free ? free_card : arrival_card;
  wire [9:0] flushed_step = pop_free ? 10'h3ff :
                            {{9{arrival_refused & ~arrival_flush}}, arrival_refused ^ arrival_flush};
  wire       flushed_clk;
  wire       flushed_clk_enable;

  clock_gate flushed_gate (
    .clk(clk), .enable(flushed_write), .test_enable(test_enable),
    .gated_clk(flushed_clk), .clk_enable(flushed_clk_enable));

  always @(posedge flushed_clk)
    if (flushed_clk_enable)
      flushed_table[flushed_card] <= sweep_active ? 10'd0 : flushed_table[flushed_card] + flushed_step;

  // Open an entry on a wait answer, grow it on freed cells and close it on any other answer.
  // Act in the cycle after the answer, from the request fields that the arbiter holds until
  // then, to keep the entries off the admission path.
  wire    answered_wait = (answer == 2'd2) & sweep_done;
  wire    answered_other = (answer == 2'd1) | (answer == 2'd3);
  wire    owner_taken = |(aside_group & ~aside_follower);
  wire    follower_taken = |(aside_group & aside_follower);
  wire    aside_fits = {4'd0, admit_cells} <= (admit_top ? admit_cap[9:0] : lower_cap);
  wire    open_owner = answered_wait & ~admit_holder & ~owner_taken &
                       (admit_cells > SHORTEST_NEED) & aside_fits;
  wire    open_follower = answered_wait & ~admit_holder & ~follower_taken &
                          (admit_cells <= SHORTEST_NEED) & aside_fits;
  // Take a multicast dequeue into the usages and set-asides a cycle late, toward wait, to
  // keep the dequeue decision off the paths into the rooms
  reg        mcast_pop;
  reg  [1:0] mcast_pop_class;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      mcast_pop <= 1'b0;
      mcast_pop_class <= 2'd0;
    end else begin
      mcast_pop <= data_go & dec_multicast;
      mcast_pop_class <= dec_class;
    end

  reg  [35:0] grown_cells;
  reg  [5:0]  grow_step;
  reg  [35:0] same_card;
  integer     same_entry;
  integer     same_pair;
  reg  [5:0]  grown_phase;
  reg  [5:0]  next_valid;
  reg  [35:0] next_cells;
  reg  [5:0]  next_phase;
  reg  [35:0] next_card;
  reg  [5:0]  next_multicast;
  reg  [35:0] partner_cells;
  reg  [5:0]  next_partner_valid;
  reg  [17:0] next_partner_port;
  reg  [5:0]  next_lower_beside;
  reg  [41:0] top_cells;
  reg  [35:0] top_owner_cells;
  reg  [11:0] top_follower_cells;
  reg  [7:0]  pair_used;
  reg  [7:0]  own_used;
  reg  [7:0]  all_used;
  reg  [6:0]  pair_cells;
  reg  [1:0]  pair_step;
  reg  [1:0]  own_step;
  reg  [2:0]  all_step;
  reg  [5:0]  partner_step;
  reg  [5:0]  top_owner_step;
  reg  [5:0]  top_follower_step;
  reg  [5:0]  partner_held;
  reg  [5:0]  top_held;
  reg  [5:0]  full_held;
  reg  [71:0] next_holder_room;
  reg  [71:0] next_partner_room;
  reg  [71:0] next_card_room;
  reg  [9:0]  entry_cap;
  reg  [9:0]  holder_cap;
  reg  [9:0]  partner_cap;
  reg  [9:0]  card_cap;
  reg         partner_phase;
  integer     grow;
  integer     room_entry;
  integer     room_pair;

  // Grow each entry on alternate freed cells of its card, in the cycle in which the usage
  // takes the same cell
  always @(*) begin
    grown_cells = aside_cells;
    grown_phase = aside_phase;
    grow_step = 6'd0;
    for (grow = 0; grow < 6; grow = grow + 1)
      if (aside_valid[grow] && (aside_multicast[grow] ? mcast_pop && aside_card[6*grow +: 2] == mcast_pop_class :
                                pop_free && aside_card[6*grow +: 6] == free_card)) begin
        grown_phase[grow] = ~aside_phase[grow];
        if (!aside_phase[grow] && aside_cells[6*grow +: 6] < aside_need[6*grow +: 6]) begin
          grown_cells[6*grow +: 6] = aside_cells[6*grow +: 6] + 6'd1;
          grow_step[grow] = 1'b1;
        end
      end
  end

  always @(*) begin
    next_valid = aside_valid;
    next_cells = grown_cells;
    next_phase = grown_phase;
    next_card = aside_card;
    next_multicast = aside_multicast;

    // Close an entry whose need no longer fits under a cap that the host lowered. Compare a
    // lower class entry with the cap as written, because class0_reserve follows a cycle late.
    for (grow = 0; grow < 6; grow = grow + 1)
      if ({4'd0, aside_need[6*grow +: 6]} >
          (!aside_top[grow] ? lower_cap : aside_multicast[grow] ? mcast_cap : ucast_cap))
        next_valid[grow] = 1'b0;

    if (answered_other)
      next_valid[admit_port] = 1'b0;

    // Start a new entry out of phase with the other holder of its pair
    partner_phase = 1'b1;
    for (grow = 0; grow < 6; grow = grow + 1)
      if (aside_group[grow] && next_valid[grow])
        partner_phase = next_phase[grow];
    if (open_owner || open_follower) begin
      next_valid[admit_port] = 1'b1;
      next_multicast[admit_port] = admit_multicast;
      for (grow = 0; grow < 6; grow = grow + 1)
        if (admit_port == grow[2:0]) begin
          next_card[6*grow +: 6] = admit_card;
          next_cells[6*grow +: 6] = 6'd0;
        end
      next_phase[admit_port] = ~partner_phase;
    end
  end

  // Work out the room left to each holder and to any other port of its pair from the grown
  // cells, with the entries as registered. A request comes at least two cycles after the
  // answer that opened or closed an entry, so the rooms never lag a request. The rooms of
  // a class 1 or 2 pair count the class 0 pair's cells too. A pair has one owner and one
  // follower of at most 3 cells, so every cell count is picked by an AND-OR, not a chain.
  always @(*) begin
    for (room_entry = 0; room_entry < 6; room_entry = room_entry + 1)
      full_held[room_entry] = aside_held[room_entry] &
                              (aside_cells[6*room_entry +: 6] == aside_need[6*room_entry +: 6]);

    for (room_entry = 0; room_entry < 6; room_entry = room_entry + 1) begin
      partner_cells[6*room_entry +: 6] = 6'd0;
      top_owner_cells[6*room_entry +: 6] = 6'd0;
      top_follower_cells[2*room_entry +: 2] = 2'd0;
      next_partner_valid[room_entry] = 1'b0;
      next_partner_port[3*room_entry +: 3] = 3'd0;
      next_lower_beside[room_entry] = 1'b0;
      partner_held[room_entry] = 1'b0;
      top_held[room_entry] = 1'b0;
      partner_step[room_entry] = 1'b0;
      top_owner_step[room_entry] = 1'b0;
      top_follower_step[room_entry] = 1'b0;
      for (room_pair = 0; room_pair < 6; room_pair = room_pair + 1)
        if (room_pair != room_entry && aside_valid[room_pair] && same_card[6*room_entry + room_pair]) begin
          if (aside_top[room_pair] == aside_top[room_entry]) begin
            partner_cells[6*room_entry +: 6] = partner_cells[6*room_entry +: 6] | aside_cells[6*room_pair +: 6];
            partner_step[room_entry] = partner_step[room_entry] | grow_step[room_pair];
            partner_held[room_entry] = partner_held[room_entry] | full_held[room_pair];
            next_partner_valid[room_entry] = 1'b1;
            next_partner_port[3*room_entry +: 3] = next_partner_port[3*room_entry +: 3] | room_pair[2:0];
          end else if (aside_top[room_pair] && aside_follower[room_pair]) begin
            top_follower_cells[2*room_entry +: 2] = top_follower_cells[2*room_entry +: 2] |
                                                    aside_cells[6*room_pair +: 2];
            top_follower_step[room_entry] = top_follower_step[room_entry] | grow_step[room_pair];
          end else if (aside_top[room_pair]) begin
            top_owner_cells[6*room_entry +: 6] = top_owner_cells[6*room_entry +: 6] | aside_cells[6*room_pair +: 6];
            top_owner_step[room_entry] = top_owner_step[room_entry] | grow_step[room_pair];
            top_held[room_entry] = top_held[room_entry] | full_held[room_pair];
          end else begin
            next_lower_beside[room_entry] = 1'b1;
          end
        end
      top_cells[7*room_entry +: 7] = {1'b0, top_owner_cells[6*room_entry +: 6]} +
                                     {5'd0, top_follower_cells[2*room_entry +: 2]};

      // Take half the cap for every port but an owner that the shared limit holds once its
      // set-aside is full, so the card drains to where the owner's packet is never refused
      entry_cap = aside_multicast[room_entry] ? mcast_cap : ucast_cap;
      holder_cap = (partner_held[room_entry] | top_held[room_entry]) ? {1'b0, entry_cap[9:1]} : entry_cap;
      partner_cap = (full_held[room_entry] | top_held[room_entry]) ? {1'b0, entry_cap[9:1]} : entry_cap;
      card_cap = (full_held[room_entry] | partner_held[room_entry] | top_held[room_entry]) ?
                 {1'b0, entry_cap[9:1]} : entry_cap;
      // Subtract this cycle's growth last, because it comes late from the dequeue
      // Add the pair's own cells beside the class 0 cells, so that no sum waits for another
      pair_cells = {1'b0, partner_cells[6*room_entry +: 6]} + {1'b0, aside_cells[6*room_entry +: 6]};
      pair_used = top_cells[7*room_entry +: 7] + {1'b0, partner_cells[6*room_entry +: 6]};
      own_used = top_cells[7*room_entry +: 7] + {1'b0, aside_cells[6*room_entry +: 6]};
      all_used = {1'b0, top_cells[7*room_entry +: 7]} + {1'b0, pair_cells};
      pair_step = {1'b0, top_owner_step[room_entry]} + {1'b0, top_follower_step[room_entry]} +
                  {1'b0, partner_step[room_entry]};
      own_step = {1'b0, top_owner_step[room_entry]} + {1'b0, top_follower_step[room_entry]} +
                 {1'b0, grow_step[room_entry]};
      all_step = {1'b0, pair_step} + {2'd0, grow_step[room_entry]};
      next_holder_room[12*room_entry +: 12] = ({2'd0, holder_cap} - {4'd0, pair_used}) - {10'd0, pair_step};
      next_partner_room[12*room_entry +: 12] = ({2'd0, partner_cap} - {4'd0, own_used}) - {10'd0, own_step};
      next_card_room[12*room_entry +: 12] = ({2'd0, card_cap} - {4'd0, all_used}) - {9'd0, all_step};
    end
  end

  // Compare the cards of every two entries a cycle ahead, to keep the compare off the rooms
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      same_card <= 36'd0;
    else
      for (same_entry = 0; same_entry < 6; same_entry = same_entry + 1)
        for (same_pair = 0; same_pair < 6; same_pair = same_pair + 1)
          same_card[6*same_entry + same_pair] <=
            (next_card[6*same_entry +: 6] == next_card[6*same_pair +: 6]) &
            (next_multicast[same_entry] == next_multicast[same_pair]);

  // Register the rooms a cycle ahead of the requests that read them. A cap write reaches
  // them one cycle after the cap, which is still before the cycle after its acknowledge.
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      holder_room <= 72'd0;
      partner_room <= 72'd0;
      card_room <= 72'd0;
      partner_valid <= 6'd0;
      partner_port <= 18'd0;
      lower_beside <= 6'd0;
    end else begin
      holder_room <= next_holder_room;
      partner_room <= next_partner_room;
      card_room <= next_card_room;
      partner_valid <= next_partner_valid;
      partner_port <= next_partner_port;
      lower_beside <= next_lower_beside;
    end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      aside_valid <= 6'd0;
      aside_follower <= 6'd0;
      aside_multicast <= 6'd0;
      aside_top <= 6'd0;
      aside_card <= 36'd0;
      aside_need <= 36'd0;
      aside_cells <= 36'd0;
      aside_phase <= 6'd0;
      aside_held <= 6'd0;
      shared_held <= 1'b0;
    end else begin
      shared_held <= above_half & ~shared_fits;

      // Mark an owner that the shared limit holds at each of its wait answers
      if (open_owner || (answered_wait && admit_holder && !aside_follower[admit_port]))
        aside_held[admit_port] <= shared_held;
      else if (open_follower)
        aside_held[admit_port] <= 1'b0;

      aside_valid <= next_valid;
      aside_multicast <= next_multicast;
      aside_card <= next_card;
      aside_cells <= next_cells;
      aside_phase <= next_phase;
      if (open_owner || open_follower) begin
        aside_follower[admit_port] <= open_follower;
        aside_top[admit_port] <= admit_top;
        for (need_entry = 0; need_entry < 6; need_entry = need_entry + 1)
          if (admit_port == need_entry[2:0])
            aside_need[6*need_entry +: 6] <= admit_cells;
      end
    end

  // Count a padded multicast arrival in both usages
  wire        mcast_padded = arrival_valid & arrival_pad & arrival_multicast & ~arrival_bad;

  // Keep each class's multicast usage in one register, stepped by every event of the cycle.
  // Add the granted cells last, behind a select, so the grant meets no adder on its way.
  reg  [29:0] next_class_usage;
  reg  [9:0]  class_base;
  reg  [9:0]  class_step;
  reg         class_padded;
  reg         class_freed;
  integer     usage_class;

  always @(*)
    for (usage_class = 0; usage_class < 3; usage_class = usage_class + 1) begin
      class_padded = mcast_padded && arrival_class == usage_class[1:0];
      class_freed = mcast_pop && mcast_pop_class == usage_class[1:0];
      class_step = {{9{class_freed & ~class_padded}}, class_freed ^ class_padded};
      if (release_valid && release_multicast && sweep_done && release_class == usage_class[1:0])
        class_step = class_step - {4'd0, release_cells};
      class_base = mcast_class_usage[10*usage_class +: 10] + class_step;
      next_class_usage[10*usage_class +: 10] = class_base;
      if (admit_grant && admit_multicast && admit_class == usage_class[1:0])
        next_class_usage[10*usage_class +: 10] = class_base + {4'd0, admit_cells};
    end

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      mcast_class_usage <= 30'd0;
    else
      mcast_class_usage <= next_class_usage;

  // Sum the usage of every card and multicast class with the same events as the tables. Add
  // a grant a cycle late to keep the grant off the sum. A request comes at least two cycles
  // after the last grant, so it always sees the grant in the room.
  reg  [5:0] granted_cells;
  wire       unicast_step = flushed_write & ~sweep_active;
  wire [9:0] total_step = {4'd0, granted_cells} -
                          (release_valid && sweep_done ? {4'd0, release_cells} : 10'd0) +
                          (unicast_step ? flushed_step : 10'd0) -
                          {9'd0, mcast_pop} +
                          {9'd0, arrival_valid & arrival_pad & arrival_multicast & ~arrival_bad};
  reg  [9:0] total_usage;
  wire [9:0] next_total_usage = sweep_active ? 10'd0 : total_usage + total_step;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      granted_cells <= 6'd0;
      total_usage <= 10'd0;
      shared_room <= {1'b0, SHARED_LIMIT};
    end else begin
      granted_cells <= admit_grant ? admit_cells : 6'd0;
      total_usage <= next_total_usage;
      shared_room <= {1'b0, SHARED_LIMIT} - {2'd0, next_total_usage};
    end

  // Keep the multicast usage in one register, stepped by every event of the cycle, with
  // the granted cells added last behind a select
  wire [9:0] mcast_step = {{9{mcast_pop & ~mcast_padded}}, mcast_pop ^ mcast_padded} -
                          ((release_valid && release_multicast && sweep_done) ? {4'd0, release_cells} : 10'd0);
  wire [9:0] mcast_base = mcast_usage + mcast_step;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      mcast_usage <= 10'd0;
    else if (admit_grant && admit_multicast)
      mcast_usage <= mcast_base + {4'd0, admit_cells};
    else
      mcast_usage <= mcast_base;

  // Queue the output beats
  reg          tag_valid;
  reg          tag_control;
  reg  [63:0]  tag_header;
  reg  [288:0] out_fifo [0:3];
  reg  [2:0]   out_write;
  reg  [2:0]   out_read;
  reg          trace_pulse;
  reg  [63:0]  trace_word;
  wire         beat_push = tag_valid & ~phase[1];
  wire         beat_pop = cell_valid & cell_ready;
  wire [287:0] beat_data = !tag_control ? read_data :
                           phase[0] ? 288'd0 : {tag_header, 224'd0};

  assign cell_valid = out_write != out_read;
  assign cell_data = out_fifo[out_read[1:0]][287:0];
  assign cell_last = out_fifo[out_read[1:0]][288];
  assign trace_valid = trace_pulse;
  assign trace_header = trace_word;

  wire out_clk;
  wire out_clk_enable;

  clock_gate out_gate (
    .clk(clk), .enable(beat_push), .test_enable(test_enable),
    .gated_clk(out_clk), .clk_enable(out_clk_enable));

  always @(posedge out_clk)
    if (out_clk_enable)
      out_fifo[out_write[1:0]] <= {phase[0], beat_data};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      tag_valid <= 1'b0;
      tag_control <= 1'b0;
      tag_header <= 64'd0;
      out_write <= 3'd0;
      out_read <= 3'd0;
      reserved <= 3'd0;
      trace_pulse <= 1'b0;
      trace_word <= 64'd0;
    end else begin
      if (at_consume) begin
        tag_valid <= control_go | data_go;
        tag_control <= control_go;
        tag_header <= dec_header;
      end
      if (beat_push)
        out_write <= out_write + 3'd1;
      if (beat_pop)
        out_read <= out_read + 3'd1;
      reserved <= reserved + ((control_go | data_go) ? 3'd2 : 3'd0) - (beat_pop ? 3'd1 : 3'd0);
      trace_pulse <= beat_pop & ~cell_last;
      if (beat_pop && !cell_last)
        trace_word <= cell_data[287:224];
    end

  // Count events in four low bits each, with the high bits in a small table.
  // A low count that wraps leaves a carry, and one carry a cycle is added to
  // the table. A counter wraps at most once in 16 cycles, so the ten carries
  // never back up.
  localparam COUNTERS = 10;

  reg  [COUNTERS-1:0]   count_event;
  reg  [4*COUNTERS-1:0] count_low;
  reg  [COUNTERS-1:0]   carry;
  reg  [3:0]            carry_index;
  reg  [27:0]           count_high [0:15];

  always @(*) begin
    count_event = {resend_go,
                   control_go & ~dec_sync,
                   msg_restart | ((state == S_LEARN) & msg_learn),
                   msg_valid & ~msg_take,
                   msg_take,
                   control_go,
                   admit_drop,
                   (arrival_valid & ~arrival_stored) | discard_go,
                   data_go,
                   arrival_valid};
    carry_index = 4'd0;
    for (counter = COUNTERS - 1; counter >= 0; counter = counter - 1)
      if (carry[counter])
        carry_index = counter[3:0];
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      count_low <= {(4*COUNTERS){1'b0}};
      carry <= {COUNTERS{1'b0}};
    end else begin
      for (counted = 0; counted < COUNTERS; counted = counted + 1) begin
        if (count_event[counted])
          count_low[4*counted +: 4] <= count_low[4*counted +: 4] + 4'd1;
        if (count_event[counted] && count_low[4*counted +: 4] == 4'hf)
          carry[counted] <= 1'b1;
        else if (carry_index == counted[3:0])
          carry[counted] <= 1'b0;
      end
    end

  // Add a carry to the high bits, clearing the table in the sweep
  wire high_write = sweep_active | (carry != {COUNTERS{1'b0}});
  wire high_clk;
  wire high_clk_enable;

  clock_gate high_gate (
    .clk(clk), .enable(high_write), .test_enable(test_enable),
    .gated_clk(high_clk), .clk_enable(high_clk_enable));

  always @(posedge high_clk)
    if (high_clk_enable)
      count_high[sweep_active ? sweep_count[3:0] : carry_index] <=
        sweep_active ? 28'd0 : count_high[carry_index] + 28'd1;

  // Read a counter with its carry still owed to the table
  wire [63:0] low_all = {{(4*(16-COUNTERS)){1'b0}}, count_low};
  wire [15:0] carry_all = {{(16-COUNTERS){1'b0}}, carry};
  wire [27:0] count_high_read = count_high[reg_addr[3:0]] + {27'd0, carry_all[reg_addr[3:0]]};
  wire [31:0] count_value = sweep_active ? 32'd0 : {count_high_read, low_all[4*reg_addr[3:0] +: 4]};

  // Decode the register block
  wire [9:0] select_usage = granted_table[select_card] - released_table[select_card] +
                            flushed_table[select_card];
  wire       select_class_ok = {30'd0, select_class} < CLASSES;
  wire [15:0] select_sent_net = select_sent[16*select_class +: 16] -
                                {11'd0, select_held[5*select_class +: 5]};
  reg [31:0] read_value;
  reg        read_mapped;
  reg        write_allowed;

  always @(*) begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    write_allowed = 1'b0;
    case (reg_addr)
      12'h000: begin read_value = {22'd0, ucast_cap}; write_allowed = 1'b1; end
      12'h001: begin read_value = {22'd0, mcast_cap}; write_allowed = 1'b1; end
      12'h002: begin read_value = {8'd0, down_time}; write_allowed = 1'b1; end
      12'h003: begin read_value = {22'd0, select_class, 2'd0, select_card}; write_allowed = 1'b1; end
      12'h004: read_value = {far_epoch, epoch, 3'd0, credit_link_up, 1'd0, state, 7'd0, sweep_done};
      12'h005: read_value = card_down[31:0];
      12'h006: read_value = card_down[63:32];
      12'h007: read_value = (sweep_done && select_class_ok) ? {16'd0, select_limit[16*select_class +: 16]} : 32'd0;
      12'h008: read_value = (sweep_done && select_class_ok) ? {16'd0, select_sent_net} : 32'd0;
      12'h009: read_value = sweep_done ? {22'd0, select_usage} : 32'd0;
      12'h00a: read_value = {22'd0, mcast_usage};
      12'h00b: read_value = {23'd0, buffer_level};
      12'h00c: begin read_value = {16'd0, sync_time}; write_allowed = 1'b1; end
      12'h00d: begin read_value = {22'd0, mcast_total}; write_allowed = 1'b1; end
      12'h00e: read_value = select_class_ok ? {22'd0, mcast_class_usage[10*select_class +: 10]} : 32'd0;
      12'h00f: read_value = {22'd0, total_usage};
      12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017, 12'h018, 12'h019:
        read_value = count_value;
      default: read_mapped = 1'b0;
    endcase
  end

  wire reg_request = reg_select & ~reg_ack;
  wire reg_accept_write = reg_request & reg_write & write_allowed;

  assign select_write = reg_accept_write & (reg_addr[3:0] == 4'h3);

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
      ucast_cap <= UCAST_CAP_RESET;
      class0_reserve <= UCAST_CAP_RESET - LOWER_ROOM;
      mcast_cap <= MCAST_CAP_RESET;
      mcast_total <= MCAST_TOTAL_RESET;
      down_time <= DOWN_TIME_RESET;
      sync_time <= SYNC_TIME_RESET;
      select_card <= 6'd0;
      select_class <= 2'd0;
      select_load <= 1'b0;
    end else begin
      select_load <= select_write;
      reg_ack <= reg_request;
      reg_error <= reg_request & (~read_mapped | (reg_write & ~write_allowed));
      reg_rdata <= (reg_request && !reg_write) ? read_value : 32'd0;
      class0_reserve <= ucast_cap > LOWER_ROOM ? ucast_cap - LOWER_ROOM : 10'd0;
      if (reg_accept_write)
        case (reg_addr[3:0])
          4'h0: ucast_cap <= reg_wdata[9:0];
          4'h1: mcast_cap <= reg_wdata[9:0];
          4'h2: down_time <= reg_wdata[23:0];
          4'hc: sync_time <= reg_wdata[15:0];
          4'hd: mcast_total <= reg_wdata[9:0];
          default: begin
            select_card <= reg_wdata[5:0];
            select_class <= reg_wdata[9:8];
          end
        endcase
    end

  // Count a strike bit by bit, which maps to fewer cells than a carry chain
  function [3:0] strike_step;
    input [3:0] count;
    strike_step = {count[3] ^ (count[2] & count[1] & count[0]), count[2] ^ (count[1] & count[0]),
                   count[1] ^ count[0], ~count[0]};
  endfunction

  // Build a control cell header
  function [63:0] control_header;
    input [3:0] opcode;
    input [5:0] card;
    input [7:0] cell_epoch;
    input       restart;
    reg   [55:0] fields;
    reg   [7:0]  crc;
    integer      bit_index;
    begin
      fields = {2'b10, 2'b00, opcode, card, cell_epoch, restart, 7'd0, 1'b0, 6'd0, 1'b0, 6'd0, 12'd0};
      crc = 8'd0;
      for (bit_index = 55; bit_index >= 0; bit_index = bit_index - 1)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ fields[bit_index]) ? 8'h07 : 8'h00);
      control_header = {fields, crc};
    end
  endfunction

endmodule
