module miter (
  input logic          rst,
  input logic [3:0]    slice_id,
  input logic [1023:0] row_data,
  input logic [15:0]   row_start,
  input logic [15:0]   row_end,
  input logic [15:0]   row_valid,
  input logic [15:0]   row_class,
  input logic [15:0]   gnt_sel
);

  // Registers and latches sample their inputs in the low step of the clock,
  // so inputs in the high step are never read.
  logic clk;
  logic started = 1'b0;

  two_step_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk)
    started <= 1'b1;

  environment u_environment (
    .clk (clk),
    .rst (rst)
  );

  // original and mutant
  logic [15:0][63:0] data_original;
  logic [15:0][63:0] data_mutant;
  logic [15:0]       ok_original;
  logic [15:0]       ok_mutant;
  logic [15:0]       control_original;
  logic [15:0]       control_mutant;

  // scan_en is low in function (Interface specification, Ports)
  oqb_row_capture u_original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slice_id     (slice_id),
    .row_data     (row_data),
    .row_start    (row_start),
    .row_end      (row_end),
    .row_valid    (row_valid),
    .row_class    (row_class),
    .gnt_sel      (gnt_sel),
    .beat_data    (data_original),
    .cell_ok      (ok_original),
    .cell_control (control_original)
  );

  oqb_row_capture_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slice_id     (slice_id),
    .row_data     (row_data),
    .row_start    (row_start),
    .row_end      (row_end),
    .row_valid    (row_valid),
    .row_class    (row_class),
    .gnt_sel      (gnt_sel),
    .beat_data    (data_mutant),
    .cell_ok      (ok_mutant),
    .cell_control (control_mutant)
  );

  // Bit k of a row's history is a grant k cycles ago with no reset since,
  // which the crossbar's write window and the queues' link stage follow too.
  logic [15:0][10:1] granted = '0;

  always_ff @(posedge clk)
    for (int i = 0; i < 16; i++)
      granted[i] <= rst ? '0 : {granted[i][9:1], gnt_sel[i]};

  // The crossbar takes a row's beats in cycles G + 2 to G + 9 after its grant
  // in cycle G, and the queues read its framing result in cycle G + 10 alone.
  logic [15:0] window_equal;
  logic [15:0] link_equal;

  always_comb
    for (int i = 0; i < 16; i++) begin
      window_equal[i] = granted[i][9:2] == '0 || data_original[i] == data_mutant[i];
      link_equal[i] = !granted[i][10] || (ok_original[i] == ok_mutant[i] && control_original[i] == control_mutant[i]);
    end

  always_comb begin
    write_window: assert (window_equal == '1);
    link_stage: assert (link_equal == '1);
  end

`ifdef LEMMAS
  // Relations of the internal state, proved with the outputs, that close the
  // induction within a few cycles rather than the ten of the history. The
  // original's count and beat follow from the latest grant in the history.
  logic [15:0][3:0] expected_count;
  logic [15:0][2:0] expected_beat;

  always_comb
    for (int i = 0; i < 16; i++) begin
      expected_count[i] = 4'd0;
      expected_beat[i] = 3'd0;
      for (int k = 8; k >= 1; k--)
        if (granted[i][k])
          expected_count[i] = 4'(9 - k);
      for (int k = 9; k >= 2; k--)
        if (granted[i][k])
          expected_beat[i] = 3'(k - 2);
    end

  always_comb begin
    if (started)
      for (int i = 0; i < 16; i++) begin
        // original against the history
        assert (u_original.expect_beats[i] == expected_count[i]);
        assert (u_original.captured[i] == (granted[i][9:2] != '0));
        if (u_original.captured[i])
          assert (u_original.captured_beat[i] == expected_beat[i]);

        // mutant against the original inside the window
        if (u_original.captured[i]) begin
          assert (u_mutant.captured_beat[i] == u_original.captured_beat[i]);
          assert (data_mutant[i] == data_original[i]);
          assert (u_mutant.cap_start[i] == u_original.cap_start[i]);
          assert (u_mutant.cap_end[i] == u_original.cap_end[i]);
          assert (u_mutant.cap_valid[i] == u_original.cap_valid[i]);
          assert (u_mutant.cap_class[i] == u_original.cap_class[i]);
        end

        // rows other than the mutated one match everywhere
        if (i != 11) begin
          assert (u_mutant.expect_beats[i] == u_original.expect_beats[i]);
          assert (u_mutant.captured[i] == u_original.captured[i]);
          assert (ok_mutant[i] == ok_original[i]);
          assert (control_mutant[i] == control_original[i]);
        end
      end

    // The mutated row's count runs eight above the original's inside the
    // window, so the beat index in its low bits is the same.
    if (started && u_original.window[11])
      assert (u_mutant.expect_beats[11][2:0] == u_original.expect_beats[11][2:0]);
    if (started && u_original.captured[11] && u_original.captured_beat[11] != 3'd0)
      assert (ok_mutant[11] == ok_original[11] && control_mutant[11] == control_original[11]);
  end
`endif

  // reach
  always_comb begin
    accepted_cell: cover (granted[11][10] && ok_original[11]);
    back_to_back: cover (granted[11][10] && granted[11][2] && ok_original[11]);
    mutant_differs: cover (started && ok_original[11] != ok_mutant[11]);
  end

endmodule
