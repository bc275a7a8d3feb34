// Sort-domain data path from link beats to bank FIFO pairs, against a software count
`timescale 1ps / 1ps
module datapath_tb;
  import gisors_pkg::*, core_pkg::*;

  parameter int VARIANT     = VARIANT_COUNT;
  parameter int FRAME_WORDS = 32;

  localparam int BIN_BITS      = bin_bits(VARIANT);
  localparam int ADDR_BITS     = addr_bits(VARIANT);
  localparam int CNT1_BITS     = count1_bits(VARIANT);
  localparam int PAIR_BITS     = pair_bits(VARIANT);
  localparam int W             = window_size(VARIANT);
  localparam int LANES         = keys_per_beat(VARIANT);
  localparam int ELEMENT       = 1 + BIN_BITS + value_bits(VARIANT);
  localparam int FRAME_BEATS   = FRAME_WORDS / 2;
  localparam int PAYLOAD_BEATS = FRAME_BEATS - 1;
  localparam int SHORT_OPEN    = W - LANES;
  localparam int SHIFT         = 2;
  localparam int LANE_DEPTH    = 4;
  localparam int PAUSE_BEATS   = PAUSE_ON_WORDS / 2;
  localparam int CREDITS       = 4;

  localparam logic [14:0] FULL_MASK = 15'((1 << BIN_BITS) - 1);

  localparam string NAME = VARIANT == VARIANT_SUM ? "sum" : "count";

  // scenarios
  localparam int UNIFORM = 0, HOT = 1, STRIDE = 2, SWAP_FULL_LANE = 3, STRIDE_AGAINST_UNIFORM = 4, GAP_LOST_REMARK = 5,
                 CREDIT_RESET = 6, SHORT_FLUSH = 7, MEET_SWAP = 8, MEET_REMARK = 9, RECORD_SATURATION = 10,
                 FILTER_SWITCH = 11, REMOVED_SATURATION = 12, FILTER_FLOW = 13, FILTER_BOUNDS = 14,
                 COMMAND_TAKE = 15, FILTER_SORT_RESET = 16, RELOAD_KEEPS_SWAP = 17, NINE_MARKERS = 18,
                 CREDIT_LOOP = 19;

  localparam filter_t         NO_FILTER     = '{low: 32'd0, high: 32'hFFFF_FFFF, mode: FILTER_OFF};
  localparam longint unsigned REMOVED_LIMIT = 64'hF_FFFF_FFFF;

  int    scenario;
  int    frames;
  string label;

  // clocks and resets
  logic clk_sort = 1'b0, clk_bin = 1'b0;
  logic rst_sort = 1'b1, rst_bin = 1'b1;

  always #4000 clk_sort = ~clk_sort;
  always #5333 clk_bin  = ~clk_bin;

  // design
  logic         link_a_valid = 1'b0, link_b_valid = 1'b0;
  logic [71:0]  link_a_data = '0, link_b_data = '0;
  logic         link_a_credit, link_b_credit;
  logic         link_a_lost = 1'b0, link_b_lost = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_kind = '0;
  logic         cmd_epoch = 1'b0;
  logic [4:0]   cmd_shift = '0;
  logic [14:0]  cmd_mask = '0;
  logic [15:0]  cmd_batch = '0;
  filter_t      cmd_filter = NO_FILTER;
  logic         ack_a_valid, ack_b_valid;
  logic [15:0]  ack_a_batch, ack_b_batch;
  link_record_t record_a, record_b;
  logic [1:0]   link_overflow;
  logic [BANKS-1:0]                bank_rd_en = '0;
  logic [BANKS-1:0][PAIR_BITS-1:0] bank_rd_data;
  logic [BANKS-1:0]                bank_rd_valid, bank_rd_empty;

  // each link has its own command crossing, and both get every command
  sort_domain #(.VARIANT(VARIANT), .FRAME_WORDS(FRAME_WORDS)) dut (
    .*,
    .cmd_valid({2{cmd_valid}}), .cmd_kind({2{cmd_kind}}), .cmd_epoch({2{cmd_epoch}}), .cmd_shift({2{cmd_shift}}),
    .cmd_mask({2{cmd_mask}}), .cmd_filter({2{cmd_filter}}), .cmd_batch({2{cmd_batch}})
  );

  // results
  int failures = 0, checks = 0;

  task automatic check(input bit ok, input string what);
    $display("%s datapath_%s_%s_%s", ok ? "PASS" : "FAIL", NAME, label, what);
    checks++;
    if (!ok) failures++;
  endtask

  task automatic finish();
    write_checks();
    $display("note: done, %0d checks, %0d failed", checks, failures);
    $finish;
    @(negedge clk_sort);
  endtask

  // sent frames, per link
  // Frames hold no queues of their own because an older Verilator copied
  // structs with queue members wrongly; the keys of all frames sit in flat queues.
  // Each frame keeps the epoch, map and filter it must be binned with and the
  // serial number of the record that must count it.
  typedef struct {
    int unsigned seq;
    int unsigned dropped, crc_errors, retrains, overflow;
    int unsigned first_key, keys;
    bit          epoch;
    logic [4:0]  shift;
    logic [14:0] mask;
    filter_t     filter;
    int          serial;
  } frame_t;

  frame_t          sent_a[$], sent_b[$];
  logic [31:0]     key_words_a[$], key_words_b[$];
  longint unsigned key_values_a[$], key_values_b[$];

  // what the extracts hold once every expected command has acted
  logic        model_epoch = 1'b0;
  logic [4:0]  model_shift = 5'(SHIFT);
  logic [14:0] model_mask  = FULL_MASK;
  filter_t     model_filter = NO_FILTER;
  logic [14:0] model_tag   = '0;
  int          model_serial = 0;
  logic        retired_epoch = 1'b0;
  logic [14:0] retired_tag   = '0;
  int unsigned next_batch = 1;

  int unsigned next_seq [2] = '{100, 65530};
  int          key_index [2] = '{0, 0};
  bit          stride_keys = 1'b0;

  // beats offered by the link FIFO model and beats it holds
  logic [71:0] offered_a[$], offered_b[$];
  logic [71:0] fifo_a[$], fifo_b[$];
  int          credits_a = LINK_CREDITS, credits_b = LINK_CREDITS;
  int          peak_credits = 0;
  bit          line_rate = 1'b0;
  int          tokens_a = 0, tokens_b = 0;
  int          backlog_a = 0, backlog_b = 0;
  bit          measuring = 1'b0;
  bit          bank_full_seen = 1'b0;
  int          sort_cycles = 0;

  localparam int ONE_PAIR_A_BANK = 1, ONE_BANK = 2;

  int loop_pattern = 0;

  function automatic logic [31:0] key_for(int unsigned bin);
    logic [31:0] field = ((32'd1 << BIN_BITS) - 1) << SHIFT;
    return ($urandom & ~field) | (32'(bin) << SHIFT);
  endfunction

  function automatic int unsigned bin_of(int link, int index);
    int unsigned top = 1 << (BIN_BITS - 1);
    if (stride_keys) return (8 * index) & ((1 << BIN_BITS) - 1);
    case (scenario)
      HOT:    return 32'h1234 & ((1 << BIN_BITS) - 1);
      STRIDE: return (8 * index) & ((1 << BIN_BITS) - 1);
      SWAP_FULL_LANE, STRIDE_AGAINST_UNIFORM:
        // link A strides into bank 0 in the lower half, link B is uniform in the upper half
        if (link == 0) return (8 * index) & (top - 1);
        else           return top | ($urandom & (top - 1));
      // Slot s of a window goes to bank s % 8, so COUNT's second half repeats
      // the first and every bank gets one pair. A one-bank window holds W
      // distinct addresses of bank 0.
      CREDIT_LOOP:
        if (loop_pattern == ONE_PAIR_A_BANK) return ((index / W) % (1 << ADDR_BITS)) * BANKS + index % BANKS;
        else                                 return (index % (1 << ADDR_BITS)) * BANKS;
      default: return $urandom & ((1 << BIN_BITS) - 1);
    endcase
  endfunction

  // range filter
  function automatic bit passes(filter_t filter, logic [31:0] key);
    case (filter.mode)
      FILTER_INSIDE:  return key >= filter.low && key <= filter.high;
      FILTER_OUTSIDE: return key < filter.low || key > filter.high;
      default:        return 1'b1;
    endcase
  endfunction

  // Keys for the filter scenarios. The pool holds the extreme keys and both
  // sides of every bound in use. The first and last keys of a frame can be
  // fixed, and the mixed pattern gives COUNT beats with two, one, one and no
  // passing keys in turn and SUM records that pass one in three.
  localparam int KEY_RANDOM = 0, KEY_POOL = 1, KEY_MIXED = 2, KEY_FAILING = 3;
  localparam int EDGE_KEYS  = 8;

  int          key_mode = KEY_RANDOM;
  logic [31:0] key_pool[$] = '{32'h0, 32'h1, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
  logic [31:0] first_keys[$], last_keys[$];
  int          pick_failures = 0;

  function automatic void bound_keys(filter_t filter, ref logic [31:0] keys[$]);
    keys.push_back(filter.low - 32'd1);
    keys.push_back(filter.low);
    keys.push_back(filter.high);
    keys.push_back(filter.high + 32'd1);
  endfunction

  function automatic void pool_add(filter_t filter);
    logic [31:0] near [$];
    bound_keys(filter, near);
    near.push_back(filter.low + 32'd1);
    near.push_back(filter.high - 32'd1);
    foreach (near[i]) key_pool.push_back(near[i]);
  endfunction

  // the first keys straddle the previous and this batch's bounds, the last keys this and the next batch's
  function automatic void set_edge_keys(filter_t previous, filter_t current, filter_t next);
    first_keys.delete();
    last_keys.delete();
    bound_keys(previous, first_keys);
    bound_keys(current, first_keys);
    bound_keys(current, last_keys);
    bound_keys(next, last_keys);
  endfunction

  // Kept out of line with the pool as an argument, because Verilator would
  // otherwise copy it into every frame queued and the build takes minutes.
  function automatic logic [31:0] pick_key(filter_t filter, bit pass, logic [31:0] pool [$], output bit found);
    /* verilator no_inline_task */
    found = 1'b1;
    for (int tries = 0; tries < 200; tries++) begin
      logic [31:0]     key;
      longint unsigned span;
      span = longint'(filter.high) - longint'(filter.low) + 1;
      case ($urandom_range(0, 3))
        0:       key = $urandom;
        1:       key = pool[$urandom_range(0, pool.size() - 1)];
        2:       key = ($urandom_range(0, 1) ? filter.low : filter.high) + 32'($urandom_range(0, 4)) - 32'd2;
        default: key = filter.low <= filter.high ? filter.low + 32'(longint'($urandom) % span) : $urandom;
      endcase
      if (passes(filter, key) == pass) return key;
    end
    found = 1'b0;
    return $urandom;
  endfunction

  function automatic logic [31:0] next_key(int link, int position, int keys);
    logic [1:0]  beat_pattern [4] = '{2'b11, 2'b10, 2'b01, 2'b00};
    logic [31:0] key;
    bit          pass, found;
    if (key_mode == KEY_POOL) begin
      if (position < first_keys.size()) return first_keys[position];
      if (position >= keys - last_keys.size()) return last_keys[position - (keys - last_keys.size())];
      return $urandom_range(0, 3) == 0 ? $urandom : key_pool[$urandom_range(0, key_pool.size() - 1)];
    end
    if (key_mode == KEY_FAILING) pass = 1'b0;
    else if (LANES == 2)         pass = beat_pattern[(key_index[link] / 2) % 4][1 - key_index[link] % 2];
    else                         pass = key_index[link] % 3 == 0;
    key = pick_key(model_filter, pass, key_pool, found);
    if (!found) pick_failures++;
    return key;
  endfunction

  function automatic void add_frame(int link, int unsigned seq, logic [31:0] event_word);
    frame_t      frame;
    logic [31:0] words [$];
    logic [71:0] head;
    frame.seq        = seq & 16'hFFFF;
    frame.dropped    = event_word[31:24];
    frame.crc_errors = event_word[23:16];
    frame.retrains   = event_word[15:8];
    frame.overflow   = event_word[7:0];
    frame.epoch      = model_epoch;
    frame.shift      = model_shift;
    frame.mask       = model_mask;
    frame.filter     = model_filter;
    frame.serial     = model_serial;
    frame.first_key  = link == 0 ? key_words_a.size() : key_words_b.size();
    frame.keys       = 0;
    for (int p = 0; p < FRAME_WORDS - 2; p += (VARIANT == VARIANT_SUM ? 2 : 1)) begin
      int unsigned bin;
      logic [31:0] key, value;
      bin   = key_mode == KEY_RANDOM ? bin_of(link, key_index[link]) : 0;
      value = VARIANT == VARIANT_SUM ? $urandom : 0;
      key   = key_mode == KEY_RANDOM ? key_for(bin)
                                     : next_key(link, int'(frame.keys), (FRAME_WORDS - 2) / (VARIANT == VARIANT_SUM ? 2 : 1));
      key_index[link]++;
      words.push_back(key);
      if (VARIANT == VARIANT_SUM) words.push_back(value);
      if (link == 0) begin
        key_words_a.push_back(key);
        key_values_a.push_back(longint'(value));
      end else begin
        key_words_b.push_back(key);
        key_values_b.push_back(longint'(value));
      end
      frame.keys++;
    end
    head = {BEAT_HEAD, 6'd0, event_word, {HEADER_SYNC, 4'(VARIANT + 1), 16'(frame.seq)}};
    if (link == 0) begin
      offered_a.push_back(head);
      for (int p = 0; p < words.size(); p += 2) offered_a.push_back({BEAT_PAYLOAD, 6'd0, words[p+1], words[p]});
      sent_a.push_back(frame);
    end else begin
      offered_b.push_back(head);
      for (int p = 0; p < words.size(); p += 2) offered_b.push_back({BEAT_PAYLOAD, 6'd0, words[p+1], words[p]});
      sent_b.push_back(frame);
    end
  endfunction

  function automatic void make_frames(int link, int count, int unsigned first_seq);
    for (int f = 0; f < count; f++) begin
      int unsigned dropped, crc_errors, retrains;
      dropped    = $urandom_range(0, 2);
      crc_errors = $urandom_range(0, 2);
      retrains   = $urandom_range(0, 1);
      add_frame(link, first_seq + f + (scenario == GAP_LOST_REMARK && link == 0 && f >= 10 ? 1 : 0),
                {8'(dropped), 8'(crc_errors), 8'(retrains), 8'd0});
    end
  endfunction

  // frames numbered on from the link's last, random events unless given
  function automatic void queue_frames(int link, int count, bit fixed_events = 1'b0, logic [31:0] event_word = '0);
    for (int f = 0; f < count; f++) begin
      logic [31:0] word;
      word = event_word;
      if (!fixed_events) begin
        word[31:24] = 8'($urandom_range(0, 2));
        word[23:16] = 8'($urandom_range(0, 2));
        word[15:8]  = 8'($urandom_range(0, 1));
        word[7:0]   = 8'($urandom_range(0, 1));
      end
      add_frame(link, next_seq[link], word);
      next_seq[link]++;
    end
  endfunction

  function automatic void queue_both(int count);
    queue_frames(0, count);
    queue_frames(1, count);
  endfunction

  // shell model, one beat per credit; line rate is 0.6 beats a sort cycle
  always @(negedge clk_sort) begin
    sort_cycles++;
    if (rst_sort) begin
      credits_a = LINK_CREDITS;
      credits_b = LINK_CREDITS;
    end else begin
      if (link_a_credit) credits_a++;
      if (link_b_credit) credits_b++;
    end
    if (credits_a > peak_credits) peak_credits = credits_a;
    if (credits_b > peak_credits) peak_credits = credits_b;

    tokens_a += 3;
    tokens_b += 3;
    while (offered_a.size() != 0 && (!line_rate || tokens_a >= 5)) begin
      fifo_a.push_back(offered_a.pop_front());
      if (line_rate) tokens_a -= 5;
    end
    while (offered_b.size() != 0 && (!line_rate || tokens_b >= 5)) begin
      fifo_b.push_back(offered_b.pop_front());
      if (line_rate) tokens_b -= 5;
    end
    if (tokens_a > 5) tokens_a = 5;
    if (tokens_b > 5) tokens_b = 5;

    link_a_valid <= 1'b0;
    link_b_valid <= 1'b0;
    if (!rst_sort && credits_a > 0 && fifo_a.size() != 0) begin
      link_a_valid <= 1'b1;
      link_a_data  <= fifo_a.pop_front();
      credits_a--;
    end
    if (!rst_sort && credits_b > 0 && fifo_b.size() != 0) begin
      link_b_valid <= 1'b1;
      link_b_data  <= fifo_b.pop_front();
      credits_b--;
    end
    if (dut.fifo_full != '0) bank_full_seen = 1'b1;
    if (measuring && fifo_a.size() > backlog_a) backlog_a = fifo_a.size();
    if (measuring && fifo_b.size() > backlog_b) backlog_b = fifo_b.size();
  end

  // bank FIFO writes against the arbiter's pops
  // Each lane queue is modelled from its loads, so a pop names the pair it
  // takes. The distributor's write register must hold that pair one sort
  // cycle later in COUNT and two in SUM, and the FIFO's RAM is written with
  // it at the end of the second cycle in both. A sort reset drops what is in
  // flight, so the model starts again empty.
  localparam int REGISTER_DELAY = VARIANT == VARIANT_SUM ? 2 : 1;
  localparam int FIFO_DELAY     = 2;

  logic [BANKS-1:0]                fifo_write, fifo_write_full, fifo_in_reset;
  logic [BANKS-1:0][PAIR_BITS-1:0] fifo_write_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fifo_probe
    assign fifo_write[bank]      = dut.g_bank[bank].u_fifo.u_fifo.wr_en;
    assign fifo_write_full[bank] = dut.g_bank[bank].u_fifo.u_fifo.wr_full;
    assign fifo_write_data[bank] = PAIR_BITS'(dut.g_bank[bank].u_fifo.u_fifo.wr_data);
    assign fifo_in_reset[bank]   = dut.g_bank[bank].u_fifo.u_fifo.wr_side_rst
                                || dut.g_bank[bank].u_fifo.u_fifo.rd_side_rst;
  end

  logic [PAIR_BITS-1:0] lane_model [2][BANKS][$];
  logic [PAIR_BITS-1:0] popped_pair [BANKS][FIFO_DELAY+1];
  bit                   popped [BANKS][FIFO_DELAY+1];
  longint               pops = 0, register_writes = 0, ram_writes = 0;
  int                   empty_pops = 0, register_errors = 0, ram_errors = 0, refused = 0;

  initial
    for (int bank = 0; bank < BANKS; bank++)
      for (int age = 0; age <= FIFO_DELAY; age++) popped[bank][age] = 1'b0;

  function automatic void note_write_error(ref int errors, input string where, input int bank);
    if (register_errors + ram_errors < 4)
      $display("note: bank %0d %s write at %0t does not hold the pop of its cycle", bank, where, $time);
    errors++;
  endfunction

  always @(negedge clk_sort)
    if (rst_sort) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_model[0][bank].delete();
        lane_model[1][bank].delete();
        for (int age = 0; age <= FIFO_DELAY; age++) popped[bank][age] = 1'b0;
      end
    end else
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int age = FIFO_DELAY; age > 0; age--) begin
          popped[bank][age]      = popped[bank][age-1];
          popped_pair[bank][age] = popped_pair[bank][age-1];
        end
        popped[bank][0] = 1'b0;

        // a pair loaded in this cycle can be popped in the next at the earliest
        for (int link = 0; link < 2; link++)
          if (dut.u_distributor.lane_pop[link][bank]) begin
            pops++;
            popped[bank][0] = 1'b1;
            if (lane_model[link][bank].size() == 0) empty_pops++;
            else popped_pair[bank][0] = lane_model[link][bank].pop_front();
          end
        for (int link = 0; link < 2; link++)
          if (dut.u_distributor.lane_load[link][bank])
            lane_model[link][bank].push_back(dut.u_distributor.lane_pair[link][bank]);

        if (dut.fifo_wr_en[bank]) register_writes++;
        if (dut.fifo_wr_en[bank] != popped[bank][REGISTER_DELAY]
            || (popped[bank][REGISTER_DELAY] && dut.fifo_wr_data[bank] != popped_pair[bank][REGISTER_DELAY]))
          note_write_error(register_errors, "register", bank);

        if (fifo_write[bank]) ram_writes++;
        if (fifo_write[bank] != popped[bank][FIFO_DELAY]
            || (popped[bank][FIFO_DELAY] && fifo_write_data[bank] != popped_pair[bank][FIFO_DELAY]))
          note_write_error(ram_errors, "RAM", bank);

        // The full flag is early by design, so a refused write outside a reset is a lost pair.
        if (fifo_write[bank] && fifo_write_full[bank] && !rst_bin && !fifo_in_reset[bank]) begin
          if (refused < 4) $display("note: bank %0d FIFO refused a write at %0t", bank, $time);
          refused++;
        end
      end

  task automatic write_checks();
    $display("note: %0d pops, %0d register writes, %0d RAM writes, %0d refused outside a reset",
             pops, register_writes, ram_writes, refused);
    check(pops != 0 && empty_pops == 0 && register_errors == 0,
          $sformatf("write_register_holds_pop_delayed_%0d", REGISTER_DELAY));
    check(pops != 0 && empty_pops == 0 && ram_errors == 0,
          $sformatf("fifo_written_with_pop_delayed_%0d", FIFO_DELAY));
    check(refused == 0, "no_refused_fifo_write");
  endtask

  // markers every link must deliver to every bank, in order
  typedef struct packed {
    logic        epoch;
    logic [14:0] tag;
    logic        epoch_after;
  } marker_t;

  marker_t marker_plan[$];
  logic    initial_epoch = 1'b0;

  function automatic logic epoch_at(int seen);
    return seen == 0 ? initial_epoch : marker_plan[seen-1].epoch_after;
  endfunction

  // bank readers
  int unsigned     read_percent [BANKS];
  longint unsigned seen_count [longint unsigned];
  longint unsigned seen_sum   [longint unsigned];
  int              markers [BANKS][2];
  int              order_errors = 0, marker_errors = 0, link_order_errors = 0;
  bit              attributed = 1'b0;

  always @(negedge clk_bin) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_rd_valid[bank]) begin
        logic [PAIR_BITS-1:0]  pair;
        logic                  marker, epoch;
        logic [CNT1_BITS-1:0]  cnt1;
        logic [ADDR_BITS-1:0]  addr;
        logic [35:0]           psum;
        longint unsigned       key;
        pair = bank_rd_data[bank];
        if (VARIANT == VARIANT_SUM) {marker, epoch, cnt1, addr, psum} = pair[PAIR_BITS-1:1];
        else begin
          {marker, epoch, cnt1, addr} = pair;
          psum = '0;
        end

        if (marker) begin
          int          link, index;
          logic [14:0] tag;
          bit          planned;
          // marker layout: {1, epoch it closes, link, tag of its command}, the rest zero
          link    = int'(pair[PAIR_BITS-3]);
          tag     = pair[PAIR_BITS-4 -: 15];
          index   = markers[bank][link];
          planned = index < marker_plan.size();
          if (!planned || epoch != marker_plan[planned ? index : 0].epoch || tag != marker_plan[planned ? index : 0].tag
              || (pair & ((PAIR_BITS'(1) << (PAIR_BITS - 18)) - 1'b1)) != '0) begin
            if (marker_errors < 4)
              $display("note: bank %0d link %0d marker %0d closes epoch %0d with tag %0d, expected %s", bank, link, index,
                       epoch, tag, planned ? $sformatf("epoch %0d tag %0d", marker_plan[index].epoch,
                                                       marker_plan[index].tag) : "none");
            marker_errors++;
          end
          markers[bank][link]++;
        end else begin
          // the epoch must match at least one link's position in this bank
          if (epoch != epoch_at(markers[bank][0]) && epoch != epoch_at(markers[bank][1])) order_errors++;
          // with disjoint halves the pair's link is known from its address
          if (attributed && epoch != epoch_at(markers[bank][addr[ADDR_BITS-1]])) link_order_errors++;
          key = {epoch, 32'({addr, 3'(bank)})};
          if (!seen_count.exists(key)) begin
            seen_count[key] = 0;
            seen_sum[key]   = 0;
          end
          seen_count[key] += longint'(cnt1) + 1;
          seen_sum[key]   += longint'(psum);
        end
      end
      bank_rd_en[bank] <= $urandom_range(0, 99) < read_percent[bank];
    end
  end

  function automatic void clear_seen();
    seen_count.delete();
    seen_sum.delete();
  endfunction

  // acknowledgements as they arrive, with the record in that cycle
  typedef struct {
    logic [15:0]  batch;
    link_record_t record;
  } ack_t;

  ack_t acks_a[$], acks_b[$];

  always @(negedge clk_sort) begin
    if (ack_a_valid) acks_a.push_back('{ack_a_batch, record_a});
    if (ack_b_valid) acks_b.push_back('{ack_b_batch, record_b});
  end

  // takes around commands
  // Counted per link: the cycles in which a RELOAD or REMARK waits (a RELOAD
  // up to and including the cycle it acts), the cycles after a SWAP or REMARK
  // acts, how many of them had a beat waiting and how many took one. A
  // command waits from the cycle after the one that carried it, which is
  // sampled on the rising edge, because the negative-edge probe would race
  // with the task that drives the command. The filter in force may change
  // only at the end of a cycle without a take. A RELOAD of the epoch and tag
  // of a SWAP still waiting for its frame boundary leaves the SWAP waiting.
  localparam int RELOAD_WAIT = 0, REMARK_WAIT = 1, AFTER_SWAP = 2, AFTER_REMARK = 3;

  int         hold_cycles [4][2], hold_beats [4][2], hold_takes [4][2];
  logic [1:0] arrived_kind = 2'd0;
  logic       arrived_epoch = 1'b0;
  logic [15:0] arrived_batch = '0;
  logic [1:0] waiting_kind [2] = '{2'd0, 2'd0};
  logic       waiting_epoch [2] = '{1'b0, 1'b0};
  logic [15:0] waiting_batch [2] = '{16'd0, 16'd0};
  logic [1:0] acted_kind [2] = '{2'd0, 2'd0};
  filter_t    filter_before [2] = '{NO_FILTER, NO_FILTER};
  bit         take_before [2] = '{1'b0, 1'b0};
  int         filter_changes [2] = '{0, 0}, filter_change_takes [2] = '{0, 0};

  initial
    for (int hold = 0; hold < 4; hold++)
      for (int link = 0; link < 2; link++) begin
        hold_cycles[hold][link] = 0;
        hold_beats[hold][link]  = 0;
        hold_takes[hold][link]  = 0;
      end

  always @(posedge clk_sort) begin
    arrived_kind  <= cmd_valid ? cmd_kind : 2'd0;
    arrived_epoch <= cmd_epoch;
    arrived_batch <= cmd_batch;
  end

  function automatic bit keeps_swap(int link);
    return arrived_kind == EXTRACT_RELOAD && waiting_kind[link] == EXTRACT_SWAP
        && arrived_epoch == waiting_epoch[link] && arrived_batch == waiting_batch[link];
  endfunction

  function automatic void note_hold(int hold, int link, bit beat, bit taken);
    hold_cycles[hold][link]++;
    if (beat) hold_beats[hold][link]++;
    if (taken) hold_takes[hold][link]++;
  endfunction

  // extract and assembler probes
  // Windows leaving each assembler, what each extract does in the cycle it
  // sends a marker and the cycle after, and how full the assembler's input
  // skid is at each early close. Windows and markers are counted per link in
  // the order they leave. A marker is in the path from the cycle its extract
  // sends it until its window has been taken into all eight lane queues.
  typedef struct {
    bit marker, epoch;
    int valid;
  } window_t;

  typedef struct {
    bit         remark, head_at_act, waiting, head, taken;
    logic [1:0] arrived_in_act;
  } act_t;

  typedef struct {
    int marker, skid;
  } flush_t;

  window_t windows [2][$];
  act_t    acts [2][$];
  flush_t  flushes [2][$];
  int      entries [2] = '{0, 0};
  int      marker_windows [2] = '{0, 0};
  bit      settling [2] = '{1'b0, 1'b0};
  int      markers_sent [2] = '{0, 0};
  int      marker_takes [2][BANKS];
  int      peak_held = 0;

  initial
    for (int link = 0; link < 2; link++)
      for (int bank = 0; bank < BANKS; bank++) marker_takes[link][bank] = 0;

  function automatic int markers_held(int link);
    int left = marker_takes[link][0];
    for (int bank = 1; bank < BANKS; bank++)
      if (marker_takes[link][bank] < left) left = marker_takes[link][bank];
    return markers_sent[link] - left;
  endfunction

  always @(negedge clk_sort) begin
    bit                        do_swap [2], do_remark [2], do_reload [2], in_valid [2], in_head [2], take [2], entry [2],
                               out_valid [2], flush [2];
    filter_t                   filter_now [2];
    logic [1:0]                out_meta [2];
    logic [W-1:0][ELEMENT-1:0] out_elements [2];
    int                        skid [2];

    do_swap[0]      = dut.u_path_a.u_extract.do_swap;
    do_remark[0]    = dut.u_path_a.u_extract.do_remark;
    do_reload[0]    = dut.u_path_a.u_extract.do_reload;
    filter_now[0]   = dut.u_path_a.u_extract.filter;
    in_valid[0]     = dut.u_path_a.u_extract.in_valid;
    in_head[0]      = dut.u_path_a.u_extract.in_kind == BEAT_HEAD;
    take[0]         = dut.u_path_a.u_extract.take;
    entry[0]        = dut.u_path_a.key_valid && dut.u_path_a.key_ready && !dut.u_path_a.key_marker;
    out_valid[0]    = dut.u_path_a.window_valid;
    out_meta[0]     = dut.u_path_a.window_meta;
    out_elements[0] = dut.u_path_a.window_elements;
    flush[0]        = dut.u_path_a.u_assembler.flush;
    skid[0]         = int'(dut.u_path_a.u_assembler.skid_count);

    do_swap[1]      = dut.u_path_b.u_extract.do_swap;
    do_remark[1]    = dut.u_path_b.u_extract.do_remark;
    do_reload[1]    = dut.u_path_b.u_extract.do_reload;
    filter_now[1]   = dut.u_path_b.u_extract.filter;
    in_valid[1]     = dut.u_path_b.u_extract.in_valid;
    in_head[1]      = dut.u_path_b.u_extract.in_kind == BEAT_HEAD;
    take[1]         = dut.u_path_b.u_extract.take;
    entry[1]        = dut.u_path_b.key_valid && dut.u_path_b.key_ready && !dut.u_path_b.key_marker;
    out_valid[1]    = dut.u_path_b.window_valid;
    out_meta[1]     = dut.u_path_b.window_meta;
    out_elements[1] = dut.u_path_b.window_elements;
    flush[1]        = dut.u_path_b.u_assembler.flush;
    skid[1]         = int'(dut.u_path_b.u_assembler.skid_count);

    for (int link = 0; link < 2; link++) begin
      if (settling[link]) begin
        act_t act;
        act                = acts[link].pop_back();
        act.arrived_in_act = arrived_kind;
        act.waiting        = in_valid[link];
        act.head           = in_valid[link] && in_head[link];
        act.taken          = take[link];
        acts[link].push_back(act);
      end
      settling[link] = do_swap[link] || do_remark[link];
      if (settling[link]) begin
        acts[link].push_back('{do_remark[link], in_valid[link] && in_head[link], 1'b0, 1'b0, 1'b0, 2'd0});
        markers_sent[link]++;
      end
      if (dut.head_meta[link][1])
        for (int bank = 0; bank < BANKS; bank++)
          if (dut.head_take[link][bank]) marker_takes[link][bank]++;
      if (markers_held(link) > peak_held) peak_held = markers_held(link);

      if (entry[link]) entries[link]++;

      if (out_valid[link]) begin
        window_t window;
        window.marker = out_meta[link][1];
        window.epoch  = out_meta[link][0];
        window.valid  = 0;
        // an empty slot sorts last, so its top bit is set
        for (int slot = 0; slot < W; slot++)
          if (!out_elements[link][slot][ELEMENT-1]) window.valid++;
        windows[link].push_back(window);
        if (window.marker) marker_windows[link]++;
      end
      if (flush[link]) flushes[link].push_back('{marker_windows[link], skid[link]});

      if (rst_sort) waiting_kind[link] = 2'd0;
      else if (arrived_kind != 2'd0 && !keeps_swap(link)) begin
        waiting_kind[link]  = arrived_kind;
        waiting_epoch[link] = arrived_epoch;
        waiting_batch[link] = arrived_batch;
      end

      if (acted_kind[link] == EXTRACT_SWAP) note_hold(AFTER_SWAP, link, in_valid[link], take[link]);
      if (acted_kind[link] == EXTRACT_REMARK) note_hold(AFTER_REMARK, link, in_valid[link], take[link]);
      acted_kind[link] = do_swap[link] ? EXTRACT_SWAP : do_remark[link] ? EXTRACT_REMARK : 2'd0;

      case (waiting_kind[link])
        EXTRACT_RELOAD: note_hold(RELOAD_WAIT, link, in_valid[link], take[link]);
        EXTRACT_REMARK: if (!do_remark[link]) note_hold(REMARK_WAIT, link, in_valid[link], take[link]);
        default: ;
      endcase
      if (do_reload[link] || do_swap[link] || do_remark[link]) waiting_kind[link] = 2'd0;

      if (filter_now[link] != filter_before[link]) begin
        filter_changes[link]++;
        if (take_before[link]) filter_change_takes[link]++;
      end
      filter_before[link] = filter_now[link];
      take_before[link]   = take[link];
    end
  end

  function automatic int held(int counts [4][2], int hold);
    return counts[hold][0] + counts[hold][1];
  endfunction

  task automatic take_checks();
    string names [4] = '{"reload_waits_or_acts", "remark_waits", "after_swap", "after_remark"};
    for (int hold = 0; hold < 4; hold++) begin
      $display("note: %s %0d cycles, %0d with a beat waiting, %0d taken", names[hold], held(hold_cycles, hold),
               held(hold_beats, hold), held(hold_takes, hold));
      check(held(hold_takes, hold) == 0, {"no_take_", names[hold]});
    end
    $display("note: filter loaded %0d and %0d times", filter_changes[0], filter_changes[1]);
    check(filter_change_takes[0] + filter_change_takes[1] == 0, "filter_loads_only_after_a_cycle_without_take");
  endtask

  // the data windows of each batch from its frames, W elements each and the last one closed at the switch
  function automatic bit windows_match(int link);
    int          want_valid [$], got_valid [$];
    bit          want_epoch [$], got_epoch [$];
    int          serial = -1, fill = 0, valid = 0;
    bit          epoch = 1'b0;
    frame_t      sent [$];
    logic [31:0] words [$];
    if (link == 0) begin sent = sent_a; words = key_words_a; end
    else           begin sent = sent_b; words = key_words_b; end
    foreach (sent[f]) begin
      if (sent[f].serial != serial) begin
        if (fill != 0) begin
          want_valid.push_back(valid);
          want_epoch.push_back(epoch);
        end
        serial = sent[f].serial;
        epoch  = sent[f].epoch;
        fill   = 0;
        valid  = 0;
      end
      for (int k = sent[f].first_key; k < sent[f].first_key + sent[f].keys; k++) begin
        fill++;
        if (passes(sent[f].filter, words[k])) valid++;
        if (fill == W) begin
          want_valid.push_back(valid);
          want_epoch.push_back(epoch);
          fill  = 0;
          valid = 0;
        end
      end
    end
    if (fill != 0) begin
      want_valid.push_back(valid);
      want_epoch.push_back(epoch);
    end
    foreach (windows[link][i])
      if (!windows[link][i].marker) begin
        got_valid.push_back(windows[link][i].valid);
        got_epoch.push_back(windows[link][i].epoch);
      end
    if (got_valid.size() != want_valid.size()) begin
      $display("note: link %0d sent %0d data windows, expected %0d", link, got_valid.size(), want_valid.size());
      return 1'b0;
    end
    foreach (want_valid[i])
      if (got_valid[i] != want_valid[i] || got_epoch[i] != want_epoch[i]) begin
        $display("note: link %0d window %0d holds %0d valid on epoch %0d, expected %0d on epoch %0d", link, i,
                 got_valid[i], got_epoch[i], want_valid[i], want_epoch[i]);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // The window just before each link's marker window must be closed early on
  // the old epoch with exactly the open elements.
  function automatic bit closed_holds(int marker, int open);
    bit ok = 1'b1;
    for (int link = 0; link < 2; link++) begin
      int seen = 0, index = -1;
      foreach (windows[link][i])
        if (windows[link][i].marker) begin
          if (seen == marker) index = i;
          seen++;
        end
      if (index < 1 || windows[link][index-1].marker || windows[link][index-1].epoch != marker_plan[marker].epoch
          || windows[link][index-1].valid != open) begin
        if (index >= 1)
          $display("note: link %0d window before marker %0d is %0s on epoch %0d with %0d elements, expected %0d", link,
                   marker, windows[link][index-1].marker ? "a marker" : "data", windows[link][index-1].epoch,
                   windows[link][index-1].valid, open);
        else
          $display("note: link %0d has no data window before marker %0d", link, marker);
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  function automatic bit acts_waiting(int marker);
    return acts[0].size() > marker && acts[1].size() > marker && acts[0][marker].waiting && acts[1][marker].waiting;
  endfunction

  function automatic bit acts_taken(int marker);
    return acts[0].size() <= marker || acts[1].size() <= marker || acts[0][marker].taken || acts[1][marker].taken;
  endfunction

  // Both links sent the marker with the next head waiting in the input
  // buffer, so the command acted at a frame boundary and not at once.
  function automatic bit heads_at_act(int marker);
    return acts[0].size() > marker && acts[1].size() > marker && acts[0][marker].head_at_act
        && acts[1][marker].head_at_act;
  endfunction

  function automatic bit arrived_in_act(int marker, logic [1:0] kind);
    return acts[0].size() > marker && acts[1].size() > marker && acts[0][marker].arrived_in_act == kind
        && acts[1][marker].arrived_in_act == kind;
  endfunction

  function automatic bit head_waiting(int link, int marker);
    return acts[link].size() > marker && acts[link][marker].head;
  endfunction

  function automatic bit act_taken(int link, int marker);
    return acts[link].size() <= marker || acts[link][marker].taken;
  endfunction

  // skid fill at the early close before the given marker, the lower of both links
  function automatic int flush_skid(int marker);
    int fill [2] = '{-1, -1};
    for (int link = 0; link < 2; link++)
      foreach (flushes[link][i])
        if (flushes[link][i].marker == marker) fill[link] = flushes[link][i].skid;
    return fill[0] < fill[1] ? fill[0] : fill[1];
  endfunction

  // commands
  typedef struct packed {
    logic [1:0]  kind;
    logic        epoch;
    logic [15:0] batch;
    logic [4:0]  shift;
    logic [14:0] mask;
    filter_t     filter;
  } command_t;

  // expected acknowledgements, with the serial of the record a SWAP hands over (-1 for none)
  typedef struct {
    logic [15:0] batch;
    int          serial;
  } expected_ack_t;

  expected_ack_t   expected_acks[$];
  link_record_t    records_a[$], records_b[$];
  longint unsigned preset_base [string];
  int              unacknowledged = 0;

  // A batch's own filter lets about half of the random keys through in
  // inside and outside mode, and some bounds wrap to low above high.
  function automatic filter_t filter_for(logic [15:0] batch);
    filter_t filter;
    filter.mode = 2'(batch % 3);
    filter.low  = 32'(batch) * 32'h2F5A_1C3B;
    filter.high = filter.low + 32'h7000_0000;
    return filter;
  endfunction

  function automatic command_t make_command(logic [1:0] kind, logic epoch, logic [15:0] batch, bit own_map);
    command_t c;
    c.kind   = kind;
    c.epoch  = epoch;
    c.batch  = batch;
    c.shift  = own_map ? 5'((batch * 7) % 19) : 5'(SHIFT);
    c.mask   = own_map ? FULL_MASK & ~(15'd1 << (batch % BIN_BITS)) : FULL_MASK;
    c.filter = own_map ? filter_for(batch) : NO_FILTER;
    return c;
  endfunction

  // The next command of a kind as ctrl would form it from the model. A REMARK
  // carries no map or filter, so it is given ones unlike those in force.
  function automatic command_t next_command(logic [1:0] kind);
    command_t c;
    case (kind)
      EXTRACT_SWAP:   c = make_command(kind, ~model_epoch, 16'(next_batch), 1'b1);
      EXTRACT_RELOAD: c = make_command(kind, model_epoch, 16'(next_batch), 1'b1);
      default: begin
        c = make_command(kind, retired_epoch, {1'b0, retired_tag}, 1'b1);
        c.shift  = model_shift ^ 5'd3;
        c.mask   = ~model_mask & FULL_MASK;
        c.filter = '{low: ~model_filter.low, high: ~model_filter.high,
                     mode: model_filter.mode == FILTER_INSIDE ? FILTER_OUTSIDE : FILTER_INSIDE};
      end
    endcase
    if (kind != EXTRACT_REMARK) next_batch++;
    return c;
  endfunction

  // Moves the model as the command will act, so frames queued from now on
  // belong to the batch it leaves in force.
  function automatic void expect_command(command_t c);
    expected_ack_t ack;
    ack.batch  = c.batch;
    ack.serial = -1;
    case (c.kind)
      EXTRACT_SWAP: begin
        marker_plan.push_back('{model_epoch, model_tag, c.epoch});
        ack.serial    = model_serial;
        retired_epoch = model_epoch;
        retired_tag   = model_tag;
        model_serial++;
        model_epoch  = c.epoch;
        model_tag    = c.batch[14:0];
        model_shift  = c.shift;
        model_mask   = c.mask;
        model_filter = c.filter;
      end
      EXTRACT_REMARK: marker_plan.push_back('{c.epoch, c.batch[14:0], model_epoch});
      default: begin
        if (marker_plan.size() == 0) initial_epoch = c.epoch;
        model_epoch  = c.epoch;
        model_tag    = c.batch[14:0];
        model_shift  = c.shift;
        model_mask   = c.mask;
        model_filter = c.filter;
      end
    endcase
    expected_acks.push_back(ack);
  endfunction

  task automatic drive(input command_t c);
    cmd_valid  <= 1'b1;
    cmd_kind   <= c.kind;
    cmd_epoch  <= c.epoch;
    cmd_shift  <= c.shift;
    cmd_mask   <= c.mask;
    cmd_batch  <= c.batch;
    cmd_filter <= c.filter;
  endtask

  task automatic wait_acks(input int count, input int limit = 20000);
    int waited = 0;
    while ((acks_a.size() < count || acks_b.size() < count) && waited < limit) begin
      @(negedge clk_sort);
      waited++;
    end
  endtask

  task automatic send_command(input command_t c, input bit now = 1'b0);
    int from_a = acks_a.size(), from_b = acks_b.size();
    if (!now) @(negedge clk_sort);
    drive(c);
    @(negedge clk_sort);
    cmd_valid <= 1'b0;
    wait_acks(from_a > from_b ? from_a + 1 : from_b + 1);
    if (acks_a.size() > from_a && acks_a[from_a].batch == c.batch && acks_b.size() > from_b && acks_b[from_b].batch == c.batch) begin
      if (c.kind == EXTRACT_SWAP) begin
        records_a.push_back(acks_a[from_a].record);
        records_b.push_back(acks_b[from_b].record);
      end
    end else begin
      $display("note: command %0d for batch %0d not acknowledged (a %0d, b %0d)", c.kind, c.batch,
               acks_a.size() > from_a, acks_b.size() > from_b);
      unacknowledged++;
    end
  endtask

  task automatic command(input logic [1:0] kind, input logic epoch, input logic [15:0] batch,
                         input filter_t filter = NO_FILTER);
    command_t c;
    c = make_command(kind, epoch, batch, 1'b0);
    c.filter = filter;
    expect_command(c);
    send_command(c);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while ((offered_a.size() + offered_b.size() + fifo_a.size() + fifo_b.size() != 0 ||
            credits_a != LINK_CREDITS || credits_b != LINK_CREDITS) && waited < 2000000) begin
      @(negedge clk_sort);
      waited++;
    end
  endtask

  task automatic wait_idle();
    wait_sent();
    repeat (30) @(negedge clk_sort);
  endtask

  task automatic wait_markers(input int per_link, input int limit = 2000000);
    int waited = 0;
    bit done = 1'b0;
    while (!done && waited < limit) begin
      done = 1'b1;
      for (int bank = 0; bank < BANKS; bank++)
        if (markers[bank][0] < per_link || markers[bank][1] < per_link) done = 1'b0;
      @(negedge clk_bin);
      waited++;
    end
    repeat (50) @(negedge clk_bin);
  endtask

  // every bank has seen exactly the planned markers from both links
  function automatic bit markers_exact();
    for (int bank = 0; bank < BANKS; bank++)
      if (markers[bank][0] != marker_plan.size() || markers[bank][1] != marker_plan.size()) begin
        $display("note: bank %0d has %0d and %0d markers, expected %0d", bank, markers[bank][0], markers[bank][1],
                 marker_plan.size());
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // Sends the command once both links are inside the given frame, so that it
  // acts at that frame's end with the next frame behind it.
  task automatic wait_inside_frame(input int frame, output bit on_time);
    int waited = 0;
    int low = frame * PAYLOAD_BEATS + 1, high = (frame + 1) * PAYLOAD_BEATS - 6;
    while ((entries[0] < low || entries[1] < low) && waited < 1000000) begin
      @(negedge clk_sort);
      waited++;
    end
    on_time = entries[0] >= low && entries[1] >= low && entries[0] <= high && entries[1] <= high;
    if (!on_time) $display("note: command sent after %0d and %0d payload beats, frame %0d", entries[0], entries[1], frame);
  endtask

  task automatic send_inside_frame(input command_t c, input int frame, output bit on_time);
    wait_inside_frame(frame, on_time);
    send_command(c);
  endtask

  // Drives the command in the cycle that link A's extract takes the last
  // payload beat of a frame, so that the command acts with the next head waiting.
  task automatic send_at_frame_end(input command_t c, output bit on_time);
    int waited = 0;
    on_time = 1'b0;
    while (waited < 1000000) begin
      @(negedge clk_sort);
      waited++;
      if (dut.u_path_a.u_extract.take_payload
          && int'(dut.u_path_a.u_extract.payload_count) == PAYLOAD_BEATS - 1) begin
        on_time = 1'b1;
        break;
      end
    end
    if (!on_time) $display("note: link A never reached a frame end");
    send_command(c, 1'b1);
  endtask

  function automatic int removed_keys(int link, frame_t frame);
    int removed = 0;
    for (int k = frame.first_key; k < frame.first_key + frame.keys; k++)
      if (!passes(frame.filter, link == 0 ? key_words_a[k] : key_words_b[k])) removed++;
    return removed;
  endfunction

  // expected pair counts of the frames from the given indices on, against what the banks delivered
  function automatic int compare_counts(int from_a, int from_b);
    longint unsigned want_count [longint unsigned];
    longint unsigned want_sum   [longint unsigned];
    int mismatches = 0;
    for (int link = 0; link < 2; link++) begin
      int total = link == 0 ? sent_a.size() : sent_b.size();
      for (int f = link == 0 ? from_a : from_b; f < total; f++) begin
        frame_t frame;
        frame = link == 0 ? sent_a[f] : sent_b[f];
        for (int k = frame.first_key; k < frame.first_key + frame.keys; k++) begin
          logic [31:0]     word, bin;
          longint unsigned key;
          word = link == 0 ? key_words_a[k] : key_words_b[k];
          if (!passes(frame.filter, word)) continue;
          bin  = (word >> frame.shift) & 32'(frame.mask) & ((32'd1 << BIN_BITS) - 1);
          key  = {frame.epoch, bin};
          if (!want_count.exists(key)) begin
            want_count[key] = 0;
            want_sum[key]   = 0;
          end
          want_count[key] += 1;
          want_sum[key]   += link == 0 ? key_values_a[k] : key_values_b[k];
        end
      end
    end
    foreach (want_count[key])
      if (!seen_count.exists(key) || seen_count[key] != want_count[key] || seen_sum[key] != want_sum[key]) begin
        if (mismatches < 4)
          $display("note: epoch %0d bin %0d expected %0d (sum %0d), got %0d (sum %0d)", key >> 32, key & 32'hFFFFFFFF,
                   want_count[key], want_sum[key], seen_count.exists(key) ? seen_count[key] : 0,
                   seen_sum.exists(key) ? seen_sum[key] : 0);
        mismatches++;
      end
    foreach (seen_count[key])
      if (!want_count.exists(key)) begin
        if (mismatches < 4) $display("note: epoch %0d bin %0d not sent, got %0d", key >> 32, key & 32'hFFFFFFFF, seen_count[key]);
        mismatches++;
      end
    return mismatches;
  endfunction

  // frames after a link's recorded split go to the second epoch
  function automatic void split_epochs(int unsigned split_a, int unsigned split_b);
    bit after = 1'b0;
    foreach (sent_a[f]) begin
      sent_a[f].epoch = after;
      if (sent_a[f].seq == split_a) after = 1'b1;
    end
    after = 1'b0;
    foreach (sent_b[f]) begin
      sent_b[f].epoch = after;
      if (sent_b[f].seq == split_b) after = 1'b1;
    end
  endfunction

  // a link's records must account for every frame it sent, in order
  function automatic bit records_match(int link);
    frame_t sent[$];
    link_record_t records[$];
    int f = 0;
    if (link == 0) begin sent = sent_a; records = records_a; end
    else           begin sent = sent_b; records = records_b; end
    foreach (records[r]) begin
      int unsigned dropped = 0, crc_errors = 0, retrains = 0, accepted = 0;
      if (!records[r].any_frame) continue;
      if (f >= sent.size() || records[r].first_seq != 16'(sent[f].seq)) return 1'b0;
      while (f < sent.size()) begin
        accepted++;
        dropped    += sent[f].dropped;
        crc_errors += sent[f].crc_errors;
        retrains   += sent[f].retrains;
        f++;
        if (16'(sent[f-1].seq) == records[r].last_seq) break;
      end
      if (records[r].frames_accepted != accepted || records[r].frames_dropped != 16'(dropped) ||
          records[r].crc_errors != 16'(crc_errors) || records[r].retrains != 16'(retrains) ||
          records[r].removed != '0 || records[r].field_saturated != '0)
        return 1'b0;
      // link A skips a sequence number and link B is lost for a while, both in the first epoch
      if (scenario == GAP_LOST_REMARK && r == 0) begin
        if (records[r].incomplete != 1'b1 || records[r].seq_gap != (link == 0)) return 1'b0;
      end else if (records[r].seq_gap || records[r].incomplete) begin
        return 1'b0;
      end
    end
    return f == sent.size();
  endfunction

  // Preset record counters, field 0 frames_accepted, 1 to 4 the event
  // fields in record order and 5 removed. A preset is written into the open record of the
  // batch the model now fills, and the expected record starts from it.
  function automatic string preset_key(int link, int serial, int field);
    return $sformatf("%0d %0d %0d", link, serial, field);
  endfunction

  function automatic longint unsigned base_of(int link, int serial, int field);
    string key = preset_key(link, serial, field);
    return preset_base.exists(key) ? preset_base[key] : 0;
  endfunction

  task automatic preset_counter(input int link, input int field, input longint unsigned value);
    preset_base[preset_key(link, model_serial, field)] = value;
    if (link == 0)
      case (field)
        0:       dut.u_path_a.u_extract.open.frames_accepted = 32'(value);
        1:       dut.u_path_a.u_extract.open.frames_dropped  = 16'(value);
        2:       dut.u_path_a.u_extract.open.crc_errors      = 16'(value);
        3:       dut.u_path_a.u_extract.open.retrains        = 16'(value);
        4:       dut.u_path_a.u_extract.open.overflow        = 16'(value);
        default: dut.u_path_a.u_extract.open.removed         = 36'(value);
      endcase
    else
      case (field)
        0:       dut.u_path_b.u_extract.open.frames_accepted = 32'(value);
        1:       dut.u_path_b.u_extract.open.frames_dropped  = 16'(value);
        2:       dut.u_path_b.u_extract.open.crc_errors      = 16'(value);
        3:       dut.u_path_b.u_extract.open.retrains        = 16'(value);
        4:       dut.u_path_b.u_extract.open.overflow        = 16'(value);
        default: dut.u_path_b.u_extract.open.removed         = 36'(value);
      endcase
  endtask

  // The record of one batch from its frames. Each event field saturates at
  // all ones when its true total passes 16 bits or when it arrives as 255,
  // and the removed count when it passes 36 bits.
  function automatic link_record_t expected_record(int link, int serial);
    link_record_t    r;
    longint unsigned accepted, removed;
    longint unsigned totals [4];
    bit              arrived_full [4];
    int              count;
    r        = '0;
    accepted = base_of(link, serial, 0);
    removed  = base_of(link, serial, 5);
    count    = link == 0 ? sent_a.size() : sent_b.size();
    for (int i = 0; i < 4; i++) begin
      totals[i]       = base_of(link, serial, i + 1);
      arrived_full[i] = 1'b0;
    end
    for (int f = 0; f < count; f++) begin
      frame_t      frame;
      int unsigned fields [4];
      frame = link == 0 ? sent_a[f] : sent_b[f];
      if (frame.serial != serial) continue;
      if (!r.any_frame) r.first_seq = 16'(frame.seq);
      if (f > 0 && 16'(frame.seq) != 16'((link == 0 ? sent_a[f-1].seq : sent_b[f-1].seq) + 1)) r.seq_gap = 1'b1;
      r.last_seq  = 16'(frame.seq);
      r.any_frame = 1'b1;
      accepted++;
      removed += removed_keys(link, frame);
      fields = '{frame.dropped, frame.crc_errors, frame.retrains, frame.overflow};
      for (int i = 0; i < 4; i++) begin
        totals[i] += fields[i];
        if (fields[i] == 255) arrived_full[i] = 1'b1;
      end
    end
    r.field_saturated[0] = accepted > 64'hFFFF_FFFF;
    r.frames_accepted    = r.field_saturated[0] ? '1 : 32'(accepted);
    for (int i = 0; i < 4; i++) r.field_saturated[i+1] = arrived_full[i] || totals[i] > 64'hFFFF;
    r.frames_dropped = r.field_saturated[1] ? '1 : 16'(totals[0]);
    r.crc_errors     = r.field_saturated[2] ? '1 : 16'(totals[1]);
    r.retrains       = r.field_saturated[3] ? '1 : 16'(totals[2]);
    r.overflow       = r.field_saturated[4] ? '1 : 16'(totals[3]);
    r.field_saturated[5] = removed > REMOVED_LIMIT;
    r.removed            = r.field_saturated[5] ? '1 : 36'(removed);
    r.incomplete     = r.seq_gap;
    return r;
  endfunction

  function automatic void show_record(string what, link_record_t r);
    $display("note: %s seq %0d to %0d, any %0d, accepted %0h, dropped %0h, crc %0h, retrains %0h, overflow %0h, removed %0h, gap %0d, incomplete %0d, saturated %b",
             what, r.first_seq, r.last_seq, r.any_frame, r.frames_accepted, r.frames_dropped, r.crc_errors, r.retrains,
             r.overflow, r.removed, r.seq_gap, r.incomplete, r.field_saturated);
  endfunction

  // acknowledgements of one stretch of commands, compared in order from where each list stood
  function automatic bit acks_match(int from, int from_a, int from_b);
    int expected = expected_acks.size() - from;
    bit ok = acks_a.size() - from_a == expected && acks_b.size() - from_b == expected;
    for (int i = 0; ok && i < expected; i++)
      if (acks_a[from_a+i].batch != expected_acks[from+i].batch || acks_b[from_b+i].batch != expected_acks[from+i].batch)
        ok = 1'b0;
    if (!ok) begin
      string got_a = "", got_b = "", want = "";
      for (int i = from_a; i < acks_a.size(); i++) got_a = {got_a, $sformatf(" %0d", acks_a[i].batch)};
      for (int i = from_b; i < acks_b.size(); i++) got_b = {got_b, $sformatf(" %0d", acks_b[i].batch)};
      for (int i = from; i < expected_acks.size(); i++) want = {want, $sformatf(" %0d", expected_acks[i].batch)};
      $display("note: acknowledged batches a:%s b:%s, expected%s", got_a, got_b, want);
    end
    return ok;
  endfunction

  // the records that the SWAPs of one stretch handed over
  function automatic bit handed_records_match(int from, int from_a, int from_b);
    bit ok = 1'b1;
    for (int i = 0; from + i < expected_acks.size(); i++) begin
      link_record_t want [2];
      if (expected_acks[from+i].serial < 0) continue;
      want[0] = expected_record(0, expected_acks[from+i].serial);
      want[1] = expected_record(1, expected_acks[from+i].serial);
      if (from_a + i >= acks_a.size() || acks_a[from_a+i].record != want[0]) begin
        if (from_a + i < acks_a.size()) show_record("link a got", acks_a[from_a+i].record);
        show_record("link a expected", want[0]);
        ok = 1'b0;
      end
      if (from_b + i >= acks_b.size() || acks_b[from_b+i].record != want[1]) begin
        if (from_b + i < acks_b.size()) show_record("link b got", acks_b[from_b+i].record);
        show_record("link b expected", want[1]);
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  // the record a link handed over for one batch, all x if it never came
  function automatic link_record_t handed(int link, int serial);
    foreach (expected_acks[i])
      if (expected_acks[i].serial == serial) begin
        if (link == 0 && i < acks_a.size()) return acks_a[i].record;
        if (link == 1 && i < acks_b.size()) return acks_b[i].record;
      end
    return 'x;
  endfunction

  function automatic bit record_is(int link, int serial);
    link_record_t got, want;
    got  = handed(link, serial);
    want = expected_record(link, serial);
    if (got !== want) begin
      show_record($sformatf("link %0d batch %0d got", link, serial), got);
      show_record($sformatf("link %0d batch %0d expected", link, serial), want);
    end
    return got === want;
  endfunction

  // the counts are left out where a scenario compares them batch by batch
  task automatic closing_checks(input bit with_records, input bit with_counts = 1'b1);
    wait_markers(marker_plan.size(), 400000);
    if (with_counts) check(compare_counts(0, 0) == 0, "counts");
    check(order_errors == 0, "epoch_order");
    check(marker_errors == 0 && markers_exact(), "markers");
    check(acks_match(0, 0, 0), "acks");
    if (with_records) check(handed_records_match(0, 0, 0), "records");
    check(link_overflow == '0, "no_overflow");
  endtask

  // window flush one group short of a full window
  // One frame leaves W - 1 elements open in SUM (one record a beat) and W - 2
  // in COUNT (two keys a beat), and so does a batch of 65 frames. Each switch
  // waits for the markers of the one before, as ctrl does when it needs a
  // clean retired table for the next SWAP.
  task automatic short_flush();
    localparam int STEPS = 4;
    string    names [STEPS] = '{"idle", "next_frame", "stalled", "last"};
    int       marker [STEPS];
    bit       on_time [STEPS];
    command_t swap;

    command(EXTRACT_RELOAD, 1'b0, 16'd1);
    for (int step = 0; step < STEPS; step++) begin
      // Bank 0 is read slowly and every key goes there, so the assembler waits
      // for credits and the marker and the next payload queue at its input.
      read_percent[0] = names[step] == "stalled" ? 10 : 100;
      stride_keys     = names[step] == "stalled";
      wait_markers(marker_plan.size(), 400000);
      // the last batch holds the frame queued behind the stalled switch
      if (names[step] == "stalled") queue_both(64);
      else if (names[step] != "last") queue_both(1);
      marker[step] = marker_plan.size();
      swap = make_command(EXTRACT_SWAP, ~model_epoch, 16'(step + 2), 1'b0);
      expect_command(swap);
      if (names[step] == "idle" || names[step] == "last") begin
        wait_idle();
        on_time[step] = 1'b1;
        send_command(swap);
      end else begin
        // the batch's last frame, and the next batch's first right behind it
        queue_both(1);
        send_inside_frame(swap, sent_a.size() - 2, on_time[step]);
      end
    end
    read_percent[0] = 100;
    wait_markers(marker_plan.size(), 400000);

    check(on_time[1] && acts_waiting(marker[1]), "next_frame_waiting_at_switch");
    check(on_time[2] && flush_skid(marker[2]) == 2, "stalled_payload_queued_behind_marker");
    for (int step = 0; step < STEPS; step++)
      check(closed_holds(marker[step], SHORT_OPEN), $sformatf("%s_flush_holds_%0d", names[step], SHORT_OPEN));
    closing_checks(1'b1);
  endtask

  // Sends the acting command, waits for the cycle it acts on both links and
  // sends each later command in that cycle (delay 0) or the next (delay 1).
  task automatic meet(input command_t acting, input command_t late [$], input int delay [$], output bit met);
    int waited = 0;
    bit acted_a, acted_b;
    @(negedge clk_sort);
    drive(acting);
    do begin
      @(negedge clk_sort);
      cmd_valid <= 1'b0;
      waited++;
      if (acting.kind == EXTRACT_SWAP) begin
        acted_a = dut.u_path_a.u_extract.do_swap;
        acted_b = dut.u_path_b.u_extract.do_swap;
      end else begin
        acted_a = dut.u_path_a.u_extract.do_remark;
        acted_b = dut.u_path_b.u_extract.do_remark;
      end
    end while (!(acted_a || acted_b) && waited < 100);
    met = acted_a && acted_b;
    for (int step = 0; step < 2; step++) begin
      foreach (late[i])
        if (delay[i] == step) drive(late[i]);
      @(negedge clk_sort);
      cmd_valid <= 1'b0;
    end
  endtask

  // acknowledgements, records, markers and counts of one case, from where each list stood
  task automatic case_checks(input string name, input int from, from_a, from_b, frames_a, frames_b, errors);
    check(acks_match(from, from_a, from_b), {name, "_acks"});
    check(handed_records_match(from, from_a, from_b), {name, "_records"});
    check(marker_errors == errors && markers_exact(), {name, "_markers"});
    check(compare_counts(frames_a, frames_b) == 0, {name, "_counts"});
    clear_seen();
  endtask

  // Commands meeting a SWAP or REMARK in the cycle it acts or the next, each
  // case between two stretches of frames and closed by a SWAP once the
  // markers before it have passed. A late command marked as replaced must
  // never act. The last cases act on a running stream instead: a SWAP at a
  // frame's end with the next head waiting, a REMARK inside a frame with a
  // payload beat waiting, and a REMARK at link A's frame end with the head
  // waiting. No beat may be taken in the cycle after either acts.
  task automatic meet_cases(input logic [1:0] acting_kind);
    localparam int CASES = 10;
    string      names [CASES] = '{"swap_in_act_cycle", "swap_in_next_cycle", "reload_in_act_cycle", "reload_in_next_cycle",
                                  "remark_in_act_cycle", "remark_in_next_cycle", "reload_replaced", "beat_after_swap",
                                  "beat_after_remark", "head_after_remark"};
    logic [1:0] kinds [CASES] = '{EXTRACT_SWAP, EXTRACT_SWAP, EXTRACT_RELOAD, EXTRACT_RELOAD, EXTRACT_REMARK,
                                  EXTRACT_REMARK, EXTRACT_RELOAD, 2'd0, 2'd0, 2'd0};
    int         delays [CASES] = '{0, 1, 0, 1, 0, 1, 0, 0, 0, 0};
    int         cases [$];

    cases = acting_kind == EXTRACT_SWAP ? '{0, 1, 2, 3, 4, 5, 6, 7} : '{0, 1, 2, 3, 4, 5, 8, 9};

    foreach (cases[c]) begin
      command_t acting, close, late [$];
      int       delay [$];
      int       from = expected_acks.size(), from_a = acks_a.size(), from_b = acks_b.size();
      int       frames_a = sent_a.size(), frames_b = sent_b.size();
      int       errors = marker_errors, marker, i = cases[c];
      bit       met, streaming = kinds[i] == 2'd0;

      wait_markers(marker_plan.size(), 100000);
      queue_both(streaming ? 1 : 2);
      if (!streaming) wait_idle();

      acting = next_command(acting_kind);
      marker = marker_plan.size();
      expect_command(acting);
      if (kinds[i] != 2'd0) begin
        late.push_back(next_command(kinds[i]));
        delay.push_back(delays[i]);
        if (names[i] != "reload_replaced") expect_command(late[0]);
      end
      // the RELOAD waits out the SWAP's next cycle and a REMARK replaces it there
      if (names[i] == "reload_replaced") begin
        late.push_back(next_command(EXTRACT_REMARK));
        delay.push_back(1);
        expect_command(late[1]);
      end

      if (names[i] == "head_after_remark") begin
        queue_both(2);
        send_at_frame_end(acting, met);
      end else if (streaming) begin
        queue_both(1);
        send_inside_frame(acting, sent_a.size() - 2, met);
      end else begin
        meet(acting, late, delay, met);
        wait_acks((from_a > from_b ? from_a : from_b) + expected_acks.size() - from, 2000);
        queue_both(2);
      end

      wait_idle();
      wait_markers(marker_plan.size(), 100000);
      close = next_command(EXTRACT_SWAP);
      expect_command(close);
      send_command(close);
      wait_markers(marker_plan.size(), 100000);

      if (names[i] == "head_after_remark") begin
        check(met && head_waiting(0, marker), {names[i], "_waiting"});
        check(!act_taken(0, marker), {names[i], "_not_taken"});
      end else if (streaming) begin
        check(met && acts_waiting(marker), {names[i], "_waiting"});
        check(!acts_taken(marker), {names[i], "_not_taken"});
      end else begin
        check(met, {names[i], "_met"});
      end
      case_checks(names[i], from, from_a, from_b, frames_a, frames_b, errors);
    end
    check(order_errors == 0, "epoch_order");
    check(link_overflow == '0, "no_overflow");
  endtask

  // The first batch, sealed by a SWAP before the cases, so that a REMARK has
  // a batch to name. A SWAP case starts with the RELOAD alone.
  task automatic meet_scenario(input logic [1:0] acting_kind);
    command_t c;
    c = next_command(EXTRACT_RELOAD);
    expect_command(c);
    send_command(c);
    if (acting_kind == EXTRACT_REMARK) begin
      queue_both(2);
      wait_idle();
      c = next_command(EXTRACT_SWAP);
      expect_command(c);
      send_command(c);
      wait_markers(marker_plan.size(), 100000);
      check(compare_counts(0, 0) == 0 && handed_records_match(0, 0, 0), "first_batch");
      clear_seen();
    end
    meet_cases(acting_kind);
  endtask

  // link A stops at the limit and B one past it in the first batch, the other way round in the second
  function automatic string limit_side(int link, int past, output bit over);
    over = link == 0 ? past == 1 : past == 0;
    return $sformatf("_%s_%s", link == 0 ? "a" : "b", over ? "one_past" : "at_limit");
  endfunction

  // saturating record counters
  // Link A sums 254 a frame in every event field, 258 frames staying 3 below
  // the 16-bit limit and 262 frames passing it. Link B sends three frames a
  // batch, the middle one with one field at 255. Two more batches preset
  // every counter of both links one frame short of its limit and send one
  // frame with event word 0x04030201, which stops each counter at exactly all
  // ones on one link and takes it exactly one past on the other.
  task automatic record_saturation();
    localparam int BATCHES = 4;
    int          a_frames [BATCHES] = '{258, 262, 2, 1};
    logic [31:0] a_event  [BATCHES] = '{{4{8'd254}}, {4{8'd254}}, 32'h01020304, 32'hFFFFFFFF};
    logic [31:0] b_event  [BATCHES] = '{32'hFF010203, 32'h01FF0203, 32'h0102FF03, 32'h010203FF};
    string       a_names  [BATCHES] = '{"below_limit", "saturated", "restart_after_saturation", "all_fields_at_255"};
    string       b_names  [BATCHES] = '{"frames_dropped_at_255", "crc_errors_at_255", "retrains_at_255", "overflow_at_255"};
    string       fields   [5] = '{"frames_accepted", "frames_dropped", "crc_errors", "retrains", "overflow"};
    int          steps    [5] = '{1, 4, 3, 2, 1};
    link_record_t r;
    logic [31:0]  values [5];
    int           limit_serial;

    command(EXTRACT_RELOAD, 1'b0, 16'd1);
    for (int batch = 0; batch < BATCHES; batch++) begin
      // 2^32 frames cannot be simulated, so A's accepted count of the summing batch starts 3 below its limit
      if (batch == 1) preset_counter(0, 0, 64'hFFFF_FFFD);
      queue_frames(0, a_frames[batch], 1'b1, a_event[batch]);
      if (batch == 3) queue_frames(0, 1, 1'b1, 32'h01010101);
      queue_frames(1, 1, 1'b1, 32'h04050607);
      queue_frames(1, 1, 1'b1, b_event[batch]);
      queue_frames(1, 1, 1'b1, 32'h04050607);
      wait_idle();
      command(EXTRACT_SWAP, ~model_epoch, 16'(batch + 2));
    end

    // link A at the limit and B one past, then the other way round
    limit_serial = model_serial;
    for (int past = 0; past < 2; past++) begin
      for (int link = 0; link < 2; link++)
        for (int field = 0; field < 5; field++)
          preset_counter(link, field, (field == 0 ? 64'hFFFF_FFFF : 64'hFFFF) - steps[field] + (link == 0 ? past : 1 - past));
      queue_frames(0, 1, 1'b1, 32'h04030201);
      queue_frames(1, 1, 1'b1, 32'h04030201);
      wait_idle();
      command(EXTRACT_SWAP, ~model_epoch, 16'(BATCHES + past + 2));
    end

    for (int past = 0; past < 2; past++)
      for (int link = 0; link < 2; link++) begin
        string side;
        bit    over;
        side = limit_side(link, past, over);
        r = handed(link, limit_serial + past);
        values = '{r.frames_accepted, 32'(r.frames_dropped), 32'(r.crc_errors), 32'(r.retrains), 32'(r.overflow)};
        for (int field = 0; field < 5; field++)
          check(values[field] == (field == 0 ? 32'hFFFF_FFFF : 32'hFFFF) && r.field_saturated[field] == over,
                {fields[field], side});
        check(record_is(link, limit_serial + past), {"record", side, "_exact"});
      end

    r = handed(0, 1);
    values = '{r.frames_accepted, 32'(r.frames_dropped), 32'(r.crc_errors), 32'(r.retrains), 32'(r.overflow)};
    for (int field = 0; field < 5; field++)
      check(values[field] == (field == 0 ? 32'hFFFF_FFFF : 32'hFFFF) && r.field_saturated[field],
            {fields[field], "_saturated"});
    for (int batch = 0; batch < BATCHES; batch++) check(record_is(0, batch), {a_names[batch], "_record_exact"});
    for (int batch = 0; batch < BATCHES; batch++) check(record_is(1, batch), {b_names[batch], "_record_exact"});
    closing_checks(1'b0);
  endtask

  // range filter helpers
  // a RELOAD carrying what the extracts hold, as ctrl sends it after a reset
  function automatic command_t reload_in_force();
    command_t c;
    c = make_command(EXTRACT_RELOAD, model_epoch, {1'b0, model_tag}, 1'b0);
    c.shift  = model_shift;
    c.mask   = model_mask;
    c.filter = model_filter;
    return c;
  endfunction

  task automatic send_filtered(input logic [1:0] kind, input filter_t filter);
    command_t c;
    c = next_command(kind);
    c.filter = filter;
    expect_command(c);
    send_command(c);
  endtask

  // the next SWAP with the given filter, expected now and sent later
  function automatic command_t expect_swap(filter_t filter, output int marker);
    command_t c;
    c = next_command(EXTRACT_SWAP);
    c.filter = filter;
    marker = marker_plan.size();
    expect_command(c);
    return c;
  endfunction

  task automatic wait_entries(input int count);
    int waited = 0;
    while ((entries[0] < count || entries[1] < count) && waited < 1000000) begin
      @(negedge clk_sort);
      waited++;
    end
  endtask

  // Both assemblers refuse the extracts' output, both extracts hold an
  // element in their skid entry and a beat in their input, and bank 0 shows
  // full, all for 50 cycles in a row. A refusal alone also comes and goes
  // each time the credits run out, which is no stall to send a command into.
  task automatic wait_stalled(output bit stalled);
    int waited = 0, held_for = 0;
    do begin
      @(negedge clk_sort);
      waited++;
      if (!dut.u_path_a.key_ready && !dut.u_path_b.key_ready && dut.u_path_a.u_extract.skid_valid
          && dut.u_path_b.u_extract.skid_valid && dut.u_path_a.u_extract.in_valid && dut.u_path_b.u_extract.in_valid
          && dut.fifo_full[0])
        held_for++;
      else
        held_for = 0;
    end while (held_for < 50 && waited < 200000);
    stalled = held_for == 50;
  endtask

  task automatic wait_drained();
    int quiet = 0, waited = 0;
    while (quiet < 50 && waited < 200000) begin
      @(negedge clk_bin);
      waited++;
      quiet = bank_rd_empty == '1 && bank_rd_valid == '0 ? quiet + 1 : 0;
    end
  endtask

  // Among the last keys of the frame before the given one and the first keys
  // of the given frame, each side holds a key that the two batches' filters
  // judge apart.
  function automatic bit edges_split(int frame);
    frame_t old_frame, new_frame;
    bit     split_old = 1'b0, split_new = 1'b0;
    old_frame = sent_a[frame-1];
    new_frame = sent_a[frame];
    for (int k = 0; k < EDGE_KEYS; k++) begin
      logic [31:0] last_key, first_key;
      last_key  = key_words_a[old_frame.first_key + old_frame.keys - 1 - k];
      first_key = key_words_a[new_frame.first_key + k];
      if (passes(old_frame.filter, last_key) != passes(new_frame.filter, last_key)) split_old = 1'b1;
      if (passes(old_frame.filter, first_key) != passes(new_frame.filter, first_key)) split_new = 1'b1;
    end
    return split_old && split_new;
  endfunction

  // the examples of the range filter's description
  function automatic bit examples_hold();
    filter_t seven_in, seven_out, all_in, all_out, crossed_in, crossed_out, crossed_off;
    seven_in    = '{low: 32'd7, high: 32'd7, mode: FILTER_INSIDE};
    seven_out   = '{low: 32'd7, high: 32'd7, mode: FILTER_OUTSIDE};
    all_in      = '{low: 32'd0, high: 32'hFFFF_FFFF, mode: FILTER_INSIDE};
    all_out     = '{low: 32'd0, high: 32'hFFFF_FFFF, mode: FILTER_OUTSIDE};
    crossed_in  = '{low: 32'd8, high: 32'd7, mode: FILTER_INSIDE};
    crossed_out = '{low: 32'd8, high: 32'd7, mode: FILTER_OUTSIDE};
    crossed_off = '{low: 32'd8, high: 32'd7, mode: FILTER_OFF};
    return passes(seven_in, 7) && !passes(seven_in, 6) && !passes(seven_in, 8)
        && !passes(seven_out, 7) && passes(seven_out, 6) && passes(seven_out, 8) && passes(seven_out, 32'hFFFF_FFFF)
        && passes(all_in, 0) && passes(all_in, 32'hFFFF_FFFF) && !passes(all_out, 0) && !passes(all_out, 32'hFFFF_FFFF)
        && !passes(crossed_in, 7) && !passes(crossed_in, 8) && passes(crossed_out, 7) && passes(crossed_out, 8)
        && passes(crossed_off, 7) && passes(NO_FILTER, 32'h1234_5678);
  endfunction

  // batches with their own filters, each switched between two frames
  // Every frame starts with keys on both sides of the bounds of its own and
  // the previous batch's filter and ends with keys on both sides of its own
  // and the next batch's, so a key judged by the wrong filter moves a count
  // or a removed count.
  task automatic filter_switch();
    localparam int BATCHES = 6, FRAMES = 3;
    filter_t  filters [BATCHES] = '{
      '{low: 32'd0, high: 32'd99, mode: FILTER_INSIDE}, '{low: 32'd0, high: 32'd99, mode: FILTER_OFF},
      '{low: 32'd0, high: 32'd99, mode: FILTER_OUTSIDE}, '{low: 32'd100, high: 32'd199, mode: FILTER_INSIDE},
      '{low: 32'd50, high: 32'd149, mode: FILTER_OUTSIDE}, NO_FILTER};
    int       marker [BATCHES], first_frame [BATCHES];
    bit       on_time [BATCHES];
    command_t c;

    foreach (filters[i]) pool_add(filters[i]);
    key_mode = KEY_POOL;
    send_filtered(EXTRACT_RELOAD, filters[0]);
    for (int batch = 0; batch < BATCHES; batch++) begin
      if (batch > 0) c = expect_swap(filters[batch], marker[batch]);
      set_edge_keys(filters[batch == 0 ? 0 : batch - 1], filters[batch], filters[batch == BATCHES - 1 ? batch : batch + 1]);
      first_frame[batch] = sent_a.size();
      queue_both(FRAMES);
      if (batch > 0) send_inside_frame(c, first_frame[batch] - 1, on_time[batch]);
    end
    wait_idle();
    send_filtered(EXTRACT_SWAP, NO_FILTER);

    for (int batch = 1; batch < BATCHES; batch++) begin
      string name = $sformatf("switch_%0d", batch);
      check(on_time[batch] && acts_waiting(marker[batch]), {name, "_next_frame_waiting"});
      check(edges_split(first_frame[batch]), {name, "_edge_keys_judged_apart"});
    end
    closing_checks(1'b1);
    check(windows_match(0) && windows_match(1), "windows");
    take_checks();
    check(filter_changes[0] >= BATCHES && filter_changes[1] >= BATCHES, "filter_loaded_at_each_switch");
  endtask

  // removed counts stopped at all ones and driven one past
  // 2^36 keys cannot be simulated, so each link's count starts short of the
  // limit by what the batch's frames will remove, or by one less. The batch
  // after restarts from zero.
  task automatic removed_saturation();
    filter_t      half = '{low: 32'h0, high: 32'h7FFF_FFFF, mode: FILTER_INSIDE};
    int           first_serial, removed [2];
    link_record_t r;

    command(EXTRACT_RELOAD, 1'b0, 16'd1, half);
    first_serial = model_serial;
    for (int past = 0; past < 2; past++) begin
      removed = '{0, 0};
      queue_both(2);
      for (int f = sent_a.size() - 2; f < sent_a.size(); f++) removed[0] += removed_keys(0, sent_a[f]);
      for (int f = sent_b.size() - 2; f < sent_b.size(); f++) removed[1] += removed_keys(1, sent_b[f]);
      check(removed[0] != 0 && removed[1] != 0, $sformatf("keys_removed_in_batch_%0d", past + 1));
      for (int link = 0; link < 2; link++)
        preset_counter(link, 5, REMOVED_LIMIT - longint'(removed[link]) + (link == 0 ? past : 1 - past));
      wait_idle();
      command(EXTRACT_SWAP, ~model_epoch, 16'(past + 2), half);
    end
    queue_both(2);
    wait_idle();
    command(EXTRACT_SWAP, ~model_epoch, 16'd4, half);

    for (int past = 0; past < 2; past++)
      for (int link = 0; link < 2; link++) begin
        string side;
        bit    over;
        side = limit_side(link, past, over);
        r = handed(link, first_serial + past);
        check(r.removed == 36'hF_FFFF_FFFF && r.field_saturated[5] == over, {"removed", side});
        check(record_is(link, first_serial + past), {"record", side, "_exact"});
      end
    for (int link = 0; link < 2; link++) begin
      r = handed(link, first_serial + 2);
      check(record_is(link, first_serial + 2) && r.removed != '0 && !r.field_saturated[5],
            $sformatf("removed_%s_restarts_after_saturation", link == 0 ? "a" : "b"));
    end
    closing_checks(1'b1);
    take_checks();
  endtask

  // removed keys keep their window slots at line rate
  // Frames are mixed, with every pass pattern a beat can have, or fail whole.
  // The first batch ends and the second starts with failing frames, and the
  // third fails throughout, so its windows hold no valid element.
  task automatic filter_flow();
    localparam int BATCHES = 4;
    filter_t  filters [BATCHES] = '{
      '{low: 32'h4000_0000, high: 32'h4000_FFFF, mode: FILTER_INSIDE},
      '{low: 32'h0000_1000, high: 32'hFFFF_EFFF, mode: FILTER_OUTSIDE},
      '{low: 32'h4000_0000, high: 32'h4000_FFFF, mode: FILTER_INSIDE},
      '{low: 32'h0000_0000, high: 32'h7FFF_FFFF, mode: FILTER_INSIDE}};
    string    plans [BATCHES] = '{"MMFMFF", "FFMM", "FF", "MFM"};
    int       marker [BATCHES], first_frame [BATCHES], serial [BATCHES];
    bit       on_time [BATCHES];
    int       patterns [3] = '{0, 0, 0}, empty_windows [2] = '{0, 0};
    command_t c;
    link_record_t r;

    foreach (filters[i]) pool_add(filters[i]);
    send_filtered(EXTRACT_RELOAD, filters[0]);
    measuring = 1'b1;
    for (int batch = 0; batch < BATCHES; batch++) begin
      if (batch > 0) c = expect_swap(filters[batch], marker[batch]);
      serial[batch]      = model_serial;
      first_frame[batch] = sent_a.size();
      for (int f = 0; f < plans[batch].len(); f++) begin
        key_mode = plans[batch][f] == "M" ? KEY_MIXED : KEY_FAILING;
        queue_both(1);
      end
      if (batch > 0) send_inside_frame(c, first_frame[batch] - 1, on_time[batch]);
    end
    wait_idle();
    send_filtered(EXTRACT_SWAP, NO_FILTER);

    // passing keys a beat, over link A's mixed frames
    foreach (sent_a[f])
      for (int k = sent_a[f].first_key; k < sent_a[f].first_key + sent_a[f].keys; k += LANES) begin
        int pass = 0;
        for (int lane = 0; lane < LANES; lane++) pass += passes(sent_a[f].filter, key_words_a[k + lane]);
        patterns[pass]++;
      end
    for (int link = 0; link < 2; link++)
      foreach (windows[link][i])
        if (!windows[link][i].marker && windows[link][i].valid == 0) empty_windows[link]++;
    $display("note: beats with 0, 1 and 2 passing keys %0d %0d %0d, windows without a valid element %0d and %0d",
             patterns[0], patterns[1], patterns[2], empty_windows[0], empty_windows[1]);
    $display("note: peak link FIFO backlog %0d beats on A and %0d on B", backlog_a, backlog_b);

    check(pick_failures == 0, "keys_drawn_as_planned");
    if (LANES == 2) check(patterns[0] != 0 && patterns[1] != 0 && patterns[2] != 0, "beats_with_0_1_2_passing_keys");
    else            check(patterns[0] != 0 && patterns[1] != 0, "records_passing_and_failing");
    for (int batch = 1; batch < BATCHES; batch++)
      check(on_time[batch] && acts_waiting(marker[batch]), $sformatf("switch_%0d_next_frame_waiting", batch));
    for (int link = 0; link < 2; link++) begin
      r = handed(link, serial[2]);
      check(r.frames_accepted == 2 && r.removed == 36'(2 * sent_a[0].keys) && record_is(link, serial[2]),
            $sformatf("failing_batch_%s_counts_its_frames", link == 0 ? "a" : "b"));
    end
    closing_checks(1'b1);
    check(windows_match(0) && windows_match(1), "windows");
    check(empty_windows[0] != 0 && empty_windows[1] != 0, "windows_without_valid_elements_flow");
    // While the path keeps up, the shell model holds a beat or two at line
    // rate, so a whole frame waiting means the path fell behind.
    check(measuring && backlog_a < FRAME_BEATS && backlog_b < FRAME_BEATS, "line_rate_kept_without_backlog");
    take_checks();
  endtask

  // every mode at the extreme bounds, at low equal to high and at low above high
  task automatic filter_bounds();
    localparam int BOUNDS = 7;
    logic [31:0] lows  [BOUNDS] = '{32'h0, 32'hFFFF_FFFF, 32'h0, 32'h7, 32'h8, 32'hFFFF_FFFF, 32'h1};
    logic [31:0] highs [BOUNDS] = '{32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7, 32'h7, 32'h0, 32'hFFFF_FFFE};
    string       modes [3] = '{"off", "inside", "outside"};
    filter_t     cases [$];

    check(examples_hold(), "model_follows_the_filter_examples");
    foreach (lows[b])
      for (int mode = 0; mode < 3; mode++) cases.push_back(filter_t'{low: lows[b], high: highs[b], mode: 2'(mode)});
    foreach (cases[i]) pool_add(cases[i]);
    key_mode = KEY_POOL;
    send_filtered(EXTRACT_RELOAD, cases[0]);
    foreach (cases[i]) begin
      int    from_a = sent_a.size(), from_b = sent_b.size(), serial = model_serial;
      string name;
      name = $sformatf("%s_%08h_%08h", modes[cases[i].mode], cases[i].low, cases[i].high);
      set_edge_keys(cases[i], cases[i], cases[i]);
      queue_both(2);
      wait_idle();
      send_filtered(EXTRACT_SWAP, i + 1 < cases.size() ? cases[i+1] : NO_FILTER);
      wait_markers(marker_plan.size(), 100000);
      check(compare_counts(from_a, from_b) == 0, {name, "_counts"});
      check(record_is(0, serial) && record_is(1, serial), {name, "_records"});
      clear_seen();
    end
    closing_checks(1'b1, 1'b0);
    take_checks();
  endtask

  // no beat taken around commands while beats wait
  // RELOADs of the contents in force inside frames, a RELOAD and a REMARK
  // each in the cycle a SWAP acts at a frame's end, and a REMARK and a RELOAD
  // inside a frame while the path stalls behind bank 0. The stalled REMARK's
  // waiting beats are counted on their own, because the late REMARK also
  // waits with a head waiting while the SWAP before it settles.
  // Bank 0 is not read while each stalled command is sent, and it is read
  // again only after the REMARK has waited STALL_CYCLES.
  task automatic command_take();
    localparam int STALL_CYCLES = 200;
    localparam int LATE = 2;
    filter_t    half = '{low: 32'h0, high: 32'h7FFF_FFFF, mode: FILTER_INSIDE};
    logic [1:0] late_kinds [LATE] = '{EXTRACT_RELOAD, EXTRACT_REMARK};
    string      late_names [LATE] = '{"reload", "remark"};
    bit         met [LATE], on_time [LATE], stalled [2];
    command_t   c, late [$];
    int         delay [$], base, reload_beats, remark_beats, swap_marker [LATE];

    send_filtered(EXTRACT_RELOAD, half);
    queue_both(2);
    wait_idle();
    send_filtered(EXTRACT_SWAP, half);

    base = entries[0];
    reload_beats = held(hold_beats, RELOAD_WAIT);
    queue_both(3);
    for (int i = 0; i < 3; i++) begin
      wait_entries(base + i * PAYLOAD_BEATS + 4 + 3 * i);
      c = reload_in_force();
      expect_command(c);
      send_command(c);
    end
    wait_idle();
    reload_beats = held(hold_beats, RELOAD_WAIT) - reload_beats;

    for (int i = 0; i < LATE; i++) begin
      int from = expected_acks.size(), from_a = acks_a.size(), from_b = acks_b.size();
      queue_both(2);
      // the last batch keeps the plain map, so the stride keys below all reach bank 0
      c = next_command(EXTRACT_SWAP);
      if (i == LATE - 1) begin
        c.shift = 5'(SHIFT);
        c.mask  = FULL_MASK;
      end
      swap_marker[i] = marker_plan.size();
      expect_command(c);
      late = '{next_command(late_kinds[i])};
      delay = '{0};
      expect_command(late[0]);
      queue_both(2);
      wait_inside_frame(sent_a.size() - 3, on_time[i]);
      meet(c, late, delay, met[i]);
      wait_acks((from_a > from_b ? from_a : from_b) + expected_acks.size() - from, 2000);
      wait_idle();
    end

    read_percent[0] = 0;
    stride_keys     = 1'b1;
    queue_both(64);
    wait_stalled(stalled[0]);
    remark_beats = held(hold_beats, REMARK_WAIT);
    c = next_command(EXTRACT_REMARK);
    expect_command(c);
    fork
      begin
        repeat (STALL_CYCLES) @(negedge clk_sort);
        read_percent[0] = 10;
      end
    join_none
    send_command(c);
    remark_beats = held(hold_beats, REMARK_WAIT) - remark_beats;
    read_percent[0] = 0;
    wait_stalled(stalled[1]);
    c = reload_in_force();
    expect_command(c);
    send_command(c);
    read_percent[0] = 100;
    stride_keys     = 1'b0;
    wait_idle();
    send_filtered(EXTRACT_SWAP, NO_FILTER);

    for (int i = 0; i < LATE; i++)
      check(on_time[i] && met[i] && heads_at_act(swap_marker[i]) && arrived_in_act(swap_marker[i], late_kinds[i]),
            {late_names[i], "_in_swap_act_cycle_met"});
    check(stalled[0] && stalled[1], "path_stalled_at_remark_and_reload");
    closing_checks(1'b1);
    take_checks();
    check(reload_beats >= 6, "reloads_inside_frames_met_waiting_beats");
    $display("note: stalled remark waited with %0d beats waiting", remark_beats);
    check(remark_beats != 0, "remark_waited_with_beats_waiting");
    check(held(hold_beats, AFTER_SWAP) != 0, "beats_waiting_after_swap");
    check(held(hold_beats, AFTER_REMARK) != 0, "beats_waiting_after_remark");
  endtask

  // a sort reset inside a filtered batch
  // The batch's first eight frames fill whole windows, so nothing is open
  // when the reset comes. The RELOAD after it carries the batch's filter
  // again, and the record restarts with the first frame after the reset.
  task automatic filter_sort_reset();
    filter_t  band = '{low: 32'h4000_0000, high: 32'hBFFF_FFFF, mode: FILTER_OUTSIDE};
    int       from_a, from_b, entered, serial, removed = 0, total = 0;
    command_t c;

    send_filtered(EXTRACT_RELOAD, band);
    queue_both(8);
    wait_idle();
    wait_drained();
    check(compare_counts(0, 0) == 0, "counts_before_reset");
    clear_seen();

    rst_sort <= 1'b1;
    repeat (4) @(negedge clk_sort);
    rst_sort <= 1'b0;
    // the extracts lose the record of the frames before the reset
    model_serial++;
    serial  = model_serial;
    from_a  = sent_a.size();
    from_b  = sent_b.size();
    entered = entries[0] + entries[1];
    queue_both(3);
    repeat (300) @(negedge clk_sort);
    check(entries[0] + entries[1] == entered, "beats_held_until_reload");
    c = reload_in_force();
    expect_command(c);
    send_command(c);
    wait_idle();
    send_filtered(EXTRACT_SWAP, NO_FILTER);
    queue_both(2);
    wait_idle();
    send_filtered(EXTRACT_SWAP, NO_FILTER);

    closing_checks(1'b1, 1'b0);
    for (int f = from_a; f < sent_a.size(); f++)
      if (sent_a[f].serial == serial) begin
        removed += removed_keys(0, sent_a[f]);
        total   += sent_a[f].keys;
      end
    check(removed != 0 && removed != total, "reset_batch_removes_and_passes_keys");
    check(compare_counts(from_a, from_b) == 0, "counts_after_reload");
    check(record_is(0, serial) && record_is(1, serial), "record_restarts_after_reset");
    take_checks();
  endtask

  // RELOAD of a waiting SWAP's epoch and tag
  // As after a ctrl reset soon after an accepted SWAP, the SWAP is driven
  // inside a frame and not waited for, and the recovery's RELOAD, a copy of
  // it, follows while the SWAP still waits. It comes two cycles later in the
  // first case and in the cycle of the frame's last take in the second. The
  // SWAP must act at the boundary and hand over the record of the whole
  // frame, and its acknowledgement is the only one.
  task automatic reload_keeps_swap();
    localparam int CASES = 2;
    string    names [CASES] = '{"inside_frame", "at_last_take"};
    command_t c;

    c = next_command(EXTRACT_RELOAD);
    expect_command(c);
    send_command(c);

    foreach (names[i]) begin
      command_t swap, reload, close;
      int       from = expected_acks.size(), from_a = acks_a.size(), from_b = acks_b.size();
      int       frames_a = sent_a.size(), frames_b = sent_b.size(), errors = marker_errors, marker, waited = 0;
      int       acted_a, acted_b;
      bit       on_time, waiting;

      queue_both(2);
      swap   = next_command(EXTRACT_SWAP);
      marker = marker_plan.size();
      expect_command(swap);
      reload      = swap;
      reload.kind = EXTRACT_RELOAD;
      queue_both(2);

      wait_inside_frame(sent_a.size() - 3, on_time);
      @(negedge clk_sort);
      acted_a = acts[0].size();
      acted_b = acts[1].size();
      drive(swap);
      @(negedge clk_sort);
      cmd_valid <= 1'b0;
      if (names[i] == "inside_frame") begin
        repeat (2) @(negedge clk_sort);
      end else begin
        while (!(dut.u_path_a.u_extract.take_payload
                 && int'(dut.u_path_a.u_extract.payload_count) == PAYLOAD_BEATS - 1) && waited < 1000) begin
          @(negedge clk_sort);
          waited++;
        end
      end
      waiting = acts[0].size() == acted_a && acts[1].size() == acted_b
             && !dut.u_path_a.u_extract.do_swap && !dut.u_path_b.u_extract.do_swap;
      drive(reload);
      @(negedge clk_sort);
      cmd_valid <= 1'b0;

      wait_acks((from_a > from_b ? from_a : from_b) + 1, 2000);
      wait_idle();
      repeat (200) @(negedge clk_sort);
      close = next_command(EXTRACT_SWAP);
      expect_command(close);
      send_command(close);
      wait_markers(marker_plan.size(), 100000);

      check(on_time && waiting, {names[i], "_swap_waiting_at_reload"});
      check(heads_at_act(marker), {names[i], "_swap_acts_at_boundary"});
      case_checks(names[i], from, from_a, from_b, frames_a, frames_b, errors);
    end
    closing_checks(1'b1, 1'b0);
    take_checks();
  endtask

  // nine markers held in a stalled path
  // Bank 0 is not read. Stride frames of the first batch fill most of its
  // FIFO, and SWAPs between frames then fill the rest of it, each link's lane
  // queue for bank 0 and the path behind. A stalled path holds nine markers
  // (four windows with a credit and five places ahead of the assembler), so
  // the SWAP after the ninth must wait. Nothing is sent behind it, because a
  // command would replace it. Bank 0 is then read again, and every marker
  // must reach every bank with its own tag, in order.
  task automatic nine_markers();
    localparam int MOST = 9, SWAP_LIMIT = 400;
    command_t c;
    int       data_frames = 12, swaps = 0, quiet = 0, waited = 0, held_at_stall [2], acks_at_stall [2];
    bit       acked [2], held_back;

    if ($value$plusargs("data_frames=%d", data_frames)) $display("note: %0d data frames a link", data_frames);
    c = next_command(EXTRACT_RELOAD);
    c.shift  = 5'(SHIFT);
    c.mask   = FULL_MASK;
    c.filter = NO_FILTER;
    expect_command(c);
    send_command(c);

    read_percent[0] = 0;
    stride_keys     = 1'b1;
    queue_both(data_frames);
    wait_sent();
    while (quiet < 50 && waited < 20000) begin
      @(negedge clk_sort);
      waited++;
      quiet = dut.head_owed == '0 ? quiet + 1 : 0;
    end

    do begin
      int from_a = acks_a.size(), from_b = acks_b.size();
      c = next_command(EXTRACT_SWAP);
      expect_command(c);
      @(negedge clk_sort);
      drive(c);
      @(negedge clk_sort);
      cmd_valid <= 1'b0;
      wait_acks((from_a > from_b ? from_a : from_b) + 1, 300);
      acked[0] = acks_a.size() > from_a;
      acked[1] = acks_b.size() > from_b;
      swaps++;
    end while (acked[0] && acked[1] && swaps < SWAP_LIMIT);

    acks_at_stall[0] = acks_a.size();
    acks_at_stall[1] = acks_b.size();
    repeat (2000) @(negedge clk_sort);
    held_at_stall[0] = markers_held(0);
    held_at_stall[1] = markers_held(1);
    held_back        = acks_a.size() == acks_at_stall[0] && acks_b.size() == acks_at_stall[1];
    $display("note: %0d SWAPs sent, the last acknowledged on a %0d and b %0d, %0d and %0d markers held", swaps,
             acked[0], acked[1], held_at_stall[0], held_at_stall[1]);

    read_percent[0] = 100;
    stride_keys     = 1'b0;
    wait_acks(expected_acks.size(), 20000);
    if (acks_a.size() < expected_acks.size() || acks_b.size() < expected_acks.size()) unacknowledged++;
    $display("note: at most %0d markers held on a link", peak_held);

    check(quiet == 50, "data_left_the_heads");
    check(!(acked[0] && acked[1]) && swaps < SWAP_LIMIT && held_back, "swap_after_the_ninth_waits");
    check(held_at_stall[0] == MOST && held_at_stall[1] == MOST, "nine_markers_held");
    check(peak_held == MOST, "never_more_than_nine_held");
    closing_checks(1'b1);
  endtask

  // credit loop probes, link A
  // Windows leave the head in the order they fire, so the n-th credit return
  // belongs to the n-th fire. A credit counts as back in the cycle after the
  // assembler's return register shows it, and the count is checked against
  // that in every cycle.
  typedef struct {
    int cycle, phase, burst;
  } fire_t;

  int    loop_phase = 0, loop_burst = 0, loop_cycle = 0;
  fire_t fires [$];
  int    returns [$], backs [$], drains [$];
  int    sorted_at [$], collapsed_at [$], read_at [$], owed_at [$];
  int    lowest_credits [3] = '{CREDITS, CREDITS, CREDITS};
  int    count_errors = 0, owing = 0;
  bit    was_owing = 1'b0;

  always @(negedge clk_sort)
    if (scenario == CREDIT_LOOP && !rst_sort) begin
      int credits;
      bit owes;
      loop_cycle++;
      credits = int'(dut.u_path_a.u_assembler.credits);
      owes    = dut.u_path_a.head_valid && !dut.u_path_a.head_idle;
      if (credits != CREDITS - fires.size() + backs.size()) count_errors++;
      if (credits < lowest_credits[loop_phase]) lowest_credits[loop_phase] = credits;

      if (dut.u_path_a.u_assembler.fire) fires.push_back('{loop_cycle, loop_phase, loop_burst});
      if (dut.u_path_a.u_assembler.credit_back) backs.push_back(loop_cycle);
      if (dut.u_path_a.credit_return) begin
        returns.push_back(loop_cycle);
        drains.push_back(owing);
        owing = 0;
      end
      if (dut.u_path_a.sorted_valid) sorted_at.push_back(loop_cycle);
      if (dut.u_path_a.collapsed_valid) collapsed_at.push_back(loop_cycle);
      if (dut.u_path_a.load_next) read_at.push_back(loop_cycle);
      if (owes && !was_owing) owed_at.push_back(loop_cycle);
      if (owes) owing++;
      was_owing = owes;
    end

  function automatic int first_from(int events [$], int cycle);
    foreach (events[i])
      if (events[i] >= cycle) return events[i] - cycle;
    return -1;
  endfunction

  // the steps of the first window of a phase, which finds the path empty
  function automatic void show_steps(string name, int phase);
    foreach (fires[k])
      if (fires[k].phase == phase) begin
        int a = fires[k].cycle;
        if (k >= returns.size() || k >= backs.size() || k >= drains.size()) return;
        $display("note: %s window fired in cycle %0d: sorted +%0d, collapsed +%0d, read ahead +%0d, head owes +%0d for %0d cycles, credit_return +%0d, return register +%0d, counted +%0d",
                 name, a, first_from(sorted_at, a), first_from(collapsed_at, a), first_from(read_at, a),
                 first_from(owed_at, a), drains[k], returns[k] - a, backs[k] - a, backs[k] + 1 - a);
        return;
      end
  endfunction

  // every credit back and no window held, for 50 cycles
  task automatic wait_loop_empty();
    int quiet = 0;
    repeat (100000) begin
      @(negedge clk_sort);
      if (dut.u_path_a.u_assembler.credits != CREDITS || dut.u_path_a.u_assembler.held_valid) quiet = 0;
      else if (++quiet == 50) break;
    end
  endtask

  function automatic int lowest(int values [$]);
    int result = values.size() == 0 ? -1 : values[0];
    foreach (values[i]) if (values[i] < result) result = values[i];
    return result;
  endfunction

  function automatic int highest(int values [$]);
    int result = -1;
    foreach (values[i]) if (values[i] > result) result = values[i];
    return result;
  endfunction

  function automatic string listed(int values [$]);
    string text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // how often each value occurs, as "value x count"
  function automatic string tally(int values [$]);
    int    counts [int];
    string text = "";
    foreach (values[i]) counts[values[i]] = counts.exists(values[i]) ? counts[values[i]] + 1 : 1;
    foreach (counts[value]) text = {text, text == "" ? "" : ", ", $sformatf("%0d x %0d", value, counts[value])};
    return text;
  endfunction

  function automatic bit all_equal(int values [$], int value);
    return values.size() != 0 && lowest(values) == value && highest(values) == value;
  endfunction

  // credit loop of link A with link B idle
  // First a stream of windows with one pair a bank (D = 1) at the fastest
  // input. Then bursts of one-bank windows, each into an empty path, so that
  // the first window of a burst shows the loop with nothing to wait for and
  // the later ones show the period once the window buffer has filled.
  task automatic credit_loop();
    localparam int STREAM_FRAMES = 32, BURSTS = 4, BURST_FRAMES = 8, SETTLED = 5;
    localparam int FIXED = VARIANT == VARIANT_SUM ? 17 : 21, FILL = W / LANES;
    localparam int STREAM_WINDOWS = STREAM_FRAMES * PAYLOAD_BEATS * LANES / W;
    int pair_loops [$], pair_drains [$], spacings [$];
    int bank_loops [$], bank_drains [$], first_loops [$], periods [$], head_periods [$];
    int matched, late_backs = 0, total = 0;

    command(EXTRACT_RELOAD, 1'b0, 16'd1);

    loop_pattern = ONE_PAIR_A_BANK;
    loop_phase   = ONE_PAIR_A_BANK;
    queue_frames(0, STREAM_FRAMES);
    wait_sent();
    wait_loop_empty();

    loop_pattern = ONE_BANK;
    loop_phase   = ONE_BANK;
    for (int burst = 0; burst < BURSTS; burst++) begin
      loop_burst = burst;
      queue_frames(0, BURST_FRAMES);
      wait_sent();
      wait_loop_empty();
      wait_drained();
    end

    loop_phase = 0;
    command(EXTRACT_SWAP, 1'b1, 16'd2);
    wait_markers(marker_plan.size(), 100000);
    wait_loop_empty();

    // each fire against its return, in order
    matched = fires.size();
    if (returns.size() < matched) matched = returns.size();
    if (backs.size() < matched) matched = backs.size();
    for (int k = 0; k < matched; k++) begin
      int loop, order;
      loop  = backs[k] + 1 - fires[k].cycle;
      order = 0;
      for (int j = k - 1; j >= 0 && fires[j].phase == fires[k].phase && fires[j].burst == fires[k].burst; j--) order++;
      if (backs[k] != returns[k] + 1) late_backs++;
      if (fires[k].phase == ONE_PAIR_A_BANK) begin
        pair_loops.push_back(loop);
        pair_drains.push_back(drains[k]);
        if (order > 0) begin
          spacings.push_back(fires[k].cycle - fires[k-1].cycle);
          total += fires[k].cycle - fires[k-1].cycle;
        end
      end else if (fires[k].phase == ONE_BANK) begin
        bank_loops.push_back(loop);
        bank_drains.push_back(drains[k]);
        if (order == 0) first_loops.push_back(loop);
        if (order >= SETTLED) begin
          periods.push_back(fires[k].cycle - fires[k-1].cycle);
          head_periods.push_back(returns[k] - returns[k-1]);
        end
      end
    end

    show_steps("one pair a bank", ONE_PAIR_A_BANK);
    show_steps("one bank", ONE_BANK);
    $display("note: one pair a bank, %0d windows, loops %s, drains %s, spacings %s (mean %.2f), lowest credit count %0d",
             pair_loops.size(), tally(pair_loops), tally(pair_drains), tally(spacings),
             spacings.size() == 0 ? 0.0 : real'(total) / real'(spacings.size()), lowest_credits[ONE_PAIR_A_BANK]);
    $display("note: one bank, %0d windows, first loops of the bursts %s, loops %0d to %0d, drains %s, lowest credit count %0d",
             bank_loops.size(), listed(first_loops), lowest(bank_loops), highest(bank_loops), tally(bank_drains),
             lowest_credits[ONE_BANK]);
    $display("note: one bank, settled periods %s, credit returns apart by %s", tally(periods), tally(head_periods));

    check(pair_loops.size() == STREAM_WINDOWS && all_equal(pair_drains, 1), "one_pair_a_bank_windows_drain_in_1");
    check(all_equal(pair_loops, FIXED + 1), $sformatf("one_pair_a_bank_loop_%0d", FIXED + 1));
    check(lowest(spacings) == FILL, $sformatf("one_pair_a_bank_window_every_%0d_cycles", FILL));
    check(lowest_credits[ONE_PAIR_A_BANK] > 0, "one_pair_a_bank_credits_never_0");
    check(all_equal(bank_drains, W), $sformatf("one_bank_windows_drain_in_%0d", W));
    check(first_loops.size() == BURSTS && all_equal(first_loops, FIXED + W), $sformatf("one_bank_loop_%0d", FIXED + W));
    check(all_equal(head_periods, W + 1) && lowest(periods) >= W, $sformatf("one_bank_head_period_%0d", W + 1));
    check(count_errors == 0 && fires.size() == backs.size(), "credit_count_follows_fires_and_returns");
    check(matched == fires.size() && late_backs == 0, "return_registered_once");
    closing_checks(1'b1);
  endtask

  // stimulus
  initial begin
    int unsigned split_a, split_b;
    bit          lane_was_full;

    if (!$value$plusargs("scenario=%d", scenario)) scenario = UNIFORM;
    if (!$value$plusargs("frames=%d", frames)) frames = 120;
    case (scenario)
      UNIFORM:                label = "uniform";
      HOT:                    label = "hot_key";
      STRIDE:                 label = "stride_backpressure";
      SWAP_FULL_LANE:         label = "swap_full_lane";
      STRIDE_AGAINST_UNIFORM: label = "stride_against_uniform";
      GAP_LOST_REMARK:        label = "gap_lost_remark";
      CREDIT_RESET:           label = "credit_across_sort_reset";
      SHORT_FLUSH:            label = "short_flush";
      MEET_SWAP:              label = "meet_swap";
      MEET_REMARK:            label = "meet_remark";
      RECORD_SATURATION:      label = "record_saturation";
      FILTER_SWITCH:          label = "filter_switch";
      REMOVED_SATURATION:     label = "removed_saturation";
      FILTER_FLOW:            label = "filter_flow";
      FILTER_BOUNDS:          label = "filter_bounds";
      COMMAND_TAKE:           label = "command_take";
      FILTER_SORT_RESET:      label = "filter_sort_reset";
      RELOAD_KEEPS_SWAP:      label = "reload_keeps_swap";
      NINE_MARKERS:           label = "nine_markers";
      default:                label = "credit_loop";
    endcase

    for (int bank = 0; bank < BANKS; bank++) begin
      read_percent[bank] = 100;
      markers[bank][0]   = 0;
      markers[bank][1]   = 0;
    end
    if (scenario == STRIDE)
      for (int bank = 0; bank < BANKS; bank++) read_percent[bank] = $urandom_range(5, 60);
    if (scenario == SWAP_FULL_LANE) read_percent[0] = 10;
    attributed = scenario == SWAP_FULL_LANE || scenario == STRIDE_AGAINST_UNIFORM;
    line_rate  = scenario == STRIDE_AGAINST_UNIFORM || scenario == FILTER_FLOW;

    repeat (4) @(negedge clk_bin);
    rst_bin <= 1'b0;
    repeat (4) @(negedge clk_sort);
    rst_sort <= 1'b0;
    repeat (10) @(negedge clk_sort);

    if (scenario >= SHORT_FLUSH) begin
      case (scenario)
        SHORT_FLUSH:        short_flush();
        RECORD_SATURATION:  record_saturation();
        FILTER_SWITCH:      filter_switch();
        REMOVED_SATURATION: removed_saturation();
        FILTER_FLOW:        filter_flow();
        FILTER_BOUNDS:      filter_bounds();
        COMMAND_TAKE:       command_take();
        FILTER_SORT_RESET:  filter_sort_reset();
        RELOAD_KEEPS_SWAP:  reload_keeps_swap();
        NINE_MARKERS:       nine_markers();
        CREDIT_LOOP:        credit_loop();
        default:            meet_scenario(scenario == MEET_SWAP ? EXTRACT_SWAP : EXTRACT_REMARK);
      endcase
      check(unacknowledged == 0, "commands_acknowledged");
      $display("note: %0d sort cycles", sort_cycles);
      finish();
    end

    // beats wait until the extracts are loaded
    make_frames(0, frames, 100);
    make_frames(1, frames, 65536 - frames / 2);
    repeat (200) @(negedge clk_sort);
    check(sent_a.size() == frames && credits_a == 0 && credits_b == 0, "held_until_reload");
    command(EXTRACT_RELOAD, 1'b0, 16'd1);

    // the backlog from before the reload drains first
    fork
      begin
        repeat (1000) @(negedge clk_sort);
        measuring = 1'b1;
      end
    join_none

    lane_was_full = 1'b0;
    if (scenario == CREDIT_RESET) begin
      int  waited;
      bit  in_flight;
      // Reset for a single sort edge while a credit sits in the first free stage,
      // so a stage without reset would carry it past the reset.
      waited = 0;
      repeat (200) @(negedge clk_sort);
      while (dut.u_path_a.u_input.credit_pipe[0] !== 1'b1 && waited < 100000) begin
        @(negedge clk_sort);
        waited++;
      end
      in_flight = dut.u_path_a.u_input.credit_pipe[0] === 1'b1;
      rst_sort <= 1'b1;
      @(negedge clk_sort);
      rst_sort <= 1'b0;
      peak_credits = 0;
      // no RELOAD after the reset, so the input buffer fills and holds
      repeat (1000) @(negedge clk_sort);
      check(in_flight, "credit_in_flight_at_reset");
      check(credits_a == 0 && fifo_a.size() != 0, "input_buffer_filled_after_reset");
      check(peak_credits <= LINK_CREDITS, $sformatf("shell_credits_within_%0d_after_reset_peak_%0d", LINK_CREDITS, peak_credits));
      check(link_overflow == '0, "no_overflow_after_reset");
      check(unacknowledged == 0, "commands_acknowledged");
      finish();
    end else if (scenario == SWAP_FULL_LANE) begin
      // switch while link A's lane queue for bank 0 is full
      int waited;
      waited = 0;
      while (dut.u_distributor.lane_count[0][0] != LANE_DEPTH && waited < 100000) begin
        @(negedge clk_sort);
        waited++;
      end
      lane_was_full = dut.u_distributor.lane_count[0][0] == LANE_DEPTH;
      command(EXTRACT_SWAP, 1'b1, 16'd1);
      wait_sent();
      command(EXTRACT_SWAP, 1'b0, 16'd2);
      wait_markers(2);
      check(lane_was_full, "lane_full_at_swap");
    end else if (scenario == GAP_LOST_REMARK) begin
      repeat (300) @(negedge clk_sort);
      link_b_lost <= 1'b1;
      repeat (20) @(negedge clk_sort);
      link_b_lost <= 1'b0;
      wait_sent();
      command(EXTRACT_SWAP, 1'b1, 16'd1);
      // the REMARK names the sealing batch and its epoch
      command(EXTRACT_REMARK, 1'b0, 16'd1);
      wait_markers(2);
    end else begin
      wait_sent();
      command(EXTRACT_SWAP, 1'b1, 16'd1);
      wait_markers(1);
    end

    split_a = records_a.size() != 0 ? records_a[0].last_seq : 0;
    split_b = records_b.size() != 0 ? records_b[0].last_seq : 0;
    if (scenario == SWAP_FULL_LANE) split_epochs(split_a, split_b);
    check(compare_counts(0, 0) == 0, "counts");
    check(order_errors == 0 && link_order_errors == 0, "epoch_order");
    check(marker_errors == 0, "markers");
    check(records_match(0) && records_match(1), "records");
    check(link_overflow == '0, "no_overflow");
    check(unacknowledged == 0, "commands_acknowledged");
    if (scenario == STRIDE_AGAINST_UNIFORM) begin
      $display("note: peak link FIFO backlog %0d beats on A, %0d on B, pause at %0d", backlog_a, backlog_b, PAUSE_BEATS);
      check(measuring, "backlog_measured");
      check(backlog_b < PAUSE_BEATS, "uniform_link_never_paused");
    end
    if (scenario == STRIDE) check(bank_full_seen, "bank_fifo_filled");
    if (scenario == SWAP_FULL_LANE)
      $display("note: split after seq %0d on A and %0d on B", split_a, split_b);
    $display("note: %0d sort cycles", sort_cycles);
    finish();
  end

endmodule
