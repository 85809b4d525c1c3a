// the tile with its ring outputs forced to 0 while ring_out_valid is low, where the interface
// leaves them undefined
module vred_tile_defined (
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

  logic        valid;
  logic [6:0]  tag;
  logic        mode;
  logic [1:0]  kind;
  logic        last;
  logic [63:0] value;
  logic        null_bit;
  logic [4:0]  flags;

  vred_tile u_tile (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_tag    (ring_in_tag),
    .ring_in_mode   (ring_in_mode),
    .ring_in_kind   (ring_in_kind),
    .ring_in_last   (ring_in_last),
    .ring_in_value  (ring_in_value),
    .ring_in_null   (ring_in_null),
    .ring_in_flags  (ring_in_flags),
    .ring_out_valid (valid),
    .ring_out_tag   (tag),
    .ring_out_mode  (mode),
    .ring_out_kind  (kind),
    .ring_out_last  (last),
    .ring_out_value (value),
    .ring_out_null  (null_bit),
    .ring_out_flags (flags),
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
    .feed_valid     (feed_valid),
    .feed_lane0     (feed_lane0),
    .feed_lane1     (feed_lane1),
    .feed_mask      (feed_mask),
    .feed_check     (feed_check),
    .feed_credit    (feed_credit)
  );

  assign ring_out_valid = valid;
  assign ring_out_tag = valid ? tag : '0;
  assign ring_out_mode = valid & mode;
  assign ring_out_kind = valid ? kind : '0;
  assign ring_out_last = valid & last;
  assign ring_out_value = valid ? value : '0;
  assign ring_out_null = valid & null_bit;
  assign ring_out_flags = valid ? flags : '0;

endmodule
