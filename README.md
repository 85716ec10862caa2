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

![Placed layout, run r02](doc/layout.png)

The block is **not signed off**. It has been synthesized, placed on the
designed floorplan and globally routed; the clock tree, detailed routing,
GDS and the full sign-off run are the next work (see Status).

## Targets

Each figure names the run of runs/ that made it, on commit a6816bb of the RTL.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, setup | 115 MHz (8.695 ns), 3% uncertainty, 5% derate | +0.35 ns worst slack after placement, estimate | r02 |
| placed slack before the first full pass | no worse than -0.435 ns (5% of the period) | +0.35 ns | r02 |
| hold at the fast corner, 50 ps uncertainty | met | not measured (no clock tree yet) | - |
| fabric clock 50 MHz, front-end clock 40 MHz | met | met at placement (no negative slack) | r02 |
| scan shift at 25 MHz | met | not timed yet | - |
| port budgets: event 11 / 10 ns, AHB 10 / 9 ns, trigger 3.9 / 4.3 ns | in the SDC from the mean clock arrival | sdc and constrained checks pass in `signoff --early` | r02 |
| outline | 3:2 at 53% starting utilization | die 2,540.16 x 1,693.44 um (1.500), 53.01% | r02 |
| clock tree | insertion at most 3.0 ns, skew within 0.6 ns | not built yet | - |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set in the flow; checked by the floorplan check | r02 |
| static IR drop | 3% per rail | not measured | - |
| size | planned 31,000 cells (ceiling 62,000) | 42,493 cells at 24 lanes; plan corrected | r02 |
| sustained input | one event every fe_clk cycle | see the bench run below | bench |
| window close to frame record | under 48,000 cycles | see the bench run below | bench |

## Status

Closed: the RTL of every unit, the reference model and the self-checking
testbench; synthesis at 24 lanes; the floorplan, power grid, scan chains and
placement, with placed timing inside 5% of the period.

Open, listed in signoff/pending and tb/pending: the clock tree, routing, GDS,
the whole sign-off run in both modes, hold, IR drop, DRC and LVS, and the
planned size (42,493 against 31,000 cells, explained in section 10 of the
specification). The global route of run r02 overflows at one channel mouth.

## Building

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in
`$FLOW_HOME`, Verilator, OpenROAD (pictures) and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make ci` | the test command: lock, design and bench sign-off, synthesis, the layout through global placement, equivalence, the early sign-off and the floorplan check |
| `make synth` | netlist and cell count by unit in build/synth/ |
| `make place groute` | placed and globally routed database in build/pnr/ |
| `make bench` | every bench run under the simulator |
| `make signoff` | the whole sign-off; stops with a message until the routed stages exist |

`build/` is a scratch folder; every stage redoes itself when the content of
its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and records.
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests.
- [runs/README.rst](runs/README.rst): the table of runs.
