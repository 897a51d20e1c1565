include = "signoff/vsr_top.limits.toml"
design = "designs/vsr_top.json"
# The top is 10.4 mm2 with four partitions and 17 SRAMs in its GDS: every tool gets three times its time-out
patience = 3

[files]
synth = "build/vsr_top/1_synth.v"
odb = "build/vsr_top/final.odb"
gds = "build/vsr_top/final.gds"

# The kit's main rules only, as a release of a design of over 10,000 cells runs them. The extra rules run flat on
# one thread: on the top's GDS (top-signoff-1) they had not ended after 1 h 45 min, while the main rules took 55 min.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/vsr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsr_top.shift.sdc"]

# Power comes from the real-time run, which keeps every partition busy with cancellation at the signed-off sample
# period; the workload run clocks the samples at 5 ns to fill the window quickly, faster than func signs off.
[power]
workload = "test=realtime"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["dec0_*", "dec1_*", "dec2_*", "dec3_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

# In func mode the scan inputs are held low by case analysis, and the chains' last registers drive the scan outputs.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "vsr_despreader"
lef = "build/vsr_despreader/views/vsr_despreader.lef"
gds = "build/vsr_despreader/final.gds"
lib = { slow = "build/vsr_despreader/views/vsr_despreader_slow.lib", typical = "build/vsr_despreader/views/vsr_despreader_typ.lib", fast = "build/vsr_despreader/views/vsr_despreader_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_dec_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_smp_reset.stage2", "u_clock_reset.u_core_reset.stage2"]
to = ["u_clock_reset.u_smp_reset_core.stage1", "u_clock_reset.u_core_reset_smp.stage1"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through a two-stage synchronizer there, which clears that side's crossing registers"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_core_reset.stage2", "u_clock_reset.u_dec_reset.stage2"]
to = ["u_part*.rst_core_n", "u_part*.rst_dec_n"]
modes = ["func"]
reason = "a partition takes each synchronized reset on its own pin and carries it into its other domain only through its written check's two-stage synchronizers, which the partition's own sign-off checks as reset crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.u_fifo.wr_gray", "u_writer.u_fifo.rd_gray", "u_writer.u_fifo.wr_binary[2]", "u_writer.u_fifo.rd_binary[2]"]
modes = ["func"]
reason = "the sample FIFO's Gray pointers cross through two-stage synchronizers; a pointer's top bit is equal in Gray and binary, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_writer.u_fifo.memory"]
to = ["u_writer.pending_count", "u_writer.pending_fresh", "u_writer.wr_data"]
modes = ["func"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the synchronized read pointer frees it"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes level or clock domain, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains are stitched after global placement"
