include = ["signoff/sca_top.limits.toml", "flow/sca_top/power_sources.toml"]
design = "designs/sca_top_eco.json"
patience = 4

# The tile's views come from its routed layout. An early run may point them
# at the placed tile's views.
[vars]
tile_views = "build/sca_tile/views"

[files]
synth = "build/sca_top_eco/synth/sca_top.v"
odb = "build/sca_top_eco/final/sca_top.odb"
gds = "build/sca_top_eco/final/sca_top.gds"

# The reset rounds ECO (eco/sca_top_reset_rounds.patch, flow/sca_top_eco/eco.tcl)
# changes the job control's reset handshake and two nets on the signed-off top.
# The die, its pins and its ports stay as they were.
[frozen]
start = "build/sca_top/final/sca_top.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the signed-off top: cells are added and removed in the job control, so only the die, its pins and its ports are held"

# The modes take the top's constraints with eco/sca_top_reset_rounds_constraints.patch,
# which drops the bound of hresetn's path to the compute side that the ECO removes.
[[mode]]
name = "func"
sdc = ["build/sca_top_eco/src/flow/sca_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/sca_top_eco/src/flow/sca_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "sca_tile"
lef = "$tile_views/sca_tile.lef"
gds = "build/sca_tile/final/sca_tile.gds"
lib = { slow = "$tile_views/sca_tile_ss.lib", typical = "$tile_views/sca_tile_tt.lib", fast = "$tile_views/sca_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added in the layout flow; the top's chains also drive the tiles' scan inputs, tied low in the RTL, which a tile reads only with its scan enable high (the tile's own equivalence holds its scan enable low)"

# hresetn belongs to the register port and takes its budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The clock, reset and test pins, and the scan ports in functional mode,
# have half of the compute period outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Shift runs at 10 ns, with half of the period outside at every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The data registers that capture the activation and weight ports hang on a
# clock tree of their own, built to lead the registers' mean arrival by 75 ps
# so that the ports' minimum delay needs no hold buffers in front of them
# (flow/sca_top/cts.tcl, "Input registers"); the ports' setup budgets are timed
# against their real arrival. Sign-off measured them up to 98 ps ahead of the
# port registers' mean at SS on the first routed top.
[[timing.offset]]
name = ["u_act_ingest.beat_data*", "u_wgt_ingest.beat_data*"]
reason = "clocked ahead of the port registers' mean on a tree of their own, so that the activation and weight ports' minimum input delay needs no hold buffers; their setup and hold are timed against their own arrival"

# STRUCTURE
# The register port's registers are at most 21 bits wide, and fields not
# listed read as 0 and ignore writes (Kirkstone-SCA interface, "Register
# map"); a transfer is taken on ahb_trans[1] alone, NONSEQ or SEQ (same,
# "Transfers").
[[allow]]
what = "constant_output"
names = ["ahb_rdata[21]", "ahb_rdata[22]", "ahb_rdata[23]", "ahb_rdata[24]", "ahb_rdata[25]", "ahb_rdata[26]",
  "ahb_rdata[27]", "ahb_rdata[28]", "ahb_rdata[29]", "ahb_rdata[30]", "ahb_rdata[31]"]
reason = "register bits 21 to 31 are unused and read as 0"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]",
  "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "register bits 21 to 31 are unused and ignore writes; NONSEQ and SEQ transfers are taken alike"

# CROSSINGS
# Synthesis names a register that drives a module's output port after the
# parent's net, so the crossing registers go by their top-level names
# (start_request$_DFFE_PP_, config_channels[0]$_DFF_P_), not by the module
# that holds them.
[[crossing]]
scheme = "synchroniser"
from = ["start_request", "reset_ack"]
reason = "the register port's start request, a level held until the compute side answers, and its echo of the compute side's reset toggle"

[[crossing]]
scheme = "synchroniser"
from = ["engine_alive", "job_active", "reset_request"]
reason = "the compute side's state and its reset toggle, levels that change again only after the register port has answered or the compute side has been reset"

[[crossing]]
scheme = "qualified"
from = ["config_channels", "config_patches", "config_relu", "config_weight_bank", "config_scale", "config_shift"]
reason = "the configuration snapshot holds still while the start request is high, and the compute side copies it only in a cycle where the synchronized request starts a job"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous compute reset, through its two-flop synchronizer and a third flop"

# Shift mode only shifts the scan chains, and sign-off does not search it for
# crossings, so test_mode's bypass of the reset synchronizer (rst_n held by
# the tester in scan test) needs no entry there: one matched nothing.
