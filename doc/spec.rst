Meizhou-DSP specification
=========================

Design
------

Meizhou-DSP is a flat hard macro on IHP SG13G2 that runs the channel decoder and the fixed-point
filters behind the demodulator of a satellite IoT terminal. Two 16-bit MAC/ALU datapaths with
40-bit accumulators turn into add-compare-select (ACS) butterflies for a 64-state Viterbi decoder
(K = 7, rate 1/2). A 64-entry path-metric file in flops sits between the butterflies. Two address
units feed the X and Y memories, and a sequencer fetches one 64-bit horizontal control word per
cycle from a 256-word program SRAM, with nested zero-overhead loops served from a 16-word loop
buffer. Soft symbols arrive on a 32-bit AXI4-Stream slave, decoded bits leave on a 32-bit AXI4-Stream
master, and a host loads memories and registers through a four-phase register port on its own
clock. The core clock is 135 MHz and the host clock 50 MHz, asynchronous to it.

The top-level module is ``meizhou_dsp`` with two parameters, ``NUM_BFLY`` (B) and ``XY_WORDS``, the
depth of the X and Y banks, which is 256 by default and 512 in release 6.0
(section Deeper data memories at 135 MHz). Ports, registers and the behaviour at the ports are
given in the interface specification.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_seq``
     - ``seq_fetch``
     - fetch unit, loop stack, loop buffer, freeze, WAIT and HALT, run control, cycle counter
   * - ``u_agux``, ``u_aguy``
     - ``agu_unit``
     - four pointers each with modifier, base, length and mode
   * - ``u_dp0``, ``u_dp1``
     - ``dp_datapath``
     - multiplier, accumulators A0 and A1, ALU, round and saturate, B/2 butterflies (``u_bfly[i]``)
   * - ``u_pmf``
     - ``pmf_file``
     - 64 path metrics in 2B banks, read and write crossbars, step and cycle counters, decisions
   * - ``u_bmu``
     - ``vit_bmu``
     - four 12-bit branch metrics per step from soft symbols or a table
   * - ``u_tbu``
     - ``vit_tbu``
     - windowed traceback over the decision ring in Y, output words
   * - ``u_xmem0``, ``u_xmem1``, ``u_ymem0``, ``u_ymem1``
     - ``mem_bank32``
     - 256 x 32 SRAM wrappers (512 x 32 in release 6.0) with holding registers and arbitration
   * - ``u_pmem``
     - ``mem_bank64``
     - 256 x 64 program SRAM wrapper
   * - ``u_hif``
     - ``hif_port``
     - host port on ``hclk`` and its core side on ``clk``, configuration register bus
   * - ``u_sin``, ``u_sout``
     - ``sin_stream``, ``sout_stream``
     - input FIFO and region writer, output FIFO
   * - ``u_crg``
     - ``crg_reset``
     - reset synchronizers of both domains and their cross-domain copies, and the test-mode bypass
       of each reset through a kit multiplexer behind ``crg_test_mux``

Pipeline
--------

Every word passes eleven stages. Long wires and deep logic never share a stage, so the read data
travel in a stage of their own (T) and the fetch unit sits beside the program SRAM.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - next fetch address computed beside the program SRAM, which samples it (or the loop buffer hits)
   * - F2
     - program SRAM read, word registered beside the macro
   * - F3
     - loop-buffer or SRAM word selected, sequencer field decoded (jumps, loops, WAIT, HALT), word
       registered at each unit
   * - D
     - fields decoded, AGU address registered (the access uses the pointer before its update),
       pointer updated
   * - M1
     - address travels to the macro, which samples it
   * - M2
     - SRAM read, data registered in the wrapper's core holding register
   * - T
     - read data travel to DP0, DP1, BMU and the move executor and are registered there, moves
       write their register
   * - E1
     - product register, branch metrics (BML), ACS, VINIT
   * - E2
     - 40-bit accumulate or ALU operation into the accumulator, accumulator flags
   * - W
     - round half up and saturate into the 16-bit store register SR of each datapath
   * - S
     - SRAM write of the store, decision store (DST), VFLUSH request

Freeze
~~~~~~

The only stall is the freeze. A one-bit register in ``u_seq`` holds every core register from F1 to S
for one cycle: the pipeline registers, AGU pointers, accumulators, product and store registers,
accumulator flags, the metric file, the step and cycle counters of the decoder, the decision
registers and the loop stack. A frozen cycle makes no core memory access. Each SRAM wrapper keeps
two core holding registers that it fills in turn, one for the word in T and one for the word in
M2, and it captures the macro output in the cycle after a core read was sampled, frozen or not.
One register is not enough: when the word in T is frozen, the read in flight behind it would
overwrite its data. So a freeze never loses a read and never changes the spacing of words.

The freeze is set for the next cycle by a slip request (exactly one cycle, from the stream writer or
the host) or by a WAIT word whose condition is false when it is decoded in F3. A WAIT keeps the core
frozen from the cycle after its F3 until the first cycle in which its condition is true, and the
core runs again in the cycle after that. The traceback unit, the stream units and the host
interface are never frozen.

A slip freezes every stage. A slip that held F1 to D and let a bubble into M1 was rejected because
it changes the word spacing behind the bubble: a store in S and a later read in M1 that were
programmed six words apart would meet in another cycle, and a word's read data would reach T a
cycle away from the word that uses it. With every stage held, the word spacing a program sees is
the same with and without slips, so every latency below holds in words, and a program gives the same
results whatever the stream and host traffic.

Latencies
~~~~~~~~~

Distances are in words of program order (the freeze does not change them).

.. list-table:: Latencies seen by a program
   :header-rows: 1

   * - Case
     - Rule
   * - load to use
     - a word's own X and Y reads are its operands in E1; a later word that reads nothing uses
       the latest data read (each datapath, the BMU and the move executor keep their own copy)
   * - pointer update to use
     - the next word's address uses the updated pointer
   * - store to load
     - a read sees a store when the reading word is at least 7 words later; at exactly 6 words in
       the same bank it is a program error, and at 5 words or fewer it reads the old data
   * - branch delay
     - a taken jump, and a loop with count 0, annul the next word (one cycle); a jump not taken
       costs nothing
   * - flag delay
     - a JCC or JNC on Z0, N0, Z1 or N1 sees A0 as written by words at least 8 words earlier
   * - move to use
     - a move to an AGU register takes effect for the fourth following word; a move to HFLAG or a
       count register is seen by a jump, WAIT or LOOPR five words later; a move to BMU_CFG or GEN
       applies from the moving word's own E1
   * - branch-metric lead
     - BML of step t + 1 must lie after the last ACS word of step t - 1 and before the last ACS word
       of step t, and its X data must be read in that word or earlier
   * - decision-store lag
     - DST of step t may lie from 2 words before the step's last ACS word to 32/B - 3 words after it
   * - pointer 3 read to INRDY
     - a WAIT INRDY sees a read through X pointer 3 made at least 3 words earlier
   * - decision store to INRDY
     - a WAIT INRDY sees a DST made at least 10 words earlier
   * - frame end
     - a jump on FEND sees a read of FEND_ADDR made at least 2 words earlier
   * - VFLUSH to TBIDLE
     - a WAIT TBIDLE sees the flush when it is at least 10 words after the VFLUSH word
   * - VINIT to ACS
     - the next word may run ACS

Control word
------------

An all-zero word is a NOP in every field. The field positions are the constants of package
``mzd_pkg``.

.. list-table:: Control word
   :header-rows: 1

   * - Bits
     - Field
     - Decoded in
   * - 63:48
     - ``seq``
     - F3
   * - 47:40
     - ``agux``
     - D
   * - 39:32
     - ``aguy``
     - D
   * - 31:22
     - ``dp1``
     - E1, E2, W
   * - 21:12
     - ``dp0``
     - E1, E2, W
   * - 11:8
     - ``dec``
     - E1 (ACS, BML, VINIT), S (DST, VFLUSH)
   * - 7:0
     - ``mov``
     - T

.. list-table:: Field seq
   :header-rows: 1

   * - seq[15:12]
     - Name
     - Action
   * - 0
     - NEXT
     - fall through
   * - 1
     - JMP
     - jump to seq[7:0]
   * - 2
     - JCC
     - jump to seq[7:0] if condition seq[11:8] is true
   * - 3
     - JNC
     - jump to seq[7:0] if condition seq[11:8] is false
   * - 4
     - LOOPI
     - loop over the next word to seq[7:0] inclusive, seq[11:8] times (0 to 15)
   * - 5
     - LOOPR
     - the same with the count taken from CNT0 to CNT3, selected by seq[9:8] (16 bits)
   * - 6
     - WAIT
     - freeze while condition seq[11:8] is false
   * - 7
     - HALT
     - stop fetching
   * - 8 to 15
     - NEXT
     - fall through

.. list-table:: Conditions
   :header-rows: 1

   * - Code
     - Name
     - True when
   * - 0
     - ALWAYS
     - always
   * - 1, 2
     - Z0, N0
     - A0 of DP0 is zero, negative
   * - 3, 4
     - Z1, N1
     - A0 of DP1 is zero, negative
   * - 5
     - HF
     - HFLAG bit 0 is set
   * - 6
     - FEND
     - the frame end has been read
   * - 7
     - INRDY
     - the input region holds an unread word and the decision ring has room for a step
   * - 8
     - TBIDLE
     - the traceback unit has no window due, running or pending, and no flush pending or running
   * - 9 to 15
     - 
     - never

Conditions are registered signals. The accumulator flags are registered at the end of E2 from the
new A0 and registered again at the sequencer, and both registers hold under the freeze.

.. list-table:: Fields agux and aguy
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7:6
     - 0 none, 1 read (M1), 2 write (the store, in S), 3 update the pointer only
   * - 5:4
     - pointer p
   * - 3:2
     - step: 0 none, 1 +1, 2 -1, 3 +M[p]
   * - 1:0
     - reserved, 0

.. list-table:: Fields dp0 and dp1
   :header-rows: 1

   * - Bits
     - Meaning
   * - 3:0
     - operation
   * - 4
     - accumulator A (0 A0, 1 A1)
   * - 5
     - X operand: 0 own half (DP0 bits 15:0, DP1 bits 31:16), 1 other half
   * - 6
     - Y operand, as bit 5
   * - 7
     - reserved, 0
   * - 9:8
     - store: 0 none, 1 SR = rs(A0), 2 SR = rs(A1), 3 reserved (no store)

.. list-table:: Field dec
   :header-rows: 1

   * - dec[3:0]
     - Meaning
   * - 0xxx
     - bit 0 ACS, bit 1 BML, bit 2 DST, in any combination
   * - 1000
     - VINIT
   * - 1001
     - VFLUSH
   * - other
     - NOP

.. list-table:: Field mov
   :header-rows: 1

   * - mov[7:6]
     - Meaning
   * - 0, 3
     - none
   * - 1
     - core register mov[5:0] = X data bits 15:0, zero-extended
   * - 2
     - core register mov[5:0] = Y data bits 15:0, zero-extended

A move writes its register at the end of T with the word's own read data, or the latest data read
before it. Moves write only the writable registers of the interface specification's register
table other than CTRL; a move to CTRL, a read-only or a reserved register does nothing. A move wins
over a host write of the same register in the same cycle, and over the post-modify of the same
pointer.

Sequencer
---------

The sequencer leaves reset halted. A host write of CTRL bit 0 while halted clears CYCLES, the loop
stack and the loop buffer's valid bits, empties the pipeline, sets STATUS bit 0 and fetches
START_PC in the next cycle. A start keeps the accumulators, their flags and each unit's latest read
data. The fetch address counts modulo 256. CYCLES counts every cycle from that first F1 until the
HALT word leaves S, frozen cycles included. HALT in F3 stops fetching and annuls the word in F2;
older words complete. CTRL bit 1 aborts a run: fetching stops at once, the words in F2 and F3 are
annulled, a WAIT in progress ends, and the words from D on complete. An ABORT during a WAIT lets the
WAIT, held in D, complete and annuls the two words behind it. STATUS bit 0 clears when the pipeline
is empty.

A taken jump in F3 redirects F1 in the same cycle and annuls the word in F2. It also suppresses
the loop-end check of that cycle. A loop word in F3 pushes start (its own address + 1), end and
count on a four-deep stack. When F1 sees the word in F2 at the end address of the top entry, it
fetches the start again while the remaining count is above 1 and decrements it, and otherwise pops
and falls through. The loop word's own fields execute once. A one-word body works. Nested loops
must end at different addresses, the inner inside the outer. Jumping out of a loop body and a fifth
level are not allowed.

The loop buffer holds 16 words, direct mapped by address bits 3:0 with address bits 7:4 as tag.
Every word read from the program SRAM is written into its entry in the cycle after the read,
unless a program SRAM write clears the valid bits in that cycle. A hit makes no SRAM access, so the
host can use the program SRAM while a loop replays. Start and every program SRAM write clear all
valid bits. Words already in F2 and F3 are not affected.

Address units
-------------

Each AGU has four pointers, each with P (9 bits, bit 8 selects the bank), M (9-bit signed),
B (9 bits), L (8 bits, 0 meaning 256) and MODE. The access uses P, and P is updated at the end of D
with step s.

.. list-table:: Pointer update
   :header-rows: 1

   * - MODE
     - Update
   * - 0 linear
     - P = (P + s) mod 512
   * - 1 modulo
     - o = P - B, o = o + s wrapped into 0 to L - 1 by adding or subtracting L once, P = B + o; the
       program keeps P in the region and \|s\| <= L
   * - 2 bit-reversed
     - L = 2^k (k = 1 to 8), o = (P - B) mod 2^k, o = rev(rev(o) + rev(s mod 2^k)) mod 2^k,
       P = B + o; with M = L/2 and step +M the offsets run in bit-reversed order
   * - 3
     - as linear

X pointer 3 also defines the stream input region: words B3 to B3 + L3 - 1 of bank P3[8]. The unread
words run from P3 up to the writer's pointer WP. A host or move write of XP3, XB3 or XL3 empties
the region (WP = P3) and drops a recorded frame end. The input region lies in one bank, and the
program keeps P3 inside it; otherwise the region count and INRDY are undefined.

These widths are those of the default depth. Release 6.0 has 10-bit pointers and bases with the
bank in bit 9, a 10-bit modifier and a 9-bit length, and its region lies in bank P3[9] (section
Deeper data memories at 135 MHz).

Datapaths
---------

Each datapath has accumulators A0 and A1 (40 bits, Q31 with eight guard bits), the product
register P = (X * Y) << 1 sign-extended to 40 bits, and the store register SR. All arithmetic wraps
modulo 2^40.

.. list-table:: Datapath operations
   :header-rows: 1

   * - Code
     - Name
     - Result (A is the selected accumulator)
   * - 0, 14, 15
     - NOP
     - A unchanged
   * - 1
     - CLR
     - 0
   * - 2, 3, 4
     - MPY, MAC, MSU
     - P, A + P, A - P
   * - 5, 6, 7
     - LDX, ADDX, SUBX
     - sext(X) << 16, A + that, A - that
   * - 8, 9
     - SHR, SHL
     - A >>> 1, A << 1
   * - 10, 11
     - NEG, ABS
     - -A, \|A\|
   * - 12, 13
     - ADDO, MOVO
     - A + other accumulator, other accumulator

The store rs(A) rounds half up and saturates: r = A + 0x8000, taken exactly, then 0x7FFF if
r > 0x7FFFFFFF, 0x8000 if r < -0x80000000, else r[31:16]. An X write stores {SR of DP1, SR of DP0}, and a Y write
the same.

Memories
--------

Every bank has one port. In each cycle the core (an M1 read or an S write of a word that is not
frozen) goes first, then the stream writer on the region bank, then the traceback unit on both Y
banks together, then the host. In a slip that the host forced, the host goes first on its bank.
The fetch unit is the core user of the program SRAM. Each 32-bit wrapper has two core holding
registers and an auxiliary register for traceback and host reads. The SRAM pins are
A_MEN = access and ``core_mem_en``, A_BM all ones, A_DLY = 1 and every A_BIST pin 0.

.. list-table:: Memory map (host word addresses, 11 bits)
   :header-rows: 1

   * - Range
     - Target
   * - 0x000 to 0x0FF
     - ``u_xmem0`` words 0 to 255 (X pointer 0x000 to 0x0FF)
   * - 0x100 to 0x1FF
     - ``u_xmem1`` (X pointer 0x100 to 0x1FF)
   * - 0x200 to 0x2FF
     - ``u_ymem0`` (Y pointer 0x000 to 0x0FF)
   * - 0x300 to 0x3FF
     - ``u_ymem1`` (Y pointer 0x100 to 0x1FF)
   * - 0x400 to 0x5FF
     - ``u_pmem`` word addr[8:1], addr[0] = 0 bits 31:0, 1 bits 63:32
   * - 0x600 to 0x63F
     - core registers 0x00 to 0x3F
   * - 0x640 to 0x7FF
     - reserved, writes ignored, reads 0

In release 6.0 the X and Y words above 255 are reached with the host page bit HPAGE at 0x7FF, and
0x640 to 0x7FE stay reserved (section Deeper data memories at 135 MHz).

Decoder
-------

Trellis and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~

State s (6 bits) holds the last six input bits, s[0] the latest. Input u leads to s' = {s[4:0], u}.
The encoder register is r = {s, u}, and output bit i is the parity of G_i and r (G0 = 0x79, G1 = 0x5B
by default, both with bits 6 and 0 set). A branch carries the label L = 2 b0 + b1.

In soft mode the BMU takes sym0 = X[15:0] and sym1 = X[31:16] (signed). Each is offset and scaled,
q = clamp((sym + OFFSET) >>> SHIFT, -1024, 1023), and costs 1023 - q for bit 0 and 1024 + q for
bit 1. So positive symbols mean bit 0. bm[L] is the sum of the two costs (0 to 4094). In table
mode bm[k] = X[8k+7:8k] << 4. The BMU also forms d0 = bm[0] - bm[3] and d1 = bm[1] - bm[2].

Add-compare-select
~~~~~~~~~~~~~~~~~~

Butterfly j (0 to 31) reads the metrics of states j and j + 32 and writes states 2j and 2j + 1.
With L = L(j, u = 0), the candidates for 2j are a = m[j] + bm[L] and b = m[j + 32] + bm[3 - L], and for
2j + 1 a = m[j] + bm[3 - L] and b = m[j + 32] + bm[L]. Metrics are 16 bits and wrap. The decision is 1
(take b) when (m[j] - m[j + 32]) + delta, as a signed 16-bit number, is above 0, with
delta = bm[L] - bm[3 - L] for 2j and its negation for 2j + 1. Metrics are minimised. The compare is
exact while two candidates differ by less than 2^15. After six steps the metrics of a step span at
most 6 x 4095 = 24,570, so the initial metrics must lie within 32,767 - 24,570 = 8,197 of one another,
which bounds the VINIT register at 8,197.

In step t and cycle c (0 to 32/B - 1) butterfly i handles j = cB + i. Its decisions are bits 2j and
2j + 1 of the step's 64-bit decision word, so bit n of the word belongs to state n. ACS in the last
cycle of a step moves the decision word into ``dec_buf`` and ``next_bm`` into ``cur_bm``. BML loads
``next_bm`` from the word's X data. VINIT sets state 0 to 0 and states 1 to 63 to the VINIT register,
clears t, c, the stored steps S, the windows done and FEND, and moves ``next_bm`` into ``cur_bm``.

Metric file
~~~~~~~~~~~

State s of step t lives at location a = s rotated right by t mod 6 (6 bits). Butterfly j then writes
its two new metrics to the two locations it read, because rotating 2j right by one gives j and
rotating 2j + 1 gives j + 32. Location a lies in a bank given by an XOR of columns, one column for
each set bit of a, and the entry is given by the high bits.

.. list-table:: Bank maps
   :header-rows: 1

   * - B
     - Banks
     - Columns for a[0] to a[5]
     - Entry
   * - 2
     - 4
     - 1, 2, 1, 2, 1, 2
     - a[5:2]
   * - 4
     - 8
     - 1, 2, 4, 1, 2, 4 (bank = a[2:0] xor a[5:3])
     - a[5:3]
   * - 8
     - 16
     - 1, 2, 4, 8, 5, 10
     - a[5:4]

These maps put the 2B reads and the 2B writes of every cycle in 2B different banks for every
t mod 6, as ``model/bankmap.py`` checks. The crossbar selects are decoded one cycle ahead from
t mod 6 and c and hold under the freeze.

Decision ring and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~

DST stores ``dec_buf[31:0]`` in ``u_ymem0`` and ``dec_buf[63:32]`` in ``u_ymem1`` at RB + (n mod 192),
where n counts the steps stored since VINIT and RB = TB_CFG[7:0] (addresses wrap at 256). The ring
takes 192 words of each Y bank and leaves 64 for coefficients. The steps stored and not yet released
by a finished window, S - 64 x (windows done), are the ring's occupancy. INRDY is true only while
the occupancy is below 191, one step short of full, and the margin follows from the pipeline:

* a WAIT INRDY sees a DST only when the storing word is at least 10 words earlier, so stores in the
  9 words ahead of it are not yet counted when it passes;
* once it has passed, the next WAIT INRDY sees everything up to 9 words ahead of that WAIT, and if it
  then waits, the freeze holds every younger store;
* by the decision-store lag, the DSTs of steps t - 1 and t + 1 lie at least 32/B + 1 words apart
  (9 at B = 4), so any 9 consecutive words hold at most two DSTs.

At B = 4, a program that waits INRDY at least once in every 8 words therefore stores at most two
steps after the last occupancy that let a WAIT pass, which was at most 190. A WAIT TBIDLE serves in
place of a WAIT INRDY, because it passes only with no window due, when the occupancy is below 128. The ring never holds
more than 192 steps, and no step is stored over a word that the traceback has not released. A
program with fewer INRDY waits has no such bound. Only output back-pressure brings the occupancy
near the limit. In the reference model's ``decode`` case it peaks at 147 steps with the output
always ready, and at 192 with ``m_axis_tready`` high one cycle in 1,000.

Release 1.0 kept INRDY true while the occupancy was below 192, and its WAIT INRDY saw a DST nine
words after the storing word, one word sooner than this specification and the reference model give.
The canonical decoder stopped at 192 steps, but a program with two DSTs in the eight words ahead of
a WAIT INRDY stored a 193rd step over the oldest step of the window in progress. The traceback reads
that step's decision but never uses it, so no decoded bit changed. Under back-pressure the DST times
of release 1.0 could also differ from the model's.

From release 2.1 on, a program that breaks the rule is reported: every DST whose store leaves more
than 192 steps in the ring sets the sticky STATUS bit 4 (OVERRUN), which the core reset and the
start of a run clear (interface specification, Ring overrun). The store is still done, over the
oldest step that the traceback has not released, so firmware reads the bit after a run to learn
that its decoded output can't be trusted. The bit is built from spare cells in a metal-only ECO on
the release 2.0 layout (integration notes, Release 2.1 ECO).

The traceback unit reads both Y banks in one cycle whenever the core leaves them free. Window k is
due when S >= 64k + 128 and starts when the output FIFO has two free entries. It starts in state 0
at time 64k + 128 and walks t = 64k + 127 down to 64k: with s the state at time t + 1, the decoded
bit of step t is s[0] and the state at time t is (s >> 1) | (bit s of the decision word << 5). The
bits of steps 64k to 64k + 63 leave as two words, bit i of the first being step 64k + i. The
traceback depth is therefore L = 64 and the decoded length D = 64.

VFLUSH asks for the last traceback. Once no window is due, it starts from END_STATE
(TB_CFG[13:8]) at time S, walks down to step 64 x (windows done), and emits n = S - 64 x (windows done)
bits (0 to 127) as ceil(n/32) words, at least one, zero-filled above the last bit, with
``m_axis_tlast`` on the last word only.

The ring's size, the fields of TB_CFG, the occupancy count and the INRDY and OVERRUN bounds above
are those of the default depth. Release 6.0 has a ring of 448 steps, moves RB and END_STATE within
TB_CFG, and keeps the windows and the flush (section Deeper data memories at 135 MHz).

The reference model reads a decision three cycles after the traceback unit's read was granted,
pushes the output words one a cycle, and counts the window done with its last word. These internal
latencies are not part of the programming model. Only TBIDLE shows them, so a program's cycle
figures after a WAIT TBIDLE that waits (CYCLES after the final one, and the DST times that follow
one that waits in mid-frame) can differ from the model by a few cycles, while output words and their
order cannot.

Stream input region
~~~~~~~~~~~~~~~~~~~

Beats enter an 8-entry FIFO. The writer registers its request from the FIFO level and the region
count of the previous cycle, and writes the head beat at WP when its bank has no core access. It
writes only while the region count (WP - P3) mod L3 is below L3 - 1. A beat with tlast records its
X address as FEND_ADDR. FEND is set when a read through X pointer 3 uses FEND_ADDR, which consumes
the record. A newer tlast overwrites an unread record. The writer forces a slip when its FIFO holds
more than six beats, the region has room and its request was refused, and requests no new slip
while one is pending.

Sizing parameter
----------------

``NUM_BFLY`` is 2, 4 or 8, because B must divide the 32 butterflies of a step. A step takes 32/B
cycles. At B = 4 that is 8 cycles, or 135 MHz / 8 = 16.875 Mbit/s of decoded data, which is the
throughput target. B = 2 halves it and misses the target. B = 8 doubles the butterflies, the metric
banks (16) and the crossbars. B is fixed after the first synthesis at the value whose placed cell
count comes nearest 32,000, and never below 4.

Floorplan
---------

The core was sized at the RTL freeze from the synthesized netlist at 45 % utilisation and 1.25:1,
long side north. Utilisation here is the standard-cell area with every flop counted as its scan
twin, plus the SRAM area, over the core. The first synthesis at B = 4 gave 566,066 um2 of cells with
scan flops, so the core is (566,066 + 291,135) / 0.45 = 1,904,891 um2, rounded to the site and row
grid as 1543.20 x 1236.06 um, 3,215 sites by 327 rows (the plan's estimate was 1500 x 1200 um). The
die is 10.08 um larger in x and 11.34 um in y on each side, 1563.36 x 1258.74 um, so the core lies
on the cell grid. This outline is frozen: the floorplan no longer follows the netlist's area, and
the floorplan check holds the die and core to the database unit (run 012). The five SRAMs
form a band along the south edge, because the north edge carries every interface and the macros
block Metal1 to Metal4. The west macros keep the plan's x, and the Y macros stay flush with the
east edge of the core, so the hub takes up the extra width.

.. list-table:: Macros (lower-left corner in the core)
   :header-rows: 1

   * - Instance
     - Macro (size, um)
     - Location (um)
     - Orientation
     - Pins face
   * - ``u_pmem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78)
     - (0, 0)
     - MX
     - north
   * - ``u_xmem0``
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78)
     - (0, 198.8)
     - MX
     - north
   * - ``u_xmem1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - (456.6, 198.8)
     - MX
     - north
   * - ``u_ymem0``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - (1126.56, 0)
     - MX
     - north
   * - ``u_ymem1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - (1126.56, 198.8)
     - MX
     - north

The band is 198.8 + 118.78 = 317.58 um high, and release 6.0's taller band is given in
section Deeper data memories at 135 MHz. Every macro faces its pins north. The lower row's pins
face the 80 um channel, which holds the program memory's and ``u_ymem0``'s wrapper registers, and
the upper row's face the logic, with their wrapper registers just above the band. The core's copies
of the host address and write data are guided to the foot of the hub, from the channel's east end to
60 um above the upper row's lower edge, so that they reach the channel memories through the mouth
and the upper row's pins up the hub. Guided along the channel east of ``u_pmem`` instead, their nets
climbed past the east corner of ``u_xmem1`` and overflowed there by 3 tracks; at the hub's foot the
mouth carries 226 nets on its 380 tracks and the gap 71 on its 166 (run 012). The program memory's
read registers are guided above the hub. The 39.96 um gap
between ``u_xmem0`` and ``u_xmem1`` and the hub carry the channel's traffic north. At global route,
before any repair, the upper row turned north took the overflow from 3 tracks to none, the gap's
use from 132 to 69 nets and the channel mouth's from 314 to 240, and gained 0.12 to 0.45 ns on
the SRAM read paths (run 009). The hub lies between x = 873.24 and 1126.56 um. The Y macros end at 1126.56 + 416.64 =
1543.20 um, on the core edge. The placer, not a guide, sets where the units go; in the layout of
run 012 (units picture from ``make picture-units``) the path-metric file and the butterflies fill the
north-west and north centre of the logic, the sequencer the west above ``u_xmem0`` and part of the
centre, the X address unit the centre above ``u_xmem1`` with the Y address unit beside it, the BMU
and the traceback unit east of the metric file, and both datapaths the east, DP1 above DP0. The
stream output lies in the north-east under its pins, the stream input at the foot of the hub and in
the channel, and the SRAM wrappers above the upper row. Nothing is placed within 10 um of a macro.

Every signal pin is on the north edge, in this order from west to east, with bus bits from bit 0
westward: ``hclk``, ``hrst_n``, the host port (``host_req``, ``host_we``, ``host_addr``, ``host_wdata``,
``host_ack``, ``host_rdata``), ``clk``, ``rst_n``, ``s_axis`` (``tvalid``, ``tready``, ``tlast``, ``tdata``)
and ``m_axis`` (the same order). That is 152 pins, or one per 9.9 um over the edge. The 18 scan and
test pins (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``) are on the west edge above the SRAM band.
Signals route on Metal1 to Metal5. Over the SRAMs only Metal5 is free, running east-west. The grid
has Metal1 followpins, TopMetal1 straps north-south as the block's power pins, and Metal5 straps
over the SRAMs joining their supply pins on Metal4. TopMetal2 is left to the chip.

Spare cells
~~~~~~~~~~~

Spare cells let a fix after tape-out be made on the metal masks alone. They stand in groups, and
every group holds the same mix, chosen for the changes that this design is most likely to need
late: a handshake or decode term in the sequencer, the host port or a stream port, a status or
counter bit, a register with or without its own enable, and a repeater for a new long wire.

.. list-table:: Mix of one group
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - sg13g2_nand2_2
     - 2
     - decode and handshake terms, such as a valid and ready pair
   * - sg13g2_nor2_2
     - 2
     - decode, clear and stall terms
   * - sg13g2_nand3_1
     - 1
     - a three-input decode, such as a register address match
   * - sg13g2_a21oi_2
     - 1
     - the set-or-hold term of a status bit
   * - sg13g2_o21ai_1
     - 1
     - an enable taken from either of two conditions
   * - sg13g2_a22oi_1
     - 1
     - a two-way select of a handshake or a read-back field
   * - sg13g2_mux2_2
     - 1
     - load or hold of an ungated register, or a bypass
   * - sg13g2_xor2_1
     - 1
     - a counter bit's toggle, a compare or a parity bit
   * - sg13g2_inv_4
     - 2
     - a polarity change, or a driver for a few loads
   * - sg13g2_buf_8
     - 1
     - a repeater on a long new wire
   * - sg13g2_slgcp_1
     - 1
     - the flop's clock, held off; or a clock gate for a new register group
   * - sg13g2_sdfrbpq_1
     - 1
     - a status or counter bit with reset and a scan input
   * - sg13g2_tielo, sg13g2_tiehi
     - 5, 1
     - ties for the 34 inputs held low and the reset held high

A group has 15 spare cells and 6 tie cells, 305 um2. A register is made from the spare flop by
tying its clock gate's enable high, or by giving the gate the enable of the fix, and an ungated one
with enable from the flop and the mux. Until then the gate's enable and test enable are tied low,
so the flop is never clocked: clocked from the tree at every edge, release 2.1's 84 spare flops and
the leaves that served them took about 1 mW of 16.6 on the workload (run 027). From release 3.0 a
group holds one flop, as release 2.1's fix used one of 84. The spare gates are set at about 2% of the placed cells: a late fix of a
few gates to a few tens can then find a group within reach in any unit, and several in the units
most likely to change, for 0.7% of the core's area.

The groups are placed by rule after global placement. A grid of 230 um squares covers the die, and
every square that holds at least 20 cells or ports gets a group at their centre. The sequencer gets
three more, the host port two, each stream port one, and the decision ring and traceback control
two, each at the centre of one part of the unit's registers, cut along their longer spread. No
group's site stands within 30 um of a macro, nor above or below one inside the SRAM band, so the channel
and the gap stay free and the hub counts as logic; a site there moves to the nearest point outside.
A site within 60 um of one kept before is dropped, the units' own first. Groups are then added
until every cell and port lies within 250 um of one, each at the centre of the cells within 125 um
of the farthest. Every functional cell of the final layout must lie within 250 um of a group.

Each group is laid on the rows at its site, about 30 um wide, and fixed there, so that the
legaliser moves the logic around it. Every input is tied through the group's own tie cells, eight
inputs to a tie at most (the Liberty fanout limit), so that a fix frees an input by moving it to
another net. Outputs stay open, but for the spare clock gate's, which clocks the flop. The gates and
ties are ``dont_touch`` from the start, and the clock gate and flop once the clock tree is built,
since the tree builder stops at a ``dont_touch`` sink. The spare clock gate takes ``clk`` at the
root before the tree is built, so it is a leaf of the tree like any gate: a fix needs no new clock
wire. A fix in the ``hclk`` domain moves the clock pin to a leaf net of ``hclk``. The spare flops are
kept out of the scan chains, so their outputs stay open and the chains keep their lengths; a fix
that uses one adds it to a chain with two net changes. Their resets are tied high. The groups take
1 to 3 % of the placed cells, tie cells included, which ``make check-spares`` holds. Release 6.0
lets groups stand inside the band (section Deeper data memories at 135 MHz).

Reset, scan enable and tie distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three nets reach thousands of register pins: the core reset (1,897 pins), ``scan_en`` (6,177) and
the tie of the registers without a reset (4,061 RESET_B pins). Each gets a tree once the chains are
stitched, after global placement: the loads are cut across the longer side of their box into groups
of eight, the Liberty fanout limit, with every group but one full, and each group gets a buffer at
its centre, level by level up to the root. Leaves are sg13g2_buf_1, the level above sg13g2_buf_2 and
the rest sg13g2_buf_4, and the trees are kept from repair, which grew them a level deeper and in
chains of buf_1 when it built them (run 027). The tie gets a tie cell for each group of eight instead
of a buffer tree. The buffers that timing-driven placement put on these nets are taken out first,
with every load moved back to the net's root; where placement turned the reset's polarity in its
buffers, one inverter at the root feeds the tree. The core reset's worst recovery slack at the slow
corner is +4.20 ns (run 028), against +1.52 ns through release 2.1's repair tree.

.. list-table:: Area and utilisation
   :header-rows: 1

   * - Item
     - Value
   * - SRAM area, 4 x 416.64 x 118.78 + 784.48 x 118.78
     - 291,135 um2
   * - standard cells with scan flops, first synthesis at B = 4
     - 566,066 um2 (plan estimate 520,000 um2)
   * - core area
     - 1,907,488 um2 (1543.20 x 1236.06 um)
   * - utilisation (cells + SRAM) / core at the floorplan
     - 45 %
   * - utilisation after placement, tree, repair and routing, release 1.0 (run 013)
     - 48.7 %, 32,915 placed cells
   * - the same, release 2.0 at revision 0.1.4, with and without the spare cells (run 023)
     - 49.8 % and 49.1 %, 33,707 functional and 882 spare cells
   * - the same, release 3.0 (run 028)
     - 49.1 % and 48.4 %, 31,856 functional and 966 spare cells

Clocking and budgets
--------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.407 ns (135 MHz) in releases 1.0 to 3.0, 5.0 and 6.0, 6.667 ns (150 MHz) in release 4.0
     - everything except the host side of ``u_hif``
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous
     - host side of ``u_hif``

Every register group that shares an enable is clock gated through ``crg_clock_gate`` (on
sg13g2_slgcp_1, with ``scan_en`` on its test input). Every gate whose registers have a reset is open
while ``core_rst_n`` is low, through its enable or, from release 6.3, through its test input, which
takes ``scan_en || !core_rst_n``. Its registers then see ``clk`` during the reset, so a simulation
that starts with the reset already low, and applies it only on an edge, resets them too. The stage registers of both datapaths and of
the path-metric file's decoder control advance with every cycle that does not stall, and from
release 3.0 their gates also close once the sequencer has drained and stopped, when those stages
hold only zeros; an assertion in each unit holds that they do. The two clocks meet only in the host handshake
and the reset copies, each through a two-flop synchronizer.

Clock tree
~~~~~~~~~~

Each clock's tree is built from sg13g2_buf_4 upwards, with leaf clusters of eight sinks at most,
the Liberty fanout limit. Its targets at the slow corner are:

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - insertion delay at every register
     - a quarter of the period at most (1.667 ns for ``clk`` at 150 MHz, 1.85 ns at 135 MHz)
     - keeps the 5 % derate on the part of the tree that launch and capture do not share near 0.1 ns
   * - skew across the registers of one clock
     - 0.30 ns at most; 0.27 ns from release 3.0
     - twice the tree builder's own bound of 0.15 ns, since the builder balances the branches behind
       the 219 clock gates against each other only coarsely; release 3.0 asks for 10 % less. The
       spare flops, behind their closed spare gate, are left out
   * - SRAM clock pins
     - 0 to 0.5 ns ahead of the mean register arrival
     - the SRAM read budget below
   * - skew among the path metric file's metrics
     - 0.10 ns at most, from release 4.0
     - the ACS loop's budget at 150 MHz
   * - latest select register against the earliest metric it feeds
     - no later by more than the skew target
     - the worst setup paths run from the path metric file's select registers to the metrics

The path metric file's entry, read and write select registers share one clock gate with about 80
registers, and the builder makes that gate's branch a level deeper than the entry gates of the
metrics. They launched the worst setup paths 0.27 ns after the metrics were captured (design
review, R6-3). That gate is therefore hung a level higher in the tree, until its registers' mean
arrival is no later than the metrics' mean. A level puts them about 0.15 ns ahead of the metrics, so
from release 3.0 a buffer before the gate's clock pin brings them back, where that leaves them no
later than the metrics' mean. Gates whose registers come more than 0.08 ns after the mean of all
registers are then hung a level up, and gates whose registers come more than 0.1 ns before it get a
buffer before their clock pin, each only where that leaves their registers within those bounds.
These figures come from the placement's estimate, which reads the loop buffer's entry branches
about 0.06 ns earlier than the routed tree does. Release 6.0 replaces the SRAM clock pins' target
with a planned lead for each macro (section Deeper data memories at 135 MHz).

From release 4.0 every clock gate is first moved to the centre of its registers, since placement
leaves a gate by its enable logic, up to 500 um from them. Each of the path metric file's 64 entry
gates then gets its branch rebuilt alike (a sg13g2_buf_4 beside the gate and one for each eight
metrics), and the 64 gates get a tree of their own: a sg13g2_buf_8 root at their centre and a
sg13g2_buf_4 for each eight gates, hung on the builder's net whose arrival brings the metrics to the
mean register arrival. From release 6.3 that mean is the registers' mean late arrival at the slow
corner, the measure of the skew target. The select registers aim 0.04 ns ahead of the metrics' mean, the routed
tree's difference from the estimate. Loop buffer gates whose registers come more than 0.02 ns after
the mean are hung a level up where their latest register gains, and a leaf buffer whose registers
come more than 0.06 ns after the mean is sized up a step where that brings them earlier. The
buffers and nets of the rebuilt branches and the group tree are kept from repair. The figures are reported from the routed layout at
both corners by ``make check-clocks``, with the hold of the select registers' paths.

At the slow corner (1.08 V, 125 C) a ``clk`` path has 7.407 - 0.22 (uncertainty) - 0.34 (scan flop
setup) = 6.85 ns, or about 6.5 ns of logic and wire once 5 % OCV is taken off.

.. list-table:: Budgets at the slow corner
   :header-rows: 1

   * - Path
     - Need
     - Available
     - Margin
   * - SRAM read, clock to A_DOUT into the wrapper register (kit data 5.13 to 5.30 ns, with wire)
     - 5.5 ns
     - 6.5 ns, plus up to 0.5 ns of useful skew on the SRAM clock pins
     - 1.0 ns
   * - ACS loop at B = 4: two crossbar levels, 16-bit adds with the parallel compare, select
     - about 5.9 ns (estimate)
     - 6.5 ns
     - about 0.6 ns
   * - 16 x 16 multiply from registered operands
     - about 6.6 ns (estimate)
     - 6.5 ns plus the product register in its own stage
     - to be closed in synthesis
   * - 40-bit accumulate loop
     - about 3.7 ns
     - 6.5 ns
     - 2.8 ns
   * - wire with repeaters at 0.5 ns/mm
     - 0.3 ns per 600 um
     - 6.5 ns
     - any path longer than 600 um is registered at both ends

The Y data cross about 1.55 mm to DP0, which is 0.8 ns of wire, and they do so alone in T. The ACS
loop is reported as its own path group, ``acs_loop``. Figures marked as estimates were made before
synthesis, and the synthesis and layout reports replace them.

150 MHz grade
~~~~~~~~~~~~~

Release 4.0 is the same block at 6.667 ns on ``clk``, with the same function, cycle counts, SRAMs,
outline, pins, host clock, test modes and port budgets in nanoseconds. The chip runs the
demodulator and the deframer on the same 150 MHz ``clk``, so the streams stay synchronous. Budgets
below are arrivals as the sign-off's timing reports give them, with 5 % OCV on cells and wires; the
same logic without the derate, as synthesis times it, is about 5 % shorter. The setup of a scan flop is taken as
0.38 ns, its Liberty value at the slews of the layout (0.34 ns at the table's smallest slews).

At the slow corner a ``clk`` path has 6.667 - 0.22 - 0.38 = 6.07 ns less the clock side. Release
3.0's tree clocks the path metric file at about 1.50 ns nominal for the launching metric and 1.37 ns
for the capturing one (1.58 and 1.30 ns with OCV), and returns 0.09 ns of common-path pessimism, so
a metric-to-metric path meets zero slack with about 5.88 ns of data and the +0.1 ns goal with about
5.78 ns. About half of the 0.28 ns between launch and capture is skew among the metrics (0.14 ns)
and half is OCV. The metrics' skew is therefore bounded at 0.10 ns, and the ACS loop is budgeted at
5.75 ns of data. A pair of registers in different units may differ by the 0.27 ns skew target and
share only about 0.3 ns of the tree, which leaves about 5.6 ns of data for the goal.

The port delays count from the mean arrival of the clock at the block's registers, as the sign-off
command sets them, so a port path is timed from or to a register whose clock comes near that mean.

.. list-table:: Budgets at the slow corner, 150 MHz
   :header-rows: 1

   * - Path
     - Budget
     - Reason
   * - ACS loop, metric to metric
     - 5.75 ns of data
     - 5.78 ns for the +0.1 ns goal at release 3.0's spread, which the 0.10 ns skew bound narrows
   * - select register of the path metric file to a metric
     - 5.75 ns of data, the select registers clocked no later than the metrics' mean
     - the selects enter the loop's first AND-OR level beside the metrics
   * - register to register in one unit
     - 5.8 ns of data
     - the +0.1 ns goal with launch and capture as in the metric file
   * - register to register across units
     - 5.6 ns of data
     - 0.27 ns of skew and little common path
   * - register to a clock gate's enable
     - 5.5 ns of data
     - the gate's clock pin comes about 0.3 ns before its registers, and its enable setup is 0.1 to
       0.25 ns
   * - input port to register
     - 2.5 ns of logic, the input buffer included
     - 6.07 - 3.0 (input delay) leaves 3.07 ns to a register clocked at the mean, less wire
   * - register to output port
     - 2.3 ns of logic, the output buffer included
     - 6.667 - 0.22 - 3.3 (output delay) leaves 3.15 ns after the launching clock, less clock to
       output (0.45 ns) and wire
   * - SRAM read into the wrapper register
     - the kit's 5.13 to 5.46 ns clock to A_DOUT and one level of wire
     - the register stands beside the pins, and the SRAM clock pin leads by up to 0.5 ns
   * - SRAM enable pins (A_MEN, A_WEN, A_REN) with a clock lead L
     - 5.72 - 0.95 L ns of data
     - their setup at the slow corner is 0.40 to 0.53 ns; the address and data pins have several
       nanoseconds more
   * - insertion delay
     - 1.667 ns, a quarter of the period
     - as at 135 MHz
   * - skew among the metric registers
     - 0.10 ns
     - the loop budget above

A timing cause table of release 3.0's sources placed at 6.667 ns (run 030) named the paths that
fail there, and each change below answers one of its classes. No stage is added anywhere, and no
register is added in the fetch.

.. list-table:: Changes for 150 MHz
   :header-rows: 1

   * - Unit
     - Cause at 6.667 ns
     - Change
   * - ``u_pmf``
     - the 3-bit entry select of a bank drives its eight entries' read bits and write compares
       through a rebuffer and an and4 decode, and the read and write crossbars decode 3-bit selects
       inside the loop
     - entry, read and write selects are registered one-hot, one bit an entry or a source, looked up
       from the counters; the entry selects have a second copy for the upper eight read bits, so no
       select bit drives more than nine pins. The write crossbar takes the VINIT value as one more
       AND-OR term, while VINIT still opens every entry's write enable, and location 0 takes the
       crossbar without that term, so it still gets 0. The crossbars are plain AND-OR logic
   * - ``u_sout``
     - ``m_axis_tready`` is the carry-in of the 16-bit ``words_sent`` increment, and the FIFO's read
       mux feeds ``m_axis_tdata``
     - the count advances behind a clock gate on the pop; the FIFO's push and pop select values
       formed from registers; the output word comes from a head register
   * - ``u_dp0``, ``u_dp1``
     - the accumulator's zero flag follows the 40-bit add
     - the zero test is formed from the operands bit by bit, without the carry chain
   * - ``u_seq``
     - the fetched word decides the next address, then the loop buffer lookup at that address, then
       whether the fetch takes the SRAM, then the host grant and the SRAM enable
     - every candidate address (the next, the loop start, the restart after a loop word, the target
       and the target plus one) and its loop buffer lookup are formed from registers beside the
       word, which only selects among them; no register is added, so no term can go stale against
       the loop buffer or a host write, and ``u_pmem``'s clock pin keeps its lead
   * - core reset
     - the port qualifiers of ``m_axis_tvalid``, ``m_axis_tlast`` and ``s_axis_tready`` sat at the
       leaves of the reset tree
     - the tree takes only reset pins; the logic loads (port qualifiers and clock gate enables)
       stay on its root, which repair buffers to the fanout limit
   * - path metric file clocks
     - 0.15 ns of skew among the metrics in release 3.0
     - the metrics' 64 entry gates are balanced among themselves after the tree is built

The multiply in E1 and the address units' ``field_d`` paths were +0.32 and +0.26 ns at that
placement, with ideal clocks and 5.3 ns of data, inside the 5.8 ns budget; at global route, with the
tree, neither was among the endpoints under +0.3 ns, so neither changes. Every register that is
re-encoded or moved has an assertion that it equals the function of the registers that it replaces,
and each changed unit whose registers are unchanged is proved equal to its release 3.0 version.

Shorter outline at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.0 is the block on a die of the same width and about three quarters of the height, for a
chip whose next floorplan takes area back from the south. It builds release 4.0's sources at
7.407 ns on ``clk``, so function, cycle counts, ports, host clock and test modes stay as they are.
The north edge stays as it is: every north pin keeps its x position and its order. The SRAM band,
its channel, the X gap and the hub keep their places and widths in the core. Release 4.0 stays the
150 MHz grade on the full outline.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 5.0
   * - die (um)
     - 1563.36 x 1258.74
     - 1563.36 x 948.78 (1,483,285 um2, aspect 1.648)
   * - core (um)
     - 1543.20 x 1236.06, 327 rows
     - 1543.20 x 926.10, 245 rows
   * - logic above the band and its 10 um keep-out
     - 908.5 um high, 1,401,966 um2
     - 598.5 um high, 923,637 um2
   * - placeable area, SRAMs and keep-outs taken off
     - about 1,571,000 um2
     - about 1,093,000 um2

The height follows from 60 % starting utilisation by the definition of the section Floorplan: the
netlist of the RTL freeze (566,066 um2 with scan flops) and the SRAMs (291,135 um2) over 0.60 is
1,428,668 um2 of core, which at 3,215 sites is 245 rows. The margins stay 10.08 um in x and 11.34 um
in y. Release 4.0's netlist, synthesized at 6.667 ns (581,074 um2 with scan flops), gives 61.0 % on
this core, and the floorplan stage reports the figure for the netlist at hand. The floorplan check
holds the die, the core, the aspect between 1.60 and 1.70 and a placed utilisation between 58 and
68 % in place of the full outline's.

The 18 west pins keep their order and their start at y = 371.91 um, above the band, at a pitch of
79 Metal3 tracks (33.18 um), so the last lies at 935.97 um, below the core's top edge at 937.44 um.
At the full outline's pitch of 49.56 um the top six would lie above the die. The pins lie on the
flow's Metal3 tracks, which start 0.21 um above the core's lower edge. The pin check compares the x
of every north pin's centre with release 1.0's abstract, to 5 nm, since the top edge itself moves
down by 309.96 um.

Band fill
^^^^^^^^^

The band's passages carry the traffic between the SRAMs and the logic, which the outline does not
change, so they keep no more cell density than they had in release 4.0. Without a limit the placer
would fill them to the density of the logic above. Each is a partial placement blockage during
global placement. The placer applies its target density inside a limit as well, so each limit is
release 4.0's fill at global route over the 0.68 target, rounded up (runs 034, 035). The legaliser
takes a partial blockage as a full one, so the limits are taken out once global placement is done.

.. list-table:: Band fill
   :header-rows: 1

   * - Region
     - Extent
     - Release 4.0 at global route
     - Limit
     - Release 5.0 at global route (run 035)
   * - channel
     - above ``u_pmem``, below ``u_xmem0`` and ``u_xmem1``
     - 34.7 %
     - 52 %
     - 13.5 %
   * - mouth
     - east of ``u_pmem`` to ``u_ymem0``, below the upper row
     - 41.4 %
     - 61 %
     - 32.7 %
   * - hub foot
     - between ``u_xmem1`` and ``u_ymem1``, to 10 um above the upper row
     - 43.0 %
     - 64 %
     - 32.5 %
   * - Y channel
     - between ``u_ymem0`` and ``u_ymem1``
     - 8.0 %
     - 15 %
     - 10.5 %

The X gap holds no rows. At release 4.0's fill the four regions would take about 56,000 um2 of
cells, so of about 650,000 um2 some 594,000 um2 would sit above the band, 64.5 % of the 921,700 um2
of rows there. The release 5.0 layout keeps less in the band and 65.9 % above it at global route.

Track budget
^^^^^^^^^^^^

The same cells in two thirds of the height shorten the north-south wires but keep the east-west
wires' length, so the horizontal layers above the band carry about 1.52 times as much wire per
gcell. Release 4.0's global route was measured by region and layer with ``make track-budget``, its
horizontal use above the band scaled by 908.5 / 598.5 = 1.518, and the band's left as it is
(run 034). Use is against the router's capacity with the flow's layer adjustments.

.. list-table:: Track budget, 95th percentile of gcell use (peak in brackets)
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - metric file and the logic around it
     - 40 (80)
     - 93 (152)
     - 64 (100)
     - 101 (152)
   * - hub above the band
     - 67 (90)
     - 101 (128)
     - 77 (100)
     - 105 (139)
   * - hub foot
     - 91 (100)
     - 50 (75)
     - 93 (100)
     - 46 (85)
   * - mouth
     - 44 (69)
     - 83 (100)
     - 29 (44)
     - 92 (92)
   * - X gap
     - 100 (100)
     - 26 (36)
     - 91 (93)
     - 35 (65)
   * - channel
     - 39 (100)
     - 75 (100)
     - 27 (91)
     - 77 (92)
   * - north pin field
     - 23 (44)
     - 58 (101)
     - 21 (73)
     - 38 (82)

The band's vertical layers in the gap and the hub foot, and the mouth's Metal5, were above 85 % in
release 4.0 already and routed there. They carry the same nets in the derivative, and the fill
limits hold them. Above the band, the horizontal layers of the metric file and of the hub pass
85 % as whole regions, not as single gcells, while the vertical layers keep room. Placement is
therefore routability-driven: the placer estimates the global route with the route stage's layer
adjustments and inflates the cells in gcells that overflow, so the metric file's relief is paid
for by denser logic elsewhere above the band, at a target density of 0.68. The first global route
of the derivative, measured by the same script unscaled, routed with no overflow, and its metric
file and hub came out well inside the budget (run 035):

.. list-table:: Release 5.0's first global route, 95th percentile of gcell use (peak in brackets)
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - metric file and the logic around it
     - 42 (78)
     - 54 (85)
     - 69 (100)
     - 67 (92)
   * - hub above the band
     - 54 (77)
     - 58 (92)
     - 67 (89)
     - 67 (83)
   * - hub foot
     - 89 (100)
     - 50 (79)
     - 93 (100)
     - 42 (77)
   * - mouth
     - 40 (67)
     - 92 (92)
     - 27 (46)
     - 92 (100)
   * - X gap
     - 40 (46)
     - 12 (67)
     - 57 (64)
     - 19 (47)
   * - channel
     - 31 (78)
     - 67 (92)
     - 14 (57)
     - 69 (92)
   * - north pin field
     - 31 (50)
     - 46 (75)
     - 29 (67)
     - 50 (77)

Timing and clock tree
^^^^^^^^^^^^^^^^^^^^^

Release 4.0's sources carried +0.38 ns at 6.667 ns, so about +1.1 ns at 7.407 ns before the
denser layout and the delayed launches cost anything. The risk is detours round congestion, and timing is judged at
global route. The insertion target is a quarter of the period, 1.852 ns, the skew target 0.27 ns,
and the metric registers' bound 0.10 ns, all at the slow corner.

Release 4.0's tree method gave 0.273 to 0.765 ns of skew over twelve routed layouts, with the loop
buffer's entries along the channel the latest registers and those beside the SRAM clock taps the
earliest. The outline does not change that spread, so part of the 0.74 ns that 135 MHz adds to
every path is spent on the early side. After the tree is built, every clock gate and every free leaf
buffer whose registers arrive more than 0.07 ns before the mean of the ``clk`` registers gets delay
cells before its clock input, never on the leaf net itself, where a delay gate's slew (0.23 ns
against 0.08 ns) would slow the registers' clock to output. The steps are a sg13g2_buf_2 (0.11 ns at
the slow corner), the kit's three delay gates (0.22, 0.30 and 0.58 ns) and pairs of them, so that no
step is more than about 0.1 ns from the next. The step taken brings the branch's earliest register
nearest the mean, which is taken once before any step, without putting its latest past the late
bound (0.08 ns after the mean), and only where every path that its registers launch keeps the
+0.200 ns setup goal, since a later launch costs those paths what the later capture gains others.
The metric entry gates, the select registers' gate and the SRAM clock taps keep their own aims, and
``hclk`` is left as it is. The select registers of the path metric file aim at the metrics' mean,
since select to metric had +0.301 ns at 6.667 ns. Delayed registers capture later, so hold into them
is repaired at the fast corner and reported by ``make check-clocks``, and the SRAM clock pins' lead
is checked on the routed tree against the mean after the steps. Insertion is judged on the routed
tree. The delay cells switch every cycle, and their number and power are reported with the
sign-off's power.

Goals
^^^^^

The goals are set in the sign-off configuration of the derivative before its first routed layout
(run 034): setup slack at least +0.200 ns at sign-off and +0.100 ns with the hand-off views, hold
slack at least 0, power at most 15.20 mW (release 4.0's 16.465 mW scaled to 135 MHz is 14.82 mW,
and the denser wiring may add some), and cell area at most 665,000 um2, release 4.0's goal. The
static IR drop was 0.062 % on the full outline with the same grid, so 60 % density leaves it far
inside the 3 % limit. Spare groups keep their rule (1 to 3 % of the placed cells, every functional
cell within 250 um of a group), and the scan chains keep their count and balance.

Deeper data memories at 135 MHz
-------------------------------

Release 6.0 is a derivative for the terminal's long-burst variant, whose demodulator delivers bursts
of up to 512 steps at the full rate and whose deframer can hold the decoded output for longer. Each
of the four X and Y banks is a RM_IHPSG13_1P_512x32_c2_bm_bist behind the same ``mem_bank32``
wrapper, and the program memory stays RM_IHPSG13_1P_256x64_c2_bm_bist, because jump targets are 8
bits and the programs fit. The clocks, ports, modes, pipeline, control word and instruction set are
release 5.0's. No stage is added, a step takes 8 cycles at B = 4, and every cycle count of the
reference model holds for both depths.

The depth is the top-level parameter ``XY_WORDS``, 512 with the build define ``MZD_XY_512`` and 256
without it. It takes only 256 and 512, and a value that differs from the define stops elaboration,
since the wrappers name their macro by the define. At 256
the RTL elaborates to release 5.0's units with the changes of releases 6.2 and 6.3: there is no
HPAGE register and the host request copy is 11 bits wide. The default build is proved equal, unit by
unit with the equivalence checker, to release 5.0's sources carrying the same changes. Everything new for the depth,
the timing changes below included, is generated only at 512.

The derivative departs from the requirements in two figures, which are its own: its X and Y banks
are 512 x 32 instead of 256 x 32, and its starting utilisation is 52.0 % instead of 45 %, because
the die is the chip's.

.. list-table:: Figures that depend on XY_WORDS
   :header-rows: 1

   * - Item
     - 256 (release 5.0)
     - 512 (release 6.0)
   * - X and Y bank
     - 256 x 32
     - 512 x 32
   * - pointer P and base B
     - 9 bits, bank = bit 8
     - 10 bits, bank = bit 9
   * - modifier M
     - 9-bit signed
     - 10-bit signed
   * - length L
     - 8 bits, 0 means 256
     - 9 bits, 0 means 512
   * - linear and modulo arithmetic on P
     - mod 512
     - mod 1024
   * - bit-reversed length 2^k
     - k = 1 to 8
     - k = 1 to 9
   * - stream input region
     - up to 256 words of bank P3[8]
     - up to 512 words of bank P3[9]
   * - decision ring
     - 192 steps from RB (8 bits), addresses wrap at 256
     - 448 steps from RB (9 bits), addresses wrap at 512
   * - words of each Y bank left beside the ring
     - 64
     - 64
   * - INRDY needs an occupancy below
     - 191
     - 447
   * - ring occupancy and OVERRUN
     - interface specification, Ring overrun
     - the same
   * - host word in an X or Y bank
     - host address bits 7:0
     - {HPAGE, host address bits 7:0}
   * - register layout
     - interface specification, Registers
     - interface specification, Deep build registers

The other sections hold for the derivative as follows:

.. list-table:: Sections in release 6.0
   :header-rows: 1

   * - Section
     - In release 6.0
   * - Design, Pipeline, Sequencer, Datapaths, Decoder, Sizing parameter, Canonical programs
     - as written
   * - Address units, Memories, Decision ring and traceback, Stream input region
     - as written, with the figures of the table above and the subsections below
   * - Floorplan, Band fill, Track budget
     - replaced by Layout below, on release 1.0's die
   * - Spare cells
     - the mix, the share and the reach as written, the placement rule of Layout below
   * - Clocking and budgets, Clock tree, Timing and clock tree
     - release 5.0's method and targets, with the SRAM clock leads of Timing below
   * - Goals
     - replaced by Sign-off below

Release 5.0's register layout has no room for the wider fields: L would meet MODE in XL and YL, RB
would meet END_STATE in TB_CFG, and SIN_STAT would need 33 bits. The deep build therefore moves MODE
above L and END_STATE above RB, and gives FEND_ADDR and its flag a register of their own
(SIN_FEND). No field of the control word depends on the depth, so an assembled program is the same
for both builds. Every register value is written for the layout of its build, so the host setup
lists and the data that moves load into registers are generated again for the derivative
(``tests/cases/deep``).

Address units and stream input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pointer update of section Address units holds with the widths of the table, for any B and L.
With the bank in bit 9, a region of up to 512 words in one bank is contiguous, and a linear pointer
runs through bank 0 into bank 1 as before. A length field of 0 means 512 in every mode. A modulo or
bit-reversed region lies in one bank only when B[8:0] + L <= 512, so a region of 512 words (k = 9
for bit-reversed) starts at word 0 of its bank. Otherwise it runs on into the other bank, as the
arithmetic gives. The input region must lie in one bank (B3[9] = XP3[9] and B3[8:0] + L3 <= 512),
and it holds at most L3 - 1 unread words, 511 with a length field of 0. FEND_ADDR and its flag are
read in SIN_FEND.

Decision ring
~~~~~~~~~~~~~

DST stores ``dec_buf[31:0]`` in ``u_ymem0`` and ``dec_buf[63:32]`` in ``u_ymem1`` at
RB + (n mod 448), with addresses wrapping at 512. The ring takes 448 words of each Y bank, and the
64 words RB + 448 to RB + 511 (mod 512) are left for coefficients, as many as in release 5.0. The
filters can use the whole bank only while no ring is in use. INRDY is true only while the occupancy
is below 447. The margin rests on the same three facts as in section Decision ring and traceback,
none of which depends on the ring's size: a WAIT INRDY sees a DST only when the storing word is at
least 10 words earlier, a WAIT that waits freezes every younger store, and any 9 consecutive words
hold at most two DSTs at B = 4. A program that waits INRDY (or TBIDLE) at least once in every 8
words therefore lets a WAIT pass at an occupancy of 446 at most and stores at most two steps after
it, so the ring holds 448 steps at most and no step is stored over a word that the traceback has not
released.
OVERRUN keeps its rules at the new bound (interface specification, Ring overrun).

The traceback keeps its windows. Window k is due when S >= 64k + 128, the traceback depth is 64,
each window decodes 64 bits, and VFLUSH emits up to 127 bits from END_STATE, whose field moves
(interface specification, Deep build registers). The deeper ring does not make the traceback
single-pass: a frame of 400 steps is still decoded in windows and a flush. It is reserve against
output back-pressure. With ``m_axis_tready`` held low from VINIT on, windows 0 to 3 fill the
8-word output FIFO and window 4 cannot start, so the decoder stores 4 x 64 + 448 = 704 steps before
INRDY stops it, against 4 x 64 + 192 = 448 in release 5.0. A burst of 512 steps at the full rate is
therefore stored whole while the deframer holds the output.

STEPS counts the decision stores since VINIT in 16 bits, so in a frame of more than 65,535 steps it
passes from 65,535 to 0 and shows the count modulo 65,536. No other part of the decoder takes its
count from STEPS. The traceback unit keeps the ring index modulo 448, the occupancy in 9 bits and
the place of the next window in the ring, and these give the ring address RB + (n mod 448), INRDY,
OVERRUN, the windows and the flush for a frame of any length. Such a frame is therefore decoded as
a shorter one, with a window every 64 steps and a flush of at most 127 bits, and S in section
Decision ring and traceback is the full count, of which STEPS shows the low 16 bits. The occupancy
read at the registers (interface specification, Ring overrun) holds modulo 65,536. The canonical
decode program runs at most 65,536 steps in a frame, because CNT0 is 16 bits, so a longer frame
needs two steps in a loop pass (as in ``tests/cases/bench_ring.asm``) or a second loop. The default
build behaves in the same way with its ring of 192 steps.

Host page
~~~~~~~~~

The host address stays 11 bits and the memory map is full, so the upper half of every X and Y bank
is reached through the host page bit HPAGE at host address 0x7FF (interface specification, Host
page). HPAGE is kept on the host side of ``u_hif`` and travels with every request, so that neither a
core reset nor a move can change the page under a host driver, and a host reset alone returns the
driver to release 5.0's map.

Layout
~~~~~~

The 512 x 32 macro is 416.64 x 191.34 um in the kit's LEF, against 416.64 x 118.78 um. The die and
core are release 1.0's (1563.36 x 1258.74 um, core 3,215 sites by 327 rows). Every macro is turned
MX with its pins north. The lower row holds ``u_pmem`` and ``u_ymem0`` and the upper row the other
three, aligned at one height.

.. list-table:: Macros of release 6.0 (lower-left corner in the core)
   :header-rows: 1

   * - Instance
     - Macro (size, um)
     - Location (um)
   * - ``u_pmem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78)
     - (0, 0)
   * - ``u_ymem0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34)
     - (1126.56, 0), on the east edge
   * - ``u_xmem0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - (0, 271.34)
   * - ``u_xmem1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - (456.6, 271.34)
   * - ``u_ymem1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - (1126.56, 271.34)

The band is 271.34 + 191.34 = 462.68 um high. The channel above ``u_pmem`` widens to 152.56 um, the
Y channel keeps 80 um, and the X gap and the hub keep their x positions. The logic above the band
and its 10 um keep-out is 763.38 um high, 1,178,048 um2. The SRAMs take
4 x 416.64 x 191.34 + 784.48 x 118.78 = 412,060 um2, so the starting utilisation by the definition
of section Floorplan is (579,614 + 412,060) / 1,907,488 = 52.0 %. The floorplan check holds the die
and core to release 1.0's, the macros to this table, the aspect between 1.20 and 1.30 and the
placed utilisation between 50 and 60 %.

The band's top edge lies at y = 474.02 um on the die, 484.02 um with its keep-out, beside release
1.0's ``scan_in[0]``, ``scan_out[0]`` and ``scan_in[1]``. These three move up, in order, to
y = 494.13, 502.95 and 511.77 um on Metal3 tracks, below ``scan_out[1]`` at 520.59 um. The other 15
west pins and every north pin keep release 1.0's positions, which the pin check holds.

The band's passages keep release 4.0's cells. Each is a partial placement blockage during global
placement, at release 4.0's cell area over the derivative's rows and the 0.68 target, rounded up
(run 039): the channel above ``u_pmem`` 24 %, the mouth 44 %, the hub foot 43 % and the Y channel
13 %. Placement stays routability-driven at a target density of 0.68. Release 4.0's global route,
scaled to this band, stays below 85 % at the 95th percentile above the band (run 039).

A spare group's site may stand anywhere at least 30 um from every macro and from the core edge, the
band included (the channel above ``u_pmem``, the Y channel, the hub and the mouth), because the fetch
unit and ``u_pmem``'s wrapper registers lie up to 364 um from the nearest site above the taller
band. The 30 um hold half a group and the macros' 10 um halo. The group's cells are laid on the
rows around the site and shift from it by a few um, so the rule for the laid cells is that they
keep clear of every macro's 10 um halo and of the core edge (release 6.0's closest, 14.76 um from
``u_xmem1``). The groups keep the mix, the share of 1 to 3 % of the placed cells and the straight-line
reach of 250 um of section Spare cells.

Timing
~~~~~~

The 512 x 32 macro's clock to A_DOUT at the slow corner is 6.382 to 6.519 ns at the smallest clock
slew, 1.256 ns more than the 256 x 32 macro's, and its setup and hold tables are the 256 x 32's.
The kit's Liberty gives it no minimum period and a minimum clock pulse width of 0.4 ns, as for the
256 x 32, against 3.70 ns for each phase of ``clk``. The read data stay registered beside the macro
with nothing in between, so the read keeps its one stage (M2).

Every path into and out of the X and Y macros and their holding registers was timed on release
4.0's routed layout at 7.407 ns with the 512 x 32 Liberty, with 5 % OCV and the layout's slews
(run 038). With release 5.0's leads the reads have -0.124 to -0.036 ns. The paths into the macro
pins have 1.84 ns or more (enable 1.95 to 2.21 ns, data 1.84 to 2.03 ns, address 2.62 to 3.04 ns),
and the paths that leave the holding registers 2.17 ns or more. The whole gain is therefore taken
from the macros' clock leads, each counted from the mean arrival of the ``clk`` registers to the
late arrival at A_CLK at the slow corner:

.. list-table:: SRAM clock plan
   :header-rows: 1

   * - Instance
     - Lead (ns)
   * - ``u_xmem0``
     - 0.63
   * - ``u_xmem1``
     - 0.62
   * - ``u_ymem0``
     - 0.56
   * - ``u_ymem1``
     - 0.50
   * - ``u_pmem``
     - 0.25, release 5.0's

The leads aim every read at +0.30 ns, so that it keeps +0.20 ns with a lead 0.05 ns short. No
holding register needs a delay, and no path falls below +0.2 ns, so no logic cone of the RTL
changes. The flow's SRAM clock plan table holds these leads for the tree builder. ``u_pmem`` was not
budgeted on the taller band.

The tree keeps release 5.0's method and targets at the slow corner (section Timing and clock
tree): ``clk`` skew 0.27 ns, insertion 1.852 ns and 0.10 ns among the metric registers, judged on
the routed tree. The SRAM clock pins are planned offsets in place of the 0 to 0.5 ns of section
Clock tree. Apart from the skew and insertion targets, ``make check-clocks`` holds each lead at the
slow corner within -0.05 to +0.25 ns of its plan, since more lead costs only the paths into the
macro pins, which keep over 1.4 ns at the planned leads.

No register is clocked later than the tree's aim, so no hold path loses margin to a planned delay.
The leads give the paths into the macro pins more hold and take it from the read, which keeps about
1.7 ns at the fast corner. Hold is repaired at the fast corner in the functional and the shift mode
as in release 5.0 and reported by ``make check-clocks``.

Sign-off
~~~~~~~~

Release 6.0 is signed off with ``signoff/meizhou_dsp_deep.toml`` and the specification's limits of
the derivative: the full outline's clocks, port budgets, IR drop and routing layers, the die's
width and height held, ``bench_step_cycles`` at most 8 and ``bench_ring_peak`` exactly 448. Its
goals are setup slack at least +0.200 ns (+0.100 ns with the hand-off views), hold slack at least
0, power at most 15.40 mW and cell area at most 665,000 um2.

Power is release 5.0's 14.80 mW on the workload plus the added access energy of the X and Y macros
and the longer band wires. At the slow corner the 512 x 32 macro takes 7.22 pJ more a read and
7.04 pJ more a write than the 256 x 32. The decoder makes five bank reads and three bank writes a
step (in X the symbol read and the stream write, in Y a decision store and two traceback reads in
each bank), so it adds 57.2 pJ a step, or 0.97 mW while it decodes at one step in 8 cycles. The
goal leaves 0.60 mW, so it holds only if the workload decodes for well under two thirds of its
time. This estimate rests on the Liberty's access energies, and the sign-off's power on the
workload decides.

Verification
~~~~~~~~~~~~

The default build keeps the locked bench. The deep build has its own bench, written from this
specification, which runs every locked case that carries over with its setup rebuilt for the deep
layout, ``long_burst``, and directed cases for the deep figures: bit-reversed k = 9, a modulo
length field of 0, modifiers of -512 and +511, the linear wrap from 0x3FF to 0, an input region
with L3 = 0 holding 511 words, a frame end in the upper half with SIN_FEND reads, XL writes of
0x140 and 0x240, INRDY at 447, OVERRUN at 449 and the count's wrap at 512, the 704-step stall with
``m_axis_tready`` held low, the probe of 0x7FF, and every row of the host page table, with each
reset alone between a page write and a data access and an access in the first cycle after each
reset. It prints ``FIGURE step_cycles`` for the workload and ``FIGURE ring_peak`` for its ring-full
case, the largest occupancy seen at the registers (interface specification, Ring overrun).

Model figures
~~~~~~~~~~~~~

``python3 tests/cases/gen.py --depth 512`` writes the derivative's cases into ``tests/cases/deep``
and checks them. The decoder cases place the ring at RB = 0x100, so that it wraps at 512 and RB
does not fit release 5.0's 8-bit field, and the fir case keeps its 64-word delay line (MODE 1,
L = 64) at X address 0x100, the upper half of ``u_xmem0``, with the coefficients at Y address
0x0C0 beside the ring. Every figure of section Canonical programs holds unchanged for them.
``long_burst`` is the derivative's own case: 1,000 noiseless steps offered as fast as they are
taken into a 320-word input region, with ``m_axis_tready`` high one cycle in 1,000.

From step 832 of ``long_burst`` the ring is full, and INRDY, with every later DST, waits on the
cycle in which a window counts as done, which is internal (section Decision ring and traceback).
Its ring peak, region peak, output words and OVERRUN are exact for the RTL. Its cycle figures are
the model's and are not compared.

.. list-table:: Model figures of the derivative
   :header-rows: 1

   * - Case
     - Result
   * - decode, decode_noisy, metric_bound, fir
     - the figures of release 5.0 (decode CYCLES 8,143, DST_LAST 8,018, fir CYCLES 828)
   * - long_burst, exact
     - ring peak 448 steps, input region peak 319 words, 32 words, no bit error against the
       encoder's source bits, equal to the independent decoder in ``gen.py``, OVERRUN clear
   * - long_burst, the model's timing
     - ring peak first reached at step 832 (cycle 6,711), CYCLES 25,124, DST_LAST 21,151

Reference model and assembler
-----------------------------

``model/mzdsp.py`` runs programs at the cycle level with the pipeline above and reports final
memories, registers, output words with their last flags, CYCLES, STEPS, DST_FIRST and DST_LAST. It
reports program errors: a store and a read of one bank in one cycle, AGU Y in a DST word, a fifth
loop level, a read of an empty input region, a decision store into a ring slot that the traceback
has not freed, VINIT while the traceback unit is busy, and a run without HALT. It needs only the
Python 3 standard library::

   python3 model/mzdsp.py --program tests/cases/decode.hex --writes tests/cases/decode_setup.hw \
       --beats tests/cases/decode_beats.hex --rate 8 --out build/model/decode

``--image xmem0=FILE`` preloads a bank (8 hex digits a line), ``--reg NAME=VALUE`` writes a register,
``--rate N`` offers one beat every N cycles (0, the default, offers them as fast as they are taken)
and ``--ready-period N`` raises ``m_axis_tready`` one cycle in N. ``--depth 512`` models release
6.0 with its register layout and host page, and an image for it has 512 lines. The output directory receives
``xmem0.hex`` to ``ymem1.hex``, ``pmem.hex``, ``output.hex`` (9 hex digits a word, bit 32 the last flag),
``registers.txt`` and ``summary.json``.

``model/asm.py`` assembles one control word per line. A line holds clauses separated by ``;``, each
starting with a unit and its operation, followed by options. ``#`` starts a comment, ``name:`` is a
label (alone or in front of a word), and ``.org N`` sets the address::

   seq=loopr cnt=0 end=step_end ; dec=vinit
   step:
       seq=wait cond=inrdy ; agux=read p=3 step=+1 ; dec=acs,bml

.. list-table:: Assembler clauses
   :header-rows: 1

   * - Clause
     - Options
   * - ``seq=next|jmp|jcc|jnc|loopi|loopr|wait|halt``
     - ``target=LABEL``, ``cond=always|z0|n0|z1|n1|hf|fend|inrdy|tbidle``, ``end=LABEL``,
       ``count=0..15``, ``cnt=0..3``
   * - ``agux=`` or ``aguy=none|read|write|modify``
     - ``p=0..3``, ``step=0|+1|-1|m``
   * - ``dp0=``, ``dp1=`` or ``dp=`` (both) with an operation name
     - ``acc=0|1``, ``x=own|other``, ``y=own|other``, ``store=none|a0|a1``
   * - ``dec=acs,bml,dst`` (any combination), ``vinit``, ``vflush``, ``nop``
     - 
   * - ``mov=x|y``
     - ``reg=NAME`` or a number
   * - ``nop``, ``raw=VALUE``
     - 

``python3 model/asm.py PROG.asm -o PROG.hex -w PROG.hw`` writes the program for ``$readmemh``
(16 hex digits a line) and a host write list (11 hex digits a line, the 3-digit address followed
by the 8-digit data). The module also writes register and memory write lists and memory images.
Its helpers take the depth (``length_value``, ``tb_cfg_value``, and ``memory_writes``, which writes
the upper half of a deep bank on page 1 and leaves the host on page 0).
``python3 model/bankmap.py`` checks the bank maps of B = 2, 4 and 8 over every t mod 6 and cycle, and
exits nonzero on a conflict. ``python3 model/encoder.py`` makes beat files from random bits through the K = 7 encoder, with
``--sigma`` adding Gaussian noise to the soft symbols. ``python3 tests/cases/gen.py`` regenerates the
canonical cases and checks them, and with ``--depth 512`` those of release 6.0.

Canonical programs
------------------

``tests/cases/decode.asm`` decodes a frame at B = 4 with one step in eight words. The prologue reads
step 0's symbols, waits TBIDLE and runs VINIT on the LOOPR word. Each of the CNT0 = steps - 1 loop
passes waits INRDY and reads the next step's symbols in its first ACS word and stores the decisions
in its last. A last step without BML, VFLUSH, WAIT TBIDLE and HALT close the frame. The frame has no
input word left for INRDY, so the last step's first word waits TBIDLE instead. That wait holds the
last loop pass's decision store and the last step's own until no window is due, which keeps the ring
within its bound to the end of the frame under output back-pressure. In the cases below, with the
output always ready, it does not wait.
``tests/cases/fir.asm`` filters two channels (I in DP0, Q in DP1) with 16 real coefficients, over a
64-word circular delay line in ``u_xmem0``, in 17 cycles an output pair.

.. list-table:: Model figures
   :header-rows: 1

   * - Case
     - Result
   * - decode, 1,000 steps at one beat per 8 cycles, noiseless
     - step_cycles 8.0, CYCLES 8,143, DST_FIRST 26, DST_LAST 8,018, 32 words, no bit error
   * - decode, noise sigma 420 on amplitude 512
     - step_cycles 8.0, 4 bit errors in 1,000, equal to the independent decoder in ``gen.py``
   * - decode, beats offered as fast as taken
     - step_cycles 8.004 (five slips while the FIFO first fills)
   * - metric bound, VINIT = 8,197, saturated symbols with noise
     - every decision equals that of an exact compare
   * - fir, 48 outputs
     - equal to a direct filter, 19 saturated halves, CYCLES 828
