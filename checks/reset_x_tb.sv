`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.176;
  localparam int ROWS = 16;
  localparam int SOURCES = 5;
  localparam int CELLS_PER_ROW = 3;
  localparam logic [3:0] SLICE = 4'd6;
  localparam logic [3:0] READ_COUNTERS = 4'd2;
  localparam logic [3:0] REPLY_TAG = 4'd9;
  localparam int DRAIN_LIMIT = 800;

  // rows that send cells; the last cell of the second one is a control cell
  localparam int SOURCE_ROW [SOURCES] = '{0, 3, 7, 12, 15};
  localparam int CONTROL_ROW = 3;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    slice_id = SLICE;
  logic [1023:0] row_data = '0;
  logic [15:0]   row_start = '0;
  logic [15:0]   row_end = '0;
  logic [15:0]   row_valid = '0;
  logic [15:0]   row_class = '0;
  logic [15:0]   row_req = '0;
  logic [15:0]   row_gnt;
  logic [63:0]   eg_data;
  logic          eg_valid;
  logic          eg_start;
  logic          eg_end;
  logic          eg_class;
  logic          eg_ready = 1'b1;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  oqb dut (.*);

  // run settings
  int reset_cycles = 4;
  int seed = 1;
  bit random_ready = 1'b1;
  string ready_mode;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("ready=%s", ready_mode)) begin
      random_ready = (ready_mode != "high");
    end
    void'($urandom(seed));
  end

  // clock; cycle is the number of the last rising edge
  int cycle = -1;

  initial begin
    forever begin
      #(PERIOD / 2);
      cycle = cycle + 1;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Reset is low from time zero, so edge 0 is the first to sample it low and edge
  // reset_cycles the first to sample it high. The block is then in reset from cycle 2
  // to cycle reset_cycles + 12, and its outputs must be known from cycle 3 on.
  localparam int FIRST_CHECKED = 3;
  int release_edge;
  int first_free;

  initial begin
    release_edge = reset_cycles;
    first_free = release_edge + 13;
  end

  always @(posedge clk) begin
    if (cycle == release_edge - 1) begin
      rst_n <= 1'b1;
    end
  end

  // ingress ports
  int to_grant [ROWS];
  int granted [ROWS];
  int beat [ROWS];
  bit streaming [ROWS];
  bit control [ROWS];
  logic [15:0] gnt_seen = '0;
  int cells_sent = 0;
  int control_sent = 0;

  initial begin
    for (int i = 0; i < ROWS; i++) begin
      to_grant[i] = 0;
      granted[i] = 0;
      beat[i] = 0;
      streaming[i] = 1'b0;
      control[i] = 1'b0;
    end
    foreach (SOURCE_ROW[s]) begin
      to_grant[SOURCE_ROW[s]] = CELLS_PER_ROW;
    end
  end

  function automatic logic [63:0] beat_word(int row, int serial, int index, bit is_control);
    logic [63:0] word;
    word = {8'(row), 8'(serial), 16'(index), 32'(32'h5a00_0000 + (row << 16) + (serial << 8) + index)};
    if (index == 0) begin
      word[63:60] = SLICE;
      word[59:56] = 4'(row);
      if (is_control) begin
        word[55:32] = {READ_COUNTERS, 4'(row), 12'd0, REPLY_TAG};
      end
    end
    return word;
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (gnt_seen[i] === 1'b1 && to_grant[i] > 0) begin
        to_grant[i] = to_grant[i] - 1;
        control[i] = (i == CONTROL_ROW) && (to_grant[i] == 0);
        streaming[i] = 1'b1;
        beat[i] = 0;
      end
      if (streaming[i]) begin
        row_data[64*i +: 64] <= beat_word(i, granted[i], beat[i], control[i]);
        row_valid[i] <= 1'b1;
        row_start[i] <= beat[i] == 0;
        row_end[i] <= beat[i] == 7;
        row_class[i] <= (beat[i] == 0) && control[i];
        beat[i] = beat[i] + 1;
        if (beat[i] == 8) begin
          streaming[i] = 1'b0;
          granted[i] = granted[i] + 1;
          cells_sent = cells_sent + 1;
          control_sent = control_sent + int'(control[i]);
        end
      end else begin
        row_valid[i] <= 1'b0;
        row_start[i] <= 1'b0;
        row_end[i] <= 1'b0;
        row_class[i] <= 1'b0;
      end
      row_req[i] <= (cycle >= first_free) && (to_grant[i] > 0);
    end
    eg_ready <= random_ready ? ($urandom % 4 != 0) : 1'b1;
  end

  // checks, at the middle of each cycle
  localparam int SIGNALS = 6;
  string signal_name [SIGNALS] = '{"row_gnt", "eg_valid", "eg_start", "eg_end", "eg_class", "scan_out"};
  int unknown_count [SIGNALS];
  int checked = 0;
  int unknown_data = 0;
  int cells_out = 0;
  int replies = 0;
  bit unknown_now [SIGNALS];
  string value_now [SIGNALS];

  initial begin
    foreach (unknown_count[s]) begin
      unknown_count[s] = 0;
    end
  end

  always @(negedge clk) begin
    gnt_seen = row_gnt;
    if (cycle >= FIRST_CHECKED) begin
      unknown_now[0] = $isunknown(row_gnt);
      unknown_now[1] = $isunknown(eg_valid);
      unknown_now[2] = $isunknown(eg_start);
      unknown_now[3] = $isunknown(eg_end);
      unknown_now[4] = $isunknown(eg_class);
      unknown_now[5] = $isunknown(scan_out);
      value_now = '{$sformatf("%b", row_gnt), $sformatf("%b", eg_valid), $sformatf("%b", eg_start),
                    $sformatf("%b", eg_end), $sformatf("%b", eg_class), $sformatf("%b", scan_out)};
      for (int s = 0; s < SIGNALS; s++) begin
        if (unknown_now[s]) begin
          if (unknown_count[s] == 0) begin
            $display("reset_x first %s %0d %s", signal_name[s], cycle, value_now[s]);
          end
          unknown_count[s]++;
        end
      end
      checked++;

      if (eg_valid === 1'b1 && eg_ready) begin
        if ($isunknown(eg_data)) begin
          if (unknown_data == 0) begin
            $display("reset_x first eg_data %0d %h", cycle, eg_data);
          end
          unknown_data++;
        end
        if (eg_end === 1'b1) begin
          cells_out++;
        end
        if (eg_start === 1'b1 && eg_class === 1'b1) begin
          replies++;
        end
      end
    end
  end

  // end of run
  initial begin
    wait (cycle == first_free);
    wait (cells_out == SOURCES * CELLS_PER_ROW || cycle == first_free + DRAIN_LIMIT);
    repeat (20) @(posedge clk);
    @(negedge clk);
    foreach (unknown_count[s]) begin
      $display("reset_x count %s %0d", signal_name[s], unknown_count[s]);
    end
    $display("reset_x count eg_data %0d", unknown_data);
    $display("reset_x traffic sent %0d out %0d control %0d replies %0d", cells_sent, cells_out, control_sent,
             replies);
    $display("reset_x done checked %0d cycles", checked);
    $finish;
  end

endmodule
