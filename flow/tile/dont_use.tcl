# the floorplan's first repair runs before the flow bars any cell
set_dont_use $::env(DONT_USE_CELLS)
