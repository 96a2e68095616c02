module oqb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_any
);

  import oqb_pkg::*;

  logic       sync_first;
  logic       sync_second;
  logic [3:0] hold;
  logic       hold_rst;

  // synchronizer
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // Reset stays asserted for RESET_HOLD cycles after the synchronizer releases it, so that the
  // beats of a cell granted before the reset have passed before the first new grant.
  always_ff @(posedge clk) begin
    if (!sync_second) begin
      hold <= 4'(RESET_HOLD);
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    hold_rst <= !sync_second || (hold != 4'd0);
  end

  // test bypass
  assign rst = test_mode ? !rst_n : hold_rst;

  // Assertions are held off from the moment the pin is low until the internal reset ends,
  // which also covers power-up before the first reset has reached the registers.
  assign rst_any = rst || !rst_n || !sync_first || !sync_second;

endmodule
