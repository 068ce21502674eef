# ==============================================================
# cpr6_top.toml  Sign-off configuration of cpr6_top
# ==============================================================

include  = ["signoff/cpr6_top.limits.toml", "signoff/cpr6_top.power.toml"]
design   = "cpr6_top.json"
patience = 4

# The layout is the eco4 variant: the base run's routed database after
# four ECO rounds, each on sign-off's parasitics of the database it
# starts from: the first on the base run's (-D variant=base), the second
# on the first round's (-D variant=eco), and the third and fourth, which
# change SRAM clock paths, on the second's and third's (-D variant=eco2,
# -D variant=eco3).
[vars]
variant = "eco4"

[files]
synth = "build/cpr6_top/flow/results/ihp-sg13g2/cpr6_top/base/1_2_yosys.v"
odb   = "build/cpr6_top/flow/results/ihp-sg13g2/cpr6_top/$variant/6_final.odb"
gds   = "build/cpr6_top/flow/results/ihp-sg13g2/cpr6_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/shift.sdc"]

# --------------------------------------------------------------
# Scan, added by the flow
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# --------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cpr.request_level", "u_cpr.acknowledge_level"]
reason = "four-phase register handshake, each level through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cpr.command_address", "u_cpr.command_data", "u_cpr.command_write"]
reason = "the command is held from the request edge until the acknowledge returns, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cpr.read_data"]
to     = ["reg_rdata"]
reason = "read data is held in the core until the request falls, and reg_rdata loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_cpr.u_core_reset.stage1", "u_cpr.u_core_reset.stage2", "u_cpr.u_reg_port.u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain; test_mode bypasses it"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_cpr.u_reg_reset.stage1", "u_cpr.u_reg_reset.stage2", "u_cpr.u_reg_file.u_reg_reset_sync.stage1"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain; test_mode bypasses it"
