run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place_lanes_free,541b83b,placement,0.746,0.000,-0.599,8,,713081,40181,lanes left to the placer (flow without the lane bands)
place_lanes_banded,541b83b,placement,0.815,0.000,-0.590,9,,716554,40651,lane pairs in bands at their coefficient macros
synth_12_lanes,4b54c2a,synthesis,0.170,0.000,-0.784,,,585940,35406,"synthesis estimate with wires; hold from ideal clocks, into the SRAMs only"
chains_hilbert,b57f623,scan chains,0.749,0.000,-0.592,,,718867,41002,"7 clk and 1 hclk chains in Hilbert order with local reversals, 94.9 mm between flops; ideal clocks"
cts_hung_delay_guess,f8dcb7a,clock tree,,,,,,,,"first SRAM hang with a 0.25 ns delay guess put the SRAMs 0.44 to 0.66 ns ahead at the slow corner, over the aim"
cts_fanout_nine,f8dcb7a,routed ECO,1.205,0.000,0.093,,0,,,"two SRAM buffers on one tree net, fanout 9 on clkbuf_4_6_0_clk; nets now take one only below 8 loads"
route_first,40cb5e7,routed,1.230,0.000,0.058,0,0,739437,42589,"first route to GDS; sign-off hold 0.042 ns; DRC with extra rules and LVS clean; shift rst_n to bpm_ready -4.77 ns"
reset_chain_ends,2bc2f8f,routed,1.099,0.000,0.059,3,0,739195,42378,"chains end on flops with a reset; 3 gcell edges over adjusted capacity under the TopMetal1 straps"
strap_vias,647a323,routed,1.007,0.000,0.058,0,0,738119,42364,"supply via stacks of two columns; global route overflow 0; drop 0.153% on VDD; sign-off setup 1.178 ns, hold 0.047 ns"
sram_registers_by_paths,61f0eb7,routed,0.733,0.000,0.084,0,0,739665,42727,"SRAMs aimed against every register that launches into or captures from them; routed advance 0.453 ns slow, 0.189 fast; ECO round of 230 hold buffers"
tree_own_aims,237c378,routed,1.248,0.000,0.053,0,0,736704,42512,"clock trees with the builder's own slew and skew aims; SRAMs 0.430 ns ahead routed; sign-off setup 1.434 ns, hold 0.062 ns"
signoff_full,237c378,sign-off,1.434,0.000,0.062,0,0,736704,42512,"whole sign-off: OPEN, 28 checks pass; only shift rst_n to bpm_ready -4.86 ns, a constraint on a combinational path; extra DRC rules left out"
signoff_release,8a6a90f,sign-off,1.426,0.000,0.062,0,0,736704,42512,"whole sign-off from a clean checkout: PASS, own checks pass; resets held inactive in the shift constraints"
signoff_release_rerun,faaa8c4,sign-off,1.426,0.000,0.062,0,0,736704,42512,"whole sign-off from a clean checkout after the tick-word bench case: PASS, own checks pass"
lane_rows_first,c03ce36,global route,1.524,0.000,0.100,15,,,,"8 lanes: register strip and four lane bands a macro row; 15 gcell edges over in the address columns of macros 1 and 4"
lane_rows_density_50,c03ce36,global route,1.658,0.000,0.100,30,,,,"lane bands at 50% density: overflow doubled at the rows' inner edge"
address_columns,c03ce36,global route,1.060,0.000,0.100,1,,,,"soft blockages over each macro's address column; one Metal2 edge left"
metal2_metal4_adjustments,9b0fa30,routed ECO,1.084,0.000,0.071,0,0,677631,36737,"Metal2 0.6, Metal4 0.1; route clean; physical sign-off fails only electrical, 22 pins over 1.2 ns on constant nets"
constant_nets,87c2109,routed,1.513,0.000,0.055,0,0,678401,36550,"tie chains tied directly, test ports repaired out of case analysis; electrical passes"
signoff_8_lanes,87c2109,sign-off,1.563,0.000,0.050,0,0,678401,36550,"whole sign-off from a clean checkout at 8 lanes: PASS, own checks pass; die 3,021,537 um2"
drc_extra_rules_8_lanes,87c2109,sign-off drc,,,,,,,,"kit DRC with extra rules on the 8-lane GDS: main parts in 11 minutes, extra rules not finished after 86 minutes; result unknown"
signoff_8_lanes_new_machine,d491a1b,sign-off,1.563,0.000,0.050,0,0,678401,36550,"whole sign-off from a clean checkout on a replaced machine: PASS, own checks pass; same layout and figures as 87c2109, mutant 100 undecided (control 18 of 20)"
drc_extra_rules_8_lanes_complete,d491a1b,sign-off drc,,,,,0,,,"kit DRC with extra rules on the 8-lane GDS, run to the end: 0 markers in 862 rules, 8,741 s on four cores; latch-up rules LU.c and LU.c1 took 8,001 s on one"
survivor_proofs,af381eb,RTL proof,,,,,,,,"mutants 23, 95 and 100 proved to change no output (k-induction, PDR) from a zero start and a core reset, 6 proofs in 80 s; each proof rejects a bad mutant"
signoff_revision_a_d173256,d173256,sign-off,1.563,0.000,0.050,0,0,678401,36550,"whole sign-off of revision A after the limits took the die area goal: PASS (30 passed), own checks pass; same layout as 87c2109"
revb_eco_round_1,a21c16c,ECO round,1.563,0.000,0.030,0,0,678401,36550,"revision B's first ECO round on revision A's database: nothing under 1 ps of hold or over 0.899 ns of transition, 0 instances touched"
revb_eco_trial,a21c16c,ECO round,1.657,0.000,0.060,0,0,,36557,"trial at 60 ps hold and 0.8 ns transition margins, not revision B: one round, 7 cells added and 2 resized, routed with no violation"
signoff_revision_b_first,fb533df,sign-off,1.563,0.000,0.030,0,0,678401,36550,"NOT VALID: first whole sign-off of revision B (layout of d173256), PASS (30 passed), but a rebuild rewrote the DEFs during the run and frozen passed only because of that; not cited as a pass"
release_1_0,36000ce,sign-off,1.563,0.000,0.050,0,0,678401,36550,"make signoff --release from a clean checkout, 3,235 s: revision A PASS (30 passed); revision B FAIL on frozen alone (tool row), hold +0.030 ns, 0 instances touched; own checks and hand-off read-back pass for both"
signoff_revision_b_second,8776886,sign-off,1.563,0.000,0.030,0,0,678401,36550,"NOT VALID: revision B with frozen.start on revision A's routed database, OPEN on frozen alone (29 passed; the command cannot read the router's database schema), but a rebuild rewrote build/pnr with the same bytes during the run"
handoff_models_1_0_1,56e0ff3,hand-off,,,,,,,,"timing models of both modes at three corners for both revisions, written with each gate input timed on its own: every port slack within 3.9 ps of flat timing (10 ps allowed either way), against 29.8 ps before"
metrics_signoff_corners,8376dca,own check,,,,,,,,"clock figures at sign-off's views and corners: clk skew 0.510 ns slow and 0.175 ns fast, SRAM advance 0.471 ns on average; coefficient SRAMs 1 and 5 at 0.502 and 0.504 ns miss the 0.5 ns target"
signoff_revision_b_quiet,8776886,sign-off,1.563,0.000,0.030,0,0,678401,36550,"revision B on a quiet build of cd0f4e2 with --record: OPEN on frozen alone (tool row, the command cannot read the router's database), 29 passed, mutants 29 of 30 and 19 of 20; renewed revision B's rows of signoff.csv"
release_1_0_1,4f63b0b,sign-off,1.563,0.000,0.050,0,0,678401,36550,"make signoff --release from a clean checkout, 3,533 s: revision A PASS (30 passed); revision B FAIL on frozen alone (tool row, the command cannot read the router's database), hold +0.030 ns; metrics and metrics-revb fail on coefficient SRAMs 1 and 5 (0.502, 0.504 ns); other own checks and both hand-offs pass"
signoff_grade_first,d7620cd,sign-off,0.265,0.000,0.067,0,0,,,"grade fofb_engine_125 on a quiet build with --record: SIGNOFF PASS (30 passed), 1,526 / 623 cycles, 28.89 mW; own checks pass (clk skew 0.262 ns, every SRAM in its window)"
signoff_grade_candidate,fb5a4a1,sign-off,0.134,0.000,0.028,0,0,720916,38285,"grade on a quiet build with --record after SAMPLE_CYCLES counts the tick's pin register: SIGNOFF PASS (30 passed), 1,527 / 623 cycles (12,216 ns), 28.78 mW, IR 0.175%; metrics-125 fails on clk skew 0.343 ns and coefficient SRAMs 2 and 3 (0.560, 0.597 ns)"
release_1_1,8c5db53,sign-off,0.141,0.000,0.033,0,0,720603,38277,"make signoff --release from a clean checkout, 5,164 s: revision A PASS (30 passed), netlist and DEF byte-identical to release 1.0.1; revision B FAIL on frozen alone (tool row); grade fofb_engine_125 PASS (31 passed), 1,527 / 623 cycles, 28.74 mW; metrics, metrics-revb and metrics-125 fail on their listed misses; every hand-off view reads back. Figures are the grade's"
signoff_revc_record,187f0d7,sign-off,0.702,0.000,0.030,0,0,693260,37208,"revision C on its build with --record: SIGNOFF PASS (30 passed), 658 of 1,096 instances added, 1,523 / 621 cycles, 20.76 mW, IR 0.157%; metrics-revc fails on coefficient SRAMs 1 and 5 (0.511, 0.513 ns) as listed"
release_1_2,cad9ced,sign-off,0.702,0.000,0.030,0,0,693264,37208,"make signoff --release from a clean checkout, 8,587 s: revision A PASS (30 passed), netlist and DEF byte-identical to release 1.1; revision B FAIL on frozen alone (tool row); revision C PASS (31 passed), DEF f92e8d9b... as recorded, 658 of 1,096 added; grade PASS (31 passed), DEF as release 1.1; metrics, metrics-revb, metrics-revc and metrics-125 fail on their listed misses; every hand-off view reads back. Figures are revision C's"
grade_tree_attempt5,d7f5c89,final,0.319,0.000,0.029,0,0,722607,,"grade, early branch and cloned gates, delay buffer below the builder's root (build/g24, flow's ECO with sign-off's extraction): metrics-125 passes, skew 0.204 ns, SRAMs 0.449 to 0.709 ns"
grade_tree_attempt6,3f716ba,final,0.422,0.000,0.033,0,0,725112,,"grade, SRAMs aimed at their windows' middle (build/g24): metrics-125 passes, skew 0.207 ns, SRAMs 0.512 to 0.798 ns; sign-off's clocks check later found the clone registers' transition over 0.15 ns"
grade_tree_attempt7,efd5eda,final,0.326,0.000,0.031,0,0,724324,38570,"grade, each clone behind an sg13g2_buf_8 (build/g24): metrics-125 passes, skew 0.206 ns, SRAMs 0.495 to 0.784 ns; sign-off clocks passes, worst clock pin transition 0.060 ns"
signoff_125_record,b457960,sign-off,0.391,0.000,0.032,0,0,724325,38570,"grade with --record on build/grade_125: SIGNOFF PASS (30 passed), 29.63 mW, mutants 29 of 30 and 19 of 20, coverage 99.10% / 99.50%; own checks pass but power-trace-125, which failed on the whole run's two DEF inputs and passed when run again after the fix of 79882c9"
release_1_3_attempt,b457960,sign-off,0.391,0.000,0.032,0,0,724325,38570,"make signoff --release from a clean checkout, 8,883 s: revision A PASS (30), B FAIL on frozen alone, C PASS (31), grade PASS (31, record 18 of 18), A/B/C layouts byte-identical to release 1.2, grade DEF a69ea87a... as recorded; every grade own check passes; the grade's hand-off read-back fails (2 repair buffers without parasitics), so not released. Figures are the grade's"
grade_unloaded_drivers,5740a21,final,0.309,0.000,0.029,0,0,724318,38568,"grade from global routing on build/grade_125 after the stage removes buffers and inverters without a load: rebuffer5680 and rebuffer6453 removed, revision A none (final DEF stays f3a47268...); flow's figures; metrics-125 passes, skew 0.211 ns; handoff-125 reads back"
signoff_125_record2,5740a21,sign-off,0.375,0.000,0.032,0,0,724318,38568,"grade with --record on build/grade_125: SIGNOFF PASS (30 passed), 29.64 mW, mutants 29 of 30 and 19 of 20, coverage 99.10% / 99.50%; every own check and test-grade-checks pass; rows committed as 8de64fc"
release_1_3,8de64fc,sign-off,0.375,0.000,0.032,0,0,724318,38568,"make signoff --release from a clean checkout, 8,507 s: revision A PASS (30), B FAIL on frozen alone, C PASS (31), grade PASS (31, record 18 of 18); A/B/C layouts byte-identical to release 1.2, grade DEF 05ce0239... as recorded; every grade own check passes; every part's hand-off views read back. Figures are the grade's"
grade_spares,eb63edf,final,0.391,0.000,0.053,0,0,737358,39709,"grade with revision bits and 57 spare clusters (1,311 cells, 2.05% of cell area), two delay stages into the builder's tree, route repair rounds reaching 30 um; flow's figures at the ECO stage; check-spares, check-revision-bits, metrics-125 (skew 0.235 ns), tree-second-placement-125 pass"
signoff_125_record3,eb63edf,sign-off,0.391,0.000,0.056,0,0,737673,39709,"grade with spares, --record on build/grade_125, 2,241 s: SIGNOFF PASS (30 passed), 30.04 mW, transition 0.891 ns, IR 0.161% / 0.191%; own checks pass but power-trace-125, which failed on the spares' unconnected pins (STA-2204) and passed after cc57ab2 (80.82 / 99.97 mW at 80 kHz)"
m1_eco,9408f49,final,0.391,0.000,0.056,0,0,737673,39709,"metal revision 1 on the grade's routed database: 40 spares used, 103 nets rerouted, 0 cells added, removed, moved or resized; round 1 left 10 pins over 0.9 ns, round 2 buffered two nets with spare xor2 cells (0.875 ns); Metal1 to Metal5 and Via1 to Via4 change, front-end layers and TopMetal1 equal; figures from sign-off's views and extraction"
signoff_m1_record,c055e2f,sign-off,0.391,0.000,0.056,0,0,737673,39709,"metal revision 1 with --record on build/m1, 2,396 s: SIGNOFF PASS (30 passed, frozen 6 of 6 with base_layers and clock_tree), 30.05 mW, mutants 29 of 30 and 19 of 20; every own check and test-m1-checks pass"
drc_extra_m1,c055e2f,drc,,,,,0,737673,39709,"kit's extra DRC rules once on metal revision 1's GDS (fba17523...), signoff run signoff/fofb_engine_125_m1_drc.toml --only drc: PASS, 862 rules, 0 markers, 5,057 s; SRAMs black boxes, density not checked"
release_1_4,5c5b5f2,sign-off,0.391,0.000,0.056,0,0,737673,39709,"make signoff --release from a clean checkout, 10,668 s: revision A PASS (30), B FAIL on frozen alone, C PASS (31), grade PASS (31, record 18 of 18), metal revision 1 PASS (31, record 18 of 18, frozen 6 of 6); A/B/C byte-identical to release 1.3, grade DEF ab1d5356..., M1 DEF c8259a60... as recorded; the disk filled during M1's mask test, which then passed, and the hand-off read-back passed for all five parts with the check of 37fb5e1 (open spare outputs). Figures are the grade's"
errata_m1_synchronizer_buffer,5f55663,final,,,,,,,,"first, uncommitted version of metal revision 1's stage with the errata stopped in round 1: the grade's fabric reset synchronizer reaches its test mux through a buffer (load_slew10308); both ECO scripts now follow the synchronizer's output through buffers"
errata_revc,1923709,final,0.742,0.000,0.030,0,0,693322,37216,"revision C's ECO with the errata on revision B's routed database: round 0 660 added (652 before), repair rounds 6 added and 22 resized, 667 of 1,096 touched; own equivalence with the patched RTL passes, and fails on the ECO's netlist without the errata; DEF 6ce63524..."
signoff_revc_errata,1923709,sign-off,0.742,0.000,0.030,0,0,693322,37216,"revision C with the errata, --record, 834 s: SIGNOFF PASS (30 passed), transition 0.895 ns, IR 0.156% / 0.157%, 20.76 mW, mutants 29 of 30 and 19 of 20; own checks pass but metrics-revc on coefficient SRAMs 1 and 5 (0.511, 0.514 ns) as listed; test-revc-checks passes; hand-off views read back (64 checks)"
errata_m1,1923709,final,0.391,0.000,0.056,0,0,737673,39709,"metal revision 1 with the errata on the grade's routed database: 50 spares used (8 for the errata, 4 as buffers in round 2), 130 nets rerouted, 0 cells added, removed, moved or resized; round 1 left 26 pins over 0.9 ns, round 2 0.875 ns; Metal1 to Metal5 and Via1 to Via4 change; DEF 55b9cc95..."
signoff_m1_errata,1923709,sign-off,0.391,0.000,0.056,0,0,737673,39709,"metal revision 1 with the errata, --record, 1,350 s: SIGNOFF PASS (30 passed, frozen 6 of 6), transition 0.875 ns, IR 0.161% / 0.191%, 30.05 mW, mutants 29 of 30 and 19 of 20; every own check and test-m1-checks pass"
drc_extra_m1_errata,1923709,drc,,,,,0,737673,39709,"kit's extra DRC rules on metal revision 1 with the errata (GDS 0ad73af2...), signoff run signoff/fofb_engine_125_m1_drc.toml --only drc: PASS, 862 rules, 0 markers, 3,626 s; SRAMs black boxes, density not checked"
tool_retry_revb_frozen,6c18c50,sign-off,,,,,,,,"signoff 1.6d, signoff run signoff/fofb_engine_revb.toml --only frozen on revision A's and B's routed databases: OPEN, the same error 'incompatible database schema revision 0.139 > 0.129' (24 s); the tool: row stands"
tool_retry_power_macros,6c18c50,sign-off,,,,,,,,"signoff 1.6d, signoff run signoff/fofb_engine_revc.toml --only power on revision C with the errata (build of 1923709): PASS, 20.76 mW, macro_power_mw 0.418 as before (135 s); the tool: row stands"
