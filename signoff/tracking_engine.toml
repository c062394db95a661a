include = "signoff/tracking_engine.limits.toml"
design = "design.json"

[files]
synth = "build/tracking_engine/synth/tracking_engine.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func/tracking_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/tracking_engine.sdc"]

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

[[timing.macro_pin]]
name = ["head[*].unit.weights.macro/addr0[*]", "head[*].unit.weights.macro/wmask0[*]", "head[*].unit.weights.macro/addr1[*]", "pinv_table[*].bank.memory/addr0[*]", "pinv_table[*].bank.memory/wmask0[*]", "pinv_table[*].bank.memory/addr1[*]", "snapshot_table[*].bank.memory/addr0[*]", "snapshot_table[*].bank.memory/wmask0[*]", "snapshot_table[*].bank.memory/addr1[*]"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no sky130hd cell meets"
