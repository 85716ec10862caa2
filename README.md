# Cachalote-IMT

Cachalote-IMT is the burst-trigger imager block of a telescope's focal-plane
processor, on IHP SG13G2, in two speed grades of one layout: 130 MHz and
115 MHz. Detector events arrive on a 32-bit
valid/ready stream and are counted into a 1,024-pixel shadowgram of four
energy bands. At each 4 ms window close a 24-lane correlator decodes the
frozen shadowgram against the 1,024-bit coded mask, a test pipe keeps a
stacked count, rolling mean and variance for every sky pixel on three
timescales (4 ms, 64 ms and 1.024 s) and flags excesses, and a peak finder
reports strict local maxima of the 3x3 excess on a 32-bit trigger stream. An
AHB-Lite slave configures the block, and a memory BIST (March C-) tests the
banks through it. Memory is ten RM_IHPSG13_1P_512x64
macros, which replace the withdrawn 1024x64 two banks for one. A compact
derivative, `cachalote_compact`, is the same block in a die 10% smaller
(2,551.50 x 1,527.12 um) for a second chip.

![Routed layout of the released block, run r31](doc/layout.png)

![Routed layout of the compact derivative, run r31](doc/layout_compact.png)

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
| 1.8 | 3fa640b | r31, both levels: SIGNOFF PASS at 130 MHz, 30 checks each; base grades 13 checks each; own checks passed; rehearsals 14 of 14, run again on its build after an out-of-memory stop | [runs/r31_signoff.rst](runs/r31_signoff.rst) |

Each release is named by its commit; the repository holds no release tag.
Release 1.8 lays both levels out anew on two RTL changes: the peak finder
keeps a pixel only if its E is strictly greater than that of every interior
neighbour, as the reference's test is (specification section 3.5), and the
memory test's column flags are packed vectors, so that sign-off's rtl check
passes with no register listed as moved. Release 1.7 added the compact
derivative (specification section 15); release 1.6 ran the bench at both
grades and placed the spare groups after the clock tree; release 1.5 added
the memory BIST (specification section 14) to release 1.4, closed at 130 MHz
beside the 115 MHz base grade on the same layout. The releases, the RTL
freeze and the changes after freeze are in the integration notes, sections
10.1 to 10.3. `make released-unchanged`, which held release 1.7's released
layout to release 1.6's sums, runs at commit fa87f94 alone.
The chip takes the block as views ([views/](views/README.rst), the
derivative's in views/compact/), which `make handoff` builds; the note to the chip is
[doc/integration.rst](doc/integration.rst).

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r31 is the whole sign-off of commit 3fa640b, release 1.8,
of both levels at 130 MHz, each with its base grade's run and own checks;
the rehearsals ran again on its build.

**Closed:** every target below but the planned size, in both levels.
**Open:** the planned size, the stack floor run at 7.692 ns (it needs a
bench change), one surviving mutant without a run or proof and one that
rests on runs and reasoning, with the items below.

| target (specification) | limit | released (r31) | compact (r31) |
|---|---|---|---|
| die | released: goal 4,340,000 to 4,340,200 um2, 3:2 at 53%; compact: at most 3,900,000 um2, 2,551.50 um wide, at most 1,528 um high | 4,340,101.5 um2, 2,551.50 x 1,701.00 um | 3,896,447 um2, 2,551.50 x 1,527.12 um |
| core clock setup at 130 MHz, slow corner 1.08 V 125 C, extracted | 7.692 ns, 0.261 ns uncertainty, 5% derate | +0.383 ns (read of sg_b0); peak finder +0.458 ns | +0.439 ns (read of sky2_1); peak finder +0.492 ns |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns (r02) | - |
| base grade, 115 MHz, same layout | its 13 checks pass | +1.386 ns, 13 passed | +1.442 ns, 13 passed |
| hold, every corner and mode | met, 50 ps uncertainty | +0.110 ns | +0.097 ns |
| fabric 50 MHz, front end 40 MHz, scan shift and capture 25 MHz; port budgets at both grades | met | no negative slack; sdc, constrained and slack checks pass | the same |
| clock tree, every core_clk sink with the banks (own script) | insertion 3.0 ns, skew 0.6 ns, each bank 0.1 ns ahead | 2.489 ns, 0.491 ns, leads 0.180 to 0.386 ns | 2.465 ns, 0.496 ns, 0.252 to 0.451 ns |
| layers; DRC, LVS | signals Metal1 to Metal5; clean | routing check passes; clean (banks as black boxes) | the same |
| power, workload, typical corner; gated registers | 38 mW; 75% | 30.7 mW (27.9 mW at 115 MHz); 97.0% | 29.9 mW (27.2 mW); 97.0% |
| static IR drop, VDD / VSS | 3% per rail | 0.16% / 0.31% | 0.24% / 0.15% |
| size | planned 31,000 cells; sign-off's ceiling 1.5 times that, 46,500 | 45,696 synthesized without the banks, 43,137 without buffers and ties: size check passes; plan corrected | the same |
| sustained input; window close to frame record | 1.0 fe_clk cycle per event; under 48,000 cycles | 1.000; 45,081 cycles at 7.692 ns (347 us), 45,007 at 8.695 ns | the same |
| record timing and store port latencies | as the model | every record at both periods; every bank access (integration notes, section 3) | the same |
| bench at both grades | every run at 7.692 and 8.695 ns, RTL and gate level | 11 of 11 at both, in sign-off and `make bench-base` | 11 of 11 in sign-off at both |
| WINDOW at 520,000, 130 MHz | three 4 ms windows against the model | passes (`make bench-window`) | the same RTL |
| coverage; mutants | 90% of lines and branches; sign-off's bars | 98.62% / 96.31%; 86.7% (26 of 30), control 85.0% (integration notes, section 12.7) | the same |
| memory test: good banks; injected faults; cycles | passes; each class found with bank and address; 10,240 a bank plus 4 | bist run in bench and gate-level runs; all five classes at RTL and on both netlists; 102,404 for ten banks | the same |
| memory test power and IR, typical corner | 38 mW, 3% | 18.03 mW, 0.48% / 0.61% (own script) | 17.57 mW, 0.43% / 0.36% |
| synchronizers at 130 MHz | resolution time stated, MTBF where the kit allows | core_clk first links 6.6 ns or more (`make closure-paths`); no MTBF, no kit constants | 6.5 ns or more |
| spare cells | 1% to 3%; every register within 150 um of a group; a group in each channel and by each edge | 2.41%, 109 groups, 138.7 um; met | 2.34%, 106 groups, 138.9 um; met |
| metal-only change (rehearsal) | passes sign-off with no cell added, moved or resized; free spares within reach | 14 of 14, 0 cells changed, 10 nets rerouted (run again on r31's build); 2 free spares of each used kind within reach | the same; 1 free of each kind |
| ECO cells; on scan links only | 1,100; 300 | 94 (50 resized); 10 | 100 (31 resized); 5 |
| scan shift and capture test | 8 chains; 16 patterns a domain, only unknowable bits masked | 860,448 bits, no mismatch, 1.23% masked (bank read data) | 859,744 bits, no mismatch, 1.31% masked |
| floorplan check (CI) | outline, keep-outs, pins, orientations, chains, layers | passes | passes with the width, height, area and spine targets |

## Open items

Each line is open or a known weakness; the integration notes, section 12
(Known limits), give each in full. signoff/pending holds the rows that
sign-off reads.

- Skew 0.491 ns (compact 0.496 ns) against 0.6 ns leaves a metal-only change 109 ps (integration notes, section 12.2).
- Synchronizer MTBF not computed: the kit gives no metastability constants (integration notes, section 12.4).
- Base grade checked for timing, power, IR, bench and gate-level runs alone, verdict PARTIAL by design (integration notes, section 12.5).
- Size 45,696 cells against the planned 31,000 (sign-off's size check passes at 43,137 against 46,500); the specification corrects the plan (signoff/pending; integration notes, section 12.6).
- One surviving mutant with neither a failing run nor a proof, the end of export_on; one, odd_column without its reset, rests on four-state runs and reasoning, its proof from reset undecided (integration notes, section 12.7).
- Mutation score 86.7% in sign-off's check at 7.692 ns, at the bar of 26 of 30, control 85.0%; its bench holds none of the mutant runs (integration notes, section 12.8).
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
- 250 of 30,107 compare points of the rtl check rest on random cycles, 75 in the compact derivative (integration notes, section 12.20).
- The routed netlist is proved in three steps; a direct proof was undecided (integration notes, section 12.21).
- The random bench run drives fe_clk above 40 MHz (integration notes, section 12.22).
- evt_ready falls up to 3 fe_clk cycles after core_rst_n (integration notes, section 12.23).
- Bench runs take over 40 s (integration notes, section 12.24).
- The stack floor run cannot reach its floor at 7.692 ns in the locked bench, whose stack restarts after 371 windows: `make bench-floor-130` fails (signoff/pending, floor_130) and its mutant is caught at 8.695 ns alone (integration notes, section 12.7).
- Both levels side by side in `make signoff` ran out of memory in r29 and r31, the rehearsals beside the commands; they were run again on the same builds, and the rehearsal now runs last, which no whole run has tried yet (integration notes, section 12.28).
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
