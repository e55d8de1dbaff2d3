// Directed test of the register port handshakes, W1C against a hardware set, and short core resets
`timescale 1ns/1ps

module nsss_port_tb;

  // register map
  localparam logic [7:0] CONTROL       = 8'h00;
  localparam logic [7:0] STATUS        = 8'h04;
  localparam logic [7:0] OCCURRENCES   = 8'h08;
  localparam logic [7:0] THRESHOLD     = 8'h0C;
  localparam logic [7:0] ENERGY_SHIFT  = 8'h10;
  localparam logic [7:0] DOPPLER_STEP0 = 8'h14;
  localparam logic [7:0] ENERGY_ADDR   = 8'h24;
  localparam logic [7:0] ENERGY_LO     = 8'h28;
  localparam logic [7:0] PROGRESS      = 8'h34;
  localparam logic [7:0] CANDIDATE0    = 8'h40;
  localparam logic [7:0] UNMAPPED      = 8'h94;

  localparam logic [31:0] START            = 32'h1;
  localparam logic [31:0] IRQ_ENABLE       = 32'h2;
  localparam logic [31:0] ABORT_IRQ_ENABLE = 32'h4;

  localparam logic [31:0] ST_BUSY    = 32'h1;
  localparam logic [31:0] ST_DONE    = 32'h2;
  localparam logic [31:0] ST_ABORTED = 32'h4;
  localparam logic [31:0] ST_RUN     = ST_BUSY | ST_DONE | ST_ABORTED;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int SUBFRAME = 1920;
  localparam int WORDS = 2016;

  // A valid held this many axi cycles without its ready, or a response owed this long, is a hang
  localparam longint HANG_EDGES = 256;
  localparam longint RUN_LIMIT = 200_000;

`ifdef NSSS_NUM_LANES
  localparam int LANES = `NSSS_NUM_LANES;
`else
  localparam int LANES = 3;
`endif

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
  logic [3:0]  s_axil_wstrb = 4'hF;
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

`ifdef NSSS_NUM_LANES
  defparam dut.NUM_LANES = `NSSS_NUM_LANES;
`endif

  // options
  string  test_name = "";
  int     seed = 1;
  real    period_ns = 0.90422;
  string  case_dir = "tests/cases";
  string  case_name = "single";
  bit     abort_irq = 1'b0;
  int     pulse = 1;
  longint watchdog_cycles = 64'd4_000_000;

  // clocks
  // The axi_clk edge is set before the core_clk edge, so a process woken by core_clk already sees it. The time
  // of a rising edge is noted before the edge, for the output timing monitor.
  realtime axi_rise_at = -1.0, core_rise_at = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      axi_rise_at = $realtime;
      core_rise_at = $realtime;
      axi_clk = 1'b1;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_rise_at = $realtime;
      axi_clk = 1'b0;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Axi edge k is core edge 2k - 1
  longint core_cycle = 0;
  longint axi_edge = 0;
  string  part = "setup";

  function automatic void fail(input string message);
    $display("PORT TEST FAIL: %s: %s (axi edge %0d, core cycle %0d)", part, message, axi_edge, core_cycle);
    $fatal(1, "nsss_port_tb: %s", message);
  endfunction

  task automatic begin_part(input string name);
    part = name;
    $display("part %s, axi edge %0d", part, axi_edge);
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles)
      fail($sformatf("time-out, still running after %0d core cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  // Only for a test without runs, where BUSY, DONE, ABORTED and the result registers stay 0
  bit          model_on = 1'b0;
  logic [6:0]  model_occurrences;
  logic [15:0] model_threshold;
  logic [5:0]  model_shift;
  logic [15:0] model_step[4];
  logic        model_irq_enable;
  logic        model_abort_enable;
  logic [10:0] model_energy_addr;

  // Energy readback. A write of ENERGY_ADDR taken at edge w clears ENERGY_READY for the reads taken from w + 1
  // to w + ENERGY_CLEAR, since the request leaves on w + 2 and the bank read alone takes two axi cycles.
  // ENERGY_READY, ENERGY_LO and ENERGY_HI are settled for the reads taken after w + ENERGY_SETTLE, the 16 axi
  // cycles of the interface, and are not compared in between.
  localparam longint ENERGY_CLEAR = 3;
  localparam longint ENERGY_SETTLE = 16;

  bit          model_energy_ready;
  logic [63:0] model_energy;
  longint      model_energy_at;
  longint      energy_checked;
  longint      energy_cleared;
  longint      model_control_writes;
  longint      model_energy_writes;

  function automatic logic [63:0] energy_word(input logic [10:0] word);
    return {5'h1B, word, 5'h04, ~word, 16'(word * 16'd40503), 16'(word ^ 11'h5A5)};
  endfunction

  // The port tests start from known energy words, since no run writes the banks
  event energy_fill;

  for (genvar b = 0; b < 8; b++) begin : g_energy_fill
    always @(energy_fill)
      for (int row = 0; row < 256; row++)
        dut.g_bank[b].u_bank.u_sram.u_macro.mem[row] = energy_word(11'(256 * b + row));
  end

  function automatic void model_reset();
    model_occurrences = 7'd1;
    model_threshold = '0;
    model_shift = '0;
    foreach (model_step[i])
      model_step[i] = '0;
    model_irq_enable = 1'b0;
    model_abort_enable = 1'b0;
    model_energy_addr = '0;
    model_energy_ready = 1'b0;
    model_energy = '0;
    model_energy_at = -ENERGY_SETTLE - 1;
    energy_checked = 0;
    energy_cleared = 0;
    model_control_writes = 0;
    model_energy_writes = 0;
  endfunction

  // The expected data of a read taken at edge at, and the bits that are compared
  function automatic void model_read(input logic [7:0] addr, input longint at, output logic [31:0] data,
                                     output logic [31:0] mask, output logic [1:0] resp);
    bit settled;
    settled = at > model_energy_at + ENERGY_SETTLE;
    data = '0;
    mask = '1;
    resp = OKAY;
    case (addr[7:2])
      6'd0:          data[2:1] = {abort_irq & model_abort_enable, model_irq_enable};
      6'd1:
        if (settled)
          data[3] = model_energy_ready;
        else if (at > model_energy_at + ENERGY_CLEAR)
          mask[3] = 1'b0;
      6'd2:          data[6:0] = model_occurrences;
      6'd3:          data[15:0] = model_threshold;
      6'd4:          data[5:0] = model_shift;
      6'd5, 6'd6,
      6'd7, 6'd8:    data[15:0] = model_step[addr[7:2] - 6'd5];
      6'd9:          data[10:0] = model_energy_addr;
      6'd10, 6'd11: begin
        data = addr[2] ? model_energy[63:32] : model_energy[31:0];
        if (!settled)
          mask = '0;
      end
      6'd12, 6'd13, 6'd14, 6'd15,
      6'd16, 6'd17, 6'd18, 6'd19:
                     data = '0;
      default: begin
        data = '0;
        resp = SLVERR;
      end
    endcase
    if (settled && model_energy_ready && addr[7:2] inside {6'd1, 6'd10, 6'd11})
      energy_checked++;
    if (addr[7:2] == 6'd1 && at > model_energy_at && at <= model_energy_at + ENERGY_CLEAR)
      energy_cleared++;
  endfunction

  function automatic logic [1:0] model_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                             input longint at);
    logic [31:0] mask, merged;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    case (addr[7:2])
      6'd0: begin
        if (strb[0] && data[0])
          fail($sformatf("a write of %h to CONTROL would start a run in a test without runs", data));
        if (strb[0]) begin
          model_irq_enable = data[1];
          model_abort_enable = data[2];
          model_control_writes++;
        end
      end
      6'd1: ;
      6'd2: begin
        merged = ({25'd0, model_occurrences} & ~mask) | (data & mask);
        if (merged == 0 || merged > 64)
          return SLVERR;
        model_occurrences = merged[6:0];
      end
      6'd3: model_threshold = (model_threshold & ~mask[15:0]) | (data[15:0] & mask[15:0]);
      6'd4: model_shift = (model_shift & ~mask[5:0]) | (data[5:0] & mask[5:0]);
      6'd5, 6'd6, 6'd7, 6'd8:
        model_step[addr[7:2] - 6'd5] = (model_step[addr[7:2] - 6'd5] & ~mask[15:0]) | (data[15:0] & mask[15:0]);
      6'd9: begin
        merged = ({21'd0, model_energy_addr} & ~mask) | (data & mask);
        if (merged > 2015)
          return SLVERR;
        model_energy_addr = merged[10:0];
        model_energy_ready = 1'b1;
        model_energy = energy_word(merged[10:0]);
        model_energy_at = at;
        model_energy_writes++;
      end
      default: return SLVERR;
    endcase
    return OKAY;
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------

  // Each transfer carries the axi edge that took it. A read taken on the same edge as a write sees the contents
  // before it.
  typedef struct packed {
    longint      at;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] mask;
    logic [1:0]  resp;
  } transfer_t;

  bit          checking = 1'b0;
  transfer_t   b_owed[$];
  transfer_t   r_owed[$];
  logic [7:0]  written[$];
  longint      aw_last = -1, w_last = -1, ar_last = -1, b_last = -1, r_last = -1;
  logic [1:0]  b_last_resp, r_last_resp;
  logic [31:0] r_last_data;
  longint      writes_taken = 0, writes_answered = 0, reads_taken = 0, reads_answered = 0;
  longint      lone_aw_pulses = 0, lone_w_pulses = 0, lone_aw_at = -1, lone_w_at = -1;
  longint      aw_alone_edges = 0, w_alone_edges = 0, aw_alone_at = -1, w_alone_at = -1;
  longint      unmet_readies = 0, unmet_ready_at = -1;
  longint      aw_waited = 0, w_waited = 0, ar_waited = 0;
  bit          b_hold = 1'b0, r_hold = 1'b0;
  logic [1:0]  b_hold_resp, r_hold_resp;
  logic [31:0] r_hold_data;
  logic [32:0] beats[$];

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    if (resp == OKAY)
      return "OKAY";
    if (resp == SLVERR)
      return "SLVERR";
    return $sformatf("%b", resp);
  endfunction

  always @(posedge axi_clk) begin : monitor
    bit aw_hs, w_hs, b_hs, ar_hs, r_hs;
    transfer_t item;
    logic [31:0] expected, compared;
    logic [1:0] expected_resp;

    axi_edge++;
    aw_hs = s_axil_awvalid && s_axil_awready;
    w_hs = s_axil_wvalid && s_axil_wready;
    b_hs = s_axil_bvalid && s_axil_bready;
    ar_hs = s_axil_arvalid && s_axil_arready;
    r_hs = s_axil_rvalid && s_axil_rready;

    if (m_axis_tvalid && m_axis_tready)
      beats.push_back({m_axis_tlast, m_axis_tdata});

    // write channels together or not at all
    if (aw_hs && !w_hs)
      fail($sformatf("AW transferred alone: AWVALID %b AWREADY %b, WVALID %b WREADY %b", s_axil_awvalid,
                     s_axil_awready, s_axil_wvalid, s_axil_wready));
    if (w_hs && !aw_hs)
      fail($sformatf("W transferred alone: AWVALID %b AWREADY %b, WVALID %b WREADY %b", s_axil_awvalid,
                     s_axil_awready, s_axil_wvalid, s_axil_wready));

    if (!checking) begin
      b_owed.delete();
      r_owed.delete();
      written.delete();
      aw_waited = 0;
      w_waited = 0;
      ar_waited = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
    end else begin
      // responses
      if (b_hold && (!s_axil_bvalid || s_axil_bresp !== b_hold_resp))
        fail($sformatf("BVALID %b BRESP %s before BREADY, expected 1 and %s held", s_axil_bvalid,
                       resp_name(s_axil_bresp), resp_name(b_hold_resp)));
      if (r_hold && (!s_axil_rvalid || s_axil_rresp !== r_hold_resp || s_axil_rdata !== r_hold_data))
        fail($sformatf("RVALID %b RDATA %h RRESP %s before RREADY, expected 1, %h and %s held", s_axil_rvalid,
                       s_axil_rdata, resp_name(s_axil_rresp), r_hold_data, resp_name(r_hold_resp)));
      if (s_axil_bvalid && b_owed.size() == 0)
        fail("BVALID with no write taken and unanswered");
      if (s_axil_rvalid && r_owed.size() == 0)
        fail("RVALID with no read taken and unanswered");
      if (s_axil_bvalid && axi_edge < b_owed[0].at + 3)
        fail($sformatf("write response at edge %0d for the write taken at edge %0d, expected 3 or more edges later",
                       axi_edge, b_owed[0].at));
      if (s_axil_rvalid && axi_edge < r_owed[0].at + 3)
        fail($sformatf("read response at edge %0d for the read taken at edge %0d, expected 3 or more edges later",
                       axi_edge, r_owed[0].at));
      if (b_hs) begin
        item = b_owed.pop_front();
        if (model_on && s_axil_bresp !== item.resp)
          fail($sformatf("write of %h (wstrb %b) to 0x%h taken at edge %0d answered %s, expected %s", item.data,
                         item.strb, item.addr, item.at, resp_name(s_axil_bresp), resp_name(item.resp)));
        b_last = axi_edge;
        b_last_resp = s_axil_bresp;
        writes_answered++;
        written.push_back(item.addr);
      end
      if (r_hs) begin
        item = r_owed.pop_front();
        if (model_on && ((s_axil_rdata & item.mask) !== (item.data & item.mask) || s_axil_rresp !== item.resp))
          fail($sformatf("read of 0x%h taken at edge %0d answered %h %s, expected %h %s (mask %h)", item.addr,
                         item.at, s_axil_rdata, resp_name(s_axil_rresp), item.data, resp_name(item.resp),
                         item.mask));
        r_last = axi_edge;
        r_last_resp = s_axil_rresp;
        r_last_data = s_axil_rdata;
        reads_answered++;
      end
      if (b_owed.size() != 0 && !s_axil_bvalid && axi_edge > b_owed[0].at + HANG_EDGES)
        fail($sformatf("no response to the write to 0x%h taken at edge %0d", b_owed[0].addr, b_owed[0].at));
      if (r_owed.size() != 0 && !s_axil_rvalid && axi_edge > r_owed[0].at + HANG_EDGES)
        fail($sformatf("no response to the read of 0x%h taken at edge %0d", r_owed[0].addr, r_owed[0].at));

      // requests, the read first so that it sees the contents before a write of the same edge
      if (ar_hs) begin
        model_read(s_axil_araddr, axi_edge, expected, compared, expected_resp);
        r_owed.push_back('{at: axi_edge, addr: s_axil_araddr, data: expected, strb: 4'h0, mask: compared,
                           resp: expected_resp});
        ar_last = axi_edge;
        reads_taken++;
      end
      if (aw_hs)
        aw_last = axi_edge;
      if (w_hs)
        w_last = axi_edge;
      if (aw_hs && w_hs) begin
        item = '{at: axi_edge, addr: s_axil_awaddr, data: s_axil_wdata, strb: s_axil_wstrb, mask: '0, resp: OKAY};
        if (model_on)
          item.resp = model_write(item.addr, item.data, item.strb, item.at);
        b_owed.push_back(item);
        writes_taken++;
      end

      // A write ready pulse that meets one valid alone is where a port that took the channels apart would
      // have taken that one, so the tests count these edges
      if (dut.u_regs.write_ready && s_axil_awvalid != s_axil_wvalid) begin
        if (s_axil_awvalid) begin
          lone_aw_pulses++;
          lone_aw_at = axi_edge;
        end else begin
          lone_w_pulses++;
          lone_w_at = axi_edge;
        end
      end

      // one valid alone with the write readies low, and write readies that meet no valid
      if (s_axil_awvalid != s_axil_wvalid && !s_axil_awready && !s_axil_wready) begin
        if (s_axil_awvalid) begin
          aw_alone_edges++;
          aw_alone_at = axi_edge;
        end else begin
          w_alone_edges++;
          w_alone_at = axi_edge;
        end
      end
      if (s_axil_awready && s_axil_wready && !s_axil_awvalid && !s_axil_wvalid) begin
        unmet_readies++;
        unmet_ready_at = axi_edge;
      end

      // valids left waiting
      aw_waited = s_axil_awvalid && !aw_hs ? aw_waited + 1 : 0;
      w_waited = s_axil_wvalid && !w_hs ? w_waited + 1 : 0;
      ar_waited = s_axil_arvalid && !ar_hs ? ar_waited + 1 : 0;
      if (aw_waited > HANG_EDGES || w_waited > HANG_EDGES || ar_waited > HANG_EDGES)
        fail($sformatf("port hangs: AWVALID %b for %0d edges, WVALID %b for %0d, ARVALID %b for %0d, without a ready",
                       s_axil_awvalid, aw_waited, s_axil_wvalid, w_waited, s_axil_arvalid, ar_waited));

      b_hold = s_axil_bvalid && !s_axil_bready;
      b_hold_resp = s_axil_bresp;
      r_hold = s_axil_rvalid && !s_axil_rready;
      r_hold_resp = s_axil_rresp;
      r_hold_data = s_axil_rdata;
    end
  end

  // irq as each axi edge left it
  longint irq_rise = -1, irq_fall = -1;
  bit     irq_last = 1'b0;

  always @(negedge core_clk)
    if (axi_clk) begin
      if (irq && !irq_last)
        irq_rise = axi_edge;
      if (!irq && irq_last)
        irq_fall = axi_edge;
      irq_last = irq;
    end

  task automatic check_port_drained();
    if (b_owed.size() != 0 || r_owed.size() != 0 || writes_taken != writes_answered || reads_taken != reads_answered)
      fail($sformatf("%0d writes taken, %0d answered; %0d reads taken, %0d answered", writes_taken,
                     writes_answered, reads_taken, reads_answered));
  endtask

  // ---------------------------------------------------------------------------
  // Output timing
  // ---------------------------------------------------------------------------

  // Every output comes from a flip-flop, so it may change only in the time step of a rising edge of its clock.
  // Both reset pins pass a synchronizer and every flip-flop behind them resets synchronously, so a reset moves
  // the outputs on clock edges as well and is not exempt. Only time 0, where the initial values settle, is.
  logic [31:0] output_last[13] = '{default: '0};

  // A value that differs at a rising edge, before the edge takes effect, from the last one seen changed between
  // edges without waking the event control
  function automatic void output_step(input string name, input logic [31:0] value, inout logic [31:0] last,
                                      input bit axi_domain, input bit at_edge);
    realtime edge_at;
    string clock;
    edge_at = axi_domain ? axi_rise_at : core_rise_at;
    clock = axi_domain ? "axi_clk" : "core_clk";
    if (value !== last && at_edge)
      fail($sformatf("%s is %0h at the rising %s edge at %.3f ns, but was last seen changing to %0h", name, value,
                     clock, $realtime, last));
    if (value !== last && $realtime != 0.0 && $realtime != edge_at)
      fail($sformatf("%s changed from %0h to %0h at %.3f ns, off a rising %s edge (the last at %.3f ns)", name,
                     last, value, $realtime, clock, edge_at));
    last = value;
  endfunction

  function automatic void axi_outputs_step(input bit at_edge);
    output_step("s_axil_awready", 32'(s_axil_awready), output_last[0], 1'b1, at_edge);
    output_step("s_axil_wready", 32'(s_axil_wready), output_last[1], 1'b1, at_edge);
    output_step("s_axil_bvalid", 32'(s_axil_bvalid), output_last[2], 1'b1, at_edge);
    output_step("s_axil_bresp", 32'(s_axil_bresp), output_last[3], 1'b1, at_edge);
    output_step("s_axil_arready", 32'(s_axil_arready), output_last[4], 1'b1, at_edge);
    output_step("s_axil_rvalid", 32'(s_axil_rvalid), output_last[5], 1'b1, at_edge);
    output_step("s_axil_rdata", s_axil_rdata, output_last[6], 1'b1, at_edge);
    output_step("s_axil_rresp", 32'(s_axil_rresp), output_last[7], 1'b1, at_edge);
    output_step("m_axis_tdata", m_axis_tdata, output_last[8], 1'b1, at_edge);
    output_step("m_axis_tvalid", 32'(m_axis_tvalid), output_last[9], 1'b1, at_edge);
    output_step("m_axis_tlast", 32'(m_axis_tlast), output_last[10], 1'b1, at_edge);
    output_step("irq", 32'(irq), output_last[11], 1'b1, at_edge);
  endfunction

  // An always block with a level sensitivity list runs as combinational logic in Verilator and can miss a
  // change, so the monitors wait on event controls in processes of their own
  initial forever begin
    @(s_axil_awready or s_axil_wready or s_axil_bvalid or s_axil_bresp or s_axil_arready or s_axil_rvalid or
      s_axil_rdata or s_axil_rresp or m_axis_tdata or m_axis_tvalid or m_axis_tlast or irq);
    axi_outputs_step(1'b0);
  end

  initial forever begin
    @(s_axis_tready);
    output_step("s_axis_tready", 32'(s_axis_tready), output_last[12], 1'b0, 1'b0);
  end

  // the same values at each rising edge, before it takes effect
  always @(posedge axi_clk)
    axi_outputs_step(1'b1);

  always @(posedge core_clk)
    output_step("s_axis_tready", 32'(s_axis_tready), output_last[12], 1'b0, 1'b1);

  // scan_out has no clock and must stay constant while scan_mode is low
  initial forever begin
    @(scan_out);
    if ($realtime != 0.0)
      fail($sformatf("scan_out changed to %h at %.3f ns with scan_mode low", scan_out, $realtime));
  end

  // ---------------------------------------------------------------------------
  // Sample source
  // ---------------------------------------------------------------------------

  // Items are {tlast, tuser, tdata}. The next item is offered in the cycle after the last one is taken.
  logic [33:0] stream_queue[$];
  bit stream_taken = 1'b0;

  always @(posedge core_clk)
    if (s_axis_tvalid && s_axis_tready)
      stream_taken = 1'b1;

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

  task automatic stream_flush();
    stream_queue.delete();
    s_axis_tvalid = 1'b0;
    stream_taken = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Register port master
  // ---------------------------------------------------------------------------

  // Inputs change just after the falling core edge that follows an axi edge, and the pins then already show
  // the readies of the coming edge, since every output comes from a flip-flop.
  task automatic next_edge();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_axi(input longint cycles);
    repeat (cycles) next_edge();
  endtask

  task automatic wait_until_edge(input longint target);
    while (axi_edge < target)
      next_edge();
  endtask

  // One engine per direction keeps Verilator from inlining a whole transfer at every call site. A write offers
  // AW and W together on the edge write_offer (0 for the next edge) and drops each valid after its handshake.
  logic [7:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  longint      write_offer = 0;
  bit          write_go = 1'b0;
  longint      write_first = 0, write_taken = 0;
  logic [1:0]  write_resp;

  initial forever begin : write_engine
    longint aw_at, w_at;
    wait (write_go);
    if (write_offer != 0 && axi_edge >= write_offer)
      fail($sformatf("write to 0x%h aimed at edge %0d, too late to offer", write_addr, write_offer));
    while (write_offer != 0 && axi_edge + 1 < write_offer)
      next_edge();
    s_axil_awaddr = write_addr;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    write_first = axi_edge + 1;
    aw_at = -1;
    w_at = -1;
    while (aw_at < 0 || w_at < 0) begin
      next_edge();
      if (aw_at < 0 && aw_last == axi_edge) begin
        aw_at = axi_edge;
        s_axil_awvalid = 1'b0;
      end
      if (w_at < 0 && w_last == axi_edge) begin
        w_at = axi_edge;
        s_axil_wvalid = 1'b0;
      end
    end
    write_taken = aw_at > w_at ? aw_at : w_at;
    while (b_last <= write_taken)
      next_edge();
    write_resp = b_last_resp;
    write_go = 1'b0;
  end

  logic [7:0]  read_addr = '0;
  bit          read_go = 1'b0;
  longint      read_taken = 0;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  initial forever begin : read_engine
    wait (read_go);
    s_axil_araddr = read_addr;
    s_axil_arvalid = 1'b1;
    do
      next_edge();
    while (ar_last != axi_edge);
    s_axil_arvalid = 1'b0;
    read_taken = axi_edge;
    while (r_last <= read_taken)
      next_edge();
    read_data = r_last_data;
    read_resp = r_last_resp;
    read_go = 1'b0;
  end

  task automatic write_at(input logic [7:0] addr, input logic [31:0] data, input longint offer);
    write_addr = addr;
    write_data = data;
    write_offer = offer;
    write_go = 1'b1;
    wait (!write_go);
    if (write_resp !== OKAY)
      fail($sformatf("write of %h to 0x%h answered %s, expected OKAY", data, addr, resp_name(write_resp)));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    write_at(addr, data, 0);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    read_addr = addr;
    read_go = 1'b1;
    wait (!read_go);
    if (read_resp !== OKAY)
      fail($sformatf("read of 0x%h answered %s, expected OKAY", addr, resp_name(read_resp)));
    data = read_data;
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, data, expected, mask));
  endtask

  // Returns at the drive point before the edge on which a read is offered: the first edge from first on that
  // has the read ready high, or first + 3 when none comes
  task automatic aim_at_ready(input longint first);
    while (axi_edge + 1 < first)
      next_edge();
    for (int i = 0; i < 3; i++) begin
      if (s_axil_arready)
        return;
      next_edge();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case and runs
  // ---------------------------------------------------------------------------

  logic [39:0] case_config[0:15];
  logic [35:0] case_stream[0:4*SUBFRAME-1];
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
    case_stream[SUBFRAME-1] = '1;
    $readmemh({path, "/config.hex"}, case_config);
    $readmemh({path, "/stream.hex"}, case_stream);
    $readmemh({path, "/candidates.hex"}, case_candidates);
    while (case_lines < 16 && case_config[case_lines] !== '1) begin
      if (case_config[case_lines][39:32] == OCCURRENCES)
        case_count = int'(case_config[case_lines][6:0]);
      case_lines++;
    end
    if (case_count != 1)
      fail($sformatf("case %s: %0d occurrences, expected a case of one", case_name, case_count));
    if (case_candidates[3] === 32'hDEAD_BEEF || case_stream[SUBFRAME-1] === '1)
      fail($sformatf("case %s: vector files missing or short", case_name));
  endtask

  task automatic full_reset();
    checking = 1'b0;
    stream_flush();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_axi(12);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi(6);
    beats.delete();
    checking = 1'b1;
  endtask

  task automatic configure();
    for (int i = 0; i < case_lines; i++)
      write_reg(case_config[i][39:32], case_config[i][31:0]);
  endtask

  logic [31:0] run_control;
  longint run_start = 0;

  task automatic start_run();
    beats.delete();
    stream_flush();
    irq_rise = -1;
    irq_fall = -1;
    write_reg(CONTROL, START | run_control);
    run_start = write_taken;
    for (int i = 0; i < SUBFRAME; i++)
      stream_queue.push_back(case_stream[i][33:0]);
  endtask

  // Pulls core_rst_n low so that core edges first to first + length - 1 sample it low
  task automatic core_pulse(input longint first, input int length);
    fork
      begin
        while (core_cycle < first - 1)
          @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (length)
          @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic wait_run_end(output logic [31:0] status);
    longint deadline;
    deadline = core_cycle + RUN_LIMIT;
    forever begin
      wait_axi(128);
      read_reg(STATUS, status);
      if (!(status & ST_BUSY))
        break;
      if (core_cycle > deadline)
        fail($sformatf("run still BUSY after %0d core cycles", RUN_LIMIT));
    end
  endtask

  task automatic check_packet(input string what);
    longint deadline;
    deadline = axi_edge + 2000;
    while (beats.size() < 4 && axi_edge < deadline)
      next_edge();
    wait_axi(8);
    if (beats.size() != 4)
      fail($sformatf("%s: %0d candidate beats, expected 4", what, beats.size()));
    for (int i = 0; i < 4; i++)
      if (beats[i] !== {1'(i == 3), case_candidates[i]})
        fail($sformatf("%s: candidate beat %0d is %h with tlast %b, expected %h with tlast %b", what, i,
                       beats[i][31:0], beats[i][32], case_candidates[i], i == 3));
    beats.delete();
  endtask

  task automatic check_done_run(input string what);
    read_expect(STATUS, ST_DONE, ST_RUN, {what, ": STATUS"});
    read_expect(PROGRESS, case_count, 32'h7F, {what, ": PROGRESS"});
    for (int i = 0; i < 4; i++)
      read_expect(CANDIDATE0 + 8'(4 * i), case_candidates[i], '1, $sformatf("%s: CANDIDATE%0d", what, i));
    check_packet(what);
  endtask

  task automatic check_aborted_run(input string what);
    read_expect(STATUS, ST_ABORTED, ST_RUN, {what, ": STATUS"});
    wait_axi(64);
    if (beats.size() != 0)
      fail($sformatf("%s: %0d candidate beats after an aborted run, expected none", what, beats.size()));
  endtask

  // A run with DONE read from the register file, the reference for the edges of the others
  longint done_after = 0;

  task automatic reference_run();
    longint deadline;
    full_reset();
    configure();
    start_run();
    deadline = axi_edge + RUN_LIMIT / 2;
    while (!dut.u_regs.done) begin
      next_edge();
      if (axi_edge > deadline)
        fail($sformatf("reference run: DONE not set within %0d core cycles", RUN_LIMIT));
    end
    done_after = axi_edge - run_start;
    wait_axi(4);
    check_done_run("reference run");
    $display("%s: reference run sets DONE %0d axi edges (%0d core edges) after the START write", part,
             done_after, 2 * done_after);
  endtask

  // ---------------------------------------------------------------------------
  // Withdrawn requests and the random master
  // ---------------------------------------------------------------------------

  // W alone from the edge first on, then AW beside it four edges later. Each valid stays up until its ready and
  // falls after its handshake, so a port that takes W alone must then take AW alone as well.
  task automatic lone_data_write(input logic [7:0] addr, input logic [31:0] data, input longint first);
    longint offered, aw_at, w_at, alone_before;
    wait_until_edge(first - 1);
    alone_before = w_alone_edges;
    s_axil_awaddr = UNMAPPED;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    offered = axi_edge + 1;
    aw_at = -1;
    w_at = -1;
    while (aw_at < 0 || w_at < 0) begin
      next_edge();
      if (aw_at < 0 && aw_last == axi_edge) begin
        aw_at = axi_edge;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = UNMAPPED;
      end
      if (w_at < 0 && w_last == axi_edge) begin
        w_at = axi_edge;
        s_axil_wvalid = 1'b0;
      end
      if (aw_at < 0 && !s_axil_awvalid && axi_edge >= offered + 3) begin
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
      end
    end
    if (w_alone_at != offered + 3 || w_alone_edges - alone_before != 4)
      fail($sformatf("unexercised: W alone with the write readies low on %0d edges from %0d, expected 4",
                     w_alone_edges - alone_before, offered));
    while (b_last <= aw_at)
      next_edge();
    if (b_last_resp !== OKAY)
      fail($sformatf("write of %h to 0x%h with W first answered %s, expected OKAY", data, addr,
                     resp_name(b_last_resp)));
    $display("%s: W offered alone with the write readies low from edge %0d, AW from %0d, taken at %0d, response at %0d",
             part, offered, offered + 4, aw_at, b_last);
  endtask

  task automatic idle_port_withdrawal();
    longint first;
    write_reg(ENERGY_SHIFT, 32'h15);
    write_reg(DOPPLER_STEP0, 32'h1111);
    wait_axi(4);
    if (s_axil_awready || s_axil_wready || s_axil_arready || dut.u_regs.write_ready)
      fail("a ready is high on an idle port");

    // AW and W for one edge, before any ready
    s_axil_awaddr = ENERGY_SHIFT;
    s_axil_wdata = 32'h2A;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    next_edge();
    first = axi_edge;
    if (aw_last == first || w_last == first)
      fail($sformatf("unexercised: the write to ENERGY_SHIFT was taken at edge %0d, before its valids fell", first));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = UNMAPPED;
    s_axil_wdata = 32'hDEAD_0015;
    next_edge();

    lone_data_write(DOPPLER_STEP0, 32'h2222, first + 2);
    $display("%s: AW and W of the withdrawn write high at edge %0d only", part, first);
    read_expect(ENERGY_SHIFT, 32'h15, '1, "ENERGY_SHIFT after the withdrawn write");
    read_expect(DOPPLER_STEP0, 32'h2222, '1, "DOPPLER_STEP0 after the write with W first");
    write_reg(THRESHOLD, 32'h0BEE);
    read_expect(THRESHOLD, 32'h0BEE, '1, "THRESHOLD after a later write");
    check_port_drained();
  endtask

  task automatic response_withdrawal();
    longint aw_at, w_at, taken, answered;
    write_reg(ENERGY_SHIFT, 32'h15);
    s_axil_bready = 1'b0;

    // write A, its response held back
    s_axil_awaddr = THRESHOLD;
    s_axil_wdata = 32'h0A0A;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    aw_at = -1;
    w_at = -1;
    while (aw_at < 0 || w_at < 0) begin
      next_edge();
      if (aw_at < 0 && aw_last == axi_edge) begin
        aw_at = axi_edge;
        s_axil_awvalid = 1'b0;
      end
      if (w_at < 0 && w_last == axi_edge) begin
        w_at = axi_edge;
        s_axil_wvalid = 1'b0;
      end
    end
    taken = aw_at > w_at ? aw_at : w_at;

    // write X until A's response is taken, three edges later at the earliest
    s_axil_awaddr = ENERGY_SHIFT;
    s_axil_wdata = 32'h3F;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    answered = -1;
    while (answered < 0) begin
      if (axi_edge == taken + 3)
        s_axil_bready = 1'b1;
      next_edge();
      if (aw_last == axi_edge || w_last == axi_edge)
        fail($sformatf("write X taken at edge %0d, before the response of write A (taken at %0d) was accepted",
                       axi_edge, taken));
      if (b_last == axi_edge)
        answered = axi_edge;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = UNMAPPED;
    s_axil_wdata = 32'hDEAD_003F;
    next_edge();

    lone_data_write(DOPPLER_STEP0, 32'h4444, answered + 2);
    $display("%s: write A taken at edge %0d, its response at %0d, write X offered from %0d to %0d", part, taken,
             answered, taken + 1, answered);
    read_expect(ENERGY_SHIFT, 32'h15, '1, "ENERGY_SHIFT after the withdrawn write X");
    read_expect(THRESHOLD, 32'h0A0A, '1, "THRESHOLD after write A");
    read_expect(DOPPLER_STEP0, 32'h4444, '1, "DOPPLER_STEP0 after the write with W first");
    write_reg(DOPPLER_STEP0 + 8'd4, 32'h5555);
    read_expect(DOPPLER_STEP0 + 8'd4, 32'h5555, '1, "DOPPLER_STEP1 after a later write");
    check_port_drained();
  endtask

  task automatic read_withdrawal();
    longint taken, answered, offered, read_at;
    write_reg(OCCURRENCES, 32'd9);
    write_reg(THRESHOLD, 32'h1234);
    write_reg(ENERGY_SHIFT, 32'h21);
    s_axil_rready = 1'b0;

    // read A, its response held back, then read B until A's response is taken
    s_axil_araddr = OCCURRENCES;
    s_axil_arvalid = 1'b1;
    do
      next_edge();
    while (ar_last != axi_edge);
    taken = axi_edge;
    s_axil_araddr = THRESHOLD;
    answered = -1;
    while (answered < 0) begin
      if (axi_edge == taken + 2)
        s_axil_rready = 1'b1;
      next_edge();
      if (ar_last == axi_edge)
        fail($sformatf("read B taken at edge %0d, before the response of read A (taken at %0d) was accepted",
                       axi_edge, taken));
      if (r_last == axi_edge)
        answered = axi_edge;
    end
    if (r_last_data !== 32'd9)
      fail($sformatf("read A of OCCURRENCES answered %h, expected 9", r_last_data));
    s_axil_arvalid = 1'b0;
    s_axil_araddr = UNMAPPED;
    next_edge();

    // read C on a ready that the withdrawn read B raised
    aim_at_ready(answered + 2);
    s_axil_araddr = ENERGY_SHIFT;
    s_axil_arvalid = 1'b1;
    offered = axi_edge + 1;
    do
      next_edge();
    while (ar_last != axi_edge);
    read_at = axi_edge;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = UNMAPPED;
    while (r_last <= read_at)
      next_edge();
    $display("%s: read A taken at edge %0d, its response at %0d, read B offered from %0d to %0d, read C offered at %0d and taken at %0d, answered %h %s",
             part, taken, answered, taken + 1, answered, offered, read_at, r_last_data, resp_name(r_last_resp));
    if (r_last_data !== 32'h21 || r_last_resp !== OKAY)
      fail($sformatf("read C of ENERGY_SHIFT answered %h %s, expected 00000021 OKAY", r_last_data,
                     resp_name(r_last_resp)));
    if (read_at != offered)
      fail($sformatf("unexercised: read C taken at edge %0d, %0d edges after its ARVALID rose, not on the first",
                     read_at, read_at - offered));
    read_expect(THRESHOLD, 32'h1234, '1, "THRESHOLD after the withdrawn read");
    check_port_drained();
  endtask

  // Writes go to every register but the read-only ones, to one of them and to an unmapped address
  localparam logic [7:0] TARGETS[0:14] = '{CONTROL, STATUS, OCCURRENCES, THRESHOLD, ENERGY_SHIFT, DOPPLER_STEP0,
                                           DOPPLER_STEP0 + 8'd4, DOPPLER_STEP0 + 8'd8, DOPPLER_STEP0 + 8'd12,
                                           ENERGY_ADDR, ENERGY_LO, UNMAPPED, ENERGY_LO + 8'd4, PROGRESS,
                                           CANDIDATE0};
  localparam int WRITE_TARGETS = 12;

  // Floors per run of the random master for write ready pulses left unmet by a master reset, writes taken
  // with each order of AW and W, and writes offered as soon as allowed after such a reset
  localparam int UNMET_PULSES = 50;
  localparam int ORDER_WRITES = 50;
  localparam int RESTARTS = 20;

  function automatic logic [31:0] random_data(input logic [7:0] addr);
    logic [31:0] data;
    data = $urandom();
    if (addr == OCCURRENCES && $urandom_range(3) != 0)
      data = $urandom_range(3) != 0 ? $urandom_range(64, 1) : $urandom_range(127, 65) % 128;
    if (addr == ENERGY_ADDR && $urandom_range(3) != 0)
      data = $urandom_range(3) != 0 ? $urandom_range(2015) : $urandom_range(2047, 2016);
    if (addr[7:2] == CONTROL[7:2])
      data[0] = 1'b0;
    return data;
  endfunction

  // Each edge the master may start a request, and every valid stays up until its handshake. A write offers AW
  // and W together or one of them up to three edges first. Now and then the master is reset, most often in
  // the cycle of a write ready pulse, which then meets no valid. A reset drops every valid that is up at once
  // and keeps them low at the next edge, and new requests start only after that edge. Address and data lines
  // carry junk while their valid is low. Reads mostly go back to the address of a write just answered.
  task automatic random_master(input int count);
    string order_text[3] = '{"AW and W together", "AW first", "W first"};
    int aw_delay, w_delay, order, orders[3], taken_orders[3], withdrawn[4], withdrawn_ar, restarts;
    bit aw_up, w_up, ar_up, last_step, master_reset, pulse_reset, energy_near;
    longint first_write, first_read, first_unmet, first_lone, unmet, lone;
    logic [7:0] addr, aw_addr;
    logic [31:0] w_data;
    logic [3:0] w_strb;
    first_write = writes_answered;
    first_read = reads_answered;
    first_unmet = unmet_readies;
    first_lone = lone_aw_pulses + lone_w_pulses;
    aw_up = 1'b0;
    w_up = 1'b0;
    ar_up = 1'b0;
    aw_delay = -1;
    w_delay = -1;
    order = 0;
    orders = '{0, 0, 0};
    taken_orders = '{0, 0, 0};
    withdrawn = '{0, 0, 0, 0};
    withdrawn_ar = 0;
    restarts = 0;
    pulse_reset = 1'b0;
    aw_addr = '0;
    w_data = '0;
    w_strb = '0;
    forever begin
      if (aw_up && aw_last == axi_edge) begin
        aw_up = 1'b0;
        taken_orders[order]++;
      end
      if (w_up && w_last == axi_edge)
        w_up = 1'b0;
      if (ar_up && ar_last == axi_edge)
        ar_up = 1'b0;
      last_step = writes_answered - first_write >= count;

      // master reset, and a last one at the end
      master_reset = last_step || dut.u_regs.write_ready && $urandom_range(3) == 0 || $urandom_range(63) == 0 ||
                     (aw_up || w_up) && $urandom_range(15) == 0;
      if (master_reset) begin
        if (aw_up && w_up)
          withdrawn[dut.u_regs.write_ready ? 3 : 2]++;
        else if (aw_up || w_up)
          withdrawn[aw_up ? 0 : 1]++;
        withdrawn_ar += int'(ar_up);
        aw_up = 1'b0;
        w_up = 1'b0;
        ar_up = 1'b0;
        aw_delay = -1;
        w_delay = -1;
      end

      // new write
      if (!master_reset && !aw_up && !w_up && written.size() < 2 && $urandom_range(1) == 0) begin
        restarts += int'(pulse_reset);
        addr = TARGETS[$urandom_range(WRITE_TARGETS - 1)];
        aw_addr = addr;
        w_data = random_data(addr);
        w_strb = $urandom_range(3) == 0 ? 4'($urandom()) : 4'hF;
        order = $urandom_range(2);
        orders[order]++;
        case (order)
          0: begin aw_delay = 0; w_delay = 0; end
          1: begin aw_delay = 0; w_delay = $urandom_range(3, 1); end
          default: begin w_delay = 0; aw_delay = $urandom_range(3, 1); end
        endcase
      end
      if (aw_delay == 0)
        aw_up = 1'b1;
      if (w_delay == 0)
        w_up = 1'b1;
      if (aw_delay >= 0)
        aw_delay--;
      if (w_delay >= 0)
        w_delay--;
      pulse_reset = master_reset && dut.u_regs.write_ready;

      // new read, STATUS on the edges around a write of ENERGY_ADDR to see ENERGY_READY cleared
      energy_near = model_energy_at == axi_edge ||
                    aw_addr[7:2] == ENERGY_ADDR[7:2] && aw_up && w_up && dut.u_regs.write_ready;
      if (!master_reset && !ar_up && energy_near) begin
        s_axil_araddr = STATUS;
        ar_up = 1'b1;
      end
      if (!master_reset && !ar_up && $urandom_range(2) == 0) begin
        if (written.size() != 0 && $urandom_range(3) != 0)
          s_axil_araddr = written.pop_front();
        else
          s_axil_araddr = TARGETS[$urandom_range(14)];
        ar_up = 1'b1;
      end

      s_axil_awaddr = aw_up ? aw_addr : 8'($urandom());
      s_axil_wdata = w_up ? w_data : $urandom();
      s_axil_wstrb = w_up ? w_strb : 4'($urandom());
      if (!ar_up)
        s_axil_araddr = 8'($urandom());
      s_axil_awvalid = aw_up;
      s_axil_wvalid = w_up;
      s_axil_arvalid = ar_up;
      s_axil_bready = last_step || $urandom_range(1);
      s_axil_rready = last_step || energy_near || $urandom_range(1);
      next_edge();
      if (last_step)
        break;
    end

    wait_axi(ENERGY_SETTLE + 1);
    check_port_drained();
    for (int i = 0; i < 15; i++) begin
      logic [31:0] data;
      read_reg(TARGETS[i] == UNMAPPED ? THRESHOLD : TARGETS[i], data);
    end
    unmet = unmet_readies - first_unmet;
    lone = lone_aw_pulses + lone_w_pulses - first_lone;
    $display("%s: %0d writes and %0d reads answered, each checked against the register model; writes offered with %s %0d times, %s %0d, %s %0d, and taken %0d, %0d and %0d times",
             part, writes_answered - first_write, reads_answered - first_read, order_text[0], orders[0],
             order_text[1], orders[1], order_text[2], orders[2], taken_orders[0], taken_orders[1], taken_orders[2]);
    $display("%s: master resets withdrew %0d writes with AW alone up, %0d with W alone up, %0d with both up before a write ready pulse and %0d on one, and %0d reads; %0d write ready pulses met no valid and %0d one valid alone; %0d writes offered as soon as allowed after a reset on a pulse",
             part, withdrawn[0], withdrawn[1], withdrawn[2], withdrawn[3], withdrawn_ar, unmet, lone, restarts);
    $display("%s: %0d writes of CONTROL and %0d of ENERGY_ADDR taken, %0d reads of settled energy registers, %0d of STATUS with ENERGY_READY cleared",
             part, model_control_writes, model_energy_writes, energy_checked, energy_cleared);

    // A pulse meets the write that raised it unless a master reset came in its cycle
    if (unmet != withdrawn[3] || lone != 0)
      fail($sformatf("write ready pulses met no valid %0d times and one valid alone %0d times, expected %0d and 0 for the writes withdrawn on a pulse",
                     unmet, lone, withdrawn[3]));
    if (withdrawn[3] < UNMET_PULSES)
      fail($sformatf("unexercised: %0d writes withdrawn on a write ready pulse, expected %0d or more",
                     withdrawn[3], UNMET_PULSES));
    if (restarts < RESTARTS)
      fail($sformatf("unexercised: %0d writes offered as soon as allowed after a reset on a write ready pulse, expected %0d or more",
                     restarts, RESTARTS));
    foreach (taken_orders[i])
      if (taken_orders[i] < ORDER_WRITES)
        fail($sformatf("unexercised: %0d writes taken with %s, expected %0d or more", taken_orders[i],
                       order_text[i], ORDER_WRITES));
    if (withdrawn[0] == 0 || withdrawn[1] == 0 || withdrawn[2] == 0 || withdrawn_ar == 0)
      fail("unexercised: no write withdrawn with AW alone, W alone or both up before a pulse, or no read withdrawn");
    if (model_control_writes == 0 || model_energy_writes == 0 || energy_checked == 0 || energy_cleared == 0)
      fail("unexercised: no write of CONTROL or ENERGY_ADDR, or no read of ENERGY_READY cleared or settled");
  endtask

  // A write X is up for one edge on an idle port and withdrawn. Two edges later write Y offers one channel
  // alone and the other from two edges after that, and then withdraws both, or its master is reset after the
  // one channel. Write Z then offers its channels in the order given. A port that takes Y's lone channel
  // pairs it with Z's other channel, so Z goes to Y's register or takes Y's data, and Z's last channel hangs.
  // X and Y must leave nothing, and Z must be taken with its own address and data and answered once. A
  // withdrawn Y has both valids up for two edges, so the write readies raised for it meet no valid.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
    longint      aw_from, aw_until, w_from, w_until;
    longint      aw_at, w_at;
  } scheduled_write_t;

  task automatic lone_pulse_case(input bit y_aw_first, input bit y_reset, input int z_order);
    string z_text[3] = '{"W first", "AW and W together", "AW first"};
    string y_channel, y_end, y_unmet;
    scheduled_write_t writes[3];
    longint n, offset, z_first, z_second, answered_before;
    int aw_owner, w_owner;
    bit y_alone;

    // setup
    y_channel = "W";
    if (y_aw_first)
      y_channel = "AW";
    y_end = "withdrawn";
    y_unmet = ", Y's readies unmet at n+6";
    if (y_reset) begin
      y_end = "its master reset";
      y_unmet = "";
    end
    model_reset();
    full_reset();
    begin_part($sformatf("Y's %s alone after a withdrawn write, then %s, Z with %s", y_channel, y_end,
                         z_text[z_order]));
    write_reg(THRESHOLD, 32'h111);
    write_reg(DOPPLER_STEP0, 32'h222);
    wait_axi(4);
    if (s_axil_awready || s_axil_wready || dut.u_regs.write_ready || s_axil_bvalid)
      fail("port not idle before write X");

    // edges relative to n, on which X's valids are up
    z_first = y_reset ? 8 : 7;
    z_second = z_order == 1 ? z_first : z_first + 2;
    writes[0] = '{addr: ENERGY_SHIFT, data: 32'h3F, aw_from: 0, aw_until: 0, w_from: 0, w_until: 0,
                  aw_at: -1, w_at: -1};
    writes[1] = '{addr: THRESHOLD, data: 32'h333, aw_from: y_aw_first ? 2 : 4, aw_until: 5,
                  w_from: y_aw_first ? 4 : 2, w_until: 5, aw_at: -1, w_at: -1};
    if (y_reset) begin
      writes[1].aw_until = y_aw_first ? 2 : -1;
      writes[1].w_until = y_aw_first ? -1 : 2;
    end
    writes[2] = '{addr: DOPPLER_STEP0, data: 32'h444, aw_from: z_order == 0 ? z_second : z_first, aw_until: NEVER,
                  w_from: z_order == 0 ? z_first : z_second, w_until: NEVER, aw_at: -1, w_at: -1};
    n = axi_edge + 1;
    answered_before = writes_answered;
    y_alone = 1'b0;

    // Each valid is up within its window until its handshake. Lines carry junk while their valid is low.
    while (writes[2].aw_at < 0 || writes[2].w_at < 0) begin
      offset = axi_edge + 1 - n;
      aw_owner = -1;
      w_owner = -1;
      foreach (writes[i]) begin
        if (writes[i].aw_at < 0 && offset >= writes[i].aw_from && offset <= writes[i].aw_until)
          aw_owner = i;
        if (writes[i].w_at < 0 && offset >= writes[i].w_from && offset <= writes[i].w_until)
          w_owner = i;
      end
      s_axil_awaddr = aw_owner < 0 ? UNMAPPED : writes[aw_owner].addr;
      s_axil_wdata = w_owner < 0 ? 32'hDEAD_0000 | 32'(offset) : writes[w_owner].data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = aw_owner >= 0;
      s_axil_wvalid = w_owner >= 0;
      next_edge();
      if (aw_owner >= 0 && aw_last == axi_edge)
        writes[aw_owner].aw_at = axi_edge;
      if (w_owner >= 0 && w_last == axi_edge)
        writes[w_owner].w_at = axi_edge;
      if (axi_edge == n + 2)
        y_alone = (y_aw_first ? aw_alone_at : w_alone_at) == axi_edge;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = UNMAPPED;

    // Z answered once, X and Y never taken
    if (!y_alone)
      fail($sformatf("unexercised: Y's %s not alone with the write readies low at edge %0d", y_channel, n + 2));
    if (!y_reset && unmet_ready_at != n + 6)
      fail($sformatf("unexercised: no write readies met Y's withdrawn valids at edge %0d, the last did at %0d", n + 6,
                     unmet_ready_at));
    if (writes[0].aw_at >= 0 || writes[0].w_at >= 0 || writes[1].aw_at >= 0 || writes[1].w_at >= 0)
      fail($sformatf("X taken at edges %0d and %0d, Y at %0d and %0d, expected neither", writes[0].aw_at,
                     writes[0].w_at, writes[1].aw_at, writes[1].w_at));
    while (b_last <= writes[2].aw_at)
      next_edge();
    if (b_last_resp !== OKAY)
      fail($sformatf("write Z answered %s, expected OKAY", resp_name(b_last_resp)));
    $display("%s: X up at edge %0d (n), Y's %s alone with the write readies low at n+2%s, Z taken at n%s and answered at n%s",
             part, n, y_channel, y_unmet, signed_text(writes[2].aw_at - n), signed_text(b_last - n));
    wait_axi(16);
    if (writes_answered - answered_before != 1)
      fail($sformatf("%0d write responses since X, expected Z's alone", writes_answered - answered_before));

    read_expect(THRESHOLD, 32'h111, '1, "THRESHOLD after the withdrawn write Y");
    read_expect(DOPPLER_STEP0, 32'h444, '1, "DOPPLER_STEP0 after write Z");
    read_expect(ENERGY_SHIFT, 32'h0, '1, "ENERGY_SHIFT after the withdrawn write X");
    write_reg(ENERGY_SHIFT, 32'h15);
    read_expect(ENERGY_SHIFT, 32'h15, '1, "ENERGY_SHIFT after a later write");
    check_port_drained();
    if (irq_rise >= 0)
      fail($sformatf("irq rose at edge %0d without a run", irq_rise));
  endtask

  task automatic test_lone_pulse(input bit y_aw_first, input bit y_reset);
    model_on = 1'b1;
    for (int order = 0; order < 3; order++)
      lone_pulse_case(y_aw_first, y_reset, order);
  endtask

  task automatic test_master_reset();
    test_lone_pulse(1'b1, 1'b1);
    test_lone_pulse(1'b0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Valids moved between edges
  // ---------------------------------------------------------------------------

  // Returns the given number of quarter axi periods (1 to 3) after the next rising axi_clk edge
  task automatic after_edge(input int quarters);
    @(posedge axi_clk);
    @(negedge core_clk);
    if (quarters > 1)
      @(negedge axi_clk);
    if (quarters > 2)
      @(negedge core_clk);
  endtask

  // AW and W together from now until they transfer, each change made the given time after an edge
  task automatic offer_write(input logic [7:0] addr, input logic [31:0] data, input int quarters,
                             output longint taken);
    longint deadline;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    deadline = axi_edge + 8;
    do begin
      after_edge(quarters);
      if (axi_edge > deadline)
        fail($sformatf("write of %h to 0x%h not taken within 8 edges", data, addr));
    end while (aw_last != axi_edge);
    taken = axi_edge;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = UNMAPPED;
    s_axil_wdata = 32'hDEAD_0000;
    while (b_last <= taken)
      next_edge();
    if (b_last_resp !== OKAY)
      fail($sformatf("write of %h to 0x%h answered %s, expected OKAY", data, addr, resp_name(b_last_resp)));
  endtask

  task automatic port_idle(input string what);
    model_reset();
    full_reset();
    begin_part(what);
    write_reg(ENERGY_SHIFT, 32'h15);
    write_reg(DOPPLER_STEP0, 32'h222);
    wait_axi(4);
    if (s_axil_awready || s_axil_wready || s_axil_bvalid)
      fail("port not idle before write X");
  endtask

  // Write X is up for edge n alone on an idle port, and its master is reset before edge n + 1. Write Z comes
  // up between edges n + 1 and n + 2.
  task automatic idle_master_reset(input int quarters);
    longint n, taken, answered_before, unmet_before;
    port_idle($sformatf("master reset on an idle port, valids moved %0d/4 period after the edge", quarters));
    answered_before = writes_answered;
    unmet_before = unmet_readies;

    // X for edge n
    after_edge(quarters);
    s_axil_awaddr = ENERGY_SHIFT;
    s_axil_wdata = 32'h3F;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    n = axi_edge + 1;

    // master reset, then Z
    after_edge(quarters);
    if (aw_last == n || w_last == n)
      fail($sformatf("unexercised: write X taken at edge %0d, before its master was reset", n));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = UNMAPPED;
    s_axil_wdata = 32'hDEAD_003F;
    after_edge(quarters);
    offer_write(DOPPLER_STEP0, 32'h444, quarters, taken);
    $display("%s: X up at edge %0d (n) alone, Z up from n+2 and taken at n%s, %0d write ready edges met no valid",
             part, n, signed_text(taken - n), unmet_readies - unmet_before);

    wait_axi(8);
    if (writes_answered - answered_before != 1)
      fail($sformatf("%0d write responses since X, expected Z's alone", writes_answered - answered_before));
    read_expect(DOPPLER_STEP0, 32'h444, '1, "DOPPLER_STEP0 after write Z");
    read_expect(ENERGY_SHIFT, 32'h15, '1, "ENERGY_SHIFT after the withdrawn write X");
    check_port_drained();
  endtask

  // Write X stays up until its readies are high, and its master is reset in the cycle that follows, alone or
  // together with the axi domain. axi_rst_n passes the domain's synchronizer, and the readies reset only on the
  // fourth edge that samples it low, so until then the ready pulse runs its course.
  task automatic ready_master_reset(input int quarters, input bit axi_reset);
    longint first, raised, taken, answered_before;
    logic [31:0] shift;
    string with_axi;
    with_axi = "alone";
    if (axi_reset)
      with_axi = "with the axi domain";
    port_idle($sformatf("master reset %s under the write readies, valids moved %0d/4 period after the edge",
                        with_axi, quarters));
    answered_before = writes_answered;

    // X until its readies rise
    after_edge(quarters);
    s_axil_awaddr = ENERGY_SHIFT;
    s_axil_wdata = 32'h3F;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    first = axi_edge + 1;
    raised = -1;
    while (raised < 0) begin
      after_edge(quarters);
      if (aw_last == axi_edge)
        fail($sformatf("unexercised: write X taken at edge %0d, before its readies were seen high", axi_edge));
      if (s_axil_awready || s_axil_wready)
        raised = axi_edge;
      else if (axi_edge >= first + 3)
        fail($sformatf("unexercised: no write ready for write X, up from edge %0d to %0d", first, axi_edge));
    end

    // master reset in the ready cycle
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = UNMAPPED;
    s_axil_wdata = 32'hDEAD_003F;
    if (axi_reset)
      axi_rst_n = 1'b0;
    after_edge(quarters);
    if (unmet_ready_at != raised + 1)
      fail($sformatf("AWREADY and WREADY not both high at edge %0d, expected the readies raised at %0d held to it",
                     raised + 1, raised));
    if (axi_reset) begin
      wait_axi(7);
      axi_rst_n = 1'b1;
      wait_axi(6);
      model_reset();
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("port not idle after the axi reset");
    end

    // Z
    offer_write(DOPPLER_STEP0, 32'h444, quarters, taken);
    $display("%s: X up from edge %0d, readies raised at %0d and unmet at %0d, Z taken at %0d", part, first,
             raised, raised + 1, taken);
    wait_axi(8);
    if (writes_answered - answered_before != 1)
      fail($sformatf("%0d write responses since X, expected Z's alone", writes_answered - answered_before));
    read_expect(DOPPLER_STEP0, 32'h444, '1, "DOPPLER_STEP0 after write Z");
    shift = axi_reset ? 32'h0 : 32'h15;
    read_expect(ENERGY_SHIFT, shift, '1, "ENERGY_SHIFT after the withdrawn write X");
    check_port_drained();
  endtask

  task automatic test_idle_master_reset();
    model_on = 1'b1;
    for (int quarters = 1; quarters <= 3; quarters++)
      idle_master_reset(quarters);
  endtask

  task automatic test_ready_master_reset();
    model_on = 1'b1;
    for (int axi_reset = 0; axi_reset < 2; axi_reset++)
      for (int quarters = 1; quarters <= 3; quarters++)
        ready_master_reset(quarters, axi_reset);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // The register model starts from the reset values, so each of these tests begins with a reset
  task automatic test_port(input string name);
    model_on = 1'b1;
    model_reset();
    full_reset();
    -> energy_fill;
    begin_part(name);
    case (test_name)
      "write_withdrawn_idle": idle_port_withdrawal();
      "write_withdrawn_busy": response_withdrawal();
      "read_withdrawn_busy":  read_withdrawal();
      default:                random_master(400);
    endcase
    if (irq_rise >= 0)
      fail($sformatf("irq rose at edge %0d without a run", irq_rise));
  endtask

  // The write of 1 to DONE is taken from three edges before the edge that sets DONE to three after it. DONE
  // must stay set and irq high when the write is taken on that edge or before it.
  task automatic test_done_w1c();
    longint set_at, latency;
    bit exercised;
    logic [31:0] status;
    begin_part("DONE set under W1C");
    reference_run();
    latency = write_taken - write_first;
    exercised = 1'b0;
    for (int offset = -3; offset <= 3; offset++) begin
      full_reset();
      configure();
      start_run();
      set_at = run_start + done_after;
      write_at(STATUS, ST_DONE, set_at + offset - latency);
      wait_until_edge(set_at + 16);
      read_reg(STATUS, status);
      $display("%s: W1C aimed at DONE%s, taken at DONE%s: STATUS %h, irq rose at DONE%s%s", part,
               signed_text(offset), signed_text(write_taken - set_at), status, signed_text(irq_rise - set_at),
               irq_fall > irq_rise ? {" and fell at DONE", signed_text(irq_fall - set_at)} : " and stays high");
      if (irq_rise != set_at + 1)
        fail($sformatf("irq rose at edge %0d, expected %0d as in the reference run", irq_rise, set_at + 1));
      if (write_taken <= set_at) begin
        if ((status & ST_RUN) != ST_DONE)
          fail($sformatf("STATUS %h after a W1C of DONE taken %0d edges from the edge that set it, expected DONE kept",
                         status, write_taken - set_at));
        if (!irq || irq_fall > irq_rise)
          fail($sformatf("irq fell at edge %0d with DONE kept, expected it to stay high", irq_fall));
      end else begin
        if ((status & ST_RUN) != 0)
          fail($sformatf("STATUS %h after a W1C of DONE taken %0d edges after the edge that set it, expected 0",
                         status, write_taken - set_at));
        if (irq)
          fail("irq still high after DONE was cleared");
      end
      if (write_taken == set_at)
        exercised = 1'b1;
      check_packet($sformatf("run with the W1C aimed at DONE%s", signed_text(offset)));
    end
    if (!exercised)
      fail("unexercised: no W1C of DONE was taken on the edge that set DONE");
  endtask

  // The same for ABORTED, set by a core reset of minimum length, with the reset asserted on either phase of
  // axi_clk. On revision 3 irq must rise once the core leaves reset and stay high while ABORTED is kept.
  localparam longint ABORT_AFTER = 1000;

  task automatic test_aborted_w1c();
    longint set_at, latency, aborted_after, reset_edge, reset_end, deadline;
    bit exercised;
    logic [31:0] status;
    begin_part("ABORTED set under W1C");
    for (int phase = 0; phase < 2; phase++) begin
      full_reset();
      configure();
      start_run();
      latency = write_taken - write_first;
      reset_edge = 2 * (run_start + ABORT_AFTER) - 1 + phase;
      core_pulse(reset_edge, 8);
      deadline = axi_edge + 2 * ABORT_AFTER;
      while (!dut.u_regs.aborted) begin
        next_edge();
        if (axi_edge > deadline)
          fail("reference run: ABORTED not set by the core reset");
      end
      aborted_after = axi_edge - run_start;
      wait_axi(64);
      check_aborted_run("reference run");
      if (irq != abort_irq)
        fail($sformatf("irq %b after the aborted reference run, expected %b", irq, abort_irq));
      $display("%s: core reset from core edge %0d of the run sets ABORTED %0d axi edges after the START write", part,
               reset_edge - 2 * run_start + 1, aborted_after);

      exercised = 1'b0;
      for (int offset = -3; offset <= 3; offset++) begin
        full_reset();
        configure();
        start_run();
        set_at = run_start + aborted_after;
        reset_edge = 2 * (run_start + ABORT_AFTER) - 1 + phase;
        reset_end = (reset_edge + 8) / 2 + 1;
        core_pulse(reset_edge, 8);
        write_at(STATUS, ST_ABORTED, set_at + offset - latency);
        wait_until_edge(set_at + 64);
        read_reg(STATUS, status);
        $display("%s: phase %0d, W1C aimed at ABORTED%s, taken at ABORTED%s: STATUS %h, irq %b", part, phase,
                 signed_text(offset), signed_text(write_taken - set_at), status, irq);
        if (write_taken <= set_at) begin
          if ((status & ST_RUN) != ST_ABORTED)
            fail($sformatf("STATUS %h after a W1C of ABORTED taken %0d edges from the edge that set it, expected ABORTED kept",
                           status, write_taken - set_at));
          if (abort_irq && (!irq || irq_fall > irq_rise))
            fail($sformatf("irq %b (rose at edge %0d, fell at %0d) with ABORTED kept and ABORT_IRQ_ENABLE set, expected high since the core left reset",
                           irq, irq_rise, irq_fall));
          if (abort_irq && irq_rise <= reset_end)
            fail($sformatf("irq rose at edge %0d while the core reset still held the port", irq_rise));
          if (!abort_irq && irq_rise >= 0)
            fail($sformatf("irq rose at edge %0d on an aborted run without the abort interrupt", irq_rise));
        end else begin
          if ((status & ST_RUN) != 0)
            fail($sformatf("STATUS %h after a W1C of ABORTED taken %0d edges after the edge that set it, expected 0",
                           status, write_taken - set_at));
          if (irq)
            fail("irq high after ABORTED was cleared");
        end
        if (write_taken == set_at)
          exercised = 1'b1;
        if (beats.size() != 0)
          fail($sformatf("%0d candidate beats after an aborted run, expected none", beats.size()));
      end
      if (!exercised)
        fail($sformatf("unexercised: no W1C of ABORTED was taken on the edge that set ABORTED (phase %0d)", phase));
    end
  endtask

  // A core reset pulse of one or two core edges during the peak search and before it, on four consecutive core
  // edges for each distance, since the peak scan reads the banks on one core edge in four. The run may end
  // either way, and the next run must be whole. Only a pulse that one edge samples lets the control out of
  // reset before the back end, since datapath_rst follows the control's reset by one cycle. A pulse of two
  // edges resets the peak unit while the control is still held, so it checks the abort and the next run only.
  task automatic test_short_reset();
    longint distances[3] = '{125, 585, 2925};
    longint done_edge, first;
    int done_runs, aborted_runs;
    logic [31:0] status;
    string what, outcome;
    begin_part($sformatf("short core reset of %0d core edges", pulse));
    reference_run();
    done_runs = 0;
    aborted_runs = 0;
    foreach (distances[i])
      for (int shift = 0; shift < 4; shift++) begin
        full_reset();
        configure();
        start_run();
        done_edge = 2 * (run_start + done_after) - 1;
        first = done_edge - distances[i] + shift;
        core_pulse(first, pulse);
        what = $sformatf("run with core_rst_n low from core edge %0d of the run, %0d before DONE",
                         first - 2 * run_start + 1, done_edge - first);
        wait_run_end(status);
        if ((status & ST_RUN) == ST_DONE) begin
          done_runs++;
          outcome = "DONE";
          check_done_run(what);
        end else if ((status & ST_RUN) == ST_ABORTED) begin
          aborted_runs++;
          outcome = "ABORTED";
          check_aborted_run(what);
        end else
          fail($sformatf("%s: STATUS %h, expected DONE alone or ABORTED alone", what, status));
        $display("%s: %s ended %s", part, what, outcome);
        write_reg(STATUS, ST_DONE | ST_ABORTED);
        read_expect(STATUS, 0, ST_RUN, {what, ": STATUS after the W1C"});

        start_run();
        wait_run_end(status);
        check_done_run({"next run after the ", what});
        write_reg(STATUS, ST_DONE);
      end
    $display("%s: %0d runs ended DONE and %0d ABORTED, and the run after each was DONE with its candidates and packet",
             part, done_runs, aborted_runs);
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  bit test_go = 1'b0;

  initial begin
    string abort_term;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("abort_irq=%d", abort_irq));
    void'($value$plusargs("pulse=%d", pulse));
    run_control = abort_irq ? IRQ_ENABLE | ABORT_IRQ_ENABLE : IRQ_ENABLE;
    abort_term = "not expected";
    if (abort_irq)
      abort_term = "expected";
    $display("nsss_port_tb: test %s, seed %0d, core_clk %.5f ns, %0d lanes, case %s, irq on ABORTED %s", test_name,
             seed, period_ns, LANES, case_name, abort_term);
    if (!(test_name inside {"write_withdrawn_idle", "write_withdrawn_busy", "read_withdrawn_busy", "random_master",
                            "pulse_aw_alone", "pulse_w_alone", "pulse_master_reset", "master_reset_idle",
                            "master_reset_ready", "done_w1c", "aborted_w1c", "short_reset"}))
      fail($sformatf("unknown test '%s'", test_name));
    if (pulse < 1 || pulse > 2)
      fail($sformatf("pulse of %0d core edges, expected 1 or 2", pulse));
    load_case();
    test_go = 1'b1;
  end

  task automatic finish_test();
    wait_axi(8);
    check_port_drained();
    $display("nsss_port_tb: %s done after %0d core cycles", test_name, core_cycle);
    $display("PORT TEST PASS");
    $finish;
  endtask

  initial begin
    wait (test_go);
    case (test_name)
      "write_withdrawn_idle": begin test_port("write withdrawn on an idle port");     finish_test(); end
      "write_withdrawn_busy": begin test_port("write withdrawn behind a response");   finish_test(); end
      "read_withdrawn_busy":  begin test_port("read withdrawn behind a response");    finish_test(); end
      "random_master":        begin test_port("random master");                       finish_test(); end
      "pulse_aw_alone":       begin test_lone_pulse(1'b1, 1'b0);                      finish_test(); end
      "pulse_w_alone":        begin test_lone_pulse(1'b0, 1'b0);                      finish_test(); end
      "pulse_master_reset":   begin test_master_reset();                              finish_test(); end
      "master_reset_idle":    begin test_idle_master_reset();                         finish_test(); end
      "master_reset_ready":   begin test_ready_master_reset();                        finish_test(); end
      default: ;
    endcase
  end
  initial begin wait (test_go); if (test_name == "done_w1c")    begin test_done_w1c();    finish_test(); end end
  initial begin wait (test_go); if (test_name == "aborted_w1c") begin test_aborted_w1c(); finish_test(); end end
  initial begin wait (test_go); if (test_name == "short_reset") begin test_short_reset(); finish_test(); end end

endmodule
