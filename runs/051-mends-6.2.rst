Run 051: seven RTL faults and the decode program's frame end
=============================================================

Release 6.1.1 broke eight rules at its ports: seven in the RTL, in both builds, and one in the
specification's canonical decode program. Each was shown by a bench case that fails on release
6.1.1's RTL (or, for the program, on the previous program) and passes after the mend. The cases
were written from the specification by a test author who did not change the RTL, and run with the
project simulator (two-state start, seed 1, ``+period_ns=7.407``).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule
     - Cause in release 6.1.1
     - Mend
   * - A request raised in a core reset that begins while ``host_ack`` is high waits and completes
       after the reset (interface specification, Host port and Core reset)
     - ``hif_host``: ACKNOWLEDGE went to DROP on the core reset even with ``host_req`` already
       sampled low, and DROP left only when ``host_req`` and the synchronized acknowledge were low at
       one edge, so the host's single low sample was lost and the port hung
     - once ``host_req`` has been sampled low, ACKNOWLEDGE and DROP go to RELEASE and only wait for
       the acknowledge to fall
   * - A granted request completes with the page it was taken with under ``hrst_n`` alone
       (interface specification, Host page)
     - ``hif_host``: the request fields' gate enable did not depend on the host reset, so each
       ``hclk`` edge in reset with ``host_req`` high reloaded them with page 0 before the core side
       copied them
     - the fields load only while the host side is out of reset
   * - ABORT annuls the words in F2 and F3 (specification, Sequencer)
     - ``seq_fetch``: the abort cleared the valid bits through the fetch gate, which is closed in a
       frozen cycle, so both words ran after a WAIT or a register access's slip
     - the abort opens the fetch gate
   * - The accumulator flags hold under the freeze (specification, Freeze and Conditions)
     - ``seq_fetch``: Z0, N0, Z1 and N1 loaded from the datapaths in every cycle, so a slip after
       a word's E2 let a JCC see A0 one word early
     - the four copies load only when not frozen
   * - A write of XP3, XB3 or XL3 empties the input region, WP = P3 (interface specification,
       Registers)
     - ``sin_stream``: WP was taken from P3 as it stood in the cycle of the write, before a
       post-modify landing at the same edge, leaving L3 - 1 old words
     - the writer takes P3 in the settle cycle after the write, and SIN_STAT shows the empty region
       during that cycle
   * - A move to GEN applies from the moving word's own E1 (specification, Latencies)
     - ``pmf_file``: the butterflies' metrics were picked at that edge from the old pair, and a new
       pair reloaded the picks only a cycle later
     - the picks take the new pair from the write data and load at the write's edge
   * - STATUS[15:8] is the address of the latest word decoded in F3 (interface specification,
       Registers)
     - ``seq_fetch``: the field showed F3's address, which also loads for a word that is annulled
       or held in F3 by the freeze
     - a register of the address of the latest word decoded in F3
   * - The ring holds at most 448 steps for a program that waits INRDY once in every 8 words
       (specification, Decision ring and traceback)
     - ``decode.asm``: the last WAIT INRDY stood in the last loop pass, so that pass's DST and the
       last step's DST were held by no later WAIT and could take the ring to 449 or 450 steps
     - the last step's first word waits TBIDLE, which passes only with no window due

The reference model gave STATUS[15:8] the word held in F3 and now gives the latest word decoded
there. It already followed the specification on the other rules. The decode program's change
moves only ``long_burst``'s DST_LAST in the model (11,455 to 21,151 cycles). ``decode`` keeps CYCLES
8,143, DST_FIRST 26 and DST_LAST 8,018, and ``long_burst`` its ring peak of 448. Only word 11 of the
program and the program loads of four deep bench files change. The locked bench's three files that
load the program keep the previous word (tests/cases/README.rst).

Bench cases
-----------

The sign-off takes at most twelve bench runs, so the eight cases ride in the deep bench's runs of
the same unit, each after that run's own case and both resets at the power-on length.

.. list-table:: Deep bench runs on release 6.1.1's RTL and on the mended RTL
   :header-rows: 1

   * - Run (added cases)
     - Release 6.1.1
     - Mended
   * - ``filters`` (``gen_move``)
     - 8 errors, one for each ACS word k: k = 0 ``expected a5a5a5a4, seen a5a5a598``
     - 435 checks, pass
   * - ``addressing`` (``region_reset``)
     - 12 errors: SIN_STAT ``expected 00330000, seen 00320023`` (36 words), WP at offset 5 after
       host writes
     - 1,016 checks, pass
   * - ``loops`` (``status_address``, ``abort_frozen``)
     - 17 errors: STATUS ``expected 00000201, seen 00000301``; XP2 and XP1 stepped after the ABORT;
       the last word of a pass one late after ABORTs in a slip
     - 794 checks, pass
   * - ``host_busy`` (``flag_slips``)
     - 4 errors: jumps taken under host and writer slips (YP1 and YP2 short)
     - 1,558 checks, pass
   * - ``reset_core`` (``reset_acknowledge``)
     - 39 errors: 10 of 15 points and the 3 test-mode points hung for 400 ``hclk`` cycles
     - 543 checks, pass
   * - ``reset_host`` (``host_reset_page``)
     - 29 errors: page-1 writes landed on page 0 when ``hrst_n`` fell 14.5 to 17.8 ns after the take
     - 1,579 checks, pass
   * - ``stream_host`` (``frame_end``), previous program's cases
     - 9 errors: occupancy 449 and 450, OVERRUN set after all four frames, the traceback unit's ring
       assertion firing six times
     - 156,625 checks, pass

The other five runs pass on both. Each case also ran alone (``+test=NAME``) and from a four-state
start on the mended RTL. The locked bench's twelve runs pass on the mended default build.

Proofs and checks
-----------------

``make unit-equivalence`` and ``make unit-equivalence-depth`` compare units with their release 3.0
and 5.0 versions. They now apply the same mends to those sources as patches (tests/equivalence), so
all fourteen proofs pass, the top level's included. Without the patch the mended ``hif_host`` is not
equivalent to release 5.0's, and a patch with one hunk changed stops with "does not apply".

``make proof-take-ack`` had stopped before the prover since the deep build parameterized
``hif_host`` and ``hif_port``, because the script's patterns no longer renamed the mutant copies.
With the patterns mended it proves the survivor of design review R4-4 on the mended host side:
defined, legal and reach pass, and undefined finds the difference at step 28.

Not run here: the locked bench's default build has no case for the eight rules, since that bench
is locked. The sign-off runs the deep bench in Verilator, and its run is in run 053.
