// ==============================================================================
// osc_slice.sv
// Overlap-save combiner slice, top level
// ==============================================================================

module osc_slice #(
  parameter int LANES       = 2,
  parameter int SCAN_CHAINS = 8
) (
  // clocks, resets and test
  input  logic                   clk,
  input  logic                   clk_reg,
  input  logic                   rst_n,
  input  logic                   rst_reg_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // uplink inputs
  input  logic [3:0]             up_valid,
  input  logic [127:0]           up_data,

  // forward send
  output logic                   fwd_tx_valid,
  input  logic                   fwd_tx_ready,
  output logic [63:0]            fwd_tx_data,
  output logic                   fwd_tx_first,

  // forward return
  input  logic                   fwd_rx_valid,
  output logic                   fwd_rx_ready,
  input  logic [63:0]            fwd_rx_data,
  input  logic [1:0]             fwd_rx_input,
  input  logic [7:0]             fwd_rx_bin,

  // inverse send
  output logic                   inv_valid,
  input  logic                   inv_ready,
  output logic [31:0]            inv_data,
  output logic                   inv_last,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // spare inputs
  input  logic [3:0]             spare_in
);

  // Only the two-lane slice is built in this revision. Any other lane count
  // names a module that does not exist, so elaboration stops here.
  if (LANES != 2) begin : g_lanes_unsupported
    osc_slice_lanes_must_be_two u_lanes_unsupported ();
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  logic core_rst;

  osc_reset_sync #(
    .ASYNC (0)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  // ----------------------------------------------------------------------------
  // Framer and framer buffers
  // ----------------------------------------------------------------------------

  logic             advance;
  logic             overrun_event;
  logic             lost_event;
  logic [1:0]       frame_csb0;
  logic [1:0][8:0]  frame_addr0;
  logic [1:0][31:0] frame_din0;
  logic [1:0]       frame_csb1;
  logic [1:0][8:0]  frame_addr1;
  logic [1:0][31:0] frame_dout1;

  osc_framer u_framer (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .advance       (advance),
    .fwd_tx_valid  (fwd_tx_valid),
    .fwd_tx_ready  (fwd_tx_ready),
    .fwd_tx_data   (fwd_tx_data),
    .fwd_tx_first  (fwd_tx_first),
    .f_csb0        (frame_csb0),
    .f_addr0       (frame_addr0),
    .f_din0        (frame_din0),
    .f_csb1        (frame_csb1),
    .f_addr1       (frame_addr1),
    .f_dout1       (frame_dout1),
    .overrun_event (overrun_event),
    .lost_event    (lost_event)
  );

  // even samples
  osc_sram_512x32 u_frm0 (
    .clk   (clk),
    .csb0  (frame_csb0[0]),
    .web0  (1'b0),
    .addr0 (frame_addr0[0]),
    .din0  (frame_din0[0]),
    .dout0 (),
    .csb1  (frame_csb1[0]),
    .addr1 (frame_addr1[0]),
    .dout1 (frame_dout1[0])
  );

  // odd samples
  osc_sram_512x32 u_frm1 (
    .clk   (clk),
    .csb0  (frame_csb0[1]),
    .web0  (1'b0),
    .addr0 (frame_addr0[1]),
    .din0  (frame_din0[1]),
    .dout0 (),
    .csb1  (frame_csb1[1]),
    .addr1 (frame_addr1[1]),
    .dout1 (frame_dout1[1])
  );

  // ----------------------------------------------------------------------------
  // Return link
  // ----------------------------------------------------------------------------

  logic        rx_valid;
  logic [63:0] rx_data;
  logic [8:0]  rx_position;
  logic        tag_event;

  osc_fwd_rx u_fwd_rx (
    .clk          (clk),
    .core_rst     (core_rst),
    .test_mode    (test_mode),
    .fwd_rx_valid (fwd_rx_valid),
    .fwd_rx_data  (fwd_rx_data),
    .fwd_rx_input (fwd_rx_input),
    .fwd_rx_bin   (fwd_rx_bin),
    .fwd_rx_ready (fwd_rx_ready),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_position  (rx_position),
    .rx_pop       (advance),
    .tag_event    (tag_event)
  );

  // ----------------------------------------------------------------------------
  // Register port and register file
  // ----------------------------------------------------------------------------

  logic        acc_exec;
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic [31:0] offsets;
  logic        wt_we;
  logic [1:0]  wt_sel;
  logic [8:0]  wt_addr;
  logic [31:0] wt_data;

  osc_regport u_regport (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .core_rst  (core_rst),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_exec  (acc_exec),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  osc_regs u_regs (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .acc_exec      (acc_exec),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .overrun_event (overrun_event),
    .tag_event     (tag_event),
    .lost_event    (lost_event),
    .offsets       (offsets),
    .wt_we         (wt_we),
    .wt_sel        (wt_sel),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data)
  );

  // ----------------------------------------------------------------------------
  // Advance decision and block positions
  // ----------------------------------------------------------------------------

  logic       out_full;
  logic       throttle_ok;
  logic [5:1] stage_valid;
  logic [8:0] stage1_position;
  logic [8:0] stage5_position;

  osc_ctrl u_ctrl (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .inv_ready       (inv_ready),
    .out_full        (out_full),
    .rx_valid        (rx_valid),
    .rx_position     (rx_position),
    .advance         (advance),
    .throttle_ok     (throttle_ok),
    .stage_valid     (stage_valid),
    .stage1_position (stage1_position),
    .stage5_position (stage5_position)
  );

  // ----------------------------------------------------------------------------
  // Lanes and weight banks
  // ----------------------------------------------------------------------------

  // weight bank read ports by lane and beam
  logic [LANES-1:0][1:0]       weight_csb;
  logic [LANES-1:0][8:0]       weight_addr;
  logic [LANES-1:0][1:0][31:0] weight_dout;
  logic [LANES-1:0][1:0][31:0] lane_product;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    osc_lane #(
      .LANE (l)
    ) u_lane (
      .clk             (clk),
      .core_rst        (core_rst),
      .test_mode       (test_mode),
      .advance         (advance),
      .rx_valid        (rx_valid),
      .rx_word         (rx_data[32*l +: 32]),
      .stage_valid     (stage_valid[4:1]),
      .stage1_position (stage1_position),
      .wt_we           (wt_we),
      .wt_sel          (wt_sel),
      .wt_addr         (wt_addr),
      .wt_data         (wt_data),
      .weight_csb      (weight_csb[l]),
      .weight_addr     (weight_addr[l]),
      .weight_dout     (weight_dout[l]),
      .product         (lane_product[l])
    );
  end

  // Port 0 takes register writes, port 1 the lane reads.
  osc_sram_512x32 u_w00 (
    .clk   (clk),
    .csb0  (!(wt_we && wt_sel == 2'b00)),
    .web0  (1'b0),
    .addr0 (wt_addr),
    .din0  (wt_data),
    .dout0 (),
    .csb1  (weight_csb[0][0]),
    .addr1 (weight_addr[0]),
    .dout1 (weight_dout[0][0])
  );

  osc_sram_512x32 u_w01 (
    .clk   (clk),
    .csb0  (!(wt_we && wt_sel == 2'b01)),
    .web0  (1'b0),
    .addr0 (wt_addr),
    .din0  (wt_data),
    .dout0 (),
    .csb1  (weight_csb[0][1]),
    .addr1 (weight_addr[0]),
    .dout1 (weight_dout[0][1])
  );

  osc_sram_512x32 u_w10 (
    .clk   (clk),
    .csb0  (!(wt_we && wt_sel == 2'b10)),
    .web0  (1'b0),
    .addr0 (wt_addr),
    .din0  (wt_data),
    .dout0 (),
    .csb1  (weight_csb[1][0]),
    .addr1 (weight_addr[1]),
    .dout1 (weight_dout[1][0])
  );

  osc_sram_512x32 u_w11 (
    .clk   (clk),
    .csb0  (!(wt_we && wt_sel == 2'b11)),
    .web0  (1'b0),
    .addr0 (wt_addr),
    .din0  (wt_data),
    .dout0 (),
    .csb1  (weight_csb[1][1]),
    .addr1 (weight_addr[1]),
    .dout1 (weight_dout[1][1])
  );

  // ----------------------------------------------------------------------------
  // Offset and swap
  // ----------------------------------------------------------------------------

  logic                  stage6_first;
  logic                  stage6_last;
  logic                  stage6_half;
  logic [1:0][6:0]       stage6_pair;
  logic [1:0][1:0][31:0] stage6_value;

  osc_swap u_swap (
    .clk             (clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .advance         (advance),
    .stage5_valid    (stage_valid[5]),
    .stage5_position (stage5_position),
    .lane_product    (lane_product),
    .offsets         (offsets),
    .stage6_first    (stage6_first),
    .stage6_last     (stage6_last),
    .stage6_half     (stage6_half),
    .stage6_pair     (stage6_pair),
    .stage6_value    (stage6_value)
  );

  // ----------------------------------------------------------------------------
  // Accumulator and accumulator banks
  // ----------------------------------------------------------------------------

  // bank signals by beam and parity, selects and addresses by parity
  logic [1:0]            bank_csb0;
  logic [1:0][7:0]       bank_addr0;
  logic [1:0][1:0][31:0] bank_din0;
  logic [1:0]            bank_csb1;
  logic [1:0][7:0]       bank_addr1;
  logic [1:0][1:0][31:0] bank_dout1;
  logic                  readout_due;
  logic [1:0]            staging_full;
  logic [1:0][1:0][31:0] staging_words;

  osc_accum u_accum (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .advance       (advance),
    .stage5_valid  (stage_valid[5]),
    .stage6_first  (stage6_first),
    .stage6_last   (stage6_last),
    .stage6_half   (stage6_half),
    .stage6_pair   (stage6_pair),
    .stage6_value  (stage6_value),
    .bank_csb0     (bank_csb0),
    .bank_addr0    (bank_addr0),
    .bank_din0     (bank_din0),
    .bank_csb1     (bank_csb1),
    .bank_addr1    (bank_addr1),
    .bank_dout1    (bank_dout1),
    .readout_due   (readout_due),
    .staging_full  (staging_full),
    .staging_words (staging_words)
  );

  osc_sram_256x32 u_acc00 (
    .clk   (clk),
    .csb0  (bank_csb0[0]),
    .web0  (1'b0),
    .addr0 (bank_addr0[0]),
    .din0  (bank_din0[0][0]),
    .dout0 (),
    .csb1  (bank_csb1[0]),
    .addr1 (bank_addr1[0]),
    .dout1 (bank_dout1[0][0])
  );

  osc_sram_256x32 u_acc01 (
    .clk   (clk),
    .csb0  (bank_csb0[1]),
    .web0  (1'b0),
    .addr0 (bank_addr0[1]),
    .din0  (bank_din0[0][1]),
    .dout0 (),
    .csb1  (bank_csb1[1]),
    .addr1 (bank_addr1[1]),
    .dout1 (bank_dout1[0][1])
  );

  osc_sram_256x32 u_acc10 (
    .clk   (clk),
    .csb0  (bank_csb0[0]),
    .web0  (1'b0),
    .addr0 (bank_addr0[0]),
    .din0  (bank_din0[1][0]),
    .dout0 (),
    .csb1  (bank_csb1[0]),
    .addr1 (bank_addr1[0]),
    .dout1 (bank_dout1[1][0])
  );

  osc_sram_256x32 u_acc11 (
    .clk   (clk),
    .csb0  (bank_csb0[1]),
    .web0  (1'b0),
    .addr0 (bank_addr0[1]),
    .din0  (bank_din0[1][1]),
    .dout0 (),
    .csb1  (bank_csb1[1]),
    .addr1 (bank_addr1[1]),
    .dout1 (bank_dout1[1][1])
  );

  // ----------------------------------------------------------------------------
  // Readout queues and inverse link
  // ----------------------------------------------------------------------------

  osc_readout u_readout (
    .clk           (clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .advance       (advance),
    .throttle_ok   (throttle_ok),
    .readout_due   (readout_due),
    .staging_full  (staging_full),
    .staging_words (staging_words),
    .inv_valid     (inv_valid),
    .inv_data      (inv_data),
    .inv_last      (inv_last),
    .out_full      (out_full)
  );

endmodule
