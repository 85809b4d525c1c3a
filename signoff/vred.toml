include = "signoff/vred.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vred/synth/synth.v"
def = "build/vred/place.def"

[[mode]]
name = "func"
sdc = ["constraints/vred.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vred.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "vred_tile"
lef = "build/vred_tile/views/vred_tile.lef"
gds = "build/vred_tile/orfs/results/asap7/vred_tile/base/6_final.gds"
lib = { slow = "build/vred_tile/views/vred_tile_slow.lib", typical = "build/vred_tile/views/vred_tile_typ.lib", fast = "build/vred_tile/views/vred_tile_fast.lib" }

# test ports: clk_core chains in func mode, chain 39 on pclk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# functional ports keep their func budgets against the 10 ns shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte offset inside a word is ignored"
