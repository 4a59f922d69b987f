# Kakamega-OFB

Kakamega-OFB is the OTUCn-M frame builder of an 800G coherent transport DSP. It
takes eight 100G OTUC slices, drops the 16-byte blocks of the tributary slots
that a slice does not carry, and interleaves the rest with every slice's
overhead into one line frame of M = 120 to 160 slots, sent to the FEC encoder
on a 640-bit bus at five blocks per cycle. It is built in ASAP7 at 1.5 GHz as
eight copies of the hardened partition `ofb_slice` (six SRAM macros each, 48
in all) and the top level `ofb_top` (sequencer, return pipeline, crossbar,
line output, AHB-Lite register port on a 500 MHz clock).

![Placed top level: eight slices along the north edge, the top's logic in the south region](doc/images/ofb_top_small.png)

The specification, interface, floorplan note, partition budgets, design
review and integration notes are in `doc/`. The flow's tools, their versions
and which one runs each step are in `tools/README.rst`.

## Targets and results

The figures come from the clean sign-off run of release 1.1: a fresh clone of
commit `dca4563`, with `build/` linked to an empty folder, rebuilt from
synthesis to GDS and signed off by one `make signoff THREADS=8
SIGNOFF_JOBS=8` (`runs/release_1_1.rst`). Each row names the check or target
that made the figure. The clean run of release 1.2 (commit `8568e1d`,
`runs/release_1_2.rst`) rebuilt the same layouts, and its edited top gave
the same timing, clock, scan, coverage and mutant figures; its cell area is
6,592.4 um2 and its wire length 744,402 um. The release bars of release 1.2
(`--release`, commit `e937e79`, same layouts) gave the same figures. The
compact derivative's figures are in the section on release 2.0 below. It
meets every target of the specification in this table within its own
outline goals; of release 1.1's hold buffer row, it holds 1,237 buffers
(under 1,500), and 211 of them, which their paths would pass without by over
2 ps, are listed.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock | 1.5 GHz (666.667 ps), SS 0.63 V 100 C, 5% OCV | slice setup +40.4 ps, hold +6.9 ps; top setup +28.8 ps, hold +2.0 ps; flat across both levels: setup +23.0 ps (SS), hold +4.1 ps (FF), +9.0 ps (SS) | sign-off `slack` of each level; `make flat-timing` |
| Fabric clock `hclk` | 500 MHz, asynchronous | met at every corner | top sign-off `slack` |
| Scan shift | 250 MHz, both clocks | flat setup +2037.5 ps, hold +4.1 ps | `make flat-timing`; sign-off `slack`, mode `shift` |
| Uncertainty | setup 20 ps, hold 8 ps | applied; sign-off `sdc` passes | both levels |
| I/O budgets | trib 270 ps, line 330 ps, AHB 1.0 ns | sign-off `sdc` and `constrained` pass | both levels |
| Return latency | at most 13 cycles, equal for every slice | 11 cycles for each of the 8 slices, spread 0 | bench `+test=workload` |
| Line throughput per slice | at least 105.2581 Gb/s | 120.09 Gb/s (960.71 over 8; the bench's 1 ps step rounds the period to 666 ps, so the exact figure is 120.00) | bench `+test=workload` |
| Clock insertion | at most 650 ps to every flop and macro | 471.6 ps (SS), 331.5 ps (FF) | `make clock-check`, `make floorplan-figures` |
| Clock skew | 60 ps in a partition, 120 ps over the design | 27.9 ps in a slice, 17.1 ps at the top, 51.3 ps over the design (SS) | `make clock-check` |
| Hold buffers in the top (release 1.1) | fewer than 1,500; none that its path passes without by over 2 ps | 171; 18 pass without by over 2 ps (listed below) | `make floorplan-figures` |
| Outline | top at most 180,000 um2, slice at most 12,774 um2 | 180,000 um2 (600 x 300 um), 12,773 um2 (69.984 x 182.52 um) | sign-off `goals` |
| Starting utilization | 62% (partition) | 62.0% | `make targets-slice` |
| Channels between partitions | at most 12 um | 4.9 um, empty | `make targets-top` |
| SLVT share | at most 32% of cells | slice 4.9%, top 7.0% | `make outline` |
| Static IR drop | 3% per rail, split 0.8% slice and 2.2% top | slice 0.51% (estimate: the SRAMs have typical views only); top 0.97% (at the bump sites) | sign-off `ir` of each level |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.3% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | both levels proved | `make slice-equiv top-equiv`; sign-off `equiv`, `rtl` |
| Cells | about 275,000 (estimate) | 7,654 per slice and 30,334 at the top at synthesis, about 91,600 in all, with `SLICES` = 8, the largest legal value | sign-off `size` |

## Release 2.0: the compact derivative

Release 2.0 is a second configuration of the same sources: the function,
ports, edges, pin order, clocks, modes, layers and targets of release 1.2 in
a 530 x 265 um die (140,450 um2, 2:1, against the goal of 145,000 um2) in
place of 600 x 300 um (`runs/release_2_0.rst`; specification, section 17).
It is built and signed off by `make signoff-compact` in `build/compact`,
and `make signoff` still builds and signs off release 1.2 in `build/`,
bit for bit. Release 2.0 is the commit that brings this section; its clean
sign-off run built the layouts from commit `32ac617`, and the release bars
ran on those layouts at `f19e76f`, whose flow scripts are the same.

- Outline: the slice is reshaped at its area and 62% starting utilization,
  61.02 x 209.25 um (12,768 um2), at a pitch of 66.24 um; pitch, origins and
  M7 straps lie on the 0.576 um grid (design review, row D2). The slice's
  macros stand at 0.3 of the free height from its south edge, which cleared
  its first global route of overflow.
- Crossbar: the derivative's first stage selects by half of the slice row
  (`compact/xbar_by_half.patch`, applied after `eco/` to its RTL copy), with
  the same two stages and latency. At the first global route of the top it
  routed with 3,533 edges over the router's reserve against 7,741 for the
  frozen crossbar, and 1,497 nets crossed the centre against 1,734 (design
  review, row D1).
- Clock: a branch at each slice pin, without the leaf trim of release 1.2,
  the one structure of three trials that passed flat hold (the trim missed
  by 2.7 ps, the tree builder's own tree by 7.0 ps).
- Hold is repaired on OpenROAD's RCX extraction, the sign-off's, which the
  layout tool's own read up to 8 ps more optimistic on the repeater hops;
  port buffers are held at their pins, so that the timing views agree with
  sign-off at every port.

Figures of the derivative from its clean sign-off run (a fresh clone of
`32ac617`, `make signoff-compact THREADS=8 SIGNOFF_JOBS=8`, `build/` linked
to an empty folder), beside release 1.2's:

| Figure | Release 1.2 | Release 2.0 | Check |
|---|---|---|---|
| Die, top | 600 x 300 um, 180,000 um2 | 530 x 265 um, 140,450 um2 | sign-off `goals` |
| Die, slice | 69.984 x 182.52 um, 12,773 um2 | 61.02 x 209.25 um, 12,768 um2 | sign-off `goals` |
| Slice setup, hold (sign-off) | +40.4 ps, +6.9 ps | +58.0 ps, +9.6 ps | sign-off `slack` |
| Top setup, hold (sign-off) | +28.8 ps, +2.0 ps | +19.0 ps, +4.0 ps | sign-off `slack` |
| Flat setup (SS), hold (FF) | +23.0 ps, +4.1 ps | +18.3 ps, +4.1 ps (shift FF +3.3 ps) | `make flat-timing` |
| Clock insertion (SS), skew over the design | 471.6 ps, 51.3 ps | 487.1 ps, 46.4 ps (26.5 ps in a slice) | `make clock-check` |
| Hold buffers in the top | 171 | 1,237 | final DEF |
| Static IR drop, slice and top | 0.51%, 0.97% | 0.62%, 1.23% | sign-off `ir` |
| Top cells at synthesis, cell area | 30,120, 6,592.4 um2 | 26,402, 5,862.6 um2 | sign-off `size` |
| Top wire length | 744,402 um | 571,205 um | sign-off `routing` |
| Power (workload), clock power | 405.04 mW, 10.73 mW | 398.91 mW, 9.86 mW | sign-off `power` |
| Return latency, spread; line rate per slice | 11, 0; 120.09 Gb/s | 11, 0; 120.09 Gb/s | bench `+test=workload` |
| Coverage, top | 99.37% lines, 98.33% branches | 99.37%, 98.33% | sign-off `coverage` |
| Mutants, top | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |
| SLVT share, slice and top | 4.9%, 7.0% | 14.9%, 6.5% | `make outline` |
| First global route, slice and top (edges over the reserve) | 35, 1,543 | 0, 3,533 | router's report |

Signed off and not:
- `ofb_slice_compact`: SIGNOFF PASS with `--record` in the clean run (28
  checks); `ofb_top_compact`: SIGNOFF PASS with `--record` (30 checks,
  `levels`, `equiv` and the planted reload race included).
- Every project check of `make signoff` passed on the derivative in the
  same run: targets (with the 0.576 um grid checks; the landing check
  also runs `targets-grid-bad`, which fails them on a slice moved 16 nm),
  outline, flat timing
  in func and shift, clock check, scan flush through all chains, the
  four-state reset check, views and the views check with its bad-view runs,
  floorplan figures, the three proofs, the own and metastability runs on
  the derivative's RTL.
- Release bars on the same layouts, at commit `f19e76f`: `ofb_slice_compact`
  SIGNOFF PASS with `--release` (29 checks, 669 s) and `ofb_top_compact`
  SIGNOFF PASS with `--release` (31 checks, `record` within its tolerances,
  2,448 s). `signoff/pending` does not exist.
- Release 1.2 rebuilt bit for bit at `32ac617` (final DEFs and netlists of
  both levels and of the edited top), and `signoff run --only
  lock,design,bench` passed on its configurations with the locked bench.
- The choices rest on recorded runs: the crossbar (first global route of
  both), the clock structure (three trials to the ECO stage, timed flat),
  the slice's split of its rows (first global route over placement draws),
  and the extraction (sign-off's SPEF read by the layout tool).

Open for release 2.0 (record, section 12): 211 of the top's 1,237 hold
buffers would leave their path passing by over 2 ps (listed in
`runs/release_2_0_hold_buffers.txt`); 1,497 nets still cross the top's
centre, since both crossbars' first stages are placed in the middle third,
and the top's first global route has 3,533 edges over the router's reserve
(it routes clean); the slice's first route is clean at the flow's draw and
had one edge over at two other draws; the outline tries and the extraction
comparison were session runs, quoted as measured; release 1.2's open items
stand for the derivative too.

## Release 1.2

Release 1.2 closes the holes that the bench listed in release 1.1 and fixes
the fault that one of the new runs found, by an ECO of the routed top
(`runs/release_1_2.rst`). Release 1.2 is commit `2fff100`, which brings the
release bars' records into this section. The clean sign-off run used the scripts of
`8568e1d`, and the release bars ran at `e937e79`, whose scripts are the
same.

- Bench: the line model checks the issue edge of every word in every run
  (all words exact; a sequencer that issues one cycle later for every slice
  now fails all twelve runs); test-port checks in the core_reset run, on the
  RTL and both netlists, and random `scan_in` in an own run; the access in
  the first cycle after `hresetn` in the ahb run.
- Own runs (`make bench-own`), which place a stimulus against internal events
  through a probe: a reset of each kind at every core edge of a switch's rise
  and fall, INJECT against commit and reload broadcasts, the status levels read
  at every `hclk` edge of their crossing, and the test ports.
- Metastability run (`make bench-meta`): every synchronizer delivers each
  change on time or one edge late at random. On the frozen RTL it found the
  reload race (design review, row C6): the reload request and the core's
  reset status crossed separately, and one edge apart they started a reload
  of the old committed copy as the core entered reset, so a COMMIT accepted in
  that reset missed the reload and pending stayed high.
- ECO: the request rises only once the core is out of reset. The patch in
  `eco/` applies to a copy of the frozen RTL; `make eco` edits the routed
  release 1.1 top with two gates and seven rerouted nets, and
  `signoff/ofb_top_eco.toml` signs it off with a [frozen] table against the
  release 1.1 layout and the fault planted again.
- The odd half of write queue entry 0 with its clock inverted is proved
  unobservable (`make formal-mutant-odd`).

Signed off and not:
- `ofb_slice`: SIGNOFF PASS with `--record` in the clean run (28 checks),
  the layout of release 1.1.
- Edited top (`signoff/ofb_top_eco.toml`): SIGNOFF PASS with `--record` (31 checks,
  `frozen`, `equiv` and the planted fault included), run again on the clean
  clone's build after its first run lost the `faults` check to a full disk.
- The project's own checks on the edited top passed: flat timing in both
  modes, clock insertion and skew, scan flush through all 40 chains, the
  four-state reset check, targets and outline, the hand-off views and their
  check (with its runs on bad views), the floorplan figures, the three
  proofs, the own runs and the metastability run with their checks on bad
  input, all in the clean clone's build.
- Release bars on the same layouts, at commit `e937e79`: `ofb_slice` SIGNOFF
  PASS with `--release` (29 checks) and the edited top SIGNOFF PASS with
  `--release` (32 checks); every figure of record within its tolerance.
  `signoff/pending` does not exist.
- The floorplan note and the partition budgets hold the figures measured on
  the edited top; two moved by 0.1 ps against release 1.1.

Earlier releases stay buildable: release 1.1 by `make` at commit `9404f06`,
release 1.0 at `e8be92d` and release 1.0.1 at `82377b3`. At this release
`make` still builds release 1.1's layouts under `build/top` (the RTL in `rtl/`
stays frozen, and `make` rebuilt the same final DEF of both levels), and the
released top under `build/top_eco`.

## Release 1.1

Release 1.1 is the commit that brings this section. Its figures come from the
clean sign-off run at commit `dca4563`, whose scripts it holds unchanged. The
RTL, the constraints, the slices' layouts and the top's placement are those
of release 1.0. What changed, in the top's layout flow only:

- Clock tree: each slice's clock pin and the registers that its `rd_data`
  and `st_*` outputs reach (return repeater 1 and the status repeater, found
  by query) hang on one branch buffer at the slice's south edge, which the
  tree builder balances as a gate. Where the builder leaves a slice late
  against its branch, the leaf in front of the slice pin comes out. The read
  return's worst hold path now shares 57% of its capture clock path (32% in
  release 1.0).
- Hold repair: none after the tree; after global routing only ends below
  -45 ps, beyond every difference between global-route and extracted hold
  measured on this design; then a new ECO stage on the routed database with
  extracted parasitics at both corners repairs hold to 4 ps and setup to
  15 ps, routes and extracts again, and takes out each hold buffer that the
  extracted layout does not need.

| Figure (top) | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers | 7,685 (5,851 on `rd_data`, 1,496 on the tributary inputs) | 171 (0 on `rd_data`, 11 on the tributary inputs, 150 on scan hops) |
| Cells placed (sign-off) | 47,851 | 40,675 |
| Cell area (sign-off) | 7,215.5 um2 | 6,592.2 um2 (-8.6%) |
| Wire length | 752,943 um | 744,389 um (-1.1%) |
| Power, block with slices | 404.98 mW | 405.04 mW |
| Power, `ofb_slice` | 45.43 mW | 45.43 mW |
| Flat setup SS / hold FF | +25.3 / +5.5 ps | +23.0 / +4.1 ps |
| Sign-off setup / hold | +25.8 / +7.2 ps | +28.8 / +2.0 ps |
| core_clk insertion SS, skew | 459.5 ps, 47.5 ps | 471.6 ps, 51.3 ps |

Power did not fall: the hold buffers' removal saved 1.73 mW of combinational
power, and the branch subtrees added 1.85 mW of clock power (run record,
section 4).

Signed off:
- `ofb_slice` and `ofb_top`: SIGNOFF PASS in the clean sign-off run, each
  with `--record`, and SIGNOFF PASS with `--release` on the same layouts
  (slice 29 checks passed, top 30, in the clean run's clone at commit `dca4563`; `runs/release_1_1.rst`). `signoff/pending` is empty.
- The project's own checks on those layouts: flat timing in both modes at SS
  and FF, clock insertion and skew, scan flush through all 40 chains, the
  four-state reset check, the floorplan and scan targets, outline,
  utilization and SLVT share, both equivalence jobs, the hand-off views and
  their check (and its runs on bad views), the floorplan figures and both
  frame buffer proofs.

Earlier releases stay buildable. Release 1.0 is rebuilt, views included, by
`make` at commit `e8be92d`; release 1.0.1, whose layouts are those of 1.0 and
whose hand-off views and view check are described in `runs/views_check.rst`,
by `make` at commit `82377b3`. The flow's results do not depend on the thread
count: 4 and 8 threads give identical DEF files.

The hand-off views of both levels (merged GDS, LEF, Liberty at SS, TT and FF,
final netlist with scan, SPEF, and the SDC of modes `func` and `shift`) are
written by `make views` into `build/views/ofb_slice/` and
`build/views/ofb_top/`, and checked by `make views-check`. The integration
notes list each view and how it must be used. The partition budgets and the
floorplan note, with the clock structure, the hold buffers, the measured
return latency of every slice and the clock insertion delay, are in `doc/`.

Open items and listed weaknesses (release 1.1, and still open unless marked):
- Of the 171 hold buffers, 18 would leave their path passing hold by more
  than 2 ps without them: 11 on the tributary inputs, where the ECO stage
  times the slices through their Liberty view, which reads these inputs 6 to
  9 ps below flat timing; and 7 that leave 2.2 to 3.4 ps, under the ECO
  stage's single 4 ps margin.
- The top's power is unchanged (+0.06 mW): the clock branches cost what the
  removed buffers saved. A trial without branches kept release 1.0's clock
  power; smaller cells on the branches' 62 delay stages saved 0.6 mW in an
  estimate but moved the branches' arrivals, and were not carried further.
- The top's signed-off hold slack fell to +2.0 ps, on a scan hop from a
  repeater on the register tree into a repeater on a branch; the flow's own
  timing read it at +4.1 ps.
- The hop from return repeater 1 (on a branch) to repeater 2 (on the
  register tree) shares less clock path than before (29% against 52%), and
  its scan hops carry most of the remaining buffers.
- The SRAMs have typical views only, so their timing, power and the slice's
  drop are estimates.
- The Liberty views hold mode `func` only; `shift` is timed on the top's
  netlist view, which the check compares with flat timing in both modes. TT
  was not compared. The views carry no reconvergence credit, so they read
  up to 26.2 ps (setup) and 17.7 ps (hold) less than sign-off at the
  outputs; at the inputs no view reads more than 3.4 ps above it. The Liberty
  views leave out the clock-crossing bounds.
- The slice's LEF keeps its whole-layer obstructions over its pins, since it
  is the abstract that the top was built with.
- The route-out check met the 0.16 um `core_clk` pin on M6 with a wire of its
  width, and the router's taper into it broke M6's rect-only rule once.
- The sign-off mutation draw leaves one top mutant alive, a write queue gate
  with its clock inverted (slice 5, entry 0, even half). It is proved
  unobservable under the room rule by induction on both clock edges
  (`make formal-mutant`, `runs/mutant_proof.rst`). The same gate's odd half
  is proved unobservable too (`make formal-mutant-odd`), under a read rule
  (a read takes committed blocks only) that the sequencer's credit check
  gives and no proof on the top covers.
- What the new runs leave open (bench README, section 7): four sampled points
  between the windows of the switch sweep; one edge of late delivery at most
  and no setup window in the metastability model, with some checks widened
  under it; counter reads not placed against a broadcast; `scan_in` held at 0 in the
  sign-off runs, so its lack of effect is shown at RTL only; the chains not
  shifted by the bench (the scan flush does that on the netlists).
- The twelve sign-off runs took 41 s together in one run on a busy machine,
  above the 40 s that keeps gatesim and mutants quick, and 26.8 to 30.1 s in
  later runs (release bars: 28.1 s at the slice, 26.8 s at the top); the
  margin depends on the machine's load.
- The top's `rtl` check proves all but one of 33,715 compare points
  (`u_xbar.word_total[1]` rests on 20,000 random cycles), and the slice's
  leaves 92 of 9,010 to random cycles. The project's equivalence jobs prove
  both levels whole.
- The top's south region holds far less logic than its 2:1 outline gives it
  room for.

## RTL freeze

The RTL is frozen at commit `7002d30`. Its last change made the register port
drop an access that `hresetn` cuts (design review, row C5). From there a
change of function is made as an ECO on the frozen database. Release 1.2
holds the first, the reload request (design review, row C6; specification,
section 16). The ECO stage of release 1.1 repairs timing only. The outline
and utilization, from `make outline` on the routed layouts of the release 1.1
clean run, are:

| Level | Die | Core | Utilization outside macros | With macros |
|---|---|---|---|---|
| `ofb_slice` | 69.984 x 182.520 um (12,773 um2) | (0.000, 0.540) to (69.984, 181.980) um | 29.2% | 64.4% |
| `ofb_top` | 600.000 x 300.000 um (180,000 um2) | (0.540, 0.540) to (599.454, 299.430) um | 8.6% | 60.8% |

## Status

Closed:
- Specification, interface, review table (R1 to R10, C1 to C5, all fixed),
  reference model and its tests.
- RTL of both levels, frozen, and the self-checking top-level bench (twelve
  runs), which passes with coverage and mutants at both levels and covers
  each reset at its minimum length, alone and together, in every cycle of
  the register access, commit and reload transfers.
- Both levels built at full size from synthesis to GDS, signed off from a
  clean checkout, with the hand-off views, partition budgets and floorplan
  note. Release 1.0.
- Hand-off timing views and constraints compared with sign-off timing at
  every port group of both levels, at SS setup and FF hold, and the top's
  abstract with uncovered pins, routed out to. Release 1.0.1.
- The top's hold buffers cut from 7,685 to 171, with a clock branch at each
  slice pin and hold repaired on the extracted layout in a scripted ECO
  stage. Release 1.1.

- The bench holes listed in release 1.1, each closed by a run or a proof,
  and the reload race that the metastability run found, fixed by an ECO of
  the routed top, signed off with the release bars at both levels. Release
  1.2.

- The compact derivative, 530 x 265 um with the slice reshaped at its
  area, signed off at both levels with every project check, release 1.2
  still rebuilt bit for bit. Release 2.0.

Open: the items listed under Release 1.1, the weaknesses that release 1.2
leaves, and those of release 2.0 (above).

## Building and testing

`make` builds both levels of release 1.2 from synthesis to GDS and writes
the hand-off views of both under `build/` (`make slice`, `make top`, `make
views`, or one stage such as `make slice-place`). `make CONFIG=compact`
does the same for the compact derivative (release 2.0) in `build/compact`,
with every target of this section. A stage is redone only when the content
of one of its inputs changes.

Which outline each release has, and how it is rebuilt:

| Release | Outline (top, slice) | Rebuilt by |
|---|---|---|
| 2.0, compact derivative | 530 x 265 um, 61.02 x 209.25 um | `make CONFIG=compact` (`make signoff-compact`) at this commit |
| 1.2 | 600 x 300 um, 69.984 x 182.52 um | `make` (`make signoff`) at this commit, bit for bit, or at `2fff100` |
| 1.1 | 600 x 300 um, 69.984 x 182.52 um | `make` at `9404f06` (its layouts are also release 1.2's `build/top` and `build/slice`) |
| 1.0.1, 1.0 | 600 x 300 um, 69.984 x 182.52 um | `make` at `82377b3` and `e8be92d` |

The landing check is

    bash .ci/run

which runs the model tests, the three formal proofs on the frame buffer, the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels and on the released top, the own runs and the
metastability run with their checks on bad input, the full flow at both
levels and the ECO, the equivalence of each
level's final netlist with its RTL, the gate on the routed levels (supplies,
placement, routing, unconstrained endpoints, router violations and slack
against `signoff/pending`), the floorplan and scan target checks, the early
sign-off of both placed levels, and the hand-off views, their check and its
runs on bad views; and for the compact derivative, its slice to its views
and its top to placement, the early sign-off of both, the floorplan and scan
target checks on them with the grid check's failing run, and the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` on its top.
It took 35 min 37 s on a clean clone at commit `07615d4`, the last that
changes a script, with an empty HOME and no other job on the machine, and
37 min 16 s at `2cf7388` beside the release bars of the derivative. Before release 2.0 it took 25 min 26 s on a clean clone at
commit `2fff100` with no other job on the machine (release 1.1: 17 min 28 s
at `dca4563`).

The derivative's whole sign-off is `make signoff-compact THREADS=8
SIGNOFF_JOBS=8`: 83 min in its clean run, on the 15-core machine shared
with trial builds and, for its last 20 minutes, with a landing check. The whole sign-off of release 1.2, both levels and the ECO
rebuilt, and the sign-off command (slice, then the released top) and the
project's own checks run, is `make signoff THREADS=8 SIGNOFF_JOBS=8`. It
took 75 min 24 s in the clean sign-off run of release 1.1
(`runs/release_1_1.rst`) and 56 min 24 s in that of release 1.0
(`runs/clean_signoff.rst`), each with no other heavy job on the 15-core machine;
on the same machine shared with other jobs it has taken 118 min, 86 of them
the top's DRC. The top's DRC and mutants are most of it. `make signoff SIGNOFF_FLAGS=--release`
runs the release bars instead of writing the record.

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Yosys with SBY and ABC, Verilator and Python 3.
