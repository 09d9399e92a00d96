module fam_ingress #(
  parameter int HOLD_DEPTH = 10,
  parameter int ERROR_DEPTH = 5
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        noc_req_valid,
  output logic        noc_req_ready,
  input  logic [95:0] noc_req_hdr,
  output logic        noc_rsp_valid,
  input  logic        noc_rsp_ready,
  output logic [23:0] noc_rsp_data,
  input  logic        clearing,
  input  logic        operation_request,
  output logic        operation_issue,
  output logic        request_valid,
  output logic [95:0] request_header,
  input  logic        release_slot,
  input  logic        error_push,
  input  logic [23:0] error_response,
  output logic        response_taken
);

  logic             valid_pin;
  logic             ready_seen;
  logic [3:0]       admitted;
  logic [3:0]       admitted_next;
  logic             operation_waiting;

  logic [ERROR_DEPTH-1:0][23:0] error_entry;
  logic [ERROR_DEPTH-1:0]       error_clock;
  logic [2:0]       error_write;
  logic [2:0]       error_read;
  logic [2:0]       error_read_next;
  logic [2:0]       error_used;
  logic             taken;

  // request pins
  always_ff @(posedge clock) begin
    valid_pin <= noc_req_valid;
    request_header <= noc_req_hdr;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= noc_req_ready;
    end
  end

  assign request_valid = valid_pin & ready_seen;

  // an operation takes the way read slot of an empty pin register
  assign operation_issue = operation_request & ~request_valid;
  assign operation_waiting = operation_request & ~operation_issue;

  // admission
  // the count lags the pins by one edge, and ready allows for one more transfer while it is high
  assign admitted_next = admitted + 4'(request_valid) - 4'(release_slot);

  always_ff @(posedge clock) begin
    if (reset) begin
      admitted <= '0;
      noc_req_ready <= 1'b0;
    end else begin
      admitted <= admitted_next;
      noc_req_ready <= ~clearing
                       & (admitted_next + 4'(noc_req_ready) < 4'(HOLD_DEPTH))
                       & ~(operation_waiting & noc_req_ready);
    end
  end

  // error queue
  // The pointers count modulo ERROR_DEPTH and the fill count is a register of its own.
  function automatic logic [2:0] error_next(input logic [2:0] index);
    return (index == 3'(ERROR_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  for (genvar e = 0; e < ERROR_DEPTH; e++) begin : g_error
    fam_clock_gate u_gate (
      .clock(clock),
      .enable(error_push & (error_write == 3'(e))),
      .test_enable(scan_enable),
      .gated_clock(error_clock[e])
    );

    logic [23:0] stored;

    always_ff @(posedge error_clock[e]) begin
      stored <= error_response;
    end

    assign error_entry[e] = stored;
  end

  assign error_read_next = error_next(error_read);
  assign taken = noc_rsp_valid & noc_rsp_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      error_write <= '0;
      error_read <= '0;
      error_used <= '0;
      noc_rsp_valid <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      if (error_push) begin
        error_write <= error_next(error_write);
      end
      if (taken) begin
        error_read <= error_read_next;
      end
      error_used <= error_used + 3'(error_push) - 3'(taken);
      if (!noc_rsp_valid || taken) begin
        noc_rsp_valid <= error_used > 3'(taken);
      end
      response_taken <= taken;
    end
  end

  always_ff @(posedge clock) begin
    if (!noc_rsp_valid || taken) begin
      noc_rsp_data <= taken ? error_entry[error_read_next] : error_entry[error_read];
    end
  end

endmodule
