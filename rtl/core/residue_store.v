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

  // Encode writes into the write stage
  wire [575:0] unicast_encoded;
  wire [575:0] multicast_encoded;

  residue_store_encode unicast_encoder (.data(unicast_write_data), .row(unicast_encoded));
  residue_store_encode multicast_encoder (.data(multicast_write_data), .row(multicast_encoded));

  reg         unicast_stage_valid;
  reg [1:0]   unicast_stage_bank;
  reg [8:0]   unicast_stage_row;
  reg [575:0] unicast_stage_data;
  reg         multicast_stage_valid;
  reg [1:0]   multicast_stage_bank;
  reg [8:0]   multicast_stage_row;
  reg [575:0] multicast_stage_data;

  wire [BANKS-1:0] buffer_full;
  wire             multicast_stage_blocked = multicast_stage_valid && buffer_full[multicast_stage_bank];

  assign unicast_write_ready = !sweeping;
  assign multicast_write_ready = !sweeping && !multicast_stage_blocked;
  assign multicast_write_stall = multicast_stage_blocked;

  wire unicast_write_accept = unicast_write_request && unicast_write_ready;
  wire multicast_write_accept = multicast_write_request && multicast_write_ready;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      unicast_stage_valid <= 1'b0;
      unicast_stage_bank <= 2'd0;
      unicast_stage_row <= 9'd0;
      unicast_stage_data <= 576'd0;
      multicast_stage_valid <= 1'b0;
      multicast_stage_bank <= 2'd0;
      multicast_stage_row <= 9'd0;
      multicast_stage_data <= 576'd0;
    end else begin
      unicast_stage_valid <= unicast_write_accept;
      if (unicast_write_accept) begin
        unicast_stage_bank <= unicast_write_bank;
        unicast_stage_row <= unicast_write_row;
        unicast_stage_data <= unicast_encoded;
      end
      if (multicast_write_accept) begin
        multicast_stage_valid <= 1'b1;
        multicast_stage_bank <= multicast_write_bank;
        multicast_stage_row <= multicast_write_row;
        multicast_stage_data <= multicast_encoded;
      end else if (!multicast_stage_blocked) begin
        multicast_stage_valid <= 1'b0;
      end
    end

  // Arbitrate reads, unicast first. A multicast read retries until its bank is free.
  wire read_conflict = unicast_read_request && multicast_read_request &&
                       unicast_read_bank == multicast_read_bank;

  assign unicast_read_grant = unicast_read_request && !sweeping;
  assign multicast_read_grant = multicast_read_request && !sweeping && !read_conflict;
  assign unicast_read_wait = unicast_read_request && !unicast_read_grant;
  assign multicast_read_wait = multicast_read_request && !sweeping && !multicast_read_grant;

  // Skip the block RAM read when a newer copy is pending, because that row may
  // be written in this cycle and would read as undefined
  wire unicast_forwarding;
  wire multicast_forwarding;
  wire unicast_bank_read = unicast_read_grant && !unicast_forwarding;
  wire multicast_bank_read = multicast_read_grant && !multicast_forwarding;

  // Banks
  wire [BANKS*576-1:0] bank_read_data;
  wire [BANKS*1152-1:0] bank_buffer_data;
  wire [BANKS*18-1:0]  bank_buffer_row;
  wire [BANKS*2-1:0]   bank_buffer_count;
  wire [BANKS-1:0]     bank_injected;
  wire [BANKS-1:0]     bank_buffered;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : banks
      wire unicast_here = unicast_stage_valid && unicast_stage_bank == bank;
      wire multicast_here = multicast_stage_valid && multicast_stage_bank == bank;
      wire unicast_read_here = unicast_bank_read && unicast_read_bank == bank;
      wire multicast_read_here = multicast_bank_read && multicast_read_bank == bank;

      residue_store_bank bank_store (
        .clk(clk),
        .reset_n(reset_n),
        .test_enable(test_enable),
        .sweeping(sweeping),
        .sweep_row(sweep_row),
        .unicast_valid(unicast_here),
        .unicast_row(unicast_stage_row),
        .unicast_data(unicast_stage_data),
        .multicast_valid(multicast_here),
        .multicast_row(multicast_stage_row),
        .multicast_data(multicast_stage_data),
        .buffer_full(buffer_full[bank]),
        .buffer_count(bank_buffer_count[2*bank +: 2]),
        .buffer_rows(bank_buffer_row[18*bank +: 18]),
        .buffer_data(bank_buffer_data[1152*bank +: 1152]),
        .buffered(bank_buffered[bank]),
        .read_enable(unicast_read_here || multicast_read_here),
        .read_row(unicast_read_here ? unicast_read_row : multicast_read_row),
        .read_data(bank_read_data[576*bank +: 576]),
        .inject_armed(inject_armed && inject_bank == bank),
        .inject_word(inject_word),
        .inject_double(inject_double),
        .injected(bank_injected[bank])
      );
    end
  endgenerate

  assign inject_applied = |bank_injected;
  assign multicast_write_buffered = |bank_buffered;

  // Read the bank, take a newer copy if one is pending
  wire [1:0]   multicast_read_count = bank_buffer_count[2*multicast_read_bank +: 2];
  wire [17:0]  multicast_read_rows = bank_buffer_row[18*multicast_read_bank +: 18];

  residue_store_read unicast_reader (
    .clk(clk),
    .reset_n(reset_n),
    .read_grant(unicast_read_grant),
    .read_bank(unicast_read_bank),
    .read_row(unicast_read_row),
    .incoming_valid(unicast_write_accept),
    .incoming_bank(unicast_write_bank),
    .incoming_row(unicast_write_row),
    .stage_valid(unicast_stage_valid),
    .stage_bank(unicast_stage_bank),
    .stage_row(unicast_stage_row),
    .stage_data(unicast_stage_data),
    .buffer_count(2'd0),
    .buffer_rows(18'd0),
    .buffer_data(1152'd0),
    .bank_read_data(bank_read_data),
    .forwarding(unicast_forwarding),
    .read_valid(unicast_read_valid),
    .read_data(unicast_read_data),
    .read_single(unicast_read_single),
    .read_double(unicast_read_double)
  );

  residue_store_read multicast_reader (
    .clk(clk),
    .reset_n(reset_n),
    .read_grant(multicast_read_grant),
    .read_bank(multicast_read_bank),
    .read_row(multicast_read_row),
    .incoming_valid(multicast_write_accept),
    .incoming_bank(multicast_write_bank),
    .incoming_row(multicast_write_row),
    .stage_valid(multicast_stage_valid),
    .stage_bank(multicast_stage_bank),
    .stage_row(multicast_stage_row),
    .stage_data(multicast_stage_data),
    .buffer_count(multicast_read_count),
    .buffer_rows(multicast_read_rows),
    .buffer_data(bank_buffer_data[1152*multicast_read_bank +: 1152]),
    .bank_read_data(bank_read_data),
    .forwarding(multicast_forwarding),
    .read_valid(multicast_read_valid),
    .read_data(multicast_read_data),
    .read_single(multicast_read_single),
    .read_double(multicast_read_double)
  );

endmodule
