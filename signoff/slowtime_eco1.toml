include = "signoff/slowtime.limits.toml"
name = "slowtime_eco1"
design = "designs/slowtime_eco1.json"

# The receiver enable of release 1.2, made on the routed top of release 1.1. The
# partition and its views are the released ones.
[files]
synth = "build/eco/channel_enable/synth/synth.v"
def = "build/slowtime_eco1/final.def"
gds = "build/slowtime_eco1/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rx_channel"
lef = "build/rx_channel/rx_channel.lef"
gds = "build/rx_channel/final.gds"
lib = { slow = "build/rx_channel/rx_channel_slow.lib", typical = "build/rx_channel/rx_channel_typ.lib", fast = "build/rx_channel/rx_channel_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slowtime_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slowtime_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released by reset_sync in its own clock domain"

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


# FROZEN TOP
[frozen]
start = "build/slowtime/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the signed-off routed top of release 1.1"
# Written by scripts/eco/frozen_except.py from the ECO's patch
except = [
    # cells of the replaced cones that only those cones used
    "hold8521",
    "hold7630",
    "hold7638",
    "hold7681",
    "rebuffer1417",
    "rebuffer6605",
    "rebuffer6604",
    "rebuffer6603",
    "rebuffer6602",
    "_13537_",
    "_13536_",
    "_13535_",
    "_13534_",
    "rebuffer3873",
    "_13533_",
    "_13532_",
    "_13529_",
    "_13528_",
    "_13527_",
    "_13530_",
    "_13524_",
    "_13523_",
    "_13520_",
    "_13517_",
    "_13516_",
    "rebuffer6693",
    "rebuffer6692",
    "rebuffer2032",
    "_13515_",
    "_13512_",
    "_13511_",
    "_13510_",
    "_13519_",
    "_13518_",
    "_13508_",
    "_13507_",
    "_13506_",
    "_13501_",
    "_13500_",
    "_13497_",
    "_13495_",
    "_13494_",
    "_13493_",
    "_13505_",
    "_13504_",
    "_13490_",
    "_13489_",
    "_13483_",
    "_13482_",
    "_13456_",
    "_13455_",
    "_13454_",
    "_13453_",
    "_13479_",
    "_13478_",
    "_13473_",
    "_13472_",
    "_13463_",
    "_13471_",
    "rebuffer3929",
    "_15520_",
    "_15519_",
    "remap6951",
    "remap6950",
    "rebuffer6748",
    "rebuffer2550",
    "_15516_",
    "rebuffer1560",
    "_15514_",
    "rebuffer6708",
    "rebuffer6707",
    "rebuffer2551",
    # new registers, added sinks of existing clock branches
    "u_combiner.frame_open$_DFFE_PP0P_",
    "u_frame_sequencer.cfg_channel_enable[0]$_DFF_PP1_",
    "u_frame_sequencer.cfg_channel_enable[1]$_DFF_PP1_",
    "u_frame_sequencer.cfg_channel_enable[2]$_DFF_PP1_",
    "u_frame_sequencer.cfg_channel_enable[3]$_DFF_PP1_",
    "u_register_file.channel_enable[0]$_DFFE_PP1P_",
    "u_register_file.channel_enable[1]$_DFFE_PP1P_",
    "u_register_file.channel_enable[2]$_DFFE_PP1P_",
    "u_register_file.channel_enable[3]$_DFFE_PP1P_",
]

# ECO FIGURES
# Bounds from the trial run of the ECO stage (slowtime ECO 1 in runs/):
# 260 cells added (153 of the patch, 107 buffers of the repair round), 72 removed,
# none moved and 688 nets rerouted, of which 457 were the ECO's own.
# The patch adds 153 cells, and the repair round may add up to about half as many
# again as it did before the change is no longer a small one.
[[goal]]
figure = "cells_added"
max = 330

# Exactly the cells that only the replaced cones used.
[[goal]]
figure = "cells_removed"
max = 72

# Every unchanged cell is held in place.
[[goal]]
figure = "cells_moved"
max = 0

# The router moves neighbouring wires and trunks as well as the touched nets.
# A tenth over the trial allows for a repair round of a few more buffers; more
# than that means the reroute spread beyond the ECO's neighbourhood.
[[goal]]
figure = "nets_rerouted"
max = 760
