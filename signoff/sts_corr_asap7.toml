include = ["signoff/sts_corr_asap7.limits.toml", "signoff/sts_corr_asap7.power.toml"]
design = "designs/sts_corr_asap7.json"

[files]
synth = "build/asap7/1_synth.v"
def = "build/asap7/6_2_final.def"
gds = "build/asap7/final.gds"

# Hand-off models, committed under views/ and rebuilt by make views from the routed layout
[[rebuilt]]
committed = "views/asap7/*.lef"
built = "build/checks/views/asap7/*.lef"

[[rebuilt]]
committed = "views/asap7/*.lib"
built = "build/checks/views/asap7/*.lib"

# Power on the workload at the typical corner, 20% below release 1.0's 15.39 mW
[[goal]]
figure = "power_mw"
max = 12.3

# Routed utilization of the frozen core, the specification's 58%
[[goal]]
figure = "utilisation_pct"
max = 58.0

# Planted RESULT faults: each patch of tests/faults (patch -p1, its first line says what it breaks) is planted in
# sign-off's copy of the project, and the testbench must fail on it at this level's periods. They are field bits held
# at 0 or 1, reserved bits set, the decodes, fields traded or shifted, and the result copied one cycle late.
[[fault]]
patch = "tests/faults/result_first_code_bit7_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_first_tap_bit0_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_first_tap_bit5_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_full_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_full_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_late_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_late_cycle_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_peak_bit0_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_peak_bit7_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_peak_tap_bit5_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_reserved_bit14_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_reserved_bit23_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_shift.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_taps_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_unmapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_word7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/result_writable.patch"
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
from = ["u_regs.u_core_up_sync.stages[1]"]
modes = ["func"]
reason = "core-up level from the last flop of a two-flop chain in the clk domain that rst_n clears at once and that follows the synchronized core reset by two edges, so it stays low from the fall of rst_n until the reset tree has released, however short the reset. It enters a two-flop synchronizer that rst_n clears at once, followed by three more pclk flops"

[[crossing]]
scheme = "other"
from = ["u_regs.u_core_up_sync.stages[1]"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer with rst_n in shift, and the flag does not change while the chains shift"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "each asynchronous reset is asserted only in its two-flop reset synchronizers, and rst_n also clears the two-flop chains of the core-up flag, one in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets straight from their pins and holds them released while the chains shift"
