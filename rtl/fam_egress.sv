module fam_egress #(
  parameter int DEPTH = 6
) (
  input  logic        core_clock,
  input  logic        link_clock,
  input  logic        core_reset,
  input  logic        link_core_reset,
  input  logic        link_reset,
  input  logic        link_strobe,
  input  logic        scan_enable,
  input  logic        write,
  input  logic [71:0] write_header,
  output logic        room,
  input  logic        link_ready,
  output logic        link_valid,
  output logic [71:0] link_header,
  input  logic        credit_valid,
  input  logic [11:0] credit,
  output logic        return_valid,
  output logic [6:0]  return_destination,
  output logic [4:0]  return_count
);

  logic [DEPTH-1:0][71:0] entry;
  logic [DEPTH-1:0]       entry_clock;
  logic [2:0]             write_index;
  logic                   write_wrap;
  logic [2:0]             write_index_next;
  logic                   write_wrap_next;
  logic [2:0]             published_index;
  logic                   published_wrap;
  logic [2:0]             read_index;
  logic                   read_wrap;
  logic [2:0]             read_copy_index;
  logic                   read_copy_wrap;
  logic [2:0]             next_index;
  logic                   next_wrap;
  logic                   covers_head;
  logic                   covers_next;
  logic                   handshake;
  logic                   pop;
  logic                   present;
  logic                   stale;

  // queue storage, core side
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    fam_clock_gate u_gate (
      .clock(core_clock),
      .enable(write & (write_index == 3'(e))),
      .test_enable(scan_enable),
      .gated_clock(entry_clock[e])
    );

    logic [71:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= write_header;
    end

    assign entry[e] = stored;
  end

  // write pointer
  always_comb begin
    write_index_next = write_index;
    write_wrap_next = write_wrap;
    if (core_reset) begin
      write_index_next = '0;
      write_wrap_next = 1'b0;
    end else if (write) begin
      if (write_index == 3'(DEPTH - 1)) begin
        write_index_next = '0;
        write_wrap_next = ~write_wrap;
      end else begin
        write_index_next = write_index + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    write_index <= write_index_next;
    write_wrap <= write_wrap_next;
  end

  // The link side takes the write pointer from this copy, which changes only at the end of a link
  // strobe cycle. An entry is read only once the copy covers it, so no entry is read on the edge
  // that writes it.
  always_ff @(posedge core_clock) begin
    if (link_strobe) begin
      published_index <= write_index_next;
      published_wrap <= write_wrap_next;
    end
  end

  // room reads a core copy of the read pointer, taken on every core edge with nothing in front so
  // that the late link clock costs no logic time. a pop frees its entry for the second core edge
  // after it. the full test is an equality, to keep this path into the credit decision short
  always_ff @(posedge core_clock) begin
    read_copy_index <= read_index;
    read_copy_wrap <= read_wrap;
  end

  assign room = (write_index != read_copy_index) | (write_wrap == read_copy_wrap);

  // link output register
  assign handshake = link_valid & link_ready;
  assign pop = handshake & ~stale;
  assign next_index = (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
  assign next_wrap = (read_index == 3'(DEPTH - 1)) ? ~read_wrap : read_wrap;

  // whether the published pointer covers the head entry and the one after it
  assign covers_head = {published_wrap, published_index} != {read_wrap, read_index};
  assign covers_next = covers_head & ({published_wrap, published_index} != {next_wrap, next_index});
  assign present = ~link_core_reset & (pop ? covers_next : covers_head);

  always_ff @(posedge link_clock) begin
    if (link_core_reset) begin
      read_index <= '0;
      read_wrap <= 1'b0;
    end else if (pop) begin
      read_index <= next_index;
      if (read_index == 3'(DEPTH - 1)) begin
        read_wrap <= ~read_wrap;
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      link_valid <= 1'b0;
    end else if (!link_valid || handshake) begin
      link_valid <= present;
    end
  end

  always_ff @(posedge link_clock) begin
    if ((!link_valid || handshake) && present) begin
      link_header <= entry[pop ? next_index : read_index];
    end
  end

  // a header presented across a core reset has no queue entry left, and its handshake pops nothing
  always_ff @(posedge link_clock) begin
    if (link_reset || handshake) begin
      stale <= 1'b0;
    end else if (link_core_reset && link_valid) begin
      stale <= 1'b1;
    end
  end

  // credit returns
  always_ff @(posedge link_clock) begin
    if (link_core_reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= credit_valid;
    end
    return_destination <= credit[11:5];
    return_count <= credit[4:0];
  end

endmodule
