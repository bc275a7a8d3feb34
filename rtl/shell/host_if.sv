// Host side of the shell: RGMII MAC with ARP, IPv4 and UDP on the rx and tx
// clocks, the register bus and shell registers on the control clock, and the
// result datagram path from the core on the tx clock. Requests cross rx to
// ctrl one whole request per FIFO entry, so the gray pointer steps by one per
// request; responses cross ctrl to tx the same way and ARP replies cross rx
// to tx. The result destination is fetched from ctrl through a handshake pair
// for each result payload, and the core is told when each payload has gone out.
module host_if
  import gisors_pkg::*;
#(
  parameter logic [31:0] VERSION          = 32'h0001_0000,
  parameter int          REBOOT_DELAY     = 65536,
  parameter int          REBOOT_PULSE     = 1024,
  parameter int          PHY_RESET_CYCLES = 524288,
  parameter int          MDC_HALF_PERIOD  = 12
) (
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  input  logic        mdio_i,
  output logic        mdio_o,
  output logic        mdio_oe,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_clk_user,
  output logic        reboot_n,

  input  logic        clk_rx,
  input  logic        clk_tx,
  input  logic        clk_tx90,
  input  logic        clk_ctrl,
  input  logic        rst_rx,
  input  logic        rst_tx,
  input  logic        rst_ctrl,
  output logic [6:0]  domain_reset_pulse,

  input  logic [31:0] link_a_status,
  input  logic [31:0] link_b_status,
  input  logic [15:0] link_a_clock_count,
  input  logic [15:0] link_b_clock_count,
  output logic        link_a_retrain,
  output logic        link_b_retrain,

  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  output logic [7:0]  creg_tag,
  input  logic        creg_done,
  input  logic [7:0]  creg_done_tag,
  input  logic [31:0] creg_rdata,
  input  logic [1:0]  creg_status,
  input  logic        creg_replay,
  input  logic        creg_dest,
  input  logic        core_ctrl_in_reset,

  input  logic        result_valid,
  input  logic [7:0]  result_data,
  input  logic        result_last,
  output logic        result_credit,
  output logic        result_sent,

  input  logic [7:0]  boot_id,
  input  logic [7:0]  variant_id,
  output logic [3:0]  leds
);

  // The top level clocks rx from the RXC pad through clk_rx, so the pad
  // port itself carries nothing here.
  logic unused_rxc;
  assign unused_rxc = rgmii_rxc;

  // receive path (rx)
  logic [7:0] rx_data, rx_byte;
  logic       rx_dv, rx_er, rx_byte_valid, rx_frame_end, rx_frame_good;

  rgmii_rx u_rgmii_rx (
    .clk_rx, .rst_rx, .rgmii_rxd, .rgmii_rx_ctl,
    .rx_data, .rx_dv, .rx_er
  );

  mac_rx u_mac_rx (
    .clk(clk_rx), .rst(rst_rx),
    .rx_data, .rx_dv, .rx_er,
    .byte_valid(rx_byte_valid), .byte_data(rx_byte),
    .frame_end(rx_frame_end), .frame_good(rx_frame_good)
  );

  logic         arp_write, request_write;
  logic [79:0]  arp_wdata;
  logic [167:0] request_wdata;

  net_rx u_net_rx (
    .clk(clk_rx), .rst(rst_rx),
    .byte_valid(rx_byte_valid), .byte_data(rx_byte),
    .frame_end(rx_frame_end), .frame_good(rx_frame_good),
    .arp_write, .arp_data(arp_wdata),
    .request_write, .request_data(request_wdata)
  );

  // crossings
  logic         arp_empty, arp_read, arp_valid;
  logic [79:0]  arp_rdata;
  logic         request_empty, request_read, request_valid;
  logic [167:0] request_rdata;
  logic         response_full, response_write, response_empty, response_read, response_valid;
  logic [191:0] response_wdata, response_rdata;

  async_fifo #(.WIDTH(80), .DEPTH_LOG2(2)) u_arp_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_en(arp_write), .wr_data(arp_wdata),
    .wr_full(), .wr_used(),
    .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(arp_read), .rd_empty(arp_empty),
    .rd_data(arp_rdata), .rd_valid(arp_valid), .rd_avail()
  );

  async_fifo #(.WIDTH(168), .DEPTH_LOG2(3)) u_request_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_en(request_write), .wr_data(request_wdata),
    .wr_full(), .wr_used(),
    .rd_clk(clk_ctrl), .rd_rst(rst_ctrl), .rd_en(request_read), .rd_empty(request_empty),
    .rd_data(request_rdata), .rd_valid(request_valid), .rd_avail()
  );

  async_fifo #(.WIDTH(192), .DEPTH_LOG2(3)) u_response_fifo (
    .wr_clk(clk_ctrl), .wr_rst(rst_ctrl), .wr_en(response_write), .wr_data(response_wdata),
    .wr_full(response_full), .wr_used(),
    .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(response_read), .rd_empty(response_empty),
    .rd_data(response_rdata), .rd_valid(response_valid), .rd_avail()
  );

  // register bus (ctrl)
  logic rx_rst_at_ctrl;
  reset_sync u_rx_rst_at_ctrl (.clk(clk_ctrl), .rst_in(rst_rx), .rst_out(rx_rst_at_ctrl));

  logic        sreg_valid, sreg_write, sreg_done;
  logic [11:0] sreg_addr;
  logic [31:0] sreg_wdata, sreg_rdata;
  logic [1:0]  sreg_status;
  logic        request_seen;
  logic        destination_valid;
  logic [95:0] destination;

  regbus u_regbus (
    .clk(clk_ctrl), .rst(rst_ctrl), .cache_clear(rx_rst_at_ctrl),
    .request_empty, .request_read, .request_valid, .request_data(request_rdata),
    .response_full, .response_write, .response_data(response_wdata),
    .sreg_valid, .sreg_write, .sreg_addr, .sreg_wdata, .sreg_done, .sreg_status, .sreg_rdata,
    .creg_valid, .creg_write, .creg_addr, .creg_wdata, .creg_tag,
    .creg_done, .creg_done_tag, .creg_rdata, .creg_status, .creg_replay, .creg_dest, .core_ctrl_in_reset,
    .destination_valid, .destination, .request_seen
  );

  logic flash_sck;

  shell_regs #(
    .VERSION(VERSION), .REBOOT_DELAY(REBOOT_DELAY), .REBOOT_PULSE(REBOOT_PULSE),
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .MDC_HALF_PERIOD(MDC_HALF_PERIOD)
  ) u_shell_regs (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .req_valid(sreg_valid), .req_write(sreg_write), .req_addr(sreg_addr), .req_wdata(sreg_wdata),
    .done(sreg_done), .status(sreg_status), .rdata(sreg_rdata),
    .boot_id, .variant_id, .link_a_status, .link_b_status, .link_a_clock_count, .link_b_clock_count,
    .domain_reset_pulse, .link_a_retrain, .link_b_retrain,
    .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso, .reboot_n,
    .mdc, .mdio_o, .mdio_oe, .mdio_i, .phy_reset_n, .phy_int_n
  );

  // flash clock leaves through the configuration clock pin
  USRMCLK u_usrmclk (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));
  assign flash_clk_user = flash_sck;

  // result destination, fetched by tx for each payload
  logic        fetch_request, fetch_pending, fetch_ready, fetch_at_ctrl;
  logic        answer_pending, answer_ready, answer_at_tx;
  logic [96:0] answer_held, answer_tx;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx)             fetch_pending <= 1'b0;
    else if (fetch_request) fetch_pending <= 1'b1;
    else if (fetch_ready)   fetch_pending <= 1'b0;

  cdc_handshake #(.WIDTH(1)) u_fetch_cdc (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_valid(fetch_pending), .src_data(1'b1),
    .src_ready(fetch_ready),
    .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_valid(fetch_at_ctrl), .dst_data()
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      answer_pending <= 1'b0;
      answer_held    <= '0;
    end else if (fetch_at_ctrl) begin
      answer_pending <= 1'b1;
      answer_held    <= {destination_valid, destination};
    end else if (answer_ready)
      answer_pending <= 1'b0;

  cdc_handshake #(.WIDTH(97)) u_answer_cdc (
    .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_valid(answer_pending), .src_data(answer_held),
    .src_ready(answer_ready),
    .dst_clk(clk_tx), .dst_rst(rst_tx), .dst_valid(answer_at_tx), .dst_data(answer_tx)
  );

  // transmit path (tx)
  logic        packet_ready, read_byte, packet_done;
  logic [10:0] packet_length;
  logic [7:0]  payload_byte, tx_data;
  logic        tx_en;

  net_result_buffer u_result_buffer (
    .clk(clk_tx), .rst(rst_tx),
    .result_valid, .result_data, .result_last, .result_credit,
    .packet_ready, .packet_length, .read_byte, .packet_done, .read_data(payload_byte)
  );

  net_tx u_net_tx (
    .clk(clk_tx), .rst(rst_tx),
    .arp_empty, .arp_read, .arp_valid, .arp_data(arp_rdata),
    .response_empty, .response_read, .response_valid, .response_data(response_rdata),
    .packet_ready, .packet_length, .read_byte, .packet_done, .read_data(payload_byte),
    .destination_request(fetch_request), .destination_answer(answer_at_tx),
    .destination_valid(answer_tx[96]), .destination(answer_tx[95:0]),
    .result_sent, .tx_data, .tx_en
  );

  rgmii_tx u_rgmii_tx (
    .clk_tx, .clk_tx90, .rst_tx, .tx_data, .tx_en,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
  );

  // status LEDs
  logic [21:0] activity;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl)               activity <= '0;
    else if (request_seen)      activity <= '1;
    else if (activity != '0)    activity <= activity - 1'b1;

  assign leds = {boot_id != 8'd0, activity != '0, link_b_status[0], link_a_status[0]};

endmodule
