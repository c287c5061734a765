// ==============================================================================
// osc_framer.sv
// Uplink skids, framer buffer writes, block reads, send queue
// ==============================================================================

module osc_framer (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              test_mode,
  input  logic [3:0]        up_valid,
  input  logic [127:0]      up_data,
  input  logic              advance,
  output logic              fwd_tx_valid,
  input  logic              fwd_tx_ready,
  output logic [63:0]       fwd_tx_data,
  output logic              fwd_tx_first,
  output logic [1:0]        f_csb0,
  output logic [1:0][8:0]   f_addr0,
  output logic [1:0][31:0]  f_din0,
  output logic [1:0]        f_csb1,
  output logic [1:0][8:0]   f_addr1,
  input  logic [1:0][31:0]  f_dout1,
  output logic              overrun_event,
  output logic              lost_event
);

  // Sample counts are kept relative to the first sample of block k (192 k)
  // and ring addresses relative to its first pair (96 k). After a block ends
  // both stay one block behind (base_behind) until the next block starts, or
  // for one cycle when the next block starts with the last beat, so that
  // advance only reaches a few flags and never the counters.

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------

  logic [1:0]       slot;
  logic [3:0][1:0]  queue_count;
  logic [3:0]       queue_read_index;
  logic [3:0]       queue_write_index;
  logic [3:0][1:0][31:0] queue_entry;
  logic [3:0][9:0]  written_count;
  logic [6:0]       ring_base;
  logic             base_behind;
  logic             reading;
  logic [8:0]       beat;
  logic             flushing;
  logic             read_pending;
  logic             pending_zero;
  logic             pending_first;
  logic [2:0]       send_count;
  logic [1:0]       send_read_index;
  logic [1:0]       send_write_index;
  logic [3:0][63:0] send_data;
  logic [3:0]       send_first;

  // ----------------------------------------------------------------------------
  // Write slots and overrun
  // ----------------------------------------------------------------------------

  logic [3:0][31:0] queue_head;
  logic [3:0][6:0]  write_pair;
  logic [3:0][8:0]  pairs_written;
  logic [3:0][7:0]  read_pairs;
  logic [3:0]       served;
  logic [3:0]       overrun_hit;
  logic [3:0]       write;
  logic [3:0]       push;
  logic [3:0]       lost;

  for (genvar n = 0; n < 4; n++) begin : g_slot
    assign queue_head[n]    = queue_entry[n][queue_read_index[n]];
    assign write_pair[n]    = ring_base + written_count[n][7:1];
    assign pairs_written[n] = written_count[n][9:1];

    // u_frm0 takes even samples at slot n, u_frm1 odd ones at slot n+2.
    // A flush drains the queue in both slots, since w[n] no longer moves.
    assign served[n] = (queue_count[n] != 2'd0)
                    && (((slot == 2'(n)) && (!written_count[n][0] || flushing))
                     || ((slot == 2'(n ^ 2)) && (written_count[n][0] || flushing)));

    // Oldest unread pair: the pairs that block k has issued, up to 96, since
    // pairs 96 and up are the first pairs of block k+1 and stay unread until
    // block k+1 issues them
    logic [7:0] issued_pairs;

    assign issued_pairs = {1'b0, beat[8:2]} + {7'd0, (2'(n) < beat[1:0])};

    always_comb begin
      if (base_behind) begin
        read_pairs[n] = 8'd96;
      end else if (reading) begin
        read_pairs[n] = (issued_pairs > 8'd96) ? 8'd96 : issued_pairs;
      end else begin
        read_pairs[n] = 8'd0;
      end
    end

    assign overrun_hit[n] = served[n] && !flushing
                         && (pairs_written[n] >= {1'b0, read_pairs[n]} + 9'd128);
    assign write[n]       = served[n] && !flushing && !overrun_hit[n];

    assign push[n] = up_valid[n] && ((queue_count[n] != 2'd2) || served[n]);
    assign lost[n] = up_valid[n] && (queue_count[n] == 2'd2) && !served[n];
  end


  // Buffer write ports
  logic [1:0] even_input;
  logic [1:0] odd_input;

  assign even_input = slot;
  assign odd_input  = slot ^ 2'd2;

  assign f_csb0[0]  = !write[even_input];
  assign f_addr0[0] = {even_input, write_pair[even_input]};
  assign f_din0[0]  = queue_head[even_input];
  assign f_csb0[1]  = !write[odd_input];
  assign f_addr0[1] = {odd_input, write_pair[odd_input]};
  assign f_din0[1]  = queue_head[odd_input];

  // ----------------------------------------------------------------------------
  // Block reads
  // ----------------------------------------------------------------------------

  logic [8:0] beat_pairs_written;
  logic       beat_ready;
  logic       queue_room;
  logic [9:0] start_count;
  logic       start_ready;
  logic       issue_possible;
  logic       read_possible;
  logic       last_possible;
  logic       issue;
  logic       block_start;
  logic       block_done;
  logic       rebase;
  logic       restart;
  logic [6:0] next_base;
  logic [6:0] read_base;

  assign beat_pairs_written = pairs_written[beat[1:0]];
  assign beat_ready         = beat_pairs_written > {2'd0, beat[8:2]};
  assign queue_room         = (send_count + {2'd0, read_pending}) < 3'd4;

  assign issue_possible = reading && (beat_ready || flushing) && queue_room;
  assign read_possible  = issue_possible && beat_ready;
  assign last_possible  = issue_possible && (beat == 9'd511);

  // Late decision, last gate before each load
  assign issue      = advance && issue_possible;
  assign block_done = advance && last_possible;

  // While a block is read the counts are relative to it, so the next block
  // waits for the same count as after that block ends.
  assign start_count = (base_behind || reading) ? 10'd320 : 10'd128;
  assign start_ready = !flushing
                    && (written_count[0] >= start_count) && (written_count[1] >= start_count)
                    && (written_count[2] >= start_count) && (written_count[3] >= start_count);
  assign block_start = !reading && start_ready;
  assign rebase      = base_behind && (reading || block_start);
  assign restart     = flushing && !reading;

  // A block that starts with the last beat of the one before reads its
  // first beat while the base is still behind.
  assign next_base = ring_base + 7'd96;
  assign read_base = base_behind ? next_base : ring_base;

  // A zero beat of a flush reads nothing
  assign f_csb1[0]  = !(advance && read_possible);
  assign f_csb1[1]  = !(advance && read_possible);
  assign f_addr1[0] = {beat[1:0], read_base + beat[8:2]};
  assign f_addr1[1] = {beat[1:0], read_base + beat[8:2]};

  // ----------------------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------------------

  logic send_pop;

  assign send_pop = fwd_tx_valid && fwd_tx_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot             <= 2'd0;
      overrun_event    <= 1'b0;
      lost_event       <= 1'b0;
      ring_base        <= 7'd0;
      base_behind      <= 1'b0;
      reading          <= 1'b0;
      flushing         <= 1'b0;
      read_pending     <= 1'b0;
      send_count       <= 3'd0;
      send_read_index  <= 2'd0;
      send_write_index <= 2'd0;
    end else begin
      slot <= slot + 2'd1;

      overrun_event <= |overrun_hit;
      lost_event    <= |lost;

      if (restart) begin
        ring_base <= 7'd0;
      end else if (rebase) begin
        ring_base <= next_base;
      end

      if (restart || rebase || block_start) begin
        base_behind <= 1'b0;
      end else if (block_done) begin
        base_behind <= 1'b1;
      end

      if (block_start) begin
        reading <= 1'b1;
      end else if (block_done) begin
        reading <= start_ready;
      end

      if (restart) begin
        flushing <= 1'b0;
      end else if (|overrun_hit) begin
        flushing <= 1'b1;
      end

      read_pending <= issue;

      send_count <= send_count + {2'd0, read_pending} - {2'd0, send_pop};
      if (read_pending) begin
        send_write_index <= send_write_index + 2'd1;
      end
      if (send_pop) begin
        send_read_index <= send_read_index + 2'd1;
      end
    end
  end

  // Beat kind of the read in flight
  always_ff @(posedge clk) begin
    pending_zero  <= !beat_ready;
    pending_first <= (beat == 9'd0);
  end

  // Beat index
  logic beat_clk;

  osc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (issue || core_rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (core_rst) begin
      beat <= 9'd0;
    end else begin
      beat <= beat + 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Per-input queues and sample counts
  // ----------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_input
    always_ff @(posedge clk) begin
      if (core_rst) begin
        queue_count[n]       <= 2'd0;
        queue_read_index[n]  <= 1'b0;
        queue_write_index[n] <= 1'b0;
      end else begin
        queue_count[n] <= queue_count[n] + {1'b0, push[n]} - {1'b0, served[n]};
        if (push[n]) begin
          queue_write_index[n] <= !queue_write_index[n];
        end
        if (served[n]) begin
          queue_read_index[n] <= !queue_read_index[n];
        end
      end
    end

    for (genvar j = 0; j < 2; j++) begin : g_entry
      logic entry_clk;

      osc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[n] && (queue_write_index[n] == 1'(j))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      logic [31:0] sample;

      always_ff @(posedge entry_clk) begin
        sample <= up_data[32*n +: 32];
      end

      assign queue_entry[n][j] = sample;
    end

    logic count_clk;

    osc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (write[n] || rebase || restart || core_rst),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    logic [9:0] count;

    always_ff @(posedge count_clk) begin
      if (core_rst || restart) begin
        count <= 10'd0;
      end else if (rebase) begin
        count <= count + {9'd0, write[n]} - 10'd192;
      end else begin
        count <= count + {9'd0, write[n]};
      end
    end

    assign written_count[n] = count;
  end

  // ----------------------------------------------------------------------------
  // Forward send queue
  // ----------------------------------------------------------------------------

  // Read data is captured whatever advance does
  for (genvar j = 0; j < 4; j++) begin : g_send
    logic send_clk;

    osc_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (read_pending && (send_write_index == 2'(j))),
      .test_enable (test_mode),
      .gated_clk   (send_clk)
    );

    logic [63:0] beat_data;
    logic        beat_first;

    always_ff @(posedge send_clk) begin
      beat_data  <= pending_zero ? 64'd0 : {f_dout1[1], f_dout1[0]};
      beat_first <= pending_first;
    end

    assign send_data[j]  = beat_data;
    assign send_first[j] = beat_first;
  end

  assign fwd_tx_valid = !core_rst && (send_count != 3'd0);
  assign fwd_tx_data  = fwd_tx_valid ? send_data[send_read_index] : 64'd0;
  assign fwd_tx_first = fwd_tx_valid && send_first[send_read_index];

endmodule
