# Kakamega-OFB

Kakamega-OFB is the OTUCn-M frame builder of an 800G coherent transport DSP.
It takes eight 100G OTUC slices, drops the 16-byte blocks of the tributary
slots that a slice does not carry, and interleaves the rest into one line
frame of 120 to 160 slots, sent to the FEC encoder on a 640-bit bus. It is
built in ASAP7 at 1.5 GHz (1.7 GHz in releases 3.0 and 3.1) as eight copies of the hardened partition
`ofb_slice` (six SRAM macros each) and the top level `ofb_top`, which holds
the sequencer, the return pipeline, the crossbar, the line output and an
AHB-Lite register port on a 500 MHz clock. Release 2.1 is the compact
derivative, the same design in a 530 x 265 um die in place of the
600 x 300 um of release 1.2. Release 3.0 is its 1.7 GHz grade, the
derivative closed at a core clock of 588.235 ps with the same RTL, outline
and testbench. Release 3.1 is that grade with spare cells in its base
layers (the base) and its first metal-only revision, which reads ID
0x0FB1_0108 and sends an INJECT word with bit 27 to every slice, on eight
masks (M2 to M5, V1 to V4).

![The base's top: the eight slices along the north edge, the top's logic in the south region, the spare groups in red](doc/images/ofb_top_spare_spares.png)

The specification, interface, floorplan note, partition budgets, design
review, integration notes and the release notes are in `doc/`, and the run
records are in `runs/`.

## Targets and results

Release 1.2's figures come from its clean sign-off run, a fresh clone of
commit `8568e1d` that rebuilt release 1.1's layouts and the ECO, and from its
release bars at `e937e79` on the same layouts. A few that the ECO did not
touch come from release 1.1's clean run at `dca4563`. Release 2.1's figures
come from its clean sign-off run, a fresh clone of `3259cc4` (project checks
at `1380100` and `9cc6a61`), and its release bars at `9cc6a61`. Release
3.0's come from its clean sign-off run, a fresh clone of `ac9f2f2`, and its
release bars on the same layouts. Release 3.1's come from its clean
sign-off run, a fresh clone of `b1cd3aa` (the revision's part at
`1964e57`), and its release bars on the same layouts. The Run column names the run: "clean" is
the clean sign-off run and "bars" the release bars, recorded in
`runs/release_1_1.rst`, `runs/release_1_2.rst`, `runs/release_2_1.rst`,
`runs/release_3_0.rst` and `runs/release_3_1.rst`.

The table gives each target against the figures of releases 1.2, 2.1, 3.0
and 3.1. Releases 3.0 and 3.1 are timed at 1.7 GHz, the others at 1.5 GHz.

| Target | Limit | Release 1.2 | Release 2.1 | Release 3.0 | Release 3.1 (base; revision 1) | Check | Run |
|---|---|---|---|---|---|---|---|
| Core clock | 1.5 GHz (666.667 ps); 1.7 GHz (588.235 ps) for 3.0 and 3.1; SS 0.63 V 100 C, 5% OCV | slice setup +40.4 ps, hold +6.9 ps; top setup +28.8 ps, hold +2.0 ps; flat setup +23.0 ps (SS), hold +4.1 ps (FF), +9.0 ps (SS) | slice setup +58.0 ps, hold +9.6 ps; top setup +55.8 ps, hold +1.2 ps; flat setup +49.8 ps (SS), hold +0.7 ps (FF), +15.8 ps (SS) | slice setup +14.4 ps, hold +10.5 ps; top setup +21.8 ps, hold +1.7 ps; flat setup +5.9 ps (SS), hold +1.3 ps (FF), +12.9 ps (SS) | base: slice setup +7.6 ps, hold +10.1 ps; top setup +14.9 ps, hold +1.2 ps; flat setup +7.6 ps (SS), hold +1.2 ps (FF); revision: top setup +14.6 ps, hold +1.2 ps, flat as the base | sign-off `slack` of each level; `make flat-timing` | 1.2 clean, bars; 2.1 clean, bars; 3.0 clean, bars; 3.1 clean |
| Fabric clock `hclk` | 500 MHz, asynchronous | met at every corner | met at every corner | met at every corner | met at every corner | top sign-off `slack` | 1.1 clean, 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Scan shift | 250 MHz, both clocks | flat setup +2037.5 ps, hold +4.1 ps | flat setup +2059.9 ps, hold +0.7 ps (FF) | flat setup +2054.6 ps, hold +1.3 ps (FF) | flat setup +2028.8 ps, hold +1.2 ps (FF), both | `make flat-timing`; sign-off `slack`, mode `shift` | 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Uncertainty | setup 20 ps, hold 8 ps | applied; sign-off `sdc` passes | applied; sign-off `sdc` passes | applied; sign-off `sdc` passes | applied; sign-off `sdc` passes | both levels | 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| I/O budgets | trib 270 ps, line 330 ps, AHB 1.0 ns | sign-off `sdc` and `constrained` pass | sign-off `sdc` and `constrained` pass | sign-off `sdc` and `constrained` pass | sign-off `sdc` and `constrained` pass | both levels | 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Return latency | at most 13 cycles, equal for every slice | 11 cycles for each of the 8 slices, spread 0 | 11 cycles, spread 0 | 11 cycles, spread 0 | 11 cycles, spread 0 | bench `+test=workload` | 1.2 clean, bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Line throughput per slice | at least 105.2581 Gb/s | 120.09 Gb/s (960.71 over 8; exactly 120.00, since the bench's 1 ps step rounds the period to 666 ps) | 120.09 Gb/s (960.71 over 8) | 136.02 Gb/s (1,088.2 over 8) | 136.02 Gb/s (1,088.2 over 8) | bench `+test=workload` | 1.2 clean, bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Clock insertion | at most 650 ps to every flop and macro | 471.6 ps (SS), 331.5 ps (FF) | 475.9 ps (SS), 340.9 ps (FF) | 473.2 ps (SS), 330.6 ps (FF) | 488.6 ps (SS), 356.6 ps (FF) | `make clock-check`, `make floorplan-figures` | 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Clock skew | 60 ps in a partition, 120 ps over the design | 27.9 ps in a slice, 17.1 ps at the top, 51.3 ps over the design (SS) | 26.5 ps in a slice, 22.5 ps at the top, 48.1 ps over the design (SS) | 23.2 ps in a slice, 17.4 ps at the top, 50.2 ps over the design (SS) | 28.1 ps in a slice, 26.1 ps at the top, 46.4 ps over the design (SS) | `make clock-check` | 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Hold buffers in the top | fewer than 1,500 (release 1.1); at most 400 (release 2.1); none that its path passes without by over 2 ps | 171, of which 18 pass without by over 2 ps | 317, of which 5 pass without by over 2 ps | 34, of which 1 passes without by over 2 ps | 56, of which 2 pass without by over 2 ps (listed) | `make floorplan-figures` | 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Outline | top at most 180,000 um2 (derivative goal 145,000 um2), slice at most 12,774 um2 | 180,000 um2 (600 x 300 um), 12,773 um2 (69.984 x 182.52 um) | 140,450 um2 (530 x 265 um), 12,768 um2 (61.02 x 209.25 um) | as release 2.1 | as release 2.1 | sign-off `goals` | 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Starting utilization | 62% (partition) | 62.0% | 61.9% | 62.0% | 62.0% (spares added after it, 0.13 points) | `make targets-slice` | 1.1 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Channels between partitions | at most 12 um | 4.9 um, empty | 5.22 um, empty | 5.22 um, empty | 5.22 um, empty (no spare in them) | `make targets-top` | 1.1 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| SLVT share | at most 32% of cells | slice 4.9%, top 7.0% | slice 14.9%, top 9.1% | slice 10.1%, top 23.4% | slice 14.8%, top 16.9% | `make outline` | 1.1 clean, 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Static IR drop | 3% per rail, split 0.8% slice and 2.2% top | slice 0.51% (an estimate, since the SRAMs have typical views only), top 0.97% | slice 0.62%, top 1.25% | slice 0.68%, top 1.51% (SRAM power scaled to 1.7 GHz) | slice 0.61%, top 1.56% | sign-off `ir` of each level | 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.37% and 98.33% | slice 100% and 100%, top 99.37% and 98.33% | slice 100% and 100%, top 99.37% and 98.33% | base as 3.0; revision 99.37% and 98.34% | sign-off `coverage` | 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | base as 3.0; revision 29 of 30, 20 of 20 | sign-off `mutants` | 1.2 bars; 2.1 clean; 3.0 clean; 3.1 clean |
| Equivalence | final netlist equal to the RTL | both levels and the edited top proved | both levels proved | both levels proved | both base levels and the revision proved | `make slice-equiv top-equiv`; sign-off `equiv`, `rtl` | 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |
| Cells | about 275,000 (estimate) | slice 7,654, top 30,120 at synthesis (`SLICES` = 8) | slice 7,654, top 26,402 at synthesis | slice 7,654, top 26,115 at synthesis | slice 7,654, top 26,281 (sign-off `size`); 640 spares at the top, 128 in each slice | sign-off `size` | 1.2 clean; 2.1 clean; 3.0 clean; 3.1 clean |

## Status

Signed off and closed:
- The specification, interface, design review (R1 to R10 and C1 to C5 fixed
  in the RTL, C6 by an ECO, D1 and D2 in the derivative, S1 to S3 in the
  grade, M1 to M5 in the spare base and its revision), the reference
  model, the frozen RTL of both levels and the self-checking bench of twelve
  runs.
- Release 1.2: the slice and the edited top with SIGNOFF PASS from a clean
  clone and with the release bars. It still rebuilds bit for bit.
- Release 2.1: both derivative levels with SIGNOFF PASS from a clean clone
  and with the release bars, and every project check passed. It still
  rebuilds bit for bit.
- Release 3.0, the 1.7 GHz grade: both levels with SIGNOFF PASS from a
  clean clone and with the release bars, flat timing met at SS setup and FF
  hold in both modes, and every project check passed. The locked testbench
  passes at 588.235 ps. The top holds 34 hold buffers.
- Release 3.1: the base with spare cells, both levels with SIGNOFF PASS
  from a clean clone and with the release bars, flat timing met in both modes, every
  project check passed, the spare lists generated from the final
  databases. Revision 1 with SIGNOFF PASS from the same clone and with the release bars; its frozen check (no cell added,
  removed, moved or resized, 25 nets rerouted) and its mask change list (M2
  to M5 and V1 to V4 only) pass. Releases 1.2, 2.1 and 3.0 rebuild bit for
  bit, which the landing check compares with their records.

Open:
- Three own bench runs miss at 1.7 GHz on the bench's assumption of three
  core cycles to an `hclk` cycle, listed in `tb/pending`. Two further runs
  cover two of those crossings at the grade; the status crossing's two
  phase bins are not reached by any run.
- The top's first global route has 2,155 edges over the router's reserve
  in release 3.0 (3,434 in release 2.1; aim 1,543) and about 1,470 nets
  cross the centre of the south region (aim 900). Three attempts missed
  both aims: crossbar regions in release 2.1 and padding of the crossbar,
  which release 3.0 keeps for its lower overflow. The spare groups of
  release 3.1 raise the overflow to 2,511 edges (crossing 1,424 nets); two
  attempts to win it back (no group in the centre, groups stretched along
  their rows) failed, the first on flat setup.
- One of release 3.0's 34 hold buffers, on a scan path, would leave its
  path passing by 4.1 ps without it (`runs/release_3_0_hold_buffers.txt`);
  release 2.1 has 5 such of 317, and release 3.1's base 2 of 56
  (`runs/release_3_1_hold_buffers.txt`).
- Release 3.1's base keeps thin margins, all met: the slice's setup is
  +7.6 ps at sign-off and the top's FF hold +1.2 ps flat. One slice spare
  group stands in two halves 8 um apart on both sides of the logic
  channel's middle.
- The SRAMs have typical views only, so their timing, power and the slice's
  drop are estimates. The Liberty views hold mode `func` only and carry no
  reconvergence credit.
- Bench limits: the odd-half mutant proof rests on a read rule that no proof
  on the top covers, the switch sweep samples four points between its
  windows, the metastability model delays by one edge at most, and `scan_in`
  is random only in an own run.

Every open item, with its figures, is listed in the Kakamega-OFB release
notes in `doc/`, which also give each release's commit, changes, figures and
rebuild.

## Building and testing

    make                                          # release 1.2, both levels to GDS and views, in build/
    make CONFIG=compact                           # release 2.1, the compact derivative, in build/compact
    make CONFIG=fast                              # release 3.0, the 1.7 GHz grade, in build/fast
    make CONFIG=spare                             # release 3.1's base with spare cells, in build/spare
    make CONFIG=spare metal                       # its metal revision 1, in build/spare/metal
    make slice-place                              # one stage; also make slice, make top, make views
    make signoff THREADS=8 SIGNOFF_JOBS=8         # release 1.2 rebuilt and signed off, with the project's checks
    make signoff-compact THREADS=8 SIGNOFF_JOBS=8 # the same for release 2.1
    make signoff-fast THREADS=8 SIGNOFF_JOBS=8    # the same for release 3.0
    make signoff-spare THREADS=8 SIGNOFF_JOBS=8   # release 3.1: the base, then the revision
    make signoff SIGNOFF_FLAGS=--release          # the release bars in place of the record
    bash .ci/run                                  # landing check

A stage is redone only when the content of one of its inputs changes, and
`make CONFIG=compact`, `CONFIG=fast` and `CONFIG=spare` take every target
above.
Release 3.0's layouts, both sign-off runs and the project checks took
62 min in its clean run. The release notes give the other sign-off and
landing check times.

The landing check `bash .ci/run` installs make, Python 3 and git if they
are missing, stops if another tool is missing, and then runs the test
command `make -j6 ci`. That runs the model tests, the three formal proofs on
the frame buffer, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks on the slice, the frozen top, the released
top and the derivative's top, the locked bench at 588.235 ps on both
levels of the grade, the own runs and the metastability run with their
checks on bad input, and the full flow of every level of the three
configurations through detailed routing: the equivalence of each last
netlist with its RTL, the gate on each routed level, the floorplan and scan
target checks, the early sign-off of each placed level, and release 1.2's
hand-off views with their check and its runs on bad views. For release 3.1
it also builds the spare base and its revision, with the revision's
equivalence, mask change list and sign-off `lock`, `frozen`, `design` and
`bench` checks, and compares releases 1.2, 2.1 and 3.0's final DEFs and
netlists with their records. Its recipe times are recorded in
`runs/landing_check.rst`.

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools, OpenROAD, KLayout, Yosys with SBY and ABC,
Verilator, Python 3, make and git. `tools/README.rst` lists the flow tools,
their versions and which one runs each step, and `make tools-check` checks
that they are installed.
