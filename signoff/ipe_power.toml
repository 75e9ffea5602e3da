# release 1.6: release 1.4's patched copy with APPLY_BUSY masked by the core's reset state (make fix-src),
# made as a functional ECO on the routed database of release 1.4
include = "signoff/ipe_power.limits.toml"
name = "ipe_power"
design = "build/fix/src/design.json"
patience = 2

[files]
synth = "build/fix/synth/ipe.v"
def = "build/flow/results/asap7/ipe/fix_eco/6_final.def"
gds = "build/flow/results/asap7/ipe/fix_eco/6_final.gds"

# scan_en is held here and left free in the layout flow
[[mode]]
name = "func"
sdc = ["build/fix/src/constraints/ipe_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["build/fix/src/constraints/ipe_shift.sdc"]
vars = { SCAN_EN = "1" }

[[macro]]
name = "fakeram_256x128"
model = ["build/fix/src/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/fix/src/sim/fakeram7_256x32.v"]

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

# release 1.1's routed database is the start: only wires and vias on M1 to M7 may change
[frozen]
start = "build/flow/results/asap7/ipe/metal_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the old fan-in cones of the staging clock gates' enables, REFUSED and bits 0 and 1 of the ring's output
  # register, which the new cones replace (flow/function_eco.tcl), named as its report lists them
  "_049797_", "_049798_", "_049799_", "_049803_", "_049805_", "_049806_", "_049807_", "_049808_",
  "_049809_", "_049810_", "_049811_", "_049812_", "_049813_", "_049815_", "_049817_", "_049819_",
  "_049821_", "_049823_", "_049825_", "_049827_", "_049829_", "_049831_", "_049833_", "_049834_",
  "_049837_", "_049838_", "_049840_", "_053850_", "_053851_", "_053852_", "_053853_", "_053854_",
  "_053855_", "_053856_", "_053861_", "_053862_", "_053863_", "_053864_", "_053865_", "_053866_",
  "_053867_", "_053868_", "_053869_", "_053870_", "_053871_", "_053872_", "_053873_", "_053874_",
  "_053875_", "_053876_", "_053877_", "_053878_", "_053879_", "_053880_", "_053881_", "_053882_",
  "_053883_", "_053884_", "_053885_", "_053886_", "_053887_", "_053892_", "_053893_", "_053894_",
  "_053895_", "_053896_", "_053897_", "_053898_", "_053899_", "_053900_", "_053901_", "_053902_",
  "_053903_", "_053904_", "_053905_", "_053906_", "_053907_", "_053908_", "_053909_", "_053910_",
  "_053911_", "_083774_",
]
reason = "release 1.6 replaces the fan-in cones of the registers and clock gate enables whose next state the mend of APPLY_BUSY changes, and adds no register"

# the committed hand-off views of release 1.6 (views/power/) equal the ones that make fix-views has just written
[[rebuilt]]
committed = "views/power/ipe.lef"
built = "build/fix/views/ipe.lef"

[[rebuilt]]
committed = "views/power/ipe_slow.lib"
built = "build/fix/views/ipe_slow.lib"

[[rebuilt]]
committed = "views/power/ipe_fast.lib"
built = "build/fix/views/ipe_fast.lib"

# the ECO's own targets: bounds from the estimates in the specification (Release 1.6, The ECO), and slack no
# more than 5 ps below release 1.4's
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "setup_slack_ns"
min = 0.0499

[[goal]]
figure = "hold_slack_ns"
min = 0.0084
