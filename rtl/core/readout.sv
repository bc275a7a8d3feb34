// Readout and clear engine of the bin domain. A READ walks the retired table
// one bin a cycle (bank = bin & 7, addr = bin >> 3) and pushes a descriptor and
// then the bin values into the readout FIFO, READ-AND-CLEAR also zeroes each
// address the cycle after reading it, and CLEAR zeroes one address of all eight
// banks a cycle once no bank can still write the table. LOAD sets the banks'
// epoch once after a bin reset. A read that sent data is reported done only
// when the framer returns its tag, once its last packet has left the shell.
module readout
  import gisors_pkg::*;
#(
  parameter int VARIANT     = VARIANT_COUNT,
  parameter int PORT_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ctrl_rst,
  input  logic        tx_rst,

  // commands from ctrl
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic        cmd_epoch,
  input  logic        cmd_recover,
  input  logic [15:0] cmd_batch,
  input  logic [15:0] cmd_first,
  input  logic [15:0] cmd_count,
  output logic        done_valid,
  output logic [1:0]  done_kind,
  output logic        done_abandoned,
  input  logic        done_ready,
  input  logic        sent_valid,
  input  logic [3:0]  sent_tag,
  input  logic        framer_busy,

  // retired table ports of the banks
  output logic                                       ret_table,
  output logic [BANKS-1:0]                           ret_rd_en,
  output logic [addr_bits(VARIANT)-1:0]              ret_rd_addr,
  input  logic [BANKS-1:0][(VARIANT == VARIANT_SUM ? 108 : 36)-1:0] ret_rd_data,
  input  logic [BANKS-1:0]                           ret_rd_valid,
  output logic [BANKS-1:0]                           ret_clr_en,
  output logic [addr_bits(VARIANT)-1:0]              ret_clr_addr,
  output logic                                       load_valid,
  output logic                                       load_epoch,
  output logic                                       load_recover,
  input  logic [BANKS-1:0]                           init_busy,
  input  logic [BANKS-1:0][1:0]                      live_tables,

  // readout FIFO write side
  output logic        fifo_wr_en,
  output logic [71:0] fifo_wr_data,
  input  logic        fifo_wr_full,
  input  logic [9:0]  fifo_wr_used
);

  localparam int ADDR_BITS  = addr_bits(VARIANT);
  localparam int WORD_BITS  = VARIANT == VARIANT_SUM ? 108 : 36;
  localparam int WORDS      = VARIANT == VARIANT_SUM ? 2 : 1;  // FIFO words per bin
  localparam int FIFO_DEPTH = 512;

  localparam logic [1:0] BIN_READ       = 2'd0;
  localparam logic [1:0] BIN_READ_CLEAR = 2'd1;
  localparam logic [1:0] BIN_CLEAR      = 2'd2;
  localparam logic [1:0] BIN_LOAD       = 2'd3;

  typedef enum logic [3:0] {IDLE, LOAD_WAIT, START, WALK, DRAIN, SENT_WAIT, ABANDON, CLEAR, DONE} phase_t;

  phase_t      phase;

  // latched command, one deep
  logic        pending;
  logic [1:0]  pending_kind;
  logic        pending_epoch, pending_recover;
  logic [15:0] pending_batch, pending_first, pending_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending         <= 1'b0;
      pending_kind    <= '0;
      pending_epoch   <= 1'b0;
      pending_recover <= 1'b0;
      pending_batch   <= '0;
      pending_first   <= '0;
      pending_count   <= '0;
    end else if (ctrl_rst) begin
      pending <= 1'b0;
    end else if (cmd_valid) begin
      pending         <= 1'b1;
      pending_kind    <= cmd_kind;
      pending_epoch   <= cmd_epoch;
      pending_recover <= cmd_recover;
      pending_batch   <= cmd_batch;
      pending_first   <= cmd_first;
      pending_count   <= cmd_count;
    end else if (phase == IDLE) begin
      pending <= 1'b0;
    end

  // walk state
  logic        loaded;
  logic [1:0]  kind;
  logic        sending, abandoned, aborted;
  logic        epoch, recover;
  logic [15:0] batch;
  logic [3:0]  read_tag;
  logic [15:0] bin_index;
  logic [16:0] remaining;
  logic [ADDR_BITS-1:0] clear_addr;
  logic [3:0]  inflight;
  logic [10:0] reserved;
  logic        spacing;

  logic issue, stop_walk, room, returned, push_second, data_push;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] returned_word;  // SUM pad bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [49:0]          second_word;

  assign stop_walk = ctrl_rst || aborted || (kind == BIN_READ && !sending);
  assign issue     = phase == WALK && remaining != '0 && !stop_walk && !spacing && (!sending || room);

  // returns of the eight banks, merged and registered
  function automatic logic [WORD_BITS-1:0] merge_returns(logic [BANKS-1:0] valid,
                                                         logic [BANKS-1:0][WORD_BITS-1:0] data);
    logic [WORD_BITS-1:0] word = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (valid[bank]) word = word | data[bank];
    return word;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) returned <= 1'b0;
    else     returned <= |ret_rd_valid;

  always_ff @(posedge clk)
    returned_word <= merge_returns(ret_rd_valid, ret_rd_data);

  // A CLEAR waits until no bank can still write its table. Only the clear in
  // the recovery after a ctrl reset can meet a live table, because the SWAP
  // before the reset may still be sealing, and pairs landing behind the clear
  // would stay in the next batch. The flags lag the banks by two cycles, which
  // is safe because a table becomes live again only after the next SWAP, and
  // ctrl accepts none while a clear runs.
  logic [1:0] quiet_tables, live_any;

  always_comb begin
    live_any = '0;
    for (int bank = 0; bank < BANKS; bank++) live_any = live_any | live_tables[bank];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) quiet_tables <= '0;
    else     quiet_tables <= ~live_any;

  logic clear_go;
  assign clear_go = phase == CLEAR && quiet_tables[ret_table];

  // retired table ports
  logic                 clear_next;
  logic [BANK_BITS-1:0] clear_bank;
  logic [ADDR_BITS-1:0] clear_next_addr;
  logic [BANK_BITS-1:0] issue_bank;

  assign issue_bank  = bin_index[BANK_BITS-1:0];
  assign ret_rd_en   = issue ? BANKS'(1) << issue_bank : '0;
  assign ret_rd_addr = bin_index[BANK_BITS +: ADDR_BITS];

  assign ret_clr_en   = clear_go ? '1 : clear_next ? BANKS'(1) << clear_bank : '0;
  assign ret_clr_addr = phase != CLEAR && clear_next ? clear_next_addr : clear_addr;

  // A clear or a load reaches the banks PORT_STAGES cycles after it leaves,
  // so the completion waits until none is on its way.
  logic                   port_send, port_busy;
  logic [PORT_STAGES-1:0] port_settle;

  assign port_send = |ret_clr_en || load_valid;
  assign port_busy = port_send || |port_settle;

  always_ff @(posedge clk or posedge rst)
    if (rst) port_settle <= '0;
    else     port_settle <= PORT_STAGES'({port_settle, port_send});

  // FIFO words: a descriptor {1, kind, clear, batch, first, count} or a bin
  // value, which SUM sends as {count, sum} in two halves of 50 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [99:0] bin_value;  // COUNT uses the low 36 bits
  /* verilator lint_on UNUSEDSIGNAL */

  if (VARIANT == VARIANT_SUM) begin : g_sum_value
    assign bin_value = {returned_word[35:0], returned_word[99:36]};
  end else begin : g_count_value
    assign bin_value = 100'(returned_word[35:0]);
  end

  logic        start_push, abandon_push;
  logic [71:0] descriptor, first_word;
  logic [15:0] count_field;

  assign start_push   = phase == START && sending && !fifo_wr_full && !ctrl_rst;
  assign abandon_push = phase == ABANDON && sending && !fifo_wr_full;
  assign data_push    = sending && (push_second || returned);
  assign count_field  = remaining[15:0];
  assign descriptor   = {1'b1, 2'd0, kind == BIN_READ_CLEAR, batch, bin_index, count_field, read_tag, 16'd0};

  if (WORDS == 2) begin : g_two_words
    assign first_word = {22'd0, bin_value[99:50]};
  end else begin : g_one_word
    assign first_word = {36'd0, bin_value[35:0]};
  end

  assign fifo_wr_en   = start_push || abandon_push || data_push;
  assign fifo_wr_data = start_push   ? descriptor
                      : abandon_push ? {1'b1, 2'd1, 69'd0}
                      : push_second  ? {22'd0, second_word}
                      : returned     ? first_word
                      : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase           <= IDLE;
      aborted         <= 1'b0;
      epoch           <= 1'b0;
      recover         <= 1'b0;
      batch           <= '0;
      read_tag        <= '0;
      loaded          <= 1'b0;
      kind            <= BIN_READ;
      sending         <= 1'b0;
      abandoned       <= 1'b0;
      bin_index       <= '0;
      remaining       <= '0;
      clear_addr      <= '0;
      inflight        <= '0;
      reserved        <= '0;
      room            <= 1'b0;
      spacing         <= 1'b0;
      push_second     <= 1'b0;
      second_word     <= '0;
      clear_next      <= 1'b0;
      clear_bank      <= '0;
      clear_next_addr <= '0;
      ret_table       <= 1'b0;
      load_valid      <= 1'b0;
      load_epoch      <= 1'b0;
      load_recover    <= 1'b0;
      done_valid      <= 1'b0;
      done_kind       <= '0;
      done_abandoned  <= 1'b0;
    end else begin
      load_valid <= 1'b0;

      // read returns and the second half of a SUM bin
      push_second <= returned && WORDS == 2;
      if (returned) second_word <= bin_value[49:0];
      reserved <= reserved + (issue && sending ? 11'(WORDS) : 11'd0) - 11'(data_push && reserved != '0);

      // Room is decided a cycle ahead from registers, with one more bin of
      // margin for a read issued in that cycle, so the FIFO level never
      // reaches the read enables of the eight banks.
      room <= 11'(fifo_wr_used) + reserved + 11'(2 * WORDS) <= 11'(FIFO_DEPTH - 2);
      if (returned && !issue)      inflight <= inflight - 1'b1;
      else if (issue && !returned) inflight <= inflight + 1'b1;

      // clear one cycle behind the read
      clear_next <= issue && kind == BIN_READ_CLEAR;
      if (issue) begin
        clear_bank      <= bin_index[BANK_BITS-1:0];
        clear_next_addr <= bin_index[BANK_BITS +: ADDR_BITS];
      end

      if (tx_rst && sending) begin
        sending   <= 1'b0;
        abandoned <= 1'b1;
      end

      case (phase)
        IDLE:
          if (pending && !ctrl_rst) begin
            kind      <= pending_kind;
            epoch     <= pending_epoch;
            recover   <= pending_recover;
            batch     <= pending_batch;
            abandoned <= 1'b0;
            aborted   <= 1'b0;
            case (pending_kind)
              BIN_LOAD:
                if (loaded) phase <= DONE;
                else        phase <= LOAD_WAIT;
              BIN_CLEAR: begin
                ret_table  <= pending_epoch;
                clear_addr <= '0;
                phase      <= CLEAR;
              end
              default: begin
                ret_table <= pending_epoch;
                bin_index <= pending_first;
                remaining <= {1'b0, pending_count};
                sending   <= !tx_rst;
                abandoned <= tx_rst;
                reserved  <= '0;
                spacing   <= 1'b0;
                read_tag  <= read_tag + 1'b1;
                phase     <= START;
              end
            endcase
          end

        // After a bin reset the framer may still send packets of the cut read,
        // so the recovery ends only when they are gone.
        LOAD_WAIT:
          if (init_busy == '0 && !framer_busy) begin
            load_valid   <= 1'b1;
            load_epoch   <= epoch;
            load_recover <= recover;
            ret_table    <= ~epoch;
            loaded       <= 1'b1;
            phase        <= DONE;
          end

        START:
          if (ctrl_rst)                           phase <= IDLE;
          else if (!sending || !fifo_wr_full)     phase <= WALK;

        WALK: begin
          if (issue) begin
            bin_index <= bin_index + 1'b1;
            remaining <= remaining - 1'b1;
            spacing   <= WORDS == 2;
          end else begin
            spacing <= 1'b0;
          end
          if (stop_walk || (remaining == 17'd1 && issue) || remaining == '0) phase <= DRAIN;
        end

        DRAIN:
          if (inflight == '0 && !returned && !push_second && !clear_next)
            if (aborted || ctrl_rst) phase <= ABANDON;
            else if (sending)        phase <= SENT_WAIT;
            else                     phase <= DONE;

        // A tx reset ends the wait with the read abandoned. A read cut by a
        // ctrl reset still waits, so that the recovery cannot end and a new
        // READ move the destination while its packets are queued.
        SENT_WAIT:
          if (!sending)                                phase <= DONE;
          else if (sent_valid && sent_tag == read_tag) phase <= DONE;

        ABANDON:
          if (!sending)          phase <= IDLE;
          else if (!fifo_wr_full) phase <= SENT_WAIT;

        CLEAR:
          if (ctrl_rst)              phase <= IDLE;
          else if (!clear_go)        ;
          else if (clear_addr == '1) phase <= DONE;
          else                       clear_addr <= clear_addr + 1'b1;

        DONE:
          if (ctrl_rst || aborted)      phase <= IDLE;
          else if (done_valid && done_ready) begin
            done_valid <= 1'b0;
            phase      <= IDLE;
          end else if (!port_busy) begin
            done_valid     <= 1'b1;
            done_kind      <= kind;
            done_abandoned <= abandoned;
          end

        default: phase <= IDLE;
      endcase

      // a ctrl reset ends the command without a completion
      if (ctrl_rst) begin
        done_valid <= 1'b0;
        if (phase != IDLE) aborted <= 1'b1;
      end
    end

endmodule
