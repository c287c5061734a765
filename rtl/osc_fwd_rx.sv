// ==============================================================================
// osc_fwd_rx.sv
// Return link capture, block position and skid
// ==============================================================================

module osc_fwd_rx (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        fwd_rx_valid,
  input  logic [63:0] fwd_rx_data,
  input  logic [1:0]  fwd_rx_input,
  input  logic [7:0]  fwd_rx_bin,
  output logic        fwd_rx_ready,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic [8:0]  rx_position,
  input  logic        rx_pop,
  output logic        tag_event
);

  // ----------------------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------------------

  logic       synchronized;
  logic [8:0] last_position;
  logic [1:0] skid_count;
  logic       skid_write_index;
  logic       skid_read_index;

  logic       transfer;
  logic       block_start_tag;
  logic       push;
  logic       pop;
  logic [8:0] next_position;
  logic [8:0] position;
  logic       tag_mismatch;

  assign fwd_rx_ready = !core_rst && !skid_count[1];

  assign transfer        = fwd_rx_valid && fwd_rx_ready;
  assign block_start_tag = (fwd_rx_input == 2'd0) && (fwd_rx_bin == 8'd0);
  assign push            = transfer && (synchronized || block_start_tag);
  assign pop             = rx_pop && rx_valid;

  // The lanes address from the position, so a wrong tag is only reported.
  // A beat tagged input 0, bin 0 is position 0 and always matches, so the
  // tags are compared with the registered next position only, which keeps
  // the position adder off the path from the link pins.
  assign next_position = last_position + 9'd1;
  assign position      = block_start_tag ? 9'd0 : next_position;
  assign tag_mismatch  = push && !block_start_tag
                      && ((fwd_rx_input != next_position[1:0]) || (fwd_rx_bin != {next_position[8:2], 1'b0}));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      synchronized     <= 1'b0;
      tag_event        <= 1'b0;
      skid_count       <= 2'd0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
    end else begin
      tag_event <= tag_mismatch;
      if (push) begin
        synchronized     <= 1'b1;
        skid_write_index <= !skid_write_index;
      end
      if (pop) begin
        skid_read_index <= !skid_read_index;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // ----------------------------------------------------------------------------
  // Block position
  // ----------------------------------------------------------------------------

  logic position_clk;

  osc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    last_position <= position;
  end

  // ----------------------------------------------------------------------------
  // Skid entries
  // ----------------------------------------------------------------------------

  logic [1:0][63:0] entry_data;
  logic [1:0][8:0]  entry_position;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    osc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (skid_write_index == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [63:0] beat_data;
    logic [8:0]  beat_position;

    always_ff @(posedge entry_clk) begin
      beat_data     <= fwd_rx_data;
      beat_position <= position;
    end

    assign entry_data[i]     = beat_data;
    assign entry_position[i] = beat_position;
  end

  // Oldest beat
  assign rx_valid    = (skid_count != 2'd0);
  assign rx_data     = entry_data[skid_read_index];
  assign rx_position = entry_position[skid_read_index];

endmodule
