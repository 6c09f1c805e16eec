// USB FIFO host bridge
module host_bridge #(
  parameter TIMEOUT_CYCLES = 4096
) (
  input  wire        host_clk,
  input  wire        host_reset_n,
  input  wire        board_reset_n,

  // USB FIFO pins
  input  wire [7:0]  usb_data_in,
  output reg  [7:0]  usb_data_out,
  output reg         usb_data_oe,
  output reg  [7:0]  usb_data_release,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output reg         usb_rd_n,
  output reg         usb_wr_n,
  output reg         usb_oe_n,
  output wire        usb_siwu_n,

  // Host-domain register block 0x0000
  output reg         local_select,
  output reg         local_write,
  output reg  [11:0] local_addr,
  output reg  [31:0] local_wdata,
  input  wire        local_ack,
  input  wire [31:0] local_rdata,
  input  wire        local_error,

  // Core-domain request, four-phase handshake
  output reg         core_request,
  output wire        core_tag,
  output wire        core_write,
  output wire [15:0] core_addr,
  output wire [31:0] core_wdata,
  input  wire        core_acknowledge,
  input  wire        core_acknowledge_tag,
  input  wire [31:0] core_rdata,
  input  wire [1:0]  core_status,

  // Trace readout, four-phase request and records from the SDRAM clock
  output reg         trace_request,
  output wire [15:0] trace_count,
  output wire [3:0]  trace_tag,
  input  wire        trace_word_valid,
  input  wire [68:0] trace_word,
  output wire        trace_word_ready,

  output reg  [15:0] timeouts
);

  // Copy the release next to the bridge, one cycle after host_reset_n
  (* keep *) reg  release_copy;
  wire bridge_reset_n = release_copy;

  (* keep *)
  always @(posedge host_clk or negedge host_reset_n)
    if (!host_reset_n)
      release_copy <= 1'b0;
    else
      release_copy <= 1'b1;

  // Copy the release into a flop that the staged captures sample, so that no reset net
  // is read as data
  reg bridge_active;

  always @(posedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n)
      bridge_active <= 1'b0;
    else
      bridge_active <= 1'b1;

  localparam STATUS_OK      = 8'd0;
  localparam STATUS_TIMEOUT = 8'd1;
  localparam STATUS_REFUSED = 8'd2;

  // Receive byte FIFO
  reg  [7:0] receive_fifo [0:15];
  reg  [4:0] receive_write;
  reg  [4:0] receive_read;
  wire [4:0] receive_count = receive_write - receive_read;
  wire       receive_empty = (receive_count == 5'd0);
  wire [7:0] receive_byte = receive_fifo[receive_read[3:0]];
  reg        receive_take;

  // Transmit byte FIFO
  reg  [7:0] transmit_fifo [0:15];
  reg  [4:0] transmit_write;
  reg  [4:0] transmit_read;
  wire [4:0] transmit_count = transmit_write - transmit_read;
  wire       transmit_empty = (transmit_count == 5'd0);
  reg        transmit_push;
  reg  [7:0] transmit_byte;

  assign usb_siwu_n = 1'b1;

  // Sample the chip's outputs on the falling edge in the I/O cells
  // The chip may change them as soon as the rising edge leaves its pin, before
  // that edge reaches a register through the clock network, so a rising edge
  // sample can take either value. The logic uses the falling edge sample at the
  // next rising edge, as it would have used a rising edge sample.
  reg       rxf_sample;
  reg       txe_sample;
  reg [7:0] data_sample;

  (* syn_useioff, ioff_dir = "input" *)
  always @(negedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n) begin
      rxf_sample <= 1'b1;
      txe_sample <= 1'b1;
      data_sample <= 8'd0;
    end else begin
      rxf_sample <= usb_rxf_n;
      txe_sample <= usb_txe_n;
      data_sample <= usb_data_in;
    end

  // Drive the USB FIFO bus
  localparam BUS_IDLE = 2'd0;
  localparam BUS_TURN = 2'd1;
  localparam BUS_READ = 2'd2;
  localparam BUS_WRITE = 2'd3;

  reg [1:0] bus_state;
  reg [1:0] bus_next;

  // Keep four free places because the chip can hand over bytes until RD# is seen high
  wire receive_room = (receive_count <= 5'd11);
  wire take_byte = (bus_state == BUS_READ) && !rxf_sample;

  always @(*) begin
    bus_next = bus_state;
    case (bus_state)
      BUS_IDLE:
        if (!rxf_sample && receive_room)
          bus_next = BUS_TURN;
        else if (!txe_sample && !transmit_empty)
          bus_next = BUS_WRITE;

      BUS_TURN:
        bus_next = BUS_READ;

      BUS_READ:
        if (rxf_sample || !receive_room)
          bus_next = BUS_IDLE;

      default:
        if (txe_sample || transmit_empty || !rxf_sample)
          bus_next = BUS_IDLE;
    endcase
  end

  always @(posedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n) begin
      bus_state <= BUS_IDLE;
      usb_data_oe <= 1'b0;
      receive_write <= 5'd0;
      transmit_read <= 5'd0;
    end else begin
      bus_state <= bus_next;
      usb_data_oe <= (bus_next == BUS_WRITE);

      if (take_byte) begin
        receive_fifo[receive_write[3:0]] <= data_sample;
        receive_write <= receive_write + 5'd1;
      end

      // Take back a byte that the chip refused
      if (bus_next == BUS_WRITE)
        transmit_read <= transmit_read + 5'd1;
      else if (bus_state == BUS_WRITE && txe_sample)
        transmit_read <= transmit_read - 5'd1;
    end

  // Start the pin registers at their reset values, as configuration leaves them
  // The bridge clock runs only once the host PLL locks, and before its first
  // edge a simulation would otherwise show the strobes low.
  initial begin
    usb_rd_n = 1'b1;
    usb_oe_n = 1'b1;
    usb_wr_n = 1'b1;
    usb_data_out = 8'd0;
    usb_data_release = 8'hff;
  end

  // Register every strobe and data output in the I/O cells
  // Each output is decoded from the next bus state, so that no output register
  // holds its own value through an enable, which the I/O cell cannot pack. The
  // kept copies stop synthesis from merging registers of equal value.
  (* syn_useioff, ioff_dir = "output", keep *)
  always @(posedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n) begin
      usb_rd_n <= 1'b1;
      usb_oe_n <= 1'b1;
      usb_wr_n <= 1'b1;
      usb_data_out <= 8'd0;
    end else begin
      usb_rd_n <= (bus_next != BUS_READ);
      usb_oe_n <= (bus_next != BUS_TURN && bus_next != BUS_READ);
      usb_wr_n <= (bus_next != BUS_WRITE);
      usb_data_out <= transmit_fifo[transmit_read[3:0]];
    end

  // Give every data pin its own tristate register
  genvar pin;
  generate
    for (pin = 0; pin < 8; pin = pin + 1) begin : data_release
      (* syn_useioff, ioff_dir = "output", keep *)
      always @(posedge host_clk or negedge bridge_reset_n)
        if (!bridge_reset_n)
          usb_data_release[pin] <= 1'b1;
        else
          usb_data_release[pin] <= (bus_next != BUS_WRITE);
    end
  endgenerate

  // Consume received bytes
  always @(posedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n)
      receive_read <= 5'd0;
    else if (receive_take)
      receive_read <= receive_read + 5'd1;

  // Queue response bytes
  always @(posedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n)
      transmit_write <= 5'd0;
    else if (transmit_push) begin
      transmit_fifo[transmit_write[3:0]] <= transmit_byte;
      transmit_write <= transmit_write + 5'd1;
    end

  // Decode command frames
  localparam COMMAND   = 4'd0;
  localparam ADDRESS_H = 4'd1;
  localparam ADDRESS_L = 4'd2;
  localparam DATA      = 4'd3;
  localparam ACCESS    = 4'd4;
  localparam WAIT_LOCAL = 4'd5;
  localparam WAIT_CORE = 4'd6;
  localparam RELEASE   = 4'd7;
  localparam RESPOND   = 4'd8;
  localparam COUNT     = 4'd9;
  localparam TRACE_WAIT = 4'd10;
  localparam TRACE_RECORD = 4'd11;
  localparam TRACE_BYTES = 4'd12;
  localparam RAISE     = 4'd13;
  localparam START     = 4'd14;
  localparam RESYNC    = 4'd15;

  // Wait in RAISE until the kept request fields have passed their three stages,
  // so that they change a cycle before the request rises
  localparam [15:0] KEEP_WAIT = 16'd3;

  // Seven sync bytes in a row, longer than any command's address and data
  localparam [7:0] SYNC_BYTE = 8'hff;
  localparam [2:0] SYNC_LAST = 3'd6;

  // Stands in for a record that never arrived
  localparam [63:0] GAP_MARKER = 64'hc200_0000_0000_0000;

  reg [3:0]  state;
  reg [7:0]  command;
  reg [15:0] address;
  reg [31:0] write_data;
  reg [1:0]  data_index;
  reg [2:0]  respond_index;
  reg [7:0]  status;
  reg [31:0] result;
  reg [15:0] wait_count;
  reg        trace_command;
  reg        trace_streaming;
  reg        trace_gap;
  reg [15:0] trace_left;
  reg [63:0] trace_record;
  reg [2:0]  trace_byte;
  reg [2:0]  sync_count;
  reg        command_open;

  // Take the words of this command, and drop any left by an earlier one
  wire trace_ours = trace_streaming && !trace_word[68] && trace_word[67:64] == trace_tag;
  wire trace_grant = trace_word_valid && trace_word[68] && trace_word[67:64] == trace_tag;

  assign trace_word_ready = trace_word_valid &&
                            (state == TRACE_WAIT || state == TRACE_RECORD || !trace_ours);

  wire [2:0] respond_length = (command == 8'h02) ? 3'd6 : 3'd2;

  // Bring the core acknowledge and its tag into the host clock
  wire core_acknowledge_sync;
  wire core_acknowledge_tag_sync;

  sync_cell #(.WIDTH(2)) acknowledge_sync (
    .clk(host_clk), .reset_n(bridge_reset_n),
    .d({core_acknowledge_tag, core_acknowledge}),
    .q({core_acknowledge_tag_sync, core_acknowledge_sync}));

  // Take only the answer that carries this request's tag, so a late answer to a timed-out
  // request is never taken for the next one
  wire core_answered = core_acknowledge_sync && (core_acknowledge_tag_sync == core_tag);

  always @(posedge host_clk or negedge bridge_reset_n)
    if (!bridge_reset_n) begin
      state <= START;
      command <= 8'd0;
      address <= 16'd0;
      write_data <= 32'd0;
      data_index <= 2'd0;
      respond_index <= 3'd0;
      status <= STATUS_OK;
      result <= 32'd0;
      wait_count <= 16'd0;
      trace_command <= 1'b0;
      trace_streaming <= 1'b0;
      trace_gap <= 1'b0;
      trace_left <= 16'd0;
      trace_record <= 64'd0;
      trace_byte <= 3'd0;
      trace_request <= 1'b0;
      sync_count <= 3'd0;
      local_select <= 1'b0;
      local_write <= 1'b0;
      local_addr <= 12'd0;
      local_wdata <= 32'd0;
      core_request <= 1'b0;
      timeouts <= 16'd0;
    end else begin
      case (state)
        START: begin
          sync_count <= 3'd0;
          state <= command_open ? RESYNC : COMMAND;
        end

        // Drop bytes until the host's sync bytes
        RESYNC:
          if (!receive_empty) begin
            sync_count <= (receive_byte == SYNC_BYTE) ? sync_count + 3'd1 : 3'd0;
            if (receive_byte == SYNC_BYTE && sync_count == SYNC_LAST)
              state <= COMMAND;
          end

        COMMAND:
          if (!receive_empty) begin
            command <= receive_byte;
            trace_command <= (receive_byte == 8'h03);
            state <= (receive_byte == 8'h01 || receive_byte == 8'h02 || receive_byte == 8'h03)
                     ? ADDRESS_H : COMMAND;
          end

        ADDRESS_H:
          if (!receive_empty) begin
            address[15:8] <= receive_byte;
            state <= ADDRESS_L;
          end

        ADDRESS_L:
          if (!receive_empty) begin
            address[7:0] <= receive_byte;
            data_index <= 2'd0;
            state <= (command == 8'h01) ? DATA : ACCESS;
          end

        DATA:
          if (!receive_empty) begin
            write_data <= {write_data[23:0], receive_byte};
            data_index <= data_index + 2'd1;
            if (data_index == 2'd3)
              state <= ACCESS;
          end

        ACCESS: begin
          wait_count <= 16'd0;
          if (trace_command) begin
            status <= STATUS_OK;
            result <= 32'd0;
            if (address == 16'd0)
              state <= RESPOND;
            else begin
              trace_left <= address;
              state <= RAISE;
            end
          end else if (address[15:12] == 4'h0) begin
            local_select <= 1'b1;
            local_write <= (command == 8'h01);
            local_addr <= address[11:0];
            local_wdata <= write_data;
            state <= WAIT_LOCAL;
          end else
            state <= RAISE;
        end

        // Raise the request a cycle after the kept fields and tag change, so the far side
        // never sees the new request with the old tag
        RAISE: begin
          wait_count <= wait_count + 16'd1;
          if (wait_count == KEEP_WAIT) begin
            wait_count <= 16'd0;
            if (trace_command) begin
              trace_request <= 1'b1;
              state <= TRACE_WAIT;
            end else begin
              core_request <= 1'b1;
              state <= WAIT_CORE;
            end
          end
        end

        WAIT_LOCAL:
          if (local_ack) begin
            local_select <= 1'b0;
            status <= local_error ? STATUS_REFUSED : STATUS_OK;
            result <= local_rdata;
            state <= RESPOND;
          end

        WAIT_CORE: begin
          wait_count <= wait_count + 16'd1;
          if (core_answered) begin
            core_request <= 1'b0;
            status <= {6'd0, core_status};
            result <= core_rdata;
            state <= RESPOND;
          end else if (wait_count == TIMEOUT_CYCLES - 1) begin
            core_request <= 1'b0;
            status <= STATUS_TIMEOUT;
            result <= 32'd0;
            timeouts <= timeouts + 16'd1;
            state <= RESPOND;
          end
        end

        // Wait for the SDRAM side to grant or refuse the records
        TRACE_WAIT: begin
          wait_count <= wait_count + 16'd1;
          if (trace_grant) begin
            status <= trace_word[0] ? STATUS_OK : STATUS_REFUSED;
            trace_streaming <= trace_word[0];
            trace_request <= trace_word[0];
            state <= RESPOND;
          end else if (wait_count == TIMEOUT_CYCLES - 1) begin
            status <= STATUS_TIMEOUT;
            trace_request <= 1'b0;
            timeouts <= timeouts + 16'd1;
            state <= RESPOND;
          end
        end

        // Fill the rest of the answer with gap markers once a record is late
        TRACE_RECORD: begin
          wait_count <= wait_count + 16'd1;
          trace_byte <= 3'd0;
          if (trace_gap) begin
            trace_record <= GAP_MARKER;
            state <= TRACE_BYTES;
          end else if (trace_word_valid && trace_ours) begin
            trace_record <= trace_word[63:0];
            state <= TRACE_BYTES;
          end else if (wait_count == TIMEOUT_CYCLES - 1) begin
            trace_gap <= 1'b1;
            trace_record <= GAP_MARKER;
            timeouts <= timeouts + 16'd1;
            state <= TRACE_BYTES;
          end
        end

        TRACE_BYTES:
          if (transmit_count < 5'd15) begin
            trace_record <= {trace_record[55:0], 8'd0};
            trace_byte <= trace_byte + 3'd1;
            if (trace_byte == 3'd7) begin
              wait_count <= 16'd0;
              trace_left <= trace_left - 16'd1;
              state <= TRACE_RECORD;
              if (trace_left == 16'd1) begin
                trace_request <= 1'b0;
                trace_streaming <= 1'b0;
                trace_gap <= 1'b0;
                state <= RELEASE;
              end
            end
          end

        RESPOND: begin
          respond_index <= 3'd0;
          state <= COUNT;
        end

        COUNT:
          if (transmit_count < 5'd15) begin
            respond_index <= respond_index + 3'd1;
            if (respond_index == respond_length - 3'd1) begin
              wait_count <= 16'd0;
              state <= trace_streaming ? TRACE_RECORD : RELEASE;
            end
          end

        RELEASE:
          state <= COMMAND;

        default:
          state <= COMMAND;
      endcase
    end

  // Keep the request fields through a loss of host PLL lock
  // A host reset drops core_request and trace_request alone, so the far side takes a raised
  // request whole or not at all. The fields load through keep_capture, because the state
  // that loads them is cleared at any point of the cycle by the host reset.
  wire core_load = (state == ACCESS) && !trace_command && (address[15:12] != 4'h0);
  wire trace_load = (state == ACCESS) && trace_command && (address != 16'd0);

  keep_capture #(.WIDTH(50)) core_fields (
    .clk(host_clk), .keep_reset_n(board_reset_n), .domain_reset_n(bridge_active),
    .load(core_load), .data({!core_tag, command == 8'h01, address, write_data}),
    .kept({core_tag, core_write, core_addr, core_wdata}));

  keep_capture #(.WIDTH(20)) trace_fields (
    .clk(host_clk), .keep_reset_n(board_reset_n), .domain_reset_n(bridge_active),
    .load(trace_load), .data({trace_tag + 4'd1, address}),
    .kept({trace_tag, trace_count}));

  // Note whether a host reset would cut a command
  // A command is open from its first byte on the bus until it is decoded, and through a
  // resynchronization. The flag holds through the host reset and sends START to RESYNC.
  wire command_now = state == RESYNC || state == ADDRESS_H || state == ADDRESS_L ||
                     state == DATA || !receive_empty ||
                     bus_state == BUS_TURN || bus_state == BUS_READ;
  wire open_now = (state != START) && command_now;
  wire closed_now = (state != START) && !command_now;

  // Follow the flag through flops that no reset clears
  // The flag sets from the second stage at once but clears only from the third stage
  // while the host reset, seen through two flops, was high on three edges in a row, as
  // keep_capture does. A value that the host reset
  // tears can therefore only set the flag, and the worst outcome is a needless
  // resynchronization.
  wire open_seen;
  wire closed_seen;
  wire bridge_running;
  reg  closed_late;

  sync_cell #(.WIDTH(2)) open_sync (
    .clk(host_clk), .reset_n(1'b1), .d({closed_now, open_now}), .q({closed_seen, open_seen}));

  reg  [1:0] running_history;

  sync_cell #(.WIDTH(1)) running_sync (
    .clk(host_clk), .reset_n(1'b1), .d(bridge_active), .q(bridge_running));

  always @(posedge host_clk) begin
    closed_late <= closed_seen;
    running_history <= {running_history[0], bridge_running};
  end

  always @(posedge host_clk or negedge board_reset_n)
    if (!board_reset_n)
      command_open <= 1'b0;
    else if (open_seen)
      command_open <= 1'b1;
    else if (closed_late && bridge_running && running_history[0] && running_history[1])
      command_open <= 1'b0;

  // Build response bytes
  always @(*) begin
    receive_take = !receive_empty &&
                   (state == COMMAND || state == ADDRESS_H || state == ADDRESS_L ||
                    state == DATA || state == RESYNC);
    transmit_push = (state == COUNT || state == TRACE_BYTES) && (transmit_count < 5'd15);
    if (state == TRACE_BYTES)
      transmit_byte = trace_record[63:56];
    else
      case (respond_index)
        3'd0:    transmit_byte = command | 8'h80;
        3'd1:    transmit_byte = status;
        3'd2:    transmit_byte = result[31:24];
        3'd3:    transmit_byte = result[23:16];
        3'd4:    transmit_byte = result[15:8];
        default: transmit_byte = result[7:0];
      endcase
  end

endmodule
