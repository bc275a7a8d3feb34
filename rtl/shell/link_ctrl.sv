// Retrain sequencer of one link in the ctrl domain.
// On a loss we force pause, stop the edge clock, reset the divider, restart,
// and then ask the link domain to align with a four-phase request. Pause is
// released once the lanes are aligned, and lost clears with the first commit.
// A ctrl reset, which comes only with the system reset, clears lost and
// forces pause until the link is seen up without a fault.
// Cut is held while we wait in LOST, so the link domain can drop its partial
// frame even when the clock comes back before the retrain starts. LOST lasts
// at least two monitor windows, so a disturbance that the link domain reported
// first has been judged by the monitor before we restart, and retrains once.
module link_ctrl (
  input  logic       clk,
  input  logic       rst,

  input  logic       retrain,
  input  logic       clock_ok,
  input  logic       link_reset,
  input  logic       link_ack,
  input  logic       link_aligned,
  input  logic       link_up,
  input  logic       link_fault,

  output logic       eclk_stop,
  output logic       divider_reset,
  output logic       train_request,
  output logic       force_pause,
  output logic       cut,
  output logic       lost,
  output logic       up,
  output logic [7:0] retrain_count
);

  localparam int OBSERVE_CYCLES  = 512;
  localparam int LOST_CYCLES     = 128;
  localparam int STEP_CYCLES     = 16;
  localparam int HANDSHAKE_LIMIT = 1024;
  localparam int ALIGN_LIMIT     = 20000;

  typedef enum logic [3:0] {
    OBSERVE, LOST, STOP, DIVIDER_RESET, DIVIDER_RELEASE, REQUEST, RELEASE, ALIGN, WAIT_FRAME, RUN
  } state_t;

  state_t      state;
  logic [15:0] timer;
  logic        loss;

  // any of these during training or running starts a retrain
  always_comb begin
    loss = retrain || link_reset || !clock_ok;
    if (state == ALIGN || state == WAIT_FRAME || state == RUN) loss = loss || link_fault;
    if (state == LOST) loss = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= OBSERVE;
      timer         <= '0;
      eclk_stop     <= 1'b0;
      divider_reset <= 1'b0;
      train_request <= 1'b0;
      force_pause   <= 1'b1;
      cut           <= 1'b0;
      retrain_count <= '0;
    end else begin
      timer <= timer + 16'd1;

      case (state)
        // after a ctrl reset a link that is already up keeps running
        OBSERVE:
          if (link_up && clock_ok && !link_reset && !link_fault) begin
            state       <= RUN;
            force_pause <= 1'b0;
          end else if (timer == 16'(OBSERVE_CYCLES)) begin
            state       <= STOP;
            timer       <= '0;
            force_pause <= 1'b1;
          end

        LOST:
          if (clock_ok && !link_reset && timer >= 16'(LOST_CYCLES)) begin
            state <= STOP;
            timer <= '0;
            cut   <= 1'b0;
          end

        STOP: begin
          eclk_stop <= 1'b1;
          if (timer == 16'(STEP_CYCLES)) begin
            state <= DIVIDER_RESET;
            timer <= '0;
          end
        end

        DIVIDER_RESET: begin
          divider_reset <= 1'b1;
          if (timer == 16'(STEP_CYCLES)) begin
            state <= DIVIDER_RELEASE;
            timer <= '0;
          end
        end

        DIVIDER_RELEASE: begin
          divider_reset <= 1'b0;
          if (timer == 16'(STEP_CYCLES)) begin
            state <= REQUEST;
            timer <= '0;
          end
        end

        REQUEST: begin
          eclk_stop     <= 1'b0;
          train_request <= 1'b1;
          if (link_ack) begin
            state <= RELEASE;
            timer <= '0;
          end
        end

        RELEASE: begin
          train_request <= 1'b0;
          if (!link_ack) begin
            state <= ALIGN;
            timer <= '0;
          end
        end

        ALIGN:
          if (link_aligned) begin
            state       <= WAIT_FRAME;
            force_pause <= 1'b0;
          end

        WAIT_FRAME:
          if (link_up) state <= RUN;

        RUN: ;

        default: begin
          state <= LOST;
          cut   <= 1'b1;
        end
      endcase

      if ((state == REQUEST || state == RELEASE) && timer == 16'(HANDSHAKE_LIMIT) ||
          state == ALIGN && timer == 16'(ALIGN_LIMIT) || state != OBSERVE && loss ||
          state == OBSERVE && retrain) begin
        state         <= LOST;
        timer         <= '0;
        eclk_stop     <= 1'b0;
        divider_reset <= 1'b0;
        train_request <= 1'b0;
        force_pause   <= 1'b1;
        cut           <= 1'b1;
        if (retrain_count != 8'hFF) retrain_count <= retrain_count + 8'd1;
      end
    end

  assign up = state == RUN;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      lost <= 1'b0;
    else if (state != OBSERVE && loss || state == OBSERVE && retrain ||
        (state == REQUEST || state == RELEASE) && timer == 16'(HANDSHAKE_LIMIT) ||
        state == ALIGN && timer == 16'(ALIGN_LIMIT))
      lost <= 1'b1;
    else if ((state == WAIT_FRAME || state == OBSERVE) && link_up && clock_ok && !link_reset && !link_fault)
      lost <= 1'b0;

endmodule
