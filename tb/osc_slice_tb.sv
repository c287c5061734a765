// ===========================================================================
// osc_slice_tb.sv
// Vector player bench against the reference model
// ===========================================================================

`timescale 1ns/1ps

module osc_slice_tb;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [3:0]    up_valid = '0;
  logic [127:0]  up_data = '0;
  logic          fwd_tx_valid;
  logic          fwd_tx_ready = 1'b0;
  logic [63:0]   fwd_tx_data;
  logic          fwd_tx_first;
  logic          fwd_rx_valid = 1'b0;
  logic          fwd_rx_ready;
  logic [63:0]   fwd_rx_data = '0;
  logic [1:0]    fwd_rx_input = '0;
  logic [7:0]    fwd_rx_bin = '0;
  logic          inv_valid;
  logic          inv_ready = 1'b0;
  logic [31:0]   inv_data;
  logic          inv_last;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [3:0]    spare_in = '0;

  osc_slice dut (
    .clk          (clk),
    .clk_reg      (clk_reg),
    .rst_n        (rst_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .fwd_tx_valid (fwd_tx_valid),
    .fwd_tx_ready (fwd_tx_ready),
    .fwd_tx_data  (fwd_tx_data),
    .fwd_tx_first (fwd_tx_first),
    .fwd_rx_valid (fwd_rx_valid),
    .fwd_rx_ready (fwd_rx_ready),
    .fwd_rx_data  (fwd_rx_data),
    .fwd_rx_input (fwd_rx_input),
    .fwd_rx_bin   (fwd_rx_bin),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_data     (inv_data),
    .inv_last     (inv_last),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .spare_in     (spare_in)
  );

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------
  string         test_name;
  real           period_ns;
  int            clk_file;
  int            reg_file;
  longint        clk_period_ps;
  longint        reg_period_ps;
  longint        reg_phase_ps;
  longint        clk_cycles;
  longint        window_start;
  longint        window_end;
  longint        reg_cycles;
  longint        reg_period_check_ps;
  longint        reg_phase_check_ps;
  bit            clk_done = 1'b0;
  bit            reg_done = 1'b0;
  longint        last_block_end = -1;
  longint        block_cycles = -1;
  longint        window_block_end = -1;
  longint        window_block_cycles = -1;
  int            blocks_seen = 0;
  longint        clk_checked = 0;
  longint        reg_checked = 0;

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------
  function automatic string next_line(input int file);
    string line;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n") begin
        return line;
      end
    end
    return "";
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Start
  // -------------------------------------------------------------------------
  initial begin
    string line;
    string clk_path;
    string reg_path;
    byte   tag;
    int    fields;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    clk_path = {"tests/cases/", test_name, "/clk.vec"};
    reg_path = {"tests/cases/", test_name, "/reg.vec"};
    clk_file = $fopen(clk_path, "r");
    reg_file = $fopen(reg_path, "r");
    if (clk_file == 0 || reg_file == 0) begin
      fail({"cannot open ", clk_path, " or ", reg_path});
    end

    line = next_line(clk_file);
    fields = $sscanf(line, "%c %d %d %d %d %d %d", tag, clk_period_ps, reg_period_ps, reg_phase_ps, clk_cycles,
                     window_start, window_end);
    if (fields != 7 || tag != "H" || window_start > window_end || window_end > clk_cycles) begin
      fail({"bad clk.vec header: ", line});
    end
    line = next_line(reg_file);
    fields = $sscanf(line, "%c %d %d %d", tag, reg_period_check_ps, reg_phase_check_ps, reg_cycles);
    if (fields != 4 || tag != "H") begin
      fail({"bad reg.vec header: ", line});
    end
    if (reg_period_check_ps != reg_period_ps || reg_phase_check_ps != reg_phase_ps) begin
      fail("clk.vec and reg.vec disagree on the register clock");
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns * 1000.0 > clk_period_ps + 0.5 || period_ns * 1000.0 < clk_period_ps - 0.5) begin
        fail($sformatf("period_ns=%0f does not match the vectors' %0d ps", period_ns, clk_period_ps));
      end
    end

    fork
      run_clock();
      run_reg_clock();
      play_clk();
      play_reg();
      watchdog();
    join_none
  end

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  task automatic run_clock();
    forever begin
      clk = 1'b1;
      #(clk_period_ps / 2 * 1ps);
      clk = 1'b0;
      #(clk_period_ps / 2 * 1ps);
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ps * 1ps);
    forever begin
      clk_reg = 1'b1;
      #(reg_period_ps / 2 * 1ps);
      clk_reg = 1'b0;
      #(reg_period_ps / 2 * 1ps);
    end
  endtask

  // -------------------------------------------------------------------------
  // Core clock stream
  // -------------------------------------------------------------------------
  task automatic play_clk();
    string         line;
    longint        cycle = 0;
    int            repeat_count;
    logic [11:0]   in_control;
    logic [127:0]  in_up_data;
    logic [63:0]   in_rx_data;
    logic [11:0]   in_rx_tag;
    logic [7:0]    expect_control;
    logic [63:0]   expect_tx_data;
    logic [31:0]   expect_inv_data;
    logic [4:0]    seen_control;
    int            fields;

    #(2000 * 1ps);
    while (cycle < clk_cycles) begin
      line = next_line(clk_file);
      fields = $sscanf(line, "%d %h %h %h %h %h %h %h", repeat_count, in_control, in_up_data, in_rx_data,
                       in_rx_tag, expect_control, expect_tx_data, expect_inv_data);
      if (fields != 8 || repeat_count < 1) begin
        fail($sformatf("clk.vec unreadable near cycle %0d: %s", cycle, line));
      end
      for (int index = 0; index < repeat_count; index++) begin
        rst_n        = in_control[0];
        up_valid     = in_control[4:1];
        fwd_tx_ready = in_control[5];
        fwd_rx_valid = in_control[6];
        inv_ready    = in_control[7];
        spare_in     = in_control[11:8];
        up_data      = in_up_data;
        fwd_rx_data  = in_rx_data;
        fwd_rx_bin   = in_rx_tag[7:0];
        fwd_rx_input = in_rx_tag[9:8];

        #((clk_period_ps - 2500) * 1ps);
        seen_control = {inv_last, inv_valid, fwd_rx_ready, fwd_tx_first, fwd_tx_valid};
        if (expect_control[7]) begin
          clk_checked++;
          if (seen_control !== expect_control[4:0] || fwd_tx_data !== expect_tx_data || inv_data !== expect_inv_data) begin
            fail($sformatf("clk cycle %0d: control %b data %h inv %h, model %b %h %h", cycle, seen_control,
                           fwd_tx_data, inv_data, expect_control[4:0], expect_tx_data, expect_inv_data));
          end
        end
        if (inv_valid === 1'b1 && inv_ready && inv_last === 1'b1) begin
          if (last_block_end >= 0) begin
            block_cycles = cycle - last_block_end;
          end
          last_block_end = cycle;
          blocks_seen++;

          // steady state: the longest gap between block ends in the window
          if (cycle >= window_start && cycle <= window_end && window_end > window_start) begin
            if (window_block_end >= 0 && cycle - window_block_end > window_block_cycles) begin
              window_block_cycles = cycle - window_block_end;
            end
            window_block_end = cycle;
          end
        end
        cycle++;
        #(2500 * 1ps);
      end
    end
    clk_done = 1'b1;
    finish_when_done();
  endtask

  // -------------------------------------------------------------------------
  // Register clock stream
  // -------------------------------------------------------------------------
  task automatic play_reg();
    string         line;
    longint        cycle = 0;
    int            repeat_count;
    logic [3:0]    in_control;
    logic [7:0]    in_addr;
    logic [31:0]   in_wdata;
    logic [7:0]    expect_control;
    logic [31:0]   expect_rdata;
    int            fields;

    #((reg_phase_ps + 2000) * 1ps);
    while (cycle < reg_cycles) begin
      line = next_line(reg_file);
      fields = $sscanf(line, "%d %h %h %h %h %h", repeat_count, in_control, in_addr, in_wdata,
                       expect_control, expect_rdata);
      if (fields != 6 || repeat_count < 1) begin
        fail($sformatf("reg.vec unreadable near cycle %0d: %s", cycle, line));
      end
      for (int index = 0; index < repeat_count; index++) begin
        rst_reg_n = in_control[0];
        reg_req   = in_control[1];
        reg_we    = in_control[2];
        reg_addr  = in_addr;
        reg_wdata = in_wdata;

        #((reg_period_ps - 2500) * 1ps);
        if (expect_control[7]) begin
          reg_checked++;
          if (reg_ack !== expect_control[0] || reg_rdata !== expect_rdata) begin
            fail($sformatf("clk_reg cycle %0d: ack %b rdata %h, model %b %h", cycle, reg_ack, reg_rdata,
                           expect_control[0], expect_rdata));
          end
        end
        cycle++;
        #(2500 * 1ps);
      end
    end
    reg_done = 1'b1;
    finish_when_done();
  endtask

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------
  task automatic finish_when_done();
    if (clk_done && reg_done) begin
      if (clk_checked == 0 || reg_checked == 0) begin
        fail("no cycle was compared");
      end
      $display("checked %0d clk cycles and %0d clk_reg cycles, %0d blocks out", clk_checked, reg_checked, blocks_seen);
      if (window_block_cycles > 0) begin
        $display("FIGURE block_cycles %0d", window_block_cycles);
      end else if (blocks_seen >= 2) begin
        $display("FIGURE block_cycles %0d", block_cycles);
      end
      $display("FIGURE window_start_ns %0d", window_start * clk_period_ps / 1000);
      $display("FIGURE window_end_ns %0d", window_end * clk_period_ps / 1000);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic watchdog();
    longint limit_ps;
    limit_ps = clk_cycles * clk_period_ps;
    if (reg_cycles * reg_period_ps + reg_phase_ps > limit_ps) begin
      limit_ps = reg_cycles * reg_period_ps + reg_phase_ps;
    end
    #((limit_ps + 10 * reg_period_ps) * 1ps);
    fail("watchdog: the vector streams did not finish");
  endtask

endmodule
