`timescale 1ns/1ps

module vred_tb;

  localparam int WORDS = 1 << 18;
  localparam int RECORDS = 8192;
  localparam int JOBS = 4096;
  localparam int TAGS = 128;
  localparam int TREE_LIMIT = 4096;
  localparam logic [63:0] MAGIC = 64'h5652454443415345;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR = 12'h008;
  localparam logic [11:0] ADDR_ERR_TAG = 12'h00C;
  localparam logic [11:0] ADDR_BEATS = 12'h010;
  localparam logic [11:0] ADDR_RESULTS = 12'h014;
  localparam logic [11:0] ADDR_PARKS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5652_0100;

  // rising edges after a reset port falls on which its handshake ports may still complete a transfer, and
  // after it rises before they may be 1 again; the simulation has no metastability, so the first edge after
  // the fall or rise is the one that samples it
  parameter int CORE_CLEAR_EDGES = 3;
  parameter int APB_CLEAR_EDGES = 3;
  parameter int RELEASE_EDGES = 3;

  // time allowed for the core to follow CTRL, after a write and after a core reset
  localparam real CTRL_BOUND_NS = 50.0;
  localparam real CONFIG_BOUND_NS = 50.0;
  localparam int APB_WAIT_LIMIT = 64;

  // clocks
  real period_ns = 1.25;
  logic clk_core = 0;
  logic pclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // both resets fall just after time zero, so that their asynchronous clear acts before the first
  // clock edge whatever state the flops start in
  initial begin
    #0.1;
    rst_core_n = 0;
    rst_apb_n = 0;
  end

  // pclk starts off any multiple of the core period
  initial begin
    #1.7;
    forever #2.5 pclk = ~pclk;
  end

  // ports
  logic          rst_core_n = 1;
  logic          rst_apb_n = 1;
  logic          scan_en = 0;
  logic          scan_mode = 0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;
  logic          op_valid = 0;
  logic          op_ready;
  logic [1023:0] op_data = '0;
  logic [15:0]   op_mask = '0;
  logic [6:0]    op_tag = '0;
  logic          op_mode = 0;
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
  logic [511:0]  ld_in_data;
  logic [63:0]   ld_in_be;
  logic          ld_in_valid;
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_data      (op_data),
    .op_mask      (op_mask),
    .op_tag       (op_tag),
    .op_mode      (op_mode),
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
    .ld_in_data   (ld_in_data),
    .ld_in_be     (ld_in_be),
    .ld_in_valid  (ld_in_valid),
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

  int     passthrough_errors;
  longint passthrough_checked;

  vred_tb_passthrough u_passthrough (
    .clk          (clk_core),
    .ld_in_data   (ld_in_data),
    .ld_in_be     (ld_in_be),
    .ld_in_valid  (ld_in_valid),
    .ld_out_data  (ld_out_data),
    .ld_out_be    (ld_out_be),
    .ld_out_valid (ld_out_valid),
    .errors       (passthrough_errors),
    .checked      (passthrough_checked)
  );

  bit monitors_on = 1;
  int monitor_errors;

  vred_tb_monitor #(
    .CORE_CLEAR_EDGES (CORE_CLEAR_EDGES),
    .APB_CLEAR_EDGES  (APB_CLEAR_EDGES),
    .RELEASE_EDGES    (RELEASE_EDGES)
  ) u_monitor (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .enable      (monitors_on),
    .bypass      (scan_mode),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_tag      (op_tag),
    .op_mode     (op_mode),
    .op_first    (op_first),
    .op_last     (op_last),
    .seed_valid  (seed_valid),
    .seed_ready  (seed_ready),
    .seed_tag    (seed_tag),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_flags   (res_flags),
    .res_tag     (res_tag),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .errors      (monitor_errors)
  );

  // errors
  int errors = 0;
  string test = "workload";

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR [%s] %s", $time, test, text);
    $display("BENCH FAIL");
    $error("%s", text);
  endtask

  // case files
  logic [63:0] words [WORDS];
  int          load_top = 0;
  int          rec_count = 0;
  int          rec_base [RECORDS];
  int          rec_beats [RECORDS];
  bit          rec_tree [RECORDS];
  bit          rec_repeat [RECORDS];
  logic [4:0]  rec_flags [RECORDS];
  string       cases_dir = "tests/cases";

  task automatic load_cases(input string name, output int first, output int count);
    string path;
    int pos;
    logic [63:0] header;

    path = {cases_dir, "/", name, ".hex"};
    first = rec_count;
    count = 0;
    words[load_top] = '0;
    words[load_top + 1] = '0;
    $readmemh(path, words, load_top);
    if (words[load_top] !== MAGIC) begin
      fail($sformatf("case file %s is missing or has no magic word", path));
      return;
    end
    count = int'(words[load_top + 1]);
    pos = load_top + 2;
    for (int r = 0; r < count; r++) begin
      if (rec_count >= RECORDS || pos + 3 >= WORDS) begin
        fail($sformatf("case file %s exceeds the bench's tables", path));
        return;
      end
      header = words[pos];
      rec_base[rec_count] = pos;
      rec_beats[rec_count] = int'(header[15:0]);
      rec_tree[rec_count] = header[16];
      rec_repeat[rec_count] = header[17];
      rec_flags[rec_count] = header[28:24];
      if (rec_beats[rec_count] == 0) begin
        fail($sformatf("case file %s: record %0d has no beats", path, r));
        return;
      end
      pos += 3 + 17 * (header[17] ? 1 : rec_beats[rec_count]);
      rec_count++;
    end
    if (pos > WORDS) begin
      fail($sformatf("case file %s exceeds the bench's tables", path));
      return;
    end
    load_top = pos;
    $display("loaded %s: %0d reductions", path, count);
  endtask

  // jobs (one reduction each) and tags
  typedef enum int {PLANNED, ACTIVE, DONE, DROPPED} job_state_t;

  job_state_t  job_state [JOBS];
  int          job_rec [JOBS];
  int          job_pattern [JOBS];
  int          job_mask_kind [JOBS];
  int          job_beats [JOBS];
  bit          job_tree [JOBS];
  logic [63:0] job_seed [JOBS];
  logic [63:0] job_expect [JOBS];
  logic [4:0]  job_flags [JOBS];
  int          job_tag [JOBS];
  int          job_fixed_tag [JOBS];
  bit          job_hold [JOBS];
  int          job_first_delay [JOBS];
  int          job_seed_after [JOBS];
  bit          job_seed_hold [JOBS];
  bit          job_no_last [JOBS];
  int          job_late_beat [JOBS];
  int          job_late_at [JOBS];
  int          job_tree_seq [JOBS];
  bit          job_seeded [JOBS];
  int          job_next [JOBS];
  bit          job_result [JOBS];
  longint      job_seed_cycle [JOBS];
  longint      job_first_cycle [JOBS];
  longint      job_last_cycle [JOBS];
  longint      job_valid_cycle [JOBS];
  longint      job_result_cycle [JOBS];

  int          plan_count = 0;
  int          plan_next = 0;
  int          tag_job [TAGS];
  longint      tag_free_cycle [TAGS];
  int          busy_count = 0;
  int          seed_queue [JOBS];
  int          seed_head = 0;
  int          seed_tail = 0;

  initial begin
    for (int t = 0; t < TAGS; t++) begin
      tag_job[t] = -1;
      tag_free_cycle[t] = 0;
    end
  end

  // engine controls, changed by the run on falling edges
  typedef enum int {RES_ALWAYS, RES_RANDOM, RES_LOW} res_policy_t;

  bit          activate_on = 1;
  int          busy_target = 1;
  int          tag_lo = 0;
  int          tag_hi = TAGS - 1;
  int          default_first_delay = 1;
  int          op_gap_pct = 0;
  res_policy_t res_policy = RES_ALWAYS;
  int          res_ready_pct = 100;
  bit          offers_in_reset = 0;

  // engine state
  longint      cycle = 0;
  longint      beats_total = 0;
  longint      results_total = 0;
  longint      op_transfers = 0;
  longint      last_progress = 0;
  int          quick_reuses = 0;
  int          op_offer_job = -1;
  int          op_offer_beat = 0;
  bit          op_offer_inject = 0;
  int          seed_offer_job = -1;
  bit          seed_offer_inject = 0;
  int          rr_tag = TAGS - 1;
  int          open_tree = -1;
  int          trees_activated = 0;
  int          trees_started = 0;
  bit          in_reset = 1;
  int          reset_edges = 0;
  int          reset_transfers = 0;
  longint      reset_release_cycle = 0;

  // misuse items, offered ahead of everything else
  bit            inject_op = 0;
  logic [6:0]    inject_tag;
  bit            inject_mode;
  bit            inject_first;
  bit            inject_last;
  bit            inject_seed = 0;
  logic [63:0]   inject_seed_data;
  logic [6:0]    inject_seed_tag;

  function automatic real plain_element(int j, int beat, int i);
    return real'(1 + (job_pattern[j] * 13 + beat * 7 + i * 3) % 29) * 0.25;
  endfunction

  // mask kind 4 cancels the sum exactly at one lane, kind 5 cancels every pair, so the result is +0
  function automatic logic [63:0] synth_element(int j, int b, int i);
    int beat;
    real partial;
    beat = job_rec[j] == -2 ? 0 : b;
    if (job_mask_kind[j] == 4 && i == job_pattern[j] % 16) begin
      partial = $bitstoreal(job_seed[j]);
      for (int k = 0; k < i; k++) begin
        partial += plain_element(j, beat, k);
      end
      return $realtobits(-partial);
    end
    if (job_mask_kind[j] == 5 && i % 2 == 1) begin
      return $realtobits(-plain_element(j, beat, i - 1));
    end
    return $realtobits(plain_element(j, beat, i));
  endfunction

  function automatic logic [15:0] synth_mask(int j, int b);
    int beat;
    beat = job_rec[j] == -2 ? 0 : b;
    case (job_mask_kind[j])
      1: return ~(16'h1 << ((job_pattern[j] + beat) % 16));
      2: return (beat % 2 == 1) ? 16'h0000 : 16'hffff;
      3: return 16'h0000;
      4: return 16'hffff >> (15 - job_pattern[j] % 16);
      default: return 16'hffff;
    endcase
  endfunction

  task automatic beat_payload(input int j, input int b, output logic [1023:0] data, output logic [15:0] mask);
    int pos;
    int r;
    r = job_rec[j];
    if (r >= 0) begin
      pos = rec_base[r] + 3 + (rec_repeat[r] ? 0 : 17 * b);
      mask = words[pos][15:0];
      for (int i = 0; i < 16; i++) begin
        data[64*i +: 64] = words[pos + 1 + i];
      end
    end else begin
      mask = synth_mask(j, b);
      for (int i = 0; i < 16; i++) begin
        data[64*i +: 64] = synth_element(j, b, i);
      end
    end
  endtask

  function automatic int new_job();
    int j;
    j = plan_count;
    if (j >= JOBS) begin
      $display("BENCH FAIL");
      $fatal(1, "job table full");
    end
    job_state[j] = PLANNED;
    job_rec[j] = -1;
    job_pattern[j] = j;
    job_mask_kind[j] = 0;
    job_tag[j] = -1;
    job_fixed_tag[j] = -1;
    job_hold[j] = 0;
    job_first_delay[j] = default_first_delay;
    job_seed_after[j] = 0;
    job_seed_hold[j] = 0;
    job_no_last[j] = 0;
    job_late_beat[j] = 0;
    job_late_at[j] = 0;
    job_next[j] = 0;
    job_seeded[j] = 0;
    return j;
  endfunction

  // a job is planned in full before plan_count lets the engine see it
  function automatic int plan_record(int r);
    int j;
    j = new_job();
    job_rec[j] = r;
    job_beats[j] = rec_beats[r];
    job_tree[j] = rec_tree[r];
    job_seed[j] = words[rec_base[r] + 1];
    job_expect[j] = words[rec_base[r] + 2];
    job_flags[j] = rec_flags[r];
    return j;
  endfunction

  // generated jobs use exact quarter-integer values, so the sum is exact in either mode
  function automatic int plan_synth(int beats, bit tree, int mask_kind, bit repeated);
    int j;
    j = new_job();
    job_rec[j] = repeated ? -2 : -1;
    job_pattern[j] = $urandom_range(0, 9999);
    job_mask_kind[j] = mask_kind;
    job_beats[j] = beats;
    job_tree[j] = tree;
    job_seed[j] = mask_kind == 5 ? 64'h8000_0000_0000_0000 : $realtobits(0.5 + real'(job_pattern[j] % 50));
    job_flags[j] = 5'b0;
    return j;
  endfunction

  function automatic logic [63:0] synth_expect(int j);
    real sum;
    logic [15:0] mask;
    int counted;
    sum = $bitstoreal(job_seed[j]);
    counted = (job_tree[j] && job_beats[j] > TREE_LIMIT) ? TREE_LIMIT : job_beats[j];
    for (int b = 0; b < counted; b++) begin
      mask = synth_mask(j, b);
      for (int i = 0; i < 16; i++) begin
        if (mask[i]) begin
          sum += $bitstoreal(synth_element(j, b, i));
        end
      end
    end
    return $realtobits(sum);
  endfunction

  function automatic void commit_job(int j);
    plan_count = j + 1;
  endfunction

  // free tag in range, most recently released first so that reuse follows a result at once
  function automatic int pick_tag(int j);
    int best;
    best = -1;
    if (job_fixed_tag[j] >= 0) begin
      return tag_job[job_fixed_tag[j]] < 0 ? job_fixed_tag[j] : -1;
    end
    for (int t = tag_lo; t <= tag_hi; t++) begin
      if (tag_job[t] < 0 && (best < 0 || tag_free_cycle[t] > tag_free_cycle[best])) begin
        best = t;
      end
    end
    return best;
  endfunction

  function automatic bit beat_eligible(int j);
    int b;
    if (job_state[j] != ACTIVE || job_hold[j]) begin
      return 0;
    end
    b = job_next[j];
    if (b >= job_beats[j]) begin
      return 0;
    end
    if (b == 0) begin
      if (job_seed_after[j] == 0) begin
        if (job_first_delay[j] < 0) begin
          if (!job_seeded[j] && seed_offer_job != j) begin
            return 0;
          end
        end else if (!job_seeded[j] || cycle + 1 < job_seed_cycle[j] + job_first_delay[j]) begin
          return 0;
        end
      end
      if (job_tree[j] && (open_tree >= 0 || job_tree_seq[j] != trees_started)) begin
        return 0;
      end
    end else if (b == job_late_beat[j] && cycle + 1 < job_first_cycle[j] + job_late_at[j]) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic release_tag(input int t);
    tag_job[t] = -1;
    tag_free_cycle[t] = cycle;
    busy_count--;
  endtask

  task automatic drop_all();
    for (int t = 0; t < TAGS; t++) begin
      if (tag_job[t] >= 0) begin
        job_state[tag_job[t]] = DROPPED;
        release_tag(t);
      end
    end
    seed_head = seed_tail;
    op_offer_job = -1;
    op_offer_inject = 0;
    seed_offer_job = -1;
    seed_offer_inject = 0;
    inject_op = 0;
    inject_seed = 0;
    open_tree = -1;
    trees_started = trees_activated;
    beats_total = 0;
    results_total = 0;
    op_valid <= 0;
    seed_valid <= 0;
  endtask

  task automatic take_result();
    int t;
    int j;
    t = res_tag;
    j = tag_job[t];
    results_total++;
    last_progress = cycle;
    if (j < 0) begin
      fail($sformatf("result for idle tag %0d: data %h flags %b", t, res_data, res_flags));
      return;
    end
    if (job_next[j] < job_beats[j] && !(job_tree[j] && job_next[j] >= TREE_LIMIT)) begin
      fail($sformatf("result for tag %0d before its last beat (%0d of %0d beats sent)", t, job_next[j], job_beats[j]));
    end
    if (res_data !== job_expect[j] || res_flags !== job_flags[j]) begin
      fail($sformatf("tag %0d (job %0d, %0d beats, %s): result %h flags %b, expected %h flags %b",
                     t, j, job_beats[j], job_tree[j] ? "tree" : "ordered", res_data, res_flags, job_expect[j], job_flags[j]));
    end
    job_state[j] = DONE;
    job_result[j] = 1;
    job_result_cycle[j] = cycle;
    if (job_next[j] >= job_beats[j]) begin
      release_tag(t);
    end
  endtask

  task automatic take_beat();
    int j;
    int b;
    beats_total++;
    op_transfers++;
    last_progress = cycle;
    if (op_offer_inject) begin
      op_offer_inject = 0;
      inject_op = 0;
      inject_op_cycle = cycle;
      return;
    end
    j = op_offer_job;
    b = op_offer_beat;
    op_offer_job = -1;
    if (b == 0) begin
      job_first_cycle[j] = cycle;
      if (job_tree[j]) begin
        trees_started++;
        if (job_beats[j] > 1) begin
          open_tree = j;
        end
      end
    end
    job_next[j] = b + 1;
    if (b + 1 == job_beats[j]) begin
      job_last_cycle[j] = cycle;
      if (open_tree == j) begin
        open_tree = -1;
      end
      if (job_result[j]) begin
        release_tag(job_tag[j]);
      end
    end
  endtask

  task automatic take_seed();
    last_progress = cycle;
    if (seed_offer_inject) begin
      seed_offer_inject = 0;
      inject_seed = 0;
      inject_seed_cycle = cycle;
      return;
    end
    job_seeded[seed_offer_job] = 1;
    job_seed_cycle[seed_offer_job] = cycle;
    seed_offer_job = -1;
    while (seed_head < seed_tail && job_seeded[seed_queue[seed_head]]) begin
      seed_head++;
    end
  endtask

  task automatic activate();
    int j;
    int t;
    if (!activate_on || plan_next >= plan_count || busy_count >= busy_target) begin
      return;
    end
    j = plan_next;
    t = pick_tag(j);
    if (t < 0) begin
      return;
    end
    if (job_rec[j] < 0) begin
      job_expect[j] = synth_expect(j);
    end
    job_tree_seq[j] = -1;
    job_seeded[j] = 0;
    job_next[j] = 0;
    job_result[j] = 0;
    job_seed_cycle[j] = 0;
    job_first_cycle[j] = 0;
    job_last_cycle[j] = 0;
    job_valid_cycle[j] = 0;
    job_result_cycle[j] = 0;
    if (cycle > 1 && tag_free_cycle[t] == cycle) begin
      quick_reuses++;
    end
    job_tag[j] = t;
    tag_job[t] = j;
    busy_count++;
    job_state[j] = ACTIVE;
    if (job_tree[j]) begin
      job_tree_seq[j] = trees_activated;
      trees_activated++;
    end
    seed_queue[seed_tail] = j;
    seed_tail++;
    plan_next++;
  endtask

  function automatic bit seed_due(int j);
    return job_seed_after[j] == 0 || (job_next[j] > 0 && cycle + 1 >= job_first_cycle[j] + job_seed_after[j]);
  endfunction

  // a held seed lets the seeds queued behind it go first
  function automatic int next_seed();
    int q;
    q = seed_head;
    while (q < seed_tail && (job_seeded[seed_queue[q]] || job_seed_hold[seed_queue[q]])) begin
      q++;
    end
    return q < seed_tail && seed_due(seed_queue[q]) ? seed_queue[q] : -1;
  endfunction

  task automatic offer_seed();
    int j;
    if (seed_offer_job >= 0 || seed_offer_inject) begin
      return;
    end
    j = next_seed();
    if (inject_seed) begin
      seed_offer_inject = 1;
      seed_valid <= 1;
      seed_data <= inject_seed_data;
      seed_tag <= inject_seed_tag;
    end else if (j >= 0) begin
      seed_offer_job = j;
      seed_valid <= 1;
      seed_data <= job_seed[j];
      seed_tag <= job_tag[j][6:0];
    end else begin
      seed_valid <= 0;
      seed_tag <= 7'($urandom);
      seed_data <= {$urandom, $urandom};
    end
  endtask

  task automatic offer_beat();
    logic [1023:0] data;
    logic [15:0] mask;
    int j;
    int t;
    if (op_offer_job >= 0 || op_offer_inject) begin
      return;
    end
    if (inject_op) begin
      op_offer_inject = 1;
      for (int i = 0; i < 16; i++) begin
        data[64*i +: 64] = $realtobits(real'(1000 + i));
      end
      op_valid <= 1;
      op_data <= data;
      op_mask <= 16'hffff;
      op_tag <= inject_tag;
      op_mode <= inject_mode;
      op_first <= inject_first;
      op_last <= inject_last;
      return;
    end
    if (op_gap_pct == 0 || $urandom_range(0, 99) >= op_gap_pct) begin
      for (int k = 1; k <= TAGS; k++) begin
        t = (rr_tag + k) % TAGS;
        j = tag_job[t];
        if (j >= 0 && beat_eligible(j)) begin
          rr_tag = t;
          op_offer_job = j;
          op_offer_beat = job_next[j];
          beat_payload(j, job_next[j], data, mask);
          op_valid <= 1;
          op_data <= data;
          op_mask <= mask;
          op_tag <= t[6:0];
          // op_mode counts on first beats only, so later beats carry noise there
          op_mode <= job_next[j] == 0 ? job_tree[j] : 1'($urandom);
          op_first <= job_next[j] == 0;
          op_last <= job_next[j] == job_beats[j] - 1 && !job_no_last[j];
          return;
        end
      end
    end
    op_valid <= 0;
    op_tag <= 7'($urandom);
    op_first <= 1'($urandom);
    op_last <= 1'($urandom);
    op_mode <= 1'($urandom);
  endtask

  // Until the power-up reset has cleared the ports, the design's state is arbitrary
  // in a gate-level simulation, and what the ports show is not counted.
  bit ports_cleared = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    reset_edges = rst_core_n ? 0 : reset_edges + 1;

    if (!rst_core_n && reset_edges > CORE_CLEAR_EDGES) begin
      ports_cleared = 1;
      if (op_valid && op_ready === 1'b1) begin
        fail($sformatf("beat transferred on edge %0d after rst_core_n fell", reset_edges));
      end
      if (seed_valid && seed_ready === 1'b1) begin
        fail($sformatf("seed transferred on edge %0d after rst_core_n fell", reset_edges));
      end
      if (res_ready && res_valid === 1'b1) begin
        fail($sformatf("result transferred on edge %0d after rst_core_n fell", reset_edges));
      end
      if (!in_reset) begin
        drop_all();
        in_reset = 1;
      end
      if (offers_in_reset) begin
        activate();
        offer_seed();
        offer_beat();
      end
    end else if (ports_cleared) begin
      // until the reset reaches the ports the logic runs on, and its transfers count
      if (in_reset && rst_core_n) begin
        in_reset = 0;
        reset_release_cycle = cycle;
      end

      if (res_valid === 1'b1 && tag_job[res_tag] >= 0 && job_valid_cycle[tag_job[res_tag]] == 0) begin
        job_valid_cycle[tag_job[res_tag]] = cycle;
      end
      if (!rst_core_n) begin
        reset_transfers += (res_valid === 1'b1 && res_ready) + (seed_valid && seed_ready === 1'b1)
                           + (op_valid && op_ready === 1'b1);
      end
      if (res_valid === 1'b1 && res_ready) begin
        take_result();
      end
      if (seed_valid && seed_ready === 1'b1) begin
        take_seed();
      end
      if (op_valid && op_ready === 1'b1) begin
        take_beat();
      end

      if (rst_core_n || offers_in_reset) begin
        activate();
        offer_seed();
        offer_beat();
      end
    end

    case (res_policy)
      RES_ALWAYS: res_ready <= 1;
      RES_RANDOM: res_ready <= $urandom_range(0, 99) < res_ready_pct;
      default:    res_ready <= 0;
    endcase
  end

  // main-thread tasks
  task automatic settle();
    @(negedge clk_core);
  endtask

  task automatic cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_job(input int j, input int limit);
    int waited;
    waited = 0;
    while (job_state[j] != DONE && job_state[j] != DROPPED) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("job %0d (tag %0d) had no result after %0d cycles: %0d of %0d beats sent, seeded %b",
                       j, job_tag[j], limit, job_next[j], job_beats[j], job_seeded[j]));
        return;
      end
    end
  endtask

  task automatic wait_all(input int limit);
    int waited;
    waited = 0;
    while (plan_next < plan_count || busy_count > 0) begin
      @(negedge clk_core);
      waited++;
      if (cycle - last_progress > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d jobs waiting to start, %0d tags busy",
                       limit, plan_count - plan_next, busy_count));
        for (int t = 0; t < TAGS; t++) begin
          if (tag_job[t] >= 0) begin
            $display("  tag %0d job %0d: %0d of %0d beats, seeded %b, result %b", t, tag_job[t],
                     job_next[tag_job[t]], job_beats[tag_job[t]], job_seeded[tag_job[t]], job_result[tag_job[t]]);
          end
        end
        return;
      end
    end
  endtask

  task automatic wait_seeded(input int j, input int limit);
    int waited;
    waited = 0;
    while (!job_seeded[j]) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("seed of job %0d not taken after %0d cycles", j, limit));
        return;
      end
    end
  endtask

  task automatic wait_beats(input int j, input int beats, input int limit);
    int waited;
    waited = 0;
    while (job_next[j] < beats) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("job %0d: beat %0d not taken after %0d cycles", j, beats, limit));
        return;
      end
    end
  endtask

  // misuse items
  task automatic inject_beat(input int tag, input bit mode, input bit first, input bit last);
    settle();
    inject_tag = tag[6:0];
    inject_mode = mode;
    inject_first = first;
    inject_last = last;
    inject_op = 1;
    while (inject_op) begin
      @(negedge clk_core);
    end
  endtask

  task automatic inject_seed_item(input int tag);
    settle();
    inject_seed_data = $realtobits(-12345.0);
    inject_seed_tag = tag[6:0];
    inject_seed = 1;
    while (inject_seed) begin
      @(negedge clk_core);
    end
  endtask

  longint inject_op_cycle = 0;
  longint inject_seed_cycle = 0;

  task automatic inject_together(input int beat_tag, input int seed_tag);
    settle();
    inject_tag = beat_tag[6:0];
    inject_mode = 0;
    inject_first = 0;
    inject_last = 1;
    inject_seed_data = $realtobits(-12345.0);
    inject_seed_tag = seed_tag[6:0];
    inject_op = 1;
    inject_seed = 1;
    while (inject_op || inject_seed) begin
      @(negedge clk_core);
    end
  endtask

  // APB master
  int apb_core_waits_max = 0;

  // one process drives the bus, which keeps the simulator's build of the runs small
  bit          apb_request = 0;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_req_rdata;
  logic        apb_req_slverr;
  bit          apb_req_abandoned;

  // ID and CTRL may wait up to 3 cycles when their setup phase falls in the first three pclk cycles after an APB reset
  realtime apb_release_time = 0;
  int      apb_last_waits = 0;

  // a master that keeps running through the APB reset holds its access until the reset reaches pready
  bit      apb_hold_in_reset = 0;

  always @(posedge rst_apb_n) begin
    apb_release_time = $realtime;
  end

  initial begin
    int waits;
    int register_waits;
    int reset_waits;
    forever begin
      wait (apb_request);
      apb_req_abandoned = 0;
      apb_req_rdata = '0;
      apb_req_slverr = 0;
      @(posedge pclk);
      register_waits = $realtime - apb_release_time <= 15.0 ? 3 : 0;
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_req_write;
      apb_paddr <= apb_req_addr;
      apb_pwdata <= apb_req_wdata;
      @(posedge pclk);
      apb_penable <= 1;
      waits = 0;
      reset_waits = 0;
      forever begin
        @(posedge pclk);
        reset_waits = rst_apb_n ? 0 : reset_waits + 1;
        if (apb_psel && apb_penable && apb_pready === 1'b1) begin
          if (reset_waits > APB_CLEAR_EDGES) begin
            fail($sformatf("APB access to %h completed on edge %0d after rst_apb_n fell", apb_req_addr, reset_waits));
          end
          break;
        end
        if (!rst_apb_n && (!apb_hold_in_reset || reset_waits > APB_CLEAR_EDGES)) begin
          apb_req_abandoned = 1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %h: no pready after %0d cycles", apb_req_addr, waits));
          break;
        end
      end
      apb_req_rdata = apb_prdata;
      apb_req_slverr = apb_pslverr;
      apb_psel <= 0;
      apb_penable <= 0;
      apb_pwrite <= 0;
      apb_last_waits = waits;
      if (!apb_req_abandoned && !apb_req_slverr) begin
        if (apb_req_addr[11:2] <= 10'h001 && waits > register_waits) begin
          fail($sformatf("APB access to %h took %0d wait states", apb_req_addr, waits));
        end
        if (apb_req_addr[11:2] > 10'h001 && waits > apb_core_waits_max) begin
          apb_core_waits_max = waits;
        end
      end
      apb_request = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output bit abandoned);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_request = 1;
    wait (!apb_request);
    rdata = apb_req_rdata;
    slverr = apb_req_slverr;
    abandoned = apb_req_abandoned;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic slverr);
    bit abandoned;
    apb_access(0, addr, '0, data, slverr, abandoned);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    bit abandoned;
    apb_access(1, addr, data, unused, slverr, abandoned);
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
    logic slverr;
    apb_write(addr, value, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: write %h to %h gave pslverr %b", what, value, addr, slverr));
    end
  endtask

  task automatic apb_value(input logic [11:0] addr, output logic [31:0] data, input string what);
    logic slverr;
    apb_read(addr, data, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: read %h gave pslverr %b", what, addr, slverr));
    end
  endtask

  // error register after a misuse: exactly the expected bits, and the first one in ERR_TAG
  task automatic expect_error(input logic [5:0] bits, input int code, input int tag, input string what);
    logic [31:0] err;
    logic [31:0] err_tag;
    cycles(8);
    apb_value(ADDR_ERR, err, what);
    apb_value(ADDR_ERR_TAG, err_tag, what);
    if (err !== {26'b0, bits}) begin
      fail($sformatf("%s: ERR %h, expected %h", what, err, bits));
    end
    if (err_tag[31] !== 1'b1 || err_tag[10:8] !== 3'(code) || err_tag[6:0] !== 7'(tag)) begin
      fail($sformatf("%s: ERR_TAG %h, expected valid, code %0d, tag %0d", what, err_tag, code, tag));
    end
  endtask

  task automatic clear_errors(input string what);
    apb_set(ADDR_ERR, 32'h3f, what);
    apb_expect(ADDR_ERR, 32'h0, {what, ", ERR after clearing"});
  endtask

  task automatic expect_counters(input string what);
    apb_expect(ADDR_BEATS, 32'(beats_total), {what, ", BEATS"});
    apb_expect(ADDR_RESULTS, 32'(results_total), {what, ", RESULTS"});
  endtask

  // ready bounds after a CTRL write or a reset
  task automatic expect_ready(input bit level, input real bound_ns, input string what);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge clk_core);
      #0.01;
      if (op_ready === level && seed_ready === level) begin
        $display("%s: op_ready and seed_ready %b after %0.2f ns", what, level, $realtime - start);
        return;
      end
      if ($realtime - start > bound_ns) begin
        fail($sformatf("%s: op_ready %b seed_ready %b after %0.1f ns", what, op_ready, seed_ready, bound_ns));
        return;
      end
    end
  endtask

  task automatic expect_no_transfer(input int span, input string what);
    longint taken_before;
    taken_before = op_transfers;
    repeat (span) begin
      @(posedge clk_core);
      #0.01;
      if (op_ready !== 1'b0 || seed_ready !== 1'b0) begin
        fail($sformatf("%s: op_ready %b seed_ready %b", what, op_ready, seed_ready));
        return;
      end
    end
    if (op_transfers != taken_before) begin
      fail($sformatf("%s: %0d beats taken", what, op_transfers - taken_before));
    end
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1;
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #1.1;
    rst_apb_n = 0;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #0.9;
    rst_apb_n = 1;
  endtask

  task automatic start_up();
    // The reset reaches the logic three edges after its port falls, and what the
    // logic holds before that is arbitrary, so its own checks wait for the release.
    $assertoff(0, dut);
    res_ready = 1;
    #(period_ns * 3.3);
    rst_apb_n = 0;
    rst_core_n = 0;
    // the specification's power-up rule: both resets together for 4 pclk cycles
    repeat (5) @(posedge pclk);
    apb_reset_release();
    core_reset_release();
    expect_ready(1, CONFIG_BOUND_NS, "after start-up");
    $asserton(0, dut);
    settle();
  endtask

  // final checks of every run
  longint figure_cycles_start = 0;

  task automatic finish_run(input bit check_registers);
    wait_all(20000);
    for (int j = 0; j < plan_count; j++) begin
      if (job_state[j] != DONE && job_state[j] != DROPPED) begin
        fail($sformatf("job %0d (tag %0d) never got a result", j, job_tag[j]));
        break;
      end
    end
    cycles(300);
    if (check_registers && errors == 0) begin
      expect_counters("end of run");
      apb_expect(ADDR_ERR, 32'h0, "end of run, ERR after legal traffic");
    end
    $display("tags reused in the cycle after their result: %0d", quick_reuses);
    $display("FIGURE cycles %0d", cycle);
    $display("passthrough: %0d cycles checked", passthrough_checked);
    if (passthrough_checked < cycle - 4) begin
      fail("pass-through checker did not run");
    end
    if (errors == 0 && monitor_errors == 0 && passthrough_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d, monitor %0d, pass-through %0d", errors, monitor_errors, passthrough_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  longint watchdog_cycles = 400000;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // throughput windows
  function automatic string ratio(longint beats, longint span);
    return $sformatf("%0.4f", span > 0 ? real'(beats) / real'(span) : 0.0);
  endfunction

  // sizes of the runs, kept in variables so that the simulator's build keeps these loops as loops
  int tree_rounds = 20;
  int warm_rounds = 8;
  int longest_short_tree = 9;
  int burst_trees = 30;
  int longest_lone = 3;
  int lap_sweep_first = 64;
  int lap_sweep_last = 86;
  int dequeue_sweep_last = 12;
  int park_sweep_first = 62;
  int park_sweep_last = 90;
  int seeded_jobs = 48;
  int fill_jobs = 40;
  int reused_entry_jobs = 136;
  int random_trees = 30;
  int mixed_jobs = 160;
  int sweep_tags = TAGS;
  int reset_offset_last = 570;

  // runs
  task automatic run_special();
    int first;
    int count;
    int j;
    load_cases("special", first, count);
    busy_target = 24;
    op_gap_pct = 20;
    res_policy = RES_RANDOM;
    res_ready_pct = 70;
    for (int r = first; r < first + count; r++) begin
      j = plan_record(r);
      job_first_delay[j] = (r % 3 == 0) ? -1 : 1 + (r % 5);
      commit_job(j);
    end
    wait_all(5000);

    // exact cancellation at every lane, and in every pair of a tree
    for (int lane = 0; lane < 16; lane++) begin
      j = plan_synth(1, 0, 4, 0);
      job_pattern[j] = 16 * $urandom_range(0, 600) + lane;
      commit_job(j);
    end
    for (int k = 0; k < 6; k++) begin
      j = plan_synth(1 + k, 1, 5, 0);
      commit_job(j);
    end
    wait_all(5000);
    settle();
    res_policy = RES_ALWAYS;
    op_gap_pct = 0;
  endtask

  task automatic run_workload();
    int first;
    int count;
    int mixed_first;
    int mixed_count;
    int j;
    int jobs;
    longint start_cycle;
    longint start_beats;
    longint end_cycle;
    longint end_beats;
    int fewest;

    load_cases("workload", first, count);
    load_cases("mixed", mixed_first, mixed_count);
    if (count == 0) begin
      return;
    end

    // ordered, round robin, 96 tags busy
    busy_target = 96;
    jobs = 4 * count;
    for (int k = 0; k < jobs; k++) begin
      j = plan_record(first + k % count);
      commit_job(j);
    end
    while (busy_count < busy_target) begin
      settle();
    end
    cycles(300);
    start_cycle = cycle;
    start_beats = op_transfers;
    fewest = busy_count;
    while (plan_next < plan_count) begin
      settle();
      if (busy_count < fewest) begin
        fewest = busy_count;
      end
    end
    end_cycle = cycle;
    end_beats = op_transfers;
    $display("ordered window: cycles %0d to %0d, %0d beats, at least %0d reductions in flight",
             start_cycle, end_cycle, end_beats - start_beats, fewest);
    if (fewest < 72) begin
      fail($sformatf("ordered window fell to %0d reductions in flight", fewest));
    end
    $display("FIGURE ordered_beats_per_cycle %s", ratio(end_beats - start_beats, end_cycle - start_cycle));
    wait_all(5000);

    // ordered and tree mixed
    for (int r = mixed_first; r < mixed_first + mixed_count; r++) begin
      j = plan_record(r);
      commit_job(j);
    end
    for (int k = 0; k < mixed_jobs; k++) begin
      j = plan_synth($urandom_range(2, 12), k % 4 == 1, k % 3 == 0 ? 1 : 0, 0);
      commit_job(j);
    end
    wait_all(5000);
  endtask

  task automatic expect_tree_long_error(input int tag);
    logic [31:0] err;
    logic [31:0] err_tag;
    apb_value(ADDR_ERR, err, "overlong tree");
    apb_value(ADDR_ERR_TAG, err_tag, "overlong tree");
    if (err !== 32'h20) begin
      fail($sformatf("overlong tree: ERR %h, expected TREE_LONG alone (20)", err));
    end
    if (err_tag[31] !== 1'b1 || err_tag[10:8] !== 3'd5 || err_tag[6:0] !== 7'(tag)) begin
      fail($sformatf("overlong tree: ERR_TAG %h, expected valid, code 5, tag %0d", err_tag, tag));
    end
  endtask

  real tree_figure = -1.0;

  task automatic tree_measure(input longint beats, input longint span, input string what);
    real value;
    value = span > 0 ? real'(beats) / real'(span) : 0.0;
    $display("%s: %0d beats in %0d cycles (%0.4f)", what, beats, span, value);
    if (tree_figure < 0.0 || value < tree_figure) begin
      tree_figure = value;
    end
  endtask

  task automatic run_tree_long();
    int first;
    int count;
    int j;
    int limit;
    longint start_cycle;
    longint start_beats;
    logic [31:0] err;

    load_cases("tree_long", first, count);
    busy_target = 1;
    for (int r = first; r < first + count; r++) begin
      j = plan_record(r);
      commit_job(j);
      limit = job_beats[j] > TREE_LIMIT ? TREE_LIMIT : job_beats[j];
      if (limit > 1024) begin
        wait_beats(j, 512, 10000);
        start_cycle = cycle;
        start_beats = job_next[j];
        wait_beats(j, limit, 4 * limit);
        tree_measure(job_next[j] - start_beats, cycle - start_cycle,
                     $sformatf("tree of %0d beats", job_beats[j]));
      end
      wait_job(j, 4 * job_beats[j] + 2000);
      wait_all(5000);
      apb_value(ADDR_ERR, err, "tree_long");
      if (job_beats[j] > TREE_LIMIT) begin
        expect_tree_long_error(job_tag[j]);
        clear_errors("after the overlong tree");
      end else if (err !== 32'h0) begin
        fail($sformatf("tree of %0d beats: ERR %h, expected 0", job_beats[j], err));
      end
    end
    $display("FIGURE tree_beats_per_cycle %0.4f", tree_figure);
  endtask

  task automatic run_tree_short();
    int first;
    int count;
    int j;
    int late_tree_beats [5] = '{3, 5, 7, 13, 27};
    int store_tree_beats [8] = '{7, 15, 11, 13, 3, 23, 5, 31};
    int last_job;
    longint start_cycle;
    longint start_beats;

    load_cases("tree_short", first, count);

    // file trees back to back, with as many results pending as tags allow
    busy_target = TAGS;
    for (int r = first; r < first + count; r++) begin
      j = plan_record(r);
      commit_job(j);
    end
    wait_all(5000);

    // short trees of one length back to back
    for (int n = 1; n <= 2; n++) begin
      for (int k = 0; k < burst_trees; k++) begin
        j = plan_synth(n, 1, k % 7 == 3 ? 3 : 0, 0);
        commit_job(j);
      end
    end
    wait_all(5000);

    // random lengths back to back
    for (int k = 0; k < random_trees; k++) begin
      j = plan_synth($urandom_range(1, 40), 1, k % 5 == 2 ? 1 : 0, 0);
      commit_job(j);
    end
    wait_all(5000);

    // lengths with many set bits back to back, so that the leftover store fills deep
    for (int k = 0; k < 80; k++) begin
      j = plan_synth(store_tree_beats[k % 8], 1, k % 6 == 4 ? 1 : 0, 0);
      commit_job(j);
    end
    wait_all(8000);

    // the last beat hundreds of cycles late, so that the upper leftovers wait in their levels,
    // with ordered reductions running beside each tree
    for (int k = 0; k < 5; k++) begin
      j = plan_synth(late_tree_beats[k], 1, 0, 0);
      job_late_beat[j] = late_tree_beats[k] - 1;
      job_late_at[j] = 300 + 40 * k;
      commit_job(j);
      for (int o = 0; o < 8; o++) begin
        j = plan_synth(4, 0, o % 3 == 1 ? 1 : 0, 0);
        commit_job(j);
      end
    end
    wait_all(8000);

    // 1 to 9 beats, cycling, measured once the beat buffer has filled
    for (int round = 0; round < tree_rounds; round++) begin
      for (int n = 1; n <= longest_short_tree; n++) begin
        j = plan_synth(n, 1, (round + n) % 4 == 0 ? 1 : 0, 0);
        commit_job(j);
        if (round == warm_rounds && n == 1) begin
          first = j;
        end
        last_job = j;
      end
    end
    while (job_next[first] == 0) begin
      settle();
    end
    start_cycle = job_first_cycle[first];
    start_beats = op_transfers - 1;
    while (job_next[last_job] < job_beats[last_job]) begin
      settle();
    end
    tree_measure(op_transfers - start_beats, job_last_cycle[last_job] - start_cycle + 1,
                 "trees of 1 to 9 beats back to back");
    wait_all(5000);
    $display("FIGURE tree_beats_per_cycle %0.4f", tree_figure);
  endtask

  // one reduction alone in the block
  task automatic lone(input int j, input int limit);
    commit_job(j);
    wait_job(j, limit);
    wait_all(1000);
    cycles(4);
  endtask

  task automatic run_lone();
    int first;
    int count;
    int j;
    int excess;
    int worst;
    longint span;
    longint short_span;
    int short_beats;
    longint long_span;
    int long_beats;

    load_cases("lone", first, count);
    busy_target = 1;

    // latency with the seed present and beats back to back
    worst = -1000;
    short_beats = 0;
    long_beats = 0;
    for (int r = first; r < first + count; r++) begin
      j = plan_record(r);
      job_first_delay[j] = 6;
      lone(j, 2000);
      if (job_tree[j] || job_valid_cycle[j] == 0) begin
        continue;
      end
      span = job_valid_cycle[j] - job_first_cycle[j];
      excess = int'(span) - 72 * job_beats[j];
      $display("lone %0d-beat reduction: res_valid %0d cycles after its first beat (excess %0d)",
               job_beats[j], span, excess);
      if (job_beats[j] <= 3 && excess > worst) begin
        worst = excess;
      end
      if (job_beats[j] >= 2 && (short_beats == 0 || job_beats[j] < short_beats)) begin
        short_beats = job_beats[j];
        short_span = span;
      end
      if (job_beats[j] > long_beats) begin
        long_beats = job_beats[j];
        long_span = span;
      end
    end
    for (int n = 1; n <= 3; n++) begin
      j = plan_synth(n, 0, 0, 0);
      job_first_delay[j] = 3;
      lone(j, 2000);
      excess = int'(job_valid_cycle[j] - job_first_cycle[j]) - 72 * n;
      if (excess > worst) begin
        worst = excess;
      end
    end

    // the seed may come in the cycle of the first beat, under the same bound
    for (int n = 1; n <= 3; n++) begin
      j = plan_synth(n, 0, 0, 0);
      job_first_delay[j] = -1;
      lone(j, 2000);
      if (job_seed_cycle[j] != job_first_cycle[j]) begin
        fail("lone: the seed and the first beat were not transferred in one cycle");
      end
      excess = int'(job_valid_cycle[j] - job_first_cycle[j]) - 72 * n;
      $display("lone %0d-beat reduction, seed with the first beat: res_valid %0d cycles after it (excess %0d)",
               n, job_valid_cycle[j] - job_first_cycle[j], excess);
      if (excess > worst) begin
        worst = excess;
      end
    end
    if (long_beats > short_beats && short_beats > 0) begin
      $display("FIGURE lone_cycles_per_beat %0.2f", real'(long_span - short_span) / real'(long_beats - short_beats));
    end else begin
      fail("lone cases lack two ordered reductions of different lengths");
    end
    $display("FIGURE lone_latency_excess_cycles %0d", worst);

    // one beat late around the lap, 2- and 3-beat reductions
    for (int late = lap_sweep_first; late <= lap_sweep_last; late++) begin
      j = plan_synth(2, 0, 0, 0);
      job_late_beat[j] = 1;
      job_late_at[j] = late;
      lone(j, 2000);
      j = plan_synth(3, 0, 0, 0);
      job_late_beat[j] = 1;
      job_late_at[j] = late;
      lone(j, 2000);
      j = plan_synth(3, 0, 1, 0);
      job_late_beat[j] = 2;
      job_late_at[j] = 72 + late;
      lone(j, 2000);
    end

    // seed and first beat in consecutive cycles, and together
    for (int k = 0; k < 4; k++) begin
      j = plan_synth(1 + k % 3, 0, 0, 0);
      job_first_delay[j] = (k % 2 == 0) ? 1 : -1;
      lone(j, 2000);
    end

    // 73 and 74 reductions round robin
    for (int group = 73; group <= 74; group++) begin
      busy_target = group;
      for (int k = 0; k < group; k++) begin
        j = plan_synth(8, 0, k % 3 == 0 ? 1 : 0, 0);
        commit_job(j);
      end
      wait_all(5000);
    end
    busy_target = 1;
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    int j;
    logic [31:0] parks;

    load_cases("workload", first, count);
    if (count == 0) begin
      return;
    end
    busy_target = 80;
    for (int k = 0; k < 3 * count; k++) begin
      j = plan_record(first + k % count);
      commit_job(j);
    end
    while (busy_count < busy_target) begin
      settle();
    end
    cycles(400);
    res_policy = RES_LOW;
    cycles(40);
    res_policy = RES_ALWAYS;
    cycles(600);
    res_policy = RES_LOW;
    cycles(400);
    res_policy = RES_ALWAYS;
    cycles(800);
    res_policy = RES_RANDOM;
    res_ready_pct = 40;
    wait_all(5000);
    settle();
    res_policy = RES_ALWAYS;

    // every tag busy, results held
    busy_target = TAGS;
    for (int k = 0; k < 2 * TAGS; k++) begin
      j = plan_synth(2 + k % 4, 0, k % 3 == 0 ? 1 : 0, 0);
      commit_job(j);
    end
    while (busy_count < busy_target) begin
      settle();
    end
    res_policy = RES_LOW;
    cycles(300);
    res_policy = RES_ALWAYS;
    wait_all(5000);
    apb_value(ADDR_PARKS, parks, "backpressure");
    $display("PARKS %0d after the back-pressure phases", parks);
    if (parks == 0) begin
      fail("PARKS is 0 after results were held back");
    end
  endtask

  task automatic run_seed();
    int j;
    int delays [4] = '{-1, 1, 2, 100};

    busy_target = 1;

    // seeds 100, 2 and 1 cycles ahead of the first beat, and together with it
    foreach (delays[k]) begin
      for (int n = 1; n <= longest_lone; n++) begin
        j = plan_synth(n, 0, 0, 0);
        job_first_delay[j] = delays[k];
        lone(j, 2000);
        j = plan_synth(n, 1, 0, 0);
        job_first_delay[j] = delays[k];
        lone(j, 2000);
      end
    end
    busy_target = 24;
    for (int k = 0; k < seeded_jobs; k++) begin
      j = plan_synth(4 + k % 5, 0, k % 2, 0);
      job_first_delay[j] = delays[k % 4];
      commit_job(j);
    end
    wait_all(5000);

    // seed 1, 5 and 20 cycles after the first beat, which the beat buffer holds meanwhile
    for (int k = 0; k < 6; k++) begin
      j = plan_synth(1 + k % 3, k >= 3, 0, 0);
      job_seed_after[j] = k % 3 == 0 ? 1 : (k % 3 == 1 ? 5 : 20);
      lone(j, 2000);
      if (job_seed_cycle[j] <= job_first_cycle[j]) begin
        fail("bench sent the seed no later than the first beat");
      end
    end

    // next beat around the previous beat's dequeue and around the park
    busy_target = 1;
    for (int late = 1; late <= dequeue_sweep_last; late++) begin
      j = plan_synth(2, 0, 0, 0);
      job_late_beat[j] = 1;
      job_late_at[j] = late;
      lone(j, 2000);
      j = plan_synth(3, 0, 0, 0);
      job_late_beat[j] = 2;
      job_late_at[j] = late + 1;
      lone(j, 2000);
    end
    for (int late = park_sweep_first; late <= park_sweep_last; late += 2) begin
      j = plan_synth(3, 0, 0, 0);
      job_late_beat[j] = 2;
      job_late_at[j] = late;
      lone(j, 2000);
    end

    // more than 128 beats through the buffer, then lone 1-beat reductions into reused entries
    busy_target = 40;
    for (int k = 0; k < fill_jobs; k++) begin
      j = plan_synth(6, 0, 0, 0);
      commit_job(j);
    end
    wait_all(5000);
    busy_target = 1;
    for (int k = 0; k < reused_entry_jobs; k++) begin
      j = plan_synth(1, k % 5 == 0, k % 3 == 0 ? 1 : 0, 0);
      job_first_delay[j] = 1;
      lone(j, 2000);
    end
  endtask

  task automatic core_traffic(input int jobs, input int target);
    int j;
    busy_target = target;
    for (int k = 0; k < jobs; k++) begin
      j = plan_synth(3 + k % 6, k % 11 == 5, k % 3 == 0 ? 1 : 0, 0);
      commit_job(j);
    end
  endtask

  task automatic tree_traffic(input int jobs);
    int j;
    busy_target = TAGS;
    for (int k = 0; k < jobs; k++) begin
      j = plan_synth(k < 40 ? 3 + 2 * (k % 2) : 1 + k % 9, 1, k % 4 == 3 ? 1 : 0, 0);
      commit_job(j);
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic slverr;
    bit abandoned;
    int j;
    longint release_cycle;

    // core reset in mid-traffic, new items offered during it and held through the release
    default_first_delay = -1;
    res_policy = RES_RANDOM;
    res_ready_pct = 80;
    core_traffic(300, 96);
    cycles(700);
    offers_in_reset = 1;
    core_reset_assert();
    settle();
    res_policy = RES_ALWAYS;
    cycles(5);
    core_reset_release();
    expect_ready(1, CONFIG_BOUND_NS, "core reset with offers held");
    wait_all(5000);

    // core reset in mid-traffic, items offered in the first cycle after the release
    core_traffic(200, 40);
    cycles(650);
    offers_in_reset = 0;
    core_reset_assert();
    cycles(6);
    core_reset_release();
    @(posedge clk_core);
    #0.01;
    if (op_valid !== 1'b1 || seed_valid !== 1'b1) begin
      fail("bench did not offer a beat and a seed in the first cycle after the core reset");
    end
    expect_ready(1, CONFIG_BOUND_NS, "core reset, offers after release");
    wait_all(5000);
    expect_counters("after core resets");

    // core resets among back-to-back trees at several points, then trees again on the same tags
    for (int offset = 250; offset <= reset_offset_last; offset += 80) begin
      tree_traffic(60);
      cycles(offset);
      core_reset_assert();
      cycles(5);
      core_reset_release();
    end
    tree_traffic(60);
    wait_all(5000);

    // core reset while a core register read waits for its answer
    core_traffic(40, 20);
    cycles(200);
    fork
      apb_access(0, ADDR_RESULTS, '0, data, slverr, abandoned);
      begin
        repeat (2) @(posedge pclk);
        core_reset_assert();
      end
    join
    $display("RESULTS read cut by a core reset: %h pslverr %b", data, slverr);
    if (slverr === 1'b1 && data !== 32'h0) begin
      fail($sformatf("RESULTS read cut by a core reset gave %h with pslverr", data));
    end
    cycles(6);
    core_reset_release();
    wait_all(5000);

    // APB accesses while the core is in reset
    core_traffic(40, 20);
    cycles(300);
    core_reset_assert();
    repeat (3) @(posedge pclk);
    apb_read(ADDR_ERR, data, slverr);
    if (slverr !== 1'b1 || data !== 32'h0) begin
      fail($sformatf("ERR read in core reset gave %h pslverr %b, expected 0 with pslverr", data, slverr));
    end
    apb_read(ADDR_BEATS, data, slverr);
    if (slverr !== 1'b1 || data !== 32'h0) begin
      fail($sformatf("BEATS read in core reset gave %h pslverr %b, expected 0 with pslverr", data, slverr));
    end
    apb_write(ADDR_ERR, 32'h3f, slverr);
    if (slverr !== 1'b1) begin
      fail("ERR write in core reset ended without pslverr");
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID in core reset");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL in core reset");
    core_reset_release();
    expect_ready(1, CONFIG_BOUND_NS, "after the APB accesses in core reset");
    wait_all(5000);

    // the core follows CTRL written before its own reset
    apb_set(ADDR_CTRL, 32'h0, "CTRL disable");
    expect_ready(0, CTRL_BOUND_NS, "CTRL disable");
    core_reset_assert();
    cycles(6);
    core_reset_release();
    core_traffic(6, 6);
    expect_no_transfer(300, "ENABLE 0 copied after the core reset");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after the core reset");
    apb_set(ADDR_CTRL, 32'h1, "CTRL enable");
    expect_ready(1, CTRL_BOUND_NS, "CTRL enable after the core reset");
    wait_all(5000);
    release_cycle = reset_release_cycle;
    $display("core reset released at cycle %0d", release_cycle);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic slverr;
    bit abandoned;
    longint taken_before;

    // APB reset in mid-traffic, across an access in progress
    core_traffic(300, 48);
    cycles(600);
    taken_before = op_transfers;
    fork
      apb_access(0, ADDR_BEATS, '0, data, slverr, abandoned);
      begin
        repeat (2) @(posedge pclk);
        apb_reset_assert();
      end
    join
    if (!abandoned) begin
      $display("BEATS read completed before the APB reset");
    end
    repeat (3) @(posedge pclk);
    apb_reset_release();
    apb_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after the APB reset");
    $display("ID read in the first pclk cycle after the APB reset: %0d wait states", apb_last_waits);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
    apb_value(ADDR_BEATS, data, "BEATS after the APB reset");
    if (data < 32'(taken_before)) begin
      fail($sformatf("BEATS %0d after the APB reset, %0d beats taken before it", data, taken_before));
    end
    cycles(200);
    if (op_transfers - taken_before < 100) begin
      fail($sformatf("only %0d beats taken around the APB reset", op_transfers - taken_before));
    end
    wait_all(5000);
    expect_counters("after the APB reset");

    // the core keeps its copy of CTRL through an APB reset
    apb_set(ADDR_CTRL, 32'h0, "CTRL disable");
    expect_ready(0, CTRL_BOUND_NS, "CTRL disable");
    apb_reset_assert();
    repeat (3) @(posedge pclk);
    apb_reset_release();
    apb_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
    core_traffic(6, 6);
    expect_no_transfer(300, "core copy of CTRL after the APB reset");
    apb_set(ADDR_CTRL, 32'h1, "CTRL enable");
    expect_ready(1, CTRL_BOUND_NS, "CTRL enable");
    wait_all(5000);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic slverr;
    logic [31:0] parks;
    logic [11:0] unmapped [5] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    int j;

    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(12'h003, ID_VALUE, "ID, low address bits set");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL reset value");
    apb_expect(ADDR_ERR, 32'h0, "ERR reset value");
    apb_expect(ADDR_ERR_TAG, 32'h0, "ERR_TAG reset value");
    apb_expect(ADDR_BEATS, 32'h0, "BEATS reset value");
    apb_expect(ADDR_RESULTS, 32'h0, "RESULTS reset value");
    apb_expect(ADDR_PARKS, 32'h0, "PARKS reset value");

    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, slverr);
      if (slverr !== 1'b1 || data !== 32'h0) begin
        fail($sformatf("unmapped read %h gave %h pslverr %b", unmapped[k], data, slverr));
      end
      apb_write(unmapped[k], 32'h0, slverr);
      if (slverr !== 1'b1) begin
        fail($sformatf("unmapped write %h gave pslverr %b", unmapped[k], slverr));
      end
    end
    apb_write(ADDR_ID, 32'h0, slverr);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");

    // ENABLE off holds both ports, on lets traffic go
    core_traffic(30, 12);
    cycles(200);
    apb_set(ADDR_CTRL, 32'h0, "CTRL disable");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL read back");
    expect_ready(0, CTRL_BOUND_NS, "CTRL disable");
    expect_no_transfer(400, "ENABLE 0");
    apb_set(ADDR_CTRL, 32'h1, "CTRL enable");
    expect_ready(1, CTRL_BOUND_NS, "CTRL enable");
    wait_all(5000);
    cycles(50);
    expect_counters("after traffic");

    // counters with lone reductions
    busy_target = 1;
    for (int n = 1; n <= 4; n++) begin
      j = plan_synth(n, n == 3, 0, 0);
      lone(j, 2000);
      expect_counters($sformatf("after a lone %0d-beat reduction", n));
    end

    // 74 reductions round robin must park
    busy_target = 74;
    for (int k = 0; k < 74; k++) begin
      j = plan_synth(6, 0, 0, 0);
      commit_job(j);
    end
    wait_all(5000);
    cycles(50);
    expect_counters("after 74 reductions round robin");
    apb_value(ADDR_PARKS, parks, "PARKS");
    $display("PARKS %0d after 74 reductions round robin", parks);
    if (parks == 0) begin
      fail("PARKS is 0 after 74 reductions round robin");
    end
    apb_expect(ADDR_PARKS, parks, "PARKS while idle");
    apb_write(ADDR_BEATS, 32'h0, slverr);
    expect_counters("after a write to BEATS");
    $display("core register accesses took at most %0d wait states", apb_core_waits_max);
  endtask

  task automatic background(input int jobs);
    int j;
    for (int k = 0; k < jobs; k++) begin
      j = plan_synth(2 + k % 5, 0, k % 2, 0);
      commit_job(j);
    end
  endtask

  task automatic run_misuse();
    int j;
    int first_sweep_job;
    int tree_job;
    logic [31:0] data;
    logic [31:0] err_tag;
    longint beats_before;

    // legal traffic on tags 0 to 63 between the cases
    tag_hi = 63;
    busy_target = 12;
    background(16);
    cycles(100);
    clear_errors("misuse start");

    // SEED_BUSY: seed only, open, closed with its result pending
    background(6);
    j = plan_synth(3, 0, 0, 0);
    job_fixed_tag[j] = 100;
    job_hold[j] = 1;
    commit_job(j);
    wait_seeded(j, 2000);
    inject_seed_item(100);
    expect_error(6'b000001, 0, 100, "SEED_BUSY, tag with only a seed");
    clear_errors("SEED_BUSY");
    job_hold[j] = 0;
    wait_beats(j, 1, 2000);
    job_hold[j] = 1;
    inject_seed_item(100);
    expect_error(6'b000001, 0, 100, "SEED_BUSY, open tag");
    clear_errors("SEED_BUSY");
    settle();
    res_policy = RES_LOW;
    job_hold[j] = 0;
    wait_beats(j, 3, 2000);
    inject_seed_item(100);
    expect_error(6'b000001, 0, 100, "SEED_BUSY, result pending");
    clear_errors("SEED_BUSY");

    // FIRST_BUSY and AFTER_LAST while the result is still held back
    inject_beat(100, 0, 1, 1);
    expect_error(6'b000010, 1, 100, "FIRST_BUSY, result pending");
    clear_errors("FIRST_BUSY");
    inject_beat(100, 0, 0, 1);
    expect_error(6'b001000, 3, 100, "AFTER_LAST");
    clear_errors("AFTER_LAST");
    settle();
    res_policy = RES_ALWAYS;
    wait_job(j, 2000);

    background(6);
    j = plan_synth(4, 0, 1, 0);
    job_fixed_tag[j] = 101;
    commit_job(j);
    wait_beats(j, 1, 2000);
    job_hold[j] = 1;
    inject_beat(101, 0, 1, 0);
    expect_error(6'b000010, 1, 101, "FIRST_BUSY, open tag");
    clear_errors("FIRST_BUSY");
    job_hold[j] = 0;
    wait_job(j, 2000);

    // NO_FIRST: idle tag, tag with only a seed
    inject_beat(110, 0, 0, 0);
    expect_error(6'b000100, 2, 110, "NO_FIRST, idle tag");
    clear_errors("NO_FIRST");
    background(6);
    j = plan_synth(2, 0, 0, 0);
    job_fixed_tag[j] = 102;
    job_hold[j] = 1;
    commit_job(j);
    wait_seeded(j, 2000);
    inject_beat(102, 0, 0, 1);
    expect_error(6'b000100, 2, 102, "NO_FIRST, tag with only a seed");
    clear_errors("NO_FIRST");
    job_hold[j] = 0;
    wait_job(j, 2000);

    // TREE_OPEN, then the dropped tree's later beat falls under NO_FIRST
    background(6);
    tree_job = plan_synth(5, 1, 0, 0);
    job_fixed_tag[tree_job] = 104;
    commit_job(tree_job);
    wait_beats(tree_job, 1, 2000);
    job_hold[tree_job] = 1;
    inject_beat(111, 1, 1, 0);
    inject_beat(111, 1, 0, 1);
    expect_error(6'b010100, 4, 111, "TREE_OPEN");
    clear_errors("TREE_OPEN");
    job_hold[tree_job] = 0;
    wait_job(tree_job, 2000);

    // W1C and the first capture
    inject_beat(112, 0, 0, 1);
    background(6);
    j = plan_synth(2, 0, 0, 0);
    job_fixed_tag[j] = 103;
    job_hold[j] = 1;
    commit_job(j);
    wait_seeded(j, 2000);
    inject_seed_item(103);
    expect_error(6'b000101, 2, 112, "NO_FIRST then SEED_BUSY");
    apb_set(ADDR_ERR, 32'h1, "W1C of SEED_BUSY");
    expect_error(6'b000100, 2, 112, "after clearing SEED_BUSY alone");
    apb_set(ADDR_ERR, 32'h0, "write of zeros to ERR");
    expect_error(6'b000100, 2, 112, "after writing zeros");
    apb_set(ADDR_ERR, 32'h4, "W1C of NO_FIRST");
    apb_expect(ADDR_ERR, 32'h0, "ERR after clearing every bit");
    job_hold[j] = 0;
    wait_job(j, 2000);
    inject_beat(113, 0, 0, 1);
    expect_error(6'b000100, 2, 113, "new capture after clearing");
    clear_errors("new capture");

    // two misuses in one cycle: both bits, and either one in ERR_TAG
    background(6);
    j = plan_synth(2, 0, 0, 0);
    job_fixed_tag[j] = 106;
    job_hold[j] = 1;
    commit_job(j);
    wait_seeded(j, 2000);
    inject_together(114, 106);
    cycles(8);
    apb_value(ADDR_ERR, data, "misuses in one cycle");
    apb_value(ADDR_ERR_TAG, err_tag, "misuses in one cycle");
    $display("misuses at cycles %0d (beat) and %0d (seed): ERR %h ERR_TAG %h",
             inject_op_cycle, inject_seed_cycle, data, err_tag);
    if (data !== 32'h5) begin
      fail($sformatf("misuses in one cycle: ERR %h, expected 05", data));
    end
    if (err_tag[31] !== 1'b1
        || !((err_tag[10:0] === {3'd2, 1'b0, 7'd114} && inject_op_cycle <= inject_seed_cycle)
             || (err_tag[10:0] === {3'd0, 1'b0, 7'd106} && inject_seed_cycle <= inject_op_cycle))) begin
      fail($sformatf("misuses in one cycle: ERR_TAG %h", err_tag));
    end
    clear_errors("misuses in one cycle");
    job_hold[j] = 0;
    wait_job(j, 2000);

    // every tag: NO_FIRST while idle
    settle();
    wait_all(5000);
    tag_hi = TAGS - 1;
    for (int t = 0; t < sweep_tags; t++) begin
      inject_beat(t, 0, 0, t % 2);
    end
    expect_error(6'b000100, 2, 0, "NO_FIRST on every tag");
    clear_errors("NO_FIRST on every tag");

    // every tag: SEED_BUSY, AFTER_LAST and FIRST_BUSY while its result is held
    settle();
    res_policy = RES_LOW;
    busy_target = TAGS;
    first_sweep_job = plan_count;
    for (int t = 0; t < sweep_tags; t++) begin
      j = plan_synth(1, 0, 0, 0);
      job_fixed_tag[j] = t;
      commit_job(j);
    end
    for (int k = first_sweep_job; k < plan_count; k++) begin
      wait_beats(k, 1, 4000);
    end
    for (int t = 0; t < sweep_tags; t++) begin
      inject_seed_item(t);
      inject_beat(t, 0, 0, 1);
      inject_beat(t, t % 2, 1, 1);
    end
    expect_error(6'b001011, 0, 0, "misuse on every busy tag");
    $display("misuse on every tag checked at cycle %0d: %0d tags", cycle, sweep_tags);
    clear_errors("misuse on every busy tag");
    settle();
    res_policy = RES_ALWAYS;
    wait_all(5000);

    // TREE_LONG: 4,098 beats, the sum of the first 4,096 is the result
    settle();
    busy_target = 1;
    wait_all(5000);
    j = plan_synth(TREE_LIMIT + 2, 1, 0, 1);
    job_fixed_tag[j] = 105;
    beats_before = beats_total;
    commit_job(j);
    wait_job(j, 4 * TREE_LIMIT + 2000);
    wait_all(5000);
    expect_error(6'b100000, 5, 105, "TREE_LONG");
    clear_errors("TREE_LONG");
    if (beats_total - beats_before != TREE_LIMIT + 2) begin
      fail("bench lost beats of the overlong tree");
    end

    // an overlong tree whose result leaves before its beat with op_last, which then finds the tag idle
    j = plan_synth(TREE_LIMIT, 1, 0, 1);
    job_fixed_tag[j] = 69;
    job_no_last[j] = 1;
    commit_job(j);
    wait_job(j, 4 * TREE_LIMIT + 2000);
    wait_all(5000);
    apb_expect(ADDR_ERR, 32'h0, "4,096 beats without op_last");
    inject_beat(69, 0, 0, 1);
    expect_error(6'b000100, 2, 69, "NO_FIRST, op_last after the overlong tree's result");
    clear_errors("NO_FIRST after the overlong tree");
    j = plan_synth(2, 0, 0, 0);
    job_fixed_tag[j] = 69;
    commit_job(j);
    wait_job(j, 2000);
    expect_counters("after misuse, dropped beats included");
    apb_value(ADDR_ERR_TAG, err_tag, "ERR_TAG at the end");
    $display("ERR_TAG %h after clearing", err_tag);
  endtask

  // ordered work beside a saturated tree stream, with the bound from the first beat's transfer to res_valid
  int starve_bound = 146;
  int starve_stream_cycles = 2000;
  int starve_warm_cycles = 600;

  task automatic plan_trees_ahead(input int ahead);
    int j;
    while (plan_count - plan_next < ahead) begin
      j = plan_synth(1, 1, 0, 0);
      commit_job(j);
    end
  endtask

  task automatic run_starve();
    int ordered;
    longint start_cycle;
    longint start_beats;
    longint accepted;
    longint stream_end;
    longint waited;

    // one-beat trees on tags 1 to 127, offered back to back
    tag_lo = 1;
    busy_target = TAGS;
    repeat (starve_warm_cycles) begin
      plan_trees_ahead(4);
      settle();
    end
    start_cycle = cycle;
    start_beats = op_transfers;

    ordered = plan_synth(1, 0, 0, 0);
    job_fixed_tag[ordered] = 0;
    commit_job(ordered);
    while (!job_seeded[ordered] || job_next[ordered] == 0) begin
      plan_trees_ahead(4);
      settle();
      if (cycle - start_cycle > starve_stream_cycles) begin
        fail($sformatf("ordered reduction on tag 0 not accepted within %0d cycles (seeded %b, beats %0d)",
                       starve_stream_cycles, job_seeded[ordered], job_next[ordered]));
        break;
      end
    end
    accepted = job_first_cycle[ordered];
    $display("starve: ordered seed at cycle %0d, beat at cycle %0d", job_seed_cycle[ordered], job_first_cycle[ordered]);
    if (job_seed_cycle[ordered] >= accepted) begin
      fail("bench sent the ordered seed no earlier than its beat");
    end

    // the tree stream goes on well past the bound
    stream_end = accepted + (starve_stream_cycles > 2 * starve_bound ? starve_stream_cycles : 2 * starve_bound);
    while (cycle < stream_end) begin
      plan_trees_ahead(4);
      settle();
    end
    tree_measure(op_transfers - start_beats - (job_next[ordered] > 0 ? 1 : 0), cycle - start_cycle,
                 "starve: one-beat trees beside the ordered reduction");
    if (tree_figure < 0.49) begin
      fail($sformatf("starve: the tree stream ran at %0.4f beat per cycle, so it did not fill the ring", tree_figure));
    end

    if (job_valid_cycle[ordered] == 0) begin
      fail($sformatf("ordered reduction on tag 0 had no result %0d cycles after its beat was transferred, with the tree stream running",
                     cycle - accepted));
    end else begin
      waited = job_valid_cycle[ordered] - accepted;
      $display("starve: ordered res_valid %0d cycles after its beat was transferred (bound %0d)", waited, starve_bound);
      if (waited > starve_bound) begin
        fail($sformatf("ordered reduction on tag 0: res_valid %0d cycles after its beat, over the bound of %0d",
                       waited, starve_bound));
      end
    end
    wait_all(3000);
  endtask

  // seeds while every slot at the head parks, with the bounds of seed_ready's low time in that case and in any
  int park_seed_bound = 79;
  int seed_low_bound = 151;
  int park_tags = 100;
  int park_beats = 30;
  int park_warm_cycles = 1200;
  bit seed_watch = 0;
  int seed_low_run = 0;
  int seed_low_longest = 0;
  longint seed_low_end = 0;

  always @(posedge clk_core) begin
    if (seed_watch) begin
      if (seed_ready !== 1'b1) begin
        seed_low_run++;
        if (seed_low_run > seed_low_longest) begin
          seed_low_longest = seed_low_run;
          seed_low_end = cycle;
        end
      end else begin
        seed_low_run = 0;
      end
    end
  end

  task automatic run_park_seed();
    int j;
    logic [31:0] parks_start;
    logic [31:0] parks_end;
    longint span_start;
    real park_rate;
    int longest_before;

    seed_watch = 1;
    busy_target = park_tags;
    for (int k = 0; k < park_tags; k++) begin
      j = plan_synth(park_beats, 0, k % 3 == 0 ? 1 : 0, 0);
      commit_job(j);
    end
    while (busy_count < park_tags) begin
      settle();
    end
    cycles(park_warm_cycles);

    // the head parks in nearly every cycle
    apb_value(ADDR_PARKS, parks_start, "PARKS before the seeds");
    span_start = cycle;
    cycles(300);
    apb_value(ADDR_PARKS, parks_end, "PARKS before the seeds");
    park_rate = real'(parks_end - parks_start) / real'(cycle - span_start);
    $display("park_seed: %0d parks in %0d cycles (%0.3f per cycle), %0d seeds so far, seed_ready low for at most %0d cycles",
             parks_end - parks_start, cycle - span_start, park_rate, seed_head, seed_low_longest);
    if (park_rate < 0.9) begin
      fail($sformatf("park_seed: only %0.3f parks per cycle, so the write port was not full", park_rate));
    end

    // seeds for 28 more tags
    longest_before = seed_low_longest;
    seed_low_longest = 0;
    busy_target = TAGS;
    for (int k = 0; k < TAGS - park_tags; k++) begin
      j = plan_synth(4 + k % 4, 0, k % 2, 0);
      commit_job(j);
    end
    wait_all(5000);
    seed_watch = 0;
    $display("park_seed: seed_ready low for at most %0d cycles with the added seeds, ending at cycle %0d (bound %0d)",
             seed_low_longest, seed_low_end, park_seed_bound);
    if (seed_low_longest > park_seed_bound) begin
      fail($sformatf("seed_ready was low for %0d cycles while every slot parked, over the bound of %0d",
                     seed_low_longest, park_seed_bound));
    end
    if (longest_before > seed_low_bound) begin
      fail($sformatf("seed_ready was low for %0d cycles before the added seeds, over the bound of %0d",
                     longest_before, seed_low_bound));
    end
  endtask

  // seeds offered around the start of a tree stream that claims the beat slots of ordered reductions, while
  // those park in every slot
  int claim_tags = 100;
  int claim_beats = 100;
  int claim_warm_cycles = 600;
  int claim_tree_beats = 36;
  int claim_seeds = 4;
  int claim_lead_first = -6;
  int claim_lead_last = 9;
  int claim_window = 200;
  int claim_settle = 300;

  task automatic run_seed_claim();
    int parked [$];
    int tree;
    int first_seed;
    int j;
    int longest;
    int longest_lead;

    busy_target = claim_tags;
    for (int k = 0; k < claim_tags; k++) begin
      j = plan_synth(claim_beats, 0, k % 3 == 0 ? 1 : 0, 0);
      commit_job(j);
      parked.push_back(j);
    end
    while (busy_count < claim_tags) begin
      settle();
    end
    cycles(claim_warm_cycles);

    busy_target = TAGS;
    longest = 0;
    longest_lead = 0;
    for (int lead = claim_lead_first; lead <= claim_lead_last; lead++) begin
      seed_low_run = 0;
      seed_low_longest = 0;
      seed_watch = 1;

      // the tree's beats have the operand port to themselves, and its own seed waits until the window is over
      foreach (parked[k]) begin
        job_hold[parked[k]] = 1;
      end
      if (lead < 0) begin
        first_seed = plan_count;
        for (int k = 0; k < claim_seeds; k++) begin
          commit_job(plan_synth(1, 0, 0, 0));
        end
        cycles(-lead);
      end
      tree = plan_synth(claim_tree_beats, 1, 0, 0);
      job_seed_after[tree] = 1;
      job_seed_hold[tree] = 1;
      commit_job(tree);
      if (lead >= 0) begin
        cycles(lead);
        first_seed = plan_count;
        for (int k = 0; k < claim_seeds; k++) begin
          commit_job(plan_synth(1, 0, 0, 0));
        end
      end
      wait_seeded(first_seed + claim_seeds - 1, claim_window);
      cycles(claim_window);
      foreach (parked[k]) begin
        job_hold[parked[k]] = 0;
      end

      seed_watch = 0;
      $display("seed_claim: first seed %0d cycles after the tree's first beat, seed_ready low for at most %0d cycles",
               job_seed_cycle[first_seed] - job_first_cycle[tree], seed_low_longest);
      if (seed_low_longest > longest) begin
        longest = seed_low_longest;
        longest_lead = job_seed_cycle[first_seed] - job_first_cycle[tree];
      end
      job_seed_hold[tree] = 0;
      cycles(claim_settle);
    end
    $display("seed_claim: seed_ready low for at most %0d cycles, with the first seed %0d cycles after the tree's first beat",
             longest, longest_lead);
    if (longest == 0) begin
      fail("seed_claim: no seed waited, so the run did not load the park write port");
    end
  endtask

  // an overlong tree closed by op_last, then a legal tree on another tag
  task automatic run_tree_over();
    int over;
    int legal;
    int again;

    busy_target = 2;
    over = plan_synth(TREE_LIMIT + 1, 1, 0, 0);
    job_fixed_tag[over] = 5;
    commit_job(over);
    legal = plan_synth(9, 1, 1, 0);
    job_fixed_tag[legal] = 6;
    commit_job(legal);

    wait_beats(over, TREE_LIMIT + 1, 4 * TREE_LIMIT);
    $display("tree_over: first beat on tag 5 at cycle %0d, beat %0d with op_last at cycle %0d",
             job_first_cycle[over], TREE_LIMIT + 1, job_last_cycle[over]);
    wait_job(legal, 3000);
    wait_job(over, 4 * TREE_LIMIT + 2000);
    if (job_state[over] != DONE || job_state[legal] != DONE) begin
      drop_all();
    end
    $display("tree_over: results of tags 5 and 6 at cycles %0d and %0d", job_result_cycle[over], job_result_cycle[legal]);
    expect_tree_long_error(5);
    clear_errors("after the overlong tree");

    // tag 5 again, as a new tree
    again = plan_synth(3, 1, 0, 0);
    job_fixed_tag[again] = 5;
    commit_job(again);
    wait_job(again, 2000);
    if (job_state[again] != DONE) begin
      drop_all();
    end
  endtask

  // resets that fall at chosen points of the clock cycle, with the neighbours running
  real core_reset_offsets [5] = '{0.75, 1.15, 0.625, 0.01, 1.24};
  real apb_reset_offsets [4] = '{4.5, 4.9, 2.5, 0.3};
  int core_reset_hold = 8;
  int apb_reset_hold = 3;

  task automatic run_reset_edge();
    logic [31:0] data;
    logic slverr;
    bit abandoned;
    int waited;
    logic [11:0] addr;

    // core reset with results offered and the source offering, each beat with its seed
    offers_in_reset = 1;
    res_policy = RES_ALWAYS;
    default_first_delay = -1;
    foreach (core_reset_offsets[k]) begin
      core_traffic(60, 40);
      cycles(300);
      waited = 0;
      forever begin
        @(posedge clk_core);
        #0.01;
        if (res_valid === 1'b1 && op_ready === 1'b1 && op_valid === 1'b1) begin
          break;
        end
        waited++;
        if (waited > 2000) begin
          fail("reset_edge: no cycle with a result and a beat offered");
          break;
        end
      end
      #(core_reset_offsets[k] - 0.01);
      $display("reset_edge: rst_core_n falls at %0t, %0.3f ns after a rising edge, seed_ready %b", $realtime,
               core_reset_offsets[k], seed_ready);
      reset_transfers = 0;
      rst_core_n = 0;
      repeat (core_reset_hold) @(posedge clk_core);
      $display("reset_edge: %0d transfers completed after rst_core_n fell", reset_transfers);
      core_reset_release();
      @(posedge clk_core);
      #0.01;
      if (op_valid !== 1'b1 || seed_valid !== 1'b1) begin
        fail("bench did not offer a beat and a seed in the first cycle after the core reset");
      end
      fork
        apb_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after the core reset");
        expect_ready(1, CONFIG_BOUND_NS, "reset_edge, core");
      join
      wait_all(5000);
      expect_counters("reset_edge, after the core reset");
    end
    offers_in_reset = 0;

    // APB reset while pready completes an access, the core running beside it
    core_traffic(40, 24);
    cycles(100);
    apb_hold_in_reset = 1;
    foreach (apb_reset_offsets[k]) begin
      addr = k % 2 == 0 ? ADDR_ID : ADDR_BEATS;
      fork
        apb_access(0, addr, '0, data, slverr, abandoned);
        begin
          waited = 0;
          forever begin
            @(posedge pclk);
            #0.01;
            if (apb_pready === 1'b1) begin
              break;
            end
            waited++;
            if (waited > APB_WAIT_LIMIT) begin
              fail($sformatf("reset_edge: read of %h never raised apb_pready", addr));
              break;
            end
          end
          #(apb_reset_offsets[k] - 0.01);
          $display("reset_edge: rst_apb_n falls at %0t, %0.3f ns after a rising pclk edge, read of %h", $realtime,
                   apb_reset_offsets[k], addr);
          rst_apb_n = 0;
        end
      join
      $display("reset_edge: read of %h %s, data %h pslverr %b", addr, abandoned ? "abandoned" : "completed", data, slverr);
      if (!abandoned && (slverr !== 1'b0 || (addr == ADDR_ID && data !== ID_VALUE))) begin
        fail($sformatf("read of %h completed at the APB reset gave %h pslverr %b", addr, data, slverr));
      end
      repeat (apb_reset_hold) @(posedge pclk);
      apb_reset_release();
      apb_expect(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after the APB reset");
      apb_expect(ADDR_CTRL, 32'h1, "CTRL after the APB reset");
      apb_value(ADDR_BEATS, data, "BEATS after the APB reset");
    end
    apb_hold_in_reset = 0;
    wait_all(5000);
    expect_counters("reset_edge, after the APB resets");
  endtask

  // one-beat trees whose seeds are held fill the leftover store and the finishing order
  int store_front_trees = 10;
  int store_back_trees = 38;
  int store_mid_position = 19;

  task automatic run_tree_store();
    int j;
    int split;
    int first_tree;
    int mid_tree;

    busy_target = TAGS;
    first_tree = plan_count;
    for (int k = 0; k < store_front_trees; k++) begin
      j = plan_synth(1, 1, k % 3 == 1 ? 3 : 0, 0);
      job_seed_after[j] = 1;
      job_seed_hold[j] = 1;
      commit_job(j);
    end

    // leftovers at levels 3 and 4, the upper one waiting in its level when the last beat comes
    split = plan_synth(12, 1, 1, 0);
    job_seed_after[split] = 1;
    job_seed_hold[split] = 1;
    job_late_beat[split] = 11;
    job_late_at[split] = 400;
    commit_job(split);

    for (int k = 0; k < store_back_trees; k++) begin
      j = plan_synth(1, 1, k % 4 == 2 ? 1 : 0, 0);
      job_seed_after[j] = 1;
      job_seed_hold[j] = 1;
      commit_job(j);
    end
    wait_beats(plan_count - 1, 1, 4000);
    cycles(400);
    for (int k = first_tree; k < plan_count; k++) begin
      if (job_result[k]) begin
        fail($sformatf("tree_store: job %0d finished before its seed", k));
        break;
      end
    end

    // a tree in the middle of the finishing order goes first, then the rest in order
    mid_tree = first_tree + store_mid_position;
    settle();
    job_seed_hold[mid_tree] = 0;
    wait_job(mid_tree, 1000);
    cycles(50);
    settle();
    for (int k = first_tree; k < plan_count; k++) begin
      job_seed_hold[k] = 0;
    end
    wait_all(5000);
  endtask

  // a 1,025-beat tree whose top leftover waits at level 11 beside the last pair of a 4,096-beat tree
  int deep_late = 7000;

  task automatic run_tree_deep();
    int full;
    int deep;

    // the schedule count runs from the core reset, so a reset here fixes where the rare level-11 combine
    // slots fall against the two trees
    busy_target = 2;
    settle();
    wait_all(5000);
    core_reset_assert();
    cycles(6);
    core_reset_release();
    expect_ready(1, CONFIG_BOUND_NS, "tree_deep, after the core reset");
    full = plan_synth(TREE_LIMIT, 1, 0, 1);
    commit_job(full);
    deep = plan_synth(1025, 1, 1, 1);
    job_late_beat[deep] = 1024;
    job_late_at[deep] = deep_late;
    commit_job(deep);
    wait_job(full, 8 * TREE_LIMIT);
    wait_job(deep, 8 * 1025 + deep_late);
    wait_all(5000);
  endtask

  // a done result drained alone from the even half of the tag space
  task automatic run_done_drain();
    int j;
    int last;

    settle();
    wait_all(5000);
    busy_target = 16;
    res_policy = RES_LOW;
    for (int k = 0; k < 9; k++) begin
      j = plan_synth(1 + k % 2, 0, 0, 0);
      job_fixed_tag[j] = 2 * k + 1;
      commit_job(j);
    end
    cycles(400);
    last = plan_synth(2, 0, 1, 0);
    job_fixed_tag[last] = 122;
    commit_job(last);
    wait_beats(last, 2, 2000);
    cycles(300);
    settle();
    res_policy = RES_ALWAYS;
    wait_job(last, 2000);
    wait_all(2000);
  endtask

  // capture mode: scan_mode high with scan_en low, so every reset comes straight from its port
  task automatic run_scan();
    settle();
    wait_all(5000);
    scan_mode = 1;
    cycles(8);
    apb_expect(ADDR_ID, ID_VALUE, "ID in capture mode");
    apb_set(ADDR_CTRL, 32'h0, "CTRL disable in capture mode");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL read back in capture mode");
    expect_ready(0, CTRL_BOUND_NS, "CTRL disable in capture mode");
    apb_set(ADDR_CTRL, 32'h1, "CTRL enable in capture mode");
    expect_ready(1, CTRL_BOUND_NS, "CTRL enable in capture mode");
    core_traffic(30, 12);
    wait_all(5000);
    cycles(50);
    expect_counters("capture mode");

    // both resets pulsed in capture mode, then traffic again
    core_reset_assert();
    apb_reset_assert();
    repeat (4) @(posedge pclk);
    apb_reset_release();
    core_reset_release();
    expect_ready(1, CONFIG_BOUND_NS, "after the resets in capture mode");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the resets in capture mode");
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after the resets in capture mode");
    apb_expect(ADDR_BEATS, 32'h0, "BEATS after the resets in capture mode");
    core_traffic(20, 12);
    wait_all(5000);
    cycles(50);
    expect_counters("after the resets in capture mode");

    settle();
    scan_mode = 0;
    cycles(8);
    core_traffic(20, 12);
    wait_all(5000);
  endtask

  // one-beat ordered records built in the bench, after those of the case files
  task automatic add_lane_record(input logic [63:0] seed, input int lane, input logic [63:0] element,
                                 input logic [63:0] sum);
    int pos;
    pos = load_top;
    if (rec_count >= RECORDS || pos + 20 > WORDS) begin
      fail("bench-built records exceed the bench's tables");
      return;
    end
    words[pos] = 64'd1;
    words[pos + 1] = seed;
    words[pos + 2] = sum;
    words[pos + 3] = 64'(16'h1 << lane);
    for (int i = 0; i < 16; i++) begin
      words[pos + 4 + i] = i == lane ? element : 64'd0;
    end
    rec_base[rec_count] = pos;
    rec_beats[rec_count] = 1;
    rec_tree[rec_count] = 0;
    rec_repeat[rec_count] = 0;
    rec_flags[rec_count] = 5'b0;
    rec_count++;
    load_top = pos + 20;
  endtask

  // near-path subtractions in every adder of the ring, with the leading one of the difference at each
  // bit and the operands one apart in exponent or not
  task automatic run_near_lanes();
    int first;
    int j;
    logic [63:0] difference;

    settle();
    wait_all(5000);
    first = rec_count;
    for (int lane = 0; lane < 16; lane++) begin
      for (int b = 0; b < 52; b++) begin
        difference = {1'b0, 11'(1023 + b - 52), 52'd0};
        add_lane_record({12'h3ff, 52'(1) << b}, lane, 64'hbff0_0000_0000_0000, difference);
        add_lane_record(64'h4000_0000_0000_0000, lane, {12'hbff, 52'((53'(1) << 52) - (53'(1) << b))}, difference);
      end
    end
    busy_target = 48;
    for (int r = first; r < rec_count; r++) begin
      j = plan_record(r);
      commit_job(j);
    end
    wait_all(20000);
    busy_target = 1;
  endtask

  // core-register reads set up inside a core reset of 4 to 8 cycles. The APB side sees every such
  // reset, so each read must end with pslverr, even when the core is back before it answers.
  int glimpse_holds [3] = '{4, 6, 8};

  task automatic run_reset_glimpse();
    logic [31:0] data;
    logic slverr;
    bit abandoned;
    realtime fall_time;
    realtime rise_time;
    realtime setup_time;
    int glimpses;

    settle();
    wait_all(5000);
    glimpses = 0;
    foreach (glimpse_holds[h]) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int lead = 0; lead <= glimpse_holds[h] + 4; lead++) begin
          @(posedge pclk);
          repeat (phase) @(posedge clk_core);
          fork
            begin
              core_reset_assert();
              fall_time = $realtime;
              repeat (glimpse_holds[h]) @(posedge clk_core);
              core_reset_release();
              rise_time = $realtime;
            end
            begin
              wait (rst_core_n === 1'b0);
              repeat (lead) @(posedge clk_core);
              fork
                apb_access(0, ADDR_RESULTS, '0, data, slverr, abandoned);
                begin
                  @(posedge apb_psel);
                  setup_time = $realtime;
                end
              join
            end
          join
          if (setup_time >= fall_time && setup_time <= rise_time) begin
            glimpses++;
            if (abandoned || slverr !== 1'b1 || data !== 32'h0) begin
              fail($sformatf("reset_glimpse: read %0.2f ns into a core reset of %0d cycles gave %h pslverr %b",
                             setup_time - fall_time, glimpse_holds[h], data, slverr));
            end
          end
          expect_ready(1, CONFIG_BOUND_NS, "reset_glimpse, after the core reset");
        end
      end
    end
    $display("reset_glimpse: %0d reads set up inside a core reset", glimpses);
    if (glimpses == 0) begin
      fail("reset_glimpse: no read was set up inside a core reset");
    end
  endtask

  function automatic void split_tests(input string list, output string names[$]);
    int start = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          names.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string name;
    string parts[$];
    int seed;
    int monitors;
    if ($value$plusargs("test=%s", name)) begin
      test = name;
    end
    if ($value$plusargs("cases=%s", name)) begin
      cases_dir = name;
    end
    if ($value$plusargs("monitors=%d", monitors)) begin
      monitors_on = monitors != 0;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    split_tests(test, parts);
    watchdog_cycles = 0;
    foreach (parts[i]) begin
      case (parts[i])
        "workload", "backpressure", "lone", "seed", "misuse", "tree_long": watchdog_cycles += 200000;
        default: watchdog_cycles += 100000;
      endcase
    end
    $display("test %s, clk_core period %0.4f ns, monitors %s", test, period_ns, monitors_on ? "on" : "off");

    // a run may chain several tests, named with commas between them, one after the other
    start_up();
    foreach (parts[i]) begin
      if (parts.size() > 1) begin
        $display("part %s", parts[i]);
      end
      case (parts[i])
        "special":      run_special();
        "workload":     run_workload();
        "tree_long":    run_tree_long();
        "tree_short":   run_tree_short();
        "lone":         run_lone();
        "backpressure": run_backpressure();
        "seed":         run_seed();
        "reset_core":   run_reset_core();
        "reset_apb":    run_reset_apb();
        "apb":          run_apb();
        "misuse":       run_misuse();
        "starve":       run_starve();
        "reset_edge":   run_reset_edge();
        "tree_over":    run_tree_over();
        "park_seed":    run_park_seed();
        "seed_claim":   run_seed_claim();
        "tree_store":   run_tree_store();
        "tree_deep":    run_tree_deep();
        "done_drain":   run_done_drain();
        "scan_run":     run_scan();
        "near_lanes":   run_near_lanes();
        "reset_glimpse": run_reset_glimpse();
        default:        fail($sformatf("unknown test %s", parts[i]));
      endcase
      if (i < parts.size() - 1) begin
        wait_all(20000);
      end
    end
    finish_run(test != "misuse");
  end

endmodule
