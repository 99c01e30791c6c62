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

**Status: releases 1.0 and 1.1 are signed off and released.** Release 1.0
(slice c3d65cc, top 5b4b609, records eccd605) and release 1.1 (slice
97361fc with views at a9b9ab4, top 66ff7e5, release run at 69da299) each end
`SIGNOFF PASS` at both levels from a clean clone with the release bars
(runs/release.rst). Release 1.1 redesigns the clock distribution
(runs/clock_distribution.rst). Its one open item is the skew across both
levels, 97.1 ps against 30 ps (249.9 ps in release 1.0; see Open and
`signoff/pending`).
RTL freeze is declared (see Freeze).

![routed top level](doc/images/sorell_cmm_routed.png)

## Targets and results

Figures name the commit and the run that made them. Runs are described in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`).
"Estimate" marks a figure that rests on the SRAMs' typical-only views. The
table gives the release 1.1 builds: the slice built at commit 97361fc
(`make cmm_slice-final`) with its views at a9b9ab4 (`make cmm_slice-views`),
and the top built at 66ff7e5 (`make sorell_cmm-final`), each from committed
files; the sign-off runs are `build/signoff/cmm_slice` and
`build/signoff/sorell_cmm` of those builds. The release run of 69da299
rebuilt the same databases (same MD5) and repeated every figure below
(runs/release.rst).
Release 1.0's figures are in the Releases table below and in the README of
eccd605.

| target | limit | result | commit, run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.000 | 97361fc, slice sign-off run (bench) |
| latency, PHY pins to result | at most 14 cycles | 13 | same |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% and 100%; both levels pass the mutants check | both sign-off runs |
| cells per slice (synthesis) | planned 22,000, at most 33,000 | 14,768 at `WINDOW` 3 | 97361fc, slice sign-off run (size) |
| cells at the top (synthesis) | planned 14,000, at most 21,000 | 8,220 | 66ff7e5, top sign-off run (size) |
| slice outline | 124.416 x 149.040 um, at most 18,545 um2 | 124.416 x 149.040 um, 18,543 um2 | 97361fc, slice sign-off run (goals) |
| slice timing, every mode and corner | 0 ps or more | setup +9.0 ps, hold +17.8 ps (estimate) | 97361fc, slice sign-off run |
| slice layout, DRC, LVS, static drop | clean; 0.7% | pass; drop 0.42% VDD, 0.42% VSS | same |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | same |
| top timing, every mode and corner | 0 ps or more | setup +28.9 ps (func, SS); hold +13.5 ps (FF), +25.5 ps (SS), +25.7 ps (TT), both modes | 66ff7e5, top sign-off run |
| top layout, DRC, LVS | clean | DRC, LVS and routing pass; no short, no router marker | same |
| top electrical and clocks | limits of the sign-off configuration; clock slew 60 ps at TT; port registers within 47.05 ps of the mean | electrical pass; clock slew 47.4 ps at TT; port registers within 22.0 ps at SS | same |
| static IR drop | 2.5% per rail (0.7% slice, 1.8% top) | slice 0.42% VDD, 0.42% VSS; top 1.24% VDD, 1.22% VSS, 0.63% `VDD_PHY`; summed 1.66%, 1.63% and 0.63%, pass | both sign-off runs (ir); `make ir-sum` |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | 66ff7e5, top sign-off run |
| SLVT share | at most 35% of cells | 8.3% flat (slice 8.8%, top 1.4%) | `make vt-share` on both final builds |
| scan chains | at most about 1,200 flops, balanced within 10% per level | slice 741, 742, 742; top 1,102, 1,102, 1,103; all 27 chains shift through at the top (21,107 scan flops, none off a chain); pass at both levels | `make scan-shift` on both final builds |
| skew across levels | 30 ps at SS | not met: 97.1 ps over both levels (top registers 734 to 832 ps, slice registers 743 to 776 ps, 22.5 ps inside each slice); 130.2 ps in the first release 1.1 build, 249.9 ps in release 1.0; runs/clock_distribution.rst | `make skew` on both final builds |
| idle power | at most 15% of full load | 6.1% for the chip (3.417 mW against 56.251 mW at TT; 3.909 and 60.193 mW in release 1.0), slice 5.3%; 85.1% of the chip's idle power is the free-running branches | `make idle-power` on both final builds |
| flat timing, both levels | 0 ps or more | setup +26.4 ps (func, SS), hold +13.3 ps (FF), +24.2 ps (SS), +25.0 ps (TT), both modes; every driver annotated; pass | `make flat-timing` on both final builds |

## Releases

| release | builds | records | sign-off | skew | state |
|---|---|---|---|---|---|
| 1.0 | slice c3d65cc (`make cmm_slice-final`, four threads) with views at 82288d9; top 5b4b609 (`make sorell_cmm-final THREADS=8`, from before the thread count was pinned) | eccd605 | **SIGNOFF PASS** at both levels, also from a clean clone with the release bars, on databases with the same MD5 (runs/release.rst) | 249.9 ps | released |
| 1.1 | slice 97361fc with views at a9b9ab4; top 66ff7e5 (each level's thread count pinned in its setup) | 69da299 (release run), this commit (its record) | **SIGNOFF PASS** at both levels with the release bars, from one uninterrupted clean-clone `make release` of 69da299 (3 h 35 min) whose databases have the working builds' MD5; own checks pass except skew (runs/release.rst) | 97.1 ps | released |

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

* Skew across both levels is 97.1 ps against 30 ps (`make skew`, release
  1.1 builds; 130.2 ps in the first 1.1 build, 249.9 ps in release 1.0),
  after five attempts. The latest top registers are one gate group that the
  balance left 35.5 ps late at its largest size, and the slice registers
  spread 22.5 ps inside each slice (runs/clock_distribution.rst). The late
  group is traced there: a long-wire stage under its gate, and a retap rule
  that declined it. A trial top with a wider retap reach, built in a
  scratch folder, reached 68.7 ps with better setup and hold; it is
  recorded there and not released.
* Mutants that survive the sign-off's mutant checks (both pass their bars):
  slice 0, 4, 93, 99 and 110, top 97 (runs/release.rst, release 1.1
  section). Two of them are test gaps (a result loading in the cycle that
  reset arrives; a last word without a header of its own); the bench is
  locked, so no test was added.
* `WINDOW` 2 is tested by the project's own target (`make bench-window2`),
  because `signoff` builds the design once and a second bench with a define
  ran against the `WINDOW` 3 netlist.
* The top's finish stage routes the whole top again after its repair (about
  45 minutes of detailed routing on eight threads), because a detailed route
  on the routed database did not converge (runs/top_hold.rst).
* The slice views model each output as a lumped load, which reads up to
  19.5 ps apart from flat timing on outputs with 180 ps of slack or more
  (runs/slice_view_boundary.rst). The worst boundary paths agree within
  1.8 ps.

Fixed in this pass: each level's setup pins its thread count; the slice
views carry clock-slew tables and an early copy of each output arc, which
closed the 12.5 ps between flat timing and the top's sign-off on the worst
boundary path (runs/slice_view_boundary.rst); the slice tree is balanced
after the tree builder (22.5 ps inside the slice, from 46.5 ps, and 21.6 ps
shorter; runs/slice_clock_tree.rst); the hand-off views of the release 1.1
builds are written (`make handoff` at 1690a97, its SDC and GDS checks passed;
manifest in `runs/handoff_manifest.csv`); the top's leaves hold their slew on
extraction (at most 20 registers over 30 um, sizes that keep the slew), which
removed the finish stage's per-register clock buffers and with them the
top's hold, clock-slew and port-skew misses (runs/clock_distribution.rst).

The layout pictures of both levels, placed and routed, and the top's clock
nets alone (`doc/images/sorell_cmm_clock.png`) are in `doc/images/`, written
by `flow/image.tcl` (`make LEVEL-image`).
