// Top-level testbench of gisors-hist
`timescale 1ns / 1ps

// The design's internal probes. A build can point them elsewhere with +define.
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
`ifndef PROBE_RESETS
  `define PROBE_RESETS {dut.rst_ctrl_core, dut.rst_tx, dut.u_shell.rst_rx, dut.rst_bin, dut.rst_sort, dut.u_shell.rst_linkb, dut.u_shell.rst_linka}
`endif
`ifndef PROBE_FLASH_SCK
  `define PROBE_FLASH_SCK dut.u_shell.u_host_if.u_usrmclk.mclk_out
`endif
`ifndef PROBE_CTRL_CLK
  `define PROBE_CTRL_CLK dut.u_shell.u_host_if.u_regbus.clk
`endif
`ifndef PROBE_REQUEST_VALID
  `define PROBE_REQUEST_VALID dut.u_shell.u_host_if.u_regbus.request_valid
`endif
`ifndef PROBE_REQUEST_TAG
  `define PROBE_REQUEST_TAG dut.u_shell.u_host_if.u_regbus.request_data[71:56]
`endif
`ifndef PROBE_PAUSE_COUNT
  `define PROBE_PAUSE_COUNT dut.u_core.u_batch.active_pause
`endif
`ifndef PROBE_BANK
  `define PROBE_BANK dut.u_core.g_bank
`endif

module tb_top;

  parameter int VARIANT     = 0;
  parameter int FRAME_WORDS = 32;

  // One text log for every observation, times in ns. It is opened while
  // variables are initialized, so that no initial block writes to it first.
  function automatic int open_observed();
    string name;
    $timeformat(-9, 0, "", 0);
    if (!$value$plusargs("observed_log=%s", name)) name = "observed.log";
    return $fopen(name, "w");
  endfunction

  int observed_fd = open_observed();

  task automatic log_line(string text);
    $fdisplay(observed_fd, "%s", text);
  endtask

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
  tri1        phy_mdio;
  logic       phy_int_n;
  wire  [3:0] led;
  wire        flash_cs_n, flash_mosi, flash_miso;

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
    .phy_int_n     (phy_int_n),
    .reboot_n      (reboot_n),
    .led           (led),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso)
  );

  // 25 MHz oscillator and reset button
  real osc_ppm;
  initial begin
    btn_reset_n = 1'b0;
    phy_int_n   = $test$plusargs("phy_int") ? 1'b0 : 1'b1;
    #1000 btn_reset_n = 1'b1;
  end

  // edges from an absolute count, so the ppm offset survives 1 ps rounding
  initial begin
    longint edges;
    if (!$value$plusargs("osc_ppm=%f", osc_ppm)) osc_ppm = 0.0;
    osc_25m = 1'b0;
    edges   = 0;
    forever begin
      edges++;
      #(real'(edges) * 20.0 / (1.0 + osc_ppm * 1.0e-6) - $realtime) osc_25m = ~osc_25m;
    end
  end

  // senders
  longint allowed_a, allowed_b;
  longint sent_a, sent_b;
  int     loss_request_a, loss_request_b;
  int     loss_kind_a, loss_kind_b;
  int     loss_done_a, loss_done_b;
  real    loss_time_a, loss_time_b;
  logic   senders_on;

  link_sender #(.NAME("a")) sender_a (
    .enable       (senders_on),
    .pause        (linka_pause_p),
    .lane         (linka_data_p),
    .fwd_clk      (linka_clk_p),
    .allowed      (allowed_a),
    .loss_request (loss_request_a),
    .loss_kind    (loss_kind_a),
    .frames_sent  (sent_a),
    .loss_done    (loss_done_a),
    .loss_time    (loss_time_a)
  );

  link_sender #(.NAME("b")) sender_b (
    .enable       (senders_on),
    .pause        (linkb_pause_p),
    .lane         (linkb_data_p),
    .fwd_clk      (linkb_clk_p),
    .allowed      (allowed_b),
    .loss_request (loss_request_b),
    .loss_kind    (loss_kind_b),
    .frames_sent  (sent_b),
    .loss_done    (loss_done_b),
    .loss_time    (loss_time_b)
  );

  // host and flash
  rgmii_host host (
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

  mdio_phy phy (
    .mdc     (phy_mdc),
    .mdio    (phy_mdio),
    .reset_n (phy_reset_n)
  );

  always @(reboot_n)    log_line($sformatf("pin reboot_n %b %0t", reboot_n, $time));
  always @(phy_reset_n) log_line($sformatf("pin phy_reset_n %b %0t", phy_reset_n, $time));

  // commit log at the shell to core port
  real last_commit_a, last_commit_b;
  logic [6:0] domain_resets;

  assign domain_resets = `PROBE_RESETS;

  initial begin
    last_commit_a = 0.0;
    last_commit_b = 0.0;
  end

  always @(posedge `PROBE_SORT_CLK) begin
    if (`PROBE_LINK_A_VALID === 1'b1 && `PROBE_LINK_A_DATA[71:70] == gisors_pkg::BEAT_HEAD) begin
      log_line($sformatf("commit a %0t %04h %08h %08h", $time, `PROBE_LINK_A_DATA[15:0],
                         `PROBE_LINK_A_DATA[63:32], `PROBE_LINK_A_DATA[31:0]));
      last_commit_a = $realtime;
    end
    if (`PROBE_LINK_B_VALID === 1'b1 && `PROBE_LINK_B_DATA[71:70] == gisors_pkg::BEAT_HEAD) begin
      log_line($sformatf("commit b %0t %04h %08h %08h", $time, `PROBE_LINK_B_DATA[15:0],
                         `PROBE_LINK_B_DATA[63:32], `PROBE_LINK_B_DATA[31:0]));
      last_commit_b = $realtime;
    end
  end

  // Control outputs must be known once the device has answered ARP. Each
  // output is reported once, at its first unknown value.
  bit         device_up;
  logic [8:0] unknown_seen;
  wire  [8:0] control_outputs = {linka_pause_p, linkb_pause_p, rgmii_txc, rgmii_tx_ctl, phy_mdc,
                                 phy_reset_n, reboot_n, flash_cs_n, |led};

  initial begin
    device_up    = 1'b0;
    unknown_seen = '0;
  end

  always @(control_outputs or device_up)
    for (int i = 0; i < 9; i++)
      if (device_up && !unknown_seen[i] && control_outputs[i] !== 1'b0 && control_outputs[i] !== 1'b1) begin
        unknown_seen[i] = 1'b1;
        log_line($sformatf("error control output %0d unknown at %0t", i, $time));
      end

  // every register request the shell takes from its request FIFO
  always @(posedge `PROBE_CTRL_CLK)
    if (`PROBE_REQUEST_VALID === 1'b1) log_line($sformatf("access %04h %0t", `PROBE_REQUEST_TAG, $time));

  // pause seen at the pins
  always @(linka_pause_p) log_line($sformatf("pause a %b %0t", linka_pause_p, $time));
  always @(linkb_pause_p) log_line($sformatf("pause b %b %0t", linkb_pause_p, $time));

  int  reset_rises [7];
  real reset_rise_time [7];

  for (genvar d = 0; d < 7; d++) begin : g_reset_log
    initial reset_rises[d] = 0;
    always @(domain_resets[d]) begin
      log_line($sformatf("domain_reset %0d %b %0t", d, domain_resets[d], $time));
      if (domain_resets[d] === 1'b1) begin
        reset_rise_time[d] = $realtime;
        reset_rises[d]++;
      end
    end
  end

  // Preload backdoor. A bin is written straight into its bank's active table,
  // which is the only way to bring a 36-bit count or a 64-bit sum near its
  // maximum in simulation. It is used while the banks are idle, because a pair
  // still in the bank pipeline would forward the old value over the new one.
  localparam int PRELOAD_LANES      = VARIANT == 1 ? 6 : 4;
  localparam int PRELOAD_LANE_BITS  = VARIANT == 1 ? 18 : 9;
  localparam int PRELOAD_BLOCKS     = VARIANT == 1 ? 1 : 2;
  localparam int PRELOAD_BLOCK_BITS = VARIANT == 1 ? 10 : 11;

  int           preload_bank;
  int           preload_address;
  logic [107:0] preload_word;
  event         preload_now;

  for (genvar b = 0; b < 8; b++) begin : g_preload_bank
    for (genvar t = 0; t < 2; t++) begin : g_table
      for (genvar k = 0; k < PRELOAD_BLOCKS; k++) begin : g_block
        for (genvar l = 0; l < PRELOAD_LANES; l++) begin : g_lane
          always @(preload_now)
            if (preload_bank == b && `PROBE_BANK[b].u_bank.active_epoch == 1'(t)
                && preload_address >> PRELOAD_BLOCK_BITS == k)
              `PROBE_BANK[b].u_bank.g_table[t].u_table.g_block[k].g_lane[l].mem[
                  preload_address % (1 << PRELOAD_BLOCK_BITS)] = preload_word[l*PRELOAD_LANE_BITS +: PRELOAD_LANE_BITS];
        end
      end
    end
  end

  task automatic preload_bin(int bin, logic [35:0] count, logic [63:0] sum);
    preload_bank    = bin % 8;
    preload_address = bin / 8;
    preload_word    = {8'd0, sum, count};
    -> preload_now;
    #1;
  endtask

  // watchdog: a run that ends here has no done line and fails
  initial begin
    longint timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 5000;
    #(real'(timeout_us) * 1000.0);
    log_line($sformatf("error watchdog timeout %0t", $time));
    $fflush(observed_fd);
    $finish;
  end

  // step runner
  int          pause_preload_step;
  int          pause_preload_link;
  logic [31:0] pause_preload_value;
  int        sealed_state;
  bit        poll_sealed;
  int        clean_state;
  bit        poll_clean;
  logic [3:0] last_command;
  int        last_command_status;
  bit        series_may_stop;

  task automatic register_access(input int step, input bit write, input int addr, input int data, input int source,
                                 output int status, output logic [31:0] rdata);
    host.request_from(source, step[15:0], write ? 8'd2 : 8'd1, addr[15:0], data, status, rdata);
    if (status == 256) log_line($sformatf("response %0d %0t none 0", step, $time));
    else               log_line($sformatf("response %0d %0t %0d %08h", step, $time, status, rdata));
  endtask

  // Batch status is read back to back, or every_ns apart, until its state
  // code is the one wanted. Only the last read is the step's response, and it
  // carries the time its answer arrived.
  task automatic poll_state(int step, int wanted, int source, int every_ns, int limit_us);
    int          status;
    int          reads;
    logic [31:0] rdata;
    real         started;
    started = $realtime;
    reads   = 0;
    forever begin
      host.request_from(source, 16'hA000 | step[11:0], 8'd1, 16'h1001, 32'h0, status, rdata);
      reads++;
      if (status == 0 && rdata[31:28] == wanted[3:0]) break;
      if ($realtime - started > real'(limit_us) * 1000.0) break;
      #(real'(every_ns));
    end
    log_line($sformatf("note poll step %0d: %0d reads over %0d ns", step, reads, longint'($realtime - started)));
    if (status == 256) log_line($sformatf("response %0d %0t none 0", step, $time));
    else log_line($sformatf("response %0d %0d %0d %08h", step, longint'(host.response_time), status, rdata));
  endtask

  // The button restarts the power-on count. The step ends once the device
  // answers ARP and a core register read again, so the next step meets a
  // running device.
  task automatic press_button(int step, int held_ns);
    int          status;
    logic [31:0] rdata;
    bit          answered;
    real         pressed;
    pressed     = $realtime;
    btn_reset_n = 1'b0;
    #(real'(held_ns));
    btn_reset_n = 1'b1;
    log_line($sformatf("event %0d %0d", step, longint'(pressed)));
    log_line($sformatf("button %0d %0d %0t", step, longint'(pressed), $time));
    series_may_stop = 1'b1;

    host.arp(answered);
    if (!answered) log_line($sformatf("error button step %0d: no ARP reply after the release", step));
    for (int attempt = 0; attempt < 100; attempt++) begin
      host.request(16'hA800 | step[11:0], 8'd1, 16'h1001, 32'h0, status, rdata);
      if (status == 0) break;
      #(1000.0);
    end
    if (status != 0) log_line($sformatf("error button step %0d: the core did not answer after the release", step));
  endtask

  task automatic wait_idle();
    wait (sent_a >= allowed_a && sent_b >= allowed_b);
    forever begin
      #(1000.0);
      if ($realtime - last_commit_a > 5000.0 && $realtime - last_commit_b > 5000.0) break;
    end
    #(10_000.0);
  endtask

  task automatic wait_sealed(int step);
    int          status;
    logic [31:0] rdata;
    if (!poll_sealed) begin
      #(30_000.0);
      return;
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      host.request(16'hF000 | step[11:0], 8'd1, 16'h1001, 32'h0, status, rdata);
      if (status == 0 && rdata[31:28] == sealed_state[3:0]) return;
      #(2000.0);
    end
    log_line($sformatf("error wait_sealed step %0d gave up, status word %08h", step, rdata));
  endtask

  task automatic wait_read(int step);
    if (last_command == gisors_pkg::CMD_CLEAR) begin
      #(50_000.0);
      return;
    end
    if (last_command_status != 0) return;
    // a tx, bin or ctrl reset after the command may end the series early
    for (int waited = 0; waited < 3_000_000 && host.series_done == 0; waited += 100) begin
      #100;
      if (series_may_stop && waited >= 200_000) break;
    end
    if (host.series_done == 0 && series_may_stop) begin
      log_line($sformatf("note wait_read step %0d: series stopped after a reset", step));

      // The read or clear may go on without sending, so the state is polled
      // until it is sealed or clean again.
      if (poll_sealed && poll_clean) begin
        int          status;
        logic [31:0] rdata;
        for (int attempt = 0; attempt < 500; attempt++) begin
          host.request(16'hB000 | step[11:0], 8'd1, 16'h1001, 32'h0, status, rdata);
          if (status == 0 && (rdata[31:28] == sealed_state[3:0] || rdata[31:28] == clean_state[3:0])) break;
          #(2000.0);
        end
        if (status != 0 || (rdata[31:28] != sealed_state[3:0] && rdata[31:28] != clean_state[3:0]))
          log_line($sformatf("error wait_read step %0d: still busy after a reset, status word %08h", step, rdata));
      end
    end else if (host.series_done == 0)
      log_line($sformatf("error wait_read step %0d no last packet", step));
  endtask

  initial begin
    string       steps_name;
    string       kind;
    string       text;
    int          fd;
    int          count;
    int          step;
    int          number;
    int          data;
    int          status;
    logic [31:0] rdata;
    bit          answered;
    int          source;

    allowed_a      = 0;
    allowed_b      = 0;
    loss_request_a = 0;
    loss_request_b = 0;
    loss_kind_a    = 0;
    loss_kind_b    = 0;
    senders_on     = 1'b0;
    last_command   = 4'h0;
    last_command_status = 256;
    series_may_stop     = 1'b0;
    if (!$value$plusargs("pause_preload_step=%d", pause_preload_step)) pause_preload_step = -2;
    if (!$value$plusargs("pause_preload_link=%d", pause_preload_link)) pause_preload_link = 0;
    if (!$value$plusargs("pause_preload_value=%h", pause_preload_value)) pause_preload_value = 0;
    poll_sealed    = $value$plusargs("sealed_state=%d", sealed_state);
    poll_clean     = $value$plusargs("clean_state=%d", clean_state);

    if (!$value$plusargs("steps=%s", steps_name)) steps_name = "steps.txt";
    fd = $fopen(steps_name, "r");
    if (fd == 0) $fatal(1, "cannot open %s", steps_name);

    // the device must answer ARP before any step runs
    log_line($sformatf("start %0d %0d", VARIANT, FRAME_WORDS));
    wait (btn_reset_n === 1'b1);
    senders_on = 1'b1;
    host.arp(answered);
    if (!answered) log_line("error no ARP reply");
    device_up = 1'b1;

    // The tables are cleared after power-up, so the steps start once the
    // status word shows the retired table clean.
    if (poll_clean) begin
      for (int attempt = 0; attempt < 100; attempt++) begin
        host.request(16'hC000, 8'd1, 16'h1001, 32'h0, status, rdata);
        if (status == 0 && rdata[31:28] == clean_state[3:0]) break;
        #(2000.0);
      end
      if (status != 0 || rdata[31:28] != clean_state[3:0])
        log_line($sformatf("error the retired table is not clean after power-up, status word %08h", rdata));
    end

    forever begin
      count = $fscanf(fd, " %d %s", step, kind);
      if (count == 2 && step == -1 && kind == "end") break;
      if (count != 2) begin
        log_line("error steps file ended without an end line");
        break;
      end
      log_line($sformatf("step %0d %s %0t", step, kind, $time));

      // Pause counter backdoor. A 32-bit count of microseconds takes 71 minutes
      // to fill, so the active batch's counter is set close to its end.
      if (step == pause_preload_step) begin
        if (pause_preload_link == 0) `PROBE_PAUSE_COUNT[0] = pause_preload_value;
        else                         `PROBE_PAUSE_COUNT[1] = pause_preload_value;
        log_line($sformatf("note pause counter %0d set to %08h %0t", pause_preload_link, pause_preload_value, $time));
      end

      if (kind == "send") begin
        count = $fscanf(fd, " %s %d", text, number);
        if (count != 2) $fatal(1, "bad send step %0d", step);
        if (text == "a") allowed_a = number;
        else             allowed_b = number;
      end else if (kind == "wait_idle") begin
        wait_idle();
      end else if (kind == "write") begin
        count = $fscanf(fd, " %h %h %d", number, data, source);
        if (count != 3) $fatal(1, "bad write step %0d", step);
        register_access(step, 1'b1, number, data, source, status, rdata);
      end else if (kind == "read") begin
        count = $fscanf(fd, " %h %d", number, source);
        if (count != 2) $fatal(1, "bad read step %0d", step);
        register_access(step, 1'b0, number, 0, source, status, rdata);
      end else if (kind == "command") begin
        count = $fscanf(fd, " %h %d", data, source);
        if (count != 2) $fatal(1, "bad command step %0d", step);
        host.series_done = 0;
        series_may_stop  = 1'b0;
        register_access(step, 1'b1, 16'h1000, data, source, status, rdata);
        last_command        = data[31:28];
        last_command_status = status;
      end else if (kind == "poll") begin
        int every_ns;
        int limit_us;
        count = $fscanf(fd, " %d %d %d %d", number, source, every_ns, limit_us);
        if (count != 4) $fatal(1, "bad poll step %0d", step);
        poll_state(step, number, source, every_ns, limit_us);
      end else if (kind == "button") begin
        count = $fscanf(fd, " %d", number);
        if (count != 1) $fatal(1, "bad button step %0d", step);
        press_button(step, number);
      end else if (kind == "wait_sealed") begin
        wait_sealed(step);
      end else if (kind == "wait_read") begin
        wait_read(step);
      end else if (kind == "read_record") begin
        string words;
        words = "";
        for (int i = 0; i < 48; i++) begin
          host.request(16'hE000 | 16'(i), 8'd1, 16'h1010 + 16'(i), 32'h0, status, rdata);
          if (status != 0) break;
          words = {words, $sformatf(" %08h", rdata)};
        end
        if (status == 0) log_line($sformatf("record %0d %0t%s", step, $time, words));
        else             log_line($sformatf("record_status %0d %0t %0d", step, $time, status));
      end else if (kind == "reset") begin
        int fillers;
        count = $fscanf(fd, " %d %d", number, fillers);
        if (count != 2) $fatal(1, "bad reset step %0d", step);
        reset_domain(step, number, fillers);
      end else if (kind == "link_loss") begin
        count = $fscanf(fd, " %s %d", text, number);
        if (count != 2) $fatal(1, "bad link_loss step %0d", step);
        if (text == "a") begin
          loss_kind_a = number;
          loss_request_a++;
          wait (loss_done_a == loss_request_a);
          log_line($sformatf("event %0d %0d", step, longint'(loss_time_a)));
        end else begin
          loss_kind_b = number;
          loss_request_b++;
          wait (loss_done_b == loss_request_b);
          log_line($sformatf("event %0d %0d", step, longint'(loss_time_b)));
        end
      end else if (kind == "preload") begin
        int          entries;
        int          bin;
        logic [35:0] bin_count;
        logic [63:0] bin_sum;
        count = $fscanf(fd, " %d", entries);
        if (count != 1) $fatal(1, "bad preload step %0d", step);
        log_line($sformatf("event %0d %0d", step, longint'($realtime)));
        for (int i = 0; i < entries; i++) begin
          count = $fscanf(fd, " %d %h %h", bin, bin_count, bin_sum);
          if (count != 3) $fatal(1, "bad preload step %0d", step);
          preload_bin(bin, bin_count, bin_sum);
        end
      end else if (kind == "wait") begin
        count = $fscanf(fd, " %d", number);
        if (count != 1) $fatal(1, "bad wait step %0d", step);
        #(real'(number));
      end else begin
        $fatal(1, "unknown step kind %s", kind);
      end
    end

    // let late datagrams arrive
    #(20_000.0);
    log_line($sformatf("done %0t", $time));
    $fflush(observed_fd);
    $finish;
  end

  // link status for a link, batch status for sort, bin and ctrl, the ID otherwise
  function automatic logic [15:0] filler_addr(int domain);
    case (domain)
      0:       return 16'h0004;
      1:       return 16'h0005;
      2, 3, 6: return 16'h1001;
      default: return 16'h0000;
    endcase
  endfunction

  // The reset request goes out as one register write, which can name several
  // domains. The event is the first rising edge of their resets, and the next
  // step starts once all of them are released. The released line and the
  // filler reads belong to the highest domain named.
  task automatic reset_domain(int step, int mask, int fillers);
    bit          seen;
    real         asserted;
    int          domain;
    int          rises_before [7];

    domain = 0;
    for (int d = 0; d < 7; d++) begin
      rises_before[d] = reset_rises[d];
      if (mask[d]) domain = d;
    end

    // the write is not awaited, because its answer may be lost to the reset
    host.send_request(step[15:0], 8'd2, 16'h0008, 32'(mask));

    // Back-to-back reads of a register of the domain follow the request, so
    // that one of them is taken close to the release and its answer shows the
    // reset values. The rx and ctrl ports also see requests only when a frame
    // arrives. Sending them takes about 4 us, so a case that needs the next
    // step sooner can ask for fewer.
    host.send_filler(fillers, filler_addr(domain));

    for (int waited = 0; waited < 20_000; waited += 10) begin
      seen = 1'b1;
      for (int d = 0; d < 7; d++) if (mask[d] && reset_rises[d] == rises_before[d]) seen = 1'b0;
      if (seen) break;
      #10;
    end

    if (!seen) begin
      for (int d = 0; d < 7; d++)
        if (mask[d] && reset_rises[d] == rises_before[d])
          log_line($sformatf("error reset step %0d: domain %0d reset never asserted", step, d));
      return;
    end
    asserted = $realtime;
    for (int d = 0; d < 7; d++) if (mask[d] && reset_rise_time[d] < asserted) asserted = reset_rise_time[d];
    log_line($sformatf("event %0d %0d", step, longint'(asserted)));
    if (mask[3] || mask[5] || mask[6]) series_may_stop = 1'b1;
    for (int d = 0; d < 7; d++) if (mask[d]) while (domain_resets[d] !== 1'b0) #1;
    log_line($sformatf("released %0d %0d %0t", step, domain, $time));
  endtask

endmodule
