module fam_linkstate (
  input  logic        clock,
  input  logic        lookup,
  input  logic [6:0]  lookup_destination,
  input  logic        operation,
  input  logic        clearing,
  input  logic [3:0]  table_select,
  input  logic        table_write,
  input  logic [6:0]  table_row,
  input  logic [63:0] table_data,
  output logic [63:0] table_read_data,
  input  logic [2:0]  primary,
  input  logic [2:0]  decide_code,
  output logic [2:0]  chosen_link,
  output logic [2:0]  result_code
);

  logic        access;
  logic        enable;
  logic        write;
  logic [6:0]  address;
  logic [63:0] row;
  logic [7:0]  primary_state;
  logic [2:0]  fallback;
  logic        fallback_reachable;

  // link state table
  assign access = operation & (table_select == 4'd9);
  assign enable = clearing | lookup | access;
  assign write = clearing | (access & table_write);
  assign address = (clearing | operation) ? table_row : lookup_destination;

  fam_sram_128x64 u_table (
    .clock(clock),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(table_data),
    .read_data(row)
  );

  assign table_read_data = row;

  // primary, else a reachable fallback
  assign primary_state = row[8 * primary +: 8];
  assign fallback = primary_state[3:1];
  assign fallback_reachable = primary_state[4] & row[8 * fallback];

  always_comb begin
    chosen_link = primary;
    result_code = decide_code;
    if (decide_code == 3'd0) begin
      if (!primary_state[0]) begin
        if (fallback_reachable) begin
          chosen_link = fallback;
        end else begin
          result_code = 3'd5;
        end
      end
    end
  end

endmodule
