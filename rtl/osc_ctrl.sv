// ==============================================================================
// osc_ctrl.sv
// Advance decision, stage valid bits and block positions
// ==============================================================================

module osc_ctrl (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       test_mode,

  // advance inputs
  input  logic       inv_ready,
  input  logic       out_full,

  // return skid head
  input  logic       rx_valid,
  input  logic [8:0] rx_position,

  // decision
  output logic       advance,
  output logic       throttle_ok,

  // beat positions by stage
  output logic [5:1] stage_valid,
  output logic [8:0] stage1_position,
  output logic [8:0] stage5_position
);

  logic ready_ok;

  // ----------------------------------------------------------------------------
  // Advance decision
  // ----------------------------------------------------------------------------

  // inv_ready reaches advance through gates only, and advance fans out to
  // every lane clock gate and macro select, so nothing else joins this cone.
  assign ready_ok    = inv_ready | !out_full;
  assign throttle_ok = 1'b1;

  assign advance = ready_ok & throttle_ok;

  // ----------------------------------------------------------------------------
  // Stage valid bits
  // ----------------------------------------------------------------------------

  logic valid_clk;
  logic valid_change;

  assign valid_change = rx_valid | (|stage_valid);

  osc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & valid_change)),
    .test_enable (test_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], rx_valid};
    end
  end

  // ----------------------------------------------------------------------------
  // Block positions, stages 1 to 5
  // ----------------------------------------------------------------------------

  logic [4:0] entering_valid;
  logic [8:0] position [0:5];

  assign entering_valid = {stage_valid[4:1], rx_valid};
  assign position[0]    = rx_position;

  for (genvar s = 1; s <= 5; s++) begin : g_position
    logic       position_clk;
    logic [8:0] stage_position;

    osc_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (advance & entering_valid[s-1]),
      .test_enable (test_mode),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      stage_position <= position[s-1];
    end

    assign position[s] = stage_position;
  end

  assign stage1_position = position[1];
  assign stage5_position = position[5];

endmodule
