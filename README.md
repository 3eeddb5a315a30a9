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

<img src="doc/images/etrog_rrb_placed.png" width="420" alt="etrog_rrb placed: eight rrb_port partitions around the spine, with the notch at the upper right">

## Targets and results

Figures come from the runs named in `runs/README.rst`. The design is not
signed off: no level has had a whole `signoff` run yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| die-port back-pressure, sustained workload | 0 stall cycles | 0 | bench `+test=workload` on RTL |
| idle link cycles under saturation | 0 | 0 | bench `+test=saturation` on RTL |
| first replayed beat after a NAK, idle link | 12 cycles | 11 | bench `+test=replay` on RTL |
| mutants caught (top, all / control) | 26 of 30 / 14 of 20 | 27 / 20 | R3 |
| `rrb_port` setup at SS, placed | WNS >= -45 ps | +4.7 ps | R2 |
| `rrb_port` utilization, placed | about 52% | 54.4% | R2 |
| `rrb_port` setup / hold after routing | 0 ps | +7.6 ps SS / -1.8 ps FF (estimate) | R4 |
| `etrog_rrb` setup at SS, placed | WNS >= -45 ps | +0.4 ps | R5 |
| insertion delay | under 595 ps | not yet measured flat | |
| flat skew | under 100 ps | not yet measured | |
| tap arrivals | within 20 ps | 13.1 ps (H-tree script's own estimate) | R6 |
| hold buffers, SLVT share, IR drop | 10%, 25%, 3% | not yet measured | |

Timing figures rest on the typical-only SRAM views derated by 10%, so they
are estimates.

## Status

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`), partition budgets
  (`doc/budgets.rst`), top floorplan (`doc/floorplan.rst`), review table
  (`doc/design_review.rst`)
- full RTL and self-checking testbench; `signoff --only lock,design,bench`
  passes on both levels, and coverage and mutants pass on the partition
- both levels placed at full size on their designed floorplans, with scan
  chains stitched and flushed by the scan shift simulation
- early sign-off (constraints and taps) passes on both levels

Open (listed in `signoff/pending` once the whole runs have been made):
- routing, GDS and a whole `signoff` run of `rrb_port`; the top's routing,
  GDS and sign-off
- flat timing across both levels, hold-buffer and SLVT shares, IR drop
- RTL freeze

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

Other targets: `make rrb_port-place`, `make etrog_rrb-place`, `make model`,
`make checks` (floorplan, scan shift and four-state reset simulations), and
`make check-bad-inputs` (each own check failing on its bad input).

Figures in this file come from commit `HEAD` as named in `runs/README.rst`.
