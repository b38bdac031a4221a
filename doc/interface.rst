==========================================
Frogmouth-PBC interface specification
==========================================

Frogmouth-PBC drives four NAND sites of a wafer-sort probe board. A microcoded
sequencer broadcasts NAND bus operations to four site engines, which drive their
sites through system-synchronous ports at half the core clock, compare the data
that returns against regenerated scrambled data, re-read codewords that exceed
the ECC threshold and log the results. The host loads programs and skip maps
and reads results over SPI. An IEEE 1149.1 TAP selects test mode and starts
memory BIST. This document defines what is seen at the pads and in the host
registers, exactly enough to verify the chip from.

1. Pins
=======

1.1 Signal pins
---------------

The chip has 69 signal pads and 14 supply pads. The table below lists the signal
pins. K is the site number (0 north, 1 east, 2 south, 3 west).

================  =====  ==========  ====================================================
Pin               Dir    Clock       Function
================  =====  ==========  ====================================================
clk               in     (clock)     core clock, 100 MHz (25 MHz in scan shift)
rst_n             in     clk         core and SPI reset, active low, see 4.1
siteK_dq[7:0]     inout  clk/2       NAND data, driven by the chip in CMD, ADDR, DOUT
siteK_ce_n        out    clk/2       chip enable, low while the current block is tested
siteK_cle         out    clk/2       command latch enable, high in a CMD bus cycle
siteK_ale         out    clk/2       address latch enable, high in an ADDR bus cycle
siteK_we_n        out    clk/2       write strobe, low in CMD, ADDR and DOUT bus cycles
siteK_re_n        out    clk/2       read strobe, low in a DIN bus cycle
siteK_rb_n        in     clk/2       ready/busy from the site, high when ready
spi_sck           in     (clock)     SPI clock, up to 25 MHz, mode 0
spi_cs_n          in     spi_sck     SPI chip select, active low
spi_mosi          in     spi_sck     SPI data in, sampled on the rising SCK edge
spi_miso          out    spi_sck     SPI data out, tri-state while spi_cs_n is high
irq               out    clk         interrupt, active high
tap_tck           in     (clock)     JTAG clock, up to 20 MHz
tap_tms           in     tap_tck     JTAG mode select
tap_tdi           in     tap_tck     JTAG data in
tap_tdo           out    tap_tck     JTAG data out, changes on the falling TCK edge
tap_trst_n        in     async       JTAG reset, active low
scan_en           in     clk         scan shift enable, used only in test mode
================  =====  ==========  ====================================================

The board holds ``tap_trst_n`` low at power-up and during functional operation,
so the TAP and the test-mode bit start in a known state.

1.2 Pad cells
-------------

The pad cells are the kit's. ``siteK_dq`` uses sg13g2_IOPadInOut30mA, the other
site outputs sg13g2_IOPadOut30mA and ``siteK_rb_n`` sg13g2_IOPadIn. ``spi_miso``
and ``tap_tdo`` use sg13g2_IOPadTriOut16mA, ``irq`` sg13g2_IOPadOut16mA, and
every other input sg13g2_IOPadIn. Core supply uses sg13g2_IOPadVdd and
sg13g2_IOPadVss, one of each on every side. The I/O supply uses
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss on the north, south and west sides.
The side, position and test-mode use of every pad are tabulated in
doc/pinout.rst, which scripts/pinout.tcl generates from the final database.

1.3 Test-mode pin sharing
-------------------------

Test mode is a bit of the TAP (section 7). In scan shift, which is test mode
with ``scan_en`` high, the DQ pads of each site carry two scan inputs and two
scan outputs, as the table below gives. Every other DQ pad is an input in shift.

============  =============  ======================
Pad           Shift use      Chain
============  =============  ======================
siteK_dq[0]   scan input     2K
siteK_dq[1]   scan input     2K+1
siteK_dq[2]   scan output    2K
siteK_dq[3]   scan output    2K+1
============  =============  ======================

In test mode the reset synchronizer is bypassed, so ``rst_n`` acts on the core
flip-flops directly, and the clock gates are enabled by ``scan_en``. In shift
the tester holds ``rst_n`` high and ``spi_cs_n`` low, since ``spi_cs_n`` high
resets the SPI frame flip-flops, and drives ``clk`` and ``spi_sck`` from one
clock. The TAP flip-flops and the first stage of every synchronizer are not on
a chain.

2. Site ports
=============

2.1 Bus cycles and phase
------------------------

The site ports are system-synchronous to ``clk`` at half its rate. A bus cycle is
two core cycles (20 ns). The pin electronics on the board sample the chip's
outputs and present the site's signals on the edges of their own 50 MHz clock,
which coincide with every second ``clk`` edge. Every port output register
changes only on those edges, and every port input register samples only on
them. All port paths are therefore two-cycle paths: outputs are valid 8 ns
before the next bus-cycle edge, and inputs are valid from 10 ns after one
bus-cycle edge to 2 ns after the next.

The core reset selects which ``clk`` edges are bus-cycle edges. Let E0 be a
bus-cycle edge of the pin electronics at which ``rst_n`` is released, rising at
the pin between 2 and 10 ns after E0, and let E1, E2 and so on be the
following ``clk`` edges. The first flip-flop of the reset synchronizer samples
the release at E1, and the second stage of every unit at E2, which ends the
core reset. The first
bus cycle of the chip then starts at E4, 40 ns after E0: port outputs change
only just after E4, E6, E8 and so on, and port inputs are sampled at those
edges. The release is timed as an ordinary single-cycle input, without an
exception, so that static timing proves that E1 is the edge that samples it.
With the test-mode bit set, the synchronizer is bypassed and ``rst_n`` resets
the core directly. The bus-edge flops then first toggle at E1, so port
outputs change only just after E2, E4 and so on.

2.2 Signals in a bus cycle
--------------------------

Each bus operation that reaches the port occupies one bus cycle and sets the
port outputs for it as the table below gives. The pin electronics shape the
actual strobe pulses inside the bus cycle.

==========  ====  ====  ====  ====  ========  ==============================
Operation   cle   ale   we_n  re_n  DQ drive  DQ value
==========  ====  ====  ====  ====  ========  ==============================
CMD         1     0     0     1     yes       mapped byte
ADDR        0     1     0     1     yes       mapped byte
DOUT        0     0     0     1     yes       mapped data byte (3.3)
DIN         0     0     1     0     no
idle        0     0     1     1     no
==========  ====  ====  ====  ====  ========  ==============================

WAIT and DELAY bus cycles are idle cycles. ``siteK_ce_n`` is high after reset
and stays high until the site executes a set-block operation of a block that is
not skipped. It is then low until a set-block operation of a skipped block, or
a wait-for-ready timeout, takes the site into skipping.

2.3 Returned data
-----------------

The byte for a read strobe in bus cycle N is presented by the pin electronics
during bus cycle N+2 and sampled by the chip at the edge that ends bus cycle
N+2. The ready/busy input is sampled at every bus-cycle edge.

2.4 Pin map
-----------

Probe wiring differs by site, so each site has a pin map register (PIN_MAP0 to
PIN_MAP3). Field j (bits 3j+2 to 3j) names the logical data bit that drives
port bit ``dq[j]``. A byte is mapped at the port output register for every
operation, whether it comes from the broadcast, the catch-up FIFO or the
re-read branch, and a received byte is inverse-mapped, logical bit map[j]
taking ``dq[j]``, before the compare. The register must hold a permutation of 0
to 7. The reset value is the identity.

3. Operations
=============

3.1 Bus operation format
------------------------

The sequencer emits 31-bit bus operations. The table below gives the fields.
In the catch-up FIFO, bit 31 holds the skip tag.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
30:28    opcode       see 3.2
27:20    byte         command, address or data byte
19:4     field        column, block, page, seed or delay count
3        seed         with SETPAGE: the field is a new scrambler seed
2        scramble     with DOUT and DIN: the data is scrambled
1        spare        0
0        cw_end       with DIN: the last data byte of a codeword
=======  ===========  ====================================================

3.2 Opcodes
-----------

The table below lists the opcodes.

======  ========  ================================================================
Code    Name      Action at the site
======  ========  ================================================================
0       CMD       one command bus cycle with the byte
1       ADDR      one address bus cycle with the byte
2       DOUT      one data-out bus cycle with the data byte
3       DIN       one read strobe, the returned byte compared with the data byte
4       WAIT      idle bus cycles until the site is ready (3.5)
5       SETBLK    field[12:0] is the block; looks up the skip map (3.4)
6       SETPAGE   field is the page (reseeds the scrambler), or the seed
7       DELAY     field bus cycles of idle, counted at the site port
======  ========  ================================================================

Set-block, set-page and DELAY 0 operations take no bus cycle of their own. A
site executes one a core cycle and issues the next bus operation in the first
bus cycle after the last of a run of them, so a run of n costs n/2 idle bus
cycles. The figure is rounded
down when the run starts in the first core cycle of a bus cycle (none for one,
one for two or three) and rounded up when it starts in the second. A run
starts in the second core cycle after a WAIT or DELAY, and after a bus
operation that reached an empty catch-up FIFO in the first core cycle of a bus
cycle.

3.3 Scrambler and data bytes
----------------------------

Each site has a 16-bit scrambler state S and a seed register. A set-page
operation with the seed flag loads the seed register from its field. A set-page
operation without it sets S to the seed XOR the page, or to 0x0001 where that is
zero. It also clears the codeword index and the codeword error count.

For DOUT and DIN, the data byte is the operation's byte XOR S[7:0] when the
scramble flag is set, and the byte alone otherwise. After a scrambled DOUT or
DIN, S advances by eight steps, each step being
S = {S[14:0], S[15] ^ S[13] ^ S[12] ^ S[10]}. A set-page operation with the seed
flag changes neither the page, the codeword index nor the count. After a core
reset S is 0001h and the seed register 0000h.

3.4 Skip map
------------

Each site has a 1024x32 skip map holding four status bits for each of 8,192
blocks. Block b uses word b[12:3], nibble b[2:0] (bits 4n+3 to 4n for nibble
n). A set-block operation skips its block when the nibble AND SKIP_MASK is not
zero. A skipped block's operations, up to the next set-block operation, reach
no port: the site discards them at one per core cycle and ``siteK_ce_n`` is
high. Set-page operations in a skipped block still load the seed and reseed the
scrambler, so the site stays in step for the next block. Operations before the
first set-block after a core reset are not skipped, and ``siteK_ce_n`` stays
high for them. From the broadcast register to the port output register, the skip
decision takes at most six core cycles.

3.5 Compare, codewords and re-read
----------------------------------

For each DIN operation the site XORs the inverse-mapped returned byte with the
data byte and adds the number of set bits to the codeword error count. A byte
with any failing bit inserts its column (the operation's field) into the
failing-column CAM, unless the CAM holds it already. The DIN operation with
cw_end set ends a codeword, whose count is final once its last byte has been
sampled. All DIN operations of one codeword must carry the same byte and
scramble flag, and consecutive columns.

A codeword whose final count exceeds ECC_THRESHOLD is re-read. The site issues
a change-read-column sequence (CMD 05h, ADDR column[7:0], ADDR column[15:8],
CMD E0h, then TCCS idle bus cycles) to the codeword's first column, and reads
the codeword again with DIN bus cycles whose data comes from the scrambler
state saved at its start. It repeats this until the count is at most
ECC_THRESHOLD or RETRY_LIMIT re-reads have been made. It then logs the
codeword: CW_RECOVERED if a re-read passed, CW_FAIL otherwise. With
RETRY_LIMIT 0 a failing codeword is logged as CW_FAIL at once.

Bytes of the next codeword may already have been issued when the count becomes
final. After the re-read, the site issues a change-read-column sequence to the
next codeword's first column, takes the FIFO read position and the scrambler
state back to that codeword's start, and clears its count. If none of its bytes
had been issued, the die's column already points at it and no sequence is
issued.

A site issues an operation other than DIN (set-block, set-page, WAIT and DELAY
included) only when no returned byte is outstanding and every codeword has been
judged, including any re-read. At most one codeword awaits judgment while the
next is issued: a site that reaches a second codeword end first waits.
Discarded operations of a skipped block do not wait.

Let N be the bus cycle of a codeword's last strobe. The site issues the first
command of a re-read, or an operation other than DIN that waited for the
judgment, in bus cycle N+6. A re-read also waits for the bytes of the next
codeword that were issued after N, and then starts in the fifth bus cycle after
the last of them (N+10 at most). A rewind starts in the sixth bus cycle after
the last strobe of the re-read.

The codeword index is the number of codewords judged since the last set-page,
modulo 32. The error count saturates at 16,383. Failing bytes of re-reads are
inserted into the CAM as well. DIN operations after the last cw_end of a page
form no codeword and are never judged.

3.6 Wait for ready and delays
-----------------------------

A WAIT operation ignores ``siteK_rb_n`` for TWB bus cycles, and then ends with
the first bus cycle i (counted from 0, i at least TWB) whose ``siteK_rb_n``,
sampled at the edge that starts it, is high. A WAIT therefore lasts at least
TWB+1 bus cycles. If it has not ended after TIMEOUT bus cycles (0 acts as 1),
the site logs a TIMEOUT record and discards every operation up to the next
set-block operation, as in a skipped block (3.4), so that a dead die never
holds the chip. A DELAY operation idles the port for its field's count of bus
cycles (0 takes none of its own and counts in a run of set-block and set-page
operations, 3.2).

3.7 Failing-column CAM
----------------------

Each site has a CAM of CAM_DEPTH entries (16 in this design) that holds the
distinct columns of failing bytes. A search covers every entry in one cycle,
and an insert follows in the next. Entries fill from entry 0 in the order of
insertion. An insert into a full CAM is dropped and sets the sticky overflow
flag. Entries and the overflow flag accumulate until a CAM_CLEAR command or a
core reset. The host reads the entries at MEM_CAM_BASE.

3.8 Catch-up FIFO and stall
---------------------------

Each site writes every operation, with its skip tag, into a 256-entry catch-up
FIFO, and issues operations from it in order. An entry is freed once it has been
issued and every earlier codeword has been judged. Entries of a codeword that
follows a codeword awaiting judgment are kept, since a re-read takes the read
position back to them. Each site reports its level, the entries written and not
yet freed.

The reconvergence scheduler raises the stall when any level reaches 240, and
releases it when every level is below 128. While the stall is high, the
sequencer and the broadcast register hold their operation and no site input
stage takes one. An operation is never lost or executed twice. The 16 entries
above the high watermark cover the operations already on their way, and a
level never exceeds 245. The level register trails the FIFO occupancy by one
cycle and the stall register trails the level by one more.

Bytes of the next codeword that return before the judgment are compared and
their failing columns inserted. Those that return during the re-read are
neither counted nor inserted, and the rewind reads them again.

4. Resets
=========

4.1 Reset domains
-----------------

The table below says what each reset does alone.

====================  ==================================================================
Reset                 Effect
====================  ==================================================================
rst_n low             At once the site ports go idle (``siteK_ce_n`` high, DQ not
                      driven), irq falls and the SPI logic is reset. The synchronizer
                      samples the fall at the next rising ``clk`` edge and asserts
                      the core reset at the edge after, so a low pulse must include a
                      rising edge. The core runs through that second edge, and then
                      the sequencer stops and every site engine, FIFO level, CAM,
                      logger count, MBIST run and register returns to its reset
                      value. Memory contents are kept. A memory access at that edge
                      or before it is made whole, and none is made after it. A write
                      frame is made at the fourth rising ``clk`` edge after SCK edge
                      56 for a register, the fifth for SKIP_MAP and the sixth for
                      PROGRAM high, or one edge later when the request synchronizer
                      misses its first sample. A write whose edge comes after that
                      of the core reset is discarded, and a PROGRAM or SKIP_MAP word
                      then keeps its old value. The release is given in 2.1, and the
                      core reset ends two cycles after the release is sampled.
spi_cs_n high         Ends the SPI frame. A write frame ended before edge 56 has no
                      effect, and a read frame ended after edge 24 is still made (5.1).
tap_trst_n low, or    Resets the TAP to Test-Logic-Reset with IDCODE selected, and
Test-Logic-Reset      clears the test-mode bit and the MBIST request. The core is not
                      affected, and an MBIST run in progress continues.
====================  ==================================================================

No port accepts a transfer while the logic behind it is in reset. A reset
that comes after the first SCK edge of a frame discards the rest of that frame,
and no further edge is taken until ``spi_cs_n`` has been high. A frame whose
first SCK edge follows the end of the reset is accepted. An MBIST request whose
Update-DR edge comes before E3 (2.1) is ignored, like one made while the core
is in reset.

5. SPI
======

5.1 Frames
----------

SPI is mode 0 with the most significant bit first. MOSI is sampled on the rising
SCK edge. MISO is launched on a rising SCK edge and sampled by the host on the
next rising edge. ``spi_cs_n`` stays high for at least 40 ns between frames.
The table below gives the two frames, by rising SCK edge counted from 1 after
``spi_cs_n`` falls.

=======  ===============  ================================================
Frame    Edges            Content
=======  ===============  ================================================
write    1 to 8           command 02h
         9 to 24          register address [15:0]
         25 to 56         data [31:0]
read     1 to 8           command 03h
         9 to 24          register address [15:0]
         25 to 32         dummy byte, MISO not defined
         33 to 64         data [31:0] sampled by the host, bit 31 first
=======  ===============  ================================================

A write takes effect after edge 56, once ``spi_cs_n`` has risen or not. Extra
edges are ignored. A frame with another command, or a write frame ended before
edge 56, has no effect. A read is made at edge 24, so a read frame ended after
edge 24 still sets REFUSED where 5.4 refuses it. MISO is driven only while
``spi_cs_n`` is low. SCK must keep running through the dummy byte, which gives
the core time to read the register. With ``clk`` at 100 MHz and SCK at up to
25 MHz, every read is answered in time.

5.2 Registers
-------------

The registers are 32 bits wide, at 16-bit word addresses. Unused bits read 0,
and unmapped addresses read 0 and ignore writes. The table below gives the map
of release 1.1. Release 1.0 lacks IRQ_ENABLE, reads 000Bh as an unmapped
address and raises irq on the LOG condition alone.

=================  =================  =====  ============================================
Address            Name               Type   Fields
=================  =================  =====  ============================================
0000h              CHIP_ID            RO     4652_4F47h
0001h              CONTROL            WO     0 START, 1 HALT, 2 LOG_CLEAR, 3 CAM_CLEAR,
                                             4 STATUS_CLEAR (each acts when written 1),
                                             reads 0
0002h              STATUS             RO     see 5.3
0003h              START_PC           RW     [8:0] first instruction, reset 0
0004h              ECC_THRESHOLD      RW     [13:0] failing bits allowed a codeword, reset 8
0005h              RETRY_LIMIT        RW     [3:0] re-reads a codeword, reset 2
0006h              SKIP_MASK          RW     [3:0] status bits that skip a block, reset Fh
0007h              TIMEOUT            RW     [23:0] bus cycles a WAIT may take, reset 100,000
0008h              TWB                RW     [7:0] bus cycles a WAIT ignores rb_n, reset 8
0009h              TCCS               RW     [7:0] idle bus cycles after a re-read column
                                             change, reset 4
000Ah              LOG_THRESHOLD      RW     [9:0] records that raise irq, reset 256
000Bh              IRQ_ENABLE         RW     0 LOG, 1 DONE, 2 CAM_OVF: the conditions
                                             that raise irq (5.5), reset 1h
0010h+K            PIN_MAPK           RW     [23:0] pin map of site K, reset FAC688h
0018h+K            LOG_COUNTK         RO     [9:0] records held, 16 full, 17 lost
001Ch+K            SITE_STATUSK       RO     [15:0] codewords judged (clean ones too),
                                             [31:16] CW records made, dropped ones
                                             included, both cleared by START and
                                             wrapping at 16 bits
1000h+2i           PROGRAM low        RW     instruction i, bits 31:0; a read returns
                                             the memory, not a low half that waits
                                             for its commit
1001h+2i           PROGRAM high       RW     instruction i, bits 63:32; a write commits
                                             the instruction with the last low half written
2000h+400h*K+i     SKIP_MAPK          RW     word i of site K's skip map
3000h+400h*K+2i    LOGK low           RO     record i of logger K, bits 31:0
3001h+400h*K+2i    LOGK high          RO     record i of logger K, bits 63:32
4000h+20h*K+e      CAMK               RO     entry e of site K: 16 valid, [15:0] column
=================  =================  =====  ============================================

5.3 Status
----------

The STATUS register has the fields below.

======  ==========  ==============================================================
Bits    Name        Meaning
======  ==========  ==============================================================
0       RUNNING     the sequencer is running
1       DONE        the sequencer has executed HALT or was halted; cleared by START
2       REFUSED     sticky: an access was refused; cleared by STATUS_CLEAR
3       STALL       the broadcast stall is high
4       IRQ         the irq output
5       MBIST       an MBIST run is in progress, or has run since the core reset
11:8    SKIPPING    per site: skipping the current block
15:12   REREAD      per site: in the re-read branch, from the judgment to the end
                    of the rewind
19:16   EMPTY       per site: catch-up FIFO empty and no operation in progress
23:20   CAM_OVF     per site: CAM overflow flag
27:24   LOG_FULL    per site: logger full
======  ==========  ==============================================================

5.4 Accesses that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
address or resource.

===============================================  ==============================================
Case                                             Outcome
===============================================  ==============================================
Write to PROGRAM, SKIP_MAP or a register 0003h   Refused: no effect, REFUSED set. A read of
to 000Ah or 0010h to 0013h while RUNNING or      PROGRAM or SKIP_MAP in that state returns 0
MBIST is set                                     and sets REFUSED.
Write to IRQ_ENABLE while RUNNING or MBIST is    Takes effect, REFUSED unchanged.
set
Write to 0004h to 0009h or 0010h to 0013h while  Applies to what the site issues and receives
RUNNING is 0 and a site still drains             from the next cycle on.
START while RUNNING or MBIST is set              Refused, REFUSED set. Other CONTROL bits of
                                                 the same write still act. A STATUS_CLEAR in
                                                 the same write acts first, so REFUSED is set
                                                 after the write.
LOG read while MBIST is set                      Refused: returns 0, REFUSED set. A LOG read
                                                 while RUNNING is allowed.
LOG read of an index at or past LOG_COUNT        Returns 0.
Write to a read-only or unmapped address         Ignored, REFUSED not set.
Logger read against a record write               The record write goes first; the read waits
                                                 for the first cycle with no write, and
                                                 returns the record as written.
Two records in one cycle                         Cannot happen: each site has its own logger.
Record write to a full logger                    Dropped, and the lost flag set.
LOG_CLEAR against a record write                 The clear wins: the record is dropped.
CAM read against an insert                       Order free: the entry reads as before or
                                                 after the insert.
CAM_CLEAR against an insert                      The clear wins.
HALT against a running sequencer                 The operation at the sequencer output is
                                                 still broadcast, after the stall if it is
                                                 high; nothing after it is. The sites finish
                                                 what they hold. RUNNING falls, and DONE
                                                 rises, once that operation has been
                                                 broadcast.
HALT while idle                                  Ignored. START and HALT in one write while
                                                 idle: START wins.
Stall against a valid operation                  The operation is held in the broadcast
                                                 register and taken once stall falls.
MBIST request while the sequencer runs or any    Refused: the MBIST refused bit is set and no
STATUS.EMPTY bit is clear                        run starts.
MBIST request during a run                       Ignored.
START against an MBIST request                   One of the two wins. A START taken at the
                                                 request's edge or before runs its program
                                                 to DONE, and the request is refused. A
                                                 later START is refused, REFUSED set, and
                                                 the run goes on.
PROGRAM, SKIP_MAP or LOG access against an       An access taken at the request's edge or
MBIST request                                    before is completed, and the run starts
                                                 after it: a read returns the word and a
                                                 write is made whole. A later one is refused
                                                 as while MBIST is set.
rst_n during an MBIST run                        The run stops and does not restart. The
                                                 memories hold March data.
rst_n during an SPI frame                        The rest of the frame is discarded (4.1).
rst_n during traffic                             Ports go idle at once; FIFOs are emptied.
===============================================  ==============================================

The core takes an SPI access at the fourth rising ``clk`` edge after SCK edge
56 of a write or SCK edge 24 of a read, and an MBIST request at the third
rising ``clk`` edge after the TCK edge that loads it. Each is taken one edge
later when its synchronizer misses the first sample. From the edge that takes
a request, the core refuses accesses as while MBIST is set, also when the
request is then refused.

5.5 Interrupt
-------------

irq is high while any condition that IRQ_ENABLE enables holds, and STATUS.IRQ
reads irq. The table below gives the conditions. With IRQ_ENABLE at its reset
value, irq is release 1.0's.

=====  =======  ==================================================================
Bit    Name     Condition
=====  =======  ==================================================================
0      LOG      a logger holds LOG_THRESHOLD records or more, or is full (9)
1      DONE     STATUS.DONE
2      CAM_OVF  any bit of STATUS.CAM_OVF
=====  =======  ==================================================================

irq is a register output, and the DONE and CAM_OVF conditions are taken from
the STATUS copy that a read returns, so irq never rises before STATUS shows
its cause. With core edges counted from the edge that sets a condition's own
register, the table below gives the edge at which irq follows.

===================================  ===================================================
Event                                irq follows at
===================================  ===================================================
LOG condition changes at edge E      E + 1
DONE set by HALT, or cleared by      E + 2
START, at edge E
A CAM overflow flag set, or cleared  E + 2
by CAM_CLEAR, at edge E
IRQ_ENABLE written at edge E         E + 1, which is the fifth rising clk edge after
                                     SCK edge 56 of the frame, or the sixth when the
                                     request synchronizer misses its first sample
===================================  ===================================================

A write of IRQ_ENABLE on the edge where a condition's register changes needs
no order of its own, because irq takes both registers as they stand after that
edge. A write that meets DONE being set on edge E raises irq at E + 2, once the
STATUS copy shows DONE. ``rst_n`` takes irq low at once, and the core reset
clears IRQ_ENABLE to 1h (4.1). Outside test mode the TAP reset leaves
IRQ_ENABLE alone, and a frame cut before SCK edge 56 writes nothing.

6. Instructions
===============

6.1 Formats
-----------

The program memory holds 512 instructions of 64 bits. Bits 63:62 give the kind:
EMIT (0), SETGEN (1), NOP (2) and HALT (3). The tables below give the EMIT and
SETGEN fields. Bits 11:0 are common to EMIT, SETGEN and NOP.

=======  ==============  ====================================================
Bits     EMIT field      Meaning
=======  ==============  ====================================================
61:59    opcode          bus opcode (3.2)
58:51    byte            literal byte
50:48    byte source     0 literal, 1 column[7:0], 2 column[15:8], 3 row[7:0],
                         4 row[15:8], 5 row[23:16]
47:46    field source    0 literal, 1 column, 2 block, 3 page
45:30    field           literal field
29:16    repeat          operations emitted, minus one
15       column step     column generator advances by one after each operation
14       scramble        copied to the scramble flag
13       codeword        cw_end on every 1,024th operation and on the last
12       seed            copied to the seed flag; the field is the seed register
11       loop end        see 6.2
10:9     counter         loop counter that the loop end tests
8:0      target          instruction that the loop jumps to
=======  ==============  ====================================================

=======  ==============  ====================================================
Bits     SETGEN field    Meaning
=======  ==============  ====================================================
61:59    target          0 column, 1 block, 2 page, 3 seed, 4 to 7 counter 0 to 3
58       add             1 adds the value, 0 loads it
57:42    value           16-bit value
11:0     loop            as for EMIT
=======  ==============  ====================================================

The row address is {3'b000, block[12:0], page[7:0]}. Loading a counter sets
both its count and its reload value, and adding to a counter changes only its
count. Block additions wrap at 13 bits, the other generators, the counters and
the program address at their full width. Byte sources 6 and 7 give the literal
byte. The seed flag selects the seed register as the field whatever the field
source. The cw_end, scramble and seed flags are emitted as programmed on any
opcode. HALT ignores bits 61:0.

6.2 Execution
-------------

START runs the program from START_PC. EMIT emits repeat plus one operations at
up to one a core cycle. A loop end tests its counter after the instruction's
last operation: a non-zero count is decremented and execution goes to target;
a zero count is set back to its reload value and execution goes on. A SETGEN
that ends a loop on the counter it writes tests the value just written. HALT
stops the sequencer and sets DONE. While the stall is high, the sequencer
holds. Generators and counters are cleared by the core reset only and keep
their values across START and HALT, so a program must load them. START
leaves each site as the last run left it (skipping, ``siteK_ce_n``, block,
page, seed and scrambler), so a program begins with a set-block.

The sequencer emits one operation a cycle through sequential instructions and
through loops whose instructions emit two or more operations. A single-operation
EMIT that ends a taken loop, and a SETGEN or NOP between two single-operation
EMITs, cost one idle cycle. The sites take at most one bus operation per two
cycles, so these cycles cost no throughput.

7. JTAG
=======

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001b. It has no boundary scan. Test-Logic-Reset selects IDCODE. The table below
gives the instructions; every other code selects BYPASS.

===========  ======  =====  =====================================================
Instruction  Code    DR     Use
===========  ======  =====  =====================================================
IDCODE       0001b   32     captures 1464_2001h
TEST_MODE    0100b   1      captures and, at Update-DR, sets the test-mode bit
MBIST        0101b   32     captures MBIST status; Update-DR bit 0 is the request
BYPASS       1111b   1      captures 0
===========  ======  =====  =====================================================

TDO changes on the falling TCK edge and is driven only in Shift-IR and Shift-DR.

The MBIST data register captures {cycles[15:0], fail[12:0], refused, done,
running}, bit 0 being running. A run starts when bit 0 of the shifted value
goes from 0 to 1 at Update-DR after E3 (2.1). Every MBIST
data-register scan updates the request, so a status read must shift back the
value last written. Fail bits are ordered program memory (0), skip maps 0 to 3
(1 to 4), FIFOs 0 to 3 (5 to 8) and loggers 0 to 3 (9 to 12). An accepted
request clears done, refused, the fail bits and the cycle count; a refused one
sets refused only. These are held until the next accepted request or a core
reset. The cycle count is valid while done reads 1.

The core acknowledges a request one clk cycle after the edge that accepts,
refuses or ignores it. A request that is ignored, or refused at the edge that
takes it (5.4), is acknowledged at the next rising clk edge. One that is
accepted, or refused for a START taken at the same edge, is acknowledged at the
second, and an accept that waits for a memory access (5.4) delays the
acknowledge by as many cycles. A request made while the core is in reset is
acknowledged at once. From the TCK edge that loads the request up to and
including the second rising TCK edge after the acknowledge, or the third when
the TAP's synchronizer misses its first sample, the register captures done and
refused as 0. A capture therefore never shows done or refused from before the
request beside fields that the request has cleared. The core reset clears
running, done and refused in the register at its assertion, with the fields
beside them. From the third rising TCK edge after the core reset ends, however
long TCK has stopped in between, the register captures the flags as the core
held them two TCK edges before.

The instruction, the test-mode bit and the request are loaded on the rising
TCK edge that leaves Update-IR or Update-DR, half a TCK period after the
falling edge that IEEE 1149.1 names. This is not visible at TDO.

8. Memory BIST
==============

The MBIST controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) on all 13 SRAMs at once. The nine single-port memories share
a 10-bit address sweep, and a 512-word memory takes part only at addresses below
512. The four FIFOs run an 8-bit sweep of their own, on port A and then on port
B. One operation is issued every cycle. A run keeps the running bit high for
10,249 cycles: a clear cycle, the BIST enable and one idle cycle, 10,240 March
cycles, four cycles for the last compares and the framing idle cycles, against
the limit of 20,000. The first SRAM access comes four cycles after running
rises, and from then on every one of the 13 SRAMs is accessed in every cycle
for 512 cycles.

A request is refused while the sequencer runs or any STATUS.EMPTY bit is
clear. During a run and after it, until the core is reset, START and every
memory access over SPI are refused. A run leaves March data in every memory, so
the host must reset the core and reload the program and skip maps before
testing resumes.

9. Log records
==============

Each logger holds 512 records of 64 bits, written in order from index 0. The
table below gives the record fields.

=======  ==============  ====================================================
Bits     Field           Meaning
=======  ==============  ====================================================
63:62    site            site number
61:59    type            1 CW_FAIL, 2 CW_RECOVERED, 3 TIMEOUT
58:46    block           current block
45:30    page            current page
29:25    codeword        the codeword's own index, the number of codewords
                         judged before it since the last set-page (0 for the
                         first), modulo 32
24:11    errors          error count of the codeword's first read
10:7     retries         re-reads made
6        cam_overflow    the CAM overflow flag when the record was written
5:0      spare           0
=======  ==============  ====================================================

A TIMEOUT record has zero codeword, errors and retries. The LOG condition of
irq (5.5) holds while any logger holds LOG_THRESHOLD records or more, or is
full. LOG_CLEAR empties every logger and clears the full and lost flags.
