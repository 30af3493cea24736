# settings of the 1 GHz grade, read after flow/settings.tcl

# hold margins
# Sign-off asks 6 ps at FF at every end, since hold inside the block reads 4 to 6 ps worse in flat chip
# timing, and the flow read hold up to 3 ps above sign-off. The memory inputs are repaired to 26 ps, for 20
# at sign-off over their typical-only views.
set hold_margin_cts 8
set hold_margin_route 8
set hold_margin_eco 9
set memory_hold_target 26

# spare cells
# One group every 25 um, each of two flip-flops, seven gates, a hold cell and two ties. Gates and flip-flops are
# LVT like the logic, the hold cell RVT for the largest delay.
set spare_pitch 25.0
set spare_mix {TIELOx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
               SDFHx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
               HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L}

# power grid
# The static drop peaks on the two line buffers, whose stated power enters at their centre and reaches the M8
# straps through the M5 straps over them. Those straps at half the pitch give twice the cuts from the
# buffers' M4 pins to M8; the core's M5, M8 and M9 straps are unchanged.
set macro_strap_m5_masters {fakeregfile_64x64 {width 0.12 pitch 1.28}}
