include = ["signoff/iwate_bf_fast.limits.toml", "signoff/iwate_bf_fast.sources.toml"]
design = "eco/design_fast.json"
patience = 3

[vars]
layout = "build"

[files]
synth = "$layout/fast/synth/iwate_bf.v"
def = "$layout/fast/final/iwate_bf.def"
gds = "$layout/fast/final/iwate_bf.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fast/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["$layout/fast/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["$layout/fast/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$layout/fast/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$layout/fast/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the 32 chains stitched after global placement"

[power]
from_ns = "form_start_ns"
to_ns = "form_end_ns"

[[rebuilt]]
committed = "signoff/iwate_bf_fast.sources.toml"
built = "$layout/fast/power/iwate_bf.sources.toml"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where scan chain 0 passes from the reg_clk flip-flops to the clk flip-flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field is wider than 10 bits, so write data bits 31 to 10 are not stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_sync.status_ack", "u_reg_sync.status_toggle", "u_reg_sync.u_command.acknowledge", "u_reg_sync.u_command.request", "u_reg_sync.u_config.acknowledge", "u_reg_sync.u_config.request", "u_reg_sync.u_core_link.saw_down", "u_reg_sync.u_core_link.up", "u_reg_sync.u_reg_link.saw_down", "u_reg_sync.u_reg_link.up"]
reason = "request, acknowledge, toggle and link flags of the register crossings; each enters a two-stage bf_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func", "bist"]
reason = "the core reset pin, synchronized by two plain flip-flops and used synchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1"]
modes = ["func", "bist"]
reason = "the register reset pin, synchronized by two plain flip-flops and used synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_reg_sync.u_command.word"]
to = ["u_reg_sync.bist_start", "u_reg_sync.clear_command", "u_reg_sync.run_command", "u_reg_sync.u_command.result"]
reason = "the command word is held while its request is up and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_sync.u_command.result"]
to = ["u_reg_sync.u_command.source_result"]
reason = "the result is held with the acknowledge and taken only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_sync.u_config.word"]
to = ["u_reg_sync.cfg_first", "u_reg_sync.cfg_k0", "u_reg_sync.cfg_last", "u_reg_sync.cfg_shift"]
reason = "the configuration word is held while its request is up and loaded into the core shadow only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_sync.status_snapshot"]
to = ["u_reg_sync.status_word"]
reason = "the status snapshot is held from its toggle until the acknowledge, and the register side loads it only after the synchronized toggle"
