// Unit testbench of the write queue against a queue model.
module wbx_write_queue_tb #(
  parameter int DEPTH = 16,
  parameter int INDEX_W = 6
);

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               write0_valid = 1'b0;
  logic [INDEX_W-1:0] write0_index = '0;
  logic [63:0]        write0_data = '0;
  logic               write1_valid = 1'b0;
  logic [INDEX_W-1:0] write1_index = '0;
  logic [63:0]        write1_data = '0;
  logic               drain_enable = 1'b0;
  logic               drain_valid;
  logic [INDEX_W-1:0] drain_index;
  logic [63:0]        drain_data;
  logic               compare_valid = 1'b0;
  logic [INDEX_W-1:0] compare_index = '0;
  logic               hit;
  logic [63:0]        hit_data;

  logic [INDEX_W-1:0] model_index [$];
  logic [63:0]        model_data [$];
  logic [INDEX_W-1:0] model_drained_index;
  logic [63:0]        model_drained_data;
  logic               model_drained_valid;
  logic               model_compare_valid;
  logic [INDEX_W-1:0] model_compare_index;
  int                 errors = 0;
  int                 checks = 0;
  int                 hits = 0;
  int                 drained_hits = 0;
  int                 full_cycles = 0;

  always #5 clk = ~clk;

  wbx_write_queue #(
    .DEPTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write0_valid  (write0_valid),
    .write0_index  (write0_index),
    .write0_data   (write0_data),
    .write1_valid  (write1_valid),
    .write1_index  (write1_index),
    .write1_data   (write1_data),
    .drain_enable  (drain_enable),
    .drain_valid   (drain_valid),
    .drain_index   (drain_index),
    .drain_data    (drain_data),
    .compare_valid (compare_valid),
    .compare_index (compare_index),
    .hit           (hit),
    .hit_data      (hit_data)
  );

  // MODEL CHECK
  task automatic check_outputs(string label);
    logic        expect_drain;
    logic        expect_hit;
    logic [63:0] expect_data;

    expect_drain = (model_index.size() > 0) && drain_enable;
    expect_hit = 1'b0;
    expect_data = '0;
    if (model_compare_valid) begin
      if (model_drained_valid && model_drained_index == model_compare_index) begin
        expect_hit = 1'b1;
        expect_data = model_drained_data;
      end
      foreach (model_index[i]) begin
        if (model_index[i] == model_compare_index) begin
          expect_hit = 1'b1;
          expect_data = model_data[i];
        end
      end
    end

    checks++;
    if (drain_valid !== expect_drain) begin
      errors++;
      $display("ERROR %s t=%0t drain_valid %b expected %b", label, $time, drain_valid, expect_drain);
    end else if (expect_drain && (drain_index !== model_index[0] || drain_data !== model_data[0])) begin
      errors++;
      $display("ERROR %s t=%0t drain %0d/%h expected %0d/%h", label, $time, drain_index, drain_data, model_index[0], model_data[0]);
    end
    if (hit !== expect_hit) begin
      errors++;
      $display("ERROR %s t=%0t hit %b expected %b", label, $time, hit, expect_hit);
    end else if (expect_hit && hit_data !== expect_data) begin
      errors++;
      $display("ERROR %s t=%0t hit_data %h expected %h", label, $time, hit_data, expect_data);
    end
    if (expect_hit) begin
      hits++;
      if (model_drained_valid && model_drained_index == model_compare_index && expect_data == model_drained_data)
        drained_hits++;
    end
  endtask

  task automatic update_model();
    model_drained_valid = 1'b0;
    if (model_index.size() > 0 && drain_enable) begin
      model_drained_index = model_index.pop_front();
      model_drained_data = model_data.pop_front();
      model_drained_valid = 1'b1;
    end
    if (write0_valid) begin
      model_index.push_back(write0_index);
      model_data.push_back(write0_data);
    end
    if (write1_valid) begin
      model_index.push_back(write1_index);
      model_data.push_back(write1_data);
    end
    model_compare_valid = compare_valid;
    model_compare_index = compare_index;
    if (model_index.size() > DEPTH) begin
      errors++;
      $display("ERROR bench overfilled the queue");
    end
    if (model_index.size() == DEPTH)
      full_cycles++;
  endtask

  // One cycle: apply inputs after the falling edge, check before the rising edge
  task automatic cycle(string label, logic w0, int i0, logic [63:0] d0, logic w1, int i1, logic [63:0] d1,
                       logic drain, logic read, int read_index);
    @(negedge clk);
    write0_valid = w0;
    write0_index = INDEX_W'(i0);
    write0_data = d0;
    write1_valid = w1;
    write1_index = INDEX_W'(i1);
    write1_data = d1;
    drain_enable = drain;
    compare_valid = read;
    compare_index = INDEX_W'(read_index);
    #2;
    check_outputs(label);
    @(posedge clk);
    update_model();
  endtask

  task automatic expect_forward(string label, logic [63:0] value);
    #1;
    checks++;
    if (hit !== 1'b1 || hit_data !== value) begin
      errors++;
      $display("ERROR %s hit %b data %h expected %h", label, hit, hit_data, value);
    end
  endtask

  initial begin
    int room;
    int writes;

    model_drained_valid = 1'b0;
    model_compare_valid = 1'b0;
    model_compare_index = '0;
    model_drained_index = '0;
    model_drained_data = '0;

    // RESET
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // TWO WRITES AND A DRAIN IN ONE CYCLE
    cycle("fill", 1, 5, 64'hA1, 1, 9, 64'hB1, 1, 0, 0);
    cycle("write and drain", 1, 5, 64'hA2, 1, 12, 64'hC1, 1, 1, 5);
    expect_forward("register 5 rewritten while its old value is queued", 64'hA2);

    // JUST DRAINED ENTRY
    // Register 9 leaves on the edge that samples the read, so only the drained register holds it.
    cycle("drain 9", 0, 0, 0, 0, 0, 0, 1, 1, 9);
    expect_forward("entry drained on the read edge", 64'hB1);

    // YOUNGEST OF THREE COPIES
    cycle("copies", 1, 12, 64'hC2, 1, 12, 64'hC3, 0, 0, 0);
    cycle("read 12", 0, 0, 0, 0, 0, 0, 0, 1, 12);
    expect_forward("port 1 younger than port 0", 64'hC3);

    // DRAIN TO EMPTY
    while (model_index.size() > 0)
      cycle("empty", 0, 0, 0, 0, 0, 0, 1, 1, 12);
    cycle("empty read", 0, 0, 0, 0, 0, 0, 1, 1, 12);
    cycle("idle read", 0, 0, 0, 0, 0, 0, 1, 1, 12);
    #1;
    if (hit !== 1'b0) begin
      errors++;
      $display("ERROR hit on an empty queue");
    end

    // FILL TO DEPTH WITH DRAIN STALLED
    for (int i = 0; i < DEPTH / 2; i++)
      cycle("fill full", 1, i, 64'h100 + i, 1, i + 1, 64'h200 + i, 0, 1, i);
    cycle("full read", 0, 0, 0, 0, 0, 0, 0, 1, DEPTH / 2);
    expect_forward("full queue youngest copy", 64'h200 + DEPTH / 2 - 1);

    // RANDOM TRAFFIC
    // Few register numbers, so several copies of one register are queued at once.
    for (int n = 0; n < 20000; n++) begin
      logic drain;
      drain = ($urandom_range(0, 3) < (n / 500) % 4 + 1);
      room = DEPTH - model_index.size() + ((drain && model_index.size() > 0) ? 1 : 0);
      writes = $urandom_range(0, 1 + (n / 2000) % 2);
      if (writes > room)
        writes = room;
      cycle("random", writes > 0, $urandom_range(0, 7), {$urandom, $urandom},
            writes > 1, $urandom_range(0, 7), {$urandom, $urandom},
            drain, $urandom_range(0, 1), $urandom_range(0, 7));
    end

    $display("write queue: %0d checks, %0d forwards, %0d from the drained entry, %0d full cycles, %0d errors",
             checks, hits, drained_hits, full_cycles, errors);
    if (errors == 0)
      $display("PASS wbx_write_queue_tb");
    else
      $display("FAIL wbx_write_queue_tb");
    $finish;
  end

endmodule
