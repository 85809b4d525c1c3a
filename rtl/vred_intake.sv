module vred_intake (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_port_n,
  input  logic              cfg_valid,
  input  logic              cfg_enable,

  input  logic              op_valid,
  output logic              op_ready,
  input  logic [1023:0]     op_data,
  input  logic [15:0]       op_mask,
  input  logic [6:0]        op_tag,
  input  logic              op_mode,
  input  logic              op_first,
  input  logic              op_last,

  output logic [15:0]       lane_wr_en,
  output logic [15:0][6:0]  lane_wr_entry,
  output logic [15:0][63:0] lane_wr_data,
  output logic [15:0]       lane_wr_mask,

  input  logic              free_valid,
  input  logic [6:0]        free_entry,

  output logic              beat_valid,
  output logic [6:0]        beat_entry,
  output logic [6:0]        beat_tag,
  output logic              beat_first,
  output logic              beat_last,
  output logic              beat_mode,
  input  logic              tree_hold,

  input  logic              release_valid,
  input  logic [6:0]        release_tag,

  output logic              ev_beat,
  output logic              error_valid,
  output logic [2:0]        error_code,
  output logic [6:0]        error_tag
);

  localparam int ENTRIES = 128;
  localparam int TREE_BEATS_MAX = 4096;

  localparam logic [1:0] TAG_IDLE   = 2'd0;
  localparam logic [1:0] TAG_OPEN   = 2'd1;
  localparam logic [1:0] TAG_CLOSED = 2'd2;
  localparam logic [1:0] TAG_LONG   = 2'd3;

  localparam logic [2:0] ERR_FIRST_BUSY = 3'd1;
  localparam logic [2:0] ERR_NO_FIRST   = 3'd2;
  localparam logic [2:0] ERR_AFTER_LAST = 3'd3;
  localparam logic [2:0] ERR_TREE_OPEN  = 3'd4;
  localparam logic [2:0] ERR_TREE_LONG  = 3'd5;

  logic              accept;
  logic              s1_valid;
  logic [1023:0]     s1_data;
  logic [15:0]       s1_mask;
  logic [6:0]        s1_tag;
  logic              s1_mode;
  logic              s1_first;
  logic              s1_last;

  logic [127:0]      free_map;
  logic [6:0]        next_entry;
  logic              next_valid;
  logic [7:0]        credits;

  logic [127:0][1:0] tag_state;
  logic              tree_open;
  logic [6:0]        tree_tag;
  logic [11:0]       tree_count;

  assign accept = op_valid & op_ready;

  // intake register
  always_ff @(posedge clk_core) begin
    s1_data  <= op_data;
    s1_mask  <= op_mask;
    s1_tag   <= op_tag;
    s1_mode  <= op_mode;
    s1_first <= op_first;
    s1_last  <= op_last;
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  // misuse checks
  logic [1:0] state;
  logic       in_tree;
  logic       legal;
  logic       tree_full;
  logic [2:0] misuse_code;
  logic [1:0] state_next;

  assign state     = tag_state[s1_tag];
  assign in_tree   = tree_open && (tree_tag == s1_tag);
  assign tree_full = (tree_count == 12'(TREE_BEATS_MAX - 1));

  always_comb begin
    legal       = 1'b0;
    misuse_code = 3'd0;
    state_next  = state;
    if (s1_first) begin
      if (state != TAG_IDLE) begin
        misuse_code = ERR_FIRST_BUSY;
      end else if (s1_mode && tree_open) begin
        misuse_code = ERR_TREE_OPEN;
      end else begin
        legal      = 1'b1;
        state_next = s1_last ? TAG_CLOSED : TAG_OPEN;
      end
    end else begin
      case (state)
        TAG_IDLE: misuse_code = ERR_NO_FIRST;
        TAG_CLOSED: misuse_code = ERR_AFTER_LAST;
        TAG_LONG: begin
          misuse_code = ERR_TREE_LONG;
          if (s1_last) begin
            state_next = TAG_CLOSED;
          end
        end
        default: begin
          legal = 1'b1;
          if (s1_last) begin
            state_next = TAG_CLOSED;
          end else if (in_tree && tree_full) begin
            state_next = TAG_LONG;
          end
        end
      endcase
    end
  end

  logic drop;
  logic take;
  logic closes_tree;
  logic link_last;

  assign drop        = s1_valid && !legal;
  assign take        = s1_valid && legal;
  assign closes_tree = in_tree && !s1_first && (s1_last || tree_full);
  assign link_last   = s1_last || (in_tree && !s1_first && tree_full);

  // per-tag state
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_state <= '0;
    end else begin
      if (s1_valid) begin
        tag_state[s1_tag] <= state_next;
      end
      if (release_valid) begin
        tag_state[release_tag] <= TAG_IDLE;
      end
    end
  end

  // open tree reduction
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tree_open  <= 1'b0;
      tree_tag   <= '0;
      tree_count <= '0;
    end else if (take) begin
      if (s1_first && s1_mode && !s1_last) begin
        tree_open  <= 1'b1;
        tree_tag   <= s1_tag;
        tree_count <= 12'd1;
      end else if (closes_tree) begin
        tree_open <= 1'b0;
      end else if (in_tree) begin
        tree_count <= tree_count + 12'd1;
      end
    end
  end

  // free list
  // the next entry is picked a cycle ahead, so the column 0 write address comes from a flop
  // every beat in the intake register takes the entry, and a dropped beat gives it back a
  // cycle later, which keeps the misuse checks out of the pick
  logic         drop_returned;
  logic [6:0]   drop_entry;
  logic [127:0] returned;
  logic [127:0] picked;
  logic         refill;
  logic [6:0]   pick_index;
  logic         pick_found;

  assign returned = (free_valid ? (128'd1 << free_entry) : 128'd0)
                  | (drop_returned ? (128'd1 << drop_entry) : 128'd0);
  assign refill   = s1_valid || !next_valid;
  assign picked   = (refill && pick_found) ? (128'd1 << pick_index) : 128'd0;

  vred_intake_pick u_pick (
    .candidates (free_map),
    .found      (pick_found),
    .index      (pick_index)
  );

  always_ff @(posedge clk_core) begin
    drop_entry <= next_entry;
    if (!rst_core_n) begin
      free_map      <= '1;
      next_entry    <= '0;
      next_valid    <= 1'b0;
      drop_returned <= 1'b0;
    end else begin
      free_map      <= (free_map & ~picked) | returned;
      drop_returned <= drop;
      if (refill) begin
        next_entry <= pick_index;
        next_valid <= pick_found;
      end
    end
  end

  // tree hold
  // while a tree is open at the intake, a second tree first beat is a misuse that never reaches
  // the scheduler, so tree_hold leaves the port open for the open tree's own beats, which the
  // scheduler may need before it can drop the hold, and closes it after a beat that could close
  // the tree
  logic tree_stays_open;
  logic closing_offer;
  logic tree_blocks;

  assign closing_offer   = accept && !op_first && (op_tag == tree_tag)
                         && (op_last || tree_count >= 12'(TREE_BEATS_MAX - 2));
  assign tree_stays_open = tree_open && !(s1_valid && closes_tree) && !closing_offer;
  assign tree_blocks     = tree_hold && !tree_stays_open;

  // beat credits
  // op_ready is a flop, and the late op_valid only picks one of two compares in front of it
  logic [7:0] credits_returned;
  logic [7:0] credits_next;
  logic       ready_next;
  logic       allowed;

  assign credits_returned = credits + {7'd0, free_valid} + {7'd0, drop_returned};
  assign credits_next     = credits_returned - {7'd0, accept};
  assign allowed          = cfg_valid && cfg_enable && !tree_blocks;
  assign ready_next       = allowed && (accept ? (credits_returned > 8'd1) : (credits_returned != 8'd0));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= 8'(ENTRIES);
    end else begin
      credits <= credits_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_port_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= ready_next;
    end
  end

  // beat link and events
  always_ff @(posedge clk_core) begin
    beat_entry  <= next_entry;
    beat_tag    <= s1_tag;
    beat_first  <= s1_first;
    beat_last   <= link_last;
    beat_mode   <= s1_first ? s1_mode : in_tree;
    error_code  <= misuse_code;
    error_tag   <= s1_tag;
    if (!rst_core_n) begin
      beat_valid  <= 1'b0;
      ev_beat     <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      beat_valid  <= take;
      ev_beat     <= s1_valid;
      error_valid <= drop;
    end
  end

  // write pipeline
  // column c holds lanes 2c, 2c+1, 14-2c and 15-2c and is written c cycles after column 0
  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int LANE_A = 2 * column;
    localparam int LANE_B = 14 - 2 * column;

    logic [column:0]            stage_en;
    logic [column:0][6:0]       stage_entry;
    logic [column:0][3:0][63:0] stage_data;
    logic [column:0][3:0]       stage_mask;

    assign stage_en[0]    = s1_valid;
    assign stage_entry[0] = next_entry;
    assign stage_data[0]  = {s1_data[64*LANE_B+127 -: 128], s1_data[64*LANE_A+127 -: 128]};
    assign stage_mask[0]  = {s1_mask[LANE_B+1 -: 2], s1_mask[LANE_A+1 -: 2]};

    for (genvar stage = 1; stage <= column; stage++) begin : g_stage
      always_ff @(posedge clk_core) begin
        stage_entry[stage] <= stage_entry[stage-1];
        stage_data[stage]  <= stage_data[stage-1];
        stage_mask[stage]  <= stage_mask[stage-1];
        if (!rst_core_n) begin
          stage_en[stage] <= 1'b0;
        end else begin
          stage_en[stage] <= stage_en[stage-1];
        end
      end
    end

    assign lane_wr_en[LANE_A]       = stage_en[column];
    assign lane_wr_en[LANE_A+1]     = stage_en[column];
    assign lane_wr_en[LANE_B]       = stage_en[column];
    assign lane_wr_en[LANE_B+1]     = stage_en[column];
    assign lane_wr_entry[LANE_A]    = stage_entry[column];
    assign lane_wr_entry[LANE_A+1]  = stage_entry[column];
    assign lane_wr_entry[LANE_B]    = stage_entry[column];
    assign lane_wr_entry[LANE_B+1]  = stage_entry[column];
    assign lane_wr_data[LANE_A]     = stage_data[column][0];
    assign lane_wr_data[LANE_A+1]   = stage_data[column][1];
    assign lane_wr_data[LANE_B]     = stage_data[column][2];
    assign lane_wr_data[LANE_B+1]   = stage_data[column][3];
    assign lane_wr_mask[LANE_A]     = stage_mask[column][0];
    assign lane_wr_mask[LANE_A+1]   = stage_mask[column][1];
    assign lane_wr_mask[LANE_B]     = stage_mask[column][2];
    assign lane_wr_mask[LANE_B+1]   = stage_mask[column][3];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && s1_valid) begin
      assert (next_valid) else $error("vred_intake: beat with no free entry");
    end
    if (rst_core_n && accept) begin
      assert (credits != 8'd0) else $error("vred_intake: beat accepted with no credit");
    end
  end

endmodule
