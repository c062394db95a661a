include = ["signoff/tracking_engine_screened.limits.toml", "signoff/tracking_engine.sources.toml"]
design = "eco/rev2/design.json"

# the screened build and revision 2's build that it starts from; a development run names others with -D
[vars]
build = "build/tracking_engine_screened"
a0 = "build/tracking_engine_rev2"

[files]
synth = "$build/synth/tracking_engine.v"
def = "$build/finish/tracking_engine.def"
gds = "$build/finish/tracking_engine.gds"

[frozen]
start = "$a0/finish/tracking_engine.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the screened grade is an ECO on the routed revision 2 database that adds and resizes cells only"

# goals of the ECO: no instance of revision 2 moves or goes, and the changes stay within 3% of the
# synthesized cells, which are fewer than the placed instances that the specification counts
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "changed_share"
value = "(cells_added + cells_resized) / synth_cells"
max = 0.03

# Power on the workload at the power corner, the project's own target from release 1.1. The SRAM
# share comes from their typical views plus 5 mW each, so the figure is an estimate.
[[goal]]
figure = "power_mw"
max = 155

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "$build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["build/tracking_engine_rev2/source/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "$build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "$build/lib/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
model = ["build/tracking_engine_rev2/source/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/screened/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/screened/shift.sdc"]

# ports, macro pins, crossings and scan as in the A0 configuration
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "bin_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "tune_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "raw_in_*"
modes = ["shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "raw_out_*"
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan ports: a quarter of their chain clock in each mode
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["head[*].unit.weights.macro/addr0[*]", "head[*].unit.weights.macro/wmask0[*]", "head[*].unit.weights.macro/addr1[*]", "pinv_table[*].bank.memory/addr0[*]", "pinv_table[*].bank.memory/wmask0[*]", "pinv_table[*].bank.memory/addr1[*]", "snapshot_table[*].bank.memory/addr0[*]", "snapshot_table[*].bank.memory/wmask0[*]", "snapshot_table[*].bank.memory/addr1[*]"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no sky130hd cell meets"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB bridge starts an access on apb_psel alone and tracks the phase itself, as the interface's APB section states"

# clock-domain crossings, all in the APB bridge and the reset distribution
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["core_reset_synchronizer.sync_stage1*"]
modes = ["func"]
reason = "the core reset is sampled by two flops so that it asserts and releases on clk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion and synchronous release of the port valid bits and of the APB half of the bridge"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset ports bypass their synchronizers so that the chains shift from a known state"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.request_level*", "bridge.acknowledge_level*"]
reason = "four-phase request and acknowledge levels of the APB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["apb_reset_synchronizer.sync_stage2*", "core_reset_synchronizer.sync_stage2*"]
reason = "each domain sees the other domain's reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge.held_address*", "bridge.held_write_data*", "bridge.held_write*", "bridge.response_data*", "bridge.response_error*"]
reason = "address, write data and response are held while the request or acknowledge level is up, and are taken only after that level has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# resets in test mode, with scan_en low and the clocks running
[[extra_bench]]
top = "tracking_engine_extra_tb"
files = ["build/tracking_engine_rev2/source/tests/bench/tracking_engine_extra_tb.sv"]
timescale = "1ns/1ps"
