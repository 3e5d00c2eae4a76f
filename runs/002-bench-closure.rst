Bench closure: coverage and mutants
===================================

The twelve bench runs already reached the coverage bar before this work. Lines stood at 98.5 %
and branches at 98.5 %. The open points were a host read of a reserved address, a host that keeps
``host_req`` high after ``host_ack``, a host reset seen by the core side while its request is
still high, a host program-memory access that waits for a fetch, and the default arms of the two
host state machines. The mutant check did not get past its first step. With no mutant on, the
runs workload, stream_host and metric_bound fail on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of meizhou_dsp_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL, after: MISMATCH 20109.016 ns [workload: decode] output word 0:
   expected 5215aff5 last 0, seen 9215b617 last 0

Cause of the mutant failure
---------------------------

The fault lies in how ``pmf_file`` is read. Yosys (through yosys-slang) was run on ``pmf_file``
alone, and the result replaced the module in an otherwise unchanged bench. The workload run then
failed with the same first word. The select functions of the metric file were compared with
Verilator over all 24 pairs of t mod 6 and cycle. ``read_selects`` agrees everywhere.
``entry_selects`` and ``write_selects`` disagree in every pair, because both write a part-select
whose index is computed at run time inside a loop. Some examples:

.. list-table::
   :header-rows: 1

   * - t mod 6, cycle
     - entry selects, Verilator / Yosys
     - write selects, Verilator / Yosys
   * - 0, 0
     - 4000 / 0000
     - f59d10 / 000000
   * - 0, 1
     - 0924 / 0004
     - d10f59 / 000001
   * - 2, 3
     - 7053 / 0003
     - 977053 / 000003

The reset constants of the same functions, which slang evaluates itself, agree. The RTL passes
in Verilator and matches the model, so this is a tool reading and not a design fault. The project
configuration cannot pass the mutant check until one of two changes is made. Either the two
functions are rewritten with constant indices, or ``pmf_file`` is put under ``[[mutants.keep]]``.
Synthesis of this module should also be checked for the same misreading. The mutant figures below
come from a scratch copy of the configuration that keeps ``pmf_file`` out of the draw.

Survivors and new tests
-----------------------

With ``pmf_file`` kept, the first draw caught 24 of 30 mutants and 16 of 20 in control logic.
These tests were added, all with expected data from the reference model:

* loops: a new phase runs a program in which WAIT HF comes four words after the move that sets
  HFLAG, so exactly one cycle is frozen. In that cycle, the word in M2 reads a bank that the word in
  M1 does not. Later reads of all four data banks are stored. Moves sit in the words that a taken
  jump, a loop of count 0 and HALT annul. XM3 is written and read back. The input region is
  emptied by writes of XB3 and XL3, and SIN_STAT is checked after them. These tests catch
  mutants 2, 17, 93 and 104.
* host_busy: a new phase replays a one-word loop at address 0x1D (loop-buffer entry 13) 700 times
  while the host reads program memory. CYCLES must equal the model's, because a hit leaves the
  program SRAM free and no slip is allowed. This catches mutants 23 and 109.
* workload, stream_host and metric_bound: after the decode, the host writes the word at the
  writer's pointer and reads it back. This catches mutant 105, in which the writer overwrites that
  word.
* reset_random: reserved addresses are written and must read 0. ``host_req`` is held for three
  ``hclk`` edges after ``host_ack``, and ``host_ack`` and ``host_rdata`` must hold.
* reset_min: in ``test_mode`` a granted write is cut by ``hrst_n``. The write must take effect and
  report the reset.

The default arms of the ``hif_core`` and ``hif_host`` state machines are excluded with a written
reason, because the state registers take only their named states.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RTL lines covered
     - 98.54 % (1013 of 1028)
     - 99.80 % (1018 of 1020)
   * - RTL branches covered
     - 98.46 % (448 of 455)
     - 99.78 % (452 of 453)
   * - mutants caught, all modules
     - 24 of 30 (``pmf_file`` kept)
     - 27 of 30 (``pmf_file`` kept)
   * - mutants caught, control logic
     - 16 of 20 (``pmf_file`` kept)
     - 20 of 20 (``pmf_file`` kept)
   * - mutant check, project configuration
     - error at the first step
     - error at the first step
   * - twelve runs, Verilator wall time
     - not measured
     - 3.3 s, longest run reset_min 0.75 s

Still open
----------

Three mutants survive. No test was found for any of them.

* 9, ``state == REQUEST`` in ``hif_host`` with bit 1 stuck at 0. The mutant also loads
  ``host_rdata`` in RELEASE. The core's read register holds its value from the acknowledge until
  the next request is taken, so the load repeats the same data.
* 14, the test input of the clock gate for ``x_e2`` in DP0 stuck at 1. The register then loads
  every cycle. Its source ``x_operand`` changes only at the edge that moves its word out of E1, so
  E2 sees the same value.
* 15, ``test_mode`` inverted in the ``core_mem_en`` select. Outside test mode the SRAM enable then
  falls with the raw ``rst_n``, two cycles early. Accesses in those two cycles are dropped rather
  than completed. The SRAM model never corrupts a cut access, and at the ports a dropped access
  looks the same as a reset that came one cycle earlier.

``hif_core`` line 221 is still uncovered. It is a host reset during a register access that waits
behind moves. That wait is itself worth a review: a host register access waits as long as the
program moves in consecutive cycles. The interface specification (Host port) says register
accesses are done in the cycle the core side takes them. No check of this was written, because
the specification gives the latency only approximately. The mutant figures were measured with
``pmf_file`` kept out of the draw, and the mutant check of the project configuration still stops
at its first step.

Project configuration after the select rewrite
----------------------------------------------

The two select functions of ``pmf_file`` were then rewritten so that every part-select has a
constant index (each bank scans the ports), and the bench passed unchanged. With the project's own
configuration, and no module kept out of the draw, the sign-off run of coverage and mutants gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Lines covered
     - 99.80 %
   * - Branches covered
     - 99.78 %
   * - Mutants caught, all modules
     - 28 of 30 (93.3 %)
   * - Mutants caught, control logic
     - 20 of 20

The two survivors are the ``hif_host`` state compare in ``take_ack`` (the read data are loaded
again from a register that still holds them) and the inverted ``test_mode`` select of
``core_mem_en`` (outside test mode the SRAM enable then falls with the raw ``rst_n``, two cycles
early, which the SRAM model and the ports cannot tell from a slightly earlier reset). Both are
listed here as weaknesses of the bench: neither is caught.
