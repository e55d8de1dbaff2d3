// Ramp transform and magnitude square of the correlation sums. The lanes send
// four residue sums T[rho] per Hadamard row, and a radix-4 butterfly turns them
// into the ramp sums S[k] = sum of j^(k rho) T[rho], one per cycle and with
// the tags that came with T[k]. Each square is split into a signed high and an
// unsigned low half, so the partial products are registered before they are
// summed. Tags travel alongside, and the last stage is the register halfway to
// the banks. LATENCY counts from sum_valid to en_valid.
module nsss_energy (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [35:0] sum_data,
  input  logic [10:0] sum_word,
  input  logic [1:0]  sum_field,
  input  logic        sum_first,
  input  logic        sum_group_last,
  input  logic        sum_occ_last,
  input  logic [5:0]  cfg_shift,
  output logic        en_valid,
  output logic [15:0] en_value,
  output logic [10:0] en_word,
  output logic [1:0]  en_field,
  output logic        en_first,
  output logic        en_group_last,
  output logic        en_occ_last,
  output logic        clock_request
);

  localparam int LATENCY = 11;
  localparam int TAG_BITS = 16;

  // Energy clock, open from a sum until the last energy has left
  logic                valid [LATENCY];
  logic [LATENCY-1:0]  stage_valid;
  logic                energy_clk;
  logic                energy_open;

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_stage_valid
    assign stage_valid[stage] = valid[stage];
  end

  assign energy_open = sum_valid || stage_valid != '0;

  // Trunk gate's share, the same open condition as this gate's enable
  assign clock_request = energy_open || rst;

  nsss_clock_gate u_energy_gate (
    .clk     (clk),
    .enable  (energy_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (energy_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no sum in the pipeline
  always @(posedge clk) begin
    if (!(energy_open || rst || scan_en)) begin
      assert (!sum_valid && !valid[0] && !en_valid)
        else $fatal(1, "u_energy: gate closed with a sum in the pipeline");
    end
  end
`endif

  // tags and valid per stage
  logic [TAG_BITS-1:0] tags [LATENCY];

  always_ff @(posedge energy_clk) begin
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= sum_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid[stage] <= valid[stage - 1];
      end
    end
  end

  always_ff @(posedge energy_clk) begin
    tags[0] <= {sum_word, sum_field, sum_first, sum_group_last, sum_occ_last};
    for (int stage = 1; stage < LATENCY; stage++) begin
      tags[stage] <= tags[stage - 1];
    end
  end

  // input registers and two-word delay
  logic signed [17:0] word_real [3];
  logic signed [17:0] word_imag [3];
  logic               word_last;

  always_ff @(posedge energy_clk) begin
    word_real[0] <= sum_data[17:0];
    word_imag[0] <= sum_data[35:18];
    word_last <= sum_group_last;
    for (int delay = 1; delay < 3; delay++) begin
      word_real[delay] <= word_real[delay - 1];
      word_imag[delay] <= word_imag[delay - 1];
    end
  end

  // First butterfly, on T[rho] and T[rho + 2]. The pair (T0, T2) comes the
  // cycle before the row's last word and is kept for one cycle in sum and
  // difference, the pair (T1, T3) goes straight into the hold registers.
  logic signed [17:0] pair_sum_real;
  logic signed [17:0] pair_sum_imag;
  logic signed [17:0] pair_difference_real;
  logic signed [17:0] pair_difference_imag;
  logic signed [17:0] even_sum_real;
  logic signed [17:0] even_sum_imag;
  logic signed [17:0] even_difference_real;
  logic signed [17:0] even_difference_imag;

  assign pair_sum_real = word_real[2] + word_real[0];
  assign pair_sum_imag = word_imag[2] + word_imag[0];
  assign pair_difference_real = word_real[2] - word_real[0];
  assign pair_difference_imag = word_imag[2] - word_imag[0];

  always_ff @(posedge energy_clk) begin
    even_sum_real <= pair_sum_real;
    even_sum_imag <= pair_sum_imag;
    even_difference_real <= pair_difference_real;
    even_difference_imag <= pair_difference_imag;
  end

  // hold A = T0 + T2, B = T0 - T2, C = T1 + T3, D = T1 - T3
  logic signed [17:0] hold_a_real;
  logic signed [17:0] hold_a_imag;
  logic signed [17:0] hold_b_real;
  logic signed [17:0] hold_b_imag;
  logic signed [17:0] hold_c_real;
  logic signed [17:0] hold_c_imag;
  logic signed [17:0] hold_d_real;
  logic signed [17:0] hold_d_imag;
  logic [1:0]         ramp;

  always_ff @(posedge energy_clk) begin
    if (word_last) begin
      hold_a_real <= even_sum_real;
      hold_a_imag <= even_sum_imag;
      hold_b_real <= even_difference_real;
      hold_b_imag <= even_difference_imag;
      hold_c_real <= pair_sum_real;
      hold_c_imag <= pair_sum_imag;
      hold_d_real <= pair_difference_real;
      hold_d_imag <= pair_difference_imag;
    end
  end

  always_ff @(posedge energy_clk) begin
    if (rst || word_last) begin
      ramp <= 2'd0;
    end else begin
      ramp <= ramp + 2'd1;
    end
  end

  // Second butterfly, one ramp per cycle: S0 = A + C, S1 = B + jD,
  // S2 = A - C, S3 = B - jD.
  logic signed [17:0] left_real;
  logic signed [17:0] left_imag;
  logic signed [17:0] right_real;
  logic signed [17:0] right_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;

  always_comb begin
    if (ramp[0]) begin
      left_real = hold_b_real;
      left_imag = hold_b_imag;
      right_real = -hold_d_imag;
      right_imag = hold_d_real;
    end else begin
      left_real = hold_a_real;
      left_imag = hold_a_imag;
      right_real = hold_c_real;
      right_imag = hold_c_imag;
    end
  end

  always_ff @(posedge energy_clk) begin
    sum_real <= ramp[1] ? left_real - right_real : left_real + right_real;
    sum_imag <= ramp[1] ? left_imag - right_imag : left_imag + right_imag;
  end

  // partial squares, x = 512 high + low
  logic signed [8:0] real_high;
  logic signed [9:0] real_low;
  logic signed [8:0] imag_high;
  logic signed [9:0] imag_low;

  assign real_high = sum_real[17:9];
  assign real_low = {1'b0, sum_real[8:0]};
  assign imag_high = sum_imag[17:9];
  assign imag_low = {1'b0, sum_imag[8:0]};

  logic signed [18:0] real_high_high;
  logic signed [18:0] real_high_low;
  logic signed [18:0] real_low_low;
  logic signed [18:0] imag_high_high;
  logic signed [18:0] imag_high_low;
  logic signed [18:0] imag_low_low;

  always_ff @(posedge energy_clk) begin
    real_high_high <= real_high * real_high;
    real_high_low <= real_high * real_low;
    real_low_low <= real_low * real_low;
    imag_high_high <= imag_high * imag_high;
    imag_high_low <= imag_high * imag_low;
    imag_low_low <= imag_low * imag_low;
  end

  // pair sums
  logic [19:0] high_high;
  logic [20:0] high_low;
  logic [19:0] low_low;

  always_ff @(posedge energy_clk) begin
    high_high <= 20'(real_high_high) + 20'(imag_high_high);
    high_low <= 21'(real_high_low) + 21'(imag_high_low);
    low_low <= 20'(real_low_low) + 20'(imag_low_low);
  end

  // Sr^2 + Si^2, at most 2^35, so 36 bits hold it without a sign
  logic [35:0] square_sum;
  logic [35:0] magnitude;

  assign square_sum = (36'(high_high) << 18) + (36'($signed(high_low)) << 10) + 36'(low_low);

  always_ff @(posedge energy_clk) begin
    magnitude <= square_sum;
  end

  // shift and saturate
  logic [35:0] shifted;
  logic [15:0] energy;

  assign shifted = magnitude >> cfg_shift;

  always_ff @(posedge energy_clk) begin
    energy <= |shifted[35:16] ? 16'hffff : shifted[15:0];
  end

  // halfway to the banks
  always_ff @(posedge energy_clk) begin
    en_value <= energy;
  end

  assign en_valid = valid[LATENCY - 1];
  assign {en_word, en_field, en_first, en_group_last, en_occ_last} = tags[LATENCY - 1];

endmodule
