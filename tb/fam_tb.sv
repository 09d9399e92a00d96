module fam_tb;

  import fam_model_pkg::*;
  import fam_scoreboard_pkg::*;

  // synchronizer and pipeline allowance after a reset input changes, in cycles of its own clock
  localparam int RESET_SLACK = 6;
  // ports behind a reset input are quiet from this many core edges after the first edge that sees it low
  localparam int QUIET_EDGE = 16;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int PROGRESS_CYCLES = 20000;
  localparam int FILLER_BASE = 120;
  // core edges from the acceptance edge E1 to the credit stage E9, and from the clk_link edge that captures a credit
  // return to the ends of its arriving and applying cycles
  localparam int CREDIT_STAGE_EDGE = 8;
  localparam int ARRIVING_EDGE = 2;
  localparam int APPLYING_EDGE = 3;
  // core edges from the slot of a table operation to the edge that ends the cycle in which a credit load or read
  // acts at the counters
  localparam int COUNTER_EDGE = 7;

  class cfg_operation;
    logic write;
    logic [15:0] address;
    logic [31:0] wdata;
    int expect_err;
    bit check;
    logic [31:0] mask;
    bit seen;
    bit acked;
    bit done;
    bit reset_hit;
    bit credit_applied;
    int read_arrival = -1;
    int read_edge = -1;
    int credit_seen = -1;
    bit credit_exact;
    int seen_edge;
    int ack_edge;
    int err_floor;
    logic err;
    logic [31:0] rdata;
  endclass

  // queue methods go through a plain handle, because Verilator 5.046 empties a queue whose method is
  // called through a variable array index
  class return_list;
    logic [11:0] items[$];
  endclass

  class header_list;
    logic [71:0] items[$];
  endclass

  typedef struct {
    int way;
    int set;
    logic [27:0] page_tag;
    logic [7:0] group;
    logic [23:0] remote_base;
    logic [2:0] permissions;
  } page_t;

  // ports
  logic clk_core;
  logic div_sync;
  logic rst_core_n;
  logic rst_link_n;
  logic rst_cfg_n;
  logic noc_req_valid;
  logic noc_req_ready;
  logic [95:0] noc_req_hdr;
  logic noc_rsp_valid;
  logic noc_rsp_ready;
  logic [23:0] noc_rsp_data;
  logic [7:0] lnk_valid;
  logic [7:0] lnk_ready;
  logic [71:0] lnk_hdr[LINKS];
  logic [7:0] lnk_crd_valid;
  logic [11:0] lnk_crd[LINKS];
  logic phase_link;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic phase_cfg;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fam dut (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_cfg_n(rst_cfg_n),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_hdr(noc_req_hdr),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_data(noc_rsp_data),
    .lnk0_valid(lnk_valid[0]),
    .lnk0_ready(lnk_ready[0]),
    .lnk0_hdr(lnk_hdr[0]),
    .lnk0_crd_valid(lnk_crd_valid[0]),
    .lnk0_crd(lnk_crd[0]),
    .lnk1_valid(lnk_valid[1]),
    .lnk1_ready(lnk_ready[1]),
    .lnk1_hdr(lnk_hdr[1]),
    .lnk1_crd_valid(lnk_crd_valid[1]),
    .lnk1_crd(lnk_crd[1]),
    .lnk2_valid(lnk_valid[2]),
    .lnk2_ready(lnk_ready[2]),
    .lnk2_hdr(lnk_hdr[2]),
    .lnk2_crd_valid(lnk_crd_valid[2]),
    .lnk2_crd(lnk_crd[2]),
    .lnk3_valid(lnk_valid[3]),
    .lnk3_ready(lnk_ready[3]),
    .lnk3_hdr(lnk_hdr[3]),
    .lnk3_crd_valid(lnk_crd_valid[3]),
    .lnk3_crd(lnk_crd[3]),
    .lnk4_valid(lnk_valid[4]),
    .lnk4_ready(lnk_ready[4]),
    .lnk4_hdr(lnk_hdr[4]),
    .lnk4_crd_valid(lnk_crd_valid[4]),
    .lnk4_crd(lnk_crd[4]),
    .lnk5_valid(lnk_valid[5]),
    .lnk5_ready(lnk_ready[5]),
    .lnk5_hdr(lnk_hdr[5]),
    .lnk5_crd_valid(lnk_crd_valid[5]),
    .lnk5_crd(lnk_crd[5]),
    .lnk6_valid(lnk_valid[6]),
    .lnk6_ready(lnk_ready[6]),
    .lnk6_hdr(lnk_hdr[6]),
    .lnk6_crd_valid(lnk_crd_valid[6]),
    .lnk6_crd(lnk_crd[6]),
    .lnk7_valid(lnk_valid[7]),
    .lnk7_ready(lnk_ready[7]),
    .lnk7_hdr(lnk_hdr[7]),
    .lnk7_crd_valid(lnk_crd_valid[7]),
    .lnk7_crd(lnk_crd[7]),
    .phase_link(phase_link),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .phase_cfg(phase_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  bit failed;
  fam_model model;
  fam_scoreboard board;

  // core cycle bookkeeping
  int cycle;
  event cycle_done;
  int last_progress;

  // outputs sampled just before the coming edge, and the samples of the cycle before
  logic sampled_noc_req_ready;
  logic sampled_noc_rsp_valid;
  logic [23:0] sampled_noc_rsp_data;
  logic [7:0] sampled_lnk_valid;
  logic [71:0] sampled_lnk_hdr[LINKS];
  logic sampled_phase_link;
  logic sampled_phase_cfg;
  logic sampled_cfg_ack;
  logic sampled_cfg_err;
  logic [31:0] sampled_cfg_rdata;
  logic [7:0] earlier_lnk_valid;
  logic [71:0] earlier_lnk_hdr[LINKS];
  logic earlier_cfg_ack;
  logic earlier_cfg_err;
  logic [31:0] earlier_cfg_rdata;

  // bench copy of the divider
  logic [1:0] divider_count;
  logic [1:0] divider_reference;
  bit divider_known;
  int load_edge;
  bit all_low_seen;
  logic sync_previous;
  bit link_rise;
  bit cfg_rise;
  bit previous_link_rise;
  bit previous_cfg_rise;
  int last_phase_link;
  int last_phase_cfg;
  int stable_from;
  bit phase_may_miss;
  int hold_cycles;
  string phase_history[16];

  // reset inputs as the tests want them
  logic next_rst_core_n;
  logic next_rst_link_n;
  logic next_rst_cfg_n;
  logic next_div_sync;
  logic core_was_high;
  logic link_was_high;
  logic cfg_was_high;
  int core_fall_edge;
  int core_rise_edge;
  int link_fall_edge;
  int link_rise_edge;
  int cfg_fall_edge;
  int cfg_rise_edge;
  int ready_low_until;
  int ready_rise_edge;
  bit waiting_ready_rise;

  // request port
  logic [95:0] noc_queue[$];
  bit noc_taken;
  int noc_gap_percent;
  int accepted_count;
  int next_id;
  int table_event;
  int disable_event;
  logic [7:0] disable_to_disabled;
  logic [7:0] disable_to_enabled;

  // response port
  int response_ready_percent;
  logic response_pending;
  logic [23:0] response_pending_data;

  // link ports
  int link_ready_percent[LINKS];
  bit link_hold_low[LINKS];
  return_list return_queue[LINKS];
  bit auto_return;
  bit link_pending[LINKS];
  logic [71:0] link_pending_hdr[LINKS];
  bit link_taken[LINKS];
  bit valid_at_last_link_edge[LINKS];
  int presented_edge[LINKS];
  int previous_link_edge;
  int last_return_edge;
  bit logging;
  header_list link_log[LINKS];

  // credit stage timing against the edge-by-edge model
  issue_model timing;
  bit timing_on;
  int timing_checked;
  int timing_start_edge;
  bit link_edge_seen[64];
  int last_pop_edge[LINKS];
  int response_offset;
  int response_seen;
  int response_loaded[int];
  int load_offset;
  int scheduled_link[$];
  int scheduled_capture[$];
  logic [11:0] scheduled_value[$];

  // directed credit cases: the edge at which each watched request leaves the hold queue, or -1 while it must wait
  string directed_tag;
  int directed_leave[int];
  string directed_name[int];
  string directed_reason[int];
  bit directed_routed[int];
  bit directed_modelled[int];
  bit directed_seen[int];

  // error burst: the first request of the burst, its acceptance edge, the burst length and the first edge at which
  // noc_req_ready held a burst request back
  int burst_first_id;
  int burst_first_edge;
  int burst_count;
  string burst_ready_gap;

  // latency probe
  bit latency_probe;
  int latency_max;
  int latency_count;

  // register port
  cfg_operation cfg_queue[$];
  cfg_operation cfg_current;
  cfg_operation abandoned_operation;
  bit cfg_abandon;
  cfg_operation credit_reading;
  bit ring_in_reset;
  logic ring_we;
  logic [15:0] ring_address;
  logic [31:0] ring_wdata;
  int last_ack_edge;
  int last_cfg_edge;
  int err_count_at_cfg_edge;
  int err_count_slack;
  int err_count_window_start;
  bit overflow_known;

  // traffic
  page_t pages[$];
  int hot_pages[$];
  int hot_percent;
  int miss_percent;
  int error_percent;
  bit feed_on;
  int feed_limit;
  int feed_count;
  int link_avoid;
  int filler_page;

  // failure reporting
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("outstanding requests:%s", board.dump(12));
      $display("BENCH FAIL %s (test %s, core edge %0d)", reason, test_name, cycle);
      $error("%s", reason);
    end
    $finish;
  endfunction

  function automatic void expect_true(bit condition, string reason);
    if (!condition) begin
      fail(reason);
    end
  endfunction

  // clock
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // cycle engine: drive after the edge, sample before the next one
  initial begin
    init_state();
    forever begin
      @(posedge clk_core);
      #(period_ns * 0.25);
      drive();
      #(period_ns * 0.5);
      sample();
      evaluate();
      ->cycle_done;
    end
  end

  function automatic void init_state();
    failed = 0;
    model = new();
    board = new();
    cycle = 0;
    last_progress = 0;
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_cfg_n = 1'b0;
    next_rst_core_n = 1'b0;
    next_rst_link_n = 1'b0;
    next_rst_cfg_n = 1'b0;
    next_div_sync = 1'b0;
    core_was_high = 1'b0;
    link_was_high = 1'b0;
    cfg_was_high = 1'b0;
    core_fall_edge = 0;
    link_fall_edge = 0;
    cfg_fall_edge = 0;
    core_rise_edge = -1;
    link_rise_edge = -1;
    cfg_rise_edge = -1;
    ready_low_until = 1 << 30;
    ready_rise_edge = -1;
    waiting_ready_rise = 1;
    noc_req_valid = 1'b0;
    noc_req_hdr = '0;
    noc_rsp_ready = 1'b0;
    lnk_ready = '0;
    lnk_crd_valid = '0;
    for (int i = 0; i < LINKS; i++) begin
      lnk_crd[i] = '0;
      return_queue[i] = new();
      link_log[i] = new();
      link_ready_percent[i] = 100;
      link_hold_low[i] = 0;
      link_pending[i] = 0;
      link_taken[i] = 0;
      presented_edge[i] = -1;
      earlier_lnk_hdr[i] = '0;
      valid_at_last_link_edge[i] = 0;
    end
    previous_link_edge = 0;
    timing = new();
    timing_on = 0;
    timing_checked = 0;
    for (int e = 0; e < 64; e++) begin
      link_edge_seen[e] = 0;
    end
    for (int i = 0; i < LINKS; i++) begin
      last_pop_edge[i] = -1;
    end
    response_offset = -1;
    response_seen = -1;
    load_offset = -1;
    logging = 0;
    earlier_lnk_valid = '0;
    earlier_cfg_ack = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    divider_known = 0;
    load_edge = -1;
    all_low_seen = 0;
    sync_previous = 1'b0;
    link_rise = 0;
    cfg_rise = 0;
    last_phase_link = -1;
    last_phase_cfg = -1;
    stable_from = 1 << 30;
    hold_cycles = 0;
    noc_taken = 0;
    noc_gap_percent = 0;
    accepted_count = 0;
    next_id = 0;
    table_event = -1;
    disable_event = -1;
    response_ready_percent = 100;
    response_pending = 0;
    auto_return = 0;
    last_return_edge = 0;
    latency_probe = 0;
    latency_max = 0;
    latency_count = 0;
    cfg_current = null;
    abandoned_operation = null;
    cfg_abandon = 0;
    credit_reading = null;
    ring_in_reset = 0;
    last_ack_edge = -100;
    last_cfg_edge = -100;
    err_count_at_cfg_edge = 0;
    err_count_slack = 0;
    overflow_known = 1;
    hot_percent = 0;
    miss_percent = 0;
    error_percent = 0;
    feed_on = 0;
    feed_limit = -1;
    feed_count = 0;
    link_avoid = -1;
    burst_count = 0;
  endfunction

  // inputs for the cycle after this edge
  function automatic void drive();
    rst_core_n = next_rst_core_n;
    rst_link_n = next_rst_link_n;
    rst_cfg_n = next_rst_cfg_n;
    div_sync = next_div_sync;
    next_div_sync = 1'b0;

    if (!noc_req_valid || noc_taken) begin
      noc_req_valid = 1'b0;
      noc_req_hdr = {$urandom, $urandom, $urandom};
      if (noc_queue.size() != 0 && $urandom_range(99) >= noc_gap_percent) begin
        noc_req_valid = 1'b1;
        noc_req_hdr = noc_queue.pop_front();
      end
    end
    noc_taken = 0;

    noc_rsp_ready = $urandom_range(99) < response_ready_percent;

    if (divider_known && link_rise) begin
      drive_links();
    end
    if (divider_known && cfg_rise) begin
      drive_cfg();
    end

    // management ring held in reset with the port
    if (ring_in_reset && !rst_cfg_n) begin
      cfg_req = 1'b0;
      cfg_we = ring_we;
      cfg_addr = ring_address;
      cfg_wdata = ring_wdata;
    end
  endfunction

  function automatic void drive_links();
    return_list returns;
    int scheduled;
    int capture;
    capture = next_link_edge(div_sync);
    for (int i = 0; i < LINKS; i++) begin
      lnk_ready[i] = !link_hold_low[i] && $urandom_range(99) < link_ready_percent[i];
      returns = return_queue[i];
      scheduled = -1;
      foreach (scheduled_link[k]) begin
        if (scheduled_link[k] == i && scheduled_capture[k] == capture) begin
          scheduled = k;
        end
      end
      if (scheduled >= 0) begin
        lnk_crd_valid[i] = 1'b1;
        lnk_crd[i] = scheduled_value[scheduled];
        scheduled_link.delete(scheduled);
        scheduled_capture.delete(scheduled);
        scheduled_value.delete(scheduled);
      end else if (returns.items.size() != 0) begin
        lnk_crd_valid[i] = 1'b1;
        lnk_crd[i] = returns.items.pop_front();
      end else begin
        lnk_crd_valid[i] = 1'b0;
        lnk_crd[i] = 12'($urandom);
      end
    end
    foreach (scheduled_capture[k]) begin
      if (scheduled_capture[k] <= capture) begin
        fail($sformatf("a credit return planned for the clk_link edge at %0d was not driven", scheduled_capture[k]));
      end
    end
  endfunction

  function automatic void drive_cfg();
    if (cfg_current != null) begin
      if (cfg_current.acked || cfg_abandon) begin
        if (cfg_abandon) begin
          cfg_current.done = 1;
          abandoned_operation = cfg_current;
          close_window(cfg_current);
        end
        cfg_current = null;
      end
    end
    cfg_abandon = 0;
    if (cfg_current == null && cfg_queue.size() != 0 && rst_cfg_n) begin
      cfg_current = cfg_queue.pop_front();
      cfg_req = 1'b1;
      cfg_we = cfg_current.write;
      cfg_addr = cfg_current.address;
      cfg_wdata = cfg_current.wdata;
    end else if (cfg_current == null) begin
      cfg_req = 1'b0;
      cfg_we = 1'($urandom);
      cfg_addr = 16'($urandom);
      cfg_wdata = $urandom;
    end
  endfunction

  function automatic void sample();
    sampled_noc_req_ready = noc_req_ready;
    sampled_noc_rsp_valid = noc_rsp_valid;
    sampled_noc_rsp_data = noc_rsp_data;
    sampled_lnk_valid = lnk_valid;
    for (int i = 0; i < LINKS; i++) begin
      sampled_lnk_hdr[i] = lnk_hdr[i];
    end
    sampled_phase_link = phase_link;
    sampled_phase_cfg = phase_cfg;
    sampled_cfg_ack = cfg_ack;
    sampled_cfg_err = cfg_err;
    sampled_cfg_rdata = cfg_rdata;
  endfunction

  // everything that happens at the coming edge
  function automatic void evaluate();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
    end
    if (board.pending() == 0) begin
      last_progress = cycle;
    end else if (cycle - last_progress > PROGRESS_CYCLES) begin
      fail({"no output for a long time, still waiting for ", board.first_pending()});
    end

    track_resets();
    step_divider();
    // from a random power-up state the outputs mean nothing until the resets have acted
    if (cycle < QUIET_EDGE) begin
      return;
    end
    check_phase();
    check_outputs();

    noc_request_edge();
    if (credit_reading != null) begin
      credit_read_slot();
    end
    noc_response_edge();
    if (divider_known && link_rise) begin
      link_edge();
    end
    if (divider_known && cfg_rise) begin
      cfg_edge();
    end

    earlier_lnk_valid = sampled_lnk_valid;
    for (int i = 0; i < LINKS; i++) begin
      earlier_lnk_hdr[i] = sampled_lnk_hdr[i];
    end
    earlier_cfg_ack = sampled_cfg_ack;
    earlier_cfg_err = sampled_cfg_err;
    earlier_cfg_rdata = sampled_cfg_rdata;
    if (timing_on) begin
      timing.step(cycle);
      if (directed_leave.size() != 0) begin
        directed_model();
      end
    end
    if (credit_reading != null) begin
      credit_read_sample();
    end
    if (directed_leave.size() != 0) begin
      directed_due();
    end
  endfunction

  // a credit read takes the first edge from its arrival at which no request is accepted
  function automatic void credit_read_slot();
    cfg_operation operation;
    operation = credit_reading;
    if (operation.read_edge < 0 && cycle >= operation.read_arrival && !noc_taken) begin
      operation.read_edge = cycle + COUNTER_EDGE;
      if (timing_on) begin
        timing.read(int'(operation.wdata[7:0]), operation.read_edge);
      end
    end
  endfunction

  // outside a credit stage timing window the counters are exact only at rest
  function automatic void credit_read_sample();
    cfg_operation operation;
    int row;
    operation = credit_reading;
    if (cycle != operation.read_edge) begin
      return;
    end
    row = int'(operation.wdata[7:0]);
    operation.credit_exact = timing_on && timing.read_value.exists(cycle);
    operation.credit_seen = operation.credit_exact ? timing.read_value[cycle] : model.credit[row];
    credit_reading = null;
  endfunction

  // reset inputs as seen at this edge
  function automatic void track_resets();
    if (!rst_core_n && !rst_link_n && !rst_cfg_n) begin
      all_low_seen = 1;
    end else if (all_low_seen) begin
      all_low_seen = 0;
      load_edge = cycle + 2;
      ready_low_until = cycle + 16 + CLEAR_CYCLES;
      waiting_ready_rise = 1;
    end

    if (!rst_core_n && core_was_high) begin
      core_fall_edge = cycle;
      core_reset_fall();
    end
    if (rst_core_n && !core_was_high) begin
      core_rise_edge = cycle;
      if (ready_low_until < cycle + CLEAR_CYCLES || ready_low_until == 1 << 30) begin
        ready_low_until = cycle + CLEAR_CYCLES;
      end
      waiting_ready_rise = 1;
    end
    // the reset reaches the queues through a synchronizer, so a header may still be loaded after the fall
    if (rst_core_n && core_rise_edge >= 0 && cycle == core_rise_edge + 1) begin
      keep_presented();
      board.drop_lost();
    end
    if (!rst_link_n && link_was_high) begin
      link_fall_edge = cycle;
    end
    if (rst_link_n && !link_was_high) begin
      link_rise_edge = cycle;
    end
    if (!rst_cfg_n && cfg_was_high) begin
      cfg_fall_edge = cycle;
    end
    if (rst_cfg_n && !cfg_was_high) begin
      cfg_rise_edge = cycle;
    end
    core_was_high = rst_core_n;
    link_was_high = rst_link_n;
    cfg_was_high = rst_cfg_n;
  endfunction

  // a header presented at a link port stays until its link takes it, unless the link is reset too
  function automatic void keep_presented();
    if (!rst_link_n) begin
      return;
    end
    for (int i = 0; i < LINKS; i++) begin
      if (sampled_lnk_valid[i]) begin
        int id;
        id = board.front(i);
        if (id >= 0) begin
          expected_request entry;
          entry = board.requests[id];
          foreach (entry.alternatives[a]) begin
            if (entry.alternatives[a].port == i && entry.alternatives[a].payload == sampled_lnk_hdr[i]) begin
              board.keep(id);
            end
          end
        end
      end
    end
  endfunction

  function automatic void core_reset_fall();
    expect_true(!timing_on, "core reset during a credit stage timing window");
    credit_reading = null;
    board.lose_pending();
    keep_presented();
    model.clear_core();
    table_event = -1;
    disable_event = -1;
    err_count_slack = 0;
    overflow_known = 1;
    for (int i = 0; i < LINKS; i++) begin
      return_list returns;
      returns = return_queue[i];
      returns.items.delete();
    end
    if (cfg_current != null) begin
      if (cfg_current.seen) begin
        cfg_current.reset_hit = 1;
      end
    end
  endfunction

  function automatic bit core_in_reset(int edge_number);
    return core_rise_edge < core_fall_edge || edge_number <= core_rise_edge + RESET_SLACK;
  endfunction

  // divider copy, as interface.rst "Divider phase" defines it
  function automatic void step_divider();
    logic [1:0] next_count;
    logic [1:0] next_ref;
    bit was_known;
    logic [1:0] old_count;
    previous_link_rise = link_rise;
    previous_cfg_rise = cfg_rise;
    was_known = divider_known;
    old_count = divider_count;
    if (cycle == load_edge) begin
      divider_count = 2'd3;
      divider_reference = 2'd3;
      divider_known = 1;
      // a load onto a clock that is already high gives it no edge
      link_rise = !was_known || !old_count[0];
      cfg_rise = !was_known || !old_count[1];
      last_phase_link = -1;
      last_phase_cfg = -1;
      stable_from = cycle + 2;
      // the phase outputs cannot see the load a cycle ahead and may stay low at this edge
      phase_may_miss = 1;
    end else if (divider_known) begin
      next_count = divider_count == divider_reference ? divider_count - 2'd1 : divider_count;
      next_ref = sync_previous ? 2'd3 : divider_reference - 2'd1;
      if (next_count == divider_count) begin
        hold_cycles++;
      end
      link_rise = next_count != divider_count && next_count[0];
      cfg_rise = next_count != divider_count && next_count == 2'd3;
      divider_count = next_count;
      divider_reference = next_ref;
      phase_may_miss = 0;
    end else begin
      link_rise = 0;
      cfg_rise = 0;
    end
    sync_previous = div_sync;
    link_edge_seen[cycle % 64] = divider_known && link_rise;
  endfunction

  function automatic string phase_trace();
    string text;
    text = "";
    for (int i = 1; i <= 16; i++) begin
      text = {text, phase_history[(cycle + i) % 16]};
    end
    return text;
  endfunction

  function automatic void check_phase();
    bit link_wrong;
    bit cfg_wrong;
    phase_history[cycle % 16] = $sformatf(
        "\n  edge %0d: div_sync %0d, count %0d, reference %0d, expected %0d%0d, phase_link %0d, phase_cfg %0d",
        cycle, sync_previous, divider_count, divider_reference, link_rise, cfg_rise, sampled_phase_link,
        sampled_phase_cfg);
    if (!divider_known || cycle < load_edge) begin
      return;
    end
    link_wrong = sampled_phase_link !== link_rise && !(phase_may_miss && sampled_phase_link === 1'b0);
    cfg_wrong = sampled_phase_cfg !== cfg_rise && !(phase_may_miss && sampled_phase_cfg === 1'b0);
    if (link_wrong || cfg_wrong) begin
      $display("divider trace:%s", phase_trace());
    end
    if (link_wrong) begin
      fail($sformatf("phase_link is %0d before a core edge where the bench divider expects %0d (count %0d)",
                     sampled_phase_link, link_rise, divider_count));
    end
    if (cfg_wrong) begin
      fail($sformatf("phase_cfg is %0d before a core edge where the bench divider expects %0d (count %0d)",
                     sampled_phase_cfg, cfg_rise, divider_count));
    end
    if (sampled_phase_link) begin
      if (last_phase_link >= 0 && cycle - last_phase_link < 2) begin
        fail("clk_link period shorter than 2 core cycles");
      end
      last_phase_link = cycle;
    end
    if (sampled_phase_cfg) begin
      if (last_phase_cfg >= 0 && cycle - last_phase_cfg < 4) begin
        fail("clk_cfg period shorter than 4 core cycles");
      end
      last_phase_cfg = cycle;
    end
  endfunction

  // port rules that need no expected values
  function automatic void check_outputs();
    if (divider_known && cycle > stable_from) begin
      for (int i = 0; i < LINKS; i++) begin
        if (!previous_link_rise
            && (sampled_lnk_valid[i] != earlier_lnk_valid[i] || sampled_lnk_hdr[i] != earlier_lnk_hdr[i])) begin
          fail($sformatf("lnk%0d output changed after a core edge that is not a clk_link edge", i));
        end
      end
      if (!previous_cfg_rise && (sampled_cfg_ack != earlier_cfg_ack || sampled_cfg_err != earlier_cfg_err
                                 || sampled_cfg_rdata != earlier_cfg_rdata)) begin
        fail("cfg output changed after a core edge that is not a clk_cfg edge");
      end
    end

    // ports behind a reset input, from the quiet edge until the input rises
    if (core_rise_edge < core_fall_edge && cycle >= core_fall_edge + QUIET_EDGE) begin
      expect_true(!sampled_noc_req_ready, $sformatf("noc_req_ready is high %0d core edges after rst_core_n fell",
                                                    cycle - core_fall_edge));
      expect_true(!sampled_noc_rsp_valid, $sformatf("noc_rsp_valid is high %0d core edges after rst_core_n fell",
                                                    cycle - core_fall_edge));
    end
    if (cycle <= ready_low_until && ready_low_until != 1 << 30) begin
      expect_true(!sampled_noc_req_ready, "noc_req_ready rose before the table clear can have ended");
    end
    if (waiting_ready_rise && sampled_noc_req_ready && rst_core_n && core_rise_edge >= core_fall_edge) begin
      waiting_ready_rise = 0;
      ready_rise_edge = cycle;
    end

    if (link_rise_edge < link_fall_edge && cycle >= link_fall_edge + QUIET_EDGE) begin
      expect_true(sampled_lnk_valid == '0, $sformatf("lnk valid %b %0d core edges after rst_link_n fell",
                                                     sampled_lnk_valid, cycle - link_fall_edge));
    end
    if (cfg_rise_edge < cfg_fall_edge && cycle >= cfg_fall_edge + QUIET_EDGE) begin
      expect_true(!sampled_cfg_ack && !sampled_cfg_err,
                  $sformatf("cfg_ack %0d, cfg_err %0d %0d core edges after rst_cfg_n fell", sampled_cfg_ack,
                            sampled_cfg_err, cycle - cfg_fall_edge));
    end
  endfunction

  // request port
  function automatic void noc_request_edge();
    if (noc_req_valid && sampled_noc_req_ready) begin
      accept(noc_req_hdr);
      noc_taken = 1;
    end
  endfunction

  function automatic void accept(logic [95:0] request);
    outcome_t old_outcome;
    outcome_t new_outcome;
    expected_alternative alternatives[$];
    expected_alternative changed;
    int id;
    id = next_id;
    next_id++;
    accepted_count++;
    old_outcome = model.predict(request);
    alternatives.push_back(alternative_for(old_outcome, request));
    if (table_event >= 0) begin
      model.overlay_active = 1;
      new_outcome = model.predict(request);
      model.overlay_active = 0;
      if (new_outcome != old_outcome) begin
        alternatives[0].add_tag(table_event, 0);
        changed = alternative_for(new_outcome, request);
        changed.add_tag(table_event, 1);
        alternatives.push_back(changed);
      end
    end
    board.add(id, cycle, request, alternatives);
    if (timing_on) begin
      timing.accept(id, cycle, old_outcome);
    end
    if (disable_event >= 0) begin
      board.toggle_disable(board.requests[id], disable_event, disable_to_disabled, disable_to_enabled);
    end
    if (core_rise_edge < core_fall_edge) begin
      expected_request entry;
      entry = board.requests[id];
      entry.may_lose = 1;
    end
  endfunction

  // response port
  function automatic void noc_response_edge();
    string problem;
    bit fresh;
    fresh = !response_pending;
    if (response_pending && !core_in_reset(cycle)) begin
      expect_true(sampled_noc_rsp_valid && sampled_noc_rsp_data == response_pending_data,
                  "noc_rsp_valid or noc_rsp_data changed before the response was taken");
    end
    response_pending = 0;
    if (!sampled_noc_rsp_valid) begin
      return;
    end
    if (!noc_rsp_ready) begin
      response_pending = 1;
      response_pending_data = sampled_noc_rsp_data;
      return;
    end
    problem = board.deliver(ERROR_PORT, {48'd0, sampled_noc_rsp_data});
    if (problem != "") begin
      fail(problem);
      return;
    end
    last_progress = cycle;
    if (!core_in_reset(cycle)) begin
      model.count_error_response();
    end
    if (fresh) begin
      response_loaded[board.last_match.id] = cycle - 1;
      burst_response(board.last_match.id, cycle - 1);
      directed_response(board.last_match.id, cycle - 1);
    end
    if (timing_on && fresh) begin
      response_timing(board.last_match.id, cycle - 1);
    end
  endfunction

  // a response loaded at the given edge, against the model's edge for its request leaving the hold queue
  function automatic void response_timing(int id, int loaded);
    if (!timing.accepted.exists(id)) begin
      return;
    end
    if (!timing.issued.exists(id)) begin
      fail($sformatf("response for request %0d loaded at edge %0d, before the model lets it leave the hold queue",
                     id, loaded));
      return;
    end
    if (response_offset < 0) begin
      response_seen = loaded - timing.issued[id];
      return;
    end
    if (loaded != timing.issued[id] + response_offset) begin
      fail($sformatf("response for request %0d loaded at edge %0d, expected %0d (it leaves the hold queue at edge %0d by the model)",
                     id, loaded, timing.issued[id] + response_offset, timing.issued[id]));
    end
    timing_checked++;
  endfunction

  // responses of an error burst follow the first one edge by edge
  function automatic void burst_response(int id, int loaded);
    int index;
    int expected;
    index = id - burst_first_id;
    if (burst_count == 0 || index < 0 || index >= burst_count) begin
      return;
    end
    if (index == 0) begin
      expected = burst_first_edge + CREDIT_STAGE_EDGE + response_offset;
      if (loaded != expected) begin
        fail($sformatf("error_burst: response for burst request 0 (request %0d) loaded at edge %0d, expected edge %0d, %0d edges after it leaves the hold queue at edge %0d%s",
                       id, loaded, expected, response_offset, burst_first_edge + CREDIT_STAGE_EDGE, burst_ready_gap));
      end
      return;
    end
    if (!response_loaded.exists(id - 1)) begin
      fail($sformatf("error_burst: response for burst request %0d (request %0d) loaded at edge %0d before that of request %0d",
                     index, id, loaded, id - 1));
      return;
    end
    expected = response_loaded[id - 1] + 1;
    if (loaded != expected) begin
      fail($sformatf("error_burst: first gap in the error responses at edge %0d, where no response is loaded: burst request %0d (request %0d) loaded at edge %0d, after burst request %0d (request %0d) at edge %0d%s",
                     expected, index, id, loaded, index - 1, id - 1, expected - 1, burst_ready_gap));
    end
  endfunction

  // link ports at a clk_link edge
  function automatic void link_edge();
    string problem;
    for (int i = 0; i < LINKS; i++) begin
      bit link_reset_near;
      link_reset_near = link_rise_edge < link_fall_edge || cycle <= link_rise_edge + 2 * RESET_SLACK + 2;
      if (link_pending[i] && !link_reset_near) begin
        expect_true(sampled_lnk_valid[i] && sampled_lnk_hdr[i] == link_pending_hdr[i],
                    $sformatf("lnk%0d dropped or changed a header that was not taken", i));
      end
      link_pending[i] = 0;

      // a new header presented at the last clk_link edge
      if (sampled_lnk_valid[i] && (!valid_at_last_link_edge[i] || link_taken[i])) begin
        presented(i);
      end
      link_taken[i] = 0;
      valid_at_last_link_edge[i] = sampled_lnk_valid[i];

      if (sampled_lnk_valid[i] && lnk_ready[i]) begin
        logic [6:0] destination;
        bit counted;
        problem = board.deliver(i, sampled_lnk_hdr[i]);
        if (problem != "") begin
          fail(problem);
          return;
        end
        last_progress = cycle;
        link_taken[i] = 1;
        last_pop_edge[i] = cycle;
        if (timing_on) begin
          timing.pop(i, cycle);
        end
        if (logging) begin
          header_list log;
          log = link_log[i];
          log.items.push_back(sampled_lnk_hdr[i]);
        end
        destination = sampled_lnk_hdr[i][51:45];
        // credits of requests from before the last core reset were cleared with the counters
        counted = !board.last_match.may_lose && board.last_match.accepted > core_fall_edge;
        if (counted) begin
          model.credit_take(int'(destination));
        end
        if (auto_return && counted) begin
          push_return(i, {destination, 5'd1});
        end
      end else if (sampled_lnk_valid[i]) begin
        link_pending[i] = 1;
        link_pending_hdr[i] = sampled_lnk_hdr[i];
      end

      if (lnk_crd_valid[i]) begin
        last_return_edge = cycle;
        if (!core_in_reset(cycle)) begin
          model.credit_return(int'(lnk_crd[i][11:5]), int'(lnk_crd[i][4:0]));
        end
        if (timing_on) begin
          timing.capture(int'(lnk_crd[i][11:5]), int'(lnk_crd[i][4:0]), cycle);
        end
      end
    end
    previous_link_edge = cycle;
  endfunction

  function automatic void presented(int link);
    int id;
    presented_edge[link] = previous_link_edge;
    id = board.front(link);
    if (id >= 0) begin
      directed_presented(link, id);
    end
    if (timing_on && id >= 0) begin
      header_timing(link, id);
    end
    if (!latency_probe) begin
      return;
    end
    if (id >= 0) begin
      int latency;
      latency = presented_edge[link] - int'(board.requests[id].accepted);
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      $display("latency: request %0d accepted at edge %0d, lnk%0d valid rose at edge %0d, %0d core cycles",
               id, board.requests[id].accepted, link, presented_edge[link], latency);
    end
  endfunction

  function automatic int first_link_edge_after(int edge_number);
    for (int e = edge_number + 1; e <= cycle; e++) begin
      if (link_edge_seen[e % 64]) begin
        return e;
      end
    end
    return -1;
  endfunction

  // a header is loaded at the first clk_link edge after its egress write, or at the pop of the header before it
  function automatic void header_timing(int link, int id);
    int written;
    int expected;
    if (!timing.accepted.exists(id)) begin
      return;
    end
    if (!timing.issued.exists(id)) begin
      fail($sformatf("lnk%0d presented request %0d at edge %0d, before the model lets it leave the hold queue", link, id,
                     presented_edge[link]));
      return;
    end
    written = timing.issued[id];
    // a link reset since the write moves the header to the end of the reset
    if (link_rise_edge < link_fall_edge || written <= link_rise_edge + 2 * RESET_SLACK + 2) begin
      return;
    end
    expected = first_link_edge_after(written);
    if (last_pop_edge[link] > expected) begin
      expected = last_pop_edge[link];
    end
    if (presented_edge[link] != expected) begin
      fail($sformatf("lnk%0d presented request %0d at edge %0d, expected %0d (egress write at edge %0d by the model, last pop at edge %0d)",
                     link, id, presented_edge[link], expected, written, last_pop_edge[link]));
    end
    timing_checked++;
  endfunction

  // directed credit cases
  function automatic void directed_watch(int id, string name, bit routed, int leave, string reason);
    directed_leave[id] = leave;
    directed_name[id] = name;
    directed_routed[id] = routed;
    directed_reason[id] = reason;
  endfunction

  function automatic void directed_clear();
    directed_leave.delete();
    directed_name.delete();
    directed_reason.delete();
    directed_routed.delete();
    directed_modelled.delete();
    directed_seen.delete();
  endfunction

  // a header written at an edge is published at the first edge from it that ends a clk_link strobe cycle, and the
  // clk_link edge after that presents it
  function automatic int pin_edge(int written);
    for (int e = written; e <= cycle; e++) begin
      if (link_edge_seen[(e - 1) % 64]) begin
        return first_link_edge_after(e);
      end
    end
    return -1;
  endfunction

  // the credit stage model against the edges of the directed case
  function automatic void directed_model();
    foreach (directed_leave[id]) begin
      if (!directed_modelled.exists(id)) begin
        if (timing.issued.exists(id)) begin
          directed_modelled[id] = 1;
          if (directed_leave[id] < 0) begin
            fail($sformatf("%s: the model lets %s leave the hold queue at edge %0d, expected it to wait because %s",
                           directed_tag, directed_name[id], timing.issued[id], directed_reason[id]));
          end else if (timing.issued[id] != directed_leave[id]) begin
            fail($sformatf("%s: the model lets %s leave the hold queue at edge %0d, expected edge %0d, %s",
                           directed_tag, directed_name[id], timing.issued[id], directed_leave[id],
                           directed_reason[id]));
          end
        end else if (directed_leave[id] >= 0 && cycle >= directed_leave[id]) begin
          fail($sformatf("%s: the model keeps %s in the hold queue at edge %0d, expected it to leave there, %s",
                         directed_tag, directed_name[id], directed_leave[id], directed_reason[id]));
        end
      end
    end
  endfunction

  function automatic void directed_presented(int link, int id);
    int expected;
    if (!directed_leave.exists(id)) begin
      return;
    end
    directed_seen[id] = 1;
    if (directed_leave[id] < 0) begin
      fail($sformatf("%s: lnk%0d presented %s at edge %0d, expected it to wait because %s", directed_tag, link,
                     directed_name[id], presented_edge[link], directed_reason[id]));
      return;
    end
    expected = pin_edge(directed_leave[id]);
    if (presented_edge[link] != expected) begin
      fail($sformatf("%s: lnk%0d presented %s at edge %0d, expected edge %0d for an egress write at edge %0d, %s",
                     directed_tag, link, directed_name[id], presented_edge[link], expected, directed_leave[id],
                     directed_reason[id]));
    end else begin
      $display("%s: lnk%0d presented %s at edge %0d, written at edge %0d", directed_tag, link, directed_name[id],
               presented_edge[link], directed_leave[id]);
    end
  endfunction

  function automatic void directed_response(int id, int loaded);
    if (!directed_leave.exists(id)) begin
      return;
    end
    directed_seen[id] = 1;
    if (directed_leave[id] < 0) begin
      fail($sformatf("%s: response for %s loaded at edge %0d, expected it to wait because %s", directed_tag,
                     directed_name[id], loaded, directed_reason[id]));
    end else if (loaded != directed_leave[id] + response_offset) begin
      fail($sformatf("%s: response for %s loaded at edge %0d, expected edge %0d, %0d edges after it leaves the hold queue at edge %0d, %s",
                     directed_tag, directed_name[id], loaded, directed_leave[id] + response_offset, response_offset,
                     directed_leave[id], directed_reason[id]));
    end else begin
      $display("%s: response for %s loaded at edge %0d, left the hold queue at edge %0d", directed_tag,
               directed_name[id], loaded, directed_leave[id]);
    end
  endfunction

  // outputs that are due and have not come
  function automatic void directed_due();
    int expected;
    foreach (directed_leave[id]) begin
      if (!directed_seen.exists(id) && directed_leave[id] >= 0) begin
        if (directed_routed[id]) begin
          expected = pin_edge(directed_leave[id]);
          if (expected >= 0 && first_link_edge_after(expected) >= 0) begin
            fail($sformatf("%s: %s not presented at edge %0d, expected there for an egress write at edge %0d, %s",
                           directed_tag, directed_name[id], expected, directed_leave[id], directed_reason[id]));
          end
        end else if (cycle > directed_leave[id] + response_offset + 1) begin
          fail($sformatf("%s: no response for %s loaded at edge %0d, expected there, %0d edges after it leaves the hold queue at edge %0d, %s",
                         directed_tag, directed_name[id], directed_leave[id] + response_offset, response_offset,
                         directed_leave[id], directed_reason[id]));
        end
      end
    end
  endfunction

  // register port at a clk_cfg edge
  function automatic void cfg_edge();
    if (sampled_cfg_ack) begin
      if (last_ack_edge == last_cfg_edge) begin
        fail("cfg_ack high for more than one clk_cfg cycle");
      end
      if (cfg_current == null) begin
        // the synchronizer lets an operation finish in the first cfg cycles after rst_cfg_n falls
        if (abandoned_operation != null) begin
          if (!abandoned_operation.acked && cycle < cfg_fall_edge + QUIET_EDGE) begin
            complete(abandoned_operation);
            last_ack_edge = cycle;
            return;
          end
        end
        fail("cfg_ack without an outstanding request");
        return;
      end
      if (!cfg_current.seen || cfg_current.seen_edge >= last_cfg_edge) begin
        fail("cfg_ack without an outstanding request");
        return;
      end
      complete(cfg_current);
      last_ack_edge = cycle;
    end
    if (cfg_current != null) begin
      if (cfg_req && !cfg_current.seen) begin
        cfg_current.seen = 1;
      cfg_current.seen_edge = cycle;
      cfg_current.err_floor = err_count_at_cfg_edge;
      // handed over near the fall of rst_core_n: it may be dropped with cfg_err or answered after the reset
        if (core_rise_edge < core_fall_edge && cycle <= core_fall_edge + RESET_SLACK) begin
          cfg_current.reset_hit = 1;
        end
        open_window(cfg_current);
      end
    end
    err_count_at_cfg_edge = model.err_count;
    last_cfg_edge = cycle;
  endfunction

  function automatic void open_window(cfg_operation operation);
    logic [7:0] wanted;
    bit table_write_command;
    if (!operation.write) begin
      return;
    end
    table_write_command = operation.address == ADDR_CMD && model.cmd_valid(operation.wdata) && operation.wdata[12];
    if (timing_on && table_write_command && int'(operation.wdata[11:8]) == TABLE_CREDIT && load_offset >= 0) begin
      timing.load(int'(operation.wdata[7:0]), int'(model.data[0][7:0]), cycle + load_offset);
    end else if (timing_on && (operation.address == ADDR_LINK_DISABLE || operation.address == ADDR_STATUS
                               || (operation.address == ADDR_CMD && operation.wdata[12]))) begin
      fail($sformatf("register write of %h during a credit stage timing window", operation.address));
    end
    if (operation.address == ADDR_CMD && model.cmd_valid(operation.wdata) && !operation.wdata[12]
        && int'(operation.wdata[11:8]) == TABLE_CREDIT && load_offset >= 0) begin
      operation.read_arrival = cycle + load_offset - COUNTER_EDGE;
      credit_reading = operation;
    end
    if (table_write_command && int'(operation.wdata[11:8]) < TABLE_CREDIT) begin
      table_event = board.new_event();
      model.open_overlay(operation.wdata);
      model.overlay_active = 0;
    end

    // a credit load replaces the counter before any request that waits for it passes
    if (table_write_command && int'(operation.wdata[11:8]) == TABLE_CREDIT) begin
      model.table_write(TABLE_CREDIT, int'(operation.wdata[7:0]), model.staged_entry());
      operation.credit_applied = 1;
    end
    if (operation.address == ADDR_LINK_DISABLE) begin
      wanted = operation.wdata[7:0];
      disable_to_disabled = wanted & ~model.link_disable;
      disable_to_enabled = model.link_disable & ~wanted;
      if ((disable_to_disabled | disable_to_enabled) != '0) begin
        disable_event = board.new_event();
        board.disable_change(disable_event, disable_to_disabled, disable_to_enabled);
      end
    end
    if (operation.address == ADDR_ERR_COUNT) begin
      err_count_window_start = model.err_count;
    end
  endfunction

  // expected clear_done: 0 while the clear surely runs, 1 once ready has risen after it, else free
  function automatic int expected_clear_done(cfg_operation operation);
    int clear_floor;
    clear_floor = core_rise_edge + CLEAR_CYCLES;
    if (load_edge >= 0 && load_edge - 2 + 16 + CLEAR_CYCLES > clear_floor) begin
      clear_floor = load_edge - 2 + 16 + CLEAR_CYCLES;
    end
    if (cycle < clear_floor) begin
      return 0;
    end
    if (!waiting_ready_rise && operation.seen_edge > ready_rise_edge + 8) begin
      return 1;
    end
    return -1;
  endfunction

  function automatic void complete(cfg_operation operation);
    logic expected_err;
    logic [31:0] expected_rdata;
    logic [31:0] mask;
    int clear_done;
    int loaded_credit;
    operation.acked = 1;
    operation.done = 1;
    operation.ack_edge = cycle;
    operation.err = sampled_cfg_err;
    operation.rdata = sampled_cfg_rdata;
    if (core_rise_edge < core_fall_edge && operation.seen_edge > core_fall_edge + RESET_SLACK) begin
      fail("cfg_ack for a request presented while rst_core_n is low");
    end

    // dropped by a core reset
    if (operation.reset_hit && sampled_cfg_err) begin
      expect_true(sampled_cfg_rdata == '0, "cfg_rdata not zero for a failed request");
      close_window(operation);
      return;
    end
    if (operation.expect_err == 1) begin
      expect_true(sampled_cfg_err == 1'b1,
                  $sformatf("no cfg_err for the request to %h that the reset dropped", operation.address));
      expect_true(sampled_cfg_rdata == '0, "cfg_rdata not zero for a failed request");
      close_window(operation);
      return;
    end

    clear_done = expected_clear_done(operation);
    // responses taken while ERR_COUNT is cleared may or may not be counted after it
    if (operation.write && operation.address == ADDR_ERR_COUNT) begin
      err_count_slack = model.err_count - err_count_window_start;
    end
    loaded_credit = model.credit[operation.wdata[7:0] & 8'h7f];
    if (credit_reading == operation) begin
      credit_reading = null;
    end
    model.register_access(operation.write, operation.address, operation.wdata, clear_done == 1, expected_err, expected_rdata,
                          operation.credit_seen);
    if (operation.credit_applied) begin
      model.credit[operation.wdata[7:0] & 8'h7f] = loaded_credit;
    end
    close_window(operation);

    if (sampled_cfg_err != expected_err) begin
      fail($sformatf("register %s of %h (data %h): cfg_err %0d, expected %0d", operation.write ? "write" : "read",
                     operation.address, operation.wdata, sampled_cfg_err, expected_err));
    end
    if (expected_err || operation.write) begin
      expect_true(sampled_cfg_rdata == '0, $sformatf("cfg_rdata %h not zero for a write or a failed request to %h",
                                               sampled_cfg_rdata, operation.address));
      return;
    end
    if (!operation.check) begin
      return;
    end

    mask = operation.mask;
    if (operation.address == ADDR_STATUS) begin
      if (clear_done < 0) begin
        mask[0] = 1'b0;
      end
      if (!overflow_known) begin
        mask[1] = 1'b0;
      end
    end
    if (operation.address == ADDR_ERR_COUNT) begin
      if (sampled_cfg_rdata > 32'(model.err_count + err_count_slack) || sampled_cfg_rdata < 32'(operation.err_floor)) begin
        fail($sformatf("ERR_COUNT reads %0d, expected %0d to %0d", sampled_cfg_rdata, operation.err_floor,
                       model.err_count + err_count_slack));
      end
      return;
    end
    if ((sampled_cfg_rdata & mask) != (expected_rdata & mask)) begin
      fail($sformatf("register read of %h gave %h, expected %h (mask %h)", operation.address, sampled_cfg_rdata,
                     expected_rdata, mask));
    end
  endfunction

  function automatic void close_window(cfg_operation operation);
    table_event = -1;
    disable_event = -1;
    model.overlay_active = 0;
  endfunction

  // blocking register access
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic err, output logic [31:0] rdata,
                            input bit check = 1, input int expect_err = -1,
                            input logic [31:0] mask = '1);
    cfg_operation operation;
    operation = new();
    operation.write = write;
    operation.address = address;
    operation.wdata = wdata;
    operation.check = check;
    operation.expect_err = expect_err;
    operation.mask = mask;
    cfg_queue.push_back(operation);
    while (!operation.done) begin
      @(cycle_done);
    end
    err = operation.err;
    rdata = operation.rdata;
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] wdata);
    logic err;
    logic [31:0] rdata;
    cfg_access(1'b1, address, wdata, err, rdata);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] rdata, input bit check = 1);
    logic err;
    cfg_access(1'b0, address, '0, err, rdata, check);
  endtask

  function automatic cfg_operation cfg_start(logic write, logic [15:0] address, logic [31:0] wdata,
                                             int expect_err = -1);
    cfg_operation operation;
    operation = new();
    operation.write = write;
    operation.address = address;
    operation.wdata = wdata;
    operation.check = 1;
    operation.expect_err = expect_err;
    operation.mask = '1;
    cfg_queue.push_back(operation);
    return operation;
  endfunction

  task automatic cfg_wait(cfg_operation operation);
    while (!operation.done) begin
      @(cycle_done);
    end
  endtask

  // table and credit operations
  function automatic int entry_words(int table_code);
    if (table_code == TABLE_STRIPE) begin
      return 4;
    end
    if (table_code == TABLE_CREDIT) begin
      return 1;
    end
    return 2;
  endfunction

  task automatic stage(int table_code, logic [127:0] entry);
    for (int w = 0; w < entry_words(table_code); w++) begin
      if (model.data[w] != entry[32 * w +: 32]) begin
        cfg_write(ADDR_DATA0 + 16'(w), entry[32 * w +: 32]);
      end
    end
  endtask

  task automatic table_write(int table_code, int row, logic [127:0] entry);
    stage(table_code, entry);
    cfg_write(ADDR_CMD, make_cmd(table_code, row, 1'b1));
  endtask

  task automatic staging_check();
    logic [31:0] rdata;
    for (int w = 0; w < 4; w++) begin
      cfg_read(ADDR_DATA0 + 16'(w), rdata);
    end
  endtask

  // reads every staging word back against the model
  task automatic table_read_check(int table_code, int row);
    logic [31:0] rdata;
    cfg_write(ADDR_CMD, make_cmd(table_code, row, 1'b0));
    for (int w = 0; w < 4; w++) begin
      cfg_read(ADDR_DATA0 + 16'(w), rdata);
    end
  endtask

  task automatic credit_load(int destination, int value);
    table_write(TABLE_CREDIT, destination, 128'(value));
  endtask

  task automatic credit_read(input int destination, output int value);
    cfg_operation operation;
    logic [31:0] rdata;
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b0));
    cfg_wait(operation);
    cfg_read(ADDR_DATA0, rdata, 0);
    value = int'(rdata);
    expect_true(rdata[31:8] == '0, "credit read returned bits above DATA0[7:0]");
    if (operation.credit_exact) begin
      expect_true(value == operation.credit_seen,
                  $sformatf("credit read of counter %0d returned %0d, expected %0d, the counter at the end of the cycle that ends on edge %0d",
                            destination, value, operation.credit_seen, operation.read_edge));
    end
  endtask

  task automatic credit_check(int destination);
    int value;
    credit_read(destination, value);
    if (value != model.credit[destination]) begin
      fail($sformatf("credit counter %0d reads %0d, expected %0d", destination, value, model.credit[destination]));
    end
  endtask

  // waiting
  task automatic step(int count = 1);
    repeat (count) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (!sampled_noc_req_ready || !rst_core_n) begin
      if (cycle - start > limit) begin
        fail("noc_req_ready did not rise after the reset");
      end
      step();
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    int start;
    bit returning;
    return_list returns;
    start = cycle;
    forever begin
      returning = scheduled_capture.size() != 0 || lnk_crd_valid != '0;
      for (int i = 0; i < LINKS; i++) begin
        returns = return_queue[i];
        returning |= returns.items.size() != 0;
      end
      if (board.pending() == 0 && noc_queue.size() == 0 && !noc_req_valid && !returning && cfg_current == null
          && cfg_queue.size() == 0 && cycle > last_return_edge + 8 && !sampled_noc_rsp_valid) begin
        break;
      end
      if (cycle - start > limit) begin
        fail({"outputs missing at the end of a phase: ", board.first_pending()});
      end
      step();
    end
  endtask

  task automatic wait_count(int value);
    while (!(divider_known && divider_count == 2'(value))) begin
      step();
    end
  endtask

  // resets
  task automatic power_up();
    next_rst_core_n = 1'b0;
    next_rst_link_n = 1'b0;
    next_rst_cfg_n = 1'b0;
    step(30);
    next_rst_core_n = 1'b1;
    next_rst_link_n = 1'b1;
    next_rst_cfg_n = 1'b1;
    step(2);
    wait_ready(1000);
  endtask

  task automatic full_reset(int release_offset);
    next_rst_core_n = 1'b0;
    next_rst_link_n = 1'b0;
    next_rst_cfg_n = 1'b0;
    step(30);
    wait_count(3);
    step(release_offset);
    next_rst_core_n = 1'b1;
    next_rst_link_n = 1'b1;
    next_rst_cfg_n = 1'b1;
    step(2);
    wait_ready(1000);
  endtask

  task automatic core_reset(int length);
    next_rst_core_n = 1'b0;
    step(length);
    next_rst_core_n = 1'b1;
    step();
  endtask

  // the requester keeps its request until the port is surely in reset, then drops it
  task automatic cfg_reset(int length);
    next_rst_cfg_n = 1'b0;
    step(4 * RESET_SLACK);
    cfg_abandon = cfg_current != null;
    step(length - 4 * RESET_SLACK);
    next_rst_cfg_n = 1'b1;
  endtask

  task automatic link_reset(int length);
    next_rst_link_n = 1'b0;
    step(length);
    next_rst_link_n = 1'b1;
    step();
  endtask

  // configuration
  function automatic logic [63:0] standard_link_row();
    logic [63:0] row;
    for (int l = 0; l < LINKS; l++) begin
      row[8 * l +: 8] = make_link_byte(1'b1, 1'b1, 3'((l + 1) % LINKS));
    end
    return row;
  endfunction

  function automatic logic [127:0] random_stripe_row(int invalid_percent = 0);
    logic [127:0] row;
    for (int b = 0; b < 8; b++) begin
      int link;
      link = $urandom_range(LINKS - 1);
      if (link == link_avoid) begin
        link = (link + 1) % LINKS;
      end
      row[16 * b +: 16] = make_bucket($urandom_range(99) >= invalid_percent, 3'(link), 7'($urandom_range(127)),
                                      5'($urandom));
    end
    return row;
  endfunction

  function automatic bit slot_used(int set, int way);
    foreach (pages[p]) begin
      if (pages[p].set == set && pages[p].way == way) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic page_t new_page(logic [7:0] group, logic [2:0] permissions = 3'b111);
    page_t page;
    do begin
      page.set = $urandom_range(SETS - 1);
      page.way = $urandom_range(WAYS - 1);
    end while (slot_used(page.set, page.way));
    page.page_tag = 28'($urandom);
    page.group = group;
    page.remote_base = 24'($urandom);
    page.permissions = permissions;
    return page;
  endfunction

  task automatic write_page(page_t page, logic valid = 1'b1);
    table_write(page.way, page.set,
                128'(make_way_entry(valid, page.permissions, page.page_tag, page.group, page.remote_base)));
  endtask

  task automatic configure_standard(int page_count, int credits = 200);
    logic [63:0] link_row;
    pages.delete();
    hot_pages.delete();
    link_row = standard_link_row();
    for (int d = 0; d < DESTINATIONS; d++) begin
      table_write(TABLE_LINK_STATE, d, 128'(link_row));
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_load(d, credits);
    end
    for (int g = 0; g < 8; g++) begin
      table_write(TABLE_STRIPE, g, random_stripe_row());
    end
    for (int p = 0; p < page_count; p++) begin
      page_t page;
      page = new_page(8'($urandom_range(7)), $urandom_range(99) < 90 ? 3'b111 : 3'($urandom_range(6) + 1));
      pages.push_back(page);
      write_page(page);
    end
  endtask

  // requests
  function automatic logic [3:0] opcode_for(logic [2:0] permissions);
    int classes[$];
    for (int c = 0; c < 3; c++) begin
      if (permissions[c]) begin
        classes.push_back(c);
      end
    end
    if (classes.size() == 0) begin
      return 4'($urandom);
    end
    return {2'(classes[$urandom_range(classes.size() - 1)]), 2'($urandom)};
  endfunction

  function automatic logic [95:0] page_request(int index);
    page_t page;
    page = pages[index];
    return make_request(make_va(page.page_tag, 8'(page.set), 21'($urandom)), opcode_for(page.permissions),
                        16'($urandom));
  endfunction

  function automatic logic [95:0] miss_request();
    logic [95:0] request;
    do begin
      request = make_request({25'($urandom), $urandom}, 4'($urandom), 16'($urandom));
    end while (model.route(request).code != CODE_MISS);
    return request;
  endfunction

  function automatic logic [95:0] error_request();
    logic [95:0] request;
    case ($urandom_range(3))
      0: request = make_request({25'($urandom), $urandom}, 4'($urandom), 16'($urandom), 19'($urandom) | 19'd1);
      1: request = miss_request();
      default: begin
        request = page_request($urandom_range(pages.size() - 1));
        request[60:59] = 2'd3;
      end
    endcase
    return request;
  endfunction

  function automatic logic [95:0] next_request();
    int roll;
    roll = $urandom_range(99);
    if (roll < miss_percent || pages.size() == 0) begin
      return miss_request();
    end
    if (roll < miss_percent + error_percent) begin
      return error_request();
    end
    if (hot_pages.size() != 0 && $urandom_range(99) < hot_percent) begin
      return page_request(hot_pages[$urandom_range(hot_pages.size() - 1)]);
    end
    return page_request($urandom_range(pages.size() - 1));
  endfunction

  // a routed request that reaches the given destination, or the given link
  function automatic logic [95:0] request_to(int destination, int link, int page_index = -1);
    logic [95:0] request;
    outcome_t outcome;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      request = page_request(page_index >= 0 ? page_index : $urandom_range(pages.size() - 1));
      outcome = model.predict(request);
      if (outcome.code == CODE_ROUTED && (destination < 0 || int'(outcome.destination) == destination)
          && (link < 0 || int'(outcome.link) == link)) begin
        return request;
      end
    end
    fail($sformatf("no request found for destination %0d link %0d", destination, link));
    return '0;
  endfunction

  function automatic logic [95:0] request_avoiding(int destination);
    logic [95:0] request;
    outcome_t outcome;
    do begin
      request = next_request();
      outcome = model.predict(request);
    end while (outcome.code == CODE_ROUTED && int'(outcome.destination) == destination);
    return request;
  endfunction

  // destinations that no stripe bucket names
  function automatic int unused_destination(int skip = -1);
    bit used[DESTINATIONS];
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < 8; b++) begin
        if (model.stripe[g][16 * b + 10]) begin
          used[model.stripe[g][16 * b +: 7]] = 1;
        end
      end
    end
    for (int d = DESTINATIONS - 1; d >= 0; d--) begin
      if (!used[d] && d != skip) begin
        return d;
      end
    end
    fail("no unused destination");
    return 0;
  endfunction

  function automatic void set_ready(int percent);
    for (int i = 0; i < LINKS; i++) begin
      link_ready_percent[i] = percent;
    end
  endfunction

  // traffic source
  initial begin
    forever begin
      @(cycle_done);
      while (feed_on && noc_queue.size() < 4 && (feed_limit < 0 || feed_count < feed_limit)) begin
        noc_queue.push_back(next_request());
        feed_count++;
      end
    end
  end

  function automatic void push_return(int link, logic [11:0] value);
    return_list returns;
    returns = return_queue[link];
    returns.items.push_back(value);
  endfunction

  task automatic send(logic [95:0] request);
    noc_queue.push_back(request);
  endtask

  task automatic stop_traffic();
    feed_on = 0;
    noc_queue.delete();
  endtask

  // runs
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_value = $urandom(seed);
    @(cycle_done);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_link": run_reset_link();
      "reset_cfg": run_reset_cfg();
      "divider": run_divider();
      "tables": run_tables();
      "credits": run_credits();
      "ports": run_ports();
      "disable": run_disable();
      "error_burst": run_error_burst();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_quiet();
    $display("test %s: %0d requests accepted, %0d responses, %0d core cycles", test_name, accepted_count,
             board.delivered[ERROR_PORT], cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  function automatic int total_delivered();
    int total;
    total = 0;
    for (int p = 0; p < LINKS; p++) begin
      total += board.delivered[p];
    end
    return total;
  endfunction

  task automatic check_err_count();
    logic [31:0] rdata;
    cfg_read(ADDR_ERR_COUNT, rdata);
  endtask

  function automatic logic [63:0] random_link_row();
    logic [63:0] row;
    for (int l = 0; l < LINKS; l++) begin
      row[8 * l +: 8] = make_link_byte($urandom_range(99) < 70, 1'($urandom), 3'($urandom), 3'($urandom));
    end
    return row;
  endfunction

  function automatic int page_slot_free_set();
    int set;
    do begin
      set = $urandom_range(SETS - 1);
    end while (slot_used(set, 0) || slot_used(set, 1) || slot_used(set, 7));
    return set;
  endfunction

  // sustained traffic for throughput and power
  task automatic run_workload();
    int window_start;
    int accepted_start;
    int throughput;
    power_up();
    configure_standard(64);
    set_ready(100);
    response_ready_percent = 100;
    auto_return = 1;
    miss_percent = 1;
    error_percent = 1;
    feed_on = 1;
    step(200);
    window_start = cycle;
    accepted_start = accepted_count;
    step(10000);
    throughput = (accepted_count - accepted_start) * 1000 / (cycle - window_start);
    $display("FIGURE throughput_milli %0d", throughput);
    stop_traffic();
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      credit_check($urandom_range(DESTINATIONS - 1));
    end
    check_err_count();
  endtask

  // lone requests at every divider phase
  task automatic run_latency();
    power_up();
    configure_standard(16);
    set_ready(100);
    response_ready_percent = 100;
    auto_return = 1;
    latency_probe = 1;
    for (int trial = 0; trial < 16; trial++) begin
      wait_quiet();
      step(6);
      wait_count(3);
      step(trial % 4);
      send(request_to(-1, trial % LINKS));
      step(30);
    end
    wait_quiet();
    latency_probe = 0;
    expect_true(latency_count == 16, $sformatf("%0d latency probes seen, expected 16", latency_count));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > 13) begin
      fail($sformatf("lone-request latency %0d core cycles, limit 13", latency_max));
    end
  endtask

  // core reset alone
  // a stripe row that sends bucket b to link b, and a page on it
  task automatic add_link_spread(output int page_index);
    logic [127:0] row;
    page_t page;
    for (int b = 0; b < 8; b++) begin
      row[16 * b +: 16] = make_bucket(1'b1, 3'(b), 7'($urandom_range(DESTINATIONS - 1)));
    end
    table_write(TABLE_STRIPE, 8, row);
    page = new_page(8'd8);
    pages.push_back(page);
    write_page(page);
    page_index = pages.size() - 1;
  endtask

  task automatic run_reset_core();
    cfg_operation status_operation;
    cfg_operation pending_operation;
    logic [7:0] held;
    logic [71:0] held_header[LINKS];
    logic [71:0] new_head[LINKS];
    logic [95:0] request;
    logic [31:0] low;
    page_t page;
    header_list log;
    int spread;
    int start;
    power_up();
    configure_standard(32);
    add_link_spread(spread);
    set_ready(100);
    response_ready_percent = 100;
    auto_return = 1;
    error_percent = 5;

    // half of the links stop while they present a header, the other half keep taking them
    for (int round = 0; round < 2; round++) begin
      held = round == 0 ? 8'h55 : 8'haa;
      feed_on = 1;
      step(300);
      stop_traffic();
      step(40);
      for (int i = 0; i < LINKS; i++) begin
        link_hold_low[i] = held[i];
        if (held[i]) begin
          send(request_to(-1, i, spread));
        end
      end
      step(6);
      start = cycle;
      while ((sampled_lnk_valid & held) != held) begin
        expect_true(cycle - start < 2000, $sformatf("links %b never presented a header", held & ~sampled_lnk_valid));
        step();
      end
      feed_on = 1;
      step(100);
      expect_true((sampled_lnk_valid & held) == held, "a stopped link dropped its header");
      for (int i = 0; i < LINKS; i++) begin
        held_header[i] = sampled_lnk_hdr[i];
      end
      cfg_write(ADDR_LINK_DISABLE, 32'h0000_0080);
      cfg_write(ADDR_ERR_COUNT, 32'h0);

      // reset in mid-traffic, a register read waits for the core
      next_rst_core_n = 1'b0;
      stop_traffic();
      step(8);
      status_operation = cfg_start(1'b0, ADDR_STATUS, '0);
      step(40);
      expect_true(!status_operation.done, "register read answered while rst_core_n is low");
      next_rst_core_n = 1'b1;
      send(make_request({25'($urandom), $urandom}, 4'd0, 16'($urandom)));
      step();
      expect_true(noc_req_valid, "no request presented in the first core cycle after the reset");
      cfg_wait(status_operation);

      // a table write waiting for the clear is cut by a second reset
      if (round == 0) begin
        page = new_page(8'd3);
        stage(page.way, 128'(make_way_entry(1'b1, 3'b111, page.page_tag, page.group, page.remote_base)));
        pending_operation = cfg_start(1'b1, ADDR_CMD, make_cmd(page.way, page.set, 1'b1), 1);
        while (!pending_operation.seen) begin
          step();
        end
        step(24);
        expect_true(!pending_operation.done, "table write acknowledged during the table clear");
        expect_true(cycle < core_rise_edge + 200, "table clear window missed");
        next_rst_core_n = 1'b0;
        step(30);
        start = cycle;
        while (!pending_operation.done && cycle - start < 100) begin
          step();
        end
        next_rst_core_n = 1'b1;
        cfg_wait(pending_operation);
        status_operation = cfg_start(1'b0, ADDR_STATUS, '0);
        cfg_wait(status_operation);
      end
      wait_ready(1000);

      // everything the reset clears reads as zero
      cfg_read(ADDR_LINK_DISABLE, low);
      cfg_read(ADDR_STATUS, low);
      table_read_check(pages[0].way, pages[0].set);
      table_read_check(TABLE_STRIPE, int'(pages[0].group));
      table_read_check(TABLE_LINK_STATE, 5);
      credit_check(5);
      check_err_count();

      // new traffic queues behind the held headers
      configure_standard(32);
      add_link_spread(spread);
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < LINKS; i++) begin
          request = request_to(-1, i, spread);
          if (k == 0) begin
            new_head[i] = model.predict(request).link_header;
          end
          send(request);
        end
        send(next_request());
      end
      step(200);
      for (int i = 0; i < LINKS; i++) begin
        if (held[i]) begin
          expect_true(sampled_lnk_valid[i] && sampled_lnk_hdr[i] == held_header[i],
                      $sformatf("link %0d lost its held header across the reset", i));
        end
      end

      // each old header goes first and takes nothing from the new queue
      for (int i = 0; i < LINKS; i++) begin
        log = link_log[i];
        log.items.delete();
        link_hold_low[i] = 0;
      end
      logging = 1;
      feed_on = 1;
      step(500);
      stop_traffic();
      wait_quiet();
      logging = 0;
      for (int i = 0; i < LINKS; i++) begin
        if (held[i]) begin
          log = link_log[i];
          expect_true(log.items.size() >= 2 && log.items[0] == held_header[i],
                      $sformatf("link %0d did not send its held header first after the reset", i));
          expect_true(log.items[1] == new_head[i],
                      $sformatf("the first header queued for link %0d after the reset was not sent next", i));
          expect_true(log.items.find_index() with (item == new_head[i]).size() == 1,
                      $sformatf("the first header queued for link %0d after the reset was sent more than once", i));
        end
      end
      check_err_count();
    end
  endtask

  // link reset alone
  task automatic run_reset_link();
    int destination;
    int value;
    logic [7:0] held;
    logic [7:0] back;
    power_up();
    configure_standard(32);
    set_ready(70);
    response_ready_percent = 80;
    auto_return = 1;
    error_percent = 3;
    feed_on = 1;
    step(300);

    // reset in mid-traffic with two links holding ready low
    link_hold_low[1] = 1;
    link_hold_low[5] = 1;
    step(20);
    held = sampled_lnk_valid & 8'b0010_0010;
    expect_true(held != '0, "neither stopped link presented a header before the reset");
    next_rst_link_n = 1'b0;
    step(40);
    next_rst_link_n = 1'b1;
    link_hold_low[1] = 0;
    link_hold_low[5] = 0;
    set_ready(100);

    // the held headers come back once the two synchronizer flops let the link domain go
    back = '0;
    step();
    while (cycle <= link_rise_edge + 2 * RESET_SLACK + 2 && back != held) begin
      back |= sampled_lnk_valid & held;
      step();
    end
    expect_true(back == held, $sformatf("links %b presented no header within %0d core cycles of the link reset release",
                                        held & ~back, 2 * RESET_SLACK + 2));
    $display("held headers presented again %0d core cycles after the link reset release", cycle - 1 - link_rise_edge);
    step(400);
    set_ready(60);
    step(300);
    stop_traffic();
    wait_quiet();

    // credits returned during the reset are applied
    auto_return = 0;
    destination = int'(model.predict(request_to(-1, -1)).destination);
    credit_load(destination, 3);
    for (int i = 0; i < 3; i++) begin
      send(request_to(destination, -1));
    end
    wait_quiet();
    credit_check(destination);
    expect_true(model.credit[destination] == 0, "destination not drained");
    send(request_to(destination, -1));
    send(request_to(destination, -1));
    for (int i = 0; i < 6; i++) begin
      send(request_avoiding(destination));
    end
    step(60);
    expect_true(board.pending() != 0, "requests without credit left the hold queue");

    // returns inside the link reset release them and are counted
    next_rst_link_n = 1'b0;
    step(2 * RESET_SLACK + 2);
    push_return(6, {7'(destination), 5'd2});
    step(8);
    push_return(0, {7'(destination), 5'd1});
    step(16);
    credit_read(destination, value);
    expect_true(!rst_link_n, "link reset ended before the credit read");
    // the model takes a credit when the header is sent, and the two released headers wait behind the reset
    expect_true(value == model.credit[destination] - 2 && value == 1,
                $sformatf("credit counter %0d reads %0d during the link reset, expected 1", destination, value));
    next_rst_link_n = 1'b1;
    push_return(3, {7'(destination), 5'd1});
    wait_quiet();
    credit_check(destination);
  endtask

  // cfg reset alone
  task automatic run_reset_cfg();
    cfg_operation old_operation;
    cfg_operation new_operation;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] previous_entry;
    logic [63:0] entry;
    int set;
    int way;
    power_up();
    configure_standard(32);
    set_ready(80);
    response_ready_percent = 90;
    auto_return = 1;
    error_percent = 3;
    feed_on = 1;
    step(200);

    // an operation just handed over, in mid-traffic
    cfg_write(ADDR_DATA0 + 16'd3, 32'h5a5a_0003);
    set = page_slot_free_set();
    way = 7;
    previous_entry = model.way[way][set];
    entry = make_way_entry(1'b0, 3'b101, 28'($urandom), 8'hee, 24'($urandom));
    stage(way, 128'(entry));
    old_operation = cfg_start(1'b1, ADDR_CMD, make_cmd(way, set, 1'b1));
    while (!old_operation.seen) begin
      step();
    end
    cfg_reset(32);
    new_operation = cfg_start(1'b0, ADDR_DATA0 + 16'd3, '0);
    cfg_wait(new_operation);
    expect_true(new_operation.seen_edge <= cfg_rise_edge + 4, "request not presented in the first cfg cycle after the reset");

    // the old write either happened or not, and nothing else
    cfg_write(ADDR_CMD, make_cmd(way, set, 1'b0));
    cfg_read(ADDR_DATA0, low, 0);
    cfg_read(ADDR_DATA0 + 16'd1, high, 0);
    expect_true({high, low} == entry || {high, low} == previous_entry, "way row is neither the old nor the written entry");
    model.way[way][set] = {high, low};
    model.data[0] = low;
    model.data[1] = high;

    // an operation waiting for the table clear: it completes and the next request waits for it
    stop_traffic();
    wait_quiet();
    core_reset(30);
    set = page_slot_free_set();
    way = 6;
    entry = make_way_entry(1'b1, 3'b011, 28'($urandom), 8'h21, 24'($urandom));
    stage(way, 128'(entry));
    old_operation = cfg_start(1'b1, ADDR_CMD, make_cmd(way, set, 1'b1));
    while (!old_operation.seen) begin
      step();
    end
    step(12);
    expect_true(!old_operation.done, "table write acknowledged during the table clear");
    cfg_reset(32);
    new_operation = cfg_start(1'b0, ADDR_STATUS, '0);
    new_operation.check = 0;
    cfg_wait(new_operation);
    expect_true(new_operation.seen_edge <= cfg_rise_edge + 4, "request not presented in the first cfg cycle after the reset");
    expect_true(!new_operation.err && new_operation.rdata == 32'h1,
                $sformatf("STATUS after the cfg reset reads %h (err %0d), expected 1 once the held write is done",
                          new_operation.rdata, new_operation.err));
    expect_true(new_operation.ack_edge > core_rise_edge + CLEAR_CYCLES, "request answered before the held write could finish");
    model.way[way][set] = entry;
    table_read_check(way, set);

    wait_ready(1000);
    configure_standard(24);
    feed_on = 1;
    step(300);
    cfg_reset(32);
    cfg_read(ADDR_LINK_DISABLE, low);
    step(200);
    stop_traffic();
    wait_quiet();
    ring_reset_cases();
  endtask

  // the management ring is reset with the port in the clk_cfg cycle after the port samples a write of DATA2, and
  // its idle pins show a write that no request carries
  task automatic ring_reset_cases();
    logic [31:0] rdata;
    int destination;
    int value;
    int sampled;
    for (int offset = 0; offset < 4; offset++) begin
      cfg_write(ADDR_LINK_DISABLE, 32'h0);
      ring_reset_drop(offset, ADDR_LINK_DISABLE, 32'h0000_00ff, sampled);
      cfg_read(ADDR_LINK_DISABLE, rdata, 0);
      expect_true(rdata == 32'h0,
                  $sformatf("reset_cfg: LINK_DISABLE reads %h, expected 00: the port sampled a write of DATA2 at clk_cfg edge %0d, rst_cfg_n fell after core edge %0d (c + %0d) and the dropped request left a write of ff to LINK_DISABLE on the pins",
                            rdata, sampled, sampled + offset, offset));
    end

    // a credit load on the idle pins
    destination = unused_destination();
    credit_load(destination, 40);
    cfg_write(ADDR_DATA0, 32'd7);
    ring_reset_drop(0, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b1), sampled);
    credit_read(destination, value);
    expect_true(value == 40,
                $sformatf("reset_cfg: credit counter %0d reads %0d, expected 40: the port sampled a write of DATA2 at clk_cfg edge %0d, rst_cfg_n fell after core edge %0d and the dropped request left a credit load of it from DATA0 = 7 on the pins",
                          destination, value, sampled, sampled));
  endtask

  // rst_cfg_n falls offset core edges after the clk_cfg edge that samples the write, for 30 core cycles, and the
  // ring drops the request at once
  task automatic ring_reset_drop(input int offset, input logic [15:0] idle_address, input logic [31:0] idle_wdata,
                                 output int sampled);
    cfg_operation operation;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] rdata;
    wait_quiet();
    step(16);
    previous = model.data[2];
    written = 32'h5a5a_d200 + 32'(offset);
    operation = cfg_start(1'b1, ADDR_DATA0 + 16'd2, written);
    while (!operation.seen) begin
      step();
    end
    sampled = operation.seen_edge;
    expect_true(operation.seen_edge - last_ack_edge > 8,
                $sformatf("reset_cfg: cfg_ack at edge %0d, within two clk_cfg cycles of the write sampled at edge %0d",
                          last_ack_edge, operation.seen_edge));
    step(offset);
    ring_we = 1'b1;
    ring_address = idle_address;
    ring_wdata = idle_wdata;
    ring_in_reset = 1;
    cfg_abandon = 1;
    next_rst_cfg_n = 1'b0;
    step(30);
    next_rst_cfg_n = 1'b1;
    step(4 * RESET_SLACK);
    ring_in_reset = 0;

    // the handed-over write may or may not have been done
    cfg_read(ADDR_DATA0 + 16'd2, rdata, 0);
    $display("reset_cfg: write of DATA2 sampled at clk_cfg edge %0d, rst_cfg_n low from core edge %0d to %0d, pins after the drop %h at %h, DATA2 %h after it",
             operation.seen_edge, cfg_fall_edge, cfg_rise_edge, idle_wdata, idle_address, rdata);
    expect_true(rdata == previous || rdata == written,
                $sformatf("reset_cfg: DATA2 reads %h, expected the old %h or the written %h", rdata, previous, written));
    model.data[2] = rdata;
  endtask

  // divider alignment
  task automatic run_divider();
    int spare[4];
    power_up();
    configure_standard(32);
    set_ready(80);
    response_ready_percent = 100;
    auto_return = 1;
    noc_gap_percent = 30;
    error_percent = 2;
    for (int k = 0; k < 4; k++) begin
      spare[k] = unused_destination(k == 0 ? -1 : spare[k - 1]);
      if (k > 1) begin
        while (spare[k] == spare[k - 2] || (k > 2 && spare[k] == spare[k - 3])) begin
          spare[k]--;
        end
      end
      credit_load(spare[k], 10);
    end
    feed_on = 1;
    step(100);

    // a sync pulse at each count while every link returns a credit in every link cycle around it
    hold_cycles = 0;
    for (int round = 0; round < 2; round++) begin
      for (int phase = 0; phase < 4; phase++) begin
        wait_count(3);
        for (int i = 0; i < LINKS; i++) begin
          for (int k = 0; k < 6; k++) begin
            push_return(i, {7'(spare[(i + k + phase + round) % 4]), 5'd1});
          end
        end
        step(phase + 2);
        next_div_sync = 1'b1;
        step(24);
      end
    end
    $display("divider held for %0d core cycles in 8 realignments", hold_cycles);
    expect_true(hold_cycles >= 8, "the sync pulses did not make the divider hold");
    stop_traffic();
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      credit_check(spare[k]);
    end

    // full reset released at each count
    for (int phase = 0; phase < 4; phase++) begin
      full_reset(phase);
      step(20);
    end
    configure_standard(8);
    feed_on = 1;
    feed_limit = feed_count + 200;
    step(400);
    stop_traffic();
    wait_quiet();
  endtask

  // table writes and reads
  task automatic run_tables();
    cfg_operation operation;
    int clear_end;
    page_t page;
    int set;
    int destination;
    int group;
    next_rst_core_n = 1'b0;
    next_rst_link_n = 1'b0;
    next_rst_cfg_n = 1'b0;
    step(30);
    next_rst_core_n = 1'b1;
    next_rst_link_n = 1'b1;
    next_rst_cfg_n = 1'b1;
    step(2);

    // register port during the clear after power-up
    operation = cfg_start(1'b0, ADDR_STATUS, '0);
    cfg_wait(operation);
    clear_end = load_edge - 2 + 16 + CLEAR_CYCLES;
    expect_true(operation.ack_edge - operation.seen_edge <= 40 && operation.ack_edge < clear_end,
                "STATUS read not answered at once during the table clear");
    expect_true(operation.rdata[0] == 1'b0, "STATUS.clear_done set during the table clear");
    operation = cfg_start(1'b0, ADDR_LINK_DISABLE, '0);
    cfg_wait(operation);
    expect_true(operation.ack_edge - operation.seen_edge <= 40 && operation.ack_edge < clear_end,
                "LINK_DISABLE read not answered at once during the table clear");
    page = new_page(8'd0);
    operation = cfg_start(1'b1, ADDR_DATA0, 32'(make_way_entry(1'b1, 3'b111, page.page_tag, page.group, page.remote_base)));
    cfg_wait(operation);
    expect_true(operation.ack_edge - operation.seen_edge <= 40, "staging write not answered at once during the table clear");
    stage(page.way, 128'(make_way_entry(1'b1, 3'b111, page.page_tag, page.group, page.remote_base)));
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(page.way, page.set, 1'b1));
    cfg_wait(operation);
    expect_true(operation.seen_edge < clear_end, "table write not issued during the table clear");
    expect_true(operation.ack_edge > clear_end, "table write acknowledged before the clear ended");
    table_read_check(page.way, page.set);
    wait_ready(1000);

    configure_standard(24);
    set_ready(90);
    response_ready_percent = 100;
    auto_return = 1;
    hot_pages = '{0, 1, 2, 3};
    hot_percent = 60;
    feed_on = 1;
    step(100);

    // retarget a busy page
    page = pages[0];
    page.remote_base = 24'($urandom);
    page.group = 8'((page.group + 1) % 8);
    pages[0] = page;
    write_page(page);
    step(60);

    // invalidate a busy page, then bring it back read-only
    write_page(pages[1], 1'b0);
    step(100);
    page = pages[1];
    page.permissions = 3'b001;
    pages[1] = page;
    write_page(page);
    step(60);

    // two writes to one row
    page = pages[2];
    page.remote_base = 24'($urandom);
    write_page(page);
    page.remote_base = 24'($urandom);
    page.permissions = 3'b110;
    write_page(page);
    pages[2] = page;
    table_read_check(page.way, page.set);

    // a write replaces the row and leaves the staged entry in DATA0 to DATA3
    set = page_slot_free_set();
    table_write(7, set, 128'(64'h7fff_ffff_ffff_ffff));
    staging_check();
    table_write(7, set, 128'(64'h0000_0000_0000_0001));
    table_read_check(7, set);
    table_write(TABLE_STRIPE, 200, '1);
    staging_check();
    table_write(TABLE_STRIPE, 200, 128'h1);
    table_read_check(TABLE_STRIPE, 200);
    table_write(TABLE_LINK_STATE, 120, 128'(64'hffff_ffff_ffff_ffff));
    staging_check();
    table_write(TABLE_LINK_STATE, 120, 128'(standard_link_row()));
    table_read_check(TABLE_LINK_STATE, 120);
    credit_load(120, 77);
    staging_check();

    // striping row of a busy group
    group = int'(pages[3].group);
    table_write(TABLE_STRIPE, group, random_stripe_row(25));
    step(100);
    table_write(TABLE_STRIPE, group, random_stripe_row(0));
    table_read_check(TABLE_STRIPE, group);
    step(60);

    // link state row of a busy destination
    destination = int'(model.predict(request_to(-1, -1, 3)).destination);
    table_write(TABLE_LINK_STATE, destination, 128'(random_link_row()));
    step(100);
    table_write(TABLE_LINK_STATE, destination, 128'(random_link_row()));
    table_read_check(TABLE_LINK_STATE, destination);
    step(60);
    table_write(TABLE_LINK_STATE, destination, 128'(standard_link_row()));

    // reads of every table under traffic
    for (int w = 0; w < WAYS; w++) begin
      table_read_check(w, pages[w].set);
    end
    table_read_check(TABLE_STRIPE, 5);
    table_read_check(TABLE_LINK_STATE, 17);
    stop_traffic();
    wait_quiet();
    credit_check(destination);
    credit_check(0);
  endtask

  // credit counters
  task automatic run_credits();
    cfg_operation operation;
    int destination;
    int crowded;
    int saturated;
    int value;
    int stalled_at;
    int at_ack;
    logic [127:0] row;
    logic [31:0] rdata;
    page_t page;
    power_up();
    configure_standard(32);
    set_ready(100);
    response_ready_percent = 100;
    auto_return = 1;

    // a destination without credit stalls the hold queue until a credit load
    destination = int'(model.predict(request_to(-1, -1)).destination);
    credit_load(destination, 0);
    send(request_to(destination, -1));
    for (int i = 0; i < 40; i++) begin
      send(next_request());
    end
    step(200);
    expect_true(noc_req_valid && !sampled_noc_req_ready, "noc_req_ready stayed high behind a destination without credit");
    expect_true(noc_queue.size() != 0, "all requests accepted behind a stalled head");
    stalled_at = accepted_count;
    credit_read(destination, value);
    expect_true(value == 0, $sformatf("credit of the starved destination reads %0d", value));
    expect_true(accepted_count == stalled_at, "requests accepted while the head waits for credit");
    credit_load(destination, 20);
    wait_quiet();
    credit_check(destination);

    // all eight links return to one destination in the same link cycle while requests use it
    auto_return = 0;
    crowded = unused_destination();
    for (int b = 0; b < 8; b++) begin
      row[16 * b +: 16] = make_bucket(1'b1, 3'(b), 7'(crowded));
    end
    table_write(TABLE_STRIPE, 100, row);
    page = new_page(8'd100);
    pages.push_back(page);
    write_page(page);
    credit_load(crowded, 40);
    for (int i = 0; i < 60; i++) begin
      send(request_to(crowded, -1, pages.size() - 1));
    end
    step(8);
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < LINKS; i++) begin
        push_return(i, {7'(crowded), 5'd2});
      end
      step(6);
    end
    wait_quiet();
    credit_check(crowded);

    // saturation at 255 and the sticky overflow bit
    saturated = unused_destination(crowded);
    credit_load(saturated, 250);
    for (int i = 0; i < LINKS; i++) begin
      push_return(i, {7'(saturated), 5'd31});
    end
    wait_quiet();
    credit_check(saturated);
    expect_true(model.credit_overflow, "model did not saturate");
    cfg_read(ADDR_STATUS, rdata);
    cfg_write(ADDR_STATUS, 32'h0000_0001);
    cfg_read(ADDR_STATUS, rdata);
    cfg_write(ADDR_STATUS, 32'hffff_fffd);
    cfg_read(ADDR_STATUS, rdata);
    cfg_write(ADDR_STATUS, 32'h0000_0002);
    cfg_read(ADDR_STATUS, rdata);
    expect_true(rdata[1] == 1'b0, "credit_overflow not cleared by writing 1");

    // saturation while the credit stage takes credits from the same counter
    credit_load(crowded, 200);
    for (int i = 0; i < 40; i++) begin
      send(request_to(crowded, -1, pages.size() - 1));
    end
    step(12);
    overflow_known = 0;
    for (int i = 0; i < LINKS; i++) begin
      push_return(i, {7'(crowded), 5'd31});
    end
    wait_quiet();
    credit_read(crowded, value);
    expect_true(value <= 255 && value >= 255 - 40, $sformatf("saturated counter reads %0d", value));
    model.credit[crowded] = value;
    overflow_known = 1;
    model.credit_overflow = 1'b1;
    cfg_read(ADDR_STATUS, rdata);

    // credit reads
    for (int i = 0; i < 6; i++) begin
      credit_check($urandom_range(DESTINATIONS - 1));
    end

    // a load while one link returns a credit in every link cycle
    destination = unused_destination(crowded);
    stage(TABLE_CREDIT, 128'(100));
    for (int i = 0; i < 40; i++) begin
      push_return(5, {7'(destination), 5'd1});
    end
    step(24);
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b1));
    cfg_wait(operation);
    at_ack = model.credit[destination];
    wait_quiet();
    credit_read(destination, value);
    // returns between the hand-over and the acknowledge may land before or after the load
    expect_true(value <= model.credit[destination] && value >= model.credit[destination] - (at_ack - 100),
                $sformatf("credit counter %0d reads %0d after a load of 100 among returns, expected %0d to %0d",
                          destination, value, model.credit[destination] - (at_ack - 100), model.credit[destination]));
    model.credit[destination] = value;

    sweep_counters();
    credit_neighbours();
    credit_cases();
  endtask

  // every counter: returns from each link, all links at once, a decrement, saturation and reads
  task automatic sweep_counters();
    logic [127:0] row;
    logic [31:0] rdata;
    page_t page;

    // sixteen groups whose buckets name every destination
    for (int g = 0; g < DESTINATIONS / 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        row[16 * b +: 16] = make_bucket(1'b1, 3'(b), 7'(8 * g + b));
      end
      table_write(TABLE_STRIPE, 16 + g, row);
      page = new_page(8'(16 + g));
      pages.push_back(page);
      write_page(page);
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_load(d, (37 * d) % 64);
    end

    // one return per link and cycle, first to eight destinations, then all to one
    for (int t = 0; t < DESTINATIONS; t++) begin
      for (int l = 0; l < LINKS; l++) begin
        push_return(l, {7'((t + 16 * l) % DESTINATIONS), 5'(1 + (t + l) % 4)});
      end
    end
    for (int t = 0; t < DESTINATIONS; t++) begin
      for (int l = 0; l < LINKS; l++) begin
        push_return(l, {7'(t), 5'(1 + l % 3)});
      end
    end
    wait_quiet();
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_check(d);
    end

    // one request to each destination
    for (int d = 0; d < DESTINATIONS; d++) begin
      send(request_to(d, -1));
    end
    wait_quiet();
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_check(d);
    end

    // each counter at zero holds its request until a return releases it
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_load(d, 0);
      send(request_to(d, -1));
      step(40);
      expect_true(board.pending() == 1, $sformatf("a request for destination %0d left without credit", d));
      push_return(d % LINKS, {7'(d), 5'd2});
      wait_quiet();
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_check(d);
    end

    // each counter alone saturates and sets credit_overflow
    cfg_write(ADDR_STATUS, 32'h0000_0002);
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_load(d, 250);
      for (int l = 0; l < LINKS; l++) begin
        push_return(l, {7'(d), 5'd1});
      end
      step(12);
      cfg_read(ADDR_STATUS, rdata);
      expect_true(rdata[1], $sformatf("credit_overflow not set by counter %0d", d));
      cfg_write(ADDR_STATUS, 32'h0000_0002);
      credit_check(d);
    end
  endtask

  // destinations that differ in one bit meet at the head of the hold queue, and returns release starved heads
  task automatic credit_neighbours();
    // entry b has bit b clear
    int low_side[7] = '{42, 21, 72, 37, 99, 26, 22};
    int high_side;
    int pair_page;
    logic [127:0] row;
    page_t page;
    auto_return = 0;

    // filler traffic, one destination per link
    for (int l = 0; l < LINKS; l++) begin
      row[16 * l +: 16] = make_bucket(1'b1, 3'(l), 7'(FILLER_BASE + l));
    end
    table_write(TABLE_STRIPE, 48, row);
    page = new_page(8'd48);
    pages.push_back(page);
    write_page(page);
    filler_page = pages.size() - 1;
    for (int l = 0; l < LINKS; l++) begin
      credit_load(FILLER_BASE + l, 200);
    end

    for (int b = 0; b < 7; b++) begin
      high_side = low_side[b] | (1 << b);
      for (int k = 0; k < 8; k++) begin
        row[16 * k +: 16] = k < 4 ? make_bucket(1'b1, 3'(b), 7'(high_side))
                                  : make_bucket(1'b1, 3'((b + 4) % LINKS), 7'(low_side[b]));
      end
      table_write(TABLE_STRIPE, 40 + b, row);
      page = new_page(8'(40 + b));
      pages.push_back(page);
      write_page(page);
      pair_page = pages.size() - 1;

      neighbour_flow(high_side, low_side[b], pair_page);
      neighbour_flow(low_side[b], high_side, pair_page);
      neighbour_hold(high_side, 2, low_side[b], pair_page);
      neighbour_hold(low_side[b], 2, high_side, pair_page);
      neighbour_hold(high_side, 1, high_side, pair_page);
      neighbour_hold(low_side[b], 1, low_side[b], pair_page);
      starved_release(high_side, pair_page, b);
      starved_release(low_side[b], pair_page, 7 - b);
    end
  endtask

  // credit and egress cases against the credit stage model
  task automatic credit_cases();
    int fan_page[3];
    for (int k = 0; k < 3; k++) begin
      add_fan_page(100 + k, 50 + k, fan_page[k]);
    end
    credit_meetings(100, fan_page[0]);
    credit_link_reset(102, fan_page[2]);
    load_timing(102, fan_page[2]);

    // returns are captured only on clk_link edges, so the leads of the other parity need a one-cycle realignment
    for (int realign = 0; realign < 2; realign++) begin
      for (int lead = 1; lead <= 4; lead++) begin
        if ((load_offset - lead) % 2 == realign) begin
          load_steps(100, fan_page[0], realign, lead);
        end
      end
    end
    egress_reuse(2);
    credit_traffic();
    credit_saturation(101, fan_page[1]);
    credit_directed();
    flag_cases();
  endtask

  function automatic logic [95:0] filler_request(int link);
    return request_to(FILLER_BASE + link, link, filler_page);
  endfunction

  // one credit each, the pair back to back inside full-rate traffic
  // the hold queue has no spare slot at full rate, so one cycle lost at the credit stage drops noc_req_ready
  task automatic neighbour_flow(int first, int second, int page_index);
    logic [95:0] pair[2];
    logic [7:0] pair_links;
    int other_links[$];
    int start;
    int total;
    pair[0] = request_to(first, -1, page_index);
    pair[1] = request_to(second, -1, page_index);
    pair_links = '0;
    foreach (pair[k]) begin
      pair_links[model.predict(pair[k]).link] = 1'b1;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (!pair_links[l]) begin
        other_links.push_back(l);
      end
    end
    credit_load(first, 1);
    credit_load(second, 1);
    wait_quiet();

    total = 0;
    for (int k = 0; k < 12; k++) begin
      send(filler_request(other_links[total % other_links.size()]));
      total++;
    end
    send(pair[0]);
    send(pair[1]);
    total += 2;
    for (int k = 0; k < 12; k++) begin
      send(filler_request(other_links[total % other_links.size()]));
      total++;
    end
    start = accepted_count;
    while (accepted_count - start < total) begin
      step();
      if (noc_req_valid && !noc_taken) begin
        fail($sformatf("noc_req_ready fell while destinations %0d and %0d, one credit each, passed back to back",
                       first, second));
      end
    end
    wait_quiet();
    credit_check(first);
    credit_check(second);
  endtask

  // the second request finds a zero counter and waits for a return
  task automatic neighbour_hold(int first, int first_count, int second, int page_index);
    int id;
    credit_load(first, first_count);
    if (second != first) begin
      credit_load(second, 0);
    end
    wait_quiet();
    id = next_id;
    send(request_to(first, -1, page_index));
    send(request_to(second, -1, page_index));
    step(40);
    expect_true(!board.requests.exists(id), $sformatf("a request for destination %0d with %0d credits did not leave",
                                                      first, first_count));
    expect_true(board.requests.exists(id + 1) && board.pending() == 1,
                $sformatf("a request for destination %0d left at a zero counter, behind one for destination %0d",
                          second, first));
    credit_check(first);
    credit_check(second);
    push_return(0, {7'(second), 5'd1});
    wait_quiet();
    credit_check(second);
  endtask

  // a starved head leaves once its return is applied, and the requests behind it follow edge by edge
  task automatic starved_release(int destination, int page_index, int return_link);
    logic [95:0] head;
    int link;
    credit_load(destination, 0);
    timing_begin();
    head = request_to(destination, -1, page_index);
    link = int'(model.predict(head).link);
    send(head);
    for (int k = 1; k < 4; k++) begin
      send(filler_request((link + k) % LINKS));
    end
    step(40);
    expect_true(board.pending() == 4, $sformatf("a request left before the return to destination %0d", destination));
    push_return(return_link, {7'(destination), 5'd1});
    timing_end(4);
    credit_check(destination);
  endtask

  // credit stage timing windows
  task automatic timing_begin();
    expect_true(response_ready_percent == 100, "a credit stage timing window needs noc_rsp_ready held high");
    wait_quiet();
    timing.start(model.credit, model.credit_overflow);
    timing_checked = 0;
    timing_start_edge = cycle;
    timing_on = 1;
  endtask

  // the block is quiet again, and the model's counters become the reference for the reads after it
  task automatic timing_end(int checks);
    wait_quiet();
    expect_true(timing.idle(), "the credit stage model still holds requests once the block is quiet");
    timing_on = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      model.credit[d] = timing.counter[d];
    end
    model.credit_overflow = timing.overflow;
    $display("credit stage model: %0d output edges checked from edge %0d to %0d", timing_checked, timing_start_edge, cycle);
    expect_true(timing_checked >= checks, $sformatf("%0d output edges checked against the credit stage model, expected %0d",
                                                    timing_checked, checks));
  endtask

  // a return driven so that it is captured at the given clk_link edge
  function automatic void schedule_return(int link, logic [11:0] value, int capture);
    scheduled_link.push_back(link);
    scheduled_value.push_back(value);
    scheduled_capture.push_back(capture);
  endfunction

  // clk_link edges ahead from the bench divider, with the div_sync level sampled at the next edge and none later
  function automatic bit link_edge_ahead(int edge_number, logic first_sync);
    logic [1:0] count;
    logic [1:0] reference;
    logic [1:0] next_count;
    logic sync;
    bit rise;
    count = divider_count;
    reference = divider_reference;
    sync = sync_previous;
    rise = 0;
    for (int e = cycle + 1; e <= edge_number; e++) begin
      next_count = count == reference ? count - 2'd1 : count;
      reference = sync ? 2'd3 : reference - 2'd1;
      sync = e == cycle + 1 ? first_sync : 1'b0;
      rise = next_count != count && next_count[0];
      count = next_count;
    end
    return rise;
  endfunction

  function automatic int next_link_edge(logic first_sync);
    for (int e = cycle + 1; e <= cycle + 8; e++) begin
      if (link_edge_ahead(e, first_sync)) begin
        return e;
      end
    end
    return -1;
  endfunction

  // a stripe row whose bucket b leads to the destination on link b, and a page on it
  function automatic logic [127:0] fan_row(int destination);
    logic [127:0] row;
    for (int b = 0; b < 8; b++) begin
      row[16 * b +: 16] = make_bucket(1'b1, 3'(b), 7'(destination));
    end
    return row;
  endfunction

  task automatic add_fan_page(int destination, int group, output int page_index);
    page_t page;
    table_write(TABLE_STRIPE, group, fan_row(destination));
    page = new_page(8'(group));
    pages.push_back(page);
    write_page(page);
    page_index = pages.size() - 1;
  endtask

  // back-to-back requests to one destination, with returns that land offset edges after the decrement of the
  // target request and are added to the counter one edge later
  // the requests under test go to links 0 to 3 and the filler traffic around them to links 4 to 7
  task automatic credit_burst(int destination, int page_index, int count, int target, int offset, logic [4:0] credits,
                              int return_links, output int first_id);
    int leading;
    int first;
    int capture;
    leading = 2;
    first = cycle + 1 + leading;
    capture = first + target + HEAD_EDGES + 1 + offset - RETURN_EDGES;
    if (!link_edge_ahead(capture, next_div_sync)) begin
      leading++;
      first++;
      capture++;
    end
    first_id = next_id + leading;
    for (int k = 0; k < leading; k++) begin
      send(filler_request(4 + k));
    end
    for (int k = 0; k < count; k++) begin
      send(request_to(destination, k % 4, page_index));
    end
    for (int k = 0; k < 4; k++) begin
      send(filler_request(4 + k));
    end
    for (int l = 0; l < return_links; l++) begin
      schedule_return(7 - l, {7'(destination), credits}, capture);
    end
    while (accepted_count < first_id + count) begin
      step();
    end
    expect_true(timing.accepted[first_id] == first && timing.accepted[first_id + count - 1] == first + count - 1,
                $sformatf("requests to destination %0d accepted from edge %0d to %0d, expected back to back from edge %0d",
                          destination, timing.accepted[first_id], timing.accepted[first_id + count - 1], first));
  endtask

  // counter values 1 and 2, with the decrement that empties the counter in the adding step, in the landing step
  // or one edge before the landing
  task automatic credit_meetings(int destination, int page_index);
    int first_id;
    int last;
    for (int value = 1; value <= 2; value++) begin
      for (int offset = -1; offset < 2; offset++) begin
        credit_load(destination, value);
        timing_begin();
        credit_burst(destination, page_index, value + 2, value - 1, offset, 5'd2, 1, first_id);
        timing_end(value + 8);
        credit_check(destination);
        last = first_id + value - 1;
        if (offset < 0) begin
          expect_true(timing.meetings == 1 && timing.landing_meetings == value - 1,
                      $sformatf("the returns to counter %0d were not added with the decrement", destination));
        end else if (offset == 0) begin
          expect_true(timing.landing_meetings == 1 && timing.meetings == 1,
                      $sformatf("the returns to counter %0d did not land with one decrement and add with the next",
                                destination));
        end else begin
          expect_true(timing.issued[last + 1] == timing.issued[last] + 2,
                      $sformatf("request to destination %0d at a zero counter did not wait one edge for its return",
                                destination));
        end
      end
    end
  endtask

  // a counter at 255 and past it, alone and while back-to-back requests take from it
  task automatic credit_saturation(int destination, int page_index);
    logic [31:0] rdata;
    int first_id;
    credit_load(destination, 250);
    cfg_write(ADDR_STATUS, 32'h0000_0002);

    // 250 and 5 is 255 without overflow, one more goes past it
    timing_begin();
    push_return(3, {7'(destination), 5'd5});
    timing_end(0);
    credit_check(destination);
    cfg_read(ADDR_STATUS, rdata);
    timing_begin();
    push_return(4, {7'(destination), 5'd1});
    timing_end(0);
    credit_check(destination);
    cfg_read(ADDR_STATUS, rdata);
    expect_true(model.credit[destination] == 255 && model.credit_overflow, "model: 255 and 1 did not saturate");

    // eight returns of 31 added with a decrement, far past 255
    saturation_case(destination, page_index, 20, 1, 0, -1, 1, 0, 1);

    // 8 and 248 make exactly 256, and the decrement added with them leaves 255 without overflow
    saturation_case(destination, page_index, 8, 1, 0, -1, 1, 0, 0);

    // a decrement in each step: the landing step's acts first, so 9 and 248 end at 255 without overflow
    saturation_case(destination, page_index, 9, 2, 0, 0, 1, 1, 0);

    // one credit more, and the adding step goes one over 255
    saturation_case(destination, page_index, 10, 2, 0, 0, 1, 1, 1);

    // the second of four back-to-back decrements added with the returns, the first in the landing step
    saturation_case(destination, page_index, 10, 4, 1, -1, 1, 1, 1);
    cfg_write(ADDR_STATUS, 32'h0000_0002);
  endtask

  // eight returns of 31 around back-to-back decrements, with the meetings and saturations the model must see
  // and an exact counter and credit_overflow after them
  task automatic saturation_case(int destination, int page_index, int start, int count, int target, int offset,
                                 int added, int landed, int saturated);
    logic [31:0] rdata;
    int first_id;
    credit_load(destination, start);
    cfg_write(ADDR_STATUS, 32'h0000_0002);
    timing_begin();
    credit_burst(destination, page_index, count, target, offset, 5'd31, LINKS, first_id);
    timing_end(count + 6);
    credit_check(destination);
    cfg_read(ADDR_STATUS, rdata);
    expect_true(timing.meetings == added && timing.landing_meetings == landed && timing.saturations == saturated,
                $sformatf("model: %0d decrements in the adding step, %0d in the landing step and %0d saturations, expected %0d, %0d and %0d",
                          timing.meetings, timing.landing_meetings, timing.saturations, added, landed, saturated));
  endtask

  // returns captured during a link reset release a starved head, and the failed requests behind it answer on time
  task automatic credit_link_reset(int destination, int page_index);
    int value;
    timing_begin();
    response_offset = -1;
    response_seen = -1;
    send(miss_request());
    timing_end(0);
    expect_true(response_seen >= 0, "no response seen for the lone failed request");
    response_offset = response_seen;

    credit_load(destination, 0);
    timing_begin();
    send(request_to(destination, 2, page_index));
    send(miss_request());
    send(miss_request());
    send(filler_request(5));
    step(30);
    expect_true(board.pending() == 4, $sformatf("a request left before the return to destination %0d", destination));
    next_rst_link_n = 1'b0;
    step(QUIET_EDGE + 4);
    push_return(6, {7'(destination), 5'd1});
    step(24);
    expect_true(board.pending() == 2, "the failed requests behind the released head did not answer during the link reset");
    push_return(1, {7'(destination), 5'd3});
    step(16);
    credit_read(destination, value);
    expect_true(!rst_link_n, "link reset ended before the credit read");
    expect_true(value == timing.counter[destination],
                $sformatf("credit counter %0d reads %0d during the link reset, expected %0d", destination, value,
                          timing.counter[destination]));
    next_rst_link_n = 1'b1;
    timing_end(2);
    credit_check(destination);
  endtask

  // the edge at which a credit load reaches the counters, counted from the edge that samples its CMD write
  // the load releases a starved head, and the failed request behind the head leaves on the second edge after it
  task automatic load_timing(int destination, int page_index);
    cfg_operation operation;
    int id;
    int reached;
    credit_load(destination, 0);
    wait_quiet();
    id = next_id;
    send(request_to(destination, 2, page_index));
    send(miss_request());
    step(40);
    expect_true(board.pending() == 2, $sformatf("a request left before the load of destination %0d", destination));
    stage(TABLE_CREDIT, 128'(1));
    step(24);
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b1));
    wait_quiet();
    expect_true(response_offset >= 0 && response_loaded.exists(id + 1),
                "no response timing for the failed request behind the head that the load released");
    reached = response_loaded[id + 1] - response_offset - 2;
    load_offset = reached - operation.seen_edge;
    $display("credit load: CMD write sampled at edge %0d, counter loaded at edge %0d", operation.seen_edge, reached);
    expect_true(load_offset > 8 && load_offset < 48,
                $sformatf("credit load reaches the counters %0d core edges after its CMD write", load_offset));
    credit_check(destination);
  endtask

  // a load of 250 at edge X, and eight returns of 31 captured lead edges before X
  // lead 1 lands after the load and is added, lead 2 lands in the cycle of the load and lead 3 is added in it, so
  // both are lost, and lead 4 is added before the load replaces the counter
  // a head at the zero counter, a filler and a failed request behind it show the edges at which they leave
  task automatic load_steps(int destination, int page_index, bit realign, int lead);
    cfg_operation operation;
    logic [31:0] rdata;
    int reached;
    int capture;
    int held;
    credit_load(destination, 0);
    cfg_write(ADDR_STATUS, 32'h0000_0002);
    timing_begin();
    send(request_to(destination, 2, page_index));
    send(filler_request(5));
    send(miss_request());
    step(40);
    expect_true(board.pending() == 3, $sformatf("a request left before the load of destination %0d", destination));
    stage(TABLE_CREDIT, 128'(250));
    step(24);
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b1));
    while (!operation.seen) begin
      step();
    end
    reached = operation.seen_edge + load_offset;

    // a sync pulse at the next common edge holds the divider for one core cycle, so every later clk_link edge
    // moves by one core cycle against the load
    held = hold_cycles;
    if (realign) begin
      while (divider_count != 2'd0 || divider_reference != 2'd0) begin
        step();
      end
      next_div_sync = 1'b1;
    end
    capture = reached - lead;
    expect_true(capture > cycle && link_edge_ahead(capture, next_div_sync),
                $sformatf("edge %0d, %0d before the credit load, is not a clk_link edge ahead", capture, lead));
    for (int l = 0; l < LINKS; l++) begin
      schedule_return(l, {7'(destination), 5'd31}, capture);
    end
    cfg_wait(operation);
    timing_end(3);
    expect_true(hold_cycles - held == int'(realign), $sformatf("the divider held for %0d core cycles around the load",
                                                               hold_cycles - held));
    $display("credit load at edge %0d, returns captured at edge %0d: counter %0d, credit_overflow %0d", reached,
             capture, timing.counter[destination], timing.overflow);
    credit_check(destination);
    cfg_read(ADDR_STATUS, rdata);
    expect_true(timing.lost_landing == (lead == 2 ? LINKS : 0) && timing.lost_adding == (lead == 3 ? 1 : 0),
                $sformatf("model: %0d returns lost in the landing step and %0d in the adding step with a lead of %0d",
                          timing.lost_landing, timing.lost_adding, lead));
  endtask

  // a head that waits for room in a full egress queue, and the requests behind it
  task automatic egress_reuse(int link);
    timing_begin();
    link_hold_low[link] = 1;
    for (int k = 0; k < EGRESS_DEPTH; k++) begin
      send(filler_request(link));
    end
    step(30);
    send(filler_request(link));
    for (int k = 1; k < 4; k++) begin
      send(filler_request((link + k) % LINKS));
    end
    step(30);
    expect_true(board.pending() == EGRESS_DEPTH + 4,
                $sformatf("%0d requests outstanding behind a full egress queue, expected %0d", board.pending(),
                          EGRESS_DEPTH + 4));
    link_hold_low[link] = 0;
    timing_end(EGRESS_DEPTH + 4);
  endtask

  // random traffic with few credits, returns and random ready, edge by edge
  task automatic credit_traffic();
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_load(d, 3);
    end
    set_ready(60);
    response_ready_percent = 100;
    auto_return = 1;
    miss_percent = 2;
    error_percent = 3;
    hot_pages = '{0, 1};
    hot_percent = 40;
    timing_begin();
    feed_on = 1;
    step(3000);
    stop_traffic();
    set_ready(100);
    timing_end(1500);
    auto_return = 0;
    miss_percent = 0;
    error_percent = 0;
    hot_percent = 0;
    for (int d = 0; d < 4; d++) begin
      credit_check(d);
    end
    for (int l = 0; l < LINKS; l++) begin
      credit_load(FILLER_BASE + l, 200);
    end
  endtask

  // directed cases whose edges and counts follow from the credit outcomes, checked on the model and the block
  task automatic credit_directed();
    int fan_page[5];
    for (int k = 0; k < 5; k++) begin
      add_fan_page(104 + k, 53 + k, fan_page[k]);
    end
    expect_true(response_offset >= 0 && load_offset >= 0, "directed credit cases without a response or load offset");
    applying_flow(104, fan_page[0], 1);
    applying_flow(105, fan_page[1], 2);
    load_drops_return(106, fan_page[2]);
    paired_returns(107, fan_page[3]);
    saturated_decrement(108, fan_page[4]);
    read_meeting(65, 58);
  endtask

  // back-to-back acceptances from the next edge, one edge later where needed so that the edge to_capture after the
  // first of them is a clk_link edge
  task automatic plan_acceptance(int to_capture, output int first, output int capture);
    if (!link_edge_ahead(cycle + 1 + to_capture, next_div_sync)) begin
      step();
    end
    first = cycle + 1;
    capture = first + to_capture;
    expect_true(link_edge_ahead(capture, next_div_sync),
                $sformatf("%s: edge %0d is not a clk_link edge ahead", directed_tag, capture));
  endtask

  task automatic check_acceptance(int first_id, int count, int first);
    while (accepted_count < first_id + count) begin
      step();
    end
    for (int k = 0; k < count; k++) begin
      expect_true(timing.accepted[first_id + k] == first + k,
                  $sformatf("%s: request %0d of the case accepted at edge %0d, expected back to back from edge %0d",
                            directed_tag, k, timing.accepted[first_id + k], first));
    end
  endtask

  function automatic int link_edge_from(int edge_number);
    for (int e = edge_number; e < edge_number + 8; e++) begin
      if (link_edge_ahead(e, next_div_sync)) begin
        return e;
      end
    end
    return -1;
  endfunction

  // H0 to a filler destination, H1 and H2 to the destination, H3 to another filler destination with one credit or
  // to the destination with two, and a failed request behind them, each routed request on a link of its own
  task automatic applying_flow(int destination, int page_index, int count);
    logic [95:0] requests[5];
    string names[5];
    string reasons[5];
    int first;
    int capture;
    int first_id;
    int expected;
    int value;
    directed_tag = "R-C1";
    credit_load(destination, count);
    timing_begin();
    plan_acceptance(1 + CREDIT_STAGE_EDGE - (count == 1 ? APPLYING_EDGE : ARRIVING_EDGE), first, capture);
    first_id = next_id;
    requests[0] = filler_request(4);
    requests[1] = request_to(destination, 0, page_index);
    requests[2] = request_to(destination, 1, page_index);
    requests[3] = count == 1 ? filler_request(5) : request_to(destination, 2, page_index);
    requests[4] = miss_request();
    names[0] = $sformatf("H0 to destination %0d", FILLER_BASE + 4);
    names[1] = $sformatf("H1 to destination %0d", destination);
    names[2] = $sformatf("H2 to destination %0d", destination);
    names[3] = $sformatf("H3 to destination %0d", count == 1 ? FILLER_BASE + 5 : destination);
    names[4] = "the failed request behind H3";
    reasons[0] = $sformatf("E9 of its acceptance at edge %0d", first);
    reasons[4] = "the edge after H3";
    if (count == 1) begin
      reasons[1] = $sformatf("the applying cycle of the return of 1 captured at clk_link edge %0d, in which it passes on the one credit",
                             capture);
      reasons[2] = "the edge after H1, because the counter holds 1 + 1 - 1 and the flag covers the return being applied";
      reasons[3] = "the edge after H2";
    end else begin
      reasons[1] = $sformatf("the arriving cycle of the return of 1 captured at clk_link edge %0d, in which it passes on the first of two credits",
                             capture);
      reasons[2] = "the applying cycle of that return, with the counter at 1 after H1";
      reasons[3] = "the edge after H2, because the counter holds 1 + 1 - 1 and the flag covers the return being applied";
    end
    for (int k = 0; k < 5; k++) begin
      send(requests[k]);
      directed_watch(first_id + k, names[k], k < 4, first + k + CREDIT_STAGE_EDGE, reasons[k]);
    end
    schedule_return(7, {7'(destination), 5'd1}, capture);
    $display("R-C1: count %0d for destination %0d, requests accepted from edge %0d, return of 1 captured at edge %0d",
             count, destination, first, capture);
    check_acceptance(first_id, 5, first);
    timing_end(5);

    expected = count + 1 - (count == 1 ? 2 : 3);
    expect_true(timing.counter[destination] == expected,
                $sformatf("R-C1: the model ends with counter %0d at %0d, expected %0d from %0d credits, a return of 1 and %0d decrements",
                          destination, timing.counter[destination], expected, count, count == 1 ? 2 : 3));
    credit_read(destination, value);
    expect_true(value == expected,
                $sformatf("R-C1: counter %0d reads %0d, expected %0d from %0d credits, a return of 1 and %0d decrements",
                          destination, value, expected, count, count == 1 ? 2 : 3));
    $display("R-C1: counter %0d reads %0d", destination, value);
    directed_clear();
  endtask

  // a starved head, a return of 1 and a load of 0 acting in the arriving cycle of that return
  task automatic load_drops_return(int destination, int page_index);
    cfg_operation operation;
    string name;
    int head_id;
    int reached;
    int capture;
    int value;
    directed_tag = "R-C3";
    credit_load(destination, 0);
    timing_begin();
    head_id = next_id;
    name = $sformatf("H1 to destination %0d", destination);
    send(request_to(destination, 2, page_index));
    send(miss_request());
    directed_watch(head_id, name, 1, -1, "its counter is 0");
    directed_watch(head_id + 1, "the failed request behind H1", 0, -1, "H1 waits");
    step(40);
    expect_true(board.pending() == 2, $sformatf("R-C3: %0d requests outstanding at the zero counter, expected 2",
                                                board.pending()));

    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b1));
    while (!operation.seen) begin
      step();
    end
    reached = operation.seen_edge + load_offset;
    capture = reached - ARRIVING_EDGE;
    // only a sync pulse moves the clk_link edges against a load
    if (!link_edge_ahead(capture, next_div_sync)) begin
      while (divider_count != 2'd0 || divider_reference != 2'd0) begin
        step();
      end
      next_div_sync = 1'b1;
    end
    expect_true(capture > cycle + 2 && link_edge_ahead(capture, next_div_sync),
                $sformatf("R-C3: edge %0d, the arriving cycle of a load at edge %0d, is not a clk_link edge ahead",
                          capture, reached));
    schedule_return(6, {7'(destination), 5'd1}, capture);
    $display("R-C3: load of 0 to destination %0d at edge %0d, return of 1 captured at edge %0d", destination, reached,
             capture);
    directed_reason[head_id] = $sformatf("the load of 0 at edge %0d acts in the arriving cycle of the return of 1 captured at clk_link edge %0d, so the return is lost",
                                         reached, capture);
    cfg_wait(operation);
    step(40);
    expect_true(timing.counter[destination] == 0 && timing.lost_landing == 1,
                $sformatf("R-C3: the model holds counter %0d at %0d with %0d returns lost, expected 0 with the return lost to the load of 0 at edge %0d",
                          destination, timing.counter[destination], timing.lost_landing, reached));
    credit_read(destination, value);
    expect_true(value == 0, $sformatf("R-C3: counter %0d reads %0d, expected 0, because the load of 0 at edge %0d drops the return of 1 that arrives in its cycle",
                                      destination, value, reached));
    $display("R-C3: counter %0d reads %0d with H1 waiting", destination, value);

    // a later load releases the head on the next edge
    cfg_write(ADDR_DATA0, 32'd1);
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b1));
    while (!operation.seen) begin
      step();
    end
    reached = operation.seen_edge + load_offset;
    directed_leave[head_id] = reached + 1;
    directed_reason[head_id] = $sformatf("the edge after the load of 1 at edge %0d", reached);
    $display("R-C3: load of 1 at edge %0d", reached);
    directed_leave[head_id + 1] = reached + 2;
    directed_reason[head_id + 1] = "the edge after H1";
    cfg_wait(operation);
    timing_end(2);
    expect_true(timing.counter[destination] == 0,
                $sformatf("R-C3: the model ends with counter %0d at %0d, expected 0 from the load of 1 and H1",
                          destination, timing.counter[destination]));
    credit_read(destination, value);
    expect_true(value == 0, $sformatf("R-C3: counter %0d reads %0d, expected 0 from the load of 1 and H1", destination,
                                      value));
    $display("R-C3: counter %0d reads %0d", destination, value);
    directed_clear();
  endtask

  // two links return 1 each in one link cycle to a zero counter with H1, H2 and H3 waiting for it
  // the pins cannot tell H2 at the edge after H1 from one edge later, so the hold queue is kept full and the two
  // requests admitted in the slots that H1 and H2 free must come on consecutive edges
  // a failed request right behind H3 gives its edge, and filler traffic on links 3 to 7 fills the queue, because a
  // run of failed requests would also test the error queue
  task automatic paired_returns(int destination, int page_index);
    int head_id;
    int stalled;
    int admitted;
    int capture;
    int value;
    directed_tag = "R-C6";
    credit_load(destination, 0);
    timing_begin();
    head_id = next_id;
    for (int k = 0; k < 3; k++) begin
      send(request_to(destination, k, page_index));
      directed_watch(head_id + k, $sformatf("H%0d to destination %0d", k + 1, destination), 1, -1, "its counter is 0");
    end
    send(miss_request());
    for (int k = 0; k < 11; k++) begin
      send(filler_request(3 + k % 5));
    end
    directed_watch(head_id + 3, "the failed request behind H3", 0, -1, "H3 waits");
    step(60);
    expect_true(noc_req_valid && !sampled_noc_req_ready,
                "R-C6: noc_req_ready high behind three requests at a zero counter, expected a full hold queue");
    stalled = accepted_count;
    admitted = next_id;

    capture = link_edge_from(cycle + 3);
    schedule_return(6, {7'(destination), 5'd1}, capture);
    schedule_return(7, {7'(destination), 5'd1}, capture);
    directed_leave[head_id] = capture + APPLYING_EDGE;
    directed_reason[head_id] = $sformatf("the applying cycle of the two returns of 1 captured at clk_link edge %0d",
                                         capture);
    directed_leave[head_id + 1] = capture + APPLYING_EDGE + 1;
    directed_reason[head_id + 1] = "the edge after H1, because the counter holds 0 + 2 - 1 and the flag covers the returns being applied";
    directed_reason[head_id + 2] = "the counter is 0 again after H1 and H2";
    step(capture + 20 - cycle);
    expect_true(accepted_count == stalled + 2 && timing.accepted.exists(admitted + 1)
                && timing.accepted[admitted + 1] == timing.accepted[admitted] + 1,
                $sformatf("R-C6: the slots that H1 and H2 free admitted %0d requests, the first two at edges %0d and %0d, expected two on consecutive edges",
                          accepted_count - stalled, timing.accepted.exists(admitted) ? timing.accepted[admitted] : -1,
                          timing.accepted.exists(admitted + 1) ? timing.accepted[admitted + 1] : -1));
    $display("R-C6: returns captured at edge %0d, the slots freed by H1 and H2 admit requests at edges %0d and %0d",
             capture, timing.accepted[admitted], timing.accepted[admitted + 1]);
    credit_read(destination, value);
    expect_true(value == 0, $sformatf("R-C6: counter %0d reads %0d with H3 waiting, expected 0 + 2 - 2", destination,
                                      value));
    $display("R-C6: counter %0d reads %0d with H3 waiting", destination, value);

    // one more credit releases H3
    capture = link_edge_from(cycle + 3);
    schedule_return(5, {7'(destination), 5'd1}, capture);
    directed_leave[head_id + 2] = capture + APPLYING_EDGE;
    directed_reason[head_id + 2] = $sformatf("the applying cycle of the return of 1 captured at clk_link edge %0d", capture);
    $display("R-C6: return of 1 for H3 captured at edge %0d", capture);
    directed_leave[head_id + 3] = capture + APPLYING_EDGE + 1;
    directed_reason[head_id + 3] = "the edge after H3";
    timing_end(15);
    expect_true(timing.counter[destination] == 0,
                $sformatf("R-C6: the model ends with counter %0d at %0d, expected 0 + 2 + 1 - 3", destination,
                          timing.counter[destination]));
    credit_read(destination, value);
    expect_true(value == 0, $sformatf("R-C6: counter %0d reads %0d, expected 0 + 2 + 1 - 3", destination, value));
    $display("R-C6: counter %0d reads %0d", destination, value);
    directed_clear();
  endtask

  // the flag of the entry behind a passing head to the same destination, from every link with a return of 2 to a
  // zero counter and a return of 1 to a counter of 1, then at a count of 2 for every destination
  task automatic flag_cases();
    int page_index;
    for (int l = 0; l < LINKS; l++) begin
      credit_load(FILLER_BASE + l, 200);
    end
    add_fan_page(0, 60, page_index);
    for (int link = 0; link < LINKS; link++) begin
      pair_flow("R-M1", 15 * link + 4, page_index, 0, link, 2);
      pair_flow("R-M1", 15 * link + 9, page_index, 1, link, 1);
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      pair_flow("R-M2", d, page_index, 2, -1, 0);
    end
    $display("R-M2: H2 passed on the edge after H1 at a count of 2 for all %0d destinations", DESTINATIONS);
  endtask

  // H0 to a filler destination, H1 on link 0 and H2 on link 1 to the destination and a failed request behind them,
  // accepted back to back so that each must leave on the edge after the one ahead
  // with credits above 0, H1 reaches the credit stage in the applying cycle of a return of that many credits from
  // return_link, and the counter is 0 at the end in every case
  task automatic pair_flow(string tag, int destination, int page_index, int count, int return_link, int credits);
    logic [95:0] requests[4];
    string names[4];
    string reasons[4];
    int filler;
    int first;
    int capture;
    int first_id;
    int value;
    directed_tag = tag;
    table_write(TABLE_STRIPE, int'(pages[page_index].group), fan_row(destination));
    credit_load(destination, count);
    timing_begin();
    capture = -1;
    if (credits > 0) begin
      plan_acceptance(1 + CREDIT_STAGE_EDGE - APPLYING_EDGE, first, capture);
    end else begin
      // the sweep alternates the clk_link phase of the edge at which H1 passes
      if (link_edge_ahead(cycle + 2 + CREDIT_STAGE_EDGE, next_div_sync) != destination % 2) begin
        step();
      end
      first = cycle + 1;
    end
    filler = destination == FILLER_BASE + 4 ? 5 : 4;
    first_id = next_id;
    requests[0] = filler_request(filler);
    requests[1] = request_to(destination, 0, page_index);
    requests[2] = request_to(destination, 1, page_index);
    requests[3] = miss_request();
    names[0] = $sformatf("H0 to destination %0d", FILLER_BASE + filler);
    names[1] = $sformatf("H1 to destination %0d", destination);
    names[2] = $sformatf("H2 to destination %0d", destination);
    names[3] = "the failed request behind H2";
    reasons[0] = $sformatf("E9 of its acceptance at edge %0d", first);
    reasons[3] = "the edge after H2";
    if (credits > 0) begin
      reasons[1] = $sformatf("the applying cycle of the return of %0d from link %0d captured at clk_link edge %0d, at a count of %0d",
                             credits, return_link, capture, count);
      reasons[2] = $sformatf("the edge after H1, because the counter holds %0d + %0d - 1 and the flag covers the return being applied",
                             count, credits);
    end else begin
      reasons[1] = $sformatf("the edge after H0, at a count of %0d", count);
      reasons[2] = $sformatf("the edge after H1, because the counter holds %0d - 1", count);
    end
    for (int k = 0; k < 4; k++) begin
      send(requests[k]);
      directed_watch(first_id + k, names[k], k < 3, first + k + CREDIT_STAGE_EDGE, reasons[k]);
    end
    if (credits > 0) begin
      schedule_return(return_link, {7'(destination), 5'(credits)}, capture);
      $display("%s: count %0d for destination %0d, requests accepted from edge %0d, return of %0d from link %0d captured at edge %0d",
               tag, count, destination, first, credits, return_link, capture);
    end
    check_acceptance(first_id, 4, first);
    timing_end(4);

    expect_true(timing.counter[destination] == 0,
                $sformatf("%s: the model ends with counter %0d at %0d, expected 0 from %0d credits, a return of %0d and 2 decrements",
                          tag, destination, timing.counter[destination], count, credits));
    credit_read(destination, value);
    expect_true(value == 0, $sformatf("%s: counter %0d reads %0d, expected 0 from %0d credits, a return of %0d and 2 decrements",
                                      tag, destination, value, count, credits));
    directed_clear();

    // filler destinations take part in the sweep, and the fillers that follow need their credits back
    if (destination >= FILLER_BASE) begin
      credit_load(destination, 200);
    end
  endtask

  // a counter at 255, a return of 1 and a request that passes in its applying cycle
  task automatic saturated_decrement(int destination, int page_index);
    logic [31:0] rdata;
    int first;
    int capture;
    int first_id;
    int value;
    directed_tag = "R-C2";
    credit_load(destination, 255);
    cfg_write(ADDR_STATUS, 32'h0000_0002);
    timing_begin();
    plan_acceptance(CREDIT_STAGE_EDGE - APPLYING_EDGE, first, capture);
    first_id = next_id;
    send(request_to(destination, 3, page_index));
    send(miss_request());
    directed_watch(first_id, $sformatf("H1 to destination %0d", destination), 1, first + CREDIT_STAGE_EDGE,
                   $sformatf("the applying cycle of the return of 1 captured at clk_link edge %0d", capture));
    directed_watch(first_id + 1, "the failed request behind H1", 0, first + 1 + CREDIT_STAGE_EDGE, "the edge after H1");
    schedule_return(7, {7'(destination), 5'd1}, capture);
    $display("R-C2: count 255 for destination %0d, H1 accepted at edge %0d, return of 1 captured at edge %0d",
             destination, first, capture);
    check_acceptance(first_id, 2, first);
    timing_end(2);
    expect_true(timing.counter[destination] == 255 && !timing.overflow,
                $sformatf("R-C2: the model ends with counter %0d at %0d and credit_overflow %0d, expected 255 and 0, because 255 + 1 - 1 is not above 255",
                          destination, timing.counter[destination], timing.overflow));
    credit_read(destination, value);
    expect_true(value == 255, $sformatf("R-C2: counter %0d reads %0d, expected 255 + 1 - 1", destination, value));
    cfg_read(ADDR_STATUS, rdata, 0);
    expect_true(rdata[1] == 1'b0,
                "R-C2: STATUS.credit_overflow reads 1, expected 0, because 255 + 1 - 1 is not above 255");
    $display("R-C2: counter %0d reads %0d, credit_overflow %0d", destination, value, rdata[1]);
    directed_clear();
  endtask

  // a credit read in the cycle in which a return and a decrement meet on its counter
  // the reads around it place the read's cycle against a return alone and against a decrement alone, so that a read
  // one cycle off fails one of them
  task automatic read_meeting(int destination, int group);
    int page_index;
    directed_tag = "credit read";
    add_fan_page(destination, group, page_index);
    read_case(destination, page_index, 0, 0, 102, 102);
    read_case(destination, page_index, 1, 0, 100, 102);
    read_case(destination, page_index, 0, 1, 101, 101);
    read_case(destination, page_index, 1, 1, 99, 101);
    directed_clear();
  endtask

  // a counter at 100, a credit read of it, and a return of 2 applied in the read's cycle or in the cycle after it
  // the read takes the free slot at a + 1 and acts at a + 8, and with passing set R is accepted at edge a and passes
  // the credit stage at a + 8; the return is captured at clk_link edge a + 5 or a + 6
  task automatic read_case(int destination, int page_index, int applying, bit passing, int expected, int settled);
    cfg_operation operation;
    logic [95:0] request;
    logic [31:0] rdata;
    bit realign;
    bit scheduled;
    bit slot_taken;
    string return_step;
    int id;
    int reached;
    int first;
    int capture;
    int value;
    return_step = "applied";
    if (applying != 0) begin
      return_step = "added one cycle later";
    end
    credit_load(destination, 100);
    timing_begin();
    request = request_to(destination, 0, page_index);
    id = next_id;
    operation = cfg_start(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, destination, 1'b0));
    while (!operation.seen) begin
      step();
    end

    // edges from the CMD write, with a sync pulse where the return would miss a clk_link edge
    reached = operation.seen_edge + load_offset;
    first = reached - CREDIT_STAGE_EDGE;
    capture = reached + applying - APPLYING_EDGE;
    expect_true(first - 1 >= cycle, $sformatf("%s: CMD write sampled at edge %0d, too late to offer R for edge %0d",
                                              directed_tag, operation.seen_edge, first));
    realign = !link_edge_ahead(capture, next_div_sync);
    scheduled = 0;
    if (passing) begin
      directed_watch(id, $sformatf("R to destination %0d", destination), 1, reached,
                     $sformatf("E9 of its acceptance at edge %0d", first));
    end
    while (cycle <= first + 1) begin
      if (passing && cycle == first - 1) begin
        send(request);
      end
      if (realign && divider_count == 2'd0 && divider_reference == 2'd0) begin
        next_div_sync = 1'b1;
        realign = 0;
      end
      if (!realign && !scheduled) begin
        expect_true(capture >= cycle + 2 && link_edge_ahead(capture, next_div_sync),
                    $sformatf("%s: edge %0d is not a clk_link edge ahead", directed_tag, capture));
        schedule_return(7, {7'(destination), 5'd2}, capture);
        scheduled = 1;
      end
      step();
    end
    expect_true(scheduled, $sformatf("%s: no sync pulse ahead of clk_link edge %0d", directed_tag, capture));
    cfg_wait(operation);
    cfg_read(ADDR_DATA0, rdata, 0);
    timing_end(passing ? 1 : 0);
    $display("%s: counter %0d at 100, CMD write sampled at edge %0d, read acts at edge %0d, return of 2 captured at edge %0d and applied at edge %0d%s, DATA0 %0d",
             directed_tag, destination, operation.seen_edge, operation.read_edge, capture, capture + APPLYING_EDGE,
             passing ? $sformatf(", R accepted at edge %0d and leaving the hold queue at edge %0d", timing.accepted[id],
                                 timing.issued[id]) : "",
             rdata);

    // planned edges, without which the value proves nothing
    expect_true(operation.read_edge == reached,
                $sformatf("%s: the read acts at edge %0d, expected edge %0d from its slot at edge %0d", directed_tag,
                          operation.read_edge, reached, first + 1));
    slot_taken = 0;
    foreach (timing.accepted[k]) begin
      slot_taken |= timing.accepted[k] == first + 1;
    end
    expect_true(!slot_taken, $sformatf("%s: a request accepted at edge %0d, the slot planned for the read", directed_tag,
                                       first + 1));
    if (passing) begin
      expect_true(timing.accepted.exists(id) && timing.accepted[id] == first && next_id == id + 1,
                  $sformatf("%s: R accepted at edge %0d with %0d requests in the case, expected R alone at edge %0d",
                            directed_tag, timing.accepted.exists(id) ? timing.accepted[id] : -1, next_id - id, first));
      expect_true(timing.issued.exists(id) && timing.issued[id] == reached && timing.meetings == int'(applying == 0),
                  $sformatf("%s: the model does not pass R at edge %0d with the return %s", directed_tag, reached,
                            return_step));
    end
    expect_true(operation.credit_exact && operation.credit_seen == expected,
                $sformatf("%s: the model gives %0d for the read at edge %0d, expected %0d", directed_tag,
                          operation.credit_seen, operation.read_edge, expected));

    expect_true(rdata == 32'(expected),
                $sformatf("%s: DATA0 after the read of counter %0d holds %0d, expected %0d: the read acts at edge %0d, where the return of 2 captured at clk_link edge %0d is %s%s",
                          directed_tag, destination, rdata, expected, reached, capture, return_step,
                          passing ? $sformatf(", and R, accepted at edge %0d, passes the credit stage", first) : ""));
    credit_read(destination, value);
    expect_true(value == settled, $sformatf("%s: counter %0d reads %0d at rest, expected %0d", directed_tag, destination,
                                            value, settled));
  endtask

  // output ports and error codes
  task automatic run_ports();
    int unreachable;
    int fallback;
    int fallback_down;
    int fallback_invalid;
    int normal;
    logic [63:0] row;
    logic [127:0] stripe;
    page_t page;
    page_t twin;
    logic [95:0] request;
    logic [31:0] rdata;
    logic err;
    int set;
    logic [15:0] undecoded[8] = '{16'h0003, 16'h000f, 16'h0015, 16'h0017, 16'h0020, 16'h0110, 16'h8000, 16'hffff};
    power_up();
    configure_standard(24);

    // destinations for the link decision cases
    unreachable = unused_destination();
    fallback = unused_destination(unreachable);
    fallback_down = fallback - 1;
    fallback_invalid = fallback - 2;
    normal = int'(model.predict(request_to(-1, -1)).destination);
    table_write(TABLE_LINK_STATE, unreachable, '0);
    row = standard_link_row();
    row[8 * 2 +: 8] = make_link_byte(1'b0, 1'b1, 3'd5);
    table_write(TABLE_LINK_STATE, fallback, 128'(row));
    row = standard_link_row();
    row[8 * 4 +: 8] = make_link_byte(1'b0, 1'b1, 3'd6);
    row[8 * 6 +: 8] = make_link_byte(1'b0, 1'b1, 3'd7);
    table_write(TABLE_LINK_STATE, fallback_down, 128'(row));
    row = standard_link_row();
    row[8 * 1 +: 8] = make_link_byte(1'b0, 1'b0, 3'd2);
    table_write(TABLE_LINK_STATE, fallback_invalid, 128'(row));
    stripe[15:0] = make_bucket(1'b1, 3'd0, 7'(unreachable));
    stripe[31:16] = make_bucket(1'b1, 3'd2, 7'(fallback));
    stripe[47:32] = make_bucket(1'b1, 3'd4, 7'(fallback_down));
    stripe[63:48] = make_bucket(1'b1, 3'd1, 7'(fallback_invalid));
    stripe[79:64] = make_bucket(1'b0, 3'd3, 7'(normal));
    stripe[95:80] = make_bucket(1'b0, 3'd5, 7'(unreachable), 5'h1f);
    stripe[111:96] = make_bucket(1'b1, 3'd6, 7'(normal));
    stripe[127:112] = make_bucket(1'b1, 3'd7, 7'(normal), 5'h15);
    table_write(TABLE_STRIPE, 50, stripe);
    page = new_page(8'd50);
    pages.push_back(page);
    write_page(page);
    page = new_page(8'd50, 3'b001);
    pages.push_back(page);
    write_page(page);
    page = new_page(8'd50, 3'b000);
    pages.push_back(page);
    write_page(page);
    page = new_page(8'd2, 3'b100);
    pages.push_back(page);
    write_page(page);

    // two ways hit: the lower one is used
    set = page_slot_free_set();
    twin.set = set;
    twin.way = 1;
    twin.page_tag = 28'($urandom);
    twin.group = 8'd4;
    twin.remote_base = 24'h00_0111;
    twin.permissions = 3'b111;
    page = twin;
    page.way = 7;
    page.remote_base = 24'h00_0777;
    page.group = 8'd50;
    write_page(page);
    write_page(twin);
    pages.push_back(twin);

    // back-to-back traffic with random ready on every output
    set_ready(50);
    response_ready_percent = 50;
    auto_return = 1;
    miss_percent = 10;
    error_percent = 20;
    feed_on = 1;
    step(1500);
    cfg_write(ADDR_LINK_DISABLE, 32'h0000_0040);
    step(400);
    cfg_write(ADDR_LINK_DISABLE, 32'h0000_0000);
    step(1500);
    stop_traffic();

    // several faults in one request
    send(make_request({25'($urandom), $urandom}, 4'd0, 16'($urandom), 19'h40000));
    request = page_request(0);
    request[60:59] = 2'd3;
    request[95:77] = 19'h00001;
    send(request);
    request = miss_request();
    request[60:59] = 2'd3;
    send(request);
    for (int i = 0; i < 40; i++) begin
      request = page_request(pages.size() - 4 + i % 3);
      if (i % 4 == 0) begin
        request[60:59] = 2'd3;
      end
      send(request);
    end
    set_ready(100);
    response_ready_percent = 100;
    wait_quiet();

    // error counter
    expect_true(model.err_count > 100, "too few error responses");
    check_err_count();
    cfg_write(ADDR_ERR_COUNT, 32'hffff_ffff);
    check_err_count();

    // undecoded addresses and bad commands
    foreach (undecoded[i]) begin
      cfg_access(1'b0, undecoded[i], '0, err, rdata);
      cfg_access(1'b1, undecoded[i], $urandom, err, rdata);
    end
    cfg_write(ADDR_DATA0, 32'h1234_5678);
    cfg_write(ADDR_DATA0 + 16'd1, 32'h9abc_def0);
    for (int t = 11; t < 16; t++) begin
      cfg_access(1'b1, ADDR_CMD, make_cmd(t, 3, 1'b1), err, rdata);
      cfg_access(1'b1, ADDR_CMD, make_cmd(t, 3, 1'b0), err, rdata);
    end
    cfg_access(1'b1, ADDR_CMD, make_cmd(TABLE_LINK_STATE, 128, 1'b1), err, rdata);
    cfg_access(1'b1, ADDR_CMD, make_cmd(TABLE_LINK_STATE, 255, 1'b0), err, rdata);
    cfg_access(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, 128, 1'b1), err, rdata);
    cfg_access(1'b1, ADDR_CMD, make_cmd(TABLE_CREDIT, 200, 1'b0), err, rdata);
    cfg_read(ADDR_DATA0, rdata);
    cfg_read(ADDR_DATA0 + 16'd1, rdata);
    table_read_check(TABLE_LINK_STATE, 127);
    credit_check(127);

    // register widths
    cfg_write(ADDR_LINK_DISABLE, 32'hffff_ff00);
    cfg_read(ADDR_LINK_DISABLE, rdata);
    cfg_read(ADDR_CMD, rdata);
    cfg_read(ADDR_STATUS, rdata);
    cfg_write(ADDR_DATA0 + 16'd2, 32'hdead_beef);
    cfg_read(ADDR_DATA0 + 16'd2, rdata);

    // ERR_COUNT holds at 65535
    cfg_write(ADDR_ERR_COUNT, 32'h0);
    miss_percent = 100;
    noc_gap_percent = 0;
    feed_limit = feed_count + 65540;
    feed_on = 1;
    while (feed_count < feed_limit) begin
      step(100);
    end
    wait_quiet();
    expect_true(model.err_count == 65535, "error counter model not saturated");
    check_err_count();
  endtask

  // a stopped link, then LINK_DISABLE
  task automatic run_disable();
    int destination;
    int value;
    int held_value;
    int low_cycles;
    int delivered_before;
    int accepted_before;
    int waiting[$];
    int head;
    logic [127:0] row;
    page_t page;
    power_up();
    link_avoid = 3;
    configure_standard(32);
    destination = unused_destination();
    for (int b = 0; b < 8; b++) begin
      row[16 * b +: 16] = make_bucket(1'b1, 3'd3, 7'(destination));
    end
    table_write(TABLE_STRIPE, 60, row);
    page = new_page(8'd60);
    pages.push_back(page);
    write_page(page);
    hot_pages = '{pages.size() - 1};
    hot_percent = 20;
    credit_load(destination, 100);
    set_ready(100);
    response_ready_percent = 100;
    auto_return = 1;

    // link 3 stops, its queue fills and the hold queue stalls
    link_hold_low[3] = 1;
    feed_on = 1;
    low_cycles = 0;
    for (int i = 0; i < 4000 && low_cycles < 60; i++) begin
      low_cycles = sampled_noc_req_ready ? 0 : low_cycles + 1;
      step();
    end
    expect_true(low_cycles >= 60, "the hold queue did not stall behind the stopped link");
    credit_read(destination, value);
    expect_true(value == 100 - EGRESS_DEPTH,
                $sformatf("%0d headers passed to the stopped link, expected the queue depth %0d", 100 - value,
                          EGRESS_DEPTH));
    held_value = value;
    board.waiting_for(3, waiting);
    expect_true(waiting.size() > EGRESS_DEPTH, "no request for link 3 waits at the head of the hold queue");
    head = waiting[EGRESS_DEPTH];

    // disabling the link frees the hold queue
    delivered_before = total_delivered() + board.delivered[ERROR_PORT];
    accepted_before = accepted_count;
    cfg_write(ADDR_LINK_DISABLE, 32'h0000_0008);
    step(400);
    expect_true(accepted_count > accepted_before + 200, "traffic did not resume after LINK_DISABLE");
    expect_true(total_delivered() + board.delivered[ERROR_PORT] > delivered_before + 200,
                "other links did not continue");
    credit_read(destination, value);
    expect_true(value == held_value, "a DISABLED request used a credit");
    expect_true(board.delivered_port.exists(head) && board.delivered_port[head] == ERROR_PORT,
                "the request held at the head for link 3 did not leave as a DISABLED error");
    for (int k = 0; k < EGRESS_DEPTH; k++) begin
      expect_true(board.requests.exists(waiting[k]), "a header queued for the stopped link left without a handshake");
    end

    // the queued headers leave once the link takes them, then the link is enabled again
    link_hold_low[3] = 0;
    step(200);
    cfg_write(ADDR_LINK_DISABLE, 32'h0000_0000);
    step(300);
    stop_traffic();
    wait_quiet();
    credit_check(destination);
  endtask

  // back-to-back failed requests with noc_rsp_ready high are accepted and answered one per core edge
  task automatic run_error_burst();
    logic [95:0] request;
    int count;
    int admitted;
    if (!$value$plusargs("burst=%d", count)) begin
      count = 16;
    end
    power_up();
    pages.delete();
    for (int p = 0; p < 8; p++) begin
      pages.push_back(new_page(8'(p)));
      write_page(pages[p]);
    end
    set_ready(100);
    response_ready_percent = 100;

    // a lone failed request gives the edges from the credit stage to the response register
    timing_begin();
    response_offset = -1;
    response_seen = -1;
    send(miss_request());
    timing_end(0);
    expect_true(response_seen >= 0, "error_burst: no response seen for the lone failed request");
    response_offset = response_seen;
    $display("error_burst: a lone failed request is loaded %0d edges after it leaves the hold queue", response_offset);

    // the burst, each request with a tag of its own
    timing_begin();
    burst_first_id = next_id;
    burst_first_edge = cycle + 1;
    burst_count = count;
    burst_ready_gap = "";
    for (int k = 0; k < count; k++) begin
      request = miss_request();
      request[76:61] = 16'hb000 + 16'(k);
      send(request);
    end

    // a gap in acceptance is kept until the responses have shown theirs, because both follow from one stall
    while (next_id - burst_first_id < count) begin
      step();
      admitted = next_id - burst_first_id;
      if (burst_ready_gap == "" && admitted != cycle - burst_first_edge + 1) begin
        burst_ready_gap = $sformatf(", and noc_req_ready is first low at edge %0d with burst request %0d (request %0d) offered",
                                    cycle, admitted, burst_first_id + admitted);
      end
      expect_true(cycle < burst_first_edge + 1000,
                  $sformatf("error_burst: burst request %0d not accepted by edge %0d", admitted, cycle));
    end
    timing_end(count);
    expect_true(burst_ready_gap == "", {"error_burst: the error responses have no gap", burst_ready_gap});
    burst_count = 0;

    // the model agrees with the edges that the block has shown
    for (int k = 0; k < count; k++) begin
      expect_true(timing.issued[burst_first_id + k] == burst_first_edge + CREDIT_STAGE_EDGE + k,
                  $sformatf("error_burst: the model lets burst request %0d leave the hold queue at edge %0d, expected edge %0d",
                            k, timing.issued[burst_first_id + k], burst_first_edge + CREDIT_STAGE_EDGE + k));
    end
    $display("error_burst: %0d failed requests accepted at edges %0d to %0d, responses loaded at edges %0d to %0d",
             count, burst_first_edge, burst_first_edge + count - 1, response_loaded[burst_first_id],
             response_loaded[burst_first_id + count - 1]);
    check_err_count();
  endtask

  // a random mix
  task automatic run_random();
    logic [31:0] rdata;
    logic [127:0] entry;
    page_t page;
    int index;
    int destination;
    bit core_reset_done;
    power_up();
    configure_standard(40);
    auto_return = 1;
    feed_on = 1;
    core_reset_done = 0;
    for (int episode = 0; episode < 300; episode++) begin
      set_ready($urandom_range(100, 30));
      response_ready_percent = $urandom_range(100, 30);
      noc_gap_percent = $urandom_range(40);
      miss_percent = $urandom_range(5);
      error_percent = $urandom_range(10);
      hot_pages = '{$urandom_range(pages.size() - 1), $urandom_range(pages.size() - 1)};
      hot_percent = $urandom_range(60);
      case (episode == 150 ? 10 : $urandom_range(11))
        0: begin
          index = $urandom_range(pages.size() - 1);
          page = pages[index];
          case ($urandom_range(3))
            0: page.remote_base = 24'($urandom);
            1: page.group = 8'($urandom_range(7));
            2: page.permissions = 3'($urandom);
            default: ;
          endcase
          pages[index] = page;
          write_page(page, $urandom_range(3) != 0);
        end
        1: table_write(TABLE_STRIPE, $urandom_range(7), random_stripe_row($urandom_range(20)));
        2: begin
          destination = $urandom_range(DESTINATIONS - 1);
          table_write(TABLE_LINK_STATE, destination,
                      128'($urandom_range(1) ? random_link_row() : standard_link_row()));
        end
        3: cfg_write(ADDR_LINK_DISABLE, 32'($urandom_range(3) == 0 ? (1 << $urandom_range(7)) : 0));
        4: begin
          table_read_check($urandom_range(TABLE_LINK_STATE), $urandom_range(127));
          cfg_read(ADDR_LINK_DISABLE, rdata);
          cfg_read(ADDR_STATUS, rdata);
        end
        5: begin
          check_err_count();
          if ($urandom_range(1)) begin
            cfg_write(ADDR_ERR_COUNT, 32'd0);
          end
        end
        6: begin
          step($urandom_range(7));
          next_div_sync = 1'b1;
        end
        7: begin
          for (int i = 0; i < LINKS; i++) begin
            link_hold_low[i] = $urandom_range(3) == 0;
          end
          step($urandom_range(30));
          link_reset($urandom_range(60, 24));
          for (int i = 0; i < LINKS; i++) begin
            link_hold_low[i] = 0;
          end
        end
        8: begin
          cfg_operation operation;
          operation = cfg_start(1'b0, ADDR_LINK_DISABLE, '0);
          while (!operation.seen) begin
            step();
          end
          cfg_reset($urandom_range(60, 24));
          cfg_read(ADDR_LINK_DISABLE, rdata);
        end
        9: begin
          stop_traffic();
          wait_quiet();
          destination = $urandom_range(DESTINATIONS - 1);
          credit_check(destination);
          credit_load(destination, $urandom_range(200, 60));
          feed_on = 1;
        end
        10: begin
          if (!core_reset_done && episode >= 150) begin
            core_reset_done = 1;
            set_ready(100);
            step(20);
            core_reset($urandom_range(60, 24));
            wait_ready(1000);
            configure_standard(40);
            feed_on = 1;
          end
        end
        default: begin
          entry = {$urandom, $urandom, $urandom, $urandom};
          stage(TABLE_STRIPE, entry);
        end
      endcase
      step($urandom_range(200, 20));
    end
    stop_traffic();
    set_ready(100);
    response_ready_percent = 100;
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      credit_check($urandom_range(DESTINATIONS - 1));
    end
    check_err_count();
  endtask

endmodule
