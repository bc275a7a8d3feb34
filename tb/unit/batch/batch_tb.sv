// Batch controller and register window against lagging stub extracts, banks and bin engine
module batch_tb;
  import gisors_pkg::*, core_pkg::*;

  parameter int VARIANT = VARIANT_COUNT;

  localparam int BINS = 1 << bin_bits(VARIANT);

  logic clk = 1'b0;
  logic rst = 1'b1, rst_system = 1'b1;
  always #10 clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // register port
  logic        creg_valid = 1'b0, creg_write = 1'b0;
  logic [11:0] creg_addr = '0;
  logic [31:0] creg_wdata = '0;
  logic [7:0]  creg_tag = '0, creg_done_tag;
  int          tag_errors = 0;
  logic        creg_done, creg_replay, creg_dest;
  logic [31:0] creg_rdata;
  logic [1:0]  creg_status;

  // controller links
  logic        cmd_valid;
  logic [3:0]  cmd_opcode;
  logic [15:0] cmd_batch;
  logic [1:0]  cmd_status;
  logic [4:0]  next_shift;
  logic [14:0] next_mask;
  filter_t     next_filter;
  logic [15:0] read_first, read_count;
  logic [31:0] status_word, record_word;
  logic [5:0]  record_index;

  logic        sort_in_reset = 1'b0, bin_in_reset = 1'b0;
  logic [1:0]  link_lost = '0, link_pause = '0;

  logic        extract_valid, extract_epoch;
  logic        extract_ready;
  logic [1:0]  extract_kind;
  logic [4:0]  extract_shift;
  logic [14:0] extract_mask;
  logic [15:0] extract_batch;
  filter_t     extract_filter;
  logic [1:0]  ack_valid = '0;
  logic [1:0][15:0] ack_batch = '0;
  link_record_t [1:0] ack_record = '0;

  logic [BANKS-1:0]       seal_valid = '0;
  logic [BANKS-1:0][14:0] seal_batch = '0;
  logic [BANKS-1:0]       seal_count_saturated = '0, seal_sum_saturated = '0;

  logic        bin_valid, bin_epoch, bin_recover, bin_ready;
  logic [1:0]  bin_kind;
  logic [15:0] bin_batch, bin_first, bin_count;
  logic        done_valid = 1'b0, done_abandoned = 1'b0;
  logic [1:0]  done_kind = '0;
  logic        error_seal_active;

  core_regs #(.VARIANT(VARIANT)) u_regs (.*);

  batch_ctrl #(.VARIANT(VARIANT)) dut (.*);

  // checks
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin passed++; $display("PASS %s", name); end
    else    begin failed++; $display("FAIL %s (cycle %0d)", name, cycle); end
  endtask

  // stub lags, changed by the cases
  int ack_lag [2] = '{3, 7};
  int marker_lag = 5;
  int seal_lag [BANKS] = '{2, 3, 4, 5, 6, 7, 8, 9};
  int bin_lag = 20;
  int init_cycles = 50;

  // sort side stub: each link acts on its copy of the command after its lag
  typedef struct { bit valid; logic [1:0] kind; logic epoch; logic [14:0] tag; int due; } xcmd_t;

  xcmd_t       link_cmd [2];
  bit          link_loaded [2] = '{1'b1, 1'b1};
  logic        link_epoch  [2] = '{1'b1, 1'b1};
  logic [14:0] link_tag    [2] = '{15'd1, 15'd1};
  bit          cmd_out = 1'b0;
  int          stuck_errors = 0;
  int          extract_issues = 0;
  logic [1:0]  last_kind;
  logic [14:0] last_tag;

  // removed counts the stub links report, and every command as issued
  logic [1:0][35:0] stub_removed = '0;
  logic [1:0]       stub_removed_saturated = '0;
  bit               hold_extract = 1'b0;

  typedef struct { logic [1:0] kind; logic [14:0] tag; filter_t filter; } issue_t;
  issue_t issues [$];

  typedef struct { int due; int link; logic [14:0] tag; } marker_t;
  marker_t markers [$];

  assign extract_ready = !cmd_out && !sort_in_reset && !hold_extract;

  always @(posedge clk) begin
    ack_valid <= '0;
    if (sort_in_reset) begin
      cmd_out <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        link_cmd[l].valid = 1'b0;
        link_loaded[l] = 1'b0;
      end
      markers.delete();
    end else begin
      if (extract_valid && extract_ready) begin
        cmd_out <= 1'b1;
        extract_issues++;
        last_kind = extract_kind;
        last_tag  = extract_batch[14:0];
        issues.push_back('{extract_kind, extract_batch[14:0], extract_filter});
        for (int l = 0; l < 2; l++)
          link_cmd[l] = '{1'b1, extract_kind, extract_epoch, extract_batch[14:0], cycle + ack_lag[l]};
      end
      for (int l = 0; l < 2; l++)
        if (link_cmd[l].valid && cycle >= link_cmd[l].due) begin
          if (link_cmd[l].kind != EXTRACT_RELOAD && !link_loaded[l]) begin
            if (cycle == link_cmd[l].due) stuck_errors++;
          end else begin
            case (link_cmd[l].kind)
              EXTRACT_RELOAD: begin
                link_loaded[l] = 1'b1;
                link_epoch[l]  = link_cmd[l].epoch;
                link_tag[l]    = link_cmd[l].tag;
              end
              EXTRACT_SWAP: begin
                markers.push_back('{cycle + marker_lag, l, link_tag[l]});
                link_epoch[l] = link_cmd[l].epoch;
                link_tag[l]   = link_cmd[l].tag;
              end
              default: markers.push_back('{cycle + marker_lag, l, link_cmd[l].tag});
            endcase
            ack_valid[l]  <= 1'b1;
            ack_batch[l]  <= {1'b0, link_cmd[l].tag};
            ack_record[l] <= '{first_seq: 16'(10 * l + 1), last_seq: 16'(10 * l + 5),
                               frames_accepted: 32'(5 + l), removed: stub_removed[l],
                               field_saturated: {stub_removed_saturated[l], 5'd0}, default: '0};
            link_cmd[l].valid = 1'b0;
          end
        end
      if (cmd_out && !link_cmd[0].valid && !link_cmd[1].valid && ack_valid == '0) cmd_out <= 1'b0;
    end
  end

  // bank stubs: a marker is popped only while no seal report is crossing
  bit          bank_ready [BANKS];
  bit          last_valid [BANKS][2];
  logic [14:0] last_batch [BANKS][2];
  bit          report_busy [BANKS];
  int          report_due [BANKS];
  logic [14:0] report_batch [BANKS];
  marker_t     bank_queue [BANKS][$];
  logic [14:0] sealed_tag [BANKS];
  bit          sealed_any [BANKS];
  int          double_seal = 0;

  initial
    for (int b = 0; b < BANKS; b++) begin
      bank_ready[b] = 1'b0;
      report_busy[b] = 1'b0;
      sealed_any[b] = 1'b0;
      for (int l = 0; l < 2; l++) last_valid[b][l] = 1'b0;
    end

  always @(posedge clk) begin
    seal_valid <= '0;
    if (bin_in_reset) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ready[b] = 1'b0;
        report_busy[b] = 1'b0;
        bank_queue[b].delete();
        for (int l = 0; l < 2; l++) last_valid[b][l] = 1'b0;
      end
    end
    while (markers.size() > 0 && markers[0].due <= cycle) begin
      if (!bin_in_reset)
        for (int b = 0; b < BANKS; b++) bank_queue[b].push_back(markers[0]);
      void'(markers.pop_front());
    end
    if (!bin_in_reset)
      for (int b = 0; b < BANKS; b++) begin
        if (report_busy[b] && cycle >= report_due[b]) begin
          seal_valid[b]   <= 1'b1;
          seal_batch[b]   <= report_batch[b];
          seal_count_saturated[b] <= b == 3;
          report_busy[b]  = 1'b0;
        end else if (bank_ready[b] && !report_busy[b] && bank_queue[b].size() > 0) begin
          marker_t m;
          m = bank_queue[b].pop_front();
          if (!(last_valid[b][m.link] && last_batch[b][m.link] == m.tag)) begin
            last_valid[b][m.link] = 1'b1;
            last_batch[b][m.link] = m.tag;
            if (last_valid[b][1 - m.link] && last_batch[b][1 - m.link] == m.tag) begin
              report_busy[b]  = 1'b1;
              report_due[b]   = cycle + seal_lag[b];
              report_batch[b] = m.tag;
              sealed_tag[b]   = m.tag;
              sealed_any[b]   = 1'b1;
            end
          end
        end
      end
  end

  // bin engine stub
  bit   bin_out = 1'b0;
  int   bin_due;
  logic [1:0] bin_out_kind;
  int   unloaded_commands = 0;
  int   load_count = 0, read_count_seen = 0, clear_count = 0;
  int   init_done_at = 0;

  assign bin_ready = !bin_out && !bin_in_reset;

  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (bin_in_reset) begin
      bin_out <= 1'b0;
      init_done_at <= cycle + init_cycles;
    end else begin
      if (bin_valid && bin_ready) begin
        bin_out      <= 1'b1;
        bin_out_kind <= bin_kind;
        bin_due      <= cycle + bin_lag;
        if (bin_kind == 2'd3) load_count++;
        else begin
          if (!bank_ready[0]) unloaded_commands++;
          if (bin_kind == 2'd2) clear_count++; else read_count_seen++;
        end
      end
      if (bin_out && cycle >= bin_due && (bin_out_kind != 2'd3 || cycle >= init_done_at)) begin
        if (bin_out_kind == 2'd3)
          for (int b = 0; b < BANKS; b++) bank_ready[b] = 1'b1;
        done_valid     <= 1'b1;
        done_kind      <= bin_out_kind;
        done_abandoned <= 1'b0;
        bin_out        <= 1'b0;
      end
    end
  end

  // a batch may read as sealed only once every bank has sealed its tag
  int early_seal = 0;
  always @(posedge clk)
    if (!rst && status_word[30:28] == 3'd2 && dut.retired_valid) begin
      for (int b = 0; b < BANKS; b++)
        if (!(sealed_any[b] && sealed_tag[b] == dut.retired_tag)) early_seal++;
      if (cmd_out && last_kind != EXTRACT_RELOAD) early_seal++;
    end

  // register access
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] rdata);
    @(posedge clk);
    creg_valid <= 1'b1;
    creg_write <= write;
    creg_addr  <= addr;
    creg_wdata <= data;
    creg_tag   <= creg_tag + 8'd1;
    @(posedge clk);
    creg_valid <= 1'b0;
    while (!creg_done) @(posedge clk);
    if (creg_done_tag != creg_tag) tag_errors++;
    status = creg_status;
    rdata  = creg_rdata;
  endtask

  function automatic logic [31:0] command_word(logic [3:0] op, logic [15:0] batch);
    return {op, 12'd0, batch};
  endfunction

  logic [1:0]  st;
  logic [31:0] rd;

  task automatic command(input logic [3:0] op, input logic [15:0] batch, input logic [1:0] expect_status,
                         input string name);
    access(1'b1, 12'h000, command_word(op, batch), st, rd);
    check(st == expect_status, $sformatf("%s: status %0d, expected %0d", name, st, expect_status));
  endtask

  function automatic logic [3:0] state_code();
    return status_word[31:28];
  endfunction

  task automatic wait_state(input logic [3:0] code, input int limit, input string name);
    int waited = 0;
    while (state_code() != code && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(state_code() == code, $sformatf("%s: state %0d, expected %0d", name, state_code(), code));
  endtask

  task automatic wait_ready(input int limit, input string name);
    int waited = 0;
    while ((dut.recovering || state_code() == 4'd5) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(!dut.recovering, name);
  endtask

  task automatic pulse_sort_reset(input int length);
    sort_in_reset <= 1'b1;
    repeat (length) @(posedge clk);
    sort_in_reset <= 1'b0;
  endtask

  task automatic pulse_bin_reset(input int length);
    bin_in_reset <= 1'b1;
    repeat (length) @(posedge clk);
    bin_in_reset <= 1'b0;
  endtask

  task automatic read_record_word(input int index, output logic [31:0] value);
    access(1'b0, 12'h010 + 12'(index), 32'd0, st, value);
  endtask

  // Pause time at its limit. A 32-bit count of microseconds takes 71 minutes,
  // so the active counters are preset a few ticks short. Pause is then held
  // from just after one tick until the tick the given number later, so
  // exactly that many ticks are counted.
  task automatic pause_ticks(input logic [1:0] links, input int ticks);
    @(posedge clk iff dut.us_tick);
    link_pause <= links;
    repeat (ticks * 50) @(posedge clk);
    link_pause <= '0;
    @(posedge clk);
  endtask

  // one batch with link A's counter stopped at the limit or one past it, and link B the other way
  task automatic pause_batch(input logic [15:0] number, input bit a_past);
    logic [31:0] pause [2], flags;
    string       side [2];
    side = a_past ? '{"one_past", "at_limit"} : '{"at_limit", "one_past"};
    dut.active_pause[0] = a_past ? 32'hFFFF_FFFE : 32'hFFFF_FFFD;
    dut.active_pause[1] = a_past ? 32'hFFFF_FFFD : 32'hFFFF_FFFE;
    pause_ticks(2'b11, 2);
    command(CMD_SWAP, number, STATUS_OK, $sformatf("SWAP %0d with pause counters preset", number));
    wait_state(4'd2, 2000, $sformatf("batch %0d sealed", number));
    read_record_word(8'h0F, pause[0]);
    read_record_word(8'h17, pause[1]);
    read_record_word(8'h05, flags);
    for (int link = 0; link < 2; link++) begin
      bit past = link == 0 ? a_past : !a_past;
      check(pause[link] == 32'hFFFF_FFFF && flags[8*link+5] == past,
            $sformatf("pause_us_%s %s: 0x%08x, saturated bit %0d", link == 0 ? "a" : "b", side[link], pause[link],
                      flags[8*link+5]));
    end
    check(flags == (a_past ? 32'h0000_0020 : 32'h0000_2000), $sformatf("batch %0d saturated word 0x%08x", number, flags));
    command(CMD_CLEAR, number, STATUS_OK, $sformatf("CLEAR %0d", number));
    wait_state(4'd0, 2000, $sformatf("batch %0d clean", number));
  endtask

  // range filter
  localparam filter_t RESET_FILTER = '{low: 32'd0, high: 32'hFFFF_FFFF, mode: FILTER_OFF};

  function automatic string filter_text(filter_t f);
    return $sformatf("mode %0d [0x%08x, 0x%08x]", f.mode, f.low, f.high);
  endfunction

  task automatic write_filter(input filter_t f, input string name);
    logic [1:0] status [3];
    access(1'b1, 12'h040, f.low, status[0], rd);
    access(1'b1, 12'h041, f.high, status[1], rd);
    access(1'b1, 12'h042, 32'(f.mode), status[2], rd);
    check(status[0] == STATUS_OK && status[1] == STATUS_OK && status[2] == STATUS_OK, name);
  endtask

  // A mode word with any bit set above bit 1 reads as mode x, so that it
  // compares unequal to every filter.
  task automatic read_next_filter(output filter_t f);
    logic [31:0] mode;
    access(1'b0, 12'h040, 0, st, f.low);
    access(1'b0, 12'h041, 0, st, f.high);
    access(1'b0, 12'h042, 0, st, mode);
    f.mode = mode[1:0];
    if (mode[31:2] != '0) f.mode = 2'bxx;
  endtask

  task automatic read_record_filter(output filter_t f);
    logic [31:0] mode;
    read_record_word(8'h18, f.low);
    read_record_word(8'h19, f.high);
    read_record_word(8'h1A, mode);
    f.mode = mode[1:0];
    if (mode[31:2] != '0) f.mode = 2'bxx;
  endtask

  // The record's removed words and saturation word against what the stub
  // links acknowledged. Words 0x02B and 0x030 are unused.
  task automatic removed_record(input string name);
    logic [31:0] words [4], flags, spare [2];
    logic [1:0][35:0] removed;
    read_record_word(8'h1C, words[0]);
    read_record_word(8'h1D, words[1]);
    read_record_word(8'h1E, words[2]);
    read_record_word(8'h1F, words[3]);
    read_record_word(8'h05, flags);
    read_record_word(8'h1B, spare[0]);
    read_record_word(8'h20, spare[1]);
    removed[0] = {words[1][3:0], words[0]};
    removed[1] = {words[3][3:0], words[2]};
    check(removed == stub_removed && words[1][31:4] == '0 && words[3][31:4] == '0,
          $sformatf("%s: removed_a 0x%09x, removed_b 0x%09x", name, removed[0], removed[1]));
    check(flags == {17'd0, stub_removed_saturated[1], 7'd0, stub_removed_saturated[0], 6'd0},
          $sformatf("%s: saturated word 0x%08x", name, flags));
    check(spare[0] == 0 && spare[1] == 0, $sformatf("%s: unused words 0x02B and 0x030 read 0", name));
  endtask

  // A batch whose SWAP has been accepted: the filter the SWAP carried, and
  // the filter and removed words of its record once sealed, then CLEAR.
  task automatic filter_batch(input logic [15:0] number, input int from, input filter_t carried, input string carried_name,
                              input filter_t used, input string name);
    filter_t reported;
    wait_state(4'd2, 2000, $sformatf("batch %0d sealed", number));
    issued_filter(from, EXTRACT_SWAP, carried, $sformatf("SWAP %0d carries %s", number, carried_name));
    read_record_filter(reported);
    check(reported == used, $sformatf("batch %0d (%s) reports the filter it used: %s", number, name, filter_text(reported)));
    removed_record($sformatf("batch %0d (%s)", number, name));
    command(CMD_CLEAR, number, STATUS_OK, $sformatf("CLEAR %0d", number));
    wait_state(4'd0, 2000, $sformatf("batch %0d clean", number));
  endtask

  // the first command of a kind issued from the given point on
  function automatic int issued_from(int from, logic [1:0] kind);
    for (int i = from; i < issues.size(); i++)
      if (issues[i].kind == kind) return i;
    return -1;
  endfunction

  task automatic issued_filter(input int from, input logic [1:0] kind, input filter_t want, input string name);
    int index = issued_from(from, kind);
    check(index >= 0 && issues[index].filter == want,
          $sformatf("%s: %s", name, index >= 0 ? filter_text(issues[index].filter) : "not issued"));
  endtask

  logic [15:0] active;
  logic [31:0] word;
  filter_t     filter, inside_band, outside_band;
  int          from;
  logic [31:0] bad_modes [4] = '{32'd3, 32'd4, 32'h8000_0001, 32'hFFFF_FFFD};

  initial begin
    // power-up: every domain in reset together
    sort_in_reset = 1'b1;
    bin_in_reset  = 1'b1;
    repeat (3) @(posedge clk);
    rst_system <= 1'b0;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    sort_in_reset <= 1'b0;
    bin_in_reset  <= 1'b0;
    command(CMD_SWAP, 16'd1, STATUS_NOT_READY, "power-up: SWAP while recovering");
    wait_ready(2000, "power-up recovery ends");
    wait_state(4'd0, 2000, "power-up ends clean");
    access(1'b0, 12'h001, 0, st, rd);
    check(st == 0 && rd == 32'h0000_0001, $sformatf("status word after power-up 0x%08x", rd));
    access(1'b0, 12'h005, 0, st, rd);
    check(rd == 32'(BINS), "read_count resets to the bin count");
    access(1'b0, 12'h040, 0, st, rd);
    check(st == 0 && rd == 0, "range filter word reads 0");

    // range filter registers and core release
    read_next_filter(filter);
    check(filter == RESET_FILTER, $sformatf("next filter resets to %s", filter_text(filter)));
    access(1'b0, 12'h006, 0, st, rd);
    check(st == STATUS_OK && rd == 32'h0000_0103, $sformatf("core release word 0x%08x, status %0d", rd, st));
    access(1'b1, 12'h006, 32'h0000_0202, st, rd);
    check(st == STATUS_BAD_ADDR, "write to the core release word answers 2");
    for (int addr = 12'h043; addr <= 12'h047; addr++) begin
      access(1'b1, 12'(addr), 32'hFFFF_FFFF, st, rd);
      check(st == STATUS_BAD_ADDR, $sformatf("write to reserved word 0x%03x answers 2", addr));
      access(1'b0, 12'(addr), 0, st, rd);
      check(st == STATUS_OK && rd == 0, $sformatf("reserved word 0x%03x reads 0, status %0d", addr, st));
    end
    for (int mode = 0; mode < 3; mode++) begin
      access(1'b1, 12'h042, 32'((mode + 1) % 3), st, rd);
      access(1'b0, 12'h042, 0, st, rd);
      check(rd == 32'((mode + 1) % 3), $sformatf("next filter mode takes %0d", (mode + 1) % 3));
    end
    access(1'b1, 12'h042, 32'd2, st, rd);
    foreach (bad_modes[i]) begin
      access(1'b1, 12'h042, bad_modes[i], st, rd);
      check(st == STATUS_REFUSED, $sformatf("next filter mode 0x%08x refused with status 1 (%0d)", bad_modes[i], st));
      access(1'b0, 12'h042, 0, st, rd);
      check(rd == 32'd2, $sformatf("next filter mode unchanged by 0x%08x (reads %0d)", bad_modes[i], rd));
    end
    filter = '{low: 32'hDEAD_BEEF, high: 32'h1234_5678, mode: FILTER_INSIDE};
    write_filter(filter, "next filter bounds written");
    read_next_filter(filter);
    check(filter == filter_t'{low: 32'hDEAD_BEEF, high: 32'h1234_5678, mode: FILTER_INSIDE},
          $sformatf("next filter reads back %s", filter_text(filter)));
    write_filter(RESET_FILTER, "next filter back to its reset values");
    access(1'b0, 12'h100, 0, st, rd);
    check(st == STATUS_BAD_ADDR, "unlisted address answers 2");
    access(1'b1, 12'h001, 0, st, rd);
    check(st == STATUS_BAD_ADDR, "write to status word answers 2");
    read_record_word(0, word);
    check(word == 0, "record reads 0 with no retired batch");

    // normal batch
    access(1'b1, 12'h002, 32'd4, st, rd);
    access(1'b1, 12'h003, 32'h0000_0FFF, st, rd);
    command(CMD_SWAP, 16'd1, STATUS_OK, "SWAP 1");
    check(state_code() == 4'd1, "state sealing right after SWAP");
    command(CMD_SWAP, 16'd1, STATUS_REFUSED, "duplicate SWAP 1 refused");
    command(CMD_SWAP, 16'd2, STATUS_REFUSED, "second SWAP back to back refused while sealing");
    command(CMD_READ, 16'd1, STATUS_REFUSED, "READ while sealing refused");
    wait_state(4'd2, 2000, "batch 1 sealed");
    read_record_word(0, word);
    check(word == 1, "record batch 1");
    read_record_word(8'h0A, word);
    check(word == 5, "record frames_accepted_a from the SWAP ack");
    read_record_word(8'h04, word);
    check(word == 32'h0000_0008, $sformatf("record count_saturated from seal reports 0x%08x", word));
    command(CMD_READ, 16'd2, STATUS_REFUSED, "READ of the active batch refused");
    access(1'b1, 12'h005, 32'd0, st, rd);
    command(CMD_READ, 16'd1, STATUS_REFUSED, "READ with read_count 0 refused");
    access(1'b1, 12'h004, 32'(BINS - 10), st, rd);
    access(1'b1, 12'h005, 32'd11, st, rd);
    command(CMD_READ, 16'd1, STATUS_REFUSED, "READ past the table end refused");
    access(1'b1, 12'h005, 32'd10, st, rd);
    access(1'b1, 12'h000, command_word(CMD_READ, 16'd1), st, rd);
    check(st == 0 && creg_dest && !creg_replay, "READ 1 accepted with dest 1, replay 0");
    check(bin_first == 16'(BINS - 10) && bin_count == 16'd10, "READ carries read_first and read_count");
    command(CMD_CLEAR, 16'd1, STATUS_NOT_READY, "CLEAR while the READ holds the bin channel");
    wait_state(4'd2, 2000, "READ returns to sealed");
    command(CMD_READ_AND_CLEAR, 16'd1, STATUS_OK, "READ-AND-CLEAR 1");
    check(state_code() == 4'd4, "state reading and clearing");
    wait_state(4'd0, 2000, "READ-AND-CLEAR ends clean");
    command(CMD_READ, 16'd1, STATUS_REFUSED, "late READ 1 after the clear refused");
    command(4'd7, 16'd2, STATUS_REFUSED, "unknown opcode refused");
    access(1'b1, 12'h000, command_word(CMD_SWAP, 16'd2), st, rd);
    check(st == 0 && creg_replay && !creg_dest, "SWAP 2 accepted with replay 1");
    read_record_word(1, word);
    check(word == 4, "record shift of batch 2 from next map");
    read_record_word(2, word);
    check(word == 32'h0FFF, "record mask of batch 2 from next map");
    wait_state(4'd2, 2000, "batch 2 sealed");
    command(CMD_CLEAR, 16'd2, STATUS_OK, "CLEAR 2");
    wait_state(4'd0, 2000, "CLEAR ends clean");

    // slow acknowledgements
    ack_lag = '{40, 90};
    marker_lag = 30;
    command(CMD_SWAP, 16'd3, STATUS_OK, "SWAP 3 with lagging acks");
    repeat (60) @(posedge clk);
    check(state_code() == 4'd1, "still sealing while link B's ack lags");
    wait_state(4'd2, 3000, "batch 3 sealed after both acks");
    command(CMD_CLEAR, 16'd3, STATUS_OK, "CLEAR 3");
    wait_state(4'd0, 2000, "batch 3 clean");
    ack_lag = '{3, 7};
    marker_lag = 5;

    // C1 and C2: after a sort reset RELOAD carries the number of issue, SWAP waits
    pulse_sort_reset(4);
    ack_lag = '{60, 80};
    repeat (3) @(posedge clk);
    check(last_kind == EXTRACT_RELOAD && last_tag == dut.active_tag, "C1 RELOAD issued with the active tag");
    command(CMD_SWAP, 16'd4, STATUS_NOT_READY, "C2 SWAP during RELOAD answers not ready");
    wait_ready(2000, "C2 RELOAD acked");
    command(CMD_SWAP, 16'd4, STATUS_OK, "C2 SWAP after RELOAD");
    ack_lag = '{3, 7};
    wait_state(4'd2, 3000, "C2 batch 4 sealed");
    read_record_word(3, word);
    check(word[4] && word[1:0] == 2'b11, $sformatf("C2 batch 4 flags sort_reset and incomplete 0x%02x", word));
    command(CMD_CLEAR, 16'd4, STATUS_OK, "CLEAR 4");
    wait_state(4'd0, 2000, "batch 4 clean");

    // C3: two sort resets close together
    ack_lag = '{30, 30};
    pulse_sort_reset(4);
    repeat (10) @(posedge clk);
    extract_issues = 0;
    pulse_sort_reset(4);
    repeat (10) @(posedge clk);
    check(dut.reloading, "C3 second reset keeps the recovery open");
    wait_ready(2000, "C3 recovery ends");
    check(extract_issues >= 1 && link_loaded[0] && link_loaded[1], "C3 a RELOAD followed the second reset");
    ack_lag = '{3, 7};

    // C4 and C8: READ while the bank LOAD is queued or not yet sent
    command(CMD_SWAP, 16'd5, STATUS_OK, "SWAP 5");
    wait_state(4'd2, 2000, "batch 5 sealed");
    bin_lag = 200;
    pulse_bin_reset(4);
    command(CMD_READ, 16'd5, STATUS_NOT_READY, "C8 READ before the banks are loaded");
    repeat (30) @(posedge clk);
    command(CMD_READ, 16'd5, STATUS_NOT_READY, "C4 READ while LOAD is queued");
    command(CMD_SWAP, 16'd6, STATUS_NOT_READY, "C4 SWAP while LOAD is queued");
    bin_lag = 20;
    wait_ready(3000, "C4 LOAD done");
    wait_state(4'd0, 2000, "bin reset ends clean");
    check(unloaded_commands == 0, "C4 no read or clear reached unloaded banks");
    read_record_word(3, word);
    check(word[7], "C4 batch 5 reports table_lost");
    command(CMD_READ, 16'd5, STATUS_REFUSED, "READ of the lost batch refused");

    // C5: bin reset during sealing
    seal_lag = '{40, 40, 40, 40, 40, 40, 40, 40};
    command(CMD_SWAP, 16'd6, STATUS_OK, "SWAP 6");
    repeat (25) @(posedge clk);
    pulse_bin_reset(4);
    check(state_code() == 4'd5, "C5 lost sealing batch reads clearing");
    seal_lag = '{2, 3, 4, 5, 6, 7, 8, 9};
    wait_state(4'd0, 4000, "C5 sealing batch ends clean, not sealed");
    check(early_seal == 0 && !error_seal_active, "C5 no seal from stale bits or outside sealing");
    read_record_word(3, word);
    check(word[7] && word[5], $sformatf("C5 batch 6 flags bin_reset and table_lost 0x%02x", word));

    // C6: sort reset during sealing after every bank has sealed, one link's REMARK much later
    seal_lag = '{40, 40, 40, 40, 40, 40, 40, 40};
    command(CMD_SWAP, 16'd7, STATUS_OK, "SWAP 7");
    repeat (20) @(posedge clk);
    ack_lag = '{5, 300};
    pulse_sort_reset(4);
    repeat (150) @(posedge clk);
    check(state_code() == 4'd1, "C6 one REMARK does not seal the batch");
    seal_lag = '{2, 3, 4, 5, 6, 7, 8, 9};
    wait_state(4'd2, 3000, "C6 batch 7 sealed after both REMARKs");
    check(early_seal == 0, "C6 never sealed before every bank and both acknowledgements");
    read_record_word(8'h0A, word);
    check(word == 0, "C6 sealing batch counters restart after the sort reset");
    ack_lag = '{3, 7};
    command(CMD_CLEAR, 16'd7, STATUS_OK, "CLEAR 7");
    wait_state(4'd0, 2000, "batch 7 clean");

    // C7: sort reset right after a SWAP is issued
    command(CMD_SWAP, 16'd8, STATUS_OK, "SWAP 8");
    pulse_sort_reset(3);
    wait_state(4'd2, 3000, "C7 batch 8 seals, no deadlock");
    check(stuck_errors == 0, "C7 no command reached an unloaded extract");
    command(CMD_CLEAR, 16'd8, STATUS_OK, "CLEAR 8");
    wait_state(4'd0, 2000, "batch 8 clean");

    // C9: stale seal reports from resent markers are dropped
    command(CMD_SWAP, 16'd9, STATUS_OK, "SWAP 9");
    wait_state(4'd2, 2000, "batch 9 sealed");
    seal_valid <= '1;
    for (int b = 0; b < BANKS; b++) seal_batch[b] <= dut.retired_tag - 15'd1;
    @(posedge clk);
    seal_valid <= '0;
    repeat (3) @(posedge clk);
    check(state_code() == 4'd2 && !error_seal_active, "C9 stale seal reports change nothing");
    command(CMD_CLEAR, 16'd9, STATUS_OK, "CLEAR 9");
    wait_state(4'd0, 2000, "batch 9 clean");

    // ctrl reset: batch renumbered 1, record cleared, map kept
    active = status_word[15:0];
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    command(CMD_SWAP, 16'd1, STATUS_NOT_READY, "ctrl reset: SWAP while recovering");
    wait_ready(3000, "ctrl reset recovery ends");
    wait_state(4'd0, 6000, "ctrl reset ends clean");
    access(1'b0, 12'h001, 0, st, rd);
    check(rd == 32'h0000_0001 && active == 16'd10, $sformatf("ctrl reset renumbers the active batch 0x%08x", rd));
    read_record_word(0, word);
    check(word == 0, "ctrl reset clears the record");
    // commands sent before the reset and delivered after it
    command(CMD_SWAP, 16'd10, STATUS_REFUSED, "delayed SWAP 10 after ctrl reset");
    command(CMD_READ, 16'd9, STATUS_REFUSED, "delayed READ 9 after ctrl reset");
    command(CMD_READ_AND_CLEAR, 16'd9, STATUS_REFUSED, "delayed READ-AND-CLEAR 9 after ctrl reset");
    command(CMD_CLEAR, 16'd9, STATUS_REFUSED, "delayed CLEAR 9 after ctrl reset");
    command(CMD_READ, 16'd1, STATUS_REFUSED, "delayed READ 1 after ctrl reset, no retired batch");
    command(CMD_SWAP, 16'd1, STATUS_OK, "SWAP 1 after ctrl reset");
    wait_state(4'd2, 2000, "renumbered batch sealed");
    read_record_word(3, word);
    check(word[6], "renumbered batch has ctrl_reset");
    command(CMD_CLEAR, 16'd1, STATUS_OK, "CLEAR 1 after ctrl reset");
    wait_state(4'd0, 2000, "renumbered batch clean");

    // pause counters stopped at all ones and driven one past
    pause_batch(16'd2, 1'b0);
    pause_batch(16'd3, 1'b1);
    command(CMD_SWAP, 16'd4, STATUS_OK, "SWAP 4 after the pause batches");
    wait_state(4'd2, 2000, "batch 4 sealed");
    read_record_word(8'h0F, word);
    check(word == 0, "pause_us_a restarts after saturation");
    read_record_word(8'h05, word);
    check(word == 0, "saturated word clear in the batch after");
    // range filter through SWAP, sort reset and ctrl reset
    // SWAP 5 is held in ctrl while the host writes the filter after it, so
    // the command must carry the copy made at its accept.
    read_record_filter(filter);
    check(filter == RESET_FILTER, $sformatf("batch 4 reports the filter off: %s", filter_text(filter)));
    removed_record("batch 4 with no key removed");
    command(CMD_CLEAR, 16'd4, STATUS_OK, "CLEAR 4");
    wait_state(4'd0, 2000, "batch 4 clean");

    inside_band  = '{low: 32'h0000_0100, high: 32'h0000_01FF, mode: FILTER_INSIDE};
    outside_band = '{low: 32'hFFFF_0000, high: 32'hFFFF_FFFF, mode: FILTER_OUTSIDE};
    write_filter(inside_band, "next filter for batch 6 written");
    stub_removed           = '{36'h5_0000_0003, 36'hF_FFFF_FFFF};
    stub_removed_saturated = 2'b01;
    hold_extract = 1'b1;
    from = issues.size();
    command(CMD_SWAP, 16'd5, STATUS_OK, "SWAP 5 with the extracts held");
    write_filter(outside_band, "next filter written while SWAP 5 waits to be issued");
    repeat (10) @(posedge clk);
    check(issues.size() == from, "SWAP 5 not issued while the extracts are held");
    hold_extract = 1'b0;
    filter_batch(16'd5, from, inside_band, "the filter copied at its accept", RESET_FILTER, "link A saturated");

    from = issues.size();
    pulse_sort_reset(4);
    wait_ready(2000, "sort reset in batch 6 recovered");
    issued_filter(from, EXTRACT_RELOAD, inside_band, "RELOAD after a sort reset carries the active filter");
    stub_removed           = '{36'h0_0000_0007, 36'hF_FFFF_FFFF};
    stub_removed_saturated = 2'b10;
    from = issues.size();
    command(CMD_SWAP, 16'd6, STATUS_OK, "SWAP 6");
    filter_batch(16'd6, from, outside_band, "the filter written after SWAP 5 was accepted", inside_band,
                 "link B saturated");

    // ctrl reset in batch 7, which keeps its filter
    stub_removed           = '{36'h1_2345_6789, 36'h0_0000_0000};
    stub_removed_saturated = 2'b00;
    from = issues.size();
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait_ready(3000, "ctrl reset in batch 7 recovered");
    wait_state(4'd0, 6000, "ctrl reset in batch 7 ends clean");
    issued_filter(from, EXTRACT_RELOAD, outside_band, "RELOAD after a ctrl reset carries the kept active filter");
    read_next_filter(filter);
    check(filter == RESET_FILTER, $sformatf("ctrl reset returns the next filter to %s", filter_text(filter)));
    begin
      int nonzero = 0;
      for (int index = 0; index < 48; index++) begin
        read_record_word(index, word);
        if (word != 0) nonzero++;
      end
      check(nonzero == 0, $sformatf("record reads all zeros after the ctrl reset (%0d words not)", nonzero));
    end
    from = issues.size();
    command(CMD_SWAP, 16'd1, STATUS_OK, "SWAP 1 after the second ctrl reset");
    filter_batch(16'd1, from, RESET_FILTER, "the next filter's reset values", outside_band,
                 "renumbered, with the filter kept through the ctrl reset");

    check(stuck_errors == 0 && early_seal == 0 && !error_seal_active && double_seal == 0,
          "no stub protocol errors over the run");
    check(tag_errors == 0, $sformatf("every answer echoes its request tag (%0d errors)", tag_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
