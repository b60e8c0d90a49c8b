# Sign-off configuration of the ECO revision with its own ID (release 1.1)
include = "signoff/ici.limits.toml"
design = "designs/ici_eco_id.json"

[files]
synth = "build/eco_id/synth.v"
def = "build/eco_id/final.def"
gds = "build/eco_id/final.gds"

# The change is made in metal on the release 1.0 ECO revision, whose base
# layers chip integration has fixed. The start is that revision's DEF, which
# the metal-only stage reads and never writes.
# - base_layers: the same cells in the same places, fill included
# - placement: no cell of the start moves or goes
# - clock_tree: the tree's cells, places and sinks are those of the start
# - pins, pin_order, outline, ports: the block's abstract stays as integrated
# TopMetal1 and TopVia1 hold the block's supply straps, which the chip's grid meets.
[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1"]
reason = "metal-only change on the integrated release 1.0 ECO revision: only connections between placed cells change"

# A metal-only change adds, removes and resizes no cell. The count of rerouted
# nets is recorded, because the router also rewires neighbours of the changed nets.
[[goal]]
figure = "eco_id_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_id_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_id_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "eco_id_nets_rerouted"
value = "nets_rerouted"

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
files = ["build/eco_id/src/tb/ici_tb.sv"]
plusargs = ["+test=symbols +cases=build/eco_id/src/tests/cases"]

# Starts from the stopped state: one write that changes the mode after an 8K
# run, and a CONTROL start that meets a bist_start edge (tests/extra/start_tb.sv)
[[extra_bench]]
top = "ici_start_tb"
files = ["tests/extra/start_tb.sv"]
plusargs = ["+test=mode_change +cases=build/eco_id/src/tests/cases", "+test=start_race"]

# The kit's extra DRC rules run on one core and take over an hour on this
# die, so the routine run leaves them out as a release run does.
[decks]
extra_rules = false
