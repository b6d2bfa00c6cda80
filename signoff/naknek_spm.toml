# ============================================================================
# naknek_spm.toml
# Naknek-SPM sign-off configuration
# ============================================================================

include = "signoff/naknek_spm.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/naknek_spm.v"
def   = "build/pnr/naknek_spm.final.def"
gds   = "build/pnr/naknek_spm.gds"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/naknek_spm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/naknek_spm.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every input is driven by a BUFx4 in the neighbouring block and every output
# drives 4 fF (Interface Datasheet, section 2.6).
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports are held to the core budget in the functional mode as well
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Shift mode: functional ports keep their functional delays, scan and reset
# pins take the tester's 3 ns; the core budget is the least of these.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the slave takes word transfers only, and NONSEQ and SEQ start a transfer alike"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a chain passes between clock trees"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The shift mode holds every flop on its scan input, so only the functional
# mode has crossings to search.

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset pin is sampled as data by its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mailbox.request", "u_mailbox.core_active", "u_mailbox.core_ack"]
modes  = ["func"]
reason = "mailbox handshake levels, one two-flop synchronizer each, never reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2"]
to     = ["u_ahb_bridge.u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "the bridge's own copy of the synchronized core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_mailbox.request_addr", "u_mailbox.request_write", "u_mailbox.request_wdata", "u_mailbox.response_rdata"]
modes  = ["func"]
reason = "mailbox payloads, held from before their handshake level changes until the far side has used them"
