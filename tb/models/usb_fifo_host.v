// USB FIFO chip and host model
`timescale 1ps / 1ps
module usb_fifo_host #(
  parameter integer PERIOD = 16667,
  parameter integer OUTPUT_DELAY = 2000,
  parameter integer ANSWER_TIMEOUT_NS = 100000,
  parameter integer DATA_AFTER_ERROR = 1,
  parameter         NAME = "usb_host"
) (
  output reg        usb_clk,
  inout  wire [7:0] usb_data,
  output reg        usb_rxf_n,
  output reg        usb_txe_n,
  input  wire       usb_rd_n,
  input  wire       usb_wr_n,
  input  wire       usb_oe_n,
  input  wire       usb_siwu_n
);

  // Keep settings the testbench may change at any time
  reg     clock_on = 1'b1;
  integer txe_busy_percent = 0;
  integer rxf_gap_percent = 0;
  integer seed = 7;
  reg     verbose = 1'b0;

  // Queue bytes in both directions
  reg [7:0] to_fpga [0:1023];
  integer   to_head = 0;
  integer   to_tail = 0;
  reg [7:0] from_fpga [0:1023];
  integer   from_head = 0;
  integer   from_tail = 0;

  // Count results
  integer   protocol_errors = 0;
  integer   short_answers = 0;
  integer   error_data = 0;
  integer   bytes_read = 0;
  integer   bytes_written = 0;
  integer   bus_faults = 0;
  integer   commands = 0;
  reg       busy = 1'b0;
  reg       rxf_hold = 1'b0;

  reg [7:0] drive_byte;

  assign usb_data = usb_oe_n ? 8'bz : drive_byte;

  initial begin
    usb_clk = 1'b0;
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    drive_byte = 8'd0;
  end

  // Drive the chip clock
  always begin
    #(PERIOD / 2);
    if (clock_on)
      usb_clk = !usb_clk;
  end

  // Transfer on each rising edge, then update the flags after the output delay
  reg sample_rd_n;
  reg sample_oe_n;
  reg sample_wr_n;
  reg [7:0] sample_data;

  // Judge the strobes only from the fourth edge, once the bridge has seen its reset
  integer edges = 0;

  always @(posedge usb_clk) begin
    edges = edges + 1;
    sample_rd_n = usb_rd_n;
    sample_oe_n = usb_oe_n;
    sample_wr_n = usb_wr_n;
    sample_data = usb_data;

    // Take a byte from the FPGA
    if (!sample_wr_n && !usb_txe_n) begin
      if (^sample_data === 1'bx) begin
        bus_faults = bus_faults + 1;
        $display("%0s: unknown byte written at %0t", NAME, $time);
      end
      from_fpga[from_tail % 1024] = sample_data;
      from_tail = from_tail + 1;
      bytes_written = bytes_written + 1;
    end

    // Hand a byte to the FPGA
    if (!sample_rd_n && !usb_rxf_n) begin
      if (sample_oe_n && edges > 3) begin
        bus_faults = bus_faults + 1;
        $display("%0s: RD# low without OE# at %0t", NAME, $time);
      end
      to_head = to_head + 1;
      bytes_read = bytes_read + 1;
    end
    if (!sample_oe_n && !sample_wr_n && edges > 3) begin
      bus_faults = bus_faults + 1;
      $display("%0s: OE# and WR# low together at %0t", NAME, $time);
    end

    #(OUTPUT_DELAY);
    rxf_hold = (rxf_gap_percent > 0) && ($unsigned($random(seed)) % 100 < rxf_gap_percent);
    usb_rxf_n = (to_head == to_tail) || rxf_hold;
    drive_byte = to_fpga[to_head % 1024];
    usb_txe_n = (from_tail - from_head >= 1000) ||
                ((txe_busy_percent > 0) && ($unsigned($random(seed)) % 100 < txe_busy_percent));
  end

  // Queue one command byte
  task put_byte(input [7:0] value);
    begin
      while (to_tail - to_head >= 1000)
        @(posedge usb_clk);
      to_fpga[to_tail % 1024] = value;
      to_tail = to_tail + 1;
    end
  endtask

  // Wait for one answer byte, returning 0 on a time-out
  task get_byte(output [7:0] value, output reg received);
    integer waited;
    begin
      waited = 0;
      while (from_head == from_tail && waited < ANSWER_TIMEOUT_NS) begin
        #(PERIOD);
        waited = waited + PERIOD / 1000;
      end
      received = (from_head != from_tail);
      if (received) begin
        value = from_fpga[from_head % 1024];
        from_head = from_head + 1;
      end else
        value = 8'hxx;
    end
  endtask

  task claim;
    begin
      while (busy)
        #(PERIOD);
      busy = 1'b1;
    end
  endtask

  // Drop answer bytes left over from an earlier fault
  task discard_pending;
    begin
      if (from_head != from_tail) begin
        protocol_errors = protocol_errors + 1;
        $display("%0s: %0d stray answer bytes dropped at %0t", NAME, from_tail - from_head, $time);
        from_head = from_tail;
      end
    end
  endtask

  // Write one register: 0x01, address, data, answered by 0x81 and a status
  task reg_write(input [15:0] address, input [31:0] data, output [7:0] status);
    reg [7:0] header;
    reg       received;
    begin
      claim;
      discard_pending;
      commands = commands + 1;
      put_byte(8'h01);
      put_byte(address[15:8]);
      put_byte(address[7:0]);
      put_byte(data[31:24]);
      put_byte(data[23:16]);
      put_byte(data[15:8]);
      put_byte(data[7:0]);
      get_byte(header, received);
      if (!received || header != 8'h81) begin
        protocol_errors = protocol_errors + 1;
        $display("%0s: write %h answered %0s%h at %0t", NAME, address,
                 received ? "header " : "nothing, ", header, $time);
        status = 8'hff;
      end else begin
        get_byte(status, received);
        if (!received) begin
          protocol_errors = protocol_errors + 1;
          $display("%0s: write %h got no status at %0t", NAME, address, $time);
          status = 8'hff;
        end
      end
      if (verbose)
        $display("%0s: write %h = %h status %0d", NAME, address, data, status);
      busy = 1'b0;
    end
  endtask

  // Read one register: 0x02, address, answered by 0x82, a status and four data bytes
  task reg_read(input [15:0] address, output [31:0] data, output [7:0] status);
    reg [7:0] header;
    reg [7:0] value;
    reg       received;
    integer   index;
    begin
      claim;
      discard_pending;
      commands = commands + 1;
      data = 32'd0;
      put_byte(8'h02);
      put_byte(address[15:8]);
      put_byte(address[7:0]);
      get_byte(header, received);
      if (!received || header != 8'h82) begin
        protocol_errors = protocol_errors + 1;
        $display("%0s: read %h answered %0s%h at %0t", NAME, address,
                 received ? "header " : "nothing, ", header, $time);
        status = 8'hff;
      end else begin
        get_byte(status, received);
        if (!received) begin
          protocol_errors = protocol_errors + 1;
          $display("%0s: read %h got no status at %0t", NAME, address, $time);
          status = 8'hff;
        end
        // Data follows a failed read only in the specification's form of the answer
        if (received && status != 8'd0 && DATA_AFTER_ERROR == 0) begin
          #(2000000);
          if (from_head != from_tail) begin
            error_data = error_data + 1;
            $display("%0s: read %h status %0d followed by data at %0t", NAME, address, status, $time);
          end
          received = 1'b0;
        end
        for (index = 0; index < 4 && received; index = index + 1) begin
          get_byte(value, received);
          data = {data[23:0], value};
          if (!received) begin
            short_answers = short_answers + 1;
            $display("%0s: read %h status %0d ended after %0d data bytes at %0t", NAME, address,
                     status, index, $time);
          end
        end
      end
      if (verbose)
        $display("%0s: read %h = %h status %0d", NAME, address, data, status);
      busy = 1'b0;
    end
  endtask

endmodule
