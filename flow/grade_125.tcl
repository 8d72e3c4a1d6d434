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
set clock_max_skew 0.30

# Global routing
set groute_final_full 1

# Routed-design ECO
# The ECO times with sign-off's extraction at each corner, so hold keeps only
# 10 ps in hand.
set eco_hold_target 0.01
