# Moresca-TRK three-lane derivative sign-off

include = ["signoff/moresca_trk3.limits.toml", "signoff/moresca_trk3_power.toml"]
design = "designs/moresca_trk3.json"
patience = 3

[files]
synth = "build/trk3/synth/moresca_trk3.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk3/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk3/base/6_final.gds"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25

# Modes
[[mode]]
name = "func"
sdc = ["constraints/moresca_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moresca_trk_shift.sdc"]

# Cut runs and windows that end before the sub-blocks, from their own cases
[[extra_bench]]
top = "moresca_trk3_survivors_tb"
files = ["tb/moresca_trk3_survivors_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=cut_release +case=three_lanes/cut_release",
            "+test=outside_window +case=three_lanes/outside_window"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after the first global placement"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB block starts an access on psel alone, so that an access whose setup phase fell in a core reset is still answered"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
         "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
         "pwdata[30]", "pwdata[31]", "pstrb[2]", "pstrb[3]"]
reason = "no writable register holds bits 31:16, so these data bits and their strobes are never stored"

# Clock-domain crossings, under the wrapper's instance u_trk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its region"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan test the synchronizers are bypassed, so the tester drives the resets of every region"

[[crossing]]
scheme = "synchroniser"
from = ["u_trk.u_apb_regs.request", "u_trk.u_core_regs.acknowledge"]
reason = "four-phase handshake: each side samples the other's request or acknowledge through a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_trk.u_apb_regs.cross_address", "u_trk.u_apb_regs.cross_strobe", "u_trk.u_apb_regs.cross_write",
        "u_trk.u_apb_regs.cross_write_data"]
reason = "held without reset while the request is up; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_trk.u_core_regs.cross_read_data"]
reason = "held without reset while the acknowledge is up; the APB side loads it only on the synchronized acknowledge"

[power]
mode = "func"
workload = "+test=workload +case=three_lanes/sustained"
