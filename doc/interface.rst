=======================
Cachalote-IMT interface
=======================

1 Ports
=======

Cachalote-IMT has three interfaces, each in its own clock domain and on its
own edge of the die. Events come in on the event stream (fe_clk, west),
configuration and status are reached through an AHB-Lite slave (ahb_clk,
north), and records leave on the trigger stream (core_clk, east). The design
and the arithmetic behind them are in the Cachalote-IMT specification. The ports are
listed in this table.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 14 10 44

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - core_clk
     - 1
     - in
     -
     - north
     - core clock, at the northeast corner
   * - core_rst_n
     - 1
     - in
     - async
     - north
     - core reset, active low
   * - fe_clk
     - 1
     - in
     -
     - west
     - front-end clock
   * - fe_rst_n
     - 1
     - in
     - async
     - west
     - front-end reset, active low
   * - ahb_clk
     - 1
     - in
     -
     - north
     - fabric clock
   * - ahb_rst_n
     - 1
     - in
     - ahb_clk
     - north
     - fabric reset, active low, released synchronously by the fabric
   * - evt_data
     - 32
     - in
     - fe_clk
     - west
     - event word, section 2.1
   * - evt_valid
     - 1
     - in
     - fe_clk
     - west
     - event offered
   * - evt_ready
     - 1
     - out
     - fe_clk
     - west
     - event can be taken
   * - hsel
     - 1
     - in
     - ahb_clk
     - north
     - slave select
   * - haddr
     - 12
     - in
     - ahb_clk
     - north
     - byte address
   * - htrans
     - 2
     - in
     - ahb_clk
     - north
     - transfer type
   * - hwrite
     - 1
     - in
     - ahb_clk
     - north
     - write when 1
   * - hsize
     - 3
     - in
     - ahb_clk
     - north
     - transfer size, only 2 (32 bits) is supported
   * - hwdata
     - 32
     - in
     - ahb_clk
     - north
     - write data
   * - hready
     - 1
     - in
     - ahb_clk
     - north
     - previous transfer done
   * - hreadyout
     - 1
     - out
     - ahb_clk
     - north
     - transfer done
   * - hrdata
     - 32
     - out
     - ahb_clk
     - north
     - read data
   * - hresp
     - 1
     - out
     - ahb_clk
     - north
     - ERROR when 1
   * - trg_data
     - 32
     - out
     - core_clk
     - east
     - record word, section 5
   * - trg_valid
     - 1
     - out
     - core_clk
     - east
     - word offered
   * - trg_last
     - 1
     - out
     - core_clk
     - east
     - last word of a record
   * - trg_ready
     - 1
     - in
     - core_clk
     - east
     - word can be taken
   * - scan_en
     - 1
     - in
     - static
     - south
     - scan shift enable
   * - test_mode
     - 1
     - in
     - static
     - south
     - test mode, bypasses the reset synchronizers
   * - scan_in
     - 8
     - in
     - chain clock
     - south
     - chain inputs, chains 0 to 5 on core_clk, 6 on fe_clk, 7 on ahb_clk
   * - scan_out
     - 8
     - out
     - chain clock
     - south
     - chain outputs, as scan_in

In func mode scan_en and test_mode must be 0, and every scan_out is then 0. The shift mode and the chains are described in
section 5.5 of the specification.

2 Event stream
==============

2.1 Event word
--------------

An event word holds a pixel and an energy channel, laid out as in this table.

======== ========= ===================================================
bits     field     meaning
======== ========= ===================================================
9:0      pixel     shadowgram pixel, 0 to 1023
21:10    channel   energy channel, compared with EDGE0 to EDGE3
31:22    time tag  the front end's time tag, ignored by the block
======== ========= ===================================================

2.2 Handshake
-------------

An event is taken at a rising edge of fe_clk at which evt_valid and evt_ready
are both 1. evt_ready comes from a flop and does not depend on evt_valid.
The block reads evt_data only at such an edge, so it puts no rule on the
source between events. evt_ready is 0 while the FIFO is full. The port
sustains one event every fe_clk cycle (section 4.5 of the specification).

2.3 Fate of an event
--------------------

A taken event crosses into the core domain and is counted in the window that
is open when it leaves the FIFO (section 3.1 of the specification). The port
does not show that cycle, and the crossing takes a few core cycles, so an
event taken near a close can fall into either window. The testbench takes
the window of an event from the cycle it leaves the FIFO.

While CTRL.enable is 0, and while an enable is clearing the banks before the
first window opens, evt_ready behaves as usual. The events taken are drained
from the FIFO and discarded. They are not counted in DROPPED, in any frame
record or in any shadowgram.

2.4 Resets
----------

evt_ready is 0 while fe_rst_n is asserted, and it falls at most 3 fe_clk
cycles after core_rst_n falls. Events taken in those cycles are discarded.
It stays 0 until the front end sees both domains out of reset. It is 0 in the
first fe_clk cycle after either reset ends, so an event offered then waits.
It rises at most 6 fe_clk cycles after fe_rst_n rises, or at most 3 core_clk
and 6 fe_clk cycles after core_rst_n rises, once the other reset is also
released. A reset of either domain discards the events in the FIFO without
counting them. The minimum length of each reset is given in section 5.4 of
the specification.

3 AHB-Lite slave
================

3.1 Transfers
-------------

A transfer is taken when hsel, hready and htrans[1] are 1 (NONSEQ or SEQ).
Each taken transfer is handled as a single access, and there is no burst
behaviour. An IDLE or BUSY transfer, or a cycle with hsel at 0, gets a
zero-wait OKAY response. Only aligned 32-bit accesses are supported, so
hsize must be 2 and haddr[1:0] must be 0. All 12 address bits are decoded,
and no register has an alias.

The slave checks the size, the alignment, the address, the direction and
the core reset in the address phase. A transfer that fails one of these
checks gets its ERROR response at once. Any other transfer has wait states
(hreadyout at 0) in its data phase until it is answered. It is passed to the
core through the register bridge, unless the written value is out of range,
which is found after at least one wait state. The number of wait states
depends on the phase of the clocks, and it is at most 32. A write is
answered only after the core has carried it out, so the next access observes
it.

The responses are given in this table. hrdata is valid only in the OKAY cycle
of a read. At other times its value is not specified, but it is never
unknown after ahb_rst_n.

=============== ====================== ==================================
response        cycle                  outputs
=============== ====================== ==================================
wait            each wait state        hreadyout 0, hresp 0
OKAY            one cycle              hreadyout 1, hresp 0
ERROR           first cycle            hreadyout 0, hresp 1
ERROR           second cycle           hreadyout 1, hresp 1
=============== ====================== ==================================

3.2 ERROR cases
---------------

A transfer gets ERROR in the cases listed below, and then changes nothing.
A read that gets ERROR has no side effect either.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - checked by
     - wait states
   * - hsize is not 2, or haddr[1:0] is not 0
     - slave
     - none
   * - address not in the register map
     - slave
     - none
   * - write to a RO register
     - slave
     - none
   * - the core domain is in reset, as the slave sees it (section 3.3)
     - slave
     - none
   * - write to WINDOW of a value outside 65,536 to 524,288, or to STACK
       with F1 or F2 at 0
     - slave or core
     - yes
   * - write to a CFG register, or any access to MASK, while CTRL.enable or
       STATUS.busy is 1
     - core
     - yes
   * - write to CTRL that sets enable while enable is 0 and busy is 1, or
       while the memory test runs
     - core
     - yes
   * - write to MBIST_CTRL or MBIST_CHECK while the memory test runs, or to
       MBIST_CTRL with START at 1 while CTRL.enable or STATUS.busy is 1
     - core
     - yes

3.3 Resets
----------

While ahb_rst_n is asserted the slave drives hreadyout at 1 and hresp at 0.
ahb_rst_n is used directly, so a transfer whose address phase is in the first
ahb_clk cycle after it rises is taken and answered by the usual rules.

The slave sees a core reset through a synchronizer. It takes the core as in
reset from at most 3 ahb_clk cycles after core_rst_n falls until at most 3
core_clk and 3 ahb_clk cycles after it rises. A transfer taken in that time
gets ERROR, and so does a transfer in the first ahb_clk cycle after
core_rst_n rises. A transfer still waiting for the core when the slave sees
the core reset ends with ERROR. Whatever it did in the core is undone by the
reset.

When ahb_rst_n asserts during a transfer, the master sees no response. An
access that the core had accepted before it saw the fabric reset takes effect
whole, and one it had not accepted has no effect. Which of the two happens is
not visible at the port, so the order is free. The registers, the
configuration and the running frames are unchanged by ahb_rst_n.

4 Registers
===========

4.1 Register map
----------------

The registers are listed in this table by byte address. They are reset by
core_rst_n only. The access kinds are RW (read and write), RO (read
only), CFG (configuration, written only while the block is idle) and PORT
(the mask data port).

========= =========== ====== ============ ============================================
address   name        access reset        content
========= =========== ====== ============ ============================================
0x000     CTRL        RW     0x0000_0000  enable and export arm
0x004     STATUS      RO     0x0000_0000  state and sticky flags
0x008     FRAME       RO     0x0000_0000  [23:0] windows closed since enable
0x00C     DROPPED     RO     0x0000_0000  [31:0] dropped events since enable
0x010     OVERRUN     RO     0x0000_0000  [15:0] overruns since enable
0x014     MASKPTR     RO     0x0000_0000  [4:0] mask word of the next MASK access
0x020     WINDOW      CFG    0x0007_04E0  [19:0] window length in core cycles
0x024     STACK       CFG    0x0000_1010  stack factors F1 and F2
0x028     BANDSEL     CFG    0x0000_000F  [3:0] bands summed by the correlator
0x030     EDGE0       CFG    0x0000_0000  [11:0] lower channel edge of band 0
0x034     EDGE1       CFG    0x0000_0400  [11:0] lower channel edge of band 1
0x038     EDGE2       CFG    0x0000_0800  [11:0] lower channel edge of band 2
0x03C     EDGE3       CFG    0x0000_0C00  [11:0] lower channel edge of band 3
0x040     M2_0        CFG    0x0000_0190  [11:0] m^2 of timescale 0, in 1/16
0x044     M2_1        CFG    0x0000_0190  [11:0] m^2 of timescale 1, in 1/16
0x048     M2_2        CFG    0x0000_0190  [11:0] m^2 of timescale 2, in 1/16
0x050     VFLOOR_0    CFG    0x0000_0040  [15:0] variance floor code, timescale 0
0x054     VFLOOR_1    CFG    0x0000_0040  [15:0] variance floor code, timescale 1
0x058     VFLOOR_2    CFG    0x0000_0040  [15:0] variance floor code, timescale 2
0x060     THRESH_0    CFG    0x0000_0000  [31:0] signed threshold of timescale 0
0x064     THRESH_1    CFG    0x0000_0000  [31:0] signed threshold of timescale 1
0x068     THRESH_2    CFG    0x0000_0000  [31:0] signed threshold of timescale 2
0x080     MASK        PORT   not reset    mask word at MASKPTR
0x0C0     MBIST_CTRL  RW     0x03FF_0000  memory test start, check and banks
0x0C4     MBIST_CHECK RW     0x0000_0000  read that a check test expects inverted
0x0C8     MBIST_STAT  RO     0x0000_0000  memory test state and first failure
0x0CC     MBIST_FAILS RO     0x0000_0000  [9:0] banks that failed
0x0D0     MBIST_BITS0 RO     0x0000_0000  [31:0] failing bits 31:0 of the first failure
0x0D4     MBIST_BITS1 RO     0x0000_0000  [31:0] failing bits 63:32 of the first failure
0x0D8     MBIST_CYC   RO     0x0000_0000  [16:0] core cycles of the last memory test
========= =========== ====== ============ ============================================

The reset values give a window of 460,000 cycles (4.000 ms at 115 MHz), F1 = F2 = 16, all
four bands, bands starting at channels 0, 1,024, 2,048 and 3,072, m = 5 (m^2
= 400/16) and a variance floor of 64 counts^2. The codes and the arithmetic
that use these registers are in sections 2.4 and 3 of the specification.
Unused bits read as 0 and are ignored on write. The range check of WINDOW
takes the whole 32-bit word, so a value with any of bits 31:20 set is out of
range.

The block is sold in two speed grades, 115 and 130 MHz, which differ only in
the core clock. At 130 MHz the reset value gives a 3.538 ms window, so
software must write 520,000 to WINDOW before the first enable for a 4 ms
window. Every latency in this document is counted in core cycles and holds
at both grades.

4.2 Fields
----------

The registers with more than one field are laid out as in this table.

========== ====== ============ =========================================================
register   bits   field        meaning
========== ====== ============ =========================================================
CTRL       0      enable       1 runs the block, 0 stops it (section 4.3)
CTRL       1      export_arm   1 arms an export at the next close, cleared by hardware
                               when the export is taken, 0 disarms
STATUS     0      busy         1 from an enable until the block is idle again
STATUS     1      clearing     1 while a clear sweep runs: the sweeps of an enable, and
                               the clear of the frozen pair after each frame's last pass
STATUS     2      window_open  1 while a window is open
STATUS     3      sky_sat      sticky, a sky value, stack or code saturated
STATUS     4      shadow_sat   sticky, an event lost its increment at a full band count
STACK      7:0    F1           base windows per 64 ms stack, 1 to 255
STACK      15:8   F2           64 ms stacks per 1.024 s stack, 1 to 255
========== ====== ============ =========================================================

4.3 Control
-----------

Writing CTRL with enable at 1 while enable is 0, busy is 0 and no memory
test runs (section 4.6) starts the block as section 4.1 of the specification describes. busy rises in the cycle
the write takes effect, and clearing is 1 until the clear sweeps of all ten
banks have ended. The sticky flags, FRAME, DROPPED and OVERRUN are cleared at
that point. The write that sets enable writes export_arm too, so an export
armed while the block was stopped is taken at the first close only if that
write keeps bit 1 at 1.

Writing enable at 1 while enable is already 1 leaves the block running and
is answered OKAY, and export_arm takes the written value. This is how an
export is armed while the block runs. Writing enable at 1 while enable is 0
and busy is 1 gets ERROR, and CTRL keeps its value.

Writing enable at 0 stops the block from the next core cycle. The open window
is discarded, and a frame already started runs to its frame record. busy
falls when no frame is in progress, no clear sweep runs and the mask ring is
back at word 0. A window discarded by a stop still counts its dropped events
in DROPPED.

The close of a window takes the export when export_arm is 1 in its close
cycle. export_arm is then cleared, and frame n's record shows the export in
status bit 5.

4.4 Counters and status
-----------------------

FRAME counts the windows closed since the enable and wraps at 2^24. After the
close of window n it reads n + 1, and frame n's records carry n. DROPPED
counts the events dropped by the band lookup in open windows since the enable
and saturates at 2^32-1. OVERRUN counts the overruns of section 5.6 and
saturates at 65,535. A read of any register captures it in one core cycle, so
it never mixes two values.

sky_sat is set by a saturation of a lane value, of a stack, or of a mean or
variance code. The saturation of E in a trigger record does not set it.
shadow_sat is set by an event whose band count is already 65,535, so that
its increment is lost. A count that only reaches 65,535 does not set it.

4.5 Mask data port
------------------

The mask is held in a ring of 32 words of 32 bits. Mask bit i is bit (i mod
32) of word (i div 32), and MASKPTR names the word that the next MASK access
reaches. A write to MASK replaces that word with hwdata, a read returns it,
and either advances MASKPTR by 1 modulo 32. The ring moves by a whole word in
the core cycle in which the access is carried out, so the next access sees
the new MASKPTR, and the mask is complete when an enable that follows the
last MASK write takes effect.

MASK can be read and written only while enable and busy are both 0. At any
other time a MASK access gets ERROR and leaves the ring and MASKPTR as they
are, so nothing can move the ring while the correlator uses it. An enable
rotates the ring back to word 0, so the correlator uses the mask as written
even after a read left MASKPTR elsewhere. The rewind takes (32 - MASKPTR) mod
32 core cycles, at most 31, and ends inside the 512-cycle clear sweeps of the
enable. The first window therefore opens after the sweeps for every MASKPTR.
MASKPTR is specified only while busy is 0, and it is 0 when busy falls.

core_rst_n sets MASKPTR to 0 but does not reset the ring, whose content and
position are then unknown. The 32 words must be written after a core reset
before the block is enabled.

4.6 Memory test
---------------

The memory test of section 14 of the specification runs March C- over the
selected banks, one bank at a time, while the block is stopped. Bank k
(0 to 9) is ``sg_a0``, ``sg_a1``, ``sg_b0``, ``sg_b1``, ``sky0_0``,
``sky0_1``, ``sky1_0``, ``sky1_1``, ``sky2_0``, ``sky2_1`` in this order. The
fields of its registers are given in this table.

============ ====== ========== ===============================================
register     bits   field      meaning
============ ====== ========== ===============================================
MBIST_CTRL   0      START      write 1 to start the test, reads 0
MBIST_CTRL   1      CHECK      1 makes the test expect the complement in the
                               read that MBIST_CHECK names
MBIST_CTRL   25:16  BANKS      bank k is tested when bit 16 + k is 1
MBIST_CHECK  8:0    ADDR       address of the checked read
MBIST_CHECK  19:16  BANK       bank of the checked read, 10 to 15 name none
MBIST_CHECK  22:20  ELEMENT    March element of the checked read, 1 to 5
                               (0, 6 and 7 name none)
MBIST_CHECK  23     BACKGROUND background of the checked read
MBIST_STAT   0      RUNNING    1 while the test runs
MBIST_STAT   1      DONE       1 after a test has ended, 0 while one runs
MBIST_STAT   2      FAIL       1 when a compare has failed in this test
MBIST_STAT   6:4    ELEMENT    March element of the first failure, 1 to 5
MBIST_STAT   7      BACKGROUND background of the first failure, 0 solid,
                               1 alternating
MBIST_STAT   11:8   BANK       bank of the first failure
MBIST_STAT   24:16  ADDR       address of the first failure
============ ====== ========== ===============================================

The field layout of MBIST_CTRL matches the table, with bits 15:2 and 31:26
unused. The elements and backgrounds are those of section 14.2 of the
specification. The first failure is the earliest read of the test whose
word differed from the expected word in any bit, and MBIST_BITS1 and
MBIST_BITS0 give the bits in which it differed, bit i of the word at bit i
of the pair. ELEMENT, BACKGROUND, BANK, ADDR and the two BITS registers are 0
while FAIL is 0. MBIST_FAILS bit k is 1 when some read of bank k failed.

A test is run by this sequence:

1. Stop the block (CTRL.enable 0) and wait until STATUS.busy reads 0.
2. Optionally write MBIST_CHECK, and write MBIST_CTRL with BANKS, CHECK and
   START at 1.
3. Poll MBIST_STAT until DONE is 1.
4. Read FAIL, MBIST_FAILS and the first failure. A test with CHECK at 0 passes
   when FAIL is 0.
5. Enable the block, whose clear sweeps remove the test data from every
   bank.

A write to MBIST_CTRL with START at 1 that is not refused starts the test
in the core cycle after it arrives. BANKS and CHECK take the written values,
RUNNING rises, and DONE, FAIL, MBIST_FAILS, the first failure, both BITS
registers and MBIST_CYC are cleared. RUNNING stays 1 for 10,240 core cycles
for each selected bank plus 4, 102,404 cycles with all ten banks. It then
falls in the cycle that DONE rises. FAIL, the first failure, both BITS
registers and MBIST_FAILS are written as the failures are found, and are
final when DONE rises. MBIST_CYC counts the cycles with RUNNING at 1 and
holds the count after the test. A start with BANKS at 0 runs the 4 cycles
and passes. A write to MBIST_CTRL with START at 0 sets BANKS and CHECK
without a start, also while CTRL.enable or STATUS.busy is 1, and is refused
only while the test runs. STATUS.busy stays 0 through a test, which is not
a frame.

With CHECK at 1, the read of word ADDR of bank BANK in element ELEMENT with
background BACKGROUND, as MBIST_CHECK names them, expects the complement of
its word. If that bank is selected, has no fault, and no earlier selected
bank fails, the test fails with that element, background, bank and address,
and all 64 BITS at 1. This shows that the compare and the failure record of
that bank work before a pass is trusted, and production test runs it once
for each bank.

The outcomes of requests that meet the test are given in this table. Each
access reaches the core alone through the register bridge and is decided on
the state in the core cycle in which it arrives.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - request
     - outcome
   * - START at 1 while CTRL.enable or STATUS.busy is 1, which includes the
       clear sweeps of an enable and a stopped block that is still busy
     - ERROR; BANKS, CHECK and the result are unchanged
   * - write to MBIST_CTRL or MBIST_CHECK, with any START, while RUNNING is 1
     - ERROR; the test runs on unchanged
   * - write to CTRL with enable at 1 while RUNNING is 1
     - ERROR; CTRL keeps its value
   * - write to CTRL with enable at 0, or to a CFG register, while RUNNING
       is 1
     - taken as usual; the test runs on
   * - access to MASK while RUNNING is 1
     - taken as usual (section 4.5); the ring is not a bank
   * - read of a test register while RUNNING is 1
     - OKAY; MBIST_CYC and the failure fields may change between two reads
   * - access in the last cycle with RUNNING at 1, at whose end the result
       is written
     - decided with RUNNING at 1; a status read returns RUNNING 1 and DONE
       0. An access in the next cycle sees RUNNING 0, DONE 1 and the result
   * - core_rst_n asserted, in any cycle of the test
     - the test stops; every test register returns to its reset value, so
       DONE reads 0; the banks keep part of the test data
   * - ahb_rst_n asserted while the test runs
     - the test runs on; an access cut by it follows section 3.3
   * - START cut by ahb_rst_n
     - either the test started or nothing changed, and MBIST_STAT may not
       tell which after an earlier test with the same BANKS; a second START
       gets ERROR if the first one runs and starts a test if it did not

No clear sweep runs after a reset: the banks hold unknown data until the next
enable clears them, and a test may start at once after a reset. MBIST_CTRL,
MBIST_CHECK and the result registers are reset by core_rst_n only.

5 Trigger stream
================

5.1 Handshake
-------------

A word is taken at a rising edge of core_clk at which trg_valid and trg_ready
are both 1. trg_valid does not depend on trg_ready. Once trg_valid rises in a
record it stays at 1 until the record's last word is taken, and trg_data and
trg_last hold their value while trg_valid is 1 and trg_ready is 0. trg_last
is 1 on the last word of each record. Between records trg_valid may fall, or
the next record may follow at once. trg_data and trg_last carry meaning only
while trg_valid is 1. trg_valid is 0 while the core domain is in reset, and a
record in progress at a core reset is lost without its last word, so the
receiver must be reset with core_rst_n.

5.2 Records of a frame
----------------------

Frame n starts at the close of window n and sends its records in this order:
the export record, if the export was taken at that close, then its trigger
records (timescale 0, then 1, then 2, each in raster order), then its frame
record. The frame record is sent even when the frame has no trigger. Frame
n's records all go out before frame n+1's, unless frame n overruns (section
5.6). A frame started before a stop still sends all its records.

5.3 Header word
---------------

Every record starts with a header word, laid out as in this table.

======== ========== ============================================================
bits     field      meaning
======== ========== ============================================================
31:28    type       1 trigger, 2 frame, 3 export, 4 export end, 15 abort
27:26    timescale  timescale of a trigger record, 0 in the other records
25:24    zero       0
23:0     frame      frame number n, modulo 2^24
======== ========== ============================================================

5.4 Records
-----------

A trigger record has four words, as this table gives. E and stack' are
defined in sections 3.3 and 3.5 of the specification.

====== ======================================================================
word   content
====== ======================================================================
0      header, type 1, timescale t, frame n
1      bits 9:0 sky pixel s, bits 31:10 zero
2      E(r, c), saturated to 32 bits signed
3      stack' of the centre pixel, sign-extended to 32 bits, trg_last = 1
====== ======================================================================

An export record has 2,050 words and carries the shadowgram of window n, as
this table gives.

=========== =================================================================
word        content
=========== =================================================================
0           header, type 3, timescale 0, frame n
2j + 1      bits 31:0 of the shadowgram word of pixel j, j = 0 to 1023
2j + 2      bits 63:32 of the shadowgram word of pixel j
2049        end word {4'd4, 4'd0, n[23:0]}, trg_last = 1
=========== =================================================================

A frame record has four words, as this table gives. Its status word is laid
out in section 5.5.

====== ======================================================================
word   content
====== ======================================================================
0      header, type 2, timescale 0, frame n
1      bits 9:0 count0, 19:10 count1, 29:20 count2, 31:30 zero
2      status
3      events dropped in window n, saturating at 2^32-1, trg_last = 1
====== ======================================================================

count_t is the number of triggers that timescale t found in frame n, the
unreported ones over the cap of 160 included, saturating at 1,023. It is 0
for a timescale that does not close in frame n.

An abort word ends a record that was cut, in place of the rest of that
record. It is laid out as in this table.

====== ======================================================================
word   content
====== ======================================================================
last   {4'd15, 4'd0, n[23:0]}, with n the frame number of the record it
       ends, trg_last = 1
====== ======================================================================

Data words of an export never carry trg_last, so a receiver finds the end of
an export by trg_last alone. The last word then tells a complete export (type
4) from a cut one (type 15).

5.5 Frame status
----------------

The status word of frame n's record is laid out as in this table.

======== ============ =========================================================
bits     field        meaning
======== ============ =========================================================
0        overrun      frame n-1 overran at the close of window n
1        export_cut   the clear cut the export of frame n-1 (section 5.6)
2        cap          a timescale found more than 160 triggers in frame n
3        sky_sat      a sky saturation occurred in frame n
4        shadow_sat   an event of window n lost its increment at a full band
                      count (section 4.4)
5        export       frame n carries an export
8:6      closing      closing[2:0] of frame n
31:9     zero         0
======== ============ =========================================================

Bits 0 and 1 report on frame n-1. They are 0 in frame 0, and flags left
pending by a stop are dropped at the next enable. An export cut only by an
overrun shows in bit 0 alone.

5.6 Overrun and cut records
---------------------------

Frame n-1 overruns when its frame record has not been sent by the close of
window n. A record counts as sent when its last word is taken, and a last
word taken in the close cycle itself counts as sent. With trg_ready held high
a frame never overruns. The overrun acts at the port two cycles after the
close cycle, as follows:

* A record of frame n-1 whose word on the port in that cycle is not its last
  word is cut. That word is completed, and an abort word follows as the
  record's last word. The rest of the record is dropped.
* A record whose last word is on the port in that cycle is whole. It ends
  when that word is taken, with no abort word.
* The records of frame n-1 not started by then are dropped.
* OVERRUN is incremented, and frame n's frame record has status bit 0 set,
  even when the frame record of frame n-1 ends whole.

The frozen shadowgram is cleared right after the last pass of its frame. If
the export has not read every pixel by then, the export record is cut. It
carries the data words of the pixels already read, which are the first 2k
data words of the full record for some k from 0 to 1,023, and then an abort
word in place of the rest and of the end word. The next frame's record has
status bit 1 set. The export reads at most six pixels ahead of the data words
taken at the port, so a cut export carries at most 12 data words more than
were taken by the time the clear starts. An export that has read every pixel
is complete and ends with its end word, however long trg_ready stays low.

A record is ended by at most one abort word. When an overrun meets an export
record that was already cut, the word on the port is completed and the abort
word follows it, and the data words still pending are dropped.

6 Requests that meet
====================

The outcome of each case in which two requests can meet on one register,
resource or cycle is given in this table. Where the outcome depends on an
order that the ports cannot set, the table says the order is free.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - case
     - outcome
   * - A CTRL write takes effect in the cycle in which the hardware clears
       export_arm for a taken export.
     - The written value wins. The export of that close is taken in any
       case, and a written 1 arms the next close as well.
   * - A CTRL write sets export_arm in a close cycle.
     - The close uses the value before the write, so the write arms the
       next close.
   * - A CTRL write clears enable in a close cycle.
     - The window closes and its frame runs. No further window opens.
   * - A CTRL write sets enable while enable is 0 and busy is 1.
     - ERROR, CTRL unchanged.
   * - A CTRL write sets enable while enable is already 1.
     - OKAY. The block runs on, and export_arm takes the written value.
   * - A CTRL write clears enable while the clear sweeps of an enable run.
     - No window opens. The sweeps and the rewind finish, and busy falls.
   * - A CFG write or a MASK access meets the fall of busy.
     - Checked in the cycle the core carries it out, so the order is free.
       Once STATUS reads busy at 0 it stays 0 until the next enable.
   * - A MASK access meets a rewind or a pass.
     - Cannot happen, because both run only while busy is 1, when MASK gets
       ERROR.
   * - An access follows a MASK access at once.
     - It waits until the ring has moved, and then sees the new MASKPTR.
   * - A read of STATUS, FRAME, DROPPED or OVERRUN meets an update.
     - The value before or after the update is returned, and the order is
       free.
   * - Two events to one pixel leave the FIFO in consecutive cycles, or at
       any spacing.
     - Both are counted. The later one takes the count of the earlier one
       from the bypass.
   * - An event leaves the FIFO in the close cycle of window n.
     - It is counted in window n. An event leaving in the next cycle is
       counted in window n+1. The cycle in which an event taken at the port
       leaves the FIFO is not fixed, so the order is free at the port.
   * - An event leaves the FIFO after the cycle in which a stop takes effect.
     - It is discarded and not counted.
   * - core_rst_n meets an AHB transfer.
     - ERROR, and nothing it did survives the reset.
   * - ahb_rst_n meets a transfer.
     - No response. The access takes effect whole or not at all, and the
       order is free.
   * - A transfer in the first ahb_clk cycle after ahb_rst_n rises.
     - Taken and answered by the usual rules.
   * - A transfer in the first ahb_clk cycle after core_rst_n rises.
     - ERROR.
   * - An event offered in the first fe_clk cycle after fe_rst_n or
       core_rst_n rises.
     - Not taken. It waits for evt_ready.
   * - Events taken between the fall of core_rst_n and the fall of evt_ready.
     - Discarded and not counted.
   * - trg_ready falls while the last word of a record is on the port.
     - The word and trg_valid hold until the word is taken, and the record
       ends then.
   * - The last word of frame n-1's frame record is taken in the close cycle
       of window n.
     - The record counts as sent, and there is no overrun.
   * - The last word of frame n-1's frame record is on the port but not taken
       in that close cycle.
     - Overrun. The record ends normally when the word is taken, with no
       abort word.
   * - The status word of frame n-1's frame record is taken in the close
       cycle of window n.
     - Overrun, counted in OVERRUN and status bit 0. The last word follows,
       and the record ends whole with no abort word.
   * - The header of frame n-1's frame record is taken in the close cycle of
       window n.
     - Overrun. With trg_ready high, words 1 and 2 are sent in the next two
       cycles, and the abort word follows them.
   * - An export is cut while its words wait at the port.
     - The words of the pixels already read are sent, then the abort word.
   * - An export cut and an overrun report on the same frame.
     - Frame n's record has status bits 0 and 1 both set.
