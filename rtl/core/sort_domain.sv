// Sort-domain data path of the core: both link paths, the pair distributor
// and the eight bank FIFOs, whose read ports run on the bin clock
module sort_domain
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT     = VARIANT_COUNT,
  parameter int FRAME_WORDS = 256
) (
  input  logic         clk_sort,
  input  logic         rst_sort,
  input  logic         clk_bin,
  input  logic         rst_bin,

  // link ports
  input  logic         link_a_valid,
  input  logic [71:0]  link_a_data,
  output logic         link_a_credit,
  input  logic         link_a_lost,
  input  logic         link_b_valid,
  input  logic [71:0]  link_b_data,
  output logic         link_b_credit,
  input  logic         link_b_lost,

  // extract commands, to both links
  input  logic [1:0]        cmd_valid,
  input  logic [1:0][1:0]   cmd_kind,
  input  logic [1:0]        cmd_epoch,
  input  logic [1:0][4:0]   cmd_shift,
  input  logic [1:0][14:0]  cmd_mask,
  input  filter_t [1:0]     cmd_filter,
  input  logic [1:0][15:0]  cmd_batch,
  output logic         ack_a_valid,
  output logic [15:0]  ack_a_batch,
  output link_record_t record_a,
  output logic         ack_b_valid,
  output logic [15:0]  ack_b_batch,
  output link_record_t record_b,
  output logic [1:0]   link_overflow,

  // bank FIFO read ports, bin clock
  input  logic [BANKS-1:0]                         bank_rd_en,
  output logic [BANKS-1:0][pair_bits(VARIANT)-1:0] bank_rd_data,
  output logic [BANKS-1:0]                         bank_rd_valid,
  output logic [BANKS-1:0]                         bank_rd_empty
);

  localparam int PAYLOAD   = payload_bits(VARIANT);
  localparam int PAIR_BITS = pair_bits(VARIANT);

  // link paths
  logic [1:0][BANKS-1:0]               head_owed;
  logic [1:0][1:0]                     head_meta;
  logic [1:0][14:0]                    marker_tag;
  logic [1:0][BANKS-1:0][PAYLOAD-1:0]  head_pairs;
  logic [1:0][BANKS-1:0]               head_take;

  link_path #(.VARIANT(VARIANT), .FRAME_WORDS(FRAME_WORDS)) u_path_a (
    .clk(clk_sort), .rst(rst_sort),
    .link_valid(link_a_valid), .link_data(link_a_data), .link_credit(link_a_credit), .link_lost(link_a_lost),
    .cmd_valid(cmd_valid[0]), .cmd_kind(cmd_kind[0]), .cmd_epoch(cmd_epoch[0]), .cmd_shift(cmd_shift[0]),
    .cmd_mask(cmd_mask[0]), .cmd_filter(cmd_filter[0]), .cmd_batch(cmd_batch[0]),
    .ack_valid(ack_a_valid), .ack_batch(ack_a_batch), .record(record_a), .overflow(link_overflow[0]),
    .head_owed(head_owed[0]), .head_meta(head_meta[0]), .marker_tag(marker_tag[0]),
    .head_pairs(head_pairs[0]), .head_take(head_take[0])
  );

  link_path #(.VARIANT(VARIANT), .FRAME_WORDS(FRAME_WORDS)) u_path_b (
    .clk(clk_sort), .rst(rst_sort),
    .link_valid(link_b_valid), .link_data(link_b_data), .link_credit(link_b_credit), .link_lost(link_b_lost),
    .cmd_valid(cmd_valid[1]), .cmd_kind(cmd_kind[1]), .cmd_epoch(cmd_epoch[1]), .cmd_shift(cmd_shift[1]),
    .cmd_mask(cmd_mask[1]), .cmd_filter(cmd_filter[1]), .cmd_batch(cmd_batch[1]),
    .ack_valid(ack_b_valid), .ack_batch(ack_b_batch), .record(record_b), .overflow(link_overflow[1]),
    .head_owed(head_owed[1]), .head_meta(head_meta[1]), .marker_tag(marker_tag[1]),
    .head_pairs(head_pairs[1]), .head_take(head_take[1])
  );

  // distributor
  logic [BANKS-1:0]                fifo_wr_en, fifo_full;
  logic [BANKS-1:0][PAIR_BITS-1:0] fifo_wr_data;

  pair_distributor #(.VARIANT(VARIANT)) u_distributor (
    .clk(clk_sort), .rst(rst_sort),
    .head_owed, .head_meta, .marker_tag, .head_pairs, .head_take,
    .fifo_wr_en, .fifo_wr_data, .fifo_full
  );

  // bank FIFOs
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_fifo #(.VARIANT(VARIANT)) u_fifo (
      .wr_clk(clk_sort), .wr_rst(rst_sort),
      .wr_en(fifo_wr_en[bank]), .wr_data(fifo_wr_data[bank]), .wr_full(fifo_full[bank]),
      .rd_clk(clk_bin), .rd_rst(rst_bin),
      .rd_en(bank_rd_en[bank]), .rd_data(bank_rd_data[bank]),
      .rd_valid(bank_rd_valid[bank]), .rd_empty(bank_rd_empty[bank])
    );
  end

endmodule
