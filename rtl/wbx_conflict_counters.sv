// Conflict, retry, drop, malformed and copy counters with sticky error flags, read over AHB.
module wbx_conflict_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] conflict_event,
  input  logic [11:0] retry_event,
  input  logic [9:0]  drop_event,
  input  logic [7:0]  malformed_result,
  input  logic [11:0] malformed_request,
  input  logic [11:0] copy_event,

  input  logic        ahb_link_ready,
  input  logic        access_request,
  input  logic [2:0]  access_select,
  input  logic        access_write,
  input  logic [2:0]  access_clear,
  output logic        access_acknowledge,
  output logic [31:0] access_data
);

  logic [3:0]  conflict_increment;
  logic [3:0]  retry_increment;
  logic [3:0]  drop_increment;
  logic [4:0]  malformed_increment;
  logic [3:0]  copy_increment;

  logic [31:0] conflict_count;
  logic [31:0] retry_count;
  logic [31:0] drop_count;
  logic [31:0] malformed_count;
  logic [31:0] copy_count;

  logic [2:0]  flag_set;
  logic [2:0]  err_flags;

  logic        request_synced;
  logic        request_armed;  // request seen low since the link came up
  logic        access_now;
  logic        clear_now;
  logic [31:0] selected;

  // EVENT POPCOUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_increment <= '0;
      retry_increment <= '0;
      drop_increment <= '0;
      malformed_increment <= '0;
      copy_increment <= '0;
      flag_set <= '0;
    end else begin
      conflict_increment <= 4'($countones(conflict_event));
      retry_increment <= 4'($countones(retry_event));
      drop_increment <= 4'($countones(drop_event));
      malformed_increment <= 5'($countones(malformed_result)) + 5'($countones(malformed_request));
      copy_increment <= 4'($countones(copy_event));
      flag_set <= {|malformed_request, |malformed_result, |drop_event};
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_count <= '0;
      retry_count <= '0;
      drop_count <= '0;
      malformed_count <= '0;
      copy_count <= '0;
    end else begin
      conflict_count <= conflict_count + 32'(conflict_increment);
      retry_count <= retry_count + 32'(retry_increment);
      drop_count <= drop_count + 32'(drop_increment);
      malformed_count <= malformed_count + 32'(malformed_increment);
      copy_count <= copy_count + 32'(copy_increment);
    end
  end

  // ACCESS HANDSHAKE
  // Resets high, so only a request seen low after the reset arms the handshake.
  wbx_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_synced)
  );

  assign access_now = ahb_link_ready & request_armed & request_synced & ~access_acknowledge;
  assign clear_now = access_now & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      access_acknowledge <= 1'b0;
    end else if (!ahb_link_ready) begin
      request_armed <= 1'b0;
      access_acknowledge <= 1'b0;
    end else if (!request_synced) begin
      request_armed <= 1'b1;
      access_acknowledge <= 1'b0;
    end else if (access_now) begin
      access_acknowledge <= 1'b1;
    end
  end

  // ERROR FLAGS
  // A flag raised in the cycle of a clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_flags <= '0;
    end else begin
      err_flags <= (err_flags & ~(access_clear & {3{clear_now}})) | flag_set;
    end
  end

  // HOLDING REGISTER
  always_comb begin
    case (access_select)
      3'd0:    selected = {29'd0, err_flags};
      3'd1:    selected = conflict_count;
      3'd2:    selected = retry_count;
      3'd3:    selected = drop_count;
      3'd4:    selected = malformed_count;
      3'd5:    selected = copy_count;
      default: selected = '0;
    endcase
  end

  // Not reset: the AHB side samples it only after the acknowledge, so a core reset must not
  // change it under that sample.
  always_ff @(posedge clk) begin
    if (access_now) begin
      access_data <= selected;
    end
  end

endmodule
