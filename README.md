# Bateleur-DSA

Bateleur-DSA is the depth-stencil surface addresser of a GPU render backend.
It takes 2x2-quad depth and stencil requests on eight valid/ready ports, steers
each quad by its screen tile to one of eight identical slices, computes the
depth, stencil and metadata addresses with their tiled swizzle and bank hash,
caches the per-quad metadata in two 128x64 SRAMs a slice, merges quads into
64-byte bursts and sends them to the memory fabric on four credit-based
channels. It is built in ASAP7 for a 943 ps core clock at SS, as eight
hardened `dsa_slice` partitions under the `bateleur_dsa` top.

<img src="runs/bateleur_dsa.png" width="480" alt="routed top with its eight slices, run top-18">

The routed top of run top-18, 639 x 320 um, with its eight slices in two rows
and the spine between them, shaded by cell density (a single slice is in
[runs/dsa_slice.png](runs/dsa_slice.png)).

The design is **not signed off**. `make signoff` from a clean clone of commit
13638b5 rebuilt slice-10 and top-18 byte for byte. The slice passes the
sign-off command (slice-signoff-6). The top's whole run (top-signoff-4)
finished for the first time and passed 28 of its 29 checks. It failed
`constrained`, because a false path had left the scan inputs' crossings into
the ring and TAP chains without a bound. Commit 1219828 bounds them, and
with the bound the flow builds a different top, run top-20, which the
sign-off command has not yet judged. Flat timing still misses hold on port
paths (`signoff/pending`), and release 1.0 is not marked. The RTL is frozen
at commit d4cd4a2 (*Bateleur-DSA plan*, section *RTL freeze*).

## Targets and results

Each figure names its run and the commit it was built from. `runs/runs.csv`
lists the layout and sign-off runs, `runs/signoff.csv` the recorded sign-off
figures, and `runs/*.rst` the records. `make signoff` at commit 13638b5
rebuilt slice-10 and top-18 with the same DEF files, so the layout runs and
the sign-off runs of that commit describe one layout (run record *Whole build
and sign-off, second run*).

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| setup at SS, every mode | 943 ps | slice +31.0 ps, top +3.4 ps | slice-signoff-6, top-signoff-4 | 13638b5 |
| hold at FF, every mode | met | slice +11.6 ps; top +7.5 ps (func, bist), +8.6 ps (capture), +4.8 ps (shift) | slice-signoff-6, top-signoff-4 | 13638b5 |
| flat timing of the top with its slices | met in every mode | setup met; hold misses on port paths only, -6.8 ps at FF on 11 inputs and -16.7 ps on 7 scan inputs in shift | top-flat-8 | 13638b5 |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 (seed 1) | bench of slice-signoff-6 | 13638b5 |
| quad accepted to burst issued | at most 14 cycles | 14 | bench of slice-signoff-6 | 13638b5 |
| SLVT share | at most 28% of cells | slice 3.5%, top 5.1%, block 3.9% | slice-10, top-18 | 13638b5 |
| hold buffers | under 8% of cell area | slice 1.93%, top 5.46% | slice-10, top-18 | 13638b5 |
| scan chains | at most 1,500 flops, within 2% | 40 chains of 1,204 to 1,207 flops | top-18 | 13638b5 |
| slice outline | 1:1.6 at 54% | 1:1.626, 54.0% at the floorplan, 58.1% of the core (sign-off) | slice-10 | 13638b5 |
| top outline | 2:1 | 639.36 x 319.68 um, 204,391 um2 against 206,000 | top-18 | 13638b5 |
| channels between slices | at most 12 um | 8.53 um | top-18 | 13638b5 |
| static IR drop | 3% at 1.25 times the workload's power | 1.70% (slice 0.32%, top 1.04% at the workload's power) | slice-signoff-6, top-signoff-4 | 13638b5 |
| size | about 26,000 cells a slice, 16,000 in the top | slice 25,837, top 45,993 (synthesized) | slice-signoff-6, top-signoff-4 | 13638b5 |
| mutants | 85% of all, 70% of control | slice 100% and 95%, top 96.7% and 100% | slice-signoff-6, top-signoff-4 | 13638b5 |
| coverage | 90% of lines and branches | slice 99.3% and 99.4%, top 99.1% and 97.8% | slice-signoff-6, top-signoff-4 | 13638b5 |
| scan shift and BIST on the routed netlists | pass | pass (40 and 5 chains flop by flop; March C- clean and with a planted fault) | top-18, slice-10 | 13638b5 |
| four-state and capture simulations of the RTL | pass | pass | frozen RTL | 13638b5 |

The block's SLVT share weighs eight slices and the top by their cell counts.
The drop at 1.25 times the workload's power adds the two levels' drops, since
they add in the chip. Shift and capture power are in the integration notes.

## Closed and open

- The slice signs off: `SIGNOFF PASS` in slice-signoff-6, run by `make
  signoff` from a clean clone, with the figures of slice-signoff-5.
- The top's whole run finished for the first time in top-signoff-4 (run
  record *Whole build and sign-off, second run*). Its constraint audit
  searches every port on its own and took about three hours a mode, so the
  top's configuration takes five times each time-out. Slack (84 of 84),
  electrical, clocks, sdc, exceptions, DRC, LVS, IR drop, routing, mutants,
  levels and goals pass among 28 checks.
- `constrained` failed on the top in func, capture and BIST: 37 paths from
  `scan_in` into ring flops and 2 into the TAP's data register had no bound,
  because a false path replaced the crossing's bound. Commits 60eff01 and
  1219828 give them a 2,000 ps bound with no hold check once the chains are
  stitched, which our own timing of top-18 meets by 470 ps at SS. With the
  bound the flow builds a different layout, run top-20: +25.4 ps of setup at
  SS and +8.0 ps of hold at FF in the flow, hold buffers 4.58% of cell area,
  73,097 cells. The early sign-off of the top passes with the bound, and the
  sign-off command has not yet judged top-20 whole.
- The own checks on the same build pass (four-state, capture, scan shift of 40
  and 5 chains flop by flop, BIST clean and with a planted fault,
  check-targets), except flat timing.
- Flat timing misses hold on port paths only, against a reference that takes
  in the slices' registers, which the top's tree clocks 51 to 101 ps ahead of
  its own. It stands in `signoff/pending`. Run top-19, on the branch
  `port-hold-margin`, repairs the top's input paths against a lower minimum
  delay and passes flat timing in every mode, but has had no sign-off run
  (run record *Top, input hold against the flat reference*). On top-20 flat
  timing meets the functional modes and misses shift hold on scan inputs
  into ring chains by up to 27.5 ps (top-flat-10), the class that top-19
  repairs.
- Top mutant 25 and slice mutant 92 survive, each with the reason in
  *Bateleur-DSA verification*.
- `make handoff HANDOFF_RUN=top-signoff-4` built the 83 hand-off views of
  commit 13638b5. They are not signed-off views, because the top's run
  failed.
- Release 1.0 is not marked. The top has no passing run, and `signoff run
  --release` has been run at neither level.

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
  whole sign-off of the top on the same machine, and on commit e1e148d in
  38 minutes beside another.
- `make signoff` rebuilds both levels from the committed files to GDS, LEF,
  per-corner Liberty, netlist and SPEF under `build/`, runs the sign-off
  command whole at the slice and then at the top, and then the project's own
  checks. A failing step does not stop the ones after it. `SIGNOFF_JOBS`
  sets the sign-off command's parallel checks apart from the layout's
  `THREADS`; with 12, the top's four constraint audits run side by side. On
  commit 13638b5 the whole target took 4 h 35 min, 3 h 55 min of it in the
  top's sign-off run.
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
- `make handoff HANDOFF_RUN=NAME` gathers both levels' views from a routed
  build and its sign-off results into `build/handoff/` with a manifest
  (*Bateleur-DSA integration notes*, section *Hand-off views*);
  `make handoff-test` shows it refusing missing inputs.
- `make shift-power` prices the shift simulation's activity on the routed
  netlists; `make shift-power-test` shows it refusing a bad activity file.
- `make power-sources` writes the top's bump feed points into
  `signoff/bateleur_dsa.power.toml` from the grid stage's `bumps.csv`, and is
  run again when the grid changes.

The documents are in `doc/`: the plan, the interface, the integration notes,
the floorplan, the constraints, the models, the verification and the design
review.
