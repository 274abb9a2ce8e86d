[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Budgets for ports in the mode where the specification gives them none: the
# scan ports in func and the functional ports in shift. Without them the
# constrained check finds inputs without a delay in that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dx_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dw_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Structure: what the specification leaves unread, and the scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["ctl_araddr[0]", "ctl_araddr[1]", "ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_wstrb", "row_tlast"]
reason = "accesses are to whole words and ctl_wstrb is taken as all ones; row_tlast is not checked, since the row length is fixed (interface, sections Row stream and Control registers)"

[[allow]]
what = "unread_input"
names = ["ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]",
         "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[14]",
         "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]",
         "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[31]"]
reason = "no writable register bit lies there: CTX_FORMAT uses bits 2 to 0, IRQ_ENABLE and STATUS bits 1 to 0, CTX_SCALE keeps bits 30 to 23 only (interface, section Control registers)"

# Branches that need a clock gate to pass an edge while its enable is low.
# With scan_en at 0, its functional level, a gate passes an edge only when its
# enable was high before that edge, and the registers behind it read the same
# values at that edge.
[[coverage.exclude]]
module = "nbu_scale"
text = ["if (amax_valid) begin"]
reason = "the implicit else in UPDATE_IDLE: u_update_gate is enabled by amax_valid, a state other than UPDATE_IDLE or reset, so in UPDATE_IDLE out of reset its clock has an edge only when amax_valid is high; only scan_en = 1 opens the gate otherwise, and scan_en is 0 in functional mode (interface, section Ports)"

[[coverage.exclude]]
module = "nbu_seq"
text = ["end else if (beat_in_valid) begin"]
reason = "the implicit else of the split_left_q update: u_split_gate is enabled by beat_in_valid, !split_free or reset, so with the split register free and out of reset its clock has an edge only when beat_in_valid is high; only scan_en = 1 opens the gate otherwise, and scan_en is 0 in functional mode (interface, section Ports)"
