// ==============================================================================
// osc_accum.sv
// Accumulator read-modify-write, forwarding and readout reads
// ==============================================================================

module osc_accum (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  test_mode,
  input  logic                  advance,

  // stage 6 entries from the swap
  input  logic                  stage5_valid,
  input  logic                  stage6_first,
  input  logic                  stage6_last,
  input  logic                  stage6_half,
  input  logic [1:0][6:0]       stage6_pair,
  input  logic [1:0][1:0][31:0] stage6_value,

  // bank selects and addresses by parity, data by beam and parity
  output logic [1:0]            bank_csb0,
  output logic [1:0][7:0]       bank_addr0,
  output logic [1:0][1:0][31:0] bank_din0,
  output logic [1:0]            bank_csb1,
  output logic [1:0][7:0]       bank_addr1,
  input  logic [1:0][1:0][31:0] bank_dout1,

  // readout, staged words by parity and beam
  output logic                  readout_due,
  output logic [1:0]            staging_full,
  output logic [1:0][1:0][31:0] staging_words
);

  // per component, sat16
  function automatic logic [15:0] saturating_add(input logic [15:0] left, input logic [15:0] right);
    logic signed [16:0] sum;
    sum = 17'(signed'(left)) + 17'(signed'(right));
    if (sum > 17'sd32767) begin
      return 16'h7FFF;
    end else if (sum < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return sum[15:0];
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Stage valid bits
  // ----------------------------------------------------------------------------

  logic valid_clk;
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;
  logic history_valid;
  logic valid_change;

  assign valid_change = stage5_valid | stage6_valid | stage7_valid | stage8_valid | history_valid;

  osc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & valid_change)),
    .test_enable (test_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (core_rst) begin
      stage6_valid  <= 1'b0;
      stage7_valid  <= 1'b0;
      stage8_valid  <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      stage6_valid  <= stage5_valid;
      stage7_valid  <= stage6_valid;
      stage8_valid  <= stage7_valid;
      history_valid <= stage8_valid;
    end
  end

  assign readout_due = stage6_valid & stage6_last;

  // ----------------------------------------------------------------------------
  // Stage 6: first-touch lookup and forwarding compare
  // ----------------------------------------------------------------------------

  logic [1:0][127:0]      touch_map [2];
  logic                   stage7_half;
  logic [1:0][6:0]        stage7_pair;
  logic                   stage8_half;
  logic [1:0][6:0]        stage8_pair;
  logic [1:0]             first_touch;
  logic [1:0]             newer_match;
  logic [1:0]             older_match;
  logic [1:0]             read_needed;
  logic [1:0]             lane_port;
  logic [1:0]             lane_read;

  for (genvar e = 0; e < 2; e++) begin : g_lookup
    assign first_touch[e] = stage6_first | !touch_map[stage6_half][e][stage6_pair[e]];
    assign newer_match[e] = stage7_valid & (stage7_half == stage6_half) & (stage7_pair[e] == stage6_pair[e]);
    assign older_match[e] = stage8_valid & (stage8_half == stage6_half) & (stage8_pair[e] == stage6_pair[e]);
    assign read_needed[e] = !first_touch[e] & !newer_match[e] & !older_match[e];
    assign lane_port[e]   = stage6_valid & read_needed[e];
    assign lane_read[e]   = advance & lane_port[e];
  end

  // ----------------------------------------------------------------------------
  // First-touch maps
  // ----------------------------------------------------------------------------

  // A block's first beat clears the map of its half as it sets its own bits.
  for (genvar h = 0; h < 2; h++) begin : g_map
    logic              map_clk;
    logic [1:0][127:0] map;

    osc_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (advance & stage6_valid & (stage6_half == 1'(h))),
      .test_enable (test_mode),
      .gated_clk   (map_clk)
    );

    for (genvar e = 0; e < 2; e++) begin : g_parity
      always_ff @(posedge map_clk) begin
        if (stage6_first) begin
          map[e] <= 128'd1 << stage6_pair[e];
        end else begin
          map[e] <= map[e] | (128'd1 << stage6_pair[e]);
        end
      end
    end

    assign touch_map[h] = map;
  end

  // ----------------------------------------------------------------------------
  // Readout reads
  // ----------------------------------------------------------------------------

  // A finished block's half is read pair by pair in every advance in which
  // the lanes leave port 1 of a parity free. The compare with the writes in
  // flight is the lanes' own, so a matched read takes the written word and
  // never meets a write of its entry.
  logic                  readout_active;
  logic                  readout_half;
  logic [1:0][7:0]       readout_pair;
  logic [1:0]            readout_slot;
  logic [1:0]            readout_issue;
  logic [1:0]            readout_newer;
  logic [1:0]            readout_older;
  logic [1:0]            readout_read;
  logic [1:0]            readout_done;

  for (genvar e = 0; e < 2; e++) begin : g_readout_issue
    assign readout_slot[e]  = readout_active & !readout_pair[e][7] & !lane_port[e];
    assign readout_issue[e] = advance & readout_slot[e];
    assign readout_newer[e] = stage7_valid & (stage7_half == readout_half) & (stage7_pair[e] == readout_pair[e][6:0]);
    assign readout_older[e] = stage8_valid & (stage8_half == readout_half) & (stage8_pair[e] == readout_pair[e][6:0]);
    assign readout_read[e]  = readout_issue[e] & !readout_newer[e] & !readout_older[e];
    assign readout_done[e]  = readout_pair[e][7] | (readout_slot[e] & (readout_pair[e][6:0] == 7'd127));
  end

  logic readout_clk;

  osc_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & (readout_due | readout_active))),
    .test_enable (test_mode),
    .gated_clk   (readout_clk)
  );

  // the block at position 511 in stage 6 starts its readout
  always_ff @(posedge readout_clk) begin
    if (core_rst) begin
      readout_active <= 1'b0;
      readout_half   <= 1'b0;
      readout_pair   <= '0;
    end else if (readout_due) begin
      readout_active <= 1'b1;
      readout_half   <= stage6_half;
      readout_pair   <= '0;
    end else begin
      readout_active <= !(readout_done[0] & readout_done[1]);
      for (int e = 0; e < 2; e++) begin
        readout_pair[e] <= readout_pair[e] + {7'd0, readout_slot[e]};
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Readout stages 7 and 8
  // ----------------------------------------------------------------------------

  logic       readout_stage_clk;
  logic [1:0] readout_stage7_valid;
  logic [1:0] readout_stage7_newer;
  logic [1:0] readout_stage7_older;
  logic [1:0] readout_stage8_valid;
  logic [1:0] readout_stage8_newer;
  logic [1:0] readout_stage8_older;
  logic       readout_stage_change;

  assign readout_stage_change = readout_active | (|readout_stage7_valid) | (|readout_stage8_valid);

  osc_clock_gate u_readout_stage_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & readout_stage_change)),
    .test_enable (test_mode),
    .gated_clk   (readout_stage_clk)
  );

  always_ff @(posedge readout_stage_clk) begin
    if (core_rst) begin
      readout_stage7_valid <= '0;
      readout_stage8_valid <= '0;
    end else begin
      readout_stage7_valid <= readout_slot;
      readout_stage8_valid <= readout_stage7_valid;
    end
  end

  always_ff @(posedge readout_stage_clk) begin
    readout_stage7_newer <= readout_newer;
    readout_stage7_older <= readout_older;
    readout_stage8_newer <= readout_stage7_newer;
    readout_stage8_older <= readout_stage7_older;
  end

  // ----------------------------------------------------------------------------
  // Stage 7 registers
  // ----------------------------------------------------------------------------

  logic                  stage7_clk;
  logic [1:0]            stage7_first_touch;
  logic [1:0]            stage7_newer;
  logic [1:0]            stage7_older;
  logic [1:0]            stage7_read;
  logic [1:0][1:0][31:0] stage7_value;

  osc_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (advance & stage6_valid),
    .test_enable (test_mode),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_half        <= stage6_half;
    stage7_pair        <= stage6_pair;
    stage7_first_touch <= first_touch;
    stage7_newer       <= newer_match;
    stage7_older       <= older_match;
    stage7_read        <= read_needed;
    stage7_value       <= stage6_value;
  end

  // ----------------------------------------------------------------------------
  // Port 1 read capture
  // ----------------------------------------------------------------------------

  // A lane read and a readout read never share a parity's port in one
  // advance, so both pass the same capture and raw registers.
  logic       fresh_clk;
  logic [1:0] port1_read;
  logic [1:0] raw_fresh;

  assign port1_read = lane_read | readout_read;

  osc_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & (stage6_valid | readout_active)) | (|raw_fresh)),
    .test_enable (test_mode),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (core_rst) begin
      raw_fresh <= '0;
    end else begin
      raw_fresh <= port1_read;
    end
  end

  // ----------------------------------------------------------------------------
  // Stage 8 registers
  // ----------------------------------------------------------------------------

  logic                  stage8_clk;
  logic [1:0]            stage8_first_touch;
  logic [1:0]            stage8_newer;
  logic [1:0]            stage8_older;
  logic [1:0][1:0][31:0] stage8_value;

  osc_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (advance & stage7_valid),
    .test_enable (test_mode),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_half        <= stage7_half;
    stage8_pair        <= stage7_pair;
    stage8_first_touch <= stage7_first_touch;
    stage8_newer       <= stage7_newer;
    stage8_older       <= stage7_older;
    stage8_value       <= stage7_value;
  end

  // Read data arrives after the falling edge, so only a select sits between
  // the macro and the capture and raw registers.
  logic [1:0][31:0] port1_raw [2];

  for (genvar e = 0; e < 2; e++) begin : g_raw
    logic             capture_clk;
    logic             raw_clk;
    logic             raw_load;
    logic [1:0][31:0] read_data;
    logic [1:0][31:0] capture;
    logic [1:0][31:0] raw;

    assign read_data = {bank_dout1[1][e], bank_dout1[0][e]};
    assign raw_load  = (stage7_valid & stage7_read[e])
                     | (readout_stage7_valid[e] & !readout_stage7_newer[e] & !readout_stage7_older[e]);

    osc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (raw_fresh[e]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    osc_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (advance & raw_load),
      .test_enable (test_mode),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data;
    end

    always_ff @(posedge raw_clk) begin
      raw <= raw_fresh[e] ? read_data : capture;
    end

    assign port1_raw[e] = raw;
  end

  // ----------------------------------------------------------------------------
  // Stage 8: operand select and add
  // ----------------------------------------------------------------------------

  logic [1:0][1:0][31:0] history_last;
  logic [1:0][1:0][31:0] history_before;
  logic [1:0][1:0][31:0] sum;
  logic                  lane_write;

  for (genvar b = 0; b < 2; b++) begin : g_add_beam
    for (genvar e = 0; e < 2; e++) begin : g_add_parity
      logic [31:0] operand;

      always_comb begin
        if (stage8_first_touch[e]) begin
          operand = '0;
        end else if (stage8_newer[e]) begin
          operand = history_last[b][e];
        end else if (stage8_older[e]) begin
          operand = history_before[b][e];
        end else begin
          operand = port1_raw[e][b];
        end
      end

      assign sum[b][e] = {saturating_add(operand[31:16], stage8_value[b][e][31:16]),
                          saturating_add(operand[15:0], stage8_value[b][e][15:0])};
    end
  end

  assign lane_write = advance & stage8_valid;

  // ----------------------------------------------------------------------------
  // Written words in flight
  // ----------------------------------------------------------------------------

  logic history_last_clk;
  logic history_before_clk;

  osc_clock_gate u_history_last_gate (
    .clk         (clk),
    .enable      (lane_write),
    .test_enable (test_mode),
    .gated_clk   (history_last_clk)
  );

  osc_clock_gate u_history_before_gate (
    .clk         (clk),
    .enable      (advance & history_valid),
    .test_enable (test_mode),
    .gated_clk   (history_before_clk)
  );

  always_ff @(posedge history_last_clk) begin
    history_last <= sum;
  end

  always_ff @(posedge history_before_clk) begin
    history_before <= history_last;
  end

  // ----------------------------------------------------------------------------
  // Readout staging
  // ----------------------------------------------------------------------------

  // The staged pair enters its queue at the end of the next cycle whatever
  // advance does, so the queue's enables and gates hang on registers only.
  logic pending_clk;

  osc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & (|readout_stage8_valid)) | (|staging_full)),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (core_rst) begin
      staging_full <= '0;
    end else begin
      staging_full <= {2{advance}} & readout_stage8_valid;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_staging
    logic             staging_clk;
    logic [1:0][31:0] staged;

    osc_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (advance & readout_stage8_valid[e]),
      .test_enable (test_mode),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (readout_stage8_newer[e]) begin
        staged <= {history_last[1][e], history_last[0][e]};
      end else if (readout_stage8_older[e]) begin
        staged <= {history_before[1][e], history_before[0][e]};
      end else begin
        staged <= port1_raw[e];
      end
    end

    assign staging_words[e] = staged;
  end

  // ----------------------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------------------

  // Port 0 carries the lane writes only. Port 1 serves the lane reads and,
  // in the advances that the lanes leave free, the readout reads.
  for (genvar e = 0; e < 2; e++) begin : g_port
    assign bank_csb0[e]  = !lane_write;
    assign bank_addr0[e] = {stage8_half, stage8_pair[e]};
    assign bank_csb1[e]  = !port1_read[e];
    assign bank_addr1[e] = lane_port[e] ? {stage6_half, stage6_pair[e]} : {readout_half, readout_pair[e][6:0]};
  end

  assign bank_din0 = sum;

`ifndef SYNTHESIS
  // A half is read out before its next write. Only the block's own last two
  // writes, in the first two advances of its readout, may reach it.
  int readout_advances;

  always_ff @(posedge clk) begin
    if (core_rst || (advance && readout_due)) begin
      readout_advances <= 0;
    end else if (advance && readout_active) begin
      readout_advances <= readout_advances + 1;
      assert ((lane_write && stage8_half == readout_half && readout_advances >= 2) !== 1'b1)
        else $error("%m: lane write to half %0d in advance %0d of its readout, pairs read %0d and %0d",
                    readout_half, readout_advances + 1, readout_pair[0], readout_pair[1]);
    end
  end
`endif

endmodule
