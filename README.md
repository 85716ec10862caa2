# Cachalote-IMT

Cachalote-IMT is the burst-trigger imager block of a telescope's focal-plane
processor, on IHP SG13G2, in two speed grades of one layout: 130 MHz and
115 MHz. Detector events arrive on a 32-bit
valid/ready stream and are counted into a 1,024-pixel shadowgram of four
energy bands. At each 4 ms window close a 24-lane correlator decodes the
frozen shadowgram against the 1,024-bit coded mask, a test pipe keeps a
stacked count, rolling mean and variance for every sky pixel on three
timescales (4 ms, 64 ms and 1.024 s) and flags excesses, and a peak finder
reports local maxima of the 3x3 excess on a 32-bit trigger stream. An
AHB-Lite slave configures the block, and a memory BIST (March C-) tests the
banks through it. Memory is ten RM_IHPSG13_1P_512x64
macros, which replace the withdrawn 1024x64 two banks for one. A compact
derivative, `cachalote_compact`, is the same block in a die 10% smaller
(2,551.50 x 1,527.12 um) for a second chip.

![Routed layout of the released block, run r27](doc/layout.png)

![Routed layout of the compact derivative, run r29](doc/layout_compact.png)

## Releases

| release | commit | whole sign-off run | record |
|---|---|---|---|
| 1.0 | ad289df | r10, SIGNOFF PASS, 30 checks passed | [runs/r10_signoff.rst](runs/r10_signoff.rst) |
| 1.1 | 0cd61f7 | r13, SIGNOFF PASS, 30 checks passed | [runs/r13_signoff.rst](runs/r13_signoff.rst) |
| 1.2 | 39968bd | r15, SIGNOFF PASS, 30 checks passed | [runs/r15_signoff.rst](runs/r15_signoff.rst) |
| 1.3 | c8d1ebf | r18, SIGNOFF PASS, 30 checks passed | [runs/r18_signoff.rst](runs/r18_signoff.rst) |
| 1.4 | aae0769 | r21, SIGNOFF PASS at 130 MHz, 30 checks passed; base grade 115 MHz, 11 timing, power and IR checks passed | [runs/r21_signoff.rst](runs/r21_signoff.rst) |
| 1.5 | a8856c8 | r25, SIGNOFF PASS at 130 MHz, 30 checks passed; base grade 115 MHz, 11 timing, power and IR checks passed | [runs/r25_signoff.rst](runs/r25_signoff.rst) |
| 1.6 | 0ef025f | r27, SIGNOFF PASS at 130 MHz, 30 checks passed; base grade 115 MHz, 13 timing, power, IR, bench and gate-level checks passed; every own check and the rehearsal passed | [runs/r27_signoff.rst](runs/r27_signoff.rst) |
| 1.7 | fa87f94 | r29, both levels: SIGNOFF PASS at 130 MHz, 30 checks each; base grades 13 checks each; own checks passed; rehearsals 14 of 14 (the compact one run again alone after an out-of-memory stop) | [runs/r29_signoff.rst](runs/r29_signoff.rst) |

Each release is named by its commit; the repository holds no release tag.
Release 1.7 adds the compact derivative (specification section 15) beside
the released block, whose routed DEF, netlist and GDS it rebuilds equal to
release 1.6's. Release 1.6 ran the bench at both grades, answered the
surviving mutants with runs and proofs, and placed the spare groups after
the clock tree. The RTL is release 1.5's, which added the memory BIST
(specification section 14) to release 1.4, release 1.3 closed at 130 MHz
beside the 115 MHz base grade on the same layout. The releases, the RTL freeze and the
changes after freeze are in the integration notes, sections 10.1 to 10.3.
The chip takes the block as views ([views/](views/README.rst), the
derivative's in views/compact/), which `make handoff` builds; the note to the chip is
[doc/integration.rst](doc/integration.rst).

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r29 is the whole sign-off of commit fa87f94, release 1.7,
of both levels at 130 MHz, each with its base grade's run and rehearsal.
Its released block is byte for byte the layout of r27 (release 1.6), and
its figures equal r27's, which the table below cites.

**Closed:** every target below but the planned size, in release 1.7 the
compact derivative. **Open:** the planned size, the stack floor run at
7.692 ns (it needs a bench change), and one surviving mutant without a run
or proof, with the items below.

The compact derivative has every target of the released block. Its figures
from r29 are in this table, with r27's for the released block beside them.

| target | limit | compact (r29) | released (r27) |
|---|---|---|---|
| die | at most 3,900,000 um2, 2,551.50 um wide, at most 1,528 um high | 3,896,447 um2, 2,551.50 x 1,527.12 um | 4,340,101 um2, 2,551.50 x 1,701.00 um |
| setup at 130 MHz, slow corner, extracted | met | +0.434 ns (peak finder, then the reads of sky2_0) | +0.385 ns |
| base grade, 115 MHz, same layout | its 13 checks pass | +1.437 ns, 13 passed | +1.388 ns, 13 passed |
| hold, every corner and mode | met | +0.105 ns | +0.101 ns |
| clock tree (own script) | insertion 3.0 ns, skew 0.6 ns, bank leads 0.1 ns | 2.499 ns, 0.510 ns, 0.253 to 0.416 ns | 2.634, 0.516, 0.225 to 0.420 ns |
| power at 130 MHz; gated registers | 38 mW; 75% | 30.2 mW (27.5 mW at 115 MHz); 97.0% | 31.8 mW; 97.0% |
| static IR, VDD / VSS | 3% per rail | 0.28% / 0.16% | 0.18% / 0.29% |
| memory test power and IR | 38 mW, 3% | 17.56 mW, 0.66% / 0.37% | 19.12 mW, 0.54% / 0.68% |
| spares | 1% to 3%, reach 150 um, every channel and edge | 2.38%, 106 groups, 138.9 um, met | 2.41%, 110 groups, 138.7 um |
| ECO cells; scan-only hold cells | 1,100; 300 | 162; 4 | 92; 5 |
| scan shift and capture | pass | 8 chains; 861,536 bits, no mismatch, 1.11% masked | 861,024 bits |
| memory test faults; coverage; mutants | found; 90%; sign-off's bars | all five at RTL and on both netlists; 98.61% / 96.31%; 86.7% / 90.0% | the same |
| rehearsal | 14 checks, free spares within reach | 14 of 14 (run again alone, r29); 2 of each kind | 14 of 14, 1 of each kind |
| floorplan check (CI) | outline, keep-outs, pins, orientations, chains, layers | passes with the width, height, area and spine targets | passes (3:2 at 53%) |
The released block's targets:

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup at 130 MHz, slow corner 1.08 V 125 C | 7.692 ns, 0.261 ns uncertainty, 5% derate | +0.385 ns, extracted (reads of sky2_0); 0 endpoints under 0.1 ns | r27 |
| core clock setup at 115 MHz, same layout | 8.695 ns, 3% uncertainty, 5% derate | +1.388 ns; the base grade's 13 checks pass | r27 base grade |
| hold, every corner, every mode | 50 ps uncertainty, met | +0.101 ns at worst (fast corner, func, shift and capture) | r27 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in any mode | r27 |
| scan capture at 25 MHz (release 1.3) | setup and hold met at the slow, typical and fast corners | setup +21.672 ns (slow), hold +0.101 ns (fast) | r27 |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival, at both grades | sdc, constrained and slack checks pass at both grades | r27 |
| clock gate enables | met at the slow corner, both grades | sign-off's slack check | r27 |
| outline, locked goal | 4,340,000 to 4,340,200 um2; 3:2 at 53% | 4,340,101.5 um2 (2,551.50 x 1,701.00 um), 52.92% | r27 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns, each bank 0.1 ns ahead of its capture flops | 2.634 ns, 0.516 ns (own script, routed); bank leads 0.225 to 0.420 ns | r27 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r27 |
| static IR drop | 3% per rail | 0.18% (2.2 mV) VDD, 0.29% (3.5 mV) VSS at 130 MHz; 0.17% and 0.25% at 115 MHz | r27 |
| DRC, LVS | clean | clean (banks as black boxes) | r27 |
| size | planned 31,000 cells, ceiling 62,000 | 45,115 synthesized without the banks (the RTL of release 1.5), 59,346 placed; plan corrected | r27 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 at 7.692 ns | r27 bench |
| window close to frame record | under 48,000 cycles | 45,081 at 7.692 ns (347 us at 130 MHz) | r27 bench |
| record timing and store port latencies | as the model | every record at both periods; every bank access (integration notes, section 3) | r27 |
| bench at both grades (release 1.6) | every run at 7.692 and 8.695 ns, RTL and gate level | 11 of 11 at both, in sign-off and `make bench-base` | r27 |
| WINDOW at 520,000, 130 MHz (release 1.6) | three 4 ms windows against the model | 3 windows, 577,577 events, every record in the model's cycle | r27 (`make bench-window`) |
| coverage | 90% of lines and branches | 98.61% of lines, 96.31% of branches | r27 |
| mutants | caught by the bench | 86.7%, 26 of 30 (control 90.0%); of six survivors three fail own runs, two are proved equivalent, one is open (integration notes, section 12.7) | r27 |
| power, workload, typical corner | at most 38 mW | 31.8 mW at 130 MHz (registers 13.1 mW, clock tree 7.8 mW, banks 3.6 mW); 28.9 mW at 115 MHz | r27 |
| registers behind a clock gate | at least 75% | 97.0% (own report) | r27 |
| memory test, good banks (release 1.5) | passes at RTL and at gate level | the bist run passes in sign-off's bench and gate-level runs at both periods | r27 |
| memory test, injected faults | each class found with its bank and address | stuck bit, transition, decoder, coupling and a stuck capture flop, each found at RTL and on both netlists | r27 |
| memory test cycles | as planned, 10,240 a bank plus 4 | 102,404 for ten banks, 10,244 for one, as the model gives | r27 bench |
| power during the memory test, typical corner | at most 38 mW at 130 MHz | 19.12 mW (bank under test 7.81 mW), own script on the test's activity | r27 |
| IR drop during the memory test | 3% per rail | 0.54% (6.4 mV) VDD, 0.68% (8.1 mV) VSS (own script, grid fed at the strap ends) | r27 |
| synchronizers at 130 MHz (release 1.4) | resolution time stated, MTBF where the kit allows | first links 6.1 ns or more (`make closure-paths`); no MTBF, the kit gives no constants | r27 |
| spare cells (release 1.2) | 1% to 3%; every register within 150 um of a group; a group in each channel and by each edge's pins | 2.41%, 110 groups of 13; 138.7 um; met | r27 |
| metal-only change (release 1.2) | rehearsal passes sign-off with no cell added, moved or resized | 14 of 14 inside the release run; one free spare of each used kind within reach | r27 |
| ECO cells that mend hold only on scan links (release 1.3) | at most 300 | 5, by `make hold_cells` | r27 |
| cells added by the ECO stage (release 1.3) | at most 1,100 | 92 (68 register data, 17 bank inputs) | r27 |
| scan capture test (release 1.3) | passes, 16 patterns a domain, only unknowable bits masked | 32 patterns a clock, 861,024 bits, no mismatch; 1.17% masked, all bank read data | r27 |

## Open items

Each line is open or a known weakness; the integration notes, section 12
(Known limits), give each in full. signoff/pending holds the rows that
sign-off reads.

- Skew 0.516 ns (compact 0.510 ns) against 0.6 ns leaves a metal-only change 84 ps (integration notes, section 12.2).
- Synchronizer MTBF not computed: the kit gives no metastability constants (integration notes, section 12.4).
- Base grade checked for timing, power, IR, bench and gate-level runs alone, verdict PARTIAL by design (integration notes, section 12.5).
- Size 45,115 cells against the planned 31,000; the specification corrects the plan (integration notes, section 12.6).
- One surviving mutant with neither a failing run nor a proof, the end of export_on (integration notes, section 12.7).
- Mutation score 86.7% in sign-off's check at 7.692 ns, at the bar of 26 of 30; its bench holds none of the new mutant runs (integration notes, section 12.8).
- Clock-ordered scan chains add wire (integration notes, section 12.9).
- The ECO stage mends hold only under its 0.1 ns margin (integration notes, section 12.10).
- Scan capture misses the resets and is no fault-coverage measure; no ATPG; the memory test covers the banks (integration notes, section 12.11).
- A used spare flop is on no chain; patched blocks have no capture reference (integration notes, section 12.12).
- Metal-only changes at a bank input or on a gated leaf not rehearsed (integration notes, section 12.13).
- Rebuild of a released base shown only by two equal builds (integration notes, section 12.14).
- About 200 padding buffers on the fe_clk and ahb_clk gates (integration notes, section 12.15).
- trg_data unknown after reset until the first word (integration notes, section 12.16).
- Mutants that widen a gate enable survive or are proved equivalent (integration notes, section 12.17).
- The ECO stage times the router's extraction, not sign-off's (integration notes, section 12.18).
- Standalone SDC pessimism and the LEF's TopMetal1 obstruction (integration notes, section 12.19).
- 74 of 28,928 compare points of the rtl check rest on random cycles (integration notes, section 12.20).
- The routed netlist is proved in three steps; a direct proof was undecided (integration notes, section 12.21).
- The random bench run drives fe_clk above 40 MHz (integration notes, section 12.22).
- evt_ready falls up to 3 fe_clk cycles after core_rst_n (integration notes, section 12.23).
- Bench runs take over 40 s (integration notes, section 12.24).
- The stack floor run cannot reach its floor at 7.692 ns in the locked bench, whose stack restarts after 371 windows: `make bench-floor-130` fails (signoff/pending, floor_130) and its mutant is caught at 8.695 ns alone (integration notes, section 12.7).
- Both levels side by side in `make signoff` ran out of memory once (r29): the compact rehearsal was run again alone on the same build (integration notes, section 12.28).
- DRC and LVS with banks as black boxes, static IR, power without glitches (integration notes, section 12.25).
- The route stage's repair still moves registers by up to 3.8 um after the spare stage, within the reach's margin (integration notes, section 12.27).
- Memory test: coverage gaps, faults injected outside sign-off, compare gates at the channel mouths, one bank a group (integration notes, section 12.26).

## Building

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in
`$FLOW_HOME`, Verilator, OpenROAD (pictures), KLayout (the GDS merge), and
the tools for synthesis, the router, the simulator and the equivalence
checker, which [tools/README.rst](tools/README.rst) names.

| command | result |
|---|---|
| `make ci` | the test command, which CI calls (.ci/run) |
| `make synth` | netlist and cell count by unit in build/synth/ |
| `make bench` | every bench run under the simulator |
| `make bench-base` | every bench run at 8.695 ns (in `make signoff`, not CI) |
| `make final` | every layout stage to the routed DEF, netlist and GDS in build/pnr/ |
| `make final OUTLINE=compact` | the same for the compact derivative in build/compact/, as for any target |
| `make signoff` | both levels side by side from a clean checkout to GDS, each with its whole sign-off at 130 MHz, own checks, rehearsal and base grade |
| `make signoff-base` | the base grade's 13 checks at 115 MHz |
| `make handoff` | the hand-off views in build/handoff/ |

The integration notes, section 11, list what each of these runs and every
other command, own check and fault target.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification: the design, memories and integration note, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): the interface document: ports, registers and records.
- [doc/design_review.rst](doc/design_review.rst): the design review: findings and their tests.
- [doc/integration.rst](doc/integration.rst): the integration notes for the chip, with the spare groups, the releases, the commands and the known limits.
- [eco/](eco/error_flag/metal.patch): the rehearsed metal-only change, an RTL patch and a metal patch.
- [views/README.rst](views/README.rst): the hand-off views and their known limits.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
