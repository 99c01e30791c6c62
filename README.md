# Sorell-CMM

Sorell-CMM is the calorimeter muon-quality matcher of a Level-1 muon trigger
ASIC, in ASAP7 at 1.0625 GHz (941 ps). For every muon candidate it reads a
3x3 tower window of the calorimeter energy map at two depth crossings along
the candidate's expected path, sums the EM and hadronic energy of each window,
and decides whether the deposits look like a minimum-ionizing particle. Eight
identical hardened slices (`cmm_slice`, one per phi sector, 16 map SRAMs and
one path-table SRAM each) sit on either side of a spine that runs east from
the receive PHY. The top (`sorell_cmm`) holds the PHY interface, the
distributor, the configuration decoder and the result merger, and returns one
96-bit result per cycle, 13 cycles after the candidate leaves the PHY.

**Status: not signed off.** See the table below and `signoff/pending`.

![placed top level](doc/images/sorell_cmm_placed.png)

## Targets and results

Figures name the commit and the run that made them. Runs are described in
`runs/` (table `runs/runs.csv`). "Estimate" marks a figure that rests on the
SRAMs' typical-only views or on stand-in views.

| target | limit | result | commit, run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.000 | 467aa96, `signoff run --only bench` (workload) |
| latency, PHY pins to result | at most 14 cycles | 13 | 467aa96, `signoff run --only bench` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% and 100%; top 30/30 and 19/20, slice 28/30 and 17/20 | 467aa96, `make function` |
| cells per slice (synthesis) | planned 22,000, at most 66,000 | 14,785 at `WINDOW` 3 (11,092 at 2) | e014aca, `make cmm_slice-synth`; runs/slice_window.rst |
| cells at the top (synthesis) | planned 14,000, at most 42,000 | 8,229 | e014aca, `make sorell_cmm-netlist` |
| slice outline and utilisation | 1:1.2 at 54% | 124.4 x 149.0 um (1:1.198), 54.7% with room kept for later cells | e014aca, `make ci-place` floorplan check |
| slice setup at SS, placed | WNS at least -47 ps | +0.6 ps (estimate) | flow before cdf6736, runs/slice_placement.rst |
| top setup at SS, placed | WNS at least -47 ps | +92.5 ps, ideal clocks (estimate) | 1e430fc, runs/top_slice_views.rst |
| slice setup and hold, routed, signoff timing | 0 ps or more, every mode and corner | final slice: setup +17.2 ps at SS; hold -6.2 ps (func, FF, scan_in to SI) and -72.5 ps (shift, SS, scan_en); estimate | flow of 49fbf8b less the scan net rename, `signoff run --only timing,layout,structure,size` (partial); signoff/pending |
| slice layout checks | clean | placement, grid, macros, clocks, constraints, exceptions pass; routing check 9,434 markers, structure 3 items | same run; runs/slice_route.rst |
| top channels and die | channels at most 12 um | 10.368 um; die 641.4 x 340.7 um | 1e430fc, runs/top_slice_views.rst |
| SLVT share | at most 35% of cells | slice 0.2% after the tree, 1.3% on the first routed slice | flow before cdf6736, runs/slice_clock_tree.rst |
| idle power | at most 15% of full load | 4.7% slice, 4.4% chip (estimate on stand-ins) | 9a57436, `make idle-power` on scratch inputs |
| static IR drop | 2.5% per rail (0.7% slice, 1.8% top) | not measured by sign-off; top grid estimate VDD 1.77%, VSS 2.20% on trial views | runs/top_trial_views.rst |
| skew across levels | 30 ps at SS | not met: 68.5 ps inside the first routed slice alone | 9a57436, `make skew` on scratch inputs |
| flat timing, both levels | 0 ps or more | not run: no final database at either level | open |
| sign-off | SIGNOFF PASS at both levels | not run whole at either level | open |

## Layout

| path | contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs and clock gates behind wrappers |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | reference model and its self-check |
| `tb/` | top-level testbench, PHY model and the bench package that feeds it |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow: common stage scripts, make rules, and per-level setup, floorplan, power grid, clock and ECO scripts |
| `views/` | the receive PHY's abstract and timing views, with their generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`
5, `iverilog`, `klayout`, Tcl 8.6, Python 3, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off. The ASAP7 platform is read where it is installed
(`FLOW_HOME`, default `/opt/orfs/flow`).

## Use

    make test            # the CI checks (what .ci/run calls)
    make model           # reference-model self-check
    make cmm_slice-final # slice to GDS; likewise sorell_cmm-place and so on
    make signoff         # every level from a clean checkout to GDS, then signoff and the own checks

`build/` holds every result and is not committed. The test command is
`make test`.

## Open

* The slice reached GDS (runs/slice_route.rst) and passed part of
  `signoff` (placement, grid, macros, clocks, constraints, exceptions); its
  routing check, hold in shift and structure fail, and gate-level simulation,
  equivalence, power, IR, DRC and LVS were not run. The top has not reached
  GDS, so `signoff` has not run whole at either level, and flat timing, skew, IR sum and the scan shift
  simulation on final netlists are not run. `signoff/pending` lists the
  misses seen so far with their figures.
* A routed slice's register clock spread alone exceeds the 30 ps skew
  target across levels.
* The top was placed on views of that first routed slice; its clock tree,
  its own scan chains and its routing are not built on real views yet.
* RTL freeze is not declared.
* The locked cell counts (44,000 per slice, 28,000 at the top) are twice the
  planned 22,000 and 14,000 of the requirements, which doubles the size
  check's allowance; this stands in `signoff/pending` as `lock_cells`.
* `WINDOW` 2 is tested by the project's own target (`make bench-window2`),
  because `signoff` builds the design once and a second bench with a define
  ran against the `WINDOW` 3 netlist.

The layout pictures of both placed levels are in `doc/images/`, written by
`flow/image.tcl` (`make LEVEL-image`).
