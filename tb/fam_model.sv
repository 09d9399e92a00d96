package fam_model_pkg;

  localparam int LINKS = 8;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int GROUPS = 256;
  localparam int DESTINATIONS = 128;
  localparam int EGRESS_DEPTH = 5;
  localparam int ERROR_PORT = 8;
  localparam int CLEAR_CYCLES = 256;

  // credit stage timing in core edges: from acceptance to the hold queue head, from the clk_link edge that
  // captures a return to the edge at which the non-zero flags take it, and from a pop to the first write into
  // its entry
  localparam int HEAD_EDGES = 7;
  localparam int RETURN_EDGES = 2;
  localparam int REUSE_EDGES = 2;

  // error codes
  localparam logic [3:0] CODE_ROUTED = 4'd0;
  localparam logic [3:0] CODE_RESERVED = 4'd1;
  localparam logic [3:0] CODE_MISS = 4'd2;
  localparam logic [3:0] CODE_PERMISSION = 4'd3;
  localparam logic [3:0] CODE_NO_ROUTE = 4'd4;
  localparam logic [3:0] CODE_UNREACHABLE = 4'd5;
  localparam logic [3:0] CODE_DISABLED = 4'd6;

  // register addresses
  localparam logic [15:0] ADDR_STATUS = 16'h0000;
  localparam logic [15:0] ADDR_LINK_DISABLE = 16'h0001;
  localparam logic [15:0] ADDR_ERR_COUNT = 16'h0002;
  localparam logic [15:0] ADDR_DATA0 = 16'h0010;
  localparam logic [15:0] ADDR_CMD = 16'h0014;

  // table codes
  localparam int TABLE_STRIPE = 8;
  localparam int TABLE_LINK_STATE = 9;
  localparam int TABLE_CREDIT = 10;

  typedef struct packed {
    logic [3:0] code;
    logic [2:0] link;
    logic [6:0] destination;
    logic [71:0] link_header;
    logic [23:0] response;
  } outcome_t;

  function automatic logic [95:0] make_request(logic [56:0] va, logic [3:0] opcode, logic [15:0] tag,
                                               logic [18:0] reserved = '0);
    return {reserved, tag, opcode, va};
  endfunction

  function automatic logic [56:0] make_va(logic [27:0] page_tag, logic [7:0] set, logic [20:0] offset);
    return {page_tag, set, offset};
  endfunction

  function automatic logic [63:0] make_way_entry(logic valid, logic [2:0] permissions, logic [27:0] page_tag,
                                                 logic [7:0] group, logic [23:0] remote_base);
    return {valid, permissions, page_tag, group, remote_base};
  endfunction

  function automatic logic [15:0] make_bucket(logic valid, logic [2:0] link, logic [6:0] destination,
                                              logic [4:0] spare = '0);
    return {spare, valid, link, destination};
  endfunction

  function automatic logic [7:0] make_link_byte(logic reachable, logic fallback_valid, logic [2:0] fallback,
                                                logic [2:0] spare = '0);
    return {spare, fallback_valid, fallback, reachable};
  endfunction

  function automatic logic [31:0] make_cmd(int table_code, int row, logic write);
    logic [31:0] cmd;
    cmd = '0;
    cmd[7:0] = row[7:0];
    cmd[11:8] = table_code[3:0];
    cmd[12] = write;
    return cmd;
  endfunction

  function automatic logic [2:0] stripe_hash(logic [56:0] va);
    logic [2:0] hash;
    hash = '0;
    for (int k = 8; k <= 56; k++) begin
      hash[(k - 8) % 3] ^= va[k];
    end
    return hash;
  endfunction

  function automatic logic [23:0] make_response(logic [3:0] code, logic [95:0] request);
    return {request[76:61], request[60:57], code};
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (outcome.code == CODE_ROUTED) begin
      return $sformatf("link %0d header %h", outcome.link, outcome.link_header);
    end
    return $sformatf("error %0d response %h", outcome.code, outcome.response);
  endfunction

  class fam_model;

    logic [63:0] way[WAYS][SETS];
    logic [127:0] stripe[GROUPS];
    logic [63:0] link_state[DESTINATIONS];
    int credit[DESTINATIONS];
    logic [7:0] link_disable;
    logic credit_overflow;
    int err_count;
    logic [31:0] data[4];

    // a table write not yet acknowledged, seen by lookups that may pass it
    bit overlay_active;
    int overlay_table;
    int overlay_row;
    logic [127:0] overlay_entry;

    function new();
      clear_core();
    endfunction

    // core reset and the clear engine
    function void clear_core();
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          way[w][s] = '0;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        stripe[g] = '0;
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        link_state[d] = '0;
        credit[d] = 0;
      end
      link_disable = '0;
      credit_overflow = 1'b0;
      err_count = 0;
      for (int i = 0; i < 4; i++) begin
        data[i] = '0;
      end
      overlay_active = 0;
    endfunction

    // table access through the pending write
    function logic [63:0] way_entry(int w, int set);
      if (overlay_active && overlay_table == w && overlay_row == set) begin
        return overlay_entry[63:0];
      end
      return way[w][set];
    endfunction

    function logic [127:0] stripe_row(int group);
      if (overlay_active && overlay_table == TABLE_STRIPE && overlay_row == group) begin
        return overlay_entry;
      end
      return stripe[group];
    endfunction

    function logic [63:0] link_state_row(int destination);
      if (overlay_active && overlay_table == TABLE_LINK_STATE && overlay_row == destination) begin
        return overlay_entry[63:0];
      end
      return link_state[destination];
    endfunction

    // lookup up to the link decision, without LINK_DISABLE
    function outcome_t route(logic [95:0] request);
      outcome_t outcome;
      logic [56:0] va;
      logic [3:0] opcode;
      logic [7:0] set;
      logic [63:0] entry;
      logic [127:0] row;
      logic [15:0] bucket;
      logic [63:0] state;
      logic [2:0] primary;
      logic [2:0] fallback;
      logic [1:0] opcode_class;
      logic allowed;
      int hit;

      outcome = '0;
      va = request[56:0];
      opcode = request[60:57];
      set = va[28:21];

      if (request[95:77] != '0) begin
        outcome.code = CODE_RESERVED;
      end else begin
        hit = -1;
        for (int w = WAYS - 1; w >= 0; w--) begin
          entry = way_entry(w, set);
          if (entry[63] && entry[59:32] == va[56:29]) begin
            hit = w;
          end
        end
        if (hit < 0) begin
          outcome.code = CODE_MISS;
        end else begin
          entry = way_entry(hit, set);
          opcode_class = opcode[3:2];
          case (opcode_class)
            2'd0: allowed = entry[60];
            2'd1: allowed = entry[61];
            2'd2: allowed = entry[62];
            default: allowed = 1'b0;
          endcase
          if (!allowed) begin
            outcome.code = CODE_PERMISSION;
          end else begin
            row = stripe_row(int'(entry[31:24]));
            bucket = row[16 * stripe_hash(va) +: 16];
            if (!bucket[10]) begin
              outcome.code = CODE_NO_ROUTE;
            end else begin
              outcome.destination = bucket[6:0];
              primary = bucket[9:7];
              state = link_state_row(int'(bucket[6:0]));
              fallback = state[8 * primary + 1 +: 3];
              if (state[8 * primary]) begin
                outcome.link = primary;
              end else if (state[8 * primary + 4] && state[8 * fallback]) begin
                outcome.link = fallback;
              end else begin
                outcome.code = CODE_UNREACHABLE;
              end
              outcome.link_header = {request[76:61], opcode, bucket[6:0], entry[23:0], va[20:0]};
            end
          end
        end
      end

      if (outcome.code != CODE_ROUTED) begin
        outcome.link_header = '0;
        outcome.destination = '0;
        outcome.link = '0;
      end
      outcome.response = make_response(outcome.code, request);
      return outcome;
    endfunction

    // full prediction with the current LINK_DISABLE
    function outcome_t predict(logic [95:0] request);
      outcome_t outcome;
      outcome = route(request);
      return apply_disable(outcome, request, link_disable);
    endfunction

    function outcome_t apply_disable(outcome_t outcome, logic [95:0] request, logic [7:0] mask);
      if (outcome.code == CODE_ROUTED && mask[outcome.link]) begin
        outcome.code = CODE_DISABLED;
        outcome.response = make_response(CODE_DISABLED, request);
      end
      return outcome;
    endfunction

    // CMD decode
    function bit cmd_valid(logic [31:0] cmd);
      int table_code;
      table_code = int'(cmd[11:8]);
      if (table_code > TABLE_CREDIT) begin
        return 0;
      end
      if ((table_code == TABLE_LINK_STATE || table_code == TABLE_CREDIT) && cmd[7:0] > 127) begin
        return 0;
      end
      return 1;
    endfunction

    function logic [127:0] staged_entry();
      return {data[3], data[2], data[1], data[0]};
    endfunction

    function logic [127:0] table_read(int table_code, int row);
      logic [127:0] entry;
      entry = '0;
      if (table_code < WAYS) begin
        entry[63:0] = way[table_code][row];
      end else if (table_code == TABLE_STRIPE) begin
        entry = stripe[row];
      end else if (table_code == TABLE_LINK_STATE) begin
        entry[63:0] = link_state[row];
      end else begin
        entry[7:0] = credit[row][7:0];
      end
      return entry;
    endfunction

    function void table_write(int table_code, int row, logic [127:0] entry);
      if (table_code < WAYS) begin
        way[table_code][row] = entry[63:0];
      end else if (table_code == TABLE_STRIPE) begin
        stripe[row] = entry;
      end else if (table_code == TABLE_LINK_STATE) begin
        link_state[row] = entry[63:0];
      end else begin
        credit[row] = int'(entry[7:0]);
      end
    endfunction

    // pending write as lookups may see it
    function void open_overlay(logic [31:0] cmd);
      overlay_active = 1;
      overlay_table = int'(cmd[11:8]);
      overlay_row = int'(cmd[7:0]);
      overlay_entry = staged_entry();
    endfunction

    // credits
    function void credit_return(int destination, int count);
      credit[destination] += count;
      if (credit[destination] > 255) begin
        credit[destination] = 255;
        credit_overflow = 1'b1;
      end
    endfunction

    function void credit_take(int destination);
      credit[destination] -= 1;
    endfunction

    function bit register_decoded(logic [15:0] address);
      return address == ADDR_STATUS || address == ADDR_LINK_DISABLE || address == ADDR_ERR_COUNT
          || (address >= ADDR_DATA0 && address <= ADDR_DATA0 + 3) || address == ADDR_CMD;
    endfunction

    // expected outcome of one register access, applied when it is acknowledged
    // a credit read returns the counter as it stands at the end of the cycle in which the read acts, and the caller
    // gives that value as credit_seen where it knows it
    function void register_access(logic write, logic [15:0] address, logic [31:0] wdata, bit clear_done,
                                  output logic err, output logic [31:0] rdata, input int credit_seen = -1);
      int table_code;
      int row;
      err = 1'b0;
      rdata = '0;
      if (!register_decoded(address)) begin
        err = 1'b1;
        return;
      end
      if (address == ADDR_CMD && write && !cmd_valid(wdata)) begin
        err = 1'b1;
        return;
      end

      case (address)
        ADDR_STATUS: begin
          if (write) begin
            if (wdata[1]) begin
              credit_overflow = 1'b0;
            end
          end else begin
            rdata = {30'd0, credit_overflow, clear_done};
          end
        end
        ADDR_LINK_DISABLE: begin
          if (write) begin
            link_disable = wdata[7:0];
          end else begin
            rdata = {24'd0, link_disable};
          end
        end
        ADDR_ERR_COUNT: begin
          if (write) begin
            err_count = 0;
          end else begin
            rdata = {16'd0, err_count[15:0]};
          end
        end
        ADDR_CMD: begin
          if (write) begin
            table_code = int'(wdata[11:8]);
            row = int'(wdata[7:0]);
            if (wdata[12]) begin
              table_write(table_code, row, staged_entry());
            end else if (table_code == TABLE_CREDIT && credit_seen >= 0) begin
              {data[3], data[2], data[1], data[0]} = 128'(credit_seen[7:0]);
            end else begin
              {data[3], data[2], data[1], data[0]} = table_read(table_code, row);
            end
          end
        end
        default: begin
          if (write) begin
            data[address - ADDR_DATA0] = wdata;
          end else begin
            rdata = data[address - ADDR_DATA0];
          end
        end
      endcase
    endfunction

    function void count_error_response();
      if (err_count < 65535) begin
        err_count++;
      end
    endfunction

  endclass

  // hold queue entry at the credit stage
  class hold_entry;
    int id;
    int head_edge;
    bit routed;
    int destination;
    int link;
  endclass

  // egress entries of one link, by write edge and the edge from which a write may reuse them
  class egress_slots;
    int written[$];
    int reusable[$];

    function bit room(int edge_number);
      int busy;
      busy = 0;
      foreach (written[i]) begin
        if (written[i] < edge_number && (reusable[i] < 0 || reusable[i] > edge_number)) begin
          busy++;
        end
      end
      return busy < EGRESS_DEPTH;
    endfunction

    function void pop(int edge_number);
      foreach (reusable[i]) begin
        if (reusable[i] < 0) begin
          reusable[i] = edge_number + REUSE_EDGES;
          return;
        end
      end
    endfunction

    function void prune(int edge_number);
      while (reusable.size() != 0 && reusable[0] >= 0 && reusable[0] < edge_number) begin
        void'(written.pop_front());
        void'(reusable.pop_front());
      end
    endfunction
  endclass

  // the credit stage edge by edge, from a quiet block and for as long as no table write, LINK_DISABLE change or
  // core reset comes in and the NoC takes every response at once
  class issue_model;
    int counter[DESTINATIONS];
    bit overflow;
    hold_entry queue[$];
    bit head_valid;
    bit head_flag;
    int return_edge[$];
    int return_destination[$];
    int return_count[$];
    int landed_total[int];
    int load_edge[$];
    int load_destination[$];
    int load_value[$];
    int read_edge[$];
    int read_destination[$];
    int read_value[int];
    egress_slots egress[LINKS];
    int accepted[int];
    int issued[int];
    int landing_meetings;
    int meetings;
    int saturations;
    int lost_landing;
    int lost_adding;

    function new();
      for (int l = 0; l < LINKS; l++) begin
        egress[l] = new();
      end
    endfunction

    function void start(int credit[DESTINATIONS], bit credit_overflow);
      for (int d = 0; d < DESTINATIONS; d++) begin
        counter[d] = credit[d];
      end
      overflow = credit_overflow;
      queue.delete();
      head_valid = 0;
      head_flag = 0;
      return_edge.delete();
      return_destination.delete();
      return_count.delete();
      landed_total.delete();
      load_edge.delete();
      load_destination.delete();
      load_value.delete();
      read_edge.delete();
      read_destination.delete();
      read_value.delete();
      for (int l = 0; l < LINKS; l++) begin
        egress[l] = new();
      end
      accepted.delete();
      issued.delete();
      landing_meetings = 0;
      meetings = 0;
      saturations = 0;
      lost_landing = 0;
      lost_adding = 0;
    endfunction

    function void accept(int id, int edge_number, outcome_t outcome);
      hold_entry entry;
      entry = new();
      entry.id = id;
      entry.head_edge = edge_number + HEAD_EDGES;
      entry.routed = outcome.code == CODE_ROUTED;
      entry.destination = int'(outcome.destination);
      entry.link = int'(outcome.link);
      queue.push_back(entry);
      accepted[id] = edge_number;
    endfunction

    function void capture(int destination, int count, int edge_number);
      return_edge.push_back(edge_number + RETURN_EDGES);
      return_destination.push_back(destination);
      return_count.push_back(count);
    endfunction

    function void pop(int link, int edge_number);
      egress_slots slots;
      slots = egress[link];
      slots.pop(edge_number);
    endfunction

    // a credit load that reaches the counters at the given edge
    function void load(int destination, int value, int edge_number);
      load_edge.push_back(edge_number);
      load_destination.push_back(destination);
      load_value.push_back(value);
    endfunction

    // a credit read that acts at the given edge, where the credit stage issues as in any other cycle
    function void read(int destination, int edge_number);
      read_edge.push_back(edge_number);
      read_destination.push_back(destination);
    endfunction

    function int pending(int destination);
      return landed_total.exists(destination) ? landed_total[destination] : 0;
    endfunction

    function bit idle();
      return queue.size() == 0 && return_edge.size() == 0 && landed_total.size() == 0 && load_edge.size() == 0
          && read_edge.size() == 0;
    endfunction

    function void step(int edge_number);
      hold_entry head;
      egress_slots slots;
      int taken;
      int result;
      int loaded;
      int value;
      taken = -1;
      loaded = -1;
      value = 0;

      // a credit load at this edge
      for (int i = load_edge.size() - 1; i >= 0; i--) begin
        if (load_edge[i] == edge_number) begin
          loaded = load_destination[i];
          value = load_value[i];
          load_edge.delete(i);
          load_destination.delete(i);
          load_value.delete(i);
        end
      end

      // pass decision of the cycle that ends at this edge, none in the cycle of a load
      if (head_valid && loaded < 0) begin
        head = queue[0];
        slots = egress[head.link];
        if (!head.routed || (head_flag && slots.room(edge_number))) begin
          issued[head.id] = edge_number;
          if (head.routed) begin
            taken = head.destination;
            slots.written.push_back(edge_number);
            slots.reusable.push_back(-1);
          end
          void'(queue.pop_front());
        end
      end

      // totals registered at the edge before, added with this cycle's decrement in one saturating sum
      foreach (landed_total[d]) begin
        if (d == loaded) begin
          if (landed_total[d] != 0) begin
            lost_adding++;
          end
          continue;
        end
        if (d == taken && landed_total[d] != 0) begin
          meetings++;
        end
        result = counter[d] + landed_total[d] - (d == taken ? 1 : 0);
        if (result > 255) begin
          result = 255;
          overflow = 1'b1;
          saturations++;
        end
        counter[d] = result;
      end
      if (taken >= 0 && !landed_total.exists(taken)) begin
        counter[taken] -= 1;
      end
      // the load replaces the counter, and returns to it in either step are lost
      if (loaded >= 0) begin
        counter[loaded] = value;
      end
      landed_total.delete();

      // a read at this edge sees the sum with this cycle's returns and decrement
      for (int i = read_edge.size() - 1; i >= 0; i--) begin
        if (read_edge[i] == edge_number) begin
          read_value[edge_number] = counter[read_destination[i]];
          read_edge.delete(i);
          read_destination.delete(i);
        end
      end

      // returns landing now only register their totals, so a decrement here acts on the count alone
      for (int i = return_edge.size() - 1; i >= 0; i--) begin
        if (return_edge[i] == edge_number) begin
          if (return_destination[i] != loaded) begin
            if (!landed_total.exists(return_destination[i])) begin
              landed_total[return_destination[i]] = 0;
            end
            landed_total[return_destination[i]] += return_count[i];
          end else if (return_count[i] != 0) begin
            lost_landing++;
          end
          return_edge.delete(i);
          return_destination.delete(i);
          return_count.delete(i);
        end
      end
      if (taken >= 0 && landed_total.exists(taken) && landed_total[taken] != 0) begin
        landing_meetings++;
      end

      // head register for the next cycle
      head_valid = queue.size() != 0 && queue[0].head_edge <= edge_number;
      head_flag = head_valid && queue[0].routed && counter[queue[0].destination] + pending(queue[0].destination) != 0;
      for (int l = 0; l < LINKS; l++) begin
        slots = egress[l];
        slots.prune(edge_number - 64);
      end
    endfunction

  endclass

endpackage
