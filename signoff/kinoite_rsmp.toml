include = "signoff/kinoite_rsmp.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/kinoite_rsmp/synth.v"
odb = "build/kinoite_rsmp/final.odb"
gds = "build/kinoite_rsmp/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties the chain outputs low"
