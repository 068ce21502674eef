# ==============================================================
# cpr_top.toml  Sign-off configuration of cpr_top
# ==============================================================

include  = "signoff/cpr_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/cpr_top/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/cpr_top/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/cpr_top/base/6_final.gds"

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
