// Unit testbench of one link receiver
`timescale 1ps / 1ps
module tb_link;

  import gisors_pkg::*;

`ifdef FRAME_WORDS_256
  localparam int FRAME_WORDS = 256;
`else
  localparam int FRAME_WORDS = 32;
`endif
  localparam int FRAME_ENTRIES = FRAME_WORDS / 2;
  localparam int MAX_FRAMES    = 2048;

  // test selection and sender figures
  string test_name;
  real   ui_ps;
  real   ppm;
  int    jitter_ps;
  int    seed;
  real   lane_skew [8];
  int    narrow_lane = -1;
  int    narrow_jitter_ps;

  // clocks and resets
  logic clk_ctrl = 1'b0, clk_sort = 1'b0;
  logic rst_ctrl = 1'b1, rst_sort = 1'b1, rst_link = 1'b1;
  real  sort_half_ps = 4000.0 * (1.0 + 37e-6);

  always #10000 clk_ctrl = ~clk_ctrl;
  always #(sort_half_ps) clk_sort = ~clk_sort;

  // device under test
  logic        clk_pad = 1'b0;
  logic [7:0]  data_pad = '0;
  logic        pause_pad;
  logic        retrain = 1'b0;
  logic [31:0] status;
  logic [15:0] clock_count;
  logic        beat_valid, beat_credit, lost;
  logic [71:0] beat_data;

  link_rx #(.FRAME_WORDS(FRAME_WORDS)) dut (
    .clk_pad     (clk_pad),
    .data_pad    (data_pad),
    .pause_pad   (pause_pad),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .retrain     (retrain),
    .status      (status),
    .clock_count (clock_count),
    .rst_link    (rst_link),
    .clk_sort    (clk_sort),
    .rst_sort    (rst_sort),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_credit (beat_credit),
    .lost        (lost)
  );

  // results
  int passed = 0, failed = 0;
  int errors = 0;

  task automatic check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s: %s (t=%0t)", test_name, what, $time);
    end
  endtask

  function automatic void error(string what);
    errors++;
    if (errors <= 20) $display("ERROR %s: %s (t=%0t)", test_name, what, $time);
  endfunction

  // reference CRC, bit at a time
  function automatic logic [31:0] crc_bits(logic [31:0] crc, logic [31:0] data, int bits);
    for (int i = bits - 1; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'd0);
    return crc;
  endfunction

  // sender record
  logic [31:0] sent_words [MAX_FRAMES][FRAME_WORDS];
  bit          sent_bad   [MAX_FRAMES];
  bit          sent_excused [MAX_FRAMES];
  bit          sent_done  [MAX_FRAMES];
  realtime     sent_start [MAX_FRAMES];
  realtime     sent_end   [MAX_FRAMES];
  bit          delivered  [MAX_FRAMES];
  int          next_seq = 0;

  // disturbance windows in which frames may be lost
  realtime window_start [$];
  realtime window_end   [$];
  bit      window_open = 1'b0;

  task automatic open_window(realtime lead);
    window_start.push_back($realtime - lead);
    window_end.push_back(1.0e15);
    window_open = 1'b1;
  endtask

  always @(negedge pause_pad)
    if (window_open) begin
      window_end[window_end.size() - 1] = $realtime;
      window_open = 1'b0;
    end

  // sender controls
  int  frames_to_send = 0;
  bit  ignore_pause   = 1'b0;
  int  corrupt_next   = 0;
  int  cut_next       = 0;
  bit  cut_back_to_back = 1'b0;
  bit  excuse_next    = 1'b0;
  bit  stop_request   = 1'b0;
  real stop_ps        = 0.0;
  bit  chatter_request = 1'b0;
  bit  glitch_request = 1'b0;
  int  stop_next_at   = -1;
  int  stopped_seq    = -1;
  int  gap_percent    = 20;
  bit  sender_busy    = 1'b0;

  // lane serializers, one transition queue per lane
  typedef struct { realtime at; logic value; } edge_t;
  edge_t lane_queue [8][$];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    initial forever begin
      edge_t next;
      wait (lane_queue[l].size() > 0);
      next = lane_queue[l].pop_front();
      if (next.at > $realtime) #(next.at - $realtime);
      data_pad[l] = next.value;
    end
  end

  realtime now_slot;
  bit      paused;
  logic [15:0] pause_pipe = '1;

  function automatic real jitter();
    return jitter_ps == 0 ? 0.0 : real'($urandom_range(2 * jitter_ps)) - real'(jitter_ps);
  endfunction

  // The narrow lane's edges land early or late by the full amount, so every
  // window sees both ends of its eye.
  function automatic real lane_jitter(int lane);
    if (lane != narrow_lane) return jitter();
    return $urandom_range(1) != 0 ? real'(narrow_jitter_ps) : -real'(narrow_jitter_ps);
  endfunction

  task automatic send_word(logic [31:0] value);
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 8; l++)
        lane_queue[l].push_back('{now_slot + lane_skew[l] + lane_jitter(l), value[4*l + 3 - b]});
      #(now_slot + ui_ps / 2.0 + jitter() / 2.0 - $realtime);
      clk_pad = ~clk_pad;
      now_slot = now_slot + ui_ps;
      #(now_slot - $realtime);
    end
    pause_pipe = {pause_pipe[14:0], pause_pad};
    paused     = pause_pipe[15];
  endtask

  task automatic send_training();
    send_word(32'hFFFF_FFFF);
    repeat (3) send_word(32'h0);
  endtask

  // clock held still, then a fresh start on training
  task automatic hold_clock();
    realtime resume_at;
    resume_at = $realtime + stop_ps;
    #(resume_at - $realtime);
    now_slot = $realtime;
  endtask

  task automatic chatter_clock();
    repeat (2500) begin
      #400;
      clk_pad = ~clk_pad;
    end
    now_slot = $realtime;
  endtask

  // The top-level sender's glitch: the clock stops, 200 toggles 250 ps apart
  // start 20 ns later, and the line restarts 200 ns after the stop with 64
  // training periods.
  task automatic glitch_clock();
    realtime stopped_at;
    stopped_at = $realtime;
    #(20000);
    repeat (200) begin
      #250;
      clk_pad = ~clk_pad;
    end
    #(stopped_at + 200000.0 - $realtime);
    now_slot = $realtime;
    repeat (64) send_training();
  endtask

  // A stop armed with stop_next_at hits the next frame before that word, or
  // one training period after the frame when it equals FRAME_WORDS.
  task automatic send_frame();
    int seq, cut_at, stop_at;
    logic [31:0] crc;
    seq = next_seq++;
    sent_words[seq][0] = {HEADER_SYNC, 4'h1, 16'(seq)};
    for (int i = 1; i < FRAME_WORDS - 1; i++) sent_words[seq][i] = $urandom;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < FRAME_WORDS - 1; i++) crc = crc_bits(crc, sent_words[seq][i], 32);
    sent_words[seq][FRAME_WORDS-1] = crc;
    sent_bad[seq]     = 1'b0;
    sent_excused[seq] = excuse_next;
    excuse_next       = 1'b0;
    cut_at            = FRAME_WORDS;
    if (corrupt_next > 0) begin
      corrupt_next--;
      sent_bad[seq] = 1'b1;
    end
    if (cut_next > 0) begin
      cut_next--;
      sent_bad[seq] = 1'b1;
      cut_at = $urandom_range(FRAME_WORDS - 2, 2);
    end
    stop_at      = stop_next_at;
    stop_next_at = -1;
    sent_start[seq] = $realtime;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      logic [31:0] value;
      if (i == stop_at) begin
        stopped_seq  = seq;
        stop_request = 1'b1;
      end
      if (i == cut_at || stop_request || chatter_request || glitch_request) begin
        sent_bad[seq] = 1'b1;
        break;
      end
      value = sent_words[seq][i];
      if (sent_bad[seq] && cut_at == FRAME_WORDS && i == 1 + seq % (FRAME_WORDS - 2))
        value = value ^ (32'd1 << (seq % 32));
      send_word(value);
    end
    sent_end[seq]  = $realtime;
    sent_done[seq] = 1'b1;
    if (stop_at == FRAME_WORDS) begin
      send_training();
      stopped_seq  = seq;
      stop_request = 1'b1;
    end
    if (cut_at != FRAME_WORDS) begin
      if (cut_back_to_back) excuse_next = 1'b1;
      else repeat (FRAME_WORDS / 4 + 2) send_training();
    end
  endtask

  initial begin : sender
    now_slot = 0.0;
    forever begin
      if (stop_request) begin
        hold_clock();
        stop_request = 1'b0;
      end else if (chatter_request) begin
        chatter_clock();
        chatter_request = 1'b0;
      end else if (glitch_request) begin
        glitch_clock();
        glitch_request = 1'b0;
      end else if (frames_to_send > 0 && (ignore_pause || !paused)) begin
        sender_busy = 1'b1;
        frames_to_send--;
        send_frame();
        if ($urandom_range(99) < gap_percent) send_training();
      end else begin
        sender_busy = 1'b0;
        send_training();
      end
    end
  end

  // sort-side consumer returning credits at a chosen rate
  int          free_percent = 60;
  int          held = 0, outstanding = 0;
  int          assembled = 0;
  logic [31:0] frame_words [FRAME_WORDS];
  logic [31:0] frame_event;
  logic [31:0] event_of [MAX_FRAMES];
  int          last_seq = -1;
  int          frames_delivered = 0;
  int          sum_dropped = 0, sum_crc = 0, sum_retrains = 0, sum_overflow = 0;
  bit          lost_seen = 1'b0;
  bit          cut_allowed = 1'b0;

  always @(posedge clk_sort) if (lost) lost_seen = 1'b1;

  int pause_rises = 0;
  always @(posedge pause_pad) pause_rises++;

  // The aligner's sequencer is one-hot, with its steps in this order.
  string align_steps [15] = '{"IDLE", "LOAD", "DETECT", "NUDGE", "SCAN", "SCAN_MOVE",
                              "CENTER_LOAD", "CENTER", "SLIP_CHECK", "SLIP_PULSE", "PHASE",
                              "DESKEW", "VERIFY", "DONE", "FAIL"};

  function automatic string align_step();
    for (int s = 0; s < 15; s++)
      if (dut.u_logic.u_align.state[s]) return align_steps[s];
    return "none";
  endfunction

  // first lane detect and aligner failures
  realtime detect_at = 0.0, failed_at = 0.0;
  int      align_failures = 0, scans = 0;

  always @(dut.u_logic.u_align.state) begin
    if (align_step() == "DETECT" && detect_at == 0.0) detect_at = $realtime;
    if (align_step() == "SCAN") scans++;
  end

  always @(posedge dut.u_logic.align_failed) begin
    align_failures++;
    if (failed_at == 0.0) failed_at = $realtime;
  end

  task automatic finish_frame();
    int seq;
    seq = int'(frame_words[0][15:0]);
    if (seq >= next_seq) begin
      error($sformatf("frame %0d delivered but never sent", seq));
      return;
    end
    if (sent_bad[seq]) error($sformatf("corrupted frame %0d delivered", seq));
    if (delivered[seq]) error($sformatf("frame %0d delivered twice", seq));
    if (seq <= last_seq) error($sformatf("frame %0d delivered after %0d", seq, last_seq));
    for (int i = 0; i < FRAME_WORDS - 1; i++)
      if (frame_words[i] !== sent_words[seq][i]) begin
        error($sformatf("frame %0d word %0d is %08h, sent %08h", seq, i, frame_words[i], sent_words[seq][i]));
        break;
      end
    delivered[seq] = 1'b1;
    event_of[seq]  = frame_event;
    last_seq       = seq;
    frames_delivered++;
    sum_dropped  += int'(frame_event[31:24]);
    sum_crc      += int'(frame_event[23:16]);
    sum_retrains += int'(frame_event[15:8]);
    sum_overflow += int'(frame_event[7:0]);
  endtask

  always @(posedge clk_sort) begin
    beat_credit <= 1'b0;
    if (rst_sort) begin
      held        = 0;
      outstanding = 0;
      assembled   = 0;
    end else begin
      if (beat_valid) begin
        outstanding++;
        held++;
        if (outstanding > LINK_CREDITS) error("more beats outstanding than credits");
        if (beat_data[69:64] != 6'b0) error("spare beat bits set");
        if (beat_data[71:70] == BEAT_HEAD) begin
          if (assembled != 0 && !cut_allowed) error("frame head before the previous frame ended");
          frame_words[0] = beat_data[31:0];
          frame_event    = beat_data[63:32];
          assembled      = 1;
        end else if (beat_data[71:70] == BEAT_PAYLOAD) begin
          if (assembled == 0) error("payload beat without a frame head");
          else begin
            frame_words[assembled]     = beat_data[31:0];
            frame_words[assembled + 1] = beat_data[63:32];
            assembled += 2;
            if (assembled == FRAME_WORDS - 1) begin
              finish_frame();
              assembled = 0;
            end
          end
        end else begin
          error($sformatf("beat of kind %b", beat_data[71:70]));
        end
      end
      if (held > 0 && $urandom_range(99) < free_percent) begin
        held--;
        outstanding--;
        beat_credit <= 1'b1;
      end
    end
  end

  // The decoded commit pointer on the sort side must never pass the write side's
  // commit pointer or step back. This is the check the random synchronizer model
  // is for, because a frame count that changes several bits at once fails it.
  logic [9:0] commit_seen = '0;

  always @(posedge clk_sort) begin
    logic [9:0] decoded, truth;
    decoded = dut.u_logic.u_fifo.committed_next;
    truth   = dut.u_logic.commit_ptr;
    if (!dut.u_logic.u_fifo.rd_ready || !dut.u_logic.u_fifo.wr_ready) commit_seen = '0;
    else begin
      if (10'(decoded - commit_seen) > 10'(truth - commit_seen))
        error($sformatf("sort side decoded commit pointer %0d past the commit point %0d", decoded, truth));
      if (10'(decoded - commit_seen) >= 10'd512)
        error($sformatf("sort side commit pointer stepped back from %0d to %0d", commit_seen, decoded));
      commit_seen = decoded;
    end
  end

  // The same for the read pointer as the link side sees it
  logic [9:0] read_seen = '0;

  always @(posedge dut.u_logic.sclk) begin
    logic [9:0] decoded, truth;
    decoded = dut.u_logic.read_ptr;
    truth   = dut.u_logic.u_fifo.head;
    if (!dut.u_logic.u_fifo.rd_ready || !dut.u_logic.u_fifo.wr_ready) read_seen = '0;
    else begin
      if (10'(decoded - read_seen) > 10'(truth - read_seen))
        error($sformatf("link side read pointer %0d past the read point %0d", decoded, truth));
      if (10'(decoded - read_seen) >= 10'd512)
        error($sformatf("link side read pointer stepped back from %0d to %0d", read_seen, decoded));
      read_seen = decoded;
    end
  end

  // A commit must find the link FIFO's write side ready, because the FIFO
  // counts one offered in the first write cycle after its reset. A read-side
  // hold can pull wr_ready low under a commit already on its way, and the
  // write side then drops it in reset, so that one case is allowed.
  logic   ready_before = 1'b0;
  longint commit_check_cycles = 0;

  always @(posedge dut.u_logic.sclk) begin
    commit_check_cycles++;
    if (dut.u_logic.u_fifo.commit && !dut.u_logic.u_fifo.wr_ready
        && !(ready_before && dut.u_logic.u_fifo.wr_side_rst))
      check(1'b0, "commit offered to the link FIFO with wr_ready low");
    ready_before = dut.u_logic.u_fifo.wr_ready;
  end

  // end of test: every clean frame sent outside a window arrived
  function automatic bit in_window(int seq);
    for (int w = 0; w < window_start.size(); w++)
      if (sent_end[seq] >= window_start[w] && sent_start[seq] <= window_end[w]) return 1'b1;
    return sent_excused[seq];
  endfunction

  task automatic check_delivery(string what, bit allow_missing = 1'b0);
    int missing, excused;
    missing = 0;
    excused = 0;
    for (int s = 0; s < next_seq; s++)
      if (sent_done[s] && !sent_bad[s] && !delivered[s]) begin
        if (in_window(s)) excused++;
        else begin
          missing++;
          if (missing <= 5 && !allow_missing) $display("  frame %0d missing", s);
        end
      end
    $display("  %s: sent %0d, delivered %0d, missing %0d, excused %0d, events dropped %0d crc %0d retrains %0d overflow %0d",
             what, next_seq, frames_delivered, missing, excused, sum_dropped, sum_crc, sum_retrains, sum_overflow);
    check(errors == 0, $sformatf("%s: %0d delivery errors", what, errors));
    if (!allow_missing) check(missing == 0, $sformatf("%s: %0d clean frames missing", what, missing));
  endtask

  task automatic wait_sent(int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1.0e6 * FRAME_WORDS / 32;
    while ((frames_to_send > 0 || sender_busy) && $realtime < limit) #100000;
    check(frames_to_send == 0, "sender finished its frames");
    // drain the FIFO
    #(20.0e6);
  endtask

  task automatic wait_up(int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1.0e6;
    while (pause_pad && $realtime < limit) #100000;
  endtask

  task automatic wait_ctrl_up(int timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1.0e6;
    while (!status[0] && $realtime < limit) #100000;
  endtask

  // event word of the first frame delivered after the given one, X if none
  function automatic logic [31:0] event_after(int seq);
    for (int s = seq + 1; s < next_seq; s++)
      if (delivered[s]) return event_of[s];
    return 'x;
  endfunction

  task automatic pulse_retrain();
    @(posedge clk_ctrl) retrain <= 1'b1;
    @(posedge clk_ctrl) retrain <= 1'b0;
  endtask

  // scenarios
  initial begin
    logic [31:0] check_crc;
    realtime lost_at, clock_stopped_at;
    int skew_max;

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ppm       = 150.0;
    if (!$value$plusargs("jitter=%d", jitter_ps)) jitter_ps = 60;
    if (!$value$plusargs("skew=%d", skew_max)) skew_max = 2500;
    ui_ps     = 1.0e6 / 600.0 * (1.0 + ppm * 1.0e-6);
    for (int l = 0; l < 8; l++) lane_skew[l] = real'($urandom_range(skew_max));

    // One lane gets the budget's clean run of 527 ps (21 taps), which is the
    // unit interval less 1,080 ps of its own jitter and 60 ps of clock jitter.
    // Its eye centre sits at tap 14, so the run covers taps 4 to 24, 71 to 91
    // and 138 onwards, between the old detection taps 0, 32, 64, 96 and 127.
    // A closed eye on one lane takes 900 ps of jitter either way.
    if (test_name == "narroweye" || test_name == "closedeye") begin
      narrow_lane      = seed % 8;
      narrow_jitter_ps = test_name == "closedeye" ? 900 : 540;
      lane_skew[narrow_lane] = ui_ps - 14.0 * 25.0;
      $display("narrow lane %0d, jitter %0d ps either way", narrow_lane, narrow_jitter_ps);
    end
    $display("test %s seed %0d frame %0d words, skew %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f %0.0f ps",
             test_name, seed, FRAME_WORDS, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
             lane_skew[4], lane_skew[5], lane_skew[6], lane_skew[7]);

    // reference CRC against the published check value of "123456789"
    check_crc = crc_bits(32'hFFFF_FFFF, 32'h3132_3334, 32);
    check_crc = crc_bits(check_crc, 32'h3536_3738, 32);
    check_crc = crc_bits(check_crc, 32'h39, 8);
    check(check_crc == 32'h0376_E6E7, "reference CRC-32/MPEG-2 check value");

    #(200.0e3);
    rst_ctrl = 1'b0;
    rst_link = 1'b0;
    rst_sort = 1'b0;

    if (test_name != "closedeye") begin
      wait_up(150);
      check(status[0] == 1'b0 || status[0] == 1'b1, "status known after reset");
      // up needs a committed frame, so send one before judging bring-up
      frames_to_send = 4;
      wait_ctrl_up(200);
      check(status[0], "link up after bring-up");
      check(status[3], "clock_ok in status");
      check(clock_count >= 16'd336 && clock_count <= 16'd432, $sformatf("clock count %0d in window", clock_count));
      wait_sent(50);
    end

    case (test_name)
      "basic": begin
        frames_to_send = 300;
        wait_sent(400);
        check_delivery("basic");
        check(status[15:8] == 8'd0, "no retrain");
        check(!lost_seen, "lost never raised");
        check(sum_dropped == 0 && sum_crc == 0, "no drops reported");
      end

      "narroweye": begin
        frames_to_send = 300;
        wait_sent(400);
        check_delivery("narroweye");
        $display("  narrow lane eye start %0d length %0d, centre %0d",
                 dut.u_logic.u_align.best_start[narrow_lane], dut.u_logic.u_align.best_length[narrow_lane],
                 dut.u_logic.u_align.center[narrow_lane]);
        check(dut.u_logic.u_align.best_length[narrow_lane] inside {[8'd17 : 8'd25]},
              "narrow lane eye near 21 taps");
        check(status[15:8] == 8'd0, "no retrain");
        check(!lost_seen, "lost never raised");
      end

      // lane detect gives up and ctrl retrains, well before ctrl's 400 us limit
      "closedeye": begin
        #(300.0e6);
        $display("  first lane detect at %0.1f us, failure %0.1f us later, %0d failures, %0d retrains",
                 detect_at / 1.0e6, (failed_at - detect_at) / 1.0e6, align_failures, status[15:8]);
        check(align_failures >= 2, "lane detect fails the alignment");
        check(scans == 0, $sformatf("lane detect never passes to the scan, saw %0d scan dwells", scans));
        check(failed_at > detect_at && failed_at - detect_at < 100.0e6, "first failure within 100 us of lane detect");
        check(status[15:8] >= 8'd2, "ctrl retrains after each failure");
        check(!status[0] && pause_pad, "link held down with pause");
      end

      "crc": begin
        for (int i = 0; i < 10; i++) begin
          frames_to_send = 10;
          corrupt_next   = 1;
          wait (frames_to_send == 0);
        end
        wait_sent(400);
        check_delivery("crc");
        check(sum_crc == 10, $sformatf("CRC errors reported %0d, expected 10", sum_crc));
        check(sum_dropped == 10, $sformatf("drops reported %0d, expected 10", sum_dropped));
        check(status[15:8] == 8'd0, "isolated errors do not retrain");
      end

      "crc4": begin
        frames_to_send = 20;
        wait (frames_to_send == 10);
        open_window(2.0e6);
        corrupt_next = 4;
        wait (frames_to_send == 0);
        frames_to_send = 40;
        wait_sent(400);
        check_delivery("crc4");
        check(status[15:8] == 8'd1, $sformatf("one retrain after four errors in a row, saw %0d", status[15:8]));
        check(lost_seen && !lost, "lost raised and cleared");
        check(status[1:0] == 2'b01, "up and not lost at the end");
      end

      "crc8": begin
        for (int i = 0; i < 8; i++) begin
          frames_to_send = 5;
          if (i == 7) open_window(0.2e6);
          corrupt_next = 1;
          wait (frames_to_send == 0);
        end
        frames_to_send = 40;
        wait_sent(400);
        check_delivery("crc8");
        check(status[15:8] == 8'd1, $sformatf("one retrain after eight errors in 64 frames, saw %0d", status[15:8]));
        check(lost_seen && !lost, "lost raised and cleared");
      end

      "cut": begin
        frames_to_send = 20;
        wait (frames_to_send == 15);
        cut_next = 1;
        wait (frames_to_send == 10);
        cut_back_to_back = 1'b1;
        cut_next         = 1;
        wait (frames_to_send == 0);
        frames_to_send = 30;
        wait_sent(400);
        check_delivery("cut");
        check(sum_dropped >= 2, "cut frames reported as dropped");
      end

      "clockstop": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        stop_ps      = 3.0e6;
        stop_request = 1'b1;
        lost_at      = 0.0;
        fork
          begin
            wait (status[1]);
            lost_at = $realtime;
          end
        join_none
        #1;
        clock_stopped_at = $realtime;
        wait (!stop_request);
        check(lost_at > 0.0 && lost_at - clock_stopped_at < 2.0e6,
              $sformatf("clock stop seen as lost in %0.0f ns", (lost_at - clock_stopped_at) / 1000.0));
        wait_sent(600);
        check_delivery("clockstop");
        check(status[15:8] >= 8'd1, "retrain after clock stop");
        check(lost_seen && !lost, "lost raised and cleared");
        check(status[1:0] == 2'b01, "up again");
        check(sum_retrains >= 1, "retrain reported in an event word");
      end

      // clock stopped mid-frame: the cut frame is a drop, not a CRC error
      "stopframe": begin
        logic [31:0] next_event;
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        stop_ps      = 3.0e6;
        stop_next_at = FRAME_WORDS / 2;
        wait (stop_request);
        wait (!stop_request);
        wait_sent(600);
        check_delivery("stopframe");
        next_event = event_after(stopped_seq);
        $display("  frame %0d cut, frame %0d event %08h, next event %08h", stopped_seq, stopped_seq - 1,
                 event_of[stopped_seq - 1], next_event);
        check(delivered[stopped_seq - 1] && event_of[stopped_seq - 1] == 32'd0,
              "frame before the stop delivered with a clean event word");
        check(next_event[31:24] >= 8'd1, "cut frame counted as dropped");
        check(next_event[23:16] == 8'd0, "cut frame not counted as a CRC error");
        check(next_event[15:8] == 8'd1 && next_event[7:0] == 8'd0, "one retrain and no overflow");
        check(sum_crc == 0, $sformatf("no CRC errors reported, saw %0d", sum_crc));
        check(status[15:8] == 8'd1, "one retrain");
      end

      // clock stopped between frames: the last frame keeps its clean event word
      "stopafter": begin
        logic [31:0] next_event;
        frames_to_send = 100;
        gap_percent    = 0;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        stop_ps      = 3.0e6;
        stop_next_at = FRAME_WORDS;
        wait (stop_request);
        wait (!stop_request);
        wait_sent(600);
        check_delivery("stopafter");
        next_event = event_after(stopped_seq);
        $display("  frame %0d before the stop, event %08h, next event %08h", stopped_seq,
                 event_of[stopped_seq], next_event);
        check(delivered[stopped_seq] && event_of[stopped_seq] == 32'd0,
              "frame before the stop delivered with a clean event word");
        check(next_event === 32'h0000_0100, "next event word shows only the retrain");
        check(status[15:8] == 8'd1, "one retrain");
      end

      // 500 ns dropout mid-frame, shorter than the clock monitor window
      "dropout": begin
        logic [31:0] next_event;
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        stop_ps      = 0.5e6;
        stop_next_at = FRAME_WORDS / 2;
        wait (stop_request);
        wait (!stop_request);
        wait_sent(600);
        check_delivery("dropout");
        next_event = event_after(stopped_seq);
        $display("  frame %0d cut, next event %08h", stopped_seq, next_event);
        check(next_event[31:24] >= 8'd1 && next_event[23:16] == 8'd0,
              "cut frame counted as dropped, not as a CRC error");
        check(sum_crc == 0, $sformatf("no CRC errors reported, saw %0d", sum_crc));
        check(sum_retrains == 1 && status[15:8] == 8'd1, "one retrain");
      end

      "chatter": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        chatter_request = 1'b1;
        lost_at         = 0.0;
        fork
          begin
            wait (status[1]);
            lost_at = $realtime;
          end
        join_none
        #1;
        clock_stopped_at = $realtime;
        wait (!chatter_request);
        if ($realtime < clock_stopped_at + 2.0e6) #(clock_stopped_at + 2.0e6 - $realtime);
        check(lost_at > 0.0 && lost_at - clock_stopped_at < 2.0e6,
              $sformatf("chattering clock seen as lost in %0.0f ns", (lost_at - clock_stopped_at) / 1000.0));
        wait_sent(600);
        check_delivery("chatter");
        check(status[15:8] >= 8'd1, "retrain after a chattering clock");
        check(lost_seen && !lost, "lost raised and cleared");
      end

      // The burst adds 100 edges and the gap loses about 60, which a monitor
      // window absorbs unless a window boundary falls inside the gap, so the
      // seed moves the burst across the window.
      "glitch": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        #(real'($urandom_range(1279)) * 1000.0);
        open_window(0.5e6);
        glitch_request = 1'b1;
        lost_at        = 0.0;
        fork
          begin
            wait (status[1]);
            lost_at = $realtime;
          end
        join_none
        #1;
        clock_stopped_at = $realtime;
        wait (!glitch_request);
        if ($realtime < clock_stopped_at + 3.0e6) #(clock_stopped_at + 3.0e6 - $realtime);
        check(lost_at > 0.0, "glitch seen as lost");
        check(lost_at == 0.0 || lost_at - clock_stopped_at < 2.0e6,
              $sformatf("glitch seen as lost in %0.0f ns", (lost_at - clock_stopped_at) / 1000.0));
        wait_sent(600);
        check_delivery("glitch");
        check(sum_crc == 0, $sformatf("cut frame not counted as a CRC error, saw %0d", sum_crc));
        check(status[15:8] == 8'd1, $sformatf("one retrain after a glitch, saw %0d", status[15:8]));
        check(sum_retrains == 1, $sformatf("one retrain reported in event words, saw %0d", sum_retrains));
        check(lost_seen && !lost, "lost raised and cleared");
        check(status[1:0] == 2'b01, "up again");
      end

      "retrain": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        pulse_retrain();
        wait_sent(600);
        check_delivery("retrain");
        check(status[15:8] == 8'd1, "one retrain on request");
        check(lost_seen && !lost, "lost raised and cleared");
      end

      "pause": begin
        free_percent   = 8;
        gap_percent    = 0;
        pause_rises    = 0;
        frames_to_send = FRAME_WORDS > 32 ? 60 : 300;
        wait_sent(1500);
        free_percent = 60;
        #(20.0e6);
        check_delivery("pause");
        check(pause_rises > 0, $sformatf("pause asserted %0d times", pause_rises));
        check(sum_dropped == 0 && sum_overflow == 0, "slow reader with pause drops nothing");
      end

      "ignorepause": begin
        free_percent   = 8;
        gap_percent    = 0;
        ignore_pause   = 1'b1;
        frames_to_send = 300;
        wait_sent(1500);
        ignore_pause = 1'b0;
        free_percent = 60;
        frames_to_send = 2;
        wait_sent(100);
        check_delivery("ignorepause", 1'b1);
        check(sum_overflow > 0, "overflow seen");
        check(sum_overflow == next_seq - frames_delivered,
              $sformatf("overflow count %0d equals frames not delivered %0d", sum_overflow, next_seq - frames_delivered));
        check(sum_dropped == sum_overflow, "every overflow counted as a drop");
      end

      "sortreset": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(12.0e6);
        cut_allowed = 1'b1;
        @(posedge clk_sort) rst_sort <= 1'b1;
        repeat (5) @(posedge clk_sort);
        rst_sort <= 1'b0;
        #(3.0e6);
        window_end[window_end.size() - 1] = $realtime;
        window_open = 1'b0;
        wait_sent(600);
        check_delivery("sortreset");
        check(status[15:8] == 8'd0, "a sort reset does not retrain");
      end

      "linkreset": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(12.0e6);
        rst_link = 1'b1;
        #(100.0e3);
        rst_link = 1'b0;
        wait_sent(600);
        check_delivery("linkreset");
        check(lost_seen && !lost, "lost raised and cleared");
        check(status[1:0] == 2'b01, "up again");
      end

      // link resets while the port is inside a frame, which it must finish
      "linkresets": begin
        frames_to_send = 400;
        for (int i = 0; i < 4; i++) begin
          wait (frames_to_send <= 350 - 60 * i && !window_open);
          wait (dut.u_logic.u_port.entry > 2);
          open_window(12.0e6);
          rst_link = 1'b1;
          #(100.0e3);
          rst_link = 1'b0;
        end
        wait_sent(1200);
        check_delivery("linkresets");
        check(lost_seen && !lost, "lost raised and cleared");
        check(status[1:0] == 2'b01, "up again");
      end

      // a ctrl reset while the link clock is stopped clears lost, and the
      // sequencer raises it again because the clock is still missing
      "ctrllost": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        open_window(0.5e6);
        stop_ps      = 20.0e6;
        stop_request = 1'b1;
        wait (status[1]);
        @(posedge clk_ctrl) rst_ctrl <= 1'b1;
        repeat (5) @(posedge clk_ctrl);
        rst_ctrl <= 1'b0;
        @(posedge clk_ctrl);
        check(!status[1], "lost cleared by a ctrl reset");
        repeat (20) @(posedge clk_ctrl);
        check(!lost, "lost cleared at the sort side");
        check(pause_pad, "pause held with the link clock stopped");
        repeat (600) @(posedge clk_ctrl);
        check(stop_request, "clock still stopped at the check");
        check(status[1], "lost raised again with the clock stopped");
        check(lost, "lost raised again at the sort side");
        wait (!stop_request);
        wait_sent(600);
        check_delivery("ctrllost");
        check(lost_seen && !lost, "lost raised and cleared");
        check(status[1:0] == 2'b01, "up again");
      end

      "ctrlreset": begin
        frames_to_send = 100;
        wait (frames_to_send == 60);
        @(posedge clk_ctrl) rst_ctrl <= 1'b1;
        repeat (5) @(posedge clk_ctrl);
        rst_ctrl <= 1'b0;
        wait_sent(600);
        check_delivery("ctrlreset");
        check(status[1:0] == 2'b01, "up after a ctrl reset without retraining");
        check(!lost_seen, "lost not raised by a ctrl reset");
      end

      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    check(commit_check_cycles > 0, "commit check saw the link clock");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "test %s failed", test_name);
    $finish;
  end

  // state trace with +verbose
  bit verbose;
  initial verbose = $test$plusargs("verbose");

  always @(dut.u_logic.u_ctrl.state)
    if (verbose) $display("%0t ctrl %s", $time, dut.u_logic.u_ctrl.state.name());

  always @(dut.u_logic.u_align.state)
    if (verbose) $display("%0t align %s", $time, align_step());

  always @(dut.u_logic.u_framer.state)
    if (verbose) $display("%0t framer %s", $time, dut.u_logic.u_framer.state.name());

  always @(posedge dut.u_logic.sclk)
    if (verbose && dut.u_logic.u_framer.ending)
      $display("%0t frame %08h ends, CRC %s", $time, dut.u_logic.u_framer.header,
               dut.u_logic.u_framer.crc_match ? "good" : "bad");

  always @(posedge dut.u_logic.sclk)
    if (verbose && (dut.u_logic.u_framer.loss || dut.u_logic.u_framer.clock_fault))
      $display("%0t framer sees %s", $time, dut.u_logic.u_framer.loss ? "loss" : "clock fault");

  always @(posedge dut.u_logic.sclk)
    if (verbose && dut.u_logic.u_framer.state != 0 && dut.u_logic.u_framer.word != 0 && dut.u_logic.u_framer.word != '1)
      $display("%0t word %08h", $time, dut.u_logic.u_framer.word);

  always @(dut.u_logic.u_align.state)
    if (verbose && align_step() == "CENTER")
      for (int l = 0; l < 8; l++)
        $display("  lane %0d eye start %0d length %0d", l, dut.u_logic.u_align.best_start[l], dut.u_logic.u_align.best_length[l]);

  always @(dut.u_logic.u_align.state)
    if (verbose && align_step() == "VERIFY")
      for (int l = 0; l < 8; l++)
        $display("  lane %0d phase %0d skew %0d", l, dut.u_logic.u_align.lane_phase[l], dut.u_logic.u_align.lane_skew[l]);

  // hard time limit
  initial begin
    #(3.0e9 * FRAME_WORDS / 32);
    check(1'b0, "time limit reached");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "test %s timed out", test_name);
  end

endmodule
