include = "signoff/sova_asap7.limits.toml"
design = "designs/sova_asap7.json"

# layout stage that the layout and logic checks read; -D layout=3_scan judges the placed design
[vars]
layout = "8_final"

[files]
synth = "build/asap7/synth/netlist.v"
def = "build/asap7/$layout.def"
gds = "build/asap7/$layout.gds"

# power and the static drop over the sustained decode of the workload run, the bench's load window,
# so that they are those of full load and not an average with the idle part that follows
[power]
from_ns = 233
to_ns = 2026

[[mode]]
name = "func"
sdc = ["constraints/asap7/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement, so the scan ports drive nothing before layout"

# handshake flags, each into a two-flop sync_cell of the other clock
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request$*", "u_config_sync.status_acknowledge$*"]
to = ["u_config_sync.u_config_request_sync.first_stage*", "u_config_sync.u_status_acknowledge_sync.first_stage*"]
reason = "4-phase request and acknowledge between pclk and clk, each flag held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge$*", "u_config_sync.status_request$*", "u_config_sync.config_valid$*"]
to = ["u_config_sync.u_config_acknowledge_sync.first_stage*", "u_config_sync.u_status_request_sync.first_stage*", "u_config_sync.u_configured_sync.first_stage*"]
reason = "4-phase acknowledge and request from clk to pclk, and the configured level, which changes only at a clk reset or a loaded configuration"

# words held in the sending domain while the handshake runs
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_hold*"]
reason = "the configuration word is loaded in pclk at transfer start and held until the acknowledge returns, and clk loads it two clk edges after the request reaches its synchronizer at the earliest"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold*"]
reason = "the status word is loaded in clk only while the request and the synchronized acknowledge are low. A clk reset clears only the request, so loads may go on until three clk cycles after the acknowledge reaches clk, and pclk captures the word one pclk cycle after raising the acknowledge, which leaves one pclk period less three clk periods for the acknowledge and the word (specification, Clock-domain crossings)"

# resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters only the two-flop reset_sync of its own clock, which takes both edges synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets released in shift, so the pins reach no register but their synchronizers' first stages"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["pprot[1]", "pprot[2]"]
reason = "the specification reads only bit 0 of pprot, which marks a privileged access"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[2]", "pstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper write bytes and their strobes are never stored"

# the block's own share of the chip's drop, half the limit, so that the chip's mesh keeps the rest
# (specification, section Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 1.5
