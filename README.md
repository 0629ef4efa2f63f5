# Bateleur-DSA

Bateleur-DSA is the depth-stencil surface addresser of a GPU render backend.
It takes 2x2-quad depth and stencil requests on eight valid/ready ports, steers
each quad by its screen tile to one of eight identical slices, computes the
depth, stencil and metadata addresses with their tiled swizzle and bank hash,
caches the per-quad metadata in two 128x64 SRAMs a slice, merges quads into
64-byte bursts and sends them to the memory fabric on four credit-based
channels. It is built in ASAP7 for a 943 ps core clock at SS, as eight
hardened `dsa_slice` partitions under the `bateleur_dsa` top.

![routed slice, run slice-10](runs/dsa_slice.png) ![routed top, run top-14](runs/bateleur_dsa.png)

The design is **not signed off**. Both levels are built at full size and
routed to GDS, the top with the eight slices as macros, and each has been
through the sign-off command whole. Open items are listed below and in
`signoff/pending`.

The RTL is frozen at commit d4cd4a2 (*Bateleur-DSA plan*, section *RTL
freeze*). An RTL change now needs a reason from a report, a review or a
failing test, and coverage is part of the function sign-off in CI.

## Targets

Figures name the run that made them. `runs/runs.csv` has every layout run and
`runs/*.rst` the records of the runs that decided something. Bench figures
come from the sign-off command's bench runs on the frozen RTL.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 943 ps | slice +31.0 ps (sign-off), top +16.0 ps (flow's final report; sign-off's setup items pass) | slice-signoff-4; top-signoff-2 |
| hold at FF, every mode | met | slice +11.6 ps (sign-off, all four modes), top +5.5 ps in function mode; shift misses by 41.2 ps on scan inputs and 116.8 ps on ring outputs | slice-signoff-4; top-signoff-2 |
| flat timing across the hierarchy | met in every mode | setup met (worst +14.1 ps); hold misses on port paths only (-11.5 ps at FF on 164 inputs, -188.3 ps at SS on 106 ring outputs in shift) | top-flat-4 |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 | bench `+test=workload`, seed 1 |
| quad accepted to burst issued | at most 14 cycles | 13 (first burst), 14 (second burst of a two-plane quad) | bench `+test=latency` |
| SLVT share | at most 28% of cells | slice 3.5%, top 5.8% | slice-10; top-14 |
| hold buffers | under 8% of cell area | slice 1.93%, top 4.20% | slice-10; top-14 |
| slice size | about 26,000 cells | 25,837 synthesized, 29,221 routed | slice-10 |
| top size | about 16,000 cells | 45,993 synthesized | top-14; *Bateleur-DSA plan*, section *Sizing* |
| whole block | about 224,000 cells | 252,689 synthesized | 8 x slice + top |
| scan chains | at most 1,500 flops, within 2% | top 40 chains of 1,204 to 1,207, 80 lockup latches | top-14, floorplan check |
| slice outline and utilization | 1:1.6 at 54% | 1.63 high over wide, 57.9% with the tree and repair | slice-10, floorplan check |
| channels between slices | at most 12 um | 8.53 um | top-14, floorplan check |
| static IR drop | 0.4% slice, 2.0% top at the workload's power, 3% at 1.25 times | slice 0.32%, top 1.04%, 1.70% together at 1.25 times | slice-signoff-4; top-signoff-2; `make check-targets` |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 95%, top 93.3% and 80% | sign-off's mutant check at each level |
| coverage | 90% of lines and branches | passed at both levels | slice-signoff-4; top-signoff-2 |
| scan shift, BIST, four-state and capture simulations | pass | all pass on the routed netlists (scan, BIST) and the RTL (four-state, capture) | slice-10, top-14 |

## Open items

- The slice signs off (`SIGNOFF PASS`, run slice-signoff-4, recorded in
  `runs/signoff.csv`).
- The top's whole sign-off on top-14 (`runs/top_signoff_2.rst`) passes 23
  checks and fails electrical on 312 unbuffered ports and slack on hold in
  shift mode: scan inputs inside the ring domain (-41.2 ps at FF) and the
  ring outputs against the scan clock's mean arrival (-116.8 ps at SS). Its
  constraint audit timed out after 60 minutes, so sdc, exceptions, clocks and
  constrained were not judged on the routed top (they pass in the early
  sign-off of the synthesized top in CI), and the top has no recorded passing
  run. The failures and the record stand in `signoff/pending`.
- Flat timing meets setup in every mode but misses hold on port paths, whose
  budgets it counts from a mean arrival that takes in the slices' registers.
- The top's own size is about three times its estimate, set by the run
  windows and the fill slots that the throughput and the fill port need.
- Six of the top's mutants survive (93% and 80% against bars of 85% and
  70%); *Bateleur-DSA verification* lists each with the case that would
  reach it.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `common/`, `slice/`, `top/`, and the SRAM's simulation model in `models/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the four-state, capture, scan shift and BIST benches, and inputs and planted faults in `tests/cases/` |
| `model/` | the Python reference model (`model/ref`) and the Murphi models (`model/murphi`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, view and GDS stages, and flat timing |
| `scripts/` | the floorplan, target and flat-timing summary checks, the bump feed points and the CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, floorplan, constraints, models, verification and the design review |
| `runs/` | the runs table, run records and layout pictures |
| `tools/` | everything that names the team's synthesis, router, simulator and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off of record and not part of this repository, and the tools listed in
`tools/README.rst`. Only its `SIGNOFF PASS` counts as signed off; the
project's own scripts cover what it does not measure.

- `make ci` is the test command, which `.ci/run` calls. In two lanes side by
  side it runs the reference model's tests, the function sign-off (lock,
  design, bench, mutants and coverage) at both levels and the failing cases
  of the own checks, and beside them the slice through synthesis and the
  stitched placement with the floorplan check, equivalence of the placed
  netlist with the RTL, and the early sign-off of both levels.
- `make signoff` rebuilds both levels from the committed files to GDS, LEF,
  per-corner Liberty, netlist and SPEF under `build/`, runs the sign-off
  command whole at the slice and then at the top, and then the project's own
  checks. A failing step does not stop the ones after it.
- `make route-slice route-top` builds the layouts alone. A stage is redone
  when the content of what it reads changes.
- The project's own checks, each with a target that shows it failing on a
  planted fault:

  | target | checks | failing case |
  | --- | --- | --- |
  | `make xcheck` | no control output unknown after reset (RTL, four states) | `XCHECK_ARGS=+plant=quad_ready` |
  | `make capture-check` | two glitch-free capture pulses in the selected domain only (RTL) | `CAPTURE_ARGS=+plant=third_pulse` |
  | `make scan-shift` | every chain of both routed netlists shifts, flop by flop | `SCAN_PLANT=tests/cases/scan_map_swap.csv` |
  | `make bist-netlist` | March C- over all 16 SRAMs through the TAP on the routed netlists, clean and with a planted fault; the logs are the BIST hand-off view | `make bist-netlist-test` |
  | `make flat-timing` | the top with its eight slices, flat, every mode at SS and FF | `make flat-timing-test` |
  | `make check-targets` | SLVT share, hold buffers and the drop at 1.25 times the workload's power | `make check-targets-test` |
  | floorplan check in `make place-slice`, `pnr-slice`, `route-slice`, `route-top` | outline, utilization, keep-outs, pin sides and order, layers, channels, chain lengths and connection | `make check-floorplan-test` |

- `make model` runs the Murphi models (outside CI).
- `signoff/bateleur_dsa.power.toml` holds the top's bump feed points. It is
  written by `scripts/power_sources.py` from the grid stage's `bumps.csv` and
  the routed DEF (`make power-sources`), and is written again when the grid
  changes.
