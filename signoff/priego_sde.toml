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

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register slave has no wait states and never answers with an error, so hreadyout is always high and hresp always OKAY"

[[allow]]
what = "constant_output"
names = ["res_data[62]", "res_data[63]"]
reason = "bits 63 and 62 of a result word are zero, and the result merge does not carry them"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, since sequential and non-sequential transfers are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has bits above 26"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through the two stages of the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the core reset bypasses its synchronizer and drives every core clear directly, so shifting never pulses a clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_req_reg", "u_cfg_cdc.config_ack_reg", "u_cfg_cdc.status_req_reg", "u_cfg_cdc.status_ack_reg"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_copy[*]_reg"]
reason = "the configuration copy holds still while its request is up, and the core takes it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_copy[*]_reg"]
reason = "the status copy holds still while its request is up, and the fabric takes it once the synchronized request is seen"

[[crossing]]
scheme = "static"
from = ["u_corr*.res_data[32]", "u_corr*.res_data[33]", "u_corr*.res_data[34]"]
reason = "the partition's status code is always MATCHED, tied low, so its timing views give these pins no arc"
