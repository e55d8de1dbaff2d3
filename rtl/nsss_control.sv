// Run sequencing in the core_clk domain.
// A run reads each buffered occurrence once per pass, ceil(504 / NUM_LANES) passes of
// 132 REs every 136 cycles, and drains the sums of every finished pass from the lane
// chain into the energy unit with their word and field tags. After the last occurrence
// has been written it runs the peak scan and hands the result to the register file.
// While idle it serves energy readback through the same bank read port. Everything but
// the interval timer, the back-end reset and the registered inputs sits behind a hold
// gate, which is closed in the wait for the next subframe and while idle.
module nsss_control #(
  parameter int NUM_LANES = 3
) (
  input  logic                        clk,
  input  logic                        gate_clk,
  input  logic                        rst,
  input  logic                        axi_in_reset,
  input  logic                        scan_en,

  input  logic                        start_req,
  output logic                        start_ack,
  output logic                        done_req,
  input  logic                        done_ack,
  input  logic                        rb_req,
  input  logic [10:0]                 rb_word,
  output logic                        rb_ack,
  output logic [63:0]                 rb_data,
  input  logic [6:0]                  cfg_occurrences,
  input  logic [3:0][15:0]            cfg_doppler_step,
  output logic [6:0]                  progress,
  output logic [15:0]                 occurrence_cycles,
  output logic [15:0]                 occurrence_interval,

  output logic                        run_start,
  output logic                        run_abort,
  input  logic                        occ_ready,
  output logic                        re_rd_en,
  output logic [7:0]                  re_rd_addr,
  output logic                        re_rd_pending,
  output logic                        occ_release,

  output logic                        broadcast_valid,
  output logic [7:0]                  broadcast_index,

  output logic [NUM_LANES-1:0][6:0]   pass_root,
  output logic [NUM_LANES-1:0][15:0]  pass_step,
  output logic                        shadow_shift,
  input  logic                        shadow_loaded,
  input  logic [35:0]                 chain_data,

  output logic                        sum_valid,
  output logic [35:0]                 sum_data,
  output logic [10:0]                 sum_word,
  output logic [1:0]                  sum_field,
  output logic                        sum_first,
  output logic                        sum_group_last,
  output logic                        sum_occ_last,

  input  logic [7:0]                  occ_written,
  output logic [7:0]                  bank_rd_en,
  output logic [7:0]                  bank_rd_row,
  output logic [7:0]                  bank_rd_pending,
  input  logic [7:0][63:0]            bank_rd_data,

  output logic                        peak_start,
  input  logic                        peak_rd_en,
  input  logic [10:0]                 peak_rd_word,
  output logic [63:0]                 peak_rd_data,
  input  logic                        peak_done,

  output logic                        datapath_rst,
  output logic                        clock_request,
  output logic                        wake_request
);

  localparam int PASSES = (504 + NUM_LANES - 1) / NUM_LANES;
  localparam int LAST_LANE = 503 - (PASSES - 1) * NUM_LANES;
  localparam int PASS_CYCLES = 136;
  localparam int RE_COUNT = 132;
  localparam int RELEASE_WAIT = 3;

  typedef enum logic [2:0] {
    IDLE,
    READBACK,
    WAIT_READY,
    ISSUE,
    FINISH,
    PEAK,
    DONE
  } state_t;

  state_t state;
  logic   running;

  assign running = state != IDLE && state != READBACK;

  // Registers that hold through the wait, behind the hold gate below
  logic hold_clk;

  // Back-end reset, one cycle behind the core's. An AXI reset raises it too, so
  // that a half-delivered word group or a running peak scan does not outlive an abort.
  always_ff @(posedge clk) begin
    datapath_rst <= rst | axi_in_reset;
  end

  // Registered inputs from far units. The lanes and banks leave reset a cycle
  // after the control, so their outputs are ignored until then.
  logic occ_ready_q;
  logic shadow_loaded_q;
  logic occ_written_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      occ_ready_q <= 1'b0;
    end else begin
      occ_ready_q <= occ_ready;
    end
    if (rst || datapath_rst) begin
      shadow_loaded_q <= 1'b0;
      occ_written_q <= 1'b0;
    end else begin
      shadow_loaded_q <= shadow_loaded;
      occ_written_q <= |occ_written;
    end
  end

  // Sequencing
  logic [6:0] occurrence;
  logic [7:0] pass;
  logic [7:0] slot;
  logic [1:0] release_wait;
  logic [2:0] readback_wait;
  logic       readback_rd_en;
  logic       last_pass;
  logic       issue_first;

  assign last_pass = pass == 8'(PASSES - 1);
  assign issue_first = state == ISSUE && slot == 8'd0;

  state_t     state_next;
  logic       start_ack_next;
  logic       done_req_next;
  logic       rb_ack_next;
  logic       run_start_next;
  logic       run_abort_next;
  logic       re_rd_en_next;
  logic [7:0] re_rd_addr_next;
  logic       occ_release_next;
  logic       peak_start_next;
  logic       readback_rd_en_next;
  logic [2:0] readback_wait_next;
  logic [6:0] occurrence_next;
  logic [7:0] pass_next;
  logic [7:0] slot_next;
  logic [1:0] release_wait_next;

  always_comb begin
    state_next = state;
    start_ack_next = start_ack;
    done_req_next = done_req;
    rb_ack_next = rb_ack;
    run_start_next = run_start;
    run_abort_next = run_abort;
    re_rd_en_next = re_rd_en;
    re_rd_addr_next = re_rd_addr;
    occ_release_next = occ_release;
    peak_start_next = peak_start;
    readback_rd_en_next = readback_rd_en;
    readback_wait_next = readback_wait;
    occurrence_next = occurrence;
    pass_next = pass;
    slot_next = slot;
    release_wait_next = release_wait;

    if (rst || axi_in_reset) begin
      state_next = IDLE;
      start_ack_next = 1'b0;
      done_req_next = 1'b0;
      rb_ack_next = 1'b0;
      run_start_next = 1'b0;
      run_abort_next = !rst && running;
      re_rd_en_next = 1'b0;
      occ_release_next = 1'b0;
      peak_start_next = 1'b0;
      readback_rd_en_next = 1'b0;
    end else begin
      run_start_next = 1'b0;
      re_rd_en_next = 1'b0;
      occ_release_next = 1'b0;
      peak_start_next = 1'b0;
      readback_rd_en_next = 1'b0;

      if (!start_req)
        start_ack_next = 1'b0;
      run_abort_next = 1'b0;

      case (state)
        IDLE: begin
          if (rb_req && !rb_ack) begin
            state_next = READBACK;
            readback_rd_en_next = 1'b1;
            readback_wait_next = 3'd0;
          end else if (start_req && !start_ack) begin
            state_next = WAIT_READY;
            start_ack_next = 1'b1;
            run_start_next = 1'b1;
            occurrence_next = 7'd0;
            release_wait_next = 2'(RELEASE_WAIT);
          end
        end

        // Bank data reaches the read register four cycles after the request
        READBACK: begin
          if (readback_wait != 3'd4)
            readback_wait_next = readback_wait + 3'd1;
          else if (!rb_ack)
            rb_ack_next = 1'b1;
          if (rb_ack && !rb_req) begin
            rb_ack_next = 1'b0;
            state_next = IDLE;
          end
        end

        // occ_ready still shows the released buffer for a few cycles
        WAIT_READY: begin
          if (release_wait != 2'd0)
            release_wait_next = release_wait - 2'd1;
          else if (occ_ready_q) begin
            state_next = ISSUE;
            pass_next = 8'd0;
            slot_next = 8'd0;
          end
        end

        ISSUE: begin
          re_rd_en_next = slot < 8'(RE_COUNT);
          re_rd_addr_next = slot;
          occ_release_next = last_pass && slot == 8'(RE_COUNT);
          slot_next = slot + 8'd1;
          if (slot == 8'(PASS_CYCLES - 1)) begin
            slot_next = 8'd0;
            pass_next = pass + 8'd1;
            if (last_pass) begin
              occurrence_next = occurrence + 7'd1;
              release_wait_next = 2'(RELEASE_WAIT);
              if (occurrence + 7'd1 == cfg_occurrences)
                state_next = FINISH;
              else
                state_next = WAIT_READY;
            end
          end
        end

        FINISH: begin
          if (progress == cfg_occurrences) begin
            state_next = PEAK;
            peak_start_next = 1'b1;
          end
        end

        PEAK: begin
          if (peak_done) begin
            state_next = DONE;
            done_req_next = 1'b1;
          end
        end

        DONE: begin
          if (done_ack)
            done_req_next = 1'b0;
          if (!done_req && !done_ack)
            state_next = IDLE;
        end

        default:
          state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge hold_clk) begin
    state <= state_next;
    start_ack <= start_ack_next;
    done_req <= done_req_next;
    rb_ack <= rb_ack_next;
    run_start <= run_start_next;
    run_abort <= run_abort_next;
    re_rd_en <= re_rd_en_next;
    re_rd_addr <= re_rd_addr_next;
    occ_release <= occ_release_next;
    peak_start <= peak_start_next;
    readback_rd_en <= readback_rd_en_next;
    readback_wait <= readback_wait_next;
    occurrence <= occurrence_next;
    pass <= pass_next;
    slot <= slot_next;
    release_wait <= release_wait_next;
  end

  // Broadcast request, aligned with the RE buffer's read data two cycles later
  logic       read_valid_delay;
  logic [7:0] read_index_delay;
  logic       read_valid_delay_next;
  logic [7:0] read_index_delay_next;
  logic       broadcast_valid_next;
  logic [7:0] broadcast_index_next;

  // The indexes move only with their valid bits, so that an abort leaves
  // nothing to settle behind the hold gate. The lanes read them only when valid.
  always_comb begin
    read_valid_delay_next = rst ? 1'b0 : re_rd_en;
    broadcast_valid_next = rst ? 1'b0 : read_valid_delay;
    read_index_delay_next = re_rd_en ? re_rd_addr : read_index_delay;
    broadcast_index_next = read_valid_delay ? read_index_delay : broadcast_index;
  end

  always_ff @(posedge hold_clk) begin
    read_valid_delay <= read_valid_delay_next;
    broadcast_valid <= broadcast_valid_next;
    read_index_delay <= read_index_delay_next;
    broadcast_index <= broadcast_index_next;
  end

  // The RE buffer registers its read data on the edge after the read
  assign re_rd_pending = read_valid_delay;

  // The lane picks up these tags with RE 0, four cycles after its read
  logic [NUM_LANES-1:0][6:0]  next_root;
  logic [NUM_LANES-1:0][2:0]  next_bin;
  logic [NUM_LANES-1:0][6:0]  next_root_next;
  logic [NUM_LANES-1:0][2:0]  next_bin_next;
  logic [NUM_LANES-1:0][6:0]  pass_root_next;
  logic [NUM_LANES-1:0][15:0] pass_step_next;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_pass
    logic [1:0] bin;

    assign bin = next_bin[i][1:0];

    always_comb begin
      next_root_next[i] = next_root[i];
      next_bin_next[i] = next_bin[i];
      pass_root_next[i] = pass_root[i];
      pass_step_next[i] = pass_step[i];
      if (state == WAIT_READY) begin
        next_root_next[i] = 7'(i);
        next_bin_next[i] = 3'd0;
      end else if (issue_first) begin
        pass_root_next[i] = next_root[i];
        pass_step_next[i] = cfg_doppler_step[bin];
        if (next_root[i] >= 7'(126 - NUM_LANES)) begin
          next_root_next[i] = next_root[i] - 7'(126 - NUM_LANES);
          next_bin_next[i] = next_bin[i] + 3'd1;
        end else begin
          next_root_next[i] = next_root[i] + 7'(NUM_LANES);
        end
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    next_root <= next_root_next;
    next_bin <= next_bin_next;
    pass_root <= pass_root_next;
    pass_step <= pass_step_next;
  end

  // Tags of issued passes, waiting for lane 0's shadow copy
  typedef struct packed {
    logic [6:0] root;
    logic [2:0] bin;
    logic [5:0] occurrence;
    logic       last_pass;
  } pass_tag_t;

  pass_tag_t [1:0] tag_queue;
  logic       tag_write;
  logic       tag_read;
  logic [1:0] tag_count;
  logic       drain_start;
  pass_tag_t [1:0] tag_queue_next;
  logic       tag_write_next;
  logic       tag_read_next;
  logic [1:0] tag_count_next;

  assign drain_start = shadow_loaded_q & running & tag_count != 2'd0;

  always_comb begin
    tag_queue_next = tag_queue;
    tag_write_next = tag_write;
    tag_read_next = tag_read;
    tag_count_next = tag_count;
    if (rst || axi_in_reset) begin
      tag_write_next = 1'b0;
      tag_read_next = 1'b0;
      tag_count_next = 2'd0;
    end else begin
      if (issue_first) begin
        tag_queue_next[tag_write] = {next_root[0], next_bin[0], occurrence[5:0], last_pass};
        tag_write_next = ~tag_write;
      end
      if (drain_start)
        tag_read_next = ~tag_read;
      tag_count_next = tag_count + 2'(issue_first) - 2'(drain_start);
    end
  end

  always_ff @(posedge hold_clk) begin
    tag_queue <= tag_queue_next;
    tag_write <= tag_write_next;
    tag_read <= tag_read_next;
    tag_count <= tag_count_next;
  end

  // Drain: lane 0's entries first, then each following lane
  logic       drain_active;
  logic [2:0] drain_lane;
  logic [3:0] drain_entry;
  pass_tag_t  drain_tag;
  logic       drain_last;
  logic       drain_active_next;
  logic [2:0] drain_lane_next;
  logic [3:0] drain_entry_next;
  pass_tag_t  drain_tag_next;

  assign drain_last = drain_lane == 3'(NUM_LANES - 1) && drain_entry == 4'd15;

  always_comb begin
    drain_active_next = drain_active;
    drain_lane_next = drain_lane;
    drain_entry_next = drain_entry;
    drain_tag_next = drain_tag;
    if (rst || axi_in_reset) begin
      drain_active_next = 1'b0;
    end else if (drain_start) begin
      drain_active_next = 1'b1;
      drain_lane_next = 3'd0;
      drain_entry_next = 4'd0;
      drain_tag_next = tag_queue[tag_read];
    end else if (drain_active) begin
      drain_entry_next = drain_entry + 4'd1;
      if (drain_entry == 4'd15) begin
        drain_lane_next = drain_lane + 3'd1;
        if (drain_tag.root == 7'd125) begin
          drain_tag_next.root = 7'd0;
          drain_tag_next.bin = drain_tag.bin + 3'd1;
        end else begin
          drain_tag_next.root = drain_tag.root + 7'd1;
        end
      end
      if (drain_last)
        drain_active_next = 1'b0;
    end
  end

  always_ff @(posedge hold_clk) begin
    drain_active <= drain_active_next;
    drain_lane <= drain_lane_next;
    drain_entry <= drain_entry_next;
    drain_tag <= drain_tag_next;
  end

  assign shadow_shift = drain_active;

  // Sum register in the middle of the route to the energy unit
  logic [10:0] bin_base;
  logic [10:0] row_offset;

  always_comb begin
    case (drain_tag.bin[1:0])
      2'd0: bin_base = 11'd0;
      2'd1: bin_base = 11'd504;
      2'd2: bin_base = 11'd1008;
      default: bin_base = 11'd1512;
    endcase
    case (drain_entry[3:2])
      2'd0: row_offset = 11'd0;
      2'd1: row_offset = 11'd126;
      2'd2: row_offset = 11'd252;
      default: row_offset = 11'd378;
    endcase
  end

  // The energy unit reads the group end without sum_valid, so the tags follow
  // the drain counters for one edge after the drain, until drain_tail has
  // fallen. The sum itself is read only when valid, and it moves only while the
  // chain drains, since the chain also shifts in a back-end reset.
  logic        drain_tail;
  logic        drain_tail_next;
  logic        sum_valid_next;
  logic [35:0] sum_data_next;
  logic [10:0] sum_word_next;
  logic [1:0]  sum_field_next;
  logic        sum_first_next;
  logic        sum_group_last_next;
  logic        sum_occ_last_next;

  always_comb begin
    drain_tail_next = (rst || axi_in_reset) ? 1'b0 : drain_active;
    sum_valid_next = (rst || axi_in_reset) ? 1'b0 : drain_active & ~drain_tag.bin[2];
    sum_data_next = drain_active ? chain_data : sum_data;
    sum_word_next = bin_base + row_offset + 11'(drain_tag.root);
    sum_field_next = drain_entry[1:0] - drain_tag.occurrence[1:0];
    sum_first_next = drain_tag.occurrence == 6'd0;
    sum_group_last_next = drain_entry[1:0] == 2'd3;
    sum_occ_last_next = drain_tag.last_pass && drain_lane == 3'(LAST_LANE) && drain_entry == 4'd15;
  end

  always_ff @(posedge hold_clk) begin
    drain_tail <= drain_tail_next;
    sum_valid <= sum_valid_next;
    sum_data <= sum_data_next;
    sum_word <= sum_word_next;
    sum_field <= sum_field_next;
    sum_first <= sum_first_next;
    sum_group_last <= sum_group_last_next;
    sum_occ_last <= sum_occ_last_next;
  end

  // Counters
  logic [1:0][15:0] occurrence_timer;
  logic [1:0]       timer_running;
  logic [15:0]      interval_timer;
  logic             first_read;
  logic [6:0]       progress_next;
  logic [15:0]      occurrence_cycles_next;
  logic [15:0]      occurrence_interval_next;
  logic [1:0][15:0] occurrence_timer_next;
  logic [1:0]       timer_running_next;

  assign first_read = issue_first && pass == 8'd0;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    saturating_increment = value == 16'hffff ? value : value + 16'd1;
  endfunction

  // The interval timer counts through the wait, so it stays on the free clock
  always_ff @(posedge clk) begin
    if (rst || run_start)
      interval_timer <= 16'd0;
    else if (running)
      interval_timer <= occ_written_q ? 16'd0 : saturating_increment(interval_timer);
  end

  always_comb begin
    progress_next = progress;
    occurrence_cycles_next = occurrence_cycles;
    occurrence_interval_next = occurrence_interval;
    occurrence_timer_next = occurrence_timer;
    timer_running_next = timer_running;
    if (rst || run_start) begin
      progress_next = 7'd0;
      occurrence_cycles_next = 16'd0;
      occurrence_interval_next = 16'd0;
      timer_running_next = 2'b00;
    end else if (running) begin
      for (int i = 0; i < 2; i++)
        if (timer_running[i])
          occurrence_timer_next[i] = saturating_increment(occurrence_timer[i]);

      // Occurrences overlap, so even and odd ones have their own timer
      if (first_read) begin
        occurrence_timer_next[occurrence[0]] = 16'd0;
        timer_running_next[occurrence[0]] = 1'b1;
      end

      if (occ_written_q) begin
        progress_next = progress + 7'd1;
        timer_running_next[progress[0]] = 1'b0;
        if (occurrence_timer[progress[0]] > occurrence_cycles)
          occurrence_cycles_next = occurrence_timer[progress[0]];
        if (progress != 7'd0 && interval_timer > occurrence_interval)
          occurrence_interval_next = interval_timer;
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    progress <= progress_next;
    occurrence_cycles <= occurrence_cycles_next;
    occurrence_interval <= occurrence_interval_next;
    occurrence_timer <= occurrence_timer_next;
    timer_running <= timer_running_next;
  end

  // Bank read port, shared by the peak scan and readback
  logic        request_en;
  logic [10:0] request_word;
  logic [2:0]  read_valid_pipe;
  logic [2:0][2:0] read_bank_pipe;
  logic [2:0]  read_valid_pipe_next;
  logic [2:0][2:0] read_bank_pipe_next;
  logic [63:0] rb_data_next;

  // The peak unit leaves reset a cycle after the control, and a scan that a
  // short reset cut off still requests in that cycle
  assign request_en = (peak_rd_en & ~datapath_rst) | readback_rd_en;
  assign request_word = peak_rd_en ? peak_rd_word : rb_word;
  assign bank_rd_row = request_word[7:0];

  always_comb begin
    for (int b = 0; b < 8; b++)
      bank_rd_en[b] = request_en && request_word[10:8] == 3'(b);
  end

  // Each stage's bank number moves with its valid bit
  always_comb begin
    read_valid_pipe_next = rst ? 3'b000 : {read_valid_pipe[1:0], request_en};
    read_bank_pipe_next = read_bank_pipe;
    if (request_en)
      read_bank_pipe_next[0] = request_word[10:8];
    if (read_valid_pipe[0])
      read_bank_pipe_next[1] = read_bank_pipe[0];
    if (read_valid_pipe[1])
      read_bank_pipe_next[2] = read_bank_pipe[1];
    rb_data_next = read_valid_pipe[2] ? bank_rd_data[read_bank_pipe[2]] : rb_data;
  end

  always_ff @(posedge hold_clk) begin
    read_valid_pipe <= read_valid_pipe_next;
    read_bank_pipe <= read_bank_pipe_next;
    rb_data <= rb_data_next;
  end

  assign peak_rd_data = rb_data;

  // A bank registers its read data twice after the read, in the wrapper and
  // in the slice
  always_comb begin
    for (int b = 0; b < 8; b++)
      bank_rd_pending[b] = (read_valid_pipe[0] && read_bank_pipe[0] == 3'(b)) ||
                           (read_valid_pipe[1] && read_bank_pipe[1] == 3'(b));
  end

  // Hold gate
  // A handshake level from the register file opens the gate while it differs
  // from the level that the control answers with, since a falling request
  // changes the control's state as much as a rising one. The AXI reset opens
  // it too, because it returns the sequencing to IDLE.
  logic hold_open;
  logic handshake_open;
  logic sequence_open;
  logic pulse_open;
  logic pipeline_open;
  logic counter_open;

  assign handshake_open = (start_req ^ start_ack) | (rb_req ^ rb_ack) | (done_req & done_ack);
  assign sequence_open = (state != IDLE && state != WAIT_READY) ||
                         (state == WAIT_READY && (release_wait != 2'd0 || occ_ready_q));
  assign pulse_open = run_start | run_abort | re_rd_en | occ_release | peak_start | readback_rd_en;
  assign pipeline_open = read_valid_delay | broadcast_valid | read_valid_pipe != 3'b000 | shadow_loaded_q |
                         tag_count != 2'd0 | drain_active | drain_tail | sum_valid;
  assign counter_open = occ_written_q | timer_running != 2'b00;
  assign hold_open = handshake_open | sequence_open | pulse_open | pipeline_open | counter_open;

  nsss_clock_gate u_hold_gate (
    .clk     (gate_clk),
    .enable  (hold_open),
    .rst     (rst || axi_in_reset),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // Trunk gate's share. The wake request holds every term of the enable that
  // reads a register outside the trunk: the register file's handshake levels,
  // the AXI reset and the ungated registered inputs.
  assign clock_request = hold_open || rst || axi_in_reset;
  assign wake_request = handshake_open | (state == WAIT_READY && occ_ready_q) | shadow_loaded_q | occ_written_q |
                        axi_in_reset;

`ifndef SYNTHESIS
  // Gate closed: no register behind it would take a new value
  always @(posedge clk) begin
    if (!(hold_open || rst || axi_in_reset || scan_en)) begin
      assert ({state_next, start_ack_next, done_req_next, rb_ack_next, run_start_next, run_abort_next,
               re_rd_en_next, re_rd_addr_next, occ_release_next, peak_start_next, readback_rd_en_next,
               readback_wait_next, occurrence_next, pass_next, slot_next, release_wait_next}
              === {state, start_ack, done_req, rb_ack, run_start, run_abort, re_rd_en, re_rd_addr, occ_release,
                   peak_start, readback_rd_en, readback_wait, occurrence, pass, slot, release_wait})
        else $fatal(1, "u_control: hold gate closed with a change of the sequencing");
      assert ({read_valid_delay_next, broadcast_valid_next, read_index_delay_next, broadcast_index_next,
               next_root_next, next_bin_next, pass_root_next, pass_step_next}
              === {read_valid_delay, broadcast_valid, read_index_delay, broadcast_index, next_root, next_bin,
                   pass_root, pass_step})
        else $fatal(1, "u_control: hold gate closed with a change of the pass tags");
      assert ({tag_queue_next[0], tag_queue_next[1], tag_write_next, tag_read_next, tag_count_next,
               drain_active_next, drain_lane_next, drain_entry_next, drain_tag_next}
              === {tag_queue[0], tag_queue[1], tag_write, tag_read, tag_count, drain_active, drain_lane,
                   drain_entry, drain_tag})
        else $fatal(1, "u_control: hold gate closed with a change of the drain");
      assert ({drain_tail_next, sum_valid_next, sum_data_next, sum_word_next, sum_field_next, sum_first_next,
               sum_group_last_next, sum_occ_last_next}
              === {drain_tail, sum_valid, sum_data, sum_word, sum_field, sum_first, sum_group_last, sum_occ_last})
        else $fatal(1, "u_control: hold gate closed with a change of the sum register");
      assert ({progress_next, occurrence_cycles_next, occurrence_interval_next, occurrence_timer_next,
               timer_running_next, read_valid_pipe_next, read_bank_pipe_next, rb_data_next}
              === {progress, occurrence_cycles, occurrence_interval, occurrence_timer, timer_running,
                   read_valid_pipe, read_bank_pipe, rb_data})
        else $fatal(1, "u_control: hold gate closed with a change of the counters or the read port");
    end
  end
`endif

endmodule
