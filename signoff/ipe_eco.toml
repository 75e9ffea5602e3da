# release 1.1: the patched copy that make eco-src writes, laid out by the functional ECO on the routed
# database of release 1.0
include = "signoff/ipe_eco.limits.toml"
name = "ipe_eco"
design = "build/eco/src/design.json"
patience = 2

[files]
synth = "build/eco/synth/ipe.v"
def = "build/flow/results/asap7/ipe/function_eco/6_final.def"
gds = "build/flow/results/asap7/ipe/function_eco/6_final.gds"

# scan_en is held here and left free in the layout flow
[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/ipe_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/ipe_shift.sdc"]
vars = { SCAN_EN = "1" }

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, so the synthesized netlist has none"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every burst uses 32-byte beats and INCR"

[[timing.port]]
name = ["core_rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in func mode the chains hold functional data, and their ports take the result port's budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["req_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each pin is asynchronous and passes the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_request", "u_cdc.apply_seen", "u_cdc.install_seen", "u_cdc.fence_fail_core",
        "u_cdc.stray_beat_core", "u_core_reset.stable", "u_ring_reset.stable"]
reason = "apply request, acknowledge and install toggles, event toggles held for 32 core cycles, and each domain's reset state"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_order[*].slot", "u_ring.stage_count", "u_ring.stage_desc_valid", "u_ring.stage_desc_slot",
        "u_ring.stage_fence_count", "u_ring.g_base[*].fence_byte", "u_ring.g_base[*].filter_byte",
        "u_ring.g_base[*].index_byte"]
reason = "staged apply fields, copied by the core under the synchronized apply toggle while the ring refuses staging writes"

# the macro models are abstract, so each macro takes the specification's
# estimate at an access every cycle on top of its Liberty power
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram7_256x32 = 1.0 }

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the refill tracker counts the beats of every burst it requested, so the last-beat flag adds nothing"

# the routed database of release 1.0 is the start; what the patch adds or replaces is listed
[frozen]
start = "build/flow/results/asap7/ipe/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the old fan-in cones of apply_seen, the run table state, the copy clock gate's enable and ring read data
  # bit 5, which the new cones replace (flow/function_eco.tcl)
  "_053702_", "_053703_", "_053704_", "_053952_", "_053953_", "_053954_",
  "_053955_", "_053956_", "_053957_", "_053958_", "_074901_", "_074902_",
  "_074905_", "_085036_",
  # the five new flip-flops, each a new sink on the leaf of a neighbour on its clock
  "u_cdc.install_seen$_SDFFE_PP0P_", "u_cdc.u_sync_install.meta$_DFF_P_", "u_cdc.u_sync_install.stable$_DFF_P_",
  "u_ring.acknowledge_delay[0]$_SDFF_PP0_", "u_ring.acknowledge_delay[1]$_SDFF_PP0_",
]
reason = "release 1.1 replaces the fan-in cones of the registers whose next state the install bit changes, and adds the install toggle, its synchronizer and the acknowledge delay"

# the committed hand-off views of release 1.1 (views/eco/) equal the ones that make eco-views has just written
[[rebuilt]]
committed = "views/eco/ipe.lef"
built = "build/eco/views/ipe.lef"

[[rebuilt]]
committed = "views/eco/ipe_slow.lib"
built = "build/eco/views/ipe_slow.lib"

[[rebuilt]]
committed = "views/eco/ipe_fast.lib"
built = "build/eco/views/ipe_fast.lib"

# the ECO's own targets: bounds from the estimates in the specification (Release 1.1, The ECO), and
# slack no more than 5 ps below release 1.0's (setup 54.4 ps, hold 13.5 ps)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "setup_slack_ns"
min = 0.0494

[[goal]]
figure = "hold_slack_ns"
min = 0.0085
