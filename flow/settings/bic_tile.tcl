# Layout settings of the lane tile

# Outline, 1120 sites by 357 rows
set die_width 60.48
set die_height 96.39

# Routing: the tile uses M1 to M6 and leaves M7 and above to the top
set signal_layers M2-M6
set clock_layers M4-M6

# Taps within 25 um of every cell, under the kit's 30
set tap_distance 25
set row_halo {0 0}

# Cells kept out of repair, as in synthesis, but for the scan flops that the swap brings in
set dont_use {DFFHQx4* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Placement
set place_density 0.72
set scan_chains 4
