===========================
Cachalote-IMT design review
===========================

1 Architecture review
=====================

The architecture was reviewed before any design work by working concrete
cases through it and recomputing its budgets. Each finding in the table below
is shown by a failing case. The fixes are part of the specification, and the
last column names the test or run that covers each one. Bench runs are named
by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Pixel 5 was hit in the cycle before a close and in the close's next
       cycle. The second event took the in-flight count of pair A through
       the bypass and wrote it into the cleared pair B.
     - high
     - The pair bit travels with the event, and the write and the bypass
       compare pair and pixel.
     - Bench run ``closes``: one pixel hit in every cycle around a close,
       every frame exported and compared with the model.
   * - R2
     - An event taken two cycles before the close wrote its bank three cycles
       after it, in the cycle in which pass 0 read that bank. A later write
       was missed by pass 0 and seen by the other passes.
     - high
     - Pass 0 starts six cycles after the close, and the latency budget
       carries the 6 cycles.
     - RTL assertion of one access per bank per cycle. Bench runs
       ``closes`` and ``workload``, full-rate events across closes compared
       with the model. ``make latency`` checks that every pass presents its
       first read at C+6 (run r08, which found it at C+7 and led to the
       fix).
   * - R3
     - The peak finder read a row before the test pipe had written it, and
       the five words of a column sat in one bank and blocked it.
     - high
     - The peak finder waits for a count of rows written and takes columns
       c and c + 1 in turn, alternating banks.
     - Bench run ``pipeline``: sources that move every frame, every
       timescale compared with the model.
   * - R4
     - With the export armed and trg_ready low for most of a window, the
       clear of the frozen pair waited for the export, and the pair took
       the next window on top of old counts.
     - high
     - The export streams during the first passes, and the clear starts
       after the last pass whatever the export has reached. A cut export
       ends with an abort word and is flagged in the next frame record.
     - Bench run ``stall``: export cut by a held trg_ready, next windows
       and the cut flag checked.
   * - R5
     - A stop during pass 9 and a mask write during the ring's rotation left
       all later frames with a mixed mask.
     - medium
     - A busy bit, ERROR for configuration writes while enable or busy is
       set, and a started frame runs to its end.
     - Bench run ``config``: enable cleared in pass 9, writes while busy
       (ERROR) and after (OKAY), frames compared with the model.
   * - R6
     - A write in the first cycle after ahb_rst_n met address-phase flops
       still held by a synchronized reset and was answered OKAY without
       effect.
     - medium
     - ahb_rst_n is used directly, with its release timed as recovery and
       removal.
     - Bench run ``bridge``: an access in the first cycle after each reset
       ends.
   * - R7
     - A core reset with request and acknowledge both at 1 made the core
       repeat the last write after release. A fabric reset during a toggle
       created an access.
     - high
     - Each side clears its half of the bridge after seeing the other's
       reset through a synchronizer, and the core acts only while both
       domains are out of reset. An access the core accepted before it saw
       the fabric reset takes effect whole, and one it had not accepted has
       no effect.
     - Bench run ``bridge``: each reset alone and all three together at
       every half cycle of a register access, with read-back.
   * - R8
     - A front-end reset alone, with the read pointer at 8 and the write
       pointer at 13, made the core pop 16 stale entries.
     - high
     - Each side clears its own pointer, and the other side clears its half
       after seeing the reset and shows empty until both domains are out of
       reset.
     - Bench run ``fifo``: a front-end reset at each event of a burst, the
       other resets in traffic, counts compared with the model.
   * - R9
     - A frame overran while word 3 of a record waited at the port. Dropping
       trg_valid broke the handshake, and stopping without trg_last merged
       two records.
     - high
     - trg_valid stays high until the record ends, a cut record ends with
       an abort word carrying trg_last, and the flags go in the next frame
       record.
     - Bench runs ``stall`` and ``random``: overruns inside trigger and
       frame records, with the stream protocol checker always on.
   * - R10
     - The locked limits had no cell target of 31,000, no goals on insertion
       delay, skew or write-back latency, and a report latency that included
       the export.
     - low
     - Taken: the report latency ends at the frame record's last word, the
       export goes ahead of the records, and the locked limits set the
       planned 31,000 cells, which sign-off's size check takes to a ceiling
       of 46,500 (1.5 times). Not taken as limits: insertion delay and skew,
       which the clock script measures because the sign-off command leaves
       out the macro clock pins. The write-back cannot be seen at the
       ports, so an RTL assertion checks it.
     - signoff lock and validate on the limits, the clock script on the
       routed database of run r09 (1.915 ns of insertion and 0.367 ns of
       skew over every core_clk sink with the macro clock pins, at the slow
       corner), the RTL assertion of the write-back in cycle 5 on every
       event in every bench run, and ``make latency``, which measures the
       write at each store port against the model (runs r08, r09).
   * - R11
     - At 160,000 events a window the 1.024 s state needed 81 bits.
     - high
     - One 64-bit layout with a 27-bit saturating stack, a 20-bit float
       mean, a 16-bit float variance and the flag.
     - Bench run ``saturation``: stack factors of 255 and 255 and one count
       pushed past 65,535, compared with the model.
   * - R12
     - Two events to one bank four cycles apart collided, because the second
       read fell in the cycle of the first write.
     - high
     - An event leaves the FIFO only when its bank has no write in its read
       cycle, and an assertion checks one access per bank per cycle.
     - Bench run ``closes``: same-bank event sets across closes, and the
       RTL assertions of the six-cycle write and one access per bank.
   * - R13
     - A 0.4 ns lead on the macro clocks plus 0.3 ns of tree spread gave
       0.7 ns of skew, and the input hold at the slow corner was still
       0.27 ns short.
     - medium
     - No lead. The macros are balanced with the registers, their inputs
       get hold delay cells, and skew is measured over every sink.
     - Run r09: routed timing at the slow and fast corners in sign-off
       (setup +1.059 ns at the slow corner, hold +0.116 ns at worst, at the
       fast corner) and the clock script, 0.367 ns of skew over every sink
       with the macro clock pins. Run r06 missed hold by 4 ps on a bank
       input, and r07 moved the hold repair onto extracted wires.
   * - R14
     - The unit estimates summed to 21,100 cells at 32 lanes, because the
       ring and the lanes were underestimated.
     - low
     - Taken: the estimate was rebuilt unit by unit. Not taken: fixing
       LANES at 32, because LANES is the sizing parameter from 24 to 48 and
       the latency budget holds over that range.
     - The cell count per unit of the first synthesis, recorded in runs/.

2 Second review
===============

A second review of resets, restarts, the mask port, the export and the
disabled input found the cases in the table below. The resolutions are part
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - resolution
     - covered by
   * - 1
     - A reset of one domain cleared at once signals that the running domain
       was sampling. The held access of the register bridge was cleared
       while the core captured it, the FIFO read pointer was cleared while
       an event was captured, and evt_ready fell asynchronously, so the
       front end could sample it metastable.
     - high
     - The state of each reset reaches the other domains through a 2-flop
       synchronizer, two stages ahead of the pointer and toggle
       synchronizers it guards. The far domain clears its side
       synchronously, and the held access data and FIFO words are not
       reset. evt_ready is an fe_clk flop that falls up to 3 fe_clk cycles
       after core_rst_n falls, and events taken in that time are discarded.
     - Bench runs ``bridge`` and ``fifo``: each reset alone and together at
       minimum length, in each cycle of a crossing.
   * - 2
     - A stop in the middle of a stack spoiled the 64 ms and 1.024 s
       background after the restart, because a partial stack was treated
       as closed or a stack mixed two configurations.
     - high
     - An enable clears all ten banks and restarts the stack counters.
     - Bench run ``config``: a restart in the middle of a stack, from a
       cleared sky, compared with the model.
   * - 3
     - A read of the mask register moved the ring that the correlator used.
       A read during a frame shifted the mask by 32 places, and a single
       read while idle left it one word off.
     - high
     - A MASK access gets ERROR while enable or busy is set, and an enable
       rotates the ring back to word 0.
     - Bench run ``config``: MASK read while running (ERROR, frames
       unchanged) and once while idle before an enable.
   * - 4
     - An export cut short could not be told from valid data, because the
       record had no header and no spare bit, and the cut flag went into
       different records.
     - high
     - Every record starts with a header word of type and frame number, an
       export ends with its own end word or with an abort word, and the cut
       flag goes in the next frame's record.
     - Bench run ``stall``: export cut at the last pass, record framing and
       cut flag checked.
   * - 5
     - The fate of events arriving while the block is disabled was not
       defined.
     - medium
     - Events taken while disabled or during the clear sweeps of an enable
       are drained and discarded, and are not counted as dropped.
     - Bench run ``config``: events while disabled, DROPPED and the first
       window compared with the model.

3 Review of the signed-off design
=================================

A read of the design and its records after the first whole sign-off that
passed (run r09) found the cases in the table below. Each is shown by a
failing case, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The mutant at rtl/peak_find.sv line 987 moves trigger records in
       time and keeps their words and order, and it survived the mutation
       check of run r09. The stream checker compared words and order only,
       while the lateness of the trigger stream is a target.
     - medium
     - The reference model steps the back end cycle by cycle and gives the
       cycle in which each record's first word is offered (specification
       section 4.6). The stream checker compares that cycle exactly, for
       every record of every frame of every bench run, whatever trg_ready
       does.
     - Every bench run; ``make stream-time-fault`` (a bench that expects
       each record one cycle late must fail); the mutation check of run
       r10.
   * - 2
     - The mutant at rtl/test_pipe.sv line 289 changes the negative
       saturation of the 1.024 s stack, and it survived run r09 because no
       bench run drove a stack below -2^26.
     - low
     - None to the design. No legal configuration reaches the floor within
       the bench's time: a window holds at most about 182,000 events at one
       event per fe_clk cycle, so a sky pixel needs 369 windows of 524,288
       cycles, about 1.7 s of core time. An own run outside the regression
       drives one sky pixel down over 371 windows and compares every
       frame's record and status with the model; the stack must reach
       -2^26 and the frames after it must show it held there. The mutant
       stays a survivor of sign-off's mutation check, listed with this
       reason.
     - ``make bench-floor`` and ``make bench-floor-fault`` (a test pipe
       whose negative saturation gives -1 must fail it); its figures are in
       the record of run r10.
   * - 3
     - The test_mode bypass of rst_sync was built of loose gates ahead of
       the synchronizer's clear (the synthesis report's MAP-008), so the
       reset could glitch when test_mode and the pin turn together.
     - medium
     - The bypass is the kit's mux cell, placed in the rst_sync wrapper as
       the clock gate wrapper places its cell, so the reset passes one
       known cell kept through synthesis. This is a change after freeze,
       recorded in the README.
     - Equivalence of the placed netlist with the RTL, the four-state check
       on the RTL and the routed netlist, the bench runs ``bridge`` and
       ``fifo`` (each reset alone and together), and run r10.
   * - 4
     - The repair on extracted wires after detailed routing lived inside
       the routing script, so it could not be rerun, judged or skipped on
       its own, and nothing showed that it repairs a miss.
     - low
     - The repair is the ECO stage flow/eco.tcl on the routed database,
       with its own checkpoint between routing and fill. It times the
       extracted wires at the sign-off corners, repairs hold, then setup,
       slew and capacitance, lets the router take only the changed nets
       again, and writes a report of what it changed. With nothing to fix
       it leaves the database unchanged and says so.
     - ``make eco-proof`` (a planted 0.2 ns hold margin on a copy is
       repaired and then met) and ``make eco-proof-fault`` (the check fails
       with the stage skipped), both in ``make signoff``. The stage's
       report of run r10 is in its run record.
   * - 5
     - The record of run r09 gave slacks only, with no timing path, so a
       reader could not tell what binds or how far the next speed grade is.
     - low
     - ``make closure-paths`` reports the worst setup and hold path of each
       mode at the slow and fast corners, the worst port path of each
       interface and the worst paths into and out of the banks, on
       sign-off's extraction.
     - The record of run r10.
   * - 6
     - A plateau of equal E gave a trigger on its first pixel in raster
       order: each compare of a neighbour pair was one >=, which the later
       pixel lost on a tie and the earlier one won. The local-maximum test
       of the reference (section 5.1.6, inequality 5.3) is strict.
     - medium
     - The peak finder keeps a pixel only if its E is greater than that of
       every interior neighbour: an equality term beside each compare
       removes both pixels of an equal pair (specification section 3.5).
     - ``make model-check`` (plateau cases expect no trigger, strict maxima
       one) and bench run ``peaks`` (frame 1's flat 2x2 blocks), which
       fails on the earlier peak finder.

4 Review of the clock gating plan
=================================

The clock gating plan of specification section 11 was reviewed before its
layout by working concrete cases through it, with only the customer's
requirements and the specification in hand. The cases that failed are in the
table below, and the plan was fixed before the release run. The cases that
held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The plan gave each gate a lead of 0.3 to 0.6 ns over its registers.
       With clusters of 8, a gate of more than 64 registers has three tree
       levels below it, so its lead is about 1 ns, and the launching
       register may be up to the skew late. An enable of 7 ns passes
       placement, which times ideal clocks, and misses by about 0.8 ns after
       the tree. Several enables are formed from another unit's strobes, so
       "a decode of a few flops" did not hold for every one.
     - medium
     - Section 11.5 gives the lead measured in the trial layout by gate size
       (0.47 to 0.96 ns), recomputes the budget at 6.3 ns with the skew,
       names the deepest enables, and states that only timing after the
       tree shows the lead.
     - Sign-off's slack check times every gate as a clock-gating check in
       both modes at both corners. ``make closure-paths`` reports the worst
       gate enable of each; run r13.
   * - G2
     - A gated register passes the gate branch, a tree of up to 20 gate
       clock pins, the gate and its tree, an ungated one a tap's tree of
       about 22 registers. The plan's "less than a tree level" was false:
       the balancing must pad the ungated trees and the small gated groups
       with hundreds of buffers that toggle in every cycle, and the plan
       stated neither the expected insertion nor that power.
     - medium
     - Section 11.4 states the depths and the 626 balancing buffers of the
       trial layout (run r11) and its insertion of 2.413 ns against 3.0 ns.
       The buffers are in the power that sign-off measures. The arm
       buffers then drove ten buffers, over the fanout of 8 (sign-off's
       electrical check, run r11), so the gate branches hang on a gate arm
       of their own.
     - The project's clock script (insertion and skew by kind) and
       sign-off's power and electrical checks, runs r11 and r13.
   * - G3
     - Section 7 hung each bank clock pin on a leaf, section 11.4 behind an
       extra buffer, and neither was balanced. A bank pin and its read flag
       behind the extra buffer came 0.3 to 0.5 ns after their tap's tree in
       the first trial layout, for 0.610 ns of skew.
     - medium
     - Each bank clock pin has a buffer of its own beside the pin, fed from
       its channel's tap and balanced as a group of its own. Sections 7 and
       11.4 say the same.
     - The project's clock script (bank pins 2.237 to 2.264 ns among
       registers at 2.096 to 2.413 ns, skew 0.318 ns, run r11) and the read
       path slack of ``make closure-paths``, run r13.
   * - G4
     - For the 70 gates marked wider or valid, an enable mutant stuck at 1
       or with an AND term dropped changes no output, so it survives or is
       proved equivalent. Narrowing mutants show only on rare loads (a
       saturation flag, a second enable with counts left, a stall of the
       trigger port).
     - medium
     - None in the design: a wider enable costs power only. Sign-off's
       mutation check replaces a mutant that a proof shows to change no
       output, and names the rest. Assertions in the RTL check that the
       gate is open for every load of the address, marker, export and
       configuration groups. The locked bench is not changed.
     - Sign-off's mutation check of run r13, whose survivors are listed
       with their reasons in the run record.
   * - G5
     - Six enables take a port (``evt_valid``, ``hsel``, ``htrans``,
       ``hready``, ``trg_ready``), against the rule that enables come from
       reset flops.
     - low
     - Section 11.2 lists them. Each is ANDed with a flop that a reset
       clears, and section 11.5 gives their budgets: 3.6 ns after the
       3.9 ns input delay of ``trg_ready``.
     - Sign-off's slack check with the port budgets; run r13.
   * - G6
     - Figures did not agree: 6,982 registers at 4.4 uW are 30.7 mW, not
       26.2; the table lists 133 new gates, the text 134; the duties of the
       read flags came from a register that did not exist in r10; section
       5.1 gave 7.1% at 32 lanes; the workload's windows are about 75,000
       cycles, not 4 ms.
     - low
     - Corrected: 3.7 uW each, 133 gates, the read flag's duty as the
       share of read requests, 9.6% at 24 lanes, and the workload's window
       and pass share stated in section 11.1.
     - The specification.
   * - G7
     - Registers without reset that loaded in every cycle before now hold
       unknown values until their first enabled edge, and the plan named
       only ``trg_data`` at the ports.
     - low
     - ``hrdata`` keeps its reset, and the four-state check shows it known
       from the first cycle. ``trg_data`` stays unknown until the first
       word and carries meaning only while ``trg_valid`` is 1 (interface
       document, section 5.1); this is stated in section 11.3.
     - ``make xcheck`` on the RTL and the routed netlist, run r13.
   * - G8
     - ``scan_en`` drives every gate's test enable, but both timed modes
       hold it constant, so its fall into capture is timed nowhere and a
       late fall could clip the capture pulse.
     - low
     - The capture mode (specification section 5.7) leaves ``scan_en``
       free and times its fall and rise at every scan enable pin and, as
       a gating check, at every gate's test enable (section 6, C2).
     - Capture timing at every corner and ``make scan-capture``, run r18.
   * - G9
     - The plan promised to name the readers checked for each group gated
       by a valid bit, and named none. If a reader ignored the valid bit, a
       stale event left in accumulate stages s4 to s6 from an earlier
       window would feed a later event to the same pixel through the
       bypass.
     - medium
     - Section 11.3 names the readers of every such group, and the bypass
       compares pair and pixel only under each stage's valid bit.
     - Bench runs ``closes`` and ``workload`` (one pixel hit around closes,
       every frame compared with the model), the equivalence of the routed
       netlist with the RTL, run r13.
   * - G10
     - Found by sign-off's bench in run r12, not by the review. In a
       two-state simulator the core reset starts low with no falling edge,
       so a register behind a closed gate is never cleared: every
       configuration register read 0 after the first reset in bench run
       ``bridge``.
     - high
     - The wrapper opens each gate while its domain is in reset (section
       11.2), but for the event FIFO's entries and the bridge's held
       access, which have no reset and may still be read from the other
       domain. Opening those too made bench run ``fifo`` count an event
       twice.
     - Sign-off's bench check (Verilator) and the project's bench runs
       ``bridge`` and ``fifo``, run r13.

The cases that held: a shallow enable keeps about 2 ns at the enlarged
lead; hold between gated and ungated groups at the fast corner is repaired
with a few cells; the bank inputs' hold at the fast corner needs about 0.65
to 0.8 ns of delay, well inside their setup room; the read path keeps about
0.8 ns; in shift every gate is open by case analysis, and in capture the
latch filters the test enable while the clock is high; after a core, fe or
ahb reset alone every enable comes from cleared flops or masked synchronizer
outputs; the configuration gate, open in the first cycle after reset,
copies the register file's reset values as before; the FIFO entries are
written at least 26 ns before the core reads them; the register file's
lock stays in its mux; the expected saving of 23.7 mW leaves about 31 mW,
so 38 mW is credible with the balancing buffers added; and 8,411 of 8,682
registers (96.9%) stand behind a gate.

5 Review of the spare cell plan
===============================

The first plan for spare cells and metal-only changes (specification
section 12) was reviewed before its scripts were run, by working concrete
cases through it with only the customer's requirements and the
specification in hand. The cases that failed are in the table below, with
what was changed in the plan and which test or run covers each. The cases
that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A spare flop must join a clock leaf, but the tree builder fills
       leaves to the kit's fanout of 8, and the smallest gated group has 8
       registers, so the leaf of the register named in ``clock LABEL like
       REG`` is often full, and the stage would stop. The delay of the new
       sink was assumed, not measured.
     - high
     - The stage takes the nearest leaf with a free place that hangs on the
       same parent net when REG's leaf is full, and stops only if none has
       one; a register whose gated leaves are all full gets its enable from
       the group's mux on an ungated leaf. On run r13's routed database 574
       of 1,254 leaf nets had a free place. The project's clock script runs
       on the patched block.
     - ``make metal-eco-proof`` (the flag joins the ``hresp`` register's
       leaf) and its clock script, run r14.
   * - S2
     - The estimate of about 70 groups used the full reach of 150 um for
       centres that the plan chose at 135 um, and counted three groups a
       channel where the capture rows, closed to spares, leave room for
       four. About 90 to 110 groups of 20 cells would be 3.1 to 4% of the
       placed cells, over the 3% ceiling, and the plan said neither which
       target gives way nor how the repeat of step 4 ends.
     - high
     - Both targets stand; the group gives way. It now has 13 cells (one
       flop, one NOR2 and one inverter fewer, no sg13g2_a22oi_1 and no
       antenna diode, three tie cells), centres are chosen for 125 um,
       and each added group is placed within half that reach of a register
       out of reach, at most 60 times. The first script run on the placed
       database needed 113 groups and 1,469 cells.
     - ``make spare_report`` on the routed database, run r14.
   * - S3
     - A later metal-only release would change the RTL in the repository,
       against the customer's rule that an ECO leaves the frozen RTL and
       scripts as they are and holds its RTL change as a patch in
       ``eco/``. That the layout repeats exactly was asserted, not shown,
       and the plan did not say where the released GDS is kept.
     - high
     - The change now lives in ``eco/NAME`` (an RTL patch for a copy and
       the metal patch), the build rebuilds the frozen release's database
       from its own RTL and scripts, and the rebuild is shown to repeat by
       two builds from clean checkouts. The released GDS is kept by the
       chip's tape-out archive, outside the repository.
     - The rehearsal's layout of run r14 and the release run, which rebuild
       the same database from clean checkouts (compared in the run record).
   * - S4
     - The stage timed only the paths through the spares. A new sink on a
       leaf delays the other registers of that leaf, and the router's
       detailed pass over the whole block may move the wires of untouched
       nets, clock nets among them, for example where a patch wire crosses
       a channel mouth.
     - high
     - The stage reports the worst setup and hold of the whole block in
       every scene and the electrical limits as well as the patched paths,
       and the rehearsal's sign-off runs every slack, the electrical and
       clock checks and the project's clock script on the patched block.
     - ``make metal-eco-proof``, run r14.
   * - S5
     - The patch language could not name a port, could give a net two
       drivers through ``join`` on an output, and did not say that
       ``anchor`` comes first.
     - medium
     - ``port:NAME`` names a port's net; ``join`` moves inputs only and
       ``new`` takes only an open spare output; the stage checks one driver
       on every touched net, that each used spare drives a load, and that
       ``anchor`` comes before ``use``. A spare is taken only when it is
       free, so a patch that wants another spare gives a nearer anchor.
     - ``make metal-eco-fault`` (stop on a spare out of reach) and the
       rehearsal.
   * - S6
     - A used flop whose reset stays on its tie net sits in reset for ever,
       and a register without a reset needs its reset pin high, for which
       the group has no tie-high. The counts of resettable flops (8,651)
       and registers (8,682) in the plan disagreed.
     - medium
     - Every used flop needs a ``clock`` and a ``reset`` line or the stage
       stops; ``reset LABEL high NET`` takes a constant 1 from a spare
       inverter; the reset joins a net with a free place under the fanout
       rule of S1. The counts are corrected: all 8,682 registers are
       resettable kit flops (8,651 of one size and 31 of another).
     - The stage's own stop, and the equivalence check of the rehearsal.
   * - S7
     - A group has one delay cell, so a patch with a hold miss of several
       hundred picoseconds, or one that drives a bank input, whose hold
       exceeds a flop's clock-to-output, needs cells from several groups.
     - medium
     - About three groups lie within 150 um of a point of the spine, each
       with a delay cell, a buffer and an inverter. A patch joins a bank
       input ahead of its existing hold cells. The rehearsal does not
       exercise a bank input.
     - Not rehearsed; listed as open in the run record.
   * - S8
     - A change at a bank's read port would put logic and a detour into the
       1.6 ns left between A_DOUT and its capture flop.
     - medium
     - A patch never puts logic between A_DOUT and the capture flop; it may
       change what the capture flop drives. Spares stay off the two capture
       rows.
     - ``make spare_report`` (keep-outs) and the plan's rule.
   * - S9
     - The edge groups stand near the pins, but every interface output
       comes straight from a flop in the spine, hundreds of microns from
       its pins, so a port-level fix uses spine groups.
     - medium
     - The reach rule already puts a complete group within 150 um of every
       register, the port flops among them. The edge groups serve input
       qualification and drive near the pins.
     - ``make spare_report``, run r14.
   * - S10
     - Spares fixed before the clock tree may take the places of clock
       buffers near the taps and the hub.
     - medium
     - The tree's buffers are legalized around the spares; insertion and
       skew are compared with run r13 in the release record.
     - The project's clock script, run r14 and the release run.
   * - S11
     - "Puts the fill back" could insert new fill cells, which are base
       layers, and the tie nets are ``dont_touch`` while the stage must
       rewire them.
     - medium
     - The stage leaves the fill as it is and only reconnects supplies; it
       clears ``dont_touch`` on exactly the spares and nets it rewires.
     - The ``frozen`` check of the rehearsal with the base layers kept.
   * - S12
     - Sign-off might report the unclocked spare flops, the equivalence
       check must match a used spare with its RTL register, and the gating
       share did not say whether spare flops count.
     - low
     - The spare flops are listed apart in the gating report and not
       counted. Sign-off's own handling of spares and of the patched
       register is shown by the release run and by the rehearsal.
     - Release run and rehearsal, run r14.
   * - S13
     - The plan set no size for a patch: about three groups in reach cannot
       build a wide compare in the peak finder.
     - low
     - A patch is limited to about ten gates and two flops in its reach;
       a larger change needs new base layers.
     - None; a statement of scope.
   * - S14
     - Tie nets span the group's spread, tens of microns, not a few.
     - low
     - The plan says up to about 40 um.
     - None.

The cases that held: five tie cells at 8, 8, 8, 8 and 4 inputs keep the
kit's fanout (three at 8, 8 and 7 in the final group); one more sink on a
leaf leaves insertion and skew within 3.0 ns and 0.6 ns; a reach of 150 um
never crosses a bank and its halos; the spares are inserted after the scan
chains are stitched and hold their scan enable low, so shift and capture of
the chains are unchanged; unused spares draw no dynamic power and a used
flop about 4 uW; the ``evt_*`` and ``h*`` budgets leave room for a gate more;
and one patch wire fits through a channel mouth.

6 Review of the scan order and capture plan
===========================================

The plan for stitching the chains in clock order and for the capture mode
(specification sections 5.5 to 5.7) was reviewed before its scripts were
run, by working concrete cases through it with only the customer's
requirements and the specification in hand. The cases that failed are in
the table below, with what was changed and which test or run covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The groups are ordered by their mean arrival at the slow corner,
       while hold binds at the fast one; the two registers of a link are
       picked by place, not by arrival, and the plan's claim that a link
       between groups needs no hold delay was not shown.
     - medium
     - The claim is dropped. The plan states that the order holds only by
       the groups' means and that hold repair still times every link, and
       the clock tree stage reports, chain by chain, the links whose
       capturing register is clocked later than the launching one.
     - The stage's report (``reports/scan_order.rpt``) and the scan data
       ends under the hold margin before the ECO stage, run r16; the ECO
       cells on scan links, runs r16 and r18.
   * - C2
     - The procedure let scan_en change at 0 ns after a clock edge at the
       pin, while the constraints count its budget from the registers'
       mean clock arrival, about 2.3 ns later, so a register near the
       south pins could see scan_en change before its own edge with clean
       timing.
     - high
     - The procedure now counts its times from the clock edge as the
       registers see it, as every port budget does, and gives both edges
       of scan_en a window of 0 to 10 ns; the integration notes give the
       arrival against the pin. Timing then checks exactly what the
       tester does.
     - Capture timing at the slow, typical and fast corners (scan enable
       pins and gate test enables), run r18.
   * - C3
     - The fall of scan_en at the farthest gate holds, but only because the
       clocks rest low, which the plan stated for capture and not for
       shift.
     - low
     - Every tester clock is stated to be a return-to-zero pulse, low when
       idle, in both test modes.
     - Capture timing, gating checks, run r18.
   * - C4
     - If the tester pulsed two clocks together, a Gray pointer launched on
       the same edge could race the far domain's first stage, and the
       capture constraints, which drop hold across clocks, would not show
       it.
     - low
     - The capture mode times the paths between domains in phase, setup
       and hold, as shift does, so that race is checked too. The
       one-clock rule stays in the procedure of the integration notes, and
       the capture test pulses one clock a capture.
     - Capture timing at every corner and ``make scan-capture``, run r18.
   * - C5
     - The banks' read data, the wires and hold cells on the banks' inputs
       and the banks themselves are never observed by a capture.
     - low
     - None in this release; the masked bits are counted, and the gap is
       listed in the README and the integration notes.
     - The masked counts of ``make scan-capture``.
   * - C6
     - A spare flop that a metal-only change uses is clocked during shift
       with its own functional data, so the rehearsal's sticky flag sets
       at once and ``hrdata[31]`` captures 1 in every fabric capture; the
       capture test has no reference for a patched block.
     - medium
     - None in this release. The gap was known (review section 5, S7 and
       the README); splicing a used flop into its neighbour's chain by
       rewiring is left for a later release.
     - Listed as open in the README.
   * - C7
     - The order's survival after routing is proved only if the proof runs
       on the netlist after the ECO stage; a metal-only patch could move a
       scan data or enable pin; three sections still spoke of both modes.
     - medium
     - The plan names the netlists of the three proofs (the routed one is
       final.v, after the ECO stage and fill) and every section speaks of
       the three modes. A patch that rewires a scan pin is caught by the
       scan shift of the patched netlist only; no stage refuses it.
     - ``make equiv-order``, ``make equiv-final``, run r18.
   * - C8
     - Ordering by arrival stretches links across a strip, about 100 mm of
       new wire, some through the channel mouths, and the buffers of the
       old links were not said to go.
     - medium
     - The old links' buffers are removed and the new links repaired
       (section 5.6). The wire is measured: the scan links grew from
       170 mm to 263 mm (run r16). Ordering close groups by place was
       not done.
     - The stage's report and the route-stage overflow, run r18.
   * - C9
     - The scan ports' budgets were given only as 10 ns each side.
     - low
     - Section 9 has a table of the scan ports by mode.
     - Sign-off's sdc check, run r18.
   * - C10
     - Holding the inputs until the unload ends contradicts overlapping the
       unload with the next load.
     - low
     - The inputs take their values during the load, at least a period
       before the capture edge, and keep them until after it.
     - ``make scan-capture``, which applies each pattern's inputs so.
   * - C11
     - The reset networks, the reset bypass and the reset term of the gate
       wrapper are never exercised by a pattern, since every reset pin is
       held at 1.
     - low
     - None in this release; listed in the README.
     - None.
   * - C12
     - The proofs did not name their netlists or the treatment of spare
       flops; CI checked only the first stitching; the fault target's text
       said the gate was closed; a metal-only rebuild of an older release
       would take the new order if rebuilt from this release's scripts.
     - low
     - The netlists and the spares are named (section 5.6); CI shifts the
       clock-ordered chains of the clock tree stage and proves them equal
       to the placed netlist; the wording is fixed. A metal-only rebuild
       always uses its own release's commit (section 12).
     - ``make ci`` (``scan-shift-ordered``, ``equiv-order``).

The cases that held: the fall of scan_en at the farthest gate leaves tens of
nanoseconds at the slow corner; with one clock a capture, a crossing and a
synchronizer's first stage capture a register that has been still since the
load, so their bits are known; an unused spare flop sits in reset with its
output open; the chains stay balanced to one register; and the scan ports
keep most of their 40 ns period.

Design review row G8 (section 4) is now covered: the capture mode times the
fall and rise of scan_en at every scan enable pin and every gate's test
enable, and ``make scan-capture`` shows what the chains capture.

7 Review of the 130 MHz speed grade plan
========================================

The plan for the fast grade (specification section 13, with the changed
sections 7 and 9) was reviewed before its scripts were run, by working
concrete cases through it with only the customer's requirements and the
changed specification in hand. No finding was serious. The cases that
failed are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - After a core reset a 130 MHz part holds WINDOW = 460,000, so the
       timescales last 3.538 ms, 56.6 ms and 0.906 s instead of 4 ms,
       64 ms and 1.024 s, and no rule required software to write WINDOW.
     - medium
     - The interface document and the integration notes state that
       software must write 520,000 at the fast grade before the first
       enable. The RTL keeps one reset value, since it serves both
       grades, and a strap input would change the ports.
     - The window length in cycles is compared with the reference model
       by the locked bench's stream checks, in sign-off at 7.692 ns and in
       ``make bench-base`` at 8.695 ns, and with WINDOW at 520,000 at
       7.692 ns by ``make bench-window`` (integration notes, section 12.3).
   * - D2
     - The balancing only adds buffers, so a bank at 2.26 to 2.38 ns could
       not be brought 0.3 ns ahead of a latest group at 2.44 ns; and the
       lead was set against the latest group, not against the bank's own
       capture flops, so the read slack was not bounded.
     - medium
     - The first case does not hold: the bank's buffer from its tap
       reaches the pin about 1 ns early, and the balancing added ten
       buffers to each bank in the trial without the lead, seven or eight
       with it. The second is taken: the clock script now gives each
       bank's lead over the mean of its 64 capture flops and fails a bank
       under 0.1 ns. It failed all ten banks of release 1.3's layout.
     - ``make clock_report`` in ``make signoff``, run r20.
   * - D3
     - A metal-only change that clocks a spare flop "like" a register on a
       full leaf could take the nearest free net under the same tap, which
       may be a bank's clock net, and run 0.3 ns early against the bank's
       input hold cells.
     - medium
     - The leaf search skips every net that clocks a bank or a clock gate
       (specification section 12.6).
     - ``make metal-eco-proof`` on the new layout, run r20; the rule was
       not seen to act, since the rehearsal's leaf has room.
   * - D4
     - Section 12.6 still gave the read path 1.6 ns, the 115 MHz figure,
       and did not forbid a new load on A_DOUT, which at 130 MHz could
       take the whole slack without the lead.
     - low
     - The figure is 0.66 ns at 130 MHz, and the metal stage stops on a
       patch that joins a net driven by a bank.
     - ``make metal-eco-read-fault``, which joins A_DOUT[62] of sg_b0 and
       must stop, run r20.
   * - D5
     - The 3.53 ns given to trg_ready inside the block ignores the lead of
       the port and skid gates' clock pins, for which section 11.5's
       formula leaves 2.6 ns.
     - low
     - Sections 11.5 and 13.3 give 2.6 ns at the gates and 5.4 ns for an
       enable launched inside the block at 7.692 ns.
     - Sign-off's gating check at 7.692 ns and the closure report's worst
       gate enable, run r20.

The cases that held: the read path of every bank once the lead exists;
clock gate enables with 5.4 ns for a decode of about ten levels; the
crossings' 7.692 ns bound against the 25 and 20 ns periods that pace the
pointers and toggles, and the first stages' 6.65 to 6.73 ns of resolution
time; hold in func, shift and capture, where the lead helps the bank inputs
and leaves the read captures about 1.8 ns; the trigger outputs' 3.13 ns;
power near 31 mW and IR drop near 0.22%; skew within 0.6 ns with the banks
earliest; and the base grade on the same layout, whose setup checks are all
looser and whose hold does not depend on the period. The banks' minimum
period and pulse width at 7.692 ns were not worked by the review. The
macro's slow Liberty gives a minimum pulse width of 0.4 ns on A_CLK and no
minimum period, and sign-off's slack check times the pulse width at every
corner.

8 Review of the memory test plan
================================

The plan for the memory test (specification section 14, with the changed
sections 4.1, 5.7, 6.2, 9, 12.6 and 13.6, and interface section 4.6) was
reviewed before its RTL was committed, by working concrete cases through it
with only the customer's requirements and the changed specification in
hand. Two findings were serious, and the plan and the RTL carry the fix of
each. The cases that failed are in the table below, and the runs that
cover them are named in the release's run record.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The power bound left out the data pins. One v carried both the write
       data and the expected value, so all 64 A_DIN bits of the bank under
       test toggled in 80% of the cycles, 1.1 mW more, and with one select
       for the whole column every bank's A_DIN followed, 9.8 mW more. The
       bound then reached 38.3 mW with the select per bank and about 48 mW
       without, against 38 mW.
     - serious
     - Each bank has its own select, 1 only while it is under test, so
       idle banks keep their idle functional inputs. A_DIN holds the
       element's write word through its reads, and the expected value
       travels on a bit of its own, so A_DIN moves only at element
       changes. Section 14.4 gives the pin energies.
     - ``make bist-power`` on the bist run's activity at 130 MHz,
       typical corner.
   * - M2
     - The metal-only rule joined a bank input ahead of its hold cells,
       which now lie after the test's multiplexer. A patch to A_DIN[5] of
       ``sky0_0`` would cut the test from that pin, and every good part
       would then fail the test at address 0 with bit 5.
     - serious
     - A patch to a bank input joins the multiplexer's functional input.
       The metal stage stops on any join to a net that reaches a bank
       input through buffers and delay cells alone (section 12.6).
     - ``make metal-eco-mux-fault``, which joins A_DIN[5] of ``sg_b0``
       and must stop; ``make metal-eco-proof`` keeps its change.
   * - M3
     - The capture register's read flag was described as a flop on the
       functional request. The test's reads would then never open the
       capture gate, and a good bank would fail in element 2.
     - low
     - The flag samples the enable and write enable at the macro pins,
       after the multiplexer (section 14.6).
     - The bist run's pass on good banks.
   * - M4
     - The column registers were said to reach the farthest pin in under
       1,000 um. The farthest control pin is 1,155 um away and the
       farthest A_DIN bit 1,537 um, and the two new long paths had no
       budget.
     - low
     - Section 14.9 gives the distances and a budget for each path.
     - Sign-off's timing at 7.692 ns and the closure report.
   * - M5
     - A short from A_DIN[i] to A_DOUT[i], which the LEF puts side by
       side, passed every read while A_DIN carried the expected word.
     - low
     - Fixed with M1: A_DIN holds the write word, the complement of the
       expected read in elements 1 to 4, so the short fails in element 1.
     - Not injected; the kit's model has no pin shorts.
   * - M6
     - A stuck bit of a read capture register was claimed as covered but
       never injected.
     - low
     - ``make bist-faults`` forces one capture flop bit as well.
     - ``make bist-faults`` and ``make bist-faults-gates``.
   * - M7
     - Four faults in one run give only the lowest bank's record, so the
       other three were not checked by bank, address and bits.
     - low
     - Each fault runs with BANKS selecting its bank alone, and one run
       with all faults checks MBIST_FAILS and the earliest record.
     - ``make bist-faults``.
   * - M8
     - CHECK always failed in element 1 with background 0, on one bank. No
       bench run could then show a stuck ELEMENT or BACKGROUND field, and
       the outcome needed conditions that were not stated.
     - low
     - MBIST_CHECK names the element and background of the checked read
       as well as its bank and address, and the outcome states its
       conditions. The check proves the compare of the bank it names, so
       production test runs it on each bank.
     - The bist run's checks with CHECK set.
   * - M9
     - The outcome of an access in the cycle in which RUNNING falls
       contradicted the rule that an access is decided on the state of
       its own cycle.
     - low
     - The row names the last cycle with RUNNING at 1, and the next one.
     - The bist run's status polling against the model.
   * - M10
     - Interface section 4.3 still started the block on an enable while
       enable and busy were 0, even with a test running.
     - low
     - Interface section 4.3 and specification section 4.1 add the
       condition.
     - The bist run's refused enable.
   * - M11
     - A start cut by a fabric reset could not be told from an earlier
       test with the same BANKS, against the claim that MBIST_STAT shows
       it.
     - low
     - Software writes START again: ERROR means the cut start runs, OKAY
       that a new test starts.
     - Not run; the locked bench's bridge resets cover the cut access.
   * - M12
     - Power and IR were measured over one bank's window only, and no IR
       estimate was given.
     - low
     - Section 14.10 gives the estimate, 0.3 to 0.5% by current, and
       states that the grid is alike over every bank.
     - ``make bist-power``.
   * - M13
     - The compare had to stand in the channel, under a soft blockage,
       with no rule for its placement.
     - low
     - The placement script sets the column registers at their mouths.
       The compare gates stay at the channel mouth where placement puts
       them, on the capture flops' wires: moved beside each flop they
       cost 0.37 ns and 16 more overflowing gcells at global route
       (section 14.9).
     - The placement log's distances, run r22.

The cases that held: a start in the cycle of an enable, which the bridge's
one access at a time rules out; a start after a reset, since no sweep runs
then; a start while busy after a stop; a core reset in the test's last
cycle, after which every test register reads its reset value; a fabric
reset during a status read; an enable right after the test, whose sweeps
write all 512 words of all ten banks; a stuck bit in word 511 of ``sky2_1``
(element 1 or 2, background 0); a coupling fault in either address order;
two addresses that reach one word; a failing bank after passing ones, whose
column register is still empty; the multiplexer in shift and capture; the
cycle count of 10,240 a bank plus 4; the first failure across columns and
bank boundaries; the multiplexer's setup and hold at 7.692 ns; and a group
of one bank.

9 Review of the compact derivative plan
=======================================

The plan for the compact derivative (specification section 15) was reviewed
once, before its floorplan was written, by working cases through it with
only the requirements, the whole plan and the released figures in hand. The
three findings are in the table below, and the plan and the derivative
carry the fix of each.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R16
     - A 3:2 outline of 3.64 mm2 at 65% starting utilization gave a core
       of 2,298.72 x 1,523.34 um and a spine 689 um wide, 1.006 mm2 after
       the channel mouths, so the released 0.93 to 1.00 mm2 of spine logic
       would stand at 92% to 99% density; moving logic into the channels
       instead would put hundreds of nets through mouths of about 350
       tracks.
     - serious
     - The derivative keeps the released width and spine and gives up
       height in the channels, to a die of 3.896 mm2 (1,527.12 um high).
       Each channel's height is derived from its nets and tracks
       (specification section 15.2).
     - Run r28: the spine at 65.7% density after placement, global route
       at placement with 6 gcells over capacity, none at a mouth, and the
       mouths at 58% to 70% of their tracks; run r29, the derivative's
       whole sign-off.
   * - R17
     - With the core clock limit at 7.692 ns the base grade's run at
       8.695 ns fails the sdc check, and the released limits carry the
       released die goal.
     - medium
     - The derivative's limits keep the core clock limit at 8.695 ns, as
       the released limits do, and replace the die goal by a ceiling of
       3,900,000 um2. Both of its configurations include them, and the
       130 MHz grade comes from design.json and the constraints.
     - ``signoff validate`` on the locked file; the derivative's base
       grade in run r29.
   * - R18
     - Shared settings (halo, spare reach, utilization, frozen cell area)
       feed every stage, so a change for the derivative could alter the
       released GDS while the nine views still rebuild equal, and a later
       metal-only change of the released block would rebuild against a
       different base.
     - medium
     - Every outline setting of the derivative stands in
       flow/outline_compact.tcl, which only its build reads. In release
       1.7 the released block's routed DEF, netlist and GDS were held to
       the sums of run r27's build by ``make released-unchanged``, which
       runs at commit fa87f94; release 1.8 lays both levels out anew.
     - Run r29: the released block's DEF, netlist and GDS built from
       commit fa87f94 equal those of r27 (commit 0ef025f).
