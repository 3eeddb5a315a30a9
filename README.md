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

The figures come from run r39: `make signoff` from a fresh clone of
e5e6336 with an empty `build/` folder, judged against the figures in
`runs/signoff.csv` (`runs/r39_clean_signoff.rst`). Every step passed, and
both levels gave SIGNOFF PASS. The partition-input slew was read in a
session on the run's final database.

| Target | Limit | r39 (e5e6336) |
|---|---|---|
| die-port back-pressure, idle link, replay (bench) | 0 / 0 / 12 cycles | 0 / 0 / 12 |
| `rrb_port` sign-off | SIGNOFF PASS | PASS (29 passed, `record` 17 of 17) |
| `rrb_port` setup at SS / hold at FF | 0 ps | +14.7 / +7.6 ps |
| `rrb_port` register clock slew at TT | 60 ps | 58.9 ps |
| `rrb_port` port-register skew at SS | 45.45 ps | 38.1 ps |
| `rrb_port` static IR drop | 1% | 0.42% (VSS; VDD 0.26%) |
| `rrb_port` outline (goal) | 11,580 um2 | 11,574 um2 |
| `etrog_rrb` sign-off | SIGNOFF PASS | PASS (30 passed, `record` 18 of 18) |
| `etrog_rrb` setup at SS / hold at FF | 0 ps | +22.9 / +10.8 ps |
| `etrog_rrb` slew at partition inputs, SS | 80 ps | 62.7 ps |
| `etrog_rrb` static IR drop, bumps over the L | 2% | 0.94% (VDD; VSS 0.90%) |
| `etrog_rrb` outline (goal) | 174,500 um2 | 174,453 um2 |
| power, sustained workload, all levels |  | 223.2 mW |
| flat setup / hold | 0 ps | +21.1 / +0.8 ps |
| flat insertion at SS | under 595 ps | 554.3 ps |
| flat skew SS / FF | under 100 ps | 67.6 / 52.8 ps |
| tap spread SS / FF | within 20 ps | 3.4 / 2.8 ps |
| partition budgets in all eight placements | top within its budget | all within (smallest +5.6 ps, `dp` setup, `u_port4`) |
| hold-buffer area, partition / top | under 10% | 6.30% / 2.05% |
| SLVT cells, partition / top | under 25% | 1.81% / 3.88% |

The partition's hold-buffer share counts the buffers of `repair_timing
-hold` and the 421 that its global route puts ahead of SRAM inputs.

Placed cells against the plan (`doc/plan.rst`, section Size):

| Level | Plan | r39 |
|---|---|---|
| `rrb_port`, each | 21,000 | 20,534 |
| `etrog_rrb` own cells | 12,000 (first 16,000) | 12,577 |
| all levels | 180,000 | 176,849 |

Timing, power and drop figures rest on the typical-only SRAM views (derated
by 10% for timing), so they are estimates.

## Releases

| Tag | Commit | Run | Result |
|---|---|---|---|
| `v1.0` | cee3a77 | r25 | both levels SIGNOFF PASS, also with `--release`; the own checks failed one budget item (`fb` hold of `u_port2`, 2.1 ps under the top's budget) |
| `v1.1` | 6681fb8 | r36 | every step of `make signoff` passed, both levels SIGNOFF PASS, also with `--release`; `make handoff` at 6681fb8 passed |

The design at this commit is not tagged. Its RTL repairs four faults that
release 1.1 has (`doc/plan.rst`, section RTL freeze). `runs/patches` keeps
the patches of four trials, none part of the flow: r28 applies at 4c74a4a,
r32 at af58f83, r33 at 5f3ac5f and r37 at 1f5aaec, each as its record
describes.

## Status

The RTL was frozen at 09be81d and changed after the freeze by 45bea69 and
be680d9, each for a reason listed in `doc/plan.rst`, section RTL freeze.

Closed:
- sign-off: one `make signoff` from a clean checkout of e5e6336 (r39)
  built both levels to GDS, ECOs included, and every step passed:
  SIGNOFF PASS on `rrb_port` and `etrog_rrb` with `record` against the
  recorded figures, the own checks (flat timing, every boundary group of
  every placement within its budget, cell shares), the scan shift and
  four-state reset simulations, and both floorplan checks
- specification, budgets, floorplans, review table, protocol models, RTL,
  bench, coverage and mutants on both levels, in CI
- the replay and acknowledge behaviour of `doc/interface.rst`, each rule
  with a bench phase (the replay, order, acknak and window runs), with the
  sustained workload at 0 stall cycles, the saturation run at 0 idle link
  cycles and the replay at 12 cycles; `ACK_TIMEOUT` holds at least 128,
  above the round trip that the controller's answer bound implies
  (`doc/interface.rst`, section Acknowledge timeout)
- `signoff run --release` on r39's databases, from a clone at 774d92c:
  SIGNOFF PASS on `rrb_port` (29 passed) and `etrog_rrb` (30 passed)
- the hold-buffer share counts every hold buffer the flow inserts, and its
  bad input with SRAM-input hold buffers at 12% of the area fails it
- the ECO stage shared by both levels repairs both levels in every clean
  run (`runs/r17_eco_trial.rst` shows it on a larger repair)
- repeatable builds: r39's databases, netlists, SPEF and partition views
  equal r38's byte for byte, and its GDS files differ from r38's only in
  their time stamps
- hand-off: both levels' GDS, databases, netlists and SPEF, the
  partition's LEF and Liberty, the top's LEF abstract of the L and Liberty
  at three corners, a self-contained SDC for each mode and corner, each
  read back in a session of its corner alone, the clock report, flat
  timing reports, pin orders and the integration guide. `make handoff`
  ran on r39's build at e5e6336 and passed every check.

Open (listed here, since `signoff/pending` holds only items of `signoff`):
- the flat hold margin at the acknowledge input: `ak_valid` into
  `link_init` reads +0.8 ps at FF. It passes, and nothing in the flow
  holds a margin there.
- the partition's register clock slew at TT, 58.9 ps against 60 ps, and
  its port-register skew, 38.1 ps against 45.45 ps, which has ranged
  from 38.1 to 55.6 ps over the clean runs. The clock stage
  stops a build whose skew estimate is over 40 ps, but nothing in the flow
  repairs either figure.
- the ECO's detailed route can stop on a pin without an access point
  (DRT-1231) on a net it did not touch; the stage then reroutes that net, up
  to five passes of 15 to 35 minutes each (two in r39's partition). The
  router's own report on such a database lists spacing markers that
  sign-off's routing and DRC checks do not find (814 in r39).
- the ECO's input-slew step reads the nets that its design repair changes
  on placement estimates, about 20 ps off on two pins in trial r37, so the
  limit of 80 ps acts above 64 ps and can let a pin reach about 84 ps.
- the top's ECO runs on the partition's budget views, and leaves
  `dp5_ready` 3.8 ps short of its hold budget at FF there, since a
  buffer would take that output's setup under the ECO's margin. The
  partition's models and the flat timing give the output 68.8 ps of
  hold.
- the top's corner list (`ETROG_RRB_CORNERS = SS FF` from the clock tree
  on) is a target-specific variable as well, so in every build of the whole
  top its stages from the floorplan on read FF too, where
  `flow/etrog_rrb/setup.tcl` says SS alone up to placement.
- `doc/integration.rst` and the budget tables of `doc/budgets.rst` give
  the figures of release 1.1's layout (runs r34 and r36); they were not
  read again on r39.

Known weaknesses, found by the mutant runs, probes or reasoning, and listed
rather than tested away: no legal input reaches a lane-0 syndrome compare for
data bit 34, a word of the holding stage that is always zero when held, an
APB state entered only in the access phase, the reset value of `fb_data`
(masked at the link mux), two clock-gate enables in reset (power only), and
a rewind count read only as non-zero in the one cycle it differs. The
protocol models leave out what `doc/protocol_models.rst` lists, and the
messages model checks order and data, not progress, under timeouts that
fire before the acknowledge returns. The acknowledge timeout relies on the
controller's answer bound: a controller that answers later than the
interface allows can see frames replayed. The budget check splits each path
at the partition pin, and on-chip variation of the H-tree makes that split
uncertain by about 15 ps.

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

The figures in this file come from the clean run r39 at e5e6336; the
records are in `runs/`.
