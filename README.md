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

**Status: the slice is signed off (`SIGNOFF PASS`); the top is not (`SIGNOFF OPEN`).** See
the table below and `signoff/pending`. RTL freeze is declared (see Freeze).

![routed top level](doc/images/sorell_cmm_routed.png)

## Targets and results

Figures name the commit and the run that made them. Runs are described in
`runs/` (table `runs/runs.csv`, sign-off figures in `runs/signoff.csv`).
"Estimate" marks a figure that rests on the SRAMs' typical-only views. The
builds are those of commit 09e5f21 (`make cmm_slice-views sorell_cmm-final`).

| target | limit | result | commit, run |
|---|---|---|---|
| throughput | 1 result per cycle | 1.000 | 09e5f21, `signoff run` of both levels (bench) |
| latency, PHY pins to result | at most 14 cycles | 13 | same |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | pass; 100% and 100%; slice 28/30 and 17/20, top 30/30 and 19/20 | same |
| cells per slice (synthesis) | planned 22,000, at most 66,000 | 14,768 at `WINDOW` 3 | 09e5f21, `signoff run signoff/cmm_slice.toml` (size) |
| cells at the top (synthesis) | planned 14,000, at most 42,000 | 8,220 | 09e5f21, `signoff run signoff/sorell_cmm.toml` (size) |
| slice outline and utilization | 1:1.2 at 54% | 124.4 x 149.0 um (1:1.198); 54.7% placed, 55.2% routed | 09e5f21, slice sign-off run (placement) |
| slice timing, every mode and corner | 0 ps or more | setup +12.6 ps, hold +12.2 ps (estimate) | 09e5f21, slice sign-off run; runs/slice_route.rst run 8 |
| slice layout, DRC, LVS, static drop | clean; 0.7% | pass; drop 0.42% VDD, 0.41% VSS | same |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | same |
| top timing, every mode and corner | 0 ps or more | setup +12.5 ps; hold -2.5 ps at FF, 3 endpoints | 09e5f21, `signoff run signoff/sorell_cmm.toml`; runs/top_route.rst |
| top layout | clean | DRC and levels pass; 8 rail shorts to slice obstructions; LVS 8 shorts through the slices' shared tie net | same |
| top electrical and clocks | limits of the sign-off configuration | 30 pins over the slew limit at SS; clock slew 169.6 ps at TT on 80 pins | same |
| top channels and die | channels at most 12 um | 10.368 um; die 641.4 x 340.7 um, 74.6% | same (placement) |
| static IR drop | 2.5% per rail (0.7% slice, 1.8% top) | slice 0.42%; top VDD 2.64%, VSS 16.05%; summed VDD 3.05%, VSS 16.47% | both sign-off runs (ir); `make own-checks` (ir-sum) |
| SLVT share | at most 35% of cells | 5.9% flat (slice 6.3%, top 0.8%) | 09e5f21 builds, `make own-checks` (vt-share) |
| scan chains | at most about 1,200 flops, balanced within 10% per level | slice 741, 742, 742; top 1,102, 1,102, 1,103; all 27 shift through at the top | 09e5f21 builds, `make scan-shift` (PASS at both levels) |
| skew across levels | 30 ps at SS | not met: 175.1 ps over both levels (45.2 ps inside the slice alone) | 09e5f21 builds, `make own-checks` (skew) |
| idle power | at most 15% of full load | 5.8% for the chip (slice 4.6%) | 09e5f21 builds, `make own-checks` (idle-power) |
| flat timing, both levels | 0 ps or more | not met: setup -4.8 ps (func, SS), hold -2.5 ps (FF); slice alone +13.4 and +12.2 ps | 09e5f21 builds, `make own-checks` (flat-timing) |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top OPEN (24 checks pass, routing, ir, lvs, slack, clocks and electrical stand in `signoff/pending`) | both sign-off runs, the top's after its crossings were listed and its figures recorded |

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

## Freeze

The RTL is frozen at the RTL of commit 105322d, which the first complete pass
used unchanged and which that pass gave no reason to change. The slice outline
at freeze is 124.416 x 149.040 um (core 122.256 x 146.880 um). From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test; CI runs the bench, coverage and mutants on every change
(`make test`). See the status section of `doc/plan.rst`.

## Open

* The top fails sign-off on six checks, each in `signoff/pending` with its
  figure and cause (runs/top_route.rst): rail shorts and a VSS drop at the
  spine's edge rows, which end exactly on the slice edges; LVS shorts through
  the one tie net that drives both constant outputs of each slice; slew on
  long spine nets; clock slew on the free-running top registers; hold
  -2.5 ps on three scan paths; VDD drop 2.64%.
* Skew across levels: the slice alone spreads 45.2 ps, the top's registers
  222 ps, against 30 ps.
* Three own checks across both levels fail and stand in `signoff/pending`
  with their figures: flat timing, skew and the IR sum. Scan shift, SLVT
  share, idle power and the four-state run pass.
* The locked cell counts (44,000 per slice, 28,000 at the top) are twice the
  planned 22,000 and 14,000 of the requirements, which doubles the size
  check's allowance; this stands in `signoff/pending` as `lock_cells`.
* `WINDOW` 2 is tested by the project's own target (`make bench-window2`),
  because `signoff` builds the design once and a second bench with a define
  ran against the `WINDOW` 3 netlist.
* The stage stamps leave out `flow/gds.py`, so a change there alone does not
  restream a GDS.

The layout pictures of both levels, placed and routed, are in `doc/images/`,
written by `flow/image.tcl` (`make LEVEL-image`).
