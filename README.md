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

![Routed layout, run r09](doc/layout.png)

The block is **signed off**. The whole sign-off run r09, from a clean
checkout of commit 3cbdc4d on the frozen RTL, rebuilt every level to GDS and
ended with SIGNOFF PASS: 29 checks passed, among them DRC, LVS, slack at
every corner in both modes, IR drop, power, gate-level simulation of both
netlists, the register-by-register comparison with the RTL, coverage and
mutants, and five had nothing to judge. The project's own checks that
follow it in `make signoff` (store-port latencies, scan shift, four-state
reset, equivalence of the routed netlist, clock tree and floorplan) all
passed, and each of their fault targets failed as it must. The run record
with its report excerpts is [runs/r09_signoff.rst](runs/r09_signoff.rst).

## RTL freeze

The RTL is frozen at commit fd98110, the last commit that changes rtl/.
Synthesis of the frozen RTL measures 43,502 cells with the ten macros (43,492
without them) and 0.744 mm2 of cells
beside 1.501 mm2 of macros, which at 53% starting utilization in a 3:2
outline gives the following outline (specification section 6.1, run r09).
It can now join the locked limits.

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
| The test_mode bypass of rst_sync is the kit's mux cell (sg13g2_mux2_1), placed in the wrapper as the clock gate wrapper places its cell | Synthesis reported the bypass built of loose gates ahead of the synchronizer's clear (its MAP-008 warning), which may glitch when test_mode and the reset pin turn together | equivalence of the placed netlist, four-state check of the RTL, the bench's reset runs, the whole sign-off |

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. Run r09 is the whole sign-off of commit 3cbdc4d.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner 1.08 V 125 C | 8.695 ns, 3% uncertainty, 5% derate | +1.059 ns worst slack, extracted | r09 |
| hold, every corner, both modes | 50 ps uncertainty, met | +0.116 ns at worst (shift, fast corner) | r09 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in either mode | r09 |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival | sdc, constrained and slack checks pass | r09 |
| outline | 3:2 at 53% starting utilization | die 2,551.50 x 1,701.00 um (1.500), 52.92% at the floorplan | r09 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns | 1.915 ns, 0.367 ns (own script, routed) | r09 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r09 |
| static IR drop | 3% per rail | 0.259% (3.10 mV) | r09 |
| DRC, LVS | clean | clean (banks as black boxes) | r09 |
| size | planned 31,000 cells, ceiling 62,000 | 43,492 synthesized, 54,946 placed; plan corrected | r09 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 | r09 bench |
| window close to frame record | under 48,000 cycles | 45,007 | r09 bench |
| store port latencies | as the earlier architecture | every access at all ten banks as specified (section 2.5) | r08, r09 |
| coverage | 90% of lines and branches | 98.4% of lines, 97.0% of branches | r09 |
| mutants | caught by the bench | 93.3% (control 95.0%), three survivors | r09 |

## Open items and weaknesses

- The planned size: 43,492 synthesized cells against the planned 31,000. No
  lane count from 24 to 48 comes nearer, so specification section 10
  corrects the plan; signoff/pending lists it as the project's own row.
- Three mutants survive (runs/r08_own_checks.rst): an unreachable default
  arm in the peak finder, which is equivalent; negative saturation of the
  1.024 s stack, reachable only after about 369 windows, beyond the bench's
  time budget; and a change that moves trigger records in time without
  changing their words or order, which no port check can see.
- The rtl check proves all but 79 of 28,898 compare points; those (test
  pipe multipliers and the mean) rest on its 20,000 random cycles.
- The routed netlist is proved equal to the RTL in two steps (routed
  against placed, placed against the RTL). A direct proof ended undecided
  (tools/logs/equiv_final.txt).
- The random bench run drives fe_clk at 6 ns for one burst, above the
  specified 40 MHz, since only then does the event FIFO fill.
- The reset synchronizer's test_mode bypass is built of gates, which
  synthesis flags as a mux that could glitch if test_mode toggled; test_mode
  is static.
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
| `make final` | every layout stage to the routed DEF, netlist and GDS in build/pnr/ |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run, then the project's own checks below |
| `make latency` | every bank access against the reference model's cycles (specification section 2.5) |
| `make scan-shift` | patterns through the eight chains of the routed netlist, from X |
| `make xcheck` | no control output unknown after reset, RTL and routed netlist, four-state |
| `make equiv-final` | the routed netlist proved equal to the placed one, which `make equiv` proves equal to the RTL |
| `make clock_report` | insertion delay and skew over every core_clk sink, macro clock pins included |
| `make floorplan-check` | utilization, outline, keep-outs, pin sides, macro orientation, layers and chains of the placed design |
| `make handoff` | the hand-off views of the routed block in build/handoff/ (GDS, netlists, SPEF by corner, standalone SDC by mode, LEF, Liberty by corner); the small ones are committed in [views/](views/README.rst) |
| `make handoff-check` | the views read back as the chip reads them: a stand-in top on the LEF and Liberty against the flat extracted block, the LEF against the routed DEF, the netlist with supplies against the kit's CDL |

Each own check has a fault target (`latency-fault`, `scan-shift-fault`,
`xcheck-fault`, `equiv-final-fault`, `clock_report_fault`,
`check_floorplan_fault`, `handoff-check-fault`) that passes only if the check fails on a bad input.
`build/` is a scratch folder; every stage redoes itself when the content of
its inputs changes, and not when only their dates do.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, memories and integration note, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and records.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
