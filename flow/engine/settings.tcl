# cti_engine floorplan and placement settings (um)

# Outline: cells and macros fill 52% of the core, in the plan's 176 x 146 proportions
set target_utilization 0.52
set aspect_ratio [expr {146.0 / 176.0}]
set pin_margin 1.08
set edge_margin 0.54

# Macros
set macro_halo 2.16
set channel_width 20.0
set regfile_gap 10.0
set staging_gap 10.0
set allowed_orientations {R0 MX MY R180}

# Pins, all on the south edge
set pin_layer M5
set pin_width 0.024
set pin_length 0.192
set pin_side south

# Layers and placement
set top_routing_layer M6
set placement_density 0.62

# Power grid: strap pitches for the engine's 0.3% share of the drop
set m5_pitch 2.16
set m6_pitch 4.32
set memory_m5_pitch 1.08

# The cell grid stops this far from a memory, closer than the placement halo
# so that the rail along the edge of a cut row still meets M5 straps
set grid_halo 1.08

# No cell further than this from a via stack on either rail of its row
# (flow/engine/pdn.tcl); inside the grid the stacks of each net stand
# every 2.16 um, so only row ends beyond the last strap are blocked
set rail_reach 1.2
set engine_macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

# Scan chains, stitched up and down columns of this width
set scan_chains 4
set scan_column_width 10.0
