module oqb_egress #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS,
  localparam int BANK_W = $clog2(NUM_BANKS),
  localparam int PTR_W = BANK_W + oqb_pkg::SLOT_W
) (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                rst_any,
  input  logic                                                scan_en,

  input  logic [oqb_pkg::NUM_ROWS-1:0]                        nonempty,
  input  logic [PTR_W-1:0]                                    head_ptr,
  input  logic                                                head_control,

  output logic                                                choose,
  output logic [oqb_pkg::NUM_ROWS-1:0]                        choose_sel,
  output logic [NUM_BANKS-1:0]                                choose_bank_sel,

  output logic [NUM_BANKS-1:0]                                read_sel,
  output logic [oqb_pkg::ADDR_W-1:0]                          read_addr,
  input  logic [NUM_BANKS-1:0][oqb_pkg::DATA_W-1:0]           sram_rdata,

  output logic                                                release_valid,
  output logic [NUM_BANKS-1:0]                                release_bank_sel,
  output logic [oqb_pkg::SLOT_W-1:0]                          release_slot,
  output logic [1:0]                                          reads_open,

  output logic                                                beat_valid,
  output logic [oqb_pkg::BEAT_W-1:0]                          beat_index,
  output logic                                                beat_control,
  output logic [oqb_pkg::ROW_W-1:0]                           beat_row,
  output logic [23:0]                                         beat_command,
  output logic [oqb_pkg::NUM_ROWS-1:0]                        beat_target_sel,
  output logic [oqb_pkg::NUM_ROWS-1:0]                        sent_sel,
  input  logic [oqb_pkg::DATA_W-1:0]                          reply_data,

  output logic [oqb_pkg::DATA_W-1:0]                          eg_data,
  output logic                                                eg_valid,
  output logic                                                eg_start,
  output logic                                                eg_end,
  output logic                                                eg_class,
  input  logic                                                eg_ready
);

  import oqb_pkg::*;

  localparam int ENTRY_W = DATA_W + 3;
  localparam int OCC_W = $clog2(FIFO_DEPTH + 1);

  logic [2:0]                       gap;
  logic [OCC_W-1:0]                 occupancy;
  logic [NUM_ROWS-1:1]              higher_q;
  logic [NUM_ROWS-1:0]              pick;
  logic [NUM_ROWS-1:0]              upper;
  logic [NUM_ROWS-1:0]              upper_below;
  logic [NUM_ROWS-1:0]              waiting_below;
  logic [NUM_ROWS-1:1]              higher_next;
  logic [ROW_W-1:0]                 pick_row;
  logic                             room;
  logic [NUM_ROWS-1:0]              waiting;
  logic                             next_any;
  logic [NUM_ROWS-1:0]              next_pick;
  logic [ROW_W-1:0]                 next_row;
  logic [NUM_ROWS-1:1]              next_higher;

  logic [READ_LEAD:1]               lead_valid;
  logic [READ_LEAD:1][ROW_W-1:0]    lead_row;
  logic [READ_LEAD:1][PTR_W-1:0]    lead_ptr;
  logic [READ_LEAD:3]               lead_control;

  logic                             seq_valid;
  logic [NUM_BANKS-1:0]             seq_bank_sel;
  logic [SLOT_W-1:0]                seq_slot;
  logic [BEAT_W-1:0]                seq_beat;
  logic                             seq_control;
  logic [ROW_W-1:0]                 seq_row;

  logic [3:1]                       pipe_valid;
  logic [3:1][NUM_BANKS-1:0]        pipe_bank_sel;
  logic [3:1][BEAT_W-1:0]           pipe_beat;
  logic [3:1]                       pipe_control;
  logic [3:1][ROW_W-1:0]            pipe_row;
  logic [SLOT_W-1:0]                port_slot;

  logic [NUM_BANKS-1:0][DATA_W-1:0] read_data;
  logic [DATA_W-1:0]                beat_data;
  logic [ROW_W-1:0]                 macro_target;

  logic [ENTRY_W-1:0]               fifo_mem [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]            fifo_tail;
  logic [FIFO_DEPTH-1:0]            fifo_head;
  logic [OCC_W-1:0]                 fill;
  logic                             fifo_write;
  logic [ENTRY_W-1:0]               fifo_entry;
  logic [ENTRY_W-1:0]               fifo_out;
  logic                             pop;

  // choice
  // A choice needs room for a whole cell in the FIFO, counting cells already chosen, and at
  // least eight cycles since the last choice so that read windows never overlap.
  assign room = occupancy <= OCC_W'(FIFO_DEPTH - BEATS);
  assign choose = (gap == 3'd0) && room && next_any;

  // round-robin pick, one cycle ahead of the choice
  // The pick works on queue states one cycle old and is registered. Neither can go stale,
  // because the next choice is at least eight cycles after the last.
  assign upper = waiting & {higher_q, 1'b0};
  assign upper_below = any_below(upper);
  assign waiting_below = any_below(waiting);

  always_comb begin
    if (upper != '0) begin
      pick = upper & ~upper_below;
      higher_next = upper_below[NUM_ROWS-1:1];
    end else begin
      pick = waiting & ~waiting_below;
      higher_next = waiting_below[NUM_ROWS-1:1];
    end
  end

  always_comb begin
    pick_row = '0;
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (pick[i]) begin
        pick_row = pick_row | ROW_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      next_any <= 1'b0;
      next_pick <= '0;
    end else begin
      waiting <= nonempty;
      next_any <= waiting != '0;
      next_pick <= pick;
    end
  end

  always_ff @(posedge clk) begin
    next_row <= pick_row;
    next_higher <= higher_next;
  end

  assign choose_sel = choose ? next_pick : '0;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      choose_bank_sel[b] = choose && (head_ptr[PTR_W-1:SLOT_W] == BANK_W'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      higher_q <= '0;
    end else if (choose) begin
      higher_q <= next_higher;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 3'd0;
    end else if (choose) begin
      gap <= 3'(BEATS - 1);
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + (choose ? OCC_W'(BEATS) : OCC_W'(0)) - OCC_W'(pop);
    end
  end

  // The read waits READ_LEAD+2 cycles after its choice, so that every write window allocated
  // before the bank was reserved has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_valid <= '0;
    end else begin
      lead_valid <= {lead_valid[READ_LEAD-1:1], choose};
    end
  end

  always_ff @(posedge clk) begin
    lead_row <= {lead_row[READ_LEAD-1:1], next_row};
    lead_ptr <= {lead_ptr[READ_LEAD-1:1], head_ptr};
    lead_control <= {lead_control[READ_LEAD-1:3], head_control};
  end

  // read sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
      seq_beat <= '0;
      seq_bank_sel <= '0;
    end else if (lead_valid[READ_LEAD]) begin
      seq_valid <= 1'b1;
      seq_beat <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        seq_bank_sel[b] <= lead_ptr[READ_LEAD][PTR_W-1:SLOT_W] == BANK_W'(b);
      end
    end else if (seq_valid) begin
      seq_valid <= seq_beat != BEAT_W'(BEATS - 1);
      seq_beat <= seq_beat + BEAT_W'(1);
      if (seq_beat == BEAT_W'(BEATS - 1)) begin
        seq_bank_sel <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lead_valid[READ_LEAD]) begin
      seq_slot <= lead_ptr[READ_LEAD][SLOT_W-1:0];
      seq_control <= lead_control[READ_LEAD];
      seq_row <= lead_row[READ_LEAD];
    end
  end

  assign read_sel = seq_bank_sel;
  assign read_addr = {seq_slot, seq_beat};

  // read pipeline: port register, macro output, read data register
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_bank_sel <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], seq_valid};
      pipe_bank_sel <= {pipe_bank_sel[2:1], seq_bank_sel};
    end
  end

  always_ff @(posedge clk) begin
    pipe_beat <= {pipe_beat[2:1], seq_beat};
    pipe_control <= {pipe_control[2:1], seq_control};
    pipe_row <= {pipe_row[2:1], seq_row};
    port_slot <= seq_slot;
  end

  // the slot returns to the pool once its last beat has been read
  assign release_valid = pipe_valid[1] && (pipe_beat[1] == BEAT_W'(BEATS - 1));
  assign release_bank_sel = pipe_bank_sel[1];
  assign release_slot = port_slot;

  always_comb begin
    reads_open = 2'(seq_valid) + 2'(release_valid);
    for (int k = 1; k <= READ_LEAD; k++) begin
      reads_open = reads_open + 2'(lead_valid[k]);
    end
  end

  // read data registers, one beside each macro
  // The macro output is undefined after a cycle without a read, so each register loads only
  // in the cycle after its bank was read.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic read_clk;

    oqb_clock_gate u_gate (
      .clk       (clk),
      .enable    (pipe_bank_sel[2][b]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    logic [DATA_W-1:0] data_q;

    always_ff @(posedge read_clk) begin
      data_q <= sram_rdata[b];
    end

    assign read_data[b] = data_q;
  end

  // The command target and the input whose beat 0 is read are decoded a cycle early, from the
  // macro output, so that the counters behind them see registered selects.
  always_comb begin
    macro_target = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      macro_target = macro_target
                     | (sram_rdata[b][COMMAND_LO+TARGET_HI:COMMAND_LO+TARGET_LO] & {ROW_W{pipe_bank_sel[2][b]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      beat_target_sel[i] <= macro_target == ROW_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        sent_sel[i] <= 1'b0;
      end else begin
        sent_sel[i] <= pipe_valid[2] && (pipe_beat[2] == BEAT_W'(0)) && (pipe_row[2] == ROW_W'(i));
      end
    end
  end

  // bank select
  always_comb begin
    beat_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      beat_data = beat_data | (read_data[b] & {DATA_W{pipe_bank_sel[3][b]}});
    end
  end

  assign beat_valid = pipe_valid[3];
  assign beat_index = pipe_beat[3];
  assign beat_control = pipe_control[3];
  assign beat_row = pipe_row[3];
  assign beat_command = beat_data[COMMAND_HI:COMMAND_LO];

  // a control cell leaves as its reply
  assign fifo_write = pipe_valid[3];
  assign fifo_entry = {pipe_control[3] && (pipe_beat[3] == BEAT_W'(0)),
                       pipe_beat[3] == BEAT_W'(BEATS - 1),
                       pipe_beat[3] == BEAT_W'(0),
                       pipe_control[3] ? reply_data : beat_data};

  // egress FIFO
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    oqb_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_write && fifo_tail[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_W-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= fifo_entry;
    end

    assign fifo_mem[e] = entry_q;
  end

  always_comb begin
    fifo_out = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      fifo_out = fifo_out | (fifo_mem[e] & {ENTRY_W{fifo_head[e]}});
    end
  end

  assign pop = (fill != '0) && (!eg_valid || eg_ready);

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_tail <= FIFO_DEPTH'(1);
      fifo_head <= FIFO_DEPTH'(1);
      fill <= '0;
    end else begin
      if (fifo_write) begin
        fifo_tail <= {fifo_tail[FIFO_DEPTH-2:0], fifo_tail[FIFO_DEPTH-1]};
      end
      if (pop) begin
        fifo_head <= {fifo_head[FIFO_DEPTH-2:0], fifo_head[FIFO_DEPTH-1]};
      end
      fill <= fill + OCC_W'(fifo_write) - OCC_W'(pop);
    end
  end

  // stream register
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
      {eg_class, eg_end, eg_start, eg_data} <= '0;
    end else if (pop) begin
      eg_valid <= 1'b1;
      {eg_class, eg_end, eg_start, eg_data} <= fifo_out;
    end else if (eg_ready) begin
      eg_valid <= 1'b0;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst_any) fifo_write |-> (fill != OCC_W'(FIFO_DEPTH)))
    else $error("egress FIFO overflow");

  assert property (@(posedge clk) disable iff (rst_any) occupancy <= OCC_W'(FIFO_DEPTH))
    else $error("egress credit above the FIFO depth");

  assert property (@(posedge clk) disable iff (rst_any) $onehot0(seq_bank_sel))
    else $error("read sequencer names two banks");

endmodule
