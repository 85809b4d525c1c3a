# Release 1.2: the top of the 800 MHz grade, with the function of release 1.1 and its fixes,
# in the outline and pins of the 1.1 top (the plan, section Releases 1.2 and 2.1)
include = "signoff/vred.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vred_800/synth/synth.v"
def = "build/vred_800/final.def"
gds = "build/vred_800/orfs/results/asap7/vred/base/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only CTRL.ENABLE (bit 0) and the six ERR bits (bits 0 to 5, written 1 to clear) are writable; the interface specification has the other write bits ignored"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset port is sampled by the two-flop synchronizer of u_rst_core, on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
modes = ["func"]
reason = "the APB reset port is sampled by the two-flop synchronizer of u_rst_apb, on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.reg_req", "u_apb.reg_ack", "u_apb.cfg_req", "u_apb.cfg_ack", "u_apb.cfg_missing", "u_rst_core.stage[2]"]
reason = "request and acknowledge levels of the register and configuration handshakes, and the core's reset state, each through a vred_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_clear", "u_apb.cfg_data", "u_apb.reply_data", "u_apb.reply_error"]
reason = "held stable while the request or acknowledge that qualifies them passes its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan chain inputs, static in functional mode"

# feed points under the planned pads, written by flow/top/bumps.py from the top's DEF
[power]
sources.VDD = [["M9", 20.360, 19.667], ["M9", 20.360, 25.000], ["M9", 20.360, 30.333], ["M9", 26.840, 19.667], ["M9", 26.840, 25.000], ["M9", 26.840, 30.333], ["M9", 72.200, 19.667], ["M9", 72.200, 25.000], ["M9", 72.200, 30.333], ["M9", 78.680, 19.667], ["M9", 78.680, 25.000], ["M9", 78.680, 30.333], ["M9", 117.560, 19.667], ["M9", 117.560, 25.000], ["M9", 117.560, 30.333], ["M9", 124.040, 19.667], ["M9", 124.040, 25.000], ["M9", 124.040, 30.333], ["M9", 130.520, 19.667], ["M9", 130.520, 25.000], ["M9", 130.520, 30.333], ["M9", 169.400, 19.667], ["M9", 169.400, 25.000], ["M9", 169.400, 30.333], ["M9", 175.880, 19.667], ["M9", 175.880, 25.000], ["M9", 175.880, 30.333], ["M9", 182.360, 19.667], ["M9", 182.360, 25.000], ["M9", 182.360, 30.333], ["M9", 221.240, 19.667], ["M9", 221.240, 25.000], ["M9", 221.240, 30.333], ["M9", 227.720, 19.667], ["M9", 227.720, 25.000], ["M9", 227.720, 30.333], ["M9", 273.080, 19.667], ["M9", 273.080, 25.000], ["M9", 273.080, 30.333], ["M9", 279.560, 19.667], ["M9", 279.560, 25.000], ["M9", 279.560, 30.333], ["M9", 318.440, 19.667], ["M9", 318.440, 25.000], ["M9", 318.440, 30.333], ["M9", 324.920, 19.667], ["M9", 324.920, 25.000], ["M9", 324.920, 30.333], ["M9", 331.400, 19.667], ["M9", 331.400, 25.000], ["M9", 331.400, 30.333], ["M9", 20.360, 69.667], ["M9", 20.360, 75.000], ["M9", 20.360, 80.333], ["M9", 26.840, 69.667], ["M9", 26.840, 75.000], ["M9", 26.840, 80.333], ["M9", 72.200, 69.667], ["M9", 72.200, 75.000], ["M9", 72.200, 80.333], ["M9", 78.680, 69.667], ["M9", 78.680, 75.000], ["M9", 78.680, 80.333], ["M9", 117.560, 69.667], ["M9", 117.560, 75.000], ["M9", 117.560, 80.333], ["M9", 124.040, 69.667], ["M9", 124.040, 75.000], ["M9", 124.040, 80.333], ["M9", 130.520, 69.667], ["M9", 130.520, 75.000], ["M9", 130.520, 80.333], ["M9", 169.400, 69.667], ["M9", 169.400, 75.000], ["M9", 169.400, 80.333], ["M9", 175.880, 69.667], ["M9", 175.880, 75.000], ["M9", 175.880, 80.333], ["M9", 182.360, 69.667], ["M9", 182.360, 75.000], ["M9", 182.360, 80.333], ["M9", 221.240, 69.667], ["M9", 221.240, 75.000], ["M9", 221.240, 80.333], ["M9", 227.720, 69.667], ["M9", 227.720, 75.000], ["M9", 227.720, 80.333], ["M9", 273.080, 69.667], ["M9", 273.080, 75.000], ["M9", 273.080, 80.333], ["M9", 279.560, 69.667], ["M9", 279.560, 75.000], ["M9", 279.560, 80.333], ["M9", 318.440, 69.667], ["M9", 318.440, 75.000], ["M9", 318.440, 80.333], ["M9", 324.920, 69.667], ["M9", 324.920, 75.000], ["M9", 324.920, 80.333], ["M9", 331.400, 69.667], ["M9", 331.400, 75.000], ["M9", 331.400, 80.333], ["M9", 20.360, 119.667], ["M9", 20.360, 125.000], ["M9", 20.360, 130.333], ["M9", 26.840, 119.667], ["M9", 26.840, 125.000], ["M9", 26.840, 130.333], ["M9", 72.200, 119.667], ["M9", 72.200, 125.000], ["M9", 72.200, 130.333], ["M9", 78.680, 119.667], ["M9", 78.680, 125.000], ["M9", 78.680, 130.333], ["M9", 117.560, 119.667], ["M9", 117.560, 125.000], ["M9", 117.560, 130.333], ["M9", 124.040, 119.667], ["M9", 124.040, 125.000], ["M9", 124.040, 130.333], ["M9", 130.520, 119.667], ["M9", 130.520, 125.000], ["M9", 130.520, 130.333], ["M9", 169.400, 119.667], ["M9", 169.400, 125.000], ["M9", 169.400, 130.333], ["M9", 175.880, 119.667], ["M9", 175.880, 125.000], ["M9", 175.880, 130.333], ["M9", 182.360, 119.667], ["M9", 182.360, 125.000], ["M9", 182.360, 130.333], ["M9", 221.240, 119.667], ["M9", 221.240, 125.000], ["M9", 221.240, 130.333], ["M9", 227.720, 119.667], ["M9", 227.720, 125.000], ["M9", 227.720, 130.333], ["M9", 273.080, 119.667], ["M9", 273.080, 125.000], ["M9", 273.080, 130.333], ["M9", 279.560, 119.667], ["M9", 279.560, 125.000], ["M9", 279.560, 130.333], ["M9", 318.440, 119.667], ["M9", 318.440, 125.000], ["M9", 318.440, 130.333], ["M9", 324.920, 119.667], ["M9", 324.920, 125.000], ["M9", 324.920, 130.333], ["M9", 331.400, 119.667], ["M9", 331.400, 125.000], ["M9", 331.400, 130.333], ["M9", 20.360, 169.667], ["M9", 20.360, 175.000], ["M9", 20.360, 180.333], ["M9", 26.840, 169.667], ["M9", 26.840, 175.000], ["M9", 26.840, 180.333], ["M9", 72.200, 169.667], ["M9", 72.200, 175.000], ["M9", 72.200, 180.333], ["M9", 78.680, 169.667], ["M9", 78.680, 175.000], ["M9", 78.680, 180.333], ["M9", 117.560, 169.667], ["M9", 117.560, 175.000], ["M9", 117.560, 180.333], ["M9", 124.040, 169.667], ["M9", 124.040, 175.000], ["M9", 124.040, 180.333], ["M9", 130.520, 169.667], ["M9", 130.520, 175.000], ["M9", 130.520, 180.333], ["M9", 169.400, 169.667], ["M9", 169.400, 175.000], ["M9", 169.400, 180.333], ["M9", 175.880, 169.667], ["M9", 175.880, 175.000], ["M9", 175.880, 180.333], ["M9", 182.360, 169.667], ["M9", 182.360, 175.000], ["M9", 182.360, 180.333], ["M9", 221.240, 169.667], ["M9", 221.240, 175.000], ["M9", 221.240, 180.333], ["M9", 227.720, 169.667], ["M9", 227.720, 175.000], ["M9", 227.720, 180.333], ["M9", 273.080, 169.667], ["M9", 273.080, 175.000], ["M9", 273.080, 180.333], ["M9", 279.560, 169.667], ["M9", 279.560, 175.000], ["M9", 279.560, 180.333], ["M9", 318.440, 169.667], ["M9", 318.440, 175.000], ["M9", 318.440, 180.333], ["M9", 324.920, 169.667], ["M9", 324.920, 175.000], ["M9", 324.920, 180.333], ["M9", 331.400, 169.667], ["M9", 331.400, 175.000], ["M9", 331.400, 180.333]]
sources.VSS = [["M9", 43.040, 44.667], ["M9", 43.040, 50.000], ["M9", 43.040, 55.333], ["M9", 49.520, 44.667], ["M9", 49.520, 50.000], ["M9", 49.520, 55.333], ["M9", 56.000, 44.667], ["M9", 56.000, 50.000], ["M9", 56.000, 55.333], ["M9", 94.880, 44.667], ["M9", 94.880, 50.000], ["M9", 94.880, 55.333], ["M9", 101.360, 44.667], ["M9", 101.360, 50.000], ["M9", 101.360, 55.333], ["M9", 107.840, 44.667], ["M9", 107.840, 50.000], ["M9", 107.840, 55.333], ["M9", 146.720, 44.667], ["M9", 146.720, 50.000], ["M9", 146.720, 55.333], ["M9", 153.200, 44.667], ["M9", 153.200, 50.000], ["M9", 153.200, 55.333], ["M9", 192.080, 44.667], ["M9", 192.080, 50.000], ["M9", 192.080, 55.333], ["M9", 198.560, 44.667], ["M9", 198.560, 50.000], ["M9", 198.560, 55.333], ["M9", 205.040, 44.667], ["M9", 205.040, 50.000], ["M9", 205.040, 55.333], ["M9", 243.920, 44.667], ["M9", 243.920, 50.000], ["M9", 243.920, 55.333], ["M9", 250.400, 44.667], ["M9", 250.400, 50.000], ["M9", 250.400, 55.333], ["M9", 256.880, 44.667], ["M9", 256.880, 50.000], ["M9", 256.880, 55.333], ["M9", 295.760, 44.667], ["M9", 295.760, 50.000], ["M9", 295.760, 55.333], ["M9", 302.240, 44.667], ["M9", 302.240, 50.000], ["M9", 302.240, 55.333], ["M9", 347.600, 44.667], ["M9", 347.600, 50.000], ["M9", 347.600, 55.333], ["M9", 354.080, 44.667], ["M9", 354.080, 50.000], ["M9", 354.080, 55.333], ["M9", 43.040, 94.667], ["M9", 43.040, 100.000], ["M9", 43.040, 105.333], ["M9", 49.520, 94.667], ["M9", 49.520, 100.000], ["M9", 49.520, 105.333], ["M9", 56.000, 94.667], ["M9", 56.000, 100.000], ["M9", 56.000, 105.333], ["M9", 94.880, 94.667], ["M9", 94.880, 100.000], ["M9", 94.880, 105.333], ["M9", 101.360, 94.667], ["M9", 101.360, 100.000], ["M9", 101.360, 105.333], ["M9", 107.840, 94.667], ["M9", 107.840, 100.000], ["M9", 107.840, 105.333], ["M9", 146.720, 94.667], ["M9", 146.720, 100.000], ["M9", 146.720, 105.333], ["M9", 153.200, 94.667], ["M9", 153.200, 100.000], ["M9", 153.200, 105.333], ["M9", 192.080, 94.667], ["M9", 192.080, 100.000], ["M9", 192.080, 105.333], ["M9", 198.560, 94.667], ["M9", 198.560, 100.000], ["M9", 198.560, 105.333], ["M9", 205.040, 94.667], ["M9", 205.040, 100.000], ["M9", 205.040, 105.333], ["M9", 243.920, 94.667], ["M9", 243.920, 100.000], ["M9", 243.920, 105.333], ["M9", 250.400, 94.667], ["M9", 250.400, 100.000], ["M9", 250.400, 105.333], ["M9", 256.880, 94.667], ["M9", 256.880, 100.000], ["M9", 256.880, 105.333], ["M9", 295.760, 94.667], ["M9", 295.760, 100.000], ["M9", 295.760, 105.333], ["M9", 302.240, 94.667], ["M9", 302.240, 100.000], ["M9", 302.240, 105.333], ["M9", 347.600, 94.667], ["M9", 347.600, 100.000], ["M9", 347.600, 105.333], ["M9", 354.080, 94.667], ["M9", 354.080, 100.000], ["M9", 354.080, 105.333], ["M9", 43.040, 144.667], ["M9", 43.040, 150.000], ["M9", 43.040, 155.333], ["M9", 49.520, 144.667], ["M9", 49.520, 150.000], ["M9", 49.520, 155.333], ["M9", 56.000, 144.667], ["M9", 56.000, 150.000], ["M9", 56.000, 155.333], ["M9", 94.880, 144.667], ["M9", 94.880, 150.000], ["M9", 94.880, 155.333], ["M9", 101.360, 144.667], ["M9", 101.360, 150.000], ["M9", 101.360, 155.333], ["M9", 107.840, 144.667], ["M9", 107.840, 150.000], ["M9", 107.840, 155.333], ["M9", 146.720, 144.667], ["M9", 146.720, 150.000], ["M9", 146.720, 155.333], ["M9", 153.200, 144.667], ["M9", 153.200, 150.000], ["M9", 153.200, 155.333], ["M9", 192.080, 144.667], ["M9", 192.080, 150.000], ["M9", 192.080, 155.333], ["M9", 198.560, 144.667], ["M9", 198.560, 150.000], ["M9", 198.560, 155.333], ["M9", 205.040, 144.667], ["M9", 205.040, 150.000], ["M9", 205.040, 155.333], ["M9", 243.920, 144.667], ["M9", 243.920, 150.000], ["M9", 243.920, 155.333], ["M9", 250.400, 144.667], ["M9", 250.400, 150.000], ["M9", 250.400, 155.333], ["M9", 256.880, 144.667], ["M9", 256.880, 150.000], ["M9", 256.880, 155.333], ["M9", 295.760, 144.667], ["M9", 295.760, 150.000], ["M9", 295.760, 155.333], ["M9", 302.240, 144.667], ["M9", 302.240, 150.000], ["M9", 302.240, 155.333], ["M9", 347.600, 144.667], ["M9", 347.600, 150.000], ["M9", 347.600, 155.333], ["M9", 354.080, 144.667], ["M9", 354.080, 150.000], ["M9", 354.080, 155.333]]

# The grade drops into the place of the 1.1 top: the routed top of release 1.1, rebuilt by
# make from its own sources, gives the ports, pins, their order and the outline.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new implementation of the top inside the outline and pins of release 1.1"
