# Sign-off configuration of the base revision
include = "signoff/ici.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ici_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ici_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are word aligned, and the block has no protected registers"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB4 phases follow from apb_psel alone, because the protocol fixes the cycle in which apb_penable rises"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1", "u_clk_reset.stage2", "u_clk_reset_in_pclk.stage1", "u_clk_reset_in_pclk.stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through two-flop reset synchronizers on clk and on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stage1", "u_pclk_reset.stage2", "u_preset_in_clk.stage1"]
modes = ["func"]
reason = "presetn resets the pclk domain through a reset synchronizer and reaches the clk half of the handshake through a two-flop synchronizer on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_q", "u_control.acknowledge_q"]
reason = "the four-phase request and acknowledge levels of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.address_q", "u_registers.data_q", "u_registers.write_q"]
reason = "request payload, held from before the request rises until after the acknowledge is seen; the clk half takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.data_q", "u_control.error_q"]
to = ["u_registers.read_data_q", "u_registers.error_q"]
reason = "response payload, held while the acknowledge is high; the pclk half takes it on the synchronized acknowledge"

# The SYMBOLS counter's upper bits need 4,097 symbols, about 7 million
# cycles, which is too long to repeat on the gate-level netlists.
[[extra_bench]]
top = "ici_tb"
files = ["tb/ici_tb.sv"]
plusargs = ["+test=symbols"]

# Starts from the stopped state: one write that changes the mode after an 8K
# run, and a CONTROL start that meets a bist_start edge (tests/extra/start_tb.sv)
[[extra_bench]]
top = "ici_start_tb"
files = ["tests/extra/start_tb.sv"]
plusargs = ["+test=mode_change", "+test=start_race"]

# The kit's extra DRC rules run on one core and take over an hour on this
# die, so the routine run leaves them out as a release run does.
[decks]
extra_rules = false
