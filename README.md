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

The design is **not signed off**. Both levels are built at full size; the
slice is routed to GDS, and the top is placed and routed with the slices as
macros. Open items are listed below and in `signoff/pending`.

## Targets

Figures name the run that made them. `runs/runs.csv` has every layout run and
`runs/*.rst` the records of the runs that decided something.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | 943 ps | slice routed +18.3 ps WNS (17 entries) | layout of the slice, `make route-slice`, commit 78ac4d5 with 4 chains |
| hold at FF | met | slice routed +10.5 ps | same |
| sustained workload | at least 0.9 quads per slice cycle | 0.929 | bench `+test=workload`, seed 1 |
| quad accepted to burst issued | at most 14 cycles | 13 (first burst), 14 (second burst of a two-plane quad) | bench `+test=latency` |
| SLVT share | at most 28% of cells | slice 3.1% routed, top 4.9% synthesized | slice layout; top synthesis |
| hold buffers | under 8% of cell area | slice 1.8% | slice layout |
| slice size | about 26,000 cells | 26,173 synthesized (29,256 routed) | synthesis at `COALESCE_ENTRIES` = 17 |
| top size | about 16,000 cells | 46,083 synthesized | top synthesis; see *Bateleur-DSA plan*, section *Sizing* |
| whole block | about 224,000 cells | 255,467 synthesized | 8 x slice + top |
| scan chains | at most 1,500 flops, within 2% | slice 5 chains; top chains 1,208 to 1,210 by estimate | plan, section *Scan* |
| slice outline and utilization | 1:1.6 at 54% | 75.2 x 118.8 um, 58% after placement | floorplan check |
| static IR drop | 3% in all, 0.4% slice, 2.0% top | slice estimate 1.2% (not met) | slice layout report |

## Open items

- The top's own size is about three times its estimate, set by the run
  windows and the fill slots that the throughput and the fill port need.
- The slice's IR-drop estimate is over its 0.4% share.
- The whole sign-off run has not passed at either level; `signoff/pending`
  lists each miss with its figure.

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
