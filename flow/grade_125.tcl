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

# Routing moved an SRAM's advance by 0.05 to 0.09 ns on the released trees,
# so the tree stage keeps each SRAM that far inside its window.
set routed_advance_margin 0.09

# The builder's own tree covers the plain registers and the residual store's
# gates. Its sinks are clustered by eight, the kit's fanout limit.
set clock_tree_options {-sink_clustering_size 8}

# The SRAMs and the coefficient memory's clone gates hang on an early branch
set clock_branch_clones {coef_memory[./]gen_(macro|row)\\?\[[0-9]+\\?\][./]gen_clone\\?\[[0-9]+\\?\]}
set clone_buffer sg13g2_buf_8
set builder_delay_stages 1
set trunk_step 500.0
set trunk_inset 6.0
set guess_stage_delay 0.08
set guess_clone_delay 0.25
set clone_tolerance 0.04
set branch_rounds 8

# Skew target of the specification, and what routing added to it
# Routing took the first early-branch tree from 0.126 to 0.199 ns of skew, so
# the tree stage holds 0.08 ns back. The builder's skew leaves 0.04 ns more
# for the clone groups' tolerance: 0.30 - 0.08 - 0.04 = 0.18 ns.
set clock_skew_target 0.30
set routed_skew_margin 0.08
set builder_skew_limit 0.18

# Global routing
set groute_final_full 1

# Detailed routing
set route_repair_rounds 2

# Routed-design ECO
# The ECO times with sign-off's extraction at each corner, so hold keeps only
# 10 ps in hand.
set eco_hold_target 0.01

# Take the port budgets' reference register from the extracted clock
# arrivals, as sign-off does, so that input hold reads as in sign-off
set eco_constraints_after_extraction 1
