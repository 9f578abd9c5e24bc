# ===========================================================================
# zuera.tcl  Layout settings of the four-lane chip
# ===========================================================================

set top_module          zuera

# Outline, fixed at RTL freeze. The specification's floorplan section derives
# it from the frozen netlist at 53% utilization.
set core_utilization    0.53
set core_aspect_max     1.6
set core_width          1265.76
set core_height         2003.40
set die_width           2026.0
set die_height          2762.0
set utilization_ceiling 0.56                ;# cells and macros as synthesized
set keepout_fraction    0.25
set keepout_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo          40.0
set macro_back_gap      1.8                 ;# NW.b1, wells of different nets
set south_strip         40.0                ;# core edge to the lower macros
set middle_strip        120.0
set lane_channel_share  0.37
set pad_to_core         60.0
set signal_layer_min    Metal2
set signal_layer_max    Metal5
set scan_chains         4
set scan_sync_pattern   {*stage1*}
set place_density       0.60
set root_gates_early    0                   ;# root gates at the centre in global placement
set clock_max_skew      0.15                ;# ns, tree builder's bound
set leaf_cluster_diameter 100.0               ;# um, leaf clusters at most this wide
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set memory_hold_goal    0.10                ;# ns, macro inputs without hold cells
set memory_climb_max    4                   ;# clock levels a port gate moves up
set memory_climb_reach  400.0               ;# um, port gate to the nearest cell of its new net
set memory_climb_skip   1                   ;# a full or far net does not end the climb
set memory_setup_floor  0.0                 ;# ns, slow setup left at the port and its gate's enable
set input_hold_goal     0.0                 ;# ns, behind the input pads
set corner_cap_scale    {1.12 0.88}         ;# extracted capacitance at the slow and fast corners, as sign-off
set eco_setup_margin    0.10                ;# ns, setup repair on extracted wires in the ECO stage
set padded_inputs       {scan_in* lnk_in_data* lnk_in_valid lnk_in_sop spi_cs_n spi_mosi}

# The list memories' straps reach the bars of both array halves from the grid
# stage on: width, spacing, offset.
set list_grid_straps    {4.0 1.62 5.15}

# The detailed routes are repaired to a margin under the antenna limits, so
# that the stricter deck's worst gate stays at or under 180 of 200.
set antenna_route_margin 12                  ;# percent under each limit

set counter_macro       RM_IHPSG13_2P_256x32_c2_bm_bist
set list_macro          RM_IHPSG13_1P_256x64_c2_bm_bist
