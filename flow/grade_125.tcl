# Speed grade at 125 MHz, layout settings

# Timing views
set timing_views signoff

# Floorplan
# The grade takes revision A's outline and pins, so that either part takes
# the same place on the chip.
set floorplan_reference $::env(LAYOUT_REFERENCE)

# Spare cells
# Clusters stand on a grid over the free standard-cell area. Each takes the
# mix below, counted from the grade's netlist, with enough tie-low cells that
# none drives more than the kit's fanout limit of eight inputs.
set spare_pitch 170.0
set spare_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 2
  sg13g2_inv_2 2
  sg13g2_or2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbp_1 1
  sg13g2_antennanp 1
}
set spare_tie_fanout 8

# The scan chains are stitched after the spares enter
set chains_input spares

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

# Two delay stages lead into the builder's tree. With one, the netlist with
# the revision bits (with or without spares) placed the builder's registers
# about 0.05 ns earlier than release 1.3 did, and coefficient SRAM 0's leg,
# already down to one stage, stayed 0.08 ns late, at 0.67 ns of advance.
set builder_delay_stages 2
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
