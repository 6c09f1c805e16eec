// Destination and group lookup
module lookup #(
  parameter CLASSES = 2
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        test_enable,
  output wire        sweep_done,
  input  wire        lookup_request,
  input  wire [47:0] lookup_dmac,
  input  wire [2:0]  lookup_pcp,
  output wire        lookup_done,
  output wire        lookup_hit,
  output wire        lookup_drop,
  output wire        lookup_multicast,
  output wire [9:0]  lookup_destination,
  output wire [1:0]  lookup_class,
  output wire        group_write_request,
  output wire [9:0]  group_write_group,
  input  wire        group_write_ack,
  input  wire        group_write_busy,
  input  wire        bitmap_read,
  input  wire [9:0]  bitmap_group,
  output wire [63:0] bitmap,
  input  wire        reg_select,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_error
);

  localparam SETS = 512;
  localparam GROUPS = 1024;
  localparam CARDS = 64;

  // Fold the address into a 9-bit set index
  function [8:0] address_hash(input [47:0] mac);
    address_hash = mac[8:0] ^ mac[17:9] ^ mac[26:18] ^ mac[35:27] ^ mac[44:36]
                   ^ {6'd0, mac[47:45]};
  endfunction

  // Sweep the tables after reset
  reg  [10:0] sweep_count;
  wire        sweeping = !sweep_count[10];
  wire        sweep_address = sweeping && !sweep_count[9];

  assign sweep_done = !sweeping;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      sweep_count <= 11'd0;
    else if (sweeping)
      sweep_count <= sweep_count + 11'd1;

  // Stage host writes
  reg  [47:0] host_mac;
  reg         host_valid;
  reg         host_multicast;
  reg  [9:0]  host_destination;
  reg  [63:0] host_bitmap;
  reg  [1:0]  host_class;
  reg  [15:0] class_map;
  reg         miss_forward;
  reg  [9:0]  default_group;
  reg  [1:0]  default_class;
  reg         default_unusable;
  reg  [3:0]  inject;
  reg  [9:0]  host_group;
  reg         host_way;
  wire [8:0]  host_index = address_hash(host_mac);

  // Sequence host commands
  localparam IDLE = 3'd0;
  localparam ADDRESS_WRITE = 3'd1;
  localparam ADDRESS_READ = 3'd2;
  localparam ADDRESS_CAPTURE = 3'd3;
  localparam GROUP_READ = 3'd4;
  localparam GROUP_CAPTURE = 3'd5;
  localparam ADDRESS_WAIT = 3'd6;

  reg  [2:0]  host_state;
  reg         group_request;

  wire [8:0]  lookup_index = address_hash(lookup_dmac);
  wire        address_write_go = host_state == ADDRESS_WRITE
                                 && !(lookup_request && lookup_index == host_index);
  wire        address_read_go = host_state == ADDRESS_READ && !lookup_request;
  wire        group_apply = group_request && group_write_ack && !group_write_busy;
  wire        group_refuse = group_request && group_write_ack && group_write_busy;
  wire        group_read_go = host_state == GROUP_READ && !bitmap_read;

  assign group_write_request = group_request;
  assign group_write_group = host_group;

  // Store one 72-bit lane per way in the address table
  // Bits 71:60 of each way are spare and written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  wire [143:0] address_rows;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [71:0]  host_entry = {12'd0, host_valid, host_multicast, host_destination, host_mac};

  sram_1r1w #(
    .DEPTH   (SETS),
    .WIDTH   (144),
    .LANE    (72),
    .LATENCY (2)
  ) address_table (
    .clk           (clk),
    .write_enable  (sweep_address || address_write_go),
    .write_address (sweep_address ? sweep_count[8:0] : host_index),
    .write_data    (sweep_address ? 144'd0 : {host_entry, host_entry}),
    .write_mask    (sweep_address ? 2'b11 : (host_way ? 2'b10 : 2'b01)),
    .read_enable   (lookup_request || address_read_go),
    .read_address  (lookup_request ? lookup_index : host_index),
    .read_data     (address_rows)
  );

  // Store each bitmap under SECDED in the group table
  wire [7:0]  host_check;
  wire [71:0] group_codeword = {host_check, host_bitmap ^ {62'd0, inject[1:0]}};
  wire        group_table_write = sweeping || group_apply;
  wire [9:0]  group_table_row = sweeping ? sweep_count[9:0] : host_group;
  wire        bitmap_collision = bitmap_read && group_apply && bitmap_group == host_group;
  wire [71:0] group_row;

  secded_72_64_encode group_encode (
    .data  (host_bitmap),
    .check (host_check)
  );

  sram_1r1w #(
    .DEPTH   (GROUPS),
    .WIDTH   (72),
    .LANE    (72),
    .LATENCY (1)
  ) group_table (
    .clk           (clk),
    .write_enable  (group_table_write),
    .write_address (group_table_row),
    .write_data    (sweeping ? 72'd0 : group_codeword),
    .write_mask    (1'b1),
    .read_enable   ((bitmap_read && !bitmap_collision) || group_read_go),
    .read_address  (bitmap_read ? bitmap_group : host_group),
    .read_data     (group_row)
  );

  // Store each class as a 6-bit word with distance 4 between classes
  function [5:0] class_word(input [1:0] value);
    class_word = {{2{value[1] ^ value[0]}}, value, value};
  endfunction

  // Take each class bit as the majority of its three copies in the word, one
  // LUT level on the lookup path, and flag the error from the syndrome off it
  function [3:0] class_decode(input [5:0] word);
    reg [3:0] syndrome;
    reg       single;
    reg       bit0;
    reg       bit1;
    begin
      syndrome = {word[0] ^ word[1] ^ word[4], word[4] ^ word[5], word[1] ^ word[3], word[0] ^ word[2]};
      single = syndrome == 4'b1001 || syndrome == 4'b1010 || syndrome == 4'b0001
               || syndrome == 4'b0010 || syndrome == 4'b1100 || syndrome == 4'b0100;
      bit0 = (word[0] & word[2]) | (word[0] & (word[1] ^ word[4])) | (word[2] & (word[1] ^ word[4]));
      bit1 = (word[1] & word[3]) | (word[1] & (word[0] ^ word[5])) | (word[3] & (word[0] ^ word[5]));
      class_decode = {bit1, bit0, single, syndrome != 4'd0 && !single};
    end
  endfunction

  // Keep group classes beside the table. Way 1 reads its own copy, because
  // synthesis merges two reads of one array into a read addressed by the hit
  // way, which puts the class read behind the address compare.
  reg  [5:0]  group_class [0:GROUPS-1];
  reg  [5:0]  group_class_copy [0:GROUPS-1];
  wire [5:0]  class_stored = sweeping ? 6'd0 : class_word(host_class) ^ {4'd0, inject[3:2]};

  // Write the class arrays a cycle after the group table, because a lookup
  // reads them two cycles after its request and must see the old class when
  // it was requested before the acknowledge cycle
  reg         class_write;
  reg  [9:0]  class_row;
  reg  [5:0]  class_word_written;

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      class_write <= 1'b0;
    else
      class_write <= group_table_write;

  always @(posedge clk) begin
    class_row <= group_table_row;
    class_word_written <= class_stored;
  end

  wire        class_clk;
  wire        class_enable;

  clock_gate class_gate (
    .clk         (clk),
    .enable      (class_write),
    .test_enable (test_enable),
    .gated_clk   (class_clk),
    .clk_enable  (class_enable)
  );

  always @(posedge class_clk)
    if (class_enable && class_write) begin
      group_class[class_row] <= class_word_written;
      group_class_copy[class_row] <= class_word_written;
    end

  // Register the request
  reg         stage_lookup;
  reg  [47:0] stage_dmac;
  reg  [2:0]  stage_pcp;
  wire        request_clk;
  wire        request_enable;

  clock_gate request_gate (
    .clk         (clk),
    .enable      (lookup_request),
    .test_enable (test_enable),
    .gated_clk   (request_clk),
    .clk_enable  (request_enable)
  );

  always @(posedge request_clk)
    if (request_enable && lookup_request) begin
      stage_dmac <= lookup_dmac;
      stage_pcp <= lookup_pcp;
    end

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      stage_lookup <= 1'b0;
    else
      stage_lookup <= lookup_request;

  // Hold the request while the table row passes its output register
  reg         compare_lookup;
  reg  [47:0] compare_dmac;
  reg  [2:0]  compare_pcp;
  wire        compare_clk;
  wire        compare_enable;

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (stage_lookup),
    .test_enable (test_enable),
    .gated_clk   (compare_clk),
    .clk_enable  (compare_enable)
  );

  always @(posedge compare_clk)
    if (compare_enable && stage_lookup) begin
      compare_dmac <= stage_dmac;
      compare_pcp <= stage_pcp;
    end

  always @(posedge clk or negedge reset_n)
    if (!reset_n)
      compare_lookup <= 1'b0;
    else
      compare_lookup <= stage_lookup;

  // Take the class map and miss action as they stood when the lookup was
  // requested, two cycles before its compare, so that a register write
  // applies from the lookups requested in its acknowledge cycle on
  reg  [29:0] settings_stage;
  reg  [29:0] settings_compare;

  // A group write of the default group applies to misses requested in the
  // segmenter's acknowledge cycle, as it does to hits, although the default
  // class register changes at the end of that cycle
  wire        default_written = group_apply && host_group == default_group;
  wire [1:0]  default_class_now = default_written ? host_class : default_class;
  wire        default_unusable_now = default_written ? (inject[3] && inject[2]) : default_unusable;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      settings_stage <= 30'd0;
      settings_compare <= 30'd0;
    end else begin
      settings_stage <= {class_map, miss_forward, default_unusable_now, default_group, default_class_now};
      settings_compare <= settings_stage;
    end

  wire [15:0] compare_class_map = settings_compare[29:14];
  wire        compare_miss_forward = settings_compare[13];
  wire        compare_default_unusable = settings_compare[12];
  wire [9:0]  compare_default_group = settings_compare[11:2];
  wire [1:0]  compare_default_class = settings_compare[1:0];

  // Compare both ways
  wire [59:0] way0 = address_rows[59:0];
  wire [59:0] way1 = address_rows[131:72];
  wire        way0_hit = way0[59] && way0[47:0] == compare_dmac;
  wire        way1_hit = way1[59] && way1[47:0] == compare_dmac;
  wire [3:0]  way0_class = class_decode(group_class[way0[57:48]]);
  wire [3:0]  way1_class = class_decode(group_class_copy[way1[57:48]]);
  wire [1:0]  pcp_class = compare_class_map[{compare_pcp, 1'b0} +: 2];
  wire [10:0] hit_result = way0_hit ? way0[58:48] : way1[58:48];
  wire [3:0]  hit_group_class = way0_hit ? way0_class : way1_class;
  wire        hit = (way0_hit || way1_hit) && !sweeping;
  wire        class_checked = compare_lookup && hit && hit_result[10];

  // Drop a packet whose group class word has a double error, because its
  // majority can be another valid class and reorder the group's cells
  wire        class_unusable = hit_result[10] && hit_group_class[0];
  wire        miss_drop = !compare_miss_forward || compare_default_unusable;

  // Register the answer
  reg         result_done;
  reg         result_hit;
  reg         result_drop;
  reg         result_multicast;
  reg  [9:0]  result_destination;
  reg  [1:0]  result_class;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      result_done <= 1'b0;
      result_hit <= 1'b0;
      result_drop <= 1'b0;
      result_multicast <= 1'b0;
      result_destination <= 10'd0;
      result_class <= 2'd0;
    end else begin
      result_done <= compare_lookup;
      result_hit <= compare_lookup && hit;
      result_drop <= compare_lookup && (hit ? class_unusable : miss_drop);
      result_multicast <= compare_lookup && (hit ? hit_result[10] : !miss_drop);
      if (compare_lookup && hit) begin
        result_destination <= hit_result[9:0];
        result_class <= !hit_result[10] ? pcp_class : class_unusable ? 2'd0 : hit_group_class[3:2];
      end else if (compare_lookup && !miss_drop) begin
        result_destination <= compare_default_group;
        result_class <= compare_default_class;
      end else begin
        result_destination <= 10'd0;
        result_class <= 2'd0;
      end
    end

  assign lookup_done = result_done;
  assign lookup_hit = result_hit;
  assign lookup_drop = result_drop;
  assign lookup_multicast = result_multicast;
  assign lookup_destination = result_destination;
  assign lookup_class = result_class;

  // Track bitmap and host reads
  reg         stage_bitmap;
  reg         stage_host_group;
  reg         stage_forward;
  reg  [71:0] forward_codeword;
  reg  [9:0]  stage_group;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_bitmap <= 1'b0;
      stage_host_group <= 1'b0;
      stage_forward <= 1'b0;
    end else begin
      stage_bitmap <= bitmap_read;
      stage_host_group <= group_read_go;
      stage_forward <= bitmap_collision;
    end

  always @(posedge clk) begin
    stage_group <= bitmap_read ? bitmap_group : host_group;
    forward_codeword <= group_codeword;
  end

  // Correct the bitmap
  wire [71:0] read_codeword = stage_forward ? forward_codeword : group_row;
  wire [7:0]  syndrome;
  wire [63:0] corrected_bitmap;
  wire        ecc_single;
  wire        ecc_double;
  wire        ecc_checked = stage_bitmap || stage_host_group;
  wire        ecc_corrected = ecc_checked && ecc_single && !ecc_double;
  wire        ecc_uncorrectable = ecc_checked && ecc_double;

  secded_72_64_syndrome group_syndrome (
    .codeword (read_codeword),
    .syndrome (syndrome)
  );

  secded_72_64_correct group_correct (
    .data      (read_codeword[63:0]),
    .syndrome  (syndrome),
    .corrected (corrected_bitmap),
    .single    (ecc_single),
    .double    (ecc_double)
  );

  reg  [63:0] bitmap_out;
  wire        bitmap_clk;
  wire        bitmap_enable;

  clock_gate bitmap_gate (
    .clk         (clk),
    .enable      (stage_bitmap),
    .test_enable (test_enable),
    .gated_clk   (bitmap_clk),
    .clk_enable  (bitmap_enable)
  );

  always @(posedge bitmap_clk)
    if (bitmap_enable && stage_bitmap)
      bitmap_out <= corrected_bitmap;

  assign bitmap = bitmap_out;

  // Register the ECC flags ahead of the counters, off the decode path
  reg         ecc_corrected_seen;
  reg         ecc_uncorrectable_seen;
  reg  [9:0]  ecc_group;
  reg         class_corrected_seen;
  reg         class_uncorrectable_seen;
  reg  [9:0]  class_group;
  reg         host_class_corrected_seen;
  reg         host_class_uncorrectable_seen;
  reg  [9:0]  host_class_group;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      ecc_corrected_seen <= 1'b0;
      ecc_uncorrectable_seen <= 1'b0;
      ecc_group <= 10'd0;
      class_corrected_seen <= 1'b0;
      class_uncorrectable_seen <= 1'b0;
      class_group <= 10'd0;
    end else begin
      ecc_corrected_seen <= ecc_corrected;
      ecc_uncorrectable_seen <= ecc_uncorrectable;
      ecc_group <= stage_group;
      class_corrected_seen <= class_checked && hit_group_class[1];
      class_uncorrectable_seen <= class_checked && hit_group_class[0];
      class_group <= hit_result[9:0];
    end

  // Count lookups and errors
  reg  [31:0] lookups;
  reg  [31:0] hits;
  reg  [31:0] misses;
  reg  [31:0] group_writes_refused;
  reg  [31:0] ecc_corrected_count;
  reg  [31:0] ecc_uncorrectable_count;
  reg  [31:0] class_corrected_count;
  reg  [31:0] class_uncorrectable_count;
  reg  [9:0]  ecc_last_group;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lookups <= 32'd0;
      hits <= 32'd0;
      misses <= 32'd0;
      group_writes_refused <= 32'd0;
      ecc_corrected_count <= 32'd0;
      ecc_uncorrectable_count <= 32'd0;
      class_corrected_count <= 32'd0;
      class_uncorrectable_count <= 32'd0;
      ecc_last_group <= 10'd0;
    end else begin
      if (compare_lookup)
        lookups <= lookups + 32'd1;
      if (compare_lookup && hit)
        hits <= hits + 32'd1;
      if (compare_lookup && !hit)
        misses <= misses + 32'd1;
      if (group_refuse)
        group_writes_refused <= group_writes_refused + 32'd1;
      if (ecc_corrected_seen)
        ecc_corrected_count <= ecc_corrected_count + 32'd1;
      if (ecc_uncorrectable_seen)
        ecc_uncorrectable_count <= ecc_uncorrectable_count + 32'd1;
      class_corrected_count <= class_corrected_count + {31'd0, class_corrected_seen}
                               + {31'd0, host_class_corrected_seen};
      class_uncorrectable_count <= class_uncorrectable_count + {31'd0, class_uncorrectable_seen}
                                   + {31'd0, host_class_uncorrectable_seen};
      if (ecc_corrected_seen || ecc_uncorrectable_seen)
        ecc_last_group <= ecc_group;
      else if (class_corrected_seen || class_uncorrectable_seen)
        ecc_last_group <= class_group;
      else if (host_class_corrected_seen || host_class_uncorrectable_seen)
        ecc_last_group <= host_class_group;
    end

  // Decode the register access
  wire        access = reg_select && !reg_ack && host_state == IDLE && !group_request;
  wire [3:0]  host_port_word = class_decode(group_class[reg_wdata[9:0]]);
  wire [1:0]  host_port_class = host_port_word[3:2];
  reg  [31:0] read_value;
  reg         mapped;
  reg         writable;
  reg         refused;

  function class_legal(input [1:0] value);
    class_legal = value < CLASSES;
  endfunction

  always @(*) begin
    read_value = 32'd0;
    mapped = 1'b1;
    writable = 1'b1;
    refused = 1'b0;
    case (reg_addr)
      12'h000: read_value = {16'd0, host_mac[47:32]};
      12'h001: read_value = host_mac[31:0];
      12'h002: read_value = {host_valid, 14'd0, host_multicast, 6'd0, host_destination};
      12'h003: refused = sweeping || (!reg_wdata[4] && host_valid && !host_multicast
                                      && host_destination >= CARDS[9:0]);
      12'h004: begin
        read_value = {23'd0, host_index};
        writable = 1'b0;
      end
      12'h010: read_value = host_bitmap[31:0];
      12'h011: read_value = host_bitmap[63:32];
      12'h012: begin
        read_value = {30'd0, host_class};
        refused = !class_legal(reg_wdata[1:0]);
      end
      12'h013: refused = sweeping;
      12'h020: begin
        read_value = {16'd0, class_map};
        refused = !class_legal(reg_wdata[1:0]) || !class_legal(reg_wdata[3:2])
                  || !class_legal(reg_wdata[5:4]) || !class_legal(reg_wdata[7:6])
                  || !class_legal(reg_wdata[9:8]) || !class_legal(reg_wdata[11:10])
                  || !class_legal(reg_wdata[13:12]) || !class_legal(reg_wdata[15:14]);
      end
      12'h021: read_value = {15'd0, miss_forward, 6'd0, default_group};
      12'h022: read_value = {28'd0, inject};
      12'h030: begin
        read_value = lookups;
        writable = 1'b0;
      end
      12'h031: begin
        read_value = hits;
        writable = 1'b0;
      end
      12'h032: begin
        read_value = misses;
        writable = 1'b0;
      end
      12'h033: begin
        read_value = group_writes_refused;
        writable = 1'b0;
      end
      12'h034: begin
        read_value = ecc_corrected_count;
        writable = 1'b0;
      end
      12'h035: begin
        read_value = ecc_uncorrectable_count;
        writable = 1'b0;
      end
      12'h036: begin
        read_value = {22'd0, ecc_last_group};
        writable = 1'b0;
      end
      12'h037: begin
        read_value = {31'd0, sweep_done};
        writable = 1'b0;
      end
      12'h038: begin
        read_value = class_corrected_count;
        writable = 1'b0;
      end
      12'h039: begin
        read_value = class_uncorrectable_count;
        writable = 1'b0;
      end
      default: mapped = 1'b0;
    endcase
  end

  wire write_ok = access && reg_write && mapped && writable && !refused;

  // Check the class words that the host reads
  wire host_class_checked = write_ok && (reg_addr == 12'h021 || (reg_addr == 12'h013 && reg_wdata[16]));

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      host_class_corrected_seen <= 1'b0;
      host_class_uncorrectable_seen <= 1'b0;
      host_class_group <= 10'd0;
    end else begin
      host_class_corrected_seen <= host_class_checked && host_port_word[1];
      host_class_uncorrectable_seen <= host_class_checked && host_port_word[0];
      host_class_group <= reg_wdata[9:0];
    end

  // Apply register writes and finish commands
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
      host_state <= IDLE;
      group_request <= 1'b0;
      host_mac <= 48'd0;
      host_valid <= 1'b0;
      host_multicast <= 1'b0;
      host_destination <= 10'd0;
      host_bitmap <= 64'd0;
      host_class <= 2'd0;
      host_group <= 10'd0;
      host_way <= 1'b0;
      class_map <= 16'd0;
      miss_forward <= 1'b0;
      default_group <= 10'd0;
      default_class <= 2'd0;
      default_unusable <= 1'b0;
      inject <= 4'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;

      // Answer plain accesses at once
      if (access && !write_ok) begin
        reg_ack <= 1'b1;
        reg_error <= !mapped || (reg_write && (!writable || refused));
        if (!reg_write)
          reg_rdata <= read_value;
      end

      if (write_ok) begin
        case (reg_addr)
          12'h000: host_mac[47:32] <= reg_wdata[15:0];
          12'h001: host_mac[31:0] <= reg_wdata;
          12'h002: begin
            host_valid <= reg_wdata[31];
            host_multicast <= reg_wdata[16];
            host_destination <= reg_wdata[9:0];
          end
          12'h003: begin
            host_way <= reg_wdata[0];
            host_state <= reg_wdata[4] ? ADDRESS_READ : ADDRESS_WRITE;
          end
          12'h010: host_bitmap[31:0] <= reg_wdata;
          12'h011: host_bitmap[63:32] <= reg_wdata;
          12'h012: host_class <= reg_wdata[1:0];
          12'h013: begin
            host_group <= reg_wdata[9:0];
            if (reg_wdata[16]) begin
              host_class <= host_port_class;
              host_state <= GROUP_READ;
            end else begin
              group_request <= 1'b1;
            end
          end
          12'h020: class_map <= reg_wdata[15:0];
          12'h021: begin
            miss_forward <= reg_wdata[16];
            default_group <= reg_wdata[9:0];
            default_class <= host_port_class;
            default_unusable <= host_port_word[0];
          end
          12'h022: inject <= reg_wdata[3:0];
          default: ;
        endcase
        if (reg_addr != 12'h003 && reg_addr != 12'h013)
          reg_ack <= 1'b1;
      end

      // Finish address table commands
      if (address_write_go) begin
        host_state <= IDLE;
        reg_ack <= 1'b1;
      end
      if (address_read_go)
        host_state <= ADDRESS_WAIT;
      if (host_state == ADDRESS_WAIT)
        host_state <= ADDRESS_CAPTURE;
      if (host_state == ADDRESS_CAPTURE) begin
        {host_valid, host_multicast, host_destination, host_mac} <=
          host_way ? address_rows[131:72] : address_rows[59:0];
        host_state <= IDLE;
        reg_ack <= 1'b1;
      end

      // Finish group table commands
      if (group_apply || group_refuse) begin
        group_request <= 1'b0;
        reg_ack <= 1'b1;
        reg_error <= group_write_busy;
      end
      if (group_apply) begin
        inject <= 4'd0;
        if (host_group == default_group) begin
          default_class <= host_class;
          default_unusable <= inject[3] && inject[2];
        end
      end
      if (group_read_go)
        host_state <= GROUP_CAPTURE;
      if (host_state == GROUP_CAPTURE) begin
        host_bitmap <= corrected_bitmap;
        host_state <= IDLE;
        reg_ack <= 1'b1;
      end
    end

endmodule
