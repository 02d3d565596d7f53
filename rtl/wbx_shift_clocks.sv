// Divides the scan clock into five shift phases, one pulse in five each.
module wbx_shift_clocks (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] shift_clk
);

  logic       shifting;
  logic [4:0] phase;  // non-scan, one hot

  assign shifting = test_mode & scan_en;

  // PHASE RING
  // The ring moves on the falling edge, so each gate enable is constant while scan_clk is high.
  // Outside shift it is parked on phase 0, which then takes the first pulse of every load.
  // Bit 0 is refilled only when bits 0 to 3 are empty, so a ring with no token or several
  // tokens recovers within five pulses.
  always_ff @(negedge scan_clk) begin
    if (!shifting) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], ~|phase[3:0]};
    end
  end

  // PHASE GATES
  // Test enable stays low: a forced gate would pass every pulse to every phase.
  for (genvar k = 0; k < 5; k++) begin : g_phase
    wbx_clock_gate u_gate (
      .clk         (scan_clk),
      .enable      (phase[k]),
      .test_enable (1'b0),
      .gated_clk   (shift_clk[k])
    );
  end

endmodule
