`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_SHIFTS = 4096;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs low, the chip clock stopped and the resets asserted, as on a tester
  fam dut (
    .clk_core(1'b0), .div_sync(1'b0),
    .rst_core_n(1'b0), .rst_link_n(1'b0), .rst_cfg_n(1'b0),
    .noc_req_valid(1'b0), .noc_req_ready(), .noc_req_hdr(96'h0),
    .noc_rsp_valid(), .noc_rsp_ready(1'b0), .noc_rsp_data(),
    .lnk0_valid(), .lnk0_ready(1'b0), .lnk0_hdr(), .lnk0_crd_valid(1'b0), .lnk0_crd(12'h0),
    .lnk1_valid(), .lnk1_ready(1'b0), .lnk1_hdr(), .lnk1_crd_valid(1'b0), .lnk1_crd(12'h0),
    .lnk2_valid(), .lnk2_ready(1'b0), .lnk2_hdr(), .lnk2_crd_valid(1'b0), .lnk2_crd(12'h0),
    .lnk3_valid(), .lnk3_ready(1'b0), .lnk3_hdr(), .lnk3_crd_valid(1'b0), .lnk3_crd(12'h0),
    .lnk4_valid(), .lnk4_ready(1'b0), .lnk4_hdr(), .lnk4_crd_valid(1'b0), .lnk4_crd(12'h0),
    .lnk5_valid(), .lnk5_ready(1'b0), .lnk5_hdr(), .lnk5_crd_valid(1'b0), .lnk5_crd(12'h0),
    .lnk6_valid(), .lnk6_ready(1'b0), .lnk6_hdr(), .lnk6_crd_valid(1'b0), .lnk6_crd(12'h0),
    .lnk7_valid(), .lnk7_ready(1'b0), .lnk7_hdr(), .lnk7_crd_valid(1'b0), .lnk7_crd(12'h0),
    .phase_link(), .phase_cfg(),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(16'h0), .cfg_wdata(32'h0),
    .cfg_ack(), .cfg_err(), .cfg_rdata(),
    .scan_clk(scan_clk), .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  int length[CHAINS];
  int inversions[CHAINS];
  bit sent[CHAINS][MAX_SHIFTS];
  int checked[CHAINS];
  int wrong[CHAINS];
  int first_wrong[CHAINS];
  int longest = 0;
  int flops = 0;
  int broken = 0;
  int index;

  initial begin
    // lengths and inversions as listed with the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or inversion count for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] + PATTERN_BITS >= MAX_SHIFTS) begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has a length of %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
      first_wrong[chain] = -1;
    end

    // The bit sent before edge n reaches scan_out after edge n + length - 1, inverted once per
    // flop, and is sampled at the falling edge after that.
    for (int shift = 0; shift <= longest + PATTERN_BITS; shift++) begin
      if (shift > 0) begin
        @(negedge scan_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift - length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][index] ^ inversions[chain][0])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = index;
            end
          end
        end
        sent[chain][shift] = 1'($urandom);
        scan_in[chain] = sent[chain][shift];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] > 0 || checked[chain] != PATTERN_BITS) begin
        broken++;
        $display("FAIL chain %0d: %0d of %0d pattern bits wrong at scan_out[%0d] after %0d shifts, the first at bit %0d",
                 chain, wrong[chain], checked[chain], chain, length[chain], first_wrong[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, %0d pattern bits right at scan_out[%0d]",
                 chain, length[chain], inversions[chain], checked[chain], chain);
      end
    end
    if (broken > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains broken", broken, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d-bit pattern through each", CHAINS, flops, PATTERN_BITS);
    $finish;
  end

  initial begin
    #(10 * (MAX_SHIFTS + 10) * 1ns);
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
