# Aldergrove-RLS

Aldergrove-RLS is the recursive-least-squares channel predictor of a massive-MIMO
baseband SoC, one per 100 MHz carrier. It keeps 128 prediction states, each
predicting four beam-domain channel coefficients one SRS period ahead from the
last two samples. SRS estimates and configuration packets arrive on a 128-bit
AXI4-Stream at 800 MHz, and predictions leave on a second 128-bit stream at the
1.0 GHz core clock. The top level `rls_top` holds the ingest, history,
dispatcher, return chain and output unit with three 64x256 SRAMs, and four
hardened `rls_slice` instances of 32 states each, with three 256x128 SRAMs and
two complex multiply-accumulate lanes per slice. Each slice holds P of every
state in factored form, P = U D U^H, and updates it in a frame of 107 cycles.
The process is ASAP7.

![Routed slice, run s10](runs/s10_final.png)

The routed top of run t13 is in `runs/t13_final.png` (a 144 x 865 um strip); earlier tops are in `runs/t11_final.png` and `runs/g02_top_final.png`.

Release 1.0 has not been made. Where each level stands, newest first:

- The slice's update arithmetic is now the factored update (numerics
  document, sections 3 and 6; slice schedule document): the reference model,
  the slice RTL of the base and of revisions B and C, the ECO patches and the
  documents were changed together. The U' pass and the D' writes run in
  the first half of the frame, and every register entry of the update
  engine has a clock gate of its own. The slice and top testbenches pass at
  every level and revision, bit for bit, and the top's tracking runs of
  lambda 16384 and 27853, 31 dB SNR, 300 zero samples, a silent
  coefficient and a case inside the range meet the limits of numerics
  section 6. No layout run of this
  RTL exists. Its slice synthesizes to 123,689 cells, against the
  specification's ceiling of 52,000 and the sign-off command's size bar of
  78,000, and the engine's value registers and their selects take most of
  the increase (runs/engine_area.rst). The slice outline was grown to 192 x 234.9 um so
  that the flow's checks through placement run; the top's floorplan has not
  been changed for it. Every run below is of the RTL before this change
  (commit 2a63c7b).

- Run t13 (runs/t13.rst): run t12's routed top of the ingest reset mends,
  on run s10's slice, through the new slew patch stage (one driver made
  SLVT, no wire changed), the final stage and the views. At the release
  bars the top is SIGNOFF PASS with 30 checks (setup +58.0 ps, hold +11.1
  ps, worst slew 0.3184 ns at SS against 0.32, IR drop 0.338%, 214.5 mW),
  and the top on revision C's slice is SIGNOFF PASS with 31 checks. The
  slice and revisions B and C are SIGNOFF PASS at the release bars on run
  s10 (29, 30 and 30 checks; setup +6.0, +4.2 and +5.3 ps; hold +5.1, +3.3
  and +1.2 ps; utilization 46.2%). The own checks pass on t13's top (flat
  timing of both levels setup +6.3 ps, hold +5.0 ps; boundary skew 41.8
  ps; summed IR drop 0.665% and 0.702%), as do its scan shift and SLVT
  share, and the hand-off was collected. Every level and revision
  of the layout pass is thus signed off, in one clone and build folder;
  no release run from an empty folder has been made of it (section Status).
- Runs s10 and t12 (runs/s10.rst, runs/t12.rst), from an empty build
  folder on a machine with no earlier build: the slice and both revisions
  as above; the top of the ingest reset mends was built to GDS on that
  slice and was SIGNOFF FAIL at the release bars on one slew pin
  (zone_repeater_905/A, 0.3226 ns at SS), which run t13 mends, and on the
  record check, which the RTL change had moved and a `--record` run
  renewed;
- The top's RTL changed after the runs below, for two ingest reset races
  (runs/freeze.rst, section 3): the ingest FIFO decides each write from
  flops only, and `srs_tready`, `pred_tvalid` and `pred_tlast` come from
  flops only, with core_rst_n crossing through two-flop synchronizers. The
  tops of runs g02, v05 and v04 are of the earlier RTL. The slice's RTL is
  unchanged.
- Run g02 (runs/g02.rst): the top of the flow of commit dca5d40 (the
  current flow but for the slew patch stage),
  built in a scratch clone on run v04's routed slice views, from global
  placement through the route stage (0 violations), the routed repair
  (0 DRC, no slew pin within its 20% margin) and the final stage. It is
  SIGNOFF PASS at the release bars with 30 checks (`--release`, on v04's
  slice run): setup +25.9 ps, hold +17.5 ps, 0 shorts, 0 DRC, worst slew
  0.285 ns at SS against 0.32 (v04: 0.3356). The own checks pass on it
  (flat timing setup +8.1 ps, hold +8.3 ps; boundary skew 46.9 ps; summed
  IR 0.660% and 0.698%), and so does the top's scan shift. Its sign-off
  on revision C's views was ended by the OOM killer after 18 checks and
  not run again. g02 is a scratch-clone build on v04's slice views, not a
  release run;
- Run v05 (runs/v05.rst), the release run `make -k -j 3 signoff
  SIGNOFF_ARGS="--release -j 4"` from a clean clone of commit 33bad63
  with an empty build folder, had not ended when this was written. The
  slice is SIGNOFF PASS at the release bars (29 checks, setup +8.1 ps,
  hold +8.4 ps), and every slice database and view but the GDS has run
  v04's sha256, as have revision B's ECO and final databases (SIGNOFF
  PASS, 30 checks); the top's stages up to its clock tree have g02's. Its
  route stage, with a one-site step in the moves off the M7 straps, ran
  one wire 208 um over its half perimeter, and the top's sign-off run
  failed electrical on that wire's load (pin_buffer_39/A, 0.3744 ns at
  SS); commit dca5d40 took that step out.
- Run v04 (runs/v04.rst), the same command on commit cfc2575: SIGNOFF PASS
  for the slice and its revisions B and C at the release bars (29, 30 and
  30 checks; setup +8.1, +7.0 and +5.7 ps; hold +8.4, +4.5 and +3.3 ps).
  SIGNOFF FAIL for the top and the top on revision C on 7 shorts of one
  wire (CUGR guided it inside slice_2; mended in the route stage by commit
  693e703, run g01) and on slew at 2 pins (0.3356 and 0.3206 ns against
  0.32; their causes, a wire end under an M7 strap pair and a launch
  repeater 80 um from its load, are what commits 33bad63 and dca5d40
  change, run g02).
- The working checkout's levels were built on older flows and are
  SIGNOFF PASS there: the slice and revisions B and C (runs s09, e03 and
  e04), the top and the top on revision C (run t11, commit fcb2a86 and
  earlier).

The RTL is frozen (`runs/freeze.rst`), and the top's ingest and output
files were changed once since, with their reason in that record. With the
scan chains restitched in clock-leaf order the slice's cell area fell, and
its outline is now 140 x 168.48 um, which gives 46.2% routed utilization
against the 46% target (runs s08, s09 and s10). The strip is 144.102 x 864.612 um.

## Targets and measured results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/*.rst`. The SRAM figures rest on the typical-only
fakeram views, so every figure that involves an SRAM is an estimate. The
figures of runs s10, t02, t11 and t13 (timing, hold, slew, IR drop, power,
utilization, SLVT share, channels) are of the layout of the RTL before the
factored update; the RTL now in the tree has no layout yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | slice WNS +6.0 ps; top WNS +58.0 ps; flat timing of both levels +6.3 ps | s10 sign-off, t13 sign-off and flat timing |
| Hold, every mode and corner | no violation | slice +5.1 ps; top +11.1 ps; flat timing of both levels +5.0 ps at FF | s10 sign-off, t13 sign-off and flat timing |
| SRS ingest clock | 1.25 ns | top WNS +430 ps at SS | t02 sign-off |
| Update cycles per slice | at most 120 | 107 | slice testbench, workload run (`FIGURE update_cycles 107`) |
| Refresh of 128 states | at most 3,900 cycles | 3,424 | top testbench, workload run (`FIGURE refresh_cycles 3424`) |
| Cells per slice (estimate 26,000, ceiling 52,000) | about 26,000 | 123,689 after synthesis, missed (the RTL before the factored update: 56,964, run s10) | runs/engine_area.rst |
| Cells of the top alone (estimate 12,000, ceiling 24,000) | about 12,000 | 19,408 after synthesis, 32,519 routed | t12, t13 |
| SLVT share | at most 28% | slice 17.5%; top with its slices 17.9% | s10, t13 (checks/vt_share.py) |
| Slice utilization, routed | 46% +- 2 | 46.2% (140 x 168.48 um; 45.7% at the route stage) | s08, s10 |
| Slice utilization, placed (derived from the routed target) | 43.0% +- 1.9 | 42.7% at global placement, 43.0% at placement | s10 |
| Predictions against floating-point RLS | within 16 LSB rms, 256 LSB peak, 0.1 dB excess error | met in every tracking case (lambda 16384 and 27853, 31 dB SNR, after 300 zero samples, within 3 dB with a silent coefficient) and over the range of numerics section 6 | model tests, `make ci-top-tracking`, `model/factored_study.py` |
| Strip aspect, channels | 6:1, channels at most 10 um | 144.102 x 864.612 um, 6.0:1, channels of 9.936 um | t11, t13 (check-channels) |
| Static IR drop | 1.2% in the slice, 0.8% in the top | slice 0.62%; top 0.337% (VDD), 0.338% (VSS); 0.665% (VDD) and 0.702% (VSS) summed | s10, t13 sign-off, check-ir-levels |
| Clock slew at typical | 60 ps (sign-off) | both levels pass; top 34.0 ps | s10, t13 sign-off |
| Slew, every corner | 0.32 ns | both levels pass; top 0.3184 ns at worst (zone_repeater_905/A, a repeater across a slice, at SS, after the slew patch stage) | s10, t13 sign-off |
| Power at TT, workload | no target | slice 46.0 mW; top 214.5 mW with the slices | s10, t13 sign-off |

## Test command

    make test

It runs the reference model's tests, the frame table and its checker, the
engine's control table against its generator, the benches of the update
engine and of its arithmetic units, the four-state
reset run, the reset-path check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice through global
placement with its constraint, supply and floorplan checks (utilization held
to its placement figure among them), and `signoff run --early` at both
levels. `.ci/run` installs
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
| `rtl/` | SystemVerilog of both levels, SRAM and clock-gate wrappers, `rtl/models/` behavioural SRAM models; the slice's update engine (`rls_factored_engine`, its generated control table `rls_factored_table_pkg`) and arithmetic units (`rls_update_lane`, `rls_recip_pipeline`, `rls_cfloat_*`, `rls_scalar_unit`) |
| `tb/` | slice and top testbenches, unit benches |
| `model/` | bit-exact reference model, case generator, model tests, study of a factored update (`rls_factored.py`, `factored_study.py`) and its frame table (`factored_schedule.py`) |
| `tests/cases/` | generated test vectors (by `model/gen_cases.py` and the unit generators `model/gen_*_cases.py`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `eco/` | RTL patches of the two functional ECOs, applied to a copy of the RTL |
| `flow/` | make fragments and the Tcl flow library, per block setup, floorplan, grid, scan and clock scripts |
| `checks/` | the project's own checks: scan shift simulation, four-state run, reset paths, SLVT share, flat timing and boundary skew, channels and aspect, summed IR drop, `checks/formal/` proof of the history forward select |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, numerics, slice schedule, verification, design review, integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Sign-off

`make -j 3 signoff` builds the slice to GDS and its views, then the ECO
revisions B and C of the slice from its routed database (`flow/revisions.mk`)
beside the top on the slice's views, then the top's GDS once more with
revision C's slice (`flow/rls_top_c.mk`). The top's last layout stages are
the routed repair, the slew patch (`flow/rls_top/patch.tcl`: a load pin
still over the slew limit gets an SLVT driver of the same footprint, with
no new wire, and the stage fails if that does not meet the limit) and the
final stage. Each `signoff run` starts as soon as the layout that it
reads is built, at every level and revision, with the scan shift simulation
of every routed slice and of the top, the SLVT share, the four-state reset
run, and the project's own checks across the levels (flat timing, boundary
clock skew, channels and aspect, summed IR drop, the history unit's
forwarding proof), and the floorplan check of the routed slice and of
revisions B and C, which holds their utilization to 46 +- 2%. Every step
runs, and the target fails at the end if any failed. `make handoff` collects, for the base and for revision C, each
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
record says when and what). The top's flow has changed since (runs t07 to
t11).

The release run v03 (runs/v03.rst) was the same command from a clean clone
of commit 031575e, beside the working checkout, so that the lock check
applied. It was stopped after 3 h 13 min, once the slice's sign-off had
failed: SIGNOFF FAIL rls_slice on setup (-1.4 ps at SS, one endpoint), with
lock and record passing. The scan shift, SLVT share and four-state steps
passed, and revision B and the top had not ended. The record gives the
cause (section 3), the repeat tests (section 4) and the two changes that
followed (section 5).

## ECO revisions

The slice's two functional ECOs are RTL patches in `eco/` applied to a copy
of the frozen RTL (`make eco-rtl-b eco-rtl-c`) and layout stages on the
routed database of the revision before (`make eco-layout-b eco-layout-c`,
specification, section 11). Both were built again on the signed-off slice
of run s09. Revision B (update skip, run e03) added 281 cells and removed 8;
revision C (saturation flag, run e04) added 80 cells and 4 registers to
revision B and removed 2. Each stage routes every signal net again, and the
threshold swaps that follow resized 31 and 28 cells; no cell moved, against
the goal of at most 1% (625 cells), which the sign-off configurations split
into at most 125 moved and 500 resized cells. Both revisions are SIGNOFF PASS with 30
checks, frozen, equivalence with their patched RTL and the goals among them
(setup +4.0 and +0.8 ps, hold +9.3 and +5.4 ps, runs e03 and e04; on run
s10 +4.2 and +5.3 ps, hold +3.3 and +1.2 ps). The top on revision C's
views keeps the base top's layout; on run t13 it is SIGNOFF PASS at the
release bars with 31 checks, frozen (against the base top), drc and lvs
among them (runs/t13.rst, section 4). The hand-off of runs s10 and t13
was collected by `make handoff-final` in the run's clone (64 files and
their manifest); release 1.0 has not been made.

## Status

The items below that name a layout run are of the RTL before the factored
update (commit 2a63c7b).

Closed: specification and review table, bit-exact model, full RTL of both
levels (frozen), both testbenches, coverage and mutant checks at both levels
in CI, constraints by level and mode, scan at both levels, the slice to GDS
and SIGNOFF PASS (runs s09 and v02), the ECO patches with their model rules,
cases and bench runs at both levels, revisions B and C of the slice to GDS
and SIGNOFF PASS (runs e03, e04 and v02), the build of every level from an
empty folder on the flow of run t06 (run v02).

Closed as well, for the layout pass of the ingest reset mends: the slice
and revisions B and C SIGNOFF PASS at the release bars (run s10), the top
and the top on revision C's views SIGNOFF PASS at the release bars (run
t13, on run t12's routed database with the slew patch stage), built in one
clone from an empty build folder but for the patch stage and the stages
after it (runs/t13.rst, section 1).

Open:

- release 1.0: the release run, `make -k -j 3 signoff SIGNOFF_ARGS="--release
  -j 4"` from a clean checkout with an empty build folder, ending with every
  level and revision SIGNOFF PASS. Run v04 (commit cfc2575) failed the top
  on 7 shorts and 2 slew pins; run v05 (commit 33bad63) had not ended when
  this was written, and its route stage ran one wire across the slices 208
  um over its half perimeter. The current flow, with the slew patch stage,
  has not been through a release run from an empty build folder: runs s10,
  t12 and t13 took the levels there in one clone, with the patch stage
  added after t12's routed repair. The patch stage mends a slew pin only
  by a flavour swap of its driver, and fails where that is not enough;
- the wire of zone_repeater_904_net runs on M7 21.8 um east of both of
  its repeaters, with 21.8 um of M4 at its load (runs/t13.rst, section 2),
  so its load reads 0.3184 ns at SS after the patch, 1.6 ps under the
  limit; why the detailed router took that track was not read;
- the global router's routes of the wires beside the west channel depend on
  the whole set of placement moves: zone_repeater_497_net ran 9 um over its
  half perimeter in run g02 and 208 um over in run v05 after other moves
  (runs/g02.rst, section 5). No stage of the flow catches such a detour
  yet; the route stage only counts them (figure detours);
- not tested for repeats: revision C's ECO stage, and the top's route
  stage on the current flow and routed repair (runs/v03.rst, section 4,
  runs/v05.rst, section 2, and runs/t13.rst, section 7, give those that
  were: the slice's stages through its final database, revision B's ECO
  stage, the top's stages through its clock tree, and the top's patch and
  final stages from one routed repair database);
- the cell budget and layout of the slice on the factored update: it
  synthesizes to 123,689 cells against the ceiling of 52,000 and the
  sign-off size bar of 78,000 (runs/engine_area.rst), so no level can be
  SIGNOFF PASS on it as it stands. The arithmetic units, the configuration
  bank, the queue and the sequencer take 62,737 of them, which leaves about
  15,300 cells under the bar for the engine's value registers (17,216 now),
  selects and control. The record concludes that the numerics of the
  update must hold fewer or narrower values to fit. Neither level has been
  laid out on it, and the top's floorplan still assumes the 140 x 168.48
  um slice;
- the operating range of the factored update (numerics document, section
  6): with coefficient amplitudes of 0.75 to 0.9 of full scale it misses at
  lambda 16384 and 32768 (up to 36.1 LSB rms), where W's 16-bit parts set
  the limit, and above lambda 32700 long runs drift past 16 LSB rms (up to
  37.0 LSB rms after 8,000 SAMPLEs at 32768, excess error below 0.04 dB),
  so lambda 32701 to 32768 is covered only over the first 900 SAMPLEs after
  a reset or RESET_MATRIX (`model/factored_study.py --limits`). A held-form
  probe with U in 16-bit parts and W in 30-bit parts, in the room that U's
  low halves take now, met every limit case and every held case
  (runs/model_factored_update.rst, section 6). Probes of the bit-exact
  update (same record, section 7) show that U needs at least 18 bits, that
  W in 24-bit parts takes the long run at lambda 32768 from 37.0 to 13.4
  LSB rms, and that no storage width mends A 0.75 at lambda 16384 (16.6 to
  19.2 LSB rms), which the 16-bit mantissas of the update's vectors set.
  Neither the bit-exact update nor the RTL has been changed;
- a reset race found by reasoning and mended without a test of its own:
  the srs reset cleared the ingest's discard flag, which an early clear
  could let pass a discarded beat into the FIFO; the reset-path check does
  not look at flops that the reset does reset;
- the top's core clock registers spread over 77.8 ps at SS in the flow's
  extraction of run t11, against the 50 ps aimed at (61.2 ps in t10, 37.2
  ps in t08): the routed repair's last clock delays came out 13 to 14 ps
  past their aim on the branches north of the core_clk port, and 5 delays
  are still due after its last round. Run v04's routed repair left 43.5 ps, on a top that
  failed sign-off on other items (runs/v04.rst). No sign-off limit reads it; the
  prediction port skew (39.0 ps, at most 50) and the boundary skew of
  flat timing (43.6 ps, at most 50) pass;
- hold margins are thin: +5.0 ps at FF in flat timing of both levels and
  +11.1 ps in the top's sign-off on run t13, +1.2 ps in revision C's
  sign-off on run s10.

Run t11 (runs/t11.rst) differs from run t10 only in its routed repair,
which now splits every net of more than 32 loads: in t10 the repair had
chained the scan enable broadcast through buffers of up to 99 loads, and
the one of 95 loads left 16 pins at 0.329 ns after the last route.
Run t10 (runs/t10.rst) was the first top run whose final layout had no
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
crossing the west edge on M4 to reach M7. The top's flow has been
through release runs v04 and v05 since (runs/v04.rst, runs/v05.rst).
