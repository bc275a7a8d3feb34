// Variant core: sort-domain data path, eight bin banks, readout and framer,
// and the batch controller with its register window
module core
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT     = VARIANT_COUNT,
  parameter int FRAME_WORDS = 256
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

  localparam int PAIR_BITS = pair_bits(VARIANT);
  localparam int ADDR_BITS = addr_bits(VARIANT);
  localparam int WORD_BITS = VARIANT == VARIANT_SUM ? 108 : 36;

  assign core_ctrl_in_reset = rst_ctrl;
  assign variant_id         = 8'(VARIANT);
  assign boot_id            = 8'd0;

  // The boundary register and the two free stages of each link port are in
  // link_input, so the data path bench covers them.

  // reset levels seen by other domains
  logic sort_rst_at_ctrl, bin_rst_at_ctrl, ctrl_rst_at_bin, tx_rst_at_bin, bin_rst_at_tx;

  reset_sync u_sort_rst_at_ctrl (.clk(clk_ctrl), .rst_in(rst_sort), .rst_out(sort_rst_at_ctrl));
  reset_sync u_bin_rst_at_ctrl  (.clk(clk_ctrl), .rst_in(rst_bin),  .rst_out(bin_rst_at_ctrl));
  reset_sync u_ctrl_rst_at_bin  (.clk(clk_bin),  .rst_in(rst_ctrl), .rst_out(ctrl_rst_at_bin));
  reset_sync u_tx_rst_at_bin    (.clk(clk_bin),  .rst_in(rst_tx),   .rst_out(tx_rst_at_bin));
  reset_sync u_bin_rst_at_tx    (.clk(clk_tx),   .rst_in(rst_bin),  .rst_out(bin_rst_at_tx));

  logic [1:0] lost_at_ctrl;

  sync_bit u_lost_a (.clk(clk_ctrl), .rst(rst_ctrl), .d(link_a_lost), .q(lost_at_ctrl[0]));
  sync_bit u_lost_b (.clk(clk_ctrl), .rst(rst_ctrl), .d(link_b_lost), .q(lost_at_ctrl[1]));

  // sort domain
  logic [1:0]                       cmd_valid;
  logic [1:0][1:0]                  cmd_kind;
  logic [1:0]                       cmd_epoch;
  logic [1:0][4:0]                  cmd_shift;
  logic [1:0][14:0]                 cmd_mask;
  filter_t [1:0]                    cmd_filter;
  logic [1:0][15:0]                 cmd_batch;
  logic [1:0]                       ack_valid_sort;
  logic [1:0][15:0]                 ack_batch_sort;
  link_record_t                     record_a, record_b;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                       link_overflow;  // input buffer overrun, a credit fault of the shell
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]                 bank_rd_en, bank_rd_valid, bank_rd_empty;
  logic [BANKS-1:0][PAIR_BITS-1:0]  bank_rd_data;

  sort_domain #(.VARIANT(VARIANT), .FRAME_WORDS(FRAME_WORDS)) u_sort (
    .clk_sort, .rst_sort, .clk_bin, .rst_bin,
    .link_a_valid, .link_a_data, .link_a_credit, .link_a_lost,
    .link_b_valid, .link_b_data, .link_b_credit, .link_b_lost,
    .cmd_valid, .cmd_kind, .cmd_epoch, .cmd_shift, .cmd_mask, .cmd_filter, .cmd_batch,
    .ack_a_valid(ack_valid_sort[0]), .ack_a_batch(ack_batch_sort[0]), .record_a,
    .ack_b_valid(ack_valid_sort[1]), .ack_b_batch(ack_batch_sort[1]), .record_b,
    .link_overflow,
    .bank_rd_en, .bank_rd_data, .bank_rd_valid, .bank_rd_empty
  );

  // extract commands, ctrl to sort, one handshake a link. The handshake's
  // destination register feeds key extract's compare with its pending
  // command, so each link has its own, placed beside it. Both take a command
  // in the same ctrl cycle, and each link acknowledges alone.
  localparam int EXTRACT_BITS = 2 + 1 + 5 + 15 + $bits(filter_t) + 16;

  logic        extract_valid, extract_ready, extract_epoch;
  logic [1:0]  extract_kind;
  logic [4:0]  extract_shift;
  logic [14:0] extract_mask;
  filter_t     extract_filter;
  logic [15:0] extract_batch;
  logic [1:0]  extract_link_ready;

  assign extract_ready = &extract_link_ready;

  for (genvar link = 0; link < 2; link++) begin : g_extract_cmd
    cdc_handshake #(.WIDTH(EXTRACT_BITS)) u_handshake (
      .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_valid(extract_valid && extract_ready),
      .src_data({extract_kind, extract_epoch, extract_shift, extract_mask, extract_filter, extract_batch}),
      .src_ready(extract_link_ready[link]),
      .dst_clk(clk_sort), .dst_rst(rst_sort), .dst_valid(cmd_valid[link]),
      .dst_data({cmd_kind[link], cmd_epoch[link], cmd_shift[link], cmd_mask[link], cmd_filter[link], cmd_batch[link]})
    );
  end

  // acknowledgements with the finished epoch's record, sort to ctrl
  localparam int ACK_BITS = 16 + LINK_RECORD_BITS;

  logic [1:0]         ack_valid;
  logic [1:0][15:0]   ack_batch;
  link_record_t [1:0] ack_record;
  link_record_t [1:0] record_sort;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         ack_ready;  // free, because ctrl has one command out at a time
  /* verilator lint_on UNUSEDSIGNAL */

  assign record_sort = {record_b, record_a};

  for (genvar link = 0; link < 2; link++) begin : g_ack
    cdc_handshake #(.WIDTH(ACK_BITS)) u_ack (
      .src_clk(clk_sort), .src_rst(rst_sort), .src_valid(ack_valid_sort[link]),
      .src_data({ack_batch_sort[link], record_sort[link]}), .src_ready(ack_ready[link]),
      .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_valid(ack_valid[link]),
      .dst_data({ack_batch[link], ack_record[link]})
    );
  end

  // bin banks
  logic                            ret_table;
  logic [BANKS-1:0]                ret_rd_en, ret_rd_valid, ret_clr_en;
  logic [ADDR_BITS-1:0]            ret_rd_addr, ret_clr_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] ret_rd_data;
  logic [BANKS-1:0]                sealed_valid, sealed_epoch, seal_ready, init_busy;
  logic [BANKS-1:0][1:0]           live_tables;
  logic [BANKS-1:0][14:0]          sealed_batch;
  logic [BANKS-1:0][1:0]           sat_count, sat_sum;
  logic                            load_valid, load_epoch, load_recover;
  logic [BANKS-1:0]                bank_rst;

  // Readout ports pass a central stage here and a second one at each bank.
  // The readout waits for both before it reports a CLEAR or LOAD done.
  logic                 send_table, send_load_valid, send_load_epoch, send_load_recover;
  logic [BANKS-1:0]     send_rd_en, send_clr_en;
  logic [ADDR_BITS-1:0] send_rd_addr, send_clr_addr;

  always_ff @(posedge clk_bin or posedge rst_bin)
    if (rst_bin) begin
      send_rd_en      <= '0;
      send_clr_en     <= '0;
      send_load_valid <= 1'b0;
    end else begin
      send_rd_en      <= ret_rd_en;
      send_clr_en     <= ret_clr_en;
      send_load_valid <= load_valid;
    end

  always_ff @(posedge clk_bin) begin
    send_table        <= ret_table;
    send_rd_addr      <= ret_rd_addr;
    send_clr_addr     <= ret_clr_addr;
    send_load_epoch   <= load_epoch;
    send_load_recover <= load_recover;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 port_table, port_rd_en, port_clr_en;
    logic                 port_load_valid, port_load_epoch, port_load_recover;
    logic [ADDR_BITS-1:0] port_rd_addr, port_clr_addr;
    logic                 port_rd_valid, port_init_busy;
    logic [1:0]           port_live_tables;
    logic [WORD_BITS-1:0] port_rd_data;

    bank_port #(.VARIANT(VARIANT)) u_port (
      .clk_bin, .rst_bin,
      .ret_table(send_table), .ret_rd_en(send_rd_en[bank]), .ret_rd_addr(send_rd_addr),
      .ret_clr_en(send_clr_en[bank]), .ret_clr_addr(send_clr_addr),
      .load_valid(send_load_valid), .load_epoch(send_load_epoch), .load_recover(send_load_recover),
      .ret_rd_data(ret_rd_data[bank]), .ret_rd_valid(ret_rd_valid[bank]), .init_busy(init_busy[bank]),
      .live_tables(live_tables[bank]),
      .bank_rst(bank_rst[bank]), .bank_table(port_table), .bank_rd_en(port_rd_en), .bank_rd_addr(port_rd_addr),
      .bank_clr_en(port_clr_en), .bank_clr_addr(port_clr_addr),
      .bank_load_valid(port_load_valid), .bank_load_epoch(port_load_epoch),
      .bank_load_recover(port_load_recover),
      .bank_rd_data(port_rd_data), .bank_rd_valid(port_rd_valid), .bank_init_busy(port_init_busy),
      .bank_live_tables(port_live_tables)
    );

    bin_bank #(.VARIANT(VARIANT), .BANK(bank)) u_bank (
      .clk_bin, .rst_bin(bank_rst[bank]),
      .fifo_rd_en(bank_rd_en[bank]), .fifo_rd_data(bank_rd_data[bank]),
      .fifo_rd_valid(bank_rd_valid[bank]), .fifo_empty(bank_rd_empty[bank]),
      .ret_table(port_table),
      .ret_rd_en(port_rd_en), .ret_rd_addr(port_rd_addr), .ret_rd_data(port_rd_data),
      .ret_rd_valid(port_rd_valid),
      .ret_clr_en(port_clr_en), .ret_clr_addr(port_clr_addr),
      .sealed_valid(sealed_valid[bank]), .sealed_epoch(sealed_epoch[bank]),
      .sealed_batch(sealed_batch[bank]), .seal_ready(seal_ready[bank]),
      .sat_count(sat_count[bank]), .sat_sum(sat_sum[bank]),
      .init_busy(port_init_busy), .live_tables(port_live_tables),
      .load_valid(port_load_valid), .load_epoch(port_load_epoch), .load_recover(port_load_recover)
    );
  end

  // seal reports with the sealed table's saturation flags, bin to ctrl
  logic [BANKS-1:0]       seal_valid, seal_count_saturated, seal_sum_saturated;
  logic [BANKS-1:0][14:0] seal_batch;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_seal
    // Each crossing takes a separate copy of the ctrl reset, so that its
    // synchronizer into the bin domain is not merged with the others. The
    // bank's ready contains that reset, and a merged one put a single LUT into
    // the pop logic of all eight banks.
    logic ctrl_rst_copy;

    (* keep *)
    always_ff @(posedge clk_ctrl or posedge rst_ctrl)
      if (rst_ctrl) ctrl_rst_copy <= 1'b1;
      else          ctrl_rst_copy <= 1'b0;

    cdc_handshake #(.WIDTH(17)) u_seal (
      .src_clk(clk_bin), .src_rst(bank_rst[bank]), .src_valid(sealed_valid[bank]),
      .src_data({sealed_batch[bank], sat_count[bank][sealed_epoch[bank]], sat_sum[bank][sealed_epoch[bank]]}),
      .src_ready(seal_ready[bank]),
      .dst_clk(clk_ctrl), .dst_rst(ctrl_rst_copy), .dst_valid(seal_valid[bank]),
      .dst_data({seal_batch[bank], seal_count_saturated[bank], seal_sum_saturated[bank]})
    );
  end

  // bin commands, ctrl to bin, and their completion
  localparam int BIN_CMD_BITS = 2 + 1 + 1 + 16 + 16 + 16;

  logic        bin_valid, bin_ready, bin_epoch, bin_recover;
  logic [1:0]  bin_kind;
  logic [15:0] bin_batch, bin_first, bin_count;
  logic        readout_cmd_valid, readout_epoch, readout_recover;
  logic [1:0]  readout_kind;
  logic [15:0] readout_batch, readout_first, readout_count;

  cdc_handshake #(.WIDTH(BIN_CMD_BITS)) u_bin_cmd (
    .src_clk(clk_ctrl), .src_rst(rst_ctrl), .src_valid(bin_valid),
    .src_data({bin_kind, bin_epoch, bin_recover, bin_batch, bin_first, bin_count}),
    .src_ready(bin_ready),
    .dst_clk(clk_bin), .dst_rst(rst_bin), .dst_valid(readout_cmd_valid),
    .dst_data({readout_kind, readout_epoch, readout_recover, readout_batch, readout_first, readout_count})
  );

  logic       done_valid_bin, done_ready_bin, done_abandoned_bin;
  logic [1:0] done_kind_bin;
  logic       done_valid, done_abandoned;
  logic [1:0] done_kind;

  cdc_handshake #(.WIDTH(3)) u_bin_done (
    .src_clk(clk_bin), .src_rst(rst_bin), .src_valid(done_valid_bin),
    .src_data({done_kind_bin, done_abandoned_bin}), .src_ready(done_ready_bin),
    .dst_clk(clk_ctrl), .dst_rst(rst_ctrl), .dst_valid(done_valid),
    .dst_data({done_kind, done_abandoned})
  );

  // readout, bin to tx
  logic        fifo_wr_en, fifo_wr_full, fifo_rd_en, fifo_rd_empty, fifo_rd_valid;
  logic [71:0] fifo_wr_data, fifo_rd_data;
  logic [9:0]  fifo_wr_used;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  fifo_rd_avail;
  /* verilator lint_on UNUSEDSIGNAL */

  // A read is done only when the framer has seen its last packet leave the
  // shell, so its state and the result destination hold until then.
  logic       sent_valid_tx, sent_ready_tx, sent_valid;
  logic [3:0] sent_tag_tx, sent_tag;
  logic       framer_busy_tx, framer_busy;

  sync_bit u_framer_busy (.clk(clk_bin), .rst(rst_bin), .d(framer_busy_tx), .q(framer_busy));

  cdc_handshake #(.WIDTH(4)) u_read_sent (
    .src_clk(clk_tx), .src_rst(rst_tx), .src_valid(sent_valid_tx), .src_data(sent_tag_tx),
    .src_ready(sent_ready_tx),
    .dst_clk(clk_bin), .dst_rst(rst_bin), .dst_valid(sent_valid), .dst_data(sent_tag)
  );

  readout #(.VARIANT(VARIANT)) u_readout (
    .clk(clk_bin), .rst(rst_bin), .ctrl_rst(ctrl_rst_at_bin), .tx_rst(tx_rst_at_bin),
    .cmd_valid(readout_cmd_valid), .cmd_kind(readout_kind), .cmd_epoch(readout_epoch),
    .cmd_recover(readout_recover), .cmd_batch(readout_batch), .cmd_first(readout_first),
    .cmd_count(readout_count),
    .done_valid(done_valid_bin), .done_kind(done_kind_bin), .done_abandoned(done_abandoned_bin),
    .done_ready(done_ready_bin), .sent_valid, .sent_tag, .framer_busy,
    .ret_table, .ret_rd_en, .ret_rd_addr, .ret_rd_data, .ret_rd_valid, .ret_clr_en, .ret_clr_addr,
    .load_valid, .load_epoch, .load_recover, .init_busy, .live_tables,
    .fifo_wr_en, .fifo_wr_data, .fifo_wr_full, .fifo_wr_used
  );

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) u_readout_fifo (
    .wr_clk(clk_bin), .wr_rst(rst_bin), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full), .wr_used(fifo_wr_used),
    .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_en(fifo_rd_en), .rd_empty(fifo_rd_empty),
    .rd_data(fifo_rd_data), .rd_valid(fifo_rd_valid), .rd_avail(fifo_rd_avail)
  );

  // result output pipeline, two free stages each way
  logic       framer_valid, framer_last, framer_credit, framer_sent;
  logic [7:0] framer_data;

  result_framer #(.VARIANT(VARIANT)) u_framer (
    .clk(clk_tx), .rst(rst_tx), .bin_rst(bin_rst_at_tx),
    .fifo_rd_en, .fifo_rd_data, .fifo_rd_valid, .fifo_rd_empty,
    .result_valid(framer_valid), .result_data(framer_data), .result_last(framer_last),
    .result_credit(framer_credit), .result_sent(framer_sent),
    .read_sent_valid(sent_valid_tx), .read_sent_tag(sent_tag_tx), .read_sent_ready(sent_ready_tx),
    .busy(framer_busy_tx)
  );

  logic [1:0]      result_valid_q, result_last_q, result_credit_q, result_sent_q;
  logic [1:0][7:0] result_data_q;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      result_valid_q  <= '0;
      result_last_q   <= '0;
      result_credit_q <= '0;
      result_sent_q   <= '0;
    end else begin
      result_valid_q  <= {result_valid_q[0], framer_valid};
      result_last_q   <= {result_last_q[0], framer_last};
      result_credit_q <= {result_credit_q[0], result_credit};
      result_sent_q   <= {result_sent_q[0], result_sent};
    end

  always_ff @(posedge clk_tx)
    result_data_q <= {result_data_q[0], framer_data};

  assign result_valid  = result_valid_q[1];
  assign result_last   = result_last_q[1];
  assign result_data   = result_data_q[1];
  assign framer_credit = result_credit_q[1];
  assign framer_sent   = result_sent_q[1];

  // batch controller and register window
  logic        reg_cmd_valid;
  logic [3:0]  reg_cmd_opcode;
  logic [15:0] reg_cmd_batch;
  logic [1:0]  reg_cmd_status;
  logic [4:0]  next_shift;
  logic [14:0] next_mask;
  filter_t     next_filter;
  logic [15:0] read_first, read_count;
  logic [31:0] status_word, record_word;
  logic [5:0]  record_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        error_seal_active;
  /* verilator lint_on UNUSEDSIGNAL */

  core_regs #(.VARIANT(VARIANT)) u_regs (
    .clk(clk_ctrl), .rst(rst_ctrl),
    .creg_valid, .creg_write, .creg_addr, .creg_wdata, .creg_tag,
    .creg_done, .creg_done_tag, .creg_rdata, .creg_status, .creg_replay, .creg_dest,
    .cmd_valid(reg_cmd_valid), .cmd_opcode(reg_cmd_opcode), .cmd_batch(reg_cmd_batch),
    .cmd_status(reg_cmd_status),
    .next_shift, .next_mask, .read_first, .read_count, .next_filter,
    .status_word, .record_index, .record_word
  );

  batch_ctrl #(.VARIANT(VARIANT)) u_batch (
    .clk(clk_ctrl), .rst(rst_ctrl), .rst_system,
    .cmd_valid(reg_cmd_valid), .cmd_opcode(reg_cmd_opcode), .cmd_batch(reg_cmd_batch),
    .cmd_status(reg_cmd_status),
    .next_shift, .next_mask, .next_filter, .read_first, .read_count,
    .status_word, .record_index, .record_word,
    .sort_in_reset(sort_rst_at_ctrl), .bin_in_reset(bin_rst_at_ctrl),
    .link_lost(lost_at_ctrl), .link_pause({link_b_pause, link_a_pause}),
    .extract_valid, .extract_kind, .extract_epoch, .extract_shift, .extract_mask, .extract_filter, .extract_batch,
    .extract_ready, .ack_valid, .ack_batch, .ack_record,
    .seal_valid, .seal_batch, .seal_count_saturated, .seal_sum_saturated,
    .bin_valid, .bin_kind, .bin_epoch, .bin_recover, .bin_batch, .bin_first, .bin_count, .bin_ready,
    .done_valid, .done_kind, .done_abandoned,
    .error_seal_active
  );

endmodule
