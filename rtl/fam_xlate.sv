module fam_xlate (
  input  logic        clock,
  input  logic        lookup,
  input  logic [7:0]  lookup_set,
  input  logic        operation,
  input  logic        clearing,
  input  logic [3:0]  table_select,
  input  logic        table_write,
  input  logic [7:0]  table_row,
  input  logic [63:0] table_data,
  input  logic [27:0] compare_tag,
  input  logic [1:0]  compare_class,
  input  logic        compare_reserved,
  output logic [2:0]  result_code,
  output logic [7:0]  result_group,
  output logic [23:0] result_remote_base,
  output logic [63:0] table_read_data
);

  logic [7:0]       way_access;
  logic [7:0]       way_enable;
  logic [7:0]       way_write;
  logic [7:0]       way_address;
  logic [7:0][63:0] way_read;
  logic [7:0][63:0] way_entry;
  logic [7:0]       hit;
  logic [7:0]       first_hit;
  logic [63:0]      selected;
  logic             allowed;
  logic [2:0]       code;

  // way macros
  assign way_address = (clearing | operation) ? table_row : lookup_set;

  for (genvar w = 0; w < 8; w++) begin : g_way
    assign way_access[w] = operation & (table_select == 4'(w));
    assign way_enable[w] = clearing | lookup | way_access[w];
    assign way_write[w] = clearing | (way_access[w] & table_write);

    fam_sram_256x64 u_way (
      .clock(clock),
      .enable(way_enable[w]),
      .write(way_write[w]),
      .address(way_address),
      .write_data(table_data),
      .read_data(way_read[w])
    );
  end

  // way data registers
  always_ff @(posedge clock) begin
    way_entry <= way_read;
  end

  assign table_read_data = way_entry[table_select[2:0]];

  // tag compare
  for (genvar w = 0; w < 8; w++) begin : g_compare
    assign hit[w] = way_entry[w][63] & (way_entry[w][59:32] == compare_tag);
  end

  // lowest way wins
  assign first_hit = hit & (~hit + 8'd1);

  always_comb begin
    selected = '0;
    for (int w = 0; w < 8; w++) begin
      selected = selected | (way_entry[w] & {64{first_hit[w]}});
    end
  end

  // permission by opcode class
  always_comb begin
    case (compare_class)
      2'd0: allowed = selected[60];
      2'd1: allowed = selected[61];
      2'd2: allowed = selected[62];
      default: allowed = 1'b0;
    endcase
  end

  always_comb begin
    if (compare_reserved) begin
      code = 3'd1;
    end else if (hit == 8'd0) begin
      code = 3'd2;
    end else if (!allowed) begin
      code = 3'd3;
    end else begin
      code = 3'd0;
    end
  end

  always_ff @(posedge clock) begin
    result_code <= code;
    result_group <= selected[31:24];
    result_remote_base <= selected[23:0];
  end

endmodule
