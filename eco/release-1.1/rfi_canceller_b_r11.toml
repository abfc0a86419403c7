# RFI canceller release 1.1, revision B
# The limits are release 1.0's, unchanged. The design is the patched copy of
# the sources that make eco-src writes, and equivalence holds the layout to
# its synthesized netlist, which both revisions take.
include = ["signoff/rfi_canceller_b.limits.toml", "signoff/rfi_canceller_b.power.toml"]
design = "build/eco/src/design.json"

# The flow variant whose layout is judged: b11_mend, the patched netlist laid
# out again on release 1.0's outline with the post-route ECO and the two
# mends after it (make rebuild-b), or b_r11, the functional ECO on release
# 1.0's layout (make functional-eco), with -D variant=b_r11.
[vars]
variant = "b11_mend"

[files]
synth = "build/flow/results/ihp-sg13g2/rfi_canceller/r11/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rfi_canceller/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rfi_canceller/$variant/6_final.gds"

# Release 1.0's layout
# Release 1.1 is held to release 1.0's final database after its post-route
# ECO. Ports, pin shapes, pin order and the outline stay exactly as they
# were, so that the abstract that the east neighbour accepted for revision B
# still holds. Cells, wires and the clock tree are not kept: the new layout
# places and routes every cell again, and the functional ECO changes those of
# the new cones.
[frozen]
start = "build/flow/results/ihp-sg13g2/rfi_canceller/b_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of release 1.1
# The testbench's three runs with carriers beside and without a slot print
# each assigned carrier's smallest suppression and the smallest margin of an
# unowned carrier under its bound. The specification asks 20 dB for an
# assigned carrier and no unowned carrier above the bound.
[[goal]]
figure = "bench_lone_slot_own_db_min"
min = 20.0

[[goal]]
figure = "bench_lone_slot_raise_margin_db_min"
min = 0.0

[[goal]]
figure = "bench_lone_slot_own_margin_db_min"
min = 0.0

[[goal]]
figure = "bench_five_carriers_own_db_min"
min = 20.0

[[goal]]
figure = "bench_five_carriers_raise_margin_db_min"
min = 0.0

[[goal]]
figure = "bench_five_carriers_own_margin_db_min"
min = 0.0

[[goal]]
figure = "bench_held_slot_own_db_min"
min = 20.0

[[goal]]
figure = "bench_held_slot_raise_margin_db_min"
min = 0.0

[[goal]]
figure = "bench_held_slot_own_margin_db_min"
min = 0.0

# Deck rules
# The kit's extra rules take over 50 minutes a deck on one core at this size
# (two of them in run 005), and a release leaves them out above 10,000 cells,
# so the working runs leave them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Ports in the other mode
# The specification constrains every port in both modes: the functional ports
# keep their budgets against the shift clocks, and the scan ports, which are
# static in func, get the budgets of the sample ports (chain 7 those of APB,
# which the 3.3 ns bar covers too).
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 10

# Drivers of the clock, reset and test pins

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Inputs that the function ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded, and every access is accepted whatever its protection type"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous pins, each released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the pins reset every register directly; the tester holds them inactive while it shifts"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*request_q"]
reason = "request level from pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*acknowledge_q"]
reason = "acknowledge level from clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset*second_q"]
reason = "core reset state from clk to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*held_address", "u_bridge*held_write", "u_bridge*held_wdata", "u_bridge*held_strobe"]
reason = "access fields held in pclk registers while the request level crosses; the core captures them on a request seen through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge*result_rdata", "u_bridge*result_error"]
reason = "answer held in clk registers while the acknowledge level crosses; the APB side reads it on an acknowledge seen through its synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops before the power grid and stitches the chains after global placement; the RTL ties scan_out low"
