module vred_tb_sram_count;

  // enables as the macros see them, park SRAM A in bit 0, B in bit 1, operand SRAM i in bit 2 + i
  wire [17:0] rd_en = {
    vred_tb.dut.u_lane_ram15.u_macro.ren_in, vred_tb.dut.u_lane_ram14.u_macro.ren_in,
    vred_tb.dut.u_lane_ram13.u_macro.ren_in, vred_tb.dut.u_lane_ram12.u_macro.ren_in,
    vred_tb.dut.u_lane_ram11.u_macro.ren_in, vred_tb.dut.u_lane_ram10.u_macro.ren_in,
    vred_tb.dut.u_lane_ram9.u_macro.ren_in, vred_tb.dut.u_lane_ram8.u_macro.ren_in,
    vred_tb.dut.u_lane_ram7.u_macro.ren_in, vred_tb.dut.u_lane_ram6.u_macro.ren_in,
    vred_tb.dut.u_lane_ram5.u_macro.ren_in, vred_tb.dut.u_lane_ram4.u_macro.ren_in,
    vred_tb.dut.u_lane_ram3.u_macro.ren_in, vred_tb.dut.u_lane_ram2.u_macro.ren_in,
    vred_tb.dut.u_lane_ram1.u_macro.ren_in, vred_tb.dut.u_lane_ram0.u_macro.ren_in,
    vred_tb.dut.u_park_ram_b.u_macro.ren_in, vred_tb.dut.u_park_ram_a.u_macro.ren_in
  };

  wire [17:0] wr_en = {
    vred_tb.dut.u_lane_ram15.u_macro.wen_in, vred_tb.dut.u_lane_ram14.u_macro.wen_in,
    vred_tb.dut.u_lane_ram13.u_macro.wen_in, vred_tb.dut.u_lane_ram12.u_macro.wen_in,
    vred_tb.dut.u_lane_ram11.u_macro.wen_in, vred_tb.dut.u_lane_ram10.u_macro.wen_in,
    vred_tb.dut.u_lane_ram9.u_macro.wen_in, vred_tb.dut.u_lane_ram8.u_macro.wen_in,
    vred_tb.dut.u_lane_ram7.u_macro.wen_in, vred_tb.dut.u_lane_ram6.u_macro.wen_in,
    vred_tb.dut.u_lane_ram5.u_macro.wen_in, vred_tb.dut.u_lane_ram4.u_macro.wen_in,
    vred_tb.dut.u_lane_ram3.u_macro.wen_in, vred_tb.dut.u_lane_ram2.u_macro.wen_in,
    vred_tb.dut.u_lane_ram1.u_macro.wen_in, vred_tb.dut.u_lane_ram0.u_macro.wen_in,
    vred_tb.dut.u_park_ram_b.u_macro.wen_in, vred_tb.dut.u_park_ram_a.u_macro.wen_in
  };

  int trace = 0;
  logic [17:0] rd_taken;
  logic [17:0] wr_taken;

  initial begin
    string name;
    if ($value$plusargs("sram_trace=%s", name)) begin
      trace = $fopen(name, "w");
    end
  end

  // an enable that is x or z takes no access
  always @(posedge vred_tb.clk_core) begin
    for (int i = 0; i < 18; i++) begin
      rd_taken[i] <= rd_en[i] === 1'b1;
      wr_taken[i] <= wr_en[i] === 1'b1;
    end
  end

  // The bench counts its cycles and transfers in blocking code on the rising edge, so they are
  // read here on the falling edge, where the cycle number is that of the edge just taken.
  always @(negedge vred_tb.clk_core) begin
    if (trace != 0) begin
      $fwrite(trace, "%0d %0d %h %h\n", vred_tb.cycle, vred_tb.op_transfers, rd_taken, wr_taken);
    end
  end

  final begin
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule

bind vred_tb vred_tb_sram_count u_sram_count ();
