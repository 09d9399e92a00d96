module fam_hold #(
  parameter int DEPTH = 10,
  parameter int ERROR_DEPTH = 5
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         push,
  input  logic [2:0]   push_code,
  input  logic [2:0]   push_link,
  input  logic [71:0]  push_header,
  input  logic [7:0]   link_disable,
  input  logic [7:0]   egress_room,
  input  logic         credit_load,
  output logic [127:0] head_select,
  output logic [127:0] next_select,
  output logic [6:0]   head_destination,
  output logic [6:0]   next_destination,
  input  logic         head_kept,
  input  logic         head_taken,
  input  logic         next_kept,
  output logic         issue,
  output logic [7:0]   egress_write,
  output logic [71:0]  egress_header,
  output logic         error_push,
  output logic [23:0]  error_response,
  input  logic         error_taken,
  output logic         release_slot
);

  localparam int STORE = DEPTH - 1;

  logic [STORE-1:0][77:0] store;
  logic [STORE-1:0]       store_clock;
  logic [3:0]             store_count;
  logic [3:0]             write_index;
  logic [3:0]             read_index;
  logic                   store_empty;
  logic [77:0]            push_entry;
  logic [77:0]            next_entry;
  logic                   same_destination;

  logic                   head_valid;
  logic                   head_nonzero;
  logic [2:0]             head_code;
  logic [2:0]             head_link;
  logic [71:0]            head_header;
  logic                   head_free;
  logic                   bypass;
  logic                   to_store;
  logic                   from_store;

  logic                   as_error;
  logic                   credit_ready;
  logic                   leave;
  logic [2:0]             error_credit;
  logic                   error_room;

  assign push_entry = {push_code, push_link, push_header};
  assign store_empty = store_count == 4'd0;

  // storage behind the head
  // every push writes the slot at the write index, which advances only when the entry stays in storage
  for (genvar e = 0; e < STORE; e++) begin : g_store
    fam_clock_gate u_gate (
      .clock(clock),
      .enable(push & (write_index == 4'(e))),
      .test_enable(scan_enable),
      .gated_clock(store_clock[e])
    );

    logic [77:0] stored;

    always_ff @(posedge store_clock[e]) begin
      stored <= push_entry;
    end

    assign store[e] = stored;
  end

  // head register
  assign head_free = ~head_valid | leave;
  assign from_store = head_free & ~store_empty;
  assign bypass = head_free & store_empty;
  assign to_store = push & ~bypass;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~store_empty | push;
    end
  end

  assign next_entry = store_empty ? push_entry : store[read_index];
  assign next_destination = next_entry[51:45];
  assign head_destination = head_header[51:45];
  assign next_select = 128'd1 << next_destination;
  assign same_destination = next_destination == head_destination;

  // the destination is also held decoded, one bit per credit counter
  always_ff @(posedge clock) begin
    if (head_free) begin
      {head_code, head_link, head_header} <= next_entry;
      head_select <= next_select;
    end
  end

  // The non-zero flag of the head's counter is registered with the head, so the pass decision
  // needs no 128-way check. Its next value is the counter's own next flag, taken after the
  // decrement when the entry behind has the same destination as a head that issues.
  always_ff @(posedge clock) begin
    if (!head_free) begin
      head_nonzero <= head_kept;
    end else if (issue && same_destination) begin
      head_nonzero <= head_taken;
    end else begin
      head_nonzero <= next_kept;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      store_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      store_count <= store_count + 4'(to_store) - 4'(from_store);
      if (to_store) begin
        write_index <= (write_index == 4'(STORE - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (from_store) begin
        read_index <= (read_index == 4'(STORE - 1)) ? 4'd0 : read_index + 4'd1;
      end
    end
  end

  // credit stage
  assign as_error = (head_code != 3'd0) | link_disable[head_link];
  assign credit_ready = head_nonzero & egress_room[head_link];
  assign error_room = error_credit != 3'd0;
  assign leave = head_valid & ~credit_load & (as_error ? error_room : credit_ready);
  assign issue = leave & ~as_error;
  assign egress_header = head_header;

  always_comb begin
    egress_write = '0;
    egress_write[head_link] = issue;
  end

  // error path
  always_ff @(posedge clock) begin
    if (reset) begin
      error_push <= 1'b0;
      error_credit <= 3'(ERROR_DEPTH);
      release_slot <= 1'b0;
    end else begin
      error_push <= leave & as_error;
      error_credit <= error_credit - 3'(leave & as_error) + 3'(error_taken);
      release_slot <= leave;
    end
  end

  always_ff @(posedge clock) begin
    error_response[23:4] <= head_header[71:52];
    error_response[3:0] <= (head_code != 3'd0) ? {1'b0, head_code} : 4'd6;
  end

endmodule
