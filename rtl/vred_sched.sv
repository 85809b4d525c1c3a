module vred_sched #(
  parameter int RESULT_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [6:0]  beat_entry,
  input  logic [6:0]  beat_tag,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_mode,
  output logic        tree_hold,

  input  logic        seed_valid,
  input  logic [6:0]  seed_tag,
  input  logic [63:0] seed_value,
  output logic        seed_hold,

  input  logic        head_valid,
  input  logic [6:0]  head_tag,
  input  logic        head_mode,
  input  logic [1:0]  head_kind,
  input  logic        head_last,
  input  logic [63:0] head_value,
  input  logic        head_null,
  input  logic [4:0]  head_flags,

  output logic        inject_ctl,
  output logic        inject_load,
  output logic        inject_valid,
  output logic [6:0]  inject_tag,
  output logic        inject_mode,
  output logic [1:0]  inject_kind,
  output logic        inject_last,
  output logic [63:0] inject_value,
  output logic        inject_null,
  output logic [4:0]  inject_flags,

  output logic        dec_valid,
  output logic [6:0]  dec_tag,
  output logic        dec_beat,
  output logic [6:0]  dec_entry,
  output logic        dec_free,
  output logic [63:0] dec_a,
  output logic        dec_a_null,
  output logic [63:0] dec_b,
  output logic        dec_b_null,

  output logic        result_push,
  output logic [6:0]  result_tag,
  output logic [63:0] result_data,
  output logic [4:0]  result_flags,
  input  logic        release_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  release_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        park_a_rd_en,
  output logic [6:0]  park_a_rd_addr,
  input  logic [63:0] park_a_rd_data,
  output logic        park_a_wr_en,
  output logic [6:0]  park_a_wr_addr,
  output logic [63:0] park_a_wr_data,
  output logic        park_b_rd_en,
  output logic [6:0]  park_b_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] park_b_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        park_b_wr_en,
  output logic [6:0]  park_b_wr_addr,
  output logic [63:0] park_b_wr_data,

  output logic        ev_park
);

  localparam int SLOTS = 72;

  localparam logic [1:0] KIND_ORDERED = 2'd0;
  localparam logic [6:0] ORDERED_WAIT = 7'd64;

  // slot counter, slot table and occupant
  logic [6:0]   slot_index;
  logic [6:0]   slot_next;
  logic [6:0]   slot_after_next;
  logic         table_valid [SLOTS];
  logic [6:0]   table_tag [SLOTS];
  logic         table_mode [SLOTS];
  logic         table_last [SLOTS];
  logic [1:0]   table_kind [SLOTS];
  logic [3:0]   table_level [SLOTS];
  logic         early_valid;
  logic [6:0]   early_tag;
  logic         early_mode;
  logic         early_last;
  logic [1:0]   early_kind;
  logic [3:0]   early_level;
  logic         occupant_valid;
  logic [6:0]   occupant_tag;
  logic         occupant_mode;
  logic         occupant_last;
  logic [1:0]   occupant_kind;
  logic [3:0]   occupant_level;

  // per-tag state
  logic [127:0] seeded;
  logic [127:0] owned;
  logic [127:0] started;
  logic [127:0] tree_mode;
  logic [127:0] done;
  logic [127:0] queue_nonempty;
  logic         queue_head_last [128];
  logic [6:0]   queue_head [128];
  logic [6:0]   queue_tail [128];
  logic [6:0]   entry_next [128];
  logic         entry_next_last [128];

  // links of the previous cycle and pending head moves
  logic         link_held_valid;
  logic [6:0]   link_held_tag;
  logic [6:0]   link_held_entry;
  logic         link_held_last;
  logic         dequeue_pending;
  logic [6:0]   dequeue_pending_tag;
  logic [6:0]   dequeue_pending_entry;
  logic         pending_single;
  logic         pending_refill;
  logic         append_held;
  logic [6:0]   append_held_tail;
  logic [6:0]   pending_next_entry;
  logic         pending_next_last;

  // occupant queue looked up ahead
  logic         occupant_queued_early;
  logic [6:0]   occupant_head_early;
  logic         occupant_head_last_early;

  // tree schedule
  logic         tree_claim;
  logic         tree_claim_beat;
  logic         tree_claim_seed;
  logic [6:0]   tree_claim_tag;
  logic [6:0]   tree_claim_entry;
  logic [1:0]   tree_claim_kind;
  logic         tree_claim_last;
  logic [3:0]   tree_claim_level;
  logic [63:0]  tree_claim_a;
  logic         tree_claim_a_null;
  logic [63:0]  tree_claim_b;
  logic         tree_claim_b_null;
  logic [4:0]   tree_claim_flags;
  logic [6:0]   stream_tag;
  logic         stream_queued;
  logic [6:0]   stream_head;
  logic         stream_head_last;
  logic         stream_queued_early;
  logic [6:0]   stream_head_early;
  logic         stream_head_last_early;
  logic         arrive_valid;

  // ready list
  logic         ready_valid;
  logic [6:0]   ready_tag;
  logic [2:0]   ready_push;
  logic [2:0][6:0] ready_push_tag;
  logic         ready_pop;
  logic [6:0]   ready_wait;
  logic         ordered_due;
  logic         ordered_slot;

  // done results and result credits
  logic         drain_even_valid;
  logic         drain_odd_valid;
  logic [6:0]   drain_even_tag;
  logic [6:0]   drain_odd_tag;
  logic         drain_block_even;
  logic         drain_block_odd;
  logic [4:0]   outstanding;
  logic         credit_ok;

  // seed queue
  logic [63:0]  seed_queue_value [4];
  logic [6:0]   seed_queue_tag [4];
  logic [1:0]   seed_queue_read;
  logic [1:0]   seed_queue_write;
  logic [2:0]   seed_queue_count;
  logic [2:0]   seed_queue_count_next;
  logic         seed_direct;
  logic         seed_enqueue;
  logic         seed_dequeue;
  logic         seed_load;
  logic [6:0]   seed_load_tag;
  logic [63:0]  seed_load_value;
  logic         seed_push;
  logic [2:0]   seed_waiting;
  logic [2:0]   seed_gaps;
  logic [2:0]   seed_gaps_kept;
  logic         seed_gap_due;
  logic         leave_gap;

  // decision
  logic         occupant_ordered;
  logic         link_ordered;
  logic         link_to_occupant;
  logic         link_held_to_occupant;
  logic         occupant_queued;
  logic         occupant_has_beat;
  logic [6:0]   occupant_entry;
  logic         occupant_entry_last;
  logic         continue_slot;
  logic         park;
  logic         repush;
  logic         finish;
  logic         push_finish;
  logic         done_park;
  logic         capture_write;
  logic         slot_free;
  logic         drain;
  logic [6:0]   drain_tag;
  logic         link_startable;
  logic         link_push;
  logic         take_list;
  logic         take_link;
  logic         take;
  logic [6:0]   take_tag;
  logic [6:0]   take_entry;
  logic         take_last;
  logic         take_started;
  logic         dequeue;
  logic [6:0]   dequeue_tag;
  logic [6:0]   dequeue_entry;
  logic         read_valid;
  logic [6:0]   read_tag;
  logic         read_b;
  logic [1:0]   bypass;
  logic         new_valid;
  logic [6:0]   new_tag;
  logic         new_mode;
  logic [1:0]   new_kind;
  logic         new_last;
  logic [3:0]   new_level;
  logic         new_beat;
  logic [6:0]   new_entry;

  // stages towards the head, stage 1 in cycle t-2 and stage 3 in cycle t
  logic         s1_capture_write, s2_capture_write, s3_capture_write;
  logic         s1_push_finish, s2_push_finish, s3_push_finish;
  logic         s1_drain, s2_drain, s3_drain;
  logic [6:0]   s1_capture_tag, s2_capture_tag, s3_capture_tag;
  logic         s1_occupant_valid, s2_occupant_valid, s3_occupant_valid;
  logic         s1_occupant_mode, s2_occupant_mode, s3_occupant_mode;
  logic [1:0]   s1_occupant_kind, s2_occupant_kind, s3_occupant_kind;
  logic         s1_occupant_last, s2_occupant_last, s3_occupant_last;
  logic [3:0]   s1_occupant_level, s2_occupant_level, s3_occupant_level;
  logic [6:0]   s1_read_tag, s2_read_tag, s3_read_tag;
  logic         s1_read, s2_read;
  logic [1:0]   s1_bypass, s2_bypass, s3_bypass;
  logic         s1_flags_loaded, s2_flags_loaded, s3_flags_loaded;
  logic         s1_valid, s2_valid, s3_valid;
  logic         s1_load, s2_load, s3_load;
  logic         s1_tree_value, s2_tree_value, s3_tree_value;
  logic [4:0]   s1_tree_flags, s2_tree_flags, s3_tree_flags;
  logic [6:0]   s1_tag, s2_tag, s3_tag;
  logic         s1_mode, s2_mode, s3_mode;
  logic [1:0]   s1_kind, s2_kind, s3_kind;
  logic         s1_last, s2_last, s3_last;

  // park read data and recent captures
  logic [63:0]  read_a;
  logic [4:0]   read_b_flags;
  logic [63:0]  capture_value [3];
  logic [4:0]   capture_flags [3];
  logic [63:0]  loaded_value;
  logic [4:0]   loaded_flags;

  // slot counter
  assign slot_next = (slot_index == 7'(SLOTS - 1)) ? 7'd0 : slot_index + 7'd1;
  assign slot_after_next = (slot_index >= 7'(SLOTS - 2)) ? slot_index - 7'(SLOTS - 2) : slot_index + 7'd2;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_index <= 7'd0;
    end else begin
      slot_index <= slot_next;
    end
  end

  // slot table, each slot on its own gated clock
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       clk_slot;
    logic [6:0] tag;
    logic       mode;
    logic       last;
    logic [1:0] kind;
    logic [3:0] level;

    vred_clock_gate u_cg_slot (
      .clk         (clk_core),
      .enable      (slot_index == 7'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      tag <= new_tag;
      mode <= new_mode;
      last <= new_last;
      kind <= new_kind;
      level <= new_level;
    end

    assign table_tag[i] = tag;
    assign table_mode[i] = mode;
    assign table_last[i] = last;
    assign table_kind[i] = kind;
    assign table_level[i] = level;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        table_valid[i] <= 1'b0;
      end
    end else begin
      table_valid[slot_index] <= new_valid;
    end
  end

  // the occupant is read two cycles ahead so that its queue can be looked up one cycle ahead
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      early_valid <= 1'b0;
      occupant_valid <= 1'b0;
    end else begin
      early_valid <= table_valid[slot_after_next];
      occupant_valid <= early_valid;
    end
    early_tag <= table_tag[slot_after_next];
    early_mode <= table_mode[slot_after_next];
    early_last <= table_last[slot_after_next];
    early_kind <= table_kind[slot_after_next];
    early_level <= table_level[slot_after_next];
    occupant_tag <= early_tag;
    occupant_mode <= early_mode;
    occupant_last <= early_last;
    occupant_kind <= early_kind;
    occupant_level <= early_level;
    occupant_queued_early <= queue_nonempty[early_tag];
    occupant_head_early <= queue_head[early_tag];
    occupant_head_last_early <= queue_head_last[early_tag];
  end

  // links of the previous cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_held_valid <= 1'b0;
    end else begin
      link_held_valid <= beat_valid;
    end
    link_held_tag <= beat_tag;
    link_held_entry <= beat_entry;
    link_held_last <= beat_last;
  end

  // occupant queue with the links of this and the previous cycle forwarded
  assign occupant_ordered = occupant_valid && !occupant_mode;
  assign link_ordered = beat_valid && !beat_mode;
  assign link_to_occupant = link_ordered && beat_tag == occupant_tag;
  assign link_held_to_occupant = link_held_valid && link_held_tag == occupant_tag;
  assign occupant_queued = occupant_queued_early || link_held_to_occupant;
  assign occupant_has_beat = occupant_queued || link_to_occupant;

  always_comb begin
    if (occupant_queued_early) begin
      occupant_entry = occupant_head_early;
      occupant_entry_last = occupant_head_last_early;
    end else if (link_held_to_occupant) begin
      occupant_entry = link_held_entry;
      occupant_entry_last = link_held_last;
    end else begin
      occupant_entry = beat_entry;
      occupant_entry_last = beat_last;
    end
  end

  // tree schedule
  assign arrive_valid = s3_occupant_valid && s3_occupant_mode && !s3_occupant_last;

  vred_sched_tree u_tree (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_mode        (beat_mode),
    .tree_hold        (tree_hold),
    .stream_tag       (stream_tag),
    .stream_queued    (stream_queued),
    .stream_head      (stream_head),
    .stream_head_last (stream_head_last),
    .seeded           (seeded),
    .seed_load        (seed_load),
    .seed_load_tag    (seed_load_tag),
    .ordered_due      (ordered_due),
    .ordered_slot     (ordered_slot),
    .claim            (tree_claim),
    .claim_beat       (tree_claim_beat),
    .claim_seed       (tree_claim_seed),
    .claim_tag        (tree_claim_tag),
    .claim_entry      (tree_claim_entry),
    .claim_kind       (tree_claim_kind),
    .claim_last       (tree_claim_last),
    .claim_level      (tree_claim_level),
    .claim_a          (tree_claim_a),
    .claim_a_null     (tree_claim_a_null),
    .claim_b          (tree_claim_b),
    .claim_b_null     (tree_claim_b_null),
    .claim_flags      (tree_claim_flags),
    .arrive_valid     (arrive_valid),
    .arrive_tag       (s3_capture_tag),
    .arrive_kind      (s3_occupant_kind),
    .arrive_level     (s3_occupant_level),
    .head_value       (head_value),
    .head_null        (head_null),
    .head_flags       (head_flags)
  );

  // queue of the streaming tree, looked up one cycle ahead past the pending head move
  always_ff @(posedge clk_core) begin
    if (dequeue_pending && dequeue_pending_tag == stream_tag) begin
      stream_queued_early <= !pending_single || pending_refill;
      stream_head_early <= pending_single ? beat_entry : pending_next_entry;
      stream_head_last_early <= pending_single ? beat_last : pending_next_last;
    end else begin
      stream_queued_early <= queue_nonempty[stream_tag];
      stream_head_early <= queue_head[stream_tag];
      stream_head_last_early <= queue_head_last[stream_tag];
    end
  end

  assign stream_queued = stream_queued_early || (link_held_valid && link_held_tag == stream_tag);
  assign stream_head = stream_queued_early ? stream_head_early : link_held_entry;
  assign stream_head_last = stream_queued_early ? stream_head_last_early : link_held_last;

  // ready list, pushed one cycle late to keep the decision off its write logic
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready_push <= 3'd0;
    end else begin
      ready_push <= {seed_push, link_push, repush};
    end
    ready_push_tag <= {seed_load_tag, beat_tag, occupant_tag};
  end

  vred_sched_ready u_ready (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (ready_push),
    .push_tag   (ready_push_tag),
    .pop        (ready_pop),
    .head_valid (ready_valid),
    .head_tag   (ready_tag)
  );

  // once the head of the ready list has waited ORDERED_WAIT cycles, it gets the next even slot, which tree
  // work leaves unclaimed and an ordered occupant gives up by parking
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready_wait <= 7'd0;
    end else if (!ready_valid || ready_pop) begin
      ready_wait <= 7'd0;
    end else if (!ordered_due) begin
      ready_wait <= ready_wait + 7'd1;
    end
  end

  assign ordered_due = ready_wait == ORDERED_WAIT;

  // occupant
  assign continue_slot = occupant_ordered && !occupant_last && occupant_has_beat && !tree_claim && !ordered_slot;
  assign park = occupant_ordered && !occupant_last && !continue_slot;
  assign repush = park && occupant_has_beat;
  assign finish = occupant_valid && occupant_last;
  assign credit_ok = outstanding != 5'(RESULT_DEPTH);
  assign push_finish = finish && credit_ok;
  assign done_park = finish && !credit_ok;
  assign capture_write = park || done_park;
  assign slot_free = !continue_slot && !tree_claim;

  // done results go ahead of unparks, one empty slot each
  assign drain_tag = (drain_even_valid && !drain_block_even) ? drain_even_tag : drain_odd_tag;
  assign drain = slot_free && !push_finish && credit_ok
              && ((drain_even_valid && !drain_block_even) || (drain_odd_valid && !drain_block_odd));

  // another ready reduction, the oldest on the list or else the one linked in this cycle
  assign link_startable = link_ordered && seeded[beat_tag] && !owned[beat_tag];
  assign take_list = slot_free && !drain && !seed_gap_due && ready_valid;
  assign take_link = slot_free && !drain && !seed_gap_due && !ready_valid && link_startable;
  assign take = take_list || take_link;
  assign take_tag = take_list ? ready_tag : beat_tag;
  assign take_entry = take_list ? queue_head[ready_tag] : beat_entry;
  assign take_last = take_list ? queue_head_last[ready_tag] : beat_last;
  assign take_started = take_list ? started[ready_tag] : started[beat_tag];
  assign link_push = link_startable && !take_link;
  assign ready_pop = take_list;

  // every link joins its tag's queue, and a link that feeds this slot directly leaves it again
  assign dequeue = continue_slot || take || tree_claim_beat;
  assign dequeue_tag = tree_claim_beat ? stream_tag : (continue_slot ? occupant_tag : take_tag);
  assign dequeue_entry = tree_claim_beat ? stream_head : (continue_slot ? occupant_entry : take_entry);

  // park read, with the newest capture of the tag that has not reached the SRAM yet
  assign read_valid = take || drain || tree_claim_seed;
  assign read_tag = tree_claim_seed ? tree_claim_tag : (drain ? drain_tag : take_tag);
  assign read_b = drain || take_started;

  // each possible read tag is compared in parallel, and the decision picks the result
  function automatic logic [1:0] newest_capture(input logic [6:0] tag,
                                                input logic write1, input logic [6:0] tag1,
                                                input logic write2, input logic [6:0] tag2,
                                                input logic write3, input logic [6:0] tag3);
    newest_capture = 2'd0;
    if (write3 && tag3 == tag) begin
      newest_capture = 2'd3;
    end
    if (write2 && tag2 == tag) begin
      newest_capture = 2'd2;
    end
    if (write1 && tag1 == tag) begin
      newest_capture = 2'd1;
    end
  endfunction

  logic [1:0] bypass_tree;
  logic [1:0] bypass_drain;
  logic [1:0] bypass_list;
  logic [1:0] bypass_link;

  assign bypass_tree = newest_capture(tree_claim_tag, s1_capture_write, s1_capture_tag, s2_capture_write,
                                      s2_capture_tag, s3_capture_write, s3_capture_tag);
  assign bypass_drain = newest_capture(drain_tag, s1_capture_write, s1_capture_tag, s2_capture_write,
                                       s2_capture_tag, s3_capture_write, s3_capture_tag);
  assign bypass_list = newest_capture(ready_tag, s1_capture_write, s1_capture_tag, s2_capture_write,
                                      s2_capture_tag, s3_capture_write, s3_capture_tag);
  assign bypass_link = newest_capture(beat_tag, s1_capture_write, s1_capture_tag, s2_capture_write,
                                      s2_capture_tag, s3_capture_write, s3_capture_tag);

  always_comb begin
    if (tree_claim_seed) begin
      bypass = bypass_tree;
    end else if (drain) begin
      bypass = bypass_drain;
    end else if (take_list) begin
      bypass = bypass_list;
    end else begin
      bypass = bypass_link;
    end
  end

  // new content of the slot
  assign new_valid = continue_slot || take || tree_claim;
  assign new_tag = tree_claim ? tree_claim_tag : (continue_slot ? occupant_tag : take_tag);
  assign new_mode = tree_claim;
  assign new_kind = tree_claim ? tree_claim_kind : KIND_ORDERED;
  assign new_last = tree_claim ? tree_claim_last : (continue_slot ? occupant_entry_last : take_last);
  assign new_level = tree_claim ? tree_claim_level : 4'd0;
  assign new_beat = continue_slot || take || tree_claim_beat;
  assign new_entry = tree_claim_beat ? tree_claim_entry : (continue_slot ? occupant_entry : take_entry);

  // decision and park read, cycle t-2
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dec_valid <= 1'b0;
      dec_tag <= 7'd0;
      dec_beat <= 1'b0;
      dec_entry <= 7'd0;
      dec_free <= 1'b0;
      dec_a_null <= 1'b1;
      dec_b_null <= 1'b1;
      park_a_rd_en <= 1'b0;
      park_a_rd_addr <= 7'd0;
      park_b_rd_en <= 1'b0;
      park_b_rd_addr <= 7'd0;
    end else begin
      dec_valid <= new_valid;
      dec_tag <= new_valid ? new_tag : 7'd0;
      dec_beat <= new_beat;
      dec_entry <= new_beat ? new_entry : 7'd0;
      dec_free <= new_beat;
      dec_a_null <= !tree_claim || tree_claim_beat || tree_claim_a_null;
      dec_b_null <= !tree_claim || tree_claim_beat || tree_claim_b_null;
      park_a_rd_en <= read_valid && bypass == 2'd0;
      park_a_rd_addr <= read_valid ? read_tag : 7'd0;
      park_b_rd_en <= read_valid && read_b && bypass == 2'd0;
      park_b_rd_addr <= read_valid ? read_tag : 7'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    dec_a <= tree_claim_a;
    dec_b <= tree_claim_b;
  end

  // stages towards the head
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s1_capture_write <= 1'b0;
      s1_push_finish <= 1'b0;
      s1_drain <= 1'b0;
      s1_occupant_valid <= 1'b0;
      s1_read <= 1'b0;
      s1_valid <= 1'b0;
      s1_load <= 1'b0;
      s2_capture_write <= 1'b0;
      s2_push_finish <= 1'b0;
      s2_drain <= 1'b0;
      s2_occupant_valid <= 1'b0;
      s2_read <= 1'b0;
      s2_valid <= 1'b0;
      s2_load <= 1'b0;
      s3_capture_write <= 1'b0;
      s3_push_finish <= 1'b0;
      s3_drain <= 1'b0;
      s3_occupant_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_load <= 1'b0;
    end else begin
      s1_capture_write <= capture_write;
      s1_push_finish <= push_finish;
      s1_drain <= drain;
      s1_occupant_valid <= occupant_valid;
      s1_read <= read_valid && bypass == 2'd0;
      s1_valid <= new_valid;
      s1_load <= take || tree_claim;
      s2_capture_write <= s1_capture_write;
      s2_push_finish <= s1_push_finish;
      s2_drain <= s1_drain;
      s2_occupant_valid <= s1_occupant_valid;
      s2_read <= s1_read;
      s2_valid <= s1_valid;
      s2_load <= s1_load;
      s3_capture_write <= s2_capture_write;
      s3_push_finish <= s2_push_finish;
      s3_drain <= s2_drain;
      s3_occupant_valid <= s2_occupant_valid;
      s3_valid <= s2_valid;
      s3_load <= s2_load;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_capture_tag <= occupant_tag;
    s1_occupant_mode <= occupant_mode;
    s1_occupant_kind <= occupant_kind;
    s1_occupant_last <= occupant_last;
    s1_occupant_level <= occupant_level;
    s1_read_tag <= read_tag;
    s1_bypass <= bypass;
    s1_flags_loaded <= take_started || drain;
    s1_tree_value <= tree_claim && !tree_claim_seed;
    s1_tree_flags <= tree_claim_flags;
    s1_tag <= new_tag;
    s1_mode <= new_mode;
    s1_kind <= new_kind;
    s1_last <= new_last;
    s2_capture_tag <= s1_capture_tag;
    s2_occupant_mode <= s1_occupant_mode;
    s2_occupant_kind <= s1_occupant_kind;
    s2_occupant_last <= s1_occupant_last;
    s2_occupant_level <= s1_occupant_level;
    s2_read_tag <= s1_read_tag;
    s2_bypass <= s1_bypass;
    s2_flags_loaded <= s1_flags_loaded;
    s2_tree_value <= s1_tree_value;
    s2_tree_flags <= s1_tree_flags;
    s2_tag <= s1_tag;
    s2_mode <= s1_mode;
    s2_kind <= s1_kind;
    s2_last <= s1_last;
    s3_capture_tag <= s2_capture_tag;
    s3_occupant_mode <= s2_occupant_mode;
    s3_occupant_kind <= s2_occupant_kind;
    s3_occupant_last <= s2_occupant_last;
    s3_occupant_level <= s2_occupant_level;
    s3_read_tag <= s2_read_tag;
    s3_bypass <= s2_bypass;
    s3_flags_loaded <= s2_flags_loaded;
    s3_tree_value <= s2_tree_value;
    s3_tree_flags <= s2_tree_flags;
    s3_tag <= s2_tag;
    s3_mode <= s2_mode;
    s3_kind <= s2_kind;
    s3_last <= s2_last;
  end

  // park read data, cycle t-1
  always_ff @(posedge clk_core) begin
    if (s2_read) begin
      read_a <= park_a_rd_data;
      read_b_flags <= park_b_rd_data[4:0];
    end
  end

  // recent captures, newest first
  always_ff @(posedge clk_core) begin
    capture_value[0] <= head_value;
    capture_flags[0] <= head_flags;
    capture_value[1] <= capture_value[0];
    capture_flags[1] <= capture_flags[0];
    capture_value[2] <= capture_value[1];
    capture_flags[2] <= capture_flags[1];
  end

  always_comb begin
    case (s3_bypass)
      2'd1: begin
        loaded_value = capture_value[0];
        loaded_flags = capture_flags[0];
      end
      2'd2: begin
        loaded_value = capture_value[1];
        loaded_flags = capture_flags[1];
      end
      2'd3: begin
        loaded_value = capture_value[2];
        loaded_flags = capture_flags[2];
      end
      default: begin
        loaded_value = read_a;
        loaded_flags = read_b_flags;
      end
    endcase
  end

  // inject, loaded with tile 0's hop register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      inject_ctl <= 1'b0;
      inject_load <= 1'b0;
      inject_valid <= 1'b0;
      inject_tag <= 7'd0;
      inject_mode <= 1'b0;
      inject_kind <= 2'd0;
      inject_last <= 1'b0;
      inject_null <= 1'b0;
      inject_flags <= 5'd0;
    end else begin
      inject_ctl <= 1'b1;
      inject_load <= s3_load;
      inject_valid <= s3_valid;
      inject_tag <= s3_valid ? s3_tag : 7'd0;
      inject_mode <= s3_valid && s3_mode;
      inject_kind <= s3_valid ? s3_kind : 2'd0;
      inject_last <= s3_valid && s3_last;
      inject_null <= s3_tree_value;
      if (s3_mode) begin
        inject_flags <= s3_tree_flags;
      end else begin
        inject_flags <= (s3_load && s3_flags_loaded) ? loaded_flags : 5'd0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    inject_value <= s3_tree_value ? 64'd0 : loaded_value;
  end

  // results
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      result_push <= 1'b0;
      result_tag <= 7'd0;
      result_flags <= 5'd0;
    end else begin
      result_push <= s3_push_finish || s3_drain;
      result_tag <= s3_push_finish ? s3_capture_tag : s3_read_tag;
      result_flags <= s3_push_finish ? head_flags : loaded_flags;
    end
  end

  always_ff @(posedge clk_core) begin
    result_data <= s3_push_finish ? head_value : loaded_value;
  end

  // both counts are formed ahead, so the decision only selects
  logic [4:0] outstanding_kept;
  logic [4:0] outstanding_added;

  assign outstanding_kept = outstanding - 5'(release_valid);
  assign outstanding_added = outstanding + 5'd1 - 5'(release_valid);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      outstanding <= 5'd0;
    end else if (push_finish || drain) begin
      outstanding <= outstanding_added;
    end else begin
      outstanding <= outstanding_kept;
    end
  end

  // seed queue, drained into park SRAM A in cycles without a capture write
  assign seed_direct = seed_queue_count == 3'd0;
  assign seed_load = !s3_capture_write && (!seed_direct || seed_valid);
  assign seed_load_tag = seed_direct ? seed_tag : seed_queue_tag[seed_queue_read];
  assign seed_load_value = seed_direct ? seed_value : seed_queue_value[seed_queue_read];
  assign seed_enqueue = seed_valid && !(seed_load && seed_direct);
  assign seed_dequeue = seed_load && !seed_direct;
  assign seed_queue_count_next = seed_queue_count + 3'(seed_enqueue) - 3'(seed_dequeue);

  for (genvar i = 0; i < 4; i++) begin : g_seed
    logic        clk_seed;
    logic [6:0]  tag;
    logic [63:0] value;

    vred_clock_gate u_cg_seed (
      .clk         (clk_core),
      .enable      (seed_enqueue && seed_queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_seed)
    );

    always_ff @(posedge clk_seed) begin
      tag <= seed_tag;
      value <= seed_value;
    end

    assign seed_queue_tag[i] = tag;
    assign seed_queue_value[i] = value;
  end

  // a waiting seed is given a free slot left empty, which passes the head a lap later with nothing to
  // park. any cycle without a capture counts one gap off, so the count never exceeds the gaps in flight.
  assign seed_waiting = seed_queue_count - 3'(seed_dequeue);
  assign seed_gaps_kept = seed_gaps - 3'(!s3_capture_write && seed_gaps != 3'd0);
  assign seed_gap_due = seed_waiting > seed_gaps_kept;
  assign leave_gap = seed_gap_due && slot_free;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seed_gaps <= 3'd0;
    end else begin
      seed_gaps <= seed_gaps_kept + 3'(leave_gap);
    end
  end

  // seeds keep arriving for three cycles after seed_hold rises, so hold as soon as one waits
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seed_queue_read <= 2'd0;
      seed_queue_write <= 2'd0;
      seed_queue_count <= 3'd0;
      seed_hold <= 1'b0;
    end else begin
      seed_queue_read <= seed_queue_read + 2'(seed_dequeue);
      seed_queue_write <= seed_queue_write + 2'(seed_enqueue);
      seed_queue_count <= seed_queue_count_next;
      seed_hold <= seed_queue_count_next != 3'd0;
    end
  end

  // a seed that arrives after its first beat makes the tag ready itself
  assign seed_push = seed_load && !owned[seed_load_tag]
                  && (queue_nonempty[seed_load_tag] || (beat_valid && beat_tag == seed_load_tag))
                  && !((beat_valid && beat_tag == seed_load_tag && beat_first) ? beat_mode
                                                                               : tree_mode[seed_load_tag]);

  // park write port
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      park_a_wr_en <= 1'b0;
      park_a_wr_addr <= 7'd0;
      park_b_wr_en <= 1'b0;
      park_b_wr_addr <= 7'd0;
      ev_park <= 1'b0;
    end else begin
      park_a_wr_en <= s3_capture_write || seed_load;
      park_a_wr_addr <= s3_capture_write ? s3_capture_tag : seed_load_tag;
      park_b_wr_en <= s3_capture_write;
      park_b_wr_addr <= s3_capture_tag;
      ev_park <= s3_capture_write;
    end
  end

  always_ff @(posedge clk_core) begin
    park_a_wr_data <= s3_capture_write ? head_value : seed_load_value;
    park_b_wr_data <= {59'd0, head_flags};
  end

  // per-tag flags
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      seeded <= '0;
      owned <= '0;
      started <= '0;
      done <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (seed_load && seed_load_tag == 7'(i)) begin
          seeded[i] <= 1'b1;
        end
        if (finish && occupant_tag == 7'(i)) begin
          seeded[i] <= 1'b0;
        end
        if (link_startable && beat_tag == 7'(i)) begin
          owned[i] <= 1'b1;
        end
        if (seed_push && seed_load_tag == 7'(i)) begin
          owned[i] <= 1'b1;
        end
        if (((park && !occupant_has_beat) || finish) && occupant_tag == 7'(i)) begin
          owned[i] <= 1'b0;
        end
        if (take && take_tag == 7'(i)) begin
          started[i] <= 1'b1;
        end
        if (finish && occupant_tag == 7'(i)) begin
          started[i] <= 1'b0;
        end
        if (done_park && occupant_tag == 7'(i)) begin
          done[i] <= 1'b1;
        end
        if (drain && drain_tag == 7'(i)) begin
          done[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tree_mode <= '0;
    end else if (beat_valid && beat_first) begin
      tree_mode[beat_tag] <= beat_mode;
    end
  end

  // beat queues; the head of a dequeued tag moves one cycle later, after any link of that cycle has landed
  assign pending_single = queue_tail[dequeue_pending_tag] == dequeue_pending_entry;
  assign pending_refill = beat_valid && beat_tag == dequeue_pending_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dequeue_pending <= 1'b0;
    end else begin
      dequeue_pending <= dequeue;
    end
    dequeue_pending_tag <= dequeue_tag;
    dequeue_pending_entry <= dequeue_entry;
  end

  // a link's place behind the old tail is written one cycle later, and forwarded in that cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      append_held <= 1'b0;
    end else begin
      append_held <= beat_valid && queue_nonempty[beat_tag];
    end
    append_held_tail <= queue_tail[beat_tag];
  end

  for (genvar i = 0; i < 128; i++) begin : g_next
    logic       clk_next;
    logic [6:0] next;
    logic       next_last;

    vred_clock_gate u_cg_next (
      .clk         (clk_core),
      .enable      (append_held && append_held_tail == 7'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_next)
    );

    always_ff @(posedge clk_next) begin
      next <= link_held_entry;
      next_last <= link_held_last;
    end

    assign entry_next[i] = next;
    assign entry_next_last[i] = next_last;
  end

  assign pending_next_entry = (append_held && append_held_tail == dequeue_pending_entry)
                            ? link_held_entry : entry_next[dequeue_pending_entry];
  assign pending_next_last = (append_held && append_held_tail == dequeue_pending_entry)
                           ? link_held_last : entry_next_last[dequeue_pending_entry];

  // a link to an empty queue and a pending head move write the head, the link taking the same beat
  logic head_link;
  logic head_move;

  assign head_link = beat_valid && !queue_nonempty[beat_tag];
  assign head_move = dequeue_pending && (!pending_single || pending_refill);

  for (genvar i = 0; i < 128; i++) begin : g_queue
    logic       clk_tail;
    logic       clk_head;
    logic       link_here;
    logic [6:0] tail;
    logic [6:0] head;
    logic       first_last;

    vred_clock_gate u_cg_tail (
      .clk         (clk_core),
      .enable      (beat_valid && beat_tag == 7'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_tail)
    );

    always_ff @(posedge clk_tail) begin
      tail <= beat_entry;
    end

    assign link_here = head_link && beat_tag == 7'(i);

    vred_clock_gate u_cg_head (
      .clk         (clk_core),
      .enable      (link_here || (head_move && dequeue_pending_tag == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_head)
    );

    always_ff @(posedge clk_head) begin
      if (link_here || pending_single) begin
        head <= beat_entry;
        first_last <= beat_last;
      end else begin
        head <= pending_next_entry;
        first_last <= pending_next_last;
      end
    end

    assign queue_tail[i] = tail;
    assign queue_head[i] = head;
    assign queue_head_last[i] = first_last;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_nonempty <= '0;
    end else begin
      if (dequeue_pending && pending_single && !pending_refill) begin
        queue_nonempty[dequeue_pending_tag] <= 1'b0;
      end
      if (beat_valid) begin
        queue_nonempty[beat_tag] <= 1'b1;
      end
    end
  end

  // drain candidates, one per half of the tag space
  logic       drain_even_found;
  logic       drain_odd_found;
  logic [5:0] drain_even_index;
  logic [5:0] drain_odd_index;

  always_comb begin
    drain_even_found = 1'b0;
    drain_odd_found = 1'b0;
    drain_even_index = 6'd0;
    drain_odd_index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (done[2 * i]) begin
        drain_even_found = 1'b1;
        drain_even_index = 6'(i);
      end
      if (done[2 * i + 1]) begin
        drain_odd_found = 1'b1;
        drain_odd_index = 6'(i);
      end
    end
  end

  // a half just drained shows its old candidate for one more cycle, so it sits that cycle out
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      drain_even_valid <= 1'b0;
      drain_odd_valid <= 1'b0;
      drain_even_tag <= 7'd0;
      drain_odd_tag <= 7'd0;
      drain_block_even <= 1'b0;
      drain_block_odd <= 1'b0;
    end else begin
      drain_even_valid <= drain_even_found;
      drain_odd_valid <= drain_odd_found;
      drain_even_tag <= {drain_even_index, 1'b0};
      drain_odd_tag <= {drain_odd_index, 1'b1};
      drain_block_even <= drain && !drain_tag[0];
      drain_block_odd <= drain && drain_tag[0];
    end
  end

  // design checks
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      if (s3_occupant_valid) begin
        assert (head_valid && head_tag == s3_capture_tag)
          else $error("slot at the head does not match the slot table");
        assert (head_mode == s3_occupant_mode && head_kind == s3_occupant_kind && head_last == s3_occupant_last)
          else $error("slot at the head carries other control bits than the slot table");
      end else begin
        assert (!head_valid) else $error("valid slot at the head where the slot table has none");
      end
      assert (!(seed_enqueue && seed_queue_count == 3'd4)) else $error("seed queue overflow");
      assert (outstanding <= 5'(RESULT_DEPTH)) else $error("result credits overrun");
      for (int i = 0; i < 128; i++) begin
        assert (!(done[i] && owned[i])) else $error("done result still owns a slot");
      end
    end
  end

endmodule
