include = ["signoff/sts_corr_asap7_eco.limits.toml", "signoff/sts_corr_asap7.power.toml"]
design = "designs/sts_corr_asap7_eco.json"

[files]
synth = "build/asap7_eco/1_synth.v"
def = "build/asap7_eco/6_2_final.def"
gds = "build/asap7_eco/final.gds"

# Hand-off models, committed under views/ and rebuilt by make views from the routed layout
[[rebuilt]]
committed = "views/asap7_eco/*.lef"
built = "build/checks/views/asap7_eco/*.lef"

[[rebuilt]]
committed = "views/asap7_eco/*.lib"
built = "build/checks/views/asap7_eco/*.lib"

# Power on the workload at the typical corner, 20% below release 1.0's 15.39 mW
[[goal]]
figure = "power_mw"
max = 12.3

# Routed utilization of the frozen core, the specification's 58%
[[goal]]
figure = "utilisation_pct"
max = 58.0

# Start of the ECO: the routed layout of asap7, release 1.2.1, rebuilt by make from the frozen design
# The check compares no filler cell, so the fillers that the patch replaces in the north band need no exception.
[frozen]
start = "build/asap7/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets on the frozen check's figures: no start cell moved, removed or resized, the patch's
# 39 cells alone added, and no net rerouted beyond the 108 nets whose pins the patch changes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "nets_rerouted"
max = 108

# A planted fault: the RESULT fields one bit higher in the patched copy, which the patched testbench must catch
# The patch is applied inside build/eco_src, since patch doesn't follow the build folder when it is a link.
[[fault]]
name = "result_shift"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_shift.patch"
fails = "bench"

# One planted fault for each kind of RESULT mutant that sign-off's own draw never reached: a field bit held at 0 and
# one held at 1, the full flag inverted, two fields traded, the word-5 decode one bit off, the read-only decode and the
# known decode lost. Each is patched into the copy's RTL alone, and the patched testbench must fail on it.

[[fault]]
name = "result_peak_bit0_low"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_peak_bit0_low.patch"
fails = "bench"

[[fault]]
name = "result_first_tap_bit5_high"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_first_tap_bit5_high.patch"
fails = "bench"

[[fault]]
name = "result_full_inverted"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_full_inverted.patch"
fails = "bench"

[[fault]]
name = "result_taps_swapped"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_taps_swapped.patch"
fails = "bench"

[[fault]]
name = "result_word7"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_word7.patch"
fails = "bench"

[[fault]]
name = "result_writable"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_writable.patch"
fails = "bench"

[[fault]]
name = "result_unmapped"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_unmapped.patch"
fails = "bench"

# The result fields copied through a register one cycle late, which the testbench of release 1.3 caught on this level
# only through the core reset and not at all at 667.7 ps; the result run's timed reads now catch it at every level.
[[fault]]
name = "result_late_cycle"
build = "patch -d build/eco_src -p3 --batch --forward <tests/faults/result_late_cycle.patch"
fails = "bench"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sts_corr_asap7_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sts_corr_asap7_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains after the first global placement"

# Intended netlist features
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]",
         "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
         "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]",
         "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]",
         "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB byte addresses ignore bits 1 and 0, and no register has a writable field above bit 10"

# Handshake between the APB bridge and the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bus_request", "u_apb.bus_core_ready"]
reason = "request and core-ready level of the four-phase handshake, each into a two-flop synchronizer in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bus_answer"]
reason = "answer level of the four-phase handshake, into a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bus_word", "u_apb.bus_write", "u_apb.bus_wdata"]
reason = "address, direction and write data are held from before the request rises until the answer is seen, and the register file reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "read data and error are held from before the answer rises until the next request, and the bridge takes them only when the synchronized answer is high"

# Core-in-reset flag of the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_up"]
modes = ["func"]
reason = "core-up level into a two-flop synchronizer that rst_n clears at once, followed by two more pclk flops"

[[crossing]]
scheme = "other"
from = ["u_regs.core_up"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer with rst_n in shift, and the flag does not change while the chains shift"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "each asynchronous reset is asserted only in its two-flop reset synchronizers, and rst_n also clears the core-up synchronizer of the APB side"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets straight from their pins and holds them released while the chains shift"
