include = "signoff/bulbul_atw.limits.toml"
design = "design.json"
patience = 4

# The flow variant that gives the layout: signoff run ... -D variant=NAME
[vars]
variant = "release"

[files]
synth = "build/flow/results/asap7/bulbul_atw/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/bulbul_atw/$variant/6_final.odb"
gds = "build/flow/results/asap7/bulbul_atw/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads of each interface, derived in the specification's port timing section
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports on the clk chains carry half a core period each way; the pclk chain
# has half an APB period, which meets the same bound.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# The shift mode keeps the functional port delays at a 10 ns clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through atw_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.enable", "u_apb_regs.stop", "u_config_shadow.commit_ack", "u_config_shadow.status_req", "u_apb_regs.status_ack"]
reason = "handshake requests, acknowledges and control levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_held[*].word", "u_config_shadow.status_held"]
reason = "held configuration and status words are stable while their four-phase request is high"

# Interface fields that the specification fixes (Bulbul-ATW interface specification,
# sections Ports, AXI4 read master and Pixel output): a burst is INCR of 16-byte
# beats, its length is below 8, only bit 0 of the ID carries the eye, and pix_eye is
# 0 with two lanes. The read channel's last flag and the upper ID bits are not
# needed, since each eye counts its own beats.
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "pix_eye"]
reason = "fields fixed by the specification: INCR bursts of 16-byte beats, lengths below 8, ID bits 3:1 zero, pix_eye 0 with two lanes"

[[allow]]
what = "unread_input"
names = ["axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_rlast"]
reason = "beats are steered by axi_rid[0] and counted per eye, so the upper ID bits and the last flag are not needed"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "an EXOKAY response counts as OKAY, so only axi_rresp[1] marks an error (interface specification, AXI4 read master)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
