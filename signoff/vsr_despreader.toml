include = "signoff/vsr_despreader.limits.toml"
design = "designs/vsr_despreader.json"

[files]
synth = "build/vsr_despreader/1_synth.v"
odb = "build/vsr_despreader/final.odb"
gds = "build/vsr_despreader/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vsr_despreader.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsr_despreader.shift.sdc"]

[[timing.port]]
name = ["win_rd_*", "rep_*", "job_*", "sts_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_dec_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["win_rd_*", "rep_*", "job_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# The bench runs the partition where it stands, inside the whole top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_replica.u_check.request", "u_replica.u_check.answer"]
reason = "the replica generator's written check asks the decoder side through a two-stage synchronizer, and the one-hot answer returns through another"

[[crossing]]
scheme = "qualified"
from = ["u_replica.u_check.request_entry", "u_replica.u_check.request_entries"]
reason = "the entry range holds still while the request is high, and the decoder side takes it only once the synchronized request is seen"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
to = ["u_replica.u_check.u_dec_reset_sync.stage1"]
reason = "the decoder reset reaches the core side of the written check only through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_replica.u_check.u_core_reset_sync.stage1"]
reason = "the core reset reaches the decoder side of the written check only through its two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains are stitched after global placement"
