# Release 2.1: the adder tile of the 900 MHz grade, in the outline and pins of the 1.1 tile
# (the plan, section The 900 MHz grade)
include = "signoff/vred_tile_900.limits.toml"
design = "designs/vred_tile_900.json"

[files]
synth = "build/vred_tile_900/synth/synth.v"
def = "build/vred_tile_900/final.def"
gds = "build/vred_tile_900/orfs/results/asap7/vred_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vred_tile_900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vred_tile_900.shift.sdc"]

# ring from the previous tile's ring_out registers
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

# ring to the next tile's hop register and the scheduler's capture register
[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

# inject registers of the scheduler, tile 0 only
[[timing.port]]
name = ["inject_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

# feeder registers in the band
[[timing.port]]
name = ["feed_valid", "feed_lane0*", "feed_lane1*", "feed_mask*", "feed_check*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["feed_credit"]
modes = ["func"]
output_ns = [0.0, 0.5]

# reset from the top's synchronizer, and the scan ports
[[timing.port]]
name = ["rst_core_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["feed_check"]
reason = "the slot check bits of a skid entry feed only the tile's assertion that each entry meets its own slot, which synthesis leaves out"

# The grade drops into the place of the 1.1 tile: the routed tile of release 1.1, rebuilt by
# make from its own sources, gives the ports, pins, their order and the outline.
[frozen]
start = "build/vred_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade is a new implementation inside the outline and pins of release 1.1"
