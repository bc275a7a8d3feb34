// Core formats shared by the sort-domain units
package core_pkg;

  import gisors_pkg::*;

  // key extract commands
  localparam logic [1:0] EXTRACT_SWAP   = 2'd1;
  localparam logic [1:0] EXTRACT_RELOAD = 2'd2;
  localparam logic [1:0] EXTRACT_REMARK = 2'd3;

  // range filter modes and the core release word
  localparam logic [1:0]  FILTER_OFF     = 2'd0;
  localparam logic [1:0]  FILTER_INSIDE  = 2'd1;
  localparam logic [1:0]  FILTER_OUTSIDE = 2'd2;
  localparam logic [15:0] CORE_RELEASE   = 16'h0103;

  typedef struct packed {
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  mode;
  } filter_t;

  localparam filter_t FILTER_RESET = {32'd0, 32'hFFFF_FFFF, FILTER_OFF};

  // per-link, per-epoch record
  typedef struct packed {
    logic [15:0] first_seq;
    logic [15:0] last_seq;
    logic [31:0] frames_accepted;
    logic [15:0] frames_dropped;
    logic [15:0] crc_errors;
    logic [15:0] retrains;
    logic [15:0] overflow;
    logic [35:0] removed;
    logic        incomplete;
    logic        seq_gap;
    logic        any_frame;
    logic [5:0]  field_saturated;  // frames_accepted, frames_dropped, crc_errors, retrains, overflow, removed
  } link_record_t;

  localparam int LINK_RECORD_BITS = $bits(link_record_t);

  // element and pair sizes
  function automatic int value_bits(int variant);
    return variant == VARIANT_SUM ? 32 : 0;
  endfunction

  function automatic int keys_per_beat(int variant);
    return variant == VARIANT_SUM ? 1 : 2;
  endfunction

  function automatic int clog2_int(int n);
    int r = 0;
    while ((1 << r) < n) r++;
    return r;
  endfunction

  // COUNT keeps a one-bit partial sum tied to zero, to avoid empty ranges
  function automatic int psum_width(int variant);
    return variant == VARIANT_SUM ? psum_bits(variant) : 1;
  endfunction

  // collapsed slot {valid, bank, addr, count-1, partial sum}, and the part
  // of it that the distributor moves {addr, count-1, partial sum}
  function automatic int slot_bits(int variant);
    return 1 + BANK_BITS + addr_bits(variant) + count1_bits(variant) + psum_width(variant);
  endfunction

  function automatic int payload_bits(int variant);
    return addr_bits(variant) + count1_bits(variant) + psum_width(variant);
  endfunction

  function automatic int sort_levels(int variant);
    int n = clog2_int(window_size(variant));
    return n * (n + 1) / 2;
  endfunction

  // SUM sorts keys with their slot index and gathers the values one stage later
  function automatic int sort_latency(int variant);
    return sort_levels(variant) + (value_bits(variant) > 0 ? 1 : 0);
  endfunction

endpackage
