// ==============================================================================
// osc_lane.sv
// Weight read and complex multiply of one lane
// ==============================================================================

module osc_lane #(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             test_mode,
  input  logic             advance,

  // beat from the return skid
  input  logic             rx_valid,
  input  logic [31:0]      rx_word,

  // stage valid bits and block position
  input  logic [4:1]       stage_valid,
  input  logic [8:0]       stage1_position,

  // weight write
  input  logic             wt_we,
  input  logic [1:0]       wt_sel,
  input  logic [8:0]       wt_addr,
  input  logic [31:0]      wt_data,

  // weight bank read ports, by beam
  output logic [1:0]       weight_csb,
  output logic [8:0]       weight_addr,
  input  logic [1:0][31:0] weight_dout,

  // stage 5 products, by beam
  output logic [1:0][31:0] product
);

  localparam logic LANE_BIT = (LANE != 0);

  // Half of the result's lowest place, for round half up, and the two ones
  // that complete the inverted terms of a difference
  localparam logic [33:0] ROUND_SUM        = 34'd16384;
  localparam logic [33:0] ROUND_DIFFERENCE = 34'd16386;

  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y,
                                           input logic [33:0] z);
    logic [33:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {x ^ y ^ z, majority[32:0], 1'b0};
  endfunction

  // Rounded Q1.15 sum to 16 bits, saturated
  function automatic logic [15:0] saturate(input logic [33:0] rounded);
    logic signed [18:0] shifted;
    shifted = 19'(signed'(rounded) >>> 15);
    if (shifted > 19'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stage 1: bin word
  // ----------------------------------------------------------------------------

  logic        stage1_clk;
  logic [31:0] stage1_word;

  osc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance & rx_valid),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_word <= rx_word;
  end

  // ----------------------------------------------------------------------------
  // Stage 1: weight read issue
  // ----------------------------------------------------------------------------

  logic       weight_leave;
  logic [1:0] weight_bypass;
  logic [1:0] weight_read;
  logic [1:0] bypass_load;

  // {input, pair} of the beat's position
  assign weight_addr  = {stage1_position[1:0], stage1_position[8:2]};
  assign weight_leave = advance & stage_valid[1];

  // A register write to the word being read replaces the macro read, so the
  // two ports of a bank never meet on one address.
  for (genvar b = 0; b < 2; b++) begin : g_weight_read
    assign weight_bypass[b] = wt_we & (wt_sel == {LANE_BIT, 1'(b)}) & (wt_addr == weight_addr);
    assign weight_read[b]   = weight_leave & !weight_bypass[b];
    assign bypass_load[b]   = weight_leave & weight_bypass[b];
    assign weight_csb[b]    = !weight_read[b];
  end

  // ----------------------------------------------------------------------------
  // Weight capture
  // ----------------------------------------------------------------------------

  logic             fresh_clk;
  logic [1:0]       weight_fresh;
  logic [1:0][31:0] weight_selected;

  osc_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (core_rst | weight_leave | (|weight_fresh)),
    .test_enable (test_mode),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (core_rst) begin
      weight_fresh <= '0;
    end else begin
      weight_fresh <= weight_read;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic        capture_clk;
    logic [31:0] capture;

    osc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (weight_fresh[b] | bypass_load[b]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (bypass_load[b]) begin
        capture <= wt_data;
      end else begin
        capture <= weight_dout[b];
      end
    end

    assign weight_selected[b] = weight_fresh[b] ? weight_dout[b] : capture;
  end

  // ----------------------------------------------------------------------------
  // Stage 2: bin word
  // ----------------------------------------------------------------------------

  logic        stage2_clk;
  logic [31:0] stage2_word;

  osc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[1]),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_word <= stage1_word;
  end

  // ----------------------------------------------------------------------------
  // Stage 3: operands
  // ----------------------------------------------------------------------------

  // The weight arrives after the falling edge, so only the select above sits
  // between the macro and these registers.
  logic             stage3_clk;
  logic [31:0]      stage3_word;
  logic [1:0][31:0] stage3_weight;

  osc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[2]),
    .test_enable (test_mode),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_word   <= stage2_word;
    stage3_weight <= weight_selected;
  end

  // ----------------------------------------------------------------------------
  // Stage 3: products
  // ----------------------------------------------------------------------------

  // Each product is kept as a carry-save pair, so the multiply stage holds no
  // carry-propagate adder and stage 4 adds the four pairs of a beam with one.
  logic               stage4_clk;
  logic signed [15:0] bin_real;
  logic signed [15:0] bin_imag;
  logic [1:0][33:0]   rr_sum;
  logic [1:0][33:0]   rr_carry;
  logic [1:0][33:0]   ii_sum;
  logic [1:0][33:0]   ii_carry;
  logic [1:0][33:0]   ri_sum;
  logic [1:0][33:0]   ri_carry;
  logic [1:0][33:0]   ir_sum;
  logic [1:0][33:0]   ir_carry;

  assign bin_real = stage3_word[31:16];
  assign bin_imag = stage3_word[15:0];

  osc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[3]),
    .test_enable (test_mode),
    .gated_clk   (stage4_clk)
  );

  for (genvar b = 0; b < 2; b++) begin : g_multiply
    logic signed [15:0] weight_real;
    logic signed [15:0] weight_imag;
    logic [33:0]        rr_sum_next;
    logic [33:0]        rr_carry_next;
    logic [33:0]        ii_sum_next;
    logic [33:0]        ii_carry_next;
    logic [33:0]        ri_sum_next;
    logic [33:0]        ri_carry_next;
    logic [33:0]        ir_sum_next;
    logic [33:0]        ir_carry_next;

    assign weight_real = stage3_weight[b][31:16];
    assign weight_imag = stage3_weight[b][15:0];

    osc_csa_multiply u_rr (
      .multiplicand (weight_real),
      .multiplier   (bin_real),
      .sum          (rr_sum_next),
      .carry        (rr_carry_next)
    );

    osc_csa_multiply u_ii (
      .multiplicand (weight_imag),
      .multiplier   (bin_imag),
      .sum          (ii_sum_next),
      .carry        (ii_carry_next)
    );

    osc_csa_multiply u_ri (
      .multiplicand (weight_real),
      .multiplier   (bin_imag),
      .sum          (ri_sum_next),
      .carry        (ri_carry_next)
    );

    osc_csa_multiply u_ir (
      .multiplicand (weight_imag),
      .multiplier   (bin_real),
      .sum          (ir_sum_next),
      .carry        (ir_carry_next)
    );

    always_ff @(posedge stage4_clk) begin
      rr_sum[b]   <= rr_sum_next;
      rr_carry[b] <= rr_carry_next;
      ii_sum[b]   <= ii_sum_next;
      ii_carry[b] <= ii_carry_next;
      ri_sum[b]   <= ri_sum_next;
      ri_carry[b] <= ri_carry_next;
      ir_sum[b]   <= ir_sum_next;
      ir_carry[b] <= ir_carry_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 4: complex combine
  // ----------------------------------------------------------------------------

  logic stage5_clk;

  osc_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[4]),
    .test_enable (test_mode),
    .gated_clk   (stage5_clk)
  );

  // The real part subtracts the imaginary product by its inverted pair
  for (genvar b = 0; b < 2; b++) begin : g_combine
    logic [2:0][33:0] real_sum;
    logic [2:0][33:0] real_carry;
    logic [2:0][33:0] imag_sum;
    logic [2:0][33:0] imag_carry;
    logic [33:0] real_rounded;
    logic [33:0] imag_rounded;

    assign {real_sum[0], real_carry[0]} = compress(rr_sum[b], rr_carry[b], ~ii_sum[b]);
    assign {real_sum[1], real_carry[1]} = compress(~ii_carry[b], ROUND_DIFFERENCE, real_sum[0]);
    assign {real_sum[2], real_carry[2]} = compress(real_carry[0], real_sum[1], real_carry[1]);
    assign real_rounded = real_sum[2] + real_carry[2];

    assign {imag_sum[0], imag_carry[0]} = compress(ri_sum[b], ri_carry[b], ir_sum[b]);
    assign {imag_sum[1], imag_carry[1]} = compress(ir_carry[b], ROUND_SUM, imag_sum[0]);
    assign {imag_sum[2], imag_carry[2]} = compress(imag_carry[0], imag_sum[1], imag_carry[1]);
    assign imag_rounded = imag_sum[2] + imag_carry[2];

    always_ff @(posedge stage5_clk) begin
      product[b] <= {saturate(real_rounded), saturate(imag_rounded)};
    end
  end

endmodule
