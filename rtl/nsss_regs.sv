// AXI4-Lite register file, candidate stream and interrupt in the axi_clk domain.
// Every AXI input but the three ready inputs is registered at its pin, so a request
// is seen one cycle late. Both write readies are one flip-flop, which the write valids
// also gate at the pins, so the address and data transfer together or not at all and
// every output comes from a flip-flop. A read is answered with a one-cycle ready pulse,
// and the registered valid tells in the next cycle whether the pulse met a valid. A
// request acts on the registers as they stand after its handshake edge, and its
// response comes three cycles after it.
// Runs, results and energy readback are exchanged with nsss_control through
// four-phase level handshakes. The port side stays on the free clock; the registers
// that hold between accesses sit behind a hold gate, and a trunk gate above it and
// the field gates stops the whole gated tree between accesses.
module nsss_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             scan_en,
  input  logic             core_reset_sync,
  input  logic             core_reset_early,
  input  logic             core_in_reset,

  input  logic [7:0]       s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [7:0]       s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,
  output logic             irq,

  output logic [6:0]       cfg_occurrences,
  output logic [15:0]      cfg_threshold,
  output logic [5:0]       cfg_energy_shift,
  output logic [3:0][15:0] cfg_doppler_step,

  output logic             start_req,
  input  logic             start_ack,
  input  logic             done_req,
  output logic             done_ack,
  input  logic [3:0][31:0] candidates,
  output logic             rb_req,
  output logic [10:0]      rb_word,
  input  logic             rb_ack,
  input  logic [63:0]      rb_data,

  input  logic [6:0]       progress,
  input  logic [15:0]      occurrence_cycles,
  input  logic [15:0]      occurrence_interval,
  input  logic [15:0]      dropped_count
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [5:0] ADDR_CONTROL = 6'd0;
  localparam logic [5:0] ADDR_STATUS = 6'd1;
  localparam logic [5:0] ADDR_OCCURRENCES = 6'd2;
  localparam logic [5:0] ADDR_THRESHOLD = 6'd3;
  localparam logic [5:0] ADDR_ENERGY_SHIFT = 6'd4;
  localparam logic [5:0] ADDR_DOPPLER_STEP0 = 6'd5;
  localparam logic [5:0] ADDR_ENERGY_ADDR = 6'd9;
  localparam logic [5:0] ADDR_ENERGY_LO = 6'd10;
  localparam logic [5:0] ADDR_ENERGY_HI = 6'd11;
  localparam logic [5:0] ADDR_DROPPED = 6'd12;
  localparam logic [5:0] ADDR_PROGRESS = 6'd13;
  localparam logic [5:0] ADDR_OCCURRENCE_CYCLES = 6'd14;
  localparam logic [5:0] ADDR_OCCURRENCE_INTERVAL = 6'd15;
  localparam logic [5:0] ADDR_CANDIDATE0 = 6'd16;
  localparam logic [5:0] ADDR_CANDIDATE3 = 6'd19;

  // Pin registers, byte offsets ignored
  logic        aw_valid;
  logic [5:0]  aw_word;
  logic        w_valid;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_valid;
  logic [5:0]  ar_word;
  logic        unused_offsets;

  assign unused_offsets = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_ff @(posedge clk) begin
    aw_word <= s_axil_awaddr[7:2];
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
    ar_word <= s_axil_araddr[7:2];
    if (rst) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      aw_valid <= s_axil_awvalid;
      w_valid <= s_axil_wvalid;
      ar_valid <= s_axil_arvalid;
    end
  end

  // Register state
  logic             busy;
  logic             done;
  logic             aborted;
  logic             energy_ready;
  logic             irq_enable;
  logic [6:0]       occurrences;
  logic [15:0]      threshold;
  logic [5:0]       energy_shift;
  logic [3:0][15:0] doppler_step;
  logic [10:0]      energy_addr;
  logic [31:0]      energy_lo;
  logic [31:0]      energy_hi;
  logic [3:0][31:0] candidate;
  logic [15:0]      dropped_copy;
  logic [6:0]       progress_copy;
  logic [15:0]      cycles_copy;
  logic [15:0]      interval_copy;

  // Readies held low around a core reset. The core is in reset after its edge 4, counting the
  // first core edge that sees core_rst_n low as 1. With axi edges on 1, 3, 5, edge 3 sees stage 2
  // and edge 5 takes nothing. With axi edges on 2, 4, 6, edge 2 just misses stage 2, so a transfer
  // at 4 still ends before the reset, and edge 4 sees stage 2 so that edge 6 takes nothing.
  // On release, stage 3 holds the readies until the core's fourth edge that sees the pin high.
  logic core_hold;

  assign core_hold = core_reset_sync | core_reset_early;

  // Core reset as the run sees it. Stage 4 alone would miss a one-edge pulse
  // that reaches the core between two axi edges, so stages 2 and 3 count too.
  logic core_resetting;

  assign core_resetting = core_hold | core_in_reset;

  // Write channels. Both readies are one ready pulse, raised at an edge that
  // sees both write valids high at the pins and in their pin registers, so it
  // comes as late as the read ready. The pulse meets the same write at the next
  // edge, or no valid if the master was reset in between. The cycle after the
  // pulse sees in the registered valids whether the write was taken.
  logic write_ready;
  logic write_ready_last;
  logic write_pending;
  logic write_taken;

  assign write_taken = write_ready_last & aw_valid & w_valid;

  // In the deciding cycle the write is not yet pending: write_ready_last keeps
  // the valids then at the pins from raising a second pulse
  always_ff @(posedge clk) begin
    if (rst_early) begin
      write_ready <= 1'b0;
      write_ready_last <= 1'b0;
    end else begin
      write_ready <= aw_valid & w_valid & s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_ready_last
                     & ~write_pending & ~core_hold;
      write_ready_last <= write_ready;
    end
  end

  // Write decode
  logic [5:0]  write_word;
  logic [31:0] write_mask;
  logic [31:0] occurrences_merged;
  logic [15:0] threshold_merged;
  logic [5:0]  energy_shift_merged;
  logic [15:0] doppler_step_merged;
  logic [31:0] energy_addr_merged;
  logic [1:0]  doppler_index;
  logic        write_error;

  assign write_word = aw_word;
  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign doppler_index = 2'(write_word - ADDR_DOPPLER_STEP0);

  // Old value where a byte lane is not written
  assign occurrences_merged = ({25'd0, occurrences} & ~write_mask) | (w_data & write_mask);
  assign threshold_merged = (threshold & ~write_mask[15:0]) | (w_data[15:0] & write_mask[15:0]);
  assign energy_shift_merged = (energy_shift & ~write_mask[5:0]) | (w_data[5:0] & write_mask[5:0]);
  assign doppler_step_merged = (doppler_step[doppler_index] & ~write_mask[15:0])
                             | (w_data[15:0] & write_mask[15:0]);
  assign energy_addr_merged = ({21'd0, energy_addr} & ~write_mask) | (w_data & write_mask);

  always_comb begin
    case (write_word)
      ADDR_CONTROL,
      ADDR_STATUS:
        write_error = 1'b0;
      ADDR_OCCURRENCES:
        write_error = busy || occurrences_merged == 32'd0 || occurrences_merged > 32'd64;
      ADDR_THRESHOLD,
      ADDR_ENERGY_SHIFT,
      6'd5, 6'd6, 6'd7, 6'd8:
        write_error = busy;
      ADDR_ENERGY_ADDR:
        write_error = busy || energy_addr_merged > 32'd2015;
      default:
        write_error = 1'b1;
    endcase
  end

  logic write_ok;
  logic start_fire;
  logic clear_done;
  logic clear_aborted;
  logic write_occurrences;
  logic write_threshold;
  logic write_energy_shift;
  logic write_energy_addr;
  logic [3:0] write_doppler_step;

  assign write_ok = write_taken & ~write_error;
  assign start_fire = write_ok && write_word == ADDR_CONTROL && w_strb[0] && w_data[0] && !busy;
  assign clear_done = write_ok && write_word == ADDR_STATUS && w_strb[0] && w_data[1];
  assign clear_aborted = write_ok && write_word == ADDR_STATUS && w_strb[0] && w_data[2];
  assign write_occurrences = write_ok && write_word == ADDR_OCCURRENCES;
  assign write_threshold = write_ok && write_word == ADDR_THRESHOLD;
  assign write_energy_shift = write_ok && write_word == ADDR_ENERGY_SHIFT;
  assign write_energy_addr = write_ok && write_word == ADDR_ENERGY_ADDR;

  always_comb begin
    for (int i = 0; i < 4; i++)
      write_doppler_step[i] = write_ok && write_word == ADDR_DOPPLER_STEP0 + 6'(i);
  end

  // Write response, three cycles after the handshake. Like the readies, every
  // valid output resets from the early stage, so it is low in each reset cycle.
  logic write_delay;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      write_pending <= 1'b0;
      write_delay <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_delay <= write_taken;
      if (write_taken)
        write_pending <= 1'b1;
      else if (s_axil_bvalid && s_axil_bready)
        write_pending <= 1'b0;
      if (write_delay)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_taken)
      s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
  end

  // Configuration registers, each clocked only when it is written
  logic trunk_clk;
  logic hold_clk;
  logic occurrences_clk;
  logic threshold_clk;
  logic energy_shift_clk;
  logic energy_addr_clk;
  logic [3:0] doppler_step_clk;

  nsss_clock_gate u_occurrences_gate (
    .clk(trunk_clk), .enable(write_occurrences), .rst(rst), .scan_en(scan_en), .gclk(occurrences_clk)
  );
  nsss_clock_gate u_threshold_gate (
    .clk(trunk_clk), .enable(write_threshold), .rst(rst), .scan_en(scan_en), .gclk(threshold_clk)
  );
  nsss_clock_gate u_energy_shift_gate (
    .clk(trunk_clk), .enable(write_energy_shift), .rst(rst), .scan_en(scan_en), .gclk(energy_shift_clk)
  );
  nsss_clock_gate u_energy_addr_gate (
    .clk(trunk_clk), .enable(write_energy_addr), .rst(rst), .scan_en(scan_en), .gclk(energy_addr_clk)
  );

  always_ff @(posedge occurrences_clk) begin
    if (rst)
      occurrences <= 7'd1;
    else
      occurrences <= occurrences_merged[6:0];
  end

  always_ff @(posedge threshold_clk) begin
    if (rst)
      threshold <= 16'd0;
    else
      threshold <= threshold_merged;
  end

  always_ff @(posedge energy_shift_clk) begin
    if (rst)
      energy_shift <= 6'd0;
    else
      energy_shift <= energy_shift_merged;
  end

  always_ff @(posedge energy_addr_clk) begin
    if (rst)
      energy_addr <= 11'd0;
    else
      energy_addr <= energy_addr_merged[10:0];
  end

  for (genvar i = 0; i < 4; i++) begin : g_doppler
    logic [15:0] step;

    nsss_clock_gate u_gate (
      .clk(trunk_clk), .enable(write_doppler_step[i]), .rst(rst), .scan_en(scan_en),
      .gclk(doppler_step_clk[i])
    );

    always_ff @(posedge doppler_step_clk[i]) begin
      if (rst)
        step <= 16'd0;
      else
        step <= doppler_step_merged;
    end

    assign doppler_step[i] = step;
  end

  assign cfg_occurrences = occurrences;
  assign cfg_threshold = threshold;
  assign cfg_energy_shift = energy_shift;
  assign cfg_doppler_step = doppler_step;

  // Registers that hold between accesses
  logic             irq_enable_next;
  logic             start_req_next;
  logic             done_ack_next;
  logic [3:0][31:0] candidate_next;
  logic             busy_next;
  logic             done_next;
  logic             aborted_next;
  logic             start_seen;
  logic             counters_live;
  logic             start_seen_next;
  logic             counters_live_next;
  logic             counters_differ;
  logic [15:0]      dropped_copy_next;
  logic [6:0]       progress_copy_next;
  logic [15:0]      cycles_copy_next;
  logic [15:0]      interval_copy_next;
  logic             rb_wanted;
  logic             rb_req_next;
  logic             rb_wanted_next;
  logic             energy_ready_next;
  logic [31:0]      energy_lo_next;
  logic [31:0]      energy_hi_next;
  logic [10:0]      rb_word_next;

  always_comb begin
    irq_enable_next = irq_enable;
    if (rst)
      irq_enable_next = 1'b0;
    else if (write_ok && write_word == ADDR_CONTROL && w_strb[0])
      irq_enable_next = w_data[1];
  end

  // Run start
  logic done_fire;
  logic done_effect;

  always_comb begin
    start_req_next = start_req;
    if (rst)
      start_req_next = 1'b0;
    else if (core_resetting)
      start_req_next = 1'b0;
    else if (start_fire)
      start_req_next = 1'b1;
    else if (start_ack)
      start_req_next = 1'b0;
  end

  // Run end, held back while the previous packet is still on the stream. A core
  // reset that arrives before DONE is set turns the run into an abort instead.
  assign done_fire = done_req & ~done_ack & ~m_axis_tvalid & ~core_resetting;
  assign done_effect = done_fire & busy;

  always_comb begin
    done_ack_next = done_ack;
    if (rst)
      done_ack_next = 1'b0;
    else if (done_fire)
      done_ack_next = 1'b1;
    else if (!done_req)
      done_ack_next = 1'b0;
  end

  always_comb begin
    candidate_next = candidate;
    if (rst)
      candidate_next = '0;
    else if (done_effect)
      candidate_next = candidates;
  end

  // A W1C takes effect on the edge after its handshake, so a bit that the
  // hardware set on the handshake edge itself is kept, as is one set on the
  // edge of the effect.
  logic aborted_set;
  logic done_set_last;
  logic aborted_set_last;

  assign aborted_set = core_resetting & (busy | start_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_set_last <= 1'b0;
      aborted_set_last <= 1'b0;
    end else begin
      done_set_last <= done_effect;
      aborted_set_last <= aborted_set;
    end
  end

  // Status bits
  always_comb begin
    busy_next = busy;
    done_next = done;
    aborted_next = aborted;
    if (rst) begin
      busy_next = 1'b0;
      done_next = 1'b0;
      aborted_next = 1'b0;
    end else begin
      if (core_resetting)
        busy_next = 1'b0;
      else if (start_fire)
        busy_next = 1'b1;
      else if (done_effect)
        busy_next = 1'b0;

      if (done_effect)
        done_next = 1'b1;
      else if (start_fire || (clear_done && !done_set_last))
        done_next = 1'b0;

      // A start that races with the core entering reset is reported as aborted
      if (aborted_set)
        aborted_next = 1'b1;
      else if (start_fire || (clear_aborted && !aborted_set_last))
        aborted_next = 1'b0;
    end
  end

  // Copies of the core counters, so that a core reset leaves them readable. They
  // follow the core from two cycles after the start acknowledge, by which time the
  // control and the front end have cleared their counters for the new run. A copy
  // is loaded only when a counter differs from it, so that the copies hold in the wait.
  always_comb begin
    start_seen_next = start_seen;
    counters_live_next = counters_live;
    if (rst) begin
      start_seen_next = 1'b0;
      counters_live_next = 1'b0;
    end else begin
      if (start_fire)
        start_seen_next = 1'b0;
      else if (start_req && start_ack)
        start_seen_next = 1'b1;
      counters_live_next = start_seen & busy & ~start_fire;
    end
  end

  assign counters_differ = {dropped_count, progress, occurrence_cycles, occurrence_interval}
                        != {dropped_copy, progress_copy, cycles_copy, interval_copy};

  always_comb begin
    dropped_copy_next = dropped_copy;
    progress_copy_next = progress_copy;
    cycles_copy_next = cycles_copy;
    interval_copy_next = interval_copy;
    if (rst || start_fire) begin
      dropped_copy_next = 16'd0;
      progress_copy_next = 7'd0;
      cycles_copy_next = 16'd0;
      interval_copy_next = 16'd0;
    end else if (counters_live && busy && !core_resetting && counters_differ) begin
      dropped_copy_next = dropped_count;
      progress_copy_next = progress;
      cycles_copy_next = occurrence_cycles;
      interval_copy_next = occurrence_interval;
    end
  end

  // Energy readback; a request still in flight is completed before the next. A core
  // reset cancels a readback that has not finished, so ENERGY_READY stays 0 until
  // ENERGY_ADDR is written again.
  always_comb begin
    rb_req_next = rb_req;
    rb_wanted_next = rb_wanted;
    energy_ready_next = energy_ready;
    if (rst) begin
      rb_req_next = 1'b0;
      rb_wanted_next = 1'b0;
      energy_ready_next = 1'b0;
    end else begin
      if (write_energy_addr) begin
        rb_wanted_next = 1'b1;
        energy_ready_next = 1'b0;
      end

      if (core_resetting) begin
        rb_req_next = 1'b0;
        rb_wanted_next = 1'b0;
      end else if (rb_req && rb_ack) begin
        rb_req_next = 1'b0;
        if (!rb_wanted && !write_energy_addr)
          energy_ready_next = 1'b1;
      end else if (rb_wanted && !rb_req && !rb_ack && !busy && !write_energy_addr) begin
        rb_req_next = 1'b1;
        rb_wanted_next = 1'b0;
      end
    end
  end

  always_comb begin
    energy_lo_next = energy_lo;
    energy_hi_next = energy_hi;
    rb_word_next = rb_word;
    if (rst) begin
      energy_lo_next = 32'd0;
      energy_hi_next = 32'd0;
    end else if (rb_req && rb_ack && !core_resetting && !rb_wanted && !write_energy_addr) begin
      energy_lo_next = rb_data[31:0];
      energy_hi_next = rb_data[63:32];
    end
    if (rb_wanted && !rb_req && !rb_ack)
      rb_word_next = energy_addr;
  end

  always_ff @(posedge hold_clk) begin
    irq_enable <= irq_enable_next;
    start_req <= start_req_next;
    done_ack <= done_ack_next;
    candidate <= candidate_next;
    busy <= busy_next;
    done <= done_next;
    aborted <= aborted_next;
    start_seen <= start_seen_next;
    counters_live <= counters_live_next;
    dropped_copy <= dropped_copy_next;
    progress_copy <= progress_copy_next;
    cycles_copy <= cycles_copy_next;
    interval_copy <= interval_copy_next;
    rb_req <= rb_req_next;
    rb_wanted <= rb_wanted_next;
    energy_ready <= energy_ready_next;
    energy_lo <= energy_lo_next;
    energy_hi <= energy_hi_next;
    rb_word <= rb_word_next;
  end

  // Hold gate
  // A handshake level from the core opens the gate while the register file has
  // yet to answer it, since a falling request changes its state as much as a
  // rising one. The core reset as the register file sees it opens it too,
  // because it ends a run (BUSY, ABORTED) and cancels a readback.
  logic hold_open;
  logic handshake_open;
  logic hold_write;

  assign handshake_open = (start_req & start_ack) | (done_req ^ done_ack) | (rb_req & rb_ack);
  assign hold_write = write_taken &&
                      (write_word == ADDR_CONTROL || write_word == ADDR_STATUS || write_word == ADDR_ENERGY_ADDR);
  assign hold_open = hold_write | handshake_open | core_resetting | rb_wanted |
                     (counters_live ^ (start_seen & busy)) | (counters_live & busy & counters_differ);

  nsss_clock_gate u_hold_gate (
    .clk     (trunk_clk),
    .enable  (hold_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no register behind it would take a new value
  always @(posedge clk) begin
    if (!(hold_open || rst || scan_en)) begin
      assert ({irq_enable_next, start_req_next, done_ack_next, candidate_next, busy_next, done_next, aborted_next,
               start_seen_next, counters_live_next, dropped_copy_next, progress_copy_next, cycles_copy_next,
               interval_copy_next, rb_req_next, rb_wanted_next, energy_ready_next, energy_lo_next, energy_hi_next,
               rb_word_next}
              === {irq_enable, start_req, done_ack, candidate, busy, done, aborted, start_seen, counters_live,
                   dropped_copy, progress_copy, cycles_copy, interval_copy, rb_req, rb_wanted, energy_ready,
                   energy_lo, energy_hi, rb_word})
        else $fatal(1, "u_regs: hold gate closed with a change of a held register");
    end
  end
`endif

  // Trunk gate, open whenever a gate below it may open
  logic trunk_open;

  assign trunk_open = hold_open | write_occurrences | write_threshold | write_energy_shift | write_energy_addr |
                      write_doppler_step != 4'd0;

  nsss_clock_gate u_trunk_gate (
    .clk     (clk),
    .enable  (trunk_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (trunk_clk)
  );

  // Read channel. The read data is sampled in the deciding cycle, when the pin
  // register holds the address of the edge that took the read.
  logic read_ready;
  logic read_ready_last;
  logic read_pending;
  logic read_taken;
  logic read_delay;
  logic [31:0] read_value;
  logic read_error;
  logic [5:0] read_word;

  assign read_taken = read_ready_last & ar_valid;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      read_ready <= 1'b0;
      read_ready_last <= 1'b0;
    end else begin
      read_ready <= ar_valid & ~read_pending & ~read_ready & ~read_ready_last & ~core_hold;
      read_ready_last <= read_ready;
    end
  end

  assign read_word = ar_word;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_word)
      ADDR_CONTROL:             read_value[1] = irq_enable;
      ADDR_STATUS:              read_value[3:0] = {energy_ready, aborted, done, busy};
      ADDR_OCCURRENCES:         read_value[6:0] = occurrences;
      ADDR_THRESHOLD:           read_value[15:0] = threshold;
      ADDR_ENERGY_SHIFT:        read_value[5:0] = energy_shift;
      6'd5, 6'd6, 6'd7, 6'd8:   read_value[15:0] = doppler_step[2'(read_word - ADDR_DOPPLER_STEP0)];
      ADDR_ENERGY_ADDR:         read_value[10:0] = energy_addr;
      ADDR_ENERGY_LO:           read_value = energy_lo;
      ADDR_ENERGY_HI:           read_value = energy_hi;
      ADDR_DROPPED:             read_value[15:0] = dropped_copy;
      ADDR_PROGRESS:            read_value[6:0] = progress_copy;
      ADDR_OCCURRENCE_CYCLES:   read_value[15:0] = cycles_copy;
      ADDR_OCCURRENCE_INTERVAL: read_value[15:0] = interval_copy;
      default: begin
        if (read_word >= ADDR_CANDIDATE0 && read_word <= ADDR_CANDIDATE3)
          read_value = candidate[2'(read_word - ADDR_CANDIDATE0)];
        else
          read_error = 1'b1;
      end
    endcase
  end

  // A write taken on the same edge takes effect one edge later, so the read
  // returns the contents from before it
  always_ff @(posedge clk) begin
    if (read_taken) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      read_pending <= 1'b0;
      read_delay <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_delay <= read_taken;
      if (read_taken)
        read_pending <= 1'b1;
      else if (s_axil_rvalid && s_axil_rready)
        read_pending <= 1'b0;
      if (read_delay)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;

  // Candidate packet
  logic [1:0] beat;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      beat <= 2'd0;
    end else if (done_effect) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= 1'b0;
      beat <= 2'd0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      beat <= beat + 2'd1;
      m_axis_tlast <= beat == 2'd2;
      if (beat == 2'd3)
        m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (done_effect)
      m_axis_tdata <= candidates[0];
    else if (m_axis_tvalid && m_axis_tready)
      m_axis_tdata <= candidate[beat + 2'd1];
  end

  always_ff @(posedge clk) begin
    if (rst_early)
      irq <= 1'b0;
    else
      irq <= done & irq_enable;
  end

endmodule
