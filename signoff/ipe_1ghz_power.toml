# release 1.7: release 1.5's patched copy with APPLY_BUSY masked by the core's reset state (make fix-1ghz-src),
# made as a functional ECO on the routed database of release 1.5
include = "signoff/ipe_1ghz_power.limits.toml"
name = "ipe_1ghz_power"
design = "build/fix_1ghz/src/design.json"
patience = 2

[files]
synth = "build/fix_1ghz/synth/ipe.v"
def = "build/flow_1ghz/results/asap7/ipe/fix_eco/6_final.def"
gds = "build/flow_1ghz/results/asap7/ipe/fix_eco/6_final.gds"

# scan_en is held here and left free in the layout flow
[[mode]]
name = "func"
sdc = ["build/fix_1ghz/src/constraints/ipe_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["build/fix_1ghz/src/constraints/ipe_shift.sdc"]
vars = { SCAN_EN = "1" }

[[macro]]
name = "fakeram_256x128"
model = ["build/fix_1ghz/src/sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/fix_1ghz/src/sim/fakeram7_256x32.v"]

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

# in func mode the chains hold functional data, and their ports take the result port's budget in ns, 0.45, against
# the mean arrival of their own clock. Chain 15 runs on ring_clk and takes the same 0.45 ns: the logic outside
# that drives and reads a scan port in func mode is the same whichever clock the chain runs on, and the limits
# give no budget of their own to scan ports
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# the shift mode shares the func mode's port budgets (its constraints are common), in ns as the limits give them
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

# the macro models are abstract, so each macro takes the specification's estimate at an access every
# cycle on top of its Liberty power, scaled from 900 to 1,000 MHz
[power]
macro_mw = { fakeram_256x128 = 2.78, fakeram7_256x32 = 1.11 }

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the refill tracker counts the beats of every burst it requested, so the last-beat flag adds nothing"

# release 1.3's routed database is the start: only wires and vias on M1 to M7 may change
[frozen]
start = "build/flow_1ghz/results/asap7/ipe/metal_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the old fan-in cones of the staging clock gates' enables, REFUSED and bits 0 and 1 of the ring's output
  # register, which the new cones replace (flow/function_eco.tcl), named as its report lists them
  "_050573_", "_050600_", "_050601_", "_050602_", "_050606_", "_050609_", "_050611_", "_050613_",
  "_050615_", "_050617_", "_050619_", "_050621_", "_050623_", "_050625_", "_050627_", "_050629_",
  "_050631_", "_050633_", "_050635_", "_050637_", "_050638_", "_050641_", "_050642_", "_050644_",
  "_052322_", "_052323_", "_052324_", "_052325_", "_052326_", "_052327_", "_052328_", "_052329_",
  "_052330_", "_052331_", "_052332_", "_052333_", "_052334_", "_052335_", "_052336_", "_052337_",
  "_052338_", "_052339_", "_052343_", "_052344_", "_052345_", "_052346_", "_052347_", "_052348_",
  "_052349_", "_052350_", "_052351_", "_052352_", "_052357_", "_052358_", "_052359_", "_052360_",
  "_052361_", "_052364_", "_052365_", "_052366_", "_052367_", "_052368_", "_052369_", "_052371_",
  "_052372_", "_052373_", "_052374_", "_052375_", "_052376_", "_052377_", "_052378_", "_052379_",
  "_052380_", "_052381_", "_052382_", "_052389_", "_052390_", "_084921_",
]
reason = "release 1.7 replaces the fan-in cones of the registers and clock gate enables whose next state the mend of APPLY_BUSY changes, and adds no register"

# the committed hand-off views of release 1.7 (views/1ghz_power/) equal the ones that make fix-1ghz-views has
# just written
[[rebuilt]]
committed = "views/1ghz_power/ipe.lef"
built = "build/fix_1ghz/views/ipe.lef"

[[rebuilt]]
committed = "views/1ghz_power/ipe_slow.lib"
built = "build/fix_1ghz/views/ipe_slow.lib"

[[rebuilt]]
committed = "views/1ghz_power/ipe_fast.lib"
built = "build/fix_1ghz/views/ipe_fast.lib"

# the ECO's own targets: bounds from the estimates in the specification (Release 1.6, The ECO), and slack no
# more than 5 ps below release 1.5's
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
min = 0.0509

[[goal]]
figure = "hold_slack_ns"
min = 0.0073
