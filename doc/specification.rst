===========================
Cachalote-IMT specification
===========================

1 Design
========

Cachalote-IMT is the burst trigger of the coded-mask imager. It counts
detector events into a shadowgram of 1,024 pixels, correlates the shadowgram
with the mask pattern at the end of each window, keeps a background for each
of the 1,024 sky pixels on three timescales, and reports significant local
maxima on a trigger stream. The block is built in IHP SG13G2 for a core clock
of 115 MHz and holds ten RM_IHPSG13_1P_512x64_c2_bm_bist macros, which replace
the five 1024x64 memories of the earlier architecture. The latencies of that
architecture are kept.

The ports, the registers and the records of the trigger stream are specified
in the Cachalote-IMT interface document.

1.1 Data flow
-------------

Events arrive on the event port in the front-end clock domain and cross into
the core domain through an asynchronous FIFO. Each event selects one of four
energy bands and increments the count of that band for its pixel in the
accumulating shadowgram. Two shadowgrams alternate. At the close of a window
the accumulating shadowgram is frozen, and the other one, already cleared,
takes the next window with no gap.

The frozen shadowgram is then correlated with the mask. The correlator reads
one pixel a cycle, forms the sum of the selected bands and broadcasts it to
LANES lanes. Each lane adds or subtracts the value according to its tap of a
rotating 1,024-bit mask ring, so a pass of 1,024 cycles yields LANES sky
pixels. Passes run back to back until all 1,024 sky pixels are done, and the
frozen shadowgram is cleared after the last pass.

Each sky value goes to the test pipe, which keeps for each timescale a
stacked count, a rolling mean and a rolling variance, and sets an excess flag
when a closed stack lies far enough above its mean. The correlation is
linear, so the 64 ms and 1.024 s images are stacks of the 4 ms sky images and
are not correlated again. The peak finder compares 3x3 sums with nine times
the background over the 30 x 30 interior of the 32 x 32 sky and keeps flagged
local maxima above a threshold. This follows the 3x3 mean filter and the
comparison with nine times the reference in "Uma Arquitetura para Aplicações
em Processamento de Imagens: um Estudo em Hardware/Software", sections 5.1.4,
5.1.4.1 and 5.4.1.5. Its local-maximum test extends the strict test of
section 5.1.6 (inequality 5.3) to the eight neighbours of a pixel: a pixel
is kept only if it is greater than each of them, so a plateau of equal
values gives no trigger.

Trigger records, one frame record per frame and, on request, the frozen
shadowgram leave on the trigger stream. Configuration and status are reached
through an AHB-Lite slave in the fabric clock domain.

1.2 Units
---------

The units are listed below in data-flow order. Each is one module in
rtl/NAME.sv, and the top level rtl/cachalote.sv holds only wiring.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - unit
     - clock
     - function
   * - ``evt_fifo``
     - fe_clk, core_clk
     - asynchronous FIFO of 16 entries of 22 bits, Gray-coded pointers
   * - ``shadow_acc``
     - core_clk
     - band lookup, read-modify-write of the accumulating pair, in-flight
       bypass, dropped-event count
   * - ``frame_ctrl``
     - core_clk
     - window timer, pair swap, clear sweeps, export sequencing, stack
       counters, frame number, ``busy``
   * - ``corr_ctrl``
     - core_clk
     - pass sequencing, frozen-pair reads, band-select sum, broadcast
   * - ``mask_ring``
     - core_clk, gated
     - 1,024-bit mask ring with loads, reads and rewinds
   * - ``corr_lane`` (x LANES)
     - core_clk, gated
     - 29-bit signed accumulator and result register
   * - ``test_pipe``
     - core_clk
     - stack, mean, variance and excess flag of each timescale
   * - ``peak_find``
     - core_clk
     - 3x3 sums, local maxima, trigger list
   * - ``trg_out``
     - core_clk
     - record arbiter, export formatting, abort words, output register
   * - ``ahb_slave``
     - ahb_clk
     - AHB-Lite front end and the checks that need no core state
   * - ``reg_bridge``
     - ahb_clk, core_clk
     - toggle request and acknowledge, held access
   * - ``regfile``
     - core_clk
     - registers, counters, mask data port
   * - ``sram_if`` (x10)
     - core_clk
     - one macro with its capture flops and tied pins
   * - ``sram_512x64`` (x10)
     - core_clk
     - wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``sync_2ff``, ``rst_sync``, ``clk_gate``
     - any
     - synchronizer, reset synchronizer and clock gate wrappers

2 Memories
==========

2.1 Banks
---------

Each withdrawn 1024x64 instance becomes a pair of 512x64 banks split on the
lowest pixel bit. Bank k0 holds the even pixels and bank k1 the odd ones, at
address pixel >> 1, so a stream in pixel order alternates between the two
banks and each bank is free every other cycle. The mapping is given in this
table, with the instance names of the top level.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - withdrawn instance
     - banks (even, odd)
     - word
   * - shadowgram A
     - ``sg_a0``, ``sg_a1``
     - shadowgram word, section 2.3
   * - shadowgram B
     - ``sg_b0``, ``sg_b1``
     - shadowgram word, section 2.3
   * - sky state 4 ms
     - ``sky0_0``, ``sky0_1``
     - sky state word, section 2.4
   * - sky state 64 ms
     - ``sky1_0``, ``sky1_1``
     - sky state word, section 2.4
   * - sky state 1.024 s
     - ``sky2_0``, ``sky2_1``
     - sky state word, section 2.4

Each bank sits in an ``sram_if`` of the same name, and the macro inside is
``u_macro``. The pins are tied as follows: A_BM all ones, A_DLY 1, A_BIST_EN
and the other BIST inputs 0. A_MEN is the request's enable, A_WEN its write
enable, and A_REN is enable and not write.

2.2 Access and latency
----------------------

A request is a registered ``sram_req_t`` (enable, write, 9-bit address, 64-bit
data). A request presented in cycle n is clocked into the macro at the end of
cycle n. Read data is captured in the capture flop of ``sram_if`` at the end
of cycle n+1 and is valid in cycle n+2, where it holds until the next read of
that bank. A bank takes at most one access a cycle, and an assertion checks
this for each bank.

The accumulating pair is used by the events and, after an enable, by the
clear sweep. The accumulate loop keeps the latency of the earlier
architecture. An event leaves the FIFO in cycle 0, the read of its bank is
presented in cycle 1, the count is incremented in cycle 3 with the bypass and
the bank select, and the write is presented by cycle 5. A count is therefore
written back within six cycles of its event leaving the FIFO, and an RTL
assertion checks this on each event. An event leaves the FIFO only when its
bank has no write in the cycle of its read. A later event to the same pixel
takes the in-flight count from the bypass, and the bypass compares the pair
bit as well as the pixel, so an event just before a close never feeds one
just after it.

The frozen pair is read by the correlator, which alternates between its two
banks, and by the export, which uses the cycles that the correlator leaves
free in each bank. It is cleared in 512 cycles after the last pass. The sky
banks are read and written by the test pipe and read by the peak finder,
which arbitrate them between themselves.

After a core reset the macros hold unknown data. An enable clears all ten
banks before the first window opens (section 4.1).

2.3 Shadowgram word
-------------------

A shadowgram word holds the four band counts of one pixel. Each count is
unsigned and saturates at 65,535. The sticky flag ``shadow_sat`` is set by an
event whose band count is already 65,535, so that its increment is lost. A
count that only reaches 65,535 does not set it. The fields are listed in this
table.

======== ======== ========================
bits     field    code
======== ======== ========================
15:0     band 0   unsigned, saturating
31:16    band 1   unsigned, saturating
47:32    band 2   unsigned, saturating
63:48    band 3   unsigned, saturating
======== ======== ========================

2.4 Sky state word
------------------

The sky state word has the same layout for the three timescales, as this
table gives. After a clear all fields are 0.

======== ============ ==================================================
bits     field        code
======== ============ ==================================================
26:0     stack        signed, saturating at -2^26 and 2^26-1
46:27    mean         mean code, signed float in 1/16 counts
62:47    variance     variance code, unsigned float in counts^2
63       flag         excess flag
======== ============ ==================================================

The mean code has a sign, a 4-bit exponent and a 15-bit mantissa, as below.

======== ========== =====================================================
bits     field      meaning
======== ========== =====================================================
46       sign       1 for a negative value, never set for zero
45:42    e          exponent, 0 to 15
41:27    m          mantissa, 15 bits
======== ========== =====================================================

Its value is (-1)^sign x (m << e) in units of 1/16 count. An integer v in
1/16-count units is encoded as follows, and decode gives back the value above.

::

   a = |v|
   if a < 2^15:  e = 0,  m = a
   else:         e = bitlen(a) - 15,  m = a >> e       (truncated)
   if e > 15:    e = 15, m = 2^15 - 1, sky_sat is set
   sign = 1 only if v < 0

The variance code has a 5-bit exponent and an 11-bit mantissa, as below. The
VFLOOR registers hold the same code in their bits 15:0.

======== ========== =====================================================
bits     field      meaning
======== ========== =====================================================
62:58    e          exponent, 0 to 31
57:47    m          mantissa, 11 bits
======== ========== =====================================================

Its value is m << e counts^2. An unsigned integer v is encoded as follows.

::

   if v < 2^11:  e = 0,  m = v
   else:         e = bitlen(v) - 11,  m = v >> e       (truncated)
   if e > 31:    e = 31, m = 2047, sky_sat is set

2.5 Store ports
---------------

Each withdrawn 1024x64 instance is replaced by the two banks of section 2.1,
and each bank has one read port and one write port at its macro pins. The
latency of a port is counted in core cycles from the cause of an access to
the cycle in which the request is at the pins (A_MEN, A_WEN, A_ADDR,
A_DIN). The causes are the following, and the reference model gives the
cycle of each.

* An event leaves the FIFO, and its read and then its write reach the bank
  of its pair, as in the earlier architecture.
* A window closes, and each pass presents its reads one a cycle from its
  start (section 4.2). The figure of the correlator is that of read 0 of
  pass 0 after the close, as in the earlier architecture.
* With trg_ready high, the export reads pixel j within a bound of 2 j cycles
  after read 0 of pass 0, in the bank that the correlator leaves free.
* The last read of the last pass starts the clear of the frozen pair, one
  address a cycle. The cycle in which an enable takes effect starts the
  clear sweeps of every bank (section 4.1).
* A sky value leaves the correlator and its word is read from the bank of
  its timescale, and the test pipe writes the new word a fixed number of
  cycles after that read.
* The peak finder reads a word of row r only after the test pipe has
  written the last word of that row for the frame, and a marker clear
  writes a word without its flag a fixed number of cycles after reading it.
* Read data is in the capture flop a fixed number of cycles after the read.

The earlier architecture stated figures only for the accumulate loop and
the start of pass 0. The specified and measured cycle of every port, for
each withdrawn instance and its banks, are given in the Cachalote-IMT
integration notes, section 3. The latency testbench (``make latency``)
checks every access at every bank against the model's figures, and
``make latency-fault`` shows it failing on a bank wrapper with one more
register ahead of the macro. Its first run found the correlator's reads one
cycle late, because the frame sequence started pass 0 a cycle after the
specified one; the frame controller now starts it in time.

3 Arithmetic
============

The arithmetic below is bit exact, and the reference model computes the same
values. Intermediate values are wide enough never to wrap (the model uses 64
bits or more). Shifts written >>> are arithmetic, so they round towards minus
infinity.

3.1 Band lookup and accumulation
--------------------------------

An event carries the pixel in bits 9:0 and the channel c in bits 21:10. Its
band is the highest b in 0 to 3 with c >= EDGE[b]. If c < EDGE[b] for every
b, the event is dropped and counted in DROPPED and in the dropped count of the
window, both saturating at 2^32-1. Otherwise the count of that band for that
pixel is incremented in the accumulating shadowgram.

An event is counted only if it leaves the FIFO while a window is open. It
belongs to the window that is open in the cycle it leaves the FIFO, and the
close cycle still belongs to the closing window. An event that leaves the FIFO
while no window is open is discarded and not counted.

3.2 Correlation
---------------

For pixel j, D(j) is the sum of the bands b of pixel j with BANDSEL[b] = 1,
an 18-bit unsigned value. Mask bit i is bit (i mod 32) of mask word (i div
32). For each sky pixel s in 0 to 1023:

::

   sky(s) = sum over j = 0..1023 of  D(j) * (mask[(j + s) mod 1024] ? +1 : -1)

sky(s) is computed exactly in 29 bits signed. The value passed to the test
pipe is x = sat27(sky(s)), saturated to 27 bits signed, which sets
``sky_sat`` when it saturates.

In pass p, lane l produces sky pixel s = p x LANES + l. The shadowgram read
address of the pass starts at pixel (-p x LANES) mod 1024 and steps by one
pixel a cycle. The ring rotates one place a cycle, so that lane l, which taps
ring position l, sees mask bit (k + l) mod 1024 in cycle k of the pass, and
the ring is back at its start after each pass. Lanes with s of 1,024 or more
stay idle in the last pass.

3.3 Test pipe
-------------

For each sky pixel s and each timescale t in 0 to 2, the test pipe reads the
stored word W, takes the frame's flags first[t] and closing[t] from section
3.4, and writes a new word. B16 is the decoded mean in 1/16 counts (signed)
and V the decoded variance. M2[t] and VFLOOR[t] are registers.

::

   if first[t]:
       X16   = W.stack << 4
       d16   = X16 - B16
       B16n  = B16 + (d16 >>> 4)
       dc    = d16 >>> 4
       sq    = dc * dc
       Vn    = V + ((sq - V) >>> 4)             (never below 0)
       mean' = encode(B16n)
       var'  = encode(Vn)
       stack' = x
   else:
       mean', var' unchanged
       stack' = sat27(W.stack + x)

   if closing[t]:
       Bt16  = decode(mean')
       Vt    = decode(var')
       e16   = (stack' << 4) - Bt16
       ec    = e16 >>> 4
       sq2   = ec * ec
       Vsel  = max(Vt, decode(VFLOOR[t]))
       flag' = (e16 > 0) and ((sq2 << 4) > M2[t] * Vsel)
   else:
       flag' = 0

   write {flag', var', mean', stack'}

M2[t] is m^2 in units of 1/16, so the test is (S - B)^2 > m^2 x max(V,
VFLOOR) for a closed stack S above its mean B. A saturation in sat27 or in either encode sets ``sky_sat``. On a
first frame the mean and variance are updated from the stack that closed in
the previous frame, which the closing frame left in memory. On the first
frame after an enable this updates them from the cleared stack, so they stay
0.

3.4 Stack counters
------------------

The frame index n counts the frames since the enable, from 0. F1 is
STACK[7:0] and F2 is STACK[15:8], each 1 to 255. The flags of frame n are
given in this table.

========= ============================ ==================================
timescale first[t]                     closing[t]
========= ============================ ==================================
0         1                            1
1         n mod F1 = 0                 n mod F1 = F1 - 1
2         n mod (F1 x F2) = 0          n mod (F1 x F2) = F1 x F2 - 1
========= ============================ ==================================

With the reset values F1 = F2 = 16 and a 4 ms window, the timescales are
4 ms, 64 ms and 1.024 s.

3.5 Peak finder
---------------

For each timescale t with closing[t], the peak finder works over the interior
pixels (r, c) with r and c in 1 to 30, where s = 32 r + c. Using the words
just written for this frame:

::

   S9(r,c) = sum of stack' over the 3x3 block centred on (r,c)
   E(r,c)  = (S9 << 4) - 9 * B16(r,c)      (B16 from the centre's mean')

(r, c) is a trigger if all of these hold:

* flag'(r, c) = 1,
* E(r, c) > THRESH[t], compared as signed values at full width,
* E(r, c) > E(r', c') for each interior neighbour (r', c'). Neighbours are
  the eight pixels around (r, c), and those outside the interior take no
  part. A neighbour with an equal E removes both pixels, so a plateau of
  equal values gives no trigger.

Triggers are reported per timescale in raster order. Only the first 160 of a
timescale are reported, and the rest are counted. The peak finder works on
row r only after the test pipe has written rows up to r + 2 for this frame,
and it takes columns c and c + 1 in turn so that its reads alternate between
the two banks.

3.6 Ranges
----------

The window is at most 2^19 core cycles, and the event port takes at most one
event per fe_clk cycle, so one window holds at most 524,288 x 40 / 115 =
182,361 events. Each event counts in one band, so the magnitude of sky(s)
is at most 182,361 < 2^18 and fits 19 bits signed, and a stack stays below
2^26 for up to 2^26 / 182,361 = 368 windows. The reset values make the
1.024 s stack 256 windows long, within that bound. A longer stack, which
STACK allows up to 255 x 255 windows, can saturate and then sets
``sky_sat``. The lanes keep 29 bits because the largest sum that the word
format allows is 1,024 x 4 x 65,535 = 268,431,360 < 2^28.

4 Frame schedule
================

All cycles in this section are core_clk cycles.

4.1 Enable and windows
----------------------

Setting CTRL.enable is accepted only while ``busy`` is 0 and no memory test
runs (section 14.7). In the cycle it
takes effect, ``busy`` rises, the stack counters, the frame number, DROPPED,
OVERRUN and the sticky flags are reset, and three jobs start together: the
clear sweep of the four shadowgram banks (512 cycles), the clear sweep of the
six sky banks (512 cycles), and the rewind of the mask ring to word 0. The
ring moves a whole word in one cycle, so the rewind takes (32 - MASKPTR) mod
32 cycles, at most 31, and ends inside the sweeps. The first window opens in
the cycle after the sweeps end, for every MASKPTR.

Window n is open for WINDOW cycles. Its last cycle is the close cycle C(n).
At the close the pair swaps, and window n+1 opens in cycle C(n) + 1.

4.2 Frames
----------

Frame n starts at close n. Its passes run back to back from cycle C(n) + 6,
by which time all events that left the FIFO up to the close have been
written. The number
of passes is P = ceil(1024 / LANES), and pass p runs from C(n) + 6 + 1,024 p
for 1,024 cycles. The values of a pass go to the test pipe during the next
pass, at most one every 4 cycles, which takes at most 48 x 4 = 192 cycles of
the 1,024. The values of the last pass follow it. The frozen pair is cleared
in the 512 cycles after the last pass, whatever the export has reached.

When the export is armed at the close, the frozen shadowgram is sent ahead of
the frame's trigger records. It reads one pixel every two cycles from the
bank that the correlator leaves free, and so sends one word a cycle. With
trg_ready high it ends about 2,050 cycles after the passes start, far inside
the correlation, and it adds nothing to the latency of section 4.4.

4.3 Disable and busy
--------------------

Clearing CTRL.enable stops accumulation from the next cycle. The open window
is discarded and does not close, so FRAME does not advance. A frame already
started runs to its frame record, with its export and its clear. ``busy``
falls when no frame is in progress, no clear sweep is running and the mask
ring is back at word 0. With trg_ready held low a started frame never ends,
so ``busy`` stays at 1.

4.4 Latency budget
------------------

The time from a window close to the last word of the frame's frame record
must be under 48,000 core cycles with trg_ready held high. This is the
specification's limit, and the bench measures it as
bench_report_latency_cycles. The budget is the sum of these parts.

* The drain of 6 cycles before pass 0.
* The correlation, P x 1,024 cycles. This equals 1,048,576 / LANES when LANES
  divides 1,024, and is rounded up to whole passes otherwise.
* The tail of 800 cycles, for the test pipe to take the values of the last
  pass (at most 48 x 4 = 192 cycles) and for the peak finder to finish the
  last rows of the three timescales.
* The records, 2,000 cycles. At most 3 x 160 trigger records of 4 words and
  one frame record of 4 words make 1,924 words, sent one a cycle.

The table below gives the budget over the accepted range of LANES. The last
column is the end of the frozen pair's clear, which must come before the
earliest next close at 65,536 cycles.

====== ====== ====== =========== ====== ======= ======== ======== ===========
LANES  drain  passes correlation tail   records total    margin   clear ends
====== ====== ====== =========== ====== ======= ======== ======== ===========
24     6      43     44,032      800    2,000   46,838   1,162    44,550
32     6      32     32,768      800    2,000   35,574   12,426   33,286
48     6      22     22,528      800    2,000   25,334   22,666   23,046
====== ====== ====== =========== ====== ======= ======== ======== ===========

A frame can overrun only while trg_ready is held low, because with trg_ready
high a frame ends long before the shortest window closes.

4.5 Event rate
--------------

The event port must accept one event every fe_clk cycle, sustained. The bench
measures this as bench_fe_cycles_per_event. A bank takes one event every two
cycles (a read and a write), which is 57.5 million events a second, so 40
million a second use at most 70% of one bank even when all events fall in
the same bank.

The FIFO depth is set by the round trip of its pointers. A slot written at
an fe_clk edge is seen by the core after at most 5 core cycles (4
synchronizer stages and one sample lost at the edge). The event leaves the
FIFO one cycle later if its bank is free, and the front end sees the freed
slot after at most 5 fe_clk cycles more. At the nominal clocks this is 25 + 6
x 8.695 + 5 x 25 = 202 ns, or about 8 fe_clk cycles. Eight entries would
leave no room for bank stalls or for the register that drives evt_ready, so
the FIFO holds 16 entries.

4.6 Record timing
-----------------

The cycle in which the first word of a record is offered at the port
follows from the close cycle C(n) of its frame, the flags and triggers of
the frame, and trg_ready in each cycle since. The reference model gives that
cycle exactly. It steps the back end cycle by cycle from the close, without
its arithmetic: the frame sequence of section 4.2, one sky value every 4
cycles after each pass, the three test pipe slots of each value, the jobs,
marker clears, replay and recomputes of the peak finder with their bank
priorities (test pipe, marker write, replay, marker read, find), and the
record formatter with its port and skid registers. The flags and triggers
that steer it come from the arithmetic of section 3.

The close is not visible at the port. The testbench therefore takes C(0) of
each enable from the first record of that enable, whose cycle does not
depend on trg_ready, and checks that C(0) lies between the earliest and the
latest close that the enable write allows. Every later record of the enable
must be offered in exactly the cycle that the model gives, C(n) = C(0) + n x
WINDOW being the close of its frame, whatever trg_ready does. With trg_ready
high this timing also sets the latency of section 4.4.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The three clocks are asynchronous to one another. Their frequencies are given
in this table.

============ ============ ============= ============= ==========================
clock        func         shift         capture       domain
============ ============ ============= ============= ==========================
core_clk     115 MHz      25 MHz        25 MHz        core
fe_clk       40 MHz       25 MHz        25 MHz        front end of ``evt_fifo``
ahb_clk      50 MHz       25 MHz        25 MHz        ``ahb_slave``, bridge side
============ ============ ============= ============= ==========================

Each clock may run slower than its func frequency. The event rate of section
4.5 and the wait-state bound of section 3.1 of the interface document hold at
the func frequencies.

The correlator lanes and the mask ring are clocked through ``clk_gate``,
which instantiates sg13g2_slgcp_1 with its test enable driven by scan_en. The
gate is enabled only during passes and during mask loads, reads and rewinds.
At a 4 ms window and 24 lanes this is 44,032 / 460,000 = 9.6% of the time.
Every other register group that earns a gate is gated too (section 11).

5.2 Crossings
-------------

Data crosses between domains in two places. Events cross in ``evt_fifo`` by
Gray-coded pointers, and register accesses cross in ``reg_bridge`` by a
toggle request and acknowledge, with the access data held stable in the
sending domain until it is acknowledged.

The state of each reset is passed to each other domain through a 2-flop
synchronizer. The pointer and toggle synchronizers that a reset guards have
two stages more, four in all, so the far domain always sees a reset before
any pointer or toggle change that the reset causes. On seeing the far reset a
domain clears its own side of the crossing synchronously, and it shows empty
or idle until both domains are out of reset. The held access data and the
FIFO words are never reset.

5.3 Resets
----------

Each reset asserts asynchronously and is released through ``rst_sync`` in its
own domain. The fabric reset ahb_rst_n is taken to be released synchronously
to ahb_clk by the fabric, so ``ahb_slave`` uses it directly, and its release
is timed as recovery and removal. In test_mode the raw reset pins bypass the
synchronizers. What a reset of one domain alone does is given in this table.
The behaviour at the ports, with its cycle bounds, is in the Cachalote-IMT
interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - cleared
     - kept
   * - core_rst_n
     - Every core flop, so CTRL is 0 and the block is disabled, the
       configuration returns to its reset values, the counters and MASKPTR
       are 0, and any frame in progress is lost. The front end and the AHB
       side clear their half of the crossings once they see it. The FIFO
       content is discarded.
     - The macros, whose data becomes unknown, and the mask ring, whose
       content and position become unknown. The fe and fabric domains go on.
   * - fe_rst_n
     - The front end of ``evt_fifo``. The core clears its read side once it
       sees the reset, and events not yet taken are discarded without being
       counted.
     - Everything in the core. Windows and frames go on and simply receive
       no events.
   * - ahb_rst_n
     - ``ahb_slave`` and the fabric side of ``reg_bridge``. The core clears
       its side once it sees the reset. An access that the core had accepted
       by then takes effect whole, and one it had not accepted has no effect.
     - The registers, the configuration and the running frames.

5.4 Minimum reset lengths
-------------------------

A reset must last long enough for each domain that it reaches to see it
and clear its side of the crossings. A domain that sees a far reset needs 4
of its own cycles: two synchronizer stages, one cycle for a first sample lost
at the edge, and one to clear its side. The core needs 8 cycles for an fe
or fabric reset, 4 to see it and clear, and 4 more for its 4-stage pointer
or toggle synchronizer to hold only values launched after the far side was
reset. The core's flops clear at once on core_rst_n, and the same
8-cycle term is kept there so that one core term holds for the three resets.

The terms partly overlap in time. They are added, so that the length holds
for any phase of the clocks. The table gives the minimum lengths, and the
time at the functional clocks. When a clock runs slower, its term grows with
its period.

=========== ===================================== ==================
reset       minimum length                        at func clocks
=========== ===================================== ==================
core_rst_n  8 core_clk + 4 fe_clk + 4 ahb_clk     249.6 ns
fe_rst_n    4 fe_clk + 8 core_clk                 169.6 ns
ahb_rst_n   4 ahb_clk + 8 core_clk                149.6 ns
=========== ===================================== ==================

5.5 Modes
---------

The block has three modes, each timed at every corner with its own case
analysis.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - mode
     - scan_en, test_mode
     - resets
     - clocks
   * - func
     - 0, 0 (case analysis)
     - free, released through ``rst_sync``
     - 115, 50 and 40 MHz, asynchronous to one another
   * - shift
     - 1, 1 (case analysis)
     - held inactive (case analysis)
     - all three at 25 MHz, pulsed together in phase
   * - capture
     - free (timed as an input), 1 (case analysis)
     - held inactive (case analysis)
     - 25 MHz; one domain's clock pulses once, the other two stay low

All flops are scan flops, and the clock gates are transparent while scan_en
is 1. In capture each gate follows its functional enable, so a register
behind a closed gate keeps the value that the shift loaded.

There are eight scan chains, each within one clock domain, so no chain needs
a lockup latch. Chain k runs from scan_in[k] to scan_out[k]. Chains 0 to 5
are in the core domain, chain 6 in the front-end domain and chain 7 in the
fabric domain. No chain ends on any stage of a synchronizer, on a register
without a reset or on a bank's capture flop. The RTL ties scan_out to 0, and
the flow stitches the chains (section 5.6). Each scan_out then leaves
through an AND gate with test_mode, so that it reads 0 in func mode and never
shows a register that holds a bank's unknown contents.

5.6 Scan chains and their order
-------------------------------

The chains are stitched twice. The placement stage stitches them by place,
so that placement, its repair and the placed netlist's checks see whole
chains. The clock tree stage stitches them again in clock order once the
tree is built and its groups are balanced, and before the timing repair
behind the tree. Only the scan data pins change: no register moves, and the
tree is not touched. The order is found by query on the database, from the
registers' clock pins, the clock gates and the tree's leaf buffers, with no
name or place typed in.

- **Clock groups.** A register belongs to the group of the balancing of
  section 11.4 whose tree reaches its clock pin: the tree behind one clock
  gate, the ungated tree of one tap, or the ungated tree of the fe_clk or
  ahb_clk pin. Its leaf is the clock buffer that drives its clock pin.
- **Chains of a domain.** The domain's groups are taken in the order of
  their centre from west to east, each group's registers together, and the
  list is cut into as many chains as the domain has, of equal length to one
  register. A group that a cut meets is split between two neighbouring
  chains. Each chain thus holds the groups of one strip of the block.
- **Order of the groups in a chain.** A chain visits its groups from the
  latest mean clock arrival to the earliest, at the slow corner after the
  balancing. A link between two groups then runs from a later clock to an
  earlier one by the groups' means. The two registers of the link may still
  be clocked the other way round by the spread inside each group, and the
  fast corner, where hold binds, may order two close groups differently, so
  the hold repair still times every link. The stage's report lists, for
  each chain, the links whose capturing register is clocked later than the
  launching one, and the latest such step.
- **Order inside a group.** The group's leaves are visited one after the
  other, each from the leaf nearest the last register placed in the chain,
  and the registers of a leaf from the one nearest that register. Links
  inside a leaf share its clock net; links between the leaves of one group
  differ by the leaf skew of one tree, which the tree builder keeps small.
  Of the 1,181 scan links that the ECO stage of run r15 mended, one joined
  two registers behind the same gate.
- **Chain ends.** Unused spare flops (every input tied low) are on no chain.
  No chain ends on a synchronizer stage, on a register without a reset or on
  a bank's capture flop: the last register that may end it is moved to the
  end. A chain that holds no such register (a strip of correlator lanes,
  whose registers have no reset) takes the nearest one from another chain of
  its domain in exchange for its own last register, so the lengths stay
  equal.
- **Old links.** A buffer that the placement stage's repair put on a link
  that no longer exists is removed, and the repair after the second
  stitching buffers the new links that break a slew or capacitance limit.

Where a link must cross between groups whose order is the other way round
(at a split group, at the moved last register, or where a register's own
arrival differs from its group's mean) the hold repair behind the tree and
the ECO stage mend it with delay cells. A lockup latch serves a link between
two clocks that the tester pulses apart; here every link stays within one
domain, whose groups share one edge and differ only by skew of a few hundred
picoseconds, so the order serves and no latch is added. A latch would add a
cell and a half-cycle path to each of some 150 group crossings.

The order survives what follows. The tree is built before the order is
found, and neither the timing repair nor the ECO stage changes which leaf
or gate clocks a register: they add buffers and delay cells on data nets,
the scan links among them, and resize cells. Legalization moves cells by a
few micrometres. The placement stage's order is kept in the placed
netlist's report (scan_chains.txt), and the clock order in the report of
the clock tree stage (scan_order.txt), which the checks of the routed
netlist read. ``make handoff`` writes the order of every chain from scan_in
to scan_out for the chip's test program.

The equivalence proofs follow the two stitchings: the placed netlist equals
the RTL with scan_en held at 0 and scan_out left out; the netlist of the
clock tree stage right after the second stitching (scan_order.odb) equals
the placed one under the same holds; and the routed netlist after the ECO
stage and fill (final.v) equals that one with no input held, so its chains
are those that the second stitching made. The spare flops, which the
placed netlist lacks, drive nothing and are left out of the proofs as
unobservable. With scan_en free the first two differ, as they must
(``make equiv-order-fault``).

5.7 Capture
-----------

One capture cycle pulses the clock of one domain. The tester tests the
core, front-end and fabric domains in turn, each with its own patterns, and
holds the other two clocks low through the capture. Every clock is a
return-to-zero pulse, low when idle, in shift as in capture, so each clock
gate's latch is open while scan_en and the enables change. Times below
count from the clock edge as the registers see it, at their mean clock
arrival, as every port budget of section 9 does; the integration notes
give that arrival against the clock pin.

The procedure of one pattern:

1. test_mode is 1 and every reset pin 1 throughout. The functional inputs
   (``evt_*``, ``h*``, ``trg_ready``) take the pattern's values during the
   load, at least one shift period before the capture edge, and keep them
   until after it. They matter only at the capture edge.
2. Load: with scan_en at 1, the three clocks pulse together in phase at
   25 MHz until the longest chain is full.
3. scan_en falls 0 to 10 ns after the last shift edge.
4. Capture: one pulse of the domain's clock, one shift period (40 ns) after
   the last shift edge. scan_en is thus settled at the port for 30 ns before
   the capture edge, and the capture mode's timing shows the worst slack of
   its fall at every scan enable pin and at every clock gate's test enable.
5. scan_en rises again 0 to 10 ns after the capture edge. The unload
   shifts as the load does; the next pattern's load is shifted in at the
   same time.

The timing of the capture mode:

- Clocks: each at 40 ns, with the shift mode's uncertainty, timed in phase
  as in shift, so a path between two domains has its setup and hold checked
  as a synchronous path. Only one clock pulses in a capture, for which that
  is the safe side: a crossing's launch register has then been still since
  the last shift edge, and a synchronizer's first stage captures a known
  value. Bounding the crossings as in func instead left the scan_en paths
  that one clock launches into another domain under a bound that ignores
  clock latency, which no timing view of the block can carry (the
  read-back check of a trial found the capture model 2.3 ns optimistic).
- Ports: scan_en changes 0 to 10 ns after the mean clock arrival of each
  domain (input delays of 0 and 10 ns against each clock); scan_in and
  scan_out keep the budgets of shift (10 ns each side), and the functional
  interfaces those of func (table in section 9).
- Banks: the tree clocks the banks with the core domain. While the chains
  shift, the banks' enables follow the shifting registers, so the banks read
  and write at random; their read data at the capture edge is that of the
  last read, unknown to the tester. A capture flop takes it only where its
  gate is open, which the loaded read flag decides. Those bits are masked.
  From release 1.5 the memory test's multiplexer select also comes from a
  shifting register, which changes nothing of this (section 14.8).
- What only capture times: the fall and rise of scan_en at every scan enable
  pin and, as a clock gating check, at every gate's test enable; every
  functional path with test_mode at 1 and scan_en at 0 (the reset bypass
  held inactive, the scan outputs' AND gates open); the scan outputs after
  the capture edge. Func holds scan_en at 0 and shift at 1, so neither times
  a change of scan_en.

The capture test (``make scan-capture``) follows this procedure on the
routed netlist at gate level, with at least 16 patterns for each domain:
random chain contents and random held inputs. Its reference is the
synthesized netlist before scan, which equivalence ties to the RTL,
evaluated by the project's own three-valued evaluator from the cell
functions of the kit's Liberty: the loaded state and the held inputs give
each register's next state in the pulsed domain, through its clock gate's
enable; the other domains keep their state. The banks' read data is unknown
(X) to the reference, and a bit whose reference value is X is masked; the
report counts masked bits by kind and cause. Every other bit is compared,
and the test fails on any mismatch and on an unknown value at an unmasked
bit. ``make scan-capture-fault`` ties one clock gate's test enable high in a
copy of the routed netlist, so that its registers capture where the
functional enable has the gate closed, and the test must fail on it.

6 Floorplan
===========

6.1 Outline
-----------

The core is a 3:2 rectangle, wider than tall, at 53% starting utilization of
macros and cells. The macros take 10 x 784.48 x 191.34 um = 1.501 mm2. The
cells were first estimated at 0.60 mm2, which gave a core of (1.501 + 0.60) /
0.53 = 3.964 mm2, or 2,440 x 1,625 um. The floorplan script derives the core
from the cell area that synthesis measures, by the same rule. At RTL freeze
the synthesis of the frozen RTL measured 0.744 mm2 of cells (43,502 cells,
run r09 in runs/), which gives the outline below.

::

   core area = (1.501 + 0.744) / 0.53            = 4.236 mm2
   core      = 2,531.04 x 1,678.32 um = 4.248 mm2  (rounded to the row and track grid)
   die       = 2,551.50 x 1,701.00 um = 4.340 mm2  (10.08 um and 11.34 um margins)

The rounding leaves the utilization at the floorplan at 52.92%. The die
margin holds the pins and does not count towards the utilization. This
outline is fixed from RTL freeze on, and it can join the locked limits.

6.2 Macros
----------

The macros stand in two columns of five, along the west and east core edges,
with the logic in a spine between them. A macro's signal pins lie on one of
its long edges, which faces south in orientation R0 and north in MX. Each pin
edge faces a channel that opens into the spine, and the 64 capture flops of
its ``sram_if`` are fixed in the two rows of that channel next to the halo,
each under its A_DOUT pin. Each macro keeps a
halo of 20 um.

Each column divides the core height into five slots of equal pitch, rounded
down to the row height. A west macro (R0) sits at the top of its slot with
its channel below it, and an east macro (MX) at the bottom of its slot with
its channel above it, so each pin edge faces its own channel. With the core
of section 6.1 this gives the following sizes.

::

   slot    = 1,678.32 / 5 = 335.66, rounded to the 3.78 um row   = 332.64 um
   channel = 332.64 - 191.34, rounded to the row                  = 139.86 um
   spine   = 2,531.04 - 2 x 784.48 - 2 x 20 (halos)               = 922.08 um

Between two macros a channel keeps about 100 um for cells after both halos.
Spare cell groups stand in every channel and across the spine (section 12).
The macro positions are given in this table as the lower left corner of each
macro in die coordinates, as the floorplan script of run r09 placed them.

========== ====== ====== =========== ============ ==========
macro      column orient x (um)      y (um)       pins face
========== ====== ====== =========== ============ ==========
``sg_a0``  west   R0     10.08       1,481.76     south
``sg_a1``  west   R0     10.08       1,149.12     south
``sg_b0``  west   R0     10.08       816.48       south
``sg_b1``  west   R0     10.08       483.84       south
``sky2_0`` west   R0     10.08       151.20       south
``sky0_0`` east   MX     1,756.32    1,341.90     north
``sky0_1`` east   MX     1,756.32    1,009.26     north
``sky1_0`` east   MX     1,756.32    676.62       north
``sky1_1`` east   MX     1,756.32    343.98       north
``sky2_1`` east   MX     1,756.32    11.34        north
========== ====== ====== =========== ============ ==========

Across the spine the flow runs from west to east. The event FIFO and
``shadow_acc`` sit beside the shadowgram channels, ``corr_ctrl``, the lanes
and ``mask_ring`` in the western spine, and ``test_pipe``, ``peak_find`` and
``trg_out`` in the eastern spine beside the sky channels. The memory test's controller sits in the spine and
its column registers at the mouths of the ``sg_b0`` and ``sky1_0`` channels
(section 14.9). The floorplan script
finds the macros and pins by query and derives the coordinates from the
macro size, the halo and the outline.

6.3 Pins
--------

The pins are placed by interface, as this table gives.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - pins
     - edge and place
   * - ``evt_*``, fe_clk, fe_rst_n
     - west edge, at the mouth of the channel between ``sg_a1`` and ``sg_b0``
   * - ``h*``, ahb_clk, ahb_rst_n
     - north edge, over the spine
   * - core_clk
     - north edge at the northeast corner, over the east column's top channel
   * - core_rst_n
     - north edge, beside core_clk
   * - ``trg_*``
     - east edge, at the mouth of the channel between ``sky0_1`` and
       ``sky1_0``
   * - scan_en, test_mode, scan_in, scan_out
     - south edge, under the spine

A soft placement blockage covers each channel and a 40 um strip of the spine
in front of its mouth. Without it the placer filled the channels with test
pipe and peak finder logic, whose nets could leave only through the mouths,
and global routing overflowed there (run r03 in runs/). Tie cells, buffers
and hold cells are still legalized in the channels beside the pins.

7 Clock tree
============

The core clock enters at the northeast corner because the chip's clock
buffer is there, and the neighbouring blocks balance to the same insertion
delay. A trunk of two sg13g2_buf_16 stages, on Metal4 and Metal5 at double
width and spacing, runs about 2,085 um from the pin through the top east
channel to a hub at the centre of the spine (1,275.4, 850.5 um in run r09). From the hub
an H-tree of sg13g2_buf_16 stages on the same layers and rule runs west and
east along the spine's middle to an arm buffer at each edge of the spine,
and from each arm along the edge to a tap at the mouth of each channel of
its column, at the channel's middle height. The flow finds the edges and
channels from the macro placement. Each register is clocked from its
nearest tap, so a tap serves its channel and the part of the spine in front
of it. The tree builder works below the ten taps and behind each clock
gate, in clusters of at most 8 sinks for the kit's fanout limit. Each clock
gate stands at the centre of its registers and is fed from its nearest tap
(section 11.4). A tree that ends early against the latest one
gets buffers ahead of its tap or gate, each sized to bring it nearest the
latest tree. The bank clock pins are taken off the net before the tree is
built, since the builder clocked them about 1 ns ahead of the registers.
Each is then driven by a buffer of its own beside the pin, fed from the tap
of its bank's channel, and balanced as a group of its own (section 11.4).

Insertion delay must be at most 3.0 ns at the slow corner, and skew within
0.6 ns over every core_clk sink, macro clock pins included. Both are measured
by the project's clock script, because the sign-off command's figures leave
out the macro clock pins. The macro clock pins are balanced to
arrive 0.3 ns ahead of the latest register group, for the read path of the
fast grade (section 13.3). The fe_clk and ahb_clk trees are
small and stay near the west and north edges.

8 Power grid and routing layers
===============================

The grid uses Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps. The block's VDD and VSS pins are on TopMetal1.
The macros' supply pins are vertical Metal4 stripes, and over each macro the
Metal5 straps cross and connect to them. Most VDD! stripes cover only the
38.8 um next to the pin edge, and the VDDARRAY! stripes cover the height from
45.5 um on, so the strap pitch must put at least one VDD strap over each of
the two bands. VDD! and VDDARRAY! both connect to VDD.

Static IR drop must stay within 3% of the supply on each rail. Signals are
routed on Metal1 to Metal5, TopMetal1 carries only the grid, and TopMetal2 is
left to the chip.

9 Timing plan
=============

Timing is checked in each mode of section 5.5 at the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V), with extracted parasitics and 5% OCV derate. The slow
corner sets the core clock target of each speed grade (section 13): 115 MHz
(8.695 ns) for the base grade and 130 MHz (7.692 ns) for the fast grade, which
the layout is closed at. Hold must also be met at the fast corner. Clock
uncertainty is 0.261 ns for setup at both grades (3% of 8.695 ns) and 50 ps
for hold. The port
budgets below apply in func mode, as maximum delays outside the block, with
a minimum of 0 ns for hold. Each port is driven by sg13g2_buf_2 and loaded with 20 fF.

============== ========= ========== ====== =========== ============
interface      ports     clock      edge   input delay output delay
============== ========= ========== ====== =========== ============
event stream   ``evt_*`` fe_clk     west   11.0 ns     10.0 ns
AHB-Lite       ``h*``    ahb_clk    north  10.0 ns     9.0 ns
trigger stream ``trg_*`` core_clk   east   3.9 ns      4.3 ns
============== ========= ========== ====== =========== ============

Every output of these interfaces comes straight from a flop. trg_ready, whose
budget is the shortest, goes only to the output stage of ``trg_out``.

The scan ports are timed in shift and capture against the clock of their
chain, and scan_en in capture against each clock, as this table gives. The
functional interfaces keep the budgets above in both test modes. test_mode
and the reset pins are held by case analysis in shift and capture.

=========== =============== ================ ============== ==============
port        modes           clock            input delay    output delay
=========== =============== ================ ============== ==============
scan_in[k]  shift, capture  chain k's clock  0 to 10.0 ns   .
scan_out[k] shift, capture  chain k's clock  .              0 to 10.0 ns
scan_en     capture         each clock       0 to 10.0 ns   .
=========== =============== ================ ============== ==============

The read path of the macros binds. The kit's slow Liberty gives about 6.45 ns
from A_CLK to A_DOUT, 6.77 ns with the 5% late derate. With the setup
uncertainty, 8.695 - 0.261 - 6.77 = 1.66 ns remain at 115 MHz for the wire,
the setup of the capture flop and the skew between the macro and that flop,
and 7.692 - 0.261 - 6.77 = 0.66 ns at 130 MHz. The capture flop's setup
through its scan mux is about 0.33 ns, and the derates on the two clock
paths take about 0.23 ns, so the fast grade needs the bank's clock ahead of
its capture flops (section 13.3). A_DOUT therefore goes straight into a
flop in the channel under its pin, with no logic between. The memory test
compares that flop's output one cycle later and adds only a multiplexer to
the bank inputs (section 14.9). The hold times of
the macro inputs in the kit's Liberty exceed the clock-to-output of a flop,
so the data, address and enable inputs of the ten macros get hold delay
cells. Hold is repaired last on the extracted wires, with their capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales
it, and a margin of 0.1 ns. Every other path is registered for about 20 gate levels, so that
placed timing at the slow corner, with scan flops, clock gates, derate and
uncertainty, is within 5% of the period before the first full pass.

Paths between the clock domains run only through the synchronizers of
section 5.2. They are constrained by a maximum delay of one period of the
faster clock (the core clock of the grade), data path only, instead of being cut, so that a Gray pointer
changes one bit at a time at its receiver and the held access data settle
before the toggle arrives.

10 Size parameter LANES
=======================

LANES sets the size of the block and the length of a frame. It is planned at
32 and accepted from 24 to 48, over which the latency budget of section 4.4
holds. The first synthesis sets it to come nearest the planned 31,000 cells,
and the design is neither padded nor cut to reach a size.

The first synthesis counted 44,456 cells at 32 lanes and 43,034 at 24, so no
lane count within the accepted range comes near 31,000. LANES is therefore
24, and the planned size is corrected to about 42,500 cells (42,493 at the
synthesis recorded as run r02 in runs/), with 0.730 mm2 of cells. The RTL
changes up to RTL freeze (a 16-entry event FIFO among them) brought the count
to 43,502 cells and 0.744 mm2 (run r09), and the reset synchronizer's bypass
in one kit cell after freeze to 43,401 (43,391 without the banks, run r10),
with the outline of the freeze kept. The clock gating of section 11, which
removed the hold muxes of the gated registers, brought it to 39,984
(39,974 without the banks, run r13). The units
that exceed their first estimates are the peak finder (13,379 cells against
3,000), which replays the rows that hold triggers so that records leave in
raster order without a record store, and the test pipe (7,848 against 5,000),
whose variance update and excess test need wide products. The locked limits
set the planned 31,000 cells, and sign-off's size check allows 1.5 times
that: a ceiling of 46,500 synthesized cells.

11 Clock gating
===============

11.1 Reason and targets
-----------------------

In the workload run of release 1.0 (run r10) the block drew 54.9 mW at the
typical corner. The 8,672 scan flops drew 34.6 mW of it and the 1,505 clock
tree buffers 12.9 mW. Only the mask ring and the correlator's accumulator
and result registers stood behind clock gates. Of the other registers, most
hold their value for long stretches, and 6,982 of all registers changed their
output in fewer than 5% of the core cycles. Each such register still takes
every clock edge and recirculates its value through an enable mux, at about
3.7 uW each, for 26.2 mW in all.

The workload run closes its windows about every 75,000 cycles rather than
every 460,000, so the passes take about 59% of its cycles, and the gates
of release 1.0 were open that long. The duties below are those of the
workload run, which is the run that sign-off's power check reads.

Release 1.1 therefore gates the idle register groups. Function, latencies,
the outline and every other target of this specification stay as they are.
The targets of the change are a workload power of at most 38 mW at the
typical corner and at least 75% of the block's registers behind a clock
gate.

11.2 Rules
----------

Every gate is a ``clk_gate`` wrapper around the kit's sg13g2_slgcp_1, a
latch-based gate whose latch is open while the clock is low, so an enable
must be settled by the gate's rising clock edge. The rules below hold for
every group.

- A group is gated on an enable that is true in every cycle in which any of
  its registers would load a value other than the one it holds. The enable
  may be wider than that, never narrower. The hold mux of each register that
  its gate now holds is removed.
- A data register that today loads in every cycle, but is read only under a
  valid bit, may be gated by that valid bit. It then keeps its old value
  while the valid bit is low. Each such group is named in section 11.3 with
  the readers that were checked.
- An enable comes from reset flops through a short decode, never from bank
  read data, adders or wide comparisons, and never from a register without
  reset, so every gate is defined from the first clock edge after a reset.
  Six enables also take a port: the FIFO entries take ``evt_valid``, the
  AHB address and read gates take ``hsel``, ``htrans`` and ``hready``, and
  the trigger port and skid gates take ``trg_ready``. Each of them is ANDed
  with a flop that a reset clears, and each is timed with its port budget
  (section 11.5).
  Where the exact load condition is late, the gate takes an earlier, wider
  enable (such as the stage's valid bit) and the late part stays a mux.
- The smallest group that earns a gate is 8 registers. A closed
  sg13g2_slgcp_1 draws about 1.9 uW in the workload run of r10, about half
  the clock power of one scan flop, and each gate adds a small tree below it.
  A register file or FIFO gets one gate per entry.
- Synchronizers, reset synchronizers, Gray pointers and toggles that a
  synchronizer samples get no gate. Nor do counters and state registers that
  change in most cycles.

In shift mode ``scan_en`` drives the test enable of every gate, so every
gate is open and each chain shifts through gated and ungated registers
alike. In capture (``scan_en`` low) each gate follows its functional enable.

A reset opens the gates of its domain. The wrapper ORs the inverted reset
of the domain into the enable, so every group takes the clock while its
domain is in reset, and registers with a reset are cleared on their clock
edges as well as asynchronously. In silicon the asynchronous clear alone
suffices, but a two-state simulator, such as the one that sign-off's bench
runs in, starts a reset low with no falling edge and clears a register only
on a clock edge, so registers behind a closed gate kept their power-up
value there. Two groups keep their gates shut through a reset: the event
FIFO's entries and the register bridge's held access. They have no reset,
and the other domain may still read them while this one is in reset, so
they must hold. After a reset is released the first rising edge reaches a
group only if its enable, computed from the cleared state, is true. A group
whose enable is true in the first cycle after a reset takes that edge like
an ungated register. Registers without reset hold unknown values until
their first enabled edge or reset, as they did until their first load
before.

11.3 Groups
-----------

The table below lists every gate, or every family of gates that share one
form of enable, with the registers behind it, the enable, the enable's duty
in the workload run of r10, the power of the group in r10 and the saving
that follows from the duty (the group's power times the share of cycles in
which the gate is closed, less 2 uW for each gate). Duties marked (a) are the
share of cycles in which the enabling flop is high in r10's activity (for
the read flag of a bank, the share of cycles with a read request, since the
flag samples that request), and
those marked (s) were counted in a simulation of the same workload run on
the new RTL, which agrees with r10's activity to 0.001 where both exist. The
savings are upper bounds, because the power of data that changes stays.
Enables marked "wider" are wider than the load condition, with the exact
condition kept as a mux inside the gated group, and those marked "valid"
gate data read only under a valid bit (section 11.2).

===================== ===== ===== ========================================== ============ ====== ======
gates                 count bits  enable                                     duty         r10 mW saving
===================== ===== ===== ========================================== ============ ====== ======
**sram_if**
u_capture_gate        10    640   read flag, a flop on the request's read    0.014-0.267  2.994  2.58
                                  (en and not we)                            (a)
**shadow_acc**
u_s1_gate             1     13    event at the head in an open window, wider 0.345 (s)    0.064  0.04
u_s2/s3/s4/s5/s6_gate 5     240   valid of the stage before (valid)          0.340 (a)    1.237  0.81
g_bank[].u_address    4     36    any use of the bank's pair, wider          0.37-0.45    0.252  0.14
                                                                             (s)
g_bank[].u_data_gate  4     256   request write (clear or accumulate write)  0.084-0.095  1.303  1.18
                                                                             (a)
u_count_gate          1     64    enable start, window close or event, wider 0.345 (s)    0.293  0.19
u_flag_gate           1     35    enable start, window close, saturation     0.00002 (a)  0.164  0.16
**frame_ctrl**
u_sweep_gate          1     12    clear sweep start or active                0.008 (a)    0.061  0.06
u_config_gate         1     36    busy flag low, wider                       0.005 (a)    0.179  0.18
u_frame_gate          1     161   enable start, close and the close delay    0.0001 (s)   0.760  0.76
**corr_ctrl**
u_pass_gate           1     58    pass start, read active or a stage valid   0.588 (s)    0.286  0.12
g_frozen[].u_frozen   2     18    pass or export read of the bank, wider     0.298 (s)    0.124  0.08
u_band_gate           1     106   band-sum stage valids (valid)              0.588 (s)    0.570  0.23
u_emit_gate           1     54    pass start, capture or result shift        0.014 (s)    0.215  0.21
u_export_gate         1     35    export active, flush, cut or buffer busy   0.017 (s)    0.173  0.17
g_buffer[].u_buffer   4     260   buffer push to the entry                   0.002 (s)    1.221  1.21
**test_pipe**
u_slot_gate           1     37    sky value valid                            0.014 (a)    0.140  0.14
g_tag[].u_tag_gate    3     117   tag valid of the stage before (valid)      0.041 (a)    0.448  0.42
g_stage[].u_stage     8     1,094 valid of the stage before (valid)          0.041 (a)    4.944  4.73
u_clear_gate          1     12    clear start, active or last                0.001 (s)    0.059  0.06
u_rows_gate           1     18    frame start or pipe write, wider           0.041 (s)    0.070  0.07
**peak_find**
u_request_gate        1     54    any bank request source, wider             0.158 (s)    0.254  0.21
u_write_gate          1     64    pipe write or marker write, wider          0.047 (s)    0.287  0.27
g_mark_entry[].u_gate 12    144   push or pop of the entry, wider            0.004-0.079  0.704  0.67
                                                                             (s)
u_job_gate            1     42    frame start, job issue or job start, wider 0.585 (s)    0.184  0.07
u_tag_gate            1     24    job issue or a tag valid (valid)           0.107 (s)    0.119  0.10
u_word/vertical/      3     172   stage valid and row or column (valid)      0.054-0.096  0.768  0.71
excess_gate                                                                  (s)
g_parity[].u_gate     2     152   word valid to the column's parity          0.048 (s)    0.628  0.59
g_row[].u_gate        3     198   vertical valid to the row                  0.019 (s)    0.758  0.74
g_window_column[].    6     228   excess valid to the window entry           0.009 (s)    0.879  0.86
g_window_row[].u_gate
u_iteration_gate      1     15    iteration active or excess valid, wider    0.099 (s)    0.064  0.06
u_replay_tag_gate     1     21    replay or recompute active or a tag valid  0.005 (s)    0.100  0.10
u_prev_gate           1     55    replay tag valid                           0.002 (a)    0.208  0.21
u_marker_gate         1     107   replay tag valid or markers queued, wider  0.003 (s)    0.488  0.49
u_sum_gate            1     88    recompute tag valid                        0.001 (a)    0.394  0.39
u_record_gate         1     174   sum done or result valid, wider            0.0004 (s)   0.758  0.76
g_timescale[].u_gate  3     153   frame start or work on the timescale,      0.012-0.059  0.698  0.67
                                  wider                                      (s)
**regfile**
configuration gates   15    264   register write to its address, wider       <0.0002 (a)  1.306  1.28
**trg_out**
u_trigger_gate        1     69    trigger record taken                       0.0002 (a)   0.303  0.30
u_hold_gate           1     65    export word load, wider                    0.008 (s)    0.305  0.30
u_number_gate         1     24    frame start                                0.00001 (a)  0.115  0.11
u_skid_gate           1     34    stall with a word arriving, wider          0 (a)        0.167  0.17
u_port_gate           1     32    port advances or a word arrives            0.017 (s)    0.158  0.15
**evt_fifo**
g_entry[].u_gate      16    352   push to the entry (fe_clk)                 0.062 (s)    0.500  0.44
**bus path**
u_held_gate           1     43    access sent (ahb_clk)                      0.0004 (s)   0.090  0.09
u_access_gate         1     43    access accepted                            0.0002 (a)   0.215  0.21
u_response_gate       1     33    access served, wider                       0.0003 (a)   0.167  0.17
u_address_gate        1     11    transfer accepted (ahb_clk)                0.0004 (s)   0.023  0.02
u_read_gate           1     32    read answered (ahb_clk)                    0.0004 (s)   0.068  0.07
===================== ===== ===== ========================================== ============ ====== ======

Together the 133 new gates hold 5,995 registers, which drew 26.2 mW in
r10, and their expected saving is 23.7 mW. With the three gates of release
1.0 (mask ring 1,024 registers, lane accumulators and lane results 696
each), 8,411 of the 8,682 registers stand behind a gate (96.9%). The ten
read flags of the banks are new registers. The groups that are left on the
free clock are the stage valids and strobes that form the enables, the
synchronizers and pointers of section 5.2, the window timer (open in 99% of
the workload), one-bit flags and pulses, and the request enables and write
enables of the banks, which must fall back to 0 in the cycle after each
access.

The readers of each group gated by a valid bit were checked as follows.

- Accumulate stages s2 to s6: the bypass compares use the pair and pixel of
  s3, s4 and s5 only under that stage's valid bit, the bypass takes the word
  of s4, s5 or s6 only on a hit that needed the valid bit a cycle earlier,
  and the write takes the pixel and word of s4 only under its valid bit. A
  stale event left in s4 to s6 from an earlier window can therefore never
  feed a later event to the same pixel.
- Correlator band sums: the two half sums load under the stage valid of
  cycle 4, the sum under that of cycle 5 and the broadcast value under that
  of cycle 6, and the lanes add the value only under the stage valid of
  cycle 7, which is the enable of the lane accumulators' gate.
- Test pipe stages a to h and the tag queue: each stage is read by the next
  stage's registers, which load only on its valid bit, by the saturation
  flags under a valid bit and by the write port under the write's valid bit.
  The peak finder takes the write address and data only under a bank write
  enable, and an assertion checks that every pipe write carries known data.
- Peak finder word, vertical and excess stages and both tag pipes: each is
  read by the next stage or the entry registers only under its valid bit
  (the vertical stage only under the word's valid bit and a row of 2 or
  more, the excess stage under the vertical valid bit and a column of 2 or
  more), and the replay tags only under the last tag's valid bit.

The read capture of each bank now loads only in the cycle after a read of
that bank, so read data holds until the next read whatever the macro's
output does meanwhile (section 2.2). Every reader of the read data uses it
only in that cycle, under the valid bit of its request. The 46 row and
column tags of the peak finder now have a reset, so that its per-entry
enables are functions of reset registers only, as are the pair and pixel of
the fourth accumulate stage.

A register without reset that today loads in every cycle now holds unknown
data until its first enabled edge. At the trigger port this means that
``trg_data`` stays unknown from a reset until the first word is offered,
where it was 0 after the first cycle before. ``trg_data`` carries meaning
only while ``trg_valid`` is 1 (the interface document, section 5.1).


11.4 Gates in the clock tree
----------------------------

Each gate is placed at the centre of its registers and clocked from its
nearest tap of section 7. A tap that serves gates drives them through a
branch buffer of its own, which stands beside the tap buffer. The branches
of a column are driven by a gate arm beside the column's arm, fed from the
hub like it, so that no arm drives more than the kit's fanout of 8. The tree builder makes a tree for every gate branch and
below every gate, as for every tap. A gated register is then clocked through
the branch, the tree of up to 20 gate clock pins, the gate and the tree below
it, and an ungated one through the tap's tree, which now holds only about 22
registers a tap. The gated path is therefore two to four stages the deeper.

The balancing of section 7 takes the tree of each tap, of each gate and of
each bank clock pin as one group, clocked at the mean arrival of its
registers, and puts sized buffers ahead of every group that is early by more
than half a stage against the latest group, ahead of a tap's tree, a bank's
buffer or a gate's clock pin, one buffer a group in each round. The fe_clk
and ahb_clk gates take part in the same way. They hang on a branch of
their own from their port, which joins the port only after the tree is
built, so that the buffers that delay a port's ungated tree do not delay
its gates as well. Each branch starts beside its pin, so that the pin's own
net stays short. In the trial layout of the gated RTL (run r11) the
balancing took 16 rounds and 626 buffers, most of them ahead of the small
gated groups, the ungated tap trees and the fe_clk and ahb_clk gates. They
toggle with their clock, and sign-off's power check counts them with the
tree.

The read capture flops of each bank are gated, so a bank's clock pin can no
longer hang on the leaf of a capture flop, which would gate the bank's
writes too. Each bank clock pin is driven instead by a buffer of its own
beside the pin, fed from the tap of the bank's channel, and is balanced as a
group of its own. Hanging the pin on the leaf of the nearest ungated
register, the bank's read flag, clocked the pin and the flag 0.3 to 0.5 ns
after the rest of their tap's tree and gave 0.610 ns of skew in a first
trial.

The project's clock script measures insertion delay and skew over every
core_clk sink, ungated registers, gated registers and bank clock pins, each
kind reported apart. The limits of section 7 stay: insertion at most 3.0 ns
and skew within 0.6 ns at the slow corner. Run r11 measured 2.413 ns and
0.318 ns, with the gated registers at 2.096 to 2.407 ns, the ungated ones at
2.197 to 2.413 ns and the bank clock pins at 2.237 to 2.264 ns.

11.5 Enable timing
------------------

A gate's clock pin is reached ahead of its registers by the gate's own delay
and the tree below it. In run r11 at the slow corner this lead was 0.47 to
0.62 ns for the 36 gates of 16 registers or fewer, 0.49 to 0.72 ns for the
70 gates of 17 to 64, 0.63 to 0.96 ns for the 26 gates of 65 to 200, and
0.76 to 0.95 ns for the four largest (the mask ring, both lane gates and the
test pipe's stage d). An enable launched by a register of the same clock
therefore has up to about 1 ns less of the 8.695 ns period, and the
launching register may itself be up to the skew late. With the 0.261 ns of
uncertainty, about 0.2 ns of latch setup and the 5% derate,
(8.695 - 0.261 - 0.2 - 1.0 - 0.6) / 1.05 = 6.3 ns remain for the clock-to-output and the
enable's logic, and 5.4 ns at the fast grade's 7.692 ns. Most enables are a flop or a decode of a few flops. The
deepest are the peak finder's request gate, which ORs the request sources
with a row compare, the accumulate path's address gates, which take the
FIFO's Gray compare, and the gates that take the test pipe's or the trigger
formatter's strobes, each about 10 gate levels at the most. Placement times
them with ideal clocks, so only timing after the tree shows the lead.
Sign-off times every enable as the gate's clock-gating check in every mode
at both corners, and ``make closure-paths`` reports the worst gate enable of
each.

The enables that take a port are timed against the port's budget. The
trigger port and skid gates take ``trg_ready`` after its 3.9 ns input delay,
which leaves (8.695 - 0.261 - 3.9 - 0.2 - 0.6) / 1.05 = 3.6 ns for the
wire from the east edge and two or three gate levels, and 2.6 ns at the
7.692 ns period of the fast grade (section 13.3). ``evt_valid`` has
25 - 11 ns and the AHB inputs 20 - 10 ns before their gates.

Hold between a gated and an ungated group is timed like any other path. The
groups are balanced to within the skew limit and the remaining hold misses
at the fast corner are repaired by the hold repair after the tree and by the
ECO stage on the extracted wires.

In func and shift ``scan_en`` is held by case analysis. The capture mode
(section 5.7) leaves it free, so its fall before the capture edge is timed
at every gate's test enable as a clock gating check, and at every scan
enable pin as setup.

12 Spare cells and metal-only changes
=====================================

12.1 Reason and targets
-----------------------

Up to release 1.1 the routed block held no spare logic, so any change of its
function after tape-out, even of one gate, would need new base layers, that is
every mask, and a new layout. From release 1.2 the block carries groups of
spare cells spread over its cell area, and a scripted stage that makes a small
change of the function in the metal and via layers alone, by rewiring spares
that are already placed. The targets are:

- spare cells between 1% and 3% of the placed cells (fill cells and the banks
  not counted, the spares counted);
- every register of the block within 150 um (Manhattan) of a complete group,
  measured to the farthest cell of the group;
- at least one group in each of the ten bank channels, and one within 100 um
  of the pins of each interface edge: ``evt_*`` west, ``h*`` north,
  ``trg_*`` east and ``scan_*`` south, measured from the middle of that
  edge's pins to the farthest cell of the group;
- no other target of this specification or of release 1.1 loosened: outline,
  setup, hold in every mode at both corners, port budgets, insertion at most
  3.0 ns and skew within 0.6 ns over every core_clk sink, IR drop, power at
  most 38 mW and at least 75% of the registers gated.

The reach and the share bound each other. Where they meet, the group is made
smaller, and neither target is loosened (section 12.3).

12.2 The group
--------------

A group is a set of kit cells that stands alone: it has its own tie cells, so
no input of it shares a net with a cell outside it, and a patch can take any
cell of it without touching another group. Its kinds follow what a late
change of this block is likely to need, and the kinds that its control logic
uses most. The synthesized netlist of run r13 holds 8,682 registers, all of
them kit flops with an asynchronous reset (8,651 sg13g2_dfrbpq_1 and 31
sg13g2_dfrbpq_2, swapped for their scan twins by the scan stage; a register
without a reset has its reset pin tied high). Its most used logic cells are
6,335 sg13g2_a22oi_1, 4,780 inverters, 3,304 NAND2, 2,502 sg13g2_o21ai_1,
1,623 NOR2 and 1,289 sg13g2_a21oi_1; it has only six 2-input muxes, since
synthesis builds selects from AND-OR-INVERT gates. The group holds the
following cells.

=========================== ===== ===========================================
kind                        count use
=========================== ===== ===========================================
sg13g2_sdfrbpq_1            1     The flop that the scan netlist uses, with
                                  its asynchronous reset: a missed pipeline
                                  stage, a sticky status bit or a
                                  resynchronized strobe.
sg13g2_mux2_1               1     A select between an old and a new source,
                                  the commonest form of a port-level fix, and
                                  the hold mux of a flop whose gated leaf is
                                  full (section 12.6).
sg13g2_nand2_1              2     With the NOR2 and the inverter, any small
                                  function; two NAND2, so that an AND of two
sg13g2_nor2_1               1     new terms fits in one group.
sg13g2_inv_1                1     Polarity, and a constant 1 from its tie-low
                                  input (a group has no tie-high).
sg13g2_a21oi_1              1     The AND-OR-INVERT form, for a term added to
                                  a decode or a select in one stage.
sg13g2_o21ai_1              1     The OR-AND-INVERT form, for a qualifier
                                  added to an enable or a clear.
sg13g2_buf_2                1     Drives a patch wire of up to about 300 um,
                                  the size that synthesis uses most.
sg13g2_dlygate4sd3_1        1     Hold delay for a patched path, since a
                                  metal-only change adds no hold cell.
sg13g2_tielo                3     Every input of the group, 23 in all, at
                                  most 8 on one tie cell for the kit's fanout
                                  limit of 8.
=========================== ===== ===========================================

A group has 13 cells, 10 of them usable, 46 um of row and 174 um2.
Every input is tied low: a spare flop then has its clock, data, scan data,
scan enable and reset at 0, so it sits in reset with its output at 0, is no
clock sink and is on no scan chain; a spare gate's output is constant. Every
output is left open. A constant 1 for a patch is the output of a spare
inverter whose input stays on its tie net.

A first plan had two flops, two NOR2, two inverters, an sg13g2_a22oi_1 and an
antenna diode in each group, 20 cells with five tie cells. Its reach needed
about 110 groups, or 2,200 cells and 4% of the placed cells, so the second
flop, NOR2, inverter, the sg13g2_a22oi_1 and the diode were dropped. A
change that needs more of one kind takes it from a neighbouring group: about
three groups lie within 150 um of a point of the spine.

12.3 Number and spread
----------------------

The groups are as few as the reach of 150 um allows. A Manhattan circle of
150 um covers 45,000 um2, but the distance is measured to the farthest cell
of a group, whose packed cells span about 14 x 14 um, so centres are chosen
for a reach of 120 um (28,800 um2 each). The
spine of about 922 x 1,678 um then needs about 60 groups, and each channel,
whose registers are the 64 capture flops in the two rows under the pins along
784 um of bank, four, since a group below the capture rows reaches about
200 um of their length. The script chooses the places by query of the placed
database, with no coordinate typed in:

1. It finds the registers (every flop by its kit cell, the clock gates'
   latches not counted), the banks with their halos and capture rows, the
   hard placement blockages, the rows and the pins of each edge. Candidate
   centres lie on a grid of 15 um over the core, outside the banks, their
   halos and their capture rows.
2. The capture flops of each channel are reached first, from the core edge
   inwards along their rows.
3. The spine takes the points of a square lattice turned by 45 degrees, from
   the inner edge of the west column, whose diamonds of 120 um tile the plane,
   wherever a point reaches a register still out of reach. A register that
   no lattice point reaches takes the candidate that reaches the most such
   registers. Centres whose registers all have another centre in reach are
   dropped.
4. Each edge without a centre near the middle of its pins gets one there.
5. Each group is placed and legalized (section 12.4), and the distances are
   measured again from the legal cells. A register still out of reach gets a
   group at the candidate within 60 um of it that reaches the most such
   registers, and the measure is repeated after its legalization.

On the placed database of release 1.2 this gives 113 groups and 1,469 cells,
2.66% of the 55,323 placed cells of the routed block (run r14). The largest
distance from a register to its nearest complete group is 149.4 um.

12.4 Placement
--------------

The spares are inserted by their own layout stage between the clock tree
stage and routing. Up to release 1.5 the stage came before the tree, and the
tree's legalization then moved 1,308 registers by up to 31 um, and the
route stage's 230 by up to 3.8 um (run r25), so the reach measured by the
stage was not the reach of the routed block. The stage now works on the
database after the tree and its repairs:

- The stage maps the free space of each row from the fixed cells (the clock
  trunk, taps and gates), the banks with their halos and the hard placement
  blockages. Logic cells that legalization may still move leave their sites
  free. The soft blockages over the channels only steer global placement, so
  spares may stand in the channels; the two capture rows under each bank's
  pins are left to the capture flops.
- Each cell of a group, widest first and its tie cells last, goes into the
  free site nearest its centre, on the site grid and in the row's
  orientation, so that a group's cells abut over about 14 x 14 um. The spares
  are then FIRM, and ``detailed_placement`` moves the logic out of their
  sites. The reach is measured after this legalization.
- The route stage locks every cell that its repair leaves unchanged while it
  legalizes the repair's buffers, as the ECO stage does for its hold cells.
  The repair itself still moves and resizes cells: in run r27 it moved 177
  registers by up to 3.8 um after the spare stage, within the reach's margin
  of 11.3 um.
- Every spare gate and tie cell is ``dont_touch``, so that no repair resizes,
  buffers or removes it. A ``dont_touch`` flop stops the tree builder, so the
  spare flops are not marked; no repair acts on them, since their clock is on
  a tie net and their output is open. The tie nets are ``dont_touch`` too.
  A tie net runs over the group's spread, up to about 40 um.
- The tree builder and both stitchings of the scan chains come before the
  spares exist. The repair buffers and the hold cells that come later are
  legalized around the spares.

``make spare_report`` measures all of this on the routed database, with a
fault target on a copy in which one channel's groups are removed and one spare
input is cut from its tie net.

12.5 Cost
---------

The 113 groups of 174 um2 take 19,683 um2, or 2.0% of the 0.997 mm2 of
placed cells of run r13, and raise the utilization at the frozen outline
from 58.8% to 59.3% (run r14). Their leakage is a few microwatts, well under
1% of the budget of 38 mW, and they draw no dynamic power, since no input of
them moves. In the channels, whose routing leaves the banks towards the spine
along Metal2 and Metal3, a group adds about 25 pins and stands off the two
capture rows. The release run records the share, the utilization, the
power and the global-route overflow against release 1.1.

The spare flops have no clock, so timing sees them as unclocked registers
with constant inputs. They are not counted among the registers of the gating
share of section 11 and are listed apart in the gating report.

12.6 Metal-only changes
-----------------------

A change of the function after the base layers are frozen leaves the RTL and
the scripts of the frozen release as they are, so that the build rebuilds
that release's database. The change is a directory under ``eco/`` that holds
the RTL change as a patch, which the build applies to a copy of the RTL in the
build folder, the metal patch below, and a sign-off configuration of its own
with the same limits and a ``[frozen]`` table.

The metal patch is a text file of one command a line:

::

   reach  R                    spares within R um of the anchor, 150 by default
   anchor CELL                 the cell that the lines below are centred on
   use    LABEL KIND           the free spare of KIND nearest the anchor
   new    NET LABEL PIN        a new net driven by a spare's output pin
   join   NET CELL PIN         CELL's input PIN leaves its net and joins NET
   clock  LABEL like REG       a spare flop's clock joins a leaf of REG's clock
   reset  LABEL like REG       its reset joins the net on REG's reset
   reset  LABEL high NET       its reset joins NET, a constant 1 of the patch

A net is named as it is in the routed database, as ``pin:CELL/PIN``, the net
on that pin when the line is read, or as ``port:NAME``. CELL is a label or an
instance. ``anchor`` must come before the first ``use``, and may be given
again. ``make metal-eco`` applies the patch to a copy of the routed database
with the metal-only stage:

- A spare is free when every input is on its group's tie net and its output
  is open. The stage takes the free spare of the kind nearest the anchor,
  and stops with an error, changing nothing, if none lies within the reach.
- It rewires only: it connects and disconnects instance pins and creates
  nets. Only an input may be moved by ``join``, and only a spare's output
  drives a new net, so no net gets two drivers. It adds, removes, moves and
  resizes no cell and leaves the fill as it is, and it checks that the
  cells' names, kinds, places and orientations are those of the input
  database before it writes its own. It stops if a used flop has no ``clock``
  or ``reset`` line, or if a used spare's output drives nothing.
- A spare flop's clock joins the leaf net that clocks REG if that leaf has
  fewer than 8 sinks (the kit's fanout limit); otherwise the nearest leaf
  with a free place that hangs on the same parent net, so the same gate or
  the same tap tree. On run r13's routed database 574 of the 1,254 leaf nets
  had a free place. If none is free, the patch builds the register's enable
  with the group's mux and joins an ungated leaf. The new sink and its wire
  add about 10 to 40 ps to that leaf, which the clock script measures again
  on the patched block; the leaf is not balanced again. A reset joins REG's
  reset net under the same fanout rule.
- It destroys the wires of every net whose pins changed, routes them again
  globally and in detail (the incremental global route, then
  ``detailed_route`` on the whole block, which may also move the wires of
  untouched nets, the clock nets among them), runs the router's antenna check
  and stops if a patched net breaks an antenna rule, puts the supply
  connections back, and writes the patched database, DEF, netlist and GDS.
- It times the patched block on its own extraction at both corners and
  reports the worst setup and hold slack of every patched path and of the
  whole block. Hold and setup are met with spares only: a short path gets a
  group's delay cell or a buffer and inverter pair, and a long patch wire the
  buffer. A patch to a bank input joins the functional input of the memory
  test's multiplexer, ahead of the multiplexer and its hold cells. The stage
  stops on a join to any net between the multiplexer and the macro pin,
  since that would cut the test's path to the pin. A path that
  the patch cannot meet so is a reason to choose another spare, not to add a
  cell.
- A patch never puts logic or another load on a bank's A_DOUT, whose read
  path leaves about 0.66 ns at 130 MHz before the capture flop's setup and
  the clock derates (section 9). The metal stage stops on a patch that joins
  a net driven by a bank. A patch may change what the capture flop drives.
- A spare flop's clock never joins a net that clocks a bank or a clock
  gate. The leaf search skips those nets, because a bank's clock leads the
  registers by 0.3 ns (section 13.3).
- A used spare flop is on no scan chain, and its faults are not covered by
  scan. A patch may take up to about ten gates and two flops within its
  reach; a larger change, such as a wider compare in the peak finder, needs
  new base layers.
- The sign-off of a patched block checks the base layers against the
  database before the patch (the ``frozen`` check with the base layers, the
  pins and the outline kept), the patched netlist against the resynthesized
  changed RTL (``equiv``) and against the changed RTL itself (``rtl``), the
  routing, antennas, DRC, LVS and every slack in every mode at both corners,
  and the electrical limits. The project's clock script runs on the patched
  block.

``make metal-eco-proof`` rehearses this on a planted change of a few gates and
one register at the north edge (section 12.7), in a copy of the RTL, with its
committed patch; it is run once for each release and recorded.

The base layers of a metal-only release must be those of the release that
went to masks. Its build rebuilds them from the frozen release's RTL and
scripts in the repository, which the router repeats exactly at the pinned
thread counts with the tool and kit versions that tools/ records, and the
``frozen`` check compares the patched block with that rebuilt database. The
rebuild is shown to repeat by building the release twice from clean
checkouts and comparing the two databases. The released GDS itself is kept
by the chip's tape-out archive, outside the repository, and the comparison of
its base layers with the rebuilt ones is the chip team's first step of a
metal-only release.

12.7 Rehearsal
--------------

The planted change adds a sticky error flag to the AHB slave. A flop of
ahb_clk is set by every ERROR response (``hresp``) and cleared only by
``ahb_rst_n``, and bit 31 of ``hrdata`` returns the OR of the read data's
bit 31 and the flag. Its patch takes one spare flop, two NOR2 and two
inverters (or a NAND2 for an OR of inverted terms) from the groups near the
north edge, joins the flop's clock to the leaf of the ``hresp`` register and
its reset to that register's reset, and moves the D pin of the ``hrdata[31]``
register to the new OR. The change is not part of the block's function: the
RTL patch is applied only to a copy in the build folder.

13 Speed grades
===============

13.1 Grades
-----------

The block is sold in two speed grades of one layout, RTL and outline. The
layout is closed at the fast grade, and the base grade is timed on the same
routed block. Only the functional core clock differs. The fabric and front-end
clocks, the test clocks and every port budget stay as in section 9. The
grades are given in this table.

========== ========== ============ =========== ============= ==============
grade      core clock period       setup       WINDOW for    reset WINDOW
                                   uncertainty 4 ms          (460,000)
========== ========== ============ =========== ============= ==============
base       115 MHz    8.695 ns     0.261 ns    460,000       4.000 ms
fast       130 MHz    7.692 ns     0.261 ns    520,000       3.538 ms
========== ========== ============ =========== ============= ==============

The setup uncertainty stays at the base grade's 0.261 ns, which is 3.4% of
7.692 ns. WINDOW accepts 65,536 to 524,288 cycles, so a window spans 0.504 to
4.033 ms at the fast grade, and a 4 ms window fits up to 131.07 MHz. At the
fast grade the reset value gives a 3.538 ms window, and the timescales of
section 3.4 then last 3.538 ms, 56.6 ms and 0.906 s. Software must
therefore write 520,000 to WINDOW before the first enable at the fast
grade, which the interface document and the integration notes state. The
RTL keeps one reset value, since it serves both grades. The bounds of section 3.6 hold with room to spare: a window of
2^19 cycles holds at most 524,288 x 40 / 130 = 161,319 events, and a stack
stays below 2^26 for 416 windows. Every latency of the specification and
of the interface document is counted in cycles and does not change. The
window close to the frame record's last word (45,007 cycles in the
workload of run r18) takes 391 us at 115 MHz and 346 us at 130 MHz.

The constraints take the grade from one setting (``CACHALOTE_GRADE``, 130 by
default), which selects the core period. Synthesis and layout read the
default. The locked limits keep the base grade's 8.695 ns as the longest
core period, so sign-off accepts 7.692 ns as tighter.

13.2 Timing of the released layout at 7.692 ns
----------------------------------------------

The routed block of release 1.3 (run r18) was timed at 7.692 ns on sign-off's
extraction of it, with no layout change (run r19, ``make closure-paths`` at
the fast grade). No setup endpoint is under 0 ns at the slow corner, and the
60 endpoints under 0.1 ns are all read captures of bank sg_b0. The worst
slack of each class is given in this table.

======================== ============ =================================================
class                    setup slack  worst path
======================== ============ =================================================
bank read                +0.093 ns    sg_b0 A_DOUT[62] into its capture flop
bank input               +2.703 ns    peak finder write data into sky2_0 A_DIN[57]
register to register     +0.117 ns    peak finder, replay_timescale to block_sum[30]
clock gate enable        +1.286 ns    trg_ready into the trigger port's gate
trigger port, output     +0.735 ns    trg_data[21]
trigger port, input      +1.286 ns    trg_ready
======================== ============ =================================================

Register-to-register paths by capturing unit, worst first: peak finder
+0.117 ns, test pipe +0.188 ns, correlator +0.264 ns, shadow accumulator
+0.524 ns, event FIFO +1.177 ns, register file +1.256 ns, frame control
+1.315 ns, trigger output +1.466 ns, register bridge +1.498 ns, mask ring
+1.814 ns and AHB slave +6.149 ns. Hold does not depend on the period and
stays as run r18 gave it (+0.101 ns at the fast corner).

The bank read path carries 6.78 ns from the bank's clock pin to its
capture flop's D pin, for a budget of 7.431 ns less the flop's setup of
0.326 ns. The rest is taken by the clock paths: the bank's clock pin,
derated late, arrives 0.232 ns after its capture flop's, derated early, net
of the common path. The capture flops already stand under the pins, with no
wire to speak of (a slew of 58 ps at D).

13.3 Closure at 7.692 ns
------------------------

Every class meets 130 MHz already, but the bank read path does so by only
93 ps, and a new placement can lose that. The fixes act at the causes:

* **Synthesis and placement at the new period.** The constraints give
  synthesis and every layout stage the 7.692 ns period, so that the logic
  classes keep their margin. Repair keeps its 0.4 ns setup margin at the
  clock tree stage.
* **Bank clock lead.** Each bank's clock pin is balanced to arrive 0.3 ns
  ahead of the latest register group instead of with it (useful skew on
  the bank clocks). The bank's own buffer, fed from its tap, reaches the
  pin about 1 ns ahead of the latest group before balancing (ten balance
  buffers brought each bank back to the latest group in the first trial at
  7.692 ns), so the balancing reaches the lead by adding fewer buffers. The
  read capture flops stand behind their bank's clock gate, whose group is
  balanced to the latest group, so the lead against them is about 0.3 ns.
  The read path gains it, about 0.39 ns of slack at 130 MHz. Run r21 gave
  +0.445 ns, with leads of 0.249 to 0.472 ns over the capture flops. The bank inputs lose it in setup (about +2.4 ns left) and gain it
  in hold, so they need fewer hold cells. The read captures lose it in hold,
  where they had 2.1 ns at the fast corner.
* **Capture flop placement.** The read capture flops keep their place within
  two rows under each bank's output pins (section 6.2).
* **Pipeline.** No pipeline change is made. A register between A_DOUT and
  the capture flop would add a cycle to every bank read.

The trigger port budgets are absolute: 7.692 - 0.261 - 3.9 = 3.53 ns stay
inside the block for trg_ready at the output stage's registers, and
7.692 - 0.261 - 4.3 = 3.13 ns for the clock-to-output of the ``trg_*`` registers
and its wire to the pin. trg_ready also enables the port and skid gates,
whose clock pins lead the registers, so the formula of section 11.5 leaves
(7.692 - 0.261 - 3.9 - 0.2 - 0.6) / 1.05 = 2.6 ns at the gates, and 5.4 ns
for an enable launched inside the block. Crossings are bounded to 7.692 ns,
the core period of the grade. Every clock gate enable is timed against the
grade's period as a setup check at the gate.

13.4 Clock tree
---------------

The tree of section 7 stays, with the bank clock lead. Insertion must be at
most 3.0 ns and skew within 0.6 ns over gated, ungated and bank sinks, by
the project's clock script, with the lead counted in the skew. The banks
become the earliest sinks: with registers spread over 2.17 to 2.44 ns and
the banks about 0.3 ns ahead of the latest group's mean, the skew is
expected near 0.45 ns. Run r21 measured 2.546 ns of insertion and 0.544 ns
of skew on the routed block, with the banks at 2.103 to 2.233 ns and the
registers at 2.437 to 2.682 ns (late, with derate). The clock script also gives each bank's lead against
the mean arrival of its own 64 capture flops, and fails a bank that leads
by less than 0.1 ns. Hold is repaired after the lead at the fast corner
in func and shift, and checked in capture, as before.

13.5 Synchronizers
------------------

A metastable first stage has, to resolve, the setup slack of the link into
the next stage, with uncertainty and derates taken off. At the slow corner
on the released layout at 7.692 ns (run r19), the synchronizers into the core
clock leave the following.

================================= ======== ====== ============ ==============
synchronizer                      clock    stages first link   all links
================================= ======== ====== ============ ==============
core reset (rst_sync)             core_clk 2      6.73 ns      6.73 ns
event queue write pointer (Gray)  core_clk 4      6.65 ns      20.02 ns
register bridge request toggle    core_clk 4      6.70 ns      20.16 ns
reset state of fe and AHB sides   core_clk 2      6.66 ns      6.66 ns
================================= ======== ====== ============ ==============

On the layout of release 1.4 (run r21) the first links into core_clk keep
6.20 ns (core reset) to 6.75 ns, and the four-stage ones 19.9 to 20.2 ns over
their links. The fe_clk and ahb_clk synchronizers do not change with the grade (23.5 ns
and 18.7 ns on their first links). The kit's Liberty gives no metastability
time constant or window for its flops, so no MTBF is computed. A figure
would need a transient characterization of sg13g2_sdfrbpq_1 at the slow
corner, which has not been run.

13.6 Power and IR drop
----------------------

Dynamic power scales with the core clock for the core domain, which carries
nearly all of the 27.4 mW of the workload at 115 MHz (run r18), so about 31 mW
is expected at 130 MHz at the typical corner, against a target of 38 mW, with
at least 75% of the registers gated. Run r21 measured 30.7 mW at 130 MHz and
28.0 mW at 115 MHz, with 0.264% and 0.235% of static drop on VDD. The static drop, 0.19% on each rail in
r18, scales alike to about 0.22%, within 3%. Sign-off measures power on the
workload run, which its configuration runs at 7.692 ns for the fast grade.
The memory test's power and IR drop are measured by the project's own
script on the test's activity (section 14.10).

13.7 Testbench at both periods
------------------------------

The locked bench counts cycles, and its checks follow the reference model
cycle by cycle, but the saturation run depends on the ratio of the clocks.
It drives 65,600 events into one pixel, at most one per fe_clk cycle, and
expects the band count to saturate within one window. That takes 65,600 x 25
ns = 1.64 ms, or 213,209 cycles at 7.692 ns, and the events start up to
about 600 cycles after the window opens and stop about 100 cycles before it
closes. The run therefore writes 240,000 to WINDOW, which lasts 1.846 ms at
7.692 ns and 2.087 ms at 8.695 ns, and leaves about 26,000 cycles (12%) to
spare at the fast grade. With a window of 196,608 cycles the run failed at
7.692 ns on the missing shadow_sat flag (run r20). Its second enable writes
110,000 to WINDOW and must drop more than 32,768 events in the first window,
which holds about 33,600 events at 7.692 ns.

design.json gives the bench the fast grade's 7.692 ns, so sign-off's bench,
gate-level runs and power activity run at 130 MHz. Every run of the bench
passes at 7.692 ns (``make bench``) and at 8.695 ns (``make bench-base``).
``make bench-window`` writes 520,000 to WINDOW at 7.692 ns and checks three
4 ms windows with events against the model.

13.8 Sign-off of both grades
----------------------------

``make signoff`` runs the whole sign-off at 130 MHz, with the constraints at
their default grade and design.json's timing target at 7.692 ns. The base grade is
timed on the same routed block by ``make signoff-base``, with its own
configuration (signoff/cachalote_base.toml). It runs sign-off's timing,
power, IR, bench and gate-level checks in an output folder of its own, with
the constraints at grade 115 and a copy of design.json with its period and
target at 8.695 ns; the
workload's power then comes at 115 MHz. ``make closure-paths GRADE=115`` reports the base
grade's paths. The hand-off carries the functional constraints of each grade
(views/cachalote_func.sdc at 130 MHz and views/cachalote_func_115.sdc), and
the rebuilt check covers both. The shift and capture constraints and the
Liberty views serve both grades. Their headers state the grade.

14 Memory test
==============

14.1 Reason and targets
-----------------------

The ten banks take 1.501 mm2 of the 4.340 mm2 die, and up to release 1.4 no
production test reached them. Scan capture masks their read data (section
5.7), no capture observes the wires and hold cells at their inputs, and the
macros' own BIST ports are tied off in ``sram_512x64``. From release 1.5 a
memory BIST, ``mem_bist``, tests every bank in the core domain at the
functional clock. It is started and read through registers of the interface
document (section 4.6) and adds no port, clock or mode.

The function and every latency of release 1.4 are kept, and so are the
outline, the modes and every target of sections 9, 11, 12 and 13 at both
grades. The targets of the test are a pass on good banks at RTL and at gate
level, each injected fault class of section 14.11 found with its bank and
address, the cycle count of section 14.5, and during the test a power of at
most 38 mW at 130 MHz at the typical corner and a static IR drop within 3%
per rail.

14.2 Algorithm
--------------

The test runs March C- over the 512 words of each bank. Each element visits
every address in its order and makes its operations on one word before it
moves on, as this table gives. Reads compare with the whole expected word.

======= ====== =========== ========= ===========
element order  operations  per word  read expects
======= ====== =========== ========= ===========
0       up     w0          1         .
1       up     r0, w1      2         0
2       up     r1, w0      2         1
3       down   r0, w1      2         0
4       down   r1, w0      2         1
5       up     r0          1         0
======= ====== =========== ========= ===========

Up runs from address 0 to 511 and down from 511 to 0. The two elements that
March C- leaves free in order (0 and 5) run up. A word of logical value v
is written and expected as the data word D(v, b) of background b, with bit
i of D(v, b) equal to v XOR (b AND i[0]):

============ ============== ======================== ========================
background   b              D(0, b)                  D(1, b)
============ ============== ======================== ========================
solid        0              0x0000_0000_0000_0000    0xFFFF_FFFF_FFFF_FFFF
alternating  1              0xAAAA_AAAA_AAAA_AAAA    0x5555_5555_5555_5555
============ ============== ======================== ========================

Each bank is tested with the solid background and then the alternating
one, each a full March C- of 10 x 512 = 5,120 operations, one operation a
cycle. A read followed by a write to the same word takes two cycles, since
the macro has one port.

14.3 Fault classes
------------------

March C- finds, in every word and bit of the array and in the path from the
controller to the array and back:

- stuck-at faults of a cell, of a data input, write driver, sense amplifier
  or read data wire, and of a bit of the read capture register;
- transition faults, a cell that fails to rise or to fall;
- address decoder faults: an address that reaches no word, a word reached
  by no address, two addresses that reach one word, and one address that
  reaches two words;
- unlinked coupling faults between two cells of different words (inversion,
  idempotent and state coupling), in either address order, because each
  transition is made once in up and once in down order with a read of the
  victim after the aggressor's write.

The alternating background adds a test of every pair of neighbouring bits
of one word at opposite values, for shorts between the data bits of a word,
between its wires and in the capture register, which the solid background
writes at equal values.

The test does not cover:

- data retention, since no element waits between a write and its read;
- a physical checkerboard or neighbourhood pattern sensitive faults, because
  the kit gives no bit map from logical address and bit to the cell's place
  in the array;
- linked, dynamic and read disturb faults beyond what March C- finds;
- the byte mask (A_BM, tied to all ones) and the read timing select (A_DLY,
  tied to 1), which the design never changes;
- the macros' BIST port, which stays tied (section 14.6);
- the functional side of the input multiplexer of section 14.6, which the
  functional logic drives and scan cannot observe, since the bank is a black
  box to scan.

14.4 Groups and power
---------------------

Banks are tested one group at a time. Only the bank under test has its
multiplexer select at 1, so every other bank keeps its idle functional
inputs, and none of its pins moves. A bank under test makes five reads and
five writes per word. The kit's typical Liberty gives 68.9 pJ for a read and
80.0 pJ for a write at the clock pin, 74.5 pJ a cycle on average for that
mix, or 9.7 mW at 130 MHz, so all ten banks at once would draw about 100 mW.
The data inputs cost about 0.23 pJ for each rising and 0.10 pJ for each
falling bit, whether the bank is enabled or not. The test therefore holds
A_DIN at the element's write word through its reads, and carries the
expected value of a read on a bit of its own, so A_DIN moves only at the
element changes. Were A_DIN to follow the expected word too, all 64 bits
would toggle in 80% of the cycles, 1.1 mW more on the bank under test, and
9.8 mW more with every bank's select at 1. The rest of the block draws
27.1 mW in the workload at 130 MHz (run r21), and during the test its
functional logic is idle behind its clock gates, so it draws less. With the
rest at its workload level, one bank draws 9.7 + 27.1 = 36.8 mW, plus about
0.4 mW for the test's own logic and wires, within the 38 mW target, while
two banks could reach 46.5 mW.

The group is therefore one bank. The power and IR runs of section 14.10 on
the test's own activity measure the rest of the block during the test, and
state what group a later release could take. A group of two would halve
the test time and needs each column's compare to serve two banks. It is not
taken in this release.

Release 1.5's power run (run r25) measured 20.7 mW for the whole block
with one bank under test (7.8 mW in that bank) and the rest of the
block idle, so a group of two would stay near 28.5 mW by scaling, within
the target, though no run has tried it.

14.5 Test time
--------------

MBIST_CTRL.BANKS selects the banks to test, all ten after reset. The banks
are tested in the order of their bit in BANKS (section 14.7), and a bank
that is not selected takes no cycle. RUNNING is 1 for exactly

::

   cycles = 10,240 x (banks selected) + 4

core cycles, the last four being the drain of the compare pipeline
(section 14.6). MBIST_CYC counts them. For all ten banks the test takes
102,404 cycles, 0.788 ms at 130 MHz and 0.890 ms at 115 MHz.

14.6 Datapath
-------------

Each bank is driven through its functional port. A multiplexer inside
``sram_if`` selects, ahead of the hold cells and the macro pins, either the
functional request or the test's request. Its select is 1 only while the
test runs. The macros' BIST port stays tied, because the kit's Liberty
gives A_DOUT no arc from A_BIST_CLK and gives A_BIST_EN no check, so a read
through that port would go untimed. The functional path through the capture
register is the one that the test reads, so the test covers the path that
the function uses.

The controller sits in the spine. Its address, the select of each bank of
the column, the write enable, the element's write value, the read's
expected value and the background b are registered once in each column, in
a column register at the mouth of the column's middle channel, and fan out
from there to the five banks of the column. A bank builds its write word
and its expected word from these bits, so no 64-bit bus leaves the
controller. The select of a bank is 1 only while the test issues its
operations to that bank, and the bank is then enabled in every cycle. The
bank's read flag, which opens the capture register's clock gate (section
11.3), samples the enable and write enable that the multiplexer presents to
the macro pins, so it follows the test's reads as well as the functional
ones.

The operation issued in cycle c passes through the stages of this table.

======= ================================================================
cycle   stage
======= ================================================================
c       the controller's state gives the operation
c + 1   the column register drives the multiplexer and the macro pins
c + 2   the macro has taken the operation; a read's data is on A_DOUT,
        and the bank holds the expected v and b and a read flag
c + 3   the read capture register holds the word; the bank compares it
        with D(v, b)
c + 4   the bank's sticky fail flag and the column's fail register hold
        the result; the controller sees a new fail
c + 5   the controller holds the first failure
======= ================================================================

So nothing stands between A_DOUT and its capture register, which keeps the
read path of section 9. The compare takes the capture register's output,
one cycle after the capture, in the bank's channel beside the 64 capture
flops. Its 64 mismatch bits, gated by the bank's read flag, set the bank's
sticky fail flag and go to the column's fail register. The fail register
holds 64 bits and takes the OR of its five banks' mismatch bits while it
is still zero, so it keeps the bits of the column's first failing read. The
controller records the bank, address, element and background of the first
failure from a four-stage copy of each operation and the column it came
from, and MBIST_BITS0 and MBIST_BITS1 read that column's fail register.

While the test runs the functional units issue no bank access. A start is
taken only while the block is stopped and idle, and an enable is refused
while the test runs (section 14.7). An assertion checks that no functional
request reaches a bank while its select is 1.

After the test the banks hold test data. The next enable clears all ten in
its sweeps, as after a reset, so the first frame after a test is the same as
the first frame after a reset.

14.7 Registers and rules
------------------------

The test has the registers MBIST_CTRL, MBIST_CHECK, MBIST_STAT,
MBIST_FAILS, MBIST_BITS0, MBIST_BITS1 and MBIST_CYC, whose fields and
outcomes are given in section 4.6 of the interface document. Bank k of
BANKS, FAILS and of the status's bank field is, in this order, ``sg_a0``,
``sg_a1``, ``sg_b0``, ``sg_b1``, ``sky0_0``, ``sky0_1``, ``sky1_0``,
``sky1_1``, ``sky2_0`` and ``sky2_1`` (k = 0 to 9). The rules are:

- A start (MBIST_CTRL.START written 1) is refused with ERROR while
  CTRL.enable or STATUS.busy is 1, or while the test runs. STATUS.busy is 1
  through the clear sweeps of an enable and until a stopped block is idle,
  so a start never meets a sweep. No sweep runs after a reset: the banks
  are cleared by the next enable.
- A write to MBIST_CTRL or MBIST_CHECK while the test runs is refused with
  ERROR, whatever START holds.
- A write to CTRL that sets enable while the test runs is refused with
  ERROR, and CTRL keeps its value.
- Register accesses reach the core one at a time through the register
  bridge, so two requests never meet in one cycle. Each access is decided on
  the state in the core cycle in which it arrives.
- A core reset stops the test at once and clears every test register to its
  reset value, including DONE and the failure record, so a test cut by a
  reset reads as never run. The banks then hold part of the test's data,
  which the next enable clears.
- A fabric reset does not touch the test, which runs on. A status read cut by
  a fabric reset has no effect, since a read has no side effect, and a start
  cut by it either took effect whole or not at all, which MBIST_STAT shows.
- MBIST_CTRL.CHECK makes the test expect the complement in the one read
  that MBIST_CHECK names by bank, address, element and background. On a
  bank without a fault, and with no earlier selected bank failing, the test
  then fails at that read with all 64 bits, which shows before a pass is
  trusted that the compare, the fail flags and the failure record of that
  bank work. Production test runs the check on each bank.
- A start written in the cycle of an enable cannot happen, because the
  bridge passes one access at a time and the next access reaches the core
  about 15 core cycles later at the least. The same round trip covers the
  accumulate writes of up to 5 cycles that are still in flight when busy
  falls after a stop.
- A start cut by a fabric reset cannot be told from an earlier test with
  the same BANKS by MBIST_STAT alone. Software writes START again: ERROR
  means that the cut start runs, OKAY that a new test starts.

14.8 Resets and scan
--------------------

Every register of the test is reset by the core reset. The controller's,
the column registers' and the banks' test flops are scan flops on the core
chains, and each group is behind a clock gate that is open only while the
test runs, for the cycle that starts it, for a write to its registers, and,
in a bank, until its compare pipeline is empty. In shift and capture the
banks are as in release 1.3 (section 5.7): the multiplexer's select and the
bank enables come from shifting registers, so the banks read and write at
random during shift, as they did before, and their read data stays masked.
The test flops of a bank take the capture register's output and so are
observed in capture wherever that register's loaded value decides them.

14.9 Floorplan and timing
-------------------------

The outline of section 6.1 is kept. Each bank's compare gates, the cells
that take a capture flop's output other than the functional units' loads,
stand where timing-driven placement puts them, at the mouth of the bank's
channel on the capture flops' wires, and the placement script reports their
distance to their flops. Moved into the rows above the capture flops, each
beside its own flop, they cost 0.37 ns of setup and 16 more overflowing
gcells at global route in a trial (run r22), because each of the 64
mismatch bits then runs the channel's length beside the read data that
leaves it anyway. The two column registers and their clock gates are set just in front of the
channel blockage of ``sg_b0`` and ``sky1_0``, in the middle of each column,
and the controller is placed in the spine by the placer. The multiplexer
adds one gate to the bank input paths, which had 2.888 ns of setup slack at
130 MHz in run r21, and it adds delay to their hold paths, which only helps
hold.

The two new long paths are budgeted as this table gives, at the slow
corner at 7.692 ns, from the ``sg_b0`` mouth at about (815, 746) um. The
farthest control pin is 1,155 um away (``sg_a0``), the farthest A_DIN bit
1,537 um, and the east column is alike.

============================= ========== ============= ===========
path                          distance   estimate      budget
============================= ========== ============= ===========
column register to bank pin   1,537 um   about 3.5 ns  6.8 ns
capture flop to fail register 1,540 um   about 2.8 ns  7.0 ns
============================= ========== ============= ===========

The compare path ends in a register, so the path of section 9 from A_DOUT
to the capture register is unchanged. The clock lead
of the banks (section 13.3) is kept. The metal-only stage still refuses any
join to a bank's read data (section 12.6), and the compare's inputs are
cells of the synthesized netlist, not joins. A metal change to a bank input
joins the functional input of the multiplexer, ahead of it, and the stage
refuses any join on the nets from the multiplexer to the macro pin, which
would cut the test's path to the pin (section 12.6).

14.10 Power and IR during the test
----------------------------------

The power of the test is measured by the project's own script on the
routed database at the typical corner at 130 MHz, with the activity of the
bench's test run, over one bank's solid and alternating March C- in the
middle of the test. The static IR drop of both rails is computed with the
same activity. ``make bist-power`` runs both, and fails above 38 mW or
above 3% on either rail. The drop is local to the bank under test, about
8 mA into one macro, against a workload drop of 0.26% at 130 MHz (run r21)
spread over the die. Scaled by current, one bank's drop is expected at
about 0.3 to 0.5%, within 3% unless the grid over that bank is about seven
times weaker than the average. The grid is the same over every bank
(section 8), so one bank's window stands for all ten.

14.11 Verification
------------------

The bench run ``+test=bist``, written from this section and the interface
document by an engineer who did not write ``mem_bist``, checks a pass on good
banks with the status and the cycle count against the reference model, a
test with CHECK set, the refused starts and enables, a core reset in mid-test,
and the workload after a test, whose frames must equal those after a
reset.

Faults are injected into the kit's behavioral model of the macro by
``make bist-faults``, which builds the bench with a copy of the kit's model
that a hook of the project modifies at build time, each fault in a different
bank and so in a different group: a stuck bit, a transition fault, an
address decoder fault (two addresses that reach one word) and a coupling
fault that shows in one address order only. A stuck bit of a read capture
register is forced on the design's flop. Each fault is run with BANKS
selecting its bank alone, and the failing bank, address, element,
background and bits in MBIST_STAT, MBIST_BITS0 and MBIST_BITS1 are checked
against the bench's own March C- model of the faulty bank. One more run
with every fault and all ten banks checks MBIST_FAILS and that the record
is the earliest failure.
Sign-off's bench reaches nothing inside the design, so its gate-level runs
test the good banks and the CHECK test, and ``make bist-faults-gates`` runs
the injected faults on the synthesized and the final netlist.

15 Compact derivative
=====================

15.1 Outline
------------

The derivative ``cachalote_compact`` is the released block in less height,
for a second focal-plane chip. It has the same RTL, ports, clocks, modes,
speed grades and targets as the released block, and its die area is
limited to 3,900,000 um2 at the released width of 2,551.50 um, so it is at
most 1,528 um high. The released block stays as it is, and every setting
that depends on the outline stands in flow/outline_compact.tcl, which only
the derivative's build reads (``make ... OUTLINE=compact``, in
build/compact/).

The height comes out of the channels, not the spine. The released block
holds 0.91 mm2 of cells in its spine after placement and 0.99 mm2 in the
final layout (run r27), so a narrower spine would raise its density from
about 64% to over 90%. With the width kept, the two bank columns keep
their x positions and the spine between the halos keeps its 921.76 um. The
outline follows from the bank slots of section 15.2.

::

   core rows = 398 (a column of slots, section 15.2) x 3.78 um = 1,504.44 um
   core      = 2,531.04 x 1,504.44 um = 3.808 mm2
   die       = 2,551.50 x 1,527.12 um = 3.896 mm2  (10.08 um and 11.34 um margins)
   spine     = 1,736.32 - 814.56 = 921.76 um between the halos

At the floorplan the macros and the frozen cell area of section 6.1 fill
59.0% of the core, against 52.9% in the released block.

15.2 Channel heights
--------------------

Each column holds five slots, a bank of 51 rows (191.34 um) and its
channel, stacked from the south edge as in section 6.2. A channel must
hold its rows of cells and carry the nets through its mouth into the spine.

The rows are not the limit. After both halos a channel of 107.28 um leaves
67 um, or 17 rows, for cells. The two rows of capture flops, the hold cells
at the bank inputs (at most 49 a channel in the released block) and up to
five spare groups fill fewer than five of them. The memory test's column
registers stand in the spine in front of the middle channels (section 14.9).

The nets bind. A net from the channel to the spine crosses the slot's
inner edge on a horizontal layer. Over the channel that is Metal3 or Metal5,
over the bank only Metal5, because the bank's abstract blocks Metal3. With
the global router's layer adjustments (Metal3 0.5, Metal5 0.15) a slot
offers

::

   tracks = h x (0.50 + 0.85) / 0.42 + 191.34 x 0.85 / 0.42
          = 3.21 h + 387           (h the gap between the banks, in um)

The nets through each mouth were counted on the released block's placed
database (run r27, flow/channel_nets.tcl): from 416 (``sky2_0``) to 520
(``sky1_0``), with 492 at ``sg_a1``. The derivative's own placement
(run r28) puts 535 through the ``sky1_0`` mouth, and that count is used
below. Its busiest slots ran at 58% to 62% of
their tracks, and release 1.6's global-route overflow (35 gcells, record of
run r26) lay entirely in the vertical direction at the inner ends of the
``sg_b0``, ``sg_b1``, ``sky1_0`` and ``sky1_1`` channels, where the column
registers stand, with none across a mouth. A slot is therefore sized for
at most 75% of its tracks, which leaves room for the hold cells and
buffers that the later stages add (the released counts grew by up to 11%
from placement to the final layout).

::

   h >= (N / 0.75 - 387) / 3.21

   sky1_0  N = 535 (derivative)  h >= 102 um
   sg_a1   N = 492               h >=  84 um
   others  N <= 480              h >=  79 um

Equal slots of 79 rows (298.62 um) give a gap of 107.28 um, above every
channel's need, in 395 rows. The 1,528 um ceiling leaves three rows more,
which go to the two busiest channels, ``sg_a1`` (event pins) and
``sky1_0`` (trigger pins and a column register), as slots of 82 rows with
a gap of 118.62 um. On the derivative's placed database (run r28) the
mouths carry 419 to 535 nets, at 58% to 70% of their tracks.

The channel heights, as the floorplan script gives them, are in this table.
The channel is the slot less the bank's 51 rows. The gap between two banks
is 1.44 um more, since a bank is 191.34 um high, and the gap of ``sky2_0``
ends at the core edge.

========== ====== ======== =========== ============ ======
bank       column slot     channel     gap (um)     nets
========== ====== ======== =========== ============ ======
``sg_a0``  west   79 rows  105.84 um   107.28       450
``sg_a1``  west   82 rows  117.18 um   118.62       492
``sg_b0``  west   79 rows  105.84 um   107.28       460
``sg_b1``  west   79 rows  105.84 um   107.28       440
``sky2_0`` west   79 rows  105.84 um   105.84       419
``sky0_0`` east   79 rows  105.84 um   107.28       450
``sky0_1`` east   79 rows  105.84 um   107.28       477
``sky1_0`` east   82 rows  117.18 um   118.62       535
``sky1_1`` east   79 rows  105.84 um   107.28       464
``sky2_1`` east   79 rows  105.84 um   107.28       462
========== ====== ======== =========== ============ ======

15.3 Macros and pins
--------------------

The banks keep the released columns, orders and orientations. Their lower
left corners in die coordinates, as the floorplan script placed them in
run r28, are given in this table.

========== ====== ====== =========== ============ ==========
macro      column orient x (um)      y (um)       pins face
========== ====== ====== =========== ============ ==========
``sg_a0``  west   R0     10.08       1,323.00     south
``sg_a1``  west   R0     10.08       1,024.38     south
``sg_b0``  west   R0     10.08       714.42       south
``sg_b1``  west   R0     10.08       415.80       south
``sky2_0`` west   R0     10.08       117.18       south
``sky0_0`` east   MX     1,756.32    1,217.16     north
``sky0_1`` east   MX     1,756.32    918.54       north
``sky1_0`` east   MX     1,756.32    608.58       north
``sky1_1`` east   MX     1,756.32    309.96       north
``sky2_1`` east   MX     1,756.32    11.34        north
========== ====== ====== =========== ============ ==========

Every pin keeps its released edge and place by the rules of section 6.3,
which the floorplan script applies by query: the event pins in the mouth of
the ``sg_a1`` channel, the trigger pins in the mouth of the ``sky1_0``
channel, core_clk and core_rst_n at the northeast corner, the register
interface on the north edge and the scan ports on the south edge over the
spine's middle half.

15.4 Grid, clock tree and spares
--------------------------------

The supply grid keeps the layers, strap widths and pitches of section 8,
and its straps reach the smaller core. The clock trunk, the hub at the
spine's centre and a tap at the mouth of each channel are placed by query
as in section 7, so they move with the channels. The balance of the tree
groups gives one more stage to a group that is early by more than 0.3 of
its last stage, where the released block stops at half a stage: at half a
stage the clock pin of ``sky0_0``, the bank nearest the clock pin, stayed
61 ps early and the skew over every sink came to 0.588 ns, against 0.510 ns
with the derivative's setting (run r28). The spare groups
keep the rules of section 12: a reach of 150 um, a group in each channel
and one within 100 um of each edge's pins.

15.5 Sign-off
-------------

The derivative has its own limits, those of the released block with the
die-area goal replaced by the ceiling of 3,900,000 um2, and the same core
clock limit of 8.695 ns, so that one limits file serves its 130 MHz grade
(signoff/cachalote_compact.toml) and its 115 MHz base grade
(signoff/cachalote_compact_base.toml) on the same layout. Its metal-only
rehearsal is signed off by signoff/metal_eco_proof_compact.toml. Its
hand-off views stand in views/compact/. The project's floorplan check holds
the derivative to the released width, the height and area ceilings and the
spine width instead of the 3:2 outline at 53% utilization, and to the same
keep-outs, pin sides, orientations, chains and layers.
