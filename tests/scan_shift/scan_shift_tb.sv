`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int FILL = LONGEST + 8;
  localparam int CYCLES = FILL + LONGEST + 40;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

`ifdef VRED_TOP
  vred dut (
    .clk_core(clock), .pclk(clock), .rst_core_n(1'b1), .rst_apb_n(1'b1),
    .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .op_valid(1'b0), .op_data('0), .op_mask('0), .op_tag('0), .op_mode(1'b0), .op_first(1'b0), .op_last(1'b0),
    .seed_valid(1'b0), .seed_data('0), .seed_tag('0), .res_ready(1'b0),
    .ld_in_data('0), .ld_in_be('0), .ld_in_valid(1'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0));
`else
  vred_tile dut (
    .clk_core(clock), .rst_core_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .feed_valid(1'b0), .feed_check('0), .feed_lane0('0), .feed_lane1('0), .feed_mask('0),
    .inject_valid(1'b0), .inject_ctl(1'b0), .inject_last(1'b0), .inject_load(1'b0), .inject_mode(1'b0),
    .inject_null(1'b0), .inject_flags('0), .inject_kind('0), .inject_tag('0), .inject_value('0),
    .ring_in_valid(1'b0), .ring_in_last(1'b0), .ring_in_mode(1'b0), .ring_in_null(1'b0),
    .ring_in_flags('0), .ring_in_kind('0), .ring_in_tag('0), .ring_in_value('0));
`endif

  // 0011 repeated until every chain is full, then a single 1 at a place of its own in each chain
  function automatic logic stream(int chain, int cycle);
    if (cycle < FILL) return 1'(((cycle + chain) >> 1) & 1);
    return 1'(cycle == FILL + 8 + chain % 16);
  endfunction

  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];
  int marker_out [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c] = 0;
      compared[c] = 0;
      first_wrong[c] = -1;
      marker_out[c] = -1;
    end

    // inputs change and outputs are read on the falling edge, so the output read
    // before rising edge t shows what entered LENGTH rising edges earlier
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c]) begin
          logic expected;
          expected = stream(c, cycle - LENGTH[c]) ^ INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = cycle;
          end
          if (cycle >= FILL + LENGTH[c] && marker_out[c] < 0 && (scan_out[c] ^ INVERTED[c]) === 1'b1)
            marker_out[c] = cycle;
        end
        scan_in[c] = stream(c, cycle);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        int marker_in;
        marker_in = FILL + 8 + c % 16;
        $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong%s, marker in at %0d and out at %0d (%0d cycles)",
                 c, LENGTH[c], INVERTED[c] ? "inverting" : "not inverting", compared[c], wrong[c],
                 first_wrong[c] >= 0 ? $sformatf(" (first at cycle %0d)", first_wrong[c]) : "",
                 marker_in, marker_out[c], marker_out[c] - marker_in);
        if (wrong[c] != 0 || marker_out[c] - marker_in != LENGTH[c]) failed++;
      end
      if (failed != 0) $error("%0d of %0d chains do not shift", failed, CHAINS);
      else $display("all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
