// Lane delay whose DIRECTION flop is written only in reset, unless TIED
module lane_delay #(parameter bit TIED = 1'b0) (
  input  logic clk,
  input  logic rst,
  input  logic pad,
  input  logic step,
  output logic z
);

  logic loadn, move, direction;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loadn     <= 1'b1;
      move      <= 1'b0;
      direction <= 1'b0;
    end else begin
      loadn     <= 1'b1;
      move      <= step;
      if (TIED) direction <= 1'b0;
    end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A         (pad),
    .LOADN     (loadn),
    .MOVE      (move),
    .DIRECTION (direction),
    .Z         (z),
    .CFLAG     ()
  );

endmodule
