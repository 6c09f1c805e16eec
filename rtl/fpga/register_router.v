// Core-clock register router
module register_router (
  input  wire        clk,
  input  wire        reset_n,

  // Host request, four-phase handshake
  input  wire        host_request,
  input  wire        host_tag,
  input  wire        host_write,
  input  wire [15:0] host_addr,
  input  wire [31:0] host_wdata,
  output reg         host_acknowledge,
  output reg         host_acknowledge_tag,
  output reg  [31:0] host_rdata,
  output reg  [1:0]  host_status,

  // Core register bus
  output reg         core_req,
  output reg         core_write,
  output reg  [15:0] core_addr,
  output reg  [31:0] core_wdata,
  input  wire        core_ack,
  input  wire [31:0] core_rdata,
  input  wire        core_error,

  // FPGA-side blocks 0x5000, 0x6000 and 0x7000
  output reg         fabric_select,
  input  wire        fabric_ack,
  input  wire [31:0] fabric_rdata,
  input  wire        fabric_error,
  output reg         trace_select,
  input  wire        trace_ack,
  input  wire [31:0] trace_rdata,
  input  wire        trace_error,
  output reg         mdio_select,
  input  wire        mdio_ack,
  input  wire [31:0] mdio_rdata,
  input  wire        mdio_error
);

  localparam IDLE = 2'd0;
  localparam BUSY = 2'd1;
  localparam DONE = 2'd2;

  reg [1:0] state;
  wire      request_sync;
  wire      tag_sync;

  // Bring the host request and its tag into the core clock. The bridge sets the tag a cycle
  // before the request, so the tag is never newer than the request seen here.
  sync_cell #(.WIDTH(2)) request_synchronizer (
    .clk(clk), .reset_n(reset_n), .d({host_tag, host_request}), .q({tag_sync, request_sync}));

  wire [3:0] block = host_addr[15:12];
  wire       core_block = (block >= 4'h1) && (block <= 4'h4);

  // Address, data and write are stable while the synchronized request is high
  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state <= IDLE;
      host_acknowledge <= 1'b0;
      host_acknowledge_tag <= 1'b0;
      host_rdata <= 32'd0;
      host_status <= 2'd0;
      core_req <= 1'b0;
      core_write <= 1'b0;
      core_addr <= 16'd0;
      core_wdata <= 32'd0;
      fabric_select <= 1'b0;
      trace_select <= 1'b0;
      mdio_select <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (request_sync) begin
            host_acknowledge_tag <= tag_sync;
            core_write <= host_write;
            core_addr <= host_addr;
            core_wdata <= host_wdata;
            if (core_block) begin
              core_req <= 1'b1;
              state <= BUSY;
            end else if (block == 4'h5) begin
              fabric_select <= 1'b1;
              state <= BUSY;
            end else if (block == 4'h6) begin
              trace_select <= 1'b1;
              state <= BUSY;
            end else if (block == 4'h7) begin
              mdio_select <= 1'b1;
              state <= BUSY;
            end else begin
              host_rdata <= 32'd0;
              host_status <= 2'd3;
              host_acknowledge <= 1'b1;
              state <= DONE;
            end
          end

        BUSY:
          if ((core_req && core_ack) || (fabric_select && fabric_ack) ||
              (trace_select && trace_ack) || (mdio_select && mdio_ack)) begin
            core_req <= 1'b0;
            fabric_select <= 1'b0;
            trace_select <= 1'b0;
            mdio_select <= 1'b0;
            host_rdata <= core_req ? core_rdata : fabric_select ? fabric_rdata :
                          trace_select ? trace_rdata : mdio_rdata;
            host_status <= (core_req ? core_error : fabric_select ? fabric_error :
                            trace_select ? trace_error : mdio_error) ? 2'd2 : 2'd0;
            host_acknowledge <= 1'b1;
            state <= DONE;
          end

        // Serve a new request at once if the bridge gave up on this one
        DONE:
          if (!request_sync || tag_sync != host_acknowledge_tag) begin
            host_acknowledge <= 1'b0;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

endmodule
