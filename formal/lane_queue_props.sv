// Proof harness for the lane queues of the pair distributor
module lane_queue_props
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT    = VARIANT_COUNT,
  parameter int LANE_DEPTH = 4
) (
  input logic clk,

  // Free inputs are ports, because read_slang leaves an anyseq variable
  // undriven and every reader of it then gets a free value of its own.
  input logic                                             any_reset,
  input logic [1:0][BANKS-1:0]                            head_owed,
  input logic [1:0][1:0]                                  head_meta,
  input logic [1:0][14:0]                                 marker_tag,
  input logic [1:0][BANKS-1:0][payload_bits(VARIANT)-1:0] head_pairs,
  input logic [BANKS-1:0]                                 fifo_full,
  input logic                                             any_link,
  input logic [BANK_BITS-1:0]                             any_bank,
  input logic                                             watch_start
);

  localparam int PAIR_BITS = pair_bits(VARIANT);
  localparam int LANE_LOG2 = $clog2(LANE_DEPTH);

  // reset for the first two cycles, then at any time
  logic [1:0] reset_count = '0;
  logic       rst;

  assign rst = reset_count != 2'd2 || any_reset;

  always_ff @(posedge clk)
    if (reset_count != 2'd2) reset_count <= reset_count + 1'b1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][BANKS-1:0]           head_take;
  logic [BANKS-1:0]                fifo_wr_en;
  logic [BANKS-1:0][PAIR_BITS-1:0] fifo_wr_data;
  /* verilator lint_on UNUSEDSIGNAL */

  pair_distributor #(.VARIANT(VARIANT), .LANE_DEPTH(LANE_DEPTH)) dut (
    .clk, .rst,
    .head_owed, .head_meta, .marker_tag, .head_pairs, .head_take,
    .fifo_wr_en, .fifo_wr_data, .fifo_full
  );

  // pairs held in each lane queue, counted from its write and read enables
  logic [1:0][BANKS-1:0][LANE_LOG2:0] held;

  always_ff @(posedge clk)
    for (int link = 0; link < 2; link++)
      for (int bank = 0; bank < BANKS; bank++)
        if (rst)
          held[link][bank] <= '0;
        else
          held[link][bank] <= held[link][bank] + (LANE_LOG2+1)'(dut.lane_load[link][bank])
                                               - (LANE_LOG2+1)'(dut.lane_pop[link][bank]);

  // queue bounds and counts
  always_comb
    if (!rst)
      for (int link = 0; link < 2; link++)
        for (int bank = 0; bank < BANKS; bank++) begin
          if (dut.lane_load[link][bank]) assert (held[link][bank] < (LANE_LOG2+1)'(LANE_DEPTH));
          if (dut.lane_pop[link][bank])  assert (held[link][bank] != '0);
          assert (dut.lane_fill[link][bank] <= (LANE_LOG2+1)'(LANE_DEPTH));
          assert (dut.lane_count[link][bank] >= dut.lane_fill[link][bank]);

          // induction invariants
          assert (dut.lane_fill[link][bank] == held[link][bank]);
          assert (dut.lane_count[link][bank] == dut.lane_fill[link][bank]
                                              + (LANE_LOG2+1)'(dut.lane_load[link][bank])
                                              + (LANE_LOG2+1)'(dut.lane_popped[link][bank]));
          assert (dut.lane_count[link][bank] <= (LANE_LOG2+1)'(LANE_DEPTH));
          assert (dut.lane_space[link][bank] == (dut.lane_count[link][bank] != (LANE_LOG2+1)'(LANE_DEPTH)));
          assert (LANE_LOG2'(dut.lane_write[link][bank] - dut.lane_read[link][bank]) == LANE_LOG2'(held[link][bank]));
        end

  // arbiter state of the cycle before
  logic [1:0][BANKS-1:0] ready_before, popped_before;
  logic [BANKS-1:0]      full_before, last_before, sent, sent_twice;
  logic [LANE_LOG2-1:0]  read_before [2][BANKS];

  always_ff @(posedge clk) begin
    ready_before <= dut.lane_ready;
    full_before  <= dut.full_copy;
    last_before  <= dut.last_grant;
    for (int link = 0; link < 2; link++)
      for (int bank = 0; bank < BANKS; bank++) begin
        read_before[link][bank]   <= dut.lane_read[link][bank];
        popped_before[link][bank] <= rst ? 1'b0 : dut.lane_pop[link][bank];
      end
  end

  // A reset in between loses the send, so it clears these two.
  always_ff @(posedge clk) begin
    sent       <= rst ? '0 : dut.send;
    sent_twice <= rst ? '0 : sent;
  end

  // SUM's lane flags follow the lanes, and its write stage holds copies
  if (VARIANT == VARIANT_SUM) begin : g_sum_stage
    always_comb
      if (!rst)
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (dut.lane_ready[0][bank] == (held[0][bank] != '0));
          assert (dut.lane_ready[1][bank] == (held[1][bank] != '0));

          assert (dut.g_write_stage.copy_ready_a[bank] == ready_before[0][bank]);
          assert (dut.g_write_stage.copy_ready_b[bank] == ready_before[1][bank]);
          assert (dut.g_write_stage.copy_full[bank] == full_before[bank]);
          assert (dut.g_write_stage.copy_last[bank] == last_before[bank]);
          assert (dut.copy_read[0][bank] == read_before[0][bank]);
          assert (dut.copy_read[1][bank] == read_before[1][bank]);

          assert (dut.write_valid[bank] == sent[bank]);
          if (dut.write_valid[bank]) assert (dut.write_grant[bank] == popped_before[1][bank]);
        end
  end

  // The watched lane is latched in reset and then held, which makes it an
  // arbitrary constant. One pair pushed into it is then followed, after any
  // number of others, from its push to its write into the bank FIFO.
  logic                 watch_link;
  logic [BANK_BITS-1:0] watch_bank;

  always_ff @(posedge clk)
    if (rst) begin
      watch_link <= any_link;
      watch_bank <= any_bank;
    end

  // The pair is formed in the cycle after its push (TAKEN) and waits in the
  // queue with watch_ahead pairs in front of it (QUEUED). SUM reads it from
  // the store in the cycle after its pop (STAGED), and it is in fifo_wr_data
  // one cycle later (SENT). COUNT goes from the pop straight to SENT.
  typedef enum logic [2:0] {IDLE, TAKEN, QUEUED, STAGED, SENT} watch_state_t;

  watch_state_t         watch_state;
  logic [LANE_LOG2:0]   watch_ahead;
  logic [PAIR_BITS-1:0] watch_pair;
  logic                 push, load, pop;

  assign push = dut.lane_push[watch_link][watch_bank];
  assign load = dut.lane_load[watch_link][watch_bank];
  assign pop  = dut.lane_pop[watch_link][watch_bank];

  always_ff @(posedge clk)
    if (rst)
      watch_state <= IDLE;
    else
      case (watch_state)
        IDLE:
          if (watch_start && push) watch_state <= TAKEN;
        TAKEN: begin
          watch_state <= QUEUED;
          watch_pair  <= dut.lane_pair[watch_link][watch_bank];
          watch_ahead <= held[watch_link][watch_bank] - (LANE_LOG2+1)'(pop);
        end
        QUEUED:
          if (pop) begin
            if (watch_ahead != '0)             watch_ahead <= watch_ahead - 1'b1;
            else if (VARIANT == VARIANT_SUM) watch_state <= STAGED;
            else                               watch_state <= SENT;
          end
        STAGED:
          watch_state <= SENT;
        SENT:
          watch_state <= IDLE;
        default:
          watch_state <= IDLE;
      endcase

  // delivery of the watched pair
  always_comb
    if (!rst)
      case (watch_state)
        TAKEN:
          assert (load);
        QUEUED: begin
          if (pop && watch_ahead == '0 && VARIANT != VARIANT_SUM)
            assert (dut.send_pair[watch_bank] == watch_pair);

          // induction invariants
          assert (watch_ahead < held[watch_link][watch_bank]);
          assert (dut.lane_store[watch_link][watch_bank][LANE_LOG2'(dut.lane_read[watch_link][watch_bank] + watch_ahead)]
                  == watch_pair);
        end
        STAGED: begin
          assert (dut.write_valid[watch_bank] && dut.write_grant[watch_bank] == watch_link);
          assert (dut.send_pair[watch_bank] == watch_pair);
        end
        SENT:
          assert (fifo_wr_en[watch_bank] && fifo_wr_data[watch_bank] == watch_pair);
        default: ;
      endcase

  // Every bank FIFO write is the send of one cycle before in COUNT and of
  // two in SUM. The watched pair above only shows that its own write
  // happens, not that no other write does.
  always_comb
    if (!rst) assert (fifo_wr_en == (VARIANT == VARIANT_SUM ? sent_twice : sent));

  // reachable cases
  always_comb begin
    cover (!rst && watch_state == SENT && watch_link);
    cover (!rst && watch_state == QUEUED && watch_ahead == (LANE_LOG2+1)'(LANE_DEPTH - 1));
    cover (!rst && dut.lane_count[0][0] == (LANE_LOG2+1)'(LANE_DEPTH) && dut.lane_popped[0][0] && dut.lane_load[0][0]);
  end

endmodule
