# =============================================================================
# rls_top.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/rls_top.limits.toml"
design  = "designs/rls_top.json"

# Views of the hardened slice: the final ones by default, the placed ones
# (-D slice_views=build/rls_top/slice_views) before the slice is routed.
# top_build and slice_gds name another build of the top and of the slice.
[vars]
slice_views = "build/rls_slice/views"
top_build   = "build/rls_top"
slice_gds   = "build/rls_slice/final/rls_slice.gds"

[files]
synth = "$top_build/synth/rls_top.v"
odb   = "$top_build/final/rls_top.odb"
gds   = "$top_build/final/rls_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rls_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rls_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "rls_slice"
lef  = "$slice_views/rls_slice.lef"
gds  = "$slice_gds"
lib  = { slow = "$slice_views/rls_slice_slow.lib", fast = "$slice_views/rls_slice_fast.lib", typical = "$slice_views/rls_slice_typical.lib" }

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# The design's bench list already holds the twelve runs that the design check
# allows, so the forwarding run is added here as a second bench of the top.
[[extra_bench]]
top      = "rls_top_tb"
files    = ["tb/rls_top_tb.sv"]
plusargs = ["+test=forward"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped after floorplan and stitched into the RTL's slice chains after global placement, so the slices' scan inputs are rewired too; a slice's scan flops take them only in shift"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where chains 0 and 1 pass from the srs_clk flops to the core_clk slices; they act only in shift"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["ingest.fifo.write_gray", "ingest.fifo.read_gray", "ingest.fifo.handshake[0]",
          "ingest.fifo.flush_needed", "ingest.fifo.flush_ack", "ingest.stream_enable"]
reason = "Gray pointers, the four-phase flush handshake and the stream enable, each through an rls_sync"

[[crossing]]
scheme = "qualified"
from   = ["ingest.fifo.storage[*].entry_beat"]
to     = ["ingest.fifo.read_beat"]
reason = "FIFO words, read only after their write pointer has passed its synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "srs_rst_n"]
reason = "asynchronous reset ports into rls_reset_sync, and core_rst_n into the rls_sync of the srs_clk side and of the prediction port"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "srs_rst_n"]
reason = "in test mode the reset ports bypass rls_reset_sync and drive the reset nets directly"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_0", "scan_lockup_1"]
to     = ["slice_0.scan_in"]
reason = "lockup latches of chains 0 and 1; in functional mode scan_en is 0, so slice_0's scan flops take their data inputs and the hop carries nothing. It shifts only in shift mode, where both clock ports carry the scan clock"

[[crossing]]
scheme = "static"
from   = ["slice_*.res_data[162]"]
reason = "spare result bit, tied low in the base revision, so the slice's view gives it no clock"
