include = "signoff/lrb_channel.limits.toml"
design = "designs/lrb_channel.json"

[files]
synth = "build/lrb_channel/synth/1_2_yosys.v"
odb = "build/lrb_channel/final/final.odb"
gds = "build/lrb_channel/final/final.gds"

# The top samples the event ports only with their valid, so their reset values and idle
# payload are checked on the partition alone.
[[extra_bench]]
top = "lrb_channel_tb"
files = ["tb/lrb_tb_pkg.sv", "tb/lrb_channel_tb.sv"]
plusargs = ["+test=partition_reset"]

[[mode]]
name = "func"
sdc = ["constraints/lrb_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrb_channel_shift.sdc"]

# Port budgets, derived from the top's in the specification, section Budgets
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rty_*", "log_*", "cfg_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.543]
output_ns = [0.0, 0.543]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The top's RAMs, for the top's bench in which the partition is tested
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
