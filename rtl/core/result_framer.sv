// Builds the result payloads in the tx domain. Each read arrives from the
// readout FIFO as a descriptor and its bin values; the framer splits it into
// packets of 320 COUNT or 112 SUM bins, sends each 16-byte header and packs the
// bins MSB first behind it, one byte a cycle against the result credits. A read
// cut by a bin or ctrl reset completes the packet in progress with zero bins.
// The read's tag goes back to readout once the shell has reported every packet
// handed to it as sent.
module result_framer
  import gisors_pkg::*;
#(
  parameter int VARIANT = VARIANT_COUNT
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        bin_rst,

  output logic        fifo_rd_en,
  input  logic [71:0] fifo_rd_data,
  input  logic        fifo_rd_valid,
  input  logic        fifo_rd_empty,

  output logic        result_valid,
  output logic [7:0]  result_data,
  output logic        result_last,
  input  logic        result_credit,
  input  logic        result_sent,

  output logic        read_sent_valid,
  output logic [3:0]  read_sent_tag,
  input  logic        read_sent_ready,
  output logic        busy
);

  localparam int PIECE      = VARIANT == VARIANT_SUM ? 50 : 36;   // bits per FIFO word
  localparam int PIECE_LOG2 = VARIANT == VARIANT_SUM ? 1 : 0;     // FIFO words per bin, log2
  localparam int PER_PACKET = VARIANT == VARIANT_SUM ? 112 : 320;
  localparam int ACC_BITS   = PIECE + 16;                           // a piece behind 15 waiting bits

  localparam logic [1:0] DESC_START   = 2'd0;
  localparam logic [1:0] DESC_ABANDON = 2'd1;

  typedef enum logic [2:0] {IDLE, TOTAL, HEAD_LOAD, HEADER, BODY} phase_t;

  // two-entry queue in front of the packer
  logic [71:0] queue [2];
  logic [1:0]  queued;
  logic        requested, consume;
  logic        head_valid, head_desc, head_data;
  logic [71:0] head;

  assign head       = queue[0];
  assign head_valid = queued != '0;
  assign head_desc  = head_valid && head[71];
  assign head_data  = head_valid && !head[71];
  assign fifo_rd_en = !fifo_rd_empty && !bin_rst && 2'(queued) + 2'(requested) < 2'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queued    <= '0;
      requested <= 1'b0;
    end else if (bin_rst) begin
      queued    <= '0;
      requested <= 1'b0;
    end else begin
      requested <= fifo_rd_en;
      case ({fifo_rd_valid, consume})
        2'b10: begin
          queue[queued[0]] <= fifo_rd_data;
          queued <= queued + 1'b1;
        end
        2'b01: begin
          queue[0] <= queue[1];
          queued   <= queued - 1'b1;
        end
        2'b11: begin
          if (queued == 2'd2) begin
            queue[0] <= queue[1];
            queue[1] <= fifo_rd_data;
          end else begin
            queue[0] <= fifo_rd_data;
          end
        end
        default: ;
      endcase
    end

  // read and packet state
  phase_t      phase;
  logic        clear, abandon;
  logic [15:0] batch, first, count;
  logic [15:0] divided, total, index, packet_first, remaining;
  logic [8:0]  packet_bins;
  logic [9:0]  pieces_left;
  logic        pieces_done;
  logic [127:0] header;
  logic [4:0]  header_left;
  logic [ACC_BITS-1:0] acc;
  logic [6:0]  acc_bits;
  logic [5:0]  credits;
  logic        credit_ok;

  // byte emission and packing
  logic        emit, append, last_byte;
  logic [7:0]  emit_byte;
  logic [6:0]  bits_merged, bits_next;
  logic [ACC_BITS-1:0] acc_merged, acc_next;
  logic [PIECE-1:0]    piece;

  logic [6:0] unsent;
  logic       owed, start;

  assign start           = phase == IDLE && head_desc && head[70:69] == DESC_START && head[35:20] != '0
                           && !bin_rst;
  assign read_sent_valid = owed && phase == IDLE && unsent == '0;

  // A piece is appended whenever fewer than 16 bits wait, whether or not a
  // byte leaves in the same cycle, so the queue enable does not wait for the
  // credit and emit logic. The accumulator is 16 bits wider than a piece for it.
  always_comb begin
    emit      = 1'b0;
    emit_byte = header[127:120];
    append    = 1'b0;
    last_byte = 1'b0;

    if (phase == HEADER) begin
      emit = credit_ok;
    end else if (phase == BODY) begin
      emit      = credit_ok && (acc_bits >= 7'd8 || (pieces_done && acc_bits != '0));
      emit_byte = acc[ACC_BITS-1 -: 8];
      append    = !pieces_done && acc_bits < 7'd16 && (abandon || head_data);
      last_byte = emit && pieces_done && acc_bits <= 7'd8;
    end
  end

  assign piece       = abandon ? '0 : head[PIECE-1:0];
  assign acc_merged  = append ? acc | ({piece, {(ACC_BITS - PIECE){1'b0}}} >> acc_bits) : acc;
  assign bits_merged = append ? acc_bits + 7'(PIECE) : acc_bits;
  assign acc_next    = emit ? acc_merged << 8 : acc_merged;
  assign bits_next   = !emit ? bits_merged : acc_bits >= 7'd8 ? bits_merged - 7'd8 : 7'd0;

  // the queue head is taken by an append, or in IDLE, or as a stray word
  assign consume = head_valid && !bin_rst
                   && ((append && !abandon) || phase == IDLE);

  // The next packet is sized a cycle ahead. remaining and packet_bins only
  // change on the way into HEAD_LOAD, at least 17 cycles before the last byte.
  logic [15:0] next_remaining;
  logic [8:0]  next_bins;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_remaining <= '0;
      next_bins      <= '0;
    end else begin
      next_remaining <= remaining - 16'(packet_bins);
      next_bins      <= remaining - 16'(packet_bins) > 16'(PER_PACKET) ? 9'(PER_PACKET)
                        : 9'(remaining - 16'(packet_bins));
    end

  function automatic logic [127:0] header_of(logic [15:0] size, logic [15:0] at, logic [15:0] number,
                                            logic is_last);
    return {RESULT_MAGIC, 8'(VARIANT), 6'd0, is_last, clear, 16'd0, batch, at, size, number, total};
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase        <= IDLE;
      clear        <= 1'b0;
      abandon      <= 1'b0;
      batch        <= '0;
      first        <= '0;
      count        <= '0;
      divided      <= '0;
      total        <= '0;
      index        <= '0;
      packet_first <= '0;
      remaining    <= '0;
      packet_bins  <= '0;
      pieces_left  <= '0;
      pieces_done  <= 1'b1;
      header       <= '0;
      header_left  <= '0;
      acc          <= '0;
      acc_bits     <= '0;
      credits      <= 6'(RESULT_CREDITS);
      credit_ok    <= 1'b1;
      result_valid <= 1'b0;
      result_data  <= '0;
      result_last  <= 1'b0;
    end else begin
      credits      <= credits - 6'(emit) + 6'(result_credit);
      // next credits != 0, without waiting for the adder
      credit_ok    <= result_credit || credits > 6'd1 || (credits == 6'd1 && !emit);
      result_valid <= emit;
      result_last  <= last_byte;
      if (emit) result_data <= emit_byte;

      if (bin_rst && phase != IDLE) abandon <= 1'b1;
      if (head_desc && head[70:69] == DESC_ABANDON && phase != IDLE) abandon <= 1'b1;

      case (phase)
        IDLE: begin
          abandon <= 1'b0;
          if (start) begin
            clear   <= head[68];
            batch   <= head[67:52];
            first   <= head[51:36];
            count   <= head[35:20];
            divided <= head[35:20];
            total   <= '0;
            phase   <= TOTAL;
          end
        end

        // packet total by repeated subtraction, at most 103 cycles
        TOTAL: begin
          total <= total + 1'b1;
          if (abandon) begin
            phase <= IDLE;
          end else if (divided <= 16'(PER_PACKET)) begin
            index        <= '0;
            packet_first <= first;
            remaining    <= count;
            packet_bins  <= count > 16'(PER_PACKET) ? 9'(PER_PACKET) : count[8:0];
            phase        <= HEAD_LOAD;
          end else begin
            divided <= divided - 16'(PER_PACKET);
          end
        end

        HEAD_LOAD: begin
          if (abandon) phase <= IDLE;
          else         phase <= HEADER;
          header      <= header_of(16'(packet_bins), packet_first, index, index == total - 1'b1);
          header_left <= 5'd16;
        end

        HEADER: begin
          if (emit) begin
            header      <= header << 8;
            header_left <= header_left - 1'b1;
            if (header_left == 5'd1) begin
              phase       <= BODY;
              pieces_left <= 10'(packet_bins) << PIECE_LOG2;
              pieces_done <= packet_bins == '0;
              acc         <= '0;
              acc_bits    <= '0;
            end
          end
        end

        BODY: begin
          acc      <= acc_next;
          acc_bits <= bits_next;
          if (append) begin
            pieces_left <= pieces_left - 1'b1;
            pieces_done <= pieces_left == 10'd1;
          end
          if (last_byte) begin
            if (next_remaining == '0 || abandon) begin
              phase <= IDLE;
            end else begin
              remaining    <= next_remaining;
              packet_bins  <= next_bins;
              index        <= index + 1'b1;
              packet_first <= packet_first + 16'(PER_PACKET);
              phase        <= HEAD_LOAD;
            end
          end
        end

        default: phase <= IDLE;
      endcase
    end

  // packets in the shell, and the read they finish
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      unsent        <= '0;
      owed          <= 1'b0;
      read_sent_tag <= '0;
      busy          <= 1'b0;
    end else begin
      unsent <= unsent + 7'(last_byte) - 7'(result_sent);
      busy   <= phase != IDLE || unsent != '0;
      if (start) begin
        owed          <= 1'b1;
        read_sent_tag <= head[19:16];
      end else if (bin_rst || read_sent_valid && read_sent_ready) begin
        owed <= 1'b0;
      end
    end

endmodule
