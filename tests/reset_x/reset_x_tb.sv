`timescale 1ns/1ps

module reset_x_tb;

  localparam int CONTROLS = 6;
  localparam int CORE_WATCH = 64;
  localparam int APB_WATCH = 16;
  localparam int CLEARED = 3;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;

  logic op_ready, seed_ready, res_valid, ld_out_valid;
  logic apb_pready, apb_pslverr;
  logic [39:0] scan_out;
  logic [63:0] res_data;
  logic [4:0] res_flags;
  logic [6:0] res_tag;
  logic [511:0] ld_out_data;
  logic [63:0] ld_out_be;
  logic [31:0] apb_prdata;

  // the two clocks run from time zero, apart in period and phase
  real core_period = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end
  initial begin
    #1.1;
    forever #2.5 pclk = ~pclk;
  end

  // every valid and select is idle, and data inputs stay x
  vred dut (
    .clk_core(clk_core), .pclk(pclk), .rst_core_n(rst_core_n), .rst_apb_n(rst_apb_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('x), .scan_out(scan_out),
    .op_valid(1'b0), .op_ready(op_ready), .op_data('x), .op_mask('x), .op_tag('x), .op_mode(1'bx),
    .op_first(1'bx), .op_last(1'bx),
    .seed_valid(1'b0), .seed_ready(seed_ready), .seed_data('x), .seed_tag('x),
    .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data), .res_flags(res_flags), .res_tag(res_tag),
    .ld_in_data('x), .ld_in_be('x), .ld_in_valid(1'b0),
    .ld_out_data(ld_out_data), .ld_out_be(ld_out_be), .ld_out_valid(ld_out_valid),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'bx), .apb_paddr('x), .apb_pwdata('x),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr));

  string names [CONTROLS] = '{"op_ready", "seed_ready", "res_valid", "ld_out_valid", "apb_pready", "apb_pslverr"};
  logic [CONTROLS-1:0] controls;
  assign controls = {apb_pslverr, apb_pready, ld_out_valid, res_valid, seed_ready, op_ready};

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  logic last [CONTROLS];
  bit core_released = 0;
  bit apb_released = 0;
  int core_cycle = 0;
  int apb_cycle = 0;

  task automatic sample(int first, int count, int cycle);
    for (int c = first; c < first + count; c++) begin
      last[c] = controls[c];
      if ($isunknown(controls[c])) begin
        unknown[c]++;
        if (first_unknown[c] < 0) first_unknown[c] = cycle;
      end
    end
  endtask

  // outputs are read on the falling edge of their own clock
  always @(negedge clk_core) if (core_released && core_cycle < CORE_WATCH) begin
    sample(0, 4, core_cycle);
    core_cycle++;
  end

  always @(negedge pclk) if (apb_released && apb_cycle < APB_WATCH) begin
    sample(4, 2, apb_cycle);
    apb_cycle++;
  end

  int core_length;
  int apb_length;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_length)) core_length = 4;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_length)) apb_length = 4;
    for (int c = 0; c < CONTROLS; c++) begin
      unknown[c] = 0;
      first_unknown[c] = -1;
    end

    // both resets fall together, in the middle of a clk_core cycle
    repeat (2) @(posedge pclk);
    @(negedge clk_core);
    if (core_length > 0) rst_core_n = 1'b0;
    if (apb_length > 0) rst_apb_n = 1'b0;
    $display("both resets asserted at %.3f ns, held for %0d clk_core and %0d pclk rising edges",
             $realtime, core_length, apb_length);

    // Each is released on a falling edge of its own clock after its own count of rising edges.
    // The outputs clear on the third rising edge after the fall, so after a shorter reset
    // they are watched from that edge on.
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (CLEARED - core_length) @(negedge clk_core);
        core_released = 1;
      end
      begin
        repeat (apb_length) @(posedge pclk);
        @(negedge pclk);
        rst_apb_n = 1'b1;
        repeat (CLEARED - apb_length) @(negedge pclk);
        apb_released = 1;
      end
    join
    wait (core_cycle == CORE_WATCH && apb_cycle == APB_WATCH);

    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CONTROLS; c++) begin
        string clock;
        clock = c < 4 ? "clk_core" : "pclk";
        if (unknown[c] != 0) begin
          failed++;
          $display("MISS  %s: x on %0d of %0d %s cycles after the release, first in cycle %0d", names[c], unknown[c],
                   c < 4 ? CORE_WATCH : APB_WATCH, clock, first_unknown[c]);
        end else begin
          $display("ok    %s: known on all %0d %s cycles after the release, %b at the end", names[c],
                   c < 4 ? CORE_WATCH : APB_WATCH, clock, last[c]);
        end
      end
      if (failed != 0) $error("%0d of %0d control outputs are x after the release", failed, CONTROLS);
    end
    $finish;
  end

endmodule
