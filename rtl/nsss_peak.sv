// Peak search over all energy words. We read one word every four cycles and
// feed its fields, one per cycle, into a sorted list of four candidates. Each
// field is compared with the four places in parallel and inserted in the same
// cycle, so the list never sees a stale neighbour. The scan of 2,016 words
// takes about 8,070 cycles.
module nsss_peak (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [15:0]      threshold,
  input  logic [63:0]      rd_data,
  output logic             rd_en,
  output logic [10:0]      rd_word,
  output logic             done,
  output logic [3:0][31:0] candidate,
  output logic        clock_request
);

  localparam logic [10:0] LAST_WORD = 11'd2015;
  localparam logic [8:0]  LAST_CELL = 9'd503;
  localparam int READ_LATENCY = 4;

  // Peak clock, open from the start until the done pulse has been cleared
  logic                    reading;
  logic [READ_LATENCY-1:0] arrival;
  logic                    field_valid;
  logic                    peak_clk;
  logic                    peak_open;

  assign peak_open = start || reading || rd_en || arrival != '0 || field_valid || done;

  // Trunk gate's share, the same open condition as this gate's enable
  assign clock_request = peak_open || rst;

  nsss_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (peak_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no read, field or done pulse pending
  always @(posedge clk) begin
    if (!(peak_open || rst || scan_en)) begin
      assert (!start && !rd_en && arrival == '0 && !field_valid && !done)
        else $fatal(1, "u_peak: gate closed with a read, field or done flag set");
    end
  end
`endif

  // read side
  logic [1:0]  read_phase;
  logic [10:0] read_word;

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_phase <= 2'd0;
      read_word <= 11'd0;
      rd_en <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        read_phase <= 2'd0;
        read_word <= 11'd0;
      end else if (reading) begin
        read_phase <= read_phase + 2'd1;
        if (read_phase == 2'd0) begin
          rd_en <= 1'b1;
          read_word <= read_word + 11'd1;
          if (read_word == LAST_WORD) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (read_phase == 2'd0) begin
      rd_word <= read_word;
    end
  end

  // data arrival

  always_ff @(posedge peak_clk) begin
    if (rst || start) begin
      arrival <= '0;
    end else begin
      arrival <= {arrival[READ_LATENCY-2:0], rd_en};
    end
  end

  // field sequencing, word w = 504 b + N
  logic [1:0]  field_index;
  logic [63:0] fields;
  logic [1:0]  doppler_bin;
  logic [8:0]  cell_identity;
  logic        word_done;
  logic        final_word;

  assign word_done = field_valid && field_index == 2'd3;
  assign final_word = doppler_bin == 2'd3 && cell_identity == LAST_CELL;

  always_ff @(posedge peak_clk) begin
    if (rst || start) begin
      field_valid <= 1'b0;
      field_index <= 2'd0;
      doppler_bin <= 2'd0;
      cell_identity <= 9'd0;
    end else begin
      field_valid <= arrival[READ_LATENCY-1] || (field_valid && !word_done);
      if (field_valid) begin
        field_index <= field_index + 2'd1;
      end
      if (word_done) begin
        if (cell_identity == LAST_CELL) begin
          cell_identity <= 9'd0;
          doppler_bin <= doppler_bin + 2'd1;
        end else begin
          cell_identity <= cell_identity + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (arrival[READ_LATENCY-1]) begin
      fields <= rd_data;
    end else begin
      fields <= fields >> 16;
    end
  end

  // compare and insert
  logic [15:0]      energy;
  logic             qualifies;
  logic [31:0]      entry;
  logic [3:0]       greater;
  logic [3:0]       previous_greater;
  logic [3:0][31:0] previous_entry;

  assign energy = fields[15:0];
  assign qualifies = field_valid && energy > threshold;
  assign entry = {1'b1, 2'b00, energy, doppler_bin, field_index, cell_identity};
  assign previous_greater = {greater[2:0], 1'b0};
  assign previous_entry = {candidate[2:0], 32'd0};

  // The list is sorted, so greater[] is a run of zeros followed by ones. A
  // place takes the entry above it, or the new entry at the top of the run.
  for (genvar place = 0; place < 4; place++) begin : g_place
    assign greater[place] = energy > candidate[place][28:13];

    always_ff @(posedge peak_clk) begin
      if (start) begin
        candidate[place] <= '0;
      end else if (qualifies && greater[place]) begin
        candidate[place] <= previous_greater[place] ? previous_entry[place] : entry;
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= word_done && final_word;
    end
  end

endmodule
