// Unit testbench for host_if
`timescale 1ns / 1ps

module tb_host_if;

  localparam [47:0] DEVICE_MAC = 48'h02_00_00_47_48_00;
  localparam [31:0] DEVICE_IP  = 32'hC0A8_0132;
  localparam [47:0] MAC_A      = 48'h02_00_00_00_00_0A;
  localparam [31:0] IP_A       = 32'hC0A8_010A;
  localparam [15:0] PORT_A     = 16'd40000;
  localparam [47:0] MAC_B      = 48'h02_00_00_00_00_0B;
  localparam [31:0] IP_B       = 32'hC0A8_010B;
  localparam [15:0] PORT_B     = 16'd40001;

  // clocks and resets
  reg clk_tx = 1'b0, clk_tx90 = 1'b0, clk_ctrl = 1'b0;
  reg rst_rx = 1'b1, rst_tx = 1'b1, rst_ctrl = 1'b1;
  wire clk_rx;

  always #4 clk_tx = ~clk_tx;
  initial begin
    #2;
    forever #4 clk_tx90 = ~clk_tx90;
  end
  always #10 clk_ctrl = ~clk_ctrl;

  // host and device
  wire [3:0] rgmii_rxd, rgmii_txd;
  wire       rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  wire       mdc, mdio_o, mdio_oe, phy_mdio_out, phy_mdio_drive;
  wire       mdio_line = phy_mdio_drive ? phy_mdio_out : (mdio_oe ? mdio_o : 1'b1);
  wire       flash_cs_n, flash_mosi, flash_miso, flash_clk_user, reboot_n, phy_reset_n;
  wire [6:0] domain_reset_pulse;
  wire       link_a_retrain, link_b_retrain;
  wire       creg_valid, creg_write, creg_done, creg_replay, creg_dest;
  wire [11:0] creg_addr;
  wire [31:0] creg_wdata, creg_rdata;
  wire [7:0]  creg_tag, creg_done_tag;
  wire [1:0]  creg_status;
  wire        result_valid, result_last, result_credit, result_sent;
  wire [7:0]  result_data;
  wire [3:0]  leds;
  reg         core_ctrl_in_reset = 1'b0;

  rgmii_host_model u_host (
    .rxc(clk_rx), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl)
  );

  spi_flash_model u_flash (.cs_n(flash_cs_n), .sck(flash_clk_user), .mosi(flash_mosi), .miso(flash_miso));

  mdio_phy_model u_phy (.mdc(mdc), .mdio_in(mdio_line), .mdio_out(phy_mdio_out), .mdio_drive(phy_mdio_drive));

  core_stub u_core (
    .clk_ctrl(clk_ctrl), .clk_tx(clk_tx), .rst_tx(rst_tx),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
    .creg_tag(creg_tag), .creg_done(creg_done), .creg_done_tag(creg_done_tag), .creg_rdata(creg_rdata),
    .creg_status(creg_status), .creg_replay(creg_replay), .creg_dest(creg_dest),
    .result_valid(result_valid), .result_data(result_data), .result_last(result_last),
    .result_credit(result_credit)
  );

  host_if #(
    .REBOOT_DELAY(40), .REBOOT_PULSE(16), .PHY_RESET_CYCLES(20), .MDC_HALF_PERIOD(12)
  ) dut (
    .rgmii_rxc(clk_rx), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .mdc(mdc), .mdio_i(mdio_line), .mdio_o(mdio_o), .mdio_oe(mdio_oe),
    .phy_reset_n(phy_reset_n), .phy_int_n(1'b1),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_clk_user(flash_clk_user), .reboot_n(reboot_n),
    .clk_rx(clk_rx), .clk_tx(clk_tx), .clk_tx90(clk_tx90), .clk_ctrl(clk_ctrl),
    .rst_rx(rst_rx), .rst_tx(rst_tx), .rst_ctrl(rst_ctrl),
    .domain_reset_pulse(domain_reset_pulse),
    .link_a_status(32'h0000_2A01), .link_b_status(32'h0000_0302),
    .link_a_clock_count(16'd1500), .link_b_clock_count(16'd1499),
    .link_a_retrain(link_a_retrain), .link_b_retrain(link_b_retrain),
    .creg_valid(creg_valid), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
    .creg_tag(creg_tag), .creg_done(creg_done), .creg_done_tag(creg_done_tag), .creg_rdata(creg_rdata),
    .creg_status(creg_status), .creg_replay(creg_replay), .creg_dest(creg_dest),
    .core_ctrl_in_reset(core_ctrl_in_reset),
    .result_valid(result_valid), .result_data(result_data), .result_last(result_last),
    .result_credit(result_credit), .result_sent(result_sent),
    .boot_id(8'd0), .variant_id(8'd1), .leds(leds)
  );

  // observers
  integer reboot_pulses = 0, reboot_low_cycles = 0;
  integer domain_pulses = 0, retrain_a = 0, retrain_b = 0;
  reg [6:0] domain_seen = 7'd0;
  reg       reboot_last = 1'b1;

  always @(posedge clk_ctrl) begin
    if (!reboot_n) reboot_low_cycles = reboot_low_cycles + 1;
    if (reboot_last && !reboot_n) reboot_pulses = reboot_pulses + 1;
    reboot_last = reboot_n;
    if (domain_reset_pulse != 0) begin
      domain_pulses = domain_pulses + 1;
      domain_seen = domain_seen | domain_reset_pulse;
    end
    if (link_a_retrain) retrain_a = retrain_a + 1;
    if (link_b_retrain) retrain_b = retrain_b + 1;
  end

  // result payloads handed in and reported sent
  integer results_closed = 0, results_sent = 0, sent_before = 0;
  always @(posedge clk_tx) begin
    if (result_valid && result_last) results_closed = results_closed + 1;
    if (result_sent) results_sent = results_sent + 1;
  end

  integer creg_sent_in_reset = 0;
  always @(posedge clk_ctrl) if (creg_valid && core_ctrl_in_reset) creg_sent_in_reset = creg_sent_in_reset + 1;

  // results
  integer passed = 0, failed = 0;
  reg [7:0]  resp_status;
  reg [31:0] resp_data;
  reg [15:0] resp_addr;
  reg        resp_ok;

  task check(input condition, input [8*64-1:0] name);
    begin
      if (condition) passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL: %0s (t=%0t status %0d data %h)", name, $time, resp_status, resp_data);
      end
    end
  endtask

  // frame building
  task put16(input integer offset, input [15:0] value);
    begin
      u_host.send_buf[offset]     = value[15:8];
      u_host.send_buf[offset + 1] = value[7:0];
    end
  endtask

  task put32(input integer offset, input [31:0] value);
    begin
      put16(offset, value[31:16]);
      put16(offset + 2, value[15:0]);
    end
  endtask

  task put48(input integer offset, input [47:0] value);
    begin
      put16(offset, value[47:32]);
      put32(offset + 2, value[31:0]);
    end
  endtask

  task build_request(input [47:0] mac, input [31:0] ip, input [15:0] port, input [15:0] tag,
                     input [7:0] op, input [15:0] addr, input [31:0] data, input bad_checksum);
    integer i;
    reg [31:0] sum;
    begin
      for (i = 0; i < 60; i = i + 1) u_host.send_buf[i] = 8'h00;
      put48(0, DEVICE_MAC); put48(6, mac); put16(12, 16'h0800);
      put16(14, 16'h4500); put16(16, 16'd40); put16(18, tag ^ 16'h1234); put16(20, 16'h4000);
      put16(22, 16'h4011); put16(24, 16'h0000); put32(26, ip); put32(30, DEVICE_IP);
      sum = 0;
      for (i = 14; i < 34; i = i + 2) sum = sum + {u_host.send_buf[i], u_host.send_buf[i + 1]};
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      put16(24, ~sum[15:0] ^ (bad_checksum ? 16'h0001 : 16'h0000));
      put16(34, port); put16(36, 16'd18249); put16(38, 16'd20); put16(40, 16'h0000);
      put16(42, 16'h4748); put16(44, tag); u_host.send_buf[46] = op; u_host.send_buf[47] = 8'h00;
      put16(48, addr); put32(50, data);
      u_host.send_len = 60;
    end
  endtask

  task build_arp(input [47:0] mac, input [31:0] ip, input [31:0] target);
    integer i;
    begin
      for (i = 0; i < 60; i = i + 1) u_host.send_buf[i] = 8'h00;
      put48(0, 48'hFFFF_FFFF_FFFF); put48(6, mac); put16(12, 16'h0806);
      put16(14, 16'h0001); put16(16, 16'h0800); put16(18, 16'h0604); put16(20, 16'h0001);
      put48(22, mac); put32(28, ip); put48(32, 48'h0); put32(38, target);
      u_host.send_len = 60;
    end
  endtask

  // received frame access
  function [15:0] get16(input integer frame, input integer offset);
    get16 = {u_host.rx_at(frame, offset), u_host.rx_at(frame, offset + 1)};
  endfunction

  function [31:0] get32(input integer frame, input integer offset);
    get32 = {get16(frame, offset), get16(frame, offset + 2)};
  endfunction

  function [47:0] get48(input integer frame, input integer offset);
    get48 = {get16(frame, offset), get32(frame, offset + 2)};
  endfunction

  function ip_header_ok(input integer frame);
    integer i;
    reg [31:0] sum;
    begin
      sum = 0;
      for (i = 14; i < 34; i = i + 2) sum = sum + get16(frame, i);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      ip_header_ok = sum[15:0] == 16'hFFFF;
    end
  endfunction

  // next untaken frame of a kind: 0 ARP, otherwise a UDP source port
  task wait_frame(input [15:0] kind, input integer timeout_ns, output integer frame);
    integer i, waited;
    reg found;
    begin
      found = 1'b0;
      frame = -1;
      waited = 0;
      while (!found && waited < timeout_ns) begin
        for (i = 0; i < u_host.rx_count && !found; i = i + 1)
          if (!u_host.rx_taken[i % 256] && u_host.rx_good[i % 256]
              && ((kind == 0 && get16(i, 12) == 16'h0806)
                  || (kind != 0 && get16(i, 12) == 16'h0800 && get16(i, 34) == kind))) begin
            found = 1'b1;
            frame = i;
            u_host.rx_taken[i % 256] = 1'b1;
          end
        if (!found) begin
          #100;
          waited = waited + 100;
        end
      end
    end
  endtask

  // one register request and its answer

  task request(input [47:0] mac, input [31:0] ip, input [15:0] port, input [15:0] tag,
               input [7:0] op, input [15:0] addr, input [31:0] data);
    integer frame;
    begin
      build_request(mac, ip, port, tag, op, addr, data, 1'b0);
      u_host.send_frame(1'b0);
      wait_frame(16'd18249, 20000, frame);
      resp_ok = 1'b0;
      resp_status = 8'hFF;
      resp_data = 32'hDEAD_BEEF;
      if (frame >= 0) begin
        resp_ok = get48(frame, 0) == mac && get48(frame, 6) == DEVICE_MAC
               && get16(frame, 16) == 16'd40 && ip_header_ok(frame)
               && get32(frame, 26) == DEVICE_IP && get32(frame, 30) == ip
               && get16(frame, 36) == port && get16(frame, 38) == 16'd20
               && get16(frame, 42) == 16'h4748 && get16(frame, 44) == tag
               && u_host.rx_at(frame, 46) == (op | 8'h80);
        resp_status = u_host.rx_at(frame, 47);
        resp_addr = get16(frame, 48);
        resp_data = get32(frame, 50);
      end
    end
  endtask

  task read_a(input [15:0] tag, input [15:0] addr);
    request(MAC_A, IP_A, PORT_A, tag, 8'd1, addr, 32'h0);
  endtask

  task write_a(input [15:0] tag, input [15:0] addr, input [31:0] data);
    request(MAC_A, IP_A, PORT_A, tag, 8'd2, addr, data);
  endtask

  reg [15:0] next_tag = 16'd100;

  task flash_wait_idle;
    integer tries;
    begin
      tries = 0;
      read_a(next_tag, 16'h0012); next_tag = next_tag + 1;
      while (resp_data[0] && tries < 200) begin
        #2000;
        read_a(next_tag, 16'h0012); next_tag = next_tag + 1;
        tries = tries + 1;
      end
    end
  endtask

  task flash_command(input [31:0] command, input [8:0] length);
    begin
      write_a(next_tag, 16'h0011, {23'b0, length}); next_tag = next_tag + 1;
      write_a(next_tag, 16'h0010, command); next_tag = next_tag + 1;
    end
  endtask

  task release_all;
    begin
      fork
        begin @(posedge clk_rx);   rst_rx = 1'b0;   end
        begin @(posedge clk_tx);   rst_tx = 1'b0;   end
        begin @(posedge clk_ctrl); rst_ctrl = 1'b0; end
      join
    end
  endtask

  // scenario
  integer frame, i, writes_before, reads_before, commands_before;
  integer flash_before;
  integer cut_first = -1, cut_last = -1;
  reg     payload_match;

  initial begin
    #200;
    release_all;
    #2000;
    check(^{rgmii_txd, rgmii_tx_ctl, mdc, mdio_o, mdio_oe, phy_reset_n, flash_cs_n, flash_mosi, flash_clk_user,
            reboot_n, domain_reset_pulse, link_a_retrain, link_b_retrain, creg_valid, creg_write, creg_addr,
            creg_wdata, result_credit, leds} !== 1'bx, "no unknown output after reset");

    // ARP
    build_arp(MAC_A, IP_A, DEVICE_IP);
    u_host.send_frame(1'b0);
    wait_frame(16'd0, 20000, frame);
    check(frame >= 0, "ARP reply received");
    if (frame >= 0) begin
      check(get48(frame, 0) == MAC_A && get48(frame, 6) == DEVICE_MAC, "ARP reply MAC header");
      check(get16(frame, 20) == 16'h0002 && get48(frame, 22) == DEVICE_MAC && get32(frame, 28) == DEVICE_IP
            && get48(frame, 32) == MAC_A && get32(frame, 38) == IP_A, "ARP reply fields");
      check(u_host.rx_len[frame % 256] == 60, "ARP reply padded to 60 bytes");
    end
    build_arp(MAC_A, IP_A, 32'hC0A8_0199);
    u_host.send_frame(1'b0);
    wait_frame(16'd0, 3000, frame);
    check(frame < 0, "no ARP reply for another address");

    // shell reads
    read_a(1, 16'h0000);
    check(resp_ok && resp_status == 0 && resp_data == 32'h4748_5354, "read ID register");
    read_a(2, 16'h0002);
    check(resp_ok && resp_status == 0 && resp_data == 32'd1, "read variant register");
    read_a(3, 16'h0004);
    check(resp_ok && resp_data == 32'h0000_2A01, "read link A status");
    read_a(4, 16'h0007);
    check(resp_ok && resp_data == 32'd1499, "read link B clock count");
    write_a(5, 16'h0000, 32'h1);
    check(resp_ok && resp_status == 1, "write to read-only register refused");
    read_a(6, 16'h0ABC);
    check(resp_ok && resp_status == 2, "unmapped shell address");
    read_a(7, 16'h2000);
    check(resp_ok && resp_status == 2, "address above core window");

    // core writes, reads and replay
    writes_before = u_core.writes;
    write_a(20, 16'h1004, 32'hCAFE_0001);
    check(resp_ok && resp_status == 0 && u_core.writes == writes_before + 1, "core write executed");
    read_a(21, 16'h1004);
    check(resp_ok && resp_status == 0 && resp_data == 32'hCAFE_0001, "core read back");
    write_a(20, 16'h1004, 32'hCAFE_0002);
    check(resp_ok && resp_status == 0 && u_core.writes == writes_before + 1, "write retry replayed, not executed");
    read_a(22, 16'h1004);
    check(resp_data == 32'hCAFE_0001, "register unchanged by replayed retry");
    request(MAC_B, IP_B, PORT_B, 20, 8'd2, 16'h1004, 32'hB0B0_0003);
    check(resp_ok && resp_status == 0 && u_core.writes == writes_before + 2, "second host with same tag executed");
    reads_before = u_core.reads;
    read_a(30, 16'h1004);
    check(resp_ok && resp_data == 32'hB0B0_0003, "read sees second host write");
    read_a(30, 16'h1004);
    check(resp_ok && u_core.reads == reads_before + 2, "read retry executed again");
    writes_before = u_core.writes;
    read_a(35, 16'h1004);
    write_a(35, 16'h1004, 32'hCAFE_0035);
    check(resp_ok && resp_status == 0 && u_core.writes == writes_before + 1, "write after a read with the same tag executed");
    read_a(36, 16'h0001);
    write_a(36, 16'h0011, 32'd4);
    read_a(37, 16'h0011);
    check(resp_ok && resp_data == 32'd4, "shell write after a read with the same tag executed");
    write_a(31, 16'h10FE, 32'h0);
    check(resp_ok && resp_status == 1, "core refusal passed through");
    write_a(32, 16'h10FF, 32'h0);
    check(resp_ok && resp_status == 3, "core time-out answers status 3");
    write_a(33, 16'h1005, 32'h5555_0005);
    check(resp_ok && resp_status == 0 && u_core.regs[5] == 32'h5555_0005, "core write after time-out");
    write_a(38, 16'h10FD, 32'h0);
    check(resp_ok && resp_status == 3, "late core answer times out");
    read_a(39, 16'h1005);
    check(u_core.late_answers == 1, "late core answer arrives during the next request");
    check(resp_ok && resp_status == 0 && resp_data == 32'h5555_0005, "late core answer not taken for the next request");

    // core ctrl logic in reset
    core_ctrl_in_reset = 1'b1;
    #200;
    writes_before = u_core.requests;
    write_a(34, 16'h1006, 32'h6);
    check(resp_ok && resp_status == 3 && u_core.requests == writes_before && creg_sent_in_reset == 0,
          "core in reset answers status 3 without a request");
    core_ctrl_in_reset = 1'b0;
    #200;
    write_a(34, 16'h1006, 32'h6);
    check(resp_ok && resp_status == 0 && u_core.requests == writes_before + 1, "status 3 answer was not saved");

    // bad frames
    writes_before = u_core.writes;
    build_request(MAC_A, IP_A, PORT_A, 40, 8'd2, 16'h1007, 32'h7, 1'b0);
    u_host.send_frame(1'b1);
    wait_frame(16'd18249, 5000, frame);
    check(frame < 0 && u_core.writes == writes_before, "bad FCS frame dropped");
    build_request(MAC_A, IP_A, PORT_A, 41, 8'd2, 16'h1007, 32'h7, 1'b1);
    u_host.send_frame(1'b0);
    wait_frame(16'd18249, 5000, frame);
    check(frame < 0 && u_core.writes == writes_before, "bad IP checksum dropped");

    // result datagram after a command with creg_dest
    u_core.stream_length = 100;
    u_core.stream_seed = 3;
    commands_before = u_core.commands;
    write_a(50, 16'h1000, 32'h2000_0001);
    check(resp_ok && resp_status == 0 && u_core.commands == commands_before + 1, "command executed");
    wait_frame(16'd18250, 50000, frame);
    check(frame >= 0, "result datagram received");
    if (frame >= 0) begin
      check(get48(frame, 0) == MAC_A && get32(frame, 30) == IP_A && get16(frame, 36) == PORT_A,
            "result goes to the commanding host");
      check(get16(frame, 16) == 16'd128 && ip_header_ok(frame) && get16(frame, 38) == 16'd108
            && get16(frame, 40) == 16'h0000, "result IP and UDP lengths, header checksum");
      payload_match = 1'b1;
      for (i = 0; i < 100; i = i + 1)
        if (u_host.rx_at(frame, 42 + i) != 8'(i * 7 + 3)) payload_match = 1'b0;
      check(payload_match, "result payload bytes");
    end
    write_a(50, 16'h1000, 32'h2000_0001);
    check(resp_ok && u_core.commands == commands_before + 2, "command retry with creg_replay low executed again");
    wait_frame(16'd18250, 50000, frame);
    check(frame >= 0, "second result datagram received");

    // short payload, and one longer than the ring's credit window
    u_core.stream_length = 5;
    u_core.stream_seed = 9;
    request(MAC_B, IP_B, PORT_B, 51, 8'd2, 16'h1000, 32'h2000_0001);
    wait_frame(16'd18250, 50000, frame);
    check(frame >= 0 && get48(frame, 0) == MAC_B && get16(frame, 36) == PORT_B && get16(frame, 38) == 16'd13
          && u_host.rx_len[frame % 256] == 60, "short result to new destination, padded");
    u_core.stream_length = 1472;
    u_core.stream_seed = 1;
    write_a(52, 16'h1000, 32'h2000_0001);
    wait_frame(16'd18250, 200000, frame);
    check(frame >= 0 && get16(frame, 16) == 16'd1500 && ip_header_ok(frame), "full-size result datagram");
    if (frame >= 0) begin
      payload_match = 1'b1;
      for (i = 0; i < 1472; i = i + 1)
        if (u_host.rx_at(frame, 42 + i) != 8'(i * 7 + 1)) payload_match = 1'b0;
      check(payload_match, "full-size result payload bytes");
    end
    #2000;
    check(u_core.credit_errors == 0 && u_core.credits == 32, "result credits all returned, never above 32");
    if (results_closed != results_sent) $display("result payloads: %0d in, %0d reported sent", results_closed, results_sent);
    check(results_closed == results_sent && results_sent == 4, "every result payload reported sent once");

    // tx reset in the middle of a result stream
    u_core.stream_length = 1472;
    u_core.stream_seed = 5;
    write_a(53, 16'h1000, 32'h2000_0001);
    #3000;
    cut_first = u_host.rx_count;
    @(posedge clk_tx); rst_tx = 1'b1;
    #200;
    @(posedge clk_tx); rst_tx = 1'b0;
    #3000;
    cut_last = u_host.rx_count;
    for (i = cut_first; i < cut_last; i = i + 1) u_host.rx_taken[i % 256] = 1'b1;
    wait_frame(16'd18250, 20000, frame);
    check(frame < 0, "no result datagram from a stream cut by a tx reset");
    u_core.stream_length = 300;
    u_core.stream_seed = 6;
    write_a(54, 16'h1000, 32'h2000_0001);
    check(resp_ok && resp_status == 0, "command answered after tx reset");
    wait_frame(16'd18250, 50000, frame);
    check(frame >= 0 && get16(frame, 38) == 16'd308 && ip_header_ok(frame), "result datagram after tx reset");
    if (frame >= 0) begin
      payload_match = 1'b1;
      for (i = 0; i < 300; i = i + 1)
        if (u_host.rx_at(frame, 42 + i) != 8'(i * 7 + 6)) payload_match = 1'b0;
      check(payload_match, "result payload after tx reset");
    end
    #2000;
    check(u_core.credit_errors == 0 && u_core.credits == 32, "credits after tx reset");

    // replay cache cleared by resets, tag 0 after reset
    writes_before = u_core.writes;
    write_a(0, 16'h1008, 32'h8);
    check(resp_ok && u_core.writes == writes_before + 1, "tag 0 write executed");
    write_a(0, 16'h1008, 32'h8);
    check(resp_ok && u_core.writes == writes_before + 1, "tag 0 retry replayed");
    @(posedge clk_ctrl); rst_ctrl = 1'b1;
    #200;
    @(posedge clk_ctrl); rst_ctrl = 1'b0;
    #2000;
    write_a(0, 16'h1008, 32'h8);
    check(resp_ok && u_core.writes == writes_before + 2, "tag 0 after ctrl reset executed again");
    u_core.stream_length = 40;
    sent_before = results_sent;
    u_core.start_stream = 1'b1;
    wait_frame(16'd18250, 20000, frame);
    check(frame < 0 && u_core.credits == 32, "result without a destination after ctrl reset dropped");
    check(results_sent == sent_before + 1, "a dropped result payload is reported sent");
    @(posedge clk_rx); rst_rx = 1'b1;
    #200;
    @(posedge clk_rx); rst_rx = 1'b0;
    #2000;
    write_a(0, 16'h1008, 32'h8);
    check(resp_ok && u_core.writes == writes_before + 3, "tag 0 after rx reset executed again");
    @(posedge clk_tx); rst_tx = 1'b1;
    #200;
    @(posedge clk_tx); rst_tx = 1'b0;
    #2000;
    read_a(60, 16'h0000);
    check(resp_ok && resp_data == 32'h4748_5354, "register access after tx reset");

    // requests meeting a reset
    writes_before = u_core.writes;
    @(posedge clk_ctrl); rst_ctrl = 1'b1;
    build_request(MAC_A, IP_A, PORT_A, 70, 8'd2, 16'h1009, 32'h9, 1'b0);
    u_host.send_frame(1'b0);
    #500;
    @(posedge clk_ctrl); rst_ctrl = 1'b0;
    wait_frame(16'd18249, 5000, frame);
    check(frame < 0 && u_core.writes == writes_before, "request sent during ctrl reset never runs");
    @(posedge clk_ctrl); rst_ctrl = 1'b1;
    build_request(MAC_A, IP_A, PORT_A, 71, 8'd2, 16'h1009, 32'h9, 1'b0);
    fork
      u_host.send_frame(1'b0);
      begin
        #584;
        @(posedge clk_ctrl); rst_ctrl = 1'b0;
      end
    join
    wait_frame(16'd18249, 5000, frame);
    check((frame >= 0 && u_core.writes == writes_before + 1) || (frame < 0 && u_core.writes == writes_before),
          "request ending as ctrl reset is released runs once or not at all");
    build_request(MAC_A, IP_A, PORT_A, 72, 8'd2, 16'h1009, 32'hA, 1'b0);
    fork
      u_host.send_frame(1'b0);
      begin
        #300;
        @(posedge clk_rx); rst_rx = 1'b1;
        #40;
        @(posedge clk_rx); rst_rx = 1'b0;
      end
    join
    wait_frame(16'd18249, 5000, frame);
    check(frame < 0, "frame cut by an rx reset is dropped");
    writes_before = u_core.writes;
    write_a(73, 16'h1009, 32'hB);
    check(resp_ok && resp_status == 0 && u_core.writes == writes_before + 1, "request right after rx reset");

    // domain reset pulses and retrain
    write_a(61, 16'h0008, 32'h0000_007F);
    #200;
    check(resp_ok && resp_status == 0 && domain_pulses == 1 && domain_seen == 7'h7F, "domain reset pulse");
    write_a(62, 16'h0009, 32'h0000_0002);
    #200;
    check(resp_ok && retrain_a == 0 && retrain_b == 1, "link B retrain pulse");

    // flash identification, program and read back
    flash_command(32'h9F00_0000, 9'd3);
    check(resp_ok && resp_status == 0, "flash read ID accepted");
    flash_wait_idle;
    read_a(next_tag, 16'h0020); next_tag = next_tag + 1;
    check(resp_ok && resp_data == 32'hEF40_1800, "flash ID in page buffer");
    write_a(next_tag, 16'h0020, 32'h0102_0304); next_tag = next_tag + 1;
    write_a(next_tag, 16'h0021, 32'hA5A6_A7A8); next_tag = next_tag + 1;
    flash_command(32'h0600_0000, 9'd0);
    flash_wait_idle;
    flash_command(32'h0200_1000, 9'd8);
    check(resp_ok && resp_status == 0, "page program accepted");
    read_a(next_tag, 16'h0012); next_tag = next_tag + 1;
    check(resp_data[0] == 1'b1, "flash busy while the program runs");
    flash_wait_idle;
    check(u_flash.mem[24'h001000] == 8'h01 && u_flash.mem[24'h001007] == 8'hA8, "flash programmed");
    write_a(next_tag, 16'h0020, 32'h0); next_tag = next_tag + 1;
    flash_command(32'h0300_1002, 9'd5);
    flash_wait_idle;
    read_a(next_tag, 16'h0020); next_tag = next_tag + 1;
    check(resp_data == 32'h0304_A5A6, "flash read back word 0");
    read_a(next_tag, 16'h0021); next_tag = next_tag + 1;
    check(resp_data == 32'hA700_0000, "flash read back partial word");

    // flash refusals
    flash_command(32'h0600_0000, 9'd0);
    flash_wait_idle;
    flash_before = u_flash.commands;
    flash_command(32'h0280_0000, 9'd16);
    check(resp_status == 1, "program at 0x800000 refused");
    read_a(next_tag, 16'h0012); next_tag = next_tag + 1;
    check(resp_data[1:0] == 2'b10, "flash status shows refused");
    flash_command(32'h027F_FF80, 9'd256);
    check(resp_status == 1, "program running into the golden range refused");
    flash_command(32'hD880_0000, 9'd0);
    check(resp_status == 1, "64K erase at 0x800000 refused");
    flash_command(32'h20FF_F000, 9'd0);
    check(resp_status == 1, "4K erase in the top sector refused");
    flash_command(32'h03FF_FFF8, 9'd16);
    check(resp_status == 1, "read past 16 MB (0x1000000 wrap) refused");
    flash_command(32'hC700_0000, 9'd0);
    check(resp_status == 1, "chip erase 0xC7 refused");
    flash_command(32'h0100_0000, 9'd1);
    check(resp_status == 1, "status register write 0x01 refused");
    write_a(next_tag, 16'h0011, 32'd257); next_tag = next_tag + 1;
    check(resp_status == 1, "flash length above 256 refused");
    check(u_flash.commands == flash_before, "no refused command reached the flash");
    flash_command(32'h03FF_FFF0, 9'd16);
    check(resp_status == 0, "read of the last 16 bytes accepted");
    flash_wait_idle;
    read_a(next_tag, 16'h0012); next_tag = next_tag + 1;
    check(resp_data[1:0] == 2'b00, "refused flag cleared by an accepted command");

    // reboot refused while busy
    flash_command(32'h0600_0000, 9'd0);
    flash_wait_idle;
    flash_command(32'h2001_0000, 9'd0);
    check(resp_status == 0, "4K erase below golden accepted");
    write_a(next_tag, 16'h0060, 32'h0000_5A00); next_tag = next_tag + 1;
    check(resp_ok && resp_status == 1 && reboot_pulses == 0, "reboot refused while the erase runs");
    flash_wait_idle;
    check(u_flash.erases >= 1, "erase reached the flash");
    write_a(next_tag, 16'h0060, 32'h0000_5A01); next_tag = next_tag + 1;
    check(resp_status == 1, "reboot naming the other image refused");
    write_a(next_tag, 16'h0060, 32'h0000_A500); next_tag = next_tag + 1;
    check(resp_status == 1, "reboot with a wrong key refused");
    #2000;
    check(reboot_pulses == 0 && reboot_n == 1'b1, "no reboot pulse after refusals");
    write_a(next_tag, 16'h0060, 32'h0000_5A00); next_tag = next_tag + 1;
    check(resp_status == 0, "reboot accepted when idle");
    #3000;
    check(reboot_pulses == 1 && reboot_low_cycles == 16, "reboot pulse of the set length");
    check(u_flash.violations == 0, "flash model saw no protected or unknown command");

    // ctrl reset during an erase keeps the controller busy until the flash is done
    flash_command(32'h0600_0000, 9'd0);
    flash_wait_idle;
    flash_command(32'h2002_0000, 9'd0);
    check(resp_status == 0, "second erase accepted");
    #1000;
    @(posedge clk_ctrl); rst_ctrl = 1'b1;
    #200;
    @(posedge clk_ctrl); rst_ctrl = 1'b0;
    #2000;
    read_a(next_tag, 16'h0012); next_tag = next_tag + 1;
    check(resp_ok && resp_data[0] == 1'b1, "flash busy after ctrl reset while the erase runs");
    write_a(next_tag, 16'h0060, 32'h0000_5A00); next_tag = next_tag + 1;
    check(resp_status == 1 && reboot_pulses == 1, "reboot refused after ctrl reset during an erase");
    flash_wait_idle;
    check(resp_data[0] == 1'b0, "flash idle once the erase ends");

    // MDIO
    write_a(next_tag, 16'h0070, {2'b01, 2'b01, 5'd1, 5'd4, 2'b10, 16'hBEEF}); next_tag = next_tag + 1;
    check(resp_status == 0, "MDIO write accepted");
    #40000;
    check(u_phy.writes == 1 && u_phy.regs[4] == 16'hBEEF && u_phy.errors == 0, "MDIO write reached the PHY");
    write_a(next_tag, 16'h0070, {2'b01, 2'b10, 5'd1, 5'd2, 2'b10, 16'h0}); next_tag = next_tag + 1;
    #40000;
    read_a(next_tag, 16'h0071); next_tag = next_tag + 1;
    check(u_phy.reads == 1 && resp_data[15:0] == 16'h7942 && resp_data[31] == 1'b0, "MDIO read data");
    check(phy_reset_n == 1'b1, "PHY reset released");

    check(u_host.rx_bad_framing == 0, "transmit preamble and SFD");
    // only a frame cut by the tx reset may carry a bad FCS
    for (i = 0; i < u_host.rx_count; i = i + 1)
      if (!u_host.rx_good[i % 256] && !(i >= cut_first && i < cut_last)) begin
        failed = failed + 1;
        $display("FAIL: frame %0d has a bad FCS", i);
      end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish(0);
  end

  initial begin
    #5_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
