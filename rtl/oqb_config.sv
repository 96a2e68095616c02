module oqb_config #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS,
  localparam int POOL = NUM_BANKS * oqb_pkg::SLOTS,
  localparam int COUNT_W = $clog2(POOL + 1)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_any,
  input  logic                          scan_en,
  input  logic [3:0]                    slice_id,

  input  logic [oqb_pkg::NUM_ROWS-1:0]  gnt_sel,
  input  logic [oqb_pkg::NUM_ROWS-1:0]  choose_sel,
  input  logic [oqb_pkg::NUM_ROWS-1:0]  linked_sel,
  input  logic [oqb_pkg::NUM_ROWS-1:0]  dropped_sel,

  input  logic                          beat_valid,
  input  logic [oqb_pkg::BEAT_W-1:0]    beat_index,
  input  logic                          beat_control,
  input  logic [oqb_pkg::ROW_W-1:0]     beat_row,
  input  logic [23:0]                   beat_command,
  input  logic [oqb_pkg::NUM_ROWS-1:0]  beat_target_sel,
  input  logic [oqb_pkg::NUM_ROWS-1:0]  sent_sel,

  output logic [oqb_pkg::NUM_ROWS-1:0]  under_cap,
  output logic [oqb_pkg::DATA_W-1:0]    reply_data
);

  import oqb_pkg::*;

  logic [NUM_ROWS-1:0][COUNT_W-1:0] cap;
  logic [NUM_ROWS-1:0][COUNT_W-1:0] count;
  logic [NUM_ROWS-1:0][31:0]        accepted;
  logic [NUM_ROWS-1:0][31:0]        sent;
  logic [NUM_ROWS-1:0][31:0]        dropped;

  logic                             command;
  logic [3:0]                       opcode;
  logic [31:0]                      target_accepted;
  logic [31:0]                      target_sent;
  logic [31:0]                      target_dropped;
  logic [COUNT_W-1:0]               target_cap;
  logic [COUNT_W-1:0]               target_count;
  logic [11:0]                      value;
  logic                             value_ok;
  logic                             set_cap;
  logic [3:0]                       status;
  logic [COUNT_W-1:0]               cap_after;
  logic [DATA_W-1:0]                reply_header;
  logic [DATA_W-1:0]                reply_counts;
  logic [31:0]                      reply_dropped;
  logic [COUNT_W-1:0]               reply_cap;
  logic [COUNT_W-1:0]               reply_count;

  // cells held against the cap
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + COUNT_W'(gnt_sel[i]) - COUNT_W'(choose_sel[i])
                    - COUNT_W'(dropped_sel[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      under_cap[i] = count[i] < cap[i];
    end
  end

  // counters, clocked only when one of them moves
  // Each counter is kept as four bytes. A byte carries into the next from registered flags
  // that mark the bytes below it as full, so no carry runs through more than eight bits.
  for (genvar i = 0; i < NUM_ROWS; i++) begin : g_row
    logic                 counter_clk;
    logic [2:0]           event_now;
    logic [2:0][3:0][7:0] count_bytes;
    logic [2:0][2:0]      byte_full;

    assign event_now = {dropped_sel[i], sent_sel[i], linked_sel[i]};

    oqb_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst || (event_now != 3'd0)),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      for (int k = 0; k < 3; k++) begin
        if (rst) begin
          count_bytes[k] <= '0;
          byte_full[k] <= '0;
        end else begin
          for (int j = 0; j < 4; j++) begin
            if (event_now[k] && ((byte_full[k] & 3'((1 << j) - 1)) == 3'((1 << j) - 1))) begin
              count_bytes[k][j] <= count_bytes[k][j] + 8'd1;
              if (j < 3) begin
                byte_full[k][j] <= count_bytes[k][j] == 8'hfe;
              end
            end
          end
        end
      end
    end

    assign accepted[i] = count_bytes[0];
    assign sent[i] = count_bytes[1];
    assign dropped[i] = count_bytes[2];
  end

  // command decode, as beat 0 of a control cell is read
  assign command = beat_valid && beat_control && (beat_index == BEAT_W'(0));
  assign opcode = beat_command[OPCODE_HI:OPCODE_LO];
  assign value = beat_command[VALUE_HI:VALUE_LO];
  assign value_ok = (value != 12'd0) && (value <= 12'(POOL));
  assign set_cap = command && (opcode == OP_SET_CAP) && value_ok;

  always_comb begin
    if (opcode == OP_SET_CAP) begin
      status = value_ok ? STATUS_DONE : STATUS_BAD_VALUE;
    end else if (opcode == OP_READ_COUNTERS) begin
      status = STATUS_DONE;
    end else begin
      status = STATUS_BAD_OPCODE;
    end
  end

  // target registers
  always_comb begin
    target_accepted = '0;
    target_sent = '0;
    target_dropped = '0;
    target_cap = '0;
    target_count = '0;
    for (int i = 0; i < NUM_ROWS; i++) begin
      target_accepted = target_accepted | (accepted[i] & {32{beat_target_sel[i]}});
      target_sent = target_sent | (sent[i] & {32{beat_target_sel[i]}});
      target_dropped = target_dropped | (dropped[i] & {32{beat_target_sel[i]}});
      target_cap = target_cap | (cap[i] & {COUNT_W{beat_target_sel[i]}});
      target_count = target_count | (count[i] & {COUNT_W{beat_target_sel[i]}});
    end
  end

  assign cap_after = set_cap ? COUNT_W'(value) : target_cap;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_ROWS; i++) begin
      if (rst) begin
        cap[i] <= COUNT_W'(POOL);
      end else if (set_cap && beat_target_sel[i]) begin
        cap[i] <= COUNT_W'(value);
      end
    end
  end

  // reply beats
  // Beats 1 and 2 are taken at the command, before this cycle's updates land.
  assign reply_header = {slice_id, beat_row, beat_command, status, 28'd0};

  always_ff @(posedge clk) begin
    if (command) begin
      reply_counts <= {target_accepted, target_sent};
      reply_dropped <= target_dropped;
      reply_cap <= cap_after;
      reply_count <= target_count;
    end
  end

  always_comb begin
    case (beat_index)
      BEAT_W'(0): reply_data = reply_header;
      BEAT_W'(1): reply_data = reply_counts;
      BEAT_W'(2): reply_data = {reply_dropped, 16'(reply_cap), 16'(reply_count)};
      default:    reply_data = '0;
    endcase
  end

  // invariants
  for (genvar i = 0; i < NUM_ROWS; i++) begin : g_cap
    assert property (@(posedge clk) disable iff (rst_any)
      gnt_sel[i] |-> ($past(count[i], 2) < $past(cap[i], 2)))
      else $error("input %0d granted at its cap", i);
  end

endmodule
