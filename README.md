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

![Placed layout, run r03](doc/layout.png)

The block is **not signed off**. It is synthesized, placed on the designed
floorplan, clock-tree built, routed with no router violation and merged to
GDS. The second whole sign-off run (r05) passed 26 checks, among them DRC,
LVS, slack, IR drop, power, gate-level simulation and mutants, and failed
structure, crossings and rtl; the first two are fixed since, and rtl stays
pending (see Status and signoff/pending).

## Targets

Each figure names the run of runs/ that made it; the table of runs gives each
run's commit. The bench figures come from the bench on the current RTL.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock setup, slow corner 1.08 V 125 C | 8.695 ns, 3% uncertainty, 5% derate | +0.413 ns worst slack, extracted | r05 |
| hold, slow and fast corners, both modes | 50 ps uncertainty, met | +0.014 ns at worst | r05 |
| placed slack before the first full pass | no worse than -0.435 ns | +0.35 ns | r02 |
| fabric 50 MHz, front end 40 MHz, scan shift 25 MHz | met | no negative slack in either mode | r03 sign-off slack |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | from the mean clock arrival | sdc, constrained and slack checks pass | r03 |
| outline | 3:2 at 53% starting utilization | die 2,540.16 x 1,693.44 um (1.500), 53.01% at the floorplan | r02, r03 |
| clock tree, every core_clk sink with the macros | insertion at most 3.0 ns, skew within 0.6 ns | 2.154 ns, 0.416 ns (own script, extracted) | r03 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with top layer Metal5 | r03 |
| static IR drop | 3% per rail | 0.147% (1.77 mV) | r05 |
| DRC, LVS | clean | clean (banks as black boxes) | r04, r05 |
| size | planned 31,000 cells, ceiling 62,000 | 42,493 synthesized, 53,486 routed; plan corrected | r02, r03 |
| sustained input | at most 1.0 fe_clk cycle per event | 1.000 | bench workload |
| window close to frame record | under 48,000 cycles | 45,008 (upper bound) | bench workload |

## Status

Closed: the RTL of every unit at 24 lanes, the reference model and the
self-checking testbench (ten runs, all passing in Verilator, as sign-off
runs them, and in the four-state simulator); synthesis; the floorplan, grid, eight scan chains, placement,
clock tree and routing to GDS.

Open: a whole sign-off run that passes (r05 failed structure and crossings,
fixed since, and rtl on 270 restructured registers of the peak finder and
test pipe), hold margin (14 ps at worst), eight surviving mutants that need
better tests (runs/r04_signoff.rst), and the planned size (42,493 against
31,000 cells, explained in section 10 of the specification). Each open item
is listed in signoff/pending with its figure.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in
`$FLOW_HOME`, Verilator, OpenROAD (pictures) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command: lock, design, bench and mutation sign-off, synthesis, the layout through global placement, equivalence, the early sign-off and the floorplan check |
| `make synth` | netlist and cell count by unit in build/synth/ |
| `make place groute` | placed and globally routed database in build/pnr/ |
| `make bench` | every bench run under the simulator |
| `make place groute cts route final` | layout stages to the routed DEF, netlist and GDS in build/pnr/ |
| `make signoff` | every stage to GDS, then the whole sign-off run |

`build/` is a scratch folder; every stage redoes itself when the content of
its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and records.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [runs/README.rst](runs/README.rst): the table of runs.
