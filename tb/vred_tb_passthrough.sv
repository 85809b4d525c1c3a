`timescale 1ns/1ps

module vred_tb_passthrough (
  input  logic         clk,
  output logic [511:0] ld_in_data,
  output logic [63:0]  ld_in_be,
  output logic         ld_in_valid,
  input  logic [511:0] ld_out_data,
  input  logic [63:0]  ld_out_be,
  input  logic         ld_out_valid,
  output int           errors,
  output longint       checked
);

  logic [576:0] sent;
  bit           primed = 0;
  logic [511:0] data;
  logic [63:0]  be;

  initial begin
    errors = 0;
    checked = 0;
    ld_in_data = '0;
    ld_in_be = '0;
    ld_in_valid = 0;
  end

  always @(posedge clk) begin
    if (primed) begin
      checked++;
      if ({ld_out_valid, ld_out_be, ld_out_data} !== sent) begin
        errors++;
        if (errors <= 4) begin
          $display("%0t PASSTHROUGH ld_out valid %b be %h data %h, expected valid %b be %h data %h", $time,
                   ld_out_valid, ld_out_be, ld_out_data, sent[576], sent[575:512], sent[511:0]);
          $display("BENCH FAIL");
          $error("pass-through mismatch");
        end
      end
    end
    sent = {ld_in_valid, ld_in_be, ld_in_data};
    primed = 1;

    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = $urandom;
    end
    be = {$urandom, $urandom};
    ld_in_data <= data;
    ld_in_be <= be;
    ld_in_valid <= $urandom_range(0, 3) != 0;
  end

endmodule
