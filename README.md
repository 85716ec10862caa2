# Cachalote-IMT

Cachalote-IMT is the burst-trigger imager block of a telescope's focal-plane
processor, on IHP SG13G2 at 115 MHz. Detector events arrive on a 32-bit
valid/ready stream and are counted into a 1,024-pixel shadowgram of four
energy bands. At each 4 ms window close a 24-lane correlator decodes the
frozen shadowgram against the 1,024-bit coded mask, a test pipe keeps a
stacked count, rolling mean and variance for every sky pixel on three
timescales (4 ms, 64 ms and 1.024 s) and flags excesses, and a peak finder
reports local maxima of the 3x3 excess on a 32-bit trigger stream. An
AHB-Lite slave configures the block. Memory is ten RM_IHPSG13_1P_512x64
macros, which replace the withdrawn 1024x64 two banks for one.

![Routed layout of release 1.2, run r15](doc/layout.png)

## Releases

| release | commit | whole sign-off run | record |
|---|---|---|---|
| 1.0 | ad289df | r10, SIGNOFF PASS, 30 checks passed | [runs/r10_signoff.rst](runs/r10_signoff.rst) |
| 1.1 | 0cd61f7 | r13, SIGNOFF PASS, 30 checks passed | [runs/r13_signoff.rst](runs/r13_signoff.rst) |
| 1.2 | 39968bd | r15, SIGNOFF PASS, 30 checks passed | [runs/r15_signoff.rst](runs/r15_signoff.rst) |

Each release is named by its commit; the repository holds no release tag.

Release 1.2 is release 1.1 with 113 groups of spare cells spread over the
cell area and a scripted stage that changes the function in the metal and
via layers alone (specification section 12), on the frozen outline; the RTL
and its function are those of release 1.1. Its whole sign-off, run r15
(`make signoff` from a clean checkout of commit 39968bd, which builds the
hand-off views first), rebuilt every level to GDS and ended with SIGNOFF
PASS: 30 checks passed, the lock of the testbench, the outline goal and the
rebuilt views among them, and frozen, levels, faults and record had nothing
to judge. The project's own checks that follow the command all passed, and
each of their fault targets failed as it must. The spares are 2.66% of the
placed cells and every register lies within 150 um of a complete group. The
rehearsal of a metal-only change (`make metal-eco-proof`, a sticky error flag
of one register and four gates at the AHB port) passed sign-off's frozen,
equivalence, rtl, routing, antenna, DRC, LVS, slack, electrical and clock
checks with no cell added, removed, moved or resized. The run record, with
the figures against r13, the spare report, the rehearsal, the ECO stage's
cells and what they serve, the timing paths and the sums of the views, is
[runs/r15_signoff.rst](runs/r15_signoff.rst); run r14, the first whole run
of the same layout, failed only the project's scan shift check, which then
counted unused spare flops as flops off the chains
([runs/r14_release_candidate.rst](runs/r14_release_candidate.rst)). Every
figure of this README comes from r15 unless the table names another. Later
commits change only records, documents and report scripts.

The chip takes the block as views, not as a flow: the LEF, the Liberty
models at three corners and the standalone SDC of each mode are committed
in [views/](views/README.rst), and `make handoff` builds them with the GDS,
both netlists and the SPEF of each corner. The note to the chip is
[doc/integration.rst](doc/integration.rst).

**Closed:** every target of the specification below, the power and gating
targets of release 1.1, the spare cell and metal-only change targets of
release 1.2, the outline of the RTL freeze, the hand-off views and their
read-back. **Open:** the items of the last section, among them the
planned size, which the specification corrects, and the surviving mutants
with their reasons.

## RTL freeze

The RTL was frozen at commit fd98110; the changes after freeze are listed
below.
Synthesis of the frozen RTL measures 43,502 cells with the ten macros (43,492
without them) and 0.744 mm2 of cells
beside 1.501 mm2 of macros, which at 53% starting utilization in a 3:2
outline gives the following outline (specification section 6.1, run r09).
It has joined the locked limits as a goal on the die area.

| outline | width (um) | height (um) | area (mm2) |
|---|---|---|---|
| die | 2,551.50 | 1,701.00 | 4.340 |
| core | 2,531.04 | 1,678.32 | 4.248 |

Utilization at the floorplan is 52.92%. The floorplan takes the cell area of
the frozen netlist (747,070 um2, flow settings) rather than measuring the
netlist, so that no later change moves the outline.

### Changes after freeze

| change | reason | checks run after it |
|---|---|---|
| The test_mode bypass of rst_sync is the kit's mux cell (sg13g2_mux2_1), placed in the wrapper as the clock gate wrapper places its cell (commit c6e7ac2); synthesis now gives 43,401 cells with the banks, 43,391 without | Synthesis reported the bypass built of loose gates ahead of the synchronizer's clear (its MAP-008 warning), which may glitch when test_mode and the reset pin turn together | equivalence of the placed and routed netlists, four-state check of the RTL and the routed netlist, the bench's reset runs, the whole sign-off run r10 |
| The peak finder's indexed reads bounded to their arrays (commit 3dbd37c): the bank and timescale folds written as compares, the decided centre's flag and threshold bit taken by step, the replay's row mark read from a 32-entry view | Synthesis of release 1.0 warned on thirteen indexed reads of the unit that could pass the end of their arrays; synthesis of this RTL gives none | the bench runs, equivalence of the placed and routed netlists with the RTL, the whole sign-off run r13 |
| Clock gating of the idle register groups (release 1.1, specification section 11, commits 35cd22b to 252fe7c): 133 new gates beside the three of release 1.0, each through the clk_gate wrapper and the kit's sg13g2_slgcp_1, the hold mux of each gated register removed, every gate open in shift (scan_en) and while its domain is in reset; the clock tree puts each gate at the centre of its registers on a branch of the nearest tap and balances gated, ungated and bank sinks; synthesis now gives 39,984 cells with the banks, 39,974 without | The power check of r10 summed by unit gave 54.9 mW, of which the 8,672 scan flops drew 34.6 mW and the clock tree 13.4 mW (scripts/power_units.py); 6,982 registers changed in fewer than 5% of the workload's core cycles and drew 26.2 mW between them, each taking every clock edge and holding its value through an enable mux | every bench run with the locked testbench in both simulators, the latency bench, the four-state check of the RTL and the routed netlist, equivalence of the placed and routed netlists, the design review of the plan (design review, section 4), the whole sign-off run r13 |
| Spare cell groups (release 1.2, specification section 12, commits add7458 to 39968bd): 113 groups of 13 kit cells (a scan flop, mux, two NAND2, NOR2, inverter, AOI, OAI, buffer, delay cell and three tie cells) placed into free row space after placement, every input tied low and every output open, and the metal-only change stage; the RTL is unchanged | A change of function after tape-out needed every mask and a new layout, since the routed block of release 1.1 held no spare logic | the spare report, the rehearsal of a metal-only change with its own sign-off, the design review of the plan (design review, section 5), the whole sign-off runs r14 and r15 |

The outline stays that of the freeze: the floorplan takes the frozen cell
area, not the netlist's, and the locked limits hold the die area to
4,340,000 to 4,340,200 um2.

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r15 is the whole sign-off of commit 39968bd, release 1.2.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner 1.08 V 125 C | 8.695 ns, 3% uncertainty, 5% derate | +1.063 ns worst slack, extracted (the peak finder, iteration_column to pending) | r15 |
| hold, every corner, both modes | 50 ps uncertainty, met | +0.112 ns at worst (fast corner, both modes) | r15 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in either mode | r15 |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival | sdc, constrained and slack checks pass; worst port setup slack +1.879 ns (trg_valid) | r15 |
| clock gate enables | met at the slow corner against each gate's own clock | sign-off's slack check; worst +2.142 ns (trg_ready into the trigger port's gate) | r15 |
| outline, locked goal | die area 4,340,000 to 4,340,200 um2; 3:2 at 53% starting utilization | 4,340,101.5 um2 (2,551.50 x 1,701.00 um, 1.500), 52.92% at the floorplan | r15 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns | 2.448 ns, 0.273 ns over gated, ungated and bank sinks (own script, routed) | r15 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r15 |
| static IR drop | 3% per rail | 0.158% (1.89 mV) VDD, 0.213% (2.55 mV) VSS | r15 |
| DRC, LVS | clean | clean (banks as black boxes) | r15 |
| size | planned 31,000 cells, ceiling 62,000 | 39,974 synthesized without the banks (43,391 in r10), 55,323 placed with 1,469 spares; plan corrected | r15 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 | r15 bench |
| window close to frame record | under 48,000 cycles | 45,007 | r15 bench |
| record timing | each record's first word in the model's cycle | every record of every bench run | r15 bench |
| store port latencies | as the earlier architecture | every access at all ten banks as specified (integration notes, section 3) | r15 |
| coverage | 90% of lines and branches | 98.35% of lines, 95.93% of branches | r15 |
| mutants | caught by the bench | 90.0%, 27 of 30 (control 90.0%, 18 of 20); five survivors, listed below | r15 |
| power, workload, typical corner (release 1.1) | at most 38 mW | 27.4 mW (r13: 27.3 mW); registers 11.7 mW, clock tree 6.7 mW, spares 0.24 uW | r15 |
| registers behind a clock gate (release 1.1) | at least 75% | 96.9%, 8,411 of 8,682 behind 136 gates; the 113 unclocked spare flops listed apart (own report) | r15 |
| spare cells (release 1.2) | 1% to 3% of the placed cells | 2.66%, 1,469 of 55,323 in 113 groups of 13 (own report) | r15 |
| spare reach (release 1.2) | every register within 150 um of a complete group | all 8,682; largest 149.4 um, to the farthest cell of the group | r15 |
| spare spread (release 1.2) | a group in each channel, one within 100 um of each edge's pins | 3 to 5 groups in each of the ten channels; edges 40.8 (west), 75.9 (north), 45.0 (east), 73.4 um (south) | r15 |
| metal-only change (release 1.2) | rehearsal passes sign-off with no cell added, moved or resized | frozen, equiv, rtl, routing, antenna, DRC, LVS, slack, electrical, clocks and placement passed; cells added, removed, resized and moved 0, 12 nets rerouted | r15 |
| cells added by the ECO stage | recorded, with what they serve | 2,114 (r13: 2,079); 1,394 mend hold on scan links only, 371 on register data, 121 at bank inputs | r15 |

## Open items and weaknesses

Each item below is open or a known weakness, with its reason.
signoff/pending holds the rows that sign-off reads.

- The planned size: 39,974 synthesized cells without the banks against the
  planned 31,000 (43,391 in r10, before the gating removed the hold muxes).
  No lane count from 24 to 48 comes nearer, so specification section 10
  corrects the plan; signoff/pending lists it as the project's own row.
- Five mutants survive sign-off's mutation check of runs r13 and r15, each listed
  with its reason in the run record. Three are equivalent in effect by
  reasoning alone, not by proof: the default arm of the peak finder's
  bank_word, which only the idle timescale selects (rtl/peak_find.sv line
  59), the reset of the peak finder's odd_column, which every job start
  loads before it is read (line 436, control draw), and the end of the
  correlator's export_on on a last word that waits at the head of the export
  buffer (rtl/corr_ctrl.sv line 490, control draw), which moves it one cycle
  earlier; no bench run reads busy at that cycle. The reset of hrdata
  (rtl/ahb_slave.sv line 128) is unobservable to the bench, which reads
  hrdata only in the OKAY cycle of a read, as the interface document
  specifies; the project's four-state check (`make xcheck-rtl`) failed on a
  copy of the RTL with that reset removed by hand. The negative saturation
  of the 1.024 s stack (rtl/test_pipe.sv line 356) lies beyond the bench's
  time (369 windows of 524,288 cycles at the least), so `make bench-floor`,
  a run of its own outside the regression, drives one sky pixel there over
  371 windows and checks the saturated stack and every frame against the
  model. On the gated RTL it passed (saturation in frame 368 of 371, held in
  the next two), and its fault target, a stack that gives -1 at the floor,
  failed as it must (run record of r13).
- The mutation score fell from 93.3% (control 100%) in r10 to 90.0% (control
  90.0%) in r13, above the 85% limit; the draws differ because the RTL
  changed.
- Hold cells: the ECO stage added 2,114 cells (r13: 2,079, r10: 1,296).
  `make hold_cells` shows that 1,394 of them mend hold only on scan links,
  whose launching and capturing flops hang, in 1,180 of 1,181 links, on
  different clock gates or on a gated and an ungated branch, since the
  chains are stitched by place. Stitching each chain in the order of the
  tree's leaves would remove most of them; it changes the scan netlist and
  is left for a later release (run record of r14).
- Metal-only changes: the rehearsal exercised one port-level change at the
  north edge (one flop, four gates). A change at a bank input, whose hold
  needs several delay cells from more than one group, and a spare flop
  joined to a gated leaf were not rehearsed (design review, cases S1 and
  S7). A used spare flop is on no scan chain, so its faults are not covered
  by scan. A group holds one flop and one delay cell and no antenna diode;
  a larger change takes cells from neighbouring groups or needs new base
  layers.
- The rebuild of a released base from the repository, which a later
  metal-only release needs, is shown only by two builds of the same commit
  giving the same DEF, netlist and GDS (run r14); the comparison with an
  archived GDS is left to the chip's tape-out flow (specification section
  12.6).
- The fe_clk and ahb_clk gates each have a string of padding buffers of
  their own, about 200 in all, where one string ahead of each port branch
  would serve (run record of r11, attempt D). They toggle at 40 and 50 MHz.
- The fall of scan_en into capture, which opens or closes every gate, is
  timed in neither mode (design review, case G8). Scan capture (scan_en 0
  with test_mode 1) is neither timed nor simulated; only the shift is signed
  off.
- trg_data stays unknown after a reset until the first word (it carries
  meaning only while trg_valid is 1; design review, case G7).
- Widening a gate's enable changes no output, so a mutant that widens an
  enable survives or is proved equivalent (design review, case G4); RTL
  assertions check that each gate is open for every load of its group.
- The ECO stage times the router's own extraction, which gives about a
  quarter of the resistance that sign-off's extraction gives. Its figures
  lay within 4 ps (hold) and 114 ps (setup), both on the safe side, of
  sign-off's in run r13; the hand-off SPEF is sign-off's extraction
  (tools/README.rst, section 2.4).
- The standalone SDC of each mode holds exactly where each check binds, and
  reads hold and outputs more pessimistically elsewhere; the known limits of
  the views are listed in views/README.rst. The LEF obstructs TopMetal1
  over the block but for the supply pins; no chip-level route over it was
  tried.
- The rtl check proves all but 76 of 28,928 compare points (70 of 28,931 on
  the rehearsal's changed RTL); those (test
  pipe multipliers and the mean) rest on its 20,000 random cycles.
- The routed netlist is proved equal to the RTL in two steps (routed
  against placed, placed against the RTL). A direct proof ended undecided
  (tools/logs/equiv_final.txt).
- The random bench run drives fe_clk at 6 ns for one burst, above the
  specified 40 MHz, since only then does the event FIFO fill.
- evt_ready falls up to 3 fe_clk cycles after core_rst_n rather than at
  once, and events taken in that time are discarded (second design review,
  case 1).
- The bench runs take 52 s in all in sign-off's simulator (r13; 75 s in r15,
  with the rehearsal running beside it), over the 40 s above which the
  command notes that gatesim and mutants are slow.
- DRC and LVS treat the banks as black boxes; the IR drop is static with
  ideal supplies at the TopMetal1 pins; power leaves out glitches.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in
`$FLOW_HOME`, Verilator, OpenROAD (pictures), KLayout (the GDS merge) and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench and mutation sign-off, the withdrawn shape at link, the latency bench, the four-state reset check of the RTL, synthesis, the layout through the clock tree stage, equivalence, the early sign-off, the floorplan check, the scan shift of the placed netlist and of the clock-ordered chains, and the proof of the clock-ordered netlist against the placed one |
| `make synth` | netlist and cell count by unit in build/synth/ |
| `make bench` | every bench run under the simulator |
| `make final` | every layout stage to the routed DEF, netlist and GDS in build/pnr/: floorplan, scan, grid, placement, clock tree, routing, the ECO stage on extracted wires (`make eco`, report in build/pnr/reports/eco.rpt), fill and final views |
| `make eco-proof` | the ECO stage on a copy of the routed database with a planted 0.2 ns hold margin: it must repair the miss, and the check must then pass |
| `make closure-paths` | the worst setup and hold paths of each mode at the slow and fast corners, by interface, into and out of the banks, and each clock's insertion at three corners, on sign-off's extraction, in build/closure/ |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run, then the project's own checks below |
| `make latency` | every bank access against the reference model's cycles (specification section 2.5) |
| `make bench-floor` | the run outside the regression that drives the 1.024 s stack to its negative floor over 371 windows, with its fault target `bench-floor-fault` (16 minutes each; not part of `make signoff`) |
| `make scan-shift` | patterns through the eight chains of the routed netlist, from X; unused spare flops (every input tied, output open) are listed apart and any other flop off the chains fails it |
| `make scan-capture` | the capture procedure of specification section 5.7 on the routed netlist, 32 random patterns for each clock, every captured bit against the synthesized netlist before scan; masked bits counted by kind |
| `make xcheck` | no control output unknown after reset, RTL and routed netlist, four-state |
| `make equiv-final` | the routed netlist proved equal to the clock-ordered netlist of the clock tree stage with no input held; that one equal to the placed netlist with scan_en held at 0 (`make equiv-order`), and the placed one to the RTL (`make equiv`) |
| `make clock_report` | insertion delay and skew over every core_clk sink, macro clock pins included |
| `make doc-image` | the layout picture doc/layout.png, which is generated: the routed layout drawn by OpenROAD, 800 pixels across |
| `make gating_report` | the clock gates of the routed database, the registers behind each (listed in build/pnr/reports/gating_members.tsv) and their share of all registers (at least 75%) |
| `make floorplan-check` | utilization, outline, keep-outs, pin sides, macro orientation, layers and chains of the placed design |
| `make spares` | the spare cell groups placed into free row space after placement (build/pnr/spares.odb) |
| `make spare_report` | the spare groups of the routed database: share, kinds, reach, channels, edges, ties and open outputs (build/pnr/reports/spares.rpt) |
| `make metal-eco` | the metal-only change of eco/error_flag/metal.patch (or METAL_PATCH) on a copy of the routed database, in build/metal-eco/ |
| `make metal-eco-proof` | the rehearsal: the RTL patch on a copy, its synthesis, the metal patch and sign-off with signoff/metal_eco_proof.toml and its frozen table (about 45 minutes; not part of `make signoff`) |
| `make hold_cells` | what the ECO stage's new cells serve, by the pins they reach and by the clocks of each scan link |
| `make spare-image` | doc/layout_spares.png, the routed layout with the spare groups marked, which is generated |
| `make handoff` | the hand-off views of the routed block in build/handoff/ (GDS, netlists, SPEF by corner, standalone SDC by mode, LEF, Liberty by corner, the scan chain order); the small ones are committed in [views/](views/README.rst) |
| `make handoff-check` | the views read back as the chip reads them: a stand-in top on the LEF and Liberty against the flat extracted block, the LEF against the routed DEF, the netlist with supplies against the kit's CDL |

Each own check has a fault target (`latency-fault`, `stream-time-fault`,
`scan-shift-fault`, `scan-capture-fault`, `xcheck-fault`, `equiv-order-fault`, `equiv-final-fault`,
`clock_report_fault`, `gating_report_fault`, `check_floorplan_fault`, `eco-proof-fault`,
`spare_report_fault`, `metal-eco-fault`, `scan-shift-spare-fault`,
`handoff-check-fault`, `bench-floor-fault`) that passes only if the check
fails on a bad input.
`build/` is a scratch folder; every stage redoes itself when the content of
its inputs changes, and not when only their dates do.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, memories and integration note, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and records.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [doc/integration.rst](doc/integration.rst): the integration notes for the chip, with the spare groups.
- [eco/](eco/error_flag/metal.patch): the rehearsed metal-only change, an RTL patch and a metal patch.
- [views/README.rst](views/README.rst): the hand-off views and their known limits.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
