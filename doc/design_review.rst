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
     - Taken: the report latency ends at the frame record's last word, and
       the export goes ahead of the records. Not taken: the cell limit is a
       ceiling at twice the planned count, because synthesis settings alone move the
       count by half, and the project holds 31,000 by its own count. The
       clock script measures insertion delay and skew because the sign-off
       command leaves out the macro clock pins. The write-back cannot be
       seen at the ports, so an RTL assertion checks it.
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
