// Banked residue store
module residue_store (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_enable,
  output wire         sweep_done,

  input  wire         unicast_read_request,
  input  wire [1:0]   unicast_read_bank,
  input  wire [8:0]   unicast_read_row,
  output wire         unicast_read_grant,
  output wire         unicast_read_valid,
  output wire [511:0] unicast_read_data,
  output wire         unicast_read_single,
  output wire         unicast_read_double,

  input  wire         multicast_read_request,
  input  wire [1:0]   multicast_read_bank,
  input  wire [8:0]   multicast_read_row,
  output wire         multicast_read_grant,
  output wire         multicast_read_valid,
  output wire [511:0] multicast_read_data,
  output wire         multicast_read_single,
  output wire         multicast_read_double,

  input  wire         unicast_write_request,
  input  wire [1:0]   unicast_write_bank,
  input  wire [8:0]   unicast_write_row,
  input  wire [511:0] unicast_write_data,
  output wire         unicast_write_ready,

  input  wire         multicast_write_request,
  input  wire [1:0]   multicast_write_bank,
  input  wire [8:0]   multicast_write_row,
  input  wire [511:0] multicast_write_data,
  output wire         multicast_write_ready,

  input  wire         inject_armed,
  input  wire [1:0]   inject_bank,
  input  wire [2:0]   inject_word,
  input  wire         inject_double,
  output wire         inject_applied,

  output wire         unicast_read_wait,
  output wire         multicast_read_wait,
  output wire         multicast_write_stall,
  output wire         multicast_write_buffered
);

  localparam BANKS = 3;
  localparam COPIES = 4;
  localparam PART = 576 / COPIES;

  // Sweep every row after reset
  reg       sweeping;
  reg [8:0] sweep_row;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_row <= 9'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == 9'd511)
        sweeping <= 1'b0;
    end

  assign sweep_done = !sweeping;

  wire sweeping_next = sweeping && sweep_row != 9'd511;

  // Encode writes on their way in
  wire [575:0] unicast_encoded;
  wire [575:0] multicast_encoded;

  residue_store_encode unicast_encoder (.data(unicast_write_data), .row(unicast_encoded));
  residue_store_encode multicast_encoder (.data(multicast_write_data), .row(multicast_encoded));

  // Stage the unicast write. The row register has no reset and loads zeros
  // while the store sweeps, so it holds zeros while reset is held and the
  // sweep writes those. Outside the sweep it loads in every cycle, and a bank
  // takes it only with a staged write. The zeroing is decided a cycle ahead,
  // in one register copy per part of the row.
  reg         unicast_stage_valid;
  reg [1:0]   unicast_stage_bank;
  reg [8:0]   unicast_stage_row;
  reg [575:0] unicast_stage_data;

  assign unicast_write_ready = !sweeping;

  wire unicast_write_accept = unicast_write_request && unicast_write_ready;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      unicast_stage_valid <= 1'b0;
      unicast_stage_bank <= 2'd0;
      unicast_stage_row <= 9'd0;
    end else begin
      unicast_stage_valid <= unicast_write_accept;
      if (unicast_write_accept) begin
        unicast_stage_bank <= unicast_write_bank;
        unicast_stage_row <= unicast_write_row;
      end
    end

  genvar part;
  generate
    for (part = 0; part < COPIES; part = part + 1) begin : stage_part
      (* keep *) reg clear;

      (* keep *)
      always @(posedge clk or negedge reset_n)
        if (!reset_n)
          clear <= 1'b1;
        else
          clear <= sweeping_next;

      always @(posedge clk)
        unicast_stage_data[PART*part +: PART] <= clear ? {PART{1'b0}} : unicast_encoded[PART*part +: PART];
    end
  endgenerate

  // Queue multicast writes in a two-entry buffer shared by the banks. Every
  // multicast write passes through it in order, and only the head is written,
  // so the banks see one multicast row a cycle and no write overtakes another.
  // The head drains in every cycle in which the unicast stage leaves its bank
  // free.
  reg         head_valid;
  reg [1:0]   head_bank;
  reg [8:0]   head_row;
  reg [575:0] head_data;
  reg         head_fresh;
  reg         tail_valid;
  reg [1:0]   tail_bank;
  reg [8:0]   tail_row;
  reg [575:0] tail_data;
  reg         tail_fresh;

  wire head_drain = head_valid && !(unicast_stage_valid && unicast_stage_bank == head_bank);
  wire buffer_stuck = tail_valid && !head_drain;

  assign multicast_write_ready = !sweeping && !buffer_stuck;
  assign multicast_write_stall = multicast_write_request && buffer_stuck;

  wire multicast_write_accept = multicast_write_request && multicast_write_ready;
  wire head_from_tail = head_drain && tail_valid;
  wire head_from_input = multicast_write_accept && (!head_valid || (head_drain && !tail_valid));
  wire tail_from_input = multicast_write_accept && !head_from_input;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_bank <= 2'd0;
      head_row <= 9'd0;
      head_fresh <= 1'b0;
      tail_valid <= 1'b0;
      tail_bank <= 2'd0;
      tail_row <= 9'd0;
      tail_fresh <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_drain) || tail_valid || multicast_write_accept;
      tail_valid <= (tail_valid && !head_drain) || tail_from_input;
      head_fresh <= head_from_input;
      tail_fresh <= tail_from_input;
      if (head_from_tail) begin
        head_bank <= tail_bank;
        head_row <= tail_row;
      end else if (head_from_input) begin
        head_bank <= multicast_write_bank;
        head_row <= multicast_write_row;
      end
      if (tail_from_input) begin
        tail_bank <= multicast_write_bank;
        tail_row <= multicast_write_row;
      end
    end

  // Load the head in every cycle in which it is empty or drains, from the
  // tail when that is full, and the tail in every cycle in which it is empty
  // or moves up. An entry loaded without a write is never valid, so the data
  // enables wait only for the store's own state. Both are decided a cycle
  // ahead, in one register copy per part of the row.
  wire       head_valid_next = (head_valid && !head_drain) || tail_valid || multicast_write_accept;
  wire       tail_valid_next = (tail_valid && !head_drain) || tail_from_input;
  wire [1:0] head_bank_next = head_from_tail ? tail_bank : head_from_input ? multicast_write_bank : head_bank;
  wire [1:0] stage_bank_next = unicast_write_accept ? unicast_write_bank : unicast_stage_bank;
  wire       head_drain_next = head_valid_next &&
                               !(unicast_write_accept && stage_bank_next == head_bank_next);

  generate
    for (part = 0; part < COPIES; part = part + 1) begin : buffer_part
      (* keep *) reg head_open;
      (* keep *) reg tail_open;
      (* keep *) reg tail_full;

      (* keep *)
      always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
          head_open <= 1'b1;
          tail_open <= 1'b1;
          tail_full <= 1'b0;
        end else begin
          head_open <= !head_valid_next || head_drain_next;
          tail_open <= !tail_valid_next || head_drain_next;
          tail_full <= tail_valid_next;
        end

      always @(posedge clk) begin
        if (head_open)
          head_data[PART*part +: PART] <= tail_full ? tail_data[PART*part +: PART] :
                                                      multicast_encoded[PART*part +: PART];
        if (tail_open)
          tail_data[PART*part +: PART] <= multicast_encoded[PART*part +: PART];
      end
    end
  endgenerate

  // Count a write that misses the block RAM in the cycle after it was taken
  assign multicast_write_buffered = tail_fresh || (head_fresh && !head_drain);

  // Refuse a read while a write of its row is pending on its own side. A read
  // granted in cycle t reads the block RAM in t + 1, where a write requested
  // or buffered in t can land on the same row and make the read undefined.
  // The unicast stage of cycle t writes before the read, but it is compared
  // as well, so that no read granted in the cycle of a bank write sees the
  // error injected into it. The packer keeps the request and asks again.
  // Each side compares only its own writes, because no entry has two writers.
  wire unicast_pending = (unicast_write_request && unicast_write_bank == unicast_read_bank &&
                          unicast_write_row == unicast_read_row) ||
                         (unicast_stage_valid && unicast_stage_bank == unicast_read_bank &&
                          unicast_stage_row == unicast_read_row);
  wire multicast_pending = (multicast_write_request && multicast_write_bank == multicast_read_bank &&
                            multicast_write_row == multicast_read_row) ||
                           (head_valid && head_bank == multicast_read_bank && head_row == multicast_read_row) ||
                           (tail_valid && tail_bank == multicast_read_bank && tail_row == multicast_read_row);

  // Arbitrate reads, unicast first. Both packers share one read path, so a
  // multicast read retries while the unicast packer reads.
  assign unicast_read_grant = unicast_read_request && !sweeping && !unicast_pending;
  assign multicast_read_grant = multicast_read_request && !sweeping && !unicast_read_request &&
                                !multicast_pending;
  assign unicast_read_wait = unicast_read_request && !unicast_read_grant;
  assign multicast_read_wait = multicast_read_request && !sweeping && !multicast_read_grant;

  // Register the granted read
  reg       issue_valid;
  reg       issue_multicast;
  reg [1:0] issue_bank;
  reg [8:0] issue_row;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_multicast <= 1'b0;
      issue_bank <= 2'd0;
      issue_row <= 9'd0;
    end else begin
      issue_valid <= unicast_read_grant || multicast_read_grant;
      if (unicast_read_grant || multicast_read_grant) begin
        issue_multicast <= !unicast_read_grant;
        issue_bank <= unicast_read_grant ? unicast_read_bank : multicast_read_bank;
        issue_row <= unicast_read_grant ? unicast_read_row : multicast_read_row;
      end
    end

  // Decide each bank's write a cycle ahead
  wire [8:0]       sweep_row_next = sweeping ? sweep_row + 1'b1 : sweep_row;
  wire [8:0]       head_row_next = head_from_tail ? tail_row : head_from_input ? multicast_write_row : head_row;
  reg  [BANKS-1:0] unicast_stage_next;
  reg  [BANKS-1:0] multicast_drain_next;
  integer          next_bank;

  always @(*)
    for (next_bank = 0; next_bank < BANKS; next_bank = next_bank + 1) begin
      unicast_stage_next[next_bank] = unicast_write_accept && unicast_write_bank == next_bank[1:0];
      multicast_drain_next[next_bank] = head_drain_next && head_bank_next == next_bank[1:0];
    end

  // Banks
  wire [BANKS*576-1:0] bank_read_data;
  wire [BANKS-1:0]     bank_injected;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
      residue_store_bank bank_store (
        .clk(clk),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .sweeping(sweeping),
        .write_next(sweeping_next || unicast_stage_next[bank] || multicast_drain_next[bank]),
        .write_row_next(sweeping_next ? sweep_row_next :
                        unicast_stage_next[bank] ? unicast_write_row : head_row_next),
        .unicast_take_next(sweeping_next || unicast_stage_next[bank]),
        .unicast_data(unicast_stage_data),
        .multicast_data(head_data),
        .read_enable(issue_valid && issue_bank == bank),
        .read_row(issue_row),
        .read_data(bank_read_data[576*bank +: 576]),
        .inject_armed(inject_armed && inject_bank == bank),
        .inject_word(inject_word),
        .inject_double(inject_double),
        .injected(bank_injected[bank])
      );
    end
  endgenerate

  assign inject_applied = |bank_injected;

  // Capture the bank row, then decode
  wire         read_valid;
  wire [511:0] read_data;
  wire         read_single;
  wire         read_double;

  residue_store_read reader (
    .clk(clk),
    .reset_n(reset_n),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .bank_read_data(bank_read_data),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_single(read_single),
    .read_double(read_double)
  );

  // Return the answer to the packer that asked, four cycles after the issue
  reg [3:0] read_multicast;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      read_multicast <= 4'd0;
    else
      read_multicast <= {read_multicast[2:0], issue_multicast};

  assign unicast_read_valid = read_valid && !read_multicast[3];
  assign unicast_read_data = read_data;
  assign unicast_read_single = read_single && !read_multicast[3];
  assign unicast_read_double = read_double && !read_multicast[3];
  assign multicast_read_valid = read_valid && read_multicast[3];
  assign multicast_read_data = read_data;
  assign multicast_read_single = read_single && read_multicast[3];
  assign multicast_read_double = read_double && read_multicast[3];

endmodule
