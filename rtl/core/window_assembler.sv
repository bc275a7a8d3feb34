// Packs elements into windows of W and admits each window into the sorter
// against a credit from the window buffer behind the collapse, so the sorter
// and collapse never stall. A marker closes the open window early and then
// travels as a window of its own. When no credit is left the assembler stops
// taking elements, which stops the key extract behind it.
module window_assembler
  import gisors_pkg::*, core_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT,
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic in_marker,
  input  logic in_epoch,
  input  logic [keys_per_beat(VARIANT)-1:0][1+bin_bits(VARIANT)+value_bits(VARIANT)-1:0] in_elements,
  output logic in_ready,

  input  logic credit_return,

  output logic       out_valid,
  output logic [1:0] out_meta,  // {marker, epoch}
  output logic [window_size(VARIANT)-1:0][1+bin_bits(VARIANT)+value_bits(VARIANT)-1:0] out_elements
);

  localparam int W       = window_size(VARIANT);
  localparam int LANES   = keys_per_beat(VARIANT);
  localparam int GROUPS  = W / LANES;
  localparam int ELEMENT = 1 + bin_bits(VARIANT) + value_bits(VARIANT);

  localparam logic [ELEMENT-1:0] EMPTY = {1'b1, {(ELEMENT-1){1'b0}}};

  // open window, filled one group of LANES elements at a time
  // The last group is never stored, because a full window closes as its last
  // group arrives.
  logic [GROUPS-2:0][LANES-1:0][ELEMENT-1:0] open;
  logic [GROUPS-2:0]                         filled;
  logic                                      open_epoch;

  // window waiting for a credit
  logic                             held_valid;
  logic [1:0]                       held_meta;
  logic [W-1:0][ELEMENT-1:0]        held;
  logic [$clog2(CREDITS+1)-1:0]     credits;
  logic                             fire, held_free;

  // The credit return comes from the head, placed far from here, so it is
  // registered once more and counted a cycle late. The two flags below are
  // what the decode of this cycle's count and held window would give, kept
  // in registers so that the close decisions start at a flip-flop.
  logic credit_back, credit_ok, held_free_flag;

  assign fire      = held_valid && credit_ok;
  assign held_free = held_free_flag;

  assign out_valid    = fire;
  assign out_meta     = held_meta;
  assign out_elements = held;

  // Two-entry skid at the input, so the ready seen by the extract is a
  // register and the assembler's decisions stay off the extract's path.
  localparam int ENTRY = 2 + LANES * ELEMENT;

  logic [ENTRY-1:0]              skid [2];
  logic                          skid_write, skid_read;
  logic [1:0]                    skid_count;
  logic                          next_valid, next_epoch;
  logic [LANES-1:0][ELEMENT-1:0] next_elements;
  logic                          consume;

  assign in_ready = skid_count != 2'd2;
  assign {next_epoch, next_elements} = skid[skid_read][ENTRY-2:0];
  assign next_valid = skid_count != 2'd0;

  always_ff @(posedge clk)
    if (in_valid && in_ready) skid[skid_write] <= {in_marker, in_epoch, in_elements};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= '0;
    end else begin
      if (in_valid && in_ready) skid_write <= ~skid_write;
      if (consume)              skid_read  <= ~skid_read;
      if ((in_valid && in_ready) && !consume)      skid_count <= skid_count + 1'b1;
      else if (!(in_valid && in_ready) && consume) skid_count <= skid_count - 1'b1;
    end

  // what the next entry does this cycle
  // The head entry's flags are registers loaded with the next cycle's head
  // (head_marker_next, same_epoch_next below), so these decisions do not wait
  // on the skid's read multiplexer. They are stale only with the skid empty,
  // and every decision is qualified by next_valid.
  logic ends_open, flush, close_full, append, place_marker;
  logic head_marker, head_same;

  assign ends_open    = filled[0] && !head_same;
  assign flush        = next_valid && held_free && ends_open;
  assign place_marker = next_valid && held_free && !filled[0] && head_marker;
  assign close_full   = next_valid && held_free && filled[GROUPS-2] && head_same;
  assign append       = next_valid && !ends_open && !head_marker && !filled[GROUPS-2];
  assign consume      = place_marker || close_full || append;

  // The free group of the open window is written whether or not the entry is
  // appended, so its wide enable does not wait for the close decision. Nothing
  // reads a group past the filled ones.
  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS - 1; g++)
      if (!filled[g] && (g == 0 || filled[g == 0 ? 0 : g-1])) open[g] <= next_elements;

  // next state
  logic [GROUPS-2:0]            filled_next;
  logic                         open_epoch_next, held_valid_next, held_free_next;
  logic [$clog2(CREDITS+1)-1:0] credits_next;
  logic                         read_next, head_marker_next, head_epoch_next, same_epoch_next;
  logic [GROUPS-2:0]            filled_shifted;
  logic [1:0]                   skid_flags [2];
  logic [GROUPS-1:0]            keep_next;

  assign filled_shifted = {filled[GROUPS-3:0], 1'b1};
  assign skid_flags[0]  = skid[0][ENTRY-1 -: 2];
  assign skid_flags[1]  = skid[1][ENTRY-1 -: 2];

  always_comb begin
    filled_next = filled;
    if (append) filled_next = filled_shifted;
    if (flush || close_full) filled_next = '0;
    open_epoch_next = append ? next_epoch : open_epoch;

    held_valid_next = held_valid && !fire;
    if (flush || close_full || place_marker) held_valid_next = 1'b1;

    credits_next = credits;
    if (fire && !credit_back)      credits_next = credits - 1'b1;
    else if (!fire && credit_back) credits_next = credits + 1'b1;

    held_free_next = !held_valid_next || credits_next != '0;

    read_next = skid_read ^ consume;
    if (in_valid && in_ready && skid_write == read_next) {head_marker_next, head_epoch_next} = {in_marker, in_epoch};
    else {head_marker_next, head_epoch_next} = skid_flags[read_next];
    same_epoch_next = !head_marker_next && head_epoch_next == open_epoch_next;
  end

  assign keep_next = {filled_next[GROUPS-2] && same_epoch_next, filled_next};

  always_ff @(posedge clk) begin
    head_marker <= head_marker_next;
    head_same   <= same_epoch_next;
  end

  // The held window loads whenever it is free, and its empty groups are
  // cleared instead. A held window loaded without a close is never valid.
  // Both decisions are formed a cycle early, from the next state and the next
  // skid head, into registers of each group. The held window is placed beside
  // the sorter, and a decision formed here missed the sort clock on the way to
  // its enables.
  for (genvar g = 0; g < GROUPS; g++) begin : g_held
    logic load_group, clear_group;
    logic [LANES-1:0][ELEMENT-1:0] load_data;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        load_group  <= 1'b0;
        clear_group <= 1'b1;
      end else begin
        load_group  <= held_free_next && keep_next[g];
        clear_group <= held_free_next && !keep_next[g];
      end

    if (g < GROUPS - 1) begin : g_open
      assign load_data = open[g];
    end else begin : g_last
      assign load_data = next_elements;
    end

    always_ff @(posedge clk)
      if (clear_group)     held[g*LANES +: LANES] <= {LANES{EMPTY}};
      else if (load_group) held[g*LANES +: LANES] <= load_data;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      filled     <= '0;
      open_epoch <= 1'b0;
      held_valid <= 1'b0;
      held_meta  <= '0;
      credits    <= ($clog2(CREDITS+1))'(CREDITS);
      credit_back    <= 1'b0;
      credit_ok      <= 1'b1;
      held_free_flag <= 1'b1;
    end else begin
      filled     <= filled_next;
      open_epoch <= open_epoch_next;
      held_valid <= held_valid_next;
      credits    <= credits_next;
      credit_back    <= credit_return;
      credit_ok      <= credits_next != '0;
      held_free_flag <= held_free_next;

      if (flush || close_full)
        held_meta <= {1'b0, flush ? open_epoch : next_epoch};
      else if (place_marker)
        held_meta <= {1'b1, next_epoch};
    end

endmodule
