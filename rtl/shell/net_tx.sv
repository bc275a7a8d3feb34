// Transmit side. ARP replies, register responses and result datagrams share
// the wire in that order of priority. Each frame header is built as one image
// and shifted out a byte a cycle, followed by any result payload, padding to
// 60 bytes, the FCS and a 12-byte gap. The destination of a result payload is
// fetched from ctrl once the payload is complete, and result_sent pulses when
// its FCS has gone out (or it was discarded), so the core holds a read open
// and ctrl accepts no other READ until every packet of the read has left.
module net_tx
  import gisors_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         arp_empty,
  output logic         arp_read,
  input  logic         arp_valid,
  input  logic [79:0]  arp_data,

  input  logic         response_empty,
  output logic         response_read,
  input  logic         response_valid,
  input  logic [191:0] response_data,

  input  logic         packet_ready,
  input  logic [10:0]  packet_length,
  output logic         read_byte,
  output logic         packet_done,
  input  logic [7:0]   read_data,

  output logic         destination_request,
  input  logic         destination_answer,
  input  logic         destination_valid,
  input  logic [95:0]  destination,

  output logic         result_sent,

  output logic [7:0]   tx_data,
  output logic         tx_en
);

  localparam int IMAGE_BYTES = 54;
  localparam int MIN_FRAME   = 60;
  localparam int GAP_BYTES   = 12;

  typedef enum logic [3:0] {
    IDLE, WAIT_ARP, WAIT_RESPONSE, WAIT_DESTINATION, CHECKSUM, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP, DISCARD
  } state_t;
  state_t state;

  logic [IMAGE_BYTES*8-1:0] image;
  logic [5:0]               header_left;
  logic [10:0]              payload_left;
  logic [10:0]              frame_count;
  logic [3:0]               step;
  logic [31:0]              crc;
  logic [31:0]              crc_next;
  logic [7:0]               out_byte;
  logic [15:0]              ip_id;
  logic [19:0]              ip_sum;
  logic                     is_udp;
  logic                     is_result;
  logic [9:0]               wait_count;

  // frame image sources
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  assign arp_mac = arp_data[79:32];
  assign arp_ip  = arp_data[31:0];

  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [95:0] response_payload;
  assign {response_mac, response_ip, response_port, response_payload} = response_data;

  logic [47:0] result_mac;
  logic [31:0] result_ip;
  logic [15:0] result_port;
  assign {result_mac, result_ip, result_port} = destination;

  function automatic logic [IMAGE_BYTES*8-1:0] udp_image(
      input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] src_port,
      input logic [15:0] dst_port, input logic [10:0] payload, input logic [15:0] id,
      input logic [95:0] data);
    logic [15:0] ip_length, udp_length;
    ip_length  = 16'(payload) + 16'd28;
    udp_length = 16'(payload) + 16'd8;
    return {mac, DEVICE_MAC, 16'h0800,
            8'h45, 8'h00, ip_length, id, 16'h4000, 8'h40, 8'h11, 16'h0000, DEVICE_IP, ip,
            src_port, dst_port, udp_length, 16'h0000,
            data};
  endfunction

  function automatic logic [19:0] udp_sum(input logic [31:0] ip, input logic [10:0] payload,
                                           input logic [15:0] id);
    return 20'h4500 + 20'(16'(payload) + 16'd28) + 20'(id) + 20'h4000 + 20'h4011
         + 20'(DEVICE_IP[31:16]) + 20'(DEVICE_IP[15:0]) + 20'(ip[31:16]) + 20'(ip[15:0]);
  endfunction

  // The FCS runs one byte behind, on the registered wire byte, to keep the
  // result RAM output out of the CRC path. The first FCS byte therefore comes
  // straight from the CRC logic.
  logic crc_take;

  mac_crc u_crc (.crc_in(crc), .data(tx_data), .crc_out(crc_next));

  // byte on the wire this cycle
  always_comb
    case (state)
      PREAMBLE: out_byte = (step == 4'd7) ? 8'hD5 : 8'h55;
      HEADER:   out_byte = image[IMAGE_BYTES*8-1 -: 8];
      PAYLOAD:  out_byte = read_data;
      FCS:      out_byte = (step == 4'd0) ? ~crc_next[7:0] : ~crc[8*step[1:0] +: 8];
      default:  out_byte = 8'h00;
    endcase

  assign arp_read      = state == IDLE && !arp_empty;
  assign response_read = state == IDLE && arp_empty && !response_empty;
  assign read_byte     = state == PAYLOAD || (state == DISCARD && payload_left != '0);
  assign packet_done   = (state == PAYLOAD || state == DISCARD) && payload_left == 11'd1;

  // IPv4 header checksum
  logic [16:0] sum_fold;
  logic [15:0] ip_checksum;
  assign sum_fold    = {1'b0, ip_sum[15:0]} + {13'b0, ip_sum[19:16]};
  assign ip_checksum = ~(sum_fold[15:0] + {15'b0, sum_fold[16]});

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      image        <= '0;
      header_left  <= '0;
      payload_left <= '0;
      frame_count  <= '0;
      step         <= '0;
      crc          <= '1;
      ip_id        <= '0;
      ip_sum       <= '0;
      is_udp       <= 1'b0;
      is_result    <= 1'b0;
      result_sent  <= 1'b0;
      tx_data      <= '0;
      tx_en        <= 1'b0;
      wait_count   <= '0;
      crc_take     <= 1'b0;
      destination_request <= 1'b0;
    end else begin
      destination_request <= 1'b0;
      result_sent         <= 1'b0;
      tx_data  <= out_byte;
      tx_en    <= state == PREAMBLE || state == HEADER || state == PAYLOAD || state == PAD || state == FCS;
      crc_take <= state == HEADER || state == PAYLOAD || state == PAD;
      if (crc_take) crc <= crc_next;

      case (state)
        IDLE:
          if (!arp_empty)                         state <= WAIT_ARP;
          else if (!response_empty)               state <= WAIT_RESPONSE;
          else if (packet_ready) begin
            payload_left        <= packet_length;
            destination_request <= 1'b1;
            wait_count          <= '0;
            state               <= WAIT_DESTINATION;
          end

        // ask again if a control reset swallowed the answer
        WAIT_DESTINATION: begin
          wait_count <= wait_count + 1'b1;
          if (destination_answer) begin
            if (destination_valid) begin
              image       <= udp_image(result_mac, result_ip, RESULT_PORT, result_port,
                                       payload_left, ip_id, 96'h0);
              ip_sum      <= udp_sum(result_ip, payload_left, ip_id);
              header_left <= 6'd42;
              is_udp      <= 1'b1;
              is_result   <= 1'b1;
              state       <= CHECKSUM;
            end else
              state <= DISCARD;
          end else if (wait_count == '1)
            state <= IDLE;
        end

        // an entry can be missing only after a reset on the far side of its FIFO
        WAIT_ARP:
          if (!arp_valid)
            state <= IDLE;
          else begin
            image <= {arp_mac, DEVICE_MAC, 16'h0806, 16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
                      DEVICE_MAC, DEVICE_IP, arp_mac, arp_ip, 96'h0};
            header_left  <= 6'd42;
            payload_left <= '0;
            is_udp       <= 1'b0;
            is_result    <= 1'b0;
            state        <= CHECKSUM;
          end

        WAIT_RESPONSE:
          if (!response_valid)
            state <= IDLE;
          else begin
            image        <= udp_image(response_mac, response_ip, REGISTER_PORT, response_port,
                                      11'd12, ip_id, response_payload);
            ip_sum       <= udp_sum(response_ip, 11'd12, ip_id);
            header_left  <= 6'd54;
            payload_left <= '0;
            is_udp       <= 1'b1;
            is_result    <= 1'b0;
            state        <= CHECKSUM;
          end

        CHECKSUM: begin
          if (is_udp) begin
            image[8*(IMAGE_BYTES-26) +: 16] <= ip_checksum;
            ip_id <= ip_id + 1'b1;
          end
          step  <= '0;
          state <= PREAMBLE;
        end

        PREAMBLE: begin
          step <= step + 1'b1;
          if (step == 4'd7) begin
            step        <= '0;
            crc         <= '1;
            frame_count <= '0;
            state       <= HEADER;
          end
        end

        HEADER: begin
          frame_count <= frame_count + 1'b1;
          image       <= {image[IMAGE_BYTES*8-9:0], 8'h00};
          header_left <= header_left - 1'b1;
          if (header_left == 6'd1) begin
            if (payload_left != '0)                    state <= PAYLOAD;
            else if (frame_count < 11'(MIN_FRAME - 1)) state <= PAD;
            else                                       state <= FCS;
          end
        end

        PAYLOAD: begin
          frame_count  <= frame_count + 1'b1;
          payload_left <= payload_left - 1'b1;
          if (payload_left == 11'd1) begin
            if (frame_count < 11'(MIN_FRAME - 1)) state <= PAD;
            else                                  state <= FCS;
          end
        end

        PAD: begin
          frame_count <= frame_count + 1'b1;
          if (frame_count == 11'(MIN_FRAME - 1)) state <= FCS;
        end

        FCS: begin
          step <= step + 1'b1;
          if (step == 4'd3) begin
            step        <= '0;
            result_sent <= is_result;
            state       <= GAP;
          end
        end

        GAP: begin
          step <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        // no destination latched
        DISCARD: begin
          payload_left <= payload_left - 1'b1;
          if (payload_left <= 11'd1) begin
            result_sent <= 1'b1;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
