// One link's chain from the link port to the collapsed window buffer
module link_path
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT     = VARIANT_COUNT,
  parameter int FRAME_WORDS = 256,
  parameter int WINDOWS     = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         link_valid,
  input  logic [71:0]  link_data,
  output logic         link_credit,
  input  logic         link_lost,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic         cmd_epoch,
  input  logic [4:0]   cmd_shift,
  input  logic [14:0]  cmd_mask,
  input  filter_t      cmd_filter,
  input  logic [15:0]  cmd_batch,
  output logic         ack_valid,
  output logic [15:0]  ack_batch,
  output link_record_t record,
  output logic         overflow,

  output logic [BANKS-1:0] head_owed,
  output logic [1:0]   head_meta,
  output logic [14:0]  marker_tag,
  output logic [BANKS-1:0][payload_bits(VARIANT)-1:0] head_pairs,
  input  logic [BANKS-1:0]                            head_take
);

  localparam int W         = window_size(VARIANT);
  localparam int LANES     = keys_per_beat(VARIANT);
  localparam int ELEMENT   = 1 + bin_bits(VARIANT) + value_bits(VARIANT);
  localparam int SLOT_BITS = slot_bits(VARIANT);
  localparam int PAYLOAD   = payload_bits(VARIANT);

  // link port
  logic        beat_valid, beat_ready, lost;
  logic [1:0]  beat_kind;
  logic [31:0] beat_first, beat_second;

  link_input u_input (
    .clk, .rst,
    .link_valid, .link_data, .link_credit, .link_lost,
    .beat_valid, .beat_kind, .beat_first, .beat_second, .beat_ready,
    .lost, .overflow
  );

  // key extract
  logic                          key_valid, key_marker, key_epoch, key_ready;
  logic                          sent_tag_valid;
  logic [14:0]                   sent_tag;
  logic [LANES-1:0][ELEMENT-1:0] key_elements;

  key_extract #(.VARIANT(VARIANT), .FRAME_WORDS(FRAME_WORDS)) u_extract (
    .clk, .rst,
    .beat_valid, .beat_kind, .beat_first, .beat_second, .beat_ready, .link_lost(lost),
    .cmd_valid, .cmd_kind, .cmd_epoch, .cmd_shift, .cmd_mask, .cmd_filter, .cmd_batch,
    .ack_valid, .ack_batch, .record,
    .out_valid(key_valid), .out_marker(key_marker), .marker_tag(sent_tag), .marker_tag_valid(sent_tag_valid),
    .out_epoch(key_epoch),
    .out_elements(key_elements), .out_ready(key_ready)
  );

  // window assembly
  logic                      window_valid, credit_return;
  logic [1:0]                window_meta;
  logic [W-1:0][ELEMENT-1:0] window_elements;

  window_assembler #(.VARIANT(VARIANT), .CREDITS(WINDOWS)) u_assembler (
    .clk, .rst,
    .in_valid(key_valid), .in_marker(key_marker), .in_epoch(key_epoch),
    .in_elements(key_elements), .in_ready(key_ready),
    .credit_return,
    .out_valid(window_valid), .out_meta(window_meta), .out_elements(window_elements)
  );

  // sort
  logic                      sorted_valid;
  logic [1:0]                sorted_meta;
  logic [W-1:0][ELEMENT-1:0] sorted_elements;

  bitonic_sort #(.VARIANT(VARIANT), .META_BITS(2)) u_sort (
    .clk, .rst,
    .in_valid(window_valid), .in_meta(window_meta), .in_elements(window_elements),
    .out_valid(sorted_valid), .out_meta(sorted_meta), .out_elements(sorted_elements)
  );

  // collapse
  logic                        collapsed_valid;
  logic [1:0]                  collapsed_meta;
  logic [W-1:0][SLOT_BITS-1:0] collapsed_slots;

  run_collapse #(.VARIANT(VARIANT)) u_collapse (
    .clk, .rst,
    .in_valid(sorted_valid), .in_meta(sorted_meta), .in_elements(sorted_elements),
    .out_valid(collapsed_valid), .out_meta(collapsed_meta), .out_slots(collapsed_slots)
  );

  // window buffer, never full because every window in flight holds a credit
  // Each slot is stored with a one-hot mask of the bank it owes an entry to,
  // decoded before the write, so the read ahead below needs no decoder. A
  // marker window owes one entry to every bank, which slot 0 stands for.
  localparam int PTR_BITS = $clog2(WINDOWS);

  logic [W-1:0][BANKS-1:0] collapsed_owed;
  logic [W-1:0][PAYLOAD-1:0] collapsed_payload;

  // True when no two bits are set, as a tree, because a borrow chain here
  // sits between the window buffer read and the read-ahead registers
  function automatic logic at_most_one(logic [W-1:0] bits);
    logic [W-1:0] any, many;
    any  = bits;
    many = '0;
    for (int width = W; width > 1; width = width / 2)
      for (int i = 0; i < width / 2; i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i]  = any[2*i] | any[2*i+1];
      end
    return !many[0];
  endfunction

  for (genvar i = 0; i < W; i++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;
    assign slot                 = collapsed_slots[i];
    assign collapsed_payload[i] = slot[PAYLOAD-1:0];
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign collapsed_owed[i][bank] = collapsed_meta[1] ? i == 0
                                     : slot[SLOT_BITS-1] && slot[SLOT_BITS-2 -: BANK_BITS] == BANK_BITS'(bank);
    end
  end

  logic [W*(BANKS+PAYLOAD)+1:0] buffer [WINDOWS];
  logic [PTR_BITS:0]            write_ptr, read_ptr;
  logic                         buffer_ready;

  always_ff @(posedge clk)
    if (collapsed_valid) buffer[write_ptr[PTR_BITS-1:0]] <= {collapsed_meta, collapsed_owed, collapsed_payload};

  // The next window is read ahead into registers together with its per-bank
  // pending masks.
  logic [1:0]                 read_meta;
  logic [W-1:0][BANKS-1:0]    read_owed;
  logic [W-1:0][PAYLOAD-1:0]  read_slots;
  logic [BANKS-1:0][W-1:0]    read_pending;

  logic                       next_valid, head_valid;
  logic [1:0]                 next_meta;
  logic [W-1:0][PAYLOAD-1:0]  next_slots;
  logic [W-1:0][PAYLOAD-1:0]  head_slots;
  logic [BANKS-1:0][W-1:0]    next_pending, next_first, head_pending, head_first;
  logic [BANKS-1:0]           next_clear, head_clear, next_last, head_last;

  assign {read_meta, read_owed, read_slots} = buffer[read_ptr[PTR_BITS-1:0]];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pending
    for (genvar i = 0; i < W; i++) begin : g_slot
      assign read_pending[bank][i] = read_owed[i][bank];
    end
  end

  // The head is idle when every bank has been served (or it holds no window),
  // and it then loads whatever the read-ahead registers hold. Both flags are
  // kept in registers of their own, so the wide enables of the next and head
  // registers start at a flip-flop. An invalid window loads as all clear.
  logic                    head_idle, next_free, load_next;
  logic [BANKS-1:0]        last_after, clear_after;
  logic [BANKS-1:0][W-1:0] remaining, following;
  logic                    next_valid_after, head_idle_after;

  assign buffer_ready = write_ptr != read_ptr;
  assign load_next    = next_free && buffer_ready;

  always_ff @(posedge clk)
    if (next_free) begin
      next_meta    <= read_meta;
      next_slots   <= read_slots;
      next_pending <= read_pending;
      for (int bank = 0; bank < BANKS; bank++) begin
        next_clear[bank] <= read_pending[bank] == '0;
        next_last[bank]  <= at_most_one(read_pending[bank]);
      end
    end

  always_ff @(posedge clk)
    if (head_idle) {head_meta, head_slots} <= {next_meta, next_slots};

  // Each take retires the lowest pending pair of that bank, which is kept
  // one-hot in a register of its own. The first pair is found as the head
  // loads, to keep the borrow chain off the window buffer read. Whether that
  // pair is the bank's last is a register too (head_last), found one take
  // ahead, so a take reaches the idle flag through the eight-bank AND alone.
  always_comb
    for (int bank = 0; bank < BANKS; bank++) begin
      next_first[bank]  = next_pending[bank] & ~(next_pending[bank] - 1'b1);
      remaining[bank]   = head_pending[bank] & ~head_first[bank];
      following[bank]   = remaining[bank] & ~(remaining[bank] - 1'b1);
      last_after[bank]  = at_most_one(remaining[bank]);
      clear_after[bank] = head_clear[bank] || (head_take[bank] && head_last[bank]);
    end

  assign next_valid_after = next_free ? buffer_ready : next_valid;
  assign head_idle_after  = head_idle ? !next_valid || next_clear == '1 : clear_after == '1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_pending <= '0;
      head_first   <= '0;
      head_clear   <= '1;
      head_last    <= '1;
    end else if (head_idle) begin
      head_pending <= next_valid ? next_pending : '0;
      head_first   <= next_valid ? next_first : '0;
      head_clear   <= next_valid ? next_clear : '1;
      head_last    <= next_valid ? next_last : '1;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        if (head_take[bank]) begin
          head_pending[bank] <= remaining[bank];
          head_first[bank]   <= following[bank];
          head_last[bank]    <= last_after[bank];
        end
      head_clear <= clear_after;
    end

  assign head_owed = ~head_clear;

  // Each bank's pair is selected from the head registers and registered
  // every cycle. The distributor stores a taken pair from this register a
  // cycle later, so only one payload a bank reaches it instead of the whole
  // window and its masks.
  logic [BANKS-1:0][PAYLOAD-1:0] first_slots;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
    logic [PAYLOAD-1:0] chosen;

    always_comb begin
      chosen = '0;
      for (int i = 0; i < W; i++)
        if (head_first[bank][i]) chosen = chosen | head_slots[i];
    end

    assign first_slots[bank] = chosen;
  end

  always_ff @(posedge clk)
    head_pairs <= first_slots;

  // Marker tags wait here in the order of their marker windows. A stalled
  // path can hold nine markers, so the queue has nine entries and its
  // pointers wrap at nine.
  localparam int TAGS = 9;

  typedef logic [$clog2(TAGS)-1:0] tag_index_t;

  logic [14:0] tag_store [TAGS];
  tag_index_t  tag_write, tag_read;

  function automatic tag_index_t tag_next(tag_index_t index);
    return index == tag_index_t'(TAGS - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk)
    if (sent_tag_valid) tag_store[tag_write] <= sent_tag;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_write <= '0;
      tag_read  <= '0;
    end else begin
      if (sent_tag_valid)                          tag_write <= tag_next(tag_write);
      if (head_valid && head_idle && head_meta[1]) tag_read  <= tag_next(tag_read);
    end

  assign marker_tag = tag_store[tag_read];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      next_valid    <= 1'b0;
      head_valid    <= 1'b0;
      head_idle     <= 1'b1;
      next_free     <= 1'b1;
      credit_return <= 1'b0;
    end else begin
      if (collapsed_valid) write_ptr <= write_ptr + 1'b1;
      if (load_next)       read_ptr  <= read_ptr + 1'b1;
      next_valid    <= next_valid_after;
      if (head_idle) head_valid <= next_valid;
      head_idle     <= head_idle_after;
      next_free     <= !next_valid_after || head_idle_after;
      credit_return <= head_valid && head_idle;
    end

endmodule
