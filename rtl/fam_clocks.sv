module fam_clocks (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_cfg_n,
  input  logic div_sync,
  output logic core_clock,
  output logic link_clock,
  output logic cfg_clock,
  output logic core_reset,
  output logic link_reset,
  output logic cfg_reset,
  output logic link_core_reset,
  output logic cfg_core_reset,
  output logic link_strobe,
  output logic cfg_strobe,
  output logic phase_link,
  output logic phase_cfg
);

  localparam logic [3:0] HOLD_LENGTH = 4'd13;

  logic root_clock;
  logic link_divided;
  logic cfg_divided;
  logic link_buffered;
  logic cfg_buffered;
  logic link_load;
  logic cfg_load;

  logic core_release;
  logic link_release;
  logic cfg_release;
  logic link_release_core;
  logic cfg_release_core;
  logic all_low;
  logic last_all_low;
  logic restart;
  logic [3:0] hold_count;
  logic hold;
  logic hold_next;
  logic link_hold;
  logic cfg_hold;
  logic link_core_release;
  logic cfg_core_release;

  logic sync_input;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] reference;
  logic [1:0] reference_next;
  logic advance;
  logic advance_next;

  // core root
  fam_clock_mux u_core_mux (
    .select(scan_mode),
    .clock0(clk_core),
    .clock1(scan_clk),
    .clock(root_clock)
  );

  BUFx4_ASAP7_75t_R u_core_root (
    .A(root_clock),
    .Y(core_clock)
  );

  // divider flops
  // These take the mux output ahead of u_core_root, so they switch about 250 ps before the core
  // registers. Only the clock buffers below may read them, because any data path out of them
  // would need that much hold padding.
  assign link_load = ~count_next[0];
  assign cfg_load = ~count_next[1];

  DFFHQNx1_ASAP7_75t_R u_link_divider (
    .CLK(root_clock),
    .D(link_load),
    .QN(link_divided)
  );

  DFFHQNx1_ASAP7_75t_R u_cfg_divider (
    .CLK(root_clock),
    .D(cfg_load),
    .QN(cfg_divided)
  );

  // The generated clocks are created on these buffer outputs, because the tree builder fails on a
  // generated clock at a divider flop's own output.
  BUFx4_ASAP7_75t_R u_link_buffer (
    .A(link_divided),
    .Y(link_buffered)
  );

  BUFx4_ASAP7_75t_R u_cfg_buffer (
    .A(cfg_divided),
    .Y(cfg_buffered)
  );

  // divided roots
  fam_clock_mux u_link_mux (
    .select(scan_mode),
    .clock0(link_buffered),
    .clock1(scan_clk),
    .clock(link_clock)
  );

  fam_clock_mux u_cfg_mux (
    .select(scan_mode),
    .clock0(cfg_buffered),
    .clock1(scan_clk),
    .clock(cfg_clock)
  );

  // reset synchronizers
  fam_sync u_core_sync (
    .clock(core_clock),
    .data(rst_core_n),
    .synced(core_release)
  );

  fam_sync u_link_sync (
    .clock(link_clock),
    .data(rst_link_n),
    .synced(link_release)
  );

  fam_sync u_cfg_sync (
    .clock(cfg_clock),
    .data(rst_cfg_n),
    .synced(cfg_release)
  );

  fam_sync u_link_core_sync (
    .clock(core_clock),
    .data(rst_link_n),
    .synced(link_release_core)
  );

  fam_sync u_cfg_core_sync (
    .clock(core_clock),
    .data(rst_cfg_n),
    .synced(cfg_release_core)
  );

  // full reset release
  assign all_low = ~core_release & ~link_release_core & ~cfg_release_core;
  assign restart = last_all_low & ~all_low;

  // The hold falls at core edge m + 15, where m is the edge that first sees one of the three
  // inputs high, so every domain runs from edge m + 16. Edge m + 15 ends a strobe cycle of both
  // divided clocks, so the published copies below fall on it too.
  assign hold_next = all_low | (hold_count != 4'd0);

  always_ff @(posedge core_clock) begin
    last_all_low <= all_low;
    if (all_low) begin
      hold_count <= HOLD_LENGTH;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
    hold <= hold_next;
  end

  assign core_reset = ~core_release | hold;

  // resets published to the divided domains
  // On a shared edge a link or cfg register takes the new value of a core register in simulation
  // and the old one in silicon. These copies change only at the end of a strobe cycle, which is
  // never a rising edge of the reader's clock, so both see the same value.
  always_ff @(posedge core_clock) begin
    if (link_strobe) begin
      link_hold <= hold_next;
      link_core_release <= core_release;
    end
    if (cfg_strobe) begin
      cfg_hold <= hold_next;
      cfg_core_release <= core_release;
    end
  end

  assign link_reset = ~link_release | link_hold;
  assign cfg_reset = ~cfg_release | cfg_hold;
  assign link_core_reset = ~link_core_release | link_hold;
  assign cfg_core_reset = ~cfg_core_release | cfg_hold;

  // count and reference
  // A full release loads both at edge m + 2 and is the only load of the count, which also clears
  // an unknown start in a four-state simulation.
  assign advance = count == reference;

  always_comb begin
    count_next = count;
    reference_next = reference - 2'd1;
    if (advance) begin
      count_next = count - 2'd1;
    end
    if (sync_input) begin
      reference_next = 2'd3;
    end
    if (restart) begin
      count_next = 2'd3;
      reference_next = 2'd3;
    end
  end

  assign advance_next = count_next == reference_next;

  always_ff @(posedge core_clock) begin
    sync_input <= div_sync;
    count <= count_next;
    reference <= reference_next;
  end

  // strobes and phase outputs
  // The release load is not known a cycle ahead, so the phase outputs can miss an edge at m + 2.
  always_ff @(posedge core_clock) begin
    link_strobe <= count_next[0] & ~count[0];
    cfg_strobe <= count_next[1] & ~count[1];
    phase_link <= advance_next & ~count_next[0];
    phase_cfg <= advance_next & (count_next == 2'd0);
  end

endmodule
