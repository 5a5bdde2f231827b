include = ["signoff/ilama_evb.limits.toml", "signoff/power_sources.toml"]
design = "eco/trigger_order/design.json"
patience = 3

# a run on another build: signoff run ... -D build=FOLDER
[vars]
build = "build/ilama_evb_trigger_order"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["eco/repair/ilama_evb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/repair/ilama_evb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_elastic_buffer.write_gray", "g_lane[*].u_elastic_buffer.read_gray", "u_ring_bridge.acknowledge_toggle", "u_ring_node.request_toggle", "u_ring_bridge.core_running"]
reason = "Gray pointers of the elastic buffers, the toggles of the ring handshake and the core's out-of-reset level into the ring node"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_config_regs.lane_reset"]
reason = "the reset pin and the ring-commanded lane resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_elastic_buffer.storage", "u_ring_bridge.read_data", "u_ring_node.request_addr", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "elastic buffer words and ring request and read data, held stable until the synchronized pointer or toggle shows them"

# Release 1.10 takes the chip slot of releases 1.0 to 1.4. Its cells, placement and clock trees
# are its own, from a full implementation of its RTL with release 1.4's constraints. Release
# 1.0's ports, pins and outline are set by its floorplan stage (flow/floorplan.tcl is the only
# script that places pins or sizes the die), so its floorplan database is the reference.
[frozen]
start = "build/ilama_evb/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes release 1.10 in the slot of releases 1.0 to 1.4"

# the block's share of the 3% static drop; the chip's grid above the feed points takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# The extra rules take over an hour at this die size and are left out, as at a release of a
# block of over 10,000 cells. signoff/ilama_evb_extra_rules.toml runs them on this GDS
# (-D build=build/ilama_evb_trigger_order).
[decks]
extra_rules = false

# release 1.0 runs that the design file's bench leaves out: they count for coverage and
# mutants, not at a release
[[extra_bench]]
top = "ilama_evb_tb"
files = ["build/ilama_evb_trigger_order/src/tb/ilama_evb_tb.sv", "build/ilama_evb_trigger_order/src/tb/release10_ilama_evb.sv"]
plusargs = ["+test=backpressure +seed=3", "+test=htlimit +seed=4", "+test=ring +seed=9", "+test=skew +seed=10"]

# hand-off views of release 1.10
[[rebuilt]]
committed = "eco/trigger_order/views/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "eco/trigger_order/views/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "eco/trigger_order/views/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "eco/trigger_order/views/*_pins.rst"
built = "$build/handoff/*_pins.rst"
