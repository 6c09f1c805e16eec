// Ingress port parser and packet buffer
module ingress_port #(
  parameter PORT = 0
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_enable,
  input  wire         enable,
  input  wire         port_valid,
  input  wire [35:0]  port_data,
  output wire         port_ready,
  input  wire         isolate,
  output wire         head_valid,
  output wire [8:0]   head_row,
  output wire [10:0]  head_length,
  output wire [11:0]  head_sequence,
  output wire [47:0]  head_dmac,
  output wire [2:0]   head_pcp,
  input  wire         head_pop,
  input  wire         read_enable,
  input  wire [8:0]   read_row,
  output wire [255:0] read_data,
  input  wire         reg_select,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  // Only the enable register takes a write, in bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_error
);

  localparam ROWS = 512;
  localparam MIN_LENGTH = 64;
  localparam MAX_LENGTH = 2000;
  localparam MAX_WORDS = MAX_LENGTH / 4;
  localparam DESCRIPTOR_BITS = 8;
  localparam DESCRIPTORS = 1 << DESCRIPTOR_BITS;
  localparam DESCRIPTOR_WIDTH = 72;
  localparam [3:0] PORT_BLOCK = PORT;

  // Split the bridge word
  wire        word_last = port_data[35];
  wire        word_error = port_data[34];
  wire [1:0]  word_count = port_data[33:32];
  wire [31:0] word_data = port_data[31:0];

  reg         running;
  reg         port_enabled;
  wire        word_taken = port_valid && port_ready;

  assign port_ready = running && enable;

  // Hold the parser state
  reg         in_frame;
  reg  [8:0]  word_index;
  reg         frame_disabled;
  reg         frame_full;
  reg         frame_oversize;
  reg  [8:0]  tail_row;
  reg  [9:0]  rows_used;

  wire        isolate_cut = isolate && in_frame;
  wire        parse_word = word_taken && !isolate;
  wire [5:0]  row_offset = word_index[8:3];
  wire        new_row = word_index[2:0] == 3'd0;
  wire        word_overflow = word_index == MAX_WORDS[8:0];
  wire        rows_exhausted = new_row && ({4'd0, row_offset} + rows_used >= ROWS[9:0]);
  wire        disabled = in_frame ? frame_disabled : !port_enabled;
  wire        dropping = disabled || frame_full || frame_oversize;
  wire        store_word = parse_word && !dropping && !word_overflow && !rows_exhausted;
  wire [8:0]  write_row = tail_row + {3'd0, row_offset};

  // Classify the frame on its last word
  wire [10:0] frame_length = {word_index[8:0], 2'b00} + {9'd0, word_count} + 11'd1;
  wire [6:0]  frame_rows = {1'b0, row_offset} + 7'd1;
  wire        end_of_frame = parse_word && word_last;
  wire        oversize_end = frame_oversize || word_overflow
                             || (word_error && frame_length == MAX_LENGTH[10:0]);
  // Count a frame that ends in the bridge's cut word as bad, whatever its length. A
  // runt matches that word only when its length is a multiple of 4 and its last four
  // bytes are zero, and such a runt is counted as bad too.
  wire        cut_end = word_error && word_count == 2'd3 && word_data == 32'd0;
  wire        runt_end = !frame_oversize && !word_overflow && !cut_end
                         && frame_length < MIN_LENGTH[10:0];
  wire        descriptor_full;
  wire        count_disabled = end_of_frame && disabled;
  wire        count_runt = end_of_frame && !disabled && runt_end;
  wire        count_oversize = end_of_frame && !disabled && !runt_end && oversize_end;
  wire        count_bad = end_of_frame && !disabled && !runt_end && !oversize_end && word_error;
  wire        count_full = end_of_frame && !disabled && !runt_end && !oversize_end && !word_error
                           && (frame_full || rows_exhausted || descriptor_full);
  wire        commit = end_of_frame && !disabled && !runt_end && !oversize_end && !word_error
                       && !frame_full && !rows_exhausted && !descriptor_full;
  wire        count_isolated_word = word_taken && isolate;

  // Gate the capture and descriptor registers
  wire        gated_clk;
  wire        gate_enable;

  clock_gate port_gate (
    .clk         (clk),
    .enable      (word_taken),
    .test_enable (test_enable),
    .gated_clk   (gated_clk),
    .clk_enable  (gate_enable)
  );

  // Release the port after reset
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  // Track frame boundaries
  // Isolation leaves the parser at a frame start, because the bridge FIFO is flushed and the
  // MAC restarts on a frame boundary before isolate falls.
  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      in_frame <= 1'b0;
    else if (isolate)
      in_frame <= 1'b0;
    else if (parse_word)
      in_frame <= !word_last;

  // Count words and collect drop reasons
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      word_index <= 9'd0;
      frame_disabled <= 1'b0;
      frame_full <= 1'b0;
      frame_oversize <= 1'b0;
    end else if (isolate_cut || end_of_frame) begin
      word_index <= 9'd0;
      frame_disabled <= 1'b0;
      frame_full <= 1'b0;
      frame_oversize <= 1'b0;
    end else if (parse_word) begin
      if (!word_overflow)
        word_index <= word_index + 9'd1;
      if (!in_frame)
        frame_disabled <= !port_enabled;
      if (rows_exhausted)
        frame_full <= 1'b1;
      if (word_overflow)
        frame_oversize <= 1'b1;
    end

  // Capture the destination address and priority
  reg  [47:0] frame_dmac;
  reg  [2:0]  frame_pcp;

  always @(posedge gated_clk)
    if (gate_enable && parse_word) begin
      if (word_index == 9'd0)
        frame_dmac[47:16] <= word_data;
      if (word_index == 9'd1)
        frame_dmac[15:0] <= word_data[31:16];
      if (word_index == 9'd0)
        frame_pcp <= 3'd0;
      else if (word_index == 9'd3 && word_data[31:16] == 16'h8100)
        frame_pcp <= word_data[15:13];
    end

  // Store words in the packet buffer
  wire [7:0] write_lane = 8'b1000_0000 >> word_index[2:0];

  sram_1r1w #(
    .DEPTH   (ROWS),
    .WIDTH   (256),
    .LANE    (32),
    .LATENCY (2)
  ) packet_buffer (
    .clk           (clk),
    .write_enable  (store_word),
    .write_address (write_row),
    .write_data    ({8{word_data}}),
    .write_mask    (write_lane),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (read_data)
  );

  // Queue committed frames for the head
  // The queue holds one descriptor for each possible frame in the buffer (512 rows, two rows
  // at least a frame), so it never fills before the rows do. The sequence is not stored
  // because frames leave in commit order.
  reg  [DESCRIPTOR_BITS:0]    descriptor_write;
  reg  [DESCRIPTOR_BITS:0]    descriptor_read;
  reg                         head_loaded;
  reg  [11:0]                 pop_sequence;
  wire [DESCRIPTOR_BITS:0]    descriptor_stored = descriptor_write - descriptor_read;
  wire [DESCRIPTOR_BITS+1:0]  descriptor_count = {1'b0, descriptor_stored} + {9'd0, head_loaded};
  // Bit 71 is spare
  /* verilator lint_off UNUSEDSIGNAL */
  wire [DESCRIPTOR_WIDTH-1:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  wire                        pop = head_pop && head_valid;
  wire                        fetch = (descriptor_stored != 0) && (!head_loaded || pop);
  wire [6:0]                  head_rows = {1'b0, head_length[10:5]} + {6'd0, |head_length[4:0]};

  assign descriptor_full = descriptor_stored[DESCRIPTOR_BITS];

  assign head_valid = head_loaded;
  assign head_sequence = pop_sequence;
  assign {head_row, head_length, head_dmac, head_pcp} = head[70:0];

  // A fetch never reads the row being written, because it needs a stored descriptor
  sram_1r1w #(
    .DEPTH   (DESCRIPTORS),
    .WIDTH   (DESCRIPTOR_WIDTH),
    .LANE    (DESCRIPTOR_WIDTH),
    .LATENCY (1)
  ) descriptor_memory (
    .clk           (clk),
    .write_enable  (commit),
    .write_address (descriptor_write[DESCRIPTOR_BITS-1:0]),
    .write_data    ({1'b0, tail_row, frame_length, frame_dmac, frame_pcp}),
    .write_mask    (1'b1),
    .read_enable   (fetch),
    .read_address  (descriptor_read[DESCRIPTOR_BITS-1:0]),
    .read_data     (head)
  );

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      descriptor_write <= 0;
      descriptor_read <= 0;
      head_loaded <= 1'b0;
      pop_sequence <= 12'd0;
      tail_row <= 9'd0;
      rows_used <= 10'd0;
    end else begin
      if (commit) begin
        descriptor_write <= descriptor_write + 1'b1;
        tail_row <= tail_row + {2'd0, frame_rows};
      end
      if (fetch)
        descriptor_read <= descriptor_read + 1'b1;
      if (fetch)
        head_loaded <= 1'b1;
      else if (pop)
        head_loaded <= 1'b0;
      if (pop)
        pop_sequence <= pop_sequence + 12'd1;
      rows_used <= rows_used + (commit ? {3'd0, frame_rows} : 10'd0)
                             - (pop ? {3'd0, head_rows} : 10'd0);
    end

  // Count frames
  reg [31:0] frames_good;
  reg [31:0] frames_bad;
  reg [31:0] frames_runt;
  reg [31:0] frames_oversize;
  reg [31:0] frames_full;
  reg [31:0] frames_isolated;
  reg [31:0] frames_disabled;
  reg [31:0] words_isolated;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      frames_good <= 32'd0;
      frames_bad <= 32'd0;
      frames_runt <= 32'd0;
      frames_oversize <= 32'd0;
      frames_full <= 32'd0;
      frames_isolated <= 32'd0;
      frames_disabled <= 32'd0;
      words_isolated <= 32'd0;
    end else begin
      if (commit)
        frames_good <= frames_good + 32'd1;
      if (count_bad)
        frames_bad <= frames_bad + 32'd1;
      if (count_runt)
        frames_runt <= frames_runt + 32'd1;
      if (count_oversize)
        frames_oversize <= frames_oversize + 32'd1;
      if (count_full)
        frames_full <= frames_full + 32'd1;
      if (isolate_cut)
        frames_isolated <= frames_isolated + 32'd1;
      if (count_isolated_word)
        words_isolated <= words_isolated + 32'd1;
      if (count_disabled)
        frames_disabled <= frames_disabled + 32'd1;
    end

  // Decode the register access
  reg        ack;
  reg [31:0] rdata;
  reg        error;
  reg [31:0] read_value;
  reg        mapped;
  reg        writable;
  wire       access = reg_select && !ack;
  wire       own_block = reg_addr[11:8] == PORT_BLOCK;

  always @(*) begin
    read_value = 32'd0;
    mapped = own_block;
    writable = 1'b0;
    case (reg_addr[7:0])
      8'h00: read_value = frames_good;
      8'h01: read_value = frames_bad;
      8'h02: read_value = frames_runt;
      8'h03: read_value = frames_oversize;
      8'h04: read_value = frames_full;
      8'h05: read_value = frames_isolated;
      8'h06: read_value = frames_disabled;
      8'h07: read_value = words_isolated;
      8'h08: read_value = {6'd0, descriptor_count, 6'd0, rows_used};
      8'h09: begin
        read_value = {31'd0, port_enabled};
        writable = 1'b1;
      end
      8'h0f: read_value = {28'd0, PORT_BLOCK};
      default: mapped = 1'b0;
    endcase
  end

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      ack <= 1'b0;
      rdata <= 32'd0;
      error <= 1'b0;
      port_enabled <= 1'b1;
    end else begin
      ack <= access;
      if (access) begin
        error <= !mapped || (reg_write && !writable);
        rdata <= (mapped && !reg_write) ? read_value : 32'd0;
        if (reg_write && mapped && writable)
          port_enabled <= reg_wdata[0];
      end else begin
        error <= 1'b0;
        rdata <= 32'd0;
      end
    end

  assign reg_ack = ack;
  assign reg_rdata = rdata;
  assign reg_error = error;

endmodule
