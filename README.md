# Bateleur-DSA

Bateleur-DSA is the depth-stencil surface addresser of a GPU render backend.
It takes 2x2-quad depth and stencil requests on eight valid/ready ports, steers
each quad by its screen tile to one of eight identical slices, computes the
depth, stencil and metadata addresses with their tiled swizzle and bank hash,
caches the per-quad metadata in two 128x64 SRAMs a slice, merges quads into
64-byte bursts and sends them to the memory fabric on four credit-based
channels. It is built in ASAP7 for a 943 ps core clock at SS, as eight
hardened `dsa_slice` partitions under the `bateleur_dsa` top.

<img src="runs/bateleur_dsa.png" width="480" alt="routed top with its eight slices, run top-24">

The routed top of run top-24, 639 x 320 um, with its eight slices in two rows
and the spine between them, shaded by cell density (a single slice is in
[runs/dsa_slice.png](runs/dsa_slice.png)).

The RTL is frozen at commit cf04358, which repairs five faults seen at the
ports of release 1.0 (*Bateleur-DSA plan*, section *RTL freeze*). Both levels
were laid out again from it, with no ECO on the databases of release 1.0, and
pass the sign-off command: `SIGNOFF PASS` at `dsa_slice` (slice-signoff-8, on
slice-13) and at `bateleur_dsa` (top-signoff-6, on top-24), and every own check
passed on that build, flat timing of the top with its slices included (run
record *Layout and sign-off of the repaired RTL*). `signoff/pending` is empty.
The top's flow ends with a sizing ECO stage on the routed database
(`flow/eco.tcl`), which every build runs; no ECO script or patch stands
outside the build. Release 1.0, the design of commit 0eafe19 (run record
*Release runs*), is the last release: the repaired design has had no release
run.

## Targets and results

Each figure names its run and the commit it was built from. `runs/runs.csv`
lists the layout and sign-off runs, `runs/signoff.csv` the recorded sign-off
figures, and `runs/*.rst` the records. Slice-13 and top-24 were built from the
RTL, flow and stage rules of commit af32475; a clean clone of commit 7632c08
rebuilt both `final.def`, netlists and SPEF byte for byte, and both GDS but
for their time stamps (run record *Layout and sign-off of the repaired RTL*).

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| setup at SS, every mode | 943 ps | slice +36.9 ps, top +24.0 ps | slice-signoff-8, top-signoff-6 | af32475 |
| hold at FF, every mode | met | slice +9.7 ps, top +7.4 ps in every mode | slice-signoff-8, top-signoff-6 | af32475 |
| flat timing of the top with its slices | met in every mode | met: setup +10.8 ps at SS, hold +7.0 ps at FF | top-flat-13 | af32475 |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 (seed 1) | bench of slice-signoff-8 | f3c14e0 |
| quad accepted to burst issued | at most 14 cycles | 14 | bench of slice-signoff-8 | f3c14e0 |
| SLVT share | at most 28% of cells | slice 6.0%, top 6.0%, block 6.0% | slice-13, top-24 | af32475 |
| hold buffers | under 8% of cell area | slice 2.31%, top 6.69% | slice-13, top-24 | af32475 |
| scan chains | at most 1,500 flops, within 2% | 40 chains of 1,204 to 1,207 flops | top-24 | af32475 |
| slice outline | 1:1.6 at 54% | 1:1.626, 54.1% at the floorplan, 58.2% of the core (sign-off) | slice-13 | af32475 |
| top outline | 2:1 | 639.36 x 319.68 um, 204,391 um2 against 206,000 | top-24 | af32475 |
| channels between slices | at most 12 um | 8.53 um | top-24 | af32475 |
| static IR drop | 3% at 1.25 times the workload's power | 1.705% (slice 0.316%, top 1.048% at the workload's power) | slice-signoff-8, top-signoff-6 | af32475 |
| size | about 26,000 cells a slice, 16,000 in the top | slice 25,870, top 46,274 (synthesized) | slice-signoff-8, top-signoff-6 | af32475 |
| mutants | 85% of all, 70% of control | slice 100% and 95%, top 96.7% and 100% | slice-signoff-8, top-signoff-6 | f3c14e0 |
| coverage | 90% of lines and branches | slice 99.3% and 99.4%, top 99.2% and 98.2% | slice-signoff-8, top-signoff-6 | f3c14e0 |
| scan shift and BIST on the routed netlists | pass | pass (40 and 5 chains flop by flop; March C- clean and with a planted fault) | top-24, slice-13 | af32475 |
| four-state and capture simulations of the RTL | pass | pass | RTL of cf04358 | af32475 |

The block's SLVT share weighs eight slices and the top by their cell counts.
The drop at 1.25 times the workload's power adds the two levels' drops, since
they add in the chip. Shift and capture power are in the integration notes.

## Closed and open

- The five RTL repairs of commit cf04358: a commit withdrawn during the flush
  now keeps the ports closed until every slice's scan has ended, and the scan
  moves on only with an SRAM access it was given; the ring's commit state
  clears as `ring_rst_n` is asserted, without `ring_clk`, so memory BIST with
  only `clk` and `tck` running is no longer refused; a write just after a
  commit or a reload completes is taken; of two fills for one slot only a
  fill that matches a waiting slot of its generation can win; a write at the
  start of a reload is refused. Each has a bench case that fails on the RTL of
  commit 04092fc and passes now (*Bateleur-DSA verification*, section *Cases
  for the RTL repairs*).
- With the outline derived from the repaired netlist the slice's core tipped
  to another row count and the top missed global route by 75.1 ps (scratch
  runs slice-11 and top-22). The slice's core is now held at slice-10's
  outline (`CORE_SIZE`).
- The top's setup repairs see the fabric request outputs' maximum delay 20 ps
  above the budget, since flat timing ends their budget earlier: without
  it, flat timing read -8.1 ps on two of them (top-flat-12). The committed
  budgets are unchanged.
- The top's input paths are repaired against a minimum input delay 25 ps
  lower in the functional modes and 50 ps lower for the scan inputs in shift,
  so that they also hold against flat timing's reference (*Bateleur-DSA
  constraints*, section *Reference of the top's port budgets*).
- Top mutant 25 and slice mutant 92 survive, each with the reason in
  *Bateleur-DSA verification*. They are the only survivors in the sign-off
  runs of this build (slice-signoff-8, top-signoff-6).
- In four states the bench passes only with the slices' `generation` flops
  deposited, which it cannot do itself (*Bateleur-DSA verification*, section
  *What the runs do not check*).
- `make handoff HANDOFF_RUN=top-signoff-6` built the 83 hand-off views of
  the repaired design from this build (*Bateleur-DSA integration notes*,
  section *Hand-off views*).
- Release 1.0 stays the design of commit 0eafe19, whose release runs
  (slice-release-3, top-release-2) rebuilt slice-10 and top-21 byte for byte
  from a clean clone of commit 0887158 and passed the release bars (run
  record *Release runs*). `make release` has not been run on the repaired
  design.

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
  synthesis is done and runs the top's early sign-off. On commit 7632c08,
  from a clean clone with an empty home folder, it passed 11 of 11 steps in
  12 min 30 s with THREADS=8 (12 jobs while the top's early sign-off runs),
  beside the last hour of a whole sign-off of the top on the same machine.
- `make signoff` rebuilds both levels from the committed files to GDS, LEF,
  per-corner Liberty, netlist and SPEF under `build/`, runs the sign-off
  command whole at the slice and then at the top, and then the project's own
  checks. A failing step does not stop the ones after it. `SIGNOFF_JOBS`
  sets the sign-off command's parallel checks apart from the layout's
  `THREADS`; with 12, the top's four constraint audits run side by side. On
  commit 0eafe19 the whole target took 4 h 30 min, 3 h 46 min of it in the
  top's sign-off run. The build of the repaired RTL went through the same
  steps one at a time (run record *Layout and sign-off of the repaired
  RTL*): the layouts in 5 min, the slice's sign-off run in 11 min 19 s and
  the top's in 1 h 14 min, both with `-j 12`, and the own checks.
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
