// Starts memory BIST runs for the AHB slave and the TAP, and owns cr_ready and the BIST window.
module wbx_bist_control (
  input  logic       clk,
  input  logic       rst_n,

  output logic       cr_ready,
  output logic       bist_window,
  output logic       bist_start,
  input  logic [4:0] engine_done,
  input  logic [9:0] engine_fail,

  output logic       ahb_reset_flag,
  output logic       ahb_link_ready,
  input  logic       ahb_link_down,
  input  logic       ahb_bist_request,
  output logic       ahb_bist_done,
  output logic [9:0] ahb_bist_fail,

  output logic       tap_reset_flag,
  output logic       tap_link_ready,
  input  logic       tap_link_down,
  input  logic       tap_bist_request,
  output logic       tap_bist_done,
  output logic [9:0] tap_bist_fail
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] ISSUE = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  logic       ahb_down_synced;
  logic       ahb_request_synced;
  logic       tap_down_synced;
  logic       tap_request_synced;

  logic [2:0] settle_count;
  logic       settled;

  logic       ahb_armed;
  logic       ahb_pending;
  logic       ahb_in_run;
  logic       tap_armed;
  logic       tap_pending;
  logic       tap_in_run;

  logic [1:0] run_state;
  logic [4:0] done_seen;
  logic       run_begin;
  logic       run_end;

  // SYNCHRONIZERS
  // Request bits reset high, so only a request seen low after the reset arms its side.
  wbx_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_ahb_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ahb_bist_request, ahb_link_down}),
    .q     ({ahb_request_synced, ahb_down_synced})
  );

  wbx_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tap_bist_request, tap_link_down}),
    .q     ({tap_request_synced, tap_down_synced})
  );

  // LINK STATE
  // The reset flag stays set after a core reset until the other side has answered with link
  // down, so a reset shorter than that side's clock period, or one while its clock is stopped,
  // is still seen there. The link comes up only once link down has fallen again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_reset_flag <= 1'b1;
      ahb_link_ready <= 1'b0;
      tap_reset_flag <= 1'b1;
      tap_link_ready <= 1'b0;
    end else begin
      if (ahb_down_synced) begin
        ahb_reset_flag <= 1'b0;
        ahb_link_ready <= 1'b0;
      end else if (!ahb_reset_flag) begin
        ahb_link_ready <= 1'b1;
      end

      if (tap_down_synced) begin
        tap_reset_flag <= 1'b0;
        tap_link_ready <= 1'b0;
      end else if (!tap_reset_flag) begin
        tap_link_ready <= 1'b1;
      end
    end
  end

  // RESET SETTLING
  // rst_n is first seen high at E0+2, so cr_ready first rises at E0+8.
  assign settled = settle_count == 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // REQUESTS
  // After a core reset or a lost link a request line must be seen low before it is taken, so
  // a request left high from before the reset never starts a run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_armed <= 1'b0;
      ahb_pending <= 1'b0;
      ahb_in_run <= 1'b0;
      ahb_bist_done <= 1'b0;
    end else if (!ahb_link_ready) begin
      ahb_armed <= 1'b0;
      ahb_pending <= 1'b0;
      ahb_in_run <= 1'b0;
      ahb_bist_done <= 1'b0;
    end else if (!ahb_request_synced) begin
      ahb_armed <= 1'b1;
      ahb_pending <= 1'b0;
      ahb_in_run <= 1'b0;
      ahb_bist_done <= 1'b0;
    end else if (run_end && ahb_in_run) begin
      ahb_in_run <= 1'b0;
      ahb_bist_done <= 1'b1;
    end else if (run_begin && ahb_pending) begin
      ahb_pending <= 1'b0;
      ahb_in_run <= 1'b1;
    end else if (ahb_armed && !ahb_in_run && !ahb_bist_done) begin
      ahb_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_armed <= 1'b0;
      tap_pending <= 1'b0;
      tap_in_run <= 1'b0;
      tap_bist_done <= 1'b0;
    end else if (!tap_link_ready) begin
      tap_armed <= 1'b0;
      tap_pending <= 1'b0;
      tap_in_run <= 1'b0;
      tap_bist_done <= 1'b0;
    end else if (!tap_request_synced) begin
      tap_armed <= 1'b1;
      tap_pending <= 1'b0;
      tap_in_run <= 1'b0;
      tap_bist_done <= 1'b0;
    end else if (run_end && tap_in_run) begin
      tap_in_run <= 1'b0;
      tap_bist_done <= 1'b1;
    end else if (run_begin && tap_pending) begin
      tap_pending <= 1'b0;
      tap_in_run <= 1'b1;
    end else if (tap_armed && !tap_in_run && !tap_bist_done) begin
      tap_pending <= 1'b1;
    end
  end

  // RUN SEQUENCE
  // A request that arrives during a run waits for the next run, so each side reads the result
  // of a run that started after its request.
  assign run_begin = (run_state == IDLE) & settled & (ahb_pending | tap_pending);
  assign run_end = (run_state == RUN) & (&(done_seen | engine_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= IDLE;
      done_seen <= '0;
      bist_window <= 1'b0;
      bist_start <= 1'b0;
      cr_ready <= 1'b0;
    end else begin
      bist_start <= run_state == ISSUE;
      case (run_state)
        IDLE: begin
          done_seen <= '0;
          if (run_begin) begin
            run_state <= DRAIN;
          end
        end
        DRAIN: begin
          run_state <= ISSUE;
        end
        ISSUE: begin
          run_state <= RUN;
        end
        default: begin
          done_seen <= done_seen | engine_done;
          if (run_end) begin
            run_state <= IDLE;
          end
        end
      endcase
      bist_window <= run_begin | (bist_window & ~run_end);
      cr_ready <= settled & ~run_begin & (~bist_window | run_end);
    end
  end

  // RESULTS
  // Each side keeps its own copy, stable while its done is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_bist_fail <= '0;
      tap_bist_fail <= '0;
    end else if (run_end) begin
      if (ahb_in_run) begin
        ahb_bist_fail <= engine_fail;
      end
      if (tap_in_run) begin
        tap_bist_fail <= engine_fail;
      end
    end
  end

endmodule
