module oqb_xbar #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS
) (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                rst_any,
  input  logic                                                scan_en,

  input  logic [oqb_pkg::NUM_ROWS-1:0][oqb_pkg::DATA_W-1:0]   beat_data,

  input  logic [oqb_pkg::NUM_ROWS-1:0]                        gnt_sel,
  input  logic [NUM_BANKS-1:0]                                gnt_bank_sel,
  input  logic [oqb_pkg::SLOT_W-1:0]                          gnt_slot,

  input  logic [NUM_BANKS-1:0]                                read_sel,
  input  logic [oqb_pkg::ADDR_W-1:0]                          read_addr,

  output logic [NUM_BANKS-1:0]                                sram_ce,
  output logic [NUM_BANKS-1:0]                                sram_we,
  output logic [NUM_BANKS-1:0][oqb_pkg::ADDR_W-1:0]           sram_addr,
  output logic [NUM_BANKS-1:0][oqb_pkg::DATA_W-1:0]           sram_wdata
);

  import oqb_pkg::*;

  logic [NUM_ROWS-1:0]                 held_row;
  logic [NUM_BANKS-1:0]                held_bank_sel;
  logic [SLOT_W-1:0]                   held_slot;

  logic [NUM_BANKS-1:0][NUM_ROWS-1:0]  writer;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]    write_slot;
  logic [NUM_BANKS-1:0][BEAT_W-1:0]    write_beat;
  logic [NUM_BANKS-1:0]                writing;
  logic [NUM_BANKS-1:0][DATA_W-1:0]    selected;

  // grant, one cycle on
  always_ff @(posedge clk) begin
    if (rst) begin
      held_bank_sel <= '0;
    end else begin
      held_bank_sel <= gnt_bank_sel;
    end
  end

  always_ff @(posedge clk) begin
    held_row <= gnt_sel;
    held_slot <= gnt_slot;
  end

  // Writer select and slot load as beat 0 reaches the capture register and hold for the
  // eight beats, so a bank granted again right after a window switches rows between cells.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        writing[b] <= 1'b0;
        write_beat[b] <= '0;
      end else if (held_bank_sel[b]) begin
        writing[b] <= 1'b1;
        write_beat[b] <= '0;
      end else if (writing[b]) begin
        writing[b] <= write_beat[b] != BEAT_W'(BEATS - 1);
        write_beat[b] <= write_beat[b] + BEAT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (held_bank_sel[b]) begin
        writer[b] <= held_row;
        write_slot[b] <= held_slot;
      end
    end
  end

  // row select
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      selected[b] = '0;
      for (int i = 0; i < NUM_ROWS; i++) begin
        selected[b] = selected[b] | (beat_data[i] & {DATA_W{writer[b][i]}});
      end
    end
  end

  // bank port registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        sram_ce[b] <= 1'b0;
        sram_we[b] <= 1'b0;
      end else begin
        sram_ce[b] <= writing[b] || read_sel[b];
        sram_we[b] <= writing[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      sram_addr[b] <= writing[b] ? {write_slot[b], write_beat[b]} : read_addr;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic write_clk;

    oqb_clock_gate u_gate (
      .clk       (clk),
      .enable    (writing[b]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    logic [DATA_W-1:0] wdata_q;

    always_ff @(posedge write_clk) begin
      wdata_q <= selected[b];
    end

    assign sram_wdata[b] = wdata_q;

    // invariants
    assert property (@(posedge clk) disable iff (rst_any) !(writing[b] && read_sel[b]))
      else $error("bank %0d written and read in one cycle", b);

    assert property (@(posedge clk) disable iff (rst_any)
      held_bank_sel[b] |-> (!writing[b] || (write_beat[b] == BEAT_W'(BEATS - 1))))
      else $error("bank %0d given a second writer inside a window", b);

    assert property (@(posedge clk) disable iff (rst_any) writing[b] |-> $onehot(writer[b]))
      else $error("bank %0d has no single writer", b);
  end

endmodule
