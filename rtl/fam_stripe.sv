module fam_stripe (
  input  logic         clock,
  input  logic [56:8]  hash_address,
  output logic [2:0]   hash,
  input  logic         lookup,
  input  logic [7:0]   lookup_group,
  input  logic         operation,
  input  logic         clearing,
  input  logic [3:0]   table_select,
  input  logic         table_write,
  input  logic [7:0]   table_row,
  input  logic [127:0] table_data,
  output logic [127:0] table_read_data,
  input  logic [2:0]   select_hash,
  input  logic [2:0]   select_code,
  output logic [6:0]   result_destination,
  output logic [2:0]   result_link,
  output logic [2:0]   result_code
);

  logic         access;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] row;
  logic [15:0]  bucket;

  // xor hash
  always_comb begin
    hash = '0;
    for (int k = 8; k <= 56; k++) begin
      hash[(k - 8) % 3] = hash[(k - 8) % 3] ^ hash_address[k];
    end
  end

  // striping map
  assign access = operation & (table_select == 4'd8);
  assign enable = clearing | lookup | access;
  assign write = clearing | (access & table_write);
  assign address = (clearing | operation) ? table_row : lookup_group;

  fam_sram_256x128 u_map (
    .clock(clock),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(table_data),
    .read_data(row)
  );

  assign table_read_data = row;

  // bucket select
  assign bucket = row[16 * select_hash +: 16];

  always_ff @(posedge clock) begin
    result_destination <= bucket[6:0];
    result_link <= bucket[9:7];
    if (select_code != 3'd0) begin
      result_code <= select_code;
    end else if (!bucket[10]) begin
      result_code <= 3'd4;
    end else begin
      result_code <= 3'd0;
    end
  end

endmodule
