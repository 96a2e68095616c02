module oqb #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    slice_id,

  input  logic [1023:0] row_data,
  input  logic [15:0]   row_start,
  input  logic [15:0]   row_end,
  input  logic [15:0]   row_valid,
  input  logic [15:0]   row_class,
  input  logic [15:0]   row_req,
  output logic [15:0]   row_gnt,

  output logic [63:0]   eg_data,
  output logic          eg_valid,
  output logic          eg_start,
  output logic          eg_end,
  output logic          eg_class,
  input  logic          eg_ready,

  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  import oqb_pkg::*;

  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int PTR_W = BANK_W + SLOT_W;

  logic                                core_clk;
  logic                                rst;
  logic                                rst_any;
  logic [3:0]                          slice_q;

  logic [NUM_ROWS-1:0]                 under_cap;
  logic [NUM_ROWS-1:0]                 gnt_sel;
  logic [NUM_BANKS-1:0]                has_free;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]    next_slot;
  logic [NUM_BANKS-1:0][SLOT_W:0]      free_count;
  logic                                gnt_valid;
  logic [ROW_W-1:0]                    gnt_row;
  logic [NUM_BANKS-1:0]                gnt_bank_sel;
  logic [BANK_W-1:0]                   gnt_bank;
  logic [SLOT_W-1:0]                   gnt_slot;

  logic [NUM_ROWS-1:0][DATA_W-1:0]     beat_rows;
  logic [NUM_ROWS-1:0]                 cell_ok;
  logic [NUM_ROWS-1:0]                 cell_control;

  logic                                choose;
  logic [NUM_ROWS-1:0]                 choose_sel;
  logic [NUM_BANKS-1:0]                choose_bank_sel;
  logic [NUM_ROWS-1:0]                 nonempty;
  logic [PTR_W-1:0]                    head_ptr;
  logic                                head_control;
  logic [NUM_ROWS-1:0]                 linked_sel;
  logic [NUM_ROWS-1:0]                 dropped_sel;

  logic [NUM_BANKS-1:0]                read_sel;
  logic [ADDR_W-1:0]                   read_addr;
  logic                                release_valid;
  logic [NUM_BANKS-1:0]                release_bank_sel;
  logic [SLOT_W-1:0]                   release_slot;
  logic [1:0]                          reads_open;

  logic [NUM_BANKS-1:0]                sram_ce;
  logic [NUM_BANKS-1:0]                sram_we;
  logic [NUM_BANKS-1:0][ADDR_W-1:0]    sram_addr;
  logic [NUM_BANKS-1:0][DATA_W-1:0]    sram_wdata;
  logic [NUM_BANKS-1:0][DATA_W-1:0]    sram_rdata;

  logic                                beat_valid;
  logic [BEAT_W-1:0]                   beat_index;
  logic                                beat_control;
  logic [ROW_W-1:0]                    beat_row;
  logic [23:0]                         beat_command;
  logic [NUM_ROWS-1:0]                 beat_target_sel;
  logic [NUM_ROWS-1:0]                 sent_sel;
  logic [DATA_W-1:0]                   reply_data;

  // clock and reset
  oqb_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .core_clk  (core_clk)
  );

  oqb_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_any   (rst_any)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // The strap is registered once, so that no path of the core starts at its pins.
  always_ff @(posedge core_clk) begin
    slice_q <= slice_id;
  end

  // ingress
  oqb_alloc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_alloc (
    .clk          (core_clk),
    .rst          (rst),
    .rst_any      (rst_any),
    .row_req      (row_req),
    .under_cap    (under_cap),
    .has_free     (has_free),
    .next_slot    (next_slot),
    .free_count   (free_count),
    .read_choice  (choose),
    .read_bank    (choose_bank_sel),
    .row_gnt      (row_gnt),
    .gnt_sel      (gnt_sel),
    .gnt_valid    (gnt_valid),
    .gnt_row      (gnt_row),
    .gnt_bank_sel (gnt_bank_sel),
    .gnt_bank     (gnt_bank),
    .gnt_slot     (gnt_slot)
  );

  oqb_row_capture u_row_capture (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slice_id     (slice_q),
    .row_data     (row_data),
    .row_start    (row_start),
    .row_end      (row_end),
    .row_valid    (row_valid),
    .row_class    (row_class),
    .gnt_sel      (gnt_sel),
    .beat_data    (beat_rows),
    .cell_ok      (cell_ok),
    .cell_control (cell_control)
  );

  oqb_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk          (core_clk),
    .rst          (rst),
    .rst_any      (rst_any),
    .scan_en      (scan_en),
    .beat_data    (beat_rows),
    .gnt_sel      (gnt_sel),
    .gnt_bank_sel (gnt_bank_sel),
    .gnt_slot     (gnt_slot),
    .read_sel     (read_sel),
    .read_addr    (read_addr),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata)
  );

  // cell pool
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    oqb_sram u_sram (
      .clk   (core_clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata[b]),
      .rdata (sram_rdata[b])
    );
  end

  oqb_queues #(
    .NUM_BANKS (NUM_BANKS)
  ) u_queues (
    .clk              (core_clk),
    .rst              (rst),
    .rst_any          (rst_any),
    .gnt_valid        (gnt_valid),
    .gnt_bank_sel     (gnt_bank_sel),
    .gnt_row          (gnt_row),
    .gnt_bank         (gnt_bank),
    .gnt_slot         (gnt_slot),
    .cell_ok          (cell_ok),
    .cell_control     (cell_control),
    .choose           (choose),
    .choose_sel       (choose_sel),
    .release_valid    (release_valid),
    .release_bank_sel (release_bank_sel),
    .release_slot     (release_slot),
    .reads_open       (reads_open),
    .has_free         (has_free),
    .next_slot        (next_slot),
    .free_count       (free_count),
    .nonempty         (nonempty),
    .head_ptr         (head_ptr),
    .head_control     (head_control),
    .linked_sel       (linked_sel),
    .dropped_sel      (dropped_sel)
  );

  // egress
  oqb_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_egress (
    .clk              (core_clk),
    .rst              (rst),
    .rst_any          (rst_any),
    .scan_en          (scan_en),
    .nonempty         (nonempty),
    .head_ptr         (head_ptr),
    .head_control     (head_control),
    .choose           (choose),
    .choose_sel       (choose_sel),
    .choose_bank_sel  (choose_bank_sel),
    .read_sel         (read_sel),
    .read_addr        (read_addr),
    .sram_rdata       (sram_rdata),
    .release_valid    (release_valid),
    .release_bank_sel (release_bank_sel),
    .release_slot     (release_slot),
    .reads_open       (reads_open),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_control     (beat_control),
    .beat_row         (beat_row),
    .beat_command     (beat_command),
    .beat_target_sel  (beat_target_sel),
    .sent_sel         (sent_sel),
    .reply_data       (reply_data),
    .eg_data          (eg_data),
    .eg_valid         (eg_valid),
    .eg_start         (eg_start),
    .eg_end           (eg_end),
    .eg_class         (eg_class),
    .eg_ready         (eg_ready)
  );

  oqb_config #(
    .NUM_BANKS (NUM_BANKS)
  ) u_config (
    .clk             (core_clk),
    .rst             (rst),
    .rst_any         (rst_any),
    .scan_en         (scan_en),
    .slice_id        (slice_q),
    .gnt_sel         (gnt_sel),
    .choose_sel      (choose_sel),
    .linked_sel      (linked_sel),
    .dropped_sel     (dropped_sel),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_control    (beat_control),
    .beat_row        (beat_row),
    .beat_command    (beat_command),
    .beat_target_sel (beat_target_sel),
    .sent_sel        (sent_sel),
    .under_cap       (under_cap),
    .reply_data      (reply_data)
  );

endmodule
