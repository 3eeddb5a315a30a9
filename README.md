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

The last whole builds are the clean runs r18 and r19 (`make signoff` from a
fresh clone at 26bdcf8 and c2f4a8d, `runs/r18_clean_signoff.rst`,
`runs/r19_clean_signoff.rst`). Neither is signed off: r18's partition missed
the clock slew limit on one leaf, and r19's, with that fixed, missed the
port-register skew by 1.1 ps; the top passed every other check both times
and failed `levels` with the partition. r19's flat timing also found a
setup miss at a partition's reset input that the top alone did not see. The
fixes of both misses are in c8b0a9d to 087921e, whose clean run (r22) has
not finished. The
signed-off databases remain those of r9 (partition, 900cd77) and r16 (top,
1101a2e), built stage by stage before the budgets were corrected. Release
1.0 has not been made.

| Target | Limit | r19 (c2f4a8d) | r18 (26bdcf8) | r9 / r16 |
|---|---|---|---|---|
| die-port back-pressure, idle link, replay (bench) | 0 / 0 / 12 cycles | 0 / 0 / 12 | 0 / 0 / 12 | same |
| `rrb_port` setup at SS / hold at FF | 0 ps | +13.0 / +9.3 ps | +10.4 / +5.4 ps | +11.3 / +8.9 ps |
| `rrb_port` register clock slew at TT | 60 ps | 30.8 ps | **67.1 ps** | 47.6 ps |
| `rrb_port` port-register skew at SS | 45.45 ps | **46.5 ps** | within | within |
| `rrb_port` static IR drop | 1% | 0.45% | 0.45% | 0.37% |
| `rrb_port` outline (goal) | 11,580 um2 | 11,574 um2 | 11,574 um2 | 11,574 um2 |
| `etrog_rrb` setup at SS / hold at FF | 0 ps | +16.5 / +10.1 ps | +17.2 / +7.0 ps | +13.3 / +8.2 ps |
| `etrog_rrb` static IR drop, bumps over the L | 2% | 0.97% | 0.93% | 0.92% |
| `etrog_rrb` outline (goal) | 174,500 um2 | 174,453 um2 | 174,453 um2 | 174,453 um2 |
| power, sustained workload, all levels | | 224 mW | 223 mW | 223 mW |
| flat setup / hold | 0 ps | **-23.7** / +9.3 ps | +17.4 / +7.0 ps | +11.3 / +8.2 ps |
| flat insertion at SS | under 595 ps | 563.1 ps | 553.8 ps | 549.5 ps |
| flat skew SS / FF | under 100 ps | 74.9 / 64.0 ps | 81.3 / 60.2 ps | 73.3 / 60.4 ps |
| tap spread SS / FF | within 20 ps | 4.9 / 4.1 ps | 6.1 / 5.3 ps | 3.2 / 3.2 ps |
| partition budgets in all eight placements | top within its budget | **3 groups over** | **3 groups over** | 21 groups over the first budgets |
| hold-buffer area, partition / top | under 10% | 6.55% / 0.92% | 6.02% / 0.91% | 6.70% / 0.80% |
| SLVT cells, partition / top | under 25% | 1.10% / 0.36% | 1.13% / 0.54% | 1.12% / 0.57% |

Placed cells against the plan (`doc/plan.rst`, section Size):

| Level | Plan | r19 | r18 | r9 / r16 |
|---|---|---|---|---|
| `rrb_port`, each | 21,000 | 20,982 | 20,799 | 21,062 |
| `etrog_rrb` own cells | 12,000 (first 16,000) | 12,064 | 12,060 | 12,053 |
| all levels | 180,000 | 179,920 | 178,452 | 180,549 |

Timing, power and drop figures rest on the typical-only SRAM views (derated
by 10% for timing), so they are estimates.

## Status

The RTL is frozen at 09be81d (`doc/plan.rst`, RTL freeze).

Closed:
- specification, budgets, floorplans, review table, protocol models, RTL,
  bench, coverage and mutants on both levels, in CI
- both levels signed off once (r9, r16), and `make signoff` run whole from a
  clean checkout twice (r18, r19), each building both levels with their ECO
  stages and passing every sign-off check but one clock check of the
  partition and the top's `levels`
- the ECO stage shared by both levels, shown inserting 283 hold buffers into
  a routed partition with a clean route (r17), and repairing setup on both
  levels in r18
- partition budgets corrected from flat timing of all eight placements, and
  flat timing that checks every boundary group of every placement and
  reports the worst path of each class
- hand-off: the top's LEF abstract of the L and Liberty at three corners,
  both databases, the SDC read-back of setup, hold and endpoint counts, the
  clock report, flat timing reports, pin orders and the integration guide

Open (listed here; `signoff/pending` was emptied at 087921e so that the
next clean run judges the fixes, and a row under which nothing fails would
fail it):
- `rrb_port` port-register skew at SS, 46.5 ps against 45.45 in r19, on one
  split clock leaf (the clock slew of r18 passed there at 30.8 ps). The split
  keeps the driver in place since c8b0a9d, not yet confirmed by a clean run.
- `etrog_rrb` `levels`, which follows the partition.
- flat setup, -23.7 ps at SS in r19 from the top's reset register into a
  clock gate of `u_port5`, behind a 222 ps slew at the partition pin that
  the partition's timing model does not see (its constraints are single
  values). The model limits partition inputs to 80 ps since c8b0a9d.
- budget groups over their budgets with positive flat slack: `ar` of
  `u_port0`, `fb` and `st` of `u_port5` in r18, `ar` of `u_port5` (setup)
  and `u_port4` (hold) in r19. Budgets and repair margins corrected in
  c8b0a9d (`doc/budgets.rst`).
- release 1.0: no `signoff run --release` has passed, `make handoff` has not
  been run on a clean run, and the commit is not tagged.
- the ECO's detailed route can stop on a pin without an access point
  (DRT-1231) on a net it did not touch; the stage then reroutes that net,
  up to three passes of about 30 minutes each. The router's own report on
  such a database lists spacing markers that sign-off's routing and DRC
  checks do not find (r17).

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
(r19 at c2f4a8d, r18 at 26bdcf8, partition r9 at 900cd77, top r16 at
1101a2e); the records are in `runs/`.
