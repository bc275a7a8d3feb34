// End-to-end testbench: the host utility drives gisors_top through a UDP bridge
`timescale 1ns / 1ps

`ifndef PROBE_SORT_CLK
  `define PROBE_SORT_CLK dut.clk_sort
`endif
`ifndef PROBE_LINK_A_VALID
  `define PROBE_LINK_A_VALID dut.link_a_valid
`endif
`ifndef PROBE_LINK_A_DATA
  `define PROBE_LINK_A_DATA dut.link_a_data
`endif
`ifndef PROBE_LINK_B_VALID
  `define PROBE_LINK_B_VALID dut.link_b_valid
`endif
`ifndef PROBE_LINK_B_DATA
  `define PROBE_LINK_B_DATA dut.link_b_data
`endif
`ifndef PROBE_FLASH_SCK
  `define PROBE_FLASH_SCK dut.u_shell.u_host_if.u_usrmclk.mclk_out
`endif

module tb_e2e;

  parameter int VARIANT     = 0;
  parameter int FRAME_WORDS = 32;

  localparam bit GOLDEN = VARIANT == 15;

  // board
  logic       osc_25m;
  logic       btn_reset_n;
  logic [7:0] linka_data_p, linkb_data_p;
  logic       linka_clk_p, linkb_clk_p;
  wire        linka_pause_p, linkb_pause_p;
  logic       rgmii_rxc, rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        phy_mdc, phy_reset_n, reboot_n;
  wire        phy_mdio;
  wire  [3:0] led;
  wire        flash_cs_n, flash_mosi, flash_miso;

  pullup (phy_mdio);

  gisors_top #(
    .VARIANT     (VARIANT),
    .FRAME_WORDS (FRAME_WORDS)
  ) dut (
    .osc_25m       (osc_25m),
    .btn_reset_n   (btn_reset_n),
    .linka_data_p  (linka_data_p),
    .linka_clk_p   (linka_clk_p),
    .linka_pause_p (linka_pause_p),
    .linkb_data_p  (linkb_data_p),
    .linkb_clk_p   (linkb_clk_p),
    .linkb_pause_p (linkb_pause_p),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .phy_int_n     (1'b1),
    .reboot_n      (reboot_n),
    .led           (led),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso)
  );

  initial begin
    btn_reset_n = 1'b0;
    #1000 btn_reset_n = 1'b1;
  end

  initial begin
    osc_25m = 1'b0;
    forever #20 osc_25m = ~osc_25m;
  end

  // The bench models log through tb_top.observed_fd and read tb_top.device_up,
  // so they sit in a block of that name.
  if (1) begin : tb_top
    int observed_fd = open_log();
    bit device_up   = 1'b0;

    // no domain resets here, so no transmit frame is ever excused as cut
    int  reset_rises [7]     = '{default: 0};
    real reset_rise_time [7] = '{default: 0.0};

    longint allowed_a = 0;
    longint allowed_b = 0;
    longint sent_a, sent_b;
    logic   senders_on = 1'b0;

    bridge_host bridge (
      .rxc    (rgmii_rxc),
      .rx_ctl (rgmii_rx_ctl),
      .rxd    (rgmii_rxd),
      .txc    (rgmii_txc),
      .tx_ctl (rgmii_tx_ctl),
      .txd    (rgmii_txd)
    );

    spi_flash flash (
      .sck  (`PROBE_FLASH_SCK),
      .cs_n (flash_cs_n),
      .mosi (flash_mosi),
      .miso (flash_miso)
    );

    // The golden image's links stay silent, with no forwarded clock.
    if (GOLDEN) begin : g_silent
      assign linka_data_p = 8'h00;
      assign linka_clk_p  = 1'b0;
      assign linkb_data_p = 8'h00;
      assign linkb_clk_p  = 1'b0;
    end else begin : g_links
      link_sender #(.NAME("a")) sender_a (
        .enable       (senders_on),
        .pause        (linka_pause_p),
        .lane         (linka_data_p),
        .fwd_clk      (linka_clk_p),
        .allowed      (allowed_a),
        .loss_request (0),
        .loss_kind    (0),
        .frames_sent  (sent_a),
        .loss_done    (),
        .loss_time    ()
      );

      link_sender #(.NAME("b")) sender_b (
        .enable       (senders_on),
        .pause        (linkb_pause_p),
        .lane         (linkb_data_p),
        .fwd_clk      (linkb_clk_p),
        .allowed      (allowed_b),
        .loss_request (0),
        .loss_kind    (0),
        .frames_sent  (sent_b),
        .loss_done    (),
        .loss_time    ()
      );
    end
  end

  function automatic int open_log();
    string name;
    $timeformat(-9, 0, "", 0);
    if (!$value$plusargs("observed_log=%s", name)) name = "observed.log";
    return $fopen(name, "w");
  endfunction

  task automatic log_line(string text);
    $fdisplay(tb_top.observed_fd, "%s", text);
    $fflush(tb_top.observed_fd);
  endtask

  always @(reboot_n)    log_line($sformatf("pin reboot_n %b %0t", reboot_n, $time));
  always @(phy_reset_n) log_line($sformatf("pin phy_reset_n %b %0t", phy_reset_n, $time));

  // commit log at the shell to core port
  real last_commit_a = 0.0;
  real last_commit_b = 0.0;
  int  commits_a     = 0;
  int  commits_b     = 0;

  if (!GOLDEN) begin : g_commits
    always @(posedge `PROBE_SORT_CLK) begin
      if (`PROBE_LINK_A_VALID === 1'b1 && `PROBE_LINK_A_DATA[71:70] == gisors_pkg::BEAT_HEAD) begin
        log_line($sformatf("commit a %0t %04h %08h %08h", $time, `PROBE_LINK_A_DATA[15:0],
                           `PROBE_LINK_A_DATA[63:32], `PROBE_LINK_A_DATA[31:0]));
        last_commit_a = $realtime;
        commits_a++;
      end
      if (`PROBE_LINK_B_VALID === 1'b1 && `PROBE_LINK_B_DATA[71:70] == gisors_pkg::BEAT_HEAD) begin
        log_line($sformatf("commit b %0t %04h %08h %08h", $time, `PROBE_LINK_B_DATA[15:0],
                           `PROBE_LINK_B_DATA[63:32], `PROBE_LINK_B_DATA[31:0]));
        last_commit_b = $realtime;
        commits_b++;
      end
    end

    // The frames start once the first SWAP is accepted, so every one of them
    // lands in the batch that SWAP opens and that carries the new map. The
    // runner sends the next SWAP only after the idle line below.
    initial begin
      wait (tb_top.bridge.swaps_accepted > 0);
      log_line($sformatf("links start %0t", $time));
      tb_top.allowed_a = 64'd1 << 40;
      tb_top.allowed_b = 64'd1 << 40;
      wait (tb_top.g_links.sender_a.stim_done && tb_top.g_links.sender_b.stim_done);
      forever begin
        #(1000.0);
        if ($realtime - last_commit_a > 5000.0 && $realtime - last_commit_b > 5000.0) break;
      end
      #(10_000.0);
      log_line($sformatf("links idle %0t sent %0d %0d committed %0d %0d", $time, tb_top.sent_a, tb_top.sent_b,
                         commits_a, commits_b));
    end
  end

  // flash contents from address 0, 32 bytes a line
  task automatic dump_flash(string name, int bytes);
    int    fd;
    string line;
    fd = $fopen(name, "w");
    if (fd == 0) begin
      log_line($sformatf("error cannot write %s", name));
      return;
    end
    for (int at = 0; at < bytes; at += 32) begin
      line = $sformatf("%06h ", at);
      for (int i = 0; i < 32; i++) line = {line, $sformatf("%02h", tb_top.flash.read_byte(24'(at + i)))};
      $fdisplay(fd, "%s", line);
    end
    $fclose(fd);
  endtask

  // every byte of the flash that is not 0xFF, in the format of +flash_image,
  // so that the next image's run starts on the same contents
  task automatic save_flash(string name);
    int          fd;
    logic [7:0]  value;
    fd = $fopen(name, "w");
    if (fd == 0) begin
      log_line($sformatf("error cannot write %s", name));
      return;
    end
    for (int at = 0; at < 1 << 24; at++) begin
      value = tb_top.flash.read_byte(24'(at));
      if (value != 8'hFF) $fdisplay(fd, "%06h %02h", at, value);
    end
    $fclose(fd);
  endtask

  // With +reboot_ends_run the image stops answering when PROGRAMN falls, as
  // the device does once configuration starts, and the run ends when the
  // pulse is over. The runner then starts the image that the pulse loads.
  bit reboot_ends_run = $test$plusargs("reboot_ends_run");
  bit pulse_over      = 1'b0;

  initial if (reboot_ends_run) begin
    wait (reboot_n === 1'b1);
    @(negedge reboot_n);
    tb_top.bridge.stop_serving = 1'b1;
    @(posedge reboot_n);

    // one step on, so that the pin logger above writes the rise before done
    #(1.0);
    pulse_over = 1'b1;
  end

  initial begin
    longint      timeout_us;
    int          status;
    int          port;
    int          bound;
    logic [31:0] rdata;
    bit          answered;
    string       dump_name;
    int          dump_bytes;

    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 100_000;
    if (!$value$plusargs("bridge_port=%d", port)) port = 0;
    fork
      begin
        #(real'(timeout_us) * 1000.0);
        log_line($sformatf("error watchdog timeout %0t", $time));
        $finish;
      end
    join_none

    log_line($sformatf("start %0d %0d", VARIANT, FRAME_WORDS));
    wait (btn_reset_n === 1'b1);
    tb_top.senders_on = 1'b1;
    tb_top.bridge.host.arp(answered);
    if (!answered) log_line("error no ARP reply");
    tb_top.device_up = 1'b1;

    // A variant image clears its tables after power-up, and a SWAP is
    // refused until the retired table is clean, so the socket opens only then.
    if (!GOLDEN) begin
      for (int attempt = 0; attempt < 100; attempt++) begin
        tb_top.bridge.host.request(16'hC000, 8'd1, 16'h1001, 32'h0, status, rdata);
        if (status == 0 && rdata[31:28] == 4'd0) break;
        #(2000.0);
      end
      if (status != 0 || rdata[31:28] != 4'd0)
        log_line($sformatf("error the retired table is not clean after power-up, status word %08h", rdata));
    end

    tb_top.bridge.start(port, bound);
    log_line($sformatf("bridge ready %0d %0t", bound, $time));
    if (bound > 0) tb_top.bridge.serve();
    if (tb_top.bridge.stop_serving) begin
      wait (pulse_over);
      log_line($sformatf("reboot pulse over %0t", $time));
    end

    if ($value$plusargs("flash_out=%s", dump_name)) save_flash(dump_name);
    if ($value$plusargs("flash_dump=%s", dump_name)) begin
      if (!$value$plusargs("flash_dump_bytes=%d", dump_bytes)) dump_bytes = 1 << 17;
      dump_flash(dump_name, dump_bytes);
    end
    log_line($sformatf("done %0t", $time));
    $finish;
  end

endmodule
