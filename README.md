# Bateleur-DSA

Bateleur-DSA is the depth-stencil surface addresser of a GPU render backend.
It takes 2x2-quad depth and stencil requests on eight valid/ready ports, steers
each quad by its screen tile to one of eight identical slices, computes the
depth, stencil and metadata addresses with their tiled swizzle and bank hash,
caches the per-quad metadata in two 128x64 SRAMs a slice, merges quads into
64-byte bursts and sends them to the memory fabric on four credit-based
channels. It is built in ASAP7 for a 943 ps core clock at SS, as eight
hardened `dsa_slice` partitions under the `bateleur_dsa` top.

![slice placement](runs/dsa_slice.png)

The design is **not signed off**. Both levels are built at full size and
routed to GDS, the top with the eight slices as macros. The slice has been
through the sign-off command whole once. Open items are listed below and in
`signoff/pending`.

## Targets

Figures name the run that made them. `runs/runs.csv` has every layout run and
`runs/*.rst` the records of the runs that decided something. Bench figures
come from the testbench runs named, on the RTL of commit 4873a73.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 943 ps | slice +39.0 ps (whole sign-off), top +20.2 ps routed | slice-signoff-1; top-9 |
| hold at FF | met | slice +6.5 ps routed; top +8.4 ps routed | slice-6; top-9 |
| shift-mode hold | met | slice +9.4 ps at FF after a hold repair with `scan_en` free | slice-7 (sign-off's slack check on that layout) |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 | bench `+test=workload`, seed 1 |
| quad accepted to burst issued | at most 14 cycles | 13 (first burst), 14 (second burst of a two-plane quad) | bench `+test=latency` |
| SLVT share | at most 28% of cells | slice 4.0%, top 3.7% | slice-6; top-9 |
| hold buffers | under 8% of cell area | slice 1.5%, top 6.1% | slice-6; top-9 |
| slice size | about 26,000 cells | 26,016 synthesized, 28,854 placed | slice-signoff-1 |
| top size | about 16,000 cells | 46,083 synthesized | top synthesis; *Bateleur-DSA plan*, section *Sizing* |
| whole block | about 224,000 cells | 254,211 synthesized | 8 x slice + top |
| scan chains | at most 1,500 flops, within 2% | top 40 chains of 1,208 to 1,210 | top-8, floorplan check |
| slice outline and utilization | 1:1.6 at 54% | 1.62 high over wide, 57.6% with the tree and repair | slice-signoff-1 |
| static IR drop | 0.4% slice, 2.0% top at the workload's power | slice 0.32% (sign-off); top 1.07% VDD, 2.63% VSS by the flow's estimate | slice-signoff-1; top-8 |
| mutants | 85% of 30, 70% of 20 in control | slice 97% and 90%, top 93% and 80% | `signoff run --only mutants` at each level |
| coverage | 90% of lines and branches | passed at the slice | slice-signoff-1 |

## Open items

- The slice's whole sign-off failed DRC, shift-mode hold, port buffering and
  record. The flow now buffers every port and repairs shift hold (run
  slice-7). The M4 spacing markers lie inside the SRAM abstract, whose M4
  straps start 24 nm from its pins against 40 nm; that row stays in
  `signoff/pending` with its cause.
- The top's own size is about three times its estimate, set by the run
  windows and the fill slots that the throughput and the fill port need.
- The top's drop estimate on VSS is over its 2.0% share.
- The top's first whole sign-off was stopped after 40 minutes with crossings,
  rtl and equiv failing on configuration entries for the test modes and the
  stitched scan inputs (`runs/top_signoff_1.rst`); its other checks had not
  reported.
- RTL freeze is not declared yet.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `common/`, `slice/`, `top/`, and the SRAM's simulation model in `models/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the four-state, capture and scan shift checks, and inputs in `tests/cases/` |
| `model/` | the Python reference model (`model/ref`) and the Murphi models (`model/murphi`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and ECO stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, floorplan, constraints, models, verification and the design review |
| `runs/` | the runs table, run records and layout pictures |
| `tools/` | everything that names the team's synthesis, router, simulator and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off of record and not part of this repository, and the tools listed in
`tools/README.rst`.

- `make ci` is the test command. It runs the reference model's tests, the
  function sign-off (lock, design, bench and mutants) at both levels, the
  slice through global placement with the floorplan check, equivalence of the
  placed netlist with the RTL, and the early sign-off of both levels. `.ci/run`
  calls it.
- `make route-slice route-top` builds both levels to GDS, LEF, Liberty,
  netlist and SPEF under `build/`.
- `make model` runs the Murphi models (outside CI).
- `make xcheck capture-check scan-shift` run the project's own test-structure
  simulations.
