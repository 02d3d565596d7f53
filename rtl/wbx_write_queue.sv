// Collapsing write queue of one bank, oldest entry at position 0.
module wbx_write_queue #(
  parameter int DEPTH = 16,
  parameter int INDEX_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Port 1 is written only together with port 0, and it is the younger write
  input  logic               write0_valid,
  input  logic [INDEX_W-1:0] write0_index,
  input  logic [63:0]        write0_data,
  input  logic               write1_valid,
  input  logic [INDEX_W-1:0] write1_index,
  input  logic [63:0]        write1_data,

  input  logic               drain_enable,
  output logic               drain_valid,
  output logic [INDEX_W-1:0] drain_index,
  output logic [63:0]        drain_data,

  input  logic               compare_valid,
  input  logic [INDEX_W-1:0] compare_index,
  output logic               hit,
  output logic [63:0]        hit_data
);

  logic [DEPTH-1:0]   valid;
  logic [INDEX_W-1:0] entry_index [DEPTH];
  logic [63:0]        entry_data [DEPTH];

  logic [DEPTH-1:0]   valid_above;
  logic [DEPTH-1:0]   valid_below;
  logic [DEPTH-1:0]   valid_below2;
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   place0;
  logic [DEPTH-1:0]   place1;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   valid_next;

  logic               drained_valid;
  logic [INDEX_W-1:0] drained_index;
  logic [63:0]        drained_data;
  logic               drained_clk;

  logic               compare_valid_q;
  logic [INDEX_W-1:0] compare_index_q;
  logic [DEPTH:0]     candidate;
  logic [DEPTH:0]     younger;
  logic [DEPTH:0]     forward_select;

  // DRAIN
  assign drain_valid = valid[0] & drain_enable;
  assign drain_index = entry_index[0];
  assign drain_data = entry_data[0];

  // ENTRY PLACEMENT
  // Positions come from the registered occupancy and the drain alone, so only the
  // write valids arrive late at the entry enables.
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign valid_below = {valid[DEPTH-2:0], 1'b1};
  assign valid_below2 = {valid[DEPTH-3:0], 2'b11};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = drain_valid & valid_above[i];
      if (drain_valid) begin
        place0[i] = valid[i] & ~valid_above[i];
        place1[i] = valid_below[i] & ~valid[i];
      end else begin
        place0[i] = valid_below[i] & ~valid[i];
        place1[i] = valid_below2[i] & ~valid_below[i];
      end
      load[i] = shift[i] | (place0[i] & write0_valid) | (place1[i] & write1_valid);
      valid_next[i] = (drain_valid ? valid_above[i] : valid[i]) | (place0[i] & write0_valid) | (place1[i] & write1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_next;
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [INDEX_W-1:0] index_q;
    logic [63:0]        data_q;
    logic [INDEX_W-1:0] above_index;
    logic [63:0]        above_data;

    if (i == DEPTH - 1) begin : g_top
      assign above_index = '0;
      assign above_data = '0;
    end else begin : g_inner
      assign above_index = entry_index[i+1];
      assign above_data = entry_data[i+1];
    end

    wbx_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index_q <= ({INDEX_W{shift[i]}} & above_index) | ({INDEX_W{place0[i]}} & write0_index) | ({INDEX_W{place1[i]}} & write1_index);
      data_q <= ({64{shift[i]}} & above_data) | ({64{place0[i]}} & write0_data) | ({64{place1[i]}} & write1_data);
    end

    assign entry_index[i] = index_q;
    assign entry_data[i] = data_q;
  end

  // LAST DRAINED ENTRY
  // The macro samples a read on the edge that writes the drained entry and returns
  // the old data, so that entry keeps forwarding for one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drained_valid <= 1'b0;
    else
      drained_valid <= drain_valid;
  end

  wbx_clock_gate u_drained_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (drained_clk)
  );

  always_ff @(posedge drained_clk) begin
    drained_index <= entry_index[0];
    drained_data <= entry_data[0];
  end

  // FORWARDING COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid_q <= 1'b0;
    else
      compare_valid_q <= compare_valid;
  end

  always_ff @(posedge clk) begin
    compare_index_q <= compare_index;
  end

  always_comb begin
    candidate[0] = drained_valid & (drained_index == compare_index_q);
    for (int i = 0; i < DEPTH; i++)
      candidate[i+1] = valid[i] & (entry_index[i] == compare_index_q);
  end

  // Youngest match
  always_comb begin
    younger[DEPTH] = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--)
      younger[k] = younger[k+1] | candidate[k+1];
    forward_select = candidate & ~younger;
  end

  always_comb begin
    hit_data = {64{forward_select[0]}} & drained_data;
    for (int i = 0; i < DEPTH; i++)
      hit_data = hit_data | ({64{forward_select[i+1]}} & entry_data[i]);
  end

  assign hit = compare_valid_q & (|candidate);

endmodule
