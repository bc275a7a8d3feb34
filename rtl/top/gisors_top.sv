// Pins, shell and variant core
module gisors_top #(
  parameter int VARIANT     = 0,
  parameter int FRAME_WORDS = 256
) (
  input  logic       osc_25m,
  input  logic       btn_reset_n,

  // link A, left edge
  input  logic       linka_clk_p,
  input  logic [7:0] linka_data_p,
  output logic       linka_pause_p,

  // link B, right edge
  input  logic       linkb_clk_p,
  input  logic [7:0] linkb_data_p,
  output logic       linkb_pause_p,

  // RGMII and PHY management
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       phy_mdc,
  inout  wire        phy_mdio,
  output logic       phy_reset_n,
  input  logic       phy_int_n,

  // board
  output logic       reboot_n,
  output logic [3:0] led,

  // SPI flash; its clock leaves through USRMCLK in the host interface
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  // MDIO pad
  logic mdio_o, mdio_oe;

  assign phy_mdio = mdio_oe ? mdio_o : 1'bz;

  // Shell to core
  logic        clk_sort, clk_bin, clk_ctrl, clk_tx;
  logic        rst_sort, rst_bin, rst_ctrl_core, rst_system, rst_tx;

  logic        link_a_valid, link_a_credit, link_a_lost;
  logic [71:0] link_a_data;
  logic        link_b_valid, link_b_credit, link_b_lost;
  logic [71:0] link_b_data;

  logic        result_valid, result_last, result_credit, result_sent;
  logic [7:0]  result_data;

  logic        creg_valid, creg_write, creg_done, creg_replay, creg_dest;
  logic [11:0] creg_addr;
  logic [31:0] creg_wdata, creg_rdata;
  logic [7:0]  creg_tag, creg_done_tag;
  logic [1:0]  creg_status;
  logic        link_a_pause, link_b_pause, core_ctrl_in_reset;
  logic [7:0]  variant_id, boot_id;

  shell #(
    .FRAME_WORDS (FRAME_WORDS)
  ) u_shell (
    .osc_25m        (osc_25m),
    .btn_reset_n    (btn_reset_n),
    .linka_clk_p    (linka_clk_p),
    .linka_data_p   (linka_data_p),
    .linka_pause_p  (linka_pause_p),
    .linkb_clk_p    (linkb_clk_p),
    .linkb_data_p   (linkb_data_p),
    .linkb_pause_p  (linkb_pause_p),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .phy_mdc        (phy_mdc),
    .mdio_i         (phy_mdio),
    .mdio_o         (mdio_o),
    .mdio_oe        (mdio_oe),
    .phy_reset_n    (phy_reset_n),
    .phy_int_n      (phy_int_n),
    .reboot_n       (reboot_n),
    .led            (led),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),

    .clk_sort       (clk_sort),
    .clk_bin        (clk_bin),
    .clk_ctrl       (clk_ctrl),
    .clk_tx         (clk_tx),
    .rst_sort       (rst_sort),
    .rst_bin        (rst_bin),
    .rst_ctrl_core  (rst_ctrl_core),
    .rst_system     (rst_system),
    .rst_tx         (rst_tx),

    .link_a_valid   (link_a_valid),
    .link_a_data    (link_a_data),
    .link_a_credit  (link_a_credit),
    .link_a_lost    (link_a_lost),
    .link_b_valid   (link_b_valid),
    .link_b_data    (link_b_data),
    .link_b_credit  (link_b_credit),
    .link_b_lost    (link_b_lost),

    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .result_credit  (result_credit),
    .result_sent    (result_sent),

    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_tag       (creg_tag),
    .creg_done      (creg_done),
    .creg_done_tag  (creg_done_tag),
    .creg_rdata     (creg_rdata),
    .creg_status    (creg_status),
    .creg_replay    (creg_replay),
    .creg_dest      (creg_dest),
    .link_a_pause   (link_a_pause),
    .link_b_pause   (link_b_pause),
    .core_ctrl_in_reset (core_ctrl_in_reset),
    .variant_id     (variant_id),
    .boot_id        (boot_id)
  );

  // The golden image puts its own core under the same instance name, so the
  // u_core paths of both variants stay as they are.
`ifdef GISORS_GOLDEN
  golden_core #(
`else
  if (VARIANT == 15) begin : g_golden_check
    $error("VARIANT 15 is built only with GISORS_GOLDEN defined");
  end

  core #(
`endif
    .VARIANT     (VARIANT),
    .FRAME_WORDS (FRAME_WORDS)
  ) u_core (
    .clk_sort      (clk_sort),
    .clk_bin       (clk_bin),
    .clk_ctrl      (clk_ctrl),
    .clk_tx        (clk_tx),
    .rst_sort      (rst_sort),
    .rst_bin       (rst_bin),
    .rst_ctrl      (rst_ctrl_core),
    .rst_system    (rst_system),
    .rst_tx        (rst_tx),

    .link_a_valid  (link_a_valid),
    .link_a_data   (link_a_data),
    .link_a_credit (link_a_credit),
    .link_a_lost   (link_a_lost),
    .link_b_valid  (link_b_valid),
    .link_b_data   (link_b_data),
    .link_b_credit (link_b_credit),
    .link_b_lost   (link_b_lost),

    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .result_credit (result_credit),
    .result_sent   (result_sent),

    .creg_valid    (creg_valid),
    .creg_write    (creg_write),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_tag      (creg_tag),
    .creg_done     (creg_done),
    .creg_done_tag (creg_done_tag),
    .creg_rdata    (creg_rdata),
    .creg_status   (creg_status),
    .creg_replay   (creg_replay),
    .creg_dest     (creg_dest),
    .link_a_pause  (link_a_pause),
    .link_b_pause  (link_b_pause),
    .core_ctrl_in_reset (core_ctrl_in_reset),
    .variant_id    (variant_id),
    .boot_id       (boot_id)
  );

endmodule
