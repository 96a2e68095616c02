module environment (
  input logic clk,
  input logic rst
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // No rule of the grants is assumed, so the result holds for any grant
  // pattern, with two grants in one cycle and a row granted again inside its
  // own window included.
  always_comb begin
    // behaviour is specified from a reset on (Interface specification, Reset)
    if (!started)
      assume (rst);
  end

endmodule
