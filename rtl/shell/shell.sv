// Shell: clocking and reset, both link receivers and the host interface.
// Every signal that crosses to the core leaves or enters through a register
// here, and the core adds its own registers on the other side, so the shell can
// be placed once and frozen while the core is placed around it.
module shell #(
  parameter int FRAME_WORDS = 256
) (
  input  logic        osc_25m,
  input  logic        btn_reset_n,

  input  logic        linka_clk_p,
  input  logic [7:0]  linka_data_p,
  output logic        linka_pause_p,
  input  logic        linkb_clk_p,
  input  logic [7:0]  linkb_data_p,
  output logic        linkb_pause_p,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  input  logic        mdio_i,
  output logic        mdio_o,
  output logic        mdio_oe,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  output logic        reboot_n,
  output logic [3:0]  led,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // core clocks and resets
  output logic        clk_sort,
  output logic        clk_bin,
  output logic        clk_ctrl,
  output logic        clk_tx,
  output logic        rst_sort,
  output logic        rst_bin,
  output logic        rst_ctrl_core,
  output logic        rst_system,
  output logic        rst_tx,

  // links, sort domain
  output logic        link_a_valid,
  output logic [71:0] link_a_data,
  input  logic        link_a_credit,
  output logic        link_a_lost,
  output logic        link_b_valid,
  output logic [71:0] link_b_data,
  input  logic        link_b_credit,
  output logic        link_b_lost,

  // results, tx domain
  input  logic        result_valid,
  input  logic [7:0]  result_data,
  input  logic        result_last,
  output logic        result_credit,
  output logic        result_sent,

  // core registers, ctrl domain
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
  output logic        link_a_pause,
  output logic        link_b_pause,
  input  logic        core_ctrl_in_reset,

  // image identity, constants driven by the core
  input  logic [7:0]  variant_id,
  input  logic [7:0]  boot_id
);

  // Clocks and resets
  logic       clk_tx90;
  logic       rst_linka, rst_linkb, rst_ctrl, rst_rx;
  logic [6:0] domain_reset_pulse;

  // The core keeps its active batch through a ctrl reset of its own, and
  // tells a system reset by the shell's ctrl reset, which only that asserts.
  assign rst_system = rst_ctrl;

  clock_reset u_clock_reset (
    .osc_clk            (osc_25m),
    .btn_reset_n        (btn_reset_n),
    .rx_clk             (rgmii_rxc),
    .domain_reset_pulse (domain_reset_pulse),
    .sort_clk           (clk_sort),
    .bin_clk            (clk_bin),
    .ctrl_clk           (clk_ctrl),
    .tx_clk             (clk_tx),
    .tx90_clk           (clk_tx90),
    .rst_osc            (),
    .rst_linka          (rst_linka),
    .rst_linkb          (rst_linkb),
    .rst_sort           (rst_sort),
    .rst_bin            (rst_bin),
    .rst_ctrl           (rst_ctrl),
    .rst_ctrl_core      (rst_ctrl_core),
    .rst_rx             (rst_rx),
    .rst_tx             (rst_tx),
    .pll_locked         ()
  );

  // Link receivers
  logic        beat_a_valid, beat_a_credit, beat_a_lost;
  logic [71:0] beat_a_data;
  logic        beat_b_valid, beat_b_credit, beat_b_lost;
  logic [71:0] beat_b_data;
  logic [31:0] link_a_status, link_b_status;
  logic [15:0] link_a_clock_count, link_b_clock_count;
  logic        link_a_retrain, link_b_retrain;

  link_rx #(.FRAME_WORDS(FRAME_WORDS)) u_link_a (
    .clk_pad     (linka_clk_p),
    .data_pad    (linka_data_p),
    .pause_pad   (linka_pause_p),
    .rst_link    (rst_linka),
    .clk_sort    (clk_sort),
    .rst_sort    (rst_sort),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .beat_valid  (beat_a_valid),
    .beat_data   (beat_a_data),
    .beat_credit (beat_a_credit),
    .lost        (beat_a_lost),
    .status      (link_a_status),
    .clock_count (link_a_clock_count),
    .retrain     (link_a_retrain)
  );

  link_rx #(.FRAME_WORDS(FRAME_WORDS)) u_link_b (
    .clk_pad     (linkb_clk_p),
    .data_pad    (linkb_data_p),
    .pause_pad   (linkb_pause_p),
    .rst_link    (rst_linkb),
    .clk_sort    (clk_sort),
    .rst_sort    (rst_sort),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .beat_valid  (beat_b_valid),
    .beat_data   (beat_b_data),
    .beat_credit (beat_b_credit),
    .lost        (beat_b_lost),
    .status      (link_b_status),
    .clock_count (link_b_clock_count),
    .retrain     (link_b_retrain)
  );

  // Host interface
  // The core reports its ctrl reset as a level. It sets this flop directly, so
  // the host interface stops sending requests at once and resumes one cycle
  // after the reset ends. The core must drive it from a flop, never from logic.
  logic core_in_reset;

  always_ff @(posedge clk_ctrl or posedge core_ctrl_in_reset)
    if (core_ctrl_in_reset) core_in_reset <= 1'b1;
    else                    core_in_reset <= 1'b0;

  logic        host_creg_valid, host_creg_write;
  logic [11:0] host_creg_addr;
  logic [31:0] host_creg_wdata;
  logic [7:0]  host_creg_tag, host_creg_done_tag;
  logic        host_creg_done, host_creg_replay, host_creg_dest;
  logic [7:0]  host_variant_id, host_boot_id;
  logic [31:0] host_creg_rdata;
  logic [1:0]  host_creg_status;
  logic        host_result_valid, host_result_last, host_result_credit, host_result_sent;
  logic [7:0]  host_result_data;
  logic [3:0]  host_leds;

  host_if u_host_if (
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .mdc                (phy_mdc),
    .mdio_i             (mdio_i),
    .mdio_o             (mdio_o),
    .mdio_oe            (mdio_oe),
    .phy_reset_n        (phy_reset_n),
    .phy_int_n          (phy_int_n),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso),
    .flash_clk_user     (),
    .reboot_n           (reboot_n),
    .clk_rx             (rgmii_rxc),
    .clk_tx             (clk_tx),
    .clk_tx90           (clk_tx90),
    .clk_ctrl           (clk_ctrl),
    .rst_rx             (rst_rx),
    .rst_tx             (rst_tx),
    .rst_ctrl           (rst_ctrl),
    .domain_reset_pulse (domain_reset_pulse),
    .link_a_status      (link_a_status),
    .link_b_status      (link_b_status),
    .link_a_clock_count (link_a_clock_count),
    .link_b_clock_count (link_b_clock_count),
    .link_a_retrain     (link_a_retrain),
    .link_b_retrain     (link_b_retrain),
    .creg_valid         (host_creg_valid),
    .creg_write         (host_creg_write),
    .creg_addr          (host_creg_addr),
    .creg_wdata         (host_creg_wdata),
    .creg_tag           (host_creg_tag),
    .creg_done          (host_creg_done),
    .creg_done_tag      (host_creg_done_tag),
    .creg_rdata         (host_creg_rdata),
    .creg_status        (host_creg_status),
    .creg_replay        (host_creg_replay),
    .creg_dest          (host_creg_dest),
    .core_ctrl_in_reset (core_in_reset),
    .result_valid       (host_result_valid),
    .result_data        (host_result_data),
    .result_last        (host_result_last),
    .result_credit      (host_result_credit),
    .result_sent        (host_result_sent),
    .boot_id            (host_boot_id),
    .variant_id         (host_variant_id),
    .leds               (host_leds)
  );

  assign led = host_leds;

  // Core boundary, sort domain
  always_ff @(posedge clk_sort or posedge rst_sort)
    if (rst_sort) begin
      link_a_valid  <= 1'b0;
      link_a_data   <= '0;
      link_a_lost   <= 1'b0;
      beat_a_credit <= 1'b0;
      link_b_valid  <= 1'b0;
      link_b_data   <= '0;
      link_b_lost   <= 1'b0;
      beat_b_credit <= 1'b0;
    end else begin
      link_a_valid  <= beat_a_valid;
      link_a_data   <= beat_a_data;
      link_a_lost   <= beat_a_lost;
      beat_a_credit <= link_a_credit;
      link_b_valid  <= beat_b_valid;
      link_b_data   <= beat_b_data;
      link_b_lost   <= beat_b_lost;
      beat_b_credit <= link_b_credit;
    end

  // Core boundary, tx domain
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      host_result_valid <= 1'b0;
      host_result_data  <= '0;
      host_result_last  <= 1'b0;
      result_credit     <= 1'b0;
      result_sent       <= 1'b0;
    end else begin
      host_result_valid <= result_valid;
      host_result_data  <= result_data;
      host_result_last  <= result_last;
      result_credit     <= host_result_credit;
      result_sent       <= host_result_sent;
    end

  // Core boundary, ctrl domain
  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      link_a_pause        <= 1'b0;
      link_b_pause        <= 1'b0;
      creg_valid          <= 1'b0;
      creg_write          <= 1'b0;
      creg_addr           <= '0;
      creg_wdata          <= '0;
      creg_tag            <= '0;
      host_creg_done      <= 1'b0;
      host_creg_done_tag  <= '0;
      host_creg_rdata     <= '0;
      host_creg_status    <= '0;
      host_creg_replay    <= 1'b0;
      host_creg_dest      <= 1'b0;
      host_variant_id     <= '0;
      host_boot_id        <= '0;
    end else begin
      link_a_pause        <= link_a_status[2];
      link_b_pause        <= link_b_status[2];
      creg_valid          <= host_creg_valid;
      creg_write          <= host_creg_write;
      creg_addr           <= host_creg_addr;
      creg_wdata          <= host_creg_wdata;
      creg_tag            <= host_creg_tag;
      host_creg_done      <= creg_done;
      host_creg_done_tag  <= creg_done_tag;
      host_creg_rdata     <= creg_rdata;
      host_creg_status    <= creg_status;
      host_creg_replay    <= creg_replay;
      host_creg_dest      <= creg_dest;
      host_variant_id     <= variant_id;
      host_boot_id        <= boot_id;
    end

endmodule
