module oqb_alloc #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS,
  localparam int BANK_W = $clog2(NUM_BANKS),
  localparam int PAIRS = NUM_BANKS * (NUM_BANKS - 1) / 2
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      rst_any,

  input  logic [oqb_pkg::NUM_ROWS-1:0]              row_req,
  input  logic [oqb_pkg::NUM_ROWS-1:0]              under_cap,

  input  logic [NUM_BANKS-1:0]                      has_free,
  input  logic [NUM_BANKS-1:0][oqb_pkg::SLOT_W-1:0] next_slot,
  input  logic [NUM_BANKS-1:0][oqb_pkg::SLOT_W:0]   free_count,

  input  logic                                      read_choice,
  input  logic [NUM_BANKS-1:0]                      read_bank,

  output logic [oqb_pkg::NUM_ROWS-1:0]              row_gnt,
  output logic [oqb_pkg::NUM_ROWS-1:0]              gnt_sel,
  output logic                                      gnt_valid,
  output logic [oqb_pkg::ROW_W-1:0]                 gnt_row,
  output logic [NUM_BANKS-1:0]                      gnt_bank_sel,
  output logic [BANK_W-1:0]                         gnt_bank,
  output logic [oqb_pkg::SLOT_W-1:0]                gnt_slot
);

  import oqb_pkg::*;

  logic [NUM_ROWS-1:0]               req_q;
  logic                              rst_last;
  logic [NUM_ROWS-1:0][2:0]          recent;
  logic [NUM_ROWS-1:0]               cand_q;
  logic [NUM_ROWS-1:1]               higher_q;
  logic [NUM_BANKS-1:0][2:0]         write_busy;
  logic [NUM_BANKS-1:0][3:0]         read_busy;
  logic [NUM_BANKS-1:0]              blocked;
  logic [PAIRS-1:0]                  fuller_q;

  logic [NUM_ROWS-1:0]               eligible;
  logic [NUM_ROWS-1:0]               upper;
  logic [NUM_ROWS-1:0]               pick;
  logic [NUM_ROWS-1:0]               upper_below;
  logic [NUM_ROWS-1:0]               eligible_below;
  logic [NUM_ROWS-1:1]               higher_next;
  logic [ROW_W-1:0]                  pick_row;
  logic [NUM_BANKS-1:0]              available;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] ahead;
  logic [NUM_BANKS-1:0]              bank_pick;
  logic [BANK_W-1:0]                 bank_index;
  logic [SLOT_W-1:0]                 slot;
  logic                              grant_now;

  // request register, straight from the pins
  always_ff @(posedge clk) begin
    req_q <= row_req;
  end

  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  // registered eligibility
  // recent[i] covers the five cycles after a grant leaves the grant register, so with the
  // grant register itself a candidate excludes grants made in G-7..G-2.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        recent[i] <= 3'd0;
      end else if (gnt_sel[i]) begin
        recent[i] <= 3'd5;
      end else if (recent[i] != 3'd0) begin
        recent[i] <= recent[i] - 3'd1;
      end
    end
  end

  // A request sampled during reset is not taken, so the first candidates come from the
  // request sampled in the first cycle out of reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst || rst_last) begin
        cand_q[i] <= 1'b0;
      end else begin
        cand_q[i] <= req_q[i] && under_cap[i] && !gnt_sel[i] && (recent[i] == 3'd0);
      end
    end
  end

  // round-robin pick
  assign eligible = cand_q & ~gnt_sel;
  assign upper = eligible & {higher_q, 1'b0};

  assign upper_below = any_below(upper);
  assign eligible_below = any_below(eligible);

  always_comb begin
    if (upper != '0) begin
      pick = upper & ~upper_below;
      higher_next = upper_below[NUM_ROWS-1:1];
    end else begin
      pick = eligible & ~eligible_below;
      higher_next = eligible_below[NUM_ROWS-1:1];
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

  // bank pick
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      available[b] = has_free[b] && !blocked[b];
    end
  end

  // bank ranking
  // Each pair of banks is compared a cycle ahead, so the pick below only masks. The free
  // counts are those from which has_free was taken, and ties go to the lower bank.
  function automatic int pair(int upper_bank, int lower_bank);
    return upper_bank * (upper_bank - 1) / 2 + lower_bank;
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 1; b < NUM_BANKS; b++) begin
      for (int c = 0; c < b; c++) begin
        fuller_q[pair(b, c)] <= free_count[c] >= free_count[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        if (c < b) begin
          ahead[b][c] = fuller_q[pair(b, c)];
        end else if (c > b) begin
          ahead[b][c] = !fuller_q[pair(c, b)];
        end else begin
          ahead[b][c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_pick[b] = available[b] && ((available & ahead[b]) == '0);
    end
  end

  always_comb begin
    bank_index = '0;
    slot = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_pick[b]) begin
        bank_index = bank_index | BANK_W'(b);
        slot = slot | next_slot[b];
      end
    end
  end

  assign grant_now = (eligible != '0) && (available != '0);

  // grant register
  // The pin register drives the pin alone, and gnt_sel is its copy for the core.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_gnt <= '0;
      gnt_sel <= '0;
      gnt_valid <= 1'b0;
      gnt_bank_sel <= '0;
    end else begin
      row_gnt <= grant_now ? pick : '0;
      gnt_sel <= grant_now ? pick : '0;
      gnt_valid <= grant_now;
      gnt_bank_sel <= grant_now ? bank_pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    gnt_row <= pick_row;
    gnt_bank <= bank_index;
    gnt_slot <= slot;
  end

  // round-robin pointer, kept as the mask of inputs above the last grant
  always_ff @(posedge clk) begin
    if (rst) begin
      higher_q <= '0;
    end else if (grant_now) begin
      higher_q <= higher_next;
    end
  end

  // bank reservations
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        write_busy[b] <= 3'd0;
      end else if (grant_now && bank_pick[b]) begin
        write_busy[b] <= 3'(WRITE_BLOCK);
      end else if (write_busy[b] != 3'd0) begin
        write_busy[b] <= write_busy[b] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        read_busy[b] <= 4'd0;
      end else if (read_choice && read_bank[b]) begin
        read_busy[b] <= 4'(READ_BLOCK);
      end else if (read_busy[b] != 4'd0) begin
        read_busy[b] <= read_busy[b] - 4'd1;
      end
    end
  end

  // A bank is blocked while either count is running. The flag is kept as its own register to
  // keep the counter compares out of the allocation loop.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        blocked[b] <= 1'b0;
      end else begin
        blocked[b] <= (grant_now && bank_pick[b]) || (write_busy[b] > 3'd1) ||
                      (read_choice && read_bank[b]) || (read_busy[b] > 4'd1);
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst_any) $onehot0(row_gnt))
    else $error("two grants in one cycle");

  for (genvar i = 0; i < NUM_ROWS; i++) begin : g_spacing
    assert property (@(posedge clk) disable iff (rst_any)
      row_gnt[i] |-> !($past(row_gnt[i], 1) || $past(row_gnt[i], 2) || $past(row_gnt[i], 3) ||
                       $past(row_gnt[i], 4) || $past(row_gnt[i], 5) || $past(row_gnt[i], 6) ||
                       $past(row_gnt[i], 7)))
      else $error("input %0d granted twice within eight cycles", i);
  end

  assert property (@(posedge clk) disable iff (rst_any) $onehot0(bank_pick))
    else $error("two banks picked in one cycle");

  assert property (@(posedge clk) disable iff (rst_any) $onehot0(read_bank))
    else $error("read reservation names two banks");

endmodule
