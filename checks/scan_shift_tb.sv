`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic [3:0]    slice_id = 4'd0;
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
  logic          eg_ready = 1'b0;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  logic [7:0]    pattern [MAX_CYCLES];
  string         pattern_file;
  int            cycles;

  oqb dut (.*);

  // Each cycle drives the next bits at the falling edge and reads scan_out just before the
  // rising edge, so sample t shows what the chains held after t shifts.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift error: +patterns and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift error: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #(PERIOD / 2 - 0.5);
      $display("shift %0d %b", t, scan_out);
      #0.5;
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end
    $display("scan_shift done %0d", cycles);
    $finish;
  end

endmodule
