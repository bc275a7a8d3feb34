// Proof harness for the head state of the link path
module link_head_props
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input logic              clk,

  // Free inputs are ports, because read_slang leaves an anyseq variable
  // undriven and every reader of it then gets a free value of its own. The
  // link port and the commands reach the head only through the collapse,
  // whose outputs are cut, so they drop out with it.
  input logic              any_reset,
  input logic              link_valid,
  input logic [71:0]       link_data,
  input logic              link_lost,
  input logic              cmd_valid,
  input logic [1:0]        cmd_kind,
  input logic              cmd_epoch,
  input logic [4:0]        cmd_shift,
  input logic [14:0]       cmd_mask,
  input filter_t           cmd_filter,
  input logic [15:0]       cmd_batch,
  input logic [BANKS-1:0]  head_take
);

  localparam int W       = window_size(VARIANT);
  localparam int PAYLOAD = payload_bits(VARIANT);

  // reset for the first two cycles, then at any time
  logic [1:0] reset_count = '0;
  logic       rst;

  assign rst = reset_count != 2'd2 || any_reset;

  always_ff @(posedge clk)
    if (reset_count != 2'd2) reset_count <= reset_count + 1'b1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                            link_credit, ack_valid, overflow;
  logic [15:0]                     ack_batch;
  link_record_t                    record;
  logic [BANKS-1:0]                head_owed;
  logic [1:0]                      head_meta;
  logic [14:0]                     marker_tag;
  logic [BANKS-1:0][PAYLOAD-1:0]   head_pairs;
  /* verilator lint_on UNUSEDSIGNAL */

  link_path #(.VARIANT(VARIANT)) dut (
    .clk, .rst,
    .link_valid, .link_data, .link_credit, .link_lost,
    .cmd_valid, .cmd_kind, .cmd_epoch, .cmd_shift, .cmd_mask, .cmd_filter, .cmd_batch,
    .ack_valid, .ack_batch, .record, .overflow,
    .head_owed, .head_meta, .marker_tag, .head_pairs, .head_take
  );

  function automatic logic [W-1:0] lowest(logic [W-1:0] mask);
    lowest = '0;
    for (int i = W - 1; i >= 0; i--)
      if (mask[i]) lowest = W'(1) << i;
  endfunction

  // head and read-ahead encodings
  always_comb
    if (!rst)
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (dut.head_first[bank] == lowest(dut.head_pending[bank]));
        assert (dut.head_last[bank] == ((dut.head_pending[bank] & ~dut.head_first[bank]) == '0));
        if (dut.next_valid)
          assert (dut.next_last[bank] == ((dut.next_pending[bank] & (dut.next_pending[bank] - 1'b1)) == '0));

        // the clear flags as they were computed before head_last existed
        assert (dut.clear_after[bank] ==
                (dut.head_clear[bank] || (head_take[bank] && dut.remaining[bank] == '0)));
      end

  // the head loads and retires windows of several pairs a bank
  logic several, single;

  assign several = (dut.remaining[0] & ~dut.following[0]) != '0;
  assign single  = dut.head_pending[BANKS-1] != '0 && dut.head_last[BANKS-1];

  always_comb begin
    cover (!rst && dut.head_idle && dut.next_valid && !dut.next_last[0]);
    cover (!rst && !dut.head_idle && head_take[0] && several);
    cover (!rst && !dut.head_idle && head_take[BANKS-1] && single && dut.head_idle_after);
  end

endmodule
