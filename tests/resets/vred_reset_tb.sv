`timescale 1ns/1ps

module vred_reset_tb;

  localparam int TAGS = 128;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR = 12'h008;
  localparam logic [11:0] ADDR_BEATS = 12'h010;
  localparam logic [11:0] ADDR_RESULTS = 12'h014;

  localparam real PCLK_NS = 5.0;
  localparam real PCLK_START_NS = 1.7;

  // access and copy bounds
  localparam int LOCAL_CYCLES = 2;
  localparam int CORE_CYCLES = 10;
  localparam int RELEASE_WAITS = 3;
  localparam int CORE_BACK_CYCLES = 5;
  localparam int APB_WAIT_LIMIT = 64;
  localparam real CTRL_BOUND_NS = 50.0;
  localparam real FRESH_BOUND_NS = 30.0;
  localparam real APB_RESET_BOUND_NS = 65.0;

  // Rising edges are counted from 1 at the first that samples a reset port low (E) or high (R). Transfers
  // may still complete up to E + 2, and the ports hold their reset values from E + 3 to R + 3.
  localparam int LAST_TRANSFER_EDGE = 3;
  localparam int LAST_RELEASE_EDGE = 4;

  real   period_ns = 1.25;
  string test = "";
  int    errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR [%s] %s", $realtime, test, text);
  endtask

  // clocks
  // Each clk_core edge is placed at its exact multiple of the half period, so that the rounding
  // to the time precision does not add up over a run.
  logic clk_core = 0;
  logic pclk = 0;
  longint core_toggles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      core_toggles++;
      #(core_toggles * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // A stretch lengthens the next low phase of pclk once. The two clocks are nearly commensurate
  // (4 and 4.5 clk_core cycles to a pclk cycle), so only a stretch moves one against the other.
  real pclk_stretch = 0.0;

  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // ports
  logic          rst_core_n = 0;
  logic          rst_apb_n = 0;
  logic [39:0]   scan_out;
  logic          op_valid = 0;
  logic          op_ready;
  logic [1023:0] op_data = '0;
  logic [15:0]   op_mask = '0;
  logic [6:0]    op_tag = '0;
  logic          op_first = 0;
  logic          op_last = 0;
  logic          seed_valid = 0;
  logic          seed_ready;
  logic [63:0]   seed_data = '0;
  logic [6:0]    seed_tag = '0;
  logic          res_valid;
  logic          res_ready = 1;
  logic [63:0]   res_data;
  logic [4:0]    res_flags;
  logic [6:0]    res_tag;
  logic [511:0]  ld_out_data;
  logic [63:0]   ld_out_be;
  logic          ld_out_valid;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  vred dut (
    .clk_core     (clk_core),
    .pclk         (pclk),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_data      (op_data),
    .op_mask      (op_mask),
    .op_tag       (op_tag),
    .op_mode      (1'b0),
    .op_first     (op_first),
    .op_last      (op_last),
    .seed_valid   (seed_valid),
    .seed_ready   (seed_ready),
    .seed_data    (seed_data),
    .seed_tag     (seed_tag),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_flags    (res_flags),
    .res_tag      (res_tag),
    .ld_in_data   (512'd0),
    .ld_in_be     (64'd0),
    .ld_in_valid  (1'b0),
    .ld_out_data  (ld_out_data),
    .ld_out_be    (ld_out_be),
    .ld_out_valid (ld_out_valid),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // outputs move only in the time step of their own rising edge
  bit      watch_outputs = 0;
  realtime core_edge_time = -1.0;
  realtime apb_edge_time = -1.0;
  int      core_moves = 0;
  int      apb_moves = 0;

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge pclk) apb_edge_time = $realtime;

  always @(op_ready or seed_ready or res_valid or res_tag or res_flags or res_data) begin
    if (watch_outputs && $realtime != core_edge_time) begin
      core_moves++;
      if (core_moves <= 10) begin
        fail($sformatf("clk_core output moved away from a rising edge (last edge %0t): op_ready %b seed_ready %b res_valid %b",
                       core_edge_time, op_ready, seed_ready, res_valid));
      end
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (watch_outputs && $realtime != apb_edge_time) begin
      apb_moves++;
      if (apb_moves <= 10) begin
        fail($sformatf("pclk output moved away from a rising edge (last edge %0t): pready %b pslverr %b prdata %h",
                       apb_edge_time, apb_pready, apb_pslverr, apb_prdata));
      end
    end
  end

  // reset edge counts
  // Edges since the fall count on past the rise, so that a reset shorter than three cycles is
  // still held to its reset values from E + 3 to R + 3.
  int core_low_edges = 0;
  int core_high_edges = 99;
  int core_fall_edges = 99;
  int apb_low_edges = 0;
  int apb_high_edges = 99;
  int apb_fall_edges = 99;

  function automatic string edge_name(string port, int fall_edges, int high_edges);
    if (high_edges == 0) return $sformatf("%s low, edge E+%0d", port, fall_edges - 1);
    return $sformatf("%s high again, edge R+%0d (E+%0d)", port, high_edges - 1, fall_edges - 1);
  endfunction

  function automatic bit held(int fall_edges, int high_edges);
    return fall_edges > LAST_TRANSFER_EDGE && high_edges <= LAST_RELEASE_EDGE;
  endfunction

  always @(posedge pclk) begin
    if (!rst_apb_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges == 1) apb_fall_edges = 0;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 99) apb_high_edges++;
    end
    if (apb_fall_edges < 99) apb_fall_edges++;
    if (watch_outputs && held(apb_fall_edges, apb_high_edges)
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
      fail($sformatf("%s: pready %b pslverr %b prdata %h", edge_name("rst_apb_n", apb_fall_edges, apb_high_edges),
                     apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // traffic: ordered reductions of small whole numbers, whose sums are exact in any order
  bit          tag_busy [TAGS];
  int          tag_beats [TAGS];
  int          tag_sent [TAGS];
  bit          tag_seeded [TAGS];
  int          tag_serial [TAGS];
  logic [63:0] tag_sum [TAGS];

  int     busy_count = 0;
  int     busy_target = 0;
  int     activations_left = -1;
  int     activation_gap = 0;
  int     activation_wait = 0;
  int     beats_min = 1;
  int     beats_max = 1;
  int     serial = 0;
  int     seed_queue [$];
  int     beat_queue [$];
  int     op_job = -1;
  int     op_beat = 0;
  bit     beat_on = 0;
  bit     seed_on = 0;

  longint cycle = 0;
  longint beats_count = 0;
  longint seeds_count = 0;
  longint results_count = 0;
  int     late_transfers [4];
  bit     ports_cleared = 0;

  function automatic real element(int number, int beat, int lane);
    return real'(1 + (number * 7 + beat * 5 + lane * 3) % 13);
  endfunction

  function automatic int free_tag();
    int start;
    start = $urandom_range(0, TAGS - 1);
    for (int i = 0; i < TAGS; i++) begin
      if (!tag_busy[(start + i) % TAGS]) return (start + i) % TAGS;
    end
    return -1;
  endfunction

  task automatic activate();
    int t;
    real sum;
    if (activation_wait > 0) activation_wait--;
    while (busy_count < busy_target && activations_left != 0 && activation_wait == 0) begin
      t = free_tag();
      if (t < 0) return;
      serial++;
      tag_busy[t] = 1;
      tag_serial[t] = serial;
      tag_beats[t] = $urandom_range(beats_min, beats_max);
      tag_sent[t] = 0;
      tag_seeded[t] = 0;
      sum = real'(serial % 17);
      for (int b = 0; b < tag_beats[t]; b++) begin
        for (int i = 0; i < 16; i++) sum += element(serial, b, i);
      end
      tag_sum[t] = $realtobits(sum);
      busy_count++;
      if (activations_left > 0) activations_left--;
      activation_wait = activation_gap;
      seed_queue.push_back(t);
      beat_queue.push_back(t);
    end
  endtask

  task automatic offer();
    int t;
    if (!seed_on && seed_queue.size() > 0) begin
      t = seed_queue.pop_front();
      seed_on = 1;
      seed_valid <= 1;
      seed_tag <= 7'(t);
      seed_data <= $realtobits(real'(tag_serial[t] % 17));
    end
    if (!beat_on && beat_queue.size() > 0) begin
      t = beat_queue.pop_front();
      op_job = t;
      op_beat = tag_sent[t];
      beat_on = 1;
      op_valid <= 1;
      op_tag <= 7'(t);
      op_first <= op_beat == 0;
      op_last <= op_beat == tag_beats[t] - 1;
      op_mask <= '1;
      for (int i = 0; i < 16; i++) op_data[64*i +: 64] <= $realtobits(element(tag_serial[t], op_beat, i));
    end
  endtask

  task automatic drop_all();
    for (int t = 0; t < TAGS; t++) tag_busy[t] = 0;
    busy_count = 0;
    seed_queue.delete();
    beat_queue.delete();
    beat_on = 0;
    seed_on = 0;
    op_valid <= 0;
    seed_valid <= 0;
    beats_count = 0;
    seeds_count = 0;
    results_count = 0;
  endtask

  task automatic take_result();
    int t;
    t = int'(res_tag);
    if (!tag_busy[t]) begin
      fail($sformatf("result for idle tag %0d, data %h", t, res_data));
    end else if (!tag_seeded[t] || tag_sent[t] != tag_beats[t]) begin
      fail($sformatf("result for tag %0d before its seed and %0d beats were taken", t, tag_beats[t]));
    end else if (res_data !== tag_sum[t] || res_flags !== 5'd0) begin
      fail($sformatf("tag %0d: result %h flags %b, expected %h flags 0", t, res_data, res_flags, tag_sum[t]));
    end
    tag_busy[t] = 0;
    busy_count--;
    results_count++;
  endtask

  always @(posedge clk_core) begin
    bit beat_taken;
    bit seed_taken;
    bit result_taken;

    cycle++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) core_fall_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 99) core_high_edges++;
    end
    if (core_fall_edges < 99) core_fall_edges++;
    beat_taken = op_valid && op_ready === 1'b1;
    seed_taken = seed_valid && seed_ready === 1'b1;
    result_taken = res_ready && res_valid === 1'b1;

    if (held(core_fall_edges, core_high_edges)) begin
      if (ports_cleared && (op_ready !== 1'b0 || seed_ready !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("%s: op_ready %b seed_ready %b res_valid %b", edge_name("rst_core_n", core_fall_edges,
                       core_high_edges), op_ready, seed_ready, res_valid));
      end
      if (core_fall_edges == LAST_TRANSFER_EDGE + 1) begin
        ports_cleared = 1;
        drop_all();
      end
    end else begin
      if (core_fall_edges <= LAST_TRANSFER_EDGE) begin
        late_transfers[core_fall_edges - 1] += beat_taken + seed_taken + result_taken;
      end
      if (result_taken) take_result();
      if (beat_taken) begin
        tag_sent[op_job]++;
        beats_count++;
        if (tag_sent[op_job] < tag_beats[op_job]) beat_queue.push_back(op_job);
        beat_on = 0;
        op_valid <= 0;
      end
      if (seed_taken) begin
        tag_seeded[int'(seed_tag)] = 1;
        seeds_count++;
        seed_on = 0;
        seed_valid <= 0;
      end
    end

    activate();
    offer();
  end

  // watchdog
  longint watchdog_cycles = 200000;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d clk_core cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output int length,
                            output realtime setup);
    @(posedge pclk);
    setup = $realtime;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    length = 1;
    forever begin
      @(posedge pclk);
      length++;
      if (apb_pready === 1'b1) break;
      if (length > APB_WAIT_LIMIT) begin
        fail($sformatf("access to %h: no pready after %0d cycles", addr, length));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic slverr);
    int length;
    realtime setup;
    apb_access(0, addr, '0, data, slverr, length, setup);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic slverr;
    apb_read(addr, data, slverr);
    if (slverr !== 1'b0 || data !== value) begin
      fail($sformatf("%s: read %h gave %h pslverr %b, expected %h pslverr 0", what, addr, data, slverr, value));
    end
  endtask

  task automatic apb_set(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic slverr;
    int length;
    realtime setup;
    apb_access(1, addr, value, data, slverr, length, setup);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: write %h to %h gave pslverr %b", what, value, addr, slverr));
    end
  endtask

  // waits
  task automatic wait_until(input realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (busy_count > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d reductions without a result after %0d cycles", what, busy_count, limit));
        return;
      end
    end
  endtask

  // the reductions whose seed and beats were all taken
  function automatic int whole_count();
    int n;
    n = 0;
    for (int t = 0; t < TAGS; t++) begin
      n += tag_busy[t] && tag_seeded[t] && tag_sent[t] == tag_beats[t];
    end
    return n;
  endfunction

  // both ready outputs at 1 on some rising edge within bound_ns of start
  task automatic expect_open(input realtime start, input real bound_ns, input string what);
    forever begin
      @(posedge clk_core);
      #0.001;
      if (op_ready === 1'b1 && seed_ready === 1'b1) begin
        $display("%s: ports open %0.2f ns after the reference", what, $realtime - start);
        return;
      end
      if ($realtime - start > bound_ns) begin
        fail($sformatf("%s: op_ready %b seed_ready %b %0.1f ns after the reference", what, op_ready, seed_ready,
                       $realtime - start));
        return;
      end
    end
  endtask

  // both ready outputs at the given level on every rising edge from bound_ns after start, for span edges,
  // with no transfer when closed
  task automatic expect_steady(input bit level, input realtime start, input real bound_ns, input int span,
                               input string what);
    longint beats_before;
    longint seeds_before;
    realtime last_other;
    int checked;
    checked = 0;
    last_other = -1.0;
    while (checked < span) begin
      @(posedge clk_core);
      if ($realtime - start <= bound_ns) begin
        if (op_ready !== level || seed_ready !== level) last_other = $realtime;
      end else begin
        if (checked == 0) begin
          beats_before = beats_count;
          seeds_before = seeds_count;
        end
        checked++;
        if (op_ready !== level || seed_ready !== level) begin
          fail($sformatf("%s: op_ready %b seed_ready %b %0.2f ns after the reference, expected %b", what, op_ready,
                         seed_ready, $realtime - start, level));
          return;
        end
      end
    end
    #0.001;
    if (!level && (beats_count != beats_before || seeds_count != seeds_before)) begin
      fail($sformatf("%s: %0d beats and %0d seeds taken while closed", what, beats_count - beats_before,
                     seeds_count - seeds_before));
    end
    $display("%s: both ready outputs %b from %0.2f ns after the reference (bound %0.2f ns), then for %0d edges", what,
             level, last_other < 0 ? 0.0 : last_other - start + period_ns, bound_ns, span);
  endtask

  task automatic expect_counters(input string what);
    wait_idle(4000, what);
    cycles(20);
    apb_expect(ADDR_BEATS, 32'(beats_count), {what, ", BEATS"});
    apb_expect(ADDR_RESULTS, 32'(results_count), {what, ", RESULTS"});
    apb_expect(ADDR_ERR, 32'h0, {what, ", ERR"});
  endtask

  // power-up: both resets for six pclk cycles, then ENABLE
  task automatic start_up();
    realtime done;
    repeat (6) @(posedge pclk);
    #0.9;
    rst_apb_n = 1;
    @(posedge clk_core);
    #(period_ns * 0.5);
    rst_core_n = 1;
    watch_outputs = 1;
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after power-up");
    apb_set(ADDR_CTRL, 32'h1, "ENABLE after power-up");
    done = $realtime;
    expect_open(done, CTRL_BOUND_NS + period_ns, "ENABLE after power-up");
  endtask

  function automatic real modulo(real value, real base);
    return value - base * $floor(value / base);
  endfunction

  // reset_sweep: a core reset of four clk_core cycles (+hold=N), falling 0.3 of a cycle after a clk_core edge
  // and at phases across one pclk period, with a read of RESULTS set up at the first pclk edge after the fall
  int sweep_phases = 32;
  int sweep_hold = 4;

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic slverr;
    int length;
    realtime setup;
    realtime last;
    realtime fall;
    realtime rise;
    real phase;
    real offset;
    int earlier;
    int glimpses;
    int missed;
    string failed;

    void'($value$plusargs("phases=%d", sweep_phases));
    void'($value$plusargs("hold=%d", sweep_hold));
    beats_min = 1;
    beats_max = 1;
    glimpses = 0;
    missed = 0;
    failed = "";
    for (int k = 0; k < sweep_phases; k++) begin
      // three results before the reset
      busy_target = 3;
      activations_left = 3;
      wait_idle(2000, "reset_sweep, results before the reset");
      busy_target = 0;
      activations_left = -1;
      earlier = int'(results_count);
      apb_expect(ADDR_RESULTS, 32'(earlier), $sformatf("reset_sweep phase %0d, RESULTS before the reset", k));

      // the fall 0.3 cycles after a clk_core edge at least 25 ns on, and pclk stretched to put it at the phase
      phase = (k + 0.5) * PCLK_NS / sweep_phases;
      @(posedge pclk);
      last = $realtime;
      fall = period_ns / 2.0 + $ceil((last + 25.0 - period_ns / 2.0) / period_ns) * period_ns + 0.3 * period_ns;
      rise = fall + sweep_hold * period_ns;
      // a rise on the time step of a pclk edge would be a race in the simulator
      offset = modulo(phase + sweep_hold * period_ns, PCLK_NS);
      if (offset < 0.002 || offset > PCLK_NS - 0.002) phase += 0.005;
      pclk_stretch = modulo(fall - last - phase, PCLK_NS);

      wait_until(fall);
      rst_core_n = 0;
      fork
        begin
          wait_until(rise);
          rst_core_n = 1;
        end
        apb_access(0, ADDR_RESULTS, '0, data, slverr, length, setup);
      join

      if (setup <= rise) begin
        glimpses++;
        if (slverr !== 1'b1 || data !== 32'h0 || length > CORE_CYCLES) begin
          missed++;
          failed = {failed, $sformatf(" %0d", k)};
          fail($sformatf("reset_sweep phase %0d, fall %0.3f ns after a pclk edge: read set up %0.3f ns into the reset gave %h pslverr %b in %0d cycles",
                         k, PCLK_NS - (setup - fall), setup - fall, data, slverr, length));
        end else begin
          $display("reset_sweep phase %0d: fall %0.3f ns after a pclk edge, read set up %0.3f ns into the reset: pslverr, %0d cycles",
                   k, PCLK_NS - (setup - fall), setup - fall, length);
        end
      end else begin
        // set up after the rise and next to it: an error, the value before or the value after
        if (!((slverr === 1'b1 && data === 32'h0) || (slverr === 1'b0 && (data === 32'(earlier) || data === 32'h0)))
            || length > CORE_CYCLES) begin
          fail($sformatf("reset_sweep phase %0d: read set up %0.3f ns after the rise gave %h pslverr %b in %0d cycles", k,
                         setup - rise, data, slverr, length));
        end
        $display("reset_sweep phase %0d: fall %0.3f ns after a pclk edge, no pclk edge inside the reset, read set up %0.3f ns after the rise gave %h pslverr %b",
                 k, PCLK_NS - (setup - fall), setup - rise, data, slverr);
      end

      // well after the rise
      fork
        expect_open(rise, FRESH_BOUND_NS, $sformatf("reset_sweep phase %0d, fresh copy", k));
        begin
          wait_until(rise + CORE_BACK_CYCLES * PCLK_NS);
          apb_expect(ADDR_RESULTS, 32'h0, $sformatf("reset_sweep phase %0d, RESULTS %0d pclk cycles after the rise", k,
                                                    CORE_BACK_CYCLES));
        end
      join
    end
    $display("reset_sweep: %0d phases, %0d reads set up inside a reset of %0d cycles (%0.3f ns), %0d of them without pslverr and 0:%s",
             sweep_phases, glimpses, sweep_hold, sweep_hold * period_ns, missed, missed == 0 ? " none" : failed);
    // a pclk edge falls inside the reset at a share of the phases equal to its length over the pclk period
    if (glimpses < $floor(sweep_phases * sweep_hold * period_ns / PCLK_NS) - 1) begin
      fail($sformatf("reset_sweep: only %0d reads set up inside the reset", glimpses));
    end
    expect_counters("reset_sweep, end");
  endtask

  // reset_fraction: core resets falling at fractions of a clk_core cycle after a rising edge on which a
  // result and a beat are offered and the ports are ready, with the source offering through the reset
  real fractions [6] = '{0.05, 0.25, 0.5, 0.75, 0.9, 0.99};
  int  fraction_hold = 6;

  task automatic run_reset_fraction();
    realtime edge_time;
    realtime fall;
    realtime rise;
    int waited;
    string what;

    beats_min = 1;
    beats_max = 3;
    busy_target = 40;
    foreach (fractions[k]) begin
      what = $sformatf("reset_fraction %0.2f", fractions[k]);
      cycles(300);
      waited = 0;
      forever begin
        @(posedge clk_core);
        edge_time = $realtime;
        #0.001;
        if (res_valid === 1'b1 && op_valid && op_ready === 1'b1) break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: no cycle with a result and a beat offered", what));
          break;
        end
      end
      wait_until(edge_time + fractions[k] * period_ns);
      rst_core_n = 0;
      fall = $realtime;
      late_transfers = '{0, 0, 0, 0};
      repeat (fraction_hold) @(posedge clk_core);
      #(0.5 * period_ns);
      rst_core_n = 1;
      rise = $realtime;
      $display("%s: fall %0.3f ns (%0.3f of a cycle) after a rising edge, seed offered %b, transfers on edges E, E+1, E+2: %0d, %0d, %0d",
               what, fall - edge_time, (fall - edge_time) / period_ns, seed_valid, late_transfers[0], late_transfers[1],
               late_transfers[2]);
      expect_open(rise, FRESH_BOUND_NS, {what, ", fresh copy"});
      cycles(200);
      busy_target = 0;
      expect_counters(what);
      busy_target = 40;
    end
    busy_target = 0;
  endtask

  // enable_hold: an APB reset alone with ENABLE set and traffic accepted. The ports stay open while
  // rst_apb_n is low, and close once the APB side has pushed the reset value of ENABLE.
  int enable_holds [2] = '{4, 10};

  task automatic run_enable_hold();
    realtime rise;
    realtime done;
    longint beats_at;
    longint seeds_at;
    int shut;
    int waited;
    string what;

    beats_min = 1;
    beats_max = 1;
    busy_target = 64;
    activation_gap = 2;
    foreach (enable_holds[k]) begin
      what = $sformatf("enable_hold %0d cycles", enable_holds[k]);
      cycles(200);
      @(posedge pclk);
      #1.1;
      rst_apb_n = 0;
      beats_at = beats_count;
      seeds_at = seeds_count;
      shut = 0;
      fork
        begin
          repeat (enable_holds[k]) @(posedge pclk);
          #0.9;
          rst_apb_n = 1;
        end
        while (!rst_apb_n) begin
          @(posedge clk_core);
          if (!rst_apb_n && (op_ready !== 1'b1 || seed_ready !== 1'b1)) begin
            shut++;
            if (shut == 1) begin
              fail($sformatf("%s: op_ready %b seed_ready %b while rst_apb_n is low", what, op_ready, seed_ready));
            end
          end
        end
      join
      rise = $realtime;
      $display("%s: %0d beats and %0d seeds taken while rst_apb_n was low, ports shut on %0d edges", what,
               beats_count - beats_at, seeds_count - seeds_at, shut);
      if (beats_count == beats_at || seeds_count == seeds_at) begin
        fail($sformatf("%s: no beat or no seed taken while rst_apb_n was low", what));
      end

      fork
        apb_expect(ADDR_CTRL, 32'h0, {what, ", CTRL after the APB reset"});
        expect_steady(0, rise, APB_RESET_BOUND_NS + period_ns, 100, {what, ", ports after the APB reset"});
      join

      // the reductions already whole finish with the ports closed
      waited = 0;
      while (whole_count() > 0) begin
        @(negedge clk_core);
        waited++;
        if (waited > 2000 || op_ready !== 1'b0 || seed_ready !== 1'b0) begin
          fail($sformatf("%s: %0d whole reductions left, op_ready %b seed_ready %b", what, whole_count(), op_ready,
                         seed_ready));
          break;
        end
      end

      apb_set(ADDR_CTRL, 32'h1, {what, ", ENABLE"});
      done = $realtime;
      expect_open(done, CTRL_BOUND_NS + period_ns, {what, ", ENABLE"});
    end
    busy_target = 0;
    expect_counters("enable_hold, end");
  endtask

  // enable_first: a write of ENABLE set up on the first pclk edges after rst_apb_n rises
  int  first_offsets [7] = '{0, 0, 0, 1, 2, 3, 4};
  real first_rises [7] = '{0.9, 2.5, 4.6, 0.9, 0.9, 0.9, 0.9};

  task automatic run_enable_first();
    logic [31:0] data;
    logic slverr;
    int length;
    int limit;
    realtime setup;
    realtime rise;
    realtime done;
    string what;

    beats_min = 1;
    beats_max = 1;
    busy_target = 64;
    activation_gap = 2;
    foreach (first_offsets[k]) begin
      what = $sformatf("enable_first edge %0d, rise %0.1f ns after a pclk edge", first_offsets[k] + 1, first_rises[k]);
      cycles(100);
      @(posedge pclk);
      #1.1;
      rst_apb_n = 0;
      repeat (4) @(posedge pclk);
      #(first_rises[k]);
      rst_apb_n = 1;
      rise = $realtime;
      repeat (first_offsets[k]) @(posedge pclk);
      apb_access(1, ADDR_CTRL, 32'h1, data, slverr, length, setup);
      done = $realtime;
      limit = LOCAL_CYCLES + (first_offsets[k] < RELEASE_WAITS ? RELEASE_WAITS : 0);
      if (setup - rise > (first_offsets[k] + 1) * PCLK_NS || setup - rise < first_offsets[k] * PCLK_NS) begin
        fail($sformatf("%s: setup phase %0.3f ns after the rise", what, setup - rise));
      end
      if (slverr !== 1'b0 || length > limit) begin
        fail($sformatf("%s: write of ENABLE gave pslverr %b in %0d cycles, bound %0d", what, slverr, length, limit));
      end
      $display("%s: write set up %0.3f ns after the rise, completed in %0d cycles", what, setup - rise, length);
      apb_expect(ADDR_CTRL, 32'h1, {what, ", CTRL after the write"});
      expect_steady(1, done, CTRL_BOUND_NS + period_ns, 200, {what, ", ports"});
    end
    busy_target = 0;
    expect_counters("enable_first, end");
  endtask

  // ctrl_in_reset: a CTRL write completed inside a core reset of 40 pclk cycles, at phases across a pclk
  // period and on early, middle and last pclk edges of the reset
  localparam int CTRL_RESET_CYCLES = 40;
  localparam real WATCH_NS = 300.0;

  int ctrl_phases = 8;
  int ctrl_edges [4] = '{2, 20, 39, 40};

  // ready outputs sampled just after every clk_core edge from the rise for WATCH_NS
  task automatic watch_release(input bit value, input realtime rise, input string what, output real opened,
                               output int open_edges);
    real op_open;
    real seed_open;
    realtime edge_time;
    longint beats_at;
    longint seeds_at;
    int offered;
    int wrong;

    op_open = -1.0;
    seed_open = -1.0;
    opened = -1.0;
    open_edges = 0;
    offered = 0;
    wrong = 0;
    wait_until(rise);
    beats_at = beats_count;
    seeds_at = seeds_count;
    do begin
      @(posedge clk_core);
      edge_time = $realtime;
      offered += op_valid && seed_valid;
      #0.001;
      if (op_ready === 1'b1 || seed_ready === 1'b1) begin
        open_edges++;
        if (opened < 0.0 && !value) opened = edge_time - rise;
      end

      if (!value) begin
        if (op_ready !== 1'b0 || seed_ready !== 1'b0) begin
          wrong++;
          if (wrong == 1) begin
            fail($sformatf("%s: op_ready %b seed_ready %b %0.3f ns after the rise, expected 0", what, op_ready,
                           seed_ready, edge_time - rise));
          end
        end
      end else begin
        // each port 0 until it opens, then 1
        if (op_open < 0.0 && op_ready === 1'b1) op_open = edge_time - rise;
        if (seed_open < 0.0 && seed_ready === 1'b1) seed_open = edge_time - rise;
        if ((op_open < 0.0 && op_ready !== 1'b0) || (op_open >= 0.0 && op_ready !== 1'b1)
            || (seed_open < 0.0 && seed_ready !== 1'b0) || (seed_open >= 0.0 && seed_ready !== 1'b1)) begin
          wrong++;
          if (wrong == 1) begin
            fail($sformatf("%s: op_ready %b seed_ready %b %0.3f ns after the rise, opened at %0.3f and %0.3f ns",
                           what, op_ready, seed_ready, edge_time - rise, op_open, seed_open));
          end
        end
      end
    end while (edge_time - rise < WATCH_NS);

    if (offered == 0) fail($sformatf("%s: no beat and seed offered after the rise", what));
    if (!value && (beats_count != beats_at || seeds_count != seeds_at)) begin
      fail($sformatf("%s: %0d beats and %0d seeds taken after the rise", what, beats_count - beats_at,
                     seeds_count - seeds_at));
    end
    if (value) begin
      if (op_open >= 0.0 && seed_open >= 0.0) opened = op_open > seed_open ? op_open : seed_open;
      if (opened < 0.0) begin
        fail($sformatf("%s: op_ready opened at %0.3f ns and seed_ready at %0.3f ns, both expected within %0.1f ns",
                       what, op_open, seed_open, FRESH_BOUND_NS));
      end else if (opened > FRESH_BOUND_NS + 0.0001) begin
        fail($sformatf("%s: ports open %0.3f ns after the rise, bound %0.1f ns", what, opened, FRESH_BOUND_NS));
      end
      if (beats_count == beats_at || seeds_count == seeds_at) begin
        fail($sformatf("%s: no beat or no seed taken after the ports opened", what));
      end
    end
  endtask

  task automatic ctrl_case(input bit value, input int k, input real phase, input int pclk_edge, output bit passed);
    logic [31:0] data;
    logic slverr;
    int length;
    int open_edges;
    int errors_at;
    int waited;
    longint beats_at;
    longint seeds_at;
    realtime setup;
    realtime last;
    realtime fall;
    realtime rise;
    realtime done;
    realtime written;
    real opened;
    string what;
    string outcome;

    what = $sformatf("ctrl_in_reset write %0d, phase %0d, pclk edge %0d of the reset", value, k, pclk_edge);
    errors_at = errors;

    // the other value in CTRL and in the core's copy
    apb_set(ADDR_CTRL, 32'(!value), {what, ", CTRL before the reset"});
    done = $realtime;
    if (value) begin
      expect_steady(0, done, CTRL_BOUND_NS + period_ns, 40, {what, ", ports before the reset"});
    end else begin
      expect_open(done, CTRL_BOUND_NS + period_ns, {what, ", ports before the reset"});
      beats_at = beats_count;
      seeds_at = seeds_count;
      waited = 0;
      while (beats_count == beats_at || seeds_count == seeds_at) begin
        @(negedge clk_core);
        waited++;
        if (waited > 400) begin
          fail($sformatf("%s: no beat or no seed taken before the reset", what));
          break;
        end
      end
    end

    // the fall 0.3 cycles after a clk_core edge at least 25 ns on, and pclk stretched to put it at the phase
    @(posedge pclk);
    last = $realtime;
    fall = period_ns / 2.0 + $ceil((last + 25.0 - period_ns / 2.0) / period_ns) * period_ns + 0.3 * period_ns;
    rise = fall + CTRL_RESET_CYCLES * PCLK_NS;
    pclk_stretch = modulo(fall - last - phase, PCLK_NS);
    written = fall - phase + pclk_edge * PCLK_NS;

    fork
      begin
        wait_until(fall);
        rst_core_n = 0;
        wait_until(rise);
        rst_core_n = 1;
      end
      begin
        // set up two pclk edges before the one that completes the write
        wait_until(written - LOCAL_CYCLES * PCLK_NS - 1.0);
        apb_access(1, ADDR_CTRL, 32'(value), data, slverr, length, setup);
        done = $realtime;
        if (slverr !== 1'b0 || length > LOCAL_CYCLES) begin
          fail($sformatf("%s: write of CTRL gave pslverr %b in %0d cycles", what, slverr, length));
        end
        if (done - written > 0.01 || written - done > 0.01 || done <= fall || done >= rise) begin
          fail($sformatf("%s: write completed %0.3f ns after the fall, not on pclk edge %0d of the reset", what,
                         done - fall, pclk_edge));
        end
        apb_expect(ADDR_CTRL, 32'(value), {what, ", CTRL after the write"});
      end
      watch_release(value, rise, what, opened, open_edges);
    join

    passed = errors == errors_at;
    if (opened < 0.0) outcome = $sformatf("stayed closed for %0.0f ns", WATCH_NS);
    else if (value) outcome = $sformatf("open %0.3f ns after the rise, bound %0.1f ns", opened, FRESH_BOUND_NS);
    else outcome = $sformatf("open %0.3f ns after the rise, on %0d edges", opened, open_edges);
    $display("%s: fall %0.3f ns after a pclk edge, write done %0.3f ns after the fall and %0.3f ns before the rise, ports %s: %s",
             what, phase, done - fall, rise - done, outcome, passed ? "pass" : "FAIL");
  endtask

  task automatic run_ctrl_in_reset();
    bit passed;
    int cases;
    string failed;

    void'($value$plusargs("phases=%d", ctrl_phases));
    beats_min = 1;
    beats_max = 1;
    busy_target = 2;
    cases = 0;
    failed = "";
    for (int k = 0; k < ctrl_phases; k++) begin
      foreach (ctrl_edges[j]) begin
        for (int value = 0; value < 2; value++) begin
          ctrl_case(value, k, (k + 0.5) * PCLK_NS / ctrl_phases, ctrl_edges[j], passed);
          cases++;
          if (!passed) failed = {failed, $sformatf(" %0d/%0d/%0d", value, k, ctrl_edges[j])};
        end
      end
    end
    $display("ctrl_in_reset: %0d cases, failed (value/phase/edge):%s", cases, failed == "" ? " none" : failed);
    busy_target = 0;
    expect_counters("ctrl_in_reset, end");
  endtask

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) test = name;
    $display("test %s, clk_core period %0.4f ns", test, period_ns);
    start_up();
    case (test)
      "reset_sweep":    run_reset_sweep();
      "reset_fraction": run_reset_fraction();
      "enable_hold":    run_enable_hold();
      "enable_first":   run_enable_first();
      "ctrl_in_reset":  run_ctrl_in_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("clk_core outputs moved off an edge %0d times, pclk outputs %0d times", core_moves, apb_moves);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
