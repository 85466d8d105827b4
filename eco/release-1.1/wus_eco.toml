include = "signoff/wus.limits.toml"
name = "wus-eco"
# The patched copy of the sources that make builds from eco/
design = "build/eco11/design.json"
# The bench's longest run needs an estimated 28 minutes on the final netlist, beyond the default 20-minute time-out
patience = 2

[files]
synth = "build/eco11/synth/wus_top.v"
def = "build/eco11/final/wus_top.def"
gds = "build/eco11/final/wus_top.gds"

# RELEASE 1.0 FROZEN
# The ECO adds the arm check's cells in fill gaps beside the logic that they join, and touches nothing else
[frozen]
start = "build/final/wus_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 layout"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM MODELS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two byte-address bits are not decoded"

[[allow]]
what = "latch"
names = ["lane0_lockup", "lane1_lockup"]
reason = "scan lockup latches, open while the lane clock is low, between each lane chain's rising-edge registers and its falling-edge capture flops"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside resets, each taken only by its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_fifo.read_gray", "u_lane0.u_fifo.write_gray", "u_lane1.u_fifo.read_gray", "u_lane1.u_fifo.write_gray"]
reason = "Gray pointers of the lane FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_fifo.flush_request", "u_lane0.u_fifo.flush_ack", "u_lane0.u_fifo.core_flush", "u_lane0.u_fifo.overflow_lane", "u_lane0.frame_error_lane", "u_lane1.u_fifo.flush_request", "u_lane1.u_fifo.flush_ack", "u_lane1.u_fifo.core_flush", "u_lane1.u_fifo.overflow_lane", "u_lane1.frame_error_lane"]
reason = "four-phase flush handshake between each lane and the core, and the lanes' sticky error flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.arm_req", "u_apb_regs.result_ack", "u_apb_regs.apb_clear_req", "u_apb_regs.core_clear_ack", "u_occasion_control.arm_ack", "u_occasion_control.result_req", "u_occasion_control.core_clear_req", "u_occasion_control.apb_clear_ack", "u_occasion_control.occasion_running"]
reason = "arm and result handshakes between the APB and core domains, their clear requests after a reset, and the running level"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.u_fifo.entries", "u_lane1.u_fifo.entries"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.settings"]
reason = "the configuration is copied when the synchronized arm request arrives, and APB holds it until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_occasion_control.result"]
reason = "the result is held by the core while the synchronized result request is high, and APB takes it then"


# ECO SIZE
# Bounds from the plan's expected size (Release 1.1 ECO)
[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
