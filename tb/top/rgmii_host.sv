// RGMII host: ARP, UDP register requests, responses and result datagrams
`timescale 1ns / 1ps

// The host plays the PHY side of the RGMII port. It sends frames on RXC with
// the data centred between clock edges (a PHY with its own receive delay)
// and samples the transmit side on TXC, which the device drives at 90 degrees.
module rgmii_host (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] HOST_IP   = {8'd192, 8'd168, 8'd1, 8'd10};
  localparam logic [15:0] HOST_PORT = 16'd40000;

  // Host b is a second machine with its own MAC, address and port. It never
  // sends ARP, because the device answers every request to its source.
  localparam logic [47:0] SECOND_MAC  = 48'h02_00_00_00_00_0B;
  localparam logic [31:0] SECOND_IP   = {8'd192, 8'd168, 8'd1, 8'd11};
  localparam logic [15:0] SECOND_PORT = 16'd40001;

  function automatic logic [47:0] host_mac(int host);
    return host == 0 ? HOST_MAC : SECOND_MAC;
  endfunction

  function automatic logic [31:0] host_ip(int host);
    return host == 0 ? HOST_IP : SECOND_IP;
  endfunction

  function automatic logic [15:0] host_port(int host);
    return host == 0 ? HOST_PORT : SECOND_PORT;
  endfunction

  function automatic string host_name(int host);
    return host == 0 ? "a" : "b";
  endfunction

  real rx_half;
  real rx_ppm;

  byte unsigned tx_queue [$];
  logic [47:0]  device_mac;
  int           ip_ident;

  int           responses_seen;
  int           results_seen;
  int           series_done;
  int           arp_seen;
  logic [15:0]  awaited_tag;
  int           awaited_host;
  bit           awaited_done;
  real          response_time;
  logic [7:0]   response_status;
  logic [31:0]  response_data;

  task automatic log_line(string text);
    $fdisplay(tb_top.observed_fd, "%s", text);
  endtask

  // Frames are built in tx_frame and taken apart in rx_frame. Both stay at
  // module level because Icarus passes no queue to a task or function.
  byte unsigned tx_frame [$];
  byte unsigned rx_frame [$];

  // Ethernet FCS, reflected CRC-32, one byte at a time
  function automatic logic [31:0] fcs_step(logic [31:0] crc, byte unsigned value);
    crc = crc ^ {24'h0, value};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // Receive clock toward the device. Edges are placed from an absolute
  // count, because a ppm offset is lost when each half period is rounded to 1 ps.
  initial begin
    real    start;
    longint edges;
    if (!$value$plusargs("host_ppm=%f", rx_ppm)) rx_ppm = 0.0;
    rx_half = 4.0 / (1.0 + rx_ppm * 1.0e-6);
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    start  = 3.3;
    edges  = 0;
    forever begin
      edges++;
      #(start + real'(edges) * rx_half - $realtime) rxc = ~rxc;
    end
  end

  // each byte goes out low nibble first, set up 2 ns before the rising edge
  initial begin
    byte unsigned value;
    bit           active;
    forever begin
      @(negedge rxc);
      #(rx_half / 2.0);
      active = tx_queue.size() > 0;
      value  = active ? tx_queue.pop_front() : 8'h00;
      rx_ctl = active;
      rxd    = value[3:0];
      @(posedge rxc);
      #(rx_half / 2.0);
      rxd    = value[7:4];
    end
  end

  task automatic send_frame();
    byte unsigned wire_bytes [$];
    logic [31:0]  fcs;
    while (tx_frame.size() < 60) tx_frame.push_back(8'h00);
    fcs = 32'hFFFF_FFFF;
    foreach (tx_frame[i]) fcs = fcs_step(fcs, tx_frame[i]);
    fcs = ~fcs;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (tx_frame[i]) wire_bytes.push_back(tx_frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
    tx_frame.delete();

    // wait for the line, then keep an interframe gap of 12 bytes
    while (tx_queue.size() != 0) @(posedge rxc);
    repeat (14) @(posedge rxc);
    foreach (wire_bytes[i]) tx_queue.push_back(wire_bytes[i]);
  endtask

  task automatic push_bytes(input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) tx_frame.push_back(value[8 * i +: 8]);
  endtask

  task automatic send_arp_request();
    push_bytes(48'hFFFF_FFFF_FFFF, 6);
    push_bytes(HOST_MAC, 6);
    push_bytes(16'h0806, 2);
    push_bytes(64'h0001_0800_0604_0001, 8);
    push_bytes(HOST_MAC, 6);
    push_bytes(HOST_IP, 4);
    push_bytes(48'h0, 6);
    push_bytes(gisors_pkg::DEVICE_IP, 4);
    send_frame();
  endtask

  task automatic send_request(logic [15:0] tag, logic [7:0] op, logic [15:0] addr, logic [31:0] data);
    send_request_from(0, tag, op, addr, data);
  endtask

  task automatic send_request_from(int host, logic [15:0] tag, logic [7:0] op, logic [15:0] addr,
                                   logic [31:0] data);
    logic [31:0]  sum;
    push_bytes(device_mac, 6);
    push_bytes(host_mac(host), 6);
    push_bytes(16'h0800, 2);

    // IPv4 header, 20 bytes
    push_bytes(16'h4500, 2);
    push_bytes(16'd40, 2);
    push_bytes(ip_ident[15:0], 2);
    push_bytes(16'h4000, 2);
    push_bytes(16'h4011, 2);
    push_bytes(16'h0000, 2);
    push_bytes(host_ip(host), 4);
    push_bytes(gisors_pkg::DEVICE_IP, 4);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {tx_frame[i], tx_frame[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    tx_frame[24] = ~sum[15:8];
    tx_frame[25] = ~sum[7:0];
    ip_ident++;

    // UDP header without checksum, then the request
    push_bytes(host_port(host), 2);
    push_bytes(gisors_pkg::REGISTER_PORT, 2);
    push_bytes(16'd20, 2);
    push_bytes(16'h0000, 2);
    push_bytes(gisors_pkg::REQUEST_MAGIC, 2);
    push_bytes(tag, 2);
    push_bytes({op, 8'h00}, 2);
    push_bytes(addr, 2);
    push_bytes(data, 4);

    send_frame();
  endtask

  // frames from the device
  task automatic parse_frame();
    int           length;
    int           ihl;
    int           udp_length;
    logic [15:0]  ether_type;
    logic [15:0]  source_port;
    logic [15:0]  dest_port;
    logic [31:0]  fcs;
    logic [31:0]  received_fcs;
    logic [31:0]  sum;
    logic [7:0]   version_ihl;
    logic [47:0]  dest_mac;
    int           host;
    string        hex;

    // preamble and start of frame
    length = rx_frame.size();
    if (length < 8 + 64 || rx_frame[7] != 8'hD5) begin
      log_line($sformatf("error host short or bad preamble, %0d bytes", length));
      return;
    end
    for (int i = 0; i < 7; i++) void'(rx_frame.pop_front());
    void'(rx_frame.pop_front());
    length = rx_frame.size();

    fcs = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) fcs = fcs_step(fcs, rx_frame[i]);
    fcs = ~fcs;
    received_fcs = {rx_frame[length - 1], rx_frame[length - 2], rx_frame[length - 3], rx_frame[length - 4]};
    // A tx reset can also stop the frame without TX_ER, which leaves it short
    // with a wrong FCS.
    if (fcs != received_fcs && cut_by_tx_reset()) begin
      log_line($sformatf("note host frame of %0d bytes cut short by a tx reset %0t", length, $time));
      return;
    end
    if (fcs != received_fcs) begin
      hex = "";
      for (int i = 0; i < length; i++) hex = {hex, $sformatf("%02h", rx_frame[i])};
      log_line($sformatf("error host fcs %08h expected %08h, frame %s", received_fcs, fcs, hex));
      return;
    end
    dest_mac = {rx_frame[0], rx_frame[1], rx_frame[2], rx_frame[3], rx_frame[4], rx_frame[5]};
    if (dest_mac != HOST_MAC && dest_mac != SECOND_MAC) begin
      log_line("error host frame not addressed to host");
      return;
    end
    host = dest_mac == HOST_MAC ? 0 : 1;
    ether_type = {rx_frame[12], rx_frame[13]};

    if (ether_type == 16'h0806 && host != 0) begin
      log_line("error host ARP frame sent to host b, which never asked");
      return;
    end
    if (ether_type == 16'h0806) begin
      if ({rx_frame[20], rx_frame[21]} != 16'h0002
          || {rx_frame[28], rx_frame[29], rx_frame[30], rx_frame[31]} != gisors_pkg::DEVICE_IP
          || {rx_frame[38], rx_frame[39], rx_frame[40], rx_frame[41]} != HOST_IP) begin
        log_line("error host bad arp reply");
        return;
      end
      device_mac = {rx_frame[22], rx_frame[23], rx_frame[24], rx_frame[25], rx_frame[26], rx_frame[27]};
      log_line($sformatf("arp %012h", device_mac));
      arp_seen++;
      return;
    end

    if (ether_type != 16'h0800) begin
      log_line($sformatf("error host ethertype %04h", ether_type));
      return;
    end

    // IPv4 and UDP checks
    version_ihl = rx_frame[14];
    ihl = 4 * version_ihl[3:0];
    if (version_ihl[7:4] != 4 || ihl != 20 || rx_frame[23] != 8'd17) begin
      log_line("error host not an IPv4 UDP datagram without options");
      return;
    end
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {rx_frame[i], rx_frame[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF) begin
      log_line("error host IPv4 header checksum");
      return;
    end
    if ({rx_frame[30], rx_frame[31], rx_frame[32], rx_frame[33]} != host_ip(host)
        || {rx_frame[26], rx_frame[27], rx_frame[28], rx_frame[29]} != gisors_pkg::DEVICE_IP) begin
      log_line("error host IPv4 addresses");
      return;
    end
    if ({rx_frame[16], rx_frame[17]} + 14 > length - 4) begin
      log_line("error host IPv4 total length");
      return;
    end
    source_port = {rx_frame[34], rx_frame[35]};
    dest_port   = {rx_frame[36], rx_frame[37]};
    udp_length  = {rx_frame[38], rx_frame[39]};
    if (dest_port != host_port(host) || udp_length < 8 || udp_length + 20 != {rx_frame[16], rx_frame[17]}) begin
      log_line("error host UDP ports or length");
      return;
    end

    hex = "";
    for (int i = 42; i < 34 + udp_length; i++) hex = {hex, $sformatf("%02h", rx_frame[i])};

    if (source_port == gisors_pkg::REGISTER_PORT) begin
      if (udp_length != 20 || {rx_frame[42], rx_frame[43]} != gisors_pkg::REQUEST_MAGIC) begin
        log_line($sformatf("error host bad response %s", hex));
        return;
      end
      log_line($sformatf("reply %04h %02h %02h %04h %08h %0t %s", {rx_frame[44], rx_frame[45]}, rx_frame[46],
                         rx_frame[47], {rx_frame[48], rx_frame[49]}, {rx_frame[50], rx_frame[51], rx_frame[52], rx_frame[53]},
                         $time, host_name(host)));
      responses_seen++;
      if ({rx_frame[44], rx_frame[45]} == awaited_tag && host == awaited_host && !awaited_done) begin
        response_status = rx_frame[47];
        response_data   = {rx_frame[50], rx_frame[51], rx_frame[52], rx_frame[53]};
        response_time   = $realtime;
        awaited_done    = 1'b1;
      end
    end else if (source_port == gisors_pkg::RESULT_PORT) begin
      log_line($sformatf("payload %0t %s %s", $time, host_name(host), hex));
      results_seen++;
      if (udp_length >= 24 && {rx_frame[54], rx_frame[55]} == {rx_frame[56], rx_frame[57]} - 16'd1) series_done++;
    end else begin
      log_line($sformatf("error host source port %0d", source_port));
    end
  endtask

  // transmit side of the device, sampled on TXC
  bit  unknown_reported = 1'b0;
  bit  frame_cut        = 1'b0;
  real frame_start      = 0.0;

  // A tx reset may end the frame on the wire with TX_ER, which the PHY turns
  // into a bad frame. Only a frame that a tx reset struck is let through.
  function automatic bit cut_by_tx_reset();
    return tb_top.reset_rises[5] > 0 && tb_top.reset_rise_time[5] >= frame_start - 100.0;
  endfunction

  initial begin
    logic [3:0]   low;
    logic         enable;
    logic         error_bit;
    forever begin
      @(posedge txc);
      low    = txd;
      enable = tx_ctl;
      @(negedge txc);
      error_bit = tx_ctl ^ enable;
      if ((^{low, txd, enable, tx_ctl}) === 1'bx) begin
        if (tb_top.device_up && !unknown_reported)
          log_line($sformatf("error host unknown value on the RGMII transmit pins %0t", $time));
        unknown_reported = tb_top.device_up;
      end else if (enable === 1'b1) begin
        if (rx_frame.size() == 0) frame_start = $realtime;
        if (error_bit && cut_by_tx_reset()) frame_cut = 1'b1;
        else if (error_bit)                 log_line("error host TX_ER asserted");
        rx_frame.push_back({txd, low});
      end else if (rx_frame.size() > 0 && frame_cut) begin
        log_line($sformatf("note host frame of %0d bytes cut by a tx reset %0t", rx_frame.size(), $time));
        frame_cut = 1'b0;
        rx_frame.delete();
      end else if (rx_frame.size() > 0) begin
        parse_frame();
        rx_frame.delete();
      end
    end
  end

  // one request, answered or timed out; status 256 marks no answer
  task automatic request(input logic [15:0] tag, input logic [7:0] op, input logic [15:0] addr,
                         input logic [31:0] data, output int status, output logic [31:0] rdata);
    request_from(0, tag, op, addr, data, status, rdata);
  endtask

  task automatic request_from(input int host, input logic [15:0] tag, input logic [7:0] op, input logic [15:0] addr,
                              input logic [31:0] data, output int status, output logic [31:0] rdata);
    awaited_tag  = tag;
    awaited_host = host;
    awaited_done = 1'b0;
    log_line($sformatf("request %04h %02h %04h %08h %0t %s", tag, op, addr, data, $time, host_name(host)));
    send_request_from(host, tag, op, addr, data);
    for (int waited = 0; waited < 100_000 && !awaited_done; waited += 50) #50;
    if (awaited_done) begin
      status = response_status;
      rdata  = response_data;
    end else begin
      status = 256;
      rdata  = 0;
      log_line($sformatf("timeout response %04h %0t", tag, $time));
    end
  endtask

  // back-to-back reads of one register, not awaited, to keep the receive
  // line busy across a reset
  task automatic send_filler(int count, logic [15:0] addr);
    for (int i = 0; i < count; i++) begin
      log_line($sformatf("request %04h 01 %04h 00000000 %0t", 16'hD000 | 16'(i), addr, $time));
      send_request(16'hD000 | 16'(i), 8'd1, addr, 32'h0);
    end
  endtask

  task automatic arp(output bit answered);
    int previous_count;
    answered = 1'b0;
    for (int attempt = 0; attempt < 40 && !answered; attempt++) begin
      previous_count = arp_seen;
      send_arp_request();
      for (int waited = 0; waited < 20_000 && arp_seen == previous_count; waited += 50) #50;
      answered = arp_seen > previous_count;
    end
  endtask

  initial begin
    device_mac     = gisors_pkg::DEVICE_MAC;
    ip_ident       = 1;
    responses_seen = 0;
    results_seen   = 0;
    series_done    = 0;
    arp_seen       = 0;
    awaited_host   = 0;
    awaited_done   = 1'b0;
  end

endmodule
