module fam_sync (
  input  logic clock,
  input  logic data,
  output logic synced
);

  logic first;
  logic second;

  always_ff @(posedge clock) begin
    first <= data;
    second <= first;
  end

  assign synced = second;

endmodule
