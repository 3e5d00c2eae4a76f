Meizhou-DSP interface specification
===================================

Meizhou-DSP has three interfaces besides its clocks and resets: a four-phase register port on the
host clock ``hclk``, an AXI4-Stream slave for soft symbols and an AXI4-Stream master for decoded
words, both on the core clock ``clk``. This document gives what is seen at the ports and through the
registers. The programming model, the memory map and the decoder are in the specification.

Ports
-----

The module header lists the ports in the order of this table.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``hclk``
     - in
     - 1
     - 
     - host clock, 50 MHz, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - 1
     - 
     - host reset, active low, asynchronous
   * - ``host_req``
     - in
     - 1
     - ``hclk``
     - request, four-phase with ``host_ack``
   * - ``host_we``
     - in
     - 1
     - ``hclk``
     - 1 for a write, stable while ``host_req`` is high
   * - ``host_addr``
     - in
     - 11
     - ``hclk``
     - word address, stable while ``host_req`` is high
   * - ``host_wdata``
     - in
     - 32
     - ``hclk``
     - write data, stable while ``host_req`` is high
   * - ``host_ack``
     - out
     - 1
     - ``hclk``
     - acknowledge
   * - ``host_rdata``
     - out
     - 32
     - ``hclk``
     - read data, valid while ``host_ack`` is high after a read
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input FIFO not full and input logic out of reset
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - bits 15:0 first soft symbol of a step, bits 31:16 second
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output FIFO not empty and output logic out of reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output word taken
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last word of a flush
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - decoded bits, bit i is the earlier step of bit i + 1
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test input of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs (unused in RTL, stitched in the layout)
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs (0 in RTL)

Timing at the ports: the register port has 10 ns of input and output delay on ``hclk``. The soft-symbol
input has 3.0 ns of input delay and its ``s_axis_tready`` 3.3 ns of output delay. The decoded output
has 3.3 ns of output delay and its ``m_axis_tready`` 3.0 ns of input delay.

Host port
---------

An access is a four-phase handshake. The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` stable. The block raises ``host_ack`` when the access is done, with ``host_rdata`` valid
for a read. The host then drops ``host_req``, the block drops ``host_ack``, and the host may raise
``host_req`` again once ``host_ack`` is low. Every host input is sampled on the rising edge of
``hclk``, so ``host_req`` must be low at one rising edge at least between two accesses, and also
after an access that a reset dropped.

The host side copies the fields into registers without reset when it takes the request, and passes
the request into ``clk`` through a two-flop synchronizer. The core side copies the fields on the first
synchronized request and makes the access. A memory access waits for a cycle in which its bank is
free (see Arbitration), so its bank serves it within 19 ``clk`` cycles of the core side taking it,
and it is done two cycles later, within 21; ``host_ack`` rises at the latest at the third ``hclk``
edge after the 24th ``clk`` edge that follows the request, counted as for a register access. The
acknowledge returns through a two-flop synchronizer into ``hclk``, and ``host_rdata`` is loaded only on
the synchronized acknowledge. An access therefore takes about three ``hclk`` cycles plus three ``clk``
cycles plus the wait for its bank or the register bus before ``host_ack`` rises.

A register access shares the register bus with the moves of the program, and a move goes first. The
access is made in the first cycle, from the second after the core side takes the request, in which
no move writes a register, or, for a write, in which a move writes the same register (the move wins,
see Requests that meet). After four cycles held off by moves, the core side freezes the sequencer for
one cycle, as a slip, and the access is made in that cycle. A register access is therefore done
within 7 ``clk`` cycles of the core side taking it, and 2 without moves. At the port, with the
request sampled high at an ``hclk`` edge, ``host_ack`` rises at the latest at the third ``hclk`` edge
after the tenth ``clk`` edge that follows it, or after the fifth without moves. The count starts at
the later of two ``hclk`` edges: the one that samples the request high, and the fifth after the one
that sampled ``host_req`` low after the previous access. A request raised as soon as ``host_ack``
falls is taken only once the previous acknowledge has left the synchronizer, so counted from its own
edge it can come up to four ``hclk`` cycles later. The slip delays the program by one cycle, and the
CYCLES count includes it.

A program memory word is written as two accesses. A write to the even address keeps the data in a
low-half register, and a write to the odd address writes {data, low half} into the SRAM as one
64-bit word and clears the valid bits of the loop buffer. Reads return the addressed half.

Host page
~~~~~~~~~

The deep build (``XY_WORDS`` = 512, release 6.0) has 512 words in every X and Y bank, which the
11-bit host address cannot reach. Its host page bit HPAGE is bit 0 of host address 0x7FF, read and
write, and reaches the upper half of every bank:

.. list-table:: X and Y host windows of the deep build
   :header-rows: 1

   * - Host address
     - Target
   * - 0x000 to 0x0FF
     - ``u_xmem0`` word {HPAGE, addr[7:0]} (X pointer {0, HPAGE, addr[7:0]})
   * - 0x100 to 0x1FF
     - ``u_xmem1`` word {HPAGE, addr[7:0]} (X pointer {1, HPAGE, addr[7:0]})
   * - 0x200 to 0x2FF
     - ``u_ymem0`` word {HPAGE, addr[7:0]} (Y pointer {0, HPAGE, addr[7:0]})
   * - 0x300 to 0x3FF
     - ``u_ymem1`` word {HPAGE, addr[7:0]} (Y pointer {1, HPAGE, addr[7:0]})

The program memory and the registers ignore the page, and so does every other address.

HPAGE is a register of the host side of ``u_hif`` on ``hclk``. It is reset by ``hrst_n`` only,
never by ``rst_n``, and it is not a core register, so moves cannot reach it. When the host side
takes a request, it copies {HPAGE, ``host_addr``} into its request fields, and the core side copies
that 12-bit address with the other fields and makes the access with it. A write to 0x7FF updates
HPAGE at the ``hclk`` edge at which the host side takes it, so that write itself carries the old
page and every request taken after it the new one. The core side treats 0x7FF as a reserved
address: it makes no access and ignores the write, and a read returns the page carried with the
read in bit 0, with bits 31:1 zero. Like every reserved address, it is done in the cycle after the
core side takes it, without waiting for the register bus. That is one cycle sooner than a register
access without moves, so ``host_ack`` rises at the latest at the third ``hclk`` edge after the
fourth ``clk`` edge that follows the request, counted as in Host port.

A core reset that drops a write to 0x7FF leaves the new page set, because the host side set it at
the take, though ``host_ack`` never rises for that write. A host learns the page after such a reset
by reading 0x7FF. A write to 0x7FF raised while the core is in reset is taken, and sets the page,
only when the host side takes it after the reset (see Core reset).

HPAGE resets to 0, so a host that never writes it sees release 5.0's map. The host side takes one
request at a time, and the page changes only at the take of a write to 0x7FF or at a host reset,
so these cases cover every meeting of the page with a request:

.. list-table:: Host page against resets and requests
   :header-rows: 1

   * - Case
     - Outcome
   * - ``hrst_n`` alone
     - HPAGE returns to 0, so the host is back on release 5.0's map. A request that the core had
       granted completes with the page it was taken with, and its acknowledge is discarded
   * - ``rst_n`` alone
     - HPAGE keeps the value that the host set, also when the reset drops a write to 0x7FF. A
       request that waits for the core's reset to end is made with the page current when the host
       side took it
   * - a write to 0x7FF
     - carries the old page and sets the new one at its own take
   * - a request in flight when the page changes
     - keeps the page it was taken with; only ``hrst_n`` can change the page while a request is in
       flight
   * - a read of 0x7FF
     - returns the page carried with the read, the page current at its take

In the default build 0x7FF is reserved, reads 0 and ignores writes, with the same timing, as in
release 5.0. A host tells the builds apart by writing 1 to 0x7FF and reading it back: the deep
build returns 1 and the default build 0. It then writes 0 to return to page 0.

Registers
---------

The registers are at host addresses 0x600 + n. Moves use n. Register reads have no side effect,
unused bits read 0, and writes to read-only bits are ignored. Every register resets with the core
reset.

.. list-table:: Core registers
   :header-rows: 1

   * - n
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CTRL
     - W (reads as STATUS)
     - 0 RUN: start when halted, ignored while running; 1 ABORT: stop a run
     - 0
   * - 0x01
     - START_PC
     - RW
     - 7:0 first fetch address
     - 0
   * - 0x02
     - STATUS
     - R
     - 0 running, 1 FEND, 2 TBIDLE, 3 output FIFO empty, 4 OVERRUN (release 2.1 on; see Ring
       overrun), 15:8 address of the latest word decoded in F3 (a word annulled, or held in F3 by
       the freeze, is not decoded)
     - 0x0000000C
   * - 0x03
     - HFLAG
     - RW
     - 0 flag for condition HF
     - 0
   * - 0x04
     - CYCLES
     - R
     - 31:0 cycles of the current or latest run: 0 in the first F1 cycle, one more at the end of
       every cycle
     - 0
   * - 0x05
     - STEPS
     - R
     - 15:0 decision words stored since VINIT (S)
     - 0
   * - 0x06
     - DST_FIRST
     - R
     - 31:0 CYCLES value in the S cycle of the first DST after VINIT
     - 0
   * - 0x07
     - DST_LAST
     - R
     - 31:0 CYCLES value in the S cycle of the latest DST
     - 0
   * - 0x08
     - BMU_CFG
     - RW
     - 15:0 OFFSET (signed), 19:16 SHIFT, 20 table mode
     - 0
   * - 0x09
     - GEN
     - RW
     - 6:0 G0, 14:8 G1
     - 0x5B79
   * - 0x0A
     - VINIT
     - RW
     - 15:0 initial metric of states 1 to 63, at most 8,197
     - 0x1000
   * - 0x0B
     - TB_CFG
     - RW
     - 7:0 ring base RB, 13:8 END_STATE
     - 0
   * - 0x0C to 0x0F
     - CNT0 to CNT3
     - RW
     - 15:0 loop counts for LOOPR
     - 0
   * - 0x10 to 0x13
     - XP0 to XP3
     - RW
     - 8:0 pointer, bit 8 the bank
     - 0
   * - 0x14 to 0x17
     - XM0 to XM3
     - RW
     - 8:0 signed modifier
     - 0
   * - 0x18 to 0x1B
     - XB0 to XB3
     - RW
     - 8:0 base
     - 0
   * - 0x1C to 0x1F
     - XL0 to XL3
     - RW
     - 7:0 length (0 is 256), 9:8 MODE (0 linear, 1 modulo, 2 bit-reversed)
     - 0
   * - 0x20 to 0x2F
     - YP0 to YL3
     - RW
     - as 0x10 to 0x1F, for AGU Y
     - 0
   * - 0x30
     - SIN_STAT
     - R
     - 7:0 region count, 15:8 WP[7:0], 24:16 FEND_ADDR, 25 frame end recorded, 31:28 input FIFO level
     - 0
   * - 0x31
     - SOUT_STAT
     - R
     - 3:0 output FIFO level, 31:16 words sent since reset (wraps)
     - 0
   * - 0x32 to 0x3F
     - 
     - 
     - reserved, read 0
     - 0

A host or move write of XP3, XB3 or XL3 empties the input region (WP = P3) and drops a recorded
frame end. Beats already in the FIFO stay there and are written from the new WP.

Deep build registers
~~~~~~~~~~~~~~~~~~~~

The deep build widens the address, ring and region fields, and release 5.0's layout has no room for
them. Its layout differs only in these registers. Every field resets to 0, unused bits read 0, and
a move writes the same fields as a host write.

.. list-table:: Registers that differ in the deep build
   :header-rows: 1

   * - n
     - Name
     - Release 5.0 (``XY_WORDS`` = 256)
     - Deep build (``XY_WORDS`` = 512)
   * - 0x0B
     - TB_CFG
     - 7:0 ring base RB, 13:8 END_STATE
     - 8:0 ring base RB, 14:9 END_STATE
   * - 0x10 to 0x13
     - XP0 to XP3
     - 8:0 pointer, bit 8 the bank
     - 9:0 pointer, bit 9 the bank
   * - 0x14 to 0x17
     - XM0 to XM3
     - 8:0 signed modifier
     - 9:0 signed modifier
   * - 0x18 to 0x1B
     - XB0 to XB3
     - 8:0 base
     - 9:0 base
   * - 0x1C to 0x1F
     - XL0 to XL3
     - 7:0 length (0 is 256), 9:8 MODE
     - 8:0 length (0 is 512), 10:9 MODE
   * - 0x20 to 0x2F
     - YP0 to YL3
     - as 0x10 to 0x1F, for AGU Y
     - as 0x10 to 0x1F, for AGU Y
   * - 0x30
     - SIN_STAT
     - 7:0 region count, 15:8 WP[7:0], 24:16 FEND_ADDR, 25 frame end recorded, 31:28 input FIFO
       level
     - 8:0 region count, 24:16 WP[8:0], 31:28 input FIFO level
   * - 0x32
     - SIN_FEND
     - reserved, reads 0
     - 9:0 FEND_ADDR, 16 frame end recorded (R)

FEND_ADDR keeps the X address of the latest beat with tlast until the next such beat or the core
reset. Consuming the record (a read through X pointer 3 at FEND_ADDR) and dropping it (a write of
XP3, XB3 or XL3) clear bit 16 only, and a newer tlast overwrites both fields.

HPAGE at host address 0x7FF is not a core register (see Host page). A value written for release
5.0's layout sets other fields in the deep build, and nothing reports it. Setups are therefore
written for the layout of their build, and a driver finds its build as given in Host page.

.. list-table:: Release 5.0 values in the deep build
   :header-rows: 1

   * - Register
     - Release 5.0 value
     - Read by the deep build as
   * - XL, YL
     - 0x140, MODE 1 with L = 64
     - MODE 0 with L = 320 (MODE 1 with L = 64 is 0x240)
   * - XL, YL
     - MODE 2 with L = 2^k, k up to 7
     - MODE 1 with L = 2^k
   * - XL, YL
     - a length field of 0 (256)
     - a length of 512
   * - XM, YM
     - 0x1FF (-1)
     - +511
   * - XP, XB, YP, YB
     - 0x100 + w, word w of bank 1
     - word 256 + w of bank 0
   * - TB_CFG
     - END_STATE e
     - RB bit 8 = e[0], END_STATE = e >> 1
   * - SIN_STAT (read)
     - 24:16 FEND_ADDR, 25 frame end recorded
     - 24:16 WP[8:0], 25 reads 0

Streams
-------

A beat is taken on a ``clk`` edge with ``s_axis_tvalid`` and ``s_axis_tready`` high. Beats enter an
8-entry FIFO and are written in order into the input region (words B3 to B3 + L3 - 1 of bank
XP3[8], XP3[9] in the deep build) at the writer's pointer WP. The region holds at most L3 - 1
unread words. When it is full the FIFO fills, and ``s_axis_tready`` falls when the FIFO is full. No
beat is lost or repeated. ``s_axis_tlast`` marks the beat whose X address becomes FEND_ADDR.

Output words leave from an 8-entry FIFO. ``m_axis_tvalid`` is high while the FIFO holds a word and
stays high until the word is taken, with ``m_axis_tdata`` and ``m_axis_tlast`` stable. Each traceback
window gives two words with ``m_axis_tlast`` low, and each flush gives one to four words with
``m_axis_tlast`` high on its last word only. A window starts only when the FIFO has two free entries,
so a full FIFO stops the traceback and, through INRDY, the decoder, and never drops a word.
While ``m_axis_tvalid`` is low, ``m_axis_tdata`` holds no defined word: from release 4.0 it shows
the FIFO's head register, which keeps the word from before a core reset for the reset's first cycle.

Arbitration
-----------

Each bank serves one access per cycle. The order in each cycle is: the core (an M1 read or an S write
of a word that is not frozen, or a fetch that misses the loop buffer), the stream writer on the region
bank, the traceback unit on both Y banks, and the host. A host that has waited 16 cycles for its
bank forces a slip, in which it goes first on its bank.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - core store and core read of one bank in the same cycle (six words apart)
     - the store is done and the read data are undefined; this is a program error
   * - core and stream writer on the region bank
     - the core goes first and the writer waits; a writer with more than six beats in its FIFO and
       room in the region forces one slip, in which it writes
   * - core and traceback on Y
     - the core goes first; the traceback reads in the next cycle in which neither Y bank is used
   * - core, writer or traceback and the host on one bank
     - the host waits; after 16 cycles it forces one slip and goes first in it
   * - slips from the writer and the host in the same cycle
     - one frozen cycle serves both; on the region bank the host goes first and the writer takes the
       next free cycle
   * - core or host write into the input region or the decision ring while it is in use
     - done in the cycle it is granted; the order against the writer's, DST's or the traceback's use
       of the same word is free, so a program must not write there while the region or the ring is in
       use
   * - host access and core access of one address
     - each is done in its own cycle and the order is free; the host sees either the old or the new
       data
   * - host write to program memory while the sequencer runs
     - the odd-address write reaches the SRAM in a cycle without a fetch miss and clears the loop
       buffer's valid bits; words already in F2 or F3 run as they were, and every later fetch of the
       address reads the new word; a fetch never sees half of a new word; the host cannot tell which
       pass of a loop first runs the new word
   * - host write to a register and a move to it in one cycle
     - the move wins and the host write is lost, though acknowledged
   * - host or move write to a pointer and that pointer's post-modify in one cycle
     - the write wins
   * - host write of CTRL RUN while running, or ABORT while halted
     - ignored
   * - input FIFO full
     - ``s_axis_tready`` is low and the source holds its beat
   * - output FIFO empty
     - ``m_axis_tvalid`` is low
   * - decision store into a full ring
     - never, for a program that waits INRDY (or TBIDLE) at least once in every 8 words: INRDY
       falls at 191 stored steps that no finished window has released, and at most two steps are
       stored after the count that let the last WAIT pass, so the ring holds 192 at most (the deep
       build's figures are in the specification, section Deeper data memories at 135 MHz). A program that
       breaks the rule can store over a step that the traceback has not released: the store is
       done as any other, and from release 2.1 on it sets STATUS bit 4 (see Ring overrun)
   * - host request and a change of HPAGE (deep build)
     - see Host page

Ring overrun
------------

From release 2.1 on, STATUS bit 4 (OVERRUN, also read at CTRL) reports a decision ring overrun. It
is sticky:

* Set: by every DST whose store leaves more than 192 steps in the ring, that is whose occupancy
  after the store, the steps stored since VINIT less 64 for each finished window, exceeds 192. The
  condition is taken in the S cycle of the DST, the cycle in which it stores, and a window that
  finishes in that cycle counts as released. A register read of STATUS or CTRL made (see Host
  port) in the next cycle or later returns 1. The occupancy is counted in 8 bits, as the
  traceback counts it: an overrun of more than 63 steps wraps the count, and only stores that
  leave a count of 193 to 255 set the bit.
* Cleared: by the core reset, and by the CTRL write that starts a run (RUN = 1 while halted,
  whatever ABORT is). A register read made in a later cycle than that write returns 0. A CTRL
  write that starts no run leaves the bit as it is.
* A set and a clear in one cycle leave the bit set, so that no overrun goes unreported.
* The store itself is done as before: the bit reports the overrun, it does not block it. A DST in
  the cycle of VINIT sets nothing, since VINIT empties the ring.

Release 2.0 and earlier read 0 at bit 4 in every case.

The deep build keeps these rules with its ring of 448 steps. The occupancy is counted in 9 bits,
every DST whose store leaves more than 448 steps sets the bit, and only stores that leave a count of
449 to 511 set it.

The occupancy can be read at the registers as STEPS less 64 for every two words that the output
FIFO has taken in since VINIT (the SOUT_STAT words sent plus the FIFO level, less that sum at
VINIT), since every window pushes two words. A reading counts only when that word count is even and the same in SOUT_STAT reads made
just before and just after the STEPS read, so that no window is between its words. It is exact once
the decoder waits on INRDY with the output held. The ring peak of a run is the largest such reading.

Resets
------

``rst_n`` resets the core domain and ``hrst_n`` the host domain. Both are asynchronous and active low,
and both clocks must run while either is low. No port accepts a transfer while the logic behind it is
in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low whenever ``rst_n`` or the synchronized core
reset is low, and ``host_ack`` is low whenever ``hrst_n`` is low or the core is in reset as seen in
``hclk``. In ``test_mode`` the synchronizers are bypassed: ``core_rst_n`` and the SRAM enable
``core_mem_en`` follow ``rst_n`` directly, and the host side's resets follow ``hrst_n``. Shifting with
``rst_n`` low therefore leaves every SRAM disabled and its contents intact, while shifting with
``rst_n`` high may write any SRAM.

Core reset
~~~~~~~~~~

``rst_n`` passes a three-flop chain on ``clk`` without asynchronous clear, so both edges are
synchronized. The SRAM enable ``core_mem_en`` falls at the second flop, one cycle before the core
reset ``core_rst_n`` falls at the third, so no SRAM access is cut by the reset. A core reset alone
halts the sequencer, empties the pipeline, both FIFOs and the input region, stops the traceback and
sets every register to its reset value. The SRAM contents are kept. Data registers without reset
(accumulators, metric file, FIFO and loop buffer storage) hold no defined value, and the loop
buffer's valid bits are clear. The low-half register of the program memory has no reset and keeps
its value through either reset. Beats in the input FIFO and words in the output FIFO are lost.

A host access in progress is dropped: ``host_ack`` never rises for it, and the host side waits for
``host_req`` to fall before it takes another. A request raised while the core is in reset waits and
completes after the reset. A write that the core had already made stays done. For HPAGE in the
deep build, see Host page.

The minimum length of ``rst_n`` comes from the last of these events:

.. list-table:: Core reset length
   :header-rows: 1

   * - Event
     - Time after rst_n falls
   * - first ``clk`` flop samples the reset cleanly (one period, one more for a metastable sample)
     - up to 2 x 7.407 = 14.8 ns
   * - ``core_mem_en`` low, then ``core_rst_n`` low one cycle later
     - up to 4 x 7.407 = 29.6 ns
   * - the ``hclk`` copy samples the reset cleanly through its first flop
     - up to 2 x 20 = 40 ns
   * - the copy leaves the second ``hclk`` flop
     - up to 60 ns
   * - the host side drops its request to the core
     - up to 80 ns

The request synchronizer on ``clk`` must see the dropped request before ``core_rst_n`` rises, which
happens at least two ``clk`` periods after ``rst_n`` rises. So ``rst_n`` must stay low for at least
80 - 14.8 = 65.2 ns. The specification's minimum is 80 ns (four ``hclk`` periods), which covers
every event above without counting on the release delay.

After ``rst_n`` rises, ``core_mem_en`` rises two ``clk`` edges later and ``core_rst_n`` three.
``s_axis_tready`` rises in the first cycle after ``core_rst_n`` rises, so a beat can be taken in that
cycle. The host side sees the end of the reset two ``hclk`` edges after ``rst_n`` rises and takes a
waiting request at the next edge.

Host reset
~~~~~~~~~~

``hrst_n`` clears the host side at once and is released through two ``hclk`` flops. A copy passes two
``clk`` flops into the core side. The core grants an access in the ``clk`` cycle in which it makes
it: the cycle in which its bank serves it (see Arbitration) or the register bus takes it (see Host
port), or, for a reserved address or an even program memory address, the cycle after the core side
takes the request. A host reset that the core side sees before that cycle cancels the access. Seen
in that cycle or later, it lets the access complete in the core, a write taking effect, and the
acknowledge is discarded. The host side then takes no request until the synchronized acknowledge
is low. The core, the streams and every register keep running. For HPAGE in the deep build, see
Host page.

.. list-table:: Host reset length
   :header-rows: 1

   * - Event
     - Time after hrst_n falls
   * - host side cleared, ``host_ack`` low
     - at once
   * - the ``clk`` copy samples the reset cleanly (one period, one more for a metastable sample)
     - up to 2 x 7.407 = 14.8 ns
   * - the core side cancels an ungranted request
     - up to 3 x 7.407 = 22.2 ns

The specification's minimum for ``hrst_n`` is 40 ns (two ``hclk`` periods), which covers the
``clk`` copy and lets the release synchronizer see two clean edges. After ``hrst_n`` rises, the host
side takes a request from the third ``hclk`` edge on.

Both resets together act as each alone, and the longer minimum (80 ns) applies.
