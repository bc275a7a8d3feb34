// Proof harness for the window assembler's skid head flags
module assembler_head_props
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT,
  localparam int LANES   = keys_per_beat(VARIANT),
  localparam int ELEMENT = 1 + bin_bits(VARIANT) + value_bits(VARIANT)
) (
  input logic clk,

  // Free inputs are ports, because read_slang leaves an anyseq variable
  // undriven and every reader of it then gets a free value of its own. The
  // elements and the credit return reach no head flag or decision once the
  // held window's free flag is cut, so they drop out.
  input logic                          any_reset,
  input logic                          in_valid,
  input logic                          in_marker,
  input logic                          in_epoch,
  input logic [LANES-1:0][ELEMENT-1:0] in_elements,
  input logic                          credit_return
);

  localparam int W      = window_size(VARIANT);
  localparam int GROUPS = W / LANES;
  localparam int ENTRY  = 2 + LANES * ELEMENT;

  // reset for the first two cycles, then at any time
  logic [1:0] reset_count = '0;
  logic       rst;

  assign rst = reset_count != 2'd2 || any_reset;

  always_ff @(posedge clk)
    if (reset_count != 2'd2) reset_count <= reset_count + 1'b1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                      in_ready, out_valid;
  logic [1:0]                out_meta;
  logic [W-1:0][ELEMENT-1:0] out_elements;
  /* verilator lint_on UNUSEDSIGNAL */

  window_assembler #(.VARIANT(VARIANT)) dut (
    .clk, .rst,
    .in_valid, .in_marker, .in_epoch, .in_elements, .in_ready,
    .credit_return,
    .out_valid, .out_meta, .out_elements
  );

  // head entry decoded from the skid, as before the flags were registered
  logic       write;
  logic [1:0] head_entry;
  logic       head_marker, head_same;
  logic       flush, place_marker, close_full, append;

  assign write        = in_valid && in_ready;
  assign head_entry   = dut.skid[dut.skid_read][ENTRY-1 -: 2];
  assign head_marker  = head_entry[1];
  assign head_same    = !head_entry[1] && head_entry[0] == dut.open_epoch;
  assign flush        = dut.next_valid && dut.held_free && dut.filled[0] && !head_same;
  assign place_marker = dut.next_valid && dut.held_free && !dut.filled[0] && head_marker;
  assign close_full   = dut.next_valid && dut.held_free && dut.filled[GROUPS-2] && head_same;
  assign append       = dut.next_valid && !(dut.filled[0] && !head_same) && !head_marker
                        && !dut.filled[GROUPS-2];

  // registered flags and the decisions taken from them
  always_comb
    if (!rst) begin
      if (dut.next_valid) begin
        assert (dut.head_marker == head_marker);
        assert (dut.head_same == head_same);
      end else
        assert (!dut.flush && !dut.place_marker && !dut.close_full && !dut.append && !dut.consume);

      assert (dut.flush == flush);
      assert (dut.place_marker == place_marker);
      assert (dut.close_full == close_full);
      assert (dut.append == append);

      // skid occupancy
      assert (dut.skid_count != 2'd3);
      assert (dut.skid_write == (dut.skid_read ^ dut.skid_count[0]));
    end

  // reachable cases
  always_comb begin
    cover (!rst && dut.place_marker);
    cover (!rst && dut.flush && !dut.head_marker);
    cover (!rst && dut.close_full);
    cover (!rst && dut.append && dut.filled[0] == 1'b0 && dut.next_epoch != dut.open_epoch);
    cover (!rst && dut.skid_count == 2'd0 && write);
    cover (!rst && dut.skid_count == 2'd1 && write && dut.consume);
    cover (!rst && dut.skid_count == 2'd2 && dut.consume);
  end

endmodule
