// Assertions and probes on internal signals of the RTL, bound into the top-level testbench
`timescale 1ns / 1ps

// The synthesized netlist has no hierarchy for these paths, so its runs get an
// empty module under the same name.
`ifndef NETLIST_VARIANT

// The link FIFO counts a commit offered in the first write cycle after its
// reset, while wr_ready is still low, and the read side then gets a frame of
// stale words. A hold from the read side can pull wr_ready low under a commit
// that is already on its way. The write side is then in reset and drops the
// commit with the rest of the frame, so that one case is allowed.
module link_commit_check #(
  parameter string LINK = ""
) (
  input logic clk,
  input logic write_reset,
  input logic commit,
  input logic ready
);

  longint cycles = 0;
  int     failures = 0;
  logic   ready_before = 1'b0;

  always @(posedge clk) begin
    cycles++;
    if (commit === 1'b1 && ready !== 1'b1 && !(ready_before === 1'b1 && write_reset === 1'b1)) begin
      failures++;
      if (failures <= 4)
        $fdisplay(tb_top.observed_fd, "error link %s commit offered to the link FIFO with wr_ready low at %0t",
                  LINK, $time);
    end
    ready_before = ready;
  end

  final begin
    if (cycles == 0)
      $fdisplay(tb_top.observed_fd, "error link %s commit check never saw a link clock edge", LINK);
    $fflush(tb_top.observed_fd);
    $display("link %s commit check: %0d link cycles, %0d commits without wr_ready", LINK, cycles, failures);
  end

endmodule

// Markers made by key extract and not yet retired at the head of the link
// path. Each one holds an entry of the path's tag queue, and a marker beyond
// the queue's size would overwrite the oldest tag.
module marker_count_check #(
  parameter string LINK = ""
) (
  input logic clk,
  input logic rst,
  input logic made,
  input logic retired,
  input int   tags
);

  longint cycles = 0;
  int     in_flight = 0;
  int     most = 0;
  int     failures = 0;

  always @(posedge clk) begin
    cycles++;
    if (rst !== 1'b0) in_flight = 0;
    else begin
      in_flight += int'(made === 1'b1) - int'(retired === 1'b1);
      if (in_flight > most) most = in_flight;
      if (in_flight < 0 || in_flight > tags) begin
        failures++;
        if (failures <= 4)
          $fdisplay(tb_top.observed_fd, "error link %s marker count %0d is outside 0 to %0d (tag queue size) at %0t",
                    LINK, in_flight, tags, $time);
      end
    end
  end

  final begin
    if (cycles == 0)
      $fdisplay(tb_top.observed_fd, "error link %s marker check never saw a sort clock edge", LINK);
    $fflush(tb_top.observed_fd);
    $display("link %s marker check: at most %0d of %0d markers in flight", LINK, most, tags);
  end

endmodule

// Markers on their way to the banks, per link and bank. A marker is counted
// from key extract until its bank FIFO write (sort side) and from there until
// the bank pops it (bank side). A sort reset flushes both parts and a bank's
// reset its own bank side. At every rise of the bin reset the counts are
// written to the log, because the sort side survives that reset and reaches
// banks that have just been cleared.
module marker_flight_probe (
  input logic             clk_sort,
  input logic             rst_sort,
  input logic             rst_bin,
  input logic [1:0]       made,
  input logic [1:0]       made_epoch,
  input logic [7:0]       write_en,
  input logic [7:0]       write_marker,
  input logic [7:0]       write_link,
  input logic [7:0]       bank_clk,
  input logic [7:0]       bank_rst,
  input logic [7:0]       pop_marker,
  input logic [7:0]       pop_link,
  input logic [7:0]       pop_epoch,
  input logic [7:0]       pop_duplicate,
  input logic [7:0][14:0] pop_tag,
  input logic             ctrl_recovering
);

  int sort_side [2][8];
  int bank_side [2][8];

  initial
    for (int l = 0; l < 2; l++)
      for (int b = 0; b < 8; b++) begin
        sort_side[l][b] = 0;
        bank_side[l][b] = 0;
      end

  always @(posedge clk_sort)
    if (rst_sort !== 1'b0) begin
      for (int l = 0; l < 2; l++)
        for (int b = 0; b < 8; b++) begin
          sort_side[l][b] = 0;
          bank_side[l][b] = 0;
        end
    end else begin
      for (int l = 0; l < 2; l++)
        if (made[l] === 1'b1) begin
          for (int b = 0; b < 8; b++) sort_side[l][b]++;
          $fdisplay(tb_top.observed_fd, "marker made %s %0d %0t", l == 0 ? "a" : "b", made_epoch[l], $time);
        end
      for (int b = 0; b < 8; b++)
        if (write_en[b] === 1'b1 && write_marker[b] === 1'b1) begin
          sort_side[write_link[b]][b]--;
          bank_side[write_link[b]][b]++;
        end
    end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    always @(posedge bank_clk[b])
      if (bank_rst[b] !== 1'b0) begin
        bank_side[0][b] = 0;
        bank_side[1][b] = 0;
      end else if (pop_marker[b] === 1'b1) begin
        bank_side[pop_link[b]][b]--;
        $fdisplay(tb_top.observed_fd, "marker pop %0d %s %0d %04h %0d %0t", b, pop_link[b] ? "b" : "a",
                  pop_epoch[b], pop_tag[b], pop_duplicate[b], $time);
      end
  end

  always @(posedge rst_bin) begin
    string counts;
    counts = "";
    for (int l = 0; l < 2; l++) begin
      counts = {counts, l == 0 ? " a sort" : " b sort"};
      for (int b = 0; b < 8; b++) counts = {counts, $sformatf(" %0d", sort_side[l][b])};
      counts = {counts, " bank"};
      for (int b = 0; b < 8; b++) counts = {counts, $sformatf(" %0d", bank_side[l][b])};
    end
    $fdisplay(tb_top.observed_fd, "markers bin_reset %0t recovering %0d%s", $time, ctrl_recovering === 1'b1, counts);
  end

endmodule

// Every frame as key extract takes it: its sequence number, the batch tag and
// epoch in force at its head, and how many of its keys (SUM records) the
// filter removed. One line a frame, written after its last payload beat.
module extract_frame_probe #(
  parameter string LINK = ""
) (
  input logic        clk,
  input logic        rst,
  input logic        take_head,
  input logic        take_payload,
  input logic [15:0] seq,
  input logic [14:0] tag,
  input logic        epoch,
  input logic [1:0]  removed
);

  bit          open = 1'b0;
  int          beats;
  int          count;
  logic [15:0] frame_seq;
  logic [14:0] frame_tag;
  logic        frame_epoch;

  always @(posedge clk)
    if (rst !== 1'b0) open = 1'b0;
    else if (take_head === 1'b1) begin
      open        = 1'b1;
      beats       = 0;
      count       = 0;
      frame_seq   = seq;
      frame_tag   = tag;
      frame_epoch = epoch;
    end else if (take_payload === 1'b1 && open) begin
      for (int lane = 0; lane < (tb_top.VARIANT == 1 ? 1 : 2); lane++) count += int'(removed[lane] === 1'b1);
      beats++;
      if (beats == tb_top.FRAME_WORDS / 2 - 1) begin
        $fdisplay(tb_top.observed_fd, "extract %s %04h %04h %0d %0d %0t", LINK, frame_seq, frame_tag,
                  frame_epoch, count, $time);
        open = 1'b0;
      end
    end

endmodule

// Pairs that leave the distributor's lane queues and never reach their bank
// FIFO, and writes that a bank FIFO accepts while either of its sides is in
// reset. A pair sent in cycle t is held in a register in t + 1 and in t + 2,
// and the FIFO writes it at the end of t + 2. COUNT holds it in the arbiter's
// register and the FIFO's write register, SUM in the write stage's copies
// (seen as write_valid) and the write register. The sends before a cycle that
// are in neither register nor among the accepted writes have been lost. A
// reset may lose up to four pairs a bank in both variants, counted from a rise
// of the sort or bin reset until every bank FIFO has been out of reset on both
// sides for 16 sort cycles. Outside those stretches no pair may be lost.
module bank_write_check #(
  parameter int MOST_LOST = 4
) (
  input logic       clk,
  input logic       rst_sort,
  input logic       rst_bin,
  input logic [7:0] send,
  input logic [7:0] first_register,
  input logic [7:0] second_register,
  input logic [7:0] accept,
  input logic [7:0] write_side_reset,
  input logic [7:0] read_side_reset
);

  longint cycles = 0;
  int     failures = 0;
  bit     in_reset = 1'b1, power_up = 1'b1;
  int     quiet = 0;
  longint started = 0;
  int     sent [8], accepted [8], lost [8], lost_in_reset [8], written_in_row [8], row_at_reset [8];
  int     resets = 0, most_lost = 0;

  initial
    for (int b = 0; b < 8; b++) begin
      sent[b]           = 0;
      accepted[b]       = 0;
      lost[b]           = 0;
      lost_in_reset[b]  = 0;
      written_in_row[b] = 0;
      row_at_reset[b]   = 0;
    end

  task automatic fail(string text);
    failures++;
    if (failures <= 8) $fdisplay(tb_top.observed_fd, "error bank FIFO write %s at %0t", text, $time);
  endtask

  always @(posedge clk) begin
    bit resetting;
    cycles++;
    resetting = rst_sort !== 1'b0 || rst_bin !== 1'b0 || write_side_reset != 8'h00 || read_side_reset != 8'h00;

    if (!in_reset && (rst_sort !== 1'b0 || rst_bin !== 1'b0)) begin
      in_reset = 1'b1;
      started  = $time;
      for (int b = 0; b < 8; b++) begin
        lost_in_reset[b] = 0;
        row_at_reset[b]  = written_in_row[b];
      end
    end

    for (int b = 0; b < 8; b++) begin
      int now_lost;
      now_lost = sent[b] - accepted[b] - int'(first_register[b] === 1'b1) - int'(second_register[b] === 1'b1)
               - lost[b];
      if (now_lost != 0) begin
        lost[b] += now_lost;
        if (in_reset) lost_in_reset[b] += now_lost;
        else          fail($sformatf("bank %0d lost %0d pairs outside a reset", b, now_lost));
      end
      if (accept[b] === 1'b1 && (write_side_reset[b] !== 1'b0 || read_side_reset[b] !== 1'b0))
        fail($sformatf("bank %0d accepted a write while its FIFO is in reset", b));
      sent[b]     += int'(send[b] === 1'b1);
      accepted[b] += int'(accept[b] === 1'b1);
      written_in_row[b] = accept[b] === 1'b1 ? written_in_row[b] + 1 : 0;
    end

    quiet = resetting ? 0 : quiet + 1;
    if (in_reset && quiet == 16) begin
      string counts;
      in_reset = 1'b0;
      counts   = "";
      for (int b = 0; b < 8; b++) begin
        counts = {counts, $sformatf(" %0d/%0d", lost_in_reset[b], row_at_reset[b])};
        if (lost_in_reset[b] > most_lost) most_lost = lost_in_reset[b];
        if (lost_in_reset[b] > MOST_LOST)
          fail($sformatf("bank %0d lost %0d pairs in the reset from %0t, more than %0d", b, lost_in_reset[b], started,
                         MOST_LOST));
      end
      if (!power_up) begin
        resets++;
        $fdisplay(tb_top.observed_fd, "note bank FIFO writes in the reset from %0t, pairs lost/cycles written in a row before it, banks 0 to 7:%s",
                  started, counts);
      end
      power_up = 1'b0;
    end
  end

  final begin
    if (cycles == 0) $fdisplay(tb_top.observed_fd, "error bank FIFO write check never saw a sort clock edge");
    $fflush(tb_top.observed_fd);
    $display("bank FIFO write check: %0d resets after power-up, at most %0d pairs lost a bank in one, %0d failures",
             resets, most_lost, failures);
  end

endmodule

module design_checks #(
  parameter int VARIANT = 0
);

  `define LINK_FIFO(link) tb_top.dut.u_shell.u_link_``link.u_logic.u_fifo
  `define LINK_PATH(link) tb_top.dut.u_core.u_sort.u_path_``link

  // link FIFO commits, both links
  link_commit_check #(.LINK("a")) u_commit_a (
    .clk         (`LINK_FIFO(a).wr_clk),
    .write_reset (`LINK_FIFO(a).wr_side_rst),
    .commit      (`LINK_FIFO(a).commit),
    .ready       (`LINK_FIFO(a).wr_ready)
  );

  link_commit_check #(.LINK("b")) u_commit_b (
    .clk         (`LINK_FIFO(b).wr_clk),
    .write_reset (`LINK_FIFO(b).wr_side_rst),
    .commit      (`LINK_FIFO(b).commit),
    .ready       (`LINK_FIFO(b).wr_ready)
  );

  // markers in flight against the tag queue, both links
  marker_count_check #(.LINK("a")) u_markers_a (
    .clk     (`LINK_PATH(a).clk),
    .rst     (`LINK_PATH(a).rst),
    .made    (`LINK_PATH(a).u_extract.made_marker),
    .retired (`LINK_PATH(a).head_valid && `LINK_PATH(a).head_idle && `LINK_PATH(a).head_meta[1]),
    .tags    (`LINK_PATH(a).TAGS)
  );

  marker_count_check #(.LINK("b")) u_markers_b (
    .clk     (`LINK_PATH(b).clk),
    .rst     (`LINK_PATH(b).rst),
    .made    (`LINK_PATH(b).u_extract.made_marker),
    .retired (`LINK_PATH(b).head_valid && `LINK_PATH(b).head_idle && `LINK_PATH(b).head_meta[1]),
    .tags    (`LINK_PATH(b).TAGS)
  );

  // frames and markers at key extract, both links
  `define EXTRACT(link) `LINK_PATH(link).u_extract

  extract_frame_probe #(.LINK("a")) u_frames_a (
    .clk          (`LINK_PATH(a).clk),
    .rst          (`LINK_PATH(a).rst),
    .take_head    (`EXTRACT(a).take_head),
    .take_payload (`EXTRACT(a).take_payload),
    .seq          (`EXTRACT(a).in_first[15:0]),
    .tag          (`EXTRACT(a).batch_tag),
    .epoch        (`EXTRACT(a).epoch),
    .removed      (2'(`EXTRACT(a).removed))
  );

  extract_frame_probe #(.LINK("b")) u_frames_b (
    .clk          (`LINK_PATH(b).clk),
    .rst          (`LINK_PATH(b).rst),
    .take_head    (`EXTRACT(b).take_head),
    .take_payload (`EXTRACT(b).take_payload),
    .seq          (`EXTRACT(b).in_first[15:0]),
    .tag          (`EXTRACT(b).batch_tag),
    .epoch        (`EXTRACT(b).epoch),
    .removed      (2'(`EXTRACT(b).removed))
  );

  // markers on their way to the banks
  `define SORT tb_top.dut.u_core.u_sort
  `define BANK(b) tb_top.dut.u_core.g_bank[b].u_bank

  localparam int MARKER_BIT = gisors_pkg::pair_bits(VARIANT) - 1;

  logic [7:0]       write_marker, write_link, bank_clk, bank_rst;
  logic [7:0]       pop_marker, pop_link, pop_epoch, pop_duplicate;
  logic [7:0][14:0] pop_tag;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign write_marker[b]  = `SORT.fifo_wr_data[b][MARKER_BIT];
    assign write_link[b]    = `SORT.fifo_wr_data[b][MARKER_BIT - 2];
    assign bank_clk[b]      = `BANK(b).clk_bin;
    assign bank_rst[b]      = `BANK(b).rst_bin;
    assign pop_marker[b]    = `BANK(b).p_valid && `BANK(b).p_marker && `BANK(b).p_take;
    assign pop_link[b]      = `BANK(b).p_link;
    assign pop_epoch[b]     = `BANK(b).p_epoch;
    assign pop_duplicate[b] = `BANK(b).marker_duplicate;
    assign pop_tag[b]       = `BANK(b).p_batch;
  end

  marker_flight_probe u_flight (
    .clk_sort        (`SORT.clk_sort),
    .rst_sort        (`SORT.rst_sort),
    .rst_bin         (`SORT.rst_bin),
    .made            ({`EXTRACT(b).made_marker, `EXTRACT(a).made_marker}),
    .made_epoch      ({`EXTRACT(b).made_epoch, `EXTRACT(a).made_epoch}),
    .write_en        (`SORT.fifo_wr_en),
    .write_marker    (write_marker),
    .write_link      (write_link),
    .bank_clk        (bank_clk),
    .bank_rst        (bank_rst),
    .pop_marker      (pop_marker),
    .pop_link        (pop_link),
    .pop_epoch       (pop_epoch),
    .pop_duplicate   (pop_duplicate),
    .pop_tag         (pop_tag),
    .ctrl_recovering (tb_top.dut.u_core.u_batch.recovering || tb_top.dut.u_core.u_batch.ctrl_clear_pending
                      || tb_top.dut.u_core.u_batch.seal_unknown)
  );

  // bank FIFO writes, lost pairs and writes in reset
  logic [7:0] first_register, second_register, write_accept, write_side_reset, read_side_reset;

  for (genvar b = 0; b < 8; b++) begin : g_write
    if (VARIANT == 0) begin : g_register
      assign first_register[b]  = `SORT.fifo_wr_en[b];
      assign second_register[b] = `SORT.g_bank[b].u_fifo.write_en;
    end else begin : g_stage
      assign first_register[b]  = `SORT.u_distributor.write_valid[b];
      assign second_register[b] = `SORT.fifo_wr_en[b];
    end
    assign write_accept[b]     = `SORT.g_bank[b].u_fifo.u_fifo.wr_accept;
    assign write_side_reset[b] = `SORT.g_bank[b].u_fifo.u_fifo.wr_side_rst;
    assign read_side_reset[b]  = `SORT.g_bank[b].u_fifo.u_fifo.rd_side_rst;
  end

  bank_write_check #(.MOST_LOST(4)) u_bank_writes (
    .clk              (`SORT.clk_sort),
    .rst_sort         (`SORT.rst_sort),
    .rst_bin          (`SORT.rst_bin),
    .send             (`SORT.u_distributor.send),
    .first_register   (first_register),
    .second_register  (second_register),
    .accept           (write_accept),
    .write_side_reset (write_side_reset),
    .read_side_reset  (read_side_reset)
  );

  `undef SORT
  `undef BANK
  `undef EXTRACT

  `undef LINK_FIFO
  `undef LINK_PATH

endmodule

`else

module design_checks #(
  parameter int VARIANT = 0
);

  initial $display("design checks: not run on a netlist");

endmodule

`endif

// Only one top is kept by Verilator, so the checks are bound into the bench there.
`ifdef VERILATOR
bind tb_top design_checks #(.VARIANT(VARIANT)) u_design_checks ();
`endif
