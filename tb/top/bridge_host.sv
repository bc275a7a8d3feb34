// RGMII host driven from a UDP socket on 127.0.0.1
`timescale 1ns / 1ps

module bridge_host #(
  parameter real POLL_NS = 250.0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  import "DPI-C" function int    udp_bridge_open(input int port);
  import "DPI-C" function int    udp_bridge_receive();
  import "DPI-C" function int    udp_bridge_byte(input int index);
  import "DPI-C" function int    udp_bridge_peer_port();
  import "DPI-C" function void   udp_bridge_put(input int index, input int value);
  import "DPI-C" function int    udp_bridge_send(input int length);
  import "DPI-C" function string udp_bridge_note();
  import "DPI-C" function void   udp_bridge_close();
  import "DPI-C" function int    udp_bridge_faults(input string spec, input string log_path);
  import "DPI-C" function int    udp_bridge_tick(input real now_ns);

  localparam logic [15:0] HOST_PORT    = 16'd40000;
  localparam logic [15:0] CORE_COMMAND = 16'h1000;
  localparam logic [3:0]  SWAP         = 4'd1;

  rgmii_host host (
    .rxc    (rxc),
    .rx_ctl (rx_ctl),
    .rxd    (rxd),
    .txc    (txc),
    .tx_ctl (tx_ctl),
    .txd    (txd)
  );

  bit          serving            = 1'b0;
  bit          stop_serving       = 1'b0;
  int          forwarded_requests = 0;
  int          forwarded_payloads = 0;
  int          swaps_accepted     = 0;
  logic [31:0] command_of_tag [logic [15:0]];

  task automatic log_line(string text);
    $fdisplay(tb_top.observed_fd, "%s", text);
  endtask

  // device to socket: a tap on the transmit pins, apart from the host model's
  // own receiver, which still checks and logs every frame
  byte unsigned frame [$];
  real          frame_start;
  real          frame_end;

  task automatic take_frame();
    int          length;
    int          udp_length;
    int          status;
    logic [31:0] fcs;
    logic [15:0] source_port;
    logic [15:0] tag;

    length = frame.size();
    if (length < 8 + 64 || frame[7] != 8'hD5) return;
    for (int i = 0; i < 8; i++) void'(frame.pop_front());
    length = frame.size();
    fcs = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) fcs = host.fcs_step(fcs, frame[i]);
    if (~fcs != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]}) return;
    if ({frame[12], frame[13]} != 16'h0800 || frame[14] != 8'h45 || frame[23] != 8'd17) return;
    if ({frame[36], frame[37]} != HOST_PORT) return;
    source_port = {frame[34], frame[35]};
    udp_length  = {frame[38], frame[39]};
    if (udp_length < 8 || 34 + udp_length > length - 4) return;

    // the host program learns of an accepted SWAP from this answer, so the
    // testbench learns of it here too
    if (source_port == gisors_pkg::REGISTER_PORT && udp_length == 20) begin
      tag = {frame[44], frame[45]};
      log_line($sformatf("pin response %04h %02h %02h %04h %0.1f %0.1f", tag, frame[46], frame[47],
                         {frame[48], frame[49]}, frame_start, frame_end));
      if (command_of_tag.exists(tag)) begin
        if (frame[47] == 8'd0 && command_of_tag[tag][31:28] == SWAP) begin
          swaps_accepted++;
          log_line($sformatf("bridge swap %0d accepted %0t", command_of_tag[tag][15:0], $time));
        end
        command_of_tag.delete(tag);
      end
    end

    for (int i = 42; i < 34 + udp_length; i++) udp_bridge_put(i - 42, frame[i]);
    void'(udp_bridge_tick($realtime));
    status = udp_bridge_send(udp_length - 8);
    if (status < 0) log_line($sformatf("error bridge send: %s", udp_bridge_note()));
    else if (status == 0) forwarded_payloads++;
  endtask

  initial begin
    logic [3:0] low;
    logic       enable;
    forever begin
      @(posedge txc);
      low    = txd;
      enable = tx_ctl;
      @(negedge txc);
      if (enable === 1'b1) begin
        if (frame.size() == 0) frame_start = $realtime;
        frame_end = $realtime;
        frame.push_back({txd, low});
      end else if (frame.size() > 0) begin
        if (serving) take_frame();
        frame.delete();
      end
    end
  end

  // Register requests at the receive pins, so that the runner can time the
  // device from pin to pin. The host model sets each nibble a quarter period
  // ahead of the edge that samples it.
  byte unsigned request_frame [$];
  real          request_start;
  real          request_end;

  task automatic note_request();
    if (request_frame.size() != 8 + 64 || request_frame[7] != 8'hD5) return;
    for (int i = 0; i < 8; i++) void'(request_frame.pop_front());
    if ({request_frame[12], request_frame[13]} != 16'h0800 || request_frame[23] != 8'd17) return;
    if ({request_frame[36], request_frame[37]} != gisors_pkg::REGISTER_PORT) return;
    if ({request_frame[42], request_frame[43]} != gisors_pkg::REQUEST_MAGIC) return;
    log_line($sformatf("pin request %04h %02h %04h %02h%02h%02h%02h %0.1f %0.1f",
                       {request_frame[44], request_frame[45]}, request_frame[46],
                       {request_frame[48], request_frame[49]}, request_frame[50], request_frame[51],
                       request_frame[52], request_frame[53], request_start, request_end));
  endtask

  initial begin
    logic [3:0] low;
    logic       enable;
    forever begin
      @(posedge rxc);
      low    = rxd;
      enable = rx_ctl;
      @(negedge rxc);
      if (enable === 1'b1) begin
        if (request_frame.size() == 0) request_start = $realtime;
        request_end = $realtime;
        request_frame.push_back({rxd, low});
      end else if (request_frame.size() > 0) begin
        if (serving) note_request();
        request_frame.delete();
      end
    end
  end

  // socket to device
  task automatic forward(int length);
    logic [15:0] tag;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;

    if (length != 12 || {8'(udp_bridge_byte(0)), 8'(udp_bridge_byte(1))} != gisors_pkg::REQUEST_MAGIC
        || udp_bridge_byte(5) != 0) begin
      log_line($sformatf("error bridge datagram of %0d bytes from port %0d is not a register request %0t",
                         length, udp_bridge_peer_port(), $time));
      return;
    end
    tag  = {8'(udp_bridge_byte(2)), 8'(udp_bridge_byte(3))};
    op   = 8'(udp_bridge_byte(4));
    addr = {8'(udp_bridge_byte(6)), 8'(udp_bridge_byte(7))};
    data = {8'(udp_bridge_byte(8)), 8'(udp_bridge_byte(9)), 8'(udp_bridge_byte(10)), 8'(udp_bridge_byte(11))};
    if (op == 8'd2 && addr == CORE_COMMAND) command_of_tag[tag] = data;
    log_line($sformatf("bridge request %04h %02h %04h %08h %0t %0d", tag, op, addr, data, $time,
                       udp_bridge_peer_port()));
    forwarded_requests++;
    host.send_request(tag, op, addr, data);
  endtask

  // Opens the socket and reports its port, 0 asks for any free port. A
  // fault schedule in +bridge_faults starts only when the runner asks for it.
  task automatic start(input int port, output int bound);
    string spec;
    string fault_log;
    if ($value$plusargs("bridge_faults=%s", spec)) begin
      if (!$value$plusargs("bridge_log=%s", fault_log)) fault_log = "bridge.log";
      if (udp_bridge_faults(spec, fault_log) != 0) begin
        log_line($sformatf("error bridge faults: %s", udp_bridge_note()));
        bound = -1;
        return;
      end
      log_line($sformatf("bridge faults %s", spec));
    end
    bound = udp_bridge_open(port);
    if (bound < 0) begin
      log_line($sformatf("error bridge socket: %s", udp_bridge_note()));
      return;
    end
    serving = 1'b1;
  endtask

  // Serves the socket until the stop word arrives, the socket fails or the
  // bench sets stop_serving. The simulation runs on between datagrams, so the
  // host program's wall-clock time-outs work as they would against a board.
  task automatic serve();
    int length;
    forever begin
      #(POLL_NS);
      if (stop_serving) break;
      if (udp_bridge_tick($realtime) != 0) begin
        log_line($sformatf("error bridge release: %s", udp_bridge_note()));
        break;
      end
      length = udp_bridge_receive();
      if (length == -2) break;
      if (length == -1) begin
        log_line($sformatf("error bridge receive: %s", udp_bridge_note()));
        break;
      end
      if (length > 0) forward(length);
    end
    serving = 1'b0;
    udp_bridge_close();
    log_line($sformatf("bridge closed %0t, %0d requests and %0d payloads forwarded", $time,
                       forwarded_requests, forwarded_payloads));
  endtask

endmodule
