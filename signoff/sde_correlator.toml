include = "signoff/sde_correlator.limits.toml"
design = "designs/sde_correlator.json"
patience = 3

[files]
synth = "build/sde_correlator/1_synth.v"
odb = "build/sde_correlator/6_final.odb"
gds = "build/sde_correlator/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench runs the whole top, whose band buffer uses the larger SRAM
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.port]]
name = ["rst_n", "job_valid", "job_data*", "ld_bank*", "ld_rsp_valid", "ld_rsp_data*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.333]

[[timing.port]]
name = ["job_error", "ld_req_valid", "ld_req_addr*", "res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 5.833]

[[timing.port]]
name = ["rst_n", "job_valid", "job_data*", "ld_bank*", "ld_rsp_valid", "ld_rsp_data*", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["job_error", "ld_req_valid", "ld_req_addr*", "res_valid", "res_data*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5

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

[[allow]]
what = "constant_output"
names = ["res_data[32]", "res_data[33]", "res_data[34]"]
reason = "the partition only correlates, so every result it returns has status MATCHED (0)"

[[allow]]
what = "constant_output"
names = ["res_data[62]", "res_data[63]"]
reason = "bits 63 and 62 of a result word are zero"
