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

**Status: both levels are signed off.** The slice built at commit c3d65cc
and the top built at commit 5b4b609 end `SIGNOFF PASS` (slice 28 checks, top
30). The top was rebuilt in this pass on slice views whose input checks carry
the on-chip variation derates (runs/slice_view_derates.rst). A clean clone
built the same commits to the same databases, and its sign-off with the
release bars passed at both levels (runs/release.rst). Skew across levels still fails and stands in
`signoff/pending` (see Open). RTL freeze is declared (see Freeze).

![routed top level](doc/images/sorell_cmm_routed.png)

## Targets and results

Figures name the commit and the run that made them. Runs are described in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`).
"Estimate" marks a figure that rests on the SRAMs' typical-only views. The
slice was built at commit c3d65cc (`make cmm_slice-final`, four threads) and
its views at 82288d9 (`make cmm_slice-views`), the top at commit 5b4b609
(`make sorell_cmm-final THREADS=8`), each from committed files; the sign-off
runs are `build/signoff/cmm_slice` and `build/signoff/sorell_cmm` of those
builds. The clean clone of runs/release.rst built the slice, its views and
the top's final database bit for bit the same (MD5).

| target | limit | result | commit, run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.000 | c3d65cc, slice sign-off run (bench) |
| latency, PHY pins to result | at most 14 cycles | 13 | same |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% and 100%; slice 28/30 and 17/20, top 30/30 and 19/20 | both sign-off runs |
| cells per slice (synthesis) | planned 22,000, at most 33,000 | 14,768 at `WINDOW` 3 | c3d65cc, slice sign-off run (size) |
| cells at the top (synthesis) | planned 14,000, at most 21,000 | 8,220 | 5b4b609, top sign-off run (size) |
| slice outline | 124.416 x 149.040 um, at most 18,545 um2 | 124.416 x 149.040 um, 18,543 um2 | c3d65cc, slice sign-off run (goals) |
| slice timing, every mode and corner | 0 ps or more | setup +23.5 ps, hold +4.8 ps (estimate) | c3d65cc, slice sign-off run |
| slice layout, DRC, LVS, static drop | clean; 0.7% | pass; drop 0.42% VDD, 0.41% VSS | same |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | same |
| top timing, every mode and corner | 0 ps or more | setup +18.9 ps (func, SS), hold +10.3 ps (FF), +28.4 ps (SS), +18.0 ps (TT) | 5b4b609, top sign-off run |
| top layout, DRC, LVS | clean | DRC, LVS and routing pass; no short, no router marker | same |
| top electrical and clocks | limits of the sign-off configuration; clock slew 60 ps at TT | pass at every corner; clock slew at most 30.0 ps at TT | same |
| static IR drop | 2.5% per rail (0.7% slice, 1.8% top) | slice 0.42% VDD, 0.41% VSS; top 1.24% VDD, 1.21% VSS, 0.63% `VDD_PHY`; summed 1.66%, 1.63% and 0.63%, pass | both sign-off runs (ir); `make ir-sum` |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | 5b4b609, top sign-off run |
| SLVT share | at most 35% of cells | 5.5% flat (slice 5.8%, top 1.6%) | `make vt-share` on both final builds |
| scan chains | at most about 1,200 flops, balanced within 10% per level | slice 741, 742, 742; top 1,102, 1,102, 1,103; all 27 chains shift through at the top (pass at both levels) | `make scan-shift` on both final builds |
| skew across levels | 30 ps at SS | not met: 249.9 ps over both levels (top registers 883 to 1,133 ps, slice registers 46.5 ps alone); runs/top_clock_closure.rst | `make skew` on both final builds |
| idle power | at most 15% of full load | 6.5% for the chip (3.909 mW against 60.193 mW at TT), slice 5.4%; 88.9% of the chip's idle power is the free-running branches | `make idle-power` on both final builds |
| flat timing, both levels | 0 ps or more | setup +6.4 ps (func, SS), hold +11.0 ps (FF), +28.4 ps (SS), +18.0 ps (TT), both modes; every driver annotated; pass | `make flat-timing` on both final builds |
| release | `signoff run --release` passes at both levels from a clean clone | **SIGNOFF PASS** at both levels with the release bars (slice 28 checks, top 30), on databases with the same MD5 as the working builds | slice views 82288d9 and top 5b4b609, in a clean clone (runs/release.rst); first release 1.0 at f1ed643 |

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
    make release         # the same, with the sign-off command's release bars (--release)
    make handoff         # hand-off views of both levels into build/handoff, with a manifest

Each level's setup pins its own flow thread count (`threads`: 4 for the
slice, 8 for the top), because a stage repeats exactly only at the count it
was built with, so `make signoff` and `make release` rebuild the recorded
databases whatever the caller gives. `THREADS` (default 4) sets the jobs of
the own checks and of the simulators, and `SIGNOFF_JOBS` (default `THREADS`)
sets the sign-off command's parallel jobs.

`build/` holds every result and is not committed. The test command is
`make test`.

## Freeze

The RTL is frozen at the RTL of commit 105322d, which the first complete pass
used unchanged and which that pass gave no reason to change. The slice outline
at freeze is 124.416 x 149.040 um (core 122.256 x 146.880 um). From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test; CI runs the bench, coverage and mutants on every change
(`make test`). See the status section of `doc/plan.rst`.

## Open

* Skew across both levels is 249.9 ps against 30 ps (`make skew`, slice
  c3d65cc, top 5b4b609), after three changes, with what limits it in
  runs/top_clock_closure.rst. The top's registers spread from 883 to
  1,133 ps, the slices' from 983 to 1,039 ps; the seven latest top registers
  (`chain_valid` of the distributor, past 1,050 ps) alone add about 94 ps.
  The best figure was 175.1 ps (09e5f21).
* `WINDOW` 2 is tested by the project's own target (`make bench-window2`),
  because `signoff` builds the design once and a second bench with a define
  ran against the `WINDOW` 3 netlist.
* The top's finish stage routes the whole top again after its repair (about
  45 minutes of detailed routing on eight threads), because a detailed route
  on the routed database did not converge (runs/top_hold.rst). That route
  moves repaired endpoints by up to 11 ps, which the stage's margins (15 ps
  setup, 20 ps hold) cover.
* Flat timing reads the worst setup path, a slice output into the merge
  clock gate, at +6.4 ps, where the top's sign-off reads it with the slice
  view at +18.9 ps. The 12.5 ps between them were not traced; the view's arcs
  from the clock to the outputs take the top's derate as cells.

Fixed in this pass: the slice views' setup and hold checks at the inputs now
carry the on-chip variation derates, which `write_timing_model` had left out;
the top's sign-off had read hold at the slice pins 15.6 ps better than flat
timing, which failed at FF (runs/slice_view_derates.rst). Flat timing across
both levels now passes. The hand-off SDC is written for each corner, since
the port delays follow that corner's clock arrivals (doc/integration.rst).

The layout pictures of both levels, placed and routed, are in `doc/images/`,
written by `flow/image.tcl` (`make LEVEL-image`).
