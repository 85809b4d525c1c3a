module vred (
  input  logic           clk_core,
  input  logic           pclk,
  input  logic           rst_core_n,
  input  logic           rst_apb_n,
  input  logic           scan_en,
  input  logic           scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]    scan_out,

  input  logic           op_valid,
  output logic           op_ready,
  input  logic [1023:0]  op_data,
  input  logic [15:0]    op_mask,
  input  logic [6:0]     op_tag,
  input  logic           op_mode,
  input  logic           op_first,
  input  logic           op_last,

  input  logic           seed_valid,
  output logic           seed_ready,
  input  logic [63:0]    seed_data,
  input  logic [6:0]     seed_tag,

  output logic           res_valid,
  input  logic           res_ready,
  output logic [63:0]    res_data,
  output logic [4:0]     res_flags,
  output logic [6:0]     res_tag,

  input  logic [511:0]   ld_in_data,
  input  logic [63:0]    ld_in_be,
  input  logic           ld_in_valid,
  output logic [511:0]   ld_out_data,
  output logic [63:0]    ld_out_be,
  output logic           ld_out_valid,

  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr
);

  // credits of each feeder, equal to the default SKID_DEPTH of vred_tile
  localparam int SKID_DEPTH = 12;
  localparam int RESULT_DEPTH = 9;

  // resets
  logic rst_core_port_n;
  logic rst_core_sync_n;
  logic rst_apb_port_n;
  logic rst_apb_sync_n;

  vred_rst_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_port_n (rst_core_port_n),
    .rst_sync_n (rst_core_sync_n)
  );

  vred_rst_sync u_rst_apb (
    .clk        (pclk),
    .rst_n      (rst_apb_n),
    .scan_mode  (scan_mode),
    .rst_port_n (rst_apb_port_n),
    .rst_sync_n (rst_apb_sync_n)
  );

  // configuration and events
  logic       cfg_valid;
  logic       cfg_enable;
  logic       ev_beat;
  logic       ev_park;
  logic       ev_error;
  logic [2:0] ev_error_code;
  logic [6:0] ev_error_tag;

  // intake
  logic [15:0]       lane_wr_en;
  logic [15:0][6:0]  lane_wr_entry;
  logic [15:0][63:0] lane_wr_data;
  logic [15:0]       lane_wr_mask;
  logic              free_valid;
  logic [6:0]        free_entry;
  logic              beat_valid;
  logic [6:0]        beat_entry;
  logic [6:0]        beat_tag;
  logic              beat_first;
  logic              beat_last;
  logic              beat_mode;
  logic              tree_hold;
  logic              release_valid;
  logic [6:0]        release_tag;
  logic              intake_error_valid;
  logic [2:0]        intake_error_code;
  logic [6:0]        intake_error_tag;

  vred_intake u_intake (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .rst_port_n    (rst_core_port_n),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_mask       (op_mask),
    .op_tag        (op_tag),
    .op_mode       (op_mode),
    .op_first      (op_first),
    .op_last       (op_last),
    .lane_wr_en    (lane_wr_en),
    .lane_wr_entry (lane_wr_entry),
    .lane_wr_data  (lane_wr_data),
    .lane_wr_mask  (lane_wr_mask),
    .free_valid    (free_valid),
    .free_entry    (free_entry),
    .beat_valid    (beat_valid),
    .beat_entry    (beat_entry),
    .beat_tag      (beat_tag),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_mode     (beat_mode),
    .tree_hold     (tree_hold),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .ev_beat       (ev_beat),
    .error_valid   (intake_error_valid),
    .error_code    (intake_error_code),
    .error_tag     (intake_error_tag)
  );

  // seed
  logic        sched_seed_valid;
  logic [6:0]  sched_seed_tag;
  logic [63:0] sched_seed_value;
  logic        seed_hold;

  vred_seed u_seed (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .rst_port_n         (rst_core_port_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .seed_valid         (seed_valid),
    .seed_ready         (seed_ready),
    .seed_data          (seed_data),
    .seed_tag           (seed_tag),
    .seed_out_valid     (sched_seed_valid),
    .seed_out_tag       (sched_seed_tag),
    .seed_out_value     (sched_seed_value),
    .seed_hold          (seed_hold),
    .release_valid      (release_valid),
    .release_tag        (release_tag),
    .intake_error_valid (intake_error_valid),
    .intake_error_code  (intake_error_code),
    .intake_error_tag   (intake_error_tag),
    .ev_error           (ev_error),
    .ev_error_code      (ev_error_code),
    .ev_error_tag       (ev_error_tag)
  );

  // ring, index k is the output of tile k
  logic [7:0]       ring_valid;
  logic [7:0][6:0]  ring_tag;
  logic [7:0]       ring_mode;
  logic [7:0][1:0]  ring_kind;
  logic [7:0]       ring_last;
  logic [7:0][63:0] ring_value;
  logic [7:0]       ring_null;
  logic [7:0][4:0]  ring_flags;

  // inject at tile 0
  logic        inject_ctl;
  logic        inject_load;
  logic        inject_valid;
  logic [6:0]  inject_tag;
  logic        inject_mode;
  logic [1:0]  inject_kind;
  logic        inject_last;
  logic [63:0] inject_value;
  logic        inject_null;
  logic [4:0]  inject_flags;

  // decision line, index k is the input of feeder k
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]       dec_valid;
  logic [8:0][6:0]  dec_tag;
  logic [8:0]       dec_beat;
  logic [8:0][6:0]  dec_entry;
  logic [8:0]       dec_free;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]      dec_a;
  logic             dec_a_null;
  logic [63:0]      dec_b;
  logic             dec_b_null;

  // result
  logic        result_push;
  logic [6:0]  result_tag;
  logic [63:0] result_data;
  logic [4:0]  result_flags;

  // park SRAMs
  logic        park_a_rd_en;
  logic [6:0]  park_a_rd_addr;
  logic [63:0] park_a_rd_data;
  logic        park_a_wr_en;
  logic [6:0]  park_a_wr_addr;
  logic [63:0] park_a_wr_data;
  logic        park_b_rd_en;
  logic [6:0]  park_b_rd_addr;
  logic [63:0] park_b_rd_data;
  logic        park_b_wr_en;
  logic [6:0]  park_b_wr_addr;
  logic [63:0] park_b_wr_data;

  // scheduler
  vred_sched #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_sched (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_entry     (beat_entry),
    .beat_tag       (beat_tag),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_mode      (beat_mode),
    .tree_hold      (tree_hold),
    .seed_valid     (sched_seed_valid),
    .seed_tag       (sched_seed_tag),
    .seed_value     (sched_seed_value),
    .seed_hold      (seed_hold),
    .head_valid     (ring_valid[7]),
    .head_tag       (ring_tag[7]),
    .head_mode      (ring_mode[7]),
    .head_kind      (ring_kind[7]),
    .head_last      (ring_last[7]),
    .head_value     (ring_value[7]),
    .head_null      (ring_null[7]),
    .head_flags     (ring_flags[7]),
    .inject_ctl     (inject_ctl),
    .inject_load    (inject_load),
    .inject_valid   (inject_valid),
    .inject_tag     (inject_tag),
    .inject_mode    (inject_mode),
    .inject_kind    (inject_kind),
    .inject_last    (inject_last),
    .inject_value   (inject_value),
    .inject_null    (inject_null),
    .inject_flags   (inject_flags),
    .dec_valid      (dec_valid[0]),
    .dec_tag        (dec_tag[0]),
    .dec_beat       (dec_beat[0]),
    .dec_entry      (dec_entry[0]),
    .dec_free       (dec_free[0]),
    .dec_a          (dec_a),
    .dec_a_null     (dec_a_null),
    .dec_b          (dec_b),
    .dec_b_null     (dec_b_null),
    .result_push    (result_push),
    .result_tag     (result_tag),
    .result_data    (result_data),
    .result_flags   (result_flags),
    .release_valid  (release_valid),
    .release_tag    (release_tag),
    .park_a_rd_en   (park_a_rd_en),
    .park_a_rd_addr (park_a_rd_addr),
    .park_a_rd_data (park_a_rd_data),
    .park_a_wr_en   (park_a_wr_en),
    .park_a_wr_addr (park_a_wr_addr),
    .park_a_wr_data (park_a_wr_data),
    .park_b_rd_en   (park_b_rd_en),
    .park_b_rd_addr (park_b_rd_addr),
    .park_b_rd_data (park_b_rd_data),
    .park_b_wr_en   (park_b_wr_en),
    .park_b_wr_addr (park_b_wr_addr),
    .park_b_wr_data (park_b_wr_data),
    .ev_park        (ev_park)
  );

  vred_sram_128x64 u_park_ram_a (
    .clk     (clk_core),
    .rd_en   (park_a_rd_en),
    .rd_addr (park_a_rd_addr),
    .rd_data (park_a_rd_data),
    .wr_en   (park_a_wr_en),
    .wr_addr (park_a_wr_addr),
    .wr_data (park_a_wr_data)
  );

  vred_sram_128x64 u_park_ram_b (
    .clk     (clk_core),
    .rd_en   (park_b_rd_en),
    .rd_addr (park_b_rd_addr),
    .rd_data (park_b_rd_data),
    .wr_en   (park_b_wr_en),
    .wr_addr (park_b_wr_addr),
    .wr_data (park_b_wr_data)
  );

  // feeders and operand SRAMs
  logic [7:0]       lane_rd_en;
  logic [7:0][6:0]  lane_rd_entry;
  logic [15:0][63:0] lane_rd_data;
  logic [7:0]       feed_valid;
  logic [7:0][63:0] feed_lane0;
  logic [7:0][63:0] feed_lane1;
  logic [7:0][1:0]  feed_mask;
  logic [7:0][6:0]  feed_check;
  logic [7:0]       feed_credit;

  // tile 7's feeder reads an entry last, so only its release is used
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]       entry_free_valid;
  logic [7:0][6:0]  entry_free_entry;
  // verilator lint_on UNUSEDSIGNAL

  assign free_valid = entry_free_valid[7];
  assign free_entry = entry_free_entry[7];

  // each feeder passes the decisions on after nine stages, one tile period of the ring
  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[0]),
    .dec_in_tag    (dec_tag[0]),
    .dec_in_beat   (dec_beat[0]),
    .dec_in_entry  (dec_entry[0]),
    .dec_in_free   (dec_free[0]),
    .dec_in_a      (dec_a),
    .dec_in_a_null (dec_a_null),
    .dec_in_b      (dec_b),
    .dec_in_b_null (dec_b_null),
    .dec_out_valid (dec_valid[1]),
    .dec_out_tag   (dec_tag[1]),
    .dec_out_beat  (dec_beat[1]),
    .dec_out_entry (dec_entry[1]),
    .dec_out_free  (dec_free[1]),
    .mask_wr_en    (lane_wr_en[0]),
    .mask_wr_entry (lane_wr_entry[0]),
    .mask_wr_bits  (lane_wr_mask[1:0]),
    .lane_rd_en    (lane_rd_en[0]),
    .lane_rd_entry (lane_rd_entry[0]),
    .lane0_rd_data (lane_rd_data[0]),
    .lane1_rd_data (lane_rd_data[1]),
    .free_valid    (entry_free_valid[0]),
    .free_entry    (entry_free_entry[0]),
    .feed_valid    (feed_valid[0]),
    .feed_lane0    (feed_lane0[0]),
    .feed_lane1    (feed_lane1[0]),
    .feed_mask     (feed_mask[0]),
    .feed_check    (feed_check[0]),
    .feed_credit   (feed_credit[0])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[1]),
    .dec_in_tag    (dec_tag[1]),
    .dec_in_beat   (dec_beat[1]),
    .dec_in_entry  (dec_entry[1]),
    .dec_in_free   (dec_free[1]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[2]),
    .dec_out_tag   (dec_tag[2]),
    .dec_out_beat  (dec_beat[2]),
    .dec_out_entry (dec_entry[2]),
    .dec_out_free  (dec_free[2]),
    .mask_wr_en    (lane_wr_en[2]),
    .mask_wr_entry (lane_wr_entry[2]),
    .mask_wr_bits  (lane_wr_mask[3:2]),
    .lane_rd_en    (lane_rd_en[1]),
    .lane_rd_entry (lane_rd_entry[1]),
    .lane0_rd_data (lane_rd_data[2]),
    .lane1_rd_data (lane_rd_data[3]),
    .free_valid    (entry_free_valid[1]),
    .free_entry    (entry_free_entry[1]),
    .feed_valid    (feed_valid[1]),
    .feed_lane0    (feed_lane0[1]),
    .feed_lane1    (feed_lane1[1]),
    .feed_mask     (feed_mask[1]),
    .feed_check    (feed_check[1]),
    .feed_credit   (feed_credit[1])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[2]),
    .dec_in_tag    (dec_tag[2]),
    .dec_in_beat   (dec_beat[2]),
    .dec_in_entry  (dec_entry[2]),
    .dec_in_free   (dec_free[2]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[3]),
    .dec_out_tag   (dec_tag[3]),
    .dec_out_beat  (dec_beat[3]),
    .dec_out_entry (dec_entry[3]),
    .dec_out_free  (dec_free[3]),
    .mask_wr_en    (lane_wr_en[4]),
    .mask_wr_entry (lane_wr_entry[4]),
    .mask_wr_bits  (lane_wr_mask[5:4]),
    .lane_rd_en    (lane_rd_en[2]),
    .lane_rd_entry (lane_rd_entry[2]),
    .lane0_rd_data (lane_rd_data[4]),
    .lane1_rd_data (lane_rd_data[5]),
    .free_valid    (entry_free_valid[2]),
    .free_entry    (entry_free_entry[2]),
    .feed_valid    (feed_valid[2]),
    .feed_lane0    (feed_lane0[2]),
    .feed_lane1    (feed_lane1[2]),
    .feed_mask     (feed_mask[2]),
    .feed_check    (feed_check[2]),
    .feed_credit   (feed_credit[2])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[3]),
    .dec_in_tag    (dec_tag[3]),
    .dec_in_beat   (dec_beat[3]),
    .dec_in_entry  (dec_entry[3]),
    .dec_in_free   (dec_free[3]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[4]),
    .dec_out_tag   (dec_tag[4]),
    .dec_out_beat  (dec_beat[4]),
    .dec_out_entry (dec_entry[4]),
    .dec_out_free  (dec_free[4]),
    .mask_wr_en    (lane_wr_en[6]),
    .mask_wr_entry (lane_wr_entry[6]),
    .mask_wr_bits  (lane_wr_mask[7:6]),
    .lane_rd_en    (lane_rd_en[3]),
    .lane_rd_entry (lane_rd_entry[3]),
    .lane0_rd_data (lane_rd_data[6]),
    .lane1_rd_data (lane_rd_data[7]),
    .free_valid    (entry_free_valid[3]),
    .free_entry    (entry_free_entry[3]),
    .feed_valid    (feed_valid[3]),
    .feed_lane0    (feed_lane0[3]),
    .feed_lane1    (feed_lane1[3]),
    .feed_mask     (feed_mask[3]),
    .feed_check    (feed_check[3]),
    .feed_credit   (feed_credit[3])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed4 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[4]),
    .dec_in_tag    (dec_tag[4]),
    .dec_in_beat   (dec_beat[4]),
    .dec_in_entry  (dec_entry[4]),
    .dec_in_free   (dec_free[4]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[5]),
    .dec_out_tag   (dec_tag[5]),
    .dec_out_beat  (dec_beat[5]),
    .dec_out_entry (dec_entry[5]),
    .dec_out_free  (dec_free[5]),
    .mask_wr_en    (lane_wr_en[8]),
    .mask_wr_entry (lane_wr_entry[8]),
    .mask_wr_bits  (lane_wr_mask[9:8]),
    .lane_rd_en    (lane_rd_en[4]),
    .lane_rd_entry (lane_rd_entry[4]),
    .lane0_rd_data (lane_rd_data[8]),
    .lane1_rd_data (lane_rd_data[9]),
    .free_valid    (entry_free_valid[4]),
    .free_entry    (entry_free_entry[4]),
    .feed_valid    (feed_valid[4]),
    .feed_lane0    (feed_lane0[4]),
    .feed_lane1    (feed_lane1[4]),
    .feed_mask     (feed_mask[4]),
    .feed_check    (feed_check[4]),
    .feed_credit   (feed_credit[4])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed5 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[5]),
    .dec_in_tag    (dec_tag[5]),
    .dec_in_beat   (dec_beat[5]),
    .dec_in_entry  (dec_entry[5]),
    .dec_in_free   (dec_free[5]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[6]),
    .dec_out_tag   (dec_tag[6]),
    .dec_out_beat  (dec_beat[6]),
    .dec_out_entry (dec_entry[6]),
    .dec_out_free  (dec_free[6]),
    .mask_wr_en    (lane_wr_en[10]),
    .mask_wr_entry (lane_wr_entry[10]),
    .mask_wr_bits  (lane_wr_mask[11:10]),
    .lane_rd_en    (lane_rd_en[5]),
    .lane_rd_entry (lane_rd_entry[5]),
    .lane0_rd_data (lane_rd_data[10]),
    .lane1_rd_data (lane_rd_data[11]),
    .free_valid    (entry_free_valid[5]),
    .free_entry    (entry_free_entry[5]),
    .feed_valid    (feed_valid[5]),
    .feed_lane0    (feed_lane0[5]),
    .feed_lane1    (feed_lane1[5]),
    .feed_mask     (feed_mask[5]),
    .feed_check    (feed_check[5]),
    .feed_credit   (feed_credit[5])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (9)
  ) u_feed6 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[6]),
    .dec_in_tag    (dec_tag[6]),
    .dec_in_beat   (dec_beat[6]),
    .dec_in_entry  (dec_entry[6]),
    .dec_in_free   (dec_free[6]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[7]),
    .dec_out_tag   (dec_tag[7]),
    .dec_out_beat  (dec_beat[7]),
    .dec_out_entry (dec_entry[7]),
    .dec_out_free  (dec_free[7]),
    .mask_wr_en    (lane_wr_en[12]),
    .mask_wr_entry (lane_wr_entry[12]),
    .mask_wr_bits  (lane_wr_mask[13:12]),
    .lane_rd_en    (lane_rd_en[6]),
    .lane_rd_entry (lane_rd_entry[6]),
    .lane0_rd_data (lane_rd_data[12]),
    .lane1_rd_data (lane_rd_data[13]),
    .free_valid    (entry_free_valid[6]),
    .free_entry    (entry_free_entry[6]),
    .feed_valid    (feed_valid[6]),
    .feed_lane0    (feed_lane0[6]),
    .feed_lane1    (feed_lane1[6]),
    .feed_mask     (feed_mask[6]),
    .feed_check    (feed_check[6]),
    .feed_credit   (feed_credit[6])
  );

  vred_feed #(
    .SKID_DEPTH   (SKID_DEPTH),
    .CHAIN_STAGES (0)
  ) u_feed7 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .dec_in_valid  (dec_valid[7]),
    .dec_in_tag    (dec_tag[7]),
    .dec_in_beat   (dec_beat[7]),
    .dec_in_entry  (dec_entry[7]),
    .dec_in_free   (dec_free[7]),
    .dec_in_a      (64'd0),
    .dec_in_a_null (1'b1),
    .dec_in_b      (64'd0),
    .dec_in_b_null (1'b1),
    .dec_out_valid (dec_valid[8]),
    .dec_out_tag   (dec_tag[8]),
    .dec_out_beat  (dec_beat[8]),
    .dec_out_entry (dec_entry[8]),
    .dec_out_free  (dec_free[8]),
    .mask_wr_en    (lane_wr_en[14]),
    .mask_wr_entry (lane_wr_entry[14]),
    .mask_wr_bits  (lane_wr_mask[15:14]),
    .lane_rd_en    (lane_rd_en[7]),
    .lane_rd_entry (lane_rd_entry[7]),
    .lane0_rd_data (lane_rd_data[14]),
    .lane1_rd_data (lane_rd_data[15]),
    .free_valid    (entry_free_valid[7]),
    .free_entry    (entry_free_entry[7]),
    .feed_valid    (feed_valid[7]),
    .feed_lane0    (feed_lane0[7]),
    .feed_lane1    (feed_lane1[7]),
    .feed_mask     (feed_mask[7]),
    .feed_check    (feed_check[7]),
    .feed_credit   (feed_credit[7])
  );

  vred_sram_128x64 u_lane_ram0 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[0]),
    .rd_addr (lane_rd_entry[0]),
    .rd_data (lane_rd_data[0]),
    .wr_en   (lane_wr_en[0]),
    .wr_addr (lane_wr_entry[0]),
    .wr_data (lane_wr_data[0])
  );

  vred_sram_128x64 u_lane_ram1 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[0]),
    .rd_addr (lane_rd_entry[0]),
    .rd_data (lane_rd_data[1]),
    .wr_en   (lane_wr_en[1]),
    .wr_addr (lane_wr_entry[1]),
    .wr_data (lane_wr_data[1])
  );

  vred_sram_128x64 u_lane_ram2 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[1]),
    .rd_addr (lane_rd_entry[1]),
    .rd_data (lane_rd_data[2]),
    .wr_en   (lane_wr_en[2]),
    .wr_addr (lane_wr_entry[2]),
    .wr_data (lane_wr_data[2])
  );

  vred_sram_128x64 u_lane_ram3 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[1]),
    .rd_addr (lane_rd_entry[1]),
    .rd_data (lane_rd_data[3]),
    .wr_en   (lane_wr_en[3]),
    .wr_addr (lane_wr_entry[3]),
    .wr_data (lane_wr_data[3])
  );

  vred_sram_128x64 u_lane_ram4 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[2]),
    .rd_addr (lane_rd_entry[2]),
    .rd_data (lane_rd_data[4]),
    .wr_en   (lane_wr_en[4]),
    .wr_addr (lane_wr_entry[4]),
    .wr_data (lane_wr_data[4])
  );

  vred_sram_128x64 u_lane_ram5 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[2]),
    .rd_addr (lane_rd_entry[2]),
    .rd_data (lane_rd_data[5]),
    .wr_en   (lane_wr_en[5]),
    .wr_addr (lane_wr_entry[5]),
    .wr_data (lane_wr_data[5])
  );

  vred_sram_128x64 u_lane_ram6 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[3]),
    .rd_addr (lane_rd_entry[3]),
    .rd_data (lane_rd_data[6]),
    .wr_en   (lane_wr_en[6]),
    .wr_addr (lane_wr_entry[6]),
    .wr_data (lane_wr_data[6])
  );

  vred_sram_128x64 u_lane_ram7 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[3]),
    .rd_addr (lane_rd_entry[3]),
    .rd_data (lane_rd_data[7]),
    .wr_en   (lane_wr_en[7]),
    .wr_addr (lane_wr_entry[7]),
    .wr_data (lane_wr_data[7])
  );

  vred_sram_128x64 u_lane_ram8 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[4]),
    .rd_addr (lane_rd_entry[4]),
    .rd_data (lane_rd_data[8]),
    .wr_en   (lane_wr_en[8]),
    .wr_addr (lane_wr_entry[8]),
    .wr_data (lane_wr_data[8])
  );

  vred_sram_128x64 u_lane_ram9 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[4]),
    .rd_addr (lane_rd_entry[4]),
    .rd_data (lane_rd_data[9]),
    .wr_en   (lane_wr_en[9]),
    .wr_addr (lane_wr_entry[9]),
    .wr_data (lane_wr_data[9])
  );

  vred_sram_128x64 u_lane_ram10 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[5]),
    .rd_addr (lane_rd_entry[5]),
    .rd_data (lane_rd_data[10]),
    .wr_en   (lane_wr_en[10]),
    .wr_addr (lane_wr_entry[10]),
    .wr_data (lane_wr_data[10])
  );

  vred_sram_128x64 u_lane_ram11 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[5]),
    .rd_addr (lane_rd_entry[5]),
    .rd_data (lane_rd_data[11]),
    .wr_en   (lane_wr_en[11]),
    .wr_addr (lane_wr_entry[11]),
    .wr_data (lane_wr_data[11])
  );

  vred_sram_128x64 u_lane_ram12 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[6]),
    .rd_addr (lane_rd_entry[6]),
    .rd_data (lane_rd_data[12]),
    .wr_en   (lane_wr_en[12]),
    .wr_addr (lane_wr_entry[12]),
    .wr_data (lane_wr_data[12])
  );

  vred_sram_128x64 u_lane_ram13 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[6]),
    .rd_addr (lane_rd_entry[6]),
    .rd_data (lane_rd_data[13]),
    .wr_en   (lane_wr_en[13]),
    .wr_addr (lane_wr_entry[13]),
    .wr_data (lane_wr_data[13])
  );

  vred_sram_128x64 u_lane_ram14 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[7]),
    .rd_addr (lane_rd_entry[7]),
    .rd_data (lane_rd_data[14]),
    .wr_en   (lane_wr_en[14]),
    .wr_addr (lane_wr_entry[14]),
    .wr_data (lane_wr_data[14])
  );

  vred_sram_128x64 u_lane_ram15 (
    .clk     (clk_core),
    .rd_en   (lane_rd_en[7]),
    .rd_addr (lane_rd_entry[7]),
    .rd_data (lane_rd_data[15]),
    .wr_en   (lane_wr_en[15]),
    .wr_addr (lane_wr_entry[15]),
    .wr_data (lane_wr_data[15])
  );

  // tiles
  vred_tile u_tile0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_tag    (ring_tag[7]),
    .ring_in_mode   (ring_mode[7]),
    .ring_in_kind   (ring_kind[7]),
    .ring_in_last   (ring_last[7]),
    .ring_in_value  (ring_value[7]),
    .ring_in_null   (ring_null[7]),
    .ring_in_flags  (ring_flags[7]),
    .ring_out_valid (ring_valid[0]),
    .ring_out_tag   (ring_tag[0]),
    .ring_out_mode  (ring_mode[0]),
    .ring_out_kind  (ring_kind[0]),
    .ring_out_last  (ring_last[0]),
    .ring_out_value (ring_value[0]),
    .ring_out_null  (ring_null[0]),
    .ring_out_flags (ring_flags[0]),
    .inject_ctl     (inject_ctl),
    .inject_load    (inject_load),
    .inject_valid   (inject_valid),
    .inject_tag     (inject_tag),
    .inject_mode    (inject_mode),
    .inject_kind    (inject_kind),
    .inject_last    (inject_last),
    .inject_value   (inject_value),
    .inject_null    (inject_null),
    .inject_flags   (inject_flags),
    .feed_valid     (feed_valid[0]),
    .feed_lane0     (feed_lane0[0]),
    .feed_lane1     (feed_lane1[0]),
    .feed_mask      (feed_mask[0]),
    .feed_check     (feed_check[0]),
    .feed_credit    (feed_credit[0])
  );

  vred_tile u_tile1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_tag    (ring_tag[0]),
    .ring_in_mode   (ring_mode[0]),
    .ring_in_kind   (ring_kind[0]),
    .ring_in_last   (ring_last[0]),
    .ring_in_value  (ring_value[0]),
    .ring_in_null   (ring_null[0]),
    .ring_in_flags  (ring_flags[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_tag   (ring_tag[1]),
    .ring_out_mode  (ring_mode[1]),
    .ring_out_kind  (ring_kind[1]),
    .ring_out_last  (ring_last[1]),
    .ring_out_value (ring_value[1]),
    .ring_out_null  (ring_null[1]),
    .ring_out_flags (ring_flags[1]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[1]),
    .feed_lane0     (feed_lane0[1]),
    .feed_lane1     (feed_lane1[1]),
    .feed_mask      (feed_mask[1]),
    .feed_check     (feed_check[1]),
    .feed_credit    (feed_credit[1])
  );

  vred_tile u_tile2 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_tag    (ring_tag[1]),
    .ring_in_mode   (ring_mode[1]),
    .ring_in_kind   (ring_kind[1]),
    .ring_in_last   (ring_last[1]),
    .ring_in_value  (ring_value[1]),
    .ring_in_null   (ring_null[1]),
    .ring_in_flags  (ring_flags[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_tag   (ring_tag[2]),
    .ring_out_mode  (ring_mode[2]),
    .ring_out_kind  (ring_kind[2]),
    .ring_out_last  (ring_last[2]),
    .ring_out_value (ring_value[2]),
    .ring_out_null  (ring_null[2]),
    .ring_out_flags (ring_flags[2]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[2]),
    .feed_lane0     (feed_lane0[2]),
    .feed_lane1     (feed_lane1[2]),
    .feed_mask      (feed_mask[2]),
    .feed_check     (feed_check[2]),
    .feed_credit    (feed_credit[2])
  );

  vred_tile u_tile3 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_tag    (ring_tag[2]),
    .ring_in_mode   (ring_mode[2]),
    .ring_in_kind   (ring_kind[2]),
    .ring_in_last   (ring_last[2]),
    .ring_in_value  (ring_value[2]),
    .ring_in_null   (ring_null[2]),
    .ring_in_flags  (ring_flags[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_tag   (ring_tag[3]),
    .ring_out_mode  (ring_mode[3]),
    .ring_out_kind  (ring_kind[3]),
    .ring_out_last  (ring_last[3]),
    .ring_out_value (ring_value[3]),
    .ring_out_null  (ring_null[3]),
    .ring_out_flags (ring_flags[3]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[3]),
    .feed_lane0     (feed_lane0[3]),
    .feed_lane1     (feed_lane1[3]),
    .feed_mask      (feed_mask[3]),
    .feed_check     (feed_check[3]),
    .feed_credit    (feed_credit[3])
  );

  vred_tile u_tile4 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_tag    (ring_tag[3]),
    .ring_in_mode   (ring_mode[3]),
    .ring_in_kind   (ring_kind[3]),
    .ring_in_last   (ring_last[3]),
    .ring_in_value  (ring_value[3]),
    .ring_in_null   (ring_null[3]),
    .ring_in_flags  (ring_flags[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_tag   (ring_tag[4]),
    .ring_out_mode  (ring_mode[4]),
    .ring_out_kind  (ring_kind[4]),
    .ring_out_last  (ring_last[4]),
    .ring_out_value (ring_value[4]),
    .ring_out_null  (ring_null[4]),
    .ring_out_flags (ring_flags[4]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[4]),
    .feed_lane0     (feed_lane0[4]),
    .feed_lane1     (feed_lane1[4]),
    .feed_mask      (feed_mask[4]),
    .feed_check     (feed_check[4]),
    .feed_credit    (feed_credit[4])
  );

  vred_tile u_tile5 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_tag    (ring_tag[4]),
    .ring_in_mode   (ring_mode[4]),
    .ring_in_kind   (ring_kind[4]),
    .ring_in_last   (ring_last[4]),
    .ring_in_value  (ring_value[4]),
    .ring_in_null   (ring_null[4]),
    .ring_in_flags  (ring_flags[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_tag   (ring_tag[5]),
    .ring_out_mode  (ring_mode[5]),
    .ring_out_kind  (ring_kind[5]),
    .ring_out_last  (ring_last[5]),
    .ring_out_value (ring_value[5]),
    .ring_out_null  (ring_null[5]),
    .ring_out_flags (ring_flags[5]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[5]),
    .feed_lane0     (feed_lane0[5]),
    .feed_lane1     (feed_lane1[5]),
    .feed_mask      (feed_mask[5]),
    .feed_check     (feed_check[5]),
    .feed_credit    (feed_credit[5])
  );

  vred_tile u_tile6 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_tag    (ring_tag[5]),
    .ring_in_mode   (ring_mode[5]),
    .ring_in_kind   (ring_kind[5]),
    .ring_in_last   (ring_last[5]),
    .ring_in_value  (ring_value[5]),
    .ring_in_null   (ring_null[5]),
    .ring_in_flags  (ring_flags[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_tag   (ring_tag[6]),
    .ring_out_mode  (ring_mode[6]),
    .ring_out_kind  (ring_kind[6]),
    .ring_out_last  (ring_last[6]),
    .ring_out_value (ring_value[6]),
    .ring_out_null  (ring_null[6]),
    .ring_out_flags (ring_flags[6]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[6]),
    .feed_lane0     (feed_lane0[6]),
    .feed_lane1     (feed_lane1[6]),
    .feed_mask      (feed_mask[6]),
    .feed_check     (feed_check[6]),
    .feed_credit    (feed_credit[6])
  );

  vred_tile u_tile7 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_tag    (ring_tag[6]),
    .ring_in_mode   (ring_mode[6]),
    .ring_in_kind   (ring_kind[6]),
    .ring_in_last   (ring_last[6]),
    .ring_in_value  (ring_value[6]),
    .ring_in_null   (ring_null[6]),
    .ring_in_flags  (ring_flags[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_tag   (ring_tag[7]),
    .ring_out_mode  (ring_mode[7]),
    .ring_out_kind  (ring_kind[7]),
    .ring_out_last  (ring_last[7]),
    .ring_out_value (ring_value[7]),
    .ring_out_null  (ring_null[7]),
    .ring_out_flags (ring_flags[7]),
    .inject_ctl     (1'b0),
    .inject_load    (1'b0),
    .inject_valid   (1'b0),
    .inject_tag     (7'd0),
    .inject_mode    (1'b0),
    .inject_kind    (2'd0),
    .inject_last    (1'b0),
    .inject_value   (64'd0),
    .inject_null    (1'b1),
    .inject_flags   (5'd0),
    .feed_valid     (feed_valid[7]),
    .feed_lane0     (feed_lane0[7]),
    .feed_lane1     (feed_lane1[7]),
    .feed_mask      (feed_mask[7]),
    .feed_check     (feed_check[7]),
    .feed_credit    (feed_credit[7])
  );

  // the top's own chains are stitched in layout
  assign scan_out[39:32] = '0;

  // result port
  vred_result #(
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .rst_port_n    (rst_core_port_n),
    .result_push   (result_push),
    .result_tag    (result_tag),
    .result_data   (result_data),
    .result_flags  (result_flags),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_flags     (res_flags),
    .res_tag       (res_tag),
    .release_valid (release_valid),
    .release_tag   (release_tag)
  );

  // APB registers
  vred_apb u_apb (
    .pclk            (pclk),
    .rst_apb_sync_n  (rst_apb_sync_n),
    .rst_apb_port_n  (rst_apb_port_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .ev_beat         (ev_beat),
    .ev_result       (release_valid),
    .ev_park         (ev_park),
    .ev_error        (ev_error),
    .ev_error_code   (ev_error_code),
    .ev_error_tag    (ev_error_tag)
  );

  // pass-through
  vred_ldpass u_ldpass (
    .clk       (clk_core),
    .in_data   (ld_in_data),
    .in_be     (ld_in_be),
    .in_valid  (ld_in_valid),
    .out_data  (ld_out_data),
    .out_be    (ld_out_be),
    .out_valid (ld_out_valid)
  );

endmodule
