// Two-flop synchronizer for independent single-bit levels or toggles.
module wbx_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               ASYNC_RESET = 1'b0  // set only in the TAP domain
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  generate
    if (ASYNC_RESET) begin : g_async
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= RESET_VALUE;
          stage2 <= RESET_VALUE;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage1 <= RESET_VALUE;
          stage2 <= RESET_VALUE;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end
  endgenerate

  assign q = stage2;

endmodule
