# The 135 MHz speed grade of revision B1: B1's function, synthesized and laid out again with clk_core at 7.407 ns
# in revision A's outline, pins, macro placement and power grid.
include = "signoff/ikebana_rpe_revb1_135.limits.toml"
design = "designs/ikebana_rpe_revb1_135.json"
patience = 3

[files]
synth = "build/flow/revb1_135/synth/ikebana_rpe.v"
def = "build/flow/revb1_135/final/ikebana_rpe.def"
gds = "build/flow/revb1_135/final/ikebana_rpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/ikebana_rpe.func.sdc"]
# clk_core at 7.407 ns; the constraints take the core period from this variable
vars = { RPE_CORE_PERIOD_NS = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/ikebana_rpe.shift.sdc"]
# the crossing and reset bounds follow the core period
vars = { RPE_CORE_PERIOD_NS = "7.407" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[allow]]
what = "constant_output"
names = ["prop_tdata[63]"]
reason = "bit 63 of the proposal word is reserved and driven as zero in both revisions"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field above bit 11, so the upper write data bits are not stored"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.core_needs_set", "u_config_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.event_toggle", "u_status_cdc.request"]
reason = "requests, acknowledges and event toggles of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous core reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage"]
modes = ["func"]
reason = "asynchronous register reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_reg_reset.stage[1]"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain through a two-flop synchronizer, whose output blocks and clears that domain's end of every crossing"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot"]
to = ["u_status_cdc.frames", "u_status_cdc.sof_errors", "u_status_cdc.eol_errors", "u_status_cdc.proposals"]
reason = "counter snapshot held stable by the status handshake and loaded on the register side when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_set"]
to = ["u_config_cdc.core_set"]
reason = "committed set held stable in flops during the handshake and loaded by the core when the synchronized request arrives"
