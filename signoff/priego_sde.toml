include = "signoff/priego_sde.limits.toml"
design = "designs/priego_sde.json"
patience = 3

[files]
synth = "build/priego_sde/1_synth.v"
odb = "build/priego_sde/6_final.odb"
gds = "build/priego_sde/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "sde_correlator"
lef = "build/sde_correlator/views/sde_correlator.lef"
gds = "build/sde_correlator/6_final.gds"
lib = { slow = "build/sde_correlator/views/sde_correlator_slow.lib", typical = "build/sde_correlator/views/sde_correlator_typ.lib", fast = "build/sde_correlator/views/sde_correlator_fast.lib" }

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = ["rst_n", "pix_*", "crn_valid", "crn_data*", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["crn_ready", "res_*", "hreadyout", "hrdata*", "hresp", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/priego_sde/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/priego_sde/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
