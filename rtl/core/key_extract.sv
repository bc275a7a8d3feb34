// Turns one link's beats into bin-mapped elements and keeps the link's record
// for the epoch in force. A SWAP waits for the end of the current frame (it
// acts at once between frames), then emits an epoch marker for the old epoch,
// hands the finished record over and loads the new epoch, bin map and range
// filter. Keys that fail the filter leave as invalid elements and are counted
// in the record. After a reset no beat is taken until a RELOAD has loaded the
// epoch, map and filter.
module key_extract
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT     = VARIANT_COUNT,
  parameter int FRAME_WORDS = 256
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [31:0] beat_first,
  input  logic [31:0] beat_second,
  output logic        beat_ready,
  input  logic        link_lost,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic        cmd_epoch,
  input  logic [4:0]  cmd_shift,
  input  logic [14:0] cmd_mask,
  input  filter_t     cmd_filter,
  input  logic [15:0] cmd_batch,
  output logic        ack_valid,
  output logic [15:0] ack_batch,
  output link_record_t record,

  output logic        out_valid,
  output logic        out_marker,
  output logic [14:0] marker_tag,
  output logic        marker_tag_valid,
  output logic        out_epoch,
  output logic [keys_per_beat(VARIANT)-1:0][1+bin_bits(VARIANT)+value_bits(VARIANT)-1:0] out_elements,
  input  logic        out_ready
);

  localparam int LANES       = keys_per_beat(VARIANT);
  localparam int BIN_BITS    = bin_bits(VARIANT);
  localparam int ELEMENT     = 1 + BIN_BITS + value_bits(VARIANT);
  localparam int FRAME_BEATS = FRAME_WORDS / 2;

  // bin map and filter in force
  logic        loaded;
  logic        epoch;
  logic [4:0]  shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] mask;  // SUM uses the low 13 bits
  /* verilator lint_on UNUSEDSIGNAL */
  filter_t     filter;

  // pending command
  logic        pending;
  logic [1:0]  pending_kind;
  logic        pending_epoch;
  logic [4:0]  pending_shift;
  logic [14:0] pending_mask;
  filter_t     pending_filter;
  logic [15:0] pending_batch;

  // frame tracking
  logic                         in_frame;
  logic [$clog2(FRAME_BEATS):0] payload_count;

  // record of the open epoch
  link_record_t open;
  logic         lost_seen;
  logic [15:0]  previous_seq;
  logic         previous_valid;

  // Beats pass a two-entry input buffer, so the link input's buffer read ends
  // at a register and the bin map shifter starts at one. Its ready comes
  // from a flop.
  logic [1:0]       held_valid;
  logic [1:0][65:0] held_beat;
  logic             in_valid, accept;
  logic [1:0]       in_kind;
  logic [31:0]      in_first, in_second;

  assign beat_ready = !held_valid[1];
  assign accept     = beat_valid && beat_ready;
  assign in_valid   = held_valid[0];
  assign {in_kind, in_first, in_second} = held_beat[0];

  // output skid entry
  logic                          skid_valid, skid_marker, skid_epoch, out_free;
  logic [LANES-1:0][ELEMENT-1:0] skid_elements, made_elements;

  // actions this cycle, and those that finish one or two cycles later
  logic head_seen, swap_seen, hand_seen, remark_seen, settling, take_open;
  logic can_load, do_swap, do_remark, do_reload, take, take_head, take_payload;

  assign can_load     = !skid_valid;
  assign do_swap      = pending && pending_kind == EXTRACT_SWAP && !in_frame && can_load && !settling;
  assign do_remark    = pending && pending_kind == EXTRACT_REMARK && can_load && !settling;
  assign do_reload    = pending && pending_kind == EXTRACT_RELOAD && !settling;
  assign take         = in_valid && can_load && take_open;
  assign take_head    = take && in_kind == BEAT_HEAD;
  assign take_payload = take && in_kind != BEAT_HEAD;

  // The take waits for a loaded map, for the cycle after a SWAP or REMARK and
  // for a pending command other than a SWAP inside a frame. That condition is
  // formed from the next state and kept in a register, so the take itself
  // is only the beat, the ready and this flag.
  logic       pending_after, in_frame_after, blocked_after;
  logic [1:0] kind_after;

  assign pending_after  = cmd_valid || (pending && !(do_swap || do_remark || do_reload));
  assign kind_after     = cmd_valid ? cmd_kind : pending_kind;
  assign in_frame_after = take_head
                       || (in_frame && !(take_payload && payload_count == ($clog2(FRAME_BEATS)+1)'(FRAME_BEATS - 2)));
  assign blocked_after  = pending_after && !(kind_after == EXTRACT_SWAP && in_frame_after);

  always_ff @(posedge clk or posedge rst)
    if (rst) take_open <= 1'b0;
    else     take_open <= (loaded || do_reload) && !(do_swap || do_remark) && !blocked_after;

  always_ff @(posedge clk or posedge rst)
    if (rst) held_valid <= '0;
    else if (take) held_valid <= {1'b0, held_valid[1] || accept};
    else if (accept) held_valid <= {held_valid[0], 1'b1};

  // An entry that holds no beat is loaded every cycle, so only the head's
  // enable waits for the take.
  always_ff @(posedge clk) begin
    if (take || !held_valid[0])
      held_beat[0] <= held_valid[1] ? held_beat[1] : {beat_kind, beat_first, beat_second};
    if (!held_valid[1])
      held_beat[1] <= {beat_kind, beat_first, beat_second};
  end

  // bin map, with the element's top bit set for a removed key
  function automatic logic [ELEMENT-1:0] element_of(logic removed, logic [31:0] key, logic [31:0] value);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]         shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [BIN_BITS-1:0] bin;
    shifted = key >> shift;
    bin     = shifted[BIN_BITS-1:0] & mask[BIN_BITS-1:0];
    if (VARIANT == VARIANT_SUM)
      return ELEMENT'({removed, bin[BANK_BITS-1:0], bin[BIN_BITS-1:BANK_BITS], value});
    else
      return ELEMENT'({removed, bin[BANK_BITS-1:0], bin[BIN_BITS-1:BANK_BITS]});
  endfunction

  // range filter, each bound as the borrow of one carry chain
  function automatic logic removed_by_filter(logic [31:0] key);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] from_low, to_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        in_range;
    from_low = {1'b0, key} - {1'b0, filter.low};
    to_high  = {1'b0, filter.high} - {1'b0, key};
    in_range = !from_low[32] && !to_high[32];
    return (filter.mode == FILTER_INSIDE && !in_range) || (filter.mode == FILTER_OUTSIDE && in_range);
  endfunction

  // saturating counter steps
  // A field that arrived at 255 has itself saturated, so the total is unknown
  // and the counter saturates too.
  function automatic logic [16:0] add_event(logic [15:0] total, logic [7:0] step);
    logic [16:0] sum = {1'b0, total} + 17'(step);
    return (sum[16] || step == 8'hFF) ? {1'b1, 16'hFFFF} : sum;
  endfunction

  // commands
  // A SWAP or REMARK waits on the assembler's ready, so in its own cycle it
  // only sends the marker. The map, filter and tags are loaded a cycle later
  // from a copy of the command, because a new command can replace it in the
  // same cycle, and the take waits for that cycle. A SWAP hands its record
  // over a cycle later again, and other commands wait until then.
  logic        copy_epoch;
  logic [4:0]  copy_shift;
  logic [14:0] copy_mask;
  filter_t     copy_filter;
  logic [15:0] copy_batch;

  // Both links get every command, so their command registers are equal. They
  // carry keep, because otherwise synthesis merges the two links' copies into
  // one and each extract's SWAP and take loop then crosses the die.
  (* keep *)
  always_ff @(posedge clk)
    {copy_epoch, copy_shift, copy_mask, copy_filter, copy_batch}
      <= {pending_epoch, pending_shift, pending_mask, pending_filter, pending_batch};

  // A ctrl reset soon after a SWAP sends a RELOAD of the same epoch and tag.
  // That RELOAD leaves the waiting SWAP in place, so the frame in progress
  // stays in the old batch and the SWAP's acknowledgement answers the RELOAD.
  // Only the kind and the pending flag are kept. The RELOAD brings the same
  // map and filter, because ctrl changes them only with the tag, so the wide
  // command registers load on every command and their enable stays a flop.
  logic keep_swap;

  assign keep_swap = pending && pending_kind == EXTRACT_SWAP && cmd_kind == EXTRACT_RELOAD
                  && cmd_epoch == pending_epoch && cmd_batch == pending_batch;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending        <= 1'b0;
      pending_kind   <= '0;
      pending_epoch  <= 1'b0;
      pending_shift  <= '0;
      pending_mask   <= '0;
      pending_filter <= '0;
      pending_batch  <= '0;
      loaded         <= 1'b0;
      epoch          <= 1'b0;
      shift          <= '0;
      mask           <= '0;
      filter         <= '0;
      ack_valid      <= 1'b0;
      ack_batch      <= '0;
      settling       <= 1'b0;
      remark_seen    <= 1'b0;
    end else begin
      settling    <= do_swap || do_remark || swap_seen;
      remark_seen <= do_remark;
      ack_valid   <= hand_seen || remark_seen;

      if (do_swap || do_remark || do_reload) pending <= 1'b0;
      if (swap_seen || remark_seen) ack_batch <= copy_batch;
      if (swap_seen) begin
        epoch  <= copy_epoch;
        shift  <= copy_shift;
        mask   <= copy_mask;
        filter <= copy_filter;
      end

      if (do_reload) begin
        ack_valid <= 1'b1;
        ack_batch <= pending_batch;
      end

      if (do_reload) begin
        epoch  <= pending_epoch;
        shift  <= pending_shift;
        mask   <= pending_mask;
        filter <= pending_filter;
      end

      if (do_reload) loaded <= 1'b1;

      // a new command replaces one that has not acted yet
      if (cmd_valid && !keep_swap) begin
        pending      <= 1'b1;
        pending_kind <= cmd_kind;
      end

      if (cmd_valid) begin
        pending_epoch  <= cmd_epoch;
        pending_shift  <= cmd_shift;
        pending_mask   <= cmd_mask;
        pending_filter <= cmd_filter;
        pending_batch  <= cmd_batch;
      end
    end

  // elements and markers
  // A marker carries the tag of the batch it closes, so a bank can tell a resent
  // marker from a new one. SWAP closes the batch loaded before it, and REMARK
  // names its batch. The tag is sent a cycle after its marker (marker_tag_valid)
  // and the link path queues it until the marker window reaches the head, so a
  // second marker sent before the first has left the path keeps its own tag.
  logic [14:0] batch_tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      batch_tag        <= '0;
      marker_tag       <= '0;
      marker_tag_valid <= 1'b0;
    end else begin
      if (swap_seen)        batch_tag <= copy_batch[14:0];
      else if (do_reload)   batch_tag <= pending_batch[14:0];
      if (swap_seen)        marker_tag <= batch_tag;
      else if (remark_seen) marker_tag <= copy_batch[14:0];
      marker_tag_valid <= swap_seen || remark_seen;
    end

  // Output register and a skid entry behind it. Every decision above waits
  // only for the skid entry to be free, a flop of this module, so the
  // assembler's ready reaches the output and skid enables and no further.
  logic made_valid, made_marker, made_epoch;

  assign made_marker = do_swap || do_remark;
  assign made_valid  = made_marker || take_payload;
  assign made_epoch  = do_remark ? ~epoch : epoch;
  assign out_free    = !out_valid || out_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid  <= 1'b0;
      out_marker <= 1'b0;
      out_epoch  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) {out_valid, out_marker, out_epoch} <= {1'b1, skid_marker, skid_epoch};
      else            {out_valid, out_marker, out_epoch} <= {made_valid, made_marker, made_epoch};
      skid_valid <= 1'b0;
    end else if (made_valid) begin
      skid_valid <= 1'b1;
    end

  // Elements are made whenever the skid entry is free, because nothing
  // reads them without a payload beat. The filter judges the beat in the
  // cycle it is taken, so it reaches only the element data and the count
  // registers below, never the take.
  logic [LANES-1:0] removed;

  if (LANES == 2) begin : g_two_keys
    assign removed[0]             = removed_by_filter(in_first);
    assign removed[LANES-1]       = removed_by_filter(in_second);
    assign made_elements[0]       = element_of(removed[0], in_first, '0);
    assign made_elements[LANES-1] = element_of(removed[LANES-1], in_second, '0);
  end else begin : g_record
    assign removed[0]       = removed_by_filter(in_first);
    assign made_elements[0] = element_of(removed[0], in_first, in_second);
  end

  always_ff @(posedge clk) begin
    if (out_free) out_elements <= skid_valid ? skid_elements : made_elements;
    if (!out_free && !skid_valid) {skid_marker, skid_epoch, skid_elements} <= {made_marker, made_epoch, made_elements};
  end

  // frame position
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame      <= 1'b0;
      payload_count <= '0;
    end else if (take_head) begin
      in_frame      <= 1'b1;
      payload_count <= '0;
    end else if (take_payload) begin
      payload_count <= payload_count + 1'b1;
      if (payload_count == ($clog2(FRAME_BEATS)+1)'(FRAME_BEATS - 2)) in_frame <= 1'b0;
    end

  // record
  // A taken head and a SWAP reach the record one cycle later from registers,
  // to keep the take and switch decisions off the enables of the wide record.
  // The removals of a payload beat pass two registers, the pass bits and
  // their sum, before they are added, so that neither the compares nor the
  // adder meet a long route in the same cycle. The last beat before a SWAP is
  // taken two cycles before the SWAP is seen, so the hand-over waits a further
  // cycle (hand_seen) to count its removals, and the acknowledge waits with it.
  logic [15:0]      seq;
  logic [31:0]      head_events;
  logic [16:0]      dropped, crc_errors, retrains, overflow;
  logic             payload_seen;
  logic [LANES-1:0] removed_seen;
  logic [1:0]       removed_now, removed_step;
  logic [36:0]      removed_total;

  always_comb begin
    removed_now = '0;
    for (int lane = 0; lane < LANES; lane++) removed_now = removed_now + 2'(payload_seen && removed_seen[lane]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_seen    <= 1'b0;
      payload_seen <= 1'b0;
      removed_step <= '0;
      swap_seen    <= 1'b0;
      hand_seen    <= 1'b0;
    end else begin
      head_seen    <= take_head;
      payload_seen <= take_payload;
      removed_step <= removed_now;
      swap_seen    <= do_swap;
      hand_seen    <= swap_seen;
    end

  always_ff @(posedge clk)
    {seq, head_events, removed_seen} <= {in_first[15:0], in_second, removed};

  always_comb begin
    removed_total = {1'b0, open.removed} + 37'(removed_step);
    if (removed_total[36]) removed_total = '1;
  end

  assign dropped    = add_event(open.frames_dropped, head_events[31:24]);
  assign crc_errors = add_event(open.crc_errors, head_events[23:16]);
  assign retrains   = add_event(open.retrains, head_events[15:8]);
  assign overflow   = add_event(open.overflow, head_events[7:0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open           <= '0;
      record         <= '0;
      lost_seen      <= 1'b0;
      previous_seq   <= '0;
      previous_valid <= 1'b0;
    end else begin
      lost_seen <= lost_seen | link_lost;

      if (head_seen) begin
        if (!open.any_frame) open.first_seq <= seq;
        open.last_seq  <= seq;
        open.any_frame <= 1'b1;
        if (previous_valid && seq != previous_seq + 16'd1) open.seq_gap <= 1'b1;
        previous_seq   <= seq;
        previous_valid <= 1'b1;

        if (open.frames_accepted != '1) open.frames_accepted <= open.frames_accepted + 1'b1;
        else                            open.field_saturated[0] <= 1'b1;
        open.frames_dropped <= dropped[15:0];
        open.crc_errors     <= crc_errors[15:0];
        open.retrains       <= retrains[15:0];
        open.overflow       <= overflow[15:0];
        if (dropped[16])    open.field_saturated[1] <= 1'b1;
        if (crc_errors[16]) open.field_saturated[2] <= 1'b1;
        if (retrains[16])   open.field_saturated[3] <= 1'b1;
        if (overflow[16])   open.field_saturated[4] <= 1'b1;
      end

      open.removed <= removed_total[35:0];
      if (removed_total[36]) open.field_saturated[5] <= 1'b1;

      // hand over at the switch and start the new epoch's record
      if (hand_seen) begin
        record            <= open;
        record.incomplete <= open.seq_gap | lost_seen | link_lost;
        open              <= '0;
        lost_seen         <= link_lost;
      end
    end

endmodule
