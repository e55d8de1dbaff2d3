// Sample stream input of the front end. The AXI4-Stream pins are registered and tready comes
// from a flop, so up to two samples can still arrive after the FFT stops taking them, and a
// two-entry skid buffer holds those. Framing runs on the pin registers at full rate. Only the
// useful samples of symbols 3 to 13 move on, rotated by exp(-j pi i / 128) and saturated to 14 bits.
module nsss_input
  import nsss_tables_pkg::*;
(
  input  logic        clk,
  input  logic        gate_clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic        run_start,
  input  logic        run_abort,
  input  logic [6:0]  occurrences,
  output logic [15:0] dropped_count,

  input  logic        store_release,
  output logic        sample_valid,
  output logic [6:0]  sample_point,
  output logic [3:0]  sample_symbol,
  output logic        sample_last,
  output logic [27:0] sample_data,
  output logic        clock_request,
  output logic        wake_request
);

  typedef struct packed {
    logic [31:0] data;
    logic [6:0]  point;
    logic [3:0]  symbol;
    logic        last;
  } entry_t;

  // Pin registers
  logic [31:0] pin_data;
  logic        pin_user;
  logic        pin_last;
  logic        pin_tvalid;
  logic        pin_tready;

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_user <= s_axis_tuser;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_tvalid <= 1'b0;
      pin_tready <= 1'b0;
    end else begin
      pin_tvalid <= s_axis_tvalid;
      pin_tready <= s_axis_tready;
    end
  end

  // Run state
  logic       run_active;
  logic [6:0] accepted;
  logic       flush;

  assign flush = run_start | run_abort;

  logic pin_valid;

  assign pin_valid = pin_tvalid & pin_tready & run_active;

  // Framing
  logic       in_frame;
  logic [3:0] symbol;
  logic [7:0] offset;

  logic       frame_next;
  logic [3:0] symbol_next;
  logic [7:0] offset_next;
  logic [3:0] sample_symbol_now;
  logic [7:0] sample_offset_now;
  logic       drop_restart;
  logic       drop_end;
  logic       complete;
  logic       keep;
  logic [6:0] keep_point;
  logic [7:0] cyclic_prefix;
  logic       at_end;

  always_comb begin
    frame_next        = in_frame;
    symbol_next       = symbol;
    offset_next       = offset;
    sample_symbol_now = pin_user ? 4'd0 : symbol;
    sample_offset_now = pin_user ? 8'd0 : offset;
    drop_restart      = 1'b0;
    drop_end          = 1'b0;
    complete          = 1'b0;
    keep              = 1'b0;
    cyclic_prefix     = (sample_symbol_now == 4'd0 || sample_symbol_now == 4'd7) ? 8'd10 : 8'd9;
    keep_point        = 7'(sample_offset_now - cyclic_prefix);
    at_end            = sample_symbol_now == 4'd13 && sample_offset_now == 8'd136;

    if (pin_valid && (pin_user || in_frame)) begin
      drop_restart = pin_user && in_frame;

      if (pin_last != at_end) begin
        drop_end   = 1'b1;
        frame_next = 1'b0;
      end else if (at_end) begin
        complete   = 1'b1;
        frame_next = 1'b0;
      end else begin
        frame_next = 1'b1;
        if (sample_offset_now == cyclic_prefix + 8'd127) begin
          symbol_next = sample_symbol_now + 4'd1;
          offset_next = 8'd0;
        end else begin
          symbol_next = sample_symbol_now;
          offset_next = sample_offset_now + 8'd1;
        end
      end

      keep = !drop_end && sample_symbol_now >= 4'd3 && sample_offset_now >= cyclic_prefix;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      in_frame <= 1'b0;
      symbol   <= 4'd0;
      offset   <= 8'd0;
    end else begin
      in_frame <= frame_next;
      symbol   <= symbol_next;
      offset   <= offset_next;
    end
  end

  // Dropped subframes, saturating
  logic [16:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped_count} + 17'(drop_restart) + 17'(drop_end);

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      dropped_count <= 16'd0;
    end else if (drop_restart || drop_end) begin
      dropped_count <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  // Accepted subframes
  logic       run_active_next;
  logic [6:0] accepted_next;
  logic       final_pending;

  always_comb begin
    accepted_next   = accepted;
    run_active_next = run_active;
    if (run_abort) begin
      run_active_next = 1'b0;
    end else if (run_start) begin
      accepted_next   = 7'd0;
      run_active_next = 1'b1;
    end else if (complete) begin
      accepted_next = accepted + 7'd1;
      if (accepted_next == occurrences) begin
        run_active_next = 1'b0;
      end
    end
  end

  assign final_pending = accepted_next == occurrences - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      accepted   <= 7'd0;
    end else begin
      run_active <= run_active_next;
      accepted   <= accepted_next;
    end
  end

  // Skid buffer
  entry_t     pin_entry;
  entry_t     skid [2];
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  entry_t     head;
  logic       head_valid;
  logic       store_free;
  logic       pop;

  assign pin_entry  = {pin_data, keep_point, sample_symbol_now, complete};
  assign head_valid = skid_count != 2'd0 || keep;
  assign head       = skid_count != 2'd0 ? skid[0] : pin_entry;
  assign pop        = head_valid && store_free && !flush;

  always_comb begin
    skid_count_next = skid_count;
    case (skid_count)
      2'd0: skid_count_next = (keep && !pop) ? 2'd1 : 2'd0;
      2'd1: skid_count_next = pop ? 2'(keep) : (keep ? 2'd2 : 2'd1);
      default: skid_count_next = (pop && !keep) ? 2'd1 : 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    case (skid_count)
      2'd0: begin
        if (keep && !pop) skid[0] <= pin_entry;
      end
      2'd1: begin
        if (pop && keep) skid[0] <= pin_entry;
        if (!pop && keep) skid[1] <= pin_entry;
      end
      default: begin
        if (pop) skid[0] <= skid[1];
        if (pop && keep) skid[1] <= pin_entry;
      end
    endcase
  end

  // Only one symbol fits in the FFT store, so the last point of a symbol takes the credit
  // and the FFT hands it back once the store can be loaded again.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      store_free <= 1'b1;
    end else if (store_release) begin
      store_free <= 1'b1;
    end else if (pop && head.point == 7'd127) begin
      store_free <= 1'b0;
    end
  end

  // Ready: room for every sample that can still arrive, and low right after the last sample
  // of the last subframe. The guard lowers tready for one cycle whenever the next transfer
  // would be sample 1919 of the final subframe, since the framing sees a sample one cycle late.
  logic room;
  logic last_guard;
  logic ready_next;

  assign room       = skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !s_axis_tready);
  assign last_guard = s_axis_tready && final_pending && frame_next &&
                      symbol_next == 4'd13 && offset_next == 8'd136;
  assign ready_next = !rst && run_active_next && room && !last_guard;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Rotation clock. The gate is open in a subframe, while the skid buffer
  // holds samples and while samples are in the rotation, so a kept sample
  // always finds it open: the framing is ahead of the first kept sample by the
  // cyclic prefix and three symbols.
  logic [3:0] rotate_valid;
  logic       rotate_clk;
  logic       rotate_open;

  assign rotate_open = in_frame || skid_count != 2'd0 || rotate_valid != 4'd0;

  // Trunk gate's share. The framing and the skid buffer are on the free
  // clock, so they can open the rotation while the trunk is closed.
  assign clock_request = rotate_open || rst || flush;
  assign wake_request = in_frame || skid_count != 2'd0;

  nsss_clock_gate u_rotate_gate (
    .clk     (gate_clk),
    .enable  (rotate_open),
    .rst     (rst || flush),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no sample taken and no valid bit left set
  always @(posedge clk) begin
    if (!(rotate_open || rst || flush || scan_en)) begin
      assert (!pop && rotate_valid == 4'd0)
        else $fatal(1, "u_input: rotation gate closed with pop %b, valid %b", pop, rotate_valid);
    end
  end
`endif

  // Rotation: table lookup, partial products, sums, shift and saturation
  logic [6:0]  rotate_point [3];
  logic [3:0]  rotate_symbol [3];
  logic        rotate_last [3];
  logic [31:0] rotate_sample;
  logic [23:0] rotate_factor;

  always_ff @(posedge rotate_clk) begin
    if (rst || flush) begin
      rotate_valid <= 4'd0;
    end else begin
      rotate_valid <= {rotate_valid[2:0], pop};
    end
  end

  always_ff @(posedge rotate_clk) begin
    rotate_sample    <= head.data;
    rotate_factor    <= rotation_rom(head.point);
    rotate_point[0]  <= head.point;
    rotate_symbol[0] <= head.symbol;
    rotate_last[0]   <= head.last;
    for (int k = 1; k < 3; k++) begin
      rotate_point[k]  <= rotate_point[k - 1];
      rotate_symbol[k] <= rotate_symbol[k - 1];
      rotate_last[k]   <= rotate_last[k - 1];
    end
  end

  // Each 12-bit factor splits into a signed upper and an unsigned lower 6-bit half
  logic signed [15:0] xr;
  logic signed [15:0] xi;
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;

  assign xr       = rotate_sample[15:0];
  assign xi       = rotate_sample[31:16];
  assign cos_high = rotate_factor[23:18];
  assign cos_low  = {1'b0, rotate_factor[17:12]};
  assign sin_high = rotate_factor[11:6];
  assign sin_low  = {1'b0, rotate_factor[5:0]};

  logic signed [22:0] xr_cos_high;
  logic signed [22:0] xr_cos_low;
  logic signed [22:0] xr_sin_high;
  logic signed [22:0] xr_sin_low;
  logic signed [22:0] xi_cos_high;
  logic signed [22:0] xi_cos_low;
  logic signed [22:0] xi_sin_high;
  logic signed [22:0] xi_sin_low;

  always_ff @(posedge rotate_clk) begin
    xr_cos_high <= 23'(xr) * 23'(cos_high);
    xr_cos_low  <= 23'(xr) * 23'(cos_low);
    xr_sin_high <= 23'(xr) * 23'(sin_high);
    xr_sin_low  <= 23'(xr) * 23'(sin_low);
    xi_cos_high <= 23'(xi) * 23'(cos_high);
    xi_cos_low  <= 23'(xi) * 23'(cos_low);
    xi_sin_high <= 23'(xi) * 23'(sin_high);
    xi_sin_low  <= 23'(xi) * 23'(sin_low);
  end

  logic signed [29:0] rotated_re;
  logic signed [29:0] rotated_im;

  always_ff @(posedge rotate_clk) begin
    rotated_re <= (30'(xr_cos_high) <<< 6) + 30'(xr_cos_low) + (30'(xi_sin_high) <<< 6) + 30'(xi_sin_low);
    rotated_im <= (30'(xi_cos_high) <<< 6) + 30'(xi_cos_low) - (30'(xr_sin_high) <<< 6) - 30'(xr_sin_low);
  end

  function automatic logic [13:0] saturate_14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      saturate_14 = 14'h1fff;
    end else if (value < -17'sd8192) begin
      saturate_14 = 14'h2000;
    end else begin
      saturate_14 = value[13:0];
    end
  endfunction

  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;

  assign shifted_re = 17'(rotated_re >>> 13);
  assign shifted_im = 17'(rotated_im >>> 13);

  always_ff @(posedge rotate_clk) begin
    sample_data   <= {saturate_14(shifted_im), saturate_14(shifted_re)};
    sample_point  <= rotate_point[2];
    sample_symbol <= rotate_symbol[2];
    sample_last   <= rotate_last[2];
  end

  assign sample_valid = rotate_valid[3];

endmodule
