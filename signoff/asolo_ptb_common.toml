# Settings that both steppings share

# The kit's extra DRC rules run on one core for most of an hour at this size;
# a release of a block over 10,000 cells leaves them out in the same way.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Scan ports in functional mode: scan_en and test_mode are held at 0, so the
# chains are idle, but the ports still carry the core's input and output budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_req_sync.stage1_q"]
reason = "four-phase request from the register port, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack_q"]
reason = "core acknowledge, synchronized back into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.answered_q"]
to = ["u_reg_port.u_answered_sync.stage1_q"]
reason = "mark of a request whose acknowledge was shown, synchronized into clk so that a core reset does not take that request again"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_core_reset_sync.g_third.stage3_q"]
to = ["u_reg_port.u_core_up_sync.stage1_q"]
reason = "the register port side's view of the core out of reset, synchronized into clk so that the core takes no request before that side has seen the reset end"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
to = ["u_reg_port.access_we", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "held by the protocol while reg_req is high, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "held while the core acknowledge is high, loaded once the synchronized acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "core reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1_q", "u_reg_reset.stage2_q"]
reason = "register port reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2_q"]
reason = "the synchronized core reset clears the register port side's three-stage chain at once, which releases on reg_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reg_reset.stage2_q"]
reason = "the synchronized register port reset is captured by a synchronizer on clk and clears the core side of the handshake synchronously"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_reg_port.u_core_reset_sync.stage1_q", "u_reg_port.u_core_reset_sync.stage2_q", "u_reg_port.u_core_reset_sync.g_third.stage3_q"]
reason = "test mode bypasses the reset synchronizer, so the port clears the register port side's chain directly"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_reg_n"]
to = ["u_reg_port.u_reg_reset_sync.stage1_q"]
reason = "test mode bypasses the reset synchronizer, so the port reaches the other domain's capture synchronizer"
