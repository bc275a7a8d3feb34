// Forwarding proof harness: each word the bank writes must equal a plain read-modify-write
module bank_forward_props
  import gisors_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input logic clk
);

  // Two address bits keep the internal clear at four steps, so the base case of
  // the induction reaches forwarding from all three sources. COUNT still has
  // two blocks in depth of two words each.
  localparam int ADDR_BITS = 2;
  localparam int PAIR_BITS = pair_bits(VARIANT);
  localparam int CNT1_BITS = count1_bits(VARIANT);
  localparam int WORD_BITS = VARIANT == VARIANT_SUM ? 108 : 36;

  // reset for the first two cycles
  logic [1:0] reset_count = '0;
  logic       rst;

  assign rst = reset_count != 2'd2;

  always_ff @(posedge clk)
    if (rst) reset_count <= reset_count + 1'b1;

  // free inputs: FIFO level and contents, LOAD, the watched word
  (* anyseq *) logic                 fifo_empty, load_valid, load_epoch;
  (* anyseq *) logic [PAIR_BITS-1:0] next_word;
  (* anyseq *) logic                 any_table;
  (* anyseq *) logic [ADDR_BITS-1:0] any_addr;

  // The watched word is latched in reset and then held, which makes it an
  // arbitrary constant without relying on anyconst support in the frontend.
  logic                 watch_table;
  logic [ADDR_BITS-1:0] watch_addr;

  always_ff @(posedge clk)
    if (rst) begin
      watch_table <= any_table;
      watch_addr  <= any_addr;
    end

  // bank FIFO read side, pairs only
  logic                 fifo_rd_en, fifo_rd_valid;
  logic [PAIR_BITS-1:0] fifo_rd_data;

  always_ff @(posedge clk) begin
    fifo_rd_valid <= !rst && fifo_rd_en && !fifo_empty;
    if (fifo_rd_en && !fifo_empty) fifo_rd_data <= {1'b0, next_word[PAIR_BITS-2:0]};
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] ret_rd_data;
  logic                 ret_rd_valid, sealed_valid, sealed_epoch, init_busy;
  logic [14:0]          sealed_batch;
  logic [1:0]           sat_count, sat_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  bin_bank #(.VARIANT(VARIANT), .BANK(0), .ADDR_BITS(ADDR_BITS)) dut (
    .clk_bin(clk), .rst_bin(rst),
    .fifo_rd_en, .fifo_rd_data, .fifo_rd_valid, .fifo_empty,
    .ret_table(1'b0), .ret_rd_en(1'b0), .ret_rd_addr('0), .ret_rd_data, .ret_rd_valid,
    .ret_clr_en(1'b0), .ret_clr_addr('0),
    .sealed_valid, .sealed_epoch, .sealed_batch, .seal_ready(1'b1),
    .sat_count, .sat_sum, .init_busy,
    .load_valid, .load_epoch, .load_recover(1'b0)
  );

  // reference word at the watched address, updated when a pair enters R
  logic [35:0] ref_count;
  logic [63:0] ref_sum;
  logic [36:0] count_added;
  logic [64:0] sum_added;
  logic [35:0] count_next;
  logic [63:0] sum_next;
  logic        watched;

  assign watched     = dut.p_pair && {dut.p_epoch, dut.p_addr} == {watch_table, watch_addr};
  assign count_added = {1'b0, ref_count} + 37'(dut.p_cnt1) + 37'd1;
  assign sum_added   = {1'b0, ref_sum} + 65'(dut.p_psum);
  assign count_next  = count_added[36] ? '1 : count_added[35:0];
  assign sum_next    = sum_added[64] ? '1 : sum_added[63:0];

  // expected word and lost flags, carried alongside R, O, M and W
  logic [WORD_BITS-1:0] expect_word [4];
  logic [1:0]           expect_lost [4];
  logic [WORD_BITS-1:0] reference_word;

  if (VARIANT == VARIANT_SUM) begin : g_sum_word
    assign reference_word = {8'd0, sum_next, count_next};
  end else begin : g_count_word
    assign reference_word = count_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_count <= '0;
      ref_sum   <= '0;
    end else if (watched) begin
      ref_count <= count_next;
      ref_sum   <= VARIANT == VARIANT_SUM ? sum_next : '0;
    end
    expect_word[0] <= reference_word;
    expect_lost[0] <= {VARIANT == VARIANT_SUM && sum_added[64], count_added[36]};
    for (int stage = 1; stage < 4; stage++) begin
      expect_word[stage] <= expect_word[stage-1];
      expect_lost[stage] <= expect_lost[stage-1];
    end
  end

  // watched pair in each stage
  logic at_read, at_output, at_modify, at_write;

  assign at_read   = dut.r_valid && {dut.r_epoch, dut.r_addr} == {watch_table, watch_addr};
  assign at_output = dut.o_valid && {dut.o_epoch, dut.o_addr} == {watch_table, watch_addr};
  assign at_modify = dut.m_valid && {dut.m_epoch, dut.m_addr} == {watch_table, watch_addr};
  assign at_write  = dut.w_valid && {dut.w_epoch, dut.w_addr} == {watch_table, watch_addr};

  // checks at the write stage
  always_comb
    if (!rst && at_write) begin
      assert (dut.w_word == expect_word[3]);
      assert ({dut.w_sum_lost, dut.w_count_lost} == expect_lost[3]);
    end

  // Induction invariants. The stored word of the watched address is the last
  // one written there, and the reference is the newest pair in flight or, with
  // none, that stored word. During the internal clear nothing is in flight.
  localparam int DEEP_BITS  = VARIANT == VARIANT_SUM ? 0 : 1;
  localparam int LANE_BITS  = VARIANT == VARIANT_SUM ? 18 : 9;
  localparam int LANES      = WORD_BITS / LANE_BITS;
  localparam int BLOCK_BITS = ADDR_BITS - DEEP_BITS;

  logic [WORD_BITS-1:0] written_word, stored_word, reference_now;
  logic [WORD_BITS-1:0] table_word [2][1 << DEEP_BITS];

  always_ff @(posedge clk)
    if (rst)           written_word <= '0;
    else if (at_write) written_word <= expect_word[3];

  for (genvar t = 0; t < 2; t++) begin : g_stored
    for (genvar block = 0; block < (1 << DEEP_BITS); block++) begin : g_block
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign table_word[t][block][lane*LANE_BITS +: LANE_BITS] =
          dut.g_table[t].u_table.g_block[block].g_lane[lane].mem[watch_addr[BLOCK_BITS-1:0]];
      end
    end
  end

  if (DEEP_BITS == 0) begin : g_flat
    assign stored_word = table_word[watch_table][0];
  end else begin : g_deep
    assign stored_word = table_word[watch_table][watch_addr[ADDR_BITS-1 -: DEEP_BITS]];
  end

  if (VARIANT == VARIANT_SUM) begin : g_sum_reference
    assign reference_now = {8'd0, ref_sum, ref_count};
  end else begin : g_count_reference
    assign reference_now = ref_count;
  end

  always_comb
    if (!rst) begin
      if (at_read)        assert (reference_now == expect_word[0]);
      else if (at_output) assert (reference_now == expect_word[1]);
      else if (at_modify) assert (reference_now == expect_word[2]);
      else if (at_write)  assert (reference_now == expect_word[3]);
      else                assert (reference_now == written_word);

      if (dut.clearing) begin
        assert (dut.q_count == 2'd0 && !dut.q_any && !dut.f_hold && !fifo_rd_valid);
        assert (!dut.r_valid && !dut.o_valid && !dut.m_valid && !dut.w_valid);
        assert (written_word == '0);
        if (dut.clear_addr > watch_addr) assert (stored_word == '0);
      end else begin
        assert (stored_word == written_word);
      end
    end

  always_comb
    assert (reset_count <= 2'd2);

  // the stream reaches every forward source
  always_comb begin
    cover (!rst && dut.m_valid && dut.from_write);
    cover (!rst && dut.m_valid && dut.from_history1);
    cover (!rst && dut.m_valid && dut.from_history2);
  end

endmodule
