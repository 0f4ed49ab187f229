include = "signoff/acu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/acu.v"
def = "build/flow/handoff/acu.def"
gds = "build/flow/handoff/acu.gds"

# The grid and drop checks feed VDD and VSS over the block pins, the M9 straps along their whole length, so
# no power.sources are given. The chip's grid connects to every strap, and its own drop down to the straps
# adds to the block's, so the chip's budget must leave room for both.

[[mode]]
name = "func"
sdc = ["constraints/acu_func.sdc"]
vars = { CORE_PERIOD = "943" }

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

# own tests
[[fault]]
name = "count_enable_kept_on_hresetn"
patch = "tests/cases/count_enable_kept_on_hresetn.patch"
command = "make hresetn-count"
says = "ROW_UPDATES rose by"
