# Bateleur-DSA

Bateleur-DSA is the depth-stencil surface addresser of a GPU render backend.
It takes 2x2-quad depth and stencil requests on eight valid/ready ports, steers
each quad by its screen tile to one of eight identical slices, computes the
depth, stencil and metadata addresses with their tiled swizzle and bank hash,
caches the per-quad metadata in two 128x64 SRAMs a slice, merges quads into
64-byte bursts and sends them to the memory fabric on four credit-based
channels. It is built in ASAP7 for a 943 ps core clock at SS, as eight
hardened `dsa_slice` partitions under the `bateleur_dsa` top.

<img src="runs/bateleur_dsa.png" width="480" alt="routed top with its eight slices, run top-21">

The routed top of run top-21, 639 x 320 um, with its eight slices in two rows
and the spine between them, shaded by cell density (a single slice is in
[runs/dsa_slice.png](runs/dsa_slice.png)).

Both levels pass the sign-off command. `make signoff` from a clean clone of
commit 0eafe19 built slice-10 and top-21 and gave `SIGNOFF PASS` at
`dsa_slice` (slice-signoff-7) and at `bateleur_dsa` (top-signoff-5), and
every own check passed on that build, flat timing of the top with its slices
included (run record *Whole build and sign-off, third run*).
`signoff/pending` is empty. Release 1.0 is marked: `make release` from a
clean clone of commit 0887158 rebuilt slice-10 and top-21 byte for byte and
gave `SIGNOFF PASS` with the release bars at `dsa_slice` (slice-release-3)
and at `bateleur_dsa` (top-release-2), every recorded figure compared (run
record *Release runs*). The design of release 1.0 is that of commit 0eafe19;
the commits after it change documents, records, CI, flow scripts and make
rules that rebuild the same layouts.
The RTL is frozen at commit d4cd4a2 (*Bateleur-DSA plan*, section *RTL
freeze*).

## Targets and results

Each figure names its run and the commit it was built from. `runs/runs.csv`
lists the layout and sign-off runs, `runs/signoff.csv` the recorded sign-off
figures, and `runs/*.rst` the records. `make signoff` at commit 0eafe19
built slice-10 and top-21, and the layout runs and the sign-off runs of that
commit describe one layout (run record *Whole build and sign-off, third
run*). The later commits up to release change documents, records, CI and one
shared flow script, with which the top rebuilds to the same `final.def`.

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| setup at SS, every mode | 943 ps | slice +31.0 ps, top +21.4 ps | slice-signoff-7, top-signoff-5 | 0eafe19 |
| hold at FF, every mode | met | slice +11.6 ps, top +7.0 ps in every mode | slice-signoff-7, top-signoff-5 | 0eafe19 |
| flat timing of the top with its slices | met in every mode | met: setup +23.4 ps at SS, hold +7.8 ps at FF | top-flat-11 | 0eafe19 |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 (seed 1) | bench of slice-signoff-7 | 0eafe19 |
| quad accepted to burst issued | at most 14 cycles | 14 | bench of slice-signoff-7 | 0eafe19 |
| SLVT share | at most 28% of cells | slice 3.5%, top 6.7%, block 4.3% | slice-10, top-21 | 0eafe19 |
| hold buffers | under 8% of cell area | slice 1.93%, top 5.21% | slice-10, top-21 | 0eafe19 |
| scan chains | at most 1,500 flops, within 2% | 40 chains of 1,204 to 1,207 flops | top-21 | 0eafe19 |
| slice outline | 1:1.6 at 54% | 1:1.626, 54.0% at the floorplan, 58.1% of the core (sign-off) | slice-10 | 0eafe19 |
| top outline | 2:1 | 639.36 x 319.68 um, 204,391 um2 against 206,000 | top-21 | 0eafe19 |
| channels between slices | at most 12 um | 8.53 um | top-21 | 0eafe19 |
| static IR drop | 3% at 1.25 times the workload's power | 1.70% (slice 0.32%, top 1.04% at the workload's power) | slice-signoff-7, top-signoff-5 | 0eafe19 |
| size | about 26,000 cells a slice, 16,000 in the top | slice 25,837, top 45,993 (synthesized) | slice-signoff-7, top-signoff-5 | 0eafe19 |
| mutants | 85% of all, 70% of control | slice 100% and 95%, top 96.7% and 100% | slice-signoff-7, top-signoff-5 | 0eafe19 |
| coverage | 90% of lines and branches | slice 99.3% and 99.4%, top 99.1% and 97.8% | slice-signoff-7, top-signoff-5 | 0eafe19 |
| scan shift and BIST on the routed netlists | pass | pass (40 and 5 chains flop by flop; March C- clean and with a planted fault) | top-21, slice-10 | 0eafe19 |
| four-state and capture simulations of the RTL | pass | pass | frozen RTL | 0eafe19 |

The block's SLVT share weighs eight slices and the top by their cell counts.
The drop at 1.25 times the workload's power adds the two levels' drops, since
they add in the chip. Shift and capture power are in the integration notes.

## Closed and open

- Both levels pass the sign-off command in one `make signoff` from a clean
  clone of commit 0eafe19 (4 h 30 min): the slice in slice-signoff-7 with the
  figures of slice-signoff-5 and -6, and the top in top-signoff-5, its first
  passing whole run, whose 18 figures are now in `runs/signoff.csv`. The
  top's constraint audit searches every port on its own, about three hours a
  mode, so the top's configuration takes five times each time-out.
- The scan inputs' crossings into the ring and TAP chains, which failed
  `constrained` in top-signoff-4, keep a 2,000 ps bound and no hold check
  (commits 60eff01 and 1219828).
- The top's input paths are repaired against a minimum input delay 25 ps
  lower in the functional modes and 50 ps lower for the scan inputs in shift,
  so that they also hold against flat timing's reference, which takes in the
  slices' registers (*Bateleur-DSA constraints*, section *Reference of the
  top's port budgets*; run record *Top, input hold against the flat
  reference*). The committed budgets are unchanged.
- The own checks on that build pass: four-state, capture, scan shift of 40
  and 5 chains flop by flop, BIST clean and with a planted fault, flat timing
  in every mode at both corners (top-flat-11) and check-targets.
- Top mutant 25 and slice mutant 92 survive, each with the reason in
  *Bateleur-DSA verification*.
- `make handoff HANDOFF_RUN=top-signoff-5` built the 83 hand-off views of
  commit 0eafe19 from that build (*Bateleur-DSA integration notes*, section
  *Hand-off views*).
- Release 1.0 is marked. `make release THREADS=8 SIGNOFF_JOBS=12` ran whole
  from a clean clone of commit 0887158 with an empty build folder in
  4 h 33 min: its layouts came out byte for byte as slice-10 and top-21, the
  slice's release run passed (slice-release-3, record 19 of 19) and then the
  top's (top-release-2, 3 h 51 min, 30 passed, record 20 of 20, power
  136.99 mW with each slice counted at the 15.49 mW of its own run). The
  release's runs are slice-signoff-7, top-signoff-5, top-flat-11,
  slice-release-3 and top-release-2, and its hand-off views are those of
  top-signoff-5. An earlier release run of the top (top-release-1) had
  failed `levels` and `record` because no run of the slice had been made in
  its build folder; `make release` runs the slice first.

## Building and testing

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off of record and not part of this repository. Only its `SIGNOFF PASS`
counts as signed off; the project's own scripts cover what it does not
measure. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are in `tools/README.rst`.

- `make ci` is the test command, which `.ci/run` calls. It runs three lanes
  side by side. One runs the top's function sign-off (lock, design, bench,
  mutants and coverage), the longest step, on half the threads. The second
  runs the reference model's tests, the failing cases of the own checks,
  synthesis of both levels, the slice's stitched placement with the
  floorplan check, equivalence of the placed netlist with the RTL, the
  slice's early sign-off and its function sign-off. The third starts once
  synthesis is done and runs the top's early sign-off. On commit 2ab00c0,
  which set the lanes this way, it passed 11 of 11 steps in 17 minutes with
  THREADS=8 (12 jobs while the top's early sign-off runs), beside a whole
  sign-off of the top on the same machine.
- `make signoff` rebuilds both levels from the committed files to GDS, LEF,
  per-corner Liberty, netlist and SPEF under `build/`, runs the sign-off
  command whole at the slice and then at the top, and then the project's own
  checks. A failing step does not stop the ones after it. `SIGNOFF_JOBS`
  sets the sign-off command's parallel checks apart from the layout's
  `THREADS`; with 12, the top's four constraint audits run side by side. On
  commit 0eafe19 the whole target took 4 h 30 min, 3 h 46 min of it in the
  top's sign-off run.
- `make release` rebuilds both levels and runs `signoff run
  signoff/NAME.toml --release` at the slice and then at the top, which
  applies the release bars at a level. It compares the figures with
  `runs/signoff.csv`, so it runs on its own after a `make signoff` with
  `SIGNOFF_RECORD=--record` whose figures are committed. The top's run needs
  the slice's passing run in `build/signoff/dsa_slice` on the same GDS (run
  record *Release runs*). From a clean clone of commit 0887158 the whole
  target took 4 h 33 min with `THREADS=8 SIGNOFF_JOBS=12`, 3 h 51 min of it in
  the top's run.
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
