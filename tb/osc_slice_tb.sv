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
  string         case_names[$];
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
  int            case_index = 0;
  bit            case_running = 1'b0;
  longint        clk_now = 0;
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
    $fatal(1, "bench failed");
  endtask

  // +test= names one case, or several separated by commas and played in
  // turn. A later name without a folder takes the first one's (eco/).
  function automatic void split_cases(input string list);
    int    first = 0;
    string folder = "";
    string name;

    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > first) begin
          name = list.substr(first, index - 1);
          if (case_names.size() == 0) begin
            for (int slash = 0; slash < name.len(); slash++) begin
              if (name[slash] == "/") begin
                folder = name.substr(0, slash);
              end
            end
            case_names.push_back(name);
          end else begin
            case_names.push_back(has_folder(name) ? name : {folder, name});
          end
        end
        first = index + 1;
      end
    end
  endfunction

  function automatic bit has_folder(input string name);
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "/") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Start
  // -------------------------------------------------------------------------
  initial begin
    string list;

    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    split_cases(list);
    test_name = list;
    if (case_names.size() == 0) begin
      fail("no case named in +test=");
    end
    foreach (case_names[index]) begin
      case_index = index;
      play_case(case_names[index]);
    end

    test_name = list;
    if (clk_checked == 0 || reg_checked == 0) begin
      fail("no cycle was compared");
    end
    $display("checked %0d clk cycles and %0d clk_reg cycles, %0d blocks out", clk_checked, reg_checked, blocks_seen);
    $display("BENCH PASS");
    $finish;
  end

  // One case from its vector files; the figures come from the first case
  task automatic play_case(input string name);
    string line;
    string clk_path;
    string reg_path;
    byte   tag;
    int    fields;

    test_name = name;
    clk_path = {"tests/cases/", name, "/clk.vec"};
    reg_path = {"tests/cases/", name, "/reg.vec"};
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

    last_block_end = -1;
    block_cycles = -1;
    window_block_end = -1;
    window_block_cycles = -1;
    framing_start_case();
    case_running = 1'b1;
    watchdog(case_index);
    fork
      run_clock();
      run_reg_clock();
      begin
        fork
          play_clk();
          play_reg();
        join
        case_running = 1'b0;
      end
    join
    $fclose(clk_file);
    $fclose(reg_file);

    framing_end_case();
    if (case_index == 0) begin
      if (window_block_cycles > 0) begin
        $display("FIGURE block_cycles %0d", window_block_cycles);
      end else if (last_block_end >= 0 && block_cycles > 0) begin
        $display("FIGURE block_cycles %0d", block_cycles);
      end
      $display("FIGURE window_start_ns %0d", window_start * clk_period_ps / 1000);
      $display("FIGURE window_end_ns %0d", window_end * clk_period_ps / 1000);
    end
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Both clocks stop low at the end of a case and start again, rising, with
  // the next case's phase
  task automatic run_clock();
    while (case_running) begin
      clk = 1'b1;
      #(clk_period_ps / 2 * 1ps);
      clk = 1'b0;
      #(clk_period_ps / 2 * 1ps);
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ps * 1ps);
    while (case_running) begin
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
        clk_now      = cycle;

        #((clk_period_ps - 2500) * 1ps);
        seen_control = {inv_last, inv_valid, fwd_rx_ready, fwd_tx_first, fwd_tx_valid};
        if (expect_control[7]) begin
          clk_checked++;
          if (seen_control !== expect_control[4:0] || fwd_tx_data !== expect_tx_data || inv_data !== expect_inv_data) begin
            fail($sformatf("clk cycle %0d: control %b data %h inv %h, model %b %h %h", cycle, seen_control,
                           fwd_tx_data, inv_data, expect_control[4:0], expect_tx_data, expect_inv_data));
          end
        end
        framing_cycle(cycle);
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
    logic          ack_before = 1'b0;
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

        // STATUS accesses, for the overrun behind each restart
        if (reg_ack === 1'b1 && !ack_before && reg_req && reg_addr == 8'h00) begin
          if (!reg_we) begin
            framing_status_read(reg_rdata[0]);
          end else if (reg_wdata[0]) begin
            framing_status_clear();
          end
        end
        ack_before = (reg_ack === 1'b1);
        cycle++;
        #(2500 * 1ps);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Framing against the uplink samples
  // -------------------------------------------------------------------------

  // Block k of each input carries samples 192k to 192k + 255 of that input,
  // counted from the last core reset or restart, in the beat order of the
  // forward link. The samples are those that this bench presented, so the
  // check does not rest on the model. A block whose first beats do not
  // continue the streams must start new ones, which an overrun alone does:
  // each input's new stream then begins after every sample that the old one
  // carried, and a STATUS read must show OVERRUN.
  localparam int BLOCK_STEP  = 192;
  localparam int BLOCK_BEATS = 512;

  // A sample discarded before the restart at the end of cycle X was
  // presented by X-1. A sample still queued at X was presented at X-5 or
  // later, since a skid queue of two is served every two cycles while it is
  // flushed, after at most four cycles for the first service.
  localparam int RESTART_SPREAD = 4;

  // After a restart an input waits up to four cycles for its even slot, so
  // samples presented up to X+3 (c0+8, with c0 >= X-5) can be lost, two at most
  localparam int RESTART_LOSS_CYCLES = 8;
  localparam int RESTART_LOSSES      = 2;

  typedef enum int {CONTINUE, ANCHOR} block_mode_t;

  logic [31:0]   sample_value[4][$];
  longint        sample_cycle[4][$];
  bit            sample_burst[4][$];
  longint        last_presented[4];
  int            stream_map[4][$];
  int            search_from[4];
  int            last_used[4];
  longint        stream_first_cycle[4];
  int            restart_losses[4];
  bit            zero_filled[4];
  int            presented_at_start[4];
  string         broken = "";
  int            rst_known = 0;
  logic [1:0]    rst_history = 2'b00;
  bit            framing_armed = 1'b0;
  bit            stream_open = 1'b0;
  bit            block_open = 1'b0;
  block_mode_t   block_mode = CONTINUE;
  bit            block_restart = 1'b0;
  bit            previous_zero_filled = 1'b0;
  int            block_beat = 0;
  int            block_number = 0;
  longint        block_start = 0;
  longint        previous_block_start = 0;
  longint        reset_end = 0;
  longint        restart_window[$];
  longint        restart_at[$];
  longint        clear_cycles[$];
  longint        overrun_reads[$];
  longint        framing_beats = 0;
  int            framing_blocks = 0;
  int            framing_restarts = 0;
  int            framing_confirmed = 0;
  int            framing_losses = 0;

  function automatic void framing_clear();
    for (int source = 0; source < 4; source++) begin
      sample_value[source].delete();
      sample_cycle[source].delete();
      sample_burst[source].delete();
      stream_map[source].delete();
      last_presented[source] = -10;
      search_from[source] = 0;
      last_used[source] = -1;
      zero_filled[source] = 1'b0;
    end
    stream_open = 1'b0;
    block_open = 1'b0;
    previous_zero_filled = 1'b0;
  endfunction

  task automatic framing_start_case();
    framing_clear();
    framing_armed = 1'b0;
    rst_known = 0;
    restart_window.delete();
    restart_at.delete();
    clear_cycles.delete();
    overrun_reads.delete();
    framing_beats = 0;
    framing_blocks = 0;
    framing_restarts = 0;
    framing_confirmed = 0;
    framing_losses = 0;
  endtask

  // Restarts still without OVERRUN when STATUS is lost to a reset or the end
  task automatic framing_settle();
    foreach (restart_at[index]) begin
      if (clear_cycles.size() > 0 && clear_cycles[$] >= restart_window[index]) begin
        $display("note: the restart in clk cycle %0d went unconfirmed, as OVERRUN was cleared without a read",
                 restart_at[index]);
      end else begin
        fail($sformatf("framing: the streams restarted in clk cycle %0d, and no STATUS read before the next core reset or the end of the case shows OVERRUN",
                       restart_at[index]));
      end
    end
    restart_window.delete();
    restart_at.delete();
    overrun_reads.delete();
  endtask

  task automatic framing_end_case();
    framing_settle();
    if (framing_beats > 0 && framing_blocks == 0) begin
      fail($sformatf("framing: %0d forward beats and no complete block", framing_beats));
    end
    $display("framing: %0d blocks checked against the uplink samples, %0d restarts (%0d shown by OVERRUN), %0d samples lost",
             framing_blocks, framing_restarts, framing_confirmed, framing_losses);
  endtask

  function automatic void framing_status_clear();
    clear_cycles.push_back(clk_now);
  endfunction

  function automatic void framing_status_read(input logic overrun);
    if (!overrun) begin
      return;
    end
    overrun_reads.push_back(clk_now);
    for (int index = restart_at.size() - 1; index >= 0; index--) begin
      if (clk_now >= restart_window[index]) begin
        restart_at.delete(index);
        restart_window.delete(index);
        framing_confirmed++;
      end
    end
  endfunction

  // The core is in reset in cycle c when rst_n was low in cycle c-2
  task automatic framing_cycle(input longint cycle);
    bit in_reset;

    in_reset = rst_known >= 2 && !rst_history[1];
    rst_history = {rst_history[0], rst_n};
    if (rst_known < 2) begin
      rst_known++;
    end
    if (in_reset) begin
      if (framing_armed) begin
        framing_settle();
      end
      framing_clear();
      framing_armed = 1'b1;
      reset_end = cycle + 1;
      return;
    end
    if (!framing_armed) begin
      return;
    end

    if (fwd_tx_valid === 1'b1 && fwd_tx_ready) begin
      framing_beat(cycle);
    end

    for (int source = 0; source < 4; source++) begin
      if (up_valid[source]) begin
        sample_value[source].push_back(up_data[32 * source +: 32]);
        sample_cycle[source].push_back(cycle);
        sample_burst[source].push_back(last_presented[source] == cycle - 1);
        last_presented[source] = cycle;
      end
    end
  endtask

  // Messages number samples as presented since the stream start, which
  // differs from the stream's own count only after lost samples
  function automatic string position_of(input int source, input logic [31:0] value);
    int origin = stream_map[source].size() > 0 ? stream_map[source][0] : 0;
    for (int index = 0; index < sample_value[source].size(); index++) begin
      if (sample_value[source][index] == value) begin
        return $sformatf("%0d", index - origin);
      end
    end
    return "none";
  endfunction

  function automatic string expected_of(input int source, input int j);
    if (j < stream_map[source].size()) begin
      return $sformatf("%0d", stream_map[source][j] - stream_map[source][0]);
    end
    if (stream_map[source].size() > 0) begin
      return $sformatf("%0d", stream_map[source][$] - stream_map[source][0] + j - stream_map[source].size() + 1);
    end
    return $sformatf("%0d", j);
  endfunction

  // A sample may be missing from a stream only where its skid queue could
  // be full: presented in the cycle after another one of its input, or just
  // after a restart
  function automatic bit may_be_lost(input int source, input int index, input int skipped);
    if (sample_burst[source][index]) begin
      return 1'b1;
    end
    return block_mode == ANCHOR && (stream_open || stream_map[source][0] > search_from[source])
        && restart_losses[source] + skipped < RESTART_LOSSES
        && sample_cycle[source][index] <= stream_first_cycle[source] + RESTART_LOSS_CYCLES;
  endfunction

  // Sample j of an input's stream: 1 if it is `value`, mapping it first when
  // j is the next unmapped one
  function automatic bit take_sample(input int source, input int j, input logic [31:0] value);
    int index;
    int skipped = 0;
    int bursts = 0;

    if (j < stream_map[source].size()) begin
      return sample_value[source][stream_map[source][j]] == value;
    end
    if (j != stream_map[source].size() || j == 0) begin
      return 1'b0;
    end
    index = stream_map[source][j - 1] + 1;
    while (index < sample_value[source].size()) begin
      if (sample_value[source][index] == value) begin
        stream_map[source].push_back(index);
        last_used[source] = index;
        restart_losses[source] += skipped;
        framing_losses += skipped + bursts;
        return 1'b1;
      end
      if (!may_be_lost(source, index, skipped)) begin
        return 1'b0;
      end
      if (sample_burst[source][index]) begin
        bursts++;
      end else begin
        skipped++;
      end
      index++;
    end
    return 1'b0;
  endfunction

  // First pair of a new stream: the earliest sample after the old stream's
  // whose successor follows it
  function automatic bit anchor(input int source, input logic [31:0] low, input logic [31:0] high);
    for (int index = search_from[source]; index < sample_value[source].size(); index++) begin
      if (sample_value[source][index] == low) begin
        stream_map[source].delete();
        stream_map[source].push_back(index);
        stream_first_cycle[source] = sample_cycle[source][index];
        restart_losses[source] = 0;
        if (take_sample(source, 1, high)) begin
          return 1'b1;
        end
      end
    end
    stream_map[source].delete();
    return 1'b0;
  endfunction

  // A block that breaks the streams must start new ones, or both faults are told
  task automatic restart_fail(input string reason);
    if (broken == "") begin
      fail({"framing: ", reason});
    end
    fail({"framing: ", broken, ", and as new streams, ", reason});
  endtask

  // Block k starts only when every input has written 192k + 128 samples
  task automatic framing_start_rule(input longint cycle);
    int needed;
    int presented;

    needed = BLOCK_STEP * block_number + 128;
    for (int source = 0; source < 4; source++) begin
      presented = presented_at_start[source] - stream_map[source][0];
      if (presented < needed) begin
        restart_fail($sformatf("block %0d begins in clk cycle %0d when input %0d has presented %0d samples of its stream, not %0d",
                               block_number, block_start, source, presented, needed));
      end
    end
  endtask

  task automatic framing_restart_checks(input longint cycle);
    longint newest_discarded = -1;
    longint oldest_first = -1;

    block_restart = stream_open;
    for (int source = 0; source < 4; source++) begin
      if (stream_map[source][0] > search_from[source]) begin
        block_restart = 1'b1;
      end
      if (stream_map[source][0] > 0 && sample_cycle[source][stream_map[source][0] - 1] > newest_discarded) begin
        newest_discarded = sample_cycle[source][stream_map[source][0] - 1];
      end
      if (oldest_first < 0 || stream_first_cycle[source] < oldest_first) begin
        oldest_first = stream_first_cycle[source];
      end
    end
    if (!block_restart) begin
      return;
    end
    if (newest_discarded > oldest_first + RESTART_SPREAD) begin
      restart_fail($sformatf("they do not restart together: a sample of clk cycle %0d is discarded and one of clk cycle %0d starts a stream",
                             newest_discarded, oldest_first));
    end
    framing_restarts++;
    restart_at.push_back(cycle);
    restart_window.push_back(stream_open ? previous_block_start : reset_end);
    foreach (overrun_reads[index]) begin
      if (overrun_reads[index] >= restart_window[$]) begin
        void'(restart_at.pop_back());
        void'(restart_window.pop_back());
        framing_confirmed++;
        break;
      end
    end
  endtask

  task automatic framing_beat(input longint cycle);
    logic [31:0] low;
    logic [31:0] high;
    int          source;
    int          pair;
    int          j;

    framing_beats++;
    if (fwd_tx_first === 1'b1) begin
      if (block_open && block_beat != BLOCK_BEATS) begin
        fail($sformatf("framing: a block ends after %0d beats in clk cycle %0d", block_beat, cycle));
      end
      previous_block_start = block_start;
      block_start = cycle;
      block_beat = 0;
      block_restart = 1'b0;
      broken = "";
      zero_filled = '{default: 1'b0};
      for (int index = 0; index < 4; index++) begin
        presented_at_start[index] = sample_value[index].size();
      end
      if (stream_open && !previous_zero_filled) begin
        block_mode = CONTINUE;
        block_number++;
      end else begin
        block_mode = ANCHOR;
        block_number = 0;
        for (int source = 0; source < 4; source++) begin
          search_from[source] = stream_open ? last_used[source] + 1 : 0;
        end
      end
      block_open = 1'b1;
    end else if (!block_open || block_beat >= BLOCK_BEATS) begin
      fail($sformatf("framing: a forward beat without fwd_tx_first starts a block in clk cycle %0d", cycle));
    end

    low = fwd_tx_data[31:0];
    high = fwd_tx_data[63:32];
    source = block_beat % 4;
    pair = block_beat / 4;

    // Beat 0 decides whether the block continues the streams
    if (block_mode == CONTINUE && block_beat == 0) begin
      j = BLOCK_STEP * block_number;
      if (take_sample(0, j, low) && take_sample(0, j + 1, high)) begin
        framing_start_rule(cycle);
      end else begin
        broken = {$sformatf("block %0d beat 0 (input 0, pair 0) in clk cycle %0d carries samples %s and %s of input 0 (%h %h), not %s and %s",
                            block_number, cycle, position_of(0, low), position_of(0, high), low, high,
                            expected_of(0, j), expected_of(0, j + 1))};
        block_mode = ANCHOR;
        block_number = 0;
        for (int index = 0; index < 4; index++) begin
          search_from[index] = last_used[index] + 1;
        end
      end
    end

    j = BLOCK_STEP * block_number + 2 * pair;
    if (block_mode == ANCHOR && pair == 0) begin
      if (!anchor(source, low, high)) begin
        restart_fail($sformatf("beat %0d (input %0d, pair 0) in clk cycle %0d carries %h and %h, which start no stream of input %0d after the samples that it carried",
                               block_beat, source, cycle, low, high, source));
      end
      if (source == 3) begin
        framing_start_rule(cycle);
        framing_restart_checks(cycle);
        stream_open = 1'b1;
        previous_zero_filled = 1'b0;
      end
    end else if (zero_filled[source]) begin
      if (fwd_tx_data !== 64'd0) begin
        fail({$sformatf("framing: block %0d beat %0d (input %0d, pair %0d) in clk cycle %0d ",
                        block_number, block_beat, source, pair, cycle),
              $sformatf("carries %h after a zero-filled pair", fwd_tx_data)});
      end
    end else if (!(take_sample(source, j, low) && take_sample(source, j + 1, high))) begin
      if (fwd_tx_data === 64'd0 && j >= stream_map[source].size()) begin
        zero_filled[source] = 1'b1;
      end else begin
        fail({$sformatf("framing: block %0d beat %0d (input %0d, pair %0d) in clk cycle %0d ",
                        block_number, block_beat, source, pair, cycle),
              $sformatf("carries samples %s and %s of input %0d (%h %h), not %s and %s",
                        position_of(source, low), position_of(source, high), source, low, high,
                        expected_of(source, j), expected_of(source, j + 1))});
      end
    end

    block_beat++;
    if (block_beat == BLOCK_BEATS) begin
      framing_blocks++;
      previous_zero_filled = zero_filled[0] || zero_filled[1] || zero_filled[2] || zero_filled[3];
    end
  endtask

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------
  task automatic watchdog(input int index);
    longint limit_ps;
    limit_ps = clk_cycles * clk_period_ps;
    if (reg_cycles * reg_period_ps + reg_phase_ps > limit_ps) begin
      limit_ps = reg_cycles * reg_period_ps + reg_phase_ps;
    end
    fork
      begin
        #((limit_ps + 10 * reg_period_ps) * 1ps);
        if (case_running && case_index == index) begin
          fail("watchdog: the vector streams did not finish");
        end
      end
    join_none
  endtask

endmodule
