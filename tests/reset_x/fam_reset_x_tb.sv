`timescale 1ns/1ps

module fam_reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int QUIET_EDGE = 16;
  localparam int FIRST_CHECK = 20;
  localparam int LAST_CHECK = 16 + 256 + 64;

  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic noc_req_valid = 1'b0;
  logic noc_req_ready;
  logic [95:0] noc_req_hdr = '0;
  logic noc_rsp_valid;
  logic noc_rsp_ready = 1'b1;
  logic [23:0] noc_rsp_data;
  wire [7:0] lnk_valid;
  logic [7:0] lnk_ready = '1;
  wire [71:0] lnk_hdr[8];
  logic [7:0] lnk_crd_valid = '0;
  logic [11:0] lnk_crd = '0;
  logic phase_link;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic phase_cfg;
  logic [15:0] scan_out;

  fam dut (
    .clk_core(clk_core), .div_sync(div_sync),
    .rst_core_n(rst_core_n), .rst_link_n(rst_link_n), .rst_cfg_n(rst_cfg_n),
    .noc_req_valid(noc_req_valid), .noc_req_ready(noc_req_ready), .noc_req_hdr(noc_req_hdr),
    .noc_rsp_valid(noc_rsp_valid), .noc_rsp_ready(noc_rsp_ready), .noc_rsp_data(noc_rsp_data),
    .lnk0_valid(lnk_valid[0]), .lnk0_ready(lnk_ready[0]), .lnk0_hdr(lnk_hdr[0]),
    .lnk0_crd_valid(lnk_crd_valid[0]), .lnk0_crd(lnk_crd),
    .lnk1_valid(lnk_valid[1]), .lnk1_ready(lnk_ready[1]), .lnk1_hdr(lnk_hdr[1]),
    .lnk1_crd_valid(lnk_crd_valid[1]), .lnk1_crd(lnk_crd),
    .lnk2_valid(lnk_valid[2]), .lnk2_ready(lnk_ready[2]), .lnk2_hdr(lnk_hdr[2]),
    .lnk2_crd_valid(lnk_crd_valid[2]), .lnk2_crd(lnk_crd),
    .lnk3_valid(lnk_valid[3]), .lnk3_ready(lnk_ready[3]), .lnk3_hdr(lnk_hdr[3]),
    .lnk3_crd_valid(lnk_crd_valid[3]), .lnk3_crd(lnk_crd),
    .lnk4_valid(lnk_valid[4]), .lnk4_ready(lnk_ready[4]), .lnk4_hdr(lnk_hdr[4]),
    .lnk4_crd_valid(lnk_crd_valid[4]), .lnk4_crd(lnk_crd),
    .lnk5_valid(lnk_valid[5]), .lnk5_ready(lnk_ready[5]), .lnk5_hdr(lnk_hdr[5]),
    .lnk5_crd_valid(lnk_crd_valid[5]), .lnk5_crd(lnk_crd),
    .lnk6_valid(lnk_valid[6]), .lnk6_ready(lnk_ready[6]), .lnk6_hdr(lnk_hdr[6]),
    .lnk6_crd_valid(lnk_crd_valid[6]), .lnk6_crd(lnk_crd),
    .lnk7_valid(lnk_valid[7]), .lnk7_ready(lnk_ready[7]), .lnk7_hdr(lnk_hdr[7]),
    .lnk7_crd_valid(lnk_crd_valid[7]), .lnk7_crd(lnk_crd),
    .phase_link(phase_link),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_err(cfg_err), .cfg_rdata(cfg_rdata),
    .phase_cfg(phase_cfg),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  int edge_count = 0;
  int release_edge = -1;
  int checked = 0;
  int unknown = 0;
  int quiet_checked = 0;
  int loud = 0;
  int ready_rise = -1;
  int acks = 0;
  bit cfg_edge_coming = 0;
  bit ack_at_edge = 0;

  task automatic next_edge();
    @(posedge clk_core);
    edge_count++;
  endtask

  // NoC ports from the quiet edge to the release, which must be low and not unknown
  // the phase outputs follow the divider, which is unknown until the release load, so they are left out here
  function automatic void check_quiet();
    quiet_checked++;
    if ({noc_req_ready, noc_rsp_valid} !== 2'b00) begin
      loud++;
      if (loud <= 10) begin
        $display("edge %0d before the release: noc_req_ready %b noc_rsp_valid %b", edge_count, noc_req_ready,
                 noc_rsp_valid);
      end
    end
  endfunction

  // control outputs, sampled in mid-cycle away from the clock edges
  function automatic void check_outputs();
    logic [13:0] control;
    control = {lnk_valid, noc_req_ready, noc_rsp_valid, cfg_ack, cfg_err, phase_link, phase_cfg};
    checked++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("edge m+%0d: lnk_valid %b noc_req_ready %b noc_rsp_valid %b cfg_ack %b cfg_err %b phase_link %b phase_cfg %b",
                 edge_count - release_edge, lnk_valid, noc_req_ready, noc_rsp_valid, cfg_ack, cfg_err, phase_link,
                 phase_cfg);
      end
    end
    if (ready_rise < 0 && noc_req_ready === 1'b1) begin
      ready_rise = edge_count - release_edge;
    end
  endfunction

  initial begin
    // all three resets low together from power-up, then released at once
`ifdef SKIP_RESET
    // power-up without the reset, to see the check fail
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
`endif
    repeat (RESET_CYCLES + 1) begin
      next_edge();
      #0.25;
      if (edge_count >= QUIET_EDGE) begin
        check_quiet();
      end
    end
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    next_edge();
    release_edge = edge_count;

    while (edge_count < release_edge + LAST_CHECK) begin
      #0.25;
      // one STATUS read once the port is out of reset, driven after a clk_cfg edge
      if (cfg_edge_coming) begin
        if (ack_at_edge) begin
          cfg_req = 1'b0;
          acks++;
        end else if (edge_count >= release_edge + 40 && acks == 0) begin
          cfg_req = 1'b1;
        end
      end

      #0.5;
      if (edge_count >= release_edge + FIRST_CHECK) begin
        check_outputs();
      end
      cfg_edge_coming = phase_cfg === 1'b1;
      ack_at_edge = cfg_ack === 1'b1;
      next_edge();
    end

    $display("checked noc_req_ready and noc_rsp_valid low in %0d core cycles, edges %0d to %0d",
             quiet_checked, QUIET_EDGE, RESET_CYCLES + 1);
    $display("after power-up, before the release");
    $display("checked lnk0..7_valid, noc_req_ready, noc_rsp_valid, cfg_ack, cfg_err, phase_link and phase_cfg");
    $display("in %0d core cycles, edges m+%0d to m+%0d after the release at edge m (resets held low %0d edges)",
             checked, FIRST_CHECK, LAST_CHECK - 1, RESET_CYCLES + 1);
    if (ready_rise >= 0) begin
      $display("noc_req_ready rose at m+%0d, STATUS read acknowledged %0d times", ready_rise, acks);
    end
    if (loud != 0) begin
      $display("RESET_X FAIL: a NoC port was not low in %0d of %0d core cycles between the quiet edge and the release",
               loud, quiet_checked);
    end
    if (unknown != 0) begin
      $display("RESET_X FAIL: a control output was unknown in %0d of %0d core cycles", unknown, checked);
    end
    if (ready_rise < 0 || acks == 0) begin
      $display("RESET_X FAIL: the block did not come out of reset (noc_req_ready or cfg_ack never rose)");
    end
    if (loud != 0 || unknown != 0 || ready_rise < 0 || acks == 0) begin
      $fatal(1);
    end
    $display("RESET_X PASS");
    $finish;
  end

endmodule
