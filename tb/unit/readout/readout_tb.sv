// Readout, readout FIFO and result framer against bank models; payloads go to a file for compare.py
module readout_tb;
  import gisors_pkg::*;

  parameter int    VARIANT  = VARIANT_COUNT;
  parameter string OBSERVED = "observed.txt";

  localparam int ADDR_BITS = addr_bits(VARIANT);
  localparam int WORD_BITS = VARIANT == VARIANT_SUM ? 108 : 36;
  localparam int BINS      = 1 << bin_bits(VARIANT);
  localparam int DEPTH     = 1 << ADDR_BITS;

  // bin 93.75 MHz, tx 125 MHz
  logic clk_bin = 1'b0, clk_tx = 1'b0;
  always #5.333 clk_bin = ~clk_bin;
  always #4 clk_tx = ~clk_tx;

  logic rst_bin = 1'b1, rst_tx = 1'b1, ctrl_rst = 1'b0;
  logic bin_rst_at_tx, tx_rst_at_bin;

  reset_sync u_tx_rst_at_bin (.clk(clk_bin), .rst_in(rst_tx), .rst_out(tx_rst_at_bin));
  reset_sync u_bin_rst_at_tx (.clk(clk_tx), .rst_in(rst_bin), .rst_out(bin_rst_at_tx));

  // readout
  logic        cmd_valid = 1'b0, cmd_epoch = 1'b0, cmd_recover = 1'b0;
  logic [1:0]  cmd_kind = '0;
  logic [15:0] cmd_batch = '0, cmd_first = '0, cmd_count = '0;
  logic        done_valid, done_abandoned, done_ready;
  logic [1:0]  done_kind;
  logic        ret_table, load_valid, load_epoch, load_recover;
  logic [BANKS-1:0] ret_rd_en, ret_rd_valid, ret_clr_en, init_busy;
  logic [BANKS-1:0][1:0] live_tables = '0;
  logic [ADDR_BITS-1:0] ret_rd_addr, ret_clr_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] ret_rd_data;
  logic        fifo_wr_en, fifo_wr_full, fifo_rd_en, fifo_rd_empty, fifo_rd_valid;
  logic [71:0] fifo_wr_data, fifo_rd_data;
  logic [9:0]  fifo_wr_used, fifo_rd_avail;

  readout #(.VARIANT(VARIANT)) dut_readout (
    .clk(clk_bin), .rst(rst_bin), .ctrl_rst, .tx_rst(tx_rst_at_bin),
    .cmd_valid, .cmd_kind, .cmd_epoch, .cmd_recover, .cmd_batch, .cmd_first, .cmd_count,
    .done_valid, .done_kind, .done_abandoned, .done_ready, .sent_valid, .sent_tag, .framer_busy,
    .ret_table, .ret_rd_en, .ret_rd_addr, .ret_rd_data, .ret_rd_valid, .ret_clr_en, .ret_clr_addr,
    .load_valid, .load_epoch, .load_recover, .init_busy, .live_tables,
    .fifo_wr_en, .fifo_wr_data, .fifo_wr_full, .fifo_wr_used
  );

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) u_fifo (
    .wr_clk(clk_bin), .wr_rst(rst_bin), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full), .wr_used(fifo_wr_used),
    .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(fifo_rd_en), .rd_empty(fifo_rd_empty),
    .rd_data(fifo_rd_data), .rd_valid(fifo_rd_valid), .rd_avail(fifo_rd_avail)
  );

  logic       result_valid, result_last, result_credit = 1'b0, result_sent = 1'b0;
  logic [7:0] result_data;
  logic       sent_valid_tx, sent_ready_tx, sent_valid;
  logic [3:0] sent_tag_tx, sent_tag;
  logic       framer_busy_tx, framer_busy;

  sync_bit u_framer_busy (.clk(clk_bin), .rst(rst_bin), .d(framer_busy_tx), .q(framer_busy));

  result_framer #(.VARIANT(VARIANT)) dut_framer (
    .clk(clk_tx), .rst(rst_tx), .bin_rst(bin_rst_at_tx),
    .fifo_rd_en, .fifo_rd_data, .fifo_rd_valid, .fifo_rd_empty,
    .result_valid, .result_data, .result_last, .result_credit, .result_sent,
    .read_sent_valid(sent_valid_tx), .read_sent_tag(sent_tag_tx), .read_sent_ready(sent_ready_tx),
    .busy(framer_busy_tx)
  );

  cdc_handshake #(.WIDTH(4)) u_read_sent (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_valid(sent_valid_tx), .src_data(sent_tag_tx),
    .src_ready(sent_ready_tx),
    .dst_clk(clk_bin), .dst_rst(rst_bin), .dst_valid(sent_valid), .dst_data(sent_tag)
  );

  // port stages as in the core, two on the way to the banks and one back
  typedef struct packed {
    logic                 table_sel;
    logic                 load;
    logic [BANKS-1:0]     rd_en, clr_en;
    logic [ADDR_BITS-1:0] rd_addr, clr_addr;
  } port_t;

  port_t port [2];
  logic [BANKS-1:0][WORD_BITS-1:0] bank_rd_data;
  logic [BANKS-1:0] bank_rd_valid;
  logic bank_init_busy;

  always @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      port[0]      <= '0;
      port[1]      <= '0;
      ret_rd_valid <= '0;
      init_busy    <= '1;
    end else begin
      port[0]      <= '{ret_table, load_valid, ret_rd_en, ret_clr_en, ret_rd_addr, ret_clr_addr};
      port[1]      <= port[0];
      ret_rd_valid <= bank_rd_valid;
      ret_rd_data  <= bank_rd_data;
      init_busy    <= {BANKS{bank_init_busy}};
    end

  // bank models: two-cycle read latency, init clear after reset
  logic [WORD_BITS-1:0] table_mem [BANKS][2][DEPTH];
  logic [BANKS-1:0][WORD_BITS-1:0] read_stage;
  logic [BANKS-1:0] read_stage_valid;
  int init_left;
  int clash = 0;
  logic load_seen = 1'b0;

  always @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      init_left        <= 100;
      read_stage_valid <= '0;
      bank_rd_valid    <= '0;
    end else begin
      if (init_left != 0) init_left <= init_left - 1;
      if (port[1].load) load_seen <= 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        read_stage_valid[b] <= port[1].rd_en[b];
        if (port[1].rd_en[b]) read_stage[b] <= table_mem[b][port[1].table_sel][port[1].rd_addr];
        bank_rd_valid[b] <= read_stage_valid[b];
        bank_rd_data[b]  <= read_stage[b];
        if (port[1].clr_en[b]) table_mem[b][port[1].table_sel][port[1].clr_addr] = '0;
        if (port[1].rd_en[b] && port[1].clr_en[b] && port[1].rd_addr == port[1].clr_addr) clash++;
      end
    end

  assign bank_init_busy = init_left != 0;

  // the same value function as compare.py
  function automatic logic [WORD_BITS-1:0] value_of(int index);
    logic [63:0] count, sum;
    count = (64'(index) * 64'h9E37_79B1 + 64'h1_2345) & 64'h0000_000F_FFFF_FFFF;
    sum   = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'd7;
    if (VARIANT == VARIANT_SUM) return WORD_BITS'({8'd0, sum, count[35:0]});
    else                        return WORD_BITS'(count[35:0]);
  endfunction

  task automatic fill(input logic which);
    for (int index = 0; index < BINS; index++) table_mem[index % BANKS][which][index / BANKS] = value_of(index);
  endtask

  function automatic int zero_values();
    int n = 0;
    for (int index = 0; index < BINS; index++) if (value_of(index) == '0) n++;
    return n;
  endfunction

  function automatic int zero_words(input logic which);
    int n = 0;
    for (int index = 0; index < BINS; index++) if (table_mem[index % BANKS][which][index / BANKS] == '0) n++;
    return n;
  endfunction

  // shell side of the result port: credits back after a random delay, payload
  // capture, and each packet reported sent up to 4 us after its last byte
  int fd;
  int outstanding = 0, max_outstanding = 0;
  int credit_queue [$];
  int sent_queue [$];
  int unsent = 0;
  int tx_cycle = 0;
  byte payload [$];
  int payloads_seen = 0;

  always @(posedge clk_tx) begin
    tx_cycle <= tx_cycle + 1;
    result_credit <= 1'b0;
    result_sent   <= 1'b0;
    if (rst_tx) begin
      outstanding = 0;
      unsent      = 0;
      credit_queue.delete();
      sent_queue.delete();
      payload.delete();
    end else begin
      if (result_valid) begin
        outstanding++;
        if (outstanding > max_outstanding) max_outstanding = outstanding;
        payload.push_back(result_data);
        credit_queue.push_back(tx_cycle + 2 + $urandom_range(0, 12));
        if (result_last) begin
          unsent++;
          sent_queue.push_back((sent_queue.size() > 0 ? sent_queue[$] : tx_cycle) + 20 + $urandom_range(0, 480));
          $fwrite(fd, "P ");
          foreach (payload[i]) $fwrite(fd, "%02x", payload[i]);
          $fwrite(fd, "\n");
          payload.delete();
          payloads_seen++;
        end
      end
      if (sent_queue.size() > 0 && sent_queue[0] <= tx_cycle) begin
        void'(sent_queue.pop_front());
        result_sent <= 1'b1;
        unsent--;
      end
      if (credit_queue.size() > 0 && credit_queue[0] <= tx_cycle) begin
        void'(credit_queue.pop_front());
        result_credit <= 1'b1;
        outstanding--;
      end
    end
  end

  // done capture; a read that was not cut is done only when its packets are sent
  int dones = 0, early_dones = 0, early_recovery = 0;
  logic [1:0] last_done_kind;
  logic last_done_abandoned;
  assign done_ready = 1'b1;

  always @(posedge clk_bin)
    if (done_valid && done_ready) begin
      dones++;
      if (done_kind inside {2'd0, 2'd1} && !done_abandoned && unsent != 0) early_dones++;
      if (done_kind inside {2'd2, 2'd3} && unsent != 0) early_recovery++;
      last_done_kind      <= done_kind;
      last_done_abandoned <= done_abandoned;
    end

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin passed++; $display("PASS %s", name); end
    else    begin failed++; $display("FAIL %s", name); end
  endtask

  task automatic send(input logic [1:0] kind, input logic epoch, input logic [15:0] batch,
                      input logic [15:0] first, input logic [15:0] count);
    @(posedge clk_bin);
    earlier   = dones;
    cmd_valid <= 1'b1;
    cmd_kind  <= kind;
    cmd_epoch <= epoch;
    cmd_batch <= batch;
    cmd_first <= first;
    cmd_count <= count;
    @(posedge clk_bin);
    cmd_valid <= 1'b0;
  endtask

  int earlier;

  task automatic wait_done(input int limit, input string name);
    int waited = 0;
    while (dones == earlier && waited < limit) begin
      @(posedge clk_bin);
      waited++;
    end
    check(dones > earlier, name);
  endtask

  task automatic wait_quiet;
    int idle = 0;
    while (idle < 200) begin
      @(posedge clk_tx);
      idle = result_valid || !fifo_rd_empty ? 0 : idle + 1;
    end
  endtask

  // a series in the file: S kind batch first count clear, then its payloads, then E
  task automatic series(input string kind, input logic [15:0] batch, input int first, input int count,
                        input bit clear);
    $fwrite(fd, "S %s %0d %0d %0d %0d %0d\n", kind, VARIANT, batch, first, count, clear);
  endtask

  localparam logic [1:0] READ = 2'd0, READ_CLEAR = 2'd1, CLEAR = 2'd2, LOAD = 2'd3;

  initial begin
    fd = $fopen(OBSERVED, "w");
    repeat (5) @(posedge clk_tx);
    rst_bin <= 1'b0;
    rst_tx  <= 1'b0;
    repeat (5) @(posedge clk_bin);

    // LOAD waits for the bank init clear
    send(LOAD, 1'b1, 0, 0, 0);
    repeat (20) @(posedge clk_bin);
    check(!load_seen, "LOAD waits while the banks clear");
    wait_done(500, "LOAD done");
    check(load_seen && ret_table == 1'b0 && last_done_kind == LOAD, "LOAD pulses load_valid, retired table 0");

    // whole table READ
    fill(1'b0);
    series("full", 16'h1234, 0, BINS, 0);
    send(READ, 1'b0, 16'h1234, 0, 16'(BINS));
    wait_done(400000, "full READ done");
    wait_quiet();
    $fwrite(fd, "E\n");
    check(zero_words(1'b0) == zero_values(), "READ leaves the table unchanged");

    // partial ranges
    series("partial", 16'd7, 1000, 700, 0);
    send(READ, 1'b0, 16'd7, 16'd1000, 16'd700);
    wait_done(100000, "partial READ done");
    wait_quiet();
    $fwrite(fd, "E\n");

    series("last-bin", 16'hFFFF, BINS - 1, 1, 0);
    send(READ, 1'b0, 16'hFFFF, 16'(BINS - 1), 16'd1);
    wait_done(100000, "one-bin READ done");
    wait_quiet();
    $fwrite(fd, "E\n");

    // READ-AND-CLEAR, then a READ of zeros
    series("read-clear", 16'd42, 0, BINS, 1);
    send(READ_CLEAR, 1'b0, 16'd42, 0, 16'(BINS));
    wait_done(400000, "READ-AND-CLEAR done");
    wait_quiet();
    $fwrite(fd, "E\n");
    check(zero_words(1'b0) == BINS, "READ-AND-CLEAR zeroes every bin");
    check(clash == 0, "no read and clear of one address in one cycle");

    series("zeros", 16'd43, 0, 500, 0);
    send(READ, 1'b0, 16'd43, 0, 16'd500);
    wait_done(100000, "READ after clear done");
    wait_quiet();
    $fwrite(fd, "E\n");

    // CLEAR alone, other table untouched
    fill(1'b0);
    fill(1'b1);
    send(CLEAR, 1'b0, 0, 0, 0);
    wait_done(20000, "CLEAR done");
    check(zero_words(1'b0) == BINS && zero_words(1'b1) == zero_values(), "CLEAR zeroes only the retired table");

    // bin reset in the middle of a READ
    fill(1'b1);
    series("bin-reset", 16'd9, 0, BINS, 0);
    send(READ, 1'b1, 16'd9, 0, 16'(BINS));
    repeat (3000) @(posedge clk_bin);
    rst_bin <= 1'b1;
    repeat (20) @(posedge clk_bin);
    rst_bin <= 1'b0;
    wait_quiet();
    $fwrite(fd, "E cut\n");
    check(payload.size() == 0, "bin reset: the packet in progress is completed");

    // tx reset in the middle of a READ, then the READ again
    send(LOAD, 1'b0, 0, 0, 0);
    wait_done(2000, "LOAD after bin reset done");
    fill(1'b1);
    series("tx-reset", 16'd10, 0, BINS, 0);
    send(READ, 1'b1, 16'd10, 0, 16'(BINS));
    repeat (3000) @(posedge clk_bin);
    rst_tx <= 1'b1;
    repeat (20) @(posedge clk_tx);
    rst_tx <= 1'b0;
    wait_done(400000, "tx reset: READ ends");
    check(last_done_abandoned && last_done_kind == READ, "tx reset: READ reported abandoned");
    wait_quiet();
    $fwrite(fd, "E cut\n");
    series("after-tx-reset", 16'd11, 5, 333, 0);
    send(READ, 1'b1, 16'd11, 16'd5, 16'd333);
    wait_done(100000, "READ after tx reset done");
    wait_quiet();
    $fwrite(fd, "E\n");

    // tx reset during READ-AND-CLEAR: the clear still finishes
    series("tx-reset-clear", 16'd12, 0, BINS, 1);
    send(READ_CLEAR, 1'b1, 16'd12, 0, 16'(BINS));
    repeat (3000) @(posedge clk_bin);
    rst_tx <= 1'b1;
    repeat (20) @(posedge clk_tx);
    rst_tx <= 1'b0;
    wait_done(400000, "tx reset: READ-AND-CLEAR ends");
    check(last_done_abandoned && zero_words(1'b1) == BINS, "tx reset: READ-AND-CLEAR clears and reports abandoned");
    wait_quiet();
    $fwrite(fd, "E cut\n");

    // ctrl reset cuts a READ: the packet is padded and no completion is sent
    fill(1'b1);
    series("ctrl-reset", 16'd13, 0, BINS, 0);
    send(READ, 1'b1, 16'd13, 0, 16'(BINS));
    repeat (3000) @(posedge clk_bin);
    ctrl_rst <= 1'b1;
    repeat (30) @(posedge clk_bin);
    ctrl_rst <= 1'b0;
    wait_quiet();
    $fwrite(fd, "E cut\n");
    check(payload.size() == 0, "ctrl reset: the packet in progress is completed");

    // ctrl reset while a read waits for its last packets: the recovery's CLEAR
    // must not end before they are sent
    fill(1'b1);
    series("ctrl-reset-wait", 16'd14, 0, 2000, 0);
    send(READ, 1'b1, 16'd14, 0, 16'd2000);
    begin
      int waited = 0;
      while (dut_readout.phase != 4'd5 && waited < 400000) begin
        @(posedge clk_bin);
        waited++;
      end
      check(waited < 400000, $sformatf("READ reaches the wait for its packets (phase %0d)", dut_readout.phase));
    end
    ctrl_rst <= 1'b1;
    repeat (30) @(posedge clk_bin);
    ctrl_rst <= 1'b0;
    send(CLEAR, 1'b0, 0, 0, 0);
    wait_done(400000, "CLEAR after a ctrl reset in the wait done");
    wait_quiet();
    $fwrite(fd, "E cut\n");

    // bin reset mid-read: the LOAD must not end while the cut read's packets are queued
    series("bin-reset-load", 16'd15, 0, BINS, 0);
    send(READ, 1'b1, 16'd15, 0, 16'(BINS));
    repeat (3000) @(posedge clk_bin);
    rst_bin <= 1'b1;
    repeat (20) @(posedge clk_bin);
    rst_bin <= 1'b0;
    send(LOAD, 1'b0, 0, 0, 0);
    wait_done(400000, "LOAD after a bin reset mid-read done");
    wait_quiet();
    $fwrite(fd, "E cut\n");

    check(early_dones == 0, $sformatf("no read done before its last packet is sent (%0d early)", early_dones));
    check(early_recovery == 0, $sformatf("no CLEAR or LOAD done while packets are unsent (%0d early)", early_recovery));
    check(max_outstanding <= RESULT_CREDITS, $sformatf("at most %0d bytes outstanding (saw %0d)",
                                                       RESULT_CREDITS, max_outstanding));
    $fclose(fd);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #80ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
