// Unit testbench of the shift clock divider, started from an unknown ring state.
`timescale 1ps/1ps
module wbx_shift_clocks_tb;

  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [4:0] shift_clk;

  wbx_shift_clocks u_dut (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .shift_clk (shift_clk)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // MONITORS
  // Every shift_clk edge must come with a scan_clk edge, and the ring, which drives the gate
  // enables, may change only while scan_clk is low.
  int   phase_rises [5];
  logic checking = 1'b0;

  for (genvar k = 0; k < 5; k++) begin : g_monitor
    always @(posedge shift_clk[k]) begin
      phase_rises[k]++;
      if (checking) begin
        check(scan_clk === 1'b1, $sformatf("shift_clk%0d rose without scan_clk", k));
      end
    end
    always @(negedge shift_clk[k]) begin
      if (checking) begin
        check(scan_clk === 1'b0, $sformatf("shift_clk%0d fell while scan_clk was high", k));
      end
    end
  end

  always @(u_dut.phase) begin
    if (checking) begin
      check(scan_clk === 1'b0, "gate enables changed while scan_clk was high");
    end
  end

  // TESTER
  int   rises_before [5];

  task automatic pulse(output logic [4:0] fired);
    for (int k = 0; k < 5; k++) begin
      rises_before[k] = phase_rises[k];
    end
    #250;
    scan_clk = 1'b1;
    #500;
    scan_clk = 1'b0;
    #250;
    for (int k = 0; k < 5; k++) begin
      fired[k] = phase_rises[k] != rises_before[k];
    end
    check(shift_clk === 5'b00000, "a shift clock is not low after the pulse");
  endtask

  // A load of the given number of pulses; phase k must take pulse p exactly when p mod 5 = k.
  task automatic load(input int pulses, input int first_phase, input string name);
    logic [4:0] fired;
    scan_en = 1'b1;
    #200;
    for (int p = 0; p < pulses; p++) begin
      pulse(fired);
      check(fired == 5'b00001 << ((first_phase + p) % 5),
            $sformatf("%s pulse %0d went to phases %b, expected phase %0d", name, p, fired, (first_phase + p) % 5));
    end
    #200;
    scan_en = 1'b0;
    #1000;
  endtask

  logic [4:0] fired;

  initial begin
    // TEST SETUP
    // The ring starts unknown. The setup pulse with scan_en low parks it on phase 0.
    #2000;
    $display("ring at the start: %b", u_dut.phase);
    test_mode = 1'b1;
    #500;
    pulse(fired);
    check(u_dut.phase === 5'b00001, "ring not parked on phase 0 by the setup pulse");
    checking = 1'b1;

    // TWO LOADS BACK TO BACK
    load(20, 0, "first load");
    load(20, 0, "second load");

    // A SHORT LOAD, THEN A PULSE OUTSIDE SHIFT
    load(7, 0, "short load");
    check(u_dut.phase === 5'b00100, "ring not on phase 2 after seven pulses");
    pulse(fired);
    check($countones(fired) == 1, $sformatf("pulse outside shift went to phases %b", fired));
    check(u_dut.phase === 5'b00001, "ring not parked on phase 0 by a pulse outside shift");
    load(10, 0, "load after the short one");

    // TEST_MODE LOW HOLDS THE RING
    test_mode = 1'b0;
    scan_en = 1'b1;
    pulse(fired);
    pulse(fired);
    check(u_dut.phase === 5'b00001, "ring moved with test_mode low");
    scan_en = 1'b0;
    test_mode = 1'b1;

    // RING WITHOUT A TOKEN OR WITH TWO
    // The ring must return to a single token within five pulses.
    scan_en = 1'b1;
    #200;
    pulse(fired);
    pulse(fired);
    force u_dut.phase = 5'b00000;
    #10;
    release u_dut.phase;
    for (int p = 0; p < 12; p++) begin
      pulse(fired);
      if (p >= 5) begin
        check($countones(fired) == 1, $sformatf("no single token %0d pulses after clearing the ring", p));
      end
    end
    force u_dut.phase = 5'b00101;
    #10;
    release u_dut.phase;
    for (int p = 0; p < 12; p++) begin
      pulse(fired);
      if (p >= 5) begin
        check($countones(fired) == 1, $sformatf("no single token %0d pulses after a second token", p));
      end
    end
    scan_en = 1'b0;
    #500;
    pulse(fired);
    load(15, 0, "load after recovery");

    if (errors == 0) begin
      $display("PASS wbx_shift_clocks_tb: %0d %0d %0d %0d %0d pulses per phase",
               phase_rises[0], phase_rises[1], phase_rises[2], phase_rises[3], phase_rises[4]);
    end else begin
      $display("FAIL wbx_shift_clocks_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
