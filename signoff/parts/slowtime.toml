# SLOWTIME, BOTH GRADES
# What the sign-off configurations of both grades share: files, decks, SRAM macros, budgets and checks.
# signoff/slowtime.toml (125 MHz) and signoff/slowtime_140.toml (140 MHz) include it with their limits.
[files]
synth = "build/slowtime/synth.v"
def = "build/slowtime/final.def"
gds = "build/slowtime/final.gds"

# DECKS
# Fill is drawn into the GDS after routing, so the kit's density rules run too.
[decks]
density = true

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"


# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released by reset_sync in its own clock domain, with a third stage of one flop, cleared by the raw pin, in every core region but the register region"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer stage, so the pins reach the registers directly and are timed as inputs in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.host_request", "u_register_port.core_ack", "u_register_port.core_alive"]
reason = "request and acknowledge levels of the four-phase register port and the core's reset state, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_address", "u_register_port.hold_write_data"]
reason = "held from before the request level rises until the acknowledge returns, and read by the core only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_read_data"]
reason = "held while the acknowledge level is up, and loaded by the host only when the synchronized acknowledge arrives"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# FAULTS
# Each patch goes onto rtl/ in the copy and must fail the bench.
[[fault]]
name = "dropped_clear_ignored"
build = "patch -p1 -s < tests/faults/dropped_clear_ignored.patch"
fails = "bench"

[[fault]]
name = "dropped_same_cycle_lost"
build = "patch -p1 -s < tests/faults/dropped_same_cycle_lost.patch"
fails = "bench"

[[fault]]
name = "dropped_wrong_address"
build = "patch -p1 -s < tests/faults/dropped_wrong_address.patch"
fails = "bench"

[[fault]]
name = "dropped_clear_on_write"
build = "patch -p1 -s < tests/faults/dropped_clear_on_write.patch"
fails = "bench"

# Release edges after core_rst_n rises, as the ports show them
[[fault]]
name = "partition_reset_early"
build = "patch -p1 -s < tests/faults/partition_reset_early.patch"
fails = "bench"

[[fault]]
name = "partition_reset_late"
build = "patch -p1 -s < tests/faults/partition_reset_late.patch"
fails = "bench"

[[fault]]
name = "core_alive_ignored"
build = "patch -p1 -s < tests/faults/core_alive_ignored.patch"
fails = "bench"

[power]
workload = "test=workload"
# The chip feeds the TopMetal2 straps only at the die's west and east edges,
# so the drop is judged from those ends rather than along every strap.
# VDD straps are centred at y = 54.18 + 75.6 k um, VSS at 16.38 + 75.6 k um.
sources.VDD = [
    ["TopMetal2", 1.0, 54.18], ["TopMetal2", 4973.24, 54.18],
    ["TopMetal2", 1.0, 129.78], ["TopMetal2", 4973.24, 129.78],
    ["TopMetal2", 1.0, 205.38], ["TopMetal2", 4973.24, 205.38],
    ["TopMetal2", 1.0, 280.98], ["TopMetal2", 4973.24, 280.98],
    ["TopMetal2", 1.0, 356.58], ["TopMetal2", 4973.24, 356.58],
    ["TopMetal2", 1.0, 432.18], ["TopMetal2", 4973.24, 432.18],
    ["TopMetal2", 1.0, 507.78], ["TopMetal2", 4973.24, 507.78],
    ["TopMetal2", 1.0, 583.38], ["TopMetal2", 4973.24, 583.38],
    ["TopMetal2", 1.0, 658.98], ["TopMetal2", 4973.24, 658.98],
    ["TopMetal2", 1.0, 734.58], ["TopMetal2", 4973.24, 734.58],
    ["TopMetal2", 1.0, 810.18], ["TopMetal2", 4973.24, 810.18],
    ["TopMetal2", 1.0, 885.78], ["TopMetal2", 4973.24, 885.78],
    ["TopMetal2", 1.0, 961.38], ["TopMetal2", 4973.24, 961.38],
    ["TopMetal2", 1.0, 1036.98], ["TopMetal2", 4973.24, 1036.98],
    ["TopMetal2", 1.0, 1112.58], ["TopMetal2", 4973.24, 1112.58],
    ["TopMetal2", 1.0, 1188.18], ["TopMetal2", 4973.24, 1188.18],
    ["TopMetal2", 1.0, 1263.78], ["TopMetal2", 4973.24, 1263.78],
    ["TopMetal2", 1.0, 1339.38], ["TopMetal2", 4973.24, 1339.38],
]
sources.VSS = [
    ["TopMetal2", 1.0, 16.38], ["TopMetal2", 4973.24, 16.38],
    ["TopMetal2", 1.0, 91.98], ["TopMetal2", 4973.24, 91.98],
    ["TopMetal2", 1.0, 167.58], ["TopMetal2", 4973.24, 167.58],
    ["TopMetal2", 1.0, 243.18], ["TopMetal2", 4973.24, 243.18],
    ["TopMetal2", 1.0, 318.78], ["TopMetal2", 4973.24, 318.78],
    ["TopMetal2", 1.0, 394.38], ["TopMetal2", 4973.24, 394.38],
    ["TopMetal2", 1.0, 469.98], ["TopMetal2", 4973.24, 469.98],
    ["TopMetal2", 1.0, 545.58], ["TopMetal2", 4973.24, 545.58],
    ["TopMetal2", 1.0, 621.18], ["TopMetal2", 4973.24, 621.18],
    ["TopMetal2", 1.0, 696.78], ["TopMetal2", 4973.24, 696.78],
    ["TopMetal2", 1.0, 772.38], ["TopMetal2", 4973.24, 772.38],
    ["TopMetal2", 1.0, 847.98], ["TopMetal2", 4973.24, 847.98],
    ["TopMetal2", 1.0, 923.58], ["TopMetal2", 4973.24, 923.58],
    ["TopMetal2", 1.0, 999.18], ["TopMetal2", 4973.24, 999.18],
    ["TopMetal2", 1.0, 1074.78], ["TopMetal2", 4973.24, 1074.78],
    ["TopMetal2", 1.0, 1150.38], ["TopMetal2", 4973.24, 1150.38],
    ["TopMetal2", 1.0, 1225.98], ["TopMetal2", 4973.24, 1225.98],
    ["TopMetal2", 1.0, 1301.58], ["TopMetal2", 4973.24, 1301.58],
    ["TopMetal2", 1.0, 1377.18], ["TopMetal2", 4973.24, 1377.18],
]

