# Moresca-TRK sign-off settings that both revisions share

patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after the first global placement"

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
from = ["u_apb_regs.request", "u_core_regs.acknowledge"]
reason = "four-phase handshake: each side samples the other's request or acknowledge through a two-flip-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cross_address", "u_apb_regs.cross_strobe", "u_apb_regs.cross_write", "u_apb_regs.cross_write_data"]
reason = "held without reset while the request is up; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.cross_read_data"]
reason = "held without reset while the acknowledge is up; the APB side loads it only on the synchronized acknowledge"

[power]
mode = "func"
workload = "test=workload,case=sustained"
