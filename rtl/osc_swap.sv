// ==============================================================================
// osc_swap.sv
// Bin offset, parity swap and accumulator address
// ==============================================================================

module osc_swap (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  test_mode,
  input  logic                  advance,

  // stage 5 beat
  input  logic                  stage5_valid,
  input  logic [8:0]            stage5_position,
  input  logic [1:0][1:0][31:0] lane_product,

  // OFFSET register
  input  logic [31:0]           offsets,

  // stage 6 entries, values by beam and parity, pairs by parity
  output logic                  stage6_first,
  output logic                  stage6_last,
  output logic                  stage6_half,
  output logic [1:0][6:0]       stage6_pair,
  output logic [1:0][1:0][31:0] stage6_value
);

  logic [1:0] stage5_input;
  logic [6:0] stage5_pair;
  logic       stage5_first;
  logic       stage5_last;

  assign stage5_input = stage5_position[1:0];
  assign stage5_pair  = stage5_position[8:2];
  assign stage5_first = (stage5_position == 9'd0);
  assign stage5_last  = (stage5_position == 9'd511);

  // ----------------------------------------------------------------------------
  // Block offsets and half
  // ----------------------------------------------------------------------------

  logic        block_clk;
  logic        next_clk;
  logic [31:0] block_offsets;
  logic        block_half;
  logic        next_half;

  osc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (advance & stage5_valid & stage5_first),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_half    <= next_half;
    block_offsets <= offsets;
  end

  // A full block hands the other half to the next block. A block that ends
  // short leaves its own half to it, since that half holds nothing still to
  // be read out.
  osc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & stage5_valid & stage5_last)),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (core_rst) begin
      next_half <= 1'b0;
    end else begin
      next_half <= !block_half;
    end
  end

  // ----------------------------------------------------------------------------
  // Output bins
  // ----------------------------------------------------------------------------

  logic [31:0]           offsets_in_use;
  logic [7:0]            input_offset;
  logic [1:0][7:0]       output_bin;
  logic [1:0]            parity_lane;
  logic [1:0][6:0]       pair;
  logic [1:0][1:0][31:0] parity_value;
  logic                  half;

  // a block's first beat already uses the offsets programmed now
  assign offsets_in_use = stage5_first ? offsets : block_offsets;
  assign input_offset   = offsets_in_use[{stage5_input, 3'b000} +: 8];
  assign half           = stage5_first ? next_half : block_half;

  for (genvar l = 0; l < 2; l++) begin : g_output_bin
    assign output_bin[l] = {stage5_pair, 1'(l)} + input_offset;
  end

  // lane whose output bin has parity e
  for (genvar e = 0; e < 2; e++) begin : g_parity
    assign parity_lane[e] = (output_bin[0][0] != 1'(e));
    assign pair[e]        = parity_lane[e] ? output_bin[1][7:1] : output_bin[0][7:1];

    for (genvar b = 0; b < 2; b++) begin : g_beam
      assign parity_value[b][e] = parity_lane[e] ? lane_product[1][b] : lane_product[0][b];
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 6 registers
  // ----------------------------------------------------------------------------

  logic stage6_clk;

  osc_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (advance & stage5_valid),
    .test_enable (test_mode),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_first <= stage5_first;
    stage6_last  <= stage5_last;
    stage6_half  <= half;
    stage6_pair  <= pair;
    stage6_value <= parity_value;
  end

endmodule
