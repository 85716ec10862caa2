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

![Routed layout of release 1.0, run r10](doc/layout.png)

## Release 1.0

Release 1.0 is commit ad289df, tagged `v1.0`. Its whole sign-off, run r10
(`make signoff` from a clean checkout, which builds the hand-off views
first), rebuilt every level to GDS and ended with SIGNOFF PASS: 30 checks
passed, the outline goal and the rebuilt views among them, and frozen,
levels, faults and record had nothing to judge. The project's own checks
that follow the command all passed, and each of their fault targets failed as it must. The run record,
with the timing paths, the ECO stage's report, excerpts of the sign-off
reports and the sums of the views, is
[runs/r10_signoff.rst](runs/r10_signoff.rst). Every figure of this README
comes from that run unless the table names another. Later commits change
only records, documents and the target of the stack floor run, which `make
signoff` does not run.

The chip takes the block as views, not as a flow: the LEF, the Liberty
models at three corners and the standalone SDC of each mode are committed
in [views/](views/README.rst), and `make handoff` builds them with the GDS,
both netlists and the SPEF of each corner. The note to the chip is
[doc/integration.rst](doc/integration.rst).

**Closed:** every target of the specification below, the outline of the RTL
freeze, the hand-off views and their read-back. **Open:** the items of the
last section, among them the planned size, which the specification
corrects, and one surviving mutant that the bench cannot reach in its time.

## RTL freeze

The RTL was frozen at commit fd98110; the one change after freeze is listed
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

The outline stays that of the freeze: the floorplan takes the frozen cell
area, not the netlist's, and the locked limits hold the die area to
4,340,000 to 4,340,200 um2.

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r10 is the whole sign-off of commit ad289df, release 1.0.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner 1.08 V 125 C | 8.695 ns, 3% uncertainty, 5% derate | +1.057 ns worst slack, extracted (read of bank sky1_0 into its data register) | r10 |
| hold, every corner, both modes | 50 ps uncertainty, met | +0.121 ns at worst (fast corner) | r10 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in either mode | r10 |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival | sdc, constrained and slack checks pass; worst port setup slack +2.092 ns (trg_out) | r10 |
| outline, locked goal | die area 4,340,000 to 4,340,200 um2; 3:2 at 53% starting utilization | 4,340,101.5 um2 (2,551.50 x 1,701.00 um, 1.500), 52.92% at the floorplan | r10 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns | 1.922 ns, 0.536 ns (own script, routed) | r10 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r10 |
| static IR drop | 3% per rail | 0.256% (3.07 mV) VDD, 0.139% VSS | r10 |
| DRC, LVS | clean | clean (banks as black boxes) | r10 |
| size | planned 31,000 cells, ceiling 62,000 | 43,391 synthesized without the banks, 55,074 placed; plan corrected | r10 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 | r10 bench |
| window close to frame record | under 48,000 cycles | 45,007 | r10 bench |
| record timing | each record's first word in the model's cycle | every record of every bench run | r10 bench |
| store port latencies | as the earlier architecture | every access at all ten banks as specified (integration notes, section 3) | r10 |
| coverage | 90% of lines and branches | 98.40% of lines, 97.03% of branches | r10 |
| mutants | caught by the bench | 93.3%, 28 of 30 (control 100%); two survivors, listed below | r10 |
| power, workload | reported | 54.9 mW at the typical corner | r10 |

## Open items and weaknesses

Each item below is open or a known weakness, with its reason.
signoff/pending holds the rows that sign-off reads.

- The planned size: 43,391 synthesized cells without the banks against the
  planned 31,000. No lane count from 24 to 48 comes nearer, so
  specification section 10 corrects the plan; signoff/pending lists it as
  the project's own row.
- Two mutants survive sign-off's mutation check of run r10: an
  unreachable default arm of the peak finder (rtl/peak_find.sv line 58),
  which is equivalent in effect, and the negative saturation of the
  1.024 s stack (rtl/test_pipe.sv line 289). No legal configuration takes a
  stack to -2^26 within the bench's time (369 windows of 524,288 cycles at
  the least), so `make bench-floor`, a run of its own outside the
  regression, drives one sky pixel there over 371 windows and checks the
  saturated stack and every frame against the model. It passed (saturation
  in frame 368 of 371, held in the next two), and its fault target, a
  stack that leaves the floor, failed as it must (run record of r10). The mutant that moved trigger records in time, which
  survived r09, is caught.
- The core_clk skew over every sink is 0.536 ns in run r10 (own script),
  within 0.6 ns but up from 0.367 ns in run r09. Read on sign-off's slow
  extraction of r10 with the layout timer, the 1,024 registers of the mask
  ring, behind their own clock gate, arrive at 1.493 to 1.708 ns, the other
  7,161 registers at 1.659 to 2.041 ns and the banks at 1.808 to 2.041 ns:
  the gated branch is the earliest, and the rest spread over 0.38 ns. Hold
  is met everywhere; the worst hold path (+0.121 ns, fast corner) starts at
  a mask ring register.
- The ECO stage times the router's own extraction, which gives about a
  quarter of the resistance that sign-off's extraction gives. Its figures lay within
  2 ps (hold) and 66 ps (setup, on the safe side) of sign-off's in run r10;
  the hand-off SPEF is sign-off's extraction (tools/README.rst, section
  2.4).
- The standalone SDC of each mode holds exactly where each check binds, and
  reads hold and outputs more pessimistically elsewhere; the known limits of
  the views are listed in views/README.rst. The LEF obstructs TopMetal1
  over the block but for the supply pins; no chip-level route over it was
  tried.
- Scan capture (scan_en 0 with test_mode 1) is neither timed nor simulated;
  only the shift is signed off.
- The rtl check proves all but 78 of 28,898 compare points; those (test
  pipe multipliers and the mean) rest on its 20,000 random cycles.
- The routed netlist is proved equal to the RTL in two steps (routed
  against placed, placed against the RTL). A direct proof ended undecided
  (tools/logs/equiv_final.txt).
- The random bench run drives fe_clk at 6 ns for one burst, above the
  specified 40 MHz, since only then does the event FIFO fill.
- evt_ready falls up to 3 fe_clk cycles after core_rst_n rather than at
  once, and events taken in that time are discarded (second design review,
  case 1).
- Synthesis still warns on thirteen indexed reads of the peak finder,
  although each index now comes from a function that never passes the end.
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
| `make ci` | the test command: lock, design, bench and mutation sign-off, the withdrawn shape at link, the latency bench, the four-state reset check of the RTL, synthesis, the layout through global placement, equivalence, the early sign-off, the floorplan check and the scan shift of the placed netlist |
| `make synth` | netlist and cell count by unit in build/synth/ |
| `make bench` | every bench run under the simulator |
| `make final` | every layout stage to the routed DEF, netlist and GDS in build/pnr/: floorplan, scan, grid, placement, clock tree, routing, the ECO stage on extracted wires (`make eco`, report in build/pnr/reports/eco.rpt), fill and final views |
| `make eco-proof` | the ECO stage on a copy of the routed database with a planted 0.2 ns hold margin: it must repair the miss, and the check must then pass |
| `make closure-paths` | the worst setup and hold paths of each mode at the slow and fast corners, by interface, into and out of the banks, and each clock's insertion at three corners, on sign-off's extraction, in build/closure/ |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run, then the project's own checks below |
| `make latency` | every bank access against the reference model's cycles (specification section 2.5) |
| `make bench-floor` | the run outside the regression that drives the 1.024 s stack to its negative floor over 371 windows, with its fault target `bench-floor-fault` (16 minutes each; not part of `make signoff`) |
| `make scan-shift` | patterns through the eight chains of the routed netlist, from X |
| `make xcheck` | no control output unknown after reset, RTL and routed netlist, four-state |
| `make equiv-final` | the routed netlist proved equal to the placed one, which `make equiv` proves equal to the RTL |
| `make clock_report` | insertion delay and skew over every core_clk sink, macro clock pins included |
| `make floorplan-check` | utilization, outline, keep-outs, pin sides, macro orientation, layers and chains of the placed design |
| `make handoff` | the hand-off views of the routed block in build/handoff/ (GDS, netlists, SPEF by corner, standalone SDC by mode, LEF, Liberty by corner); the small ones are committed in [views/](views/README.rst) |
| `make handoff-check` | the views read back as the chip reads them: a stand-in top on the LEF and Liberty against the flat extracted block, the LEF against the routed DEF, the netlist with supplies against the kit's CDL |

Each own check has a fault target (`latency-fault`, `stream-time-fault`,
`scan-shift-fault`, `xcheck-fault`, `equiv-final-fault`,
`clock_report_fault`, `check_floorplan_fault`, `eco-proof-fault`,
`handoff-check-fault`, `bench-floor-fault`) that passes only if the check
fails on a bad input.
`build/` is a scratch folder; every stage redoes itself when the content of
its inputs changes, and not when only their dates do.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, memories and integration note, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and records.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [doc/integration.rst](doc/integration.rst): the integration notes for the chip.
- [views/README.rst](views/README.rst): the hand-off views and their known limits.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
