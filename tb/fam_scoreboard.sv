package fam_scoreboard_pkg;

  import fam_model_pkg::*;

  localparam int PORTS = 9;
  localparam int MAX_TAGS = 4;

  // one outcome that a request may still show, valid under the listed event versions
  class expected_alternative;
    int port;
    logic [71:0] payload;
    int routed_link;
    logic [71:0] link_header;
    logic [71:0] disabled_payload;
    int tag_count;
    int tag_event[MAX_TAGS];
    bit tag_version[MAX_TAGS];

    function expected_alternative copy();
      expected_alternative other;
      other = new();
      other.port = port;
      other.payload = payload;
      other.routed_link = routed_link;
      other.link_header = link_header;
      other.disabled_payload = disabled_payload;
      other.tag_count = tag_count;
      for (int t = 0; t < MAX_TAGS; t++) begin
        other.tag_event[t] = tag_event[t];
        other.tag_version[t] = tag_version[t];
      end
      return other;
    endfunction

    function void add_tag(int event_id, bit version);
      if (tag_count < MAX_TAGS) begin
        tag_event[tag_count] = event_id;
        tag_version[tag_count] = version;
        tag_count++;
      end
    endfunction

    function string text();
      if (port == ERROR_PORT) begin
        return $sformatf("response %h", payload[23:0]);
      end
      return $sformatf("link %0d header %h", port, payload);
    endfunction
  endclass

  // queue methods go through a plain handle, because Verilator 5.046 empties a queue whose method is
  // called through a variable array index
  class id_list;
    int ids[$];
  endclass

  class expected_request;
    int id;
    longint accepted;
    logic [95:0] request;
    expected_alternative alternatives[$];
    bit may_lose;

    function bit has_port(int port);
      foreach (alternatives[a]) begin
        if (alternatives[a].port == port) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit has_other_port(int port);
      foreach (alternatives[a]) begin
        if (alternatives[a].port != port) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string text();
      string description;
      description = $sformatf("request %0d (accepted at edge %0d, header %h) expecting", id, accepted, request);
      foreach (alternatives[a]) begin
        description = {description, " [", alternatives[a].text(), "]"};
      end
      return description;
    endfunction
  endclass

  function automatic expected_alternative alternative_for(outcome_t outcome, logic [95:0] request);
    expected_alternative alternative;
    alternative = new();
    alternative.tag_count = 0;
    alternative.disabled_payload = {48'd0, make_response(CODE_DISABLED, request)};
    alternative.link_header = outcome.link_header;
    if (outcome.code == CODE_ROUTED) begin
      alternative.port = int'(outcome.link);
      alternative.payload = outcome.link_header;
      alternative.routed_link = int'(outcome.link);
    end else begin
      alternative.port = ERROR_PORT;
      alternative.payload = {48'd0, outcome.response};
      alternative.routed_link = outcome.code == CODE_DISABLED ? int'(outcome.link) : -1;
    end
    return alternative;
  endfunction

  class fam_scoreboard;

    expected_request requests[int];
    id_list port_queue[PORTS];
    int event_last_old[int];
    int event_first_new[int];
    int next_event;
    int delivered[PORTS];
    int delivered_port[int];
    expected_request last_match;

    function new();
      next_event = 1;
      for (int p = 0; p < PORTS; p++) begin
        delivered[p] = 0;
        port_queue[p] = new();
      end
    endfunction

    function int new_event();
      next_event++;
      return next_event - 1;
    endfunction

    function void insert_in_queue(int port, int id);
      id_list queue;
      int position;
      queue = port_queue[port];
      position = queue.ids.size();
      while (position > 0 && queue.ids[position - 1] > id) begin
        position--;
      end
      if (position > 0 && queue.ids[position - 1] == id) begin
        return;
      end
      queue.ids.insert(position, id);
    endfunction

    function void add(int id, longint accepted, logic [95:0] request, expected_alternative alternatives[$]);
      expected_request entry;
      entry = new();
      entry.id = id;
      entry.accepted = accepted;
      entry.request = request;
      entry.alternatives = alternatives;
      entry.may_lose = 0;
      requests[id] = entry;
      foreach (alternatives[a]) begin
        insert_in_queue(alternatives[a].port, id);
      end
    endfunction

    // a LINK_DISABLE change that a request may or may not see at the head of the hold queue
    function void toggle_disable(expected_request entry, int event_id, logic [7:0] to_disabled,
                                 logic [7:0] to_enabled);
      expected_alternative added[$];
      expected_alternative other;
      foreach (entry.alternatives[a]) begin
        expected_alternative alternative;
        int link;
        alternative = entry.alternatives[a];
        link = alternative.routed_link;
        if (link < 0) begin
          continue;
        end
        if (alternative.port == link && to_disabled[link]) begin
          other = alternative.copy();
          other.port = ERROR_PORT;
          other.payload = alternative.disabled_payload;
          alternative.add_tag(event_id, 0);
          other.add_tag(event_id, 1);
          added.push_back(other);
        end else if (alternative.port == ERROR_PORT && to_enabled[link]) begin
          other = alternative.copy();
          other.port = link;
          other.payload = alternative.link_header;
          alternative.add_tag(event_id, 0);
          other.add_tag(event_id, 1);
          added.push_back(other);
        end
      end
      foreach (added[a]) begin
        entry.alternatives.push_back(added[a]);
        insert_in_queue(added[a].port, entry.id);
      end
    endfunction

    function void disable_change(int event_id, logic [7:0] to_disabled, logic [7:0] to_enabled);
      expected_request entry;
      foreach (requests[id]) begin
        entry = requests[id];
        toggle_disable(entry, event_id, to_disabled, to_enabled);
      end
    endfunction

    function string record_tags(expected_request entry, expected_alternative alternative);
      for (int t = 0; t < alternative.tag_count; t++) begin
        int event_id;
        event_id = alternative.tag_event[t];
        if (alternative.tag_version[t]) begin
          if (!event_first_new.exists(event_id) || event_first_new[event_id] > entry.id) begin
            event_first_new[event_id] = entry.id;
          end
        end else begin
          if (!event_last_old.exists(event_id) || event_last_old[event_id] < entry.id) begin
            event_last_old[event_id] = entry.id;
          end
        end
        if (event_first_new.exists(event_id) && event_last_old.exists(event_id)
            && event_last_old[event_id] > event_first_new[event_id]) begin
          return $sformatf("request %0d saw the old state of change %0d after request %0d saw the new one",
                           event_last_old[event_id], event_id, event_first_new[event_id]);
        end
      end
      return "";
    endfunction

    // an output transfer; returns an empty string when it is expected
    function string deliver(int port, logic [71:0] payload);
      id_list queue;
      int index;
      queue = port_queue[port];
      index = 0;
      last_match = null;
      while (index < queue.ids.size()) begin
        int id;
        expected_request entry;
        id = queue.ids[index];
        if (!requests.exists(id)) begin
          queue.ids.delete(index);
          continue;
        end
        entry = requests[id];
        foreach (entry.alternatives[a]) begin
          if (entry.alternatives[a].port == port && entry.alternatives[a].payload == payload) begin
            string problem;
            expected_alternative chosen;
            chosen = entry.alternatives[a];
            for (int skipped = 0; skipped < index; skipped++) begin
              int other_id;
              expected_request other;
              other_id = queue.ids[skipped];
              if (!requests.exists(other_id)) begin
                continue;
              end
              other = requests[other_id];
              for (int b = other.alternatives.size() - 1; b >= 0; b--) begin
                if (other.alternatives[b].port == port) begin
                  other.alternatives.delete(b);
                end
              end
              if (other.alternatives.size() == 0) begin
                requests.delete(other_id);
              end
            end
            for (int skipped = 0; skipped <= index; skipped++) begin
              void'(queue.ids.pop_front());
            end
            requests.delete(id);
            delivered[port]++;
            delivered_port[id] = port;
            last_match = entry;
            problem = record_tags(entry, chosen);
            return problem;
          end
        end
        if (!(entry.may_lose || entry.has_other_port(port))) begin
          return $sformatf("port %0d gave %h, but the next expected is %s", port, payload, entry.text());
        end
        index++;
      end
      return $sformatf("port %0d gave %h, which no outstanding request expects", port, payload);
    endfunction

    // core reset: everything not yet out may be dropped
    function void lose_pending();
      expected_request entry;
      foreach (requests[id]) begin
        entry = requests[id];
        entry.may_lose = 1;
      end
    endfunction

    function int front(int port);
      id_list queue;
      queue = port_queue[port];
      foreach (queue.ids[i]) begin
        if (requests.exists(queue.ids[i])) begin
          return queue.ids[i];
        end
      end
      return -1;
    endfunction

    function void keep(int id);
      expected_request entry;
      if (requests.exists(id)) begin
        entry = requests[id];
        entry.may_lose = 0;
      end
    endfunction

    function void drop_lost();
      int lost[$];
      expected_request entry;
      foreach (requests[id]) begin
        entry = requests[id];
        if (entry.may_lose) begin
          lost.push_back(id);
        end
      end
      foreach (lost[i]) begin
        requests.delete(lost[i]);
      end
    endfunction

    // outstanding requests that can still leave on this port, oldest first
    function void waiting_for(int port, ref int ids[$]);
      id_list queue;
      queue = port_queue[port];
      ids.delete();
      foreach (queue.ids[i]) begin
        if (requests.exists(queue.ids[i]) && requests[queue.ids[i]].has_port(port)) begin
          ids.push_back(queue.ids[i]);
        end
      end
    endfunction

    function int pending();
      return requests.size();
    endfunction

    function string dump(int limit);
      string listing;
      int count;
      listing = "";
      count = 0;
      foreach (requests[id]) begin
        if (count < limit) begin
          listing = {listing, "\n  ", requests[id].text()};
        end
        count++;
      end
      return listing;
    endfunction

    function string first_pending();
      foreach (requests[id]) begin
        return requests[id].text();
      end
      return "none";
    endfunction

  endclass

endpackage
