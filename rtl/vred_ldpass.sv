module vred_ldpass (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_be,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_be,
  output logic         out_valid
);

  // no reset, so loads keep passing while the core is held in reset
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_be <= in_be;
    out_valid <= in_valid;
  end

endmodule
