// A clock of two solver steps, written for the frontend that takes the
// global clock attribute.
module two_step_clock (
  output reg clk
);

  (* gclk *) wire step;

  initial clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

endmodule
