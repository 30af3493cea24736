# settings of the four-candidate derivative, read after flow/settings.tcl

# floorplan
# The outline comes from the derivative's synthesized netlist by the block's rule: cells and macros of
# 22,565.7 um2 at 53% give a core 1.2 times as high as wide of 188.363 um, and each side is rounded up to the
# next site and row.
set core_width 188.406
set core_height 226.26
# Each line buffer stands where each supply crosses its grid with three M8 straps.
set line_buffer_crossings 3
# the memory row against the east edge, the free width in the west column
set memory_row_east_inset 0.0

# power grid
# M5 straps at half the pitch over the line buffers, as in the 1 GHz grade
set macro_strap_m5_masters {fakeregfile_64x64 {width 0.12 pitch 1.28}}

# clock tree
# Release 1.2's clock network: the tree built from the block's LVT buffers, then every buffer RVT in place and
# the BUFx12f buffers shrunk to BUFx10.
set clock_network_rvt 1
set clock_leaf_buffer BUFx10_ASAP7_75t_R

# threshold voltages
# RVT by slack behind the tree: flip-flops and gates with 40 ps of setup slack at the slow corner swap, and
# every end keeps 25 ps on the flow's estimate, for the 10 ps guard at sign-off. An RVT flip-flop draws less
# on the workload at TT than its LVT twin.
set rvt_swap_guard 40
set rvt_swap_margin 25

# hold margins
# The grade's margins: 6 ps at FF at every end at sign-off, and 26 ps at the memory inputs on the flow's timing
# for 20 at sign-off over their typical-only views.
set hold_margin_cts 8
set hold_margin_route 8
set hold_margin_eco 9
set memory_hold_target 26

# spare cells
# The grade's groups on a 36 um grid, about 0.9% of the cells, and also in the channels between the memories,
# where a group is split over two rows.
set spare_pitch 36.0
set spare_channel 0.0
set spare_split_rows 1
set spare_mix {TIELOx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
               SDFHx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
               HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L}
