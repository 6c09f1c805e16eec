// FPGA top level
`ifndef FIC_CLASSES
`define FIC_CLASSES 3
`endif

module fic_top #(
  parameter CLASSES = `FIC_CLASSES
) (
  // Oscillator and board reset
  input  wire        osc_25m,
  input  wire        board_reset_n,

  // RGMII port 0
  input  wire        rgmii0_rxc,
  input  wire        rgmii0_rx_ctl,
  input  wire [3:0]  rgmii0_rxd,
  output wire        rgmii0_txc,
  output wire        rgmii0_tx_ctl,
  output wire [3:0]  rgmii0_txd,

  // RGMII port 1
  input  wire        rgmii1_rxc,
  input  wire        rgmii1_rx_ctl,
  input  wire [3:0]  rgmii1_rxd,
  output wire        rgmii1_txc,
  output wire        rgmii1_tx_ctl,
  output wire [3:0]  rgmii1_txd,

  // RGMII port 2
  input  wire        rgmii2_rxc,
  input  wire        rgmii2_rx_ctl,
  input  wire [3:0]  rgmii2_rxd,
  output wire        rgmii2_txc,
  output wire        rgmii2_tx_ctl,
  output wire [3:0]  rgmii2_txd,

  // RGMII port 3
  input  wire        rgmii3_rxc,
  input  wire        rgmii3_rx_ctl,
  input  wire [3:0]  rgmii3_rxd,
  output wire        rgmii3_txc,
  output wire        rgmii3_tx_ctl,
  output wire [3:0]  rgmii3_txd,

  // RGMII port 4
  input  wire        rgmii4_rxc,
  input  wire        rgmii4_rx_ctl,
  input  wire [3:0]  rgmii4_rxd,
  output wire        rgmii4_txc,
  output wire        rgmii4_tx_ctl,
  output wire [3:0]  rgmii4_txd,

  // RGMII port 5
  input  wire        rgmii5_rxc,
  input  wire        rgmii5_rx_ctl,
  input  wire [3:0]  rgmii5_rxd,
  output wire        rgmii5_txc,
  output wire        rgmii5_tx_ctl,
  output wire [3:0]  rgmii5_txd,

  // Fabric transmit
  output wire [15:0] fab_lane,
  output wire        fab_clk,

  // Credit receive
  input  wire        crd_clk,
  input  wire [1:0]  crd_lane,

  // PHY management
  output wire        mdc,
  inout  wire        mdio,
  output wire        phy_reset_n,

  // SDRAM
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  output wire [1:0]  sdram_dqm,
  inout  wire [15:0] sdram_dq,

  // USB FIFO
  input  wire        usb_clk,
  inout  wire [7:0]  usb_data,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n
);

  // Generate the clocks
  wire       eth_tx_clk;
  wire       eth_tx_clk90;
  wire       core_clk;
  wire       sdram_clock;
  wire       fab_sclk;
  wire [1:0] fab_eclk;
  wire       crd_sclk;
  wire       crd_eclk;
  wire       host_clk;
  wire [2:0] pll_lock;
  wire       host_lock;
  wire       fab_clocks_running;
  wire       crd_clocks_running;

  clocks clock_generation (
    .osc_25m(osc_25m),
    .crd_clk(crd_clk),
    .usb_clk(usb_clk),
    .eth_tx_clk(eth_tx_clk),
    .eth_tx_clk90(eth_tx_clk90),
    .core_clk(core_clk),
    .sdram_clk(sdram_clock),
    .fab_sclk(fab_sclk),
    .fab_eclk(fab_eclk),
    .crd_sclk(crd_sclk),
    .crd_eclk(crd_eclk),
    .host_clk(host_clk),
    .pll_lock(pll_lock),
    .host_lock(host_lock),
    .fab_clocks_running(fab_clocks_running),
    .crd_clocks_running(crd_clocks_running)
  );

  // Reset each domain
  wire [5:0] rx_clk;
  wire [5:0] rx_reset_n;
  wire [5:0] clock_lost;
  wire       eth_tx_reset_n;
  wire       core_reset_n;
  wire       fab_tx_reset_n;
  wire       fab_tx_enter_n;
  wire       fab_tx_released_n;
  wire       crd_rx_reset_n;
  wire       sdram_reset_n;
  wire       host_reset_n;
  wire       host_board_reset_n;
  wire [31:0] messages_lost;

  // Host-domain register block
  wire        host_select;
  wire        host_write;
  wire [11:0] host_addr;
  wire [31:0] host_wdata;
  wire        host_ack;
  wire [31:0] host_rdata;
  wire        host_error;

  reset_control resets (
    .board_reset_n(board_reset_n),
    .pll_lock(pll_lock),
    .host_lock(host_lock),
    .fab_clocks_running(fab_clocks_running),
    .crd_clocks_running(crd_clocks_running),
    .clock_lost(clock_lost),
    .messages_lost(messages_lost),
    .rx_clk(rx_clk),
    .eth_tx_clk(eth_tx_clk),
    .core_clk(core_clk),
    .fab_sclk(fab_sclk),
    .crd_sclk(crd_sclk),
    .sdram_clk(sdram_clock),
    .host_clk(host_clk),
    .rx_reset_n(rx_reset_n),
    .eth_tx_reset_n(eth_tx_reset_n),
    .core_reset_n(core_reset_n),
    .fab_tx_reset_n(fab_tx_released_n),
    .fab_tx_enter_n(fab_tx_enter_n),
    .crd_rx_reset_n(crd_rx_reset_n),
    .sdram_reset_n(sdram_reset_n),
    .host_reset_n(host_reset_n),
    .host_board_reset_n(host_board_reset_n),
    .reg_select(host_select),
    .reg_write(host_write),
    .reg_addr(host_addr),
    .reg_wdata(host_wdata),
    .reg_ack(host_ack),
    .reg_rdata(host_rdata),
    .reg_error(host_error)
  );

  // Gather the RGMII pins
  wire [5:0]   rgmii_rxc = {rgmii5_rxc, rgmii4_rxc, rgmii3_rxc, rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};
  wire [5:0]   rgmii_rx_ctl = {rgmii5_rx_ctl, rgmii4_rx_ctl, rgmii3_rx_ctl,
                               rgmii2_rx_ctl, rgmii1_rx_ctl, rgmii0_rx_ctl};
  wire [23:0]  rgmii_rxd = {rgmii5_rxd, rgmii4_rxd, rgmii3_rxd, rgmii2_rxd, rgmii1_rxd, rgmii0_rxd};
  wire [5:0]   rgmii_txc;
  wire [5:0]   rgmii_tx_ctl;
  wire [23:0]  rgmii_txd;

  assign {rgmii5_txc, rgmii4_txc, rgmii3_txc, rgmii2_txc, rgmii1_txc, rgmii0_txc} = rgmii_txc;
  assign {rgmii5_tx_ctl, rgmii4_tx_ctl, rgmii3_tx_ctl, rgmii2_tx_ctl, rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
  assign {rgmii5_txd, rgmii4_txd, rgmii3_txd, rgmii2_txd, rgmii1_txd, rgmii0_txd} = rgmii_txd;

  // Connect the Ethernet ports
  wire [5:0]      receive_valid;
  wire [6*36-1:0] receive_data;
  wire [5:0]      receive_ready;
  wire [5:0]      port_valid;
  wire [6*36-1:0] port_data;
  wire [5:0]      port_ready;
  wire [6*32-1:0] frames_good;
  wire [6*32-1:0] frames_bad;

  genvar port;
  generate
    for (port = 0; port < 6; port = port + 1) begin : ethernet
      eth_port receive (
        .rgmii_rxc(rgmii_rxc[port]),
        .rgmii_rx_ctl(rgmii_rx_ctl[port]),
        .rgmii_rxd(rgmii_rxd[4*port +: 4]),
        .rx_clk(rx_clk[port]),
        .rx_reset_n(rx_reset_n[port]),
        .core_clk(core_clk),
        .core_reset_n(core_reset_n),
        .port_valid(receive_valid[port]),
        .port_data(receive_data[36*port +: 36]),
        .port_ready(receive_ready[port]),
        .frames_good(frames_good[32*port +: 32]),
        .frames_bad(frames_bad[32*port +: 32])
      );

      clock_monitor #(
        .CORE_CLOCK_MHZ(50)
      ) monitor (
        .core_clk(core_clk),
        .core_reset_n(core_reset_n),
        .monitored_clk(rx_clk[port]),
        .clock_lost(clock_lost[port])
      );

      rgmii_tx transmit (
        .tx_clk(eth_tx_clk),
        .tx_clk90(eth_tx_clk90),
        .tx_reset_n(eth_tx_reset_n),
        .rgmii_txc(rgmii_txc[port]),
        .rgmii_tx_ctl(rgmii_tx_ctl[port]),
        .rgmii_txd(rgmii_txd[4*port +: 4])
      );
    end
  endgenerate

  // Register the words and the ready twice between each port at the edge and
  // its ingress port in the core. The placer puts the two far apart, and the
  // ingress ready, an AND of the three units' sweep flags, went to the edge
  // and back within one core cycle (runs/fpga-pnr-10). Ports 4 and 5 sit at
  // the right edge while their ingress ports stay beside the segmenter at the
  // left, so one stage still left 80 tiles of routing in a core cycle.
  wire [5:0]   middle_valid;
  wire [215:0] middle_data;
  wire [5:0]   middle_ready;

  generate
    for (port = 0; port < 6; port = port + 1) begin : ingress_slice
      register_slice #(.WIDTH(36)) edge_slice (
        .clk(core_clk), .reset_n(core_reset_n),
        .in_valid(receive_valid[port]), .in_data(receive_data[36*port +: 36]),
        .in_ready(receive_ready[port]),
        .out_valid(middle_valid[port]), .out_data(middle_data[36*port +: 36]),
        .out_ready(middle_ready[port]));

      register_slice #(.WIDTH(36)) core_slice (
        .clk(core_clk), .reset_n(core_reset_n),
        .in_valid(middle_valid[port]), .in_data(middle_data[36*port +: 36]),
        .in_ready(middle_ready[port]),
        .out_valid(port_valid[port]), .out_data(port_data[36*port +: 36]),
        .out_ready(port_ready[port]));
    end
  endgenerate

  // Connect the core
  wire         core_req;
  wire         core_write;
  wire [15:0]  core_addr;
  wire [31:0]  core_wdata;
  wire         cell_valid;
  wire         cell_ready;
  wire [287:0] cell_data;
  wire         cell_last;
  wire         credit_valid;
  wire [55:0]  credit_data;
  wire         credit_link_up;
  wire         credit_error;
  wire         core_ack;
  wire         core_error;
  wire [31:0]  core_rdata;
  wire         trace_valid;
  wire [63:0]  trace_header;
  wire         core_ready;

  fic_core #(
    .CLASSES(CLASSES)
  ) core (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .test_enable(1'b0),
    .port_valid(port_valid),
    .port_data(port_data),
    .port_ready(port_ready),
    .port_isolate(clock_lost),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_data(cell_data),
    .cell_last(cell_last),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .credit_link_up(credit_link_up),
    .credit_error(credit_error),
    .reg_req(core_req),
    .reg_write(core_write),
    .reg_addr(core_addr),
    .reg_wdata(core_wdata),
    .reg_ack(core_ack),
    .reg_error(core_error),
    .reg_rdata(core_rdata),
    .trace_valid(trace_valid),
    .trace_header(trace_header),
    .core_ready(core_ready)
  );

  // Connect the fabric link
  wire [31:0] cells_discarded;
  wire [31:0] slots_sent;
  wire [31:0] idle_slots;
  wire [31:0] messages_bad;

  // Release the fab_tx request with a synchronizer of its own in the fabric
  // strip, from the domain's asynchronous reset request. Released by the
  // controller's synchronizer, which the placer puts beside the host status,
  // the release took 7.3 ns to reach the cell FIFO (runs/fpga-pnr-10).
  sync_cell fabric_release (
    .clk(fab_sclk), .reset_n(fab_tx_enter_n), .d(1'b1), .q(fab_tx_reset_n));

  fabric_tx fabric (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_data(cell_data),
    .cell_last(cell_last),
    .fab_sclk(fab_sclk),
    .fab_eclk(fab_eclk),
    .fab_reset_n(fab_tx_reset_n),
    .fab_clocks_running(fab_clocks_running),
    .lane_out(fab_lane),
    .clock_out(fab_clk),
    .cells_discarded(cells_discarded),
    .slots_sent(slots_sent),
    .idle_slots(idle_slots)
  );

  // Release the core reset of the credit receiver's core clock side through
  // two copies outside its region, so that no single net runs from the core
  // release to the credit pins at the lower left corner (runs/fpga-pnr-9,
  // core_clk seed 2). The side leaves reset two core cycles after the core,
  // so the core is out of reset before it is offered a credit message.
  wire credit_core_reset_n;

  genvar credit_stage;
  generate
    for (credit_stage = 0; credit_stage < 2; credit_stage = credit_stage + 1) begin : credit_core_release
      (* keep *) reg release_copy;
      wire       release_in;

      if (credit_stage == 0) begin : first
        assign release_in = 1'b1;
      end else begin : next
        assign release_in = credit_core_release[credit_stage - 1].release_copy;
      end

      (* keep *)
      always @(posedge core_clk or negedge core_reset_n)
        if (!core_reset_n)
          release_copy <= 1'b0;
        else
          release_copy <= release_in;
    end
  endgenerate

  assign credit_core_reset_n = credit_core_release[1].release_copy;

  wire [31:0] credit_training;

  credit_rx credits (
    .crd_sclk(crd_sclk),
    .crd_eclk(crd_eclk),
    .crd_reset_n(crd_rx_reset_n),
    .lane_in(crd_lane),
    .core_clk(core_clk),
    .core_reset_n(credit_core_reset_n),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .credit_link_up(credit_link_up),
    .credit_error(credit_error),
    .messages_bad(messages_bad),
    .credit_training(credit_training),
    .board_reset_n(board_reset_n),
    .host_clk(host_clk),
    .host_reset_n(host_reset_n),
    .messages_lost(messages_lost)
  );

  // Drive the PHY management pins
  wire        mdio_select;
  wire        mdio_out;
  wire        mdio_oe;
  wire        mdio_ack;
  wire [31:0] mdio_rdata;
  wire        mdio_error;

  mdio_master management (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .reg_select(mdio_select),
    .reg_write(core_write),
    .reg_addr(core_addr[11:0]),
    .reg_wdata(core_wdata),
    .reg_ack(mdio_ack),
    .reg_rdata(mdio_rdata),
    .reg_error(mdio_error),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio),
    .phy_reset_n(phy_reset_n)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // Capture cell headers for trace
  wire         trace_select;
  wire         trace_ack;
  wire [31:0]  trace_rdata;
  wire         trace_error;
  wire         record_valid;
  wire [63:0]  record_data;
  wire         record_ready;
  wire [9:0]   record_level;
  wire [96:0]  ring_status;

  trace_capture trace (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .trace_valid(trace_valid),
    .trace_header(trace_header),
    .reg_select(trace_select),
    .reg_write(core_write),
    .reg_addr(core_addr[11:0]),
    .reg_wdata(core_wdata),
    .reg_ack(trace_ack),
    .reg_rdata(trace_rdata),
    .reg_error(trace_error),
    .sdram_clk(sdram_clock),
    .sdram_reset_n(sdram_reset_n),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .record_level(record_level),
    .ring_status(ring_status)
  );

  // Write trace records to the SDRAM ring
  wire         trace_request;
  wire [15:0]  trace_count;
  wire [3:0]   trace_tag;
  wire         trace_word_valid;
  wire [68:0]  trace_word;
  wire         trace_word_ready;
  wire [15:0]  sdram_dq_out;
  wire         sdram_dq_oe;

  sdram_controller sdram (
    .clk(sdram_clock),
    .reset_n(sdram_reset_n),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_ready(record_ready),
    .record_level(record_level),
    .ring_status(ring_status),
    .host_clk(host_clk),
    .host_reset_n(host_reset_n),
    .readout_request(trace_request),
    .readout_count(trace_count),
    .readout_tag(trace_tag),
    .readout_valid(trace_word_valid),
    .readout_data(trace_word),
    .readout_ready(trace_word_ready),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe(sdram_dq_oe),
    .sdram_dq_in(sdram_dq)
  );

  assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 16'bz;

  // Report the fabric link
  wire        fabric_select;
  wire        fabric_ack;
  wire [31:0] fabric_rdata;
  wire        fabric_error;

  fabric_status fabric_registers (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .reg_select(fabric_select),
    .reg_write(core_write),
    .reg_addr(core_addr[11:0]),
    .reg_wdata(core_wdata),
    .reg_ack(fabric_ack),
    .reg_rdata(fabric_rdata),
    .reg_error(fabric_error),
    .credit_link_up(credit_link_up),
    .credit_valid(credit_valid),
    .slots_sent(slots_sent),
    .idle_slots(idle_slots),
    .cells_discarded(cells_discarded),
    .messages_bad(messages_bad),
    .credit_training(credit_training)
  );

  // Route host accesses in the core clock
  wire        bridge_request;
  wire        bridge_tag;
  wire        bridge_acknowledge_tag;
  wire        bridge_write;
  wire [15:0] bridge_addr;
  wire [31:0] bridge_wdata;
  wire        bridge_acknowledge;
  wire [31:0] bridge_rdata;
  wire [1:0]  bridge_status;

  register_router router (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .host_request(bridge_request),
    .host_tag(bridge_tag),
    .host_write(bridge_write),
    .host_addr(bridge_addr),
    .host_wdata(bridge_wdata),
    .host_acknowledge(bridge_acknowledge),
    .host_acknowledge_tag(bridge_acknowledge_tag),
    .host_rdata(bridge_rdata),
    .host_status(bridge_status),
    .core_req(core_req),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .fabric_select(fabric_select),
    .fabric_ack(fabric_ack),
    .fabric_rdata(fabric_rdata),
    .fabric_error(fabric_error),
    .trace_select(trace_select),
    .trace_ack(trace_ack),
    .trace_rdata(trace_rdata),
    .trace_error(trace_error),
    .mdio_select(mdio_select),
    .mdio_ack(mdio_ack),
    .mdio_rdata(mdio_rdata),
    .mdio_error(mdio_error)
  );

  // Bridge the USB FIFO in the host clock
  wire [7:0]  usb_data_in;
  wire [7:0]  usb_data_out;
  wire [7:0]  usb_data_release;
  wire [15:0] host_timeouts;

  /* verilator lint_off PINCONNECTEMPTY */
  host_bridge bridge (
    .host_clk(host_clk),
    .host_reset_n(host_reset_n),
    .board_reset_n(host_board_reset_n),
    .usb_data_in(usb_data_in),
    .usb_data_out(usb_data_out),
    .usb_data_oe(),
    .usb_data_release(usb_data_release),
    .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n),
    .local_select(host_select),
    .local_write(host_write),
    .local_addr(host_addr),
    .local_wdata(host_wdata),
    .local_ack(host_ack),
    .local_rdata(host_rdata),
    .local_error(host_error),
    .core_request(bridge_request),
    .core_tag(bridge_tag),
    .core_write(bridge_write),
    .core_addr(bridge_addr),
    .core_wdata(bridge_wdata),
    .core_acknowledge(bridge_acknowledge),
    .core_acknowledge_tag(bridge_acknowledge_tag),
    .core_rdata(bridge_rdata),
    .core_status(bridge_status),
    .trace_request(trace_request),
    .trace_count(trace_count),
    .trace_tag(trace_tag),
    .trace_word_valid(trace_word_valid),
    .trace_word(trace_word),
    .trace_word_ready(trace_word_ready),
    .timeouts(host_timeouts)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Buffer the USB data pins by hand, so that each tristate register drives its pin directly
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : usb_data_pin
      TRELLIS_IO #(
        .DIR("BIDIR")
      ) buffer (
        .B(usb_data[bit_index]), .I(usb_data_out[bit_index]), .T(usb_data_release[bit_index]),
        .O(usb_data_in[bit_index])
      );
    end
  endgenerate

  // Leave the duplicate frame counters and status that no register reads yet
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = &{1'b0, core_ready, frames_good, frames_bad, host_timeouts, fab_tx_released_n};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
