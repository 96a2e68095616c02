// Stands in for oqb_config in the RTL proof, around either release's unit
// renamed oqb_config_core. A command of opcode 1 or 3 with a value above the
// pool size is handed on with the pool size, an allowed command.
module oqb_config #(
  parameter int NUM_BANKS = oqb_pkg::NUM_BANKS,
  localparam int POOL = NUM_BANKS * oqb_pkg::SLOTS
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

  logic        command;
  logic [3:0]  opcode;
  logic [11:0] value;
  logic        over_pool;
  logic [23:0] command_allowed;

  // commands outside the assumption
  assign command = beat_valid && beat_control && (beat_index == BEAT_W'(0));
  assign opcode = beat_command[OPCODE_HI:OPCODE_LO];
  assign value = beat_command[VALUE_HI:VALUE_LO];
  assign over_pool = command && ((opcode == OP_SET_CAP) || (opcode == OP_SET_EVERY_CAP)) && (value > 12'(POOL));

  always_comb begin
    command_allowed = beat_command;
    if (over_pool) begin
      command_allowed[VALUE_HI:VALUE_LO] = 12'(POOL);
    end
  end

  oqb_config_core #(
    .NUM_BANKS (NUM_BANKS)
  ) u_core (
    .clk             (clk),
    .rst             (rst),
    .rst_any         (rst_any),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .gnt_sel         (gnt_sel),
    .choose_sel      (choose_sel),
    .linked_sel      (linked_sel),
    .dropped_sel     (dropped_sel),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_control    (beat_control),
    .beat_row        (beat_row),
    .beat_command    (command_allowed),
    .beat_target_sel (beat_target_sel),
    .sent_sel        (sent_sel),
    .under_cap       (under_cap),
    .reply_data      (reply_data)
  );

endmodule
