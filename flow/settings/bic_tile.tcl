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

# No row along the pin edge. The M5 straps stop short of the pins there, so that row's VSS rail would reach the
# grid only through its two end vias, and its cells would see the tile's largest drop.
set row_keep_out {{0 0 60.48 0.27}}

# Cells kept out of repair, as in synthesis, but for the scan flops that the swap brings in
set dont_use {DFFHQx4* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Placement
set place_density 0.72
set scan_chains 4

# Port registers: none are held to an edge
set port_regions {}

# Clock tree
# Buffers in SLVT keep the tile's insertion small, since the tile's latency adds to the top's trunk under the
# 650 ps cap. The skew bound keeps the tree builder from trading skew for slack.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 20
set clock_ndr root_only
set memory_masters {}
set memory_clock_names {}

# Hold repair margin at both corners, ps
# The margin stands above the SDC's 8 ps hold uncertainty, for extracted wires and flat timing at the top,
# where hold inside a block reads some 5 ps worse than alone.
set hold_margin 12

# Detailed route
set pin_edge_band 0
set pin_edge_layers {}
set bottom_layer M2
set top_layer M6

# Repair on the routed layout: none, since the tile meets timing once routed
set eco_rounds 0
set eco_hold_margin 2
set eco_setup_margin 0

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
