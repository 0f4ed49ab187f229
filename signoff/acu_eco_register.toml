include = "signoff/acu_fast.limits.toml"
design = "$eco/design.json"

# The register trial of the metal-only ECO stage on the release at the 1.2 GHz grade: the patch adds a core
# register, which the stage puts on a spare flop. The stage writes the patched RTL, its netlist, its design
# file and the patched layout under $eco. Checks of the released function do not apply to a trial function,
# so the bench, coverage, mutants and gate-level runs are left out of its runs.

[vars]
eco = "build/eco_register"

[files]
synth = "$eco/synth/acu.v"
def = "$eco/flow/results/asap7/acu/eco_metal/6_final.def"
gds = "$eco/flow/results/asap7/acu/eco_metal/6_final.gds"

# Only metal and vias may change, on spare cells placed and fixed in the release, whose final DEF the stage
# copies into $eco/release before it starts. The clock tree holds with a spare flop in use, because every
# spare flop is a sink of the tree from its build, and the layers above M7 carry only the power grid.
[frozen]
start = "$eco/release/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/acu_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/acu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# AHB-Lite
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike and IDLE and BUSY alike, so only htrans[1] matters"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous at the pin; three flops of acu_reset_sync make the core's synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_fabric_reset.stage1*"]
stages = 3
reason = "released on an hclk edge for the fabric logic; three flops of acu_reset_sync carry it into the core clock"

# command channel into the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cmd_req*"]
reason = "four-phase request, two flops of acu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cmd_type*", "u_ahb.cmd_addr*", "u_ahb.cmd_data*"]
reason = "command payload, stable while the request is high; the core loads it through a clock gate opened by the synchronized request"

# acknowledge, response and status into the fabric clock
[[crossing]]
scheme = "synchroniser"
from = ["u_command.cmd_ack*", "u_command.core_in_reset*", "u_command.core_idle*", "u_command.credit_overflow_flag*"]
reason = "acknowledge and status flags, each from one core register into two flops of acu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_command.rsp_data*"]
reason = "response data, stable while the acknowledge is high; the fabric loads it through a clock gate opened by the synchronized acknowledge"

# scan is swapped in and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"
