// Ping-pong of two 132-RE buffers between the FFT and the lanes. The FFT fills one buffer
// while the lanes read the other. A buffer only becomes readable with the last RE write of a
// complete subframe, so a subframe dropped part way never shows up in occ_ready, and its
// partial writes are overwritten by the next subframe.
module nsss_re_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_start,
  input  logic        run_abort,

  input  logic        re_wr_en,
  input  logic [7:0]  re_wr_addr,
  input  logic [31:0] re_wr_data,
  input  logic        re_wr_last,
  output logic        re_fill_ready,

  input  logic        re_rd_en,
  input  logic [7:0]  re_rd_addr,
  input  logic        re_rd_pending,
  output logic [31:0] re_rd_data,
  input  logic        occ_release,
  output logic        occ_ready,
  output logic        clock_request
);

  // Buffer clock, open for a write, for a read until its data has been
  // registered, and for a release. The flags change only on those events, so
  // they hold while the gate is closed.
  logic buffer_clk;
  logic buffer_open;

  assign buffer_open = re_wr_en || re_rd_en || re_rd_pending || occ_release;

  // Trunk gate's share, the same open condition as this gate's enable
  assign clock_request = buffer_open || rst || run_start || run_abort;

  nsss_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (buffer_open),
    .rst     (rst || run_start || run_abort),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no write, read or release pending
  always @(posedge clk) begin
    if (!(buffer_open || rst || run_start || run_abort || scan_en)) begin
      assert (!re_wr_en && !re_rd_en && !re_rd_pending && !occ_release)
        else $fatal(1, "u_re_buffer: gate closed with an access pending");
    end
  end
`endif

  // Buffer state
  logic [1:0] full;
  logic       fill_select;
  logic       read_select;
  logic [1:0] full_next;
  logic       fill_select_next;
  logic       read_select_next;

  always_comb begin
    full_next        = full;
    fill_select_next = fill_select;
    read_select_next = read_select;
    if (re_wr_en && re_wr_last) begin
      full_next[fill_select] = 1'b1;
      fill_select_next       = !fill_select;
    end
    if (occ_release && full[read_select]) begin
      full_next[read_select] = 1'b0;
      read_select_next       = !read_select;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (rst || run_start || run_abort) begin
      full          <= 2'b00;
      fill_select   <= 1'b0;
      read_select   <= 1'b0;
      occ_ready     <= 1'b0;
      re_fill_ready <= 1'b1;
    end else begin
      full          <= full_next;
      fill_select   <= fill_select_next;
      read_select   <= read_select_next;
      occ_ready     <= full_next[read_select_next];
      re_fill_ready <= !full_next[fill_select_next];
    end
  end

  // Memories
  logic [31:0] buffer_rdata [2];
  logic        buffer_ce [2];
  logic        buffer_we [2];
  logic [7:0]  buffer_addr [2];

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign buffer_we[m]   = re_wr_en && fill_select == (m == 1);
    assign buffer_ce[m]   = buffer_we[m] || (re_rd_en && read_select == (m == 1) && full[m]);
    assign buffer_addr[m] = buffer_we[m] ? re_wr_addr : re_rd_addr;
  end

  nsss_sram_256x32 u_sram_0 (
    .clk   (buffer_clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (re_wr_data),
    .rdata (buffer_rdata[0])
  );

  nsss_sram_256x32 u_sram_1 (
    .clk   (buffer_clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (re_wr_data),
    .rdata (buffer_rdata[1])
  );

  // Read data follows the buffer that was read two cycles earlier
  logic read_source [2];

  always_ff @(posedge buffer_clk) begin
    read_source[0] <= read_select;
    read_source[1] <= read_source[0];
  end

  assign re_rd_data = read_source[1] ? buffer_rdata[1] : buffer_rdata[0];

endmodule
