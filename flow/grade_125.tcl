# Speed grade at 125 MHz, layout settings

# Timing views
set timing_views signoff

# Floorplan
# The grade takes revision A's outline and pins, so that either part takes
# the same place on the chip.
set floorplan_reference $::env(LAYOUT_REFERENCE)

# Clock tree
# Each SRAM type is clocked ahead of its registers by the aim below, at the
# slow corner, within its window from the specification.
set sram_advance_windows {
  RM_IHPSG13_1P_1024x32_c2_bm_bist {0.60 0.90}
  RM_IHPSG13_1P_512x32_c2_bm_bist  {0.30 0.90}
  RM_IHPSG13_1P_256x64_c2_bm_bist  {0.30 0.90}
}
# The routed design reads 0.05 to 0.07 ns more advance at sign-off's slow
# corner than the placed estimate here, so the aim is that much lower.
set sram_advance_margin 0.06
set clock_max_skew 0.30

# Hang a clock gate apart when its registers lie this far off the mean
set clock_gate_tolerance 0.08

# Buffers that drive a hung SRAM or gate, resized through these, in rounds
set hung_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hung_rounds 6

# Reach that far for a tree net, because the gates and SRAMs lie along the
# edges of the core, up to 900 um from the tree's early nets in its middle
set hung_reach 1000.0

# Global routing
set groute_final_full 1

# Detailed routing
set route_repair_rounds 2

# Routed-design ECO
# The ECO times with sign-off's extraction at each corner, so hold keeps only
# 10 ps in hand.
set eco_hold_target 0.01
