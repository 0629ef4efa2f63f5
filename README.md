# Bateleur-DSA

Bateleur-DSA is the depth-stencil surface addresser of a GPU render backend.
It takes 2x2-quad depth and stencil requests on eight valid/ready ports, steers
each quad by its screen tile to one of eight identical slices, computes the
depth, stencil and metadata addresses with their tiled swizzle and bank hash,
caches the per-quad metadata in two 128x64 SRAMs a slice, merges quads into
64-byte bursts and sends them to the memory fabric on four credit-based
channels. It is built in ASAP7 for a 943 ps core clock at SS, as eight
hardened `dsa_slice` partitions under the `bateleur_dsa` top.

<img src="runs/bateleur_dsa.png" width="480" alt="routed top with its eight slices, run top-14">

The routed top of run top-14, 639 x 320 um, with its eight slices in two rows
and the spine between them (a single slice is in
[runs/dsa_slice.png](runs/dsa_slice.png)).

The design is **not signed off**. The slice passes the sign-off command, and
the top has been through it whole with the misses listed below. The RTL is
frozen at commit d4cd4a2 (*Bateleur-DSA plan*, section *RTL freeze*).

## Targets and results

Each figure names its run and the commit it was built from. `runs/runs.csv`
lists the layout and sign-off runs, `runs/signoff.csv` the slice's passing
sign-off, and `runs/*.rst` the records. Bench figures are from the sign-off
command's bench runs, which give the same figures at both levels.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| setup at SS | 943 ps | slice +31.0 ps, top +14.1 ps | slice-signoff-4, top-signoff-2 | 34e02bb, ff2cb92 |
| hold at FF, every mode | met | slice +11.6 ps; top +4.8 ps outside shift, and in shift -41.2 ps on scan inputs and -116.8 ps (SS) on ring outputs | slice-signoff-4, top-signoff-2 | 34e02bb, ff2cb92 |
| flat timing of the top with its slices | met in every mode | setup +14.1 ps; hold misses at ports only, -11.5 ps (FF, 164 inputs) and -188.3 ps (SS, 106 ring outputs in shift) | top-flat-4 | ff2cb92 |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 (seed 1) | bench of slice-signoff-4 | 34e02bb |
| quad accepted to burst issued | at most 14 cycles | 13 for depth bursts, 14 for stencil bursts | bench of slice-signoff-4 | 34e02bb |
| SLVT share | at most 28% of cells | slice 3.5%, top 5.8%, block 4.0% | slice-10, top-14 | 8dfee5d, ff2cb92 |
| hold buffers | under 8% of cell area | slice 1.93%, top 4.20% | slice-10, top-14 | 8dfee5d, ff2cb92 |
| scan chains | at most 1,500 flops, within 2% | 40 chains of 1,204 to 1,207 flops | top-14 | ff2cb92 |
| slice outline | 1:1.6 at 54% | 1:1.626, 54.0% at the floorplan, 58.1% routed | slice-10 | 8dfee5d |
| channels between slices | at most 12 um | 8.53 um | top-14 | ff2cb92 |
| static IR drop | 3% at 1.25 times the workload's power | 1.70% (slice 0.32%, top 1.04% at the workload's power) | slice-signoff-4, top-signoff-2 | 34e02bb, ff2cb92 |
| size | about 26,000 cells a slice, 16,000 in the top | slice 25,837, top 45,993, block 252,689 (synthesized) | slice-signoff-4, top-signoff-2 | 34e02bb, ff2cb92 |
| mutants | 85% of all, 70% of control | slice 100% and 95%, top 93.3% and 80% | slice-signoff-4, top-signoff-2 | 34e02bb, ff2cb92 |
| coverage | 90% of lines and branches | slice 99.3% and 99.4%, top 99.1% and 97.8% | slice-signoff-4, top-signoff-2 | 34e02bb, ff2cb92 |
| scan shift and BIST on the routed netlists | pass | pass | slice-10, top-14 | 8dfee5d, ff2cb92 |
| four-state and capture simulations of the RTL | pass | pass | frozen RTL | d4cd4a2 |

The SLVT share of the block and the drop at 1.25 times the workload's power
come from `make check-targets` on slice-10 and top-14.

## Closed and open

- The slice signs off: `SIGNOFF PASS` in run slice-signoff-4, recorded in
  `runs/signoff.csv`.
- The top's whole sign-off (run top-signoff-2, run record *Top, second
  whole sign-off*) passes 23 checks, DRC, LVS, equivalence, IR drop
  and crossings among them. It fails on 312 unbuffered ports and on hold in
  shift mode, and its constraint audit timed out, so the top has no passing
  run to record.
- Flat timing meets setup in every mode and misses hold at ports only.
- The top is about three times its cell estimate, for the run windows and
  fill slots that throughput and the fill port need (*Bateleur-DSA plan*,
  section *Sizing*).
- Each miss stands in `signoff/pending` with its figure. *Bateleur-DSA
  integration notes* say what each means for the chip.

## Building and testing

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off of record and not part of this repository. Only its `SIGNOFF PASS`
counts as signed off; the project's own scripts cover what it does not
measure. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are in `tools/README.rst`.

- `make ci` is the test command, which `.ci/run` calls. It runs two lanes
  side by side on half the threads each. One runs the top's function
  sign-off (lock, design, bench, mutants and coverage), the longest step.
  The other runs the reference model's tests, the failing cases of the own
  checks, synthesis of both levels, the slice's stitched placement with the
  floorplan check, equivalence of the placed netlist with the RTL, the early
  sign-off of both levels and the slice's function sign-off. On commit
  68a4508 it passed 11 of 11 steps in 26 minutes on 8 threads, beside a
  whole sign-off of the top on the same machine.
- `make signoff` rebuilds both levels from the committed files to GDS, LEF,
  per-corner Liberty, netlist and SPEF under `build/`, runs the sign-off
  command whole at the slice and then at the top, and then the project's own
  checks. A failing step does not stop the ones after it.
- `make route-slice route-top` builds the layouts alone.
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
- `make power-sources` writes the top's bump feed points into
  `signoff/bateleur_dsa.power.toml` from the grid stage's `bumps.csv`, and is
  run again when the grid changes.

The documents are in `doc/`: the plan, the interface, the integration notes,
the floorplan, the constraints, the models, the verification and the design
review.
