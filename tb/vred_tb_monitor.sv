`timescale 1ns/1ps

module vred_tb_monitor #(
  parameter int CORE_CLEAR_EDGES = 0,
  parameter int APB_CLEAR_EDGES = 0,
  parameter int RELEASE_EDGES = 0
) (
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic        enable,
  input  logic        bypass,
  input  logic        op_valid,
  input  logic        op_ready,
  input  logic [6:0]  op_tag,
  input  logic        op_mode,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        seed_valid,
  input  logic        seed_ready,
  input  logic [6:0]  seed_tag,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [63:0] res_data,
  input  logic [4:0]  res_flags,
  input  logic [6:0]  res_tag,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          errors
);

  localparam int TREE_LIMIT = 4096;

  initial errors = 0;

  task automatic report(input string text);
    errors++;
    $display("%0t MONITOR %s", $realtime, text);
    $display("BENCH FAIL");
    $error("monitor: %s", text);
  endtask

  // outputs known once each domain is out of reset
  int core_up = 0;
  int apb_up = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_up <= 0;
    end else if (core_up < 4) begin
      core_up <= core_up + 1;
    end
  end

  always @(posedge pclk) begin
    if (!rst_apb_n) begin
      apb_up <= 0;
    end else if (apb_up < 4) begin
      apb_up <= apb_up + 1;
    end
  end

  always @(posedge clk_core) begin
    if (enable && core_up >= 2) begin
      if ($isunknown({op_ready, seed_ready, res_valid})) begin
        report($sformatf("X on a handshake output: op_ready %b seed_ready %b res_valid %b", op_ready, seed_ready, res_valid));
      end
      if (res_valid === 1'b1 && $isunknown({res_tag, res_flags, res_data})) begin
        report($sformatf("X on the result port: tag %h flags %h data %h", res_tag, res_flags, res_data));
      end
    end
  end

  always @(posedge pclk) begin
    if (enable && apb_up >= 2) begin
      if ($isunknown(apb_pready)) begin
        report("X on apb_pready");
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr)) begin
          report("X on apb_pslverr");
        end
        if (!apb_pwrite && $isunknown(apb_prdata)) begin
          report($sformatf("X on apb_prdata: %h", apb_prdata));
        end
      end
    end
  end

  // nothing ready from the edge on which a reset reaches the ports until they leave it. In capture mode
  // (bypass) the ports leave reset on the first edge after the release, so that window is not checked.
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int core_release_edges = RELEASE_EDGES + 2;
  int apb_release_edges = RELEASE_EDGES + 2;

  task automatic check_core_reset();
    if (enable && (op_ready !== 1'b0 || seed_ready !== 1'b0 || res_valid !== 1'b0)) begin
      report($sformatf("handshake output not low in core reset (edge %0d after the fall, %0d after the rise): op_ready %b seed_ready %b res_valid %b",
                       core_reset_edges, core_release_edges, op_ready, seed_ready, res_valid));
    end
  endtask

  task automatic check_apb_reset();
    if (enable && apb_pready !== 1'b0) begin
      report($sformatf("apb_pready %b in APB reset (edge %0d after the fall, %0d after the rise)", apb_pready,
                       apb_reset_edges, apb_release_edges));
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges <= RELEASE_EDGES + 1) begin
        core_release_edges++;
      end
    end
    if (core_reset_edges > CORE_CLEAR_EDGES || (rst_core_n && core_release_edges <= RELEASE_EDGES + 1 && !bypass)) begin
      check_core_reset();
    end
  end

  always @(negedge clk_core) begin
    if ((!rst_core_n && core_reset_edges >= CORE_CLEAR_EDGES) || (rst_core_n && core_release_edges <= RELEASE_EDGES && !bypass)) begin
      check_core_reset();
    end
  end

  always @(posedge pclk) begin
    if (!rst_apb_n) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges <= RELEASE_EDGES + 1) begin
        apb_release_edges++;
      end
    end
    if (apb_reset_edges > APB_CLEAR_EDGES || (rst_apb_n && apb_release_edges <= RELEASE_EDGES + 1 && !bypass)) begin
      check_apb_reset();
    end
  end

  always @(negedge pclk) begin
    if ((!rst_apb_n && apb_reset_edges >= APB_CLEAR_EDGES) || (rst_apb_n && apb_release_edges <= RELEASE_EDGES && !bypass)) begin
      check_apb_reset();
    end
  end

  // handshake outputs move only in the time step of their own rising clock edge; changes out of X at power-up
  // are not counted
  realtime core_edge_time = -1.0;
  realtime apb_edge_time = -1.0;
  logic [2:0] core_outputs_seen = 3'bxxx;
  logic apb_pready_seen = 1'bx;
  string core_output_names [3] = '{"res_valid", "seed_ready", "op_ready"};

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  always @(posedge pclk) begin
    apb_edge_time = $realtime;
  end

  always @(posedge op_ready or negedge op_ready or posedge seed_ready or negedge seed_ready
           or posedge res_valid or negedge res_valid) begin
    logic [2:0] now;
    now = {op_ready, seed_ready, res_valid};
    for (int i = 0; i < 3; i++) begin
      if (enable && !$isunknown(core_outputs_seen[i]) && !$isunknown(now[i]) && now[i] !== core_outputs_seen[i]
          && $realtime != core_edge_time) begin
        report($sformatf("%s changed to %b away from a rising clk_core edge (last edge at %0t)",
                         core_output_names[i], now[i], core_edge_time));
      end
    end
    core_outputs_seen = now;
  end

  always @(posedge apb_pready or negedge apb_pready) begin
    if (enable && !$isunknown(apb_pready_seen) && !$isunknown(apb_pready) && apb_pready !== apb_pready_seen
        && $realtime != apb_edge_time) begin
      report($sformatf("apb_pready changed to %b away from a rising pclk edge (last edge at %0t)",
                       apb_pready, apb_edge_time));
    end
    apb_pready_seen = apb_pready;
  end

  // result held while stalled
  logic        held_valid = 0;
  logic [63:0] held_data;
  logic [4:0]  held_flags;
  logic [6:0]  held_tag;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_valid = 0;
    end else begin
      if (enable && held_valid) begin
        if (res_valid !== 1'b1) begin
          report($sformatf("res_valid fell without a transfer (tag %0d)", held_tag));
        end else if (res_data !== held_data || res_flags !== held_flags || res_tag !== held_tag) begin
          report($sformatf("result changed while stalled: tag %0d data %h flags %h, was tag %0d data %h flags %h",
                           res_tag, res_data, res_flags, held_tag, held_data, held_flags));
        end
      end
      held_valid = (res_valid === 1'b1) && (res_ready !== 1'b1);
      held_data = res_data;
      held_flags = res_flags;
      held_tag = res_tag;
    end
  end

  // seed port bound
  // A waiting seed is written at the latest when the slot left empty for it passes the head, 75 cycles after that
  // slot's decision. The four queued seeds get such slots behind at most 72 tree claims that park ordered occupants.
  localparam int SLOT_TRIP = 75;
  localparam int SEED_QUEUE = 4;
  localparam int RING_SLOTS = 72;
  localparam int SEED_LOW_BOUND = RING_SLOTS + SEED_QUEUE + SLOT_TRIP;

  // the core holds a written CTRL 10 pclk cycles after the write completes, and the ports follow a cycle later
  localparam int CTRL_SETTLE_PCLKS = 11;

  int      ctrl_settle = CTRL_SETTLE_PCLKS;
  bit      enable_seen = 0;
  bit      results_flowing = 0;
  bit      seed_armed;
  int      seed_low = 0;
  int      seed_low_longest = 0;
  realtime seed_low_longest_end = 0;
  bit      seed_low_reported = 0;

  always @(posedge pclk) begin
    if (!rst_apb_n || (apb_psel && apb_pwrite)) begin
      ctrl_settle <= CTRL_SETTLE_PCLKS;
    end else if (ctrl_settle > 0) begin
      ctrl_settle <= ctrl_settle - 1;
    end
  end

  // ENABLE set and the copy valid: taken as shown by a ready output after the last reset and CTRL write. Results
  // cannot meet a full FIFO, and so are never parked as done, once res_ready has stayed 1 since the port was empty.
  always @(posedge clk_core) begin
    if (!rst_core_n || ctrl_settle > 0) begin
      enable_seen = 0;
    end else if (op_ready === 1'b1 || seed_ready === 1'b1) begin
      enable_seen = 1;
    end
    if (!rst_core_n || res_ready !== 1'b1) begin
      results_flowing = 0;
    end else if (res_valid !== 1'b1) begin
      results_flowing = 1;
    end
    seed_armed = rst_core_n && enable_seen && ctrl_settle == 0 && results_flowing;

    if (seed_armed && seed_ready === 1'b0) begin
      seed_low++;
      if (seed_low > seed_low_longest) begin
        seed_low_longest = seed_low;
        seed_low_longest_end = $realtime;
      end
      if (seed_low > SEED_LOW_BOUND && seed_valid === 1'b1 && !seed_low_reported) begin
        seed_low_reported = 1;
        report($sformatf("seed_ready low for %0d cycles with a seed offered, over the bound of %0d", seed_low,
                         SEED_LOW_BOUND));
      end
    end else begin
      seed_low = 0;
      seed_low_reported = 0;
    end
  end

  final begin
    $display("seed port: seed_ready low for at most %0d cycles while armed, ending at %0.3f ns (bound %0d)",
             seed_low_longest, seed_low_longest_end, SEED_LOW_BOUND);
  end

  // source rules and tag states
  typedef enum logic [1:0] {IDLE, SEEDED, OPEN, CLOSED} tag_state_t;

  tag_state_t state [128];
  bit         has_seed [128];
  int         tree_beats [128];
  bit         overlong [128];
  int         open_tree;

  initial begin
    for (int t = 0; t < 128; t++) begin
      state[t] = IDLE;
      has_seed[t] = 0;
      tree_beats[t] = 0;
      overlong[t] = 0;
    end
    open_tree = -1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int t = 0; t < 128; t++) begin
        state[t] = IDLE;
        has_seed[t] = 0;
        overlong[t] = 0;
      end
      open_tree = -1;
    end else begin
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (enable && state[res_tag] != CLOSED) begin
          report($sformatf("result for tag %0d, whose state is %s", res_tag, state[res_tag].name()));
        end
        state[res_tag] = IDLE;
        has_seed[res_tag] = 0;
        overlong[res_tag] = 0;
      end

      if (seed_valid === 1'b1 && seed_ready === 1'b1) begin
        if (enable && has_seed[seed_tag]) begin
          report($sformatf("seed offered for busy tag %0d", seed_tag));
        end
        has_seed[seed_tag] = 1;
        if (state[seed_tag] == IDLE) begin
          state[seed_tag] = SEEDED;
        end
      end

      if (op_valid === 1'b1 && op_ready === 1'b1) begin
        if (op_first) begin
          if (enable && (state[op_tag] == OPEN || state[op_tag] == CLOSED)) begin
            report($sformatf("first beat for busy tag %0d", op_tag));
          end
          if (enable && op_mode && open_tree >= 0) begin
            report($sformatf("tree first beat for tag %0d while tag %0d has a tree open", op_tag, open_tree));
          end
          state[op_tag] = op_last ? CLOSED : OPEN;
          tree_beats[op_tag] = op_mode ? 1 : 0;
          if (op_mode && !op_last) begin
            open_tree = op_tag;
          end
        end else if (overlong[op_tag]) begin
          if (op_last) begin
            overlong[op_tag] = 0;
            if (open_tree == op_tag) begin
              open_tree = -1;
            end
          end
        end else begin
          if (enable && state[op_tag] != OPEN) begin
            report($sformatf("beat without a first beat for tag %0d, whose state is %s", op_tag, state[op_tag].name()));
          end
          if (tree_beats[op_tag] > 0) begin
            tree_beats[op_tag]++;
          end
          if (op_last) begin
            state[op_tag] = CLOSED;
            if (open_tree == op_tag) begin
              open_tree = -1;
            end
          end else if (tree_beats[op_tag] == TREE_LIMIT) begin
            // the intake closes an overlong tree here and drops the rest
            state[op_tag] = CLOSED;
            overlong[op_tag] = 1;
          end
        end
      end
    end
  end

endmodule
