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
gives its commit).

1.1 Speed grades
----------------

One layout serves two speed grades, which differ only in the core clock.
The fast grade is the one the layout is closed at; the base grade is timed
on the same routed block by its own sign-off run. Both are given in this
table, with the figures of run r21 (slow corner for setup, typical corner
for power).

============ ========== ============ ============= ============ ============
grade        core_clk   functional   WINDOW for    setup slack  workload
             period     SDC          4 ms                       power
============ ========== ============ ============= ============ ============
130 MHz      7.692 ns   func.sdc     520,000       +0.445 ns    30.7 mW
115 MHz      8.695 ns   func_115.sdc 460,000       +1.448 ns    28.0 mW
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
the registers and at the bank clock pins, with the 5% derate, on sign-off's
extraction of run r21 (``make closure-paths``). The bank clock pins lead
the registers by design (specification section 13.3).

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 13 13 13 13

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
     - 8,195
     - 2.437
     - 2.532
     - 2.682
     - 0.245
   * -
     -
     - banks
     - 10
     - 2.103
     - 2.194
     - 2.233
     - 0.130
   * -
     - typical
     - registers
     - 8,195
     - 1.574
     - 1.632
     - 1.725
     - 0.151
   * -
     -
     - banks
     - 10
     - 1.356
     - 1.413
     - 1.444
     - 0.088
   * -
     - fast
     - registers
     - 8,195
     - 1.075
     - 1.115
     - 1.173
     - 0.098
   * -
     -
     - banks
     - 10
     - 0.942
     - 0.980
     - 1.009
     - 0.067
   * - fe_clk
     - slow
     - registers
     - 388
     - 2.755
     - 2.865
     - 2.915
     - 0.159
   * -
     - typical
     - registers
     - 388
     - 1.722
     - 1.789
     - 1.818
     - 0.097
   * -
     - fast
     - registers
     - 388
     - 1.166
     - 1.194
     - 1.211
     - 0.045
   * - ahb_clk
     - slow
     - registers
     - 99
     - 2.792
     - 2.834
     - 2.873
     - 0.081
   * -
     - typical
     - registers
     - 99
     - 1.737
     - 1.768
     - 1.795
     - 0.058
   * -
     - fast
     - registers
     - 99
     - 1.163
     - 1.193
     - 1.212
     - 0.050

Most core_clk registers stand behind clock gates (specification section
11), and the tree balances the gated registers, the ungated ones and the
bank clock pins together, with the banks 0.3 ns ahead: over every core_clk
sink the project's clock script measured an insertion delay of 2.546 ns and
a skew of 0.544 ns at the slow corner in run r21 (without the derate), and
each bank led its own capture flops by 0.249 to 0.472 ns. The three clocks are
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

The figures in this table are those of run r21, at each speed grade.

============================== ====================== ======================
figure                         130 MHz                115 MHz
============================== ====================== ======================
workload power, typical corner 30.7 mW (clock 10.9,   28.0 mW (clock 9.8,
                               banks 3.6)             banks 3.6)
static IR drop, VDD            0.264% (3.16 mV)       0.235% (2.82 mV)
static IR drop, VSS            0.223% (2.67 mV)       0.198% (2.37 mV)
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

The block holds 114 groups of spare cells for metal-only changes
(specification section 12), placed before the clock tree and held in place
since. Each group has the cells below; every input is tied low to one of
the group's own three sg13g2_tielo cells and every output is open, so a
spare flop sits in reset, unclocked and on no scan chain. The figures are
those of the spare report of run r21 (``make spare_report``).

==================== ===== ==========
cell                 count in block
==================== ===== ==========
sg13g2_sdfrbpq_1     1     114
sg13g2_mux2_1        1     114
sg13g2_nand2_1       2     228
sg13g2_nor2_1        1     114
sg13g2_inv_1         1     114
sg13g2_a21oi_1       1     114
sg13g2_o21ai_1       1     114
sg13g2_buf_2         1     114
sg13g2_dlygate4sd3_1 1     114
sg13g2_tielo         3     342
==================== ===== ==========

The 1,482 spare cells are 2.77% of the 53,431 placed cells. Every register
lies within 150 um of a complete group (149.9 um at worst). Each bank channel
holds three to five groups (37 in all), the spine 77, and the pins of each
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
four gates in runs r15, r18 and r21 (specification section 12.7).
