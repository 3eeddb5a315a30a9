# Etrog-RRB

Etrog-RRB is the read-return bridge of an SSD package bridge die. Eight NAND
die ports return page data, which the block packs into frames of one header
beat and up to 16 payload beats, sequences per port, protects with a CRC-32,
and keeps in a SEC-DED-protected replay ring until the controller
acknowledges it. One 256-bit link carries the frames to the host-link PHY.
It is built in ASAP7 at 1.1 GHz as eight placements of one hardened port
partition (`rrb_port`, five SRAMs each) under a top level (`etrog_rrb`) that
holds the frame arbiter, the output mux, the acknowledge decoder, replay
control, the APB registers and a scripted clock H-tree.

<img src="doc/images/etrog_rrb_routed.png" width="420" alt="etrog_rrb routed: eight rrb_port partitions around the spine, with the notch at the upper right">
<img src="doc/images/rrb_port_routed.png" width="120" alt="rrb_port routed: five SRAMs in two columns and the logic between them">

## Targets and results

The RTL at this commit differs from release 1.1 by the four repairs of
be680d9 (`doc/plan.rst`, RTL freeze). Its layout, run r38, is a `make
signoff` from a fresh clone of d381687. Its partition gives SIGNOFF PASS (29
passed, `record` 17 of 17, setup +14.7 ps at SS, hold +7.6 ps at FF), and
its top was still being built when this was written. Until r38's record is
in `runs/`, the figures below are those of release 1.1's RTL.

The column r36 comes from the clean run r36: `make signoff` from a fresh
clone at 07a1d6d with an empty `build/` folder, in which every step passed,
both levels giving SIGNOFF PASS with `record` against the recorded figures
(`runs/r36_clean_signoff.rst`). Its flow is that of 1f5aaec, and both
levels' databases equal those of the clean run r34 byte for byte, so the
two columns agree. The partition-input slew was read in a session on r34's
final database. In r34 the top's `signoff run` failed `record` only, since
its setup figure had moved 21.5 ps from r31's with the input budgets of
5b4d9be, and a `--record` run on r34's top wrote the figures that r36 was
judged against. The column r25 is release 1.0.

| Target | Limit | r36 (07a1d6d) | r34 (1f5aaec) | r25 (cee3a77) |
|---|---|---|---|---|
| die-port back-pressure, idle link, replay (bench) | 0 / 0 / 12 cycles | 0 / 0 / 12 | 0 / 0 / 12 | 0 / 0 / 12 |
| `rrb_port` sign-off | SIGNOFF PASS | PASS | PASS | PASS |
| `rrb_port` setup at SS / hold at FF | 0 ps | +10.1 / +7.0 ps | +10.1 / +7.0 ps | +13.5 / +8.0 ps |
| `rrb_port` register clock slew at TT | 60 ps | 44.0 ps | 44.0 ps | 41.7 ps |
| `rrb_port` port-register skew at SS | 45.45 ps | 38.2 ps | 38.2 ps | 39.7 ps |
| `rrb_port` static IR drop | 1% | 0.26% | 0.26% | 0.26% |
| `rrb_port` outline (goal) | 11,580 um2 | 11,574 um2 | 11,574 um2 | 11,574 um2 |
| `etrog_rrb` sign-off | SIGNOFF PASS | PASS | **FAIL (record)** | PASS |
| `etrog_rrb` setup at SS / hold at FF | 0 ps | +38.6 / +9.9 ps | +38.6 / +9.9 ps | +20.7 / +9.7 ps |
| `etrog_rrb` slew at partition inputs, SS | 80 ps | 70.2 ps | 70.2 ps | 72.2 ps |
| `etrog_rrb` static IR drop, bumps over the L | 2% | 0.93% | 0.93% | 1.04% |
| `etrog_rrb` outline (goal) | 174,500 um2 | 174,453 um2 | 174,453 um2 | 174,453 um2 |
| power, sustained workload, all levels |  | 223.9 mW | 223.9 mW | 224.2 mW |
| flat setup / hold | 0 ps | +19.4 / +9.7 ps | +19.4 / +9.7 ps | +17.0 / +8.0 ps |
| flat insertion at SS | under 595 ps | 558.0 ps | 558.0 ps | 556.1 ps |
| flat skew SS / FF | under 100 ps | 74.6 / 60.1 ps | 74.6 / 60.1 ps | 77.6 / 62.7 ps |
| tap spread SS / FF | within 20 ps | 5.6 / 5.1 ps | 5.6 / 5.1 ps | 5.6 / 4.6 ps |
| partition budgets in all eight placements | top within its budget | all within (smallest +7.3 ps, `dp` hold, `u_port1`) | all within (smallest +7.3 ps, `dp` hold, `u_port1`) | **1 group over** (`fb` hold, `u_port2`, -2.1 ps) |
| hold-buffer area, partition / top | under 10% | 6.31% / 1.16% | 6.31% / 1.16% | 7.18% / 0.91% |
| SLVT cells, partition / top | under 25% | 1.56% / 3.67% | 1.56% / 3.67% | 2.15% / 0.70% |

Placed cells against the plan (`doc/plan.rst`, section Size):

| Level | Plan | r36 | r34 | r25 |
|---|---|---|---|---|
| `rrb_port`, each | 21,000 | 21,015 | 21,015 | 21,522 |
| `etrog_rrb` own cells | 12,000 (first 16,000) | 12,274 | 12,274 | 12,189 |
| all levels | 180,000 | 180,394 | 180,394 | 184,365 |

Timing, power and drop figures rest on the typical-only SRAM views (derated
by 10% for timing), so they are estimates.

## Release 1.1

Release 1.1 is the design at 6681fb8, tagged `v1.1`. Its flow and RTL are
those of 1f5aaec and 07a1d6d, and the commits between 07a1d6d and the tag
change only the hand-off's SDC step, the records and the documents. What was run
for it, all on the build of r36:

- `make signoff` from a fresh clone of 07a1d6d (both levels synthesis to
  GDS, ECO stages included, both `signoff run`s with `record`, the own
  checks and simulations): every step passed, both levels SIGNOFF PASS
  (`rrb_port` 29 passed, `etrog_rrb` 30 passed)
- `signoff run --release` on `rrb_port` (SIGNOFF PASS, 29 passed) and on
  `etrog_rrb` (SIGNOFF PASS, 30 passed), with `signoff/pending` empty, and a
  `--record` run on the partition, whose figures equal those in
  `runs/signoff.csv`
- `make handoff` at 6681fb8: every view, database and report with its
  manifest and read-back checks passed, the self-contained SDC files one a
  mode and corner (`build/handoff`, commit 6681fb8 and a clean tree in
  `MANIFEST.txt`)
- `make path-classes`, `make budget-table` and the pin orders, whose
  results are in `runs/r36_clean_signoff.rst`, `doc/budgets.rst` and
  `doc/pin_orders.rst`

Release 1.1 is signed off: one clean `make signoff` passed every step, with
SIGNOFF PASS at both levels and every own check passed. Its timing, power
and drop figures rest on the typical-only SRAM views, so they are
estimates, and the open items under Status stand.

## Release 1.0

Release 1.0 is the design at cee3a77, tagged `v1.0`. What was run for it,
all on the build of r25:

- `make signoff` from a fresh clone (both levels synthesis to GDS, ECO
  stages included, both `signoff run`s, the own checks and simulations):
  both levels SIGNOFF PASS (`etrog_rrb`: 30 passed), the scan shift of all five chains at each level, the four-state reset simulation and the floorplan rules passed; `own-checks` failed on the one budget item below, so `make signoff` ended with 9 of 10 steps passed
- `signoff run --release` on `rrb_port` (SIGNOFF PASS, 29 passed) and on
  `etrog_rrb` (SIGNOFF PASS, 30 passed), with `signoff/pending` empty, and a
  separate `--record` run on each level, which wrote `runs/signoff.csv`
- `make handoff`: every view, database and report with its manifest and
  read-back checks passed (`build/handoff`, commit cee3a77 in
  `MANIFEST.txt`)
- `make path-classes`, `make budget-table` and the pin orders, whose
  results are in `runs/r25_clean_signoff.rst`, `doc/budgets.rst` and
  `doc/pin_orders.rst`

The commits after cee3a77 change only the run records, the documents, the
pictures and `runs/signoff.csv`, so the release builds from cee3a77 and from
any later commit alike until a flow or RTL file changes.

The design is not signed off in full at release 1.0. Both levels pass
`signoff`, but the project's flat timing fails one of its 656 budget items:
the frame-bus hold of `u_port2` leaves the top 2.1 ps less than its 20 ps
hold budget, while the flat path keeps 40.7 ps of hold slack.

## After release 1.0

These commits change the flow, the constraints and the hand-off, so a
release built from them needs a new clean run:

- 2547d18: the frame bus is held 30 ps past the partition's mean clock
  (`doc/budgets.rst`, section Hold). The FF sessions of the flat timing, run
  again on r25's databases against it, pass every budget item (0 FAIL in
  func and shift; the top's margin at `u_port2` is +7.9 ps), and the
  partition's `signoff run` on r25's database with the new constraints gives
  SIGNOFF PASS (29 passed, r25's figures). The partition's
  clock stage now estimates the port-register skew on its new tree and stops
  the build above 40 ps (r25's tree: 33.9 ps, the database unchanged by the
  check; r23's repaired tree read 43.0 ps and signed off at 55.6 ps). Its
  bad input, a limit of 10 ps, stopped the stage without writing `cts.odb`
  (the command of `make rrb_port-bad-port-skew`, run by hand on a copy of
  r25's placement; the target itself has not been run).
- b774290: the hand-off's SDC sessions read the kit's sequential Liberty
  with unconditional clock-gate arcs and fail on any unclocked flop. The
  partition's `shift` mode then reads +8.05 ps of hold at FF over 11,000
  endpoints, as `signoff` does (+8.0 ps), where it read -7.5 ps on 2,096
  (`doc/integration.rst`).

Run r26, `make signoff` from a fresh clone of 2547d18 with an empty build
folder, built the partition equal to r25's (final DEF and the three timing
views byte for byte) and was stopped before the top, which could not be
built and signed off in the time left (`runs/r26_clean_signoff.rst`).

Run r27, `make signoff` from a fresh clone of 4c74a4a with an empty build
folder, built both levels, and both give SIGNOFF PASS (`rrb_port` 29
passed, also with `--release`; `etrog_rrb` 30 passed). The frame-bus hold of
`u_port2` now leaves the top 18.0 ps of its budget. The own checks fail on
one other group, the status pulses of `u_port5`, where the top takes 3.9 ps
more than the 665 ps that their budget gives it while the flat path keeps
77.7 ps of slack, so `make signoff` is not a whole pass. r27's partition
differs from r25's from detailed placement on, because the placer's
mirroring step broke one tie the other way, and repeats r22's figures. A
trial top after r22 missed the same budget by the same 3.9 ps
(`runs/r27_clean_signoff.rst`).

Later commits change the flow again, so r27's figures stand for 4c74a4a
only:

- af58f83: the partition's place and clock-repair stages mirror cells in a
  single-threaded session of their own (`flow/common/mirror.tcl`), where the
  tie order repeats: three place stages and three clock-repair stages side
  by side each gave r27's database byte for byte. Taking the step out
  instead (trial r29) raised the port-register skew estimate to 40.7 ps, over
  the clock stage's stop (`runs/r29_no_mirroring_trial.rst`).
- af58f83: the top's repair stages read budget views of the partition, in
  which each output arc is at least as slow at SS, and as fast at FF, as its
  budget allows, so that the top repairs its own share of every boundary
  path (`doc/budgets.rst`, section Budget views for the top's repair).
- 67aab9e: the partition's detailed routing and ECO run on twelve threads,
  the top's routing and ECO on eight (four and eight before), to shorten
  `make signoff`; their results differ from r27's from those stages on.

- e670cc7: each thread count and the budget views' setting follow the
  recipe's own target. In 67aab9e they were target-specific variables, which
  make passes to every stage that a target needs, so r31 ran every
  partition stage on twelve threads and every top stage up to the ECO on
  eight with the budget views.
- bcc237c: `make signoff` runs the partition's `signoff run` beside the
  top's build, and the top's `signoff run` beside the own checks and
  simulations. This was tried only on a stand-in make that sleeps and fails
  on chosen steps, not yet in a build.

Run r31, `make signoff` from a fresh clone of 67aab9e, built the partition
equal to r27's byte for byte (SIGNOFF PASS, also with `--release`) and the
top on budget views in 84 minutes. Every output group now holds its budget
(the status pulses of `u_port5` leave the top 55.9 ps), but the own checks
fail on the configuration inputs of `u_port5`, where the top takes 13.5 ps
more than their budget while the flat path keeps 41.2 ps of slack
(`runs/r31_clean_signoff.rst`). Both levels give SIGNOFF PASS in r31's
`make signoff` (`rrb_port` 29 passed, `etrog_rrb` 30 passed, with record
checks against r27's figures), and a `--record` run wrote the top's new
figures (setup +17.1 ps, hold +9.9 ps) to `runs/signoff.csv`. `make
signoff` ended after 366 minutes with 9 of 10 steps passed: every
simulation and floorplan check passed, and the own checks failed only on
that input budget. The trials r30 (the top on
budget views, `runs/r30_top_budget_views_trial.rst`) and r32 (input budgets
as well, not adopted, `runs/r32_input_budgets_trial.rst`) were built on
r27's partition. The table above keeps r27's figures until a clean run
passes every step.

Commits after r31 that change the top's flow:

- 5b4d9be: the top's repair stages assign each partition input's setup at
  SS at its budget, with hold on the model (trial r33;
  `doc/budgets.rst`, section Input budgets at the top).
- 5b4d9be: the ECO estimates the nets that it changes. With only the
  extraction loaded, every net that a repair made or changed had no wire
  (EST-0027), so in r33 the design repair drove the 65 um replay net of
  `u_port5` from a BUFx2 that it took for a 1.5 fF load. `eco_round
  -extraction` now estimates every wire from the placement and reads the
  extraction over the estimates; each repair stops if it reports EST-0027,
  design repair is followed by setup repair when it takes setup below the
  margin, and `make rrb_port-bad-eco` (in `make check`) shows those guards
  stopping on bad inputs.
- 1f5aaec: the ECO's input-slew step times the design before it reads pin
  slews. It had read the slews from before the design repair, so it put a
  buffer beside `u_port5/rp_seq[2]` at 68.0 ps, where the repair had
  already brought the pin to 51.3 ps.

Run r34, `make signoff` from a fresh clone of 1f5aaec, ended after 279
minutes with 9 of 10 steps passed. The partition equals r27's byte for
byte and gives SIGNOFF PASS (also with `--release`); the top was built in
79 minutes, and its databases equal those of the trial r35. The own checks
pass whole: every boundary group of every placement is within its budget.
The top's `signoff run` passed every check but `record`, since its setup
figure moved from r31's +17.1 ps to +38.6 ps with the input budgets
(`runs/r34_clean_signoff.rst`).

Run r36, `make signoff` from a fresh clone of 07a1d6d, whose flow is
1f5aaec's, ended after 250 minutes with every step passed: both levels
SIGNOFF PASS, the top's `record` now against r34's recorded figures, and
the own checks, simulations and floorplan checks passed. Both levels equal
r34's byte for byte. `signoff run --release` then gave SIGNOFF PASS on both
levels (29 and 30 passed), and a `--record` run on the partition left
`runs/signoff.csv` as it was (`runs/r36_clean_signoff.rst`).

Commits after 07a1d6d change only the hand-off, the records and the
documents, so r36's build stands for them:

- bd3659d: the hand-off writes a self-contained SDC for each mode and
  corner, resolved and read back in sessions that load that corner alone.
  With SS and FF loaded together, the port delays took one reference pin
  for both corners, and r34's partition read +8.99 ps of hold at FF from
  the hand-off's file, where `signoff`, which times one corner at a time,
  reads +7.0 ps. Each new file reads back to `signoff`'s figure at its
  corner within 0.001 ps on r34's databases, and the bad-input test now
  also reads an SS file at FF and fails.
- 860b4c4: the trial r37 lowered the ECO's input-slew limit to 70 ps on
  r34's routed top, to see the step act (`runs/r37_eco_input_slew_trial.rst`).

## Status

The RTL was frozen at 09be81d and changed after the freeze by 45bea69 and
be680d9, each for a reason listed in `doc/plan.rst`, section RTL freeze.

Closed:
- specification, budgets, floorplans, review table, protocol models, RTL,
  bench, coverage and mutants on both levels, in CI
- one clean `make signoff` in which every step passed (r36, 07a1d6d):
  both levels built from the committed files to GDS, ECO stages included,
  both SIGNOFF PASS with `record` against the recorded figures, the own
  checks whole, the scan shift, four-state reset and floorplan checks
- both levels signed off by `signoff` in earlier clean runs too (r31,
  67aab9e; r27, 4c74a4a; r25, cee3a77), with `--release` on the partition
  in r36, r31 and r27 and on both levels in r25, figures recorded
- flat timing: every slack, clock, tap and path-class target met in r27,
  r31, r34 and r36, and in r34 and r36 every boundary group within its
  budget in every placement, both modes and both corners
- the ECO stage shared by both levels, shown inserting 283 hold buffers into
  a routed partition with a clean route (r17), and 17 input-slew buffers
  into a routed top, all routed clean, with a lowered limit (trial r37),
  and repairing both levels in every clean run (r36: 42 hold buffers at the
  partition, 19 cells at the top)
- repeatable builds: mirroring runs in a session of its own (af58f83);
  r31's partition equals r27's byte for byte from placement to the final
  DEF and models, and r36's two levels equal r34's
- hand-off: both levels' GDS, databases, netlists and SPEF, the
  partition's LEF and Liberty, the top's LEF abstract of the L and Liberty
  at three corners, a self-contained SDC for each mode and corner, each
  read back in a session of its corner alone (setup, hold and endpoint
  counts, failing on the kit's own clock-gate Liberty), the clock report,
  flat timing reports, pin orders and the integration guide, whose figures
  come from r34 and r36

Open (listed here, since `signoff/pending` holds only items of `signoff`):
- the ECO's input-slew step reads the nets that its design repair changes
  on placement estimates. In the trial r37, with its limit lowered to 70
  ps, it buffered 17 partition inputs, which then read 16 ps after
  routing, and its readings of 16 of them agreed with the final extraction
  within 1.0 ps. Two read about 20 ps off: `u_port5/scan_in[1]` (60.5 ps in
  the step, 40.8 ps routed) and `u_port5/rp_seq[2]` (at most 56 ps in the
  step, 70.0 ps routed), so the flow's limit of 80 ps acts above 64 ps and
  can let such a pin reach about 84 ps. At 80 ps it added no buffer in r34
  and r36. The partition's ECO still reads the extraction alone, which its
  hold repair, the only repair it has run, does not need: a session
  repeating that repair on r27's routed partition reported no EST-0027 and
  gave the nets of its 42 new buffers their wire capacitance.
- the top's margins that r27 left small: slew at the partition inputs
  79.5 ps against 80 ps (`u_port5/rp_seq[1]`), and flat skew 96.1 ps at SS
  against 100 ps. r34 and r36 read 70.2 ps (`u_port5/rp_seq[2]`) and 74.6 ps, but
  nothing in the flow holds these margins from one build to the next.
- `rrb_port` port-register skew margin: 38.2 ps against 45.45 ps in r27
  and r22, 39.7 ps in r25, 55.6 ps in r23 and 46.5 ps in r19, so the margin changes
  from one build to the next. The latest port registers hang on the far
  leaves of the tree, and most port registers arrive after the mean of all
  registers. The clock stage now stops a build whose estimate on the new
  tree is over 40 ps, but nothing in the flow repairs the skew, and routing
  can still add 4 to 13 ps to the estimate (r25, r23). The trial r28 moved
  port registers onto leaves nearer the mean, and lowered the skew but
  failed setup and routing, so it is kept as a patch in `runs/patches`.
- the ECO's detailed route can stop on a pin without an access point
  (DRT-1231) on a net it did not touch; the stage then reroutes that net, up
  to five passes of 15 to 30 minutes each (one reroute in the partitions
  of r25, r27, r34 and r36). The router's own report on such a database lists spacing markers
  that sign-off's routing and DRC checks do not find (r17).
- the top's corner list (`ETROG_RRB_CORNERS = SS FF` from the clock tree
  on) is a target-specific variable as well, so in every build of the whole
  top its stages from the floorplan on read FF too, where
  `flow/etrog_rrb/setup.tcl` says SS alone up to placement (seen in r31's
  floorplan log). It has not been changed, since every clean run since r23
  was built so.

Known weaknesses, found by the mutant runs, probes or reasoning, and listed
rather than tested away: no legal input reaches a lane-0 syndrome compare for
data bit 34, a word of the holding stage that is always zero when held, an
APB state entered only in the access phase, the reset value of `fb_data`
(masked at the link mux), two clock-gate enables in reset (power only), and
a rewind count read only as non-zero in the one cycle it differs. The
protocol models leave out what `doc/protocol_models.rst` lists. The budget
check splits each path at the partition pin, and on-chip variation of the
H-tree makes that split uncertain by about 15 ps.

## Use

Tools (installed on the build machine, not in this repository): `signoff`
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, rumur (`make model` only), Python 3 with pytest, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the reference-model tests, `signoff run --only
lock,design,bench,mutants` on both levels, the partition flow through
placement with its gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), `signoff run --early` on both
levels, and the floorplan and scan rules.

Other targets: `make rrb_port-place`, `make etrog_rrb-place`,
`make rrb_port-final`, `make etrog_rrb-final` (each level to GDS),
`make rrb_port-image` and `make etrog_rrb-image` (the routed pictures above),
`make own-checks` (flat timing and cell shares), `make model`,
`make checks` (floorplan, scan shift and four-state reset simulations),
`make check-bad-inputs` (each own check failing on its bad input), and
`make rrb_port-bad-port-skew` (the clock stage's skew stop on a limit of
10 ps).

`make signoff` builds both levels to GDS, runs `signoff run` on `rrb_port`
and then `etrog_rrb`, followed by the own checks and simulations, and ends
with a table of every step (pass, open or fail). Both levels end their flow
with the same ECO stage (`flow/common/eco.tcl`): it times the routed
database on its own extraction, copies it when nothing is to fix, and
otherwise repairs slew, setup and hold by resizing and inserting buffers,
legalizes only the new cells and reroutes the nets that changed
(`runs/r17_eco_trial.rst`).

`make handoff` writes `build/handoff` for chip integration: both levels'
GDS, databases, netlists and SPEF, the partition's LEF and Liberty, the
top's DEF, its LEF abstract of the L and its Liberty models at SS, TT and
FF, the SDC files and one self-contained SDC for each level, mode and
corner, the pin lists, the clock report and the flat timing reports, with a
manifest of checksums and the commit. Each view is read back. Each
self-contained SDC is resolved and read back in sessions that load its
corner alone, and must give the same worst slack and violating and timed
endpoint counts, for setup at SS, setup and hold at TT and hold at FF. The
abstract must match the DEF's pins and the bumps, and each model must carry
every timed port. `make handoff-bad-inputs` shows each of these
checks failing on bad inputs. `doc/integration.rst` is the integrator's
guide, and `doc/pin_orders.rst` gives the pin order of every interface.

`make clock-report` writes the clock report of the top (H-tree branches,
the nine tap arrivals at SS and FF, the top's own trees), `make
path-classes` the worst path of each class for each level alone, and `make
budget-table` the per-placement budget tables of `doc/budgets.rst` from the
flat timing. If you reuse a `build/` folder in a new checkout, run `make
restamp` first, so that make redoes only the stages whose inputs changed in
a later commit.

The figures in this file come from the clean run r36 at 07a1d6d, and the
comparison columns from r34 (1f5aaec) and r25 (cee3a77); the records are in
`runs/`.
