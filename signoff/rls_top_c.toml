# =============================================================================
# rls_top_c.toml : sign-off of the top level on slice revision C
# =============================================================================
include = "signoff/rls_top.limits.toml"
design  = "$design_file"

# The top keeps the base revision's netlist and layout. Its GDS holds the
# slice's layout, so the final stage is written again with revision C's slice
# GDS into its own folder (top_final). The slice's patched RTL, views, GDS and
# sign-off report are found under build/ by default. A run on another build
# folder sets them with -D.
[vars]
design_file  = "designs/rls_top_c.json"
top_final    = "build/rls_top_c/final"
slice_build  = "build/rls_slice_c"
slice_views  = "build/rls_slice_c/views"
slice_lef    = "build/rls_slice/views/rls_slice.lef"
slice_report = "build/signoff/rls_slice_c/report.json"

[files]
synth = "build/rls_top/synth/rls_top.v"
odb   = "$top_final/rls_top.odb"
gds   = "$top_final/rls_top.gds"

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

# The top was laid out with the base revision's abstract, and revision C keeps
# the slice's pins and outline. Its own abstract differs only in the
# threshold-implant obstructions (LVT, RVT, SLVT), whose bounding box grew
# by 0.036 um with the new cells, so the base abstract is the one named here.
[[macro]]
name   = "rls_slice"
lef    = "$slice_lef"
gds    = "$slice_build/final/rls_slice.gds"
lib    = { slow = "$slice_views/rls_slice_slow.lib", fast = "$slice_views/rls_slice_fast.lib", typical = "$slice_views/rls_slice_typical.lib" }
report = "$slice_report"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# The design's bench list holds the twelve runs that the design check allows,
# with the update-skip and saturation-flag runs in place of even and
# reset_srs. Those two and the forwarding run are a second bench of the top.
[[extra_bench]]
top      = "rls_top_tb"
files    = ["tb/rls_top_tb.sv"]
plusargs = ["+test=forward +revision=c", "+test=even +revision=c", "+test=reset_srs +seed=4 +revision=c"]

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
# Revision C drives the spare result bit from a register, so res_data[162]
# is timed like the other result bits and has no entry here.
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

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
[frozen]
# The start is the base top's final layout as DEF. Named as the .odb, the
# check stops with "frozen.start is the final layout itself", since this
# revision's database is the base top's byte for byte; the DEF is the same
# layout written by the same final stage, and every item below is compared.
start  = "build/rls_top/final/rls_top.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "Both ECOs stay inside the slice, whose outline, pins and pin order are frozen, so the top keeps the base revision's netlist, placement, clock tree and routing on every layer up to M7, and only the slice's views and GDS change."
