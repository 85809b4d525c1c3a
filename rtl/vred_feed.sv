module vred_feed #(
  parameter int SKID_DEPTH   = 8,
  parameter int CHAIN_STAGES = 9
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        dec_in_valid,
  input  logic [6:0]  dec_in_tag,
  input  logic        dec_in_beat,
  input  logic [6:0]  dec_in_entry,
  input  logic        dec_in_free,
  input  logic [63:0] dec_in_a,
  input  logic        dec_in_a_null,
  input  logic [63:0] dec_in_b,
  input  logic        dec_in_b_null,

  output logic        dec_out_valid,
  output logic [6:0]  dec_out_tag,
  output logic        dec_out_beat,
  output logic [6:0]  dec_out_entry,
  output logic        dec_out_free,

  input  logic        mask_wr_en,
  input  logic [6:0]  mask_wr_entry,
  input  logic [1:0]  mask_wr_bits,

  output logic        lane_rd_en,
  output logic [6:0]  lane_rd_entry,
  input  logic [63:0] lane0_rd_data,
  input  logic [63:0] lane1_rd_data,

  output logic        free_valid,
  output logic [6:0]  free_entry,

  output logic        feed_valid,
  output logic [63:0] feed_lane0,
  output logic [63:0] feed_lane1,
  output logic [1:0]  feed_mask,
  output logic [6:0]  feed_check,
  input  logic        feed_credit
);

  // mask flops
  logic [127:0][1:0] mask_bits;

  always_ff @(posedge clk_core) begin
    if (mask_wr_en) begin
      mask_bits[mask_wr_entry] <= mask_wr_bits;
    end
  end

  // lane read
  assign lane_rd_en    = dec_in_valid && dec_in_beat;
  assign lane_rd_entry = dec_in_entry;

  logic        read_valid;
  logic [6:0]  read_tag;
  logic        read_beat;
  logic [1:0]  read_mask;
  logic [63:0] read_a;
  logic        read_a_null;
  logic [63:0] read_b;
  logic        read_b_null;

  always_ff @(posedge clk_core) begin
    read_tag    <= dec_in_tag;
    read_beat   <= dec_in_beat;
    read_mask   <= mask_bits[dec_in_entry];
    read_a      <= dec_in_a;
    read_a_null <= dec_in_a_null;
    read_b      <= dec_in_b;
    read_b_null <= dec_in_b_null;
    if (!rst_core_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= dec_in_valid;
    end
  end

  // push to the skid buffer
  always_ff @(posedge clk_core) begin
    feed_lane0 <= read_beat ? lane0_rd_data : read_a;
    feed_lane1 <= read_beat ? lane1_rd_data : read_b;
    feed_mask  <= read_beat ? read_mask : {!read_b_null, !read_a_null};
    feed_check <= read_tag;
    if (!rst_core_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= read_valid;
    end
  end

  // skid credits
  localparam int CREDIT_BITS = $clog2(SKID_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= CREDIT_BITS'(SKID_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(feed_valid) + CREDIT_BITS'(feed_credit);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_n && feed_valid) begin
      assert (credits != '0) else $error("vred_feed: push with no skid credit");
    end
  end

  // entry release after this feeder's read
  always_ff @(posedge clk_core) begin
    free_entry <= dec_in_entry;
    if (!rst_core_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= dec_in_valid && dec_in_beat && dec_in_free;
    end
  end

  // decision line to the next feeder
  if (CHAIN_STAGES == 0) begin : g_chain_end
    assign dec_out_valid = 1'b0;
    assign dec_out_tag   = '0;
    assign dec_out_beat  = 1'b0;
    assign dec_out_entry = '0;
    assign dec_out_free  = 1'b0;
  end else begin : g_chain
    logic [CHAIN_STAGES-1:0]      chain_valid;
    logic [CHAIN_STAGES-1:0][6:0] chain_tag;
    logic [CHAIN_STAGES-1:0]      chain_beat;
    logic [CHAIN_STAGES-1:0][6:0] chain_entry;
    logic [CHAIN_STAGES-1:0]      chain_free;

    always_ff @(posedge clk_core) begin
      chain_tag[0]   <= dec_in_tag;
      chain_beat[0]  <= dec_in_beat;
      chain_entry[0] <= dec_in_entry;
      chain_free[0]  <= dec_in_free;
      for (int stage = 1; stage < CHAIN_STAGES; stage++) begin
        chain_tag[stage]   <= chain_tag[stage-1];
        chain_beat[stage]  <= chain_beat[stage-1];
        chain_entry[stage] <= chain_entry[stage-1];
        chain_free[stage]  <= chain_free[stage-1];
      end
      if (!rst_core_n) begin
        chain_valid <= '0;
      end else begin
        chain_valid[0] <= dec_in_valid;
        for (int stage = 1; stage < CHAIN_STAGES; stage++) begin
          chain_valid[stage] <= chain_valid[stage-1];
        end
      end
    end

    assign dec_out_valid = chain_valid[CHAIN_STAGES-1];
    assign dec_out_tag   = chain_tag[CHAIN_STAGES-1];
    assign dec_out_beat  = chain_beat[CHAIN_STAGES-1];
    assign dec_out_entry = chain_entry[CHAIN_STAGES-1];
    assign dec_out_free  = chain_free[CHAIN_STAGES-1];
  end

endmodule
