# DRC
# Over 10,000 cells the kit's extra rule sets can be left out, as a release
# leaves them out. In the first full run two of them had not ended after
# 75 minutes on this die; the main rule sets run in full.
[decks]
extra_rules = false

# PORTS
# In func the scan ports have no function, and the 10 ns of the shift mode
# would not fit in the 8.33 ns period. They get the same quarter of it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte address bits are ignored as the interface states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 0 passes from the apb_pclk flops to the clk flops"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "bridge handshake levels, each through a two-flop fmt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write",
        "u_apb_bridge.rdata_hold", "u_apb_bridge.error_hold"]
reason = "held for the whole access and read only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through fmt_reset_sync on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.held", "u_apb_bridge.u_apb_reset.held"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only at the D input of that domain's view of it, a two-flop fmt_sync that only its own reset clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives both resets directly"
