// Correlation lane. Each pass streams the 132 REs of one occurrence through
// the lane, which derotates every RE by the root and Doppler phase of its pair
// and folds it into 16 complex sums T[q][rho], one per Hadamard row q and
// residue rho = n mod 4. The ramps k are applied later, once for all lanes, by
// a 4-point transform in the energy unit. At the end of the pass the sums are
// copied into a shadow chain that is shifted out while the next pass runs.
//
// LATENCY counts from re_valid with re_index == 131 at the ports to the
// shadow_loaded pulse, in whose cycle chain_out already carries entry 0.
module nsss_lane
  import nsss_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        re_valid,
  input  logic [7:0]  re_index,
  input  logic [31:0] re_data,
  input  logic [6:0]  pass_root,
  input  logic [15:0] pass_step,
  input  logic        shadow_shift,
  input  logic [35:0] chain_in,
  output logic [35:0] chain_out,
  output logic        shadow_loaded,
  output logic        clock_request
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 10;
  /* verilator lint_on UNUSEDPARAM */

  localparam logic [7:0] LAST_INDEX = 8'd131;
  localparam logic [7:0] MODULUS = 8'd131;
  localparam logic [27:0] HADAMARD_ROWS = {7'd127, 7'd63, 7'd31, 7'd0};

  // Lane clock, open from an RE at the ports until the shadow copy's pulse
  // has been cleared. The shadow chain has a gate of its own on the ungated
  // clock, since it shifts while the lane waits for its next pass.
  logic       valid [7];
  logic       term_valid;
  logic       last_term;
  logic       shadow_load;
  logic       lane_clk;
  logic       lane_open;
  logic [6:0] stage_valid;

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage_valid
    assign stage_valid[stage] = valid[stage];
  end

  assign lane_open = re_valid || stage_valid != 7'd0 || term_valid || last_term || shadow_load || shadow_loaded;

  nsss_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no RE in the pipeline and no pulse left set
  always @(posedge clk) begin
    if (!(lane_open || rst || scan_en)) begin
      assert (!re_valid && !valid[0] && !valid[6] && !term_valid && !last_term && !shadow_load && !shadow_loaded)
        else $fatal(1, "u_lane: gate closed with a valid or pulse flag set");
    end
  end
`endif

  // valid and RE index per stage
  logic [7:0] index [7];

  // input registers and pass parameters
  logic [31:0] in_data;
  logic [7:0]  root;
  logic [15:0] doppler_step;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= re_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    index[0] <= re_index;
    in_data <= re_data;
    if (re_valid && re_index == 8'd0) begin
      root <= {1'b0, pass_root} + 8'd3;
      doppler_step <= pass_step;
    end
  end

  // control pipeline
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int stage = 1; stage < 7; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage < 7; stage++) begin
        valid[stage] <= valid[stage - 1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int stage = 1; stage < 7; stage++) begin
      index[stage] <= index[stage - 1];
    end
  end

  // root phase recursion
  logic [7:0] rho;
  logic [7:0] rho_increment;
  logic [8:0] rho_sum;
  logic [8:0] increment_sum;
  logic [7:0] rho_next;
  logic [7:0] increment_next;

  always_comb begin
    rho_sum = {1'b0, rho} + {1'b0, rho_increment};
    increment_sum = {1'b0, rho_increment} + {1'b0, root};
    rho_next = rho_sum >= {1'b0, MODULUS} ? 8'(rho_sum - {1'b0, MODULUS}) : rho_sum[7:0];
    increment_next = increment_sum >= {1'b0, MODULUS} ? 8'(increment_sum - {1'b0, MODULUS}) : increment_sum[7:0];
  end

  always_ff @(posedge lane_clk) begin
    if (valid[0]) begin
      if (index[0] == 8'd0 || index[0] == LAST_INDEX) begin
        rho <= 8'd0;
        rho_increment <= root;
      end else begin
        rho <= rho_next;
        rho_increment <= increment_next;
      end
    end
  end

  // Doppler phase, one step per OFDM symbol
  logic [15:0] doppler_phase;
  logic [3:0]  symbol_position;

  always_ff @(posedge lane_clk) begin
    if (valid[0]) begin
      if (index[0] == 8'd0) begin
        doppler_phase <= 16'd0;
        symbol_position <= 4'd0;
      end else if (symbol_position == 4'd11) begin
        doppler_phase <= doppler_phase + doppler_step;
        symbol_position <= 4'd0;
      end else begin
        symbol_position <= symbol_position + 4'd1;
      end
    end
  end

  // RE delay toward the multiplier
  logic [31:0] data_delay [3];

  always_ff @(posedge lane_clk) begin
    data_delay[0] <= in_data;
    data_delay[1] <= data_delay[0];
    data_delay[2] <= data_delay[1];
  end

  // oscillator index
  logic [15:0] phase;
  logic [9:0]  oscillator_index;

  assign phase = root_angle_rom(rho) + doppler_phase;

  always_ff @(posedge lane_clk) begin
    oscillator_index <= 10'(phase >> 6);
  end

  // Oscillator from its first quadrant. The rounded table keeps the
  // quarter-wave symmetry exactly, so the other quadrants are swaps and
  // negations of the first.
  logic [1:0]  quadrant;
  logic [11:0] quarter_cosine;
  logic [11:0] quarter_sine;
  logic [11:0] cosine_magnitude;
  logic [11:0] sine_magnitude;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign quadrant = oscillator_index[9:8];
  assign {quarter_cosine, quarter_sine} = quarter_oscillator_rom(oscillator_index[7:0]);
  assign cosine_magnitude = quadrant[0] ? quarter_sine : quarter_cosine;
  assign sine_magnitude = quadrant[0] ? quarter_cosine : quarter_sine;

  always_ff @(posedge lane_clk) begin
    cosine <= quadrant[1] ^ quadrant[0] ? -cosine_magnitude : cosine_magnitude;
    sine <= quadrant[1] ? -sine_magnitude : sine_magnitude;
  end

  // Partial products. The oscillator is split into a signed top chunk and
  // two unsigned 4-bit chunks, which keeps each array four rows deep.
  logic signed [15:0] re_real;
  logic signed [15:0] re_imag;
  logic signed [4:0]  cosine_chunk [3];
  logic signed [4:0]  sine_chunk [3];

  assign re_real = data_delay[2][15:0];
  assign re_imag = data_delay[2][31:16];
  assign cosine_chunk[2] = {cosine[11], cosine[11:8]};
  assign cosine_chunk[1] = {1'b0, cosine[7:4]};
  assign cosine_chunk[0] = {1'b0, cosine[3:0]};
  assign sine_chunk[2] = {sine[11], sine[11:8]};
  assign sine_chunk[1] = {1'b0, sine[7:4]};
  assign sine_chunk[0] = {1'b0, sine[3:0]};

  logic signed [19:0] real_cosine [3];
  logic signed [19:0] real_sine [3];
  logic signed [19:0] imag_cosine [3];
  logic signed [19:0] imag_sine [3];

  always_ff @(posedge lane_clk) begin
    for (int chunk = 0; chunk < 3; chunk++) begin
      real_cosine[chunk] <= re_real * cosine_chunk[chunk];
      real_sine[chunk] <= re_real * sine_chunk[chunk];
      imag_cosine[chunk] <= re_imag * cosine_chunk[chunk];
      imag_sine[chunk] <= re_imag * sine_chunk[chunk];
    end
  end

  // chunk sums
  logic signed [20:0] chunk_real [3];
  logic signed [20:0] chunk_imag [3];

  always_ff @(posedge lane_clk) begin
    for (int chunk = 0; chunk < 3; chunk++) begin
      chunk_real[chunk] <= 21'(real_cosine[chunk]) - 21'(imag_sine[chunk]);
      chunk_imag[chunk] <= 21'(real_sine[chunk]) + 21'(imag_cosine[chunk]);
    end
  end

  // product sums, scaled by 2^-12
  logic signed [29:0] product_real;
  logic signed [29:0] product_imag;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;

  always_comb begin
    product_real = (30'(chunk_real[2]) <<< 8) + (30'(chunk_real[1]) <<< 4) + 30'(chunk_real[0]);
    product_imag = (30'(chunk_imag[2]) <<< 8) + (30'(chunk_imag[1]) <<< 4) + 30'(chunk_imag[0]);
  end

  always_ff @(posedge lane_clk) begin
    scaled_real <= 18'(product_real >>> 12);
    scaled_imag <= 18'(product_imag >>> 12);
  end

  // saturation
  function automatic logic [9:0] saturate10(input logic signed [17:0] value);
    if (value > 18'sd511) begin
      return 10'h1ff;
    end else if (value < -18'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  logic [9:0] y_real;
  logic [9:0] y_imag;
  logic [6:0] hadamard_index;

  assign y_real = saturate10(scaled_real);
  assign y_imag = saturate10(scaled_imag);
  assign hadamard_index = index[6][6:0];

  // operands and Hadamard signs
  logic       first_term;
  logic [9:0] term_real;
  logic [9:0] term_imag;
  logic [3:0] subtract;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      last_term <= 1'b0;
    end else begin
      term_valid <= valid[6];
      last_term <= valid[6] && index[6] == LAST_INDEX;
    end
  end

  always_ff @(posedge lane_clk) begin
    term_real <= y_real;
    term_imag <= y_imag;
    first_term <= index[6][7:2] == 6'd0;
    for (int q = 0; q < 4; q++) begin
      subtract[q] <= ^(hadamard_index & HADAMARD_ROWS[7 * q +: 7]);
    end
  end

  // Sums T[q][rho]. Each row keeps its four residues in a ring that turns
  // once per RE, so the oldest entry always belongs to the incoming RE's
  // residue and the adder needs no read multiplexer. REs 0 to 3 replace
  // the ring contents, which starts the new pass. After RE 131 entry r of
  // the ring holds residue 3 - r. A residue sum has at most 33 terms of
  // 512, so 16 bits hold it.
  localparam int SUM_BITS = 16;

  logic signed [SUM_BITS-1:0] ring_real [4][4];
  logic signed [SUM_BITS-1:0] ring_imag [4][4];

  always_ff @(posedge lane_clk) begin
    if (term_valid) begin
      for (int q = 0; q < 4; q++) begin
        logic signed [SUM_BITS-1:0] addend_real;
        logic signed [SUM_BITS-1:0] addend_imag;
        logic signed [SUM_BITS-1:0] base_real;
        logic signed [SUM_BITS-1:0] base_imag;
        addend_real = SUM_BITS'($signed(term_real)) ^ {SUM_BITS{subtract[q]}};
        addend_imag = SUM_BITS'($signed(term_imag)) ^ {SUM_BITS{subtract[q]}};
        base_real = first_term ? '0 : ring_real[q][3];
        base_imag = first_term ? '0 : ring_imag[q][3];
        ring_real[q][0] <= base_real + addend_real + SUM_BITS'(subtract[q]);
        ring_imag[q][0] <= base_imag + addend_imag + SUM_BITS'(subtract[q]);
        for (int entry = 1; entry < 4; entry++) begin
          ring_real[q][entry] <= ring_real[q][entry - 1];
          ring_imag[q][entry] <= ring_imag[q][entry - 1];
        end
      end
    end
  end

  // shadow chain, entry e = 4 q + rho
  logic shadow_clk;
  logic [35:0] shadow [16];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      shadow_load <= 1'b0;
      shadow_loaded <= 1'b0;
    end else begin
      shadow_load <= last_term;
      shadow_loaded <= shadow_load;
    end
  end

  // Trunk gate's share, both gates' open conditions
  assign clock_request = lane_open || shadow_shift || rst;

  nsss_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (shadow_load | shadow_shift),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (shadow_load) begin
        shadow[entry] <= {18'(ring_imag[entry / 4][3 - entry % 4]), 18'(ring_real[entry / 4][3 - entry % 4])};
      end else if (entry == 15) begin
        shadow[entry] <= chain_in;
      end else begin
        shadow[entry] <= shadow[entry + 1];
      end
    end
  end

  assign chain_out = shadow[0];

endmodule
