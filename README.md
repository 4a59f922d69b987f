# Kakamega-OFB

Kakamega-OFB is the OTUCn-M frame builder of an 800G coherent transport DSP.
It takes eight 100G OTUC slices, drops the 16-byte blocks of the tributary
slots that a slice does not carry, and interleaves the rest into one line
frame of 120 to 160 slots, sent to the FEC encoder on a 640-bit bus. It is
built in ASAP7 at 1.5 GHz (1.7 GHz in the grade) as eight copies of the
hardened partition `ofb_slice` (six SRAM macros each) and the top level
`ofb_top`, which holds the sequencer, the return pipeline, the crossbar,
the line output and an AHB-Lite register port on a 500 MHz clock.

The present releases are 1.2.2, the hand-off that plain `make` builds
(600 x 300 um); 2.1.2, the compact derivative (530 x 265 um); 3.0.2, its
1.7 GHz grade; and 3.1.2, that grade with spare cells in its base layers.
They are releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 with the register port's
held address phase retired one reset edge later, so that the first access
after `hresetn` rises is kept also where the reset synchronizer takes the
rise late, each top laid out afresh. Releases 1.2.1 to 3.1.1 were releases
1.2, 2.1, 3.0 and 3.1's base with two faults of the register port's reset
handling mended.

![The 1.5 GHz top of release 1.2.2: the eight slices along the north edge, the top's logic in the south region](doc/images/ofb_top_small.png)

The specification, interface, floorplan note, partition budgets, design
review, integration notes and the release notes are in `doc/`, and the run
records are in `runs/`.

## Targets and results

The figures of releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 come from their
clean sign-off runs, fresh clones of `be26fba` (1.2.2), `b8e8cf6` (2.1.2)
and `b0e365c` (3.0.2, 3.1.2), each by `make signoff` with the project
checks (run record of releases 1.2.2 to 3.1.2, section 4). The release bars
were not run on these layouts. The figures of releases 1.2, 2.1, 3.0, 3.1
and 1.2.1 to 3.1.1 are in the release notes, sections 6 to 12. Releases
3.0.2 and 3.1.2 are timed at 1.7 GHz, the others at 1.5 GHz.

| Target | Limit | Release 1.2.2 | Release 2.1.2 | Release 3.0.2 | Release 3.1.2 (base) | Check |
|---|---|---|---|---|---|---|
| Core clock | 1.5 GHz (666.667 ps); 1.7 GHz (588.235 ps) for 3.0.2 and 3.1.2; SS 0.63 V 100 C, 5% OCV | slice setup +40.4 ps, hold +6.9 ps; top setup +24.9 ps, hold +1.8 ps; flat setup +16.3 ps (SS), hold +4.6 ps (FF), +8.9 ps (SS) | slice setup +58.0 ps, hold +9.6 ps; top setup +23.3 ps, hold +1.2 ps; flat setup +23.3 ps (SS), hold +1.2 ps (FF), +17.7 ps (SS) | slice setup +14.4 ps, hold +10.5 ps; top setup +18.7 ps, hold +1.1 ps; flat setup +6.0 ps (SS), hold +1.1 ps (FF), +13.2 ps (SS) | slice setup +7.6 ps, hold +10.1 ps; top setup +13.2 ps, hold +1.2 ps; flat setup +7.6 ps (SS), hold +0.7 ps (FF), +7.9 ps (SS) | sign-off `slack` of each level; `make flat-timing` |
| Fabric clock `hclk` | 500 MHz, asynchronous | met at every corner | met at every corner | met at every corner | met at every corner | top sign-off `slack` |
| Scan shift | 250 MHz, both clocks | flat setup +1950.4 ps, hold +4.6 ps (FF) | flat setup +2026.7 ps, hold +1.2 ps (FF) | flat setup +1987.9 ps, hold +1.1 ps (FF) | flat setup +2003.5 ps, hold +0.7 ps (FF) | `make flat-timing`; sign-off `slack`, mode `shift` |
| Uncertainty | setup 20 ps, hold 8 ps | applied; sign-off `sdc` passes | applied | applied | applied | both levels |
| I/O budgets | trib 270 ps, line 330 ps, AHB 1.0 ns | sign-off `sdc` and `constrained` pass | pass | pass | pass | both levels |
| Return latency | at most 13 cycles, equal for every slice | 11 cycles for each of the 8 slices, spread 0 | 11, spread 0 | 11, spread 0 | 11, spread 0 | bench `+test=workload` |
| Line throughput per slice | at least 105.2581 Gb/s | 120.09 Gb/s (960.71 over 8) | 120.09 Gb/s | 136.02 Gb/s (1,088.2 over 8) | 136.02 Gb/s | bench `+test=workload` |
| Clock insertion | at most 650 ps to every flop and macro | 472.2 ps (SS), 329.6 ps (FF) | 493.5 ps (SS), 351.2 ps (FF) | 487.3 ps (SS), 350.2 ps (FF) | 489.7 ps (SS), 350.6 ps (FF) | `make clock-check` |
| Clock skew | 60 ps in a partition, 120 ps over the design | 27.9 ps in a slice, 18.2 ps at the top, 46.3 ps over the design (SS) | 26.5 ps in a slice, 15.0 ps at the top, 45.3 ps over the design (SS) | 23.1 ps in a slice, 27.2 ps at the top, 51.5 ps over the design (SS) | 28.0 ps in a slice, 23.6 ps at the top, 63.5 ps over the design (SS) | `make clock-check` |
| Hold buffers in the top | fewer than 1,500 (release 1.1); at most 400 (release 2.1); none that its path passes without by over 2 ps | 180, of which 94 pass without by over 2 ps | 582, of which 24 pass without by over 2 ps | 986, of which 50 pass without by over 2 ps | 251, of which 3 pass without by over 2 ps | `make floorplan-figures` |
| Outline | top at most 180,000 um2 (derivative goal 145,000 um2), slice at most 12,774 um2 | 180,000 um2 (600 x 300 um), 12,773 um2 (69.984 x 182.52 um) | 140,450 um2 (530 x 265 um), 12,768 um2 (61.02 x 209.25 um) | as 2.1.2 | as 2.1.2 | sign-off `goals` |
| Starting utilization | 62% (partition) | 62.0% (slice as release 1.2) | 61.9% | 62.0% | 62.0% (spares added after it) | `make targets-slice` |
| Channels between partitions | at most 12 um | 4.9 um, empty | 5.22 um, empty | 5.22 um, empty | 5.22 um, empty | `make targets-top` |
| SLVT share | at most 32% of cells | slice 4.9%, top 6.7% | slice 14.9%, top 7.9% | slice 10.1%, top 14.1% | slice 14.8%, top 11.4% | `make outline` |
| Static IR drop | 3% per rail, split 0.8% slice and 2.2% top | slice 0.51% (an estimate, since the SRAMs have typical views only), top 0.97% | slice 0.62%, top 1.34% | slice 0.68%, top 1.42% (SRAM power scaled to 1.7 GHz) | slice 0.61%, top 1.37% | sign-off `ir` of each level |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.38% and 98.36% | slice 100% and 100%, top 99.37% and 98.36% | as 2.1.2 | as 2.1.2 | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | as 2.1.2 | as 2.1.2 | sign-off `mutants` |
| Equivalence | final netlist equal to the RTL | both levels proved | both levels proved | both levels proved | both levels proved | `make slice-equiv top-equiv`; sign-off `equiv`, `rtl` |
| Cells | about 275,000 (estimate) | slice 7,654, top 30,768 (`SLICES` = 8) | slice 7,654, top 26,004 (sign-off `size`) | slice 7,654, top 26,351 | slice 7,654, top 26,286; 640 spares at the top, 128 in each slice | sign-off `size` |

## Status

Signed off and closed:
- The specification, interface, design review (R1 to R10 and C1 to C5 fixed
  in the RTL, C6 by an ECO in release 1.2 and in the RTL since, D1 and D2
  in the derivative, S1 to S3 in the grade, M1 to M5 in the spare base and
  its revision, P1 and P2 in the RTL of releases 1.2.1 to 3.1.1, P3 in that
  of releases 1.2.2 to 3.1.2), the reference model, the RTL of both levels
  and the self-checking bench of twelve runs, with the register port's
  reset runs on a copy of it.
- Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2: both levels of each with SIGNOFF
  PASS from a clean clone, flat timing met at SS setup and FF hold in both
  modes, and every project check passed, with the listed misses below. All
  46 metastability runs pass with no listed miss. Each rebuilds bit for
  bit, which the landing check compares with its record.

Not carried forward:
- Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 end the first access after
  `hresetn` rises with the reset value where the reset synchronizer takes
  the rise one edge late. They are rebuilt at commit `ae1750d`.
- Releases 1.2, 2.1, 3.0 and 3.1 (its base and metal revision 1, which
  reads ID 0x0FB1_0108) keep the register port's two reset faults: STATUS
  pending falls during a core reset that cuts a switch, so a COMMIT written
  then gets OKAY, and a power-up state can hold `hreadyout` low through
  `hresetn` on a point-to-point bus and then make an access that no master
  started. They are rebuilt at commit `0d043da`. Revision 1 was made on
  release 3.1's base and has no counterpart on the later bases.

Open:
- Hold buffers: the grade's top of release 3.0.2 keeps 13 ps of hold margin
  at the slice boundary, because slice 0's tributary inputs missed flat FF
  hold by 3.9 ps with 5 ps, and holds 986 hold buffers, over the 400 that
  release 2.1 aimed at. The compact top of release 2.1.2, on release
  2.1.1's settings, holds 582 (162 in 2.1.1). Buffers that their path
  would pass without by over 2 ps: 94 of 180 in release 1.2.2, 24 of
  582 in 2.1.2, 50 of 986 in 3.0.2 and 3 of 251 in 3.1.2.
- One register port reset run is a listed miss: a power-up read of MAP[3]
  returns the flops' power-up data, not the reset value, since such a phase
  is ended at the first reset edge. The interface leaves that data
  undefined.
- Three own bench runs miss at 1.7 GHz on the bench's assumption of three
  core cycles to an `hclk` cycle, listed in `tb/pending`. Two further runs
  cover two of those crossings at the grade; the status crossing's two
  phase bins are not reached by any run.
- The top's first global route stays over the aims of release 3.0 (1,543
  edges over the router's reserve, 900 nets across the centre of the south
  region): 3,189 edges in release 2.1.2, 3,984 in 3.0.2 and 2,355 in 3.1.2
  (3,923 in release 1.2.2). The nets across the centre were not counted on
  these layouts.
- Thin margins, all met: top hold at sign-off is +1.8 ps at 1.5 GHz and
  +1.1 to +1.2 ps in the derivative family, the spare base's slice setup
  +7.6 ps, and flat FF hold +0.7 ps in the spare base. The release bars
  were not run on these layouts.
- The SRAMs have typical views only, so their timing, power and the slice's
  drop are estimates. The Liberty views hold mode `func` only and carry no
  reconvergence credit.
- Bench limits: the odd-half mutant proof rests on a read rule that no proof
  on the top covers, the switch sweep samples four points between its
  windows, the metastability model delays by one edge at most, `scan_in`
  is random only in an own run, and the reset runs load the port's
  power-up state from a seed rather than from the simulator.

Every open item, with its figures, is listed in the Kakamega-OFB release
notes in `doc/`, which also give each release's commit, changes, figures and
rebuild.

## Building and testing

    make                                          # release 1.2.2, both levels to GDS and views, in build/
    make CONFIG=compact                           # release 2.1.2, the compact derivative, in build/compact
    make CONFIG=fast                              # release 3.0.2, the 1.7 GHz grade, in build/fast
    make CONFIG=spare                             # release 3.1.2, the grade's base with spare cells, in build/spare
    make slice-place                              # one stage; also make slice, make top, make views
    make signoff THREADS=8 SIGNOFF_JOBS=8         # release 1.2.2 rebuilt and signed off, with the project's checks
    make signoff-compact THREADS=8 SIGNOFF_JOBS=8 # the same for release 2.1.2
    make signoff-fast THREADS=8 SIGNOFF_JOBS=8    # the same for release 3.0.2
    make signoff-spare THREADS=8 SIGNOFF_JOBS=8   # the same for release 3.1.2
    make signoff SIGNOFF_FLAGS=--release          # the release bars in place of the record
    make bench-resets bench-resets-bad            # the register port's reset runs on the bench copy
    bash .ci/run                                  # landing check

A stage is redone only when the content of one of its inputs changes, and
`make CONFIG=compact`, `CONFIG=fast` and `CONFIG=spare` take every target
above. Releases 1.2, 2.1, 3.0 and 3.1 (base and metal revision 1) are
rebuilt at commit `0d043da`, where release 1.2's ECO (now in
`eco/release_1_2/`) and the metal revision (`eco/metal/`, `flow/metal/`)
last run; neither is part of the build or the landing check since. The
release notes give the sign-off and landing check times.

The landing check `bash .ci/run` installs make, Python 3 and git if they
are missing, stops if another tool is missing, and then runs the test
command `make -j6 ci`. That runs the model tests, the three formal proofs on
the frame buffer, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks on the slice and the top, the locked bench
at 588.235 ps on both levels of the grade, the own runs, the metastability
runs with the planted second-edge fault, the register port's reset runs
with their checks on bad input, and the full flow of every level of the four configurations through
detailed routing: the equivalence of each last netlist with its RTL, the
gate on each routed level, the floorplan and scan target checks, the early
sign-off of each placed level, the spare lists, and release 1.2.2's
hand-off views with their check and its runs on bad views. It compares the
final DEFs and netlists of releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 with
their records. Its recipe times are recorded in `runs/landing_check.rst`.

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools, OpenROAD, KLayout, Yosys with SBY and ABC,
Verilator, Python 3, make and git. `tools/README.rst` lists the flow tools,
their versions and which one runs each step, and `make tools-check` checks
that they are installed.
