# RX_CHANNEL, BOTH GRADES
# What the sign-off configurations of both grades share: files, decks, macros, budgets and checks.
# signoff/rx_channel.toml (125 MHz) and signoff/rx_channel_140.toml (140 MHz) include it with their limits.
[files]
synth = "build/rx_channel/synth.v"
def = "build/rx_channel/final.def"
gds = "build/rx_channel/final.gds"

# DECKS
# Fill is drawn into the GDS after routing, so the kit's density rules run too.
[decks]
density = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Only the top's record buffer uses it, in the bench that tests this level in place.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# The top's delays to each pin group plus about 0.4 ns (specification, Partition port budgets).
# The reset pin is driven by the top's third reset stage placed at the pin.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rfft*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 20

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset synchronizers that test_mode bypasses are all at the top, so the partition's pin is only there for the top's test wiring"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# FAULTS
# A CLEAN write-back four cycles after its read meets a read in one bank of the store, which only
# the store's bank check sees.
[[fault]]
name = "store_bank_collision"
build = "patch -p1 -s < tests/faults/store_bank_collision.patch"
fails = "bench"

[power]
workload = "test=workload"

# BENCHES
# The frame sequencer clamps FLOOR_MIN before it reaches the partition, so the partition's own
# clamp of cfg_floor_min from 0 to 1 can only be driven from its own ports.
[[extra_bench]]
top = "rx_channel_tb"
files = ["tb/rx_channel_tb.sv"]
plusargs = ["+test=floor_min"]
timescale = "1ns/1ps"
