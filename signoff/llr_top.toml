include = ["signoff/llr_top.limits.toml", "signoff/llr_top.power.toml"]
design = "designs/llr_top.json"

[files]
synth = "build/llr_top/1_synth.v"
odb = "build/llr_top/6_final.odb"
gds = "build/llr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/llr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/llr_top.shift.sdc"]

# drivers and loads of the ports that the locked budgets leave out, and the budgets in shift mode,
# which are no easier than in func
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.450]

[[macro]]
name = "llr_tile"
lef = "build/llr_tile/llr_tile.lef"
gds = "build/llr_tile/9_swap.gds"
lib = { SS = "build/llr_tile/llr_tile_SS.lib", TT = "build/llr_tile/llr_tile_TT.lib", FF = "build/llr_tile/llr_tile_FF.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock or tile tree to another, transparent while the launching clock is low"

# register bits that no register uses: the interface description (APB registers) has unused bits read as 0 and
# ignored on write, and bits 12 to 15 and 30 to 31 are unused in every register
[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "bits 12 to 15 and 30 to 31 are unused in every APB register, and unused bits read as 0 (interface description, APB registers)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "bits 12 to 15 and 30 to 31 are unused in every APB register, and unused bits are ignored on write (interface description, APB registers)"

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by location after global placement, which also joins each tile's scan inputs, tied low in the RTL, to the chain before it; a tile reads its scan inputs only with scan_en high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset pin, asserted asynchronously and released through the APB reset synchronizer"

# scan outputs: a chain stitched by location can end on an APB register, whose output then drives scan_out,
# which the functional constraints time against clk. Outside shift mode scan_out is undefined (integration
# notes, Test), so these are no functional crossings. This entry comes before the qualified APB data, which
# would otherwise take them.
[[crossing]]
scheme = "other"
from = ["u_apb*"]
to = ["scan_out"]
reason = "scan_out is defined only in shift mode; in functional mode the last flip-flop of a chain drives it and its value is undefined (integration notes, Test)"

# requests, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*copy_request*", "u_apb*command_request*"]
reason = "copy and command requests are single flops in the APB domain, each into a two-flop synchronizer in the core domain"

# acknowledges and status, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control*copy_ack*", "u_control*command_ack*", "u_control*core_reset_n*", "u_control*core_held*"]
reason = "copy and command acknowledges, the core reset and the hold register are single flops in the core domain, each into a two-flop synchronizer in the APB domain"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_apb*control_*", "u_apb*g_init*", "u_apb*command_code*"]
reason = "control values and the command code are held while the request is high, and the core takes them on an enable that follows its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stats*shadow*"]
reason = "the core snapshot shadow is held after a snapshot, and the APB shadow takes it on the synchronized command acknowledge"
