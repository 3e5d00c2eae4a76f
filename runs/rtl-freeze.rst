RTL freeze
==========

The RTL is frozen at commit ff5da36 ("Streams: FIFO push and pop off the raw reset; crossing
entries"). At that commit every bench run passes, coverage stands at 99.8% of lines and 99.8% of
branches, the mutant check catches 28 of 30 mutants and 20 of 20 in control logic, and the routed
layout built from it passes every sign-off check (run 007 in the runs table).

From here an RTL change needs a reason from a report, a review or a failing test, recorded with
the change in its commit message and in a run record. Coverage runs in CI with the bench and the
mutants.

The last changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - two core holding registers in each SRAM wrapper
     - integration smoke test: an accumulate under three host slips read 0x4E87 for 0x4E84
   * - metric-file select decode with constant part-select indices
     - the mutant check's RTL reader decoded the selects differently, and the decode failed there
   * - AGU write-valid chain as a packed vector
     - the sign-off RTL check could not pair its stages with the netlist (101 registers)
   * - ``m_axis_tlast`` gated by ``m_axis_tvalid``
     - the four-state reset simulation saw ``m_axis_tlast`` unknown after reset
   * - stream FIFO push and pop kept off the raw ``rst_n``
     - the crossings check found ``rst_n`` feeding ``clk`` registers directly

Changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - a host register access held off by moves for four cycles forces a one-cycle slip of the
       sequencer (``hif_core``, ``hif_port``, ``seq_fetch``, top level; commit 953eeef)
     - a host register access waited for as long as the program issued a register move in every
       cycle, so the interface could give its latency no bound; the bench run with moves in every
       cycle fails on the RTL before the change
   * - decision ring room taken from the registered occupancy and falling at 191 steps, with an
       assertion on any store that leaves more than 192 steps (``vit_tbu``), and the output FIFO
       assertion held off while ``core_rst_n`` is not 1 (``sout_stream``)
     - the ring occupancy reached 193 of 192 under held output in the ``metric_bound`` bench run;
       released as the release 1.1 ECO on the routed release 1.0 database (runs 016 and 017), and
       in ``rtl/`` itself from release 2.0 on, which is synthesized and laid out afresh

Release 6.0
-----------

The deep build's RTL is frozen at commit 77e790f ("RTL of release 6.0"). At that commit, with the
define ``MZD_XY_512``, the deep build's own bench passes its 12 runs (``FIGURE step_cycles 8``,
``FIGURE ring_peak 448``), coverage stands at 100 % of 1,112 lines and 100 % of 494 branches, and the
mutant check catches 29 of 30 mutants and 20 of 20 in control logic (``signoff run
signoff/meizhou_dsp_deep.toml --only coverage,mutants``). The one survivor is the ``take_ack``
compare in ``hif_host`` that the proof of design review row R4-4 shows changes no port under the
specified use (``make proof-take-ack``); it survives on the default build as well. The OVERRUN proof
passes at both ring bounds and fails on its reversed copy at both (``make proof-overrun``). The
default build is proved equal to release 5.0's sources unit by unit and at the top level
(``make unit-equivalence-depth``, which fails on a copy whose ring stops one step late), and the
locked bench passes its 12 runs on it.

No RTL file has changed since that commit. From here an RTL change of the derivative needs a reason
from a report, a review or a failing test, recorded as above.

Release 6.1
-----------

Release 6.1 changes only assertions, at commit 139439d. The assertions of ``pmf_file``,
``dp_datapath``, ``sout_stream`` and ``vit_tbu`` wait for a first falling edge of ``core_rst_n``, as
the FIFO's do, because ``reset_random`` failed on seeds other than the sign-off's with each of them
firing before any core reset (run 047). The flags and the assertions stand under ```ifndef
SYNTHESIS``, so the synthesized netlist is the same. The coverage and mutant figures of release 6.1
are those of its sign-off (run 048).
