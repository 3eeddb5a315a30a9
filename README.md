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

The last whole build is the clean run r23 (`make signoff` from a fresh
clone at ed9bb64, `runs/r23_clean_signoff.rst`). Its partition failed one
check, the port-register skew (55.6 ps against 45.45 ps at SS), after a
budget change moved its placement; every other partition check passed. The
top passed 29 checks and failed only `levels`, which reads the partition's
verdict. Flat timing met every slack, clock and tap
target, and 18 boundary groups ran over their budgets with positive slack
(the die port in the shift mode, one status-pulse hold). The last build that
signed off the partition is the clean run r22 (087921e); the top's
signed-off database remains that of r16 (1101a2e), built stage by stage. The
figures below come from r23, r22 and r19 as the columns say. Release 1.0 has
not been made.

| Target | Limit | r23 (ed9bb64) | r22 (087921e) | r19 (c2f4a8d) | r9 / r16 |
|---|---|---|---|---|---|
| die-port back-pressure, idle link, replay (bench) | 0 / 0 / 12 cycles | 0 / 0 / 12 | 0 / 0 / 12 | 0 / 0 / 12 | same |
| `rrb_port` setup at SS / hold at FF | 0 ps | +7.2 / +7.7 ps | +10.1 / +7.0 ps | +13.0 / +9.3 ps | +11.3 / +8.9 ps |
| `rrb_port` register clock slew at TT | 60 ps | 44.4 ps | 44.0 ps | 30.8 ps | 47.6 ps |
| `rrb_port` port-register skew at SS | 45.45 ps | **55.6 ps** | 38.2 ps | **46.5 ps** | within |
| `rrb_port` static IR drop | 1% | 0.24% | 0.26% | 0.45% | 0.37% |
| `rrb_port` outline (goal) | 11,580 um2 | 11,574 um2 | 11,574 um2 | 11,574 um2 | 11,574 um2 |
| `etrog_rrb` setup at SS / hold at FF | 0 ps | +18.1 / +9.2 ps | +9.6 / +10.0 ps | +16.5 / +10.1 ps | +13.3 / +8.2 ps |
| `etrog_rrb` slew at partition inputs, SS | 80 ps (320 before r22) | within (electrical passed) | **81.4 ps** | 222 ps | - |
| `etrog_rrb` static IR drop, bumps over the L | 2% | 0.91% | 0.93% | 0.97% | 0.92% |
| `etrog_rrb` outline (goal) | 174,500 um2 | 174,453 um2 | 174,453 um2 | 174,453 um2 | 174,453 um2 |
| power, sustained workload, all levels | | 224 mW | 224 mW | 224 mW | 223 mW |
| flat setup / hold | 0 ps | +18.1 / +7.2 ps | +9.6 / +9.7 ps | **-23.7** / +9.3 ps | +11.3 / +8.2 ps |
| flat insertion at SS | under 595 ps | 559.9 ps | 553.7 ps | 563.1 ps | 549.5 ps |
| flat skew SS / FF | under 100 ps | 92.1 / 78.7 ps | 75.1 / 57.9 ps | 74.9 / 64.0 ps | 73.3 / 60.4 ps |
| tap spread SS / FF | within 20 ps | 4.0 / 4.0 ps | 3.7 / 3.1 ps | 4.9 / 4.1 ps | 3.2 / 3.2 ps |
| partition budgets in all eight placements | top within its budget | **18 groups over** (`dp` in shift, one `st` hold) | **2 groups over** (`scan_en`, shift) | **3 groups over** | 21 groups over the first budgets |
| hold-buffer area, partition / top | under 10% | 7.30% / 0.86% | 6.31% / 0.85% | 6.55% / 0.92% | 6.70% / 0.80% |
| SLVT cells, partition / top | under 25% | 1.82% / 0.79% | 1.56% / 0.70% | 1.10% / 0.36% | 1.12% / 0.57% |

Placed cells against the plan (`doc/plan.rst`, section Size):

| Level | Plan | r23 | r22 | r19 | r9 / r16 |
|---|---|---|---|---|---|
| `rrb_port`, each | 21,000 | 21,419 | 21,015 | 20,982 | 21,062 |
| `etrog_rrb` own cells | 12,000 (first 16,000) | 12,203 | 12,206 | 12,064 | 12,053 |
| all levels | 180,000 | 183,555 | 180,326 | 179,920 | 180,549 |

Timing, power and drop figures rest on the typical-only SRAM views (derated
by 10% for timing), so they are estimates.

## Status

The RTL is frozen at 09be81d (`doc/plan.rst`, RTL freeze).

Closed:
- specification, budgets, floorplans, review table, protocol models, RTL,
  bench, coverage and mutants on both levels, in CI
- `rrb_port` signed off from a clean checkout (r22, 087921e): SIGNOFF PASS
  in `make signoff` and with `--release`, figures recorded; its clock slew
  (r18) and port-register skew (r19) misses mended by splitting wide clock
  leaves with the copy halfway toward the registers that move
- `make signoff` run whole from a clean checkout four times (r18, r19,
  r22, r23); in r22 the top passed every check but one slew
- flat timing: every slack, clock and tap target met in r22, the reset path
  that r19 missed by 23.7 ps now at +40.5 ps, and every boundary group within
  its budget in the functional mode after the second correction of the
  budgets and repair margins
- the ECO stage shared by both levels, shown inserting 283 hold buffers into
  a routed partition with a clean route (r17), and repairing both levels in
  every clean run
- hand-off: the top's LEF abstract of the L and Liberty at three corners,
  both databases, the SDC read-back of setup, hold and endpoint counts, the
  clock report, flat timing reports, pin orders and the integration guide

Open (in `signoff/pending`, or listed here):
- `rrb_port` port-register skew: 55.6 ps against 45.45 ps in r23, 38.2 ps in
  r22 and 46.5 ps in r19, so the clock tree's margin to this limit changes
  from one build to the next. In r23 the latest port registers hang on a
  split leaf whose copy buffer takes 69 ps; most port registers arrive after
  the mean of all registers. The skew is visible after the tree is built
  (43 ps estimated there), but the flow neither checks nor repairs it yet.
  The status-pulse budget went back to 665 ps, with which the partition's
  flow builds r22's tree (`doc/budgets.rst`); run r24 judges it.
- flat budgets in r23: the die port in the shift mode in every placement
  (top's margin down to -9.7 ps at SS and -5.3 ps at FF, against +9.6 ps in
  the functional mode), because the top's shift-mode SDC resolved its mean
  clock arrival with the clock gates blocked by `scan_en`; it now sets that
  case after the budgets, and a rerun of the shift mode on r23 then left
  only the status-pulse hold below over (the top's sign-off not yet run
  with it); the status-pulse hold of `u_port7`
  at FF, -1.1 ps; and, with the 665 ps budget, the status pulses of
  `u_port5` 3.9 ps over in the trial top build after r22. `scan_en` now has
  half the 10 ns shift cycle, as it changes only between shift and capture
  cycles, and held it in every placement of r23.
- the top's input-slew fix (ECO buffers beside partition inputs, tried on
  r22's routed top) had nothing to do in r23, so it is still judged only by
  that trial.
- release 1.0: the top has not passed `signoff run --release`, `make
  handoff` has not been run on a clean run, and no commit is tagged.
- the ECO's detailed route can stop on a pin without an access point
  (DRT-1231) on a net it did not touch; the stage then reroutes that net, up
  to five passes of 15 to 30 minutes each. The router's own report on such a
  database lists spacing markers that sign-off's routing and DRC checks do
  not find (r17).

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
`make checks` (floorplan, scan shift and four-state reset simulations), and
`make check-bad-inputs` (each own check failing on its bad input).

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
FF, the SDC files and one self-contained SDC for each level and mode, the
pin lists, the clock report and the flat timing reports, with a manifest of
checksums and the commit. Each view is read back: the resolved SDC must give
the same worst setup at SS, hold at FF and violating and timed endpoint
counts, the abstract must match the DEF's pins and the bumps, and each model
must carry every timed port. `make handoff-bad-inputs` shows each of these
checks failing on bad inputs. `doc/integration.rst` is the integrator's
guide, and `doc/pin_orders.rst` gives the pin order of every interface.

`make clock-report` writes the clock report of the top (H-tree branches,
the nine tap arrivals at SS and FF, the top's own trees), `make
path-classes` the worst path of each class for each level alone, and `make
budget-table` the per-placement budget tables of `doc/budgets.rst` from the
flat timing. If you reuse a `build/` folder in a new checkout, run `make
restamp` first, so that make redoes only the stages whose inputs changed in
a later commit.

The figures in this file were taken at the commits that the tables name
(r23 at ed9bb64, r22 at 087921e, r19 at c2f4a8d, partition r9 at 900cd77, top r16 at
1101a2e); the records are in `runs/`.
