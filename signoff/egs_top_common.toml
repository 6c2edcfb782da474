# ============================================================================
# egs_top_common.toml   Macros, crossings, scan and faults of the top
# ============================================================================

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.held", "u_ahb_slave.ahb_hreadyout"]
modes  = ["func", "bist"]
reason = "Drops a transfer held in the synchroniser's tail and raises HREADYOUT as soon as hresetn falls, which the synchronised reset cannot tell from the tail. In the cycle of the release the master drives IDLE and both flops load their reset values, so the release needs no synchroniser."

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func", "bist"]
reason = "Asserted asynchronously at the pins. Apart from the two slave flops above, each reaches only its own two-flop reset synchroniser."

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "Test mode bypasses the reset synchronisers, which leaves the resets to the tester. No reset is released during a shift."

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "Clears the TAP asynchronously, so it resets with tck stopped. The TAP leaves Test-Logic-Reset only on a tck edge with TMS low, and the release needs no synchroniser."

# ============================================================================
# AHB-Lite bridge
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_host", "u_bridge.clear_host"]
reason = "Request and host-side clear levels into clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge_core", "u_bridge.clear_core", "u_bridge.core_reset_flag"]
reason = "Acknowledge, core-side clear and the stretched core reset into hclk."

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.word_write", "u_bridge.word_block", "u_bridge.word_offset", "u_bridge.word_wdata"]
reason = "The bridge loads the access word as the request rises and keeps it, through a host reset as well, until the core acknowledges or echoes the clear. The core reads it only after the request synchroniser."

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.rdata_core"]
reason = "Read data is held while the acknowledge is up, and the host loads it only after the acknowledge synchroniser."

# ============================================================================
# BIST control
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start"]
reason = "BIST start level from the TAP into clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.fail", "u_port*/bist_done", "u_port*/bist_fail"]
reason = "Done and fail levels of the five engines into tck for BIST_STATUS."

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops become scan flops after the floorplan and are stitched after global placement. The RTL ties the top's own scan_out bits low."

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE. The slave takes every SEQ transfer as NONSEQ and answers BUSY as IDLE, so it reads HTRANS[1] alone."

# ============================================================================
# Faults
# ============================================================================

# Bits 31:11 of a next word are written 0 and never read by traffic, so
# only the memory BIST of the bench can find bit 31 stuck at 1
[[fault]]
name  = "next_bank_stuck_bit"
patch = "tests/cases/fault_top_stuck_bit.patch"
fails = "bench:run/test=bist"

# An append to an empty level leaves the head where it was, against the
# append-at-rotation rule. A break of the free-list rule is not planted,
# because with the pop's wait for queued link writes removed no bench run
# started a pop while one was queued.
[[fault]]
name  = "empty_append_off_rotation"
patch = "tests/cases/fault_top_append_empty.patch"
fails = "bench:run/test=order"

# Next bank 6 keeps port 3 first among link writes after its own grant, as
# mutant 17 of the first draw does. No pin shows the bank of a link write,
# so only the round robin's turn assertions see it.
[[fault]]
name  = "next_bank_turn"
patch = "tests/cases/fault_top_turn.patch"
fails = "bench:run/test=backlog"
