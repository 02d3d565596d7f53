// March C- engine testing two macros in parallel with solid and checkerboard backgrounds.
module wbx_march_bist #(
  parameter int ADDR_W = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bist_start,
  output logic              bist_busy,
  output logic              bist_done,
  output logic [1:0]        bist_fail,

  output logic              mem_read,
  output logic              mem_write,
  output logic [ADDR_W-1:0] mem_address,
  output logic [63:0]       mem_write_data,
  input  logic [63:0]       mem_read_data0,
  input  logic [63:0]       mem_read_data1
);

  logic              running;
  logic [2:0]        element;
  logic              write_phase;
  logic              checkerboard;
  logic              start;

  logic              has_read;
  logic              has_write;
  logic              descending;
  logic              last_step;
  logic              last_address;
  logic              inverted;
  logic              pattern_even;
  logic              pattern_odd;

  logic              check1_valid;
  logic              check1_even;
  logic              check1_odd;
  logic              check2_valid;
  logic              check2_even;
  logic              check2_odd;
  logic [63:0]       check2_pattern;
  logic [1:0]        mismatch;

  assign start = bist_start & ~bist_busy;

  // ELEMENT DECODE
  // Elements 0 to 5 are w0, r0w1 up, r1w0 up, r0w1 down, r1w0 down and r0. Odd
  // elements read the background and write its inverse, even elements the opposite.
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_step = write_phase | ~has_read | ~has_write;
  assign last_address = descending ? ~|mem_address : &mem_address;

  assign mem_read = running & has_read & ~write_phase;
  assign mem_write = running & has_write & (write_phase | ~has_read);

  // DATA PATTERN
  assign inverted = mem_write ? element[0] : ~element[0];
  assign pattern_even = inverted ^ (checkerboard & ~mem_address[0]);
  assign pattern_odd = inverted ^ (checkerboard & mem_address[0]);
  assign mem_write_data = {32{pattern_odd, pattern_even}};

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (running & last_step & last_address & (element == 3'd5) & checkerboard)
      running <= 1'b0;
  end

  // Elements 2 and 4 end at the address where the next element starts, so it holds there.
  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      write_phase <= 1'b0;
      mem_address <= '0;
      checkerboard <= 1'b0;
    end else if (running) begin
      write_phase <= ~last_step;
      if (last_step) begin
        if (!(last_address & ((element == 3'd2) | (element == 3'd4))))
          mem_address <= descending ? mem_address - 1'b1 : mem_address + 1'b1;
        if (last_address) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            checkerboard <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // COMPARE PIPELINE
  // Read data is taken from the banks' read registers, two cycles after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= mem_read;
      check2_valid <= check1_valid;
    end
  end

  always_ff @(posedge clk) begin
    check1_even <= pattern_even;
    check1_odd <= pattern_odd;
    check2_even <= check1_even;
    check2_odd <= check1_odd;
  end

  assign check2_pattern = {32{check2_odd, check2_even}};

  assign mismatch[0] = check2_valid & (|(mem_read_data0 ^ check2_pattern));
  assign mismatch[1] = check2_valid & (|(mem_read_data1 ^ check2_pattern));

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 2'b00;
    end else begin
      bist_busy <= start | running | check1_valid;
      bist_done <= bist_busy & ~running & ~check1_valid;
      if (start)
        bist_fail <= 2'b00;
      else
        bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
