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
s09, e03 and e04 to the last digit; its top (run t06) failed on slew and
routing. The top's latest run, t10 (commits 1d5394c and da89361, built in
the working checkout, not in a release run), routes with no violation and
passes 27 sign-off checks, drc, lvs, setup (+29.5 ps) and hold (+7.8 ps)
among them. One item stays open: 16 scan enable pins of one net at 0.329
ns against 0.32 ns at FF, in `signoff/pending` with its figure. Its full
sign-off run read SIGNOFF FAIL only because the pending list still held
run t06's routing row, which nothing failed under; with the list of this
commit, routing passes and electrical stands open (runs/t10.rst, section
6). The top on revision C's views reads the same. The project's own checks
pass on t10: flat timing of both levels (setup +3.9 ps, hold +7.4 ps),
boundary skew (40.3 ps at worst), channels, summed IR drop and the
history unit's proof.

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
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | slice WNS +3.9 ps; top WNS +29.5 ps; flat timing of both levels +3.9 ps | s09 and v02, t10 sign-off and flat timing |
| Hold, every mode and corner | no violation | slice +7.4 ps; top +7.8 ps; flat timing of both levels +7.4 ps at FF | s09 and v02, t10 sign-off and flat timing |
| SRS ingest clock | 1.25 ns | top WNS +430 ps at SS | t02 sign-off |
| Update cycles per slice | at most 120 | 109 | signoff bench, slice workload |
| Refresh of 128 states | at most 3,900 cycles | 3,488 | signoff bench, top workload |
| Cells per slice (estimate 26,000, ceiling 52,000) | about 26,000 | 56,964 after synthesis, 62,537 routed | s09 |
| Cells of the top alone (estimate 12,000, ceiling 24,000) | about 12,000 | 19,438 after synthesis, 32,041 routed | t10 |
| SLVT share | at most 28% | slice 17.8% | s09 (flow/common/trim.tcl) |
| Slice utilization, routed | 46% | 46.2% (140 x 168.48 um) | s08 |
| Strip aspect, channels | 6:1, channels at most 10 um | 144.102 x 864.612 um, 6.0:1, channels of 9.936 um | t06 |
| Static IR drop | 1.2% in the slice, 0.8% in the top | slice 0.61%; top 0.337% (VDD), 0.339% (VSS); 0.696% summed | s09, t10 sign-off, check-ir-levels |
| Clock slew at typical | 60 ps (sign-off) | both levels pass; top 25.4 ps | s09, t10 sign-off |
| Slew, every corner | 0.32 ns | slice passes; top 0.329 ns at FF on 16 scan enable pins of one net | s09, t10 sign-off |
| Power at TT, workload | no target | slice 46.0 mW; top 214.5 mW with the slices | s09, t10 sign-off |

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
views keeps the base top's layout; on run t10 it passes 28 checks, frozen,
drc and lvs among them, and stands open on the base top's 16 slew pins
(runs/t10.rst, section 6). The hand-off was collected by the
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

Open, each in `signoff/pending` where a sign-off run shows it (run t10,
the same on revision C):

- the top's slew: 16 scan enable pins of one net, net12045 (96 loads from
  the routed repair's BUFx24), in the ingest FIFO and the history unit,
  0.329 ns at FF in both modes. The routed repair's last route comes
  after its last repair. A trial stage that repaired them on the routed
  database and routed again with the other wires kept made routing
  violations (451 after the detailed router's first pass) and was stopped;
  it is not in the flow (runs/t10.rst, section 5);
- the silent-coefficient miss of the numerics (numerics document, section
  6);
- the top's core clock registers spread over 61.2 ps at SS in the flow's
  extraction of run t10, against the 50 ps aimed at (37.2 ps in run t08);
  no sign-off limit reads it, and the prediction port skew passes
  (34.0 ps, at most 50).

Run t10 (runs/t10.rst) is the first top run whose final layout has no
routing violation (runs.csv: 2 to 54 in runs t02 to t08). Its flow differs from run t06's by a tie cell
for each tie load, BUFx12f repeaters across the slices, M7 obstructed
along the slices' whole west edges and 1.8 um over each slice, a west
channel whose holes open M3 and M5 only within 1 um of a cell, two rounds
of routed repair that compute pin access again after legalization, make
crossing repeaters with a slow load BUFx16f and give the wires across the
slices the route stage's guides in every round. Runs t07 to t09 (their
records in runs/) led there: t07 ran dispatch nets down the west channel
on M3, t08 dropped 6 repeater nets through the slices' obstruction at
their west edges and detoured crossing wires, t09 showed one such net
crossing the west edge on M4 to reach M7. The top's flow has not been
through a release run since: the release run's top (section Sign-off) is
run t06's.
