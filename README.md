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

**Status: release 1.2, the lane-enable repair, is signed off at both levels
(`SIGNOFF PASS` with the release bars: slice 775afe6, top d96a82e, also from
a clean-clone release run, and again on a replaced build machine from
committed files, with databases of the same MD5), and flat timing and the
own checks pass on it except skew (91.3 ps against 30 ps, listed in
`signoff/pending`).** The repair holds
channel 8's lane enable on, ends a frame short when its map lane is switched
off, gives the PHY views an early and a late arc at every corner, and blocks
M4 to M7 over the whole PHY but its pins (runs/lane_enable_repair.rst). The
slice and its views were built at 775afe6. The top's builds at 45ce48e and
3ff6719 stopped on the new PHY abstract (a tree-stage congestion stop, then
71 router violations at the PHY edge); each cause has a fix in the flow, and
the build at d96a82e routed with no violation. Both levels were a new run
from committed files, not an ECO on the release 1.1 databases, and no ECO
script or metal patch of an earlier release is left in the tree. Releases 1.0
and 1.1 remain as recorded (runs/release.rst); their top does not match the
repaired slice's ports.

![routed top level, build d96a82e](doc/images/sorell_cmm_routed.png)

## Targets and results

Figures name the commit and the run that made them. Runs are described in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`).
"Estimate" marks a figure that rests on the SRAMs' typical-only views. The
rows give the repaired design: the slice built at 775afe6 (`make
cmm_slice-final cmm_slice-views`, four threads) and signed off in
`build/signoff/cmm_slice` with `--release`; the top built at d96a82e (`make
sorell_cmm-final`, eight threads) and signed off in `build/signoff/sorell_cmm`
with `--record` (record commit 32b7167), then with `--release` in
`build/signoff/rel_sorell_cmm`; the own checks (`make own-checks
THREADS=4`) and scan shift on those two builds.

| target | limit | result | commit, run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.000 | 775afe6, slice sign-off run (bench) |
| latency, PHY pins to result | at most 14 cycles | 13 | same |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | pass at RTL at both levels, including the lane-enable and cut-frame cases of `packets` and `random`; 100% and 100%; slice 28/30 and 16/20; the top's reset-edge bench (`tests/`, four runs, an extra bench that a release does not count) passes, and fails on each of seven reset-path changes (runs/reset_edges_bench.rst) | 775afe6, slice sign-off run; top: `make function` at 775afe6 (bench, coverage and mutants pass); reset-edge bench: 9e988d2, top run `--only design,bench,coverage,mutants` (`build/signoff/extra_sorell_cmm`) |
| gate-level bench | every bench run on the netlists | pass at both levels (synthesized and final netlists, 20 of 20 each) | 775afe6 slice and d96a82e top sign-off runs (gatesim) |
| cells per slice (synthesis) | planned 22,000, at most 33,000 | 14,291 at `WINDOW` 3 | 775afe6, slice sign-off run (size) |
| cells at the top (synthesis) | planned 14,000, at most 21,000 | 8,346 | d96a82e, top sign-off run (size) |
| slice outline | 124.416 x 149.040 um, at most 18,545 um2 | 124.416 x 149.040 um, 18,543 um2 | 775afe6, slice sign-off run (goals) |
| slice timing, every mode and corner | 0 ps or more | setup +5.0 ps, hold +22.0 ps (estimate) | 775afe6, slice sign-off run |
| slice layout, DRC, LVS, static drop | clean; 0.7% | pass; drop 0.42% VDD, 0.41% VSS | same |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, `--release`, record 20 of 20) | same |
| top timing, every mode and corner | 0 ps or more | setup +42.4 ps (func, SS); hold +16.6 ps (SS, from the PHY data with its 50 ps early arc), +22.6 ps (TT), +16.8 ps (FF), both modes; sign-off `slack` 30 of 30 | d96a82e, top sign-off run |
| top layout, DRC, LVS | clean | pass: `drc` 3 of 3 (deck on 455 of 2,275 windows), `routing` 6 of 6, `lvs` 7 of 7 | d96a82e, top sign-off run |
| top electrical and clocks | limits of the sign-off configuration; clock slew 60 ps at TT; port registers within 47.05 ps of the mean | electrical pass (13 of 13), clocks pass (10 of 10) | d96a82e, top sign-off run |
| static IR drop | 2.5% per rail (0.7% slice, 1.8% top) | slice 0.42% VDD, 0.41% VSS; top 1.241% VDD, 1.215% VSS, 0.627% VDD_PHY; sum over both levels 1.658% VDD, 1.630% VSS (`make ir-sum`, pass) | 775afe6 slice and d96a82e top sign-off runs (ir); own checks |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks with `--record`; 31 checks with `--release`, record 20 of 20) | d96a82e, top sign-off runs (`build/signoff/sorell_cmm`, `build/signoff/rel_sorell_cmm`) |
| SLVT share | at most 35% of cells | 6.5% flat (slice 7.0%, top 1.0%) | own checks (`make vt-share`) |
| scan chains | at most about 1,200 flops, balanced within 10% per level | slice 742, 742, 742; top 1,117, 1,118, 1,118 and the 24 slice chains; 21,161 scan flops, none off a chain, every chain shifts through (`make scan-shift`, pass at both levels) | 775afe6 slice, d96a82e top |
| skew across levels | 30 ps at SS | **not met**: 91.3 ps over 21,189 register clock pins (97.1 ps in release 1.1); listed in `signoff/pending` | own checks (`make skew`) |
| idle power | at most 15% of full load | 6.4% for the chip (3.60 of 56.51 mW of standard-cell power at TT), 5.2% for the slice | own checks (`make idle-power`) |
| flat timing, both levels | 0 ps or more | pass: setup +36.0 ps (func, SS); hold +16.6 ps (SS, FF), +22.3 ps (TT); shift passes at every corner | own checks (`make flat-timing`) |
| four-state reset run | no control output unknown after reset | pass (`make fourstate` on the repaired RTL) | 775afe6 |

## Releases

| release | builds | records | sign-off | skew | state |
|---|---|---|---|---|---|
| 1.0 | slice c3d65cc (`make cmm_slice-final`, four threads) with views at 82288d9; top 5b4b609 (`make sorell_cmm-final THREADS=8`, from before the thread count was pinned) | eccd605 | **SIGNOFF PASS** at both levels, also from a clean clone with the release bars, on databases with the same MD5 (runs/release.rst) | 249.9 ps | released |
| 1.1 | slice 97361fc with views at a9b9ab4; top 66ff7e5 (each level's thread count pinned in its setup) | 69da299 (release run), this commit (its record) | **SIGNOFF PASS** at both levels with the release bars, from one uninterrupted clean-clone `make release` of 69da299 (3 h 35 min) whose databases have the working builds' MD5; own checks pass except skew (runs/release.rst) | 97.1 ps | released |
| 1.2 | slice 775afe6 with its views; top d96a82e (the lane-enable repair) | 32b7167 | **SIGNOFF PASS** at both levels with the release bars, from one uninterrupted clean-clone `make release` of 44ec85e with the record commit 32b7167 pulled in before its sign-off step (3 h 20 min), whose databases and netlists have the working builds' MD5 (the GDS differs only in its date records); own checks pass except skew; hand-off views written (runs/handoff_manifest.csv); rebuilt on a replaced machine with the same MD5 and signed off again with the release bars at both levels (slice 29 checks, top 31 at 9e988d2) (runs/release.rst) | 91.3 ps | released |

## Layout

| path | contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs and clock gates behind wrappers |
| `models/` | behavioural models of the two SRAM macros |
| `model/` | reference model and its self-check |
| `tb/` | top-level testbench, PHY model and the bench package that feeds it |
| `tests/` | the project's own top-level bench of reset edges and status cuts, run by the top's sign-off configuration as an extra bench |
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

The RTL was frozen at the RTL of commit 105322d, which the first complete pass
used unchanged and which that pass gave no reason to change. It changed once
since, at 775afe6, for two faults that failing bench runs showed: channel 8
locked out by its own lane enable, and a frame that a disabled map lane cut
being completed by the next frame (runs/lane_enable_repair.rst). The slice outline
at freeze is 124.416 x 149.040 um (core 122.256 x 146.880 um). From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test; CI runs the bench, coverage and mutants on every change
(`make test`). See the status section of `doc/plan.rst`.

## Open

* Skew across both levels is 91.3 ps against 30 ps (`make skew`, slice
  775afe6, top d96a82e; 97.1 ps in release 1.1), after five attempts
  (runs/clock_distribution.rst). The top's own registers spread 91.3 ps
  (677.6 to 768.9 ps at SS; the latest are PHY capture registers behind
  their channel gates, the earliest distributor stations), and the slices'
  registers together 45.3 ps (717.0 to 762.3 ps), so the top tree and the
  slices' pin arrivals each miss 30 ps on their own. No attempt was made on
  the repaired build.
* Mutants that survive the slice's mutant checks (both pass their bars): 0
  (a read enable during reset, which loads only the word registers), 4 (a
  result loading in the cycle that reset arrives; the merger masks each
  slice's valid with a reset leaf equal to the slice's own reset register,
  so it cannot show at the top's pins with a reset of 4 cycles or more, and
  the reset-edge bench passes on it (runs/reset_edges_bench.rst); the
  project's four-state run fails on it, `tclsh scripts/fourstate/run.tcl
  -rtl DIR` with the mutation applied to a copy of `rtl/` reading "slice
  res_valid unknown" at edges 8 and 39, but the slice's sign-off
  configuration takes no slice-level bench), 92 (any slice-bus word decoded as packet data), 100 (the
  path-table SRAM enabled every cycle), 102 (one stage valid left out of the
  root gate enable) and 111 (the root gate held open after reset). 92 and
  102 were traced by reading the RTL, not proven: the configuration decoder
  forwards data words to a slice only inside a packet that a header opened
  and that no other word has abandoned, so the extra words that 92 takes as
  data are always followed by a header before any last word; under 102 a
  threshold write that finds the root gate closed waits in stage 4 and moves
  on with the next word that opens the gate, still ahead of every later
  candidate. The top's `make function` run at 775afe6 left
  12, 92 and 98 (root gate enables held at 1 in slices 6 and 7, a map read
  enable held at 1 in slice 4). The bench is locked, so no test was added.
* The reference model gives a status payload as the counters stand at the
  request's launch edge, not at the fixed cuts of the interface (Results), and
  the locked bench reads status payloads within a tolerance window. Only the
  reset-edge bench (`tests/`) checks the cuts at exact edges, and only around
  resets: it takes the model's state at the cut edges and works seven counts
  out by hand. The sign-off command runs it as an extra bench, not at a
  release.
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

Fixed in this pass: channel 8 stays enabled whatever bit 8 of a PHY-control
payload holds; a frame that is filling when its map lane goes off ends
short, in launch order (the new slice input `map_lane_off`); the PHY views
carry a late (240 ps) and an early (50 ps) output arc at every corner; the
PHY abstract blocks M1 to M7 over the whole cell but its pins, and the
floorplan check fails on any open band (it found 1,238 on the previous
abstract). The locked bench runs that failed on the frozen RTL (`packets`,
`random` seeds 1 to 4) pass at both levels and at `WINDOW` 2, and the
model's self-check follows the new rules. The top flow gained what the
blocked PHY abstract needed: leaf buffers and gates legalized before the
tree's global routes, reroutes that allow the one-track overflow at the PHY
edge, and straps kept 2 um off the PHY (runs/lane_enable_repair.rst).

The layout pictures of both levels, placed and routed, and each level's
clock nets alone are in `doc/images/`, written by `flow/image.tcl` (`make
LEVEL-image`): the slice's from the repaired slice (775afe6), the top's from
the repaired top (d96a82e).
