module fam_credit (
  input  logic            clock,
  input  logic            reset,
  input  logic            link_strobe,
  input  logic [7:0]      return_valid,
  input  logic [7:0][6:0] return_destination,
  input  logic [7:0][4:0] return_count,
  input  logic [127:0]    head_select,
  input  logic [127:0]    next_select,
  input  logic [6:0]      head_destination,
  input  logic [6:0]      next_destination,
  output logic            head_kept,
  output logic            head_taken,
  output logic            next_kept,
  input  logic            decrement,
  input  logic            load,
  input  logic [6:0]      operation_destination,
  input  logic [7:0]      load_value,
  output logic [7:0]      read_value,
  output logic            overflow
);

  logic              landed_strobe;
  logic [7:0]        landed_valid;
  logic [7:0][6:0]   landed_destination;
  logic [7:0][4:0]   landed_count;

  logic [127:0][7:0] count;
  logic [127:0]      nonzero;
  logic [127:0]      count_nonzero;
  logic [127:0]      count_two;
  logic [127:0]      flag_kept;
  logic [127:0]      flag_taken;
  logic [127:0]      saturated;
  logic [15:0]       saturated_group;

  logic [7:0]        arriving;
  logic [7:0]        returning;
  logic [7:0]        dropped;
  logic [7:0][7:0]   arriving_total;
  logic [7:0]        fold_valid;
  logic [7:0][7:0]   fold_total;
  logic [7:0]        fold_nonzero;
  logic [7:0]        fold_two;
  logic [7:0][15:0]  return_high;
  logic [7:0][7:0]   return_low;

  logic [1:0][6:0]   checked_destination;
  logic [1:0][127:0] checked_select;
  logic [1:0]        checked_kept;
  logic [1:0]        checked_taken;

  logic [15:0]       operation_high;
  logic [7:0]        operation_low;
  logic [127:0]      operation_select;
  logic [7:0]        read_match;
  logic [7:0]        read_addend;
  logic [7:0]        read_count;
  logic [7:0]        read_pending;
  logic              read_decrement;
  logic [8:0]        read_sum;

  // landing registers
  // the link registers of every return are copied on each core edge with nothing in front, because
  // the divided clocks arrive late and leave no room for logic on the crossing. the strobe is
  // delayed with them, so a return is applied one core cycle after its strobe cycle.
  always_ff @(posedge clock) begin
    landed_strobe <= link_strobe;
    landed_valid <= return_valid;
    landed_destination <= return_destination;
    landed_count <= return_count;
  end

  // returns of this link cycle
  for (genvar l = 0; l < 8; l++) begin : g_return
    assign arriving[l] = landed_strobe & landed_valid[l];
    assign returning[l] = arriving[l] & (landed_count[l] != 5'd0);
    assign dropped[l] = load & (landed_destination[l] == operation_destination);
    assign return_high[l] = 16'd1 << landed_destination[l][6:3];
    assign return_low[l] = 8'd1 << landed_destination[l][2:0];
    assign read_match[l] = fold_valid[l] & (landed_destination[l] == operation_destination);

    // total of all returns to the same destination
    always_comb begin
      arriving_total[l] = '0;
      for (int k = 0; k < 8; k++) begin
        arriving_total[l] = arriving_total[l]
                            + 8'(landed_count[k] & {5{arriving[k] & (landed_destination[k] == landed_destination[l])}});
      end
    end
  end

  // returns take two steps. the landed strobe cycle sets the non-zero flags and registers the
  // totals, and the next cycle adds the totals to the counts. the second step decodes the landing
  // registers again, which still hold the same returns because a link cycle lasts at least two core
  // cycles. a load drops returns to the loaded destination in the first step.
  always_ff @(posedge clock) begin
    if (reset) begin
      fold_valid <= '0;
    end else begin
      fold_valid <= arriving & ~dropped;
    end
    fold_total <= arriving_total;
  end

  // operation decoder
  assign operation_high = 16'd1 << operation_destination[6:3];
  assign operation_low = 8'd1 << operation_destination[2:0];

  // counters
  for (genvar i = 0; i < 128; i++) begin : g_counter
    logic [7:0] named;
    logic [7:0] addend;
    logic [8:0] sum;
    logic [7:0] kept;
    logic [7:0] taken;
    logic       arrival;
    logic       decremented;
    logic       loaded;

    for (genvar l = 0; l < 8; l++) begin : g_named
      assign named[l] = return_high[l][i / 8] & return_low[l][i % 8];
    end

    always_comb begin
      addend = '0;
      for (int l = 0; l < 8; l++) begin
        addend = addend | (fold_total[l] & {8{fold_valid[l] & named[l]}});
      end
    end

    assign arrival = |(returning & named);
    assign count_nonzero[i] = count[i] != 8'd0;
    assign count_two[i] = count[i][7:1] != 7'd0;
    assign sum = {1'b0, count[i]} + {1'b0, addend};
    assign kept = sum[8] ? 8'd255 : sum[7:0];
    assign taken = (sum[8] && sum[7:0] != 8'd0) ? 8'd255 : sum[7:0] - 8'd1;
    assign decremented = decrement & head_select[i];
    assign operation_select[i] = operation_high[i / 8] & operation_low[i % 8];
    assign loaded = load & operation_select[i];
    assign saturated[i] = sum[8] & ~loaded & (~decremented | (sum[7:0] != 8'd0));

    // next non-zero flag without and with a decrement, which never meets a load
    assign flag_kept[i] = loaded ? (load_value != 8'd0) : ((count[i] != 8'd0) | (addend != 8'd0) | arrival);
    assign flag_taken[i] = (taken != 8'd0) | arrival;

    always_ff @(posedge clock) begin
      if (reset) begin
        count[i] <= '0;
        nonzero[i] <= 1'b0;
      end else if (loaded) begin
        count[i] <= load_value;
        nonzero[i] <= flag_kept[i];
      end else if (decremented) begin
        count[i] <= taken;
        nonzero[i] <= flag_taken[i];
      end else begin
        count[i] <= kept;
        nonzero[i] <= flag_kept[i];
      end
    end
  end

  // the sticky status bit is set a cycle late through one register per group of eight counters
  always_ff @(posedge clock) begin
    if (reset) begin
      saturated_group <= '0;
      overflow <= 1'b0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        saturated_group[g] <= |saturated[8 * g +: 8];
      end
      overflow <= |saturated_group;
    end
  end

  // next flags of the head's counter and of the entry behind it, for the registered check in the
  // hold queue
  // these are the bits of flag_kept and flag_taken of the selected counter. only registered count
  // tests pass the 128-way select, and returns and loads are matched on the 7-bit destination, to
  // keep the adders and the return decode out of the path. a decrement leaves zero only from a sum
  // of 1, where exactly one of count and addend is non-zero and neither is 2 or more.
  for (genvar l = 0; l < 8; l++) begin : g_fold_test
    assign fold_nonzero[l] = fold_total[l] != 8'd0;
    assign fold_two[l] = fold_total[l][7:1] != 7'd0;
  end

  assign checked_destination = {next_destination, head_destination};
  assign checked_select = {next_select, head_select};

  for (genvar v = 0; v < 2; v++) begin : g_check
    logic [7:0] matched;
    logic       selected_nonzero;
    logic       selected_two;
    logic       arrived;
    logic       added_nonzero;
    logic       added_two;
    logic       loaded;

    for (genvar l = 0; l < 8; l++) begin : g_match
      assign matched[l] = landed_destination[l] == checked_destination[v];
    end

    assign selected_nonzero = |(count_nonzero & checked_select[v]);
    assign selected_two = |(count_two & checked_select[v]);
    assign arrived = |(returning & matched);
    assign added_nonzero = |(fold_valid & matched & fold_nonzero);
    assign added_two = |(fold_valid & matched & fold_two);
    assign loaded = load & (operation_destination == checked_destination[v]);

    assign checked_kept[v] = loaded ? (load_value != 8'd0) : (selected_nonzero | added_nonzero | arrived);
    assign checked_taken[v] = arrived | selected_two | added_two | ~(selected_nonzero ^ added_nonzero);
  end

  assign head_kept = checked_kept[0];
  assign head_taken = checked_taken[0];
  assign next_kept = checked_kept[1];

  // credit read
  // count, pending total and decrement are registered apart and combined in the next cycle as the
  // counter combines them, to keep the wide read mux and the adder out of one path
  always_comb begin
    read_addend = '0;
    for (int l = 0; l < 8; l++) begin
      read_addend = read_addend | (fold_total[l] & {8{read_match[l]}});
    end
  end

  always_ff @(posedge clock) begin
    read_count <= count[operation_destination];
    read_pending <= read_addend;
    read_decrement <= decrement & |(head_select & operation_select);
  end

  assign read_sum = {1'b0, read_count} + {1'b0, read_pending};

  always_comb begin
    if (!read_decrement) begin
      read_value = read_sum[8] ? 8'd255 : read_sum[7:0];
    end else if (read_sum[8] && read_sum[7:0] != 8'd0) begin
      read_value = 8'd255;
    end else begin
      read_value = read_sum[7:0] - 8'd1;
    end
  end

endmodule
