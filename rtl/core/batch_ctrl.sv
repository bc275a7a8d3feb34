// Batch state machine of the ctrl domain. It accepts or refuses the batch
// commands by the batch number they carry, sends SWAP, RELOAD and REMARK to
// both key extracts and READ, CLEAR and LOAD to the bin side, and moves only on
// their acknowledgements. It watches the sort and bin resets and runs their
// recovery, and it keeps the record of the retired batch.
module batch_ctrl
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_system,

  // command register
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_opcode,
  input  logic [15:0] cmd_batch,
  output logic [1:0]  cmd_status,
  input  logic [4:0]  next_shift,
  input  logic [14:0] next_mask,
  input  filter_t     next_filter,
  input  logic [15:0] read_first,
  input  logic [15:0] read_count,

  // register reads
  output logic [31:0] status_word,
  input  logic [5:0]  record_index,
  output logic [31:0] record_word,

  // other domains, seen from ctrl
  input  logic        sort_in_reset,
  input  logic        bin_in_reset,
  input  logic [1:0]  link_lost,
  input  logic [1:0]  link_pause,

  // extract commands to both links
  output logic        extract_valid,
  output logic [1:0]  extract_kind,
  output logic        extract_epoch,
  output logic [4:0]  extract_shift,
  output logic [14:0] extract_mask,
  output filter_t     extract_filter,
  output logic [15:0] extract_batch,
  input  logic        extract_ready,
  input  logic [1:0]  ack_valid,
  input  logic [1:0][15:0] ack_batch,
  input  link_record_t [1:0] ack_record,

  // seal reports of the eight banks
  input  logic [BANKS-1:0]       seal_valid,
  input  logic [BANKS-1:0][14:0] seal_batch,
  input  logic [BANKS-1:0]       seal_count_saturated,
  input  logic [BANKS-1:0]       seal_sum_saturated,

  // bin side commands and their completion
  output logic        bin_valid,
  output logic [1:0]  bin_kind,
  output logic        bin_epoch,
  output logic        bin_recover,
  output logic [15:0] bin_batch,
  output logic [15:0] bin_first,
  output logic [15:0] bin_count,
  input  logic        bin_ready,
  input  logic        done_valid,
  input  logic [1:0]  done_kind,
  input  logic        done_abandoned,

  output logic        error_seal_active
);

  localparam int          BINS      = 1 << bin_bits(VARIANT);
  localparam logic [14:0] FULL_MASK = 15'((1 << bin_bits(VARIANT)) - 1);

  // retired state codes, as read in the status word
  typedef enum logic [2:0] {
    CLEAN         = 3'd0,
    SEALING       = 3'd1,
    SEALED        = 3'd2,
    READING       = 3'd3,
    READ_CLEARING = 3'd4,
    CLEARING      = 3'd5
  } state_t;

  // bin side command kinds
  localparam logic [1:0] BIN_READ       = 2'd0;
  localparam logic [1:0] BIN_READ_CLEAR = 2'd1;
  localparam logic [1:0] BIN_CLEAR      = 2'd2;
  localparam logic [1:0] BIN_LOAD       = 2'd3;

  typedef struct packed {
    logic [1:0] link_lost;
    logic       sort_reset;
    logic       bin_reset;
    logic       ctrl_reset;
  } batch_flags_t;

  // Kept through a ctrl reset of the core alone, because the extracts and
  // banks go on using the active epoch, its map and filter and its marker tag.
  // Only the system reset returns them to batch 1's values.
  logic               epoch;
  logic [14:0]        active_tag;
  logic [4:0]         active_shift;
  logic [14:0]        active_mask;
  filter_t            active_filter;
  batch_flags_t       active_flags;
  logic [1:0][31:0]   active_pause;
  logic [1:0]         active_pause_saturated;

  logic [14:0] retired_tag;
  assign retired_tag = active_tag - 15'd1;

  // state machine
  state_t       state;
  logic [15:0]  active_number;
  logic [15:0]  retired_number;
  logic         retired_valid;
  logic         seal_lost;

  // Set from a ctrl reset until the recovery's clear is done. The retired
  // epoch may then still be sealing, because a SWAP accepted just before the
  // reset acts at its frame boundary, and the readout holds the clear until
  // that epoch's markers have passed every bank. A sort reset meanwhile loses
  // the markers on their way, so it sends REMARK again.
  logic         seal_unknown;

  // extract command channel
  logic         reload_pending, remark_pending, swap_pending;
  logic         reloading;
  logic         extract_busy;
  logic [1:0]   extract_issued;
  logic [1:0]   extract_acked;
  logic [14:0]  extract_tag;
  logic         sort_acked;

  // bin command channel
  logic         load_pending, loading, ctrl_clear_pending;
  logic         bin_request;
  logic         bin_busy;
  logic [1:0]   bin_request_kind;
  logic [BANKS-1:0] bank_sealed;

  // record of the retired batch
  logic [4:0]         retired_shift;
  logic [14:0]        retired_mask;
  filter_t            retired_filter;
  batch_flags_t       retired_flags;
  logic               retired_table_lost;
  link_record_t [1:0] retired_link;
  logic [1:0][31:0]   retired_pause;
  logic [1:0]         retired_pause_saturated;
  logic [BANKS-1:0]   retired_count_saturated, retired_sum_saturated;

  // bin reset level and its rising edge; it reads as in reset after a ctrl
  // reset, so a bin reset that ends later raises no edge here
  logic bin_before, bin_edge;
  assign bin_edge  = bin_in_reset && !bin_before;

  // The clear that ends a ctrl-reset recovery is part of it
  logic recovering;
  assign recovering = sort_in_reset || bin_in_reset || reloading || reload_pending
                      || load_pending || loading || seal_unknown;

  // command decode
  logic opcode_swap, opcode_read, opcode_read_clear, opcode_clear;
  logic range_ok, names_retired;
  logic accept_swap, accept_read, accept_read_clear, accept_clear;

  assign opcode_swap       = cmd_opcode == CMD_SWAP;
  assign opcode_read       = cmd_opcode == CMD_READ;
  assign opcode_read_clear = cmd_opcode == CMD_READ_AND_CLEAR;
  assign opcode_clear      = cmd_opcode == CMD_CLEAR;

  assign range_ok      = read_count != 16'd0 && 17'(read_first) + 17'(read_count) <= 17'(BINS);
  assign names_retired = retired_valid && cmd_batch == retired_number && state == SEALED;

  always_comb begin
    cmd_status        = STATUS_REFUSED;
    accept_swap       = 1'b0;
    accept_read       = 1'b0;
    accept_read_clear = 1'b0;
    accept_clear      = 1'b0;
    if (recovering) begin
      cmd_status = STATUS_NOT_READY;
    end else if (opcode_swap) begin
      if (cmd_batch == active_number && state == CLEAN) begin
        cmd_status  = STATUS_OK;
        accept_swap = cmd_valid;
      end
    end else if (opcode_read || opcode_read_clear || opcode_clear) begin
      if (bin_request || bin_busy)                             cmd_status = STATUS_NOT_READY;
      else if (names_retired && (!opcode_read || range_ok)) begin
        cmd_status        = STATUS_OK;
        accept_read       = cmd_valid && opcode_read;
        accept_read_clear = cmd_valid && opcode_read_clear;
        accept_clear      = cmd_valid && opcode_clear;
      end
    end
  end

  // extract command, RELOAD before REMARK before SWAP
  logic extract_issue;

  always_comb begin
    extract_kind  = EXTRACT_SWAP;
    extract_epoch = epoch;
    extract_batch = {1'b0, active_tag};
    if (reload_pending) begin
      extract_kind = EXTRACT_RELOAD;
    end else if (remark_pending) begin
      extract_kind  = EXTRACT_REMARK;
      extract_epoch = ~epoch;
      extract_batch = {1'b0, retired_tag};
    end
  end

  assign extract_shift  = active_shift;
  assign extract_mask   = active_mask;
  assign extract_filter = active_filter;
  assign extract_valid  = !extract_busy && !sort_in_reset
                          && (reload_pending || remark_pending || swap_pending);
  assign extract_issue  = extract_valid && extract_ready;

  // acknowledgements carry the tag the command was issued with
  logic [1:0] ack_match;
  logic       ack_complete;

  for (genvar link = 0; link < 2; link++) begin : g_ack_match
    assign ack_match[link] = ack_valid[link] && extract_busy && !sort_in_reset
                             && ack_batch[link][14:0] == extract_tag;
  end

  assign ack_complete = extract_busy && (extract_acked | ack_match) == 2'b11;

  // bin command
  logic load_issue, clear_issue, bin_issue;

  assign load_issue  = load_pending && !bin_in_reset && !bin_request && !bin_busy;
  assign clear_issue = ctrl_clear_pending && !load_pending && !loading && !reloading && !reload_pending
                       && !remark_pending && !extract_busy && !bin_in_reset && !bin_request && !bin_busy;
  assign bin_valid   = bin_request && !bin_in_reset;
  assign bin_issue   = bin_valid && bin_ready;

  logic [15:0] request_first, request_count;

  assign bin_kind    = bin_request_kind;
  assign bin_epoch   = bin_request_kind == BIN_LOAD ? epoch : ~epoch;
  assign bin_recover = state == SEALING || seal_unknown;
  assign bin_batch   = retired_number;
  assign bin_first   = request_first;
  assign bin_count   = request_count;

  logic done_match;
  assign done_match = done_valid && bin_busy && !bin_in_reset && done_kind == bin_request_kind;

  // seal
  logic [BANKS-1:0] seal_match;
  logic             seal_complete;

  always_comb
    for (int bank = 0; bank < BANKS; bank++)
      seal_match[bank] = seal_valid[bank] && !bin_in_reset && state == SEALING
                         && seal_batch[bank] == retired_tag;

  assign seal_complete = state == SEALING && !sort_in_reset && !bin_in_reset
                         && (bank_sealed | seal_match) == '1 && sort_acked
                         && !remark_pending && !swap_pending && !reload_pending && !extract_busy
                         && !load_pending && !loading;

  always_ff @(posedge clk or posedge rst)
    if (rst) error_seal_active <= 1'b0;
    else
      for (int bank = 0; bank < BANKS; bank++)
        if (seal_valid[bank] && seal_batch[bank] == active_tag) error_seal_active <= 1'b1;

  // microsecond tick for the pause time
  localparam int CTRL_CYCLES_PER_US = 50;

  logic [5:0] us_count;
  logic       us_tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) us_count <= '0;
    else     us_count <= us_tick ? '0 : us_count + 1'b1;

  assign us_tick = us_count == 6'(CTRL_CYCLES_PER_US - 1);

  // state machine
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state              <= CLEARING;
      active_number      <= 16'd1;
      retired_number     <= 16'd0;
      retired_valid      <= 1'b0;
      seal_lost          <= 1'b0;
      seal_unknown       <= 1'b1;
      reload_pending     <= 1'b1;
      remark_pending     <= 1'b1;
      swap_pending       <= 1'b0;
      reloading          <= 1'b1;
      extract_busy       <= 1'b0;
      extract_issued     <= EXTRACT_RELOAD;
      extract_acked      <= '0;
      extract_tag        <= '0;
      sort_acked         <= 1'b0;
      load_pending       <= 1'b1;
      loading            <= 1'b0;
      ctrl_clear_pending <= 1'b1;
      bin_request        <= 1'b0;
      bin_busy           <= 1'b0;
      bin_request_kind   <= BIN_LOAD;
      request_first      <= '0;
      request_count      <= '0;
      bin_before         <= 1'b1;
      bank_sealed        <= '0;
      retired_shift      <= '0;
      retired_mask       <= '0;
      retired_filter     <= '0;
      retired_flags      <= '0;
      retired_table_lost <= 1'b0;
      retired_link       <= '0;
      retired_pause      <= '0;
      retired_pause_saturated <= '0;
      retired_count_saturated <= '0;
      retired_sum_saturated   <= '0;
    end else begin
      bin_before  <= bin_in_reset;

      // extract commands and acknowledgements
      if (extract_issue) begin
        extract_busy   <= 1'b1;
        extract_issued <= extract_kind;
        extract_tag    <= extract_batch[14:0];
        extract_acked  <= '0;
        if (reload_pending)      reload_pending <= 1'b0;
        else if (remark_pending) remark_pending <= 1'b0;
        else                     swap_pending   <= 1'b0;
      end

      for (int link = 0; link < 2; link++)
        if (ack_match[link]) begin
          extract_acked[link] <= 1'b1;
          if (extract_issued == EXTRACT_SWAP) retired_link[link] <= ack_record[link];
        end

      if (ack_complete) begin
        extract_busy <= 1'b0;
        if (extract_issued == EXTRACT_RELOAD && !reload_pending) reloading <= 1'b0;
        if (state == SEALING && extract_issued != EXTRACT_RELOAD && !remark_pending && !swap_pending)
          sort_acked <= 1'b1;
      end

      // bin commands and completions
      if (load_issue) begin
        bin_request      <= 1'b1;
        bin_request_kind <= BIN_LOAD;
        load_pending     <= 1'b0;
        loading          <= 1'b1;
      end else if (clear_issue) begin
        bin_request        <= 1'b1;
        bin_request_kind   <= BIN_CLEAR;
        ctrl_clear_pending <= 1'b0;
      end

      if (bin_issue) begin
        bin_request <= 1'b0;
        bin_busy    <= 1'b1;
      end

      if (done_match) begin
        bin_busy <= 1'b0;
        if (done_kind == BIN_CLEAR) seal_unknown <= 1'b0;
        case (done_kind)
          BIN_READ:       if (state == READING) state <= SEALED;
          BIN_READ_CLEAR: if (state == READ_CLEARING) begin
                            state <= CLEAN;
                            if (done_abandoned) retired_table_lost <= 1'b1;
                          end
          BIN_CLEAR:      if (state == CLEARING && !load_pending && !loading) state <= CLEAN;
          default: begin
            loading <= 1'b0;
            if (state == CLEARING && !ctrl_clear_pending) state <= CLEAN;
          end
        endcase
      end

      // seal reports
      for (int bank = 0; bank < BANKS; bank++)
        if (seal_match[bank]) begin
          bank_sealed[bank]             <= 1'b1;
          retired_count_saturated[bank] <= seal_count_saturated[bank];
          retired_sum_saturated[bank]   <= seal_sum_saturated[bank];
        end

      if (seal_complete) begin
        state     <= state_t'(seal_lost ? CLEAN : SEALED);
        seal_lost <= 1'b0;
      end

      // host commands
      if (accept_swap) begin
        state          <= SEALING;
        swap_pending   <= 1'b1;
        sort_acked     <= 1'b0;
        bank_sealed    <= '0;
        active_number  <= active_number + 16'd1;
        retired_number <= active_number;
        retired_valid  <= 1'b1;
        retired_shift  <= active_shift;
        retired_mask   <= active_mask;
        retired_filter <= active_filter;
        retired_flags  <= active_flags | {link_lost, 3'b000};
        retired_table_lost      <= 1'b0;
        retired_link            <= '0;
        retired_pause           <= active_pause;
        retired_pause_saturated <= active_pause_saturated;
        retired_count_saturated <= '0;
        retired_sum_saturated   <= '0;
      end

      if (accept_read || accept_read_clear || accept_clear) begin
        request_first    <= accept_read ? read_first : 16'd0;
        request_count    <= accept_read ? read_count : 16'(BINS);
        bin_request      <= 1'b1;
        bin_request_kind <= accept_read ? BIN_READ : accept_read_clear ? BIN_READ_CLEAR : BIN_CLEAR;
        state            <= state_t'(accept_read ? READING : accept_read_clear ? READ_CLEARING : CLEARING);
      end

      // Sort reset: the extracts lost their epoch and every command in flight.
      // Nothing is issued until the level falls, then RELOAD and, while
      // sealing, REMARK go to both links. The sealing batch's counters restart.
      if (sort_in_reset) begin
        extract_busy   <= 1'b0;
        extract_acked  <= '0;
        reload_pending <= 1'b1;
        reloading      <= 1'b1;
        if (seal_unknown) remark_pending <= 1'b1;
        if (state == SEALING) begin
          swap_pending   <= 1'b0;
          remark_pending <= 1'b1;
          sort_acked     <= 1'b0;
          retired_flags.sort_reset <= 1'b1;
          retired_link   <= '0;
        end
      end

      // Bin reset: the banks clear both tables and wait for LOAD. A sealing
      // batch still seals, so that no old-epoch pair lands in a clean table,
      // but it is lost and ends clean.
      if (bin_in_reset) begin
        bin_request  <= 1'b0;
        bin_busy     <= 1'b0;
        loading      <= 1'b0;
        load_pending <= 1'b1;
      end

      // A ctrl-reset recovery that has not finished its clear cannot tell
      // whether old-epoch pairs are still on their way. The banks are then
      // loaded to drop them, the markers are sent again so that the banks
      // stop dropping, and the clear that the bin reset lost is issued again.
      if (bin_edge) begin
        if (seal_unknown) begin
          remark_pending     <= 1'b1;
          ctrl_clear_pending <= 1'b1;
        end
        if (retired_valid && state != CLEAN) retired_table_lost <= 1'b1;
        if (state == SEALING) begin
          seal_lost   <= 1'b1;
          bank_sealed <= '0;
          if (!swap_pending) begin
            remark_pending <= 1'b1;
            sort_acked     <= 1'b0;
          end
        end else begin
          state <= CLEARING;
        end
      end
    end

  // Active batch contents, kept through a ctrl reset of the core alone. Its
  // reset flags come from edges seen here, outside that reset, so that a sort
  // or bin reset written together with it is still recorded. After a system
  // reset both levels read as in reset and raise no edge.
  logic fresh, system_fresh, sort_seen, bin_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) fresh <= 1'b1;
    else     fresh <= 1'b0;

  always_ff @(posedge clk or posedge rst_system)
    if (rst_system) begin
      epoch                  <= 1'b1;
      active_tag             <= 15'd1;
      active_shift           <= '0;
      active_mask            <= FULL_MASK;
      active_filter          <= FILTER_RESET;
      active_flags           <= '0;
      active_pause           <= '0;
      active_pause_saturated <= '0;
      system_fresh           <= 1'b1;
      sort_seen              <= 1'b1;
      bin_seen               <= 1'b1;
    end else begin
      sort_seen <= sort_in_reset;
      bin_seen  <= bin_in_reset;
      if (sort_in_reset && !sort_seen) active_flags.sort_reset <= 1'b1;
      if (bin_in_reset && !bin_seen)   active_flags.bin_reset  <= 1'b1;

      if (fresh) begin
        if (!system_fresh) active_flags.ctrl_reset <= 1'b1;
      end else begin
        system_fresh <= 1'b0;

        active_flags.link_lost <= active_flags.link_lost | link_lost;

        for (int link = 0; link < 2; link++)
          if (us_tick && link_pause[link]) begin
            if (active_pause[link] != '1) active_pause[link] <= active_pause[link] + 1'b1;
            else                          active_pause_saturated[link] <= 1'b1;
          end

        if (accept_swap) begin
          epoch         <= ~epoch;
          active_tag    <= active_tag + 15'd1;
          active_shift  <= next_shift;
          active_mask   <= next_mask & FULL_MASK;
          active_filter <= next_filter;
          active_flags  <= '0;
          active_flags.link_lost <= link_lost;
          active_pause  <= '0;
          active_pause_saturated <= '0;
        end
      end
    end

  // status and record
  // a lost sealing batch reads as clearing, because it ends clean
  state_t state_code;
  assign state_code  = state_t'(state == SEALING && seal_lost ? CLEARING : state);
  assign status_word = {1'b0, state_code, 12'd0, active_number};

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] link_word(link_record_t r, logic [31:0] pause, logic [2:0] offset);
    case (offset)
      3'd0:    return {16'd0, r.first_seq};
      3'd1:    return {16'd0, r.last_seq};
      3'd2:    return r.frames_accepted;
      3'd3:    return {16'd0, r.frames_dropped};
      3'd4:    return {16'd0, r.crc_errors};
      3'd5:    return {16'd0, r.retrains};
      3'd6:    return {16'd0, r.overflow};
      default: return pause;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0] incomplete;
  logic [7:0] flag_byte;
  logic [1:0][6:0] link_saturated;

  for (genvar link = 0; link < 2; link++) begin : g_link_flags
    assign incomplete[link] = retired_link[link].incomplete || retired_link[link].seq_gap
                              || retired_link[link].frames_dropped != '0 || retired_link[link].crc_errors != '0
                              || retired_link[link].retrains != '0 || retired_flags.link_lost[link]
                              || retired_flags.sort_reset || retired_flags.bin_reset;
    assign link_saturated[link] = {retired_link[link].field_saturated[5], retired_pause_saturated[link],
                                   retired_link[link].field_saturated[4:0]};
  end

  assign flag_byte = {retired_table_lost, retired_flags.ctrl_reset, retired_flags.bin_reset,
                      retired_flags.sort_reset, retired_flags.link_lost, incomplete};

  always_comb begin
    record_word = '0;
    if (retired_valid)
      case (record_index[5:3])
        3'd0:
          case (record_index[2:0])
            3'd0:    record_word = {16'd0, retired_number};
            3'd1:    record_word = {27'd0, retired_shift};
            3'd2:    record_word = {17'd0, retired_mask};
            3'd3:    record_word = {24'd0, flag_byte};
            3'd4:    record_word = {16'd0, VARIANT == VARIANT_SUM ? retired_sum_saturated : 8'd0,
                                    retired_count_saturated};
            3'd5:    record_word = {17'd0, link_saturated[1], 1'b0, link_saturated[0]};
            default: record_word = '0;
          endcase
        3'd1:    record_word = link_word(retired_link[0], retired_pause[0], record_index[2:0]);
        3'd2:    record_word = link_word(retired_link[1], retired_pause[1], record_index[2:0]);
        3'd3:
          case (record_index[2:0])
            3'd0:    record_word = retired_filter.low;
            3'd1:    record_word = retired_filter.high;
            3'd2:    record_word = {30'd0, retired_filter.mode};
            3'd4:    record_word = retired_link[0].removed[31:0];
            3'd5:    record_word = {28'd0, retired_link[0].removed[35:32]};
            3'd6:    record_word = retired_link[1].removed[31:0];
            3'd7:    record_word = {28'd0, retired_link[1].removed[35:32]};
            default: record_word = '0;
          endcase
        default: record_word = '0;
      endcase
  end

endmodule
