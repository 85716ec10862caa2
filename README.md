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
AHB-Lite slave configures the block. Memory is ten RM_IHPSG13_1P_512x64
macros, which replace the withdrawn 1024x64 two banks for one.

![Routed layout of release 1.4, run r21](doc/layout.png)

## Releases

| release | commit | whole sign-off run | record |
|---|---|---|---|
| 1.0 | ad289df | r10, SIGNOFF PASS, 30 checks passed | [runs/r10_signoff.rst](runs/r10_signoff.rst) |
| 1.1 | 0cd61f7 | r13, SIGNOFF PASS, 30 checks passed | [runs/r13_signoff.rst](runs/r13_signoff.rst) |
| 1.2 | 39968bd | r15, SIGNOFF PASS, 30 checks passed | [runs/r15_signoff.rst](runs/r15_signoff.rst) |
| 1.3 | c8d1ebf | r18, SIGNOFF PASS, 30 checks passed | [runs/r18_signoff.rst](runs/r18_signoff.rst) |
| 1.4 | aae0769 | r21, SIGNOFF PASS at 130 MHz, 30 checks passed; base grade 115 MHz, 11 timing, power and IR checks passed | [runs/r21_signoff.rst](runs/r21_signoff.rst) |

Each release is named by its commit; the repository holds no release tag.

Release 1.4 is release 1.3 closed at 130 MHz (core_clk at 7.692 ns), beside
the 115 MHz base grade on the same layout (specification section 13); the
RTL, the outline, the spare cells, the scan order and the three modes are
those of release 1.3. The constraints take the core period from one
setting, synthesis and layout read the 130 MHz grade, and each bank's clock
pin is balanced 0.3 ns ahead of the latest register group, which gives the
banks' read path, the worst path of release 1.3, its slack at the faster
clock. Its whole sign-off, run r21 (`make signoff` from a clean checkout of
commit aae0769, which builds the hand-off views first), rebuilt every level
to GDS and ended with SIGNOFF PASS: 30 checks passed, with func, shift and
capture timed at the slow, typical and fast corners at 7.692 ns, the lock of
the testbench and limits, the outline goal and the nine rebuilt views among
them; frozen, levels, faults and record had nothing to judge. The base
grade's run on the same routed block (`make signoff-base`) passed sign-off's
timing, power and IR checks at 8.695 ns, and every own check passed, each
of their fault targets failing as it must. The locked bench runs at
8.695 ns in sign-off: at 7.692 ns its saturation run cannot fill its window
and fails (`make bench-130`, listed below), while the other nine pass. The
rehearsal of a metal-only change passed again on the new layout. The run
record is [runs/r21_signoff.rst](runs/r21_signoff.rst); run r19 timed
release 1.3's layout at 7.692 ns
([runs/r19_grade_130.rst](runs/r19_grade_130.rst)), and run r20 was the
first whole run of the new layout, with the bench at 7.692 ns
([runs/r20_grade_130.rst](runs/r20_grade_130.rst)). Every figure of this
README comes from r21 unless the table names another.

The chip takes the block as views, not as a flow: the LEF, the Liberty
models at three corners, the standalone SDC of each mode and the order of
every scan chain are committed
in [views/](views/README.rst), with the functional SDC of each grade, and `make handoff` builds them with the GDS,
both netlists and the SPEF of each corner. The note to the chip is
[doc/integration.rst](doc/integration.rst).

**Closed:** every target of the specification below, the power and gating
targets of release 1.1, the spare cell and metal-only change targets of
release 1.2, the scan order, capture and ECO cell targets of release 1.3,
the 130 MHz grade and the base grade on its layout (release 1.4),
the outline of the RTL freeze, the hand-off views and their read-back. **Open:** the items of the last section, among them the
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
| Scan chains stitched again in clock order after the tree, and the capture mode (release 1.3, specification sections 5.5 to 5.7, commits f1df35e to c8d1ebf); the RTL is unchanged | The chains stitched by place joined different clock branches in 3,391 links, and 1,394 ECO cells mended hold only on scan links; the fall of scan_en into capture was timed nowhere (design review, case G8) | the design review of the plan (design review, section 6), the scan shift and capture tests, the proofs of both stitchings, the rehearsal, the whole sign-off runs r17 and r18 |
| The 130 MHz speed grade (release 1.4, specification section 13, commits b10b19b to aae0769): the core period taken from the grade setting, synthesis and layout at 7.692 ns, the bank clock pins 0.3 ns ahead of the latest register group; the RTL is unchanged, and synthesis now gives 40,422 cells without the banks | Release 1.3 left +1.097 ns of setup at 115 MHz; at 7.692 ns its layout kept +0.093 ns on bank sg_b0's read path (run r19) | the design review of the plan (design review, section 7), every bench run at 8.695 ns and nine of ten at 7.692 ns, the scan tests, the proofs, the rehearsal, the whole sign-off runs r20 and r21 and the base grade's run |

The outline stays that of the freeze: the floorplan takes the frozen cell
area, not the netlist's, and the locked limits hold the die area to
4,340,000 to 4,340,200 um2.

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r21 is the whole sign-off of commit aae0769, release 1.4,
at 130 MHz, with the base grade's run on the same layout.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup at 130 MHz (release 1.4), slow corner 1.08 V 125 C | 7.692 ns, 0.261 ns uncertainty, 5% derate | +0.445 ns worst slack, extracted (bank sky2_1's read data into its capture flop); no endpoint under 0.1 ns | r21 |
| core clock setup at 115 MHz, same layout | 8.695 ns, 3% uncertainty, 5% derate; every timing check of sign-off | +1.448 ns; the base grade's timing, power and IR checks all pass | r21 base grade |
| hold, every corner, every mode | 50 ps uncertainty, met | +0.101 ns at worst (fast corner, func, shift and capture) | r21 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in any mode | r21 |
| scan capture at 25 MHz (release 1.3) | setup and hold met at the slow, typical and fast corners | setup +21.926 ns (slow), hold +0.101 ns (fast); scan_en at a scan enable pin +22.132 ns setup (slow), +0.352 ns hold (fast); at a gate's test enable +21.920 ns setup (slow), +0.819 ns hold (fast) | r21 |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival, at both grades | sdc, constrained and slack checks pass at both grades; worst port setup slack +0.721 ns at 130 MHz and +1.724 ns at 115 MHz (trg_data[0]) | r21 |
| clock gate enables | met at the slow corner against each gate's own clock, at both grades | sign-off's slack check at both grades; worst +1.147 ns at 130 MHz and +2.150 ns at 115 MHz (trg_ready into the trigger port's skid gate) | r21 |
| outline, locked goal | die area 4,340,000 to 4,340,200 um2; 3:2 at 53% starting utilization | 4,340,101.5 um2 (2,551.50 x 1,701.00 um, 1.500), 52.92% at the floorplan | r21 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns, the bank lead counted | 2.546 ns, 0.544 ns over gated, ungated and bank sinks (own script, routed); each bank leads its capture flops by 0.249 to 0.472 ns | r21 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r21 |
| static IR drop | 3% per rail | 0.264% (3.16 mV) VDD, 0.223% (2.67 mV) VSS at 130 MHz; 0.235% and 0.198% at 115 MHz | r21 |
| DRC, LVS | clean | clean (banks as black boxes) | r21 |
| size | planned 31,000 cells, ceiling 62,000 | 40,422 synthesized without the banks at 7.692 ns (39,974 at 8.695 ns in r18), 53,431 placed with 1,482 spares; plan corrected | r21 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 | r21 bench |
| window close to frame record | under 48,000 cycles | 45,007 (346 us at 130 MHz, 391 us at 115 MHz) | r21 bench |
| record timing | each record's first word in the model's cycle | every record of every bench run | r21 bench |
| locked bench at 7.692 ns (release 1.4) | every run passes | 9 of 10; the saturation run cannot fill its 196,608-cycle window below 8.34 ns (listed below) | r20, `make bench-130` |
| store port latencies | as the earlier architecture | every access at all ten banks as specified (integration notes, section 3) | r21 |
| coverage | 90% of lines and branches | 98.35% of lines, 95.93% of branches | r21 |
| mutants | caught by the bench | 90.0%, 27 of 30 (control 90.0%, 18 of 20); five survivors, listed below | r21 |
| power, workload, typical corner (release 1.1, at 130 MHz from release 1.4) | at most 38 mW | 30.7 mW at 130 MHz (clock network 10.9 mW, sequential 13.1 mW, banks 3.6 mW); 28.0 mW at 115 MHz | r21 |
| registers behind a clock gate (release 1.1) | at least 75% | 96.9%, 8,411 of 8,682 behind 136 gates; the 114 unclocked spare flops listed apart (own report) | r21 |
| synchronizers at 130 MHz (release 1.4) | resolution time stated, MTBF where the kit allows | 6.20 ns (core reset) to 6.75 ns on the first link of each synchronizer into core_clk, 19.9 to 20.2 ns over the three links of the four-stage ones; no MTBF, since the kit gives no metastability constants (specification section 13.5) | r21 |
| spare cells (release 1.2) | 1% to 3% of the placed cells | 2.77%, 1,482 of 53,431 in 114 groups of 13 (own report) | r21 |
| spare reach (release 1.2) | every register within 150 um of a complete group | all 8,682; largest 149.9 um, to the farthest cell of the group | r21 |
| spare spread (release 1.2) | a group in each channel, one within 100 um of each edge's pins | 3 to 5 groups in each of the ten channels; edges 41.3 (west), 77.7 (north), 45.0 (east), 58.4 um (south) | r21 |
| metal-only change (release 1.2) | rehearsal passes sign-off with no cell added, moved or resized | frozen, equiv, rtl, routing, antenna, DRC, LVS, slack, electrical, clocks and placement passed on the 130 MHz layout; cells added, removed, resized and moved 0, 13 nets rerouted; the clock script passed on the patched block (skew 0.544 ns) | r21 |
| ECO cells that mend hold only on scan links (release 1.3) | at most 300 | 3 (r18: 13), by `make hold_cells` | r21 |
| cells added by the ECO stage (release 1.3) | at most 1,100 | 135 (r18: 205); 101 on register data, 3 on scan data, 20 at bank inputs | r21 |
| scan links across clock branches (release 1.3) | recorded | 147 of 8,682 join different gates or a gated and an ungated branch (r18: 150) | r21 |
| scan capture test (release 1.3) | passes, at least 16 patterns a domain, only unknowable bits masked | 32 patterns for each clock, 823,936 bits compared, no mismatch or unknown; 9,536 bits (1.14%) masked, all bank read data behind an open capture gate | r21 |

## Open items and weaknesses

Each item below is open or a known weakness, with its reason.
signoff/pending holds the rows that sign-off reads.

- The locked bench at the 130 MHz grade: nine of its ten runs pass at
  7.692 ns, and the saturation run fails (`make bench-130`, run r20). It
  drives 65,600 events into one pixel at one event per fe_clk cycle and
  expects the band count to saturate within a window of 196,608 core
  cycles, which lasts long enough only at a core period of 8.34 ns or more;
  at 7.692 ns the window holds at most 60,480 events and shadow_sat stays 0,
  as the specification asks. Sign-off therefore runs the bench at the base
  grade's 8.695 ns (design.json's period), where every run passes, with the
  timing target at 7.692 ns and the power workload run at 7.692 ns.
  signoff/pending lists it as the project's row bench_130mhz. The claim that
  the bench holds at any period because it counts cycles does not hold for
  this run.
- The skew over every core_clk sink is 0.544 ns against the 0.6 ns limit,
  since the bank clock pins lead by design; a metal-only change that loads a
  leaf has 56 ps before the clock script fails.
- At 130 MHz the WINDOW reset value gives 3.538 ms windows, so software must
  write 520,000 (interface document, section 4.1; design review, case D1).
  No test writes 520,000 at 7.692 ns; the window length in cycles is checked
  by the bench against the model.
- The synchronizers' MTBF is not computed: the kit's Liberty gives no
  metastability time constant or window, and no transient characterization
  of the flop was run. Their resolution time is stated (specification
  section 13.5).
- The base grade is timed on the same layout with sign-off's timing, power
  and IR checks alone (verdict PARTIAL by design); the other checks do not
  depend on the period. The spare flop leaf rule that skips bank and gate
  clock nets (design review, case D3) was not seen to act, since the
  rehearsal's leaf has room.

- The planned size: 40,422 synthesized cells without the banks at 7.692 ns
  against the planned 31,000 (39,974 at 8.695 ns in r13 to r18, 43,391 in
  r10, before the gating removed the hold muxes).
  No lane count from 24 to 48 comes nearer, so specification section 10
  corrects the plan; signoff/pending lists it as the project's own row.
- Five mutants survive sign-off's mutation check of runs r13, r15, r18 and r21, each listed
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
- Scan order: the clock-ordered chains run 277.7 mm between register
  centres against 170.1 mm for the chains stitched by place (the clock tree
  stage's report, runs r21 and r16); the routed wire is 3.82 m against
  3.64 m in r15, and global routing left 3 gcells over capacity, with
  detailed routing clean. Groups of close arrival are not ordered by place (design review,
  case C8).
- The ECO stage mends only the ends under its 0.1 ns margin, aiming 0.02 ns
  past it, where the router's repair padded every narrow end before; hold
  at the fast corner is therefore +0.101 ns at sign-off (r15: +0.112 ns).
- Scan capture tests the chains and every register's next state, but not
  the banks: their read data is masked, and the wires and hold cells on
  their inputs and the banks themselves are observed by no capture (design
  review, case C5). The reset networks, the reset bypass and the reset term
  of the gate wrapper are never exercised, since every reset pin is held at
  1 in shift and capture (case C11). The capture test's 32 random patterns
  for each clock change few bits in the fe_clk and ahb_clk domains (629 and
  244 bits against 55,676 in core_clk), and a gate changed in the routed
  netlist (a NAND2 for a NOR2 in the register file's write decode, tried by
  hand) went unseen, since random states reach it rarely; the test is no
  fault-coverage measure, and no ATPG was run.
- A spare flop that a metal-only change uses is on no chain and is clocked
  while the chains shift, so the rehearsal's sticky flag sets at once and
  hrdata[31] captures 1 in every fabric capture; the capture test has no
  reference for a patched block, and the metal-only stage does not refuse a
  patch that rewires a scan data or enable pin (design review, cases C6 and
  C7).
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
- The rtl check proves all but 74 of 28,928 compare points in r21 (76 in
  r18); on the rehearsal's changed RTL 254 of 28,931 in r21 (70 in r18);
  those (test
  pipe multipliers and the mean) rest on its 20,000 random cycles.
- The routed netlist is proved equal to the RTL in three steps (routed
  against the clock-ordered netlist with nothing held, clock-ordered against
  placed and placed against the RTL with scan_en held at 0). A direct proof
  ended undecided (tools/logs/equiv_final.txt).
- The random bench run drives fe_clk at 6 ns for one burst, above the
  specified 40 MHz, since only then does the event FIFO fill.
- evt_ready falls up to 3 fe_clk cycles after core_rst_n rather than at
  once, and events taken in that time are discarded (second design review,
  case 1).
- The bench runs take 52 s in all in sign-off's simulator (r13; 75 s in r15,
  64 s in r18 and 87 s in r21, the last two with other runs beside them), over the 40 s
  above which the command notes that gatesim and mutants are slow.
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
| `make closure-paths` | the worst setup and hold paths of each mode at the slow and fast corners, by interface, into and out of the banks, by unit, the setup endpoints under 0 and 0.1 ns by class, the ten worst setup endpoints, each synchronizer's resolution time and each clock's insertion at three corners, on sign-off's extraction, in build/closure/; `GRADE=115` (or `make closure-paths-base`) gives the base grade in build/closure_115/ |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run at 130 MHz, the base grade's run, then the project's own checks below |
| `make signoff-base` | the base grade: sign-off's timing, power and IR checks of the routed block at 115 MHz (signoff/cachalote_base.toml), in build/signoff/base/ |
| `make bench-130` | every bench run at the 130 MHz grade's 7.692 ns; a listed miss, since the saturation run fails at that period (not part of `make signoff`) |
| `make latency` | every bank access against the reference model's cycles (specification section 2.5) |
| `make bench-floor` | the run outside the regression that drives the 1.024 s stack to its negative floor over 371 windows, with its fault target `bench-floor-fault` (16 minutes each; not part of `make signoff`) |
| `make scan-shift` | patterns through the eight chains of the routed netlist, from X; unused spare flops (every input tied, output open) are listed apart and any other flop off the chains fails it |
| `make scan-capture` | the capture procedure of specification section 5.7 on the routed netlist, 32 random patterns for each clock, every captured bit against the synthesized netlist before scan; masked bits counted by kind |
| `make xcheck` | no control output unknown after reset, RTL and routed netlist, four-state |
| `make equiv-final` | the routed netlist proved equal to the clock-ordered netlist of the clock tree stage with no input held; that one equal to the placed netlist with scan_en held at 0 (`make equiv-order`), and the placed one to the RTL (`make equiv`) |
| `make clock_report` | insertion delay and skew over every core_clk sink, macro clock pins included, and each bank's lead over its capture flops |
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
`spare_report_fault`, `metal-eco-fault`, `metal-eco-read-fault`, `scan-shift-spare-fault`,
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
