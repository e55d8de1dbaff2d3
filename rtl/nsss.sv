// NSSS detector top: reset synchronizers, front end, lanes, energy banks, peak search and registers
module nsss #(
  parameter int NUM_LANES = 3
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_sync;
  logic core_rst_early;
  logic core_rst;
  logic axi_rst_sync;
  logic axi_rst_early;
  logic axi_rst;

  nsss_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_sync  (core_rst_sync),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  nsss_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .rst_sync  (axi_rst_sync),
    .rst_early (axi_rst_early),
    .rst       (axi_rst)
  );

  // Only the AXI readies look at a synchronizer output, and only the core's
  logic unused_axi_rst_sync;

  assign unused_axi_rst_sync = axi_rst_sync;

  // Scan chains are stitched into the netlist
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = {8{scan_mode}} & 8'b0;

  // Configuration and handshakes between the domains
  logic [6:0]       cfg_occurrences;
  logic [15:0]      cfg_threshold;
  logic [5:0]       cfg_energy_shift;
  logic [3:0][15:0] cfg_doppler_step;
  logic             start_req;
  logic             start_ack;
  logic             done_req;
  logic             done_ack;
  logic             rb_req;
  logic [10:0]      rb_word;
  logic             rb_ack;
  logic [63:0]      rb_data;
  logic [6:0]       progress;
  logic [15:0]      occurrence_cycles;
  logic [15:0]      occurrence_interval;
  logic [15:0]      dropped_count;
  logic [3:0][31:0] candidates;

  // Core trunk clock, gated above every unit gate that is closed in the wait
  logic                 core_trunk_clk;
  logic                 input_request;
  logic                 fft_request;
  logic                 buffer_request;
  logic                 broadcast_request;
  logic [NUM_LANES-1:0] lane_request;
  logic                 energy_request;
  logic [7:0]           bank_request;
  logic                 peak_request;
  logic                 control_request;
  logic                 input_wake;
  logic                 control_wake;

  // Front end
  logic        run_start;
  logic        run_abort;
  logic        store_release;
  logic        sample_valid;
  logic [6:0]  sample_point;
  logic [3:0]  sample_symbol;
  logic        sample_last;
  logic [27:0] sample_data;
  logic        re_fill_ready;
  logic        re_wr_en;
  logic [7:0]  re_wr_addr;
  logic [31:0] re_wr_data;
  logic        re_wr_last;
  logic        re_rd_en;
  logic [7:0]  re_rd_addr;
  logic        re_rd_pending;
  logic [31:0] re_rd_data;
  logic        occ_release;
  logic        occ_ready;

  nsss_input u_input (
    .clk           (core_clk),
    .gate_clk      (core_trunk_clk),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .occurrences   (cfg_occurrences),
    .dropped_count (dropped_count),
    .store_release (store_release),
    .sample_valid  (sample_valid),
    .sample_point  (sample_point),
    .sample_symbol (sample_symbol),
    .sample_last   (sample_last),
    .sample_data   (sample_data),
    .clock_request (input_request),
    .wake_request  (input_wake)
  );

  nsss_fft u_fft (
    .clk           (core_trunk_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .sample_valid  (sample_valid),
    .sample_point  (sample_point),
    .sample_symbol (sample_symbol),
    .sample_last   (sample_last),
    .sample_data   (sample_data),
    .store_release (store_release),
    .re_fill_ready (re_fill_ready),
    .re_wr_en      (re_wr_en),
    .re_wr_addr    (re_wr_addr),
    .re_wr_data    (re_wr_data),
    .re_wr_last    (re_wr_last),
    .clock_request (fft_request)
  );

  nsss_re_buffer u_re_buffer (
    .clk           (core_trunk_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .run_start     (run_start),
    .run_abort     (run_abort),
    .re_wr_en      (re_wr_en),
    .re_wr_addr    (re_wr_addr),
    .re_wr_data    (re_wr_data),
    .re_wr_last    (re_wr_last),
    .re_fill_ready (re_fill_ready),
    .re_rd_en      (re_rd_en),
    .re_rd_addr    (re_rd_addr),
    .re_rd_pending (re_rd_pending),
    .re_rd_data    (re_rd_data),
    .occ_release   (occ_release),
    .occ_ready     (occ_ready),
    .clock_request (buffer_request)
  );

  // RE broadcast and lanes
  logic                       datapath_rst;
  logic                       broadcast_valid;
  logic [7:0]                 broadcast_index;
  logic [NUM_LANES-1:0]       lane_re_valid;
  logic [NUM_LANES-1:0][7:0]  lane_re_index;
  logic [NUM_LANES-1:0][31:0] lane_re_data;
  logic [NUM_LANES-1:0][6:0]  pass_root;
  logic [NUM_LANES-1:0][15:0] pass_step;
  logic                       shadow_shift;
  logic [NUM_LANES-1:0]       shadow_loaded;
  logic [NUM_LANES:0][35:0]   chain;

  nsss_broadcast #(
    .NUM_LANES (NUM_LANES)
  ) u_broadcast (
    .clk           (core_trunk_clk),
    .rst           (datapath_rst),
    .scan_en       (scan_en),
    .in_valid      (broadcast_valid),
    .in_index      (broadcast_index),
    .in_data       (re_rd_data),
    .out_valid     (lane_re_valid),
    .out_index     (lane_re_index),
    .out_data      (lane_re_data),
    .clock_request (broadcast_request)
  );

  // Lane i + 1 shifts into lane i, lane 0 into the energy unit
  assign chain[NUM_LANES] = 36'd0;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    nsss_lane u_lane (
      .clk           (core_trunk_clk),
      .rst           (datapath_rst),
      .scan_en       (scan_en),
      .re_valid      (lane_re_valid[i]),
      .re_index      (lane_re_index[i]),
      .re_data       (lane_re_data[i]),
      .pass_root     (pass_root[i]),
      .pass_step     (pass_step[i]),
      .shadow_shift  (shadow_shift),
      .chain_in      (chain[i + 1]),
      .chain_out     (chain[i]),
      .shadow_loaded (shadow_loaded[i]),
      .clock_request (lane_request[i])
    );
  end

  // Every lane loads in the same cycle, so lane 0 stands for all
  logic unused_shadow_loaded;

  assign unused_shadow_loaded = ^shadow_loaded[NUM_LANES-1:1];

  // Energy and banks
  logic        sum_valid;
  logic [35:0] sum_data;
  logic [10:0] sum_word;
  logic [1:0]  sum_field;
  logic        sum_first;
  logic        sum_group_last;
  logic        sum_occ_last;
  logic        en_valid;
  logic [15:0] en_value;
  logic [10:0] en_word;
  logic [1:0]  en_field;
  logic        en_first;
  logic        en_group_last;
  logic        en_occ_last;
  logic [7:0]  occ_written;
  logic [7:0]  bank_rd_en;
  logic [7:0]  bank_rd_row;
  logic [7:0]  bank_rd_pending;
  logic [7:0][63:0] bank_rd_data;

  nsss_energy u_energy (
    .clk            (core_trunk_clk),
    .rst            (datapath_rst),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_word       (sum_word),
    .sum_field      (sum_field),
    .sum_first      (sum_first),
    .sum_group_last (sum_group_last),
    .sum_occ_last   (sum_occ_last),
    .cfg_shift      (cfg_energy_shift),
    .en_valid       (en_valid),
    .en_value       (en_value),
    .en_word        (en_word),
    .en_field       (en_field),
    .en_first       (en_first),
    .en_group_last  (en_group_last),
    .en_occ_last    (en_occ_last),
    .clock_request  (energy_request)
  );

  for (genvar i = 0; i < 8; i++) begin : g_bank
    nsss_bank #(
      .BANK_INDEX (i)
    ) u_bank (
      .clk           (core_trunk_clk),
      .rst           (datapath_rst),
      .scan_en       (scan_en),
      .en_valid      (en_valid),
      .en_value      (en_value),
      .en_word       (en_word),
      .en_field      (en_field),
      .en_first      (en_first),
      .en_group_last (en_group_last),
      .en_occ_last   (en_occ_last),
      .rd_en         (bank_rd_en[i]),
      .rd_row        (bank_rd_row),
      .rd_pending    (bank_rd_pending[i]),
      .rd_data       (bank_rd_data[i]),
      .occ_written   (occ_written[i]),
      .clock_request (bank_request[i])
    );
  end

  // Peak search
  logic        peak_start;
  logic        peak_rd_en;
  logic [10:0] peak_rd_word;
  logic [63:0] peak_rd_data;
  logic        peak_done;

  nsss_peak u_peak (
    .clk           (core_trunk_clk),
    .rst           (datapath_rst),
    .scan_en       (scan_en),
    .start         (peak_start),
    .threshold     (cfg_threshold),
    .rd_data       (peak_rd_data),
    .rd_en         (peak_rd_en),
    .rd_word       (peak_rd_word),
    .done          (peak_done),
    .candidate     (candidates),
    .clock_request (peak_request)
  );

  // Sequencing and registers
  nsss_control #(
    .NUM_LANES (NUM_LANES)
  ) u_control (
    .clk                 (core_clk),
    .gate_clk            (core_trunk_clk),
    .rst                 (core_rst),
    .axi_in_reset        (axi_rst),
    .scan_en             (scan_en),
    .start_req           (start_req),
    .start_ack           (start_ack),
    .done_req            (done_req),
    .done_ack            (done_ack),
    .rb_req              (rb_req),
    .rb_word             (rb_word),
    .rb_ack              (rb_ack),
    .rb_data             (rb_data),
    .cfg_occurrences     (cfg_occurrences),
    .cfg_doppler_step    (cfg_doppler_step),
    .progress            (progress),
    .occurrence_cycles   (occurrence_cycles),
    .occurrence_interval (occurrence_interval),
    .run_start           (run_start),
    .run_abort           (run_abort),
    .occ_ready           (occ_ready),
    .re_rd_en            (re_rd_en),
    .re_rd_addr          (re_rd_addr),
    .re_rd_pending       (re_rd_pending),
    .occ_release         (occ_release),
    .broadcast_valid     (broadcast_valid),
    .broadcast_index     (broadcast_index),
    .pass_root           (pass_root),
    .pass_step           (pass_step),
    .shadow_shift        (shadow_shift),
    .shadow_loaded       (shadow_loaded[0]),
    .chain_data          (chain[0]),
    .sum_valid           (sum_valid),
    .sum_data            (sum_data),
    .sum_word            (sum_word),
    .sum_field           (sum_field),
    .sum_first           (sum_first),
    .sum_group_last      (sum_group_last),
    .sum_occ_last        (sum_occ_last),
    .occ_written         (occ_written),
    .bank_rd_en          (bank_rd_en),
    .bank_rd_row         (bank_rd_row),
    .bank_rd_pending     (bank_rd_pending),
    .bank_rd_data        (bank_rd_data),
    .peak_start          (peak_start),
    .peak_rd_en          (peak_rd_en),
    .peak_rd_word        (peak_rd_word),
    .peak_rd_data        (peak_rd_data),
    .peak_done           (peak_done),
    .datapath_rst        (datapath_rst),
    .clock_request       (control_request),
    .wake_request        (control_wake)
  );

  // The trunk gate opens whenever one of the gates below it may open. The OR
  // of every gate's request crosses the die, so it is registered, and the
  // trunk gate is open in the cycle after any request and in every cycle in
  // which a register outside the trunk could raise one. With the trunk
  // closed on the edge before, no register behind it has changed, so a
  // request can only rise through those outside terms. The assertion below
  // checks that no request is ever set while the trunk is closed.
  logic core_trunk_request;
  logic core_trunk_pending;
  logic core_trunk_open;

  assign core_trunk_request = input_request | fft_request | buffer_request | broadcast_request | (|lane_request) |
                              energy_request | (|bank_request) | peak_request | control_request;

  always_ff @(posedge core_clk) begin
    core_trunk_pending <= core_trunk_request;
  end

  assign core_trunk_open = core_trunk_pending | input_wake | control_wake | datapath_rst;

`ifndef SYNTHESIS
  // Trunk closed: no gate below it may open
  always @(posedge core_clk) begin
    if (!(core_trunk_open || core_rst || scan_en)) begin
      assert (!core_trunk_request)
        else $fatal(1, "nsss: core trunk gate closed with a request of a gate below it");
    end
  end
`endif

  nsss_clock_gate u_core_trunk_gate (
    .clk     (core_clk),
    .enable  (core_trunk_open),
    .rst     (core_rst),
    .scan_en (scan_en),
    .gclk    (core_trunk_clk)
  );

  nsss_regs u_regs (
    .clk                 (axi_clk),
    .rst                 (axi_rst),
    .rst_early           (axi_rst_early),
    .scan_en             (scan_en),
    .core_reset_sync     (core_rst_sync),
    .core_reset_early    (core_rst_early),
    .core_in_reset       (core_rst),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tlast        (m_axis_tlast),
    .irq                 (irq),
    .cfg_occurrences     (cfg_occurrences),
    .cfg_threshold       (cfg_threshold),
    .cfg_energy_shift    (cfg_energy_shift),
    .cfg_doppler_step    (cfg_doppler_step),
    .start_req           (start_req),
    .start_ack           (start_ack),
    .done_req            (done_req),
    .done_ack            (done_ack),
    .candidates          (candidates),
    .rb_req              (rb_req),
    .rb_word             (rb_word),
    .rb_ack              (rb_ack),
    .rb_data             (rb_data),
    .progress            (progress),
    .occurrence_cycles   (occurrence_cycles),
    .occurrence_interval (occurrence_interval),
    .dropped_count       (dropped_count)
  );

endmodule
