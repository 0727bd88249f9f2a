# ============================================================================
# mfe_common.toml : memories, scan and crossings of every layout
# ============================================================================

# Memories

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized in both directions by u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that scan controls the core reset"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "AHB-Lite reset, asserted at any time and released synchronously to hclk; only its release is timed, and the register handshake's held request does not load under it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.hs_req", "u_regs.hs_ack", "u_reset_sync.core_reset_q"]
reason = "request and acknowledge of the register handshake, and the core reset seen by the hclk side"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hs_addr", "u_ahb.hs_write", "u_ahb.hs_wdata"]
reason = "held from before the request rises until the acknowledge is seen, and read only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hs_err", "u_regs.hs_rdata"]
reason = "held while the acknowledge is high, and read only under the synchronized acknowledge"

# Structure

[[allow]]
what   = "constant_output"
names  = ["md_data[39]", "md_data[57]", "md_data[58]", "md_data[59]", "md_data[60]", "md_data[61]", "md_data[62]", "md_data[63]"]
reason = "reserved bits of the level update, zero by the interface specification, section 6"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave handles SEQ and NONSEQ transfers alike, so only htrans[1] is read"
