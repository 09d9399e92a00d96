module fam_regs (
  input  logic         core_clock,
  input  logic         cfg_clock,
  input  logic         core_reset,
  input  logic         cfg_core_reset,
  input  logic         cfg_reset,
  input  logic         cfg_strobe,
  input  logic         scan_enable,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  output logic         clearing,
  output logic         operation_request,
  input  logic         operation_issue,
  output logic [3:0]   table_select,
  output logic         table_write,
  output logic [7:0]   table_row,
  output logic [6:0]   credit_row,
  output logic [7:0]   credit_value,
  output logic [127:0] table_data,
  input  logic         way_operation,
  input  logic         stripe_operation,
  input  logic         final_operation,
  input  logic [63:0]  way_read_data,
  input  logic [127:0] stripe_read_data,
  input  logic [63:0]  link_state_read_data,
  input  logic [7:0]   credit_read_value,
  output logic         credit_load,
  output logic [7:0]   link_disable,
  input  logic         credit_overflow,
  input  logic         response_taken
);

  localparam logic [15:0] STATUS = 16'h0000;
  localparam logic [15:0] LINK_DISABLE = 16'h0001;
  localparam logic [15:0] ERR_COUNT = 16'h0002;
  localparam logic [15:0] DATA0 = 16'h0010;
  localparam logic [15:0] DATA3 = 16'h0013;
  localparam logic [15:0] CMD = 16'h0014;

  logic               request_pin;
  logic               write_pin;
  logic [15:0]        address_pin;
  logic [31:0]        data_pin;
  logic               handover;
  logic               ack_delay;
  logic               start;
  logic               finish;

  logic               handback;
  logic               result_error;
  logic [31:0]        result_data;
  logic               active;
  logic               finished;
  logic               complete;
  logic               operation_done;
  logic               pending;
  logic               core_busy;
  logic               begin_access;
  logic               begin_operation;
  logic               command_valid;

  logic [7:0]         clear_row;
  logic [7:0]         operation_row;
  logic               overflow_seen;
  logic [15:0]        error_count;
  logic [3:0][31:0]   data;
  logic [3:0][31:0]   data_next;
  logic [3:0]         data_enable;
  logic [3:0]         data_clock;
  logic               way_capture;
  logic               stripe_capture;
  logic               state_capture;
  logic               credit_capture;
  logic               capture;
  logic [127:0]       captured;

  // register port pins
  // direction, address and data are taken only with cfg_req high, so that a request dropped by a
  // reset of the requester is performed with what it carried
  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= cfg_req;
    end
    if (cfg_req) begin
      write_pin <= cfg_we;
      address_pin <= cfg_addr;
      data_pin <= cfg_wdata;
    end
  end

  // cfg side of the handover
  // the request pin shows the acknowledged request for two more cycles, and no request starts in them
  assign start = request_pin & ~handover & ~core_busy & ~cfg_core_reset & ~cfg_ack & ~ack_delay;
  assign finish = handover & (handback | cfg_core_reset);

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      handover <= 1'b0;
      ack_delay <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_delay <= cfg_ack;
      cfg_ack <= finish;
      if (finish) begin
        handover <= 1'b0;
        cfg_err <= cfg_core_reset | result_error;
        cfg_rdata <= cfg_core_reset ? 32'd0 : result_data;
      end else if (start) begin
        handover <= 1'b1;
      end
    end
  end

  // core side of the handover
  // Every level that the cfg side reads changes only at the end of a cfg strobe cycle. An operation
  // that ends at another edge waits in finished until then, and the core reset takes effect there too.
  assign core_busy = active | handback;
  assign begin_access = cfg_strobe & handover & ~handback & ~active;
  assign command_valid = (data_pin[11:8] < 4'd9) | ((data_pin[11:8] < 4'd11) & ~data_pin[7]);
  assign begin_operation = begin_access & (address_pin == CMD) & write_pin & command_valid;
  assign complete = active & (finished | operation_done);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      pending <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (begin_operation) begin
        pending <= 1'b1;
      end
      if (operation_issue) begin
        pending <= 1'b0;
      end
      if (cfg_strobe) begin
        finished <= 1'b0;
      end else if (operation_done) begin
        finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (cfg_strobe) begin
      if (core_reset) begin
        handback <= 1'b0;
        active <= 1'b0;
      end else begin
        if (!handover) begin
          handback <= 1'b0;
        end
        if (begin_operation) begin
          active <= 1'b1;
        end else if (begin_access) begin
          handback <= 1'b1;
        end
        if (complete) begin
          active <= 1'b0;
          handback <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (begin_access && address_pin == CMD && write_pin) begin
      operation_row <= data_pin[7:0];
      table_select <= data_pin[11:8];
      table_write <= data_pin[12];
    end
  end

  always_ff @(posedge core_clock) begin
    if (begin_access) begin
      result_error <= 1'b0;
      result_data <= '0;
      case (address_pin)
        STATUS: begin
          if (!write_pin) begin
            result_data <= {30'd0, overflow_seen, ~clearing};
          end
        end
        LINK_DISABLE: begin
          if (!write_pin) begin
            result_data <= {24'd0, link_disable};
          end
        end
        ERR_COUNT: begin
          if (!write_pin) begin
            result_data <= {16'd0, error_count};
          end
        end
        CMD: begin
          result_error <= write_pin & ~command_valid;
        end
        default: begin
          if (address_pin >= DATA0 && address_pin <= DATA3) begin
            if (!write_pin) begin
              result_data <= data[address_pin[1:0]];
            end
          end else begin
            result_error <= 1'b1;
          end
        end
      endcase
    end
  end

  // credit reads finish in the cycle after the final stage, and every operation completes there
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      operation_done <= 1'b0;
    end else begin
      operation_done <= final_operation;
    end
  end

  assign operation_request = pending & ~clearing;
  assign credit_load = final_operation & (table_select == 4'd10) & table_write;

  // clear engine
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign table_row = clearing ? clear_row : operation_row;

  // credit operations never run during the clear, so the counters skip the clear muxes
  assign credit_row = operation_row[6:0];
  assign credit_value = data[0][7:0];
  assign table_data = clearing ? 128'd0 : data;

  // status and counters
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      link_disable <= '0;
      overflow_seen <= 1'b0;
      error_count <= '0;
    end else begin
      if (begin_access && write_pin && address_pin == LINK_DISABLE) begin
        link_disable <= data_pin[7:0];
      end

      if (credit_overflow) begin
        overflow_seen <= 1'b1;
      end else if (begin_access && write_pin && address_pin == STATUS && data_pin[1]) begin
        overflow_seen <= 1'b0;
      end

      if (begin_access && write_pin && address_pin == ERR_COUNT) begin
        error_count <= '0;
      end else if (response_taken && error_count != 16'hffff) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // staging registers
  assign way_capture = way_operation & ~table_select[3] & ~table_write;
  assign stripe_capture = stripe_operation & (table_select == 4'd8) & ~table_write;
  assign state_capture = final_operation & (table_select == 4'd9) & ~table_write;
  assign credit_capture = operation_done & (table_select == 4'd10) & ~table_write;
  assign capture = way_capture | stripe_capture | state_capture | credit_capture;

  always_comb begin
    if (stripe_capture) begin
      captured = stripe_read_data;
    end else if (way_capture) begin
      captured = {64'd0, way_read_data};
    end else if (state_capture) begin
      captured = {64'd0, link_state_read_data};
    end else begin
      captured = {120'd0, credit_read_value};
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_data
    assign data_enable[j] = core_reset
                            | capture
                            | (begin_access & write_pin & (address_pin == DATA0 + 16'(j)));

    always_comb begin
      if (core_reset) begin
        data_next[j] = '0;
      end else if (capture) begin
        data_next[j] = captured[32 * j +: 32];
      end else begin
        data_next[j] = data_pin;
      end
    end

    fam_clock_gate u_gate (
      .clock(core_clock),
      .enable(data_enable[j]),
      .test_enable(scan_enable),
      .gated_clock(data_clock[j])
    );

    logic [31:0] stored;

    always_ff @(posedge data_clock[j]) begin
      stored <= data_next[j];
    end

    assign data[j] = stored;
  end

endmodule
