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
scheme = "reset"
from = ["rst_core_n", "rst_dec_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dec_n"]
modes = ["shift"]
reason = "the tester holds the resets high while shifting, and test mode takes them straight from the pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains are stitched after global placement"
