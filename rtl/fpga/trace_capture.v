// Trace filter, trigger and record FIFO
module trace_capture #(
  parameter FIFO_ADDR_BITS = 9
) (
  input  wire        clk,
  input  wire        reset_n,

  // Core tap
  input  wire        trace_valid,
  input  wire [63:0] trace_header,

  // Register block 0x6000
  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error,

  // Record FIFO read side and ring status, SDRAM clock
  input  wire        sdram_clk,
  input  wire        sdram_reset_n,
  output wire        record_valid,
  output wire [63:0] record_data,
  input  wire        record_ready,
  output wire [FIFO_ADDR_BITS:0] record_level,
  input  wire [96:0] ring_status
);

  localparam [11:0] CONTROL       = 12'h000;
  localparam [11:0] STATUS        = 12'h001;
  localparam [11:0] FILTER_VALUE  = 12'h002;
  localparam [11:0] FILTER_MASK   = 12'h004;
  localparam [11:0] TRIGGER_VALUE = 12'h006;
  localparam [11:0] TRIGGER_MASK  = 12'h008;
  localparam [11:0] TRIGGER_COUNT = 12'h00a;
  localparam [11:0] POST_DEPTH    = 12'h00b;
  localparam [11:0] MATCHES       = 12'h00c;
  localparam [11:0] RECORDS       = 12'h00d;
  localparam [11:0] LOST          = 12'h00e;
  localparam [11:0] TRIGGER_INDEX = 12'h00f;
  localparam [11:0] RING_WRITTEN  = 12'h010;
  localparam [11:0] RING_READ     = 12'h011;
  localparam [11:0] RING_SKIPPED  = 12'h012;
  localparam [11:0] DISCARDED     = 12'h013;
  localparam [11:0] MODE          = 12'h014;

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] ARMING    = 3'd1;
  localparam [2:0] ARMED     = 3'd2;
  localparam [2:0] TRIGGERED = 3'd3;
  localparam [2:0] DONE      = 3'd4;

  // Marker records use the reserved header type 3
  localparam [7:0] MARKER_LOST  = 8'hc0;
  localparam [7:0] MARKER_START = 8'hc1;

  reg [2:0]  state;
  reg [63:0] filter_value;
  reg [63:0] filter_mask;
  reg [63:0] trigger_value;
  reg [63:0] trigger_mask;
  reg [31:0] trigger_count;
  reg [31:0] post_depth;
  reg        start_on_trigger;
  reg [31:0] trigger_matches;
  reg [31:0] records;
  reg [31:0] lost_total;
  reg [31:0] records_discarded;
  reg [31:0] trigger_index;
  reg [31:0] post_remaining;

  // Register the tap
  reg        tap_valid;
  reg [63:0] tap_header;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= trace_valid;

  always @(posedge clk)
    tap_header <= trace_header;

  // Match filter and trigger
  reg        match_valid;
  reg [63:0] match_header;
  reg        filter_hit;
  reg        trigger_hit;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      match_valid <= 1'b0;
      filter_hit <= 1'b0;
      trigger_hit <= 1'b0;
    end else begin
      match_valid <= tap_valid;
      filter_hit <= ((tap_header ^ filter_value) & filter_mask) == 64'd0;
      trigger_hit <= ((tap_header ^ trigger_value) & trigger_mask) == 64'd0;
    end

  always @(posedge clk)
    match_header <= tap_header;

  // Decide on the header. A capture that starts on the trigger records
  // nothing while armed but the trigger header itself.
  wire trigger_seen = match_valid & trigger_hit & (state == ARMED);
  wire fire = trigger_seen & (trigger_count != 32'd0) & (trigger_matches == trigger_count - 32'd1);
  wire recording = ((state == ARMED) && (!start_on_trigger || fire)) || (state == TRIGGERED);
  wire offered = match_valid & filter_hit & recording;

  // Order records, lost marker and start marker into the FIFO
  wire        fifo_ready;
  reg         hold_valid;
  reg  [63:0] hold_data;
  reg  [31:0] lost_count;
  reg         start_pending;
  wire        lost_pending = (lost_count != 32'd0);

  wire push_hold  = fifo_ready & hold_valid;
  wire push_lost  = fifo_ready & ~hold_valid & lost_pending;
  wire push_start = fifo_ready & ~hold_valid & ~lost_pending & start_pending;
  wire push = push_hold | push_lost | push_start;

  wire [63:0] push_data = push_hold ? hold_data :
                          push_lost ? {MARKER_LOST, 24'd0, lost_count} :
                          {MARKER_START, 56'd0};

  wire hold_free_after = ~hold_valid | push_hold;
  wire lost_after = lost_pending & ~push_lost;
  wire enter = offered & hold_free_after & ~lost_after & ~start_pending;
  wire drop = offered & ~enter;

  // Stream index that the offered header takes, or that of the lost-records
  // marker that counts it. A marker still waiting counts a dropped header.
  wire [31:0] next_index = records + {31'd0, hold_valid} + {31'd0, push_lost};

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      hold_valid <= 1'b0;
      lost_count <= 32'd0;
    end else begin
      if (enter)
        hold_valid <= 1'b1;
      else if (push_hold)
        hold_valid <= 1'b0;

      // Saturate the count so a marker never wraps to zero
      if (push_lost)
        lost_count <= 32'd0;
      else if (drop && lost_count != 32'hffff_ffff)
        lost_count <= lost_count + 32'd1;
    end

  always @(posedge clk)
    if (enter)
      hold_data <= match_header;

  // Register access
  wire access = reg_select & ~reg_ack;
  wire running = (state == ARMING) || (state == ARMED) || (state == TRIGGERED);
  wire setting = ((reg_addr >= FILTER_VALUE) && (reg_addr <= POST_DEPTH)) || (reg_addr == MODE);
  wire arm = access & reg_write & (reg_addr == CONTROL) & reg_wdata[0];
  wire stop = access & reg_write & (reg_addr == CONTROL) & reg_wdata[1] & ~reg_wdata[0];
  wire set = access & reg_write & setting & ~running;

  // Ring status from the SDRAM clock
  wire [96:0] ring_snapshot;

  trace_status_sync #(.WIDTH(97)) ring_crossing (
    .source_clk(sdram_clk), .source_reset_n(sdram_reset_n), .source_data(ring_status),
    .target_clk(clk), .target_reset_n(reset_n), .target_data(ring_snapshot));

  reg [31:0] read_value;
  reg        mapped;
  reg        writable;

  always @(*) begin
    mapped = 1'b1;
    writable = setting;
    read_value = 32'd0;
    case (reg_addr)
      CONTROL:               writable = 1'b1;
      STATUS:                read_value = {23'd0, ring_snapshot[96], 3'd0, lost_total != 32'd0,
                                           1'b0, state};
      FILTER_VALUE:          read_value = filter_value[63:32];
      FILTER_VALUE + 12'd1:  read_value = filter_value[31:0];
      FILTER_MASK:           read_value = filter_mask[63:32];
      FILTER_MASK + 12'd1:   read_value = filter_mask[31:0];
      TRIGGER_VALUE:         read_value = trigger_value[63:32];
      TRIGGER_VALUE + 12'd1: read_value = trigger_value[31:0];
      TRIGGER_MASK:          read_value = trigger_mask[63:32];
      TRIGGER_MASK + 12'd1:  read_value = trigger_mask[31:0];
      TRIGGER_COUNT:         read_value = trigger_count;
      POST_DEPTH:            read_value = post_depth;
      MATCHES:               read_value = trigger_matches;
      RECORDS:               read_value = records;
      LOST:                  read_value = lost_total;
      TRIGGER_INDEX:         read_value = trigger_index;
      RING_WRITTEN:          read_value = ring_snapshot[31:0];
      RING_READ:             read_value = ring_snapshot[63:32];
      RING_SKIPPED:          read_value = ring_snapshot[95:64];
      DISCARDED:             read_value = records_discarded;
      MODE:                  read_value = {31'd0, start_on_trigger};
      default:               mapped = 1'b0;
    endcase
  end

  // Answer one cycle after the request
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_write) ? read_value : 32'd0;
      reg_error <= access && (!mapped || (reg_write && (!writable || (setting && running))));
    end

  // Settings, written only while the capture is not running
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      filter_value <= 64'd0;
      filter_mask <= 64'd0;
      trigger_value <= 64'd0;
      trigger_mask <= 64'd0;
      trigger_count <= 32'd0;
      post_depth <= 32'd0;
      start_on_trigger <= 1'b0;
    end else if (set)
      case (reg_addr)
        FILTER_VALUE:          filter_value[63:32] <= reg_wdata;
        FILTER_VALUE + 12'd1:  filter_value[31:0] <= reg_wdata;
        FILTER_MASK:           filter_mask[63:32] <= reg_wdata;
        FILTER_MASK + 12'd1:   filter_mask[31:0] <= reg_wdata;
        TRIGGER_VALUE:         trigger_value[63:32] <= reg_wdata;
        TRIGGER_VALUE + 12'd1: trigger_value[31:0] <= reg_wdata;
        TRIGGER_MASK:          trigger_mask[63:32] <= reg_wdata;
        TRIGGER_MASK + 12'd1:  trigger_mask[31:0] <= reg_wdata;
        TRIGGER_COUNT:         trigger_count <= reg_wdata;
        MODE:                  start_on_trigger <= reg_wdata[0];
        default:               post_depth <= reg_wdata;
      endcase

  // Capture state and counters
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state <= IDLE;
      start_pending <= 1'b0;
      trigger_matches <= 32'd0;
      records <= 32'd0;
      lost_total <= 32'd0;
      trigger_index <= 32'd0;
      post_remaining <= 32'd0;
    end else begin
      if (push)
        records <= records + 32'd1;
      if (drop && lost_total != 32'hffff_ffff)
        lost_total <= lost_total + 32'd1;

      case (state)
        ARMING:
          // Restart the counters as the start marker enters the FIFO
          if (push_start) begin
            start_pending <= 1'b0;
            state <= ARMED;
            trigger_matches <= 32'd0;
            records <= 32'd1;
            lost_total <= 32'd0;
          end

        ARMED: begin
          if (trigger_seen)
            trigger_matches <= trigger_matches + 32'd1;
          if (fire) begin
            trigger_index <= next_index;
            post_remaining <= post_depth;
            state <= (post_depth == 32'd0) ? DONE : TRIGGERED;
          end
        end

        TRIGGERED:
          if (match_valid && filter_hit) begin
            post_remaining <= post_remaining - 32'd1;
            if (post_remaining == 32'd1)
              state <= DONE;
          end

        default: ;
      endcase

      // Arm restarts from any state, stop ends a running capture
      if (arm) begin
        state <= ARMING;
        start_pending <= 1'b1;
        trigger_index <= 32'd0;
      end else if (stop && state != IDLE)
        state <= IDLE;
    end

  // Record FIFO toward the SDRAM clock
  wire [FIFO_ADDR_BITS:0] write_level;
  wire                    record_open;

  async_fifo #(.WIDTH(64), .ADDR_BITS(FIFO_ADDR_BITS), .BLOCK_RAM(1)) record_fifo (
    .write_clk(clk), .write_reset_n(reset_n),
    .write_valid(push), .write_data(push_data), .write_ready(fifo_ready),
    .write_level(write_level), .write_open(record_open),
    .read_clk(sdram_clk), .read_reset_n(sdram_reset_n),
    .read_valid(record_valid), .read_data(record_data), .read_ready(record_ready),
    .read_level(record_level));

  // Count the records that the SDRAM controller takes, in Gray code for the
  // core clock. The count is cleared by the core reset alone, released in
  // the sdram clock, so it runs through an sdram reset. A record is taken at
  // most every fourth sdram cycle, two core cycles.
  wire      taken_reset_n;
  wire      taken_step;
  reg [3:0] taken_count;
  reg [3:0] taken_gray;

  sync_cell taken_release (
    .clk(sdram_clk), .reset_n(reset_n), .d(1'b1), .q(taken_reset_n));

  // Count each take from two flops that no reset clears. The sdram reset
  // clears the handshake at any point of the cycle, and the second flop
  // lets the first settle, so a take on that edge is counted whole or not.
  sync_cell #(.WIDTH(1)) taken_late (
    .clk(sdram_clk), .reset_n(1'b1), .d(record_valid && record_ready), .q(taken_step));

  always @(posedge sdram_clk or negedge taken_reset_n)
    if (!taken_reset_n) begin
      taken_count <= 4'd0;
      taken_gray <= 4'd0;
    end else begin
      if (taken_step) begin
        taken_count <= taken_count + 4'd1;
        taken_gray <= (taken_count + 4'd1) ^ ((taken_count + 4'd1) >> 1);
      end
    end

  // Keep the records pushed and not yet taken. When the FIFO opens again
  // after a reset, the taken count has long settled and every record still
  // waiting was discarded with the FIFO. A record pushed in the cycle that
  // the FIFO opens is a new one.
  wire [3:0]  taken_gray_core;
  reg  [3:0]  taken_seen;
  reg  [10:0] waiting;
  reg         open_before;

  sync_cell #(.WIDTH(4)) taken_synchronizer (
    .clk(clk), .reset_n(reset_n), .d(taken_gray), .q(taken_gray_core));

  wire [3:0]  taken_now = {taken_gray_core[3], ^taken_gray_core[3:2], ^taken_gray_core[3:1],
                           ^taken_gray_core[3:0]};
  wire [3:0]  taken_new = taken_now - taken_seen;
  wire [10:0] waiting_left = waiting - {7'd0, taken_new};
  wire        reopened = record_open && !open_before;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      taken_seen <= 4'd0;
      waiting <= 11'd0;
      open_before <= 1'b0;
      records_discarded <= 32'd0;
    end else begin
      taken_seen <= taken_now;
      open_before <= record_open;
      waiting <= (reopened ? 11'd0 : waiting_left) + {10'd0, push};
      if (reopened)
        records_discarded <= records_discarded + {21'd0, waiting_left};
    end

  wire unused = &{1'b0, write_level};

endmodule
