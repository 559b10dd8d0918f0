# Aldergrove-RLS

Aldergrove-RLS is the recursive-least-squares channel predictor of a massive-MIMO
baseband SoC, one per 100 MHz carrier. It keeps 128 prediction states, each
predicting four beam-domain channel coefficients one SRS period ahead from the
last two samples. SRS estimates and configuration packets arrive on a 128-bit
AXI4-Stream at 800 MHz, and predictions leave on a second 128-bit stream at the
1.0 GHz core clock. The top level `rls_top` holds the ingest, history,
dispatcher, return chain and output unit with three 64x256 SRAMs, and four
hardened `rls_slice` instances of 32 states each, with three 256x128 SRAMs and
two complex multiply-accumulate lanes per slice. The process is ASAP7.

![Routed slice, run s09](runs/s09_final.png)

The design is **not signed off** as a whole, and release 1.0 has not been
made. The release run (run v02) built every level from a clean checkout
with an empty build folder: the slice and its ECO revisions B and C are
SIGNOFF PASS at the release bars in both modes, with the figures of runs
s09, e03 and e04 to the last digit. The top that it built (run t06) gives
every wire at the slices' west pins a buffer in the channel beside it and
closes the west channel to wires along the strip. Its setup (+15.3 ps),
hold (+10.4 ps), drc, lvs, levels, clocks, IR drop and equivalence pass at
sign-off. It fails the release bars on slew at 32 pins (31 of them loads
of one tie cell, 0.341 ns) and on 6 routing violations at one place on
slice_0's west edge. Every miss stands in `signoff/pending` with its
figure. Two later runs of the top's flow (t07, t08) give each tie load a
tie cell of its own, and t08 brings the core clock's registers within
37.2 ps, but both end with routing violations and slew misses of their own
on wires that cross the slices, and neither was signed off (section
Status). Flat timing of both levels passes
(setup +3.9 ps, hold +5.1 ps) since the flat session takes the top's port
references; before, it timed the top's ports against a register 154 ps
later and missed setup by 5.7 ps (runs/t06.rst, section 3.3).

The RTL is frozen (`runs/freeze.rst`). With the scan chains restitched in
clock-leaf order the slice's cell area fell, and its outline is now
140 x 168.48 um, which gives 46.2% routed utilization against the 46% target
(runs s08 and s09). The strip is 144.102 x 864.612 um.

## Targets and measured results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`. The SRAM figures rest on the typical-only
fakeram views, so every figure that involves an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | slice WNS +3.9 ps; top WNS +15.3 ps; flat timing of both levels +3.9 ps | s09 and v02, t06 sign-off and flat timing |
| Hold, every mode and corner | no violation | slice +7.4 ps; top +10.4 ps; flat timing of both levels +5.1 ps at FF | s09 and v02, t06 sign-off and flat timing |
| SRS ingest clock | 1.25 ns | top WNS +430 ps at SS | t02 sign-off |
| Update cycles per slice | at most 120 | 109 | signoff bench, slice workload |
| Refresh of 128 states | at most 3,900 cycles | 3,488 | signoff bench, top workload |
| Cells per slice (estimate 26,000, ceiling 52,000) | about 26,000 | 56,964 after synthesis, 62,537 routed | s09 |
| Cells of the top alone (estimate 12,000, ceiling 24,000) | about 12,000 | 19,438 after synthesis, 31,776 routed | t06 |
| SLVT share | at most 28% | slice 17.8% | s09 (flow/common/trim.tcl) |
| Slice utilization, routed | 46% | 46.2% (140 x 168.48 um) | s08 |
| Strip aspect, channels | 6:1, channels at most 10 um | 144.102 x 864.612 um, 6.0:1, channels of 9.936 um | t06 |
| Static IR drop | 1.2% in the slice, 0.8% in the top | slice 0.61%; top 0.337% (VDD), 0.338% (VSS); 0.696% summed | s09, t06 sign-off, check-ir-levels |
| Clock slew at typical | 60 ps (sign-off) | both levels pass | s09, t06 sign-off |
| Slew, every corner | 0.32 ns | slice passes; top 0.341 ns at FF on 31 loads of one tie cell, 0.332 ns at SS on one wire across slice_1 | s09, t06 sign-off |
| Power at TT, workload | no target | slice 46.0 mW; top 214.5 mW with the slices | s09, t06 sign-off |

## Test command

    make test

It runs the reference model's tests, the scalar unit's bench, the four-state
reset run, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice through global placement with its constraint, supply and
floorplan checks, and `signoff run --early` at both levels. `.ci/run` installs
what it needs and calls it.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Z3, Python 3 with
pytest, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, SRAM and clock-gate wrappers, `rtl/models/` behavioural SRAM models |
| `tb/` | slice and top testbenches, scalar unit bench |
| `model/` | bit-exact reference model, case generator, model tests |
| `tests/cases/` | generated test vectors (by `model/gen_cases.py` and `model/gen_recip_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | RTL patches of the two functional ECOs, applied to a copy of the RTL |
| `flow/` | make fragments and the Tcl flow library, per block setup, floorplan, grid, scan and clock scripts |
| `checks/` | the project's own checks: scan shift simulation, four-state run, SLVT share, flat timing and boundary skew, channels and aspect, summed IR drop, `checks/formal/` proof of the history forward select |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, numerics, slice schedule, verification, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Sign-off

`make -j 3 signoff` builds the slice to GDS and its views, then the ECO
revisions B and C of the slice from its routed database (`flow/revisions.mk`)
beside the top on the slice's views, then the top's GDS once more with
revision C's slice. Each `signoff run` starts as soon as the layout that it
reads is built, at every level and revision, with the scan shift simulation
of every routed slice and of the top, the SLVT share, the four-state reset
run, and the project's own checks across the levels (flat timing, boundary
clock skew, channels and aspect, summed IR drop, the history unit's
forwarding proof). Every step runs, and the target fails at the end if any
failed. `make handoff` collects, for the base and for revision C, each
level's GDS, DEF, LEF, Liberty at three corners, netlists with and without
physical cells, the sign-off run's SPEF at three corners, SDC, pin order
and a checksum manifest. The project's own checks measure only what the
sign-off command does not, and each was seen to fail on a bad input
(`make own-checks-bad`).

The release run (runs/v02.rst) was `make -k -j 3 signoff
SIGNOFF_ARGS="--release -j 4"` from a clean checkout with an empty build
folder, in 6 h 27 min. Its verdicts: SIGNOFF PASS for rls_slice (28 checks),
rls_slice_b and rls_slice_c (29 each); SIGNOFF FAIL for rls_top and for
rls_top_c on their open slew and routing items, which the release bars
allow no pending row for, and on their record checks, which still held
run t05's figures (run t06's were recorded after). Its own checks failed on
flat timing's setup (-5.7 ps on 2 endpoints) and passed the rest; that miss
came from the flat session's port reference, and flat timing passes on the
same layout since that was corrected (runs/t06.rst, section 3.3). The lock check read not applicable there, since
the release checkout stood outside the workspace that holds the locked
limits; it passes in the working checkout and in CI (`make ci-lock`). The
checkout was moved on once during the run, before any top stage had
started, by one commit that changed only the top's routing scripts and settings (the
record says when and what).

## ECO revisions

The slice's two functional ECOs are RTL patches in `eco/` applied to a copy
of the frozen RTL (`make eco-rtl-b eco-rtl-c`) and layout stages on the
routed database of the revision before (`make eco-layout-b eco-layout-c`,
specification, section 11). Both were built again on the signed-off slice
of run s09. Revision B (update skip, run e03) added 281 cells and removed 8;
revision C (saturation flag, run e04) added 80 cells and 4 registers to
revision B and removed 2. Each stage routes every signal net again, and the
threshold swaps that follow resized 31 and 28 cells; no cell moved, against
the goal of at most 1% (625 cells). Both revisions are SIGNOFF PASS with 30
checks, frozen, equivalence with their patched RTL and the goals among them
(setup +4.0 and +0.8 ps, hold +9.3 and +5.4 ps). The top on revision C's
views keeps the base top's layout and is open on the base top's routing and
electrical items (runs t06 and v02). The hand-off was collected by the
release run on runs s09, e04 and t06 (64 files with the manifest); release
1.0 has not been made.

## Status

Closed: specification and review table, bit-exact model, full RTL of both
levels (frozen), both testbenches, coverage and mutant checks at both levels
in CI, constraints by level and mode, scan at both levels, the slice to GDS
and SIGNOFF PASS (runs s09 and v02), the ECO patches with their model rules,
cases and bench runs at both levels, revisions B and C of the slice to GDS
and SIGNOFF PASS (runs e03, e04 and v02), the build of every level from an
empty folder (run v02).

Open, each in `signoff/pending` where a sign-off run shows it (run t06,
the same on revision C):

- the top's slew: 31 loads of one tie cell in return_0's zone (0.341 ns at
  FF; synthesis maps each constant to one tie cell) and one wire across
  slice_1 (0.332 ns at SS);
- the top's routing: 6 violations at one place on slice_0's west edge,
  where one wire across slice_0 comes up to M7 through the flow's own M5
  and M6 strip;
- the silent-coefficient miss of the numerics (numerics document, section
  6).

The flow at the head of the repository differs from run t06's (commit
111f3cd) by a tie cell for each tie load, BUFx12f repeaters across the
slices, M7 obstructed along the slices' whole west edges, a second round of
routed repair for the clock delays still due (commit 9293272), and a west
channel whose holes open M3 and M5 only within 1 um of a cell, with M3
closed under the straps (commit 4580886). Two runs of it, neither signed
off:

- run t07 (runs/t07.rst): its second round of routed repair ran dispatch
  nets down the west channel on M3 for up to 178 um (2.2 ns of slew,
  -377.7 ps of setup, 54 shorts), through the openings that commit 4580886
  then closed;
- run t08 (runs/t08.rst): no wire runs down the channel on M3 any more, and
  the flow's extraction reads setup +26.4 ps, hold +9.3 ps and the core
  clock's registers within 37.2 ps at SS (50 ps aimed at). It ends with 45
  routing violations on 6 nets from repeaters to the slices' west pin
  buffers, each dropped through a slice's obstruction just east of the M7
  obstruction at its west edge, and 31 slew pins, all inputs of crossing
  repeaters (0.740 ns at worst in the flow's report). A trial stage that gave
  only those nets new guides from FastRoute and routed them again made
  more violations (393 halfway through its first pass) and was stopped; it
  is not in the flow.

Since run t08 the M7 obstruction at each slice's west edge ends on the
global routers' next gcell boundary over the slice (5.13 um, in place of
4.632). At global route on run t08's clock tree database, CUGR then gave no
net a guide below M7 over a slice, where it gave two before, the nets of
t08's route-stage violations (runs/t08.rst, section 4). Run t09 routed it
to the route stage only (runs/t09.rst): 6 violations remain there, all on
one such net, whose guide now crosses the slice's west edge on M4 to climb
to M7 one gcell further east. That flow has not been signed off. The top's signed-off figures are
therefore still run t06's.
