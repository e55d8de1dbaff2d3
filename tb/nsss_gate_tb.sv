// Directed test of the trunk and hold clock gates, on the RTL or a final netlist
`timescale 1ns/1ps

// Edge counter on the output of every clock gate cell. It finds its own place in the list of gates under test by
// its instance path, which reads the same on the RTL (wrapper u_icg) and on the flat netlist (escaped <path>.u_icg).
module nsss_gate_probe (input wire GCLK);
  int    index = -1;
  string path;

  initial begin
    #0;
    path = $sformatf("%m");
    index = nsss_gate_tb.register_gate(path);
  end

  always @(GCLK)
    if (index >= 0)
      nsss_gate_tb.gate_edges[index]++;
endmodule

module nsss_gate_tb;

  // gates under test
  localparam int GATE_COUNT = 4;
  string gate_paths[GATE_COUNT] = '{"u_core_trunk_gate", "u_control.u_hold_gate", "u_regs.u_trunk_gate",
                                    "u_regs.u_hold_gate"};

  // register map
  localparam logic [7:0] CONTROL     = 8'h00;
  localparam logic [7:0] STATUS      = 8'h04;
  localparam logic [7:0] OCCURRENCES = 8'h08;
  localparam logic [7:0] ENERGY_ADDR = 8'h24;
  localparam logic [7:0] ENERGY_LO   = 8'h28;
  localparam logic [7:0] ENERGY_HI   = 8'h2C;
  localparam logic [7:0] PROGRESS    = 8'h34;
  localparam logic [7:0] CANDIDATE0  = 8'h40;

  localparam logic [31:0] START            = 32'h1;
  localparam logic [31:0] IRQ_ENABLE       = 32'h2;
  localparam logic [31:0] ABORT_IRQ_ENABLE = 32'h4;

  localparam logic [31:0] ST_BUSY    = 32'h1;
  localparam logic [31:0] ST_DONE    = 32'h2;
  localparam logic [31:0] ST_ABORTED = 32'h4;
  localparam logic [31:0] ST_READY   = 32'h8;
  localparam logic [31:0] ST_RUN     = ST_BUSY | ST_DONE | ST_ABORTED;

  localparam int SUBFRAME = 1920;
  localparam int WORDS = 2016;

  // Quiet time before a gate window, and the window in which a closed gate makes no edge
  localparam int SETTLE_CYCLES = 300;
  localparam int WINDOW_CYCLES = 256;

  // ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nsss dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .irq            (irq),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bind ICGx1_ASAP7_75t_L nsss_gate_probe probe (.GCLK(GCLK));

  // options
  real    period_ns = 0.90422;
  string  case_dir = "tests/cases";
  string  case_name = "single";
  bit     abort_irq = 1'b0;
  longint watchdog_cycles = 64'd1_000_000;

  // clocks
  // The axi_clk edge is set before the core_clk edge, so a process woken by core_clk already sees it.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      axi_clk = 1'b1;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      axi_clk = 1'b0;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // failure
  longint core_cycle = 0;
  string  step = "reset";

  task automatic fail(input string message);
    $display("GATE TEST FAIL: %s: %s (core cycle %0d)", step, message, core_cycle);
    $fatal(1, "nsss_gate_tb: %s", message);
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles)
      fail($sformatf("time-out, still running after %0d core cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------------------
  // Gates
  // ---------------------------------------------------------------------------

  longint gate_edges[GATE_COUNT];
  longint gate_probes[GATE_COUNT];
  int     gate_failures = 0;
  string  first_gate_failure = "";

  function automatic int register_gate(input string path);
    for (int i = 0; i < GATE_COUNT; i++)
      if (path == {"nsss_gate_tb.dut.", gate_paths[i], ".u_icg.probe"}) begin
        gate_probes[i]++;
        return i;
      end
    return -1;
  endfunction

  function automatic void gate_failure(input string message);
    if (gate_failures == 0)
      first_gate_failure = {step, ": ", message};
    gate_failures++;
  endfunction

  // Bus and streams held quiet for the settling time, then every gate must stay still for the window
  bit quiet = 1'b0;

  always @(posedge core_clk)
    if (quiet && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || s_axil_bvalid || s_axil_rvalid ||
                  s_axis_tvalid || m_axis_tvalid))
      fail($sformatf("traffic while the block should be quiet (awvalid %b wvalid %b arvalid %b bvalid %b rvalid %b s_axis_tvalid %b m_axis_tvalid %b)",
                     s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bvalid, s_axil_rvalid, s_axis_tvalid,
                     m_axis_tvalid));

  task automatic check_gates_closed();
    longint opening[GATE_COUNT];
    string  states;
    quiet = 1'b1;
    wait_core(SETTLE_CYCLES);
    for (int i = 0; i < GATE_COUNT; i++)
      opening[i] = gate_edges[i];
    wait_core(WINDOW_CYCLES);
    quiet = 1'b0;
    states = "";
    for (int i = 0; i < GATE_COUNT; i++) begin
      string state;
      if (gate_probes[i] != 1) begin
        state = gate_probes[i] == 0 ? "not present" : $sformatf("found %0d times", gate_probes[i]);
        gate_failure($sformatf("gate %s %s", gate_paths[i], state));
      end else if (gate_edges[i] != opening[i]) begin
        state = $sformatf("open (%0d edges)", gate_edges[i] - opening[i]);
        gate_failure($sformatf("gate %s made %0d edges in %0d quiet core cycles, expected none", gate_paths[i],
                               gate_edges[i] - opening[i], WINDOW_CYCLES));
      end else
        state = "closed";
      if (i != 0)
        states = {states, ", "};
      states = {states, gate_paths[i], " ", state};
    end
    $display("%s: gates over %0d core cycles after %0d quiet ones: %s", step, WINDOW_CYCLES, SETTLE_CYCLES, states);
  endtask

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // irq may only be high where the test expects DONE or ABORTED behind it
  bit irq_allowed = 1'b0;
  logic [32:0] beats[$];

  always @(posedge axi_clk) begin
    if (m_axis_tvalid && m_axis_tready)
      beats.push_back({m_axis_tlast, m_axis_tdata});
    if (irq && !irq_allowed && core_rst_n && axi_rst_n)
      fail("irq high, expected low");
  end

  // Items are {tlast, tuser, tdata}. The next item is offered in the cycle after the last one is taken.
  logic [33:0] stream_queue[$];
  bit     stream_taken = 1'b0;
  longint samples_taken = 0;

  always @(posedge core_clk)
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken = 1'b1;
      samples_taken++;
    end

  always @(negedge core_clk) begin
    if (stream_taken) begin
      stream_taken = 1'b0;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && stream_queue.size() != 0) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = stream_queue.pop_front();
      s_axis_tvalid = 1'b1;
    end
  end

  // Register port master, one transfer at a time. Tasks start and end just after a falling edge of core_clk.
  longint write_taken_cycle = 0;
  longint read_taken_cycle = 0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    int waited;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axil_awready && s_axil_wready)
        break;
      if (s_axil_awready || s_axil_wready)
        fail($sformatf("write to 0x%h: address and data taken apart", addr));
      if (++waited > 1000)
        fail($sformatf("write of %h to 0x%h not taken within 1000 axi cycles", data, addr));
    end
    write_taken_cycle = core_cycle;
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axil_bvalid)
        break;
      if (++waited > 1000)
        fail($sformatf("no response to the write of %h to 0x%h within 1000 axi cycles", data, addr));
    end
    if (s_axil_bresp != 2'd0)
      fail($sformatf("write of %h to 0x%h answered %b, expected OKAY", data, addr, s_axil_bresp));
    @(negedge core_clk);
  endtask

  // A read is offered only at a falling edge of core_clk that is followed by an axi edge, so that the number
  // of core cycles from the offer to the handshake is always the same and a read can be aimed at a cycle.
  longint read_offer_cycle = 0;
  longint read_latency = 0;

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    int waited;
    if (axi_clk)
      @(negedge core_clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    read_offer_cycle = core_cycle;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axil_arready)
        break;
      if (++waited > 1000)
        fail($sformatf("read of 0x%h not taken within 1000 axi cycles", addr));
    end
    read_taken_cycle = core_cycle;
    read_latency = read_taken_cycle - read_offer_cycle;
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axil_rvalid)
        break;
      if (++waited > 1000)
        fail($sformatf("no response to the read of 0x%h within 1000 axi cycles", addr));
    end
    if (s_axil_rresp != 2'd0)
      fail($sformatf("read of 0x%h answered %b, expected OKAY", addr, s_axil_rresp));
    data = s_axil_rdata;
    @(negedge core_clk);
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Case
  // ---------------------------------------------------------------------------

  logic [39:0] case_config[0:15];
  logic [35:0] case_stream[0:4*SUBFRAME-1];
  logic [63:0] case_energy[0:WORDS-1];
  logic [31:0] case_candidates[0:3];
  int case_lines = 0;
  int case_count = 0;

  task automatic load_case();
    string path;
    path = {case_dir, "/", case_name};
    foreach (case_config[i])
      case_config[i] = '1;
    foreach (case_candidates[i])
      case_candidates[i] = 32'hDEAD_BEEF;
    case_stream[4*SUBFRAME-1] = '1;
    case_energy[WORDS-1] = '1;
    $readmemh({path, "/config.hex"}, case_config);
    $readmemh({path, "/stream.hex"}, case_stream);
    $readmemh({path, "/candidates.hex"}, case_candidates);
    $readmemh({path, "/energy.hex"}, case_energy);
    while (case_lines < 16 && case_config[case_lines] !== '1) begin
      if (case_config[case_lines][39:32] == OCCURRENCES)
        case_count = int'(case_config[case_lines][6:0]);
      case_lines++;
    end
    if (case_count != 1)
      fail($sformatf("case %s: %0d occurrences, expected a case of one", case_name, case_count));
    if (case_candidates[3] === 32'hDEAD_BEEF || case_stream[4*SUBFRAME-1] === '1 || case_energy[WORDS-1] === '1)
      fail($sformatf("case %s: vector files missing or short", case_name));
  endtask

  task automatic configure();
    for (int i = 0; i < case_lines; i++)
      write_reg(case_config[i][39:32], case_config[i][31:0]);
  endtask

  task automatic queue_subframe(input int subframe);
    for (int i = 0; i < SUBFRAME; i++)
      stream_queue.push_back(case_stream[subframe * SUBFRAME + i][33:0]);
  endtask

  // words of the two best candidates, so that each holds an energy of its own
  function automatic int candidate_word(input int place);
    return 504 * int'(case_candidates[place][12:11]) + int'(case_candidates[place][8:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  localparam longint RUN_LIMIT = 200_000;

  task automatic start_run(input logic [31:0] expected_control);
    beats.delete();
    write_reg(CONTROL, START | IRQ_ENABLE | ABORT_IRQ_ENABLE);
    read_expect(STATUS, ST_BUSY, ST_RUN, "STATUS after START");
    read_expect(CONTROL, expected_control, '1, "CONTROL after START");
  endtask

  task automatic wait_irq();
    longint deadline;
    deadline = core_cycle + RUN_LIMIT;
    while (!irq) begin
      @(posedge axi_clk);
      if (core_cycle > deadline)
        fail($sformatf("no irq within %0d core cycles", RUN_LIMIT));
    end
    @(negedge core_clk);
  endtask

  task automatic check_run();
    longint deadline;
    read_expect(STATUS, ST_DONE, ST_RUN, "STATUS at irq");
    read_expect(PROGRESS, case_count, 32'h7F, "PROGRESS");
    for (int i = 0; i < 4; i++)
      read_expect(CANDIDATE0 + 8'(4 * i), case_candidates[i], '1, $sformatf("CANDIDATE%0d", i));
    deadline = core_cycle + 4000;
    while (beats.size() < 4 && core_cycle < deadline)
      wait_core(1);
    wait_axi(8);
    if (beats.size() != 4)
      fail($sformatf("%0d candidate beats on m_axis, expected 4", beats.size()));
    for (int i = 0; i < 4; i++)
      if (beats[i] !== {1'(i == 3), case_candidates[i]})
        fail($sformatf("candidate beat %0d is %h with tlast %b, expected %h with tlast %b", i, beats[i][31:0],
                       beats[i][32], case_candidates[i], i == 3));
    if (!irq)
      fail("irq fell with DONE still set");
    $display("%s: STATUS DONE, irq, PROGRESS %0d, CANDIDATE0 to 3 and the packet of case %s match", step, case_count,
             case_name);
  endtask

  task automatic clear_status(input logic [31:0] bit_to_clear);
    write_reg(STATUS, bit_to_clear);
    wait_axi(2);
    if (irq)
      fail("irq still high two axi cycles after the write that cleared STATUS");
    irq_allowed = 1'b0;
    read_expect(STATUS, 0, ST_RUN, "STATUS after the clearing write");
  endtask

  task automatic one_run();
    queue_subframe(0);
    irq_allowed = 1'b1;
    wait_irq();
    check_run();
  endtask

  // A read taken at an edge returns STATUS as the edges before left it, so the read taken exactly 17 axi
  // cycles after the ENERGY_ADDR write shows whether ENERGY_READY was set within 16.
  task automatic readback(input int word);
    logic [31:0] status, low, high;
    longint target;
    write_reg(ENERGY_ADDR, word);
    target = write_taken_cycle + 2 * 17;
    if (read_latency == 0 || core_cycle + read_latency > target)
      fail($sformatf("STATUS read %0d axi cycles after the ENERGY_ADDR write, too late to aim one at 17",
                     (core_cycle - write_taken_cycle) / 2));
    while (core_cycle + read_latency < target)
      @(negedge core_clk);
    read_reg(STATUS, status);
    if (read_taken_cycle != target)
      fail($sformatf("STATUS read taken %0d core cycles after the ENERGY_ADDR write, aimed at %0d",
                     read_taken_cycle - write_taken_cycle, target - write_taken_cycle));
    if (!(status & ST_READY))
      fail($sformatf("ENERGY_READY still 0 in the STATUS read taken 17 axi cycles after the ENERGY_ADDR write of word %0d, expected 1 within 16",
                     word));
    read_reg(ENERGY_LO, low);
    read_reg(ENERGY_HI, high);
    if ({high, low} !== case_energy[word])
      fail($sformatf("energy word %0d reads %h, expected %h", word, {high, low}, case_energy[word]));
    $display("%s: energy word %0d matches, ENERGY_READY set within 16 axi cycles of the ENERGY_ADDR write", step,
             word);
  endtask

  // Core reset alone while a run of two occurrences waits for a subframe, with the bus quiet. Before the
  // first subframe every counter copy of the register file still equals the core's, so that only the core
  // reset itself can open its hold gate.
  task automatic core_reset_in_wait(input int subframes, input logic [31:0] expected_control);
    logic [31:0] data;
    longint deadline;
    start_run(expected_control);
    for (int o = 0; o < subframes; o++)
      queue_subframe(o);
    deadline = core_cycle + RUN_LIMIT;
    do begin
      wait_core(256);
      read_reg(PROGRESS, data);
      if (core_cycle > deadline)
        fail($sformatf("PROGRESS %0d after %0d core cycles, expected %0d", data, RUN_LIMIT, subframes));
    end while (data != subframes);
    read_expect(STATUS, ST_BUSY, ST_RUN, "STATUS in the wait");
    if (stream_queue.size() != 0 || s_axis_tvalid || !s_axis_tready)
      fail($sformatf("%0d samples queued, s_axis_tvalid %b and s_axis_tready %b in the wait, expected none, 0 and 1",
                     stream_queue.size(), s_axis_tvalid, s_axis_tready));
    check_gates_closed();

    // the specification's shortest core reset
    quiet = 1'b1;
    core_rst_n = 1'b0;
    wait_core(8);
    core_rst_n = 1'b1;
    irq_allowed = abort_irq;
    wait_axi(64);
    if (abort_irq && !irq)
      fail("irq low 64 axi cycles after the core reset, expected high for ABORTED with ABORT_IRQ_ENABLE");
    if (s_axis_tready)
      fail("s_axis_tready high after the core reset, expected low until the next start");
    quiet = 1'b0;
    read_expect(STATUS, ST_ABORTED, ST_RUN, "STATUS after the core reset");
    read_expect(CONTROL, expected_control, '1, "CONTROL after the core reset");
    if (abort_irq && !irq)
      fail("irq fell with ABORTED still set");
    $display("%s: STATUS ABORTED without BUSY, irq %0d", step, irq);
    clear_status(ST_ABORTED);
    check_gates_closed();
  endtask

  task automatic begin_step(input string name);
    step = name;
    $display("step %s, core cycle %0d", step, core_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] expected_control;
    int first_word, second_word;
    string abort_term;

    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("abort_irq=%d", abort_irq));
    expected_control = abort_irq ? IRQ_ENABLE | ABORT_IRQ_ENABLE : IRQ_ENABLE;
    load_case();
    abort_term = "irq on ABORTED not expected";
    if (abort_irq)
      abort_term = "irq on ABORTED expected";
    $display("nsss_gate_tb: case %s, core_clk %.5f ns, axi_clk %.5f ns, %s", case_name, period_ns, 2.0 * period_ns,
             abort_term);

    // both resets
    wait_axi(12);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi(6);
    configure();

    // two runs in a row
    begin_step("run 1");
    start_run(expected_control);
    one_run();
    clear_status(ST_DONE);
    check_gates_closed();

    begin_step("run 2");
    start_run(expected_control);
    one_run();
    check_gates_closed();

    // two readbacks in the idle stretch after DONE
    first_word = candidate_word(0);
    second_word = candidate_word(1);
    if (!case_candidates[0][31] || !case_candidates[1][31] || case_energy[first_word] == case_energy[second_word])
      fail($sformatf("case %s has no two valid candidates with different energy words", case_name));
    begin_step("readback 1");
    readback(first_word);
    check_gates_closed();
    begin_step("readback 2");
    readback(second_word);
    check_gates_closed();
    clear_status(ST_DONE);

    // core reset in the wait, before the first subframe and after it
    write_reg(OCCURRENCES, 2);
    begin_step("core reset before the first subframe");
    core_reset_in_wait(0, expected_control);
    begin_step("core reset after the first occurrence");
    core_reset_in_wait(1, expected_control);

    // every gate under test must have opened at some time
    begin_step("whole test");
    for (int i = 0; i < GATE_COUNT; i++)
      if (gate_probes[i] == 1 && gate_edges[i] == 0) begin
        $display("%s: gate %s never opened", step, gate_paths[i]);
        gate_failure($sformatf("gate %s never opened", gate_paths[i]));
      end

    $display("nsss_gate_tb: done after %0d core cycles, %0d samples taken", core_cycle, samples_taken);
    if (gate_failures != 0) begin
      $display("GATE TEST FAIL: %0d gate checks failed, first %s", gate_failures, first_gate_failure);
      $fatal(1, "nsss_gate_tb: gate checks failed");
    end
    $display("GATE TEST PASS");
    $finish;
  end

endmodule
