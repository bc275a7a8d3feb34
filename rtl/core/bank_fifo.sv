// Sort-to-bin crossing for one bank, one EBR configuration per variant
module bank_fifo
  import gisors_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input  logic                            wr_clk,
  input  logic                            wr_rst,
  input  logic                            wr_en,
  input  logic [pair_bits(VARIANT)-1:0]   wr_data,
  output logic                            wr_full,

  input  logic                            rd_clk,
  input  logic                            rd_rst,
  input  logic                            rd_en,
  output logic [pair_bits(VARIANT)-1:0]   rd_data,
  output logic                            rd_valid,
  output logic                            rd_empty
);

  localparam int PAIR_BITS  = pair_bits(VARIANT);
  localparam int WIDTH      = VARIANT == VARIANT_SUM ? 72 : 18;
  localparam int DEPTH_LOG2 = VARIANT == VARIANT_SUM ? 9 : 10;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] stored;  // SUM pads the pair to the 72-bit port
  logic [DEPTH_LOG2:0] rd_avail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DEPTH_LOG2:0] wr_used;
  logic                fifo_full;

  // Each FIFO keeps a copy of both resets, set with the domain reset and
  // released one cycle after it. Without them the eight FIFOs share one
  // synchronizer and one OR of each side's reset, and that net crosses the die.
  // keep stops synthesis from merging the eight equal copies.
  logic wr_rst_copy, rd_rst_copy;

  (* keep *)
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_rst_copy <= 1'b1;
    else        wr_rst_copy <= 1'b0;

  (* keep *)
  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_rst_copy <= 1'b1;
    else        rd_rst_copy <= 1'b0;

  // COUNT registers the write once more, so the pair crosses from the
  // distributor in a cycle of its own. SUM leaves it out, because its 52-bit
  // pairs put 416 more sort flip-flops among the bin-clock bank logic and its
  // routes no longer converged, and has a second stage in the distributor.
  logic                 write_en;
  logic [PAIR_BITS-1:0] write_data;

  if (VARIANT == VARIANT_COUNT) begin : g_write_register
    always_ff @(posedge wr_clk or posedge wr_rst_copy)
      if (wr_rst_copy) write_en <= 1'b0;
      else             write_en <= wr_en;

    always_ff @(posedge wr_clk)
      write_data <= wr_data;
  end else begin : g_write_direct
    assign write_en   = wr_en;
    assign write_data = wr_data;
  end

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wr_clk, .wr_rst(wr_rst_copy), .wr_en(write_en), .wr_data(WIDTH'(write_data)), .wr_full(fifo_full), .wr_used,
    .rd_clk, .rd_rst(rd_rst_copy), .rd_en, .rd_empty, .rd_data(stored), .rd_valid, .rd_avail
  );

  assign rd_data = stored[PAIR_BITS-1:0];

  // Full is registered and raised four entries early. The writer reads its
  // own copy of this flag, and a send passes two registers before its write
  // (one here in COUNT), so up to five sends are not yet in the level that
  // the copy shows, and no write is refused. Writes on their way when a bin
  // reset starts are lost, like everything the reset flushes.
  always_ff @(posedge wr_clk or posedge wr_rst_copy)
    if (wr_rst_copy) wr_full <= 1'b1;
    else             wr_full <= fifo_full || wr_used >= (DEPTH_LOG2+1)'((1 << DEPTH_LOG2) - 4);

endmodule
