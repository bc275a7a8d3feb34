// Readout port stages at one bin bank. Every readout control is registered
// here, beside the bank, and every return leaves through a register, so the
// routes between the readout and the eight banks start and end at flops.
module bank_port
  import gisors_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input  logic                           clk_bin,
  input  logic                           rst_bin,

  // from the readout
  input  logic                           ret_table,
  input  logic                           ret_rd_en,
  input  logic [addr_bits(VARIANT)-1:0]  ret_rd_addr,
  input  logic                           ret_clr_en,
  input  logic [addr_bits(VARIANT)-1:0]  ret_clr_addr,
  input  logic                           load_valid,
  input  logic                           load_epoch,
  input  logic                           load_recover,
  output logic [(VARIANT == VARIANT_SUM ? 108 : 36)-1:0] ret_rd_data,
  output logic                           ret_rd_valid,
  output logic                           init_busy,
  output logic [1:0]                     live_tables,

  // to the bank
  output logic                           bank_rst,
  output logic                           bank_table,
  output logic                           bank_rd_en,
  output logic [addr_bits(VARIANT)-1:0]  bank_rd_addr,
  output logic                           bank_clr_en,
  output logic [addr_bits(VARIANT)-1:0]  bank_clr_addr,
  output logic                           bank_load_valid,
  output logic                           bank_load_epoch,
  output logic                           bank_load_recover,
  input  logic [(VARIANT == VARIANT_SUM ? 108 : 36)-1:0] bank_rd_data,
  input  logic                           bank_rd_valid,
  input  logic                           bank_init_busy,
  input  logic [1:0]                     bank_live_tables
);

  // The bank and this port run from a copy of the bin reset that is set with
  // rst_bin and released one cycle later, so no reset term reaches the bank's
  // logic from a net shared with the other banks.
  (* keep *)
  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) bank_rst <= 1'b1;
    else         bank_rst <= 1'b0;

  // The shared controls carry keep, because otherwise synthesis merges the
  // eight equal copies back into one register far from most banks.
  (* keep *)
  always_ff @(posedge clk_bin or posedge bank_rst)
    if (bank_rst) begin
      bank_rd_en      <= 1'b0;
      bank_clr_en     <= 1'b0;
      bank_load_valid <= 1'b0;
    end else begin
      bank_rd_en      <= ret_rd_en;
      bank_clr_en     <= ret_clr_en;
      bank_load_valid <= load_valid;
    end

  (* keep *)
  always_ff @(posedge clk_bin) begin
    bank_table        <= ret_table;
    bank_load_epoch   <= load_epoch;
    bank_load_recover <= load_recover;
  end

  // the bank ignores each address while its enable is low
  always_ff @(posedge clk_bin) begin
    if (ret_rd_en)  bank_rd_addr  <= ret_rd_addr;
    if (ret_clr_en) bank_clr_addr <= ret_clr_addr;
  end

  // returns, read data zeroed while not valid so the readout only ORs them
  always_ff @(posedge clk_bin or posedge bank_rst)
    if (bank_rst) begin
      ret_rd_valid <= 1'b0;
      init_busy    <= 1'b1;
      live_tables  <= '0;
    end else begin
      ret_rd_valid <= bank_rd_valid;
      init_busy    <= bank_init_busy;
      live_tables  <= bank_live_tables;
    end

  always_ff @(posedge clk_bin)
    ret_rd_data <= bank_rd_valid ? bank_rd_data : '0;

endmodule
