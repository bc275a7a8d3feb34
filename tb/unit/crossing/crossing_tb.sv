// Reset tests of the clock crossings, cycle by cycle at both ends of every reset
`timescale 1ps / 1ps
module crossing_tb;

  localparam int FIFO = 0, BANK_COUNT = 1, BANK_SUM = 2, HANDSHAKE = 3, LINK = 4;
  localparam int WRITE = 0, READ = 1;
  localparam int FRAME_ENTRIES = 128;

  // A port leaves the far side's reset through three reset_sync stages, one
  // edge for its own flag and one for the phase of the release. A bank FIFO
  // adds one edge for each reset copy and one for its registered full flag,
  // eight in all, and the bound leaves two edges of margin.
  localparam int READY_BOUND = 10;

  // A pointer or toggle then takes two synchronizer stages, a decode, a flag
  // and the output register, and three more edges while the reading side is
  // still leaving the writer's reset, eight in all, plus the same margin and
  // the bank FIFO's read copy.
  localparam int DELIVERY_BOUND = 12;

  // The link FIFO releases its write side only after the read side has seen
  // the write reset end (three reset_sync stages and the hold flop) and the
  // hold has crossed back (three more, and the ready flop), about nine link
  // cycles in all.
  localparam int LINK_READY_BOUND = 16;

  typedef enum byte {MUST, MAY, NEVER} verdict_t;

  // options
  string crossing = "fifo";
  int    kind = FIFO;
  int    period_ps [2] = '{8000, 20000};
  int    events = 12;
  bit    options_read = 1'b0;
  string side_name [2] = '{"write-reset", "read-reset"};

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  function automatic bit near(longint a, longint b);
    return a > b - 5 && a < b + 5;
  endfunction

  // clocks
  logic [1:0] clocks = '0;
  logic       clk_write, clk_read;
  longint     next_edge [2] = '{0, 0};
  longint     reserved = -1000;
  real        offset [2] = '{0.0, 0.0};
  real        drift [2] = '{0.0, 0.0};

  assign clk_write = clocks[WRITE];
  assign clk_read = clocks[READ];

  // Each half period has a fixed offset of up to 500 ppm, a drift that wanders
  // within 300 ppm and a jitter of 1 % of the period. An edge is moved 10 ps
  // away from the other clock's next edge and from a planned reset assertion,
  // so no two events share a time step and the sampling order is defined.
  for (genvar side = 0; side < 2; side++) begin : g_clock
    initial begin
      longint half, at;
      wait (options_read);
      offset[side] = uniform(-500.0e-6, 500.0e-6);
      #(longint'(uniform(1.0, real'(period_ps[side]))));
      forever begin
        drift[side] = drift[side] + uniform(-2.0e-6, 2.0e-6);
        if (drift[side] > 300.0e-6) drift[side] = 300.0e-6;
        if (drift[side] < -300.0e-6) drift[side] = -300.0e-6;
        half = longint'(period_ps[side] * (0.5 * (1.0 + offset[side] + drift[side]) + uniform(-0.01, 0.01)));
        at = $time + half;
        while (near(at, next_edge[1 - side]) || near(at, reserved)) at += 10;
        next_edge[side] = at;
        #(at - $time);
        clocks[side] = ~clocks[side];
      end
    end
  end

  // resets, released by the edge monitors at release_at
  logic   rst_write = 1'b0, rst_read = 1'b0;
  longint edges [2] = '{0, 0};
  longint release_at [2] = '{8, 8};
  longint released_edge [2] = '{-10, -10};
  logic   asserted_since [2][2] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
  int     event_side = WRITE;
  int     event_index = -1;

  // stream stimulus, shared by the FIFOs and the handshake
  logic        write_valid = 1'b0;
  logic [31:0] write_tag = 32'd1;
  logic        read_enable = 1'b0;
  bit          burst_write = 1'b0, burst_read = 1'b0;
  int          write_percent = 60, read_percent = 60;

  logic        fifo_full, fifo_empty, fifo_valid;
  logic [31:0] fifo_data;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) u_fifo (
    .wr_clk(clk_write), .wr_rst(rst_write), .wr_en(write_valid), .wr_data(write_tag), .wr_full(fifo_full), .wr_used(),
    .rd_clk(clk_read), .rd_rst(rst_read), .rd_en(read_enable), .rd_empty(fifo_empty), .rd_data(fifo_data),
    .rd_valid(fifo_valid), .rd_avail()
  );

  logic        count_full, count_empty, count_valid;
  logic [17:0] count_data;

  bank_fifo #(.VARIANT(0)) u_bank_count (
    .wr_clk(clk_write), .wr_rst(rst_write), .wr_en(write_valid), .wr_data(write_tag[17:0]), .wr_full(count_full),
    .rd_clk(clk_read), .rd_rst(rst_read), .rd_en(read_enable), .rd_data(count_data), .rd_valid(count_valid),
    .rd_empty(count_empty)
  );

  logic        sum_full, sum_empty, sum_valid;
  logic [51:0] sum_data;

  bank_fifo #(.VARIANT(1)) u_bank_sum (
    .wr_clk(clk_write), .wr_rst(rst_write), .wr_en(write_valid), .wr_data({20'h5a5a5, write_tag}), .wr_full(sum_full),
    .rd_clk(clk_read), .rd_rst(rst_read), .rd_en(read_enable), .rd_data(sum_data), .rd_valid(sum_valid),
    .rd_empty(sum_empty)
  );

  logic        handshake_ready, handshake_valid;
  logic [31:0] handshake_data;

  cdc_handshake #(.WIDTH(32)) u_handshake (
    .src_clk(clk_write), .src_rst(rst_write), .src_valid(write_valid), .src_data(write_tag), .src_ready(handshake_ready),
    .dst_clk(clk_read), .dst_rst(rst_read), .dst_valid(handshake_valid), .dst_data(handshake_data)
  );

  // link FIFO stimulus
  logic        link_write = 1'b0, link_commit = 1'b0, link_read = 1'b0;
  logic [8:0]  link_addr = '0;
  logic [71:0] link_data = '0;
  logic [23:0] link_tag = '0;
  logic        link_wr_ready, link_rd_ready, link_rd_empty;
  logic [9:0]  link_commit_ptr, link_read_ptr;
  logic [71:0] link_rd_data;

  link_fifo #(.FRAME_ENTRIES(FRAME_ENTRIES)) u_link (
    .wr_clk(clk_write), .wr_rst(rst_write), .wr_ready(link_wr_ready), .wr_en(link_write), .wr_addr(link_addr),
    .wr_data(link_data), .commit(link_commit), .commit_ptr(link_commit_ptr), .read_ptr(link_read_ptr),
    .rd_clk(clk_read), .rd_rst(rst_read), .rd_ready(link_rd_ready), .rd_en(link_read), .rd_empty(link_rd_empty),
    .rd_data(link_rd_data)
  );

  // The side resets inside each crossing are probed only to find the first
  // cycle after the far side leaves a reset. Every check is on the ports.
  logic        port_ready, port_empty, port_valid, inner_write, inner_read;
  logic [31:0] port_tag;
  logic [31:0] tag_mask;

  always_comb begin
    port_ready  = !fifo_full;
    port_empty  = fifo_empty;
    port_valid  = fifo_valid;
    port_tag    = fifo_data;
    inner_write  = u_fifo.wr_side_rst;
    inner_read  = u_fifo.rd_side_rst;
    tag_mask = '1;
    case (kind)
      BANK_COUNT: begin
        port_ready  = !count_full;
        port_empty  = count_empty;
        port_valid  = count_valid;
        port_tag    = 32'(count_data);
        inner_write  = u_bank_count.u_fifo.wr_side_rst;
        inner_read  = u_bank_count.u_fifo.rd_side_rst;
        tag_mask = 32'h3ffff;
      end
      BANK_SUM: begin
        port_ready  = !sum_full;
        port_empty  = sum_empty;
        port_valid  = sum_valid && sum_data[51:32] == 20'h5a5a5;
        port_tag    = sum_data[31:0];
        inner_write  = u_bank_sum.u_fifo.wr_side_rst;
        inner_read  = u_bank_sum.u_fifo.rd_side_rst;
      end
      HANDSHAKE: begin
        port_ready  = handshake_ready;
        port_empty  = 1'b1;
        port_valid  = handshake_valid;
        port_tag    = handshake_data;
        inner_write  = u_handshake.src_side_rst;
        inner_read  = u_handshake.dst_side_rst;
      end
      LINK: begin
        inner_write  = u_link.wr_side_rst;
        inner_read  = !link_rd_ready;
      end
      default: ;
    endcase
  end

  // results
  string check_list [$];
  int    failures [string];
  int    exercised [string];

  function automatic string key_of(int side, string check);
    return {side_name[side], " ", check};
  endfunction

  function automatic void fail(int side, string check, string message);
    string key = key_of(side, check);
    if (!failures.exists(key)) failures[key] = 0;
    failures[key]++;
    if (failures[key] <= 3) $display("  %0t ps, event %0d, %s: %s", $time, event_index, key, message);
  endfunction

  function automatic void exercise(int side, string check);
    string key = key_of(side, check);
    if (!exercised.exists(key)) exercised[key] = 0;
    exercised[key]++;
  endfunction

  // outcomes of the labelled write cycles, for the notes
  int offered [string];
  int shown_ready [string];
  int taken [string];

  function automatic void count_offer(string label, bit ready, bit accepted);
    string key = {side_name[event_side], " ", label};
    if (!offered.exists(key)) begin
      offered[key] = 0;
      shown_ready[key] = 0;
      taken[key] = 0;
    end
    offered[key]++;
    if (ready) shown_ready[key]++;
    if (accepted) taken[key]++;
  endfunction

  function automatic string check_of(string label);
    case (label)
      "first_reset": return "first_reset_cycle";
      "last":        return "last_reset_cycle";
      "first":       return "first_cycle_after";
      "inner_first": return "first_cycle_after";
      "far_first":   return "far_side_first_cycle";
      "reset":       return "refused_in_reset";
      default:       return "once_in_order";
    endcase
  endfunction

  // The label of the cycle that ends at this edge of one side
  logic inner_prev [2] = '{1'b1, 1'b1};

  function automatic string label_at(int side, logic inner);
    logic own_rst = side == WRITE ? rst_write : rst_read;
    logic event_rst = event_side == WRITE ? rst_write : rst_read;
    if (event_index < 0) return "";
    if (side == event_side && own_rst && edges[side] == release_at[side]) return "last";
    if (side == event_side && edges[side] == released_edge[side] + 1) return "first";
    if (asserted_since[side][event_side] && event_rst) return "first_reset";
    if (!inner && inner_prev[side]) return side == event_side ? "inner_first" : "far_first";
    return "";
  endfunction

  // per-event records
  longint ref_edge_of [$];
  int     first_must [$];
  longint first_must_edge [$];
  longint first_must_read_edge [$];
  int     first_delivered [$];
  longint first_delivered_edge [$];
  bit     in_flight_seen [$];
  bit     looking_for_first = 1'b0;
  bit     waiting_first_delivery = 1'b0;

  // Every attempt carries its own tag and is classed as it is presented, as
  // taken by the port's flags, optional (a bank FIFO may take a write while
  // its early full flag is up), or refused.
  verdict_t verdict [int];
  string    label_of [int];
  int       delivered [int];
  int       fence = 0;
  int       last_delivered = 0;
  longint   must_edge = -1;

  function automatic int in_flight();
    int n = 0;
    for (int t = fence > last_delivered ? fence : last_delivered + 1; t < int'(write_tag); t++)
      if (verdict.exists(t) && verdict[t] == MUST) n++;
    return n;
  endfunction

  logic rst_write_prev = 1'b1, rst_read_prev = 1'b1;

  task automatic stream_write_edge();
    logic     in_reset = rst_write || rst_read;
    logic     bank = kind == BANK_COUNT || kind == BANK_SUM;
    logic     lag = bank && rst_write_prev;
    string    label = label_at(WRITE, inner_write);
    verdict_t v;

    // flags of the write port
    if (rst_write && port_ready) fail(event_side, "flags_in_reset", "write port ready while its own side is in reset");
    if (rst_read && port_ready && (!bank || rst_read_prev))
      fail(event_side, "flags_in_reset", "write port ready while the read side is in reset");
    if (lag && port_ready) fail(event_side, "flags_in_reset", "write port ready while the write reset copy is still set");
    if (in_reset) exercise(event_side, "flags_in_reset");

    // class of this cycle's attempt
    if (write_valid) begin
      int t = int'(write_tag);
      if (in_reset || lag) v = NEVER;
      else if (port_ready)    v = MUST;
      else if (bank)       v = MAY;
      else                 v = NEVER;
      verdict[t] = v;
      label_of[t] = label != "" ? label : (in_reset ? "reset" : "");
      if (in_reset) exercise(event_side, "refused_in_reset");
      if (label != "") count_offer(label, port_ready, v == MUST);
      if (label == "first_reset" || label == "last") begin
        exercise(event_side, check_of(label));
        if (port_ready && !(label == "first_reset" && bank && event_side == READ))
          fail(event_side, check_of(label), $sformatf("write port ready in the %s cycle, tag %0d", label, t));
      end else if (label != "") begin
        exercise(event_side, check_of(label));
      end
      if (v == MUST) must_edge = edges[WRITE];
      if (v == MUST && looking_for_first) begin
        looking_for_first = 1'b0;
        first_must[event_index] = t;
        first_must_edge[event_index] = edges[WRITE];
        first_must_read_edge[event_index] = edges[READ];
      end
      if ((write_tag & ~tag_mask) != 0) fail(event_side, "once_in_order", "tag space exhausted, the run is too long");
    end

    rst_write_prev = rst_write;
    rst_read_prev = rst_read;
    inner_prev[WRITE] = inner_write;
    asserted_since[WRITE][WRITE] = 1'b0;
    asserted_since[WRITE][READ] = 1'b0;

    if (write_valid) write_tag <= write_tag + 1;
    write_valid <= burst_write || $urandom_range(99) < write_percent;
  endtask

  logic  read_taken_prev = 1'b0;
  string read_label_prev = "";

  function automatic void deliver(int t);
    exercise(event_side, "no_stale");
    exercise(event_side, "once_in_order");
    if (!verdict.exists(t)) begin
      fail(event_side, "once_in_order", $sformatf("delivered tag %0d, which was never presented", t));
      return;
    end
    if (t < fence) fail(event_side, "no_stale", $sformatf("tag %0d from before the reset delivered after it", t));
    else if (verdict[t] == NEVER)
      fail(event_side, check_of(label_of[t] == "" ? "reset" : label_of[t]),
           $sformatf("delivered tag %0d, which was refused (%s)", t, label_of[t] == "" ? "port full" : label_of[t]));
    if (delivered.exists(t)) delivered[t]++;
    else delivered[t] = 1;
    if (t <= last_delivered) begin
      fail(event_side, "once_in_order", $sformatf("tag %0d delivered after tag %0d", t, last_delivered));
      return;
    end
    for (int u = last_delivered + 1; u < t; u++)
      if (u >= fence && verdict.exists(u) && verdict[u] == MUST)
        fail(event_side, check_of(label_of[u]), $sformatf("accepted tag %0d lost, tag %0d delivered next", u, t));
    last_delivered = t;
    if (event_index >= 0 && first_delivered[event_index] < 0) begin
      first_delivered[event_index] = t;
      first_delivered_edge[event_index] = edges[READ];
    end
  endfunction

  task automatic stream_read_edge();
    logic  in_reset = rst_write || rst_read;
    logic  expected;
    string label = label_at(READ, inner_read);

    // a read taken at the previous edge delivers now, unless a reset began since
    if (kind != HANDSHAKE) begin
      expected = read_taken_prev && !asserted_since[READ][WRITE] && !asserted_since[READ][READ];
      if (port_valid !== expected)
        fail(event_side, "read_contract", $sformatf("read valid %b, expected %b", port_valid, expected));
      exercise(event_side, "read_contract");
    end

    if (in_reset && port_valid) fail(event_side, "flags_in_reset", "data delivered while a side is in reset");
    if (in_reset && !port_empty) fail(event_side, "flags_in_reset", "read port not empty while a side is in reset");
    if (in_reset) exercise(event_side, "flags_in_reset");

    if (read_label_prev != "" && port_valid)
      fail(event_side, check_of(read_label_prev), $sformatf("data delivered after the %s cycle on the read side", read_label_prev));

    // Every labelled read cycle must refuse. Nothing fresh can have crossed
    // by then, so whatever a read would return there is stale.
    if (label != "" && (kind == HANDSHAKE || read_enable)) begin
      exercise(event_side, check_of(label));
      if (kind != HANDSHAKE && !port_empty)
        fail(event_side, check_of(label), $sformatf("read port not empty in the %s cycle", label));
    end
    read_label_prev = label;

    if (port_valid) deliver(int'(port_tag & tag_mask));

    read_taken_prev = kind != HANDSHAKE && read_enable && !port_empty;
    inner_prev[READ] = inner_read;
    asserted_since[READ][WRITE] = 1'b0;
    asserted_since[READ][READ] = 1'b0;

    read_enable <= burst_read || $urandom_range(99) < read_percent;
  endtask

  // link scoreboard
  verdict_t frame_verdict [int];
  string    frame_label [int];
  int       frame_delivered [int];
  int       next_frame = 1;
  int       next_probe = 24'h800000;
  int       frame_fence = 0;
  int       last_frame = 0;
  longint   fence_read_edge = -1;

  typedef enum {IDLE, PAYLOAD, HEAD} writer_t;
  writer_t  writer = IDLE;
  int       writer_frame;
  int       writer_entry;
  logic [9:0] writer_base;
  bit       start_frames = 1'b1;
  longint   link_ready_most [2] = '{0, 0};

  logic [9:0] commit_ptr_prev = '0;
  logic       commit_prev = 1'b0, commit_ok_prev = 1'b0;
  string      commit_label_prev = "";

  // read side state
  int     reads_in_frame = 0;
  longint arrival [$];
  longint accept_edge [$];
  int     position = 0;
  int     reader_frame = 0;
  bit     frame_bad = 1'b0;
  bit     finishing = 1'b0;
  bit     reader_hold = 1'b0;
  bit     finish_expected = 1'b0;
  int     finishing_events = 0;
  int     first_cycle_starts = 0;
  int     finished_frames = 0;
  longint finish_edge = -1;
  bit     finish_pending = 1'b0;

  function automatic logic [71:0] entry_data(int tag, int index);
    logic [31:0] first = {tag[23:0], index[7:0]};
    return {8'h00, ~first, first};
  endfunction

  function automatic int committed_unread();
    int n = 0;
    foreach (frame_verdict[t])
      if (t >= frame_fence && t > last_frame && frame_verdict[t] == MUST) n++;
    return n;
  endfunction

  task automatic link_write_edge();
    logic  in_reset = rst_write || rst_read;
    string label = label_at(WRITE, inner_write);

    // flags of the write port
    if (in_reset && link_wr_ready) fail(event_side, "flags_in_reset", "wr_ready high while a side is in reset");
    if (in_reset && link_commit_ptr != 0) fail(event_side, "flags_in_reset", "commit pointer not flushed in reset");
    if (in_reset) exercise(event_side, "flags_in_reset");
    if (finishing) begin
      exercise(WRITE, "write_held_while_finishing");
      if (link_wr_ready) fail(WRITE, "write_held_while_finishing", "wr_ready high while the read side finishes a started frame");
    end

    // The commit pointer moves by a frame exactly when the previous edge took
    // a commit with wr_ready high, unless a reset began since.
    if (!asserted_since[WRITE][WRITE] && !asserted_since[WRITE][READ] && !in_reset) begin
      logic [9:0] expected = commit_ptr_prev + (commit_ok_prev ? 10'd128 : 10'd0);
      if (commit_prev && !commit_ok_prev) exercise(event_side, "commit_refused_while_not_ready");
      if (link_commit_ptr != expected) begin
        if (commit_prev && !commit_ok_prev) begin
          fail(event_side, "commit_refused_while_not_ready",
               $sformatf("commit taken with wr_ready low, pointer %0d to %0d", commit_ptr_prev, link_commit_ptr));
          if (commit_label_prev != "")
            fail(event_side, check_of(commit_label_prev), $sformatf("commit taken in the %s cycle", commit_label_prev));
        end else begin
          fail(event_side, "once_in_order", $sformatf("commit pointer %0d, expected %0d", link_commit_ptr, expected));
        end
      end
    end

    // this cycle's commit
    commit_prev = link_commit;
    commit_ok_prev = 1'b0;
    commit_label_prev = "";
    if (link_commit) begin
      int t = int'(link_tag);
      commit_ok_prev = link_wr_ready && !in_reset;
      commit_label_prev = label;
      frame_verdict[t] = commit_ok_prev ? MUST : NEVER;
      frame_label[t] = label != "" ? label : (in_reset ? "reset" : (link_wr_ready ? "" : "not_ready"));
      if (in_reset) exercise(event_side, "refused_in_reset");
      if (label != "") count_offer(label, link_wr_ready, commit_ok_prev);
      if (label != "") exercise(event_side, check_of(label));
      if (label == "first_reset" || label == "last")
        if (link_wr_ready) fail(event_side, check_of(label), $sformatf("wr_ready high in the %s cycle", label));
      if (commit_ok_prev && looking_for_first) begin
        looking_for_first = 1'b0;
        waiting_first_delivery = 1'b1;
        first_must[event_index] = t;
        first_must_edge[event_index] = edges[WRITE];
        first_must_read_edge[event_index] = edges[READ];
      end
    end
    commit_ptr_prev = link_commit_ptr;

    // write side bound: ready again after both resets and any finish
    if (finish_pending && !finishing && !in_reset) begin
      if (finish_edge < 0) finish_edge = edges[WRITE];
      if (link_wr_ready) begin
        finish_pending = 1'b0;
        exercise(event_side, "ready_bound");
        if (edges[WRITE] - finish_edge > link_ready_most[event_side]) link_ready_most[event_side] = edges[WRITE] - finish_edge;
        if (edges[WRITE] - finish_edge > LINK_READY_BOUND)
          fail(event_side, "ready_bound", $sformatf("wr_ready back %0d cycles after the reset and flush ended",
                                                     edges[WRITE] - finish_edge));
      end
    end

    // A frame that saw wr_ready low at any edge is given up, as the framer does
    if (!link_wr_ready) writer = IDLE;

    inner_prev[WRITE] = inner_write;
    asserted_since[WRITE][WRITE] = 1'b0;
    asserted_since[WRITE][READ] = 1'b0;

    link_write <= 1'b0;
    link_commit <= 1'b0;
    if (inner_write) begin
      // While the write side is held in reset, a header and commit are
      // offered in every cycle, so the refusal is seen at each end of it.
      link_write     <= 1'b1;
      link_commit <= 1'b1;
      link_addr   <= link_commit_ptr[8:0];
      link_tag    <= 24'(next_probe);
      link_data   <= entry_data(next_probe, 0);
      next_probe++;
      writer = IDLE;
    end else begin
      case (writer)
        IDLE:
          if (link_wr_ready && !link_commit && start_frames && 10'(link_commit_ptr + 10'd128 - link_read_ptr) <= 10'd512 &&
              (burst_write || $urandom_range(99) < write_percent)) begin
            writer_frame = next_frame++;
            writer_base = link_commit_ptr;
            writer_entry = 1;
            writer = PAYLOAD;
          end
        PAYLOAD:
          if (burst_write || $urandom_range(99) < 90) begin
            link_write   <= 1'b1;
            link_addr <= 9'(writer_base + 10'(writer_entry));
            link_data <= entry_data(writer_frame, writer_entry);
            writer_entry++;
            if (writer_entry == FRAME_ENTRIES) writer = HEAD;
          end
        HEAD: begin
          link_write     <= 1'b1;
          link_commit <= 1'b1;
          link_addr   <= writer_base[8:0];
          link_tag    <= 24'(writer_frame);
          link_data   <= entry_data(writer_frame, 0);
          writer = IDLE;
        end
        default: writer = IDLE;
      endcase
    end
  endtask

  function automatic void arrive(logic [71:0] data, longint taken_at);
    int tag = int'(data[31:8]);
    int index = int'(data[7:0]);
    bit whole = data[63:32] == ~data[31:0];
    string check = finish_expected ? "started_frame_finished" : "once_in_order";

    if (position == 0) begin
      exercise(event_side, "no_stale");
      exercise(event_side, "once_in_order");
      reader_frame = tag;
      frame_bad = 1'b0;
      if (!whole || index != 0) begin
        fail(event_side, "no_stale", $sformatf("frame starts with an entry that is no header (%h)", data));
        frame_bad = 1'b1;
      end else if (!frame_verdict.exists(tag)) begin
        fail(event_side, "once_in_order", $sformatf("frame %0d delivered, never committed", tag));
        frame_bad = 1'b1;
      end else if (tag < frame_fence && taken_at > fence_read_edge) begin
        fail(event_side, "no_stale", $sformatf("frame %0d from before the reset started after it", tag));
        frame_bad = 1'b1;
      end else if (frame_verdict[tag] == NEVER) begin
        fail(event_side, check_of(frame_label[tag]), $sformatf("frame %0d delivered, its commit was refused (%s)",
                                                              tag, frame_label[tag]));
        frame_bad = 1'b1;
      end
      if (tag <= last_frame) begin
        fail(event_side, "once_in_order", $sformatf("frame %0d delivered after frame %0d", tag, last_frame));
        frame_bad = 1'b1;
      end else if (!frame_bad) begin
        for (int u = last_frame + 1; u < tag; u++)
          if (u >= frame_fence && frame_verdict.exists(u) && frame_verdict[u] == MUST)
            fail(event_side, check_of(frame_label[u]), $sformatf("committed frame %0d lost, frame %0d delivered next", u, tag));
      end
    end else if (!whole || tag != reader_frame || index != position) begin
      if (!frame_bad)
        fail(event_side, check, $sformatf("entry %0d of frame %0d holds %h", position, reader_frame, data));
      frame_bad = 1'b1;
    end

    position++;
    if (position == FRAME_ENTRIES) begin
      position = 0;
      if (!frame_bad) begin
        if (frame_delivered.exists(reader_frame)) frame_delivered[reader_frame]++;
        else frame_delivered[reader_frame] = 1;
        if (reader_frame > last_frame) last_frame = reader_frame;
        if (waiting_first_delivery && reader_frame == first_must[event_index]) begin
          waiting_first_delivery = 1'b0;
          first_delivered[event_index] = reader_frame;
        end
      end
      if (finish_expected) exercise(WRITE, "started_frame_finished");
      if (finish_expected && !frame_bad) finished_frames++;
      finish_expected = 1'b0;
      reader_frame = 0;
    end
  endfunction

  task automatic link_read_edge();
    logic  taken;
    string label = label_at(READ, inner_read);

    // flags of the read port
    if (rst_read && (!link_rd_empty || link_rd_ready)) fail(event_side, "flags_in_reset", "read port ready while the read side is in reset");
    if (rst_write && !asserted_since[READ][WRITE] && !finishing && !link_rd_empty)
      fail(event_side, "flags_in_reset", "read port not empty in a write reset with no frame to finish");
    if (rst_write || rst_read) exercise(event_side, "flags_in_reset");

    // Every labelled read cycle must refuse, except the first cycle of a write
    // reset, whose read may start a frame that is then read whole.
    if (label != "" && link_read && !(label == "first_reset" && event_side == WRITE)) begin
      exercise(event_side, check_of(label));
      if (!link_rd_empty) fail(event_side, check_of(label), $sformatf("read port not empty in the %s cycle", label));
    end

    while (arrival.size() != 0 && arrival[0] == edges[READ]) begin
      void'(arrival.pop_front());
      arrive(link_rd_data, accept_edge.pop_front());
    end

    taken = link_read && !link_rd_empty;
    if (taken) begin
      if (reads_in_frame == 0 && rst_write && asserted_since[READ][WRITE]) begin
        first_cycle_starts++;
        finishing = 1'b1;
        finish_expected = 1'b1;
        finishing_events++;
      end
      arrival.push_back(edges[READ] + 2);
      accept_edge.push_back(edges[READ]);
      reads_in_frame = (reads_in_frame + 1) % FRAME_ENTRIES;
      if (reads_in_frame == 0) finishing = 1'b0;
    end

    inner_prev[READ] = inner_read;
    asserted_since[READ][WRITE] = 1'b0;
    asserted_since[READ][READ] = 1'b0;

    link_read <= !(reader_hold && reads_in_frame == 0) && (burst_read || $urandom_range(99) < read_percent);
  endtask

  // edge monitors, which also release the resets
  always @(posedge clk_write) begin
    edges[WRITE]++;
    if (kind == LINK) link_write_edge();
    else              stream_write_edge();
    if (rst_write && edges[WRITE] == release_at[WRITE]) begin
      rst_write <= 1'b0;
      released_edge[WRITE] = edges[WRITE];
      if (event_index >= 0) ref_edge_of[event_index] = edges[WRITE];
    end
  end

  always @(posedge clk_read) begin
    edges[READ]++;
    if (kind == LINK) link_read_edge();
    else              stream_read_edge();
    if (rst_read && edges[READ] == release_at[READ]) begin
      rst_read <= 1'b0;
      released_edge[READ] = edges[READ];
      if (event_index >= 0) ref_edge_of[event_index] = edges[WRITE];
    end
  end

  // A reset is asserted at a random instant soon after the traffic is found
  // in flight, clear of every edge, as the asynchronous assertion of
  // reset_sync allows.
  task automatic assert_reset(int side);
    longint at;
    at = $time + 100 + longint'(uniform(0.0, 0.4) * (period_ps[WRITE] < period_ps[READ] ? period_ps[WRITE] : period_ps[READ]));
    while (near(at, next_edge[0]) || near(at, next_edge[1])) at += 10;
    reserved = at;
    #(at - $time);

    event_index++;
    event_side = side;
    first_must.push_back(-1);
    first_must_edge.push_back(-1);
    first_must_read_edge.push_back(-1);
    first_delivered.push_back(-1);
    first_delivered_edge.push_back(-1);
    ref_edge_of.push_back(-1);
    in_flight_seen.push_back(kind == LINK ? committed_unread() > 0 : in_flight() > 0);
    looking_for_first = 1'b1;
    waiting_first_delivery = 1'b0;

    if (kind == LINK) begin
      frame_fence = next_frame;
      fence_read_edge = edges[READ] + 1;
      if (side == READ) begin
        arrival.delete();
        accept_edge.delete();
        reads_in_frame = 0;
        position = 0;
        reader_frame = 0;
        finishing = 1'b0;
        finish_expected = 1'b0;
      end else if (reads_in_frame != 0) begin
        finishing = 1'b1;
        finish_expected = 1'b1;
        finishing_events++;
      end
    end else begin
      fence = int'(write_tag);
    end
    release_at[side] = edges[side] + 1000000;
    asserted_since[WRITE][side] = 1'b1;
    asserted_since[READ][side] = 1'b1;
    if (side == WRITE) rst_write = 1'b1;
    else               rst_read = 1'b1;
  endtask

  task automatic cycles(int side, int count);
    repeat (count)
      if (side == WRITE) @(posedge clk_write);
      else               @(posedge clk_read);
  endtask

  // One reset of one side, in mid-traffic
  task automatic reset_event(int side, int length);
    int waited = 0;
    bit busy = 1'b0;

    // A slow reader leaves entries in flight, and the reset falls just after
    // an edge that accepted a transfer. A link FIFO reset falls in a cycle
    // that offers a commit while the reader is inside a frame, or, for two
    // in three write resets, with the reader held at a frame boundary and a
    // committed frame waiting. The reader then either stays idle or reads in
    // the reset's first cycle.
    int link_case = side == WRITE ? (event_index + 1) / 2 % 3 : 0;

    reader_hold = kind == LINK && link_case != 0;
    read_percent = kind == LINK ? 45 : 25;
    write_percent = 70;
    cycles(WRITE, 40 + $urandom_range(40));
    burst_write = 1'b1;
    burst_read = 1'b1;
    cycles(WRITE, 2);
    cycles(READ, 2);
    do begin
      cycles(WRITE, 1);
      #1;
      waited++;
      if (kind == LINK && link_case == 0)
        busy = committed_unread() > 0 && link_commit && (side == READ || reads_in_frame != 0);
      else if (kind == LINK)
        busy = reads_in_frame == 0 && arrival.size() == 0 && !link_rd_empty;
      else
        busy = in_flight() > 0 && must_edge == edges[WRITE];
    end while (!busy && waited < 2000);

    if (link_case == 2) begin
      @(posedge clk_read);
      #1;
      reader_hold = 1'b0;
      @(posedge clk_read);
    end
    assert_reset(side);
    reader_hold = 1'b0;
    release_at[side] = edges[side] + length;
    if (kind == LINK) begin
      finish_pending = 1'b1;
      finish_edge = -1;
    end

    wait (side == WRITE ? !rst_write : !rst_read);
    if (kind == LINK) begin
      waited = 0;
      while ((finishing || finish_pending || waiting_first_delivery || looking_for_first) && waited < 4000) begin
        cycles(READ, 1);
        waited++;
      end
      if (finishing) fail(side, "started_frame_finished", "the started frame was not read out");
    end else begin
      cycles(WRITE, READY_BOUND + 4);
      cycles(READ, DELIVERY_BOUND + 4);
    end
    burst_write = 1'b0;
    burst_read = 1'b0;
    read_percent = 60;
    write_percent = 60;
    cycles(WRITE, 60 + $urandom_range(60));
  endtask

  function automatic void report();
    int passed = 0, failed = 0;
    foreach (offered[key])
      $display("note %s %s cycle: %0d offered on the write side, ready shown %0d times, %0d accepted", crossing, key,
               offered[key], shown_ready[key], taken[key]);
    foreach (check_list[c]) begin
      for (int side = 0; side < 2; side++) begin
        string key = key_of(side, check_list[c]);
        if (check_list[c] == "write_held_while_finishing" && side == READ) continue;
        if (check_list[c] == "started_frame_finished" && side == READ) continue;
        if (failures.exists(key)) begin
          $display("FAIL %s %s: %0d violations", crossing, key, failures[key]);
          failed++;
        end else if (!exercised.exists(key)) begin
          $display("FAIL %s %s: never exercised", crossing, key);
          failed++;
        end else begin
          $display("PASS %s %s (%0d checked)", crossing, key, exercised[key]);
          passed++;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // per-event checks after the drain
  task automatic event_checks();
    longint ready_most [2] = '{0, 0};
    longint delivery_most [2] = '{0, 0};
    for (int e = 0; e <= event_index; e++) begin
      int side = e % 2;
      if (kind != LINK && first_must[e] >= 0) begin
        if (first_must_edge[e] - ref_edge_of[e] > ready_most[side]) ready_most[side] = first_must_edge[e] - ref_edge_of[e];
        if (first_delivered_edge[e] - first_must_read_edge[e] > delivery_most[side])
          delivery_most[side] = first_delivered_edge[e] - first_must_read_edge[e];
      end
      exercise(side, "traffic_in_flight");
      if (!in_flight_seen[e]) fail(side, "traffic_in_flight", $sformatf("event %0d found nothing in flight", e));

      exercise(side, "first_transfer_once");
      if (first_must[e] < 0) begin
        fail(side, "first_transfer_once", $sformatf("event %0d: no transfer accepted after the reset", e));
        continue;
      end
      if (kind == LINK) begin
        if (!frame_delivered.exists(first_must[e]) || frame_delivered[first_must[e]] != 1)
          fail(side, "first_transfer_once", $sformatf("event %0d: first frame %0d delivered %0d times", e, first_must[e],
                                                      frame_delivered.exists(first_must[e]) ? frame_delivered[first_must[e]] : 0));
        continue;
      end
      if (!delivered.exists(first_must[e]) || delivered[first_must[e]] != 1)
        fail(side, "first_transfer_once", $sformatf("event %0d: first tag %0d delivered %0d times", e, first_must[e],
                                                    delivered.exists(first_must[e]) ? delivered[first_must[e]] : 0));
      else if (kind == BANK_COUNT || kind == BANK_SUM ? first_delivered[e] > first_must[e]
                                                      : first_delivered[e] != first_must[e])
        fail(side, "first_transfer_once", $sformatf("event %0d: first delivery after the reset is tag %0d, the first accepted is %0d",
                                                    e, first_delivered[e], first_must[e]));

      exercise(side, "ready_bound");
      if (first_must_edge[e] - ref_edge_of[e] > READY_BOUND)
        fail(side, "ready_bound", $sformatf("event %0d: first write accepted %0d cycles after the reset ended",
                                            e, first_must_edge[e] - ref_edge_of[e]));
      exercise(side, "delivery_bound");
      if (first_delivered_edge[e] - first_must_read_edge[e] > DELIVERY_BOUND)
        fail(side, "delivery_bound", $sformatf("event %0d: first transfer delivered %0d read cycles after it was accepted",
                                               e, first_delivered_edge[e] - first_must_read_edge[e]));
    end

    for (int side = 0; side < 2; side++)
      if (kind == LINK)
        $display("note %s %s: wr_ready back at most %0d write cycles after the reset and flush ended", crossing,
                 side_name[side], link_ready_most[side]);
      else
        $display("note %s %s: first transfer taken at most %0d write cycles after the release, delivered at most %0d read cycles later",
                 crossing, side_name[side], ready_most[side], delivery_most[side]);

    // labelled attempts that were accepted must arrive exactly once
    if (kind != LINK) begin
      foreach (verdict[t])
        if (verdict[t] == MUST && label_of[t] != "" && t >= fence)
          if (!delivered.exists(t) || delivered[t] != 1)
            fail(event_side, check_of(label_of[t]), $sformatf("tag %0d accepted in the %s cycle delivered %0d times",
                                                              t, label_of[t], delivered.exists(t) ? delivered[t] : 0));
      foreach (verdict[t])
        if (verdict[t] == MUST && t > last_delivered && t >= fence)
          fail(event_side, "once_in_order", $sformatf("accepted tag %0d never delivered", t));
    end else begin
      foreach (frame_verdict[t])
        if (frame_verdict[t] == MUST && t > last_frame && t >= frame_fence)
          fail(event_side, "once_in_order", $sformatf("committed frame %0d never delivered", t));
      $display("note %s %s: %0d started frames to finish, %0d of them started in the reset's first read cycle", crossing,
               side_name[WRITE], finishing_events, first_cycle_starts);
      if (finishing_events == 0) fail(WRITE, "started_frame_finished", "no write reset met a started frame");
      else if (finished_frames < finishing_events)
        fail(WRITE, "started_frame_finished", $sformatf("%0d of %0d started frames read whole", finished_frames, finishing_events));
    end
  endtask

  initial begin
    int lengths [4];
    int side, sixteen_ctrl, random_length;

    void'($value$plusargs("crossing=%s", crossing));
    void'($value$plusargs("write_ps=%d", period_ps[WRITE]));
    void'($value$plusargs("read_ps=%d", period_ps[READ]));
    void'($value$plusargs("events=%d", events));
    case (crossing)
      "fifo":       kind = FIFO;
      "bank_count": kind = BANK_COUNT;
      "bank_sum":   kind = BANK_SUM;
      "handshake":  kind = HANDSHAKE;
      "link":       kind = LINK;
      default: begin
        $display("FAIL unknown crossing %s", crossing);
        $display("0 passed, 1 failed");
        $finish;
      end
    endcase
    if (kind == HANDSHAKE) side_name = '{"source-reset", "destination-reset"};

    check_list = '{"flags_in_reset", "refused_in_reset", "first_reset_cycle", "last_reset_cycle",
                   "first_cycle_after", "far_side_first_cycle", "no_stale", "first_transfer_once",
                   "ready_bound", "traffic_in_flight", "once_in_order"};
    if (kind != LINK) check_list.push_back("delivery_bound");
    if (kind != LINK && kind != HANDSHAKE) check_list.push_back("read_contract");
    if (kind == LINK) begin
      check_list.push_back("commit_refused_while_not_ready");
      check_list.push_back("write_held_while_finishing");
      check_list.push_back("started_frame_finished");
    end
    $display("%s: write clock %0d ps, read clock %0d ps, %0d events", crossing, period_ps[WRITE], period_ps[READ], events);

    // power-up reset of both sides, released after eight of their own edges
    #1;
    rst_write = 1'b1;
    rst_read = 1'b1;
    options_read = 1'b1;

    wait (!rst_write && !rst_read);
    cycles(WRITE, 200);

    // The reset lengths are counted in edges of the reset's own clock. Three
    // is the shortest reset_sync output, and a domain reset pulse lasts 16
    // ctrl cycles.
    for (int e = 0; e < events; e++) begin
      side = e % 2;
      sixteen_ctrl = 320000 / period_ps[side] + 1;
      random_length = 3 + $urandom_range(40);
      lengths = '{3, 4, sixteen_ctrl, random_length};
      reset_event(side, lengths[(e / 2) % 4]);
    end

    // drain
    burst_read = 1'b1;
    write_percent = 0;
    start_frames = 1'b0;
    cycles(WRITE, 4);
    burst_write = 1'b0;
    cycles(READ, kind == LINK ? 1200 : 200);

    event_checks();
    report();
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: time-out", crossing);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
