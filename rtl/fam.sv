module fam #(
  parameter int EGRESS_DEPTH = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_cfg_n,
  input  logic        div_sync,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        noc_req_valid,
  output logic        noc_req_ready,
  input  logic [95:0] noc_req_hdr,
  output logic        noc_rsp_valid,
  input  logic        noc_rsp_ready,
  output logic [23:0] noc_rsp_data,
  output logic        lnk0_valid,
  input  logic        lnk0_ready,
  output logic [71:0] lnk0_hdr,
  input  logic        lnk0_crd_valid,
  input  logic [11:0] lnk0_crd,
  output logic        lnk1_valid,
  input  logic        lnk1_ready,
  output logic [71:0] lnk1_hdr,
  input  logic        lnk1_crd_valid,
  input  logic [11:0] lnk1_crd,
  output logic        lnk2_valid,
  input  logic        lnk2_ready,
  output logic [71:0] lnk2_hdr,
  input  logic        lnk2_crd_valid,
  input  logic [11:0] lnk2_crd,
  output logic        lnk3_valid,
  input  logic        lnk3_ready,
  output logic [71:0] lnk3_hdr,
  input  logic        lnk3_crd_valid,
  input  logic [11:0] lnk3_crd,
  output logic        lnk4_valid,
  input  logic        lnk4_ready,
  output logic [71:0] lnk4_hdr,
  input  logic        lnk4_crd_valid,
  input  logic [11:0] lnk4_crd,
  output logic        lnk5_valid,
  input  logic        lnk5_ready,
  output logic [71:0] lnk5_hdr,
  input  logic        lnk5_crd_valid,
  input  logic [11:0] lnk5_crd,
  output logic        lnk6_valid,
  input  logic        lnk6_ready,
  output logic [71:0] lnk6_hdr,
  input  logic        lnk6_crd_valid,
  input  logic [11:0] lnk6_crd,
  output logic        lnk7_valid,
  input  logic        lnk7_ready,
  output logic [71:0] lnk7_hdr,
  input  logic        lnk7_crd_valid,
  input  logic [11:0] lnk7_crd,
  output logic        phase_link,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        phase_cfg
);

  // requests between acceptance and the credit stage (edges E1 to E8), one more for the registered
  // ready, and one more for the slot release that reaches the admission count through a register
  localparam int LOOKUP_STAGES = 8;
  localparam int HOLD_DEPTH = LOOKUP_STAGES + 2;
  // A failed request's queue entry is credited back to the credit stage five core edges after it
  // leaves: the push register, the queue write, the response register, the pop and the taken
  // register on its way back east. Five entries let a burst of failed requests leave one per
  // core cycle.
  localparam int ERROR_DEPTH = 5;

  logic core_clock;
  logic link_clock;
  logic cfg_clock;
  logic core_reset;
  logic link_reset;
  logic cfg_reset;
  logic link_core_reset;
  logic cfg_core_reset;
  logic link_strobe;
  logic cfg_strobe;

  logic         s1_valid;
  logic [95:0]  s1_header;
  logic         operation_request;
  logic         operation_issue;

  logic         s2_valid;
  logic         s2_operation;
  logic [27:0]  s2_page;
  logic [20:0]  s2_offset;
  logic [3:0]   s2_opcode;
  logic [15:0]  s2_tag;
  logic [2:0]   s2_hash;
  logic         s2_reserved;
  logic [2:0]   hash;

  logic         s3_valid;
  logic         s3_operation;
  logic [27:0]  s3_page;
  logic [20:0]  s3_offset;
  logic [3:0]   s3_opcode;
  logic [15:0]  s3_tag;
  logic [2:0]   s3_hash;
  logic         s3_reserved;

  logic         s4_valid;
  logic         s4_operation;
  logic [20:0]  s4_offset;
  logic [3:0]   s4_opcode;
  logic [15:0]  s4_tag;
  logic [2:0]   s4_hash;
  logic [2:0]   s4_code;
  logic [7:0]   s4_group;
  logic [23:0]  s4_remote_base;

  logic         s5_valid;
  logic         s5_operation;
  logic [20:0]  s5_offset;
  logic [3:0]   s5_opcode;
  logic [15:0]  s5_tag;
  logic [2:0]   s5_hash;
  logic [2:0]   s5_code;
  logic [23:0]  s5_remote_base;

  logic         s6_valid;
  logic         s6_operation;
  logic [20:0]  s6_offset;
  logic [3:0]   s6_opcode;
  logic [15:0]  s6_tag;
  logic [2:0]   s6_code;
  logic [23:0]  s6_remote_base;
  logic [6:0]   s6_destination;
  logic [2:0]   s6_link;

  logic         s7_valid;
  logic         s7_operation;
  logic [20:0]  s7_offset;
  logic [3:0]   s7_opcode;
  logic [15:0]  s7_tag;
  logic [2:0]   s7_code;
  logic [23:0]  s7_remote_base;
  logic [6:0]   s7_destination;
  logic [2:0]   s7_link;

  logic [2:0]   decided_link;
  logic [2:0]   decided_code;

  logic         clearing;
  logic [3:0]   table_select;
  logic         table_write;
  logic [7:0]   table_row;
  logic [6:0]   credit_row;
  logic [7:0]   credit_value;
  logic [127:0] table_data;
  logic [63:0]  way_read_data;
  logic [127:0] stripe_read_data;
  logic [63:0]  link_state_read_data;
  logic [7:0]   credit_read_value;
  logic         credit_load;
  logic [7:0]   link_disable;
  logic         credit_overflow;

  logic [127:0] head_select;
  logic [127:0] next_select;
  logic [6:0]   head_destination;
  logic [6:0]   next_destination;
  logic         head_kept;
  logic         head_taken;
  logic         next_kept;
  logic         issue;
  logic [7:0]   egress_write;
  logic [71:0]  egress_header;
  logic [7:0]   egress_room;
  logic         error_push;
  logic [23:0]  error_response;
  logic         response_taken;
  logic         release_slot;

  logic [7:0]       link_ready;
  logic [7:0]       link_valid;
  logic [7:0][71:0] link_header;
  logic [7:0]       credit_valid;
  logic [7:0][11:0] credit;
  logic [7:0]       return_valid;
  logic [7:0][6:0]  return_destination;
  logic [7:0][4:0]  return_count;

  // clocks and resets
  fam_clocks u_clocks (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_cfg_n(rst_cfg_n),
    .div_sync(div_sync),
    .core_clock(core_clock),
    .link_clock(link_clock),
    .cfg_clock(cfg_clock),
    .core_reset(core_reset),
    .link_reset(link_reset),
    .cfg_reset(cfg_reset),
    .link_core_reset(link_core_reset),
    .cfg_core_reset(cfg_core_reset),
    .link_strobe(link_strobe),
    .cfg_strobe(cfg_strobe),
    .phase_link(phase_link),
    .phase_cfg(phase_cfg)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // E1 ingress
  fam_ingress #(
    .HOLD_DEPTH(HOLD_DEPTH),
    .ERROR_DEPTH(ERROR_DEPTH)
  ) u_ingress (
    .clock(core_clock),
    .reset(core_reset),
    .scan_enable(scan_en),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_hdr(noc_req_hdr),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_data(noc_rsp_data),
    .clearing(clearing),
    .operation_request(operation_request),
    .operation_issue(operation_issue),
    .request_valid(s1_valid),
    .request_header(s1_header),
    .release_slot(release_slot),
    .error_push(error_push),
    .error_response(error_response),
    .response_taken(response_taken)
  );

  // E2 way read
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
      s2_operation <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_operation <= operation_issue;
    end
    s2_page <= s1_header[56:29];
    s2_offset <= s1_header[20:0];
    s2_opcode <= s1_header[60:57];
    s2_tag <= s1_header[76:61];
    s2_hash <= hash;
    s2_reserved <= s1_header[95:77] != 19'd0;
  end

  // E3 way data
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      s3_valid <= 1'b0;
      s3_operation <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_operation <= s2_operation;
    end
    s3_page <= s2_page;
    s3_offset <= s2_offset;
    s3_opcode <= s2_opcode;
    s3_tag <= s2_tag;
    s3_hash <= s2_hash;
    s3_reserved <= s2_reserved;
  end

  fam_xlate u_xlate (
    .clock(core_clock),
    .lookup(s1_valid),
    .lookup_set(s1_header[28:21]),
    .operation(operation_issue),
    .clearing(clearing),
    .table_select(table_select),
    .table_write(table_write),
    .table_row(table_row),
    .table_data(table_data[63:0]),
    .compare_tag(s3_page),
    .compare_class(s3_opcode[3:2]),
    .compare_reserved(s3_reserved),
    .result_code(s4_code),
    .result_group(s4_group),
    .result_remote_base(s4_remote_base),
    .table_read_data(way_read_data)
  );

  // E4 compare
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      s4_valid <= 1'b0;
      s4_operation <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_operation <= s3_operation;
    end
    s4_offset <= s3_offset;
    s4_opcode <= s3_opcode;
    s4_tag <= s3_tag;
    s4_hash <= s3_hash;
  end

  // E5 stripe read
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      s5_valid <= 1'b0;
      s5_operation <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_operation <= s4_operation;
    end
    s5_offset <= s4_offset;
    s5_opcode <= s4_opcode;
    s5_tag <= s4_tag;
    s5_hash <= s4_hash;
    s5_code <= s4_code;
    s5_remote_base <= s4_remote_base;
  end

  // E6 bucket select
  fam_stripe u_stripe (
    .clock(core_clock),
    .hash_address(s1_header[56:8]),
    .hash(hash),
    .lookup(s4_valid & (s4_code == 3'd0)),
    .lookup_group(s4_group),
    .operation(s4_operation),
    .clearing(clearing),
    .table_select(table_select),
    .table_write(table_write),
    .table_row(table_row),
    .table_data(table_data),
    .table_read_data(stripe_read_data),
    .select_hash(s5_hash),
    .select_code(s5_code),
    .result_destination(s6_destination),
    .result_link(s6_link),
    .result_code(s6_code)
  );

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      s6_valid <= 1'b0;
      s6_operation <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_operation <= s5_operation;
    end
    s6_offset <= s5_offset;
    s6_opcode <= s5_opcode;
    s6_tag <= s5_tag;
    s6_remote_base <= s5_remote_base;
  end

  // E7 link state read
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      s7_valid <= 1'b0;
      s7_operation <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_operation <= s6_operation;
    end
    s7_offset <= s6_offset;
    s7_opcode <= s6_opcode;
    s7_tag <= s6_tag;
    s7_code <= s6_code;
    s7_remote_base <= s6_remote_base;
    s7_destination <= s6_destination;
    s7_link <= s6_link;
  end

  // E8 link decision
  fam_linkstate u_linkstate (
    .clock(core_clock),
    .lookup(s6_valid & (s6_code == 3'd0)),
    .lookup_destination(s6_destination),
    .operation(s6_operation),
    .clearing(clearing),
    .table_select(table_select),
    .table_write(table_write),
    .table_row(table_row[6:0]),
    .table_data(table_data[63:0]),
    .table_read_data(link_state_read_data),
    .primary(s7_link),
    .decide_code(s7_code),
    .chosen_link(decided_link),
    .result_code(decided_code)
  );

  // E9 credit stage
  fam_hold #(
    .DEPTH(HOLD_DEPTH),
    .ERROR_DEPTH(ERROR_DEPTH)
  ) u_hold (
    .clock(core_clock),
    .reset(core_reset),
    .scan_enable(scan_en),
    .push(s7_valid),
    .push_code(decided_code),
    .push_link(decided_link),
    .push_header({s7_tag, s7_opcode, s7_destination, s7_remote_base, s7_offset}),
    .link_disable(link_disable),
    .egress_room(egress_room),
    .credit_load(credit_load),
    .head_select(head_select),
    .next_select(next_select),
    .head_destination(head_destination),
    .next_destination(next_destination),
    .head_kept(head_kept),
    .head_taken(head_taken),
    .next_kept(next_kept),
    .issue(issue),
    .egress_write(egress_write),
    .egress_header(egress_header),
    .error_push(error_push),
    .error_response(error_response),
    .error_taken(response_taken),
    .release_slot(release_slot)
  );

  fam_credit u_credit (
    .clock(core_clock),
    .reset(core_reset),
    .link_strobe(link_strobe),
    .return_valid(return_valid),
    .return_destination(return_destination),
    .return_count(return_count),
    .head_select(head_select),
    .next_select(next_select),
    .head_destination(head_destination),
    .next_destination(next_destination),
    .head_kept(head_kept),
    .head_taken(head_taken),
    .next_kept(next_kept),
    .decrement(issue),
    .load(credit_load),
    .operation_destination(credit_row),
    .load_value(credit_value),
    .read_value(credit_read_value),
    .overflow(credit_overflow)
  );

  // link ports
  assign link_ready = {lnk7_ready, lnk6_ready, lnk5_ready, lnk4_ready, lnk3_ready, lnk2_ready, lnk1_ready, lnk0_ready};
  assign credit_valid = {lnk7_crd_valid, lnk6_crd_valid, lnk5_crd_valid, lnk4_crd_valid,
                         lnk3_crd_valid, lnk2_crd_valid, lnk1_crd_valid, lnk0_crd_valid};
  assign credit = {lnk7_crd, lnk6_crd, lnk5_crd, lnk4_crd, lnk3_crd, lnk2_crd, lnk1_crd, lnk0_crd};

  for (genvar l = 0; l < 8; l++) begin : g_egress
    fam_egress #(
      .DEPTH(EGRESS_DEPTH)
    ) u_egress (
      .core_clock(core_clock),
      .link_clock(link_clock),
      .core_reset(core_reset),
      .link_core_reset(link_core_reset),
      .link_reset(link_reset),
      .link_strobe(link_strobe),
      .scan_enable(scan_en),
      .write(egress_write[l]),
      .write_header(egress_header),
      .room(egress_room[l]),
      .link_ready(link_ready[l]),
      .link_valid(link_valid[l]),
      .link_header(link_header[l]),
      .credit_valid(credit_valid[l]),
      .credit(credit[l]),
      .return_valid(return_valid[l]),
      .return_destination(return_destination[l]),
      .return_count(return_count[l])
    );
  end

  assign lnk0_valid = link_valid[0];
  assign lnk1_valid = link_valid[1];
  assign lnk2_valid = link_valid[2];
  assign lnk3_valid = link_valid[3];
  assign lnk4_valid = link_valid[4];
  assign lnk5_valid = link_valid[5];
  assign lnk6_valid = link_valid[6];
  assign lnk7_valid = link_valid[7];
  assign lnk0_hdr = link_header[0];
  assign lnk1_hdr = link_header[1];
  assign lnk2_hdr = link_header[2];
  assign lnk3_hdr = link_header[3];
  assign lnk4_hdr = link_header[4];
  assign lnk5_hdr = link_header[5];
  assign lnk6_hdr = link_header[6];
  assign lnk7_hdr = link_header[7];

  // register port and table operations
  fam_regs u_regs (
    .core_clock(core_clock),
    .cfg_clock(cfg_clock),
    .core_reset(core_reset),
    .cfg_core_reset(cfg_core_reset),
    .cfg_reset(cfg_reset),
    .cfg_strobe(cfg_strobe),
    .scan_enable(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .clearing(clearing),
    .operation_request(operation_request),
    .operation_issue(operation_issue),
    .table_select(table_select),
    .table_write(table_write),
    .table_row(table_row),
    .credit_row(credit_row),
    .credit_value(credit_value),
    .table_data(table_data),
    .way_operation(s3_operation),
    .stripe_operation(s5_operation),
    .final_operation(s7_operation),
    .way_read_data(way_read_data),
    .stripe_read_data(stripe_read_data),
    .link_state_read_data(link_state_read_data),
    .credit_read_value(credit_read_value),
    .credit_load(credit_load),
    .link_disable(link_disable),
    .credit_overflow(credit_overflow),
    .response_taken(response_taken)
  );

endmodule
