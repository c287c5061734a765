// ===========================================================================
// osc_scan_tb.v
// Scan shift through every chain of the netlist
// ===========================================================================

`timescale 1ns/1ps

module osc_scan_tb;

  reg          clk = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         fwd_tx_valid;
  wire [63:0]  fwd_tx_data;
  wire         fwd_tx_first;
  wire         fwd_rx_ready;
  wire         inv_valid;
  wire [31:0]  inv_data;
  wire         inv_last;
  wire         reg_ack;
  wire [31:0]  reg_rdata;

  // Both clocks come from the tester at 25 MHz in shift mode
  osc_slice dut (
    .clk          (clk),
    .clk_reg      (clk),
    .rst_n        (1'b1),
    .rst_reg_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .up_valid     (4'd0),
    .up_data      (128'd0),
    .fwd_tx_valid (fwd_tx_valid),
    .fwd_tx_ready (1'b0),
    .fwd_tx_data  (fwd_tx_data),
    .fwd_tx_first (fwd_tx_first),
    .fwd_rx_valid (1'b0),
    .fwd_rx_ready (fwd_rx_ready),
    .fwd_rx_data  (64'd0),
    .fwd_rx_input (2'd0),
    .fwd_rx_bin   (8'd0),
    .inv_valid    (inv_valid),
    .inv_ready    (1'b0),
    .inv_data     (inv_data),
    .inv_last     (inv_last),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .spare_in     (4'd0)
  );

  always #20 clk = ~clk;

  integer length [0:7];
  integer longest = 0;
  integer chain;
  integer cycle;
  integer errors = 0;
  integer checked = 0;
  integer value;
  // Bits shifted in, one entry a cycle: two passes of the longest chain
  // (about 2,400 flops in revision 2) and 16 cycles must fit
  localparam DEPTH = 16384;
  reg     history [0:7][0:DEPTH-1];
  reg [31:0] lfsr = 32'h1badb002;
  reg [8*16-1:0] name;

  initial begin
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    if (2 * longest + 16 > DEPTH) begin
      $display("SCAN FAIL: chains of %0d flops exceed the history of %0d cycles", longest, DEPTH);
      $finish;
    end

    // Two passes of the longest chain with a pseudo-random stream
    for (cycle = 0; cycle < 2 * longest + 16; cycle = cycle + 1) begin
      @(posedge clk);
      #10;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== history[chain][cycle - length[chain]]) begin
            errors = errors + 1;
            if (errors < 8) begin
              $display("chain %0d cycle %0d: scan_out %b, shifted in %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - length[chain]]);
            end
          end
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      for (chain = 0; chain < 8; chain = chain + 1) begin
        history[chain][cycle] = lfsr[chain * 3];
        scan_in[chain] = lfsr[chain * 3];
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS: %0d bits checked over chains of %0d to %0d flops", checked, length[7], longest);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
