// Read-add-write slice beside one energy memory. A group of four energies for
// one word is read once at its first energy, each energy is added into a
// registered copy of the word, and the word is written once after the last.
// Reads of a group and writes of the group before it fall into different
// cycles when groups come back to back, so the single port is never short.
module nsss_bank #(
  parameter int BANK_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        en_valid,
  input  logic [15:0] en_value,
  input  logic [10:0] en_word,
  input  logic [1:0]  en_field,
  input  logic        en_first,
  input  logic        en_group_last,
  input  logic        en_occ_last,
  input  logic        rd_en,
  input  logic [7:0]  rd_row,
  input  logic        rd_pending,
  output logic [63:0] rd_data,
  output logic        occ_written,
  output logic        clock_request
);

  // Bank clock, open from an energy of this bank or a read request until the
  // word has been written, the occurrence flag has been cleared and the read
  // data has been registered
  logic en_here;
  logic in_valid;
  logic hold_valid;
  logic add_valid;
  logic last_before;
  logic pending_valid;
  logic bank_clk;
  logic bank_open;

  assign en_here = en_valid && en_word[10:8] == 3'(BANK_INDEX);
  assign bank_open = en_here || rd_en || rd_pending || in_valid || hold_valid || add_valid || last_before ||
                     pending_valid || occ_written;

  // Trunk gate's share, the same open condition as this gate's enable
  assign clock_request = bank_open || rst;

  nsss_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_open),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

`ifndef SYNTHESIS
  // Gate closed: no energy, access or write pending, and the done flag low
  always @(posedge clk) begin
    if (!(bank_open || rst || scan_en)) begin
      assert (!en_here && !in_valid && !add_valid && !pending_valid && !occ_written && !rd_en && !rd_pending)
        else $fatal(1, "u_bank %0d: gate closed with a valid or done flag set", BANK_INDEX);
    end
  end
`endif

  // input registers
  logic [7:0]  in_row;
  logic [1:0]  in_field;
  logic [15:0] in_value;
  logic        in_first;
  logic        in_last;
  logic        in_occ_last;
  logic        group_open;
  logic        in_start;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= en_here;
    end
  end

  always_ff @(posedge bank_clk) begin
    in_row <= en_word[7:0];
    in_field <= en_field;
    in_value <= en_value;
    in_first <= en_first;
    in_last <= en_group_last;
    in_occ_last <= en_occ_last;
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      group_open <= 1'b0;
    end else if (in_valid) begin
      group_open <= !in_last;
    end
  end

  assign in_start = in_valid && !group_open;

  // Two stages wait for the read data of the group's word.
  logic        hold_start;
  logic [7:0]  hold_row;
  logic [3:0]  hold_select;
  logic [15:0] hold_value;
  logic        hold_first;
  logic        hold_last;
  logic        hold_occ_last;

  logic        add_start;
  logic [7:0]  add_row;
  logic [3:0]  add_select;
  logic [15:0] add_value;
  logic        add_first;
  logic        add_last;
  logic        add_occ_last;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      hold_valid <= in_valid;
      add_valid <= hold_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    hold_start <= in_start;
    hold_row <= in_row;
    hold_select <= 4'b0001 << in_field;
    hold_value <= in_value;
    hold_first <= in_first;
    hold_last <= in_last;
    hold_occ_last <= in_occ_last;

    add_start <= hold_start;
    add_row <= hold_row;
    add_select <= hold_select;
    add_value <= hold_value;
    add_first <= hold_first;
    add_last <= hold_last;
    add_occ_last <= hold_occ_last;
  end

  // Forward the word of the group before when its write came too late for
  // this group's read (same row, at most one idle cycle between the groups).
  // The choice is made a cycle early to keep the row compare off the add path.
  logic [7:0] last_row;
  logic       forward_next;
  logic       use_read;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      last_before <= 1'b0;
    end else begin
      last_before <= add_valid && add_last;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (add_valid && add_last) begin
      last_row <= add_row;
    end
  end

  always_comb begin
    if (add_valid && add_last) begin
      forward_next = add_row == hold_row;
    end else begin
      forward_next = last_before && last_row == hold_row;
    end
  end

  always_ff @(posedge bank_clk) begin
    use_read <= hold_start && !forward_next;
  end

  // field update
  logic [63:0] read_word;
  logic [63:0] word_copy;
  logic [63:0] base;
  logic [15:0] old_field;
  logic [16:0] field_sum;
  logic [15:0] new_field;
  logic [63:0] updated;

  always_comb begin
    base = use_read ? read_word : word_copy;
    old_field = 16'd0;
    for (int field = 0; field < 4; field++) begin
      old_field |= add_select[field] ? base[16 * field +: 16] : 16'd0;
    end
    field_sum = {1'b0, add_first ? 16'd0 : old_field} + {1'b0, add_value};
    new_field = field_sum[16] ? 16'hffff : field_sum[15:0];
    for (int field = 0; field < 4; field++) begin
      updated[16 * field +: 16] = add_select[field] ? new_field : base[16 * field +: 16];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (add_valid) begin
      word_copy <= updated;
    end
  end

  // occurrence flag of the group
  logic group_occ;
  logic group_occ_next;

  assign group_occ_next = add_occ_last || (!add_start && group_occ);

  always_ff @(posedge bank_clk) begin
    if (add_valid) begin
      group_occ <= group_occ_next;
    end
  end

  // port schedule
  logic       read_request;
  logic       write_now;
  logic       write_direct;
  logic [7:0] pending_row;
  logic [63:0] pending_word;
  logic       pending_occ;

  assign read_request = in_start || rd_en;
  assign write_now = add_valid && add_last;
  assign write_direct = write_now && !read_request;

  // A read and a write in the same cycle only happens with exactly one idle
  // cycle between groups. The write then waits one cycle, which is always free.
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_now && read_request;
    end
  end

  always_ff @(posedge bank_clk) begin
    pending_row <= add_row;
    pending_word <= updated;
    pending_occ <= group_occ_next;
  end

  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_row;
  logic [63:0] memory_word;

  always_comb begin
    memory_enable = read_request || write_now || pending_valid;
    memory_write = pending_valid || write_direct;
    if (pending_valid) begin
      memory_row = pending_row;
    end else if (write_direct) begin
      memory_row = add_row;
    end else if (in_start) begin
      memory_row = in_row;
    end else begin
      memory_row = rd_row;
    end
    memory_word = pending_valid ? pending_word : updated;
  end

  nsss_sram_256x64 u_sram (
    .clk   (bank_clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_row),
    .wdata (memory_word),
    .rdata (read_word)
  );

  // readback and occurrence end
  always_ff @(posedge bank_clk) begin
    rd_data <= read_word;
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      occ_written <= 1'b0;
    end else begin
      occ_written <= (write_direct && group_occ_next) || (pending_valid && pending_occ);
    end
  end

endmodule
