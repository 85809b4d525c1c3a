module vred_sched_tree #(
  parameter int STORE_ENTRIES = 50
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [6:0]   beat_tag,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_mode,
  output logic         tree_hold,

  output logic [6:0]   stream_tag,
  input  logic         stream_queued,
  input  logic [6:0]   stream_head,
  input  logic         stream_head_last,

  input  logic [127:0] seeded,
  input  logic         seed_load,
  input  logic [6:0]   seed_load_tag,
  input  logic         ordered_due,
  output logic         ordered_slot,

  output logic         claim,
  output logic         claim_beat,
  output logic         claim_seed,
  output logic [6:0]   claim_tag,
  output logic [6:0]   claim_entry,
  output logic [1:0]   claim_kind,
  output logic         claim_last,
  output logic [3:0]   claim_level,
  output logic [63:0]  claim_a,
  output logic         claim_a_null,
  output logic [63:0]  claim_b,
  output logic         claim_b_null,
  output logic [4:0]   claim_flags,

  input  logic         arrive_valid,
  input  logic [6:0]   arrive_tag,
  input  logic [1:0]   arrive_kind,
  input  logic [3:0]   arrive_level,
  input  logic [63:0]  head_value,
  input  logic         head_null,
  input  logic [4:0]   head_flags
);

  localparam logic [1:0] KIND_BEAT    = 2'd1;
  localparam logic [1:0] KIND_COMBINE = 2'd2;
  localparam logic [1:0] KIND_FINISH  = 2'd3;

  localparam int LEVELS = 12;
  localparam int DEPTH = 3;
  localparam int START_DEPTH = 16;
  localparam int START_BITS = $clog2(START_DEPTH);
  localparam int STORE_BITS = $clog2(STORE_ENTRIES);
  localparam logic [6:0] MOST_LEFTOVERS = 7'd12;

  function automatic logic [3:0] trailing_ones(input logic [12:0] value);
    trailing_ones = 4'd0;
    for (int i = 12; i >= 0; i--) begin
      if (!value[i]) begin
        trailing_ones = 4'(i);
      end
    end
    if (&value) begin
      trailing_ones = 4'd13;
    end
  endfunction

  function automatic logic [3:0] popcount(input logic [12:0] value);
    popcount = 4'd0;
    for (int i = 0; i < 13; i++) begin
      popcount = popcount + 4'(value[i]);
    end
  endfunction

  // level of the lowest leftover of a tree of n beats at or above a level (0 when none is left)
  function automatic logic [3:0] leftover_from(input logic [12:0] n, input logic [3:0] level);
    leftover_from = 4'd0;
    for (int i = 12; i >= 0; i--) begin
      if (n[i] && 4'(i + 1) >= level) begin
        leftover_from = 4'(i + 1);
      end
    end
  endfunction

  // schedule counter, never restarted
  logic [12:0] count;
  logic [3:0]  slot_level;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count <= 13'd0;
      slot_level <= 4'd0;
    end else begin
      count <= count + 13'd1;
      slot_level <= trailing_ones(count + 13'd1);
    end
  end

  // beat counts per tag
  logic [12:0]  tree_total [128];
  logic [127:0] tree_closed;
  logic [12:0]  open_count;
  logic         tree_link;
  logic [12:0]  link_count;
  logic         close_now;

  assign tree_link = beat_valid && beat_mode;
  assign link_count = beat_first ? 13'd1 : open_count + 13'd1;
  assign close_now = tree_link && beat_last;

  // leftovers of a tree that closes now, formed from the registered count ahead of the link
  logic [3:0] open_leftovers;
  logic [3:0] link_leftovers;

  assign open_leftovers = popcount(open_count + 13'd1);
  assign link_leftovers = beat_first ? 4'd1 : open_leftovers;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      open_count <= 13'd0;
      tree_closed <= '0;
    end else if (tree_link) begin
      open_count <= link_count;
      tree_closed[beat_tag] <= beat_last;
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_total
    logic        clk_total;
    logic [12:0] total;

    vred_clock_gate u_cg_total (
      .clk         (clk_core),
      .enable      (close_now && beat_tag == 7'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_total)
    );

    always_ff @(posedge clk_total) begin
      total <= link_count;
    end

    assign tree_total[i] = total;
  end

  logic        close_held;
  logic [6:0]  close_held_tag;
  logic [12:0] close_held_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      close_held <= 1'b0;
    end else begin
      close_held <= close_now;
    end
    close_held_tag <= beat_tag;
    close_held_count <= link_count;
  end

  // trees waiting to start, in intake order
  logic [6:0] start_list [START_DEPTH];
  logic [START_BITS-1:0] start_read;
  logic [START_BITS-1:0] start_write;
  logic [START_BITS:0]   start_count;
  logic       start_push;
  logic       start_pop;
  logic [START_BITS:0]   start_count_next;
  logic       stream_valid;

  assign start_push = tree_link && beat_first;
  assign start_count_next = start_count + (START_BITS+1)'(start_push) - (START_BITS+1)'(start_pop);
  assign stream_valid = start_count != '0;

  // head of the list in a register, so that lookups by it start at a flop
  logic [START_BITS-1:0] start_read_next;

  assign start_read_next = start_read + START_BITS'(start_pop);

  always_ff @(posedge clk_core) begin
    if (start_count == (START_BITS+1)'(start_pop)) begin
      stream_tag <= beat_tag;
    end else begin
      stream_tag <= start_list[start_read_next];
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_push) begin
      start_list[start_write] <= beat_tag;
    end
  end

  // three more links can follow the hold, and each can be a tree first beat
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      start_read <= '0;
      start_write <= '0;
      start_count <= '0;
      tree_hold <= 1'b0;
    end else begin
      start_read <= start_read_next;
      start_write <= start_write + START_BITS'(start_push);
      start_count <= start_count_next;
      tree_hold <= start_count_next >= (START_BITS+1)'(START_DEPTH - 3);
    end
  end

  // store entries owed to started trees
  logic [6:0] committed;
  logic [6:0] committed_next;
  logic       commit_ok;
  logic [6:0] need;
  logic       need_full;
  logic       stream_started;
  logic       stream_reserved_full;
  logic       start_now;
  logic       adjust;
  logic       finish_go;
  logic       beat_go;

  // the store need of the stream is looked up one cycle ahead, with a close of that cycle forwarded
  logic        need_held;
  logic [6:0]  need_held_tag;
  logic        closed_visible;
  logic [6:0]  need_next;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      need_held <= 1'b0;
    end else begin
      need_held <= stream_valid;
    end
    need_held_tag <= stream_tag;
  end

  assign closed_visible = tree_closed[stream_tag] || (close_now && beat_tag == stream_tag);
  assign need_next = !closed_visible ? MOST_LEFTOVERS
                   : (close_now && beat_tag == stream_tag) ? 7'(link_leftovers)
                   : 7'(popcount(tree_total[stream_tag]));

  assign commit_ok = committed + need <= 7'(STORE_ENTRIES);
  assign start_now = beat_go && !stream_started;
  assign adjust = close_now && beat_tag == stream_tag
               && ((stream_started && stream_reserved_full) || (start_now && need_full));
  // the correction at a close depends on the link of this cycle, so both results are formed and selected
  logic [6:0] committed_base;
  logic [6:0] committed_corrected;

  assign committed_base = committed + (start_now ? need : 7'd0) - 7'(finish_go);
  assign committed_corrected = committed_base - MOST_LEFTOVERS + 7'(link_leftovers);
  assign committed_next = adjust ? committed_corrected : committed_base;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      committed <= 7'd0;
      need <= MOST_LEFTOVERS;
      need_full <= 1'b1;
      stream_started <= 1'b0;
      stream_reserved_full <= 1'b0;
    end else begin
      committed <= committed_next;
      need <= need_next;
      need_full <= !closed_visible;
      if (start_pop) begin
        stream_started <= 1'b0;
      end else if (start_now) begin
        stream_started <= 1'b1;
        stream_reserved_full <= need_full;
      end
    end
  end

  // level buffers; entries stay in place and an age order picks the oldest
  // The registered control bits keep their entries in packed dimensions, so that entry e is bit e
  // for every tool. Unpacked, one reader put entry e at bit DEPTH-1-e, and a comparison that pairs
  // registers by name then took entry 0 for entry 2.
  logic [DEPTH-1:0]            level_valid [LEVELS];
  logic [DEPTH-1:0]            level_moved [LEVELS];
  logic [6:0]                  level_tag [LEVELS][DEPTH];
  logic [63:0]                 level_value [LEVELS][DEPTH];
  logic                        level_null [LEVELS][DEPTH];
  logic [4:0]                  level_flags [LEVELS][DEPTH];
  logic [DEPTH-1:0]            level_first [LEVELS];
  logic [DEPTH-1:0][3:0]       level_next [LEVELS];
  logic [DEPTH-1:0][DEPTH-1:0] level_older [LEVELS];

  // the two oldest entries that stay at their level form the pair
  logic       pair_ok [LEVELS];
  logic [1:0] pair_a [LEVELS];
  logic [1:0] pair_b [LEVELS];
  logic [1:0] level_newest [LEVELS];
  logic       level_full [LEVELS];
  logic [1:0] level_free [LEVELS];

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      logic [1:0] stays;
      stays = 2'd0;
      pair_a[l] = 2'd0;
      pair_b[l] = 2'd1;
      level_newest[l] = 2'd0;
      for (int e = 0; e < DEPTH; e++) begin
        logic [1:0] rank;
        logic       youngest;
        rank = 2'd0;
        youngest = level_valid[l][e];
        for (int j = 0; j < DEPTH; j++) begin
          if (j != e && level_valid[l][j] && !level_moved[l][j] && level_older[l][j][e]) begin
            rank = rank + 2'd1;
          end
          if (j != e && level_valid[l][j] && !level_older[l][j][e]) begin
            youngest = 1'b0;
          end
        end
        if (level_valid[l][e] && !level_moved[l][e]) begin
          stays = stays + 2'd1;
          if (rank == 2'd0) begin
            pair_a[l] = 2'(e);
          end
          if (rank == 2'd1) begin
            pair_b[l] = 2'(e);
          end
        end
        if (youngest) begin
          level_newest[l] = 2'(e);
        end
      end
      pair_ok[l] = stays >= 2'd2;
    end
  end

  // leftover store
  logic                  store_valid [STORE_ENTRIES];
  logic [6:0]            store_tag [STORE_ENTRIES];
  // level of a leftover, or for an accumulator the level of the leftover it takes next
  logic [3:0]            store_level [STORE_ENTRIES];
  logic                  store_first [STORE_ENTRIES];
  logic                  store_paired [STORE_ENTRIES];
  logic [STORE_BITS-1:0] store_partner [STORE_ENTRIES];
  logic                  store_seeded [STORE_ENTRIES];
  logic [63:0]           store_value [STORE_ENTRIES];
  logic                  store_null [STORE_ENTRIES];
  logic [4:0]            store_flags [STORE_ENTRIES];

  // finishing candidate, chosen one cycle ahead
  logic                  candidate_valid;
  logic                  candidate_seed;
  logic [STORE_BITS-1:0] candidate_index;
  logic [STORE_BITS-1:0] candidate_partner;
  logic [6:0]            candidate_tag;
  logic [3:0]            candidate_level;
  logic [63:0]           candidate_a;
  logic                  candidate_a_null;
  logic [4:0]            candidate_a_flags;
  logic [63:0]           candidate_b;
  logic                  candidate_b_null;
  logic [4:0]            candidate_b_flags;

  // slot decision
  logic       combine_go;
  logic [3:0] combine_index;
  logic [1:0] combine_a;
  logic [1:0] combine_b;

  assign combine_index = slot_level - 4'd1;
  assign combine_a = pair_a[combine_index];
  assign combine_b = pair_b[combine_index];

  // moves of marked entries to the store, when arrivals leave the port free
  logic       mover_found;
  logic [3:0] mover_level;
  logic [1:0] mover_entry;
  logic       mover_go;

  always_comb begin
    mover_found = 1'b0;
    mover_level = 4'd0;
    mover_entry = 2'd0;
    for (int l = LEVELS - 1; l >= 0; l--) begin
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (level_valid[l][e] && level_moved[l][e]) begin
          mover_found = 1'b1;
          mover_level = 4'(l);
          mover_entry = 2'(e);
        end
      end
    end
  end

  // first read port of the level buffers
  logic [3:0]  port_level;
  logic [1:0]  port_entry;
  logic [6:0]  port_tag;
  logic [63:0] port_value;
  logic        port_null;
  logic [4:0]  port_flags;
  logic        port_first;
  logic [3:0]  port_next;

  assign port_level = combine_go ? combine_index : mover_level;
  assign port_entry = combine_go ? combine_a : mover_entry;
  assign port_tag = level_tag[port_level][port_entry];
  assign port_value = level_value[port_level][port_entry];
  assign port_null = level_null[port_level][port_entry];
  assign port_flags = level_flags[port_level][port_entry];
  assign port_first = level_first[port_level][port_entry];
  assign port_next = level_next[port_level][port_entry];

  // the stream's queue state and its store need were looked up ahead, for the same tag
  logic       stream_stable;

  assign stream_stable = need_held && need_held_tag == stream_tag;

  // a beat slot handed to ordered work stays unclaimed, and a combine slot is never handed over
  assign ordered_slot = ordered_due && slot_level == 4'd0;

  assign beat_go = slot_level == 4'd0 && !ordered_due && stream_valid && stream_stable && stream_queued
                && (stream_started || commit_ok);
  assign combine_go = slot_level != 4'd0 && slot_level <= 4'(LEVELS) && pair_ok[combine_index];

  // an arrival may take the entry that a combine frees in the same cycle
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      level_free[l] = 2'd0;
      level_full[l] = 1'b1;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (!level_valid[l][e]) begin
          level_free[l] = 2'(e);
          level_full[l] = 1'b0;
        end
      end
      if (level_full[l] && combine_go && int'(combine_index) == l) begin
        level_free[l] = combine_a;
        level_full[l] = 1'b0;
      end
    end
  end

  assign finish_go = !beat_go && !combine_go && !ordered_slot && candidate_valid;
  assign start_pop = beat_go && stream_head_last;

  assign claim = beat_go || combine_go || finish_go;
  assign claim_beat = beat_go;
  assign claim_seed = finish_go && candidate_seed;
  assign claim_entry = stream_head;
  assign claim_last = finish_go && candidate_seed;

  always_comb begin
    claim_tag = stream_tag;
    claim_kind = KIND_BEAT;
    claim_level = 4'd1;
    claim_a = 64'd0;
    claim_a_null = 1'b1;
    claim_b = 64'd0;
    claim_b_null = 1'b1;
    claim_flags = 5'd0;
    if (combine_go) begin
      claim_tag = port_tag;
      claim_kind = KIND_COMBINE;
      claim_level = slot_level + 4'd1;
      claim_a = port_value;
      claim_a_null = port_null;
      claim_b = level_value[combine_index][combine_b];
      claim_b_null = level_null[combine_index][combine_b];
      claim_flags = port_flags | level_flags[combine_index][combine_b];
    end else if (finish_go) begin
      claim_tag = candidate_tag;
      claim_kind = KIND_FINISH;
      claim_level = candidate_level;
      claim_a = candidate_a;
      claim_a_null = candidate_a_null;
      claim_b = candidate_b;
      claim_b_null = candidate_seed || candidate_b_null;
      claim_flags = candidate_a_flags | (candidate_seed ? 5'd0 : candidate_b_flags);
    end
  end

  // arrival of a tree value, classified one cycle after the head
  logic        arrival;
  logic [6:0]  arrival_tag;
  logic [1:0]  arrival_kind;
  logic [3:0]  arrival_level;
  logic [63:0] arrival_value;
  logic        arrival_null;
  logic [4:0]  arrival_flags;
  logic        arrival_closed;
  logic [12:0] arrival_total;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= arrive_valid;
    end
    arrival_tag <= arrive_tag;
    arrival_kind <= arrive_kind;
    arrival_level <= arrive_level;
    arrival_value <= head_value;
    arrival_null <= head_null;
    arrival_flags <= head_flags;
    arrival_closed <= tree_closed[arrive_tag];
    arrival_total <= tree_total[arrive_tag];
  end

  // position of each arriving value at its level, counted per tree
  logic        level_seen [LEVELS + 1];
  logic [6:0]  level_seen_tag [LEVELS + 1];
  logic [12:0] level_seen_count [LEVELS + 1];

  logic        arrival_known;
  logic [12:0] arrival_n;
  logic [3:0]  arrival_index;
  logic [12:0] arrival_position;
  logic        arrival_leftover;
  logic        arrival_store;
  logic        arrival_level_write;
  logic        arrival_level_data;
  logic        arrival_first;
  logic [3:0]  arrival_next;
  logic [12:0] arrival_span;

  assign arrival_known = arrival_closed || (close_held && close_held_tag == arrival_tag);
  assign arrival_n = arrival_closed ? arrival_total : close_held_count;
  assign arrival_index = arrival_level - 4'd1;
  assign arrival_position = (level_seen[arrival_index] && level_seen_tag[arrival_index] == arrival_tag)
                          ? level_seen_count[arrival_index] : 13'd0;
  assign arrival_span = arrival_n >> arrival_index;

  // a value is a leftover when its pair partner would lie beyond the last beat
  assign arrival_leftover = arrival_known && !arrival_position[0] && arrival_span == arrival_position + 13'd1;
  assign arrival_store = arrival && (arrival_kind == KIND_FINISH || arrival_leftover);
  assign arrival_level_write = arrival && !arrival_store;

  // the data goes into the free entry whatever the class, and only the valid bit waits for it
  assign arrival_level_data = arrival && arrival_kind != KIND_FINISH;
  assign arrival_first = arrival_kind == KIND_FINISH || leftover_from(arrival_n, 4'd1) == arrival_level;
  assign arrival_next = leftover_from(arrival_n, arrival_level + 4'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int l = 0; l <= LEVELS; l++) begin
        level_seen[l] <= 1'b0;
      end
    end else begin
      // a new tree on a tag must not continue the counts of the tag's previous tree
      for (int l = 0; l <= LEVELS; l++) begin
        if (start_push && level_seen_tag[l] == beat_tag) begin
          level_seen[l] <= 1'b0;
        end
      end
      if (arrival && arrival_kind != KIND_FINISH) begin
        level_seen[arrival_index] <= 1'b1;
        level_seen_tag[arrival_index] <= arrival_tag;
        level_seen_count[arrival_index] <= arrival_position + 13'd1;
      end
    end
  end

  // a closing tree may have a leftover already waiting at the tail of a level
  logic sweep_mark [LEVELS];

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      sweep_mark[l] = close_held && level_seen[l] && level_seen_tag[l] == close_held_tag
                   && level_seen_count[l][0] && (close_held_count >> l) == level_seen_count[l];
    end
  end

  // the mover reads through the first pair port, so it waits for cycles without a combine
  assign mover_go = mover_found && !arrival_store && !combine_go;

  // level buffer update
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int l = 0; l < LEVELS; l++) begin
        for (int e = 0; e < DEPTH; e++) begin
          level_valid[l][e] <= 1'b0;
          level_moved[l][e] <= 1'b0;
        end
      end
    end else begin
      for (int l = 0; l < LEVELS; l++) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (combine_go && int'(combine_index) == l && (2'(e) == combine_a || 2'(e) == combine_b)) begin
            level_valid[l][e] <= 1'b0;
          end
          if (mover_go && int'(mover_level) == l && 2'(e) == mover_entry) begin
            level_valid[l][e] <= 1'b0;
          end
          if (sweep_mark[l] && 2'(e) == level_newest[l]) begin
            level_moved[l][e] <= 1'b1;
          end
          if (arrival_level_write && int'(arrival_index) == l && 2'(e) == level_free[l]) begin
            level_valid[l][e] <= 1'b1;
            level_moved[l][e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LEVELS; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (sweep_mark[l] && 2'(e) == level_newest[l]) begin
          level_first[l][e] <= leftover_from(close_held_count, 4'd1) == 4'(l + 1);
          level_next[l][e] <= leftover_from(close_held_count, 4'(l + 2));
        end
        if (arrival_level_write && int'(arrival_index) == l && 2'(e) == level_free[l]) begin
          for (int j = 0; j < DEPTH; j++) begin
            level_older[l][j][e] <= 1'b1;
            level_older[l][e][j] <= 1'b0;
          end
        end
      end
    end
  end

  // level entry data, written on its own gated clock
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        clk_entry;
      logic [6:0]  tag;
      logic [63:0] value;
      logic        null_bit;
      logic [4:0]  flags;

      vred_clock_gate u_cg_level (
        .clk         (clk_core),
        .enable      (arrival_level_data && arrival_index == 4'(l) && level_free[l] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        tag <= arrival_tag;
        value <= arrival_value;
        null_bit <= arrival_null;
        flags <= arrival_flags;
      end

      assign level_tag[l][e] = tag;
      assign level_value[l][e] = value;
      assign level_null[l][e] = null_bit;
      assign level_flags[l][e] = flags;
    end
  end

  // store insertion
  logic                  insert;
  logic [6:0]            insert_tag;
  logic [3:0]            insert_level;
  logic                  insert_first;
  logic [3:0]            insert_next;
  logic [63:0]           insert_value;
  logic                  insert_null;
  logic [4:0]            insert_flags;
  logic                  insert_seeded;
  logic                  free_found;
  logic [STORE_BITS-1:0] free_index;
  logic                  partner_found;
  logic [STORE_BITS-1:0] partner_index;

  // the entry is written one cycle after it is chosen, which splits classification from the partner search
  logic insert_seeded_held;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      insert <= 1'b0;
    end else begin
      insert <= arrival_store || mover_go;
    end
    if (arrival_store) begin
      insert_seeded_held <= seeded[arrival_tag] || (seed_load && seed_load_tag == arrival_tag);
    end else begin
      insert_seeded_held <= seeded[port_tag] || (seed_load && seed_load_tag == port_tag);
    end
    if (arrival_store) begin
      insert_tag <= arrival_tag;
      insert_level <= arrival_level;
      insert_first <= arrival_first;
      insert_next <= arrival_next;
      insert_value <= arrival_value;
      insert_null <= arrival_null;
      insert_flags <= arrival_flags;
    end else begin
      insert_tag <= port_tag;
      insert_level <= mover_level + 4'd1;
      insert_first <= port_first;
      insert_next <= port_next;
      insert_value <= port_value;
      insert_null <= port_null;
      insert_flags <= port_flags;
    end
  end

  // a seed written while the entry waited is seen here
  assign insert_seeded = insert_seeded_held || (seed_load && seed_load_tag == insert_tag);

  // the free entry is found a cycle ahead, leaving out the one that is being filled
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_found <= 1'b0;
      free_index <= '0;
    end else begin
      free_found <= 1'b0;
      for (int i = STORE_ENTRIES - 1; i >= 0; i--) begin
        if (!store_valid[i] && !(insert && free_index == STORE_BITS'(i))) begin
          free_found <= 1'b1;
          free_index <= STORE_BITS'(i);
        end
      end
    end
  end

  // at most one leftover of a tree waits at a level, so the match needs no priority
  always_comb begin
    partner_found = 1'b0;
    partner_index = '0;
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      if (store_valid[i] && !store_first[i] && store_tag[i] == insert_tag && store_level[i] == insert_next) begin
        partner_found = 1'b1;
        partner_index = partner_index | STORE_BITS'(i);
      end
    end
  end

  logic                  finish_clear_partner;

  assign finish_clear_partner = finish_go && !candidate_seed;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        store_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < STORE_ENTRIES; i++) begin
        if (finish_go && candidate_index == STORE_BITS'(i)) begin
          store_valid[i] <= 1'b0;
        end
        if (finish_clear_partner && candidate_partner == STORE_BITS'(i)) begin
          store_valid[i] <= 1'b0;
        end
        if (insert && free_index == STORE_BITS'(i)) begin
          store_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      if (insert && free_index == STORE_BITS'(i)) begin
        store_paired[i] <= insert_first && insert_next != 4'd0 && partner_found;
        store_partner[i] <= partner_index;
        store_seeded[i] <= insert_seeded;
      end else begin
        if (insert && !insert_first && store_valid[i] && store_first[i] && store_tag[i] == insert_tag
            && store_level[i] == insert_level) begin
          store_paired[i] <= 1'b1;
          store_partner[i] <= free_index;
        end
        if (seed_load && store_valid[i] && store_tag[i] == seed_load_tag) begin
          store_seeded[i] <= 1'b1;
        end
      end
    end
  end

  // store entry data, written on its own gated clock
  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_store
    logic        clk_entry;
    logic [6:0]  tag;
    logic [3:0]  level;
    logic        first;
    logic [63:0] value;
    logic        null_bit;
    logic [4:0]  flags;

    vred_clock_gate u_cg_store (
      .clk         (clk_core),
      .enable      (insert && free_index == STORE_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      tag <= insert_tag;
      level <= insert_first ? insert_next : insert_level;
      first <= insert_first;
      value <= insert_value;
      null_bit <= insert_null;
      flags <= insert_flags;
    end

    assign store_tag[i] = tag;
    assign store_level[i] = level;
    assign store_first[i] = first;
    assign store_value[i] = value;
    assign store_null[i] = null_bit;
    assign store_flags[i] = flags;
  end

  // trees with work left in the store, oldest first, each with the store entry of its accumulator
  logic                  order_valid [STORE_ENTRIES];
  logic [6:0]            order_tag [STORE_ENTRIES];
  logic                  order_acc [STORE_ENTRIES];
  logic [STORE_BITS-1:0] order_index [STORE_ENTRIES];
  logic                  order_remove;
  logic                  order_found_remove;
  logic [STORE_BITS-1:0] order_remove_at;
  logic                  order_full;

  assign order_remove = finish_go && candidate_seed;

  always_comb begin
    order_found_remove = 1'b0;
    order_remove_at = '0;
    for (int p = 0; p < STORE_ENTRIES; p++) begin
      if (order_valid[p] && order_tag[p] == candidate_tag) begin
        order_found_remove = 1'b1;
        order_remove_at = order_remove_at | STORE_BITS'(p);
      end
    end
  end

  assign order_full = order_valid[STORE_ENTRIES - 1];

  // valid bits after the removal, used to find the tail for a new tree
  logic order_next_valid [STORE_ENTRIES];
  logic order_tail [STORE_ENTRIES];

  always_comb begin
    for (int p = 0; p < STORE_ENTRIES; p++) begin
      if (order_remove && STORE_BITS'(p) >= order_remove_at) begin
        order_next_valid[p] = (p + 1 < STORE_ENTRIES) ? order_valid[(p + 1) % STORE_ENTRIES] : 1'b0;
      end else begin
        order_next_valid[p] = order_valid[p];
      end
    end
    for (int p = 0; p < STORE_ENTRIES; p++) begin
      order_tail[p] = !order_next_valid[p] && (p == 0 || order_next_valid[(p + STORE_ENTRIES - 1) % STORE_ENTRIES]);
    end
  end

  // a finished tree leaves its place and the younger ones move up by one
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int p = 0; p < STORE_ENTRIES; p++) begin
        order_valid[p] <= 1'b0;
        order_acc[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < STORE_ENTRIES; p++) begin
        int from;
        logic moved_valid;
        logic moved_acc;
        from = (order_remove && STORE_BITS'(p) >= order_remove_at) ? p + 1 : p;
        if (from < STORE_ENTRIES) begin
          moved_valid = order_valid[from];
          moved_acc = order_acc[from];
          order_tag[p] <= order_tag[from];
          order_index[p] <= order_index[from];
          if (insert && insert_first && order_valid[from] && order_tag[from] == insert_tag) begin
            moved_acc = 1'b1;
            order_index[p] <= free_index;
          end
          if (finish_go && order_valid[from] && order_tag[from] == candidate_tag) begin
            moved_acc = 1'b0;
          end
        end else begin
          moved_valid = 1'b0;
          moved_acc = 1'b0;
        end
        if (start_now && order_tail[p]) begin
          moved_valid = 1'b1;
          moved_acc = 1'b0;
          order_tag[p] <= stream_tag;
        end
        order_valid[p] <= moved_valid;
        order_acc[p] <= moved_acc;
      end
    end
  end

  // finishing candidates: the oldest tree whose accumulator can take its next add is chosen, and the
  // values are read a cycle later. both registered choices stay out of the search, so a choice never
  // names an entry that the add of the same cycle removes. the choice is held until the candidate
  // takes it, because a search that skips its last choice alternates between the two oldest trees.
  logic                  entry_ready [STORE_ENTRIES];
  logic                  ready_found;
  logic [STORE_BITS-1:0] ready_index;
  logic                  chosen_valid;
  logic [STORE_BITS-1:0] chosen_index;
  logic                  candidate_load;
  logic                  chosen_load;

  assign candidate_load = !candidate_valid || finish_go;
  assign chosen_load = !chosen_valid || candidate_load;

  always_comb begin
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      entry_ready[i] = store_valid[i] && store_first[i]
                    && (store_level[i] != 4'd0 ? store_paired[i] : store_seeded[i])
                    && !(chosen_valid && chosen_index == STORE_BITS'(i))
                    && !(candidate_valid && candidate_index == STORE_BITS'(i));
    end
  end

  always_comb begin
    ready_found = 1'b0;
    ready_index = '0;
    for (int p = STORE_ENTRIES - 1; p >= 0; p--) begin
      if (order_valid[p] && order_acc[p] && entry_ready[order_index[p]]) begin
        ready_found = 1'b1;
        ready_index = order_index[p];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      chosen_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (chosen_load) begin
        chosen_valid <= ready_found;
      end
      if (candidate_load) begin
        candidate_valid <= chosen_valid;
      end
    end
    if (chosen_load) begin
      chosen_index <= ready_index;
    end
    if (candidate_load) begin
      candidate_index <= chosen_index;
      candidate_partner <= store_partner[chosen_index];
      candidate_seed <= store_level[chosen_index] == 4'd0;
      candidate_tag <= store_tag[chosen_index];
      candidate_level <= store_level[chosen_index];
      candidate_a <= store_value[chosen_index];
      candidate_a_null <= store_null[chosen_index];
      candidate_a_flags <= store_flags[chosen_index];
      candidate_b <= store_value[store_partner[chosen_index]];
      candidate_b_null <= store_null[store_partner[chosen_index]];
      candidate_b_flags <= store_flags[store_partner[chosen_index]];
    end
  end

  // design checks
  always_ff @(posedge clk_core) begin
    if (rst_core_n) begin
      if (combine_go) begin
        assert (port_tag == level_tag[combine_index][combine_b])
          else $error("level pair of two trees");
      end
      if (arrival_level_write) begin
        assert (arrival_level >= 4'd1 && arrival_level <= 4'(LEVELS)) else $error("tree value above the top level");
      end
      if (arrival && arrival_kind == KIND_FINISH) begin
        assert (arrival_known) else $error("finishing add of an open tree");
      end
      if (insert) begin
        assert (free_found) else $error("leftover store overflow");
      end
      assert (committed <= 7'(STORE_ENTRIES)) else $error("leftover store over-committed");
      assert (!(start_now && order_full && !order_remove)) else $error("finishing order list overflow");
      if (order_remove) begin
        assert (order_found_remove) else $error("finished tree missing from the finishing order");
      end
      assert (!(start_push && start_count == (START_BITS+1)'(START_DEPTH))) else $error("tree start list overflow");
      for (int l = 0; l < LEVELS; l++) begin
        if (arrival_level_write && int'(arrival_index) == l) begin
          assert (!level_full[l]) else $error("level buffer overflow");
        end
        if (sweep_mark[l]) begin
          assert (level_valid[l][level_newest[l]] && level_tag[l][level_newest[l]] == close_held_tag)
            else $error("waiting leftover is not the newest entry of its level");
        end
      end
    end
  end

endmodule
