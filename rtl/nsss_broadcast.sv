// RE fan-out from the RE buffer to the lanes, one shared stage and one copy per lane
module nsss_broadcast #(
  parameter int NUM_LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [7:0]                       in_index,
  input  logic [31:0]                      in_data,
  output logic [NUM_LANES-1:0]             out_valid,
  output logic [NUM_LANES-1:0][7:0]        out_index,
  output logic [NUM_LANES-1:0][31:0]       out_data,
  output logic                             clock_request
);

  // Broadcast clock, open while an RE is in either stage
  logic                 shared_valid;
  logic [NUM_LANES-1:0] copy_valid;
  logic                 broadcast_clk;
  logic                 broadcast_open;

  assign broadcast_open = in_valid || shared_valid || copy_valid != '0;

  // Trunk gate's share, the same open condition as this gate's enable
  assign clock_request = broadcast_open || rst;

  nsss_clock_gate u_broadcast_gate (
    .clk     (clk),
    .enable  (broadcast_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no RE in flight
  always @(posedge clk) begin
    if (!(broadcast_open || rst || scan_en)) begin
      assert (!in_valid && !shared_valid && out_valid == '0)
        else $fatal(1, "u_broadcast: gate closed with an RE in flight");
    end
  end
`endif

  // shared stage
  logic [7:0]  shared_index;
  logic [31:0] shared_data;

  always_ff @(posedge broadcast_clk) begin
    if (rst) begin
      shared_valid <= 1'b0;
    end else begin
      shared_valid <= in_valid;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    shared_index <= in_index;
    shared_data <= in_data;
  end

  // Per-lane copies. The keep on the blocks reaches the flip-flops, which
  // stops synthesis from merging the copies back into one.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_copy
    (* keep *) logic        lane_valid;
    (* keep *) logic [7:0]  lane_index;
    (* keep *) logic [31:0] lane_data;

    (* keep *) always_ff @(posedge broadcast_clk) begin
      if (rst) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= shared_valid;
      end
    end

    (* keep *) always_ff @(posedge broadcast_clk) begin
      lane_index <= shared_index;
      lane_data <= shared_data;
    end

    assign out_valid[lane] = lane_valid;
    assign copy_valid[lane] = lane_valid;
    assign out_index[lane] = lane_index;
    assign out_data[lane] = lane_data;
  end

endmodule
