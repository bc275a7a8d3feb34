// Bin bank: one pair a bin cycle is added into table[epoch] by read-modify-write,
// through the stages pop (P), read address (R), EBR output (O), modify (M) and
// write (W), which move on every cycle with or without a pair. The EBR read in R
// misses the writes of the three pairs ahead, so M takes its base from the
// nearest of them with the same {epoch, address} (W, then the written pairs H1
// and H2); the match is compared in O and registered. Both links' markers seal
// the old epoch once its last pair is written, and after a bin reset both tables
// are cleared and the bank waits for LOAD before it pops.
module bin_bank
  import gisors_pkg::*;
#(
  parameter int VARIANT   = VARIANT_COUNT,
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK      = 0,
  /* verilator lint_on UNUSEDPARAM */
  // The formal proof runs with a smaller table; the pair keeps its full address field.
  parameter int ADDR_BITS = addr_bits(VARIANT)
) (
  input  logic                                clk_bin,
  input  logic                                rst_bin,

  output logic                                fifo_rd_en,
  input  logic [pair_bits(VARIANT)-1:0]       fifo_rd_data,
  input  logic                                fifo_rd_valid,
  input  logic                                fifo_empty,

  input  logic                                ret_table,
  input  logic                                ret_rd_en,
  input  logic [ADDR_BITS-1:0]                ret_rd_addr,
  output logic [(VARIANT == VARIANT_SUM ? 108 : 36)-1:0] ret_rd_data,
  output logic                                ret_rd_valid,
  input  logic                                ret_clr_en,
  input  logic [ADDR_BITS-1:0]                ret_clr_addr,

  output logic                                sealed_valid,
  output logic                                sealed_epoch,
  output logic [14:0]                         sealed_batch,
  input  logic                                seal_ready,

  output logic [1:0]                          sat_count,
  output logic [1:0]                          sat_sum,
  output logic                                init_busy,
  output logic [1:0]                          live_tables,

  input  logic                                load_valid,
  input  logic                                load_epoch,
  input  logic                                load_recover
);

  localparam int PAIR_BITS  = pair_bits(VARIANT);
  localparam int FIELD_BITS = addr_bits(VARIANT);
  localparam int CNT1_BITS  = count1_bits(VARIANT);
  localparam int PSUM_BITS  = 36;
  localparam int WORD_BITS  = VARIANT == VARIANT_SUM ? 108 : 36;
  localparam int DEEP_BITS  = VARIANT == VARIANT_SUM ? 0 : 1;
  localparam int LANE_BITS  = VARIANT == VARIANT_SUM ? 18 : 9;
  localparam int STEP_BITS  = CNT1_BITS + 1;

  localparam logic [35:0] COUNT_MAX = '1;
  localparam logic [63:0] SUM_MAX   = '1;

  // batch state
  logic        loaded, active_epoch, recovering;
  logic        sealing, seal_known;
  logic [1:0]  seen;
  logic [1:0]  last_known;
  logic [14:0] last_batch [2];
  logic        marker_duplicate, marker_fits, marker_ok, p_pair, drained, seal_now;

  // The FIFO output register (F) feeds a two-entry prefetch buffer whose head is
  // the pop stage. The marker decode sees only the buffer, and the FIFO is read
  // while F is free or an entry is, both known from flops, so the EBR output
  // never reaches its own read enable within a cycle. Entries are written in
  // turn whenever one is free, and a take only moves the read index, so the
  // wide entry enables never wait for the pop decision. An entry freed by a
  // take is written a cycle later, which costs no cycle because two are kept.
  logic                 f_hold, f_full, f_move;
  logic [1:0]           q_count, q_count_next;
  logic                 q_write, q_read, q_any;
  logic [PAIR_BITS-1:0] q_word [2];
  logic [PAIR_BITS-1:0] p_word;
  logic                 p_take;

  assign f_full       = fifo_rd_valid || f_hold;
  assign f_move       = f_full && q_count != 2'd2;
  assign fifo_rd_en   = loaded && !init_busy && !fifo_empty && !(f_full && q_count == 2'd2);
  assign q_count_next = q_count + 2'(f_move) - 2'(p_take);

  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      f_hold  <= 1'b0;
      q_count <= '0;
      q_any   <= 1'b0;
      q_write <= 1'b0;
      q_read  <= 1'b0;
    end else begin
      f_hold  <= f_full && !f_move;
      q_count <= q_count_next;
      q_any   <= q_count_next != 2'd0;
      if (f_move) q_write <= ~q_write;
      if (p_take) q_read  <= ~q_read;
    end

  always_ff @(posedge clk_bin)
    if (f_move) q_word[q_write] <= fifo_rd_data;

  assign p_word = q_word[q_read];

  // pop stage: the buffer head, held while a marker must wait
  logic                 p_valid, p_marker, p_epoch, p_link;
  logic [14:0]          p_batch;
  logic [CNT1_BITS-1:0] p_cnt1;
  logic [ADDR_BITS-1:0] p_addr;
  logic [PSUM_BITS-1:0] p_psum;

  assign p_valid  = q_any;
  assign p_marker = p_word[PAIR_BITS-1];
  assign p_epoch  = p_word[PAIR_BITS-2];
  assign p_link   = p_word[PAIR_BITS-3];
  assign p_batch  = p_word[PAIR_BITS-4 -: 15];
  assign p_cnt1   = p_word[PAIR_BITS-3 -: CNT1_BITS];
  assign p_addr   = p_word[PAIR_BITS-2-CNT1_BITS-FIELD_BITS +: ADDR_BITS];

  if (VARIANT == VARIANT_SUM) begin : g_sum_pair
    assign p_psum = p_word[1 +: PSUM_BITS];
  end else begin : g_count_pair
    assign p_psum = '0;
  end

  // marker decode
  assign marker_duplicate = last_known[p_link] && last_batch[p_link] == p_batch;
  assign marker_fits      = !sealing || (p_epoch == sealed_epoch && (!seal_known || p_batch == sealed_batch));
  assign marker_ok        = marker_duplicate || (seal_ready && marker_fits && !seal_now);
  assign p_take           = p_valid && (!p_marker || marker_ok);
  assign p_pair           = p_valid && !p_marker && !(recovering && p_epoch != active_epoch);

  // read address stage
  logic                 r_valid, r_epoch;
  logic [ADDR_BITS-1:0] r_addr;
  logic [STEP_BITS-1:0] r_step;
  logic [PSUM_BITS-1:0] r_psum;

  // EBR output stage
  logic                 o_valid, o_epoch;
  logic [ADDR_BITS-1:0] o_addr;
  logic [STEP_BITS-1:0] o_step;
  logic [PSUM_BITS-1:0] o_psum;

  // modify stage
  logic                 m_valid, m_epoch;
  logic [ADDR_BITS-1:0] m_addr;
  logic [STEP_BITS-1:0] m_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PSUM_BITS-1:0] m_psum;  // zero in COUNT
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 from_write, from_history1, from_history2;
  logic [1:0]           from_table;

  // write stage and the two written pairs
  logic                 w_valid, w_epoch, w_count_lost, w_sum_lost;
  logic [ADDR_BITS-1:0] w_addr;
  logic [WORD_BITS-1:0] w_word;
  logic                 h1_valid, h1_epoch;
  logic [ADDR_BITS-1:0] h1_addr;
  logic [WORD_BITS-1:0] h1_word, h2_word;

  // pipeline valid bits
  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      r_valid  <= 1'b0;
      o_valid  <= 1'b0;
      m_valid  <= 1'b0;
      w_valid  <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      r_valid  <= p_pair;
      o_valid  <= r_valid;
      m_valid  <= o_valid;
      w_valid  <= m_valid;
      h1_valid <= w_valid;
    end

  // pipeline data
  always_ff @(posedge clk_bin) begin
    r_epoch <= p_epoch;
    r_addr  <= p_addr;
    r_step  <= STEP_BITS'(p_cnt1) + 1'b1;
    r_psum  <= p_psum;

    o_epoch <= r_epoch;
    o_addr  <= r_addr;
    o_step  <= r_step;
    o_psum  <= r_psum;

    m_epoch <= o_epoch;
    m_addr  <= o_addr;
    m_step  <= o_step;
    m_psum  <= o_psum;

    h1_epoch <= w_epoch;
    h1_addr  <= w_addr;
    h1_word  <= w_word;
    h2_word  <= h1_word;
  end

  // forward select, one stage early
  logic hit_modify, hit_write, hit_history1;

  assign hit_modify   = m_valid  && {m_epoch, m_addr}   == {o_epoch, o_addr};
  assign hit_write    = w_valid  && {w_epoch, w_addr}   == {o_epoch, o_addr};
  assign hit_history1 = h1_valid && {h1_epoch, h1_addr} == {o_epoch, o_addr};

  always_ff @(posedge clk_bin) begin
    from_write    <= hit_modify;
    from_history1 <= !hit_modify && hit_write;
    from_history2 <= !hit_modify && !hit_write && hit_history1;
    from_table[0] <= !hit_modify && !hit_write && !hit_history1 && !o_epoch;
    from_table[1] <= !hit_modify && !hit_write && !hit_history1 && o_epoch;
  end

  // tables
  logic                 clearing;
  logic [ADDR_BITS-1:0] clear_addr;
  logic [WORD_BITS-1:0] table_data [2];

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic                 rmw_read, rmw_write, clear_write;
    logic                 read_en, write_en;
    logic [ADDR_BITS-1:0] read_addr, write_addr;
    logic [WORD_BITS-1:0] write_data;

    assign rmw_read    = r_valid && r_epoch == 1'(t);
    assign rmw_write   = w_valid && w_epoch == 1'(t);
    assign clear_write = ret_clr_en && ret_table == 1'(t);

    assign read_en    = rmw_read || (ret_rd_en && ret_table == 1'(t));
    assign read_addr  = rmw_read ? r_addr : ret_rd_addr;
    assign write_en   = clearing || rmw_write || clear_write;
    assign write_addr = clearing ? clear_addr : rmw_write ? w_addr : ret_clr_addr;
    assign write_data = rmw_write && !clearing ? w_word : '0;

    bank_table #(
      .ADDR_BITS(ADDR_BITS), .WORD_BITS(WORD_BITS), .DEEP_BITS(DEEP_BITS), .LANE_BITS(LANE_BITS)
    ) u_table (
      .clk(clk_bin),
      .rd_en(read_en), .rd_addr(read_addr), .rd_data(table_data[t]),
      .wr_en(write_en), .wr_addr(write_addr), .wr_data(write_data)
    );
  end

  // modify: forward mux, add and saturate
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] base;  // SUM pad bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] next_word;
  logic [36:0]          count_added;
  logic                 count_lost, sum_lost;

  assign base = ({WORD_BITS{from_write}}    & w_word)
              | ({WORD_BITS{from_history1}} & h1_word)
              | ({WORD_BITS{from_history2}} & h2_word)
              | ({WORD_BITS{from_table[0]}} & table_data[0])
              | ({WORD_BITS{from_table[1]}} & table_data[1]);

  assign count_added = {1'b0, base[35:0]} + 37'(m_step);
  assign count_lost  = count_added[36];

  if (VARIANT == VARIANT_SUM) begin : g_sum_add
    // Carry select: the top 28 bits only take the carry of the low 36, so their
    // increment runs beside the low adder instead of behind it.
    logic [36:0] low_added;
    logic [28:0] high_plus_one;
    logic [63:0] sum_added;

    assign low_added     = {1'b0, base[71:36]} + {1'b0, m_psum};
    assign high_plus_one = {1'b0, base[99:72]} + 29'd1;
    assign sum_added     = {low_added[36] ? high_plus_one[27:0] : base[99:72], low_added[35:0]};
    assign sum_lost      = low_added[36] && high_plus_one[28];

    assign next_word = {8'd0, sum_lost ? SUM_MAX : sum_added, count_lost ? COUNT_MAX : count_added[35:0]};
  end else begin : g_count_add
    assign sum_lost  = 1'b0;
    assign next_word = count_lost ? COUNT_MAX : count_added[35:0];
  end

  always_ff @(posedge clk_bin) begin
    w_epoch      <= m_epoch;
    w_addr       <= m_addr;
    w_word       <= next_word;
    w_count_lost <= count_lost;
    w_sum_lost   <= sum_lost;
  end

  // internal clear after a bin reset
  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == '1) clearing <= 1'b0;
    end

  assign init_busy = clearing;

  // saturation flags, set by a lost count and cleared with the table's last address
  logic clear_done;

  assign clear_done = ret_clr_en && ret_clr_addr == '1;

  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      sat_count <= '0;
      sat_sum   <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (clear_done && ret_table == 1'(t)) begin
          sat_count[t] <= 1'b0;
          sat_sum[t]   <= 1'b0;
        end
        if (w_valid && w_epoch == 1'(t) && w_count_lost) sat_count[t] <= 1'b1;
        if (w_valid && w_epoch == 1'(t) && w_sum_lost)   sat_sum[t]   <= 1'b1;
      end
    end

  // readout returns three cycles after ret_rd_en
  logic [1:0] ret_pending;
  logic [1:0] ret_pending_table;

  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      ret_pending  <= '0;
      ret_rd_valid <= 1'b0;
    end else begin
      ret_pending  <= {ret_pending[0], ret_rd_en};
      ret_rd_valid <= ret_pending[1];
    end

  always_ff @(posedge clk_bin) begin
    ret_pending_table <= {ret_pending_table[0], ret_table};
    if (ret_pending[1]) ret_rd_data <= table_data[ret_pending_table[1]];
  end

  // markers and the seal
  assign drained = !(p_valid && !p_marker && p_epoch == sealed_epoch)
                && !(r_valid && r_epoch == sealed_epoch)
                && !(o_valid && o_epoch == sealed_epoch)
                && !(m_valid && m_epoch == sealed_epoch)
                && !(w_valid && w_epoch == sealed_epoch);

  assign seal_now     = sealing && seen == 2'b11 && drained && seal_ready;
  assign sealed_valid = seal_now;

  // Tables that pairs on their way can still write: the active epoch's, and
  // the sealing epoch's until its seal, unless a recovery drops its pairs.
  // The readout holds a clear of a live table.
  for (genvar t = 0; t < 2; t++) begin : g_live
    assign live_tables[t] = loaded && (active_epoch == 1'(t) || (sealing && !recovering && sealed_epoch == 1'(t)));
  end

  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      loaded        <= 1'b0;
      active_epoch  <= 1'b0;
      recovering    <= 1'b0;
      sealing       <= 1'b0;
      seal_known    <= 1'b0;
      sealed_epoch  <= 1'b0;
      sealed_batch  <= '0;
      seen          <= '0;
      last_known    <= '0;
      last_batch[0] <= '0;
      last_batch[1] <= '0;
    end else begin
      if (load_valid && !loaded) begin
        loaded       <= 1'b1;
        active_epoch <= load_epoch;
        recovering   <= load_recover;
        sealing      <= load_recover;
        seal_known   <= 1'b0;
        sealed_epoch <= ~load_epoch;
        seen         <= '0;
      end

      if (seal_now) begin
        sealing    <= 1'b0;
        recovering <= 1'b0;
        seen       <= '0;
      end

      if (p_valid && p_marker && marker_ok && !marker_duplicate) begin
        last_known[p_link] <= 1'b1;
        last_batch[p_link] <= p_batch;
        seen[p_link]       <= 1'b1;
        if (!sealing || !seal_known) begin
          seal_known   <= 1'b1;
          sealed_batch <= p_batch;
        end
        if (!sealing) begin
          sealing            <= 1'b1;
          sealed_epoch       <= p_epoch;
          active_epoch       <= ~p_epoch;
          seen[~p_link]      <= 1'b0;
        end
      end
    end

endmodule
