// Moves collapsed pairs from the head window of each link into per-link,
// per-bank lane queues, one pair per bank and link a cycle, and merges the two
// links' lanes into each bank FIFO with a round-robin arbiter. A marker window
// puts one marker into each of its link's eight lanes, so every marker sits
// behind the last pair of the old epoch in every bank. The round robin keeps a
// link that strides into one bank from starving the other link of that bank.
module pair_distributor
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT    = VARIANT_COUNT,
  parameter int LANE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [1:0][BANKS-1:0]                                        head_owed,
  input  logic [1:0][1:0]                                              head_meta,   // {marker, epoch}
  input  logic [1:0][14:0]                                             marker_tag,
  input  logic [1:0][BANKS-1:0][payload_bits(VARIANT)-1:0]             head_pairs,  // pair of the last take
  output logic [1:0][BANKS-1:0]                                        head_take,

  output logic [BANKS-1:0]                         fifo_wr_en,
  output logic [BANKS-1:0][pair_bits(VARIANT)-1:0] fifo_wr_data,
  input  logic [BANKS-1:0]                         fifo_full
);

  localparam int ADDR_BITS  = addr_bits(VARIANT);
  localparam int CNT1_BITS  = count1_bits(VARIANT);
  localparam int PSUM_W     = psum_width(VARIANT);
  localparam int PAIR_BITS  = pair_bits(VARIANT);
  localparam int PAYLOAD    = payload_bits(VARIANT);
  localparam int LANE_LOG2  = $clog2(LANE_DEPTH);

  // SUM writes its bank FIFOs without the FIFO's write register (see
  // bank_fifo), so its write enable gets flags of its own, below
  localparam bit OWN_WRITE_FLAGS = VARIANT == VARIANT_SUM;

  function automatic logic [PAIR_BITS-1:0] make_pair(logic marker, logic epoch, logic [CNT1_BITS-1:0] cnt1,
                                                     logic [ADDR_BITS-1:0] addr, logic [PSUM_W-1:0] psum);
    if (VARIANT == VARIANT_SUM) return PAIR_BITS'({marker, epoch, cnt1, addr, psum, 1'b0});
    else                        return PAIR_BITS'({marker, epoch, cnt1, addr});
  endfunction

  // lane queues
  logic [PAIR_BITS-1:0]  lane_store [2][BANKS][LANE_DEPTH];
  logic [LANE_LOG2-1:0]  lane_write [2][BANKS];
  logic [LANE_LOG2-1:0]  lane_read  [2][BANKS];
  logic [LANE_LOG2:0]    lane_count [2][BANKS];
  logic [LANE_LOG2:0]    lane_fill  [2][BANKS];
  logic [LANE_LOG2:0]    lane_next  [2][BANKS];
  logic                  lane_space [2][BANKS];
  logic                  lane_push  [2][BANKS];
  logic                  lane_pop   [2][BANKS];
  logic                  lane_popped[2][BANKS];
  logic                  lane_load  [2][BANKS];
  logic [PAIR_BITS-1:0]  lane_pair  [2][BANKS];
  logic [1:0]            taken_meta [2];
  logic [14:0]           taken_tag  [2];
  logic [1:0][BANKS-1:0] lane_ready;

  // Scatter, the lowest pending pair of each bank a cycle. The link path
  // selects the pair and registers it, and it is written into its lane a
  // cycle after the take.
  for (genvar link = 0; link < 2; link++) begin : g_link
    logic marker, epoch;

    assign {marker, epoch} = taken_meta[link];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic [PAYLOAD-1:0] chosen;

      assign lane_push[link][bank] = head_owed[link][bank] && lane_space[link][bank];
      assign head_take[link][bank] = lane_push[link][bank];

      // marker layout: {1, epoch it closes, link, tag}, the rest zero
      assign chosen                = head_pairs[link][bank];
      assign lane_pair[link][bank] = marker
        ? PAIR_BITS'({1'b1, epoch, 1'(link), taken_tag[link]}) << (PAIR_BITS - 18)
        : make_pair(1'b0, epoch, chosen[PSUM_W +: CNT1_BITS], chosen[PSUM_W + CNT1_BITS +: ADDR_BITS],
                    chosen[PSUM_W-1:0]);
    end
  end

  // A taken pair is registered and stored a cycle later. lane_count holds
  // the space from the take on, lane_fill the pairs that can be sent. The
  // space flag is a register of its own because the take reaches the link
  // path's head state in the same cycle. The count frees a slot a cycle after
  // its pop (lane_popped), so the space flag has no input from the bank
  // arbiter's decision and can be placed with the link path. The loop from a
  // take to the next take of that slot is then four cycles, which four
  // entries still serve at one pair a cycle.
  always_comb
    for (int link = 0; link < 2; link++)
      for (int bank = 0; bank < BANKS; bank++)
        lane_next[link][bank] = lane_count[link][bank] + (LANE_LOG2+1)'(lane_push[link][bank])
                              - (LANE_LOG2+1)'(lane_popped[link][bank]);

  always_ff @(posedge clk)
    for (int link = 0; link < 2; link++) begin
      taken_meta[link] <= head_meta[link];
      taken_tag[link]  <= marker_tag[link];
      for (int bank = 0; bank < BANKS; bank++)
        if (lane_load[link][bank]) lane_store[link][bank][lane_write[link][bank]] <= lane_pair[link][bank];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int link = 0; link < 2; link++)
        for (int bank = 0; bank < BANKS; bank++) begin
          lane_load[link][bank]   <= 1'b0;
          lane_popped[link][bank] <= 1'b0;
          lane_write[link][bank]  <= '0;
          lane_read[link][bank]   <= '0;
          lane_count[link][bank]  <= '0;
          lane_space[link][bank]  <= 1'b1;
          lane_fill[link][bank]   <= '0;
        end
    end else begin
      for (int link = 0; link < 2; link++)
        for (int bank = 0; bank < BANKS; bank++) begin
          lane_load[link][bank]   <= lane_push[link][bank];
          lane_popped[link][bank] <= lane_pop[link][bank];
          if (lane_load[link][bank]) lane_write[link][bank] <= lane_write[link][bank] + 1'b1;
          if (lane_pop[link][bank])  lane_read[link][bank]  <= lane_read[link][bank] + 1'b1;

          lane_count[link][bank] <= lane_next[link][bank];
          lane_space[link][bank] <= lane_next[link][bank] != (LANE_LOG2+1)'(LANE_DEPTH);

          if (lane_load[link][bank] && !lane_pop[link][bank])
            lane_fill[link][bank] <= lane_fill[link][bank] + 1'b1;
          else if (!lane_load[link][bank] && lane_pop[link][bank])
            lane_fill[link][bank] <= lane_fill[link][bank] - 1'b1;
        end
    end

  // round robin per bank, into a register in front of each bank FIFO
  logic [BANKS-1:0]                last_grant, send, full_copy;
  logic [BANKS-1:0][PAIR_BITS-1:0] send_pair;

  // The bank FIFOs lie far from the distributor, so each full flag is
  // registered here and the send decision waits only on local flip-flops.
  // The FIFO raises full early enough to cover the extra cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) full_copy <= '1;
    else     full_copy <= fifo_full;

  // SUM's lane flags and write stage. Whether a lane holds a pair is a
  // register, and the FIFO write is formed a cycle after the decision from
  // copies of what the arbiter read. Any LUT of the send and lane pop loop
  // that also fed the write was pulled to the bank's RAM by the FIFO's write
  // logic or the pair multiplexer, and the loop then crossed the die. COUNT
  // writes through the FIFO's write register instead, and nothing pulls its
  // send there.
  logic [BANKS-1:0]     write_valid, write_grant;
  logic [LANE_LOG2-1:0] copy_read [2][BANKS];

  if (OWN_WRITE_FLAGS) begin : g_write_stage
    logic [LANE_LOG2:0] fill_next [2][BANKS];
    logic [BANKS-1:0]   copy_ready_a, copy_ready_b, copy_full, copy_last;

    always_comb
      for (int link = 0; link < 2; link++)
        for (int bank = 0; bank < BANKS; bank++)
          fill_next[link][bank] = lane_fill[link][bank] + (LANE_LOG2+1)'(lane_load[link][bank])
                                - (LANE_LOG2+1)'(lane_pop[link][bank]);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lane_ready   <= '0;
        copy_ready_a <= '0;
        copy_ready_b <= '0;
        copy_full    <= '1;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          lane_ready[0][bank] <= fill_next[0][bank] != '0;
          lane_ready[1][bank] <= fill_next[1][bank] != '0;
        end
        copy_ready_a <= lane_ready[0];
        copy_ready_b <= lane_ready[1];
        copy_full    <= full_copy;
      end

    // Nothing is written while the copied flags hold their reset values, so
    // the copied grant and read indices need no reset.
    always_ff @(posedge clk) begin
      copy_last <= last_grant;
      for (int bank = 0; bank < BANKS; bank++) begin
        copy_read[0][bank] <= lane_read[0][bank];
        copy_read[1][bank] <= lane_read[1][bank];
      end
    end

    always_comb
      for (int bank = 0; bank < BANKS; bank++) begin
        write_grant[bank] = copy_ready_b[bank] && (!copy_ready_a[bank] || !copy_last[bank]);
        write_valid[bank] = (copy_ready_a[bank] || copy_ready_b[bank]) && !copy_full[bank];
      end
  end else begin : g_send_register
    assign lane_ready   = '0;
    assign write_valid  = '0;
    assign write_grant  = '0;
    for (genvar link = 0; link < 2; link++) begin : g_link_read
      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_read
        assign copy_read[link][bank] = '0;
      end
    end
  end

  always_comb
    for (int bank = 0; bank < BANKS; bank++) begin
      logic ready_a, ready_b, grant_b;
      ready_a = OWN_WRITE_FLAGS ? lane_ready[0][bank] : lane_fill[0][bank] != '0;
      ready_b = OWN_WRITE_FLAGS ? lane_ready[1][bank] : lane_fill[1][bank] != '0;
      grant_b = ready_b && (!ready_a || !last_grant[bank]);

      send[bank]        = (ready_a || ready_b) && !full_copy[bank];
      lane_pop[0][bank] = send[bank] && !grant_b;
      lane_pop[1][bank] = send[bank] && grant_b;

      if (OWN_WRITE_FLAGS)
        send_pair[bank] = write_grant[bank] ? lane_store[1][bank][copy_read[1][bank]]
                                            : lane_store[0][bank][copy_read[0][bank]];
      else
        send_pair[bank] = grant_b ? lane_store[1][bank][lane_read[1][bank]]
                                  : lane_store[0][bank][lane_read[0][bank]];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_grant <= '0;
      fifo_wr_en <= '0;
    end else begin
      fifo_wr_en <= OWN_WRITE_FLAGS ? write_valid : send;
      for (int bank = 0; bank < BANKS; bank++)
        if (send[bank]) last_grant[bank] <= lane_pop[1][bank];
    end

  always_ff @(posedge clk)
    fifo_wr_data <= send_pair;

endmodule
