module oqb_row_capture (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                scan_en,
  input  logic [3:0]                                          slice_id,

  input  logic [oqb_pkg::NUM_ROWS*oqb_pkg::DATA_W-1:0]        row_data,
  input  logic [oqb_pkg::NUM_ROWS-1:0]                        row_start,
  input  logic [oqb_pkg::NUM_ROWS-1:0]                        row_end,
  input  logic [oqb_pkg::NUM_ROWS-1:0]                        row_valid,
  input  logic [oqb_pkg::NUM_ROWS-1:0]                        row_class,
  input  logic [oqb_pkg::NUM_ROWS-1:0]                        gnt_sel,

  output logic [oqb_pkg::NUM_ROWS-1:0][oqb_pkg::DATA_W-1:0]   beat_data,
  output logic [oqb_pkg::NUM_ROWS-1:0]                        cell_ok,
  output logic [oqb_pkg::NUM_ROWS-1:0]                        cell_control
);

  import oqb_pkg::*;

  logic [NUM_ROWS-1:0][3:0]        expect_beats;
  logic [NUM_ROWS-1:0]             window;
  logic [NUM_ROWS-1:0]             captured;
  logic [NUM_ROWS-1:0][BEAT_W-1:0] captured_beat;
  logic [NUM_ROWS-1:0]             cap_start;
  logic [NUM_ROWS-1:0]             cap_end;
  logic [NUM_ROWS-1:0]             cap_valid;
  logic [NUM_ROWS-1:0]             cap_class;

  // expected beats, set by the grant
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        expect_beats[i] <= 4'd0;
      end else if (gnt_sel[i]) begin
        expect_beats[i] <= 4'd8;
      end else if (expect_beats[i] != 4'd0) begin
        expect_beats[i] <= expect_beats[i] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        captured[i] <= 1'b0;
        captured_beat[i] <= '0;
      end else begin
        captured[i] <= window[i];
        captured_beat[i] <= BEAT_W'(4'd8 - expect_beats[i]);
      end
    end
  end

  // capture registers, loaded only in the row's own window
  for (genvar i = 0; i < NUM_ROWS; i++) begin : g_row
    logic row_clk;

    assign window[i] = expect_beats[i] != 4'd0;

    oqb_clock_gate u_gate (
      .clk       (clk),
      .enable    (window[i]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [DATA_W-1:0] data_q;
    logic              start_q;
    logic              end_q;
    logic              valid_q;
    logic              class_q;

    always_ff @(posedge row_clk) begin
      data_q <= row_data[i*DATA_W +: DATA_W];
      start_q <= row_start[i];
      end_q <= row_end[i];
      valid_q <= row_valid[i];
      class_q <= row_class[i];
    end

    assign beat_data[i] = data_q;
    assign cap_start[i] = start_q;
    assign cap_end[i] = end_q;
    assign cap_valid[i] = valid_q;
    assign cap_class[i] = class_q;
  end

  // framing check
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        cell_ok[i] <= 1'b0;
        cell_control[i] <= 1'b0;
      end else if (captured[i]) begin
        if (captured_beat[i] == BEAT_W'(0)) begin
          cell_ok[i] <= cap_valid[i] && cap_start[i] && !cap_end[i] &&
                        (beat_data[i][DEST_HI:DEST_LO] == slice_id);
          cell_control[i] <= cap_class[i];
        end else if (captured_beat[i] == BEAT_W'(BEATS - 1)) begin
          cell_ok[i] <= cell_ok[i] && cap_valid[i] && !cap_start[i] && cap_end[i];
        end else begin
          cell_ok[i] <= cell_ok[i] && cap_valid[i] && !cap_start[i] && !cap_end[i];
        end
      end
    end
  end

endmodule
