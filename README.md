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

The specification, interface, design review and integration notes are in
`doc/`. The flow's tools, their versions and which one runs each step are in
`tools/README.rst`.

## Targets and results

The RTL is frozen at commit `7002d30` (see RTL freeze below). The figures
come from the sign-off runs at commit `88bb9ea` on the layouts of that RTL,
and from the project's own checks on the same layouts. Each row names the run
that made it; the runs are listed in `runs/README.rst`, and this set in
`runs/freeze_signoff.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.5 GHz (666.667 ps), SS 0.63 V 100 C, 5% OCV | slice setup +40.4 ps, hold +6.9 ps; top setup +25.8 ps, hold +7.2 ps; flat across both levels: setup +25.3 ps (SS), hold +5.5 ps (FF) | sign-off `slack` of each level; `make flat-timing` |
| Fabric clock `hclk` | 500 MHz, asynchronous | met at every corner | top sign-off `slack` |
| Scan shift | 250 MHz, both clocks | flat setup +1935.3 ps, hold +5.5 ps | `make flat-timing`; sign-off `slack`, mode `shift` |
| Uncertainty | setup 20 ps, hold 8 ps | applied; sign-off `sdc` passes | both levels |
| I/O budgets | trib 270 ps, line 330 ps, AHB 1.0 ns | sign-off `sdc` and `constrained` pass | both levels |
| Return latency | at most 13 cycles, equal for every slice | 11 cycles for each of the 8 slices, spread 0 | bench `+test=workload` |
| Line throughput per slice | at least 105.2581 Gb/s | 120.09 Gb/s (960.71 over 8; the bench's 1 ps step rounds the period to 666 ps, so the exact figure is 120.00) | bench `+test=workload` |
| Clock insertion | at most 650 ps to every flop and macro | 459.5 ps (SS), 324.6 ps (FF) | `make clock-check` |
| Clock skew | 60 ps in a partition, 120 ps over the design | 27.9 ps in a slice, 19.3 ps at the top, 47.5 ps over the design (SS) | `make clock-check` |
| Starting utilization | 62% (partition) | 62.0% | `make targets-slice` |
| Channels between partitions | at most 12 um | 4.9 um, empty | `make targets-top` |
| SLVT share | at most 32% of cells | slice 4.9%, top 8.3% | `make outline` |
| Static IR drop | 3% per rail, split 0.8% slice and 2.2% top | slice 0.51% (estimate: the SRAMs have typical views only); top 0.97% (at the bump sites) | sign-off `ir` of each level |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.3% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | both levels proved | `make slice-equiv top-equiv`; sign-off `equiv`, `rtl` |
| Cells | about 275,000 (estimate) | 7,654 per slice and 30,334 at the top at synthesis, about 91,600 in all, with `SLICES` = 8, the largest legal value | sign-off `size` |

## RTL freeze

The RTL is frozen at commit `7002d30`. Its last change made the register port
drop an access that `hresetn` cuts, so that a COMMIT cut in its data phase
no longer commits default words after the reset (design review, row C5).
From here a change of function is made as an ECO on the frozen database.
The outline and utilization at the freeze, from `make outline` on the routed
layouts, are:

| Level | Die | Core | Utilization outside macros | With macros |
|---|---|---|---|---|
| `ofb_slice` | 69.984 x 182.520 um (12,773 um2) | (0.000, 0.540) to (69.984, 181.980) um | 29.2% | 64.4% |
| `ofb_top` | 600.000 x 300.000 um (180,000 um2) | (0.540, 0.540) to (599.454, 299.430) um | 9.4% | 61.1% |

The top's die of 180,000 um2 is the outline for a goal on `die_area_um2`.
Its width follows from eight slices at a 75 um pitch and its height from the
2:1 outline, so the south region holds far less logic than it could.

## Status

Closed:
- Specification, interface, review table (R1 to R10, C1 to C5, all fixed),
  reference model and its tests.
- RTL of both levels, frozen, and the self-checking top-level bench (twelve
  runs), which passes with coverage and mutants at both levels.
- Both levels built at full size from synthesis to GDS on the designed
  floorplan, with no router violation, and each final netlist proved equal
  to the RTL by the project's equivalence jobs.
- `ofb_slice`: SIGNOFF PASS. `ofb_top`: SIGNOFF PASS. Both whole runs with
  `--record` (`runs/freeze_signoff.rst`).
- The project's own checks: floorplan and scan targets, outline,
  utilization and SLVT share, flat timing across both levels, clock insertion
  and skew, scan flush through all 40 chains, four-state reset check.

Open, and weaknesses found:
- One mutant of the top's draw survives: a write queue entry's clock gate
  with its clock inverted. The bench's description argues that no legal
  input can show it, since the room rule never lets the loading entry be the
  row being written; it is not proved.
- Not exercised by the bench: a COMMIT captured while the synchronized
  `hresetn` is still active, a commit that meets a reload transfer, and the
  count left after a counter read cut by `hresetn`. Issue timing is checked
  exactly only in `+test=pairs`, and as a bound elsewhere.
- The top's `rtl` check proves all but one of 33,715 compare points
  (`u_xbar.word_total[1]` rests on 20,000 random cycles); the slice's leaves
  92 of 9,010 to random cycles. The project's equivalence jobs prove both levels
  whole.
- The SRAMs have typical views only, so their timing, power and the slice's
  drop are estimates.

## Building and testing

`make` builds both levels from synthesis to GDS and the slice's hand-off views
under `build/` (`make slice`, `make top`, or one stage such as `make
slice-place`). A stage is redone only when the content of one of its inputs
changes.

The landing check is

    bash .ci/run

which runs the model tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks at both levels, the full flow at both levels,
the equivalence of each level's final netlist with its RTL, the gate on the
routed levels (supplies, placement, routing, unconstrained
endpoints, router violations and slack against `signoff/pending`), the
floorplan and scan target checks, and the early sign-off of both placed
levels. It takes about 10 minutes on 15 cores.

The whole sign-off, both levels rebuilt and the sign-off command and the
project's own checks run, is `make signoff` (about an hour).

Tools the project needs: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator and Python 3.
