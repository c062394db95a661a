# the 120 MHz speed grade: the A0 database signed off with the core clock at 8.333 ns; every other
# limit, the port budgets in ns among them, is that of A0
kind = "block"
kit = "sky130hd"
# ceiling for the size check: twice the planned size of about 90,000 cells
cells = 180000

[limits]
ir_drop_pct = 3.0

[power]
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_slew_ns = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.04, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.30]

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "tune_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "raw_in_*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "raw_out_*"
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# 55% starting utilization at HEADS = 6: 1,257,562 um2 of cells at placement start over 0.55,
# plus ten macros with 5 um halos (2,572,150 um2), plus a 10 um die margin at about 2:1
[[goal]]
figure = "die_area_um2"
max = 4960000

[[goal]]
figure = "bench_solve_cycles"
max = 1024

[[goal]]
figure = "bench_hop_cycles"
max = 6

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_bin_rate_permille"
min = 1000
