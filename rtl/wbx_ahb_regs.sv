// AHB-Lite slave for the identification, status, BIST and counter registers.
module wbx_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:2] haddr,  // word address
  input  logic [1:1]  htrans,  // NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [2:0]  hwdata,  // every writable field
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_reset_flag,
  input  logic        core_link_ready,
  output logic        link_down,

  output logic        access_request,
  output logic [2:0]  access_select,
  output logic        access_write,
  output logic [2:0]  access_clear,
  input  logic        access_acknowledge,
  input  logic [31:0] access_data,

  output logic        bist_request,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5742_0001;

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] CORE_WAIT = 2'd1;
  localparam logic [1:0] ERROR_FIRST = 2'd2;

  logic        flag_synced;
  logic        ready_synced;
  logic        done_synced;
  logic        acknowledge_synced;
  logic        link_up;

  logic        transfer;
  logic [11:0] address;
  logic        core_register;
  logic        counter_register;
  logic [2:0]  core_select;
  logic [2:0]  counter_select;
  logic [31:0] read_value;

  logic [1:0]  state;
  logic        control_write;  // data phase of a BIST_CTRL write

  logic        busy;
  logic        done;
  logic        pass;
  logic [9:0]  fail;
  logic        start;

  // SYNCHRONIZERS
  // Not reset by hresetn, so they show the core side's state in the first cycle after it.
  wbx_sync #(.WIDTH(4)) u_core_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({access_acknowledge, bist_done, core_link_ready, core_reset_flag}),
    .q     ({acknowledge_synced, done_synced, ready_synced, flag_synced})
  );

  // LINK STATE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      link_down <= 1'b1;
    end else if (flag_synced) begin
      link_down <= 1'b1;
    end else if (!ready_synced) begin
      link_down <= 1'b0;
    end
  end

  assign link_up = ready_synced & ~flag_synced & ~link_down;

  // ADDRESS DECODE
  assign transfer = hsel & htrans[1] & hready;
  assign address = {haddr, 2'b00};
  assign counter_select = haddr[4:2] + 3'd1;

  always_comb begin
    core_register = 1'b0;
    counter_register = 1'b0;
    core_select = 3'd0;
    case (address)
      12'h010: begin
        core_register = 1'b1;
      end
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: begin
        core_register = 1'b1;
        counter_register = 1'b1;
        core_select = counter_select;
      end
      default: begin
      end
    endcase
  end

  // A STATUS read may sit in the data phase of the write that starts a run, so the start of this
  // cycle is folded in and the read never shows the previous run's pass.
  always_comb begin
    case (address)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {28'd0, pass & ~start, done & ~start, busy | start, flag_synced};
      12'h00C: read_value = {22'd0, fail};
      default: read_value = '0;
    endcase
  end

  // TRANSFERS
  // Outputs are registered. Core registers hold HREADYOUT low until the acknowledge arrives,
  // and answer ERROR while the core reset flag is seen. A write to a counter changes nothing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      control_write <= 1'b0;
      access_request <= 1'b0;
      access_select <= '0;
      access_write <= 1'b0;
      access_clear <= '0;
    end else begin
      control_write <= 1'b0;
      case (state)
        CORE_WAIT: begin
          if (access_request && acknowledge_synced) begin
            state <= READY;
            hreadyout <= 1'b1;
            hrdata <= access_data;
            access_request <= 1'b0;
          end else if (flag_synced) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            access_request <= 1'b0;
          end else if (access_request && !link_up) begin
            access_request <= 1'b0;
          end else if (!access_request && link_up && !acknowledge_synced) begin
            access_request <= 1'b1;
            access_clear <= hwdata[2:0];
          end
        end
        ERROR_FIRST: begin
          state <= READY;
          hreadyout <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer) begin
            hrdata <= read_value;
            if ((core_register || (hwrite && address == 12'h008)) && flag_synced) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_register && !(hwrite && counter_register)) begin
              state <= CORE_WAIT;
              hreadyout <= 1'b0;
              access_select <= core_select;
              access_write <= hwrite;
            end else begin
              control_write <= hwrite && address == 12'h008;
            end
          end
        end
      endcase
    end
  end

  // BIST CONTROL
  // A start sets busy and clears done at once. The request stays high until the core side
  // returns done for it, and is dropped with busy when the link to the core is lost.
  assign start = control_write & hwdata[0] & ~busy;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      bist_request <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      pass <= 1'b0;
    end else if (bist_request && done_synced) begin
      busy <= 1'b0;
      done <= 1'b1;
      pass <= ~|bist_fail;
      fail <= bist_fail;
      bist_request <= 1'b0;
    end else if (busy && (flag_synced || (bist_request && !link_up))) begin
      busy <= 1'b0;
      bist_request <= 1'b0;
    end else if (busy && !bist_request && link_up && !done_synced) begin
      bist_request <= 1'b1;
    end
  end

endmodule
