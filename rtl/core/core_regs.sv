// Core register window behind the shell's register port
module core_regs
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input  logic        clk,
  input  logic        rst,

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

  // batch controller
  output logic        cmd_valid,
  output logic [3:0]  cmd_opcode,
  output logic [15:0] cmd_batch,
  input  logic [1:0]  cmd_status,
  output logic [4:0]  next_shift,
  output logic [14:0] next_mask,
  output logic [15:0] read_first,
  output logic [15:0] read_count,
  output filter_t     next_filter,
  input  logic [31:0] status_word,
  output logic [5:0]  record_index,
  input  logic [31:0] record_word
);

  localparam int          BINS      = 1 << bin_bits(VARIANT);
  localparam logic [14:0] FULL_MASK = 15'((1 << bin_bits(VARIANT)) - 1);

  // word addresses
  localparam logic [11:0] ADDR_COMMAND      = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h001;
  localparam logic [11:0] ADDR_NEXT_SHIFT   = 12'h002;
  localparam logic [11:0] ADDR_NEXT_MASK    = 12'h003;
  localparam logic [11:0] ADDR_READ_FIRST   = 12'h004;
  localparam logic [11:0] ADDR_READ_COUNT   = 12'h005;
  localparam logic [11:0] ADDR_RELEASE      = 12'h006;
  localparam logic [11:0] ADDR_RECORD_FIRST = 12'h010;
  localparam logic [11:0] ADDR_RECORD_LAST  = 12'h03F;
  localparam logic [11:0] ADDR_FILTER_LOW   = 12'h040;
  localparam logic [11:0] ADDR_FILTER_HIGH  = 12'h041;
  localparam logic [11:0] ADDR_FILTER_MODE  = 12'h042;
  localparam logic [11:0] ADDR_RESERVED     = 12'h043;
  localparam logic [11:0] ADDR_RESERVED_END = 12'h047;

  // request stage
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [7:0]  request_tag;
  logic [31:0] request_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_tag   <= '0;
      request_data  <= '0;
    end else begin
      request <= creg_valid;
      if (creg_valid) begin
        request_write <= creg_write;
        request_addr  <= creg_addr;
        request_tag   <= creg_tag;
        request_data  <= creg_wdata;
      end
    end

  // decode
  logic is_command, is_record, is_reserved, mode_ok;

  assign is_command   = request_addr == ADDR_COMMAND;
  assign is_record    = request_addr >= ADDR_RECORD_FIRST && request_addr <= ADDR_RECORD_LAST;
  assign is_reserved  = request_addr >= ADDR_RESERVED && request_addr <= ADDR_RESERVED_END;
  assign record_index = 6'(request_addr - ADDR_RECORD_FIRST);
  assign mode_ok      = request_data <= 32'(FILTER_OUTSIDE);

  assign cmd_valid  = request && request_write && is_command;
  assign cmd_opcode = request_data[31:28];
  assign cmd_batch  = request_data[15:0];

  logic        result_ok, result_refused;
  logic [31:0] result_data;

  always_comb begin
    result_ok      = 1'b1;
    result_refused = 1'b0;
    result_data    = '0;
    if (request_write) begin
      result_ok = request_addr == ADDR_NEXT_SHIFT || request_addr == ADDR_NEXT_MASK
                  || request_addr == ADDR_READ_FIRST || request_addr == ADDR_READ_COUNT
                  || request_addr == ADDR_FILTER_LOW || request_addr == ADDR_FILTER_HIGH
                  || request_addr == ADDR_FILTER_MODE;
      result_refused = request_addr == ADDR_FILTER_MODE && !mode_ok;
    end else if (is_record)
      result_data = record_word;
    else if (!is_reserved)
      case (request_addr)
        ADDR_STATUS:      result_data = status_word;
        ADDR_NEXT_SHIFT:  result_data = {27'd0, next_shift};
        ADDR_NEXT_MASK:   result_data = {17'd0, next_mask};
        ADDR_READ_FIRST:  result_data = {16'd0, read_first};
        ADDR_READ_COUNT:  result_data = {16'd0, read_count};
        ADDR_RELEASE:     result_data = {16'd0, CORE_RELEASE};
        ADDR_FILTER_LOW:  result_data = next_filter.low;
        ADDR_FILTER_HIGH: result_data = next_filter.high;
        ADDR_FILTER_MODE: result_data = {30'd0, next_filter.mode};
        default:          result_ok   = 1'b0;
      endcase
  end

  // registers and response
  logic read_command;
  assign read_command = cmd_opcode == CMD_READ || cmd_opcode == CMD_READ_AND_CLEAR;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_shift  <= '0;
      next_mask   <= FULL_MASK;
      read_first  <= '0;
      read_count  <= 16'(BINS);
      next_filter <= FILTER_RESET;
      creg_done     <= 1'b0;
      creg_done_tag <= '0;
      creg_rdata    <= '0;
      creg_status   <= STATUS_OK;
      creg_replay   <= 1'b0;
      creg_dest     <= 1'b0;
    end else begin
      creg_done <= request;
      if (request) begin
        creg_done_tag <= request_tag;
        creg_rdata    <= request_write ? 32'd0 : result_data;
        creg_replay   <= !(cmd_valid && read_command);
        creg_dest     <= cmd_valid && read_command && cmd_status == STATUS_OK;
        if (cmd_valid)           creg_status <= cmd_status;
        else if (result_refused) creg_status <= STATUS_REFUSED;
        else if (result_ok)      creg_status <= STATUS_OK;
        else                     creg_status <= STATUS_BAD_ADDR;
      end

      if (request && request_write)
        case (request_addr)
          ADDR_NEXT_SHIFT:  next_shift <= request_data[4:0];
          ADDR_NEXT_MASK:   next_mask  <= request_data[14:0] & FULL_MASK;
          ADDR_READ_FIRST:  read_first <= request_data[15:0];
          ADDR_READ_COUNT:  read_count <= request_data[15:0];
          ADDR_FILTER_LOW:  next_filter.low  <= request_data;
          ADDR_FILTER_HIGH: next_filter.high <= request_data;
          ADDR_FILTER_MODE: if (mode_ok) next_filter.mode <= request_data[1:0];
          default: ;
        endcase
    end

endmodule
