# Fast orbit feedback engine, 125 MHz speed grade

include = "signoff/fofb_engine_125.limits.toml"
design = "design_125.json"
name = "fofb_engine_125"

# Build folders, which a trial layout may replace with -D
[vars]
synth_dir = "build/grade_125/synth"
layout_dir = "build/grade_125/pnr"
revision_a_dir = "build/pnr"

# Synthesized netlist, and the routed design and its GDS from the layout flow
[files]
synth = "$synth_dir/fofb_engine.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# The grade takes revision A's place on the chip: its layout starts from
# revision A's routed design for what the chip sees
[frozen]
start = "$revision_a_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The grade is a new implementation of the same function, so its cells, nets and clock tree are its own, but the chip takes either part in the same place: the ports, the pin shapes and places, their order and the outline stay as in revision A. The macro places and orientations are held to revision A's by the project's floorplan check."

# SRAM macros, all from the kit
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = "constraints/fofb_engine_125_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/fofb_engine_125_shift.sdc"

# Scan chains, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The eight scan chains are stitched after placement, so the synthesized netlist ties scan_out low and leaves scan_in unread. With scan_en low every flop takes its functional input."

# Kit's DRC rules without the extra ones, as at a release of a block over
# 10,000 cells. One part of the extra rules ran for over an hour on one core.
[decks]
extra_rules = false

# Read queue bench, beside the twelve released runs
# The locked testbench fills the pin registers' read queue in one run only, so
# this bench fills it with host accesses during the input and checks the rule
# for bpm_ready and the order of the words. The command counts it for coverage
# and mutants but not at a release, and the own check bench-queue-125 runs it on
# both netlists.
[[extra_bench]]
top = "fofb_engine_125_queue_tb"
files = ["model/fofb_model_pkg.sv", "tb/fofb_engine_125_queue_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# Activity for power from the bench's sustained workload
[power]
workload = "test=workload"

# AHB-Lite signals that the slave does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "The slave takes each transfer as a single word, so burst and protection information is not used, and htrans[1] alone tells a transfer from an idle or busy cycle"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "The access request is a level held until the acknowledge is seen, and u_access_port.u_req_sync takes it into clk in two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_port.ack"]
reason = "The acknowledge is a level held until the request falls, and u_ahb_slave.u_ack_sync takes it into hclk in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_addr", "u_ahb_slave.held_wdata", "u_ahb_slave.held_write"]
to = ["u_access_port.host_mem_addr", "u_access_port.host_mem_wdata", "u_access_port.host_mem_write"]
reason = "The held address, write data and direction are stable while the request is high, and the core side copies them only when u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_access_port.held_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "The read data is held until the request falls, and the fabric side takes it into hrdata only when u_ack_sync shows the acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1"]
reason = "The core reset passes through a plain two-flop synchronizer on clk, so both of its edges reach the engine synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb_slave.u_core_reset_set.sync_stage1", "u_ahb_slave.u_core_reset_set.sync_stage2"]
reason = "The core reset sets the core-reset status asynchronously, and its release is taken into hclk in two stages before u_core_reset_status"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_slave.u_fabric_reset_sync.sync_stage1", "u_ahb_slave.u_fabric_reset_sync.sync_stage2"]
reason = "The fabric reset is asserted asynchronously and released through a two-stage synchronizer on hclk"
