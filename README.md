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
macros, which replace the withdrawn 1024x64 two banks for one.

![Routed layout of release 1.6, run r27](doc/layout.png)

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

Each release is named by its commit; the repository holds no release tag.
Release 1.6 runs the bench at the signed 130 MHz grade and at 115 MHz,
answers the surviving mutants with runs and proofs, places the spare groups
after the clock tree, and runs the metal-only rehearsal inside the release
run. Its RTL is release 1.5's, which added the memory BIST (specification
section 14) to release 1.4, release 1.3 closed at 130 MHz beside the
115 MHz base grade on the same layout. The releases, the RTL freeze and the
changes after freeze are in the integration notes, sections 10.1 to 10.3.
The chip takes the block as views ([views/](views/README.rst)), which
`make handoff` builds; the note to the chip is
[doc/integration.rst](doc/integration.rst).

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r27 is the whole sign-off of commit 0ef025f, release 1.6,
at 130 MHz, with the base grade's run and the rehearsal on the same layout.
Every figure of this README comes from r27 unless the table names another.

**Closed:** every target below but the planned size, among them in release 1.6 the bench at
7.692 ns and at 8.695 ns, the 4 ms window at 130 MHz, the spare reach and
the rehearsal inside the release run. **Open:** the planned size and one
surviving mutant without a run or proof, with the items below.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup at 130 MHz, slow corner 1.08 V 125 C | 7.692 ns, 0.261 ns uncertainty, 5% derate | +0.385 ns worst slack, extracted (the bank reads of sky2_0 into their capture flops); 0 endpoints under 0.1 ns | r27 |
| core clock setup at 115 MHz, same layout | 8.695 ns, 3% uncertainty, 5% derate; every timing check of sign-off | +1.388 ns; the base grade's timing, power, IR, bench and gate-level checks all pass | r27 base grade |
| hold, every corner, every mode | 50 ps uncertainty, met | +0.101 ns at worst (fast corner, func, shift and capture) | r27 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in any mode | r27 |
| scan capture at 25 MHz (release 1.3) | setup and hold met at the slow, typical and fast corners | setup +21.672 ns (slow), hold +0.101 ns (fast) | r27 |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival, at both grades | sdc, constrained and slack checks pass at both grades | r27 |
| clock gate enables | met at the slow corner against each gate's own clock, at both grades | sign-off's slack check at both grades | r27 |
| outline, locked goal | die area 4,340,000 to 4,340,200 um2; 3:2 at 53% starting utilization | 4,340,101.5 um2 (2,551.50 x 1,701.00 um, 1.500), 52.92% at the floorplan | r27 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns, each bank 0.1 ns ahead of its capture flops | 2.634 ns, 0.516 ns (own script, routed); bank leads 0.225 to 0.420 ns | r27 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r27 |
| static IR drop | 3% per rail | 0.18% (2.2 mV) VDD, 0.29% (3.5 mV) VSS at 130 MHz; 0.17% and 0.25% at 115 MHz | r27 |
| DRC, LVS | clean | clean (banks as black boxes) | r27 |
| size | planned 31,000 cells, ceiling 62,000 | 45,115 synthesized without the banks (the RTL of release 1.5), 59,346 placed; plan corrected | r27 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 at 7.692 ns | r27 bench |
| window close to frame record | under 48,000 cycles | 45,081 at 7.692 ns (347 us at 130 MHz) | r27 bench |
| record timing and store port latencies | as the model and the earlier architecture | every record of every bench run at both periods; every access at all ten banks (integration notes, section 3) | r27 |
| bench at both grades (release 1.6) | every run passes at 7.692 ns and at 8.695 ns, on the RTL and at gate level | 11 of 11 in sign-off's bench and gate-level runs at 7.692 ns and in the base grade's at 8.695 ns; 11 of 11 in `make bench-base` | r27 |
| WINDOW at 520,000, 130 MHz (release 1.6) | three 4 ms windows with events against the model | 3 windows, 577,577 events, every record in the model's cycle, report latency 45,240 cycles; its fault target (windows one cycle short) failed | r27 (`make bench-window`) |
| coverage | 90% of lines and branches | 98.61% of lines, 96.31% of branches | r27 |
| mutants | caught by the bench | 86.7%, 26 of 30 (control 90.0%, 18 of 20); six survivors, of which three fail own runs, two are proved equivalent from reset and one is open (integration notes, section 12.7) | r27; own targets of section 12.7 |
| power, workload, typical corner | at most 38 mW | 31.8 mW at 130 MHz (registers 13.1 mW, clock tree 7.8 mW, banks 3.6 mW); 28.9 mW at 115 MHz | r27 |
| registers behind a clock gate | at least 75% | 97.0% (own report) | r27 |
| memory test, good banks (release 1.5) | passes at RTL and at gate level | the bist run passes in sign-off's bench and gate-level runs at both periods (synthesized and routed netlists, three random starts and all ones) | r27 |
| memory test, injected faults | each class found with its bank and address | stuck bit, transition, address decoder, one-order coupling and a stuck capture flop, each in its own bank, found with bank, address, element, background and bits, at RTL and on both netlists (`make bist-faults`, `bist-faults-gates`) | r27 |
| memory test cycles | as planned, 10,240 a bank plus 4 | 102,404 for ten banks, 10,244 for one, as the model gives | r27 bench |
| power during the memory test, typical corner | at most 38 mW at 130 MHz | 19.12 mW (bank under test 7.81 mW), own script on the test's activity | r27 |
| IR drop during the memory test | 3% per rail | 0.54% (6.4 mV) VDD, 0.68% (8.1 mV) VSS (own script, grid fed at the strap ends) | r27 |
| synchronizers at 130 MHz (release 1.4) | resolution time stated, MTBF where the kit allows | first links into core_clk in `make closure-paths` (6.1 ns or more at 130 MHz); no MTBF, since the kit gives no metastability constants | r27 |
| spare cells (release 1.2) | 1% to 3% of the placed cells | 2.41%, 110 groups of 13 | r27 |
| spare reach (release 1.2) | every register within 150 um of a complete group | 138.7 um at worst, measured on the routed block | r27 |
| spare spread (release 1.2) | a group in each channel, one within 100 um of each edge's pins | met (own report) | r27 |
| metal-only change (release 1.2) | rehearsal passes sign-off with no cell added, moved or resized | 14 of 14 checks passed inside the release run (frozen: cells added, removed, resized and moved 0); one free spare of each used kind within 150 um of the anchor | r27 |
| ECO cells that mend hold only on scan links (release 1.3) | at most 300 | 5, by `make hold_cells` | r27 |
| cells added by the ECO stage (release 1.3) | at most 1,100 | 92; 68 on register data, 5 on scan data, 17 at bank inputs | r27 |
| scan capture test (release 1.3) | passes, at least 16 patterns a domain, only unknowable bits masked | 32 patterns for each clock, 861,024 bits compared, no mismatch or unknown; 10,176 bits (1.17%) masked, all bank read data behind an open capture gate | r27 |

## Open items

Each line is open or a known weakness; the integration notes, section 12
(Known limits), give each in full. signoff/pending holds the rows that
sign-off reads.

- Skew 0.516 ns against the 0.6 ns limit leaves a metal-only change 84 ps (integration notes, section 12.2).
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
- The stack floor run reaches the floor only at 8.695 ns, so its mutant is caught at the base grade alone (integration notes, section 12.7).
- DRC and LVS with banks as black boxes, static IR, power without glitches (integration notes, section 12.25).
- The route stage's repair still moves registers by up to 3.8 um after the spare stage, within the reach's margin (integration notes, section 12.27).
- Memory test: coverage gaps, faults injected outside sign-off, compare gates at the channel mouths, one bank a group, rtl check with its record registers listed as moved (integration notes, section 12.26).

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
| `make bench-base` | every bench run at the base grade's 8.695 ns |
| `make final` | every layout stage to the routed DEF, netlist and GDS in build/pnr/ |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run at 130 MHz with the project's own checks and the metal-only rehearsal beside it, then the base grade's run |
| `make signoff-base` | the base grade's timing, power, IR, bench and gate-level checks at 115 MHz |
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
