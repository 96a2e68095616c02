package oqb_pkg;

  // pool
  localparam int NUM_BANKS = 12;
  localparam int NUM_ROWS = 16;
  localparam int SLOTS = 32;
  localparam int BEATS = 8;

  localparam int ROW_W = 4;
  localparam int SLOT_W = 5;
  localparam int BEAT_W = 3;
  localparam int ADDR_W = SLOT_W + BEAT_W;
  localparam int DATA_W = 64;

  // cell header, beat 0
  localparam int DEST_HI = 63;
  localparam int DEST_LO = 60;
  localparam int COMMAND_HI = 55;
  localparam int COMMAND_LO = 32;

  // command fields, opcode to tag
  localparam int OPCODE_HI = 23;
  localparam int OPCODE_LO = 20;
  localparam int TARGET_HI = 19;
  localparam int TARGET_LO = 16;
  localparam int VALUE_HI = 15;
  localparam int VALUE_LO = 4;

  // commands
  localparam logic [3:0] OP_SET_CAP = 4'd1;
  localparam logic [3:0] OP_READ_COUNTERS = 4'd2;

  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_VALUE = 4'd2;

  // reset is held this many cycles after the synchronizer releases it
  localparam int RESET_HOLD = 11;

  // egress FIFO
  localparam int FIFO_DEPTH = 24;

  // write window starts 4 cycles after allocation and lasts 8
  localparam int WRITE_BLOCK = 7;
  // a read chosen in cycle C occupies C+12..C+19, which overlaps windows allocated in C+1..C+15
  localparam int READ_BLOCK = 15;
  localparam int READ_LEAD = 10;

  // Bit i is set when any bit below i is set. Each bit is its own reduction, so that the
  // round-robin picks build as trees and not as chains.
  function automatic logic [NUM_ROWS-1:0] any_below(input logic [NUM_ROWS-1:0] bits);
    for (int i = 0; i < NUM_ROWS; i++) begin
      any_below[i] = (bits & ((NUM_ROWS'(1) << i) - NUM_ROWS'(1))) != '0;
    end
  endfunction

endpackage
