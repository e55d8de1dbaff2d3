// 128-point radix-2 DIF FFT of one symbol, in place, on two single-port 64x28 stores. Point a
// lives in store parity(a) at row a >> 1, so both points of a butterfly can be read in one cycle
// and written back in another, and one butterfly is issued every two cycles. After the last
// stage the 12 NSSS bins are read from their bit-reversed positions and written to the RE buffer.
module nsss_fft
  import nsss_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_start,
  input  logic        run_abort,

  input  logic        sample_valid,
  input  logic [6:0]  sample_point,
  input  logic [3:0]  sample_symbol,
  input  logic        sample_last,
  input  logic [27:0] sample_data,
  output logic        store_release,

  input  logic        re_fill_ready,
  output logic        re_wr_en,
  output logic [7:0]  re_wr_addr,
  output logic [31:0] re_wr_data,
  output logic        re_wr_last,
  output logic        clock_request
);

  typedef enum logic [1:0] {
    LOAD,
    BUTTERFLY,
    DRAIN,
    READOUT
  } state_t;

  state_t     state;
  logic       flush;
  logic [2:0] stage;
  logic [5:0] butterfly;
  logic       issue_phase;
  logic [3:0] bin;
  logic [7:0] re_base;
  logic       subframe_last;

  assign flush = run_start | run_abort;

  // FFT clock, open from a sample until the last RE write and the store
  // release have been cleared
  logic [4:0] pipe_valid;
  logic [1:0] bin_valid;
  logic       fft_clk;
  logic       fft_open;

  assign fft_open = sample_valid || state != LOAD || pipe_valid != 5'd0 || bin_valid != 2'd0 ||
                    re_wr_en || store_release;

  // Trunk gate's share, the same open condition as this gate's enable
  assign clock_request = fft_open || rst || flush;

  nsss_clock_gate u_fft_gate (
    .clk     (clk),
    .enable  (fft_open),
    .rst     (rst || flush),
    .scan_en (scan_en),
    .gclk    (fft_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no sample, write or release pending
  always @(posedge clk) begin
    if (!(fft_open || rst || flush || scan_en)) begin
      assert (!sample_valid && !re_wr_en && !store_release && pipe_valid == 5'd0 && bin_valid == 2'd0)
        else $fatal(1, "u_fft: gate closed with a valid or pulse flag set");
    end
  end
`endif

  // Butterfly addressing
  logic [5:0] low_mask;
  logic [6:0] point_a;
  logic [5:0] row_a;
  logic [5:0] row_b;
  logic [5:0] twiddle_index;
  logic       issue;

  assign low_mask      = 6'h3f >> stage;
  assign point_a       = {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
  assign row_a         = point_a[6:1];
  assign row_b         = 6'((point_a | (7'd64 >> stage)) >> 1);
  assign twiddle_index = (butterfly & low_mask) << stage;
  assign issue         = state == BUTTERFLY && !issue_phase;

  // Bin readout
  logic [6:0] bin_position;
  logic       readout;

  function automatic logic [6:0] bit_reverse_7(input logic [6:0] value);
    for (int k = 0; k < 7; k++) begin
      bit_reverse_7[k] = value[6 - k];
    end
  endfunction

  assign bin_position = bit_reverse_7(7'(bin) + 7'd122);
  assign readout      = state == READOUT && re_fill_ready;

  // Butterfly pipeline: read, twiddle, sum and difference, partial products, sums, write
  logic        pipe_parity [5];
  logic [5:0]  pipe_row_a [5];
  logic [5:0]  pipe_row_b [5];
  logic [5:0]  pipe_twiddle_index;
  logic [27:0] pipe_twiddle;

  always_ff @(posedge fft_clk) begin
    if (rst || flush) begin
      pipe_valid <= 5'd0;
    end else begin
      pipe_valid <= {pipe_valid[3:0], issue};
    end
  end

  always_ff @(posedge fft_clk) begin
    pipe_parity[0]     <= ^point_a;
    pipe_row_a[0]      <= row_a;
    pipe_row_b[0]      <= row_b;
    pipe_twiddle_index <= twiddle_index;
    pipe_twiddle       <= twiddle_rom(pipe_twiddle_index);
    for (int k = 1; k < 5; k++) begin
      pipe_parity[k] <= pipe_parity[k - 1];
      pipe_row_a[k]  <= pipe_row_a[k - 1];
      pipe_row_b[k]  <= pipe_row_b[k - 1];
    end
  end

  // Stores
  logic [27:0] store_rdata [2];
  logic        store_ce [2];
  logic        store_we [2];
  logic [5:0]  store_addr [2];
  logic [27:0] store_wdata [2];
  logic [27:0] butterfly_sum;
  logic [27:0] butterfly_product;

  // Priority: butterfly write, butterfly read, bin read, sample write
  logic       load_write;
  logic       butterfly_write;
  logic [5:0] sample_row;
  logic [5:0] bin_row;

  assign load_write      = state == LOAD && sample_valid;
  assign butterfly_write = pipe_valid[4];
  assign sample_row      = sample_point[6:1];
  assign bin_row         = bin_position[6:1];

  for (genvar m = 0; m < 2; m++) begin : g_port
    logic holds_a;
    logic holds_sample;
    logic holds_bin;

    assign holds_a      = pipe_parity[4] == (m == 1);
    assign holds_sample = (^sample_point) == (m == 1);
    assign holds_bin    = (^bin_position) == (m == 1);

    always_comb begin
      store_ce[m]    = load_write && holds_sample;
      store_we[m]    = load_write && holds_sample;
      store_addr[m]  = sample_row;
      store_wdata[m] = sample_data;

      if (butterfly_write) begin
        store_ce[m]    = 1'b1;
        store_we[m]    = 1'b1;
        store_addr[m]  = holds_a ? pipe_row_a[4] : pipe_row_b[4];
        store_wdata[m] = holds_a ? butterfly_sum : butterfly_product;
      end else if (issue) begin
        store_ce[m]   = 1'b1;
        store_we[m]   = 1'b0;
        store_addr[m] = ((^point_a) == (m == 1)) ? row_a : row_b;
      end else if (readout) begin
        store_ce[m]   = holds_bin;
        store_we[m]   = 1'b0;
        store_addr[m] = bin_row;
      end
    end
  end

  nsss_sram_64x28 u_sram_even (
    .clk   (fft_clk),
    .ce    (store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_addr[0]),
    .wdata (store_wdata[0]),
    .rdata (store_rdata[0])
  );

  nsss_sram_64x28 u_sram_odd (
    .clk   (fft_clk),
    .ce    (store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_addr[1]),
    .wdata (store_wdata[1]),
    .rdata (store_rdata[1])
  );

  // Sum and halved difference
  logic signed [13:0] ar;
  logic signed [13:0] ai;
  logic signed [13:0] br;
  logic signed [13:0] bi;
  logic signed [13:0] half_sum_re;
  logic signed [13:0] half_sum_im;
  logic signed [13:0] half_diff_re;
  logic signed [13:0] half_diff_im;

  assign ar      = pipe_parity[1] ? store_rdata[1][13:0]  : store_rdata[0][13:0];
  assign ai      = pipe_parity[1] ? store_rdata[1][27:14] : store_rdata[0][27:14];
  assign br      = pipe_parity[1] ? store_rdata[0][13:0]  : store_rdata[1][13:0];
  assign bi      = pipe_parity[1] ? store_rdata[0][27:14] : store_rdata[1][27:14];
  assign half_sum_re  = 14'((15'(ar) + 15'(br)) >>> 1);
  assign half_sum_im  = 14'((15'(ai) + 15'(bi)) >>> 1);
  assign half_diff_re = 14'((15'(ar) - 15'(br)) >>> 1);
  assign half_diff_im = 14'((15'(ai) - 15'(bi)) >>> 1);

  logic [27:0]        half_sum [3];
  logic signed [13:0] dr;
  logic signed [13:0] di;
  logic [27:0]        twiddle;

  always_ff @(posedge fft_clk) begin
    half_sum[0] <= {half_sum_im, half_sum_re};
    half_sum[1] <= half_sum[0];
    half_sum[2] <= half_sum[1];
    dr          <= half_diff_re;
    di          <= half_diff_im;
    twiddle     <= pipe_twiddle;
  end

  assign butterfly_sum = half_sum[2];

  // Twiddle halves: signed upper 7 bits, unsigned lower 7 bits
  logic signed [6:0] wr_high;
  logic signed [7:0] wr_low;
  logic signed [6:0] wi_high;
  logic signed [7:0] wi_low;

  assign wr_high = twiddle[27:21];
  assign wr_low  = {1'b0, twiddle[20:14]};
  assign wi_high = twiddle[13:7];
  assign wi_low  = {1'b0, twiddle[6:0]};

  logic signed [21:0] dr_wr_high;
  logic signed [21:0] dr_wr_low;
  logic signed [21:0] dr_wi_high;
  logic signed [21:0] dr_wi_low;
  logic signed [21:0] di_wr_high;
  logic signed [21:0] di_wr_low;
  logic signed [21:0] di_wi_high;
  logic signed [21:0] di_wi_low;

  always_ff @(posedge fft_clk) begin
    dr_wr_high <= 22'(dr) * 22'(wr_high);
    dr_wr_low  <= 22'(dr) * 22'(wr_low);
    dr_wi_high <= 22'(dr) * 22'(wi_high);
    dr_wi_low  <= 22'(dr) * 22'(wi_low);
    di_wr_high <= 22'(di) * 22'(wr_high);
    di_wr_low  <= 22'(di) * 22'(wr_low);
    di_wi_high <= 22'(di) * 22'(wi_high);
    di_wi_low  <= 22'(di) * 22'(wi_low);
  end

  logic signed [28:0] product_re;
  logic signed [28:0] product_im;

  always_ff @(posedge fft_clk) begin
    product_re <= (29'(dr_wr_high) <<< 7) + 29'(dr_wr_low) - (29'(di_wi_high) <<< 7) - 29'(di_wi_low);
    product_im <= (29'(dr_wi_high) <<< 7) + 29'(dr_wi_low) + (29'(di_wr_high) <<< 7) + 29'(di_wr_low);
  end

  function automatic logic [13:0] saturate_14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      saturate_14 = 14'h1fff;
    end else if (value < -16'sd8192) begin
      saturate_14 = 14'h2000;
    end else begin
      saturate_14 = value[13:0];
    end
  endfunction

  logic signed [15:0] shifted_re;
  logic signed [15:0] shifted_im;

  assign shifted_re        = 16'(product_re >>> 13);
  assign shifted_im        = 16'(product_im >>> 13);
  assign butterfly_product = {saturate_14(shifted_im), saturate_14(shifted_re)};

  // Sequencing. Stages follow each other without a gap: the first read that depends on a
  // write of the previous stage comes at least 64 cycles after that write's own read, far
  // beyond the 5-cycle pipeline.
  logic pipe_busy;

  assign pipe_busy = |pipe_valid;

  always_ff @(posedge fft_clk) begin
    if (rst || flush) begin
      state         <= LOAD;
      stage         <= 3'd0;
      butterfly     <= 6'd0;
      issue_phase   <= 1'b0;
      bin           <= 4'd0;
      store_release <= 1'b0;
    end else begin
      store_release <= 1'b0;
      case (state)
        LOAD: begin
          if (sample_valid && sample_point == 7'd127) begin
            state       <= BUTTERFLY;
            stage       <= 3'd0;
            butterfly   <= 6'd0;
            issue_phase <= 1'b0;
          end
        end
        BUTTERFLY: begin
          issue_phase <= !issue_phase;
          if (issue) begin
            butterfly <= butterfly + 6'd1;
            if (butterfly == 6'd63) begin
              stage <= stage + 3'd1;
              if (stage == 3'd6) begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          bin <= 4'd0;
          if (!pipe_busy) begin
            state <= READOUT;
          end
        end
        default: begin
          if (readout) begin
            bin <= bin + 4'd1;
            if (bin == 4'd11) begin
              state         <= LOAD;
              store_release <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge fft_clk) begin
    if (state == LOAD && sample_valid && sample_point == 7'd127) begin
      re_base       <= 8'({sample_symbol - 4'd3, 3'b000}) + 8'({sample_symbol - 4'd3, 2'b00});
      subframe_last <= sample_last;
    end
  end

  // RE write: bin data two cycles after its read, sign-extended
  logic       bin_parity [2];
  logic [7:0] bin_index [2];
  logic       bin_last [2];

  always_ff @(posedge fft_clk) begin
    if (rst || flush) begin
      bin_valid <= 2'd0;
      re_wr_en  <= 1'b0;
    end else begin
      bin_valid    <= {bin_valid[0], readout};
      re_wr_en     <= bin_valid[1];
    end
  end

  logic [27:0] bin_data;

  assign bin_data = bin_parity[1] ? store_rdata[1] : store_rdata[0];

  always_ff @(posedge fft_clk) begin
    bin_parity[0] <= ^bin_position;
    bin_index[0]  <= re_base + 8'(bin);
    bin_last[0]   <= subframe_last && bin == 4'd11;
    bin_parity[1] <= bin_parity[0];
    bin_index[1]  <= bin_index[0];
    bin_last[1]   <= bin_last[0];
    re_wr_addr    <= bin_index[1];
    re_wr_last    <= bin_last[1];
    re_wr_data    <= {{2{bin_data[27]}}, bin_data[27:14], {2{bin_data[13]}}, bin_data[13:0]};
  end

endmodule
