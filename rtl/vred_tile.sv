module vred_tile #(
  parameter int SKID_DEPTH = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        ring_in_valid,
  input  logic [6:0]  ring_in_tag,
  input  logic        ring_in_mode,
  input  logic [1:0]  ring_in_kind,
  input  logic        ring_in_last,
  input  logic [63:0] ring_in_value,
  input  logic        ring_in_null,
  input  logic [4:0]  ring_in_flags,

  output logic        ring_out_valid,
  output logic [6:0]  ring_out_tag,
  output logic        ring_out_mode,
  output logic [1:0]  ring_out_kind,
  output logic        ring_out_last,
  output logic [63:0] ring_out_value,
  output logic        ring_out_null,
  output logic [4:0]  ring_out_flags,

  input  logic        inject_ctl,
  input  logic        inject_load,
  input  logic        inject_valid,
  input  logic [6:0]  inject_tag,
  input  logic        inject_mode,
  input  logic [1:0]  inject_kind,
  input  logic        inject_last,
  input  logic [63:0] inject_value,
  input  logic        inject_null,
  input  logic [4:0]  inject_flags,

  input  logic        feed_valid,
  input  logic [63:0] feed_lane0,
  input  logic [63:0] feed_lane1,
  input  logic [1:0]  feed_mask,
  input  logic [6:0]  feed_check,
  output logic        feed_credit
);

  localparam int PointerWidth = $clog2(SKID_DEPTH);
  localparam int CountWidth = $clog2(SKID_DEPTH + 1);
  localparam int EntryWidth = 7 + 2 + 64 + 64;

  // chains are stitched in the layout
  assign scan_out = 4'b0000;

  // hop register
  logic        hop_valid;
  logic [6:0]  hop_tag;
  logic        hop_mode;
  logic [1:0]  hop_kind;
  logic        hop_last;
  logic [63:0] hop_value;
  logic        hop_null;
  logic [4:0]  hop_flags;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    hop_tag <= ring_in_tag;
    hop_mode <= ring_in_mode;
    hop_kind <= ring_in_kind;
    hop_last <= ring_in_last;
    hop_value <= ring_in_value;
    hop_null <= ring_in_null;
    hop_flags <= ring_in_flags;
  end

  // slot entering adder 0
  logic        slot_valid;
  logic [6:0]  slot_tag;
  logic        slot_mode;
  logic [1:0]  slot_kind;
  logic        slot_last;
  logic [63:0] slot_value;
  logic        slot_null;
  logic [4:0]  slot_flags;
  logic        slot_load;

  assign slot_load = inject_ctl & inject_load;
  assign slot_valid = inject_ctl ? inject_valid : hop_valid;
  assign slot_tag = inject_ctl ? inject_tag : hop_tag;
  assign slot_mode = inject_ctl ? inject_mode : hop_mode;
  assign slot_kind = inject_ctl ? inject_kind : hop_kind;
  assign slot_last = inject_ctl ? inject_last : hop_last;
  assign slot_value = slot_load ? inject_value : hop_value;
  assign slot_null = slot_load ? inject_null : hop_null;
  assign slot_flags = slot_load ? inject_flags : hop_flags;

  // skid buffer
  logic [EntryWidth-1:0] skid_entry [SKID_DEPTH];
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [CountWidth-1:0] skid_count;
  logic                  skid_empty;
  logic                  skid_full;
  logic                  skid_push;
  logic                  skid_pop;

  assign skid_empty = skid_count == '0;
  assign skid_full = skid_count == CountWidth'(SKID_DEPTH);
  assign skid_push = feed_valid;
  assign skid_pop = slot_valid & ~skid_empty;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
      feed_credit <= 1'b0;
    end else begin
      if (skid_push) begin
        write_pointer <= (write_pointer == PointerWidth'(SKID_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (skid_pop) begin
        read_pointer <= (read_pointer == PointerWidth'(SKID_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      skid_count <= skid_count + CountWidth'(skid_push) - CountWidth'(skid_pop);
      feed_credit <= skid_pop;
    end
  end

  // a clock gate per entry saves the hold multiplexers
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic                  clk_entry;
    logic [EntryWidth-1:0] stored;

    vred_clock_gate u_cg_skid (
      .clk         (clk_core),
      .enable      (skid_push && write_pointer == PointerWidth'(entry)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= {feed_check, feed_mask, feed_lane1, feed_lane0};
    end

    assign skid_entry[entry] = stored;
  end

  logic [63:0] head_lane0;
  logic [63:0] head_lane1;
  logic [1:0]  head_mask;
  logic [6:0]  head_check;

  logic [EntryWidth-1:0] skid_head;

  // a one-hot select, so pointer codes past the last entry read zero, not x
  always_comb begin
    skid_head = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (read_pointer == PointerWidth'(entry)) begin
        skid_head = skid_entry[entry];
      end
    end
  end

  assign {head_check, head_mask, head_lane1, head_lane0} = skid_head;

  always_ff @(posedge clk_core) begin
    if (rst_core_n && slot_valid) begin
      assert (!skid_empty)
        else $error("vred_tile: valid slot (tag %0d) met an empty skid buffer", slot_tag);
      assert (skid_empty || head_check == slot_tag)
        else $error("vred_tile: skid entry for tag %0d met the slot of tag %0d", head_check, slot_tag);
    end
    if (rst_core_n && skid_push && !skid_pop) begin
      assert (!skid_full)
        else $error("vred_tile: push into a full skid buffer");
    end
  end

  // adder 0, lane 2k on the b side in both modes so that only the a side
  // waits for the mode select
  logic [63:0] add0_sum;
  logic        add0_null;
  logic [4:0]  add0_flags;
  logic        add0_valid;

  vred_fpadd u_add0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (slot_valid),
    .in_a       (slot_mode ? head_lane1 : slot_value),
    .in_a_null  (slot_mode ? ~head_mask[1] : slot_null),
    .in_b       (head_lane0),
    .in_b_null  (~head_mask[0]),
    .in_flags   (5'b00000),
    .out_valid  (add0_valid),
    .out_sum    (add0_sum),
    .out_null   (add0_null),
    .out_flags  (add0_flags)
  );

  // delay line, lane 2k+1 or ring value
  logic [63:0] delay_value [4];
  logic        delay_null [4];
  logic        delay_enable [4];

  assign delay_enable[0] = slot_valid;

  for (genvar stage = 0; stage < 4; stage++) begin : g_delay
    logic        clk_delay;
    logic [63:0] value;
    logic        null_bit;

    vred_clock_gate u_cg_delay (
      .clk         (clk_core),
      .enable      (delay_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (clk_delay)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge clk_delay) begin
        value <= slot_mode ? slot_value : head_lane1;
        null_bit <= slot_mode ? slot_null : ~head_mask[1];
      end
    end else begin : g_next
      always_ff @(posedge clk_delay) begin
        value <= delay_value[stage-1];
        null_bit <= delay_null[stage-1];
      end
    end

    assign delay_value[stage] = value;
    assign delay_null[stage] = null_bit;
  end

  // tag pipeline, ungated
  logic       tag_valid [8];
  logic [6:0] tag_tag [8];
  logic       tag_mode [8];
  logic [1:0] tag_kind [8];
  logic       tag_last [8];
  logic [4:0] tag_flags [4];

  for (genvar stage = 1; stage < 4; stage++) begin : g_delay_enable
    assign delay_enable[stage] = tag_valid[stage-1];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int stage = 0; stage < 8; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= slot_valid;
      for (int stage = 1; stage < 8; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    tag_tag[0] <= slot_tag;
    tag_mode[0] <= slot_mode;
    tag_kind[0] <= slot_kind;
    tag_last[0] <= slot_last;
    tag_flags[0] <= slot_flags;
    for (int stage = 1; stage < 4; stage++) begin
      tag_flags[stage] <= tag_flags[stage-1];
    end
    for (int stage = 1; stage < 8; stage++) begin
      tag_tag[stage] <= tag_tag[stage-1];
      tag_mode[stage] <= tag_mode[stage-1];
      tag_kind[stage] <= tag_kind[stage-1];
      tag_last[stage] <= tag_last[stage-1];
    end
  end

  // adder 1
  vred_fpadd u_add1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .in_valid   (add0_valid),
    .in_a       (add0_sum),
    .in_a_null  (add0_null),
    .in_b       (delay_value[3]),
    .in_b_null  (delay_null[3]),
    .in_flags   (tag_flags[3] | add0_flags),
    .out_valid  (),
    .out_sum    (ring_out_value),
    .out_null   (ring_out_null),
    .out_flags  (ring_out_flags)
  );

  // ring output
  assign ring_out_valid = tag_valid[7];
  assign ring_out_tag = tag_tag[7];
  assign ring_out_mode = tag_mode[7];
  assign ring_out_kind = tag_kind[7];
  assign ring_out_last = tag_last[7];


endmodule
