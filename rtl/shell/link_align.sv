// Lane alignment of one link, run on training words after every retrain.
// We wait until every lane has shown the training pattern at some tap, sweep
// all delay taps together while each lane records its longest error-free run,
// and set each lane to the middle of that run. Bit slips then bring each
// lane's 1111 nibble onto a word boundary, and per-lane word delays put the
// nibbles of all lanes in step.
module link_align (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        stop,
  input  logic [31:0] nibbles,

  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,
  output logic [7:0]  delay_direction,
  output logic [7:0]  slip,

  output logic        aligned,
  output logic        failed,
  output logic [31:0] word
);

  localparam int SETTLE_CYCLES = 8;
  localparam int DWELL_CYCLES  = 16;
  localparam int DETECT_TRIES  = 4;
  localparam int DETECT_PASSES = 4;
  localparam int SLIP_ROUNDS   = 8;
  localparam int MIN_EYE_TAPS  = 8;
  localparam int VERIFY_CYCLES = 64;

  // Detection steps by the smallest eye the scan accepts, so every such eye
  // holds a detection tap. The step must be a power of two.
  localparam int DETECT_STEP   = MIN_EYE_TAPS;
  localparam int STEP_BITS     = $clog2(DETECT_STEP);

  // lane history, four nibbles deep
  logic [3:0] lane_now   [8];
  logic [3:0] lane_delay [8][4];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      lane_now[l]      <= nibbles[4*l +: 4];
      lane_delay[l][0] <= lane_now[l];
      for (int d = 1; d < 4; d++) lane_delay[l][d] <= lane_delay[l][d-1];
    end
  end

  // training pattern checks per lane
  logic [7:0] periodic, pattern, boundary;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      periodic[l] <= lane_now[l] == lane_delay[l][3];
      pattern[l]  <= lane_delay[l][1] == 4'h0 && lane_delay[l][2] == 4'h0 &&
                     ({lane_delay[l][0], lane_now[l]} == 8'hF0 ||
                      {lane_delay[l][0], lane_now[l]} == 8'h78 ||
                      {lane_delay[l][0], lane_now[l]} == 8'h3C ||
                      {lane_delay[l][0], lane_now[l]} == 8'h1E);
      boundary[l] <= lane_delay[l][0] == 4'hF && lane_now[l] == 4'h0 &&
                     lane_delay[l][1] == 4'h0 && lane_delay[l][2] == 4'h0;
    end
  end

  // The sequencer is one-hot and every input to its next-state logic is a
  // flop, so each step bit is a short sum of products.
  typedef enum logic [3:0] {
    IDLE, LOAD, DETECT, NUDGE, SCAN, SCAN_MOVE, CENTER_LOAD, CENTER,
    SLIP_CHECK, SLIP_PULSE, PHASE, DESKEW, VERIFY, DONE, FAIL, STEPS
  } step_t;

  typedef enum logic [1:0] {TO_DETECT, TO_SCAN, TO_CENTER, TO_FAIL} resume_t;

  logic [STEPS-1:0] state, state_next;
  resume_t          after_load;

  function automatic logic [STEPS-1:0] only(step_t step);
    only       = '0;
    only[step] = 1'b1;
  endfunction

  logic [7:0]       timer;
  logic             timer_clear;

  // Timer compares are kept as flops beside the timer, each set from the
  // value the timer takes next, so the sequencer decodes flops only.
  logic at_3, at_7, at_8, at_24, at_40, at_step, at_72, past_8, past_16;
  logic [6:0] tap;
  logic [4:0] tries;
  logic [1:0] passes;
  logic [7:0] window_error, window_pattern;
  logic [1:0] phase;

  // Counter compares trail their counters by a cycle, so a decision on a
  // counter can come a cycle after the counter gets there. Centring steps the
  // tap every other cycle, so it still stops at tap 127.
  logic tap_last, pass_end, detect_tries_done, slip_tries_done, last_pass;
  logic slipped_all;

  // per-lane eye record
  logic [6:0] run_start  [8];
  logic [7:0] run_length [8];
  logic [6:0] best_start [8];
  logic [7:0] best_length[8];
  logic [6:0] center     [8];
  logic [1:0] lane_phase [8];
  logic [1:0] lane_skew  [8];
  logic [7:0] lane_slipped;
  logic       record_step;

  // Window results are registered, so a decision sees the window one cycle
  // late, which only drops the window's last sample.
  logic [7:0] lane_good, lane_found;
  logic       all_found;

  always_ff @(posedge clk) begin
    lane_good <= ~window_error & window_pattern;
    all_found <= &(lane_found | (~window_error & window_pattern));
  end

  // Compares on the eye record are registered, because the record only changes
  // once a dwell and the compares are not needed sooner. The eye test reads
  // the upper bits of each run, which needs MIN_EYE_TAPS to be a power of two.
  localparam int EYE_BITS = $clog2(MIN_EYE_TAPS);

  logic [7:0] run_longest, move_due;
  logic       eyes_open;

  always_ff @(posedge clk) begin
    eyes_open <= 1'b1;
    for (int l = 0; l < 8; l++) begin
      run_longest[l] <= run_length[l] >= best_length[l];
      move_due[l]    <= tap < center[l];
      if (best_length[l][7:EYE_BITS] == '0) eyes_open <= 1'b0;
    end
  end

  // Word delay per lane, the smallest largest delay that lines all lanes up. It
  // depends only on which phases occur, so we search over the 16 phase sets.
  function automatic logic [1:0] reference_phase(logic [3:0] present);
    logic [1:0] best, worst, offset;
    logic [2:0] best_worst;
    best       = 2'd0;
    best_worst = 3'd4;
    for (int r = 0; r < 4; r++) begin
      worst = 2'd0;
      for (int p = 0; p < 4; p++) begin
        offset = 2'(r) - 2'(p);
        if (present[p] && offset > worst) worst = offset;
      end
      if ({1'b0, worst} < best_worst) begin
        best_worst = {1'b0, worst};
        best       = 2'(r);
      end
    end
    return best;
  endfunction

  // The reference is registered, and DESKEW waits for it.
  logic [3:0] phases_present;
  logic [1:0] reference;
  logic [1:0] skew_pick [8];

  always_comb begin
    phases_present = '0;
    for (int l = 0; l < 8; l++) phases_present[lane_phase[l]] = 1'b1;
  end

  always_ff @(posedge clk) reference <= reference_phase(phases_present);

  always_comb
    for (int l = 0; l < 8; l++) skew_pick[l] = reference - lane_phase[l];

  // deskewed word and its check against the training period
  logic [2:0] since_ones;
  logic       ones_seen, verify_error;

  logic [31:0] word_next;
  logic        word_ones, word_zero;

  always_comb
    for (int l = 0; l < 8; l++)
      word_next[4*l +: 4] = lane_skew[l] == 2'd0 ? lane_now[l] : lane_delay[l][lane_skew[l] - 2'd1];

  // the class trails the word by a cycle, which the check does not mind
  always_ff @(posedge clk) begin
    word      <= word_next;
    word_ones <= word == 32'hFFFF_FFFF;
    word_zero <= word == 32'h0000_0000;
  end

  // next step
  logic verify_bad;

  assign verify_bad = verify_error || !ones_seen;

  always_comb begin
    state_next = '0;

    state_next[IDLE]        = state[IDLE];
    state_next[LOAD]        = state[LOAD] && !at_3 ||
                              state[DETECT] && at_40 && all_found ||
                              state[NUDGE] && pass_end ||
                              state[CENTER_LOAD] && at_3 && eyes_open;
    state_next[DETECT]      = state[DETECT] && !(at_40 && (all_found || detect_tries_done)) ||
                              state[LOAD] && at_3 && after_load == TO_DETECT ||
                              state[NUDGE] && !pass_end && at_step;
    state_next[NUDGE]       = state[DETECT] && at_40 && !all_found && detect_tries_done ||
                              state[NUDGE] && !pass_end && !at_step;
    state_next[SCAN]        = state[SCAN] && !at_24 ||
                              state[SCAN_MOVE] ||
                              state[LOAD] && at_3 && after_load == TO_SCAN;
    state_next[SCAN_MOVE]   = state[SCAN] && at_24 && !tap_last;
    state_next[CENTER_LOAD] = state[SCAN] && at_24 && tap_last ||
                              state[CENTER_LOAD] && !at_3;
    state_next[CENTER]      = state[CENTER] && !tap_last ||
                              state[LOAD] && at_3 && after_load == TO_CENTER;
    state_next[SLIP_CHECK]  = state[SLIP_CHECK] && !past_16 ||
                              state[SLIP_PULSE] ||
                              state[CENTER] && tap_last;
    state_next[SLIP_PULSE]  = state[SLIP_CHECK] && past_16 && !slipped_all && !slip_tries_done;
    state_next[PHASE]       = state[PHASE] && !at_7 ||
                              state[SLIP_CHECK] && past_16 && slipped_all;
    state_next[DESKEW]      = state[DESKEW] && !at_3 ||
                              state[PHASE] && at_7;
    state_next[VERIFY]      = state[VERIFY] && !at_72 ||
                              state[DESKEW] && at_3;
    state_next[DONE]        = state[DONE] ||
                              state[VERIFY] && at_72 && !verify_bad;
    state_next[FAIL]        = state[FAIL] ||
                              state[LOAD] && at_3 && after_load == TO_FAIL ||
                              state[CENTER_LOAD] && at_3 && !eyes_open ||
                              state[SLIP_CHECK] && past_16 && !slipped_all && slip_tries_done ||
                              state[VERIFY] && at_72 && verify_bad;

    if (stop)       state_next = only(IDLE);
    else if (start) state_next = only(LOAD);
  end

  // the timer restarts on every step change
  assign timer_clear = start && !stop ||
                       state[LOAD] && at_3 ||
                       state[DETECT] && at_40 ||
                       state[NUDGE] && (pass_end || at_step) ||
                       state[SCAN] && at_24 ||
                       state[SCAN_MOVE] ||
                       state[CENTER_LOAD] && at_3 ||
                       state[CENTER] && tap_last ||
                       state[SLIP_CHECK] && past_16 ||
                       state[SLIP_PULSE] ||
                       state[PHASE] && at_7 ||
                       state[DESKEW] && at_3;

  // sequencer and its counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state             <= only(IDLE);
      after_load        <= TO_DETECT;
      timer             <= '0;
      at_3              <= 1'b0;
      at_7              <= 1'b0;
      at_8              <= 1'b0;
      at_24             <= 1'b0;
      at_40             <= 1'b0;
      at_step           <= 1'b0;
      at_72             <= 1'b0;
      past_8            <= 1'b0;
      past_16           <= 1'b0;
      tap               <= '0;
      tries             <= '0;
      passes            <= '0;
      tap_last          <= 1'b0;
      pass_end          <= 1'b0;
      detect_tries_done <= 1'b0;
      slip_tries_done   <= 1'b0;
      last_pass         <= 1'b0;
      slipped_all       <= 1'b0;
      lane_found        <= '0;
      lane_slipped      <= '0;
    end else begin
      state <= state_next;

      if (start && !stop)
        after_load <= TO_DETECT;
      else if (state[DETECT] && at_40 && all_found)
        after_load <= TO_SCAN;
      else if (state[NUDGE] && pass_end && last_pass)
        after_load <= TO_FAIL;
      else if (state[CENTER_LOAD] && at_3)
        after_load <= TO_CENTER;

      timer   <= timer_clear ? 8'd0 : timer + 8'd1;
      at_3    <= !timer_clear && timer == 8'd2;
      at_7    <= !timer_clear && timer == 8'd6;
      at_8    <= !timer_clear && timer == 8'(SETTLE_CYCLES - 1);
      at_24   <= !timer_clear && timer == 8'(SETTLE_CYCLES + DWELL_CYCLES - 1);
      at_40   <= !timer_clear && timer == 8'(SETTLE_CYCLES + 2 * DWELL_CYCLES - 1);
      at_step <= !timer_clear && timer == 8'(2 * DETECT_STEP - 2);
      at_72   <= !timer_clear && timer == 8'(SETTLE_CYCLES + VERIFY_CYCLES - 1);
      past_8  <= !timer_clear && timer >= 8'(SETTLE_CYCLES) && timer != 8'hFF;
      past_16 <= !timer_clear && timer >= 8'(SETTLE_CYCLES + 8) && timer != 8'hFF;

      // One step a nudge. A nudge from the last detection tap would pass the
      // DELAYF's last tap, so the pass ends there and the next pass starts
      // again from tap 0. After the last pass LOAD goes on to FAIL, and ctrl
      // then retrains the link.
      if (state[LOAD])
        tap <= '0;
      else if (state[SCAN_MOVE] ||
               state[NUDGE] && !pass_end && timer[0] ||
               state[CENTER] && !tap_last && timer[0])
        tap <= tap + 7'd1;

      if (start && !stop || state[CENTER] && tap_last ||
          state[DETECT] && at_40 && !all_found && detect_tries_done)
        tries <= '0;
      else if (state[DETECT] && at_40 && !all_found ||
               state[SLIP_CHECK] && past_16 && !slipped_all)
        tries <= tries + 5'd1;

      if (start && !stop)
        passes <= '0;
      else if (state[NUDGE] && pass_end)
        passes <= passes + 2'd1;

      tap_last          <= &tap;
      pass_end          <= &tap[6:STEP_BITS];
      detect_tries_done <= tries == 5'(DETECT_TRIES - 1);
      slip_tries_done   <= tries == 5'(SLIP_ROUNDS);
      last_pass         <= passes == 2'(DETECT_PASSES - 1);

      // A lane counts once it has been clean at any tap, because with some
      // lane skews no single tap is clean on all eight lanes at once.
      if (start && !stop)
        lane_found <= '0;
      else if (state[DETECT] && at_40)
        lane_found <= lane_found | lane_good;

      // Slip each lane until its 1111 nibble sits on a word boundary. The flag
      // takes in the current sample, so it is exact when the check ends.
      if (state[CENTER] && tap_last || state[SLIP_CHECK] && at_8)
        lane_slipped <= '0;
      else if (state[SLIP_CHECK] && past_8 && !past_16)
        lane_slipped <= lane_slipped | boundary;

      slipped_all <= &(lane_slipped | boundary);
    end

  // Every MOVE adds a tap
  assign delay_direction = '0;

  // delays, slips and the eye record
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_error    <= '0;
      window_pattern  <= '0;
      phase           <= '0;
      delay_loadn     <= '1;
      delay_move      <= '0;
      slip            <= '0;
      record_step     <= 1'b0;
      for (int l = 0; l < 8; l++) begin
        run_start[l]   <= '0;
        run_length[l]  <= '0;
        best_start[l]  <= '0;
        best_length[l] <= '0;
        center[l]      <= '0;
        lane_phase[l]  <= '0;
        lane_skew[l]   <= '0;
      end
    end else begin
      phase       <= phase + 2'd1;
      delay_loadn <= state[LOAD] ? '0 : '1;
      slip        <= state[SLIP_PULSE] ? ~lane_slipped : '0;
      record_step <= state[SCAN] && at_24;

      if (state[SCAN_MOVE] || state[NUDGE] && !pass_end && timer[0])
        delay_move <= '1;
      else if (state[CENTER] && !tap_last && timer[0])
        delay_move <= move_due;
      else
        delay_move <= '0;

      // error and pattern seen over the current window
      if ((state[DETECT] || state[SCAN] || state[SLIP_CHECK]) && at_8) begin
        window_error   <= '0;
        window_pattern <= '0;
      end else begin
        window_error   <= window_error | ~periodic;
        window_pattern <= window_pattern | pattern;
      end

      // The eye record is updated the cycle after a dwell ends, from flops
      // only, while the sequencer moves the delay on.
      if (state[DETECT] && at_40 && all_found)
        for (int l = 0; l < 8; l++) begin
          run_length[l]  <= '0;
          best_length[l] <= '0;
        end
      else if (record_step)
        for (int l = 0; l < 8; l++) begin
          if (lane_good[l]) begin
            if (run_length[l] == 8'd0) run_start[l] <= tap;
            run_length[l] <= run_length[l] + 8'd1;
            if (run_longest[l]) begin
              best_length[l] <= run_length[l] + 8'd1;
              best_start[l]  <= run_length[l] == 8'd0 ? tap : run_start[l];
            end
          end else begin
            run_length[l] <= '0;
          end
        end

      // The last record update and the eye check each take a cycle, so the
      // check is read three cycles after the last dwell.
      if (state[CENTER_LOAD] && at_3 && eyes_open)
        for (int l = 0; l < 8; l++) center[l] <= best_start[l] + best_length[l][7:1];

      // word phase of each lane's boundary
      if (state[PHASE])
        for (int l = 0; l < 8; l++)
          if (boundary[l]) lane_phase[l] <= phase;

      if (state[DESKEW] && at_3)
        for (int l = 0; l < 8; l++) lane_skew[l] <= skew_pick[l];
    end

  // The deskewed words must repeat FFFFFFFF, 0, 0, 0 before the link is
  // declared aligned.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned      <= 1'b0;
      failed       <= 1'b0;
      since_ones   <= '0;
      ones_seen    <= 1'b0;
      verify_error <= 1'b0;
    end else begin
      if (state[DESKEW] && at_3) begin
        ones_seen    <= 1'b0;
        verify_error <= 1'b0;
      end else if (state[VERIFY] && past_8) begin
        if (word_ones) begin
          if (ones_seen && since_ones != 3'd3) verify_error <= 1'b1;
          ones_seen  <= 1'b1;
          since_ones <= '0;
        end else if (word_zero) begin
          if (ones_seen && since_ones == 3'd3) verify_error <= 1'b1;
          since_ones <= since_ones + 3'd1;
        end else begin
          verify_error <= 1'b1;
        end
      end

      if (stop || start) begin
        aligned <= 1'b0;
        failed  <= 1'b0;
      end else begin
        if (state[VERIFY] && at_72 && !verify_bad) aligned <= 1'b1;
        if (state[FAIL]) failed <= 1'b1;
      end
    end

endmodule
