// Golden image core: no binning, an empty register window, silent links
module golden_core #(
  parameter int VARIANT     = 15,
  /* verilator lint_off UNUSEDPARAM */
  parameter int FRAME_WORDS = 256
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk_sort,
  input  logic        clk_bin,
  input  logic        clk_ctrl,
  input  logic        clk_tx,
  input  logic        rst_sort,
  input  logic        rst_bin,
  input  logic        rst_ctrl,
  input  logic        rst_system,
  input  logic        rst_tx,

  // link ports, sort domain
  input  logic        link_a_valid,
  input  logic [71:0] link_a_data,
  output logic        link_a_credit,
  input  logic        link_a_lost,
  input  logic        link_b_valid,
  input  logic [71:0] link_b_data,
  output logic        link_b_credit,
  input  logic        link_b_lost,

  // result port, tx domain
  output logic        result_valid,
  output logic [7:0]  result_data,
  output logic        result_last,
  input  logic        result_credit,
  input  logic        result_sent,

  // register port and link levels, ctrl domain
  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [11:0] creg_addr,
  input  logic [31:0] creg_wdata,
  input  logic [7:0]  creg_tag,
  output logic        creg_done,
  output logic [7:0]  creg_done_tag,
  output logic [31:0] creg_rdata,
  output logic [1:0]  creg_status,
  output logic        creg_replay,
  output logic        creg_dest,
  input  logic        link_a_pause,
  input  logic        link_b_pause,
  output logic        core_ctrl_in_reset,

  // image identity for the shell registers
  output logic [7:0]  variant_id,
  output logic [7:0]  boot_id
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{clk_bin, rst_bin, clk_tx, rst_tx, link_a_data, link_a_lost, link_b_data, link_b_lost,
                    result_credit, result_sent, rst_system, link_a_pause, link_b_pause};
  /* verilator lint_on UNUSEDSIGNAL */

  if (VARIANT != 15) begin : g_variant_check
    $error("golden_core is built only as variant 15");
  end

  assign core_ctrl_in_reset = rst_ctrl;
  assign variant_id         = 8'(VARIANT);
  assign boot_id            = 8'd1;

  // Every beat is dropped but still returns its credit. A shell left without
  // credits stops inside a frame, and a later link reset would then wait for a
  // flush that never comes.
  logic link_a_taken, link_b_taken;

  always_ff @(posedge clk_sort or posedge rst_sort)
    if (rst_sort) begin
      link_a_taken  <= 1'b0;
      link_b_taken  <= 1'b0;
      link_a_credit <= 1'b0;
      link_b_credit <= 1'b0;
    end else begin
      link_a_taken  <= link_a_valid;
      link_b_taken  <= link_b_valid;
      link_a_credit <= link_a_taken;
      link_b_credit <= link_b_taken;
    end

  // result port stays idle
  assign result_valid = 1'b0;
  assign result_last  = 1'b0;
  assign result_data  = '0;

  // Scratch word at core 0x000, every other core address answers status 2.
  // The scratch word also keeps the answer bits from being constants, whose
  // seam LUTs would need the slices that the locked shell gives other cells.
  logic [31:0] scratch;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      creg_done     <= 1'b0;
      creg_done_tag <= '0;
      creg_rdata    <= '0;
      creg_status   <= 2'd2;
      scratch       <= '0;
    end else begin
      creg_done     <= creg_valid;
      creg_done_tag <= creg_tag;
      if (creg_valid) begin
        creg_rdata  <= (creg_addr == 12'h000 && !creg_write) ? scratch : '0;
        creg_status <= (creg_addr == 12'h000) ? 2'd0 : 2'd2;
        if (creg_addr == 12'h000 && creg_write) scratch <= creg_wdata;
      end
    end

  assign creg_replay = 1'b1;
  assign creg_dest   = 1'b0;

endmodule
