module oqb_queues #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS,
  localparam int BANK_W = $clog2(NUM_BANKS),
  localparam int PTR_W = BANK_W + oqb_pkg::SLOT_W,
  localparam int POOL = NUM_BANKS * oqb_pkg::SLOTS,
  localparam int COUNT_W = $clog2(POOL + 1)
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      rst_any,

  input  logic                                      gnt_valid,
  input  logic [NUM_BANKS-1:0]                      gnt_bank_sel,
  input  logic [oqb_pkg::ROW_W-1:0]                 gnt_row,
  input  logic [BANK_W-1:0]                         gnt_bank,
  input  logic [oqb_pkg::SLOT_W-1:0]                gnt_slot,

  input  logic [oqb_pkg::NUM_ROWS-1:0]              cell_ok,
  input  logic [oqb_pkg::NUM_ROWS-1:0]              cell_control,

  input  logic                                      choose,
  input  logic [oqb_pkg::NUM_ROWS-1:0]              choose_sel,

  input  logic                                      release_valid,
  input  logic [NUM_BANKS-1:0]                      release_bank_sel,
  input  logic [oqb_pkg::SLOT_W-1:0]                release_slot,
  input  logic [1:0]                                reads_open,

  output logic [NUM_BANKS-1:0]                      has_free,
  output logic [NUM_BANKS-1:0][oqb_pkg::SLOT_W-1:0] next_slot,
  output logic [NUM_BANKS-1:0][oqb_pkg::SLOT_W:0]   free_count,

  output logic [oqb_pkg::NUM_ROWS-1:0]              nonempty,
  output logic [PTR_W-1:0]                          head_ptr,
  output logic                                      head_control,

  output logic [oqb_pkg::NUM_ROWS-1:0]              linked_sel,
  output logic [oqb_pkg::NUM_ROWS-1:0]              dropped_sel
);

  import oqb_pkg::*;

  localparam int STAGES = 11;

  logic [STAGES:1]                     stage_valid;
  logic [STAGES:1][ROW_W-1:0]          stage_row;
  logic [STAGES:1][PTR_W-1:0]          stage_ptr;
  logic                                arriving;
  logic [ROW_W-1:0]                    row;
  logic [BANK_W-1:0]                   cell_bank;
  logic [SLOT_W-1:0]                   cell_slot;
  logic                                row_ok;
  logic [PTR_W-1:0]                    row_tail;
  logic [COUNT_W-1:0]                  row_length;
  logic                                row_chosen;
  logic                                row_empty;
  logic [NUM_ROWS-1:0]                 head_sel;
  logic [NUM_BANKS-1:0]                link_bank;
  logic [NUM_BANKS-1:0]                drop_bank;
  logic [NUM_BANKS-1:0]                tail_bank;
  logic                                done_control;
  logic [SLOTS-1:0]                    done_slot;
  logic [SLOTS-1:0]                    tail_slot;
  logic [PTR_W-1:0]                    done_ptr;

  logic [NUM_ROWS-1:0][PTR_W-1:0]      head;
  logic [NUM_ROWS-1:0][PTR_W-1:0]      tail;
  logic [NUM_ROWS-1:0][COUNT_W-1:0]    length;
  logic [NUM_BANKS-1:0][SLOTS-1:0]     free;
  logic [NUM_BANKS-1:0][SLOTS-1:0]     take_mask;
  logic [NUM_BANKS-1:0][SLOTS-1:0]     drop_mask;
  logic [NUM_BANKS-1:0][SLOTS-1:0]     release_mask;

  logic [PTR_W-1:0]                    link_mem [NUM_BANKS][SLOTS];
  logic                                control_mem [NUM_BANKS][SLOTS];

  logic                                lookup;
  logic [NUM_ROWS-1:0]                 lookup_sel;
  logic [NUM_BANKS-1:0]                lookup_bank;
  logic [SLOTS-1:0]                    lookup_slot;
  logic                                advance;
  logic [NUM_ROWS-1:0]                 advance_sel;
  logic [NUM_BANKS-1:0]                advance_bank;
  logic [NUM_BANKS-1:0][PTR_W-1:0]     slot_link;
  logic [NUM_BANKS-1:0]                slot_control;
  logic [NUM_BANKS-1:0][PTR_W-1:0]     bank_link;
  logic [NUM_BANKS-1:0]                bank_control;
  logic [PTR_W-1:0]                    next_head;

  // cells between grant and link
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], gnt_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[STAGES-1:1], gnt_row};
    stage_ptr <= {stage_ptr[STAGES-1:1], {gnt_bank, gnt_slot}};
  end

  // link or drop
  // The framing result of a row holds for one cycle before the row's next cell overwrites
  // it, so the decision is taken into registers here and acted on in the next cycle.
  assign row = stage_row[STAGES-1];
  assign row_ok = cell_ok[row];
  assign row_tail = tail[row];
  assign row_length = length[row];
  assign row_chosen = choose_sel[row];
  assign row_empty = (row_length == '0) || ((row_length == COUNT_W'(1)) && row_chosen);
  assign cell_bank = stage_ptr[STAGES-1][PTR_W-1:SLOT_W];
  assign cell_slot = stage_ptr[STAGES-1][SLOT_W-1:0];
  assign arriving = stage_valid[STAGES-1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        linked_sel[i] <= 1'b0;
        dropped_sel[i] <= 1'b0;
      end else begin
        linked_sel[i] <= arriving && (row == ROW_W'(i)) && row_ok;
        dropped_sel[i] <= arriving && (row == ROW_W'(i)) && !row_ok;
      end
    end
  end

  // The cell and the tail it links to are decoded a cycle ahead, with the validity folded
  // into the bank selects. The tail cannot move in between, because links of one queue are
  // eight cycles apart, and a choice in between is counted in row_empty.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        head_sel[i] <= 1'b0;
      end else begin
        head_sel[i] <= arriving && (row == ROW_W'(i)) && row_ok && row_empty;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        link_bank[b] <= 1'b0;
        drop_bank[b] <= 1'b0;
        tail_bank[b] <= 1'b0;
      end else begin
        link_bank[b] <= arriving && row_ok && (cell_bank == BANK_W'(b));
        drop_bank[b] <= arriving && !row_ok && (cell_bank == BANK_W'(b));
        tail_bank[b] <= arriving && row_ok && !row_empty && (row_tail[PTR_W-1:SLOT_W] == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    done_control <= cell_control[row];
    for (int s = 0; s < SLOTS; s++) begin
      done_slot[s] <= cell_slot == SLOT_W'(s);
      tail_slot[s] <= row_tail[SLOT_W-1:0] == SLOT_W'(s);
    end
  end

  assign done_ptr = stage_ptr[STAGES];

  // queue lengths
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        length[i] <= '0;
      end else begin
        length[i] <= length[i] + COUNT_W'(linked_sel[i]) - COUNT_W'(choose_sel[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      nonempty[i] = length[i] != '0;
    end
  end

  // head of the chosen queue
  always_comb begin
    head_ptr = '0;
    for (int i = 0; i < NUM_ROWS; i++) begin
      head_ptr = head_ptr | (head[i] & {PTR_W{choose_sel[i]}});
    end
  end

  // link lookup
  // The link of the chosen cell is read in two steps, slot within each bank and then bank, and
  // the head moves two cycles after the choice. The next choice of the same queue is at least
  // eight cycles away.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup <= 1'b0;
      advance <= 1'b0;
    end else begin
      lookup <= choose;
      advance <= lookup && ((lookup_sel & nonempty) != '0);
    end
  end

  always_ff @(posedge clk) begin
    lookup_sel <= choose_sel;
    for (int b = 0; b < NUM_BANKS; b++) begin
      lookup_bank[b] <= head_ptr[PTR_W-1:SLOT_W] == BANK_W'(b);
    end
    for (int s = 0; s < SLOTS; s++) begin
      lookup_slot[s] <= head_ptr[SLOT_W-1:0] == SLOT_W'(s);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      slot_link[b] = '0;
      slot_control[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_link[b] = slot_link[b] | (link_mem[b][s] & {PTR_W{lookup_slot[s]}});
        slot_control[b] = slot_control[b] || (control_mem[b][s] && lookup_slot[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_link <= slot_link;
    bank_control <= slot_control;
    advance_sel <= lookup_sel;
    advance_bank <= lookup_bank;
  end

  always_comb begin
    next_head = '0;
    head_control = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_head = next_head | (bank_link[b] & {PTR_W{advance_bank[b]}});
      head_control = head_control || (bank_control[b] && advance_bank[b]);
    end
  end

  // head and tail
  // A queue that still holds cells after a choice takes the link of the chosen cell as its
  // head. One that ran empty takes the next linked cell instead, and the two never meet.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (head_sel[i]) begin
        head[i] <= done_ptr;
      end else if (advance && advance_sel[i]) begin
        head[i] <= next_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (linked_sel[i]) begin
        tail[i] <= done_ptr;
      end
    end
  end

  // link table
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (tail_bank[b] && tail_slot[s]) begin
          link_mem[b][s] <= done_ptr;
        end
        if (link_bank[b] && done_slot[s]) begin
          control_mem[b][s] <= done_control;
        end
      end
    end
  end

  // free bitmaps
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        take_mask[b][s] = gnt_valid && gnt_bank_sel[b] && (gnt_slot == SLOT_W'(s));
        drop_mask[b][s] = drop_bank[b] && done_slot[s];
        release_mask[b][s] = release_valid && release_bank_sel[b] && (release_slot == SLOT_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else begin
      free <= (free & ~take_mask) | drop_mask | release_mask;
    end
  end

  // free slots per bank, kept in step with the bitmaps
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        free_count[b] <= (SLOT_W + 1)'(SLOTS);
      end else begin
        free_count[b] <= free_count[b] - (SLOT_W + 1)'(gnt_valid && gnt_bank_sel[b])
                         + (SLOT_W + 1)'(drop_bank[b]) + (SLOT_W + 1)'(release_valid && release_bank_sel[b]);
      end
    end
  end

  // next free slot
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        has_free[b] <= 1'b1;
        next_slot[b] <= '0;
      end else begin
        has_free[b] <= free[b] != '0;
        next_slot[b] <= '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
          if (free[b][s]) begin
            next_slot[b] <= SLOT_W'(s);
          end
        end
      end
    end
  end

  // invariants
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_free_count
    assert property (@(posedge clk) disable iff (rst_any) free_count[b] == (SLOT_W + 1)'($countones(free[b])))
      else $error("free count of bank %0d is %0d, its bitmap holds %0d", b, free_count[b], $countones(free[b]));
  end

  // Every slot is free, in a write window, in a queue or being read, so the four add up to
  // the pool. Slots of the grant register still count as free.
  logic [15:0] owned;

  always_comb begin
    owned = 16'(reads_open);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        owned = owned + 16'(free[b][s]);
      end
    end
    for (int k = 1; k <= STAGES; k++) begin
      owned = owned + 16'(stage_valid[k]);
    end
    for (int i = 0; i < NUM_ROWS; i++) begin
      owned = owned + 16'(length[i]);
    end
  end

  assert property (@(posedge clk) disable iff (rst_any) owned == 16'(POOL))
    else $error("slots owned: %0d, pool: %0d", owned, POOL);

  assert property (@(posedge clk) disable iff (rst_any)
    gnt_valid |-> ((free & take_mask) != '0))
    else $error("granted slot %0d of bank %0d is not free", gnt_slot, gnt_bank);

  assert property (@(posedge clk) disable iff (rst_any)
    (drop_bank != '0) |-> ((free & drop_mask) == '0))
    else $error("dropped slot is already free");

  assert property (@(posedge clk) disable iff (rst_any)
    release_valid |-> ((free & release_mask) == '0))
    else $error("read slot %0d is already free", release_slot);

  assert property (@(posedge clk) disable iff (rst_any) choose |-> $onehot(choose_sel & nonempty))
    else $error("choice of an empty queue");

endmodule
