// ==============================================================================
// osc_readout.sv
// Readout queues, output register and inverse send link
// ==============================================================================

module osc_readout (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  test_mode,
  input  logic                  advance,
  input  logic                  throttle_ok,

  // readout start and staged words by parity and beam
  input  logic                  readout_due,
  input  logic [1:0]            staging_full,
  input  logic [1:0][1:0][31:0] staging_words,

  // inverse send link
  output logic                  inv_valid,
  output logic [31:0]           inv_data,
  output logic                  inv_last,

  // output register state for the advance decision
  output logic                  out_full
);

  localparam int DEPTH = 97;

  localparam logic [6:0] LAST_SLOT = 7'(DEPTH - 1);

  // ----------------------------------------------------------------------------
  // Output schedule
  // ----------------------------------------------------------------------------

  // Word w of a block enters the output register at the end of the
  // (5 + w)-th advance after the one that starts its readout. The next
  // readout can start while the last words of this one still leave, so the
  // start delay and the word count are kept apart.
  logic       schedule_clk;
  logic [3:0] start_delay;
  logic       output_busy;
  logic [8:0] output_word;
  logic       last_word;

  assign last_word = (output_word == 9'd511);

  osc_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & (readout_due | (|start_delay) | output_busy))),
    .test_enable (test_mode),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (core_rst) begin
      start_delay <= '0;
      output_busy <= 1'b0;
      output_word <= '0;
    end else begin
      start_delay <= {start_delay[2:0], readout_due};
      output_busy <= start_delay[3] | (output_busy & !last_word);
      if (start_delay[3]) begin
        output_word <= '0;
      end else if (output_busy) begin
        output_word <= output_word + 9'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Queues
  // ----------------------------------------------------------------------------

  // Word w comes from parity w[1], beam w[0], and an entry leaves when its
  // beam 1 word is taken.
  logic [1:0]            queue_push;
  logic [1:0]            queue_pop;
  logic [1:0][6:0]       queue_count;
  logic [1:0][1:0][31:0] queue_head;

  assign queue_push = staging_full;

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic                        count_clk;
    logic                        write_clk;
    logic                        read_clk;
    logic [6:0]                  write_slot;
    logic [DEPTH-1:0]            read_select;
    logic [DEPTH-1:0][1:0][31:0] entry;
    logic                        pop_due;
    logic [6:0]                  count_pushed;
    logic [6:0]                  count_popped;
    logic                        pop_seen;

    assign pop_due      = output_busy & output_word[0] & (output_word[1] == 1'(e));
    assign queue_pop[e] = advance & pop_due;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [1:0][31:0] words;

      // Entry gates hang on the tree directly. A queue gate above them would
      // add a gate and a leaf level to 12,400 registers' clock insertion.
      osc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push[e] & (write_slot == 7'(i))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        words <= staging_words[e];
      end

      assign entry[i] = words;
    end

    // The read slot is one-hot, so that each select bit drives only the 64
    // gates of its own entry. A binary slot would fan out to 3072 leaves.
    always_comb begin
      queue_head[e] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_head[e] = queue_head[e] | (entry[i] & {64{read_select[i]}});
      end
    end

    // slots and count
    osc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (core_rst | queue_push[e]),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    // The read slot moves in the cycle after a pop, so that its gate, whose
    // copies spread over the queue, stays out of the inv_ready cone. The
    // queue is read again no earlier than three advances later.
    always_ff @(posedge clk) begin
      pop_seen <= queue_pop[e];
    end

    osc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (core_rst | pop_seen),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    osc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (core_rst | queue_push[e] | queue_pop[e]),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge write_clk) begin
      if (core_rst || write_slot == LAST_SLOT) begin
        write_slot <= '0;
      end else begin
        write_slot <= write_slot + 7'd1;
      end
    end

    always_ff @(posedge read_clk) begin
      if (core_rst) begin
        read_select <= DEPTH'(1);
      end else begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    // advance only selects between the two sums
    assign count_pushed = queue_count[e] + {6'd0, queue_push[e]};
    assign count_popped = count_pushed - 7'd1;

    always_ff @(posedge count_clk) begin
      if (core_rst) begin
        queue_count[e] <= '0;
      end else if (queue_pop[e]) begin
        queue_count[e] <= count_popped;
      end else begin
        queue_count[e] <= count_pushed;
      end
    end
  end

  // Queue bounds, unknown states before the first reset aside
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      assert ((queue_push[e] && !queue_pop[e] && queue_count[e] >= 7'(DEPTH)) !== 1'b1)
        else $error("%m: readout queue %0d written with %0d entries held", e, queue_count[e]);
      assert ((queue_pop[e] && queue_count[e] == 7'd0) !== 1'b1)
        else $error("%m: readout queue %0d read while empty", e);
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  // The 97-way head select feeds the output register directly.
  logic             output_clk;
  logic             full_clk;
  logic [1:0][31:0] parity_head;
  logic [31:0]      head_word;
  logic [31:0]      output_data;
  logic             output_last;

  assign parity_head = output_word[1] ? queue_head[1] : queue_head[0];
  assign head_word   = output_word[0] ? parity_head[1] : parity_head[0];

  osc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance & output_busy),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= head_word;
    output_last <= last_word;
  end

  // A word stays offered until an advance takes it
  osc_clock_gate u_full_gate (
    .clk         (clk),
    .enable      (core_rst | (advance & (output_busy | out_full))),
    .test_enable (test_mode),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge full_clk) begin
    if (core_rst) begin
      out_full <= 1'b0;
    end else begin
      out_full <= output_busy;
    end
  end

  // ----------------------------------------------------------------------------
  // Link outputs
  // ----------------------------------------------------------------------------

  assign inv_valid = out_full & throttle_ok & !core_rst;
  assign inv_data  = inv_valid ? output_data : '0;
  assign inv_last  = inv_valid & output_last;

endmodule
