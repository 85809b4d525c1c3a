# vred_tile_900: the adder tile of the 900 MHz grade, in the outline of the 800 MHz tile
kind = "block"
kit = "asap7"
cells = 20400                       # twice the tile's 10,200 planned cells, as at 800 MHz

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M5"                    # tiles route on M1 to M5

# clk_core at 900 MHz, SS 0.63 V 100 C; hold is also met at FF
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 800 MHz tile, so that the grade drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 3401.3
