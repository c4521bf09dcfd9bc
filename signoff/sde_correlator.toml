include = "signoff/sde_correlator.limits.toml"
design = "designs/sde_correlator.json"
patience = 3

[files]
synth = "build/sde_correlator/1_synth.v"
odb = "build/sde_correlator/6_final.odb"
gds = "build/sde_correlator/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sde_correlator/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sde_correlator/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
