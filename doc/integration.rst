===================================
Cachalote-IMT integration notes
===================================

1 Block
=======

Cachalote-IMT is a hardened block of 2,551.50 x 1,701.00 um on IHP SG13G2,
with ten RM_IHPSG13_1P_512x64 banks inside and one supply. Its core clock runs
at 130 MHz or 115 MHz by speed grade (section 1.1), the event stream at
40 MHz and the AHB-Lite slave at 50 MHz. The
chip places it as a macro from the views of section 2, leaves TopMetal2 over
it free for its own grid, and feeds VDD and VSS on the block's TopMetal1
straps. The figures below come from the whole sign-off run r21 of the
release commit of release 1.4 unless another run is named (the table of runs in runs/
gives its commit). Release 1.5 adds the memory test on the same outline;
its own run r25 gives the power and IR figures of section 8 and the memory
test's figures of section 13, and the README's targets table gives its
timing, clock and size figures.

1.1 Speed grades
----------------

One layout serves two speed grades, which differ only in the core clock.
The fast grade is the one the layout is closed at; the base grade is timed
on the same routed block by its own sign-off run. Both are given in this
table, with the released block's figures of run r31 (slow corner for
setup, typical corner for power).

============ ========== ============ ============= ============ ============
grade        core_clk   functional   WINDOW for    setup slack  workload
             period     SDC          4 ms                       power
============ ========== ============ ============= ============ ============
130 MHz      7.692 ns   func.sdc     520,000       +0.383 ns    30.7 mW
115 MHz      8.695 ns   func_115.sdc 460,000       +1.386 ns    27.9 mW
============ ========== ============ ============= ============ ============

WINDOW resets to 460,000 cycles, a 4 ms window at 115 MHz. At 130 MHz that
value gives 3.538 ms, so software must write 520,000 before the first
enable for 4 ms windows. Every latency of the interface document is counted
in core cycles and holds at both grades; the window close to the frame
record's last word, 45,007 cycles in the bench's workload, takes 391 us at
115 MHz and 346 us at 130 MHz. The Liberty views serve both grades, since
no arc depends on the period, and the shift and capture constraints are
the same for both. Only the functional SDC differs, in the core period and
in the crossing bounds, which are one core period.

2 Views
=======

``make handoff`` builds every view of the routed block into build/handoff/
from the committed files, and writes build/handoff/SHA256SUMS with the size
and sum of each. The small views are also committed in views/, and every
whole sign-off run builds them again and compares them with those copies.
The views are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - view
     - file
     - content
   * - GDS
     - cachalote.gds
     - the merged stream with the bank layouts of the kit, TopMetal2 empty
   * - netlist
     - cachalote.v, cachalote_pg.v
     - the routed netlist without and with supply pins (the second for the
       chip's LVS)
   * - SPEF
     - cachalote_slow_1p08V_125C.spef, cachalote_typ_1p20V_25C.spef,
       cachalote_fast_1p32V_m40C.spef
     - the extracted wires at each sign-off corner, with the capacitance
       that sign-off takes there
   * - SDC
     - views/cachalote_func.sdc, views/cachalote_func_115.sdc,
       views/cachalote_shift.sdc, views/cachalote_capture.sdc
     - standalone constraints of each mode, func at each speed grade, with
       port delays as numbers from the clock edge at the block's clock pins
   * - LEF
     - views/cachalote.lef
     - the outline, the pins, VDD and VSS on TopMetal1, and obstructions on
       Metal1 to TopMetal1
   * - Liberty
     - views/cachalote_slow_1p08V_125C.lib,
       views/cachalote_typ_1p20V_25C.lib,
       views/cachalote_fast_1p32V_m40C.lib
     - the timing model at each corner: setup and hold at every input,
       clock to output at every output, pin capacitance, area and leakage
   * - scan order
     - views/cachalote_scan_chains.txt
     - the registers of every chain from scan_in to scan_out, for the
       chip's test program (section 7)

``make handoff-check`` reads the views back as the chip would. A stand-in
top that places the block from its LEF and Liberty only gives each
interface's worst port slack within 20 ps of the flat block's at each
corner, the LEF's outline and pins equal the routed DEF's, and the netlist
with supply pins links to the kit's cells and the bank. The known limits of
the models and the standalone SDCs are listed in the README of the views
folder.

3 Memories
==========

Each withdrawn 1024x64 instance of the earlier architecture is replaced by
two 512x64 banks, as the table below gives. A bank has one read port and one
write port at its macro pins. The latency of a port is counted in core
cycles from the cause of an access to the cycle in which the request is at
the pins (A_MEN, A_WEN, A_ADDR, A_DIN); specification section 2.5 describes
each cause. The specified figures are those of the reference model. The
measured figures were taken by the latency testbench (``make latency``), which
watches the pins of all ten banks through the sustained workload and
matches every access to its cause, in run r21. Every access met its figure.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 32 12 12

   * - withdrawn instance
     - banks
     - port
     - counted from
     - specified
     - measured
   * - shadowgram A and B
     - ``sg_a0``, ``sg_a1``, ``sg_b0``, ``sg_b1``
     - read
     - event leaves the FIFO
     - 1
     - 1
   * -
     -
     - write
     - event leaves the FIFO
     - 5
     - 5
   * -
     -
     - read
     - window close C(n), read 0 of pass 0
     - 6
     - 6
   * -
     -
     - read
     - read 0 of pass 0 to the export of pixel j, less 2 j
     - at most 1
     - -2 to 1
   * -
     -
     - write
     - last read of the last pass, address 0
     - 1
     - 1
   * -
     -
     - write
     - enable takes effect, address 0
     - 3
     - 3
   * -
     -
     - read data
     - read at the pins
     - 2
     - 2
   * - sky state 4 ms
     - ``sky0_0``, ``sky0_1``
     - read
     - sky value leaves the correlator
     - 2
     - 2
   * - sky state 64 ms
     - ``sky1_0``, ``sky1_1``
     - read
     - sky value leaves the correlator
     - 3
     - 3
   * - sky state 1.024 s
     - ``sky2_0``, ``sky2_1``
     - read
     - sky value leaves the correlator
     - 4
     - 4
   * - all three
     - all six
     - write
     - test pipe read of the word
     - 11
     - 11
   * -
     -
     - read
     - test pipe write of the row's last word
     - at least 1
     - 10 or more
   * -
     -
     - write
     - marker read of the word
     - 3
     - 3
   * -
     -
     - write
     - enable takes effect, address 0
     - 3
     - 3
   * -
     -
     - read data
     - read at the pins
     - 2
     - 2

The banks are the kit's, placed in two columns of five along the west and
east edges (specification section 6.2). The A_DLY pin of each is tied to 1,
as the bank's datasheet asks. DRC and LVS of the block treat the banks
as black boxes.

4 Pins
======

Every signal pin is a 1.0 um stub at the die edge, on Metal3 along the west
and east edges and on Metal4 along the north and south edges. The pins lie
as this table gives, in die coordinates (the lower left corner is 0, 0).

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - pins
     - edge
     - layer
     - position (um)
   * - ``evt_data[31:0]``, evt_ready, evt_valid, fe_clk, fe_rst_n
     - west
     - Metal3
     - y from 1,029.42 to 1,127.70
   * - ahb_clk, ahb_rst_n, ``haddr``, ``hrdata``, hready, hreadyout,
       hresp, hsel, ``hsize``, ``htrans``, ``hwdata``, hwrite
     - north
     - Metal4
     - x from 1,047.84 to 1,503.36
   * - core_rst_n, core_clk
     - north
     - Metal4
     - x 2,517.12 and 2,520.96, at the northeast corner
   * - ``trg_data[31:0]``, trg_last, trg_ready, trg_valid
     - east
     - Metal3
     - y from 889.56 to 987.84
   * - scan_en, test_mode, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal4
     - x from 1,057.92 to 1,493.28

The LEF gives every pin's exact shape. The chip must keep its cells and
blockages 20 um clear of the block's outline in front of the pin groups, so
that each pin can be reached on its own layer, and it must route nothing
over the block on Metal1 to TopMetal1, which the LEF obstructs. TopMetal2 is
free over the whole block.

5 Clocks
========

core_clk enters at the northeast corner, where the chip's clock buffer
stands. A trunk runs to a hub at the centre of the spine and an H-tree to a
tap at each bank channel (specification section 7). fe_clk enters on the
west edge and ahb_clk on the north edge, and each has a small tree of its
own. The chip should balance the blocks that share a clock with this one to
the mean insertion delay below, and it can take the spread as the block's
own skew.

The table gives the late arrival of the rising edge from each clock pin at
the registers and at the bank clock pins, with the SDC's 5% derate, on
sign-off's extraction of run r31 (``make closure-paths``), for the released
block and, after the slash, the compact derivative. The bank clock pins lead
the registers by design (specification section 13.3). The hand-off SDC
takes the arrival at the register nearest the mean (core_clk 2.457 ns late
at the slow corner, views/cachalote_func.sdc).

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 9 14 14 14 15

   * - clock
     - corner
     - sinks
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
   * - core_clk
     - slow
     - registers
     - 8,588
     - 2.362 / 2.342
     - 2.458 / 2.431
     - 2.587 / 2.618
     - 0.225 / 0.276
   * -
     -
     - banks
     - 10
     - 2.097 / 2.068
     - 2.130 / 2.104
     - 2.216 / 2.128
     - 0.119 / 0.060
   * -
     - typical
     - registers
     - 8,588
     - 1.529 / 1.530
     - 1.592 / 1.577
     - 1.656 / 1.680
     - 0.127 / 0.150
   * -
     -
     - banks
     - 10
     - 1.353 / 1.335
     - 1.377 / 1.363
     - 1.426 / 1.384
     - 0.074 / 0.049
   * -
     - fast
     - registers
     - 8,588
     - 1.043 / 1.040
     - 1.091 / 1.081
     - 1.137 / 1.137
     - 0.094 / 0.097
   * -
     -
     - banks
     - 10
     - 0.939 / 0.926
     - 0.958 / 0.950
     - 0.987 / 0.970
     - 0.049 / 0.044
   * - fe_clk
     - slow
     - registers
     - 388
     - 2.800 / 2.632
     - 2.837 / 2.747
     - 2.917 / 2.802
     - 0.117 / 0.170
   * -
     - typical
     - registers
     - 388
     - 1.748 / 1.646
     - 1.763 / 1.704
     - 1.813 / 1.737
     - 0.065 / 0.092
   * -
     - fast
     - registers
     - 388
     - 1.151 / 1.080
     - 1.166 / 1.111
     - 1.199 / 1.128
     - 0.047 / 0.049
   * - ahb_clk
     - slow
     - registers
     - 99
     - 2.732 / 2.668
     - 2.780 / 2.694
     - 2.840 / 2.719
     - 0.107 / 0.051
   * -
     - typical
     - registers
     - 99
     - 1.706 / 1.664
     - 1.736 / 1.683
     - 1.762 / 1.700
     - 0.055 / 0.036
   * -
     - fast
     - registers
     - 99
     - 1.153 / 1.127
     - 1.173 / 1.139
     - 1.188 / 1.151
     - 0.035 / 0.023

Most core_clk registers stand behind clock gates (specification section
11), and the tree balances the gated registers, the ungated ones and the
bank clock pins together, with the banks 0.3 ns ahead. Each bank clock pin
has a buffer of its own beside it, fed from the tap of its bank's channel
(specification section 7). The project's clock script takes the same late,
derated arrivals over every core_clk sink, on the router's own extraction of
the routed database, which is lighter than sign-off's at the slow corner.
In run r31 it measured an insertion delay of 2.489 ns and a skew of 0.491
ns (compact 2.465 and 0.496 ns), and each bank led its own capture flops by
0.180 to 0.386 ns (compact 0.252 to 0.451 ns). The three clocks are
asynchronous to one another, and every crossing inside the block runs
through its own synchronizers, so the chip needs no relation between them.

6 Resets
========

Each of the three resets is active low. core_rst_n and fe_rst_n may assert
at any time and are released inside the block through a 2-flop
synchronizer of their own domain. ahb_rst_n must be released synchronously
to ahb_clk, by a register of the fabric, since the block uses it directly
and times its release as recovery and removal against the AHB input budget
of 10 ns. In test_mode all three pins reach their registers directly.

A reset of one domain alone has the following effect (specification section
5.3 gives it in full). core_rst_n clears the whole core, so the block is
disabled with its configuration at the reset values, and a frame in
progress is lost; the banks and the mask ring keep unknown contents until
the next enable clears them. fe_rst_n clears the front end of the event
FIFO, and the events not yet taken are discarded without being counted.
ahb_rst_n clears the AHB slave and its side of the register bridge, and an
access that the core had accepted by then takes effect whole.

Each reset must last at least as long as this table gives, so that every
domain it reaches sees it and clears its side of the crossings
(specification section 5.4 derives the lengths).

=========== ===================================== ==================
reset       minimum length                        at func clocks
=========== ===================================== ==================
core_rst_n  8 core_clk + 4 fe_clk + 4 ahb_clk     249.6 ns
fe_rst_n    4 fe_clk + 8 core_clk                 169.6 ns
ahb_rst_n   4 ahb_clk + 8 core_clk                149.6 ns
=========== ===================================== ==================

7 Scan
======

Every flop is a scan flop, stitched into eight chains, each within one
clock domain, so no chain needs a lockup latch. Chain k runs from
scan_in[k] to scan_out[k] as the table gives (lengths of run r21).
``views/cachalote_scan_chains.txt`` lists every register of every chain
from scan_in to scan_out, traced in the routed netlist; no chain inverts.

===== ========== ======= ================
chain clock      flops   ports
===== ========== ======= ================
0     core_clk   1,365   scan_in[0], scan_out[0]
1     core_clk   1,366   scan_in[1], scan_out[1]
2     core_clk   1,366   scan_in[2], scan_out[2]
3     core_clk   1,366   scan_in[3], scan_out[3]
4     core_clk   1,366   scan_in[4], scan_out[4]
5     core_clk   1,366   scan_in[5], scan_out[5]
6     fe_clk     388     scan_in[6], scan_out[6]
7     ahb_clk    99      scan_in[7], scan_out[7]
===== ========== ======= ================

The chains follow the clock tree: a chain visits the registers behind one
clock gate or one tap's ungated tree together, leaf by leaf, and goes from
the group clocked latest to the group clocked earliest, so that few scan
links need hold delay (specification section 5.6). The 113 unused spare
flops are on no chain.

In func mode test_mode and scan_en must be 0, and every scan_out then reads
0. In shift and capture test_mode and the three resets must be 1. Every
clock is a return-to-zero pulse, low when idle. All times below count from
the clock edge as the registers see it, that is from the mean arrival of
section 5 after the edge at the clock pin, as every port budget does.

- **Shift.** scan_en is 1, and the three clocks pulse together in phase at
  25 MHz. scan_en opens every clock gate, so each chain shifts through gated
  and ungated registers alike. scan_in and scan_out have 10 ns on each side
  of the chain's clock.
- **Capture.** One shift period (40 ns) after the last load edge, the clock
  of one domain pulses once, and the other two stay low. scan_en falls 0 to
  10 ns after the last load edge and rises 0 to 10 ns after the capture
  edge, so it is settled at least 30 ns before the capture edge. The
  functional inputs take the pattern's values during the load, at least one
  period before the capture edge, and keep them until after it. Never pulse
  two clocks in one capture: the crossings are timed in capture only for
  one clock at a time. The core, fe and fabric domains are captured in
  turn, each with its own patterns.
- **Unload.** As the load; the next pattern's load shifts in at the same
  time.

Mask these captured bits: the read data registers of each bank (the 64
``rdata`` bits of ``sg_a0`` to ``sky2_1``) in a core capture whose loaded
read flag (``read_q`` of the bank) is 1. The chains' shifting makes the
banks read and write at random, so their output at the capture edge is
unknown. No other bit needs a mask. The banks themselves, their read data
wires and their input wires are therefore not tested by scan.

Capture timing at the slow, typical and fast corners is part of sign-off
(run r21), and ``make scan-capture`` follows this procedure on the routed
netlist with 32 patterns a domain against the synthesized netlist.

8 Power
=======

The block has one supply, VDD at 1.2 V, with VSS. Both are vertical
TopMetal1 straps of 2.2 um at a pitch of 151.2 um that reach the north and
south edges of the die, and the LEF gives them as pins. The chip connects
them from its TopMetal2 grid. Inside, Metal1 rails run along the rows, and
Metal5 straps over each bank join its Metal4 supply stripes (specification
section 8).

The figures in this table are those of run r25 (release 1.5), at each
speed grade.

============================== ====================== ======================
figure                         130 MHz                115 MHz
============================== ====================== ======================
workload power, typical corner 33.5 mW (clock 13.5,   30.5 mW (clock 12.1,
                               banks 3.6)             banks 3.6)
static IR drop, VDD            0.251% (3.01 mV)       0.232% (2.78 mV)
static IR drop, VSS            0.326% (3.91 mV)       0.289% (3.46 mV)
block's share of the chip's    3% of the supply on    3% of the supply on
drop budget                    each rail              each rail
============================== ====================== ======================

The IR drop is static, with the supply held ideal at every TopMetal1 pin
shape. The chip's own drop to those pins adds to it. The power comes from
the sustained workload of the bench, simulated without cell delays, so it
leaves out glitch power. With 8,411 of the 8,682 registers behind 136
clock gates, the power follows the activity more closely than in release
1.0 (54.9 mW, run r10): a workload with more events or triggers than the
bench's opens the gates more often and draws more.

9 Spare cells
=============

The block holds 110 groups of spare cells for metal-only changes
(specification section 12), placed after the clock tree and held in place
since. Each group has the cells below; every input is tied low to one of
the group's own three sg13g2_tielo cells and every output is open, so a
spare flop sits in reset, unclocked and on no scan chain. The figures are
those of the spare report of run r27 (``make spare_report``).

==================== ===== ==========
cell                 count in block
==================== ===== ==========
sg13g2_sdfrbpq_1     1     110
sg13g2_mux2_1        1     110
sg13g2_nand2_1       2     220
sg13g2_nor2_1        1     110
sg13g2_inv_1         1     110
sg13g2_a21oi_1       1     110
sg13g2_o21ai_1       1     110
sg13g2_buf_2         1     110
sg13g2_dlygate4sd3_1 1     110
sg13g2_tielo         3     330
==================== ===== ==========

The 1,430 spare cells are 2.41% of the 59,346 placed cells. Every register
lies within 150 um of a complete group (138.7 um at worst). Each bank channel
holds three to five groups (40 in all), the spine 70, and the pins of each
edge have a group within 100 um of their middle. The place of each group is
listed by ``make spare_report`` in build/pnr/reports/spares_groups.tsv, and
doc/layout_spares.png marks them on the routed layout.

A change of the block's function after tape-out is made in the block's
repository as a directory under eco/ with an RTL patch and a metal patch,
and ``make metal-eco`` rewires the spares in the metal and via layers alone.
The base layers of the block's GDS, its pins and its outline stay as they
are, so the chip's base masks are unchanged. The chip then takes a new GDS,
netlist and SPEF of the block, and a new timing view if the change touches a
port's path. The stage was rehearsed on a planted change of one register and
four gates in runs r15, r18, r21 and r27 (specification section 12.7).

10 Releases and RTL freeze
==========================

10.1 Release 1.4
----------------

Release 1.4 is release 1.3 closed at 130 MHz (core_clk at 7.692 ns), beside
the 115 MHz base grade on the same layout (section 1.1; specification
section 13). The RTL, the outline, the spare cells, the scan order and the
three modes are those of release 1.3. The constraints take the core period
from one setting, and synthesis and layout read the 130 MHz grade. Each
bank's clock pin is balanced 0.3 ns ahead of the latest register group,
which gives the banks' read path, the worst path of release 1.3, its slack
at the faster clock (specification sections 13.1 and 13.3).

Its whole sign-off, run r21 (``make signoff`` from a clean checkout of
commit aae0769, which builds the hand-off views first), rebuilt every level
to GDS and ended with SIGNOFF PASS. 30 checks passed, among them func,
shift and capture timed at the slow, typical and fast corners at 7.692 ns,
the lock of the testbench and limits, the outline goal and the nine rebuilt
views; frozen, levels, faults and record had nothing to judge. The base
grade's run on the same routed block (``make signoff-base``) passed
sign-off's timing, power and IR checks at 8.695 ns. Every own check passed,
and each of their fault targets failed as it must. The locked bench ran at
8.695 ns in that sign-off; at 7.692 ns its saturation run failed and the
other nine passed (section 12.1). The rehearsal of a metal-only change
passed again on the new layout.

The run record is runs/r21_signoff.rst. Run r19 timed release 1.3's layout
at 7.692 ns (runs/r19_grade_130.rst), and run r20 was the first whole run of
the new layout, with the bench at 7.692 ns (runs/r20_grade_130.rst).

10.2 RTL freeze and outline
---------------------------

The RTL was frozen at commit fd98110. The outline of section 1 comes from
the synthesis of the frozen RTL, as specification section 6.1 derives it
(run r09); that synthesis counted 43,502 cells with the ten banks and 43,492
without them. The outline has joined the locked limits as a goal on the die
area, which they hold to 4,340,000 to 4,340,200 um2. The floorplan takes the
cell area of the frozen netlist (747,070 um2, in the flow settings) rather
than measuring the netlist, so that no later change moves the outline.

10.3 Changes after freeze
-------------------------

The changes after freeze are given in this table, each with its reason and
the checks run after it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - change
     - reason
     - checks run after it
   * - The test_mode bypass of rst_sync is the kit's mux cell
       (sg13g2_mux2_1), placed in the wrapper as the clock gate wrapper
       places its cell (commit c6e7ac2). Synthesis now gives 43,401 cells
       with the banks, 43,391 without.
     - Synthesis reported the bypass built of loose gates ahead of the
       synchronizer's clear (its MAP-008 warning), which may glitch when
       test_mode and the reset pin turn together.
     - Equivalence of the placed and routed netlists, the four-state check
       of the RTL and the routed netlist, the bench's reset runs, the whole
       sign-off run r10.
   * - The peak finder's indexed reads bounded to their arrays (commit
       3dbd37c): the bank and timescale folds written as compares, the
       decided centre's flag and threshold bit taken by step, the replay's
       row mark read from a 32-entry view.
     - Synthesis of release 1.0 warned on thirteen indexed reads of the unit
       that could pass the end of their arrays; synthesis of this RTL gives
       none.
     - The bench runs, equivalence of the placed and routed netlists with
       the RTL, the whole sign-off run r13.
   * - Clock gating of the idle register groups (release 1.1, specification
       section 11, commits 35cd22b to 252fe7c): 133 new gates beside the
       three of release 1.0, each through the clk_gate wrapper and the
       kit's sg13g2_slgcp_1, the hold mux of each gated register removed,
       every gate open in shift (scan_en) and while its domain is in reset.
       The clock tree puts each gate at the centre of its registers on a
       branch of the nearest tap and balances gated, ungated and bank
       sinks. Synthesis now gives 39,984 cells with the banks, 39,974
       without.
     - The power check of r10 summed by unit gave 54.9 mW, of which the
       8,672 scan flops drew 34.6 mW and the clock tree 13.4 mW
       (scripts/power_units.py). 6,982 registers changed in fewer than 5%
       of the workload's core cycles and drew 26.2 mW between them, each
       taking every clock edge and holding its value through an enable
       mux.
     - Every bench run with the locked testbench in both simulators, the
       latency bench, the four-state check of the RTL and the routed
       netlist, equivalence of the placed and routed netlists, the design
       review of the plan (design review, section 4), the whole sign-off
       run r13.
   * - Spare cell groups (release 1.2, specification section 12, commits
       add7458 to 39968bd): 113 groups of 13 kit cells (a scan flop, mux,
       two NAND2, NOR2, inverter, AOI, OAI, buffer, delay cell and three tie
       cells) placed into free row space after placement, every input tied
       low and every output open, and the metal-only change stage. The RTL
       is unchanged.
     - A change of function after tape-out needed every mask and a new
       layout, since the routed block of release 1.1 held no spare logic.
     - The spare report, the rehearsal of a metal-only change with its own
       sign-off, the design review of the plan (design review, section 5),
       the whole sign-off runs r14 and r15.
   * - Scan chains stitched again in clock order after the tree, and the
       capture mode (release 1.3, specification sections 5.5 to 5.7,
       commits f1df35e to c8d1ebf). The RTL is unchanged.
     - The chains stitched by place joined different clock branches in
       3,391 links, and 1,394 ECO cells mended hold only on scan links. The
       fall of scan_en into capture was timed nowhere (design review, case
       G8).
     - The design review of the plan (design review, section 6), the scan
       shift and capture tests, the proofs of both stitchings, the
       rehearsal, the whole sign-off runs r17 and r18.
   * - The 130 MHz speed grade (release 1.4, specification section 13,
       commits b10b19b to aae0769): the core period taken from the grade
       setting, synthesis and layout at 7.692 ns, the bank clock pins
       0.3 ns ahead of the latest register group. The RTL is unchanged, and
       synthesis now gives 40,422 cells without the banks.
     - Release 1.3 left +1.097 ns of setup at 115 MHz; at 7.692 ns its
       layout kept +0.093 ns on bank sg_b0's read path (run r19).
     - The design review of the plan (design review, section 7), every
       bench run at 8.695 ns and nine of ten at 7.692 ns, the scan tests,
       the proofs, the rehearsal, the whole sign-off runs r20 and r21 and
       the base grade's run.
   * - The memory BIST (release 1.5, specification section 14, interface
       section 4.6, commits 3589ac0 to 818a1fd): rtl/mem_bist.sv, the
       multiplexer and compare in ``sram_if``, seven registers. The RTL
       changes after freeze, and synthesis gives 45,115 cells without the
       banks.
     - No production test reached the banks: scan capture masks their read
       data (design review, case C5), and their BIST ports are tied.
     - The design review of the plan (design review, section 8), every
       bench run with the new bist run, the fault runs at RTL and on both
       netlists, the power and IR run of the test, the scan tests, the
       proofs, the rehearsal, the whole sign-off runs r23 and r25 and the
       base grade's run.
   * - Release 1.6 (commits 3b4a5b1 to 0ef025f): the bench at 7.692 ns with
       a saturation window of 240,000 cycles and new runs of its own
       (window, dropped), the spare stage after the clock tree, the
       rehearsal inside ``make signoff``, and make targets for the
       surviving mutants. The RTL is unchanged.
     - The bench ran at the base grade's period, the spare reach was missed
       by 0.5 um, the rehearsal had not passed on release 1.5's layout, and
       six mutants survived with reasons alone.
     - Every bench run at both periods, the mutant runs and proofs, the
       rehearsal, the whole sign-off run r27 and the base grade's run with
       its bench and gate-level runs.
   * - Release 1.7 (commits 5f2707d to fa87f94): the compact derivative
       (section 14) in its own build, outline settings and configurations;
       ``make signoff`` runs both levels; the floor runs at 7.692 ns. The
       RTL and the released layout are unchanged.
     - A second chip takes the block with less height.
     - The whole sign-off run r29 of both levels, with their base grades,
       own checks and rehearsals, and the released layout's sums against
       r27's.
   * - Release 1.8 (commits 98e1b1d to 3fa640b): the peak finder keeps a
       pixel only if its E is strictly greater than that of every interior
       neighbour (specification section 3.5); the memory test's column
       flags are packed vectors; placement finds the compare cells through
       buffers; the locked limits plan 31,000 cells. New layouts of both
       levels; synthesis gives 45,696 cells without the banks.
     - A plateau of equal E gave a trigger on its first pixel, where the
       reference's test is strict (design review, section 3, case 6). The
       rtl check paired the west column flag with the east one (run r30)
       and needed a ``[[retimed]]`` entry.
     - ``make model-check`` and the ``peaks`` run, every bench run at both
       periods, the rtl check without the entry, the whole sign-off run
       r31 of both levels with their base grades and own checks, and the
       rehearsals run again on its build.

The outline stays that of the freeze, since the floorplan takes the frozen
cell area, not the netlist's (section 10.2).

11 Commands
===========

The project's commands are given in this table. ``make ci`` is the test
command that continuous integration calls (.ci/run).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - result
   * - ``make ci``
     - The test command: lock, design, bench and mutation sign-off, the
       withdrawn shape at link, the latency bench, the four-state reset
       check of the RTL, synthesis, the layout through the clock tree stage,
       equivalence, the early sign-off, the floorplan check, the scan shift
       of the placed netlist and of the clock-ordered chains, the proof of
       the clock-ordered netlist against the placed one, the mutant proofs,
       and the compact derivative through placement with its early sign-off
       and floorplan check. The base grade's bench and the window run are
       in ``make signoff`` only.
   * - ``make TARGET OUTLINE=compact``
     - Any layout, hand-off, check or sign-off target for the compact
       derivative (section 14), in build/compact/, with
       flow/outline_compact.tcl and the derivative's configurations;
       ``make compact-TARGET`` does the same.
   * - ``make synth``
     - The netlist and the cell count by unit in build/synth/.
   * - ``make bench``
     - Every bench run under the simulator.
   * - ``make final``
     - Every layout stage to the routed DEF, netlist and GDS in build/pnr/:
       floorplan, scan, grid, placement, clock tree, routing, the ECO stage
       on extracted wires (``make eco``, report in build/pnr/reports/eco.rpt),
       fill and final views.
   * - ``make eco-proof``
     - The ECO stage on a copy of the routed database with a planted 0.2 ns
       hold margin: it must repair the miss, and the check must then pass.
   * - ``make closure-paths``
     - On sign-off's extraction, in build/closure/: the worst setup and hold
       paths of each mode at the slow and fast corners, by interface, into
       and out of the banks and by unit; the setup endpoints under 0 and
       0.1 ns by class; the ten worst setup endpoints; each synchronizer's
       resolution time; and each clock's insertion at three corners.
       ``GRADE=115`` (or ``make closure-paths-base``) gives the base grade
       in build/closure_115/.
   * - ``make signoff``
     - Both levels, the released block and the compact derivative, side by
       side, each from a clean checkout to GDS with its whole sign-off run at
       130 MHz and its own checks beside it, then its base grade's run and
       last its rehearsal (``make signoff-level`` for one level; logs in
       build/signoff/level.log and build/compact/signoff/level.log). The
       checks of the RTL alone run with the released level.
   * - ``make released-unchanged``
     - At commit fa87f94 (release 1.7) alone: the released block's routed
       DEF, netlist and GDS against the sums of run r27's build of release
       1.6 (runs/r27_layout.sha256), with its fault target
       ``released-unchanged-fault``. Release 1.8 lays the block out anew,
       so ``make signoff`` leaves both out.
   * - ``make signoff-base``
     - The base grade: sign-off's timing, power and IR checks of the routed
       block at 115 MHz (signoff/cachalote_base.toml), in
       build/signoff/base/.
   * - ``make bench-base``
     - Every bench run at the base grade's 8.695 ns, as ``make bench`` runs
       them at design.json's 7.692 ns.
   * - ``make bench-window``
     - The run outside design.json that writes 520,000 to WINDOW at
       7.692 ns and checks three 4 ms windows against the model
       (section 12.3), with its fault target ``bench-window-fault``.
   * - ``make latency``
     - Every bank access against the reference model's cycles
       (specification section 2.5).
   * - ``make bench-floor``
     - The run outside the regression that drives the 1.024 s stack to its
       negative floor over 371 windows at 8.695 ns, with its fault target
       ``bench-floor-fault`` (16 minutes each; not part of ``make
       signoff``). ``make bench-floor-130`` and ``bench-floor-mutant-130``
       run it at 7.692 ns over 420 windows; both fail, a listed miss
       (section 12.7).
   * - ``make scan-shift``
     - Patterns through the eight chains of the routed netlist, from X.
       Unused spare flops (every input tied, output open) are listed apart,
       and any other flop off the chains fails it.
   * - ``make scan-capture``
     - The capture procedure of specification section 5.7 on the routed
       netlist, 32 random patterns for each clock, every captured bit
       against the synthesized netlist before scan; masked bits counted by
       kind.
   * - ``make xcheck``
     - No control output unknown after reset, RTL and routed netlist,
       four-state.
   * - ``make equiv-final``
     - The routed netlist proved equal to the clock-ordered netlist of the
       clock tree stage with no input held; that one equal to the placed
       netlist with scan_en held at 0 (``make equiv-order``), and the placed
       one to the RTL (``make equiv``).
   * - ``make clock_report``
     - Insertion delay and skew over every core_clk sink, macro clock pins
       included, and each bank's lead over its capture flops.
   * - ``make doc-image``
     - The layout picture doc/layout.png, which is generated: the routed
       layout drawn by OpenROAD, 800 pixels across.
   * - ``make gating_report``
     - The clock gates of the routed database, the registers behind each
       (listed in build/pnr/reports/gating_members.tsv) and their share of
       all registers (at least 75%).
   * - ``make floorplan-check``
     - Utilization, outline, keep-outs, pin sides, macro orientation, layers
       and chains of the placed design.
   * - ``make spares``
     - The spare cell groups placed into free row space after placement
       (build/pnr/spares.odb).
   * - ``make spare_report``
     - The spare groups of the routed database: share, kinds, reach,
       channels, edges, ties and open outputs
       (build/pnr/reports/spares.rpt).
   * - ``make metal-eco``
     - The metal-only change of eco/error_flag/metal.patch (or
       METAL_PATCH) on a copy of the routed database, in build/metal-eco/.
   * - ``make metal-eco-proof``
     - The rehearsal: the RTL patch on a copy, its synthesis, the metal
       patch and sign-off with signoff/metal_eco_proof.toml and its frozen
       table (about 45 minutes; not part of ``make signoff``).
   * - ``make hold_cells``
     - What the ECO stage's new cells serve, by the pins they reach and by
       the clocks of each scan link.
   * - ``make spare-image``
     - doc/layout_spares.png, the routed layout with the spare groups
       marked, which is generated.
   * - ``make handoff``
     - The hand-off views of the routed block in build/handoff/ (section 2):
       GDS, netlists, SPEF by corner, standalone SDC by mode, LEF, Liberty
       by corner and the scan chain order. The small ones are committed in
       views/.
   * - ``make handoff-check``
     - The views read back as the chip reads them: a stand-in top on the LEF
       and Liberty against the flat extracted block, the LEF against the
       routed DEF, and the netlist with supplies against the kit's CDL.

Each own check has a fault target (``latency-fault``,
``stream-time-fault``, ``scan-shift-fault``, ``scan-capture-fault``,
``xcheck-fault``, ``equiv-order-fault``, ``equiv-final-fault``,
``clock_report_fault``, ``gating_report_fault``, ``check_floorplan_fault``,
``eco-proof-fault``, ``spare_report_fault``, ``metal-eco-fault``,
``metal-eco-read-fault``, ``scan-shift-spare-fault``,
``handoff-check-fault``, ``bench-floor-fault``, ``bench-window-fault``,
``bench-floor-mutant``, ``bench-dropped-fault``, ``xcheck-hrdata-fault``,
``equiv-mutant-peak-fault``, ``equiv-mutant-compare-fault``,
``xcheck-odd-fault``, ``metal-eco-mux-fault``) that passes only if the check
fails on a bad
input. build/ is a scratch folder. Every stage redoes
itself when the content of its inputs changes, and not when only their
dates do.

12 Known limits
===============

Each item below is open or a known weakness of the block, with its reason,
except items 12.1, 12.3 and 12.27, which are closed and say how. signoff/pending
holds the rows that sign-off reads.

12.1 Locked bench at 130 MHz
----------------------------

Closed. Up to release 1.5 the saturation run failed at 7.692 ns, because its
window of 196,608 core cycles could not hold the 65,600 events that must
saturate a band count, so sign-off ran the bench at the base grade's
8.695 ns. The run now writes 240,000 to WINDOW, which holds the events at
either grade (specification section 13.7), and design.json gives the bench
7.692 ns. In the development runs of release 1.6 every run of the bench
passed at 7.692 ns (``make bench``, and sign-off's own bench with
``--only design,bench``) and at 8.695 ns (``make bench-base``). ``make ci``
runs the bench at 7.692 ns in sign-off's function checks, and ``make
signoff`` runs both periods (the base grade's bench moved out of CI in
release 1.7, to keep CI within 45 minutes).

12.2 Clock skew margin
----------------------

The skew over every core_clk sink is 0.491 ns against the 0.6 ns limit
(run r31; compact 0.496 ns), since the bank clock pins lead by design
(section 5). A metal-only change that loads a leaf has 109 ps (compact
104 ps) before the clock script fails.

12.3 WINDOW at 130 MHz
----------------------

Closed. At 130 MHz the WINDOW reset value gives 3.538 ms windows, so
software must write 520,000 (section 1.1; interface document, section 4.1;
design review, case D1). ``make bench-window`` writes 520,000 at 7.692 ns
and closes three windows with events across every close and two exports,
and checks each frame, record and record time against the model as the
other runs do. In the development runs of release 1.6 it closed 3 windows
with 577,577 events, every one of its 149 records came in the cycle that
the model gives, and the largest report latency was 45,240 cycles. Its
fault target ``make bench-window-fault`` runs the same run on a copy of
frame control whose windows are one cycle short. It failed as it must, on
the first record after close 0 and on the export of frame 2, which began
two cycles early.

12.4 Synchronizer MTBF
----------------------

The synchronizers' MTBF is not computed. The kit's Liberty gives no
metastability time constant or window, and no transient characterization of
the flop was run. Their resolution time is stated instead (specification
section 13.5).

12.5 Base grade
---------------

The base grade is timed on the same layout with sign-off's timing, power
and IR checks, and since release 1.6 its bench and gate-level runs at
8.695 ns, so its verdict is PARTIAL by design (specification section 13.8).
The other checks do not depend on the period.

12.6 Planned size
-----------------

Synthesis gives 45,696 cells without the banks at 7.692 ns with the strict
peak finder (run r31), 45,115 before it (runs r25 to r29) and 40,422 before
the memory test (run r21), against the planned 31,000 (39,974 at 8.695 ns
in runs r13 to r18, and 43,391 in run r10, before the gating removed the
hold muxes). No lane count from 24 to 48 comes nearer, so specification
section 10 corrects the plan. Sign-off's size check, which counts 43,137
cells without buffers and ties against its ceiling of 46,500 (1.5 times the
planned count), passes; signoff/pending lists the planned size as the
project's own row.

12.7 Surviving mutants
----------------------

Seven mutants survived sign-off's mutation check in run r31, four of the
30 drawn over all modules and three of the 20 in control logic. Five are
answered by a run that fails on a copy of the RTL with exactly that change,
or by a proof from reset that the change is equivalent; one (103) by
four-state runs of a copy that keep every output known, with its proof from
reset undecided; and one stays open, as the table below gives. Every copy is written by sed into build/mutants at each run, and
each target stops if its sed left the text unchanged. The times are wall
times of one run each, beside other jobs on the machine, with two threads
for each proof.

.. list-table::
   :header-rows: 1

   * - mutant (run r31)
     - answer
     - make target
     - result
     - time
   * - 0, rtl/peak_find.sv line 59, bit 12 of bank_word's default arm in
       replay_odd
     - proof from reset, module peak_find
     - ``equiv-mutant-peak``, ``equiv-mutant-peak-fault``
     - equivalent; the same bit in the arm of timescale 2 differs
     - 96 s; fault 456 s and 627 s in two runs
   * - 3, rtl/test_pipe.sv line 356, b_stack_sum[27] at 0 inside
       ``!b_stack_sum[27]``
     - run of the stack floor
     - ``bench-floor-mutant``
     - fails on the status of frames 369 and 370 (sky_sat missing)
     - 117 min, of which about 9 min build
   * - 10, rtl/ahb_slave.sv line 131, hrdata never reset
     - four-state run
     - ``xcheck-hrdata-fault``
     - fails on hrdata unknown, and on no other output
     - 1 s (the release RTL passes ``xcheck-rtl`` in 25 s)
   * - 29, rtl/regfile.sv line 163, DROPPED decode of read data bits 23:20
     - run with DROPPED past 2^20
     - ``bench-dropped``, ``bench-dropped-fault``
     - passes at 7.692 ns and 8.695 ns; fails on the DROPPED and FRAME reads
       of the copy
     - 11 min 26 s, of which 9 min build; fault 13 min 28 s
   * - 103, rtl/peak_find.sv line 436, odd_column never reset
     - four-state runs of a copy without the reset; proof from reset,
       module peak_find
     - ``xcheck-odd``, ``xcheck-odd-fault``; ``equiv-mutant-odd``
     - every output known through reset and a frame; the fault copy, with
       no clear at a job start, never ends its first job; the proof ended
       with no answer
     - 20 s, 28 s; proof 900 s, and 3,000 s in a second run
   * - 110, rtl/corr_ctrl.sv line 490, export_take inverted in
       ``export_take && exp_last``
     - none
     - none
     - open, see below
     - 1,140 s and 1,106 s, no answer
   * - 111, rtl/sram_if.sv line 99, compare_read_q never reset
     - proof from reset, module sram_if
     - ``equiv-mutant-compare``, ``equiv-mutant-compare-fault``
     - equivalent; check_read_q without its reset differs
     - 2 s, 1 s

The two proofs compare the module of the copy with the release module in
the equivalence checker's reset mode. rst_n is held low for two rising
edges of clk, which the core reset synchronizer gives at the least with
test_mode at 0 (section 6 asks for eight), and scan_en is held at 0. Every
other input of the module is free, so a proof covers whatever the rest of
the block gives the module. The copy is synthesized at the lowest effort for
the checker, and synthesis's own check of that netlist against the copy
must pass. Each proof has a fault target that runs the same procedure on a
change that the module reaches, and passes only if the checker reports a
difference. A proof of mutant 0 over the whole block was stopped without an
answer after 600 s, with 1,023 compare points open, so the proofs are taken
module by module.

Sign-off's mutant 0 sets bit 12 of bank_word's default arm where it forms
replay_odd, and only the idle timescale 3 selects that arm. The copy adds
exactly that arm to replay_odd and leaves find_word and replay_even as they
are. Its fault target sets the same bit in the arm of timescale 2. Mutant
111 holds the reset of compare_read_q inactive in the bank sky1_0. The copy
gives the flop a block of its own with no reset, in the one sram_if that
every bank instantiates. The gate of test_clk is open while rst_n is low, so
the flop loads check_read_q, itself held at 0, on the first edge of the
reset. The fault target takes the reset off check_read_q, which then loads
a free input.

hrdata without its reset (mutant 10) is unknown from the first ahb_clk
cycle to the first read, and ``xcheck-hrdata-fault`` passes only if the
four-state check fails on hrdata and on no other output. The bench reads
hrdata only in the OKAY cycle of a read, as the interface document
specifies, and sign-off's mutation check starts such flops at a known value,
so no bench run can see it.

Mutant 103 leaves odd_column, the column counter of the find's odd slots,
without its reset. Every job start clears it, and before the first job
slot_odd stays 0 and no find read is issued, so its value after reset is
never read. ``xcheck-odd`` runs the four-state check (together and frame
runs) on a copy whose counter has a block of its own with no reset: every
output stays known. ``xcheck-odd-fault`` also takes out the clear at a job
start: the first job then counts from an unknown column, never ends, and
the run fails with no frame record. ``equiv-mutant-odd``, the proof from
reset of the copy in the manner of mutants 0 and 111, ended with no answer
after 900 s and again with a budget of 3,000 s (the checker found no
relation between the registers), so the
mutant's equivalence rests on the runs and on this reasoning.

Mutant 29 gives read data bits 23:20 of DROPPED to a FRAME read, in place of
FRAME's own bits, and 0 to a DROPPED read, and the copy's register file
does both. DROPPED counts the events below EDGE0 in open windows, at most
one in each fe_clk cycle. The run of ``bench-dropped`` sends one in every
cycle through seven windows of 524,288 core cycles and part of the eighth,
and compares DROPPED and FRAME after the enable with the model. DROPPED
ended at 1,228,531 at 7.692 ns and at 1,388,895 at 8.695 ns, as the model
gave, so its bits 23:20 read 1 at both periods. The run is built by
Verilator, as bench-floor, and stays out of CI and out of design.json,
whose eleven runs together take about 31 ms of core time, as long as this
run alone.

``bench-floor-mutant`` runs the stack floor run of ``bench-floor`` on a copy
with sign-off's mutant 3. The copy gives the same logic as the copy of
``bench-floor-fault``, whose sed writes the constant in place of the whole
negation. Its run at 8.695 ns took 117 minutes beside other jobs, against
the 16 minutes that bench-floor took on release 1.0, and bench-floor itself
was not run again on this release. The floor run is sized for 8.695 ns: at
7.692 ns its 371 windows hold fewer fe_clk cycles, and in the mutant's run at
that period the stack ended at -59,819,786, above its floor, so the run
failed on a check that the release RTL fails too (record of r27). The three
floor targets therefore run at 8.695 ns.

``bench-floor-130`` and ``bench-floor-mutant-130`` run the same floor run at
7.692 ns with ``+floor_windows=420``, which would put the first saturated
frame at 416 in a stack as long as the run. They fail, and stay in as a
listed miss (signoff/pending, floor_130). The floor run of the locked bench
fixes F1 at 7 and F2 at 53, so its 1.024 s stack spans 371 windows and
restarts at frame 371, in the model as in the RTL. At 7.692 ns those 371
windows reach -59,819,786 at most, and no window count reaches -2^26 in one
stack: past 371 the restart's background update sets the variance past the
16-bit code's limit, frame 371 is flagged saturated, and frame 372 leaves
that flag, which the run reports as an error. The mutant's run fails on the
same errors and not on the frame status that shows the mutant, so mutant
test_pipe:356 stays caught at 8.695 ns alone. A longer stack (F2 of 60, or
F2 from a plusarg) needs a bench change, and the bench is locked. The two
runs on the release commit, beside run r29, took 6,780 and 6,748 s
after their builds (record of r29).

Mutant 110 stays a survivor, equivalent by reasoning alone. It ends
export_on in the first cycle in which the last word of an export waits
untaken at the head of the buffer, one cycle or more before the release RTL
does. export_on reaches the ports only through corr_busy, and through
frame_ctrl's busy_core the busy bit of STATUS, the refusal of an enable and
the lock of the configuration. None of these moves, because frame_pending
holds busy_core at 1 from the frame's start until the last word of its
frame record, which follows the export record, and an overrun clears
export_on in both through export_flush. A run therefore has nothing to fail
on, and the busy bit proposed for it cannot show the mutant. The reasoning
does not follow the address gate of the frozen banks, which export_on also
opens. corr_ctrl alone can differ at its busy port, so a proof must take the
whole block. The proof from reset over the whole block ended without an
answer after 1,140 s (no relation between the registers was found), and a
second one, with the registers that no reset sets chosen after the reset,
ended the same way after 1,106 s.

12.8 Mutation score
-------------------

The mutation score fell from 93.3% (control 100%) in run r10 to 90.0%
(control 90.0%) in run r13, and to 86.7% (26 of 30, control 90.0%, 18 of
20) in run r25, at the bar of 26 of 30. The draws differ because the RTL
changed. In run r27, with the bench at 7.692 ns, the check drew the same
mutants and gave the same score and the same six survivors. In run r31, on
the strict peak finder, the draw over all modules gave the same score and
survivors, and the control draw 85.0% (17 of 20), with mutant 103 a new
survivor. The runs of section 12.7 lie outside design.json and its bench,
so they do not raise sign-off's own score. Counted with those targets, the
draw over all modules has 29 mutants that are not equivalent (mutant 0 is
proved equivalent), and all 29 are caught. The control draw has 19 that
are not proved equivalent (mutant 111 is), of which 17 are caught; mutant
110 survives, and mutant 103 is equivalent by four-state runs and
reasoning alone (89.5%, or 94.4% with 103 taken as equivalent).

12.9 Scan chain wire
--------------------

The clock-ordered chains run 277.7 mm between register centres, against
170.1 mm for the chains stitched by place (the clock tree stage's report,
runs r21 and r16). The routed wire is 3.82 m against 3.64 m in run r15, and
global routing left 3 gcells over capacity, with detailed routing clean.
Groups of close arrival are not ordered by place (design review, case C8).

12.10 Hold margin of the ECO stage
----------------------------------

The ECO stage mends only the ends under its 0.1 ns margin, aiming 0.02 ns
past it, where the router's repair padded every narrow end before. Hold at
the fast corner is therefore +0.101 ns at sign-off (run r15: +0.112 ns).

12.11 Reach of the scan capture test
------------------------------------

Scan capture tests the chains and every register's next state, but not the
banks. Their read data is masked (section 7), and the wires and hold cells
on their inputs and the banks themselves are observed by no capture (design
review, case C5). From release 1.5 the memory test covers the banks, their
input wires and hold cells and the read capture registers (section 13). The reset networks, the reset bypass and the reset term
of the gate wrapper are never exercised, since every reset pin is held at 1
in shift and capture (case C11). The capture test's 32 random patterns for
each clock change few bits in the fe_clk and ahb_clk domains (629 and 244
bits, against 55,676 in core_clk). A gate changed in the routed netlist (a
NAND2 for a NOR2 in the register file's write decode, tried by hand) went
unseen, since random states reach it rarely. The test is no fault-coverage
measure, and no ATPG was run.

12.12 Used spare flops and scan
-------------------------------

A spare flop that a metal-only change uses is on no chain, so its faults
are not covered by scan (specification section 12.6). It is clocked while
the chains shift, so the rehearsal's sticky flag sets at once and
hrdata[31] captures 1 in every fabric capture, and the capture test has no
reference for a patched block (design review, case C6). The metal-only
stage does not refuse a patch that rewires a scan data or enable pin (case
C7).

12.13 Scope of the metal-only rehearsal
---------------------------------------

The rehearsal exercised one port-level change at the north edge, one flop
and four gates (specification section 12.7). A change at a bank input,
whose hold needs several delay cells from more than one group, and a spare
flop joined to a gated leaf were not rehearsed (design review, cases S1 and
S7). The spare flop leaf rule that skips bank and gate clock nets was not
seen to act, since the rehearsal's leaf has room (case D3). On the layout of
release 1.6 the reset net of the anchor register was full, and the stage
joined the spare flop's reset to a net of the same reset tree one level
higher, which the rehearsal's checks passed. Within 150 um of the anchor lies
exactly one free spare of each kind that the patch uses, all of one group,
so a second change near the north edge takes its cells from groups farther
away or from a group that the first change left. A group holds one flop and
one delay cell and no antenna diode (section 9), so a larger change takes
cells from neighbouring groups or needs new base layers.

12.14 Rebuild of a released base
--------------------------------

The rebuild of a released base from the repository, which a later
metal-only release needs, is shown only by two builds of the same commit
giving the same DEF, netlist and GDS (run r14). The comparison with an
archived GDS is left to the chip's tape-out flow (specification section
12.6).

12.15 Padding buffers of the fe_clk and ahb_clk gates
-----------------------------------------------------

The fe_clk and ahb_clk gates each have a string of padding buffers of their
own, about 200 in all, where one string ahead of each port branch would
serve (run record of r11, attempt D). They toggle at 40 and 50 MHz.

12.16 trg_data after reset
--------------------------

The trigger data trg_data stays unknown after a reset until the first word.
It carries meaning only while trg_valid is 1 (design review, case G7).

12.17 Widened gate enables
--------------------------

Widening a gate's enable changes no output, so a mutant that widens an
enable survives or is proved equivalent (design review, case G4). RTL
assertions check that each gate is open for every load of its group.

12.18 Extraction of the ECO stage
---------------------------------

The ECO stage times the router's own extraction, which gives about a
quarter of the resistance that sign-off's extraction gives. Its figures lay
within 4 ps (hold) and 114 ps (setup) of sign-off's in run r13, both on the
safe side. The hand-off SPEF is sign-off's extraction (tools/README.rst,
section 2.4).

12.19 Standalone SDC and LEF
----------------------------

The standalone SDC of each mode holds exactly where each check binds, and
reads hold and outputs more pessimistically elsewhere. views/README.rst
lists the known limits of the views. The LEF obstructs TopMetal1 over the
block but for the supply pins (section 4), and no chip-level route over it
was tried.

12.20 Compare points of the rtl check
-------------------------------------

The rtl check proves all but 250 of 30,107 compare points in run r31, most
of them the peak finder's 3x3 sums (block_sum), and all but 75 of 30,111
on the compact derivative, the test pipe's products. Those points rest on
its 20,000 random cycles.

12.21 Proof of the routed netlist
---------------------------------

The routed netlist is proved equal to the RTL in three steps: routed
against the clock-ordered netlist with nothing held, clock-ordered against
placed, and placed against the RTL, the last two with scan_en held at 0. A
direct proof ended undecided (tools/logs/equiv_final.txt; tools/README.rst,
section 2.2).

12.22 Event clock of the random bench run
-----------------------------------------

The random bench run drives fe_clk at 6 ns for one burst, above the
specified 40 MHz, since only then does the event FIFO fill.

12.23 evt_ready after a core reset
----------------------------------

evt_ready falls up to 3 fe_clk cycles after core_rst_n rather than at once,
and events taken in that time are discarded (design review, section 2,
case 1).

12.24 Bench run time
--------------------

The bench runs take 52 s in all in sign-off's simulator (run r13; 75 s in
r15, 64 s in r18 and 87 s in r21, the last two with other runs beside
them), over the 40 s above which the command notes that gatesim and mutants
are slow. At 7.692 ns, with the saturation run's window of 240,000 cycles,
they took 102 s in the development runs of release 1.6 (``signoff run``
with ``--only design,bench``).

12.25 Models of the checks
--------------------------

DRC and LVS treat the banks as black boxes (section 3). The IR drop is
static, with ideal supplies at the TopMetal1 pins, and the power leaves out
glitches (section 8).

12.26 Memory test
-----------------

The memory test has these known limits:

- It covers no data retention, no neighbourhood pattern faults, the byte
  mask and read timing pins (tied), the macros' own BIST port (tied) or the
  functional side of the input multiplexer (specification section 14.3).
- Sign-off's bench reaches nothing inside the design, so its gate-level runs
  see only good banks and the check test. Faults in the kit's model and a
  stuck capture flop are injected by ``make bist-faults`` at RTL and by
  ``make bist-faults-gates`` on the synthesized and the routed netlist.
- The compare gates stand at the channel mouths, 337 to 825 um from their
  capture flops on average, not beside each flop as first planned: beside
  the flops they cost 0.37 ns and 16 more overflowing gcells at global
  route (run r22, specification section 14.9).
- The group is one bank. The power run measured 20.7 mW for one bank, so a
  group of two would stay near 28.5 mW by scaling, but no run has tried it.
- Power and IR drop were measured over one bank's window (``sky0_0``), with
  the kit's typical macro model, which has no data dependence, and without
  glitches.
- The mutant of ``sram_if`` that leaves compare_read_q without a reset
  survives sign-off's mutation check. It is proved equivalent from reset at
  the level of the module, under the assumptions of section 12.7.

12.27 Spare reach
-----------------

Closed. In release 1.5 one register lay 150.5 um from its nearest complete
spare group, against the 150 um target (run r25). The spare stage then came
before the clock tree, whose legalization moved 1,308 registers by up to
31 um, and the groups, fitted into leftover gaps of the dense spine, spread
to 20 x 19 um on average and 65 x 49 um at most. Since release 1.6 the stage
follows the tree and its repairs, packs each group into the sites nearest
its centre and moves the logic out of them, and measures the reach after
that legalization (specification section 12.4). In run r31 every register
lies within 138.7 um of one of the 109 groups (compact: 138.9 um, 106
groups). The route stage's timing repair still moves registers after the
spare stage (177 by up to 3.8 um in run r27), which that margin covers but
no rule of the flow bounds.

12.28 Two levels side by side
-----------------------------

``make signoff`` runs the released block and the compact derivative side by
side, each with its command and own checks. Up to release 1.8 each level's
rehearsal sign-off ran beside its command, four sign-offs at once, and the
machine's 47 GB ran out in both release runs: in r29 (with two floor runs
beside it) the kernel stopped the compact rehearsal, and in r31 (with
nothing beside it) the released one, while the compact one was paused and
then ended. The commands and every other check passed, and the rehearsals
were run again on the same build of the release commit (``make
metal-eco-proof-check``), as their records give. Since commit aa14975 the
rehearsal's sign-off runs after the level's command and base grade, so at
most two sign-offs run at once; no whole run has been made with that order
yet.

12.29 Compact derivative
------------------------

The derivative's worst setup path at 130 MHz is the bank read of
``sky2_1`` (+0.439 ns), and its peak finder has +0.492 ns (run r31). Its
route stage's global route left 24 gcells over capacity, against 9 in the
released block, with detailed routing clean. Its
tree balance gives a group another stage at 0.3 of a stage rather than half
(specification section 15.4), a setting that only its build reads. Its
views are not interchangeable with the released ones.

13 Memory test
==============

The block tests its ten banks by itself, in the core domain at the
functional clock, with March C- over every word, once with a solid and
once with an alternating background (specification section 14). The test
is started and read through the registers of interface section 4.6, needs
no port, clock or mode, and runs only while the block is stopped.

13.1 Sequence
-------------

A test of all ten banks is run by this sequence of register accesses:

1. Write CTRL with enable at 0 and poll STATUS until busy reads 0.
2. Write MBIST_CTRL with 0x03FF_0001 (all banks, START).
3. Poll MBIST_STAT until DONE (bit 1) reads 1.
4. Read MBIST_STAT and MBIST_FAILS. FAIL (bit 2) at 0 is a pass.
5. On a fail, read MBIST_BITS0 and MBIST_BITS1. MBIST_STAT gives the first
   failure's bank, address, element and background.
6. Write CTRL with enable at 1. Its clear sweeps remove the test data from
   every bank, and the first frame is the same as after a reset.

Before a pass is trusted, production test runs the check once for each
bank: MBIST_CHECK names one read by bank, address, element and background,
and a test started with 0x03FF_0003 must then fail at exactly that read
with all 64 BITS at 1 and only that bank in MBIST_FAILS.

13.2 Time and power
-------------------

The test takes 10,240 core cycles for each selected bank plus 4, as this
table gives for all ten banks, with the power and static IR drop that the
project's script measured on the test's activity (run r23).

============================== ====================== ======================
figure                         130 MHz                115 MHz
============================== ====================== ======================
test of all ten banks          102,404 cycles,        102,404 cycles,
                               0.788 ms               0.890 ms
power, typical corner          20.7 mW (bank under    about 18.3 mW,
                               test 7.8 mW)           estimate (1)
static IR drop, VDD            0.59% (7.1 mV)         not run
static IR drop, VSS            0.70% (8.4 mV)         not run
============================== ====================== ======================

(1) Scaled from 130 MHz by the clock, since nearly all of the test's power
is dynamic in the core domain. No run was made at 115 MHz. The figures
at 130 MHz are those of ``make bist-power`` in run r25.

The power and drop are those of one bank's solid and alternating March C-
(``sky0_0``), from the routed netlist's activity at gate level, with the
grid fed only at the ends of each TopMetal1 strap, the case that the grid
is sized for. The test draws less than the workload, since the
functional logic is idle behind its gates, and its drop is local to the
bank under test. Sign-off measured the workload at 33.5 mW in run r25.

13.3 What a fail reports and what the test covers
-------------------------------------------------

MBIST_FAILS has a bit for each bank that failed any read. The first
failure is the earliest failing read of the test, and MBIST_BITS0 and
MBIST_BITS1 give the bits in which its word differed. A fail names the
bank, the logical address and bit, not a place in the array, since the kit
gives no bit map.

The test covers stuck-at and transition faults of every cell, the
address decoder (no word, two words or a shared word for an address),
coupling faults between words in either address order, shorts between
neighbouring bits of a word, and the whole path from the block's registers
through the input multiplexer, the hold cells and the macro pins to the
read capture register. It does not cover data retention, neighbourhood
pattern faults, the byte mask and read timing pins (tied), the macros' own
BIST port (tied), and the functional side of the input multiplexer
(specification section 14.3).

14 Compact derivative
=====================

The compact derivative ``cachalote_compact`` is the same block in a die of
2,551.50 x 1,527.12 um (3.896 mm2), for a chip with less height. Its RTL,
ports, clocks, modes, speed grades, registers and latencies are those of
the released block, and its views have the same cell name (cachalote) and
file names, in views/compact/. ``make handoff OUTLINE=compact`` builds
every view of it, the GDS, netlists and SPEF among them, into
build/compact/handoff/. The banks keep their columns, orders, orientations
and x positions, and the height is lost in the channels (specification
section 15).

14.1 Pins
---------

Every pin keeps its released edge, layer and shape. The positions that
differ from section 4 are those of the two pin groups in the channel
mouths, which follow the banks. They are given in this table, in die
coordinates, from the derivative's routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - pins
     - edge
     - layer
     - position (um)
   * - ``evt_data[31:0]``, evt_ready, evt_valid, fe_clk, fe_rst_n
     - west
     - Metal3
     - y from 926.94 to 1,003.38
   * - ahb_clk, ahb_rst_n and the AHB-Lite pins
     - north
     - Metal4
     - x from 1,047.84 to 1,503.36, at y 1,527.12
   * - core_rst_n, core_clk
     - north
     - Metal4
     - x 2,517.12 and 2,520.96, at the northeast corner
   * - ``trg_data[31:0]``, trg_last, trg_ready, trg_valid
     - east
     - Metal3
     - y from 821.10 to 897.54
   * - scan_en, test_mode, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal4
     - x from 1,057.92 to 1,493.28

14.2 Use
--------

The chip takes the derivative exactly as the released block: the same
clocks and their budgets, the same supply straps on TopMetal1 (over the
shorter height), TopMetal2 free, the same 20 um clearance in front of the
pin groups, and the same scan procedure with the derivative's own chain
order (views/compact/cachalote_scan_chains.txt). Its Liberty views and
standalone SDC files carry its own arcs and clock arrivals, so the chip must
time it with the views of views/compact/, never with the released ones.
Its figures are in the README's table of the derivative and in the record
of its whole sign-off.
