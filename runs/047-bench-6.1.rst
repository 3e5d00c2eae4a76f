Run 047: random starts and added deep bench runs
================================================

Random starts
-------------

The ``reset_random`` run of both testbenches starts every register of the design at a random value
(``+verilator+rand+reset+2``) and applies the shortest core and host resets at 0.5 ns. The sign-off
runs it with the simulator's seed 1, where it passes on both benches. With other seeds it stopped
at the path metric file's assertions on the selects (``rtl/pmf_file.sv``) or on the closed stage
gate.

Cause
~~~~~

The core reset reaches the design through ``crg_reset``, whose synchronizer and third flop have no
reset of their own. From a random start, ``core_rst_n`` (the inverse of the third flop) can begin
high, or low, and in the simulator an asynchronous reset acts only on a falling edge. Three starts
were seen, each with the path metric file's registers still at their start values when a check
judged them:

* ``core_rst_n`` high from time 0. The checks run from the second ``clk`` edge (11.112 ns), and the
  first fall comes only after the low ``rst_n`` has crossed the synchronizer.
* ``core_rst_n`` low from time 0, high at the first ``clk`` edge (3.704 ns) and low again at the
  third (18.520 ns). The check fires at that third edge, ahead of the fall.
* ``core_rst_n`` low from time 0 until 100.008 ns, with no falling edge at all. The registers behind
  the counter gate are never reset, and the check fires at the second edge after the release
  (114.824 ns).

A bound probe (outside the repository) printed the reset chain, the select checks and a flag that
is set on the first falling edge of ``core_rst_n``, as the output FIFO's ``reset_seen`` is. In all
25 firings of the path metric file over 200 runs (seeds 1 to 100, both benches) the flag was still
clear, so each fired before a core reset had been seen. None fired after one. The select registers
disagree with the counters (``sel_ok=0000``), some with a rotation above 5 that no operation
produces. No signal was X, the start being two-state. Lines of the default bench::

    seed 42  PROBE 0.000 ns start core_rst_n=1
             PROBE 0.500 ns rst_n=0 core_sync=1 core_in_reset=0
             PROBE 11.112 ns clk#2 core_rst_n=1 past=1 falls=0 seen=0 running=1 sel_ok=0000 rot=2 cyc=4
             [11112] %Error: pmf_file.sv:395: Assertion failed in meizhou_dsp_tb.dut.u_pmf: 'assert' failed.
    seed 10  PROBE 0.000 ns start core_rst_n=0
             PROBE 3.704 ns core_rst_n -> 1
             PROBE 18.520 ns clk#3 core_rst_n=1 past=1 falls=1 seen=0 running=0 sel_ok=0000 rot=0 cyc=3
             [18520] %Error: pmf_file.sv:395: Assertion failed in meizhou_dsp_tb.dut.u_pmf: 'assert' failed.
    seed 6   PROBE 0.000 ns start core_rst_n=0
             PROBE 100.008 ns core_rst_n -> 1
             PROBE 114.824 ns clk#16 core_rst_n=1 past=1 falls=1 seen=0 running=0 sel_ok=0000 rot=4 cyc=7
             [114824] %Error: pmf_file.sv:395: Assertion failed in meizhou_dsp_tb.dut.u_pmf: 'assert' failed.

The seeds above are those of the project's simulator building the bench as the sign-off does
(``verilate``), whose draws differ from Verilator's. With Verilator itself and the same plusargs,
seeds 1 to 30 of the default bench gave the closed-gate check (``pmf_file.sv:290``) at the first
edge for seeds 5, 13, 14, 17, 23, 27 and 30, and the write select check (``pmf_file.sv:401``) at
19 ns for seed 28 and at 115 ns for seed 29.

Fix
~~~

The five assertions of ``pmf_file`` take the output FIFO's qualification: a ``reset_seen`` flag,
set on the first falling edge of ``core_rst_n``, joins their disable, and the flag and the
assertions stand under ```ifndef SYNTHESIS``. Synthesis of
``pmf_file`` alone gave the same netlist before and after (5,972 cells, 1,535 registers, identical
files).

``make reset-seeds`` builds each bench once and runs its ``reset_random`` entry from the design
description for every seed of ``SEEDS``, in 14 s for 78 seeds on seven processors. It fails on a
seed that does not parse, an empty list, a bench that does not build, and a run without ``BENCH
PASS`` as its last line or with a failed assertion. With the old disable restored in a copy it
failed as expected::

    reset-seeds FAIL: meizhou_dsp_tb seed 10 (.../seed_10.log)
    [18520] %Error: pmf_file.sv:395: Assertion failed in meizhou_dsp_tb.dut.u_pmf: 'assert' failed.
    reset-seeds FAIL: meizhou_dsp_deep_tb seed 12 (.../seed_12.log)
    [18520] %Error: pmf_file.sv:395: Assertion failed in meizhou_dsp_deep_tb.dut.u_pmf: 'assert' failed.

The same failure stood at three more assertions with the same disable, each firing at the first
``clk`` edge before any core reset: the datapaths' closed-gate check (``dp_datapath.sv``), the output
stream's room check (``sout_stream.sv``) and the traceback unit's two ring checks (``vit_tbu.sv``).
They take the same qualification, again only under ```ifndef SYNTHESIS``. Over seeds 1 to 100:

.. list-table:: ``reset_random`` over seeds 1 to 100, first failure
   :header-rows: 1

   * - first failure
     - default bench before
     - after ``pmf_file``
     - after all four
     - deep bench before
     - after ``pmf_file``
     - after all four
   * - none (pass)
     - 46
     - 53
     - 87
     - 56
     - 63
     - 88
   * - ``pmf_file`` assertions
     - 13
     - 0
     - 0
     - 12
     - 0
     - 0
   * - ``dp_datapath``, ``sout_stream``, ``vit_tbu`` assertions
     - 32
     - 34
     - 0
     - 24
     - 25
     - 0
   * - read back of the Viterbi start register ``0x60a`` and ``0x609``
     - 2
     - 6
     - 6
     - 3
     - 7
     - 7
   * - ``host_ack`` high as ``hrst_n`` falls
     - 7
     - 7
     - 7
     - 5
     - 5
     - 5

Both benches pass on 78 seeds: 2 3 4 7 8 9 10 12 14 15 16 17 18 19 20 21 22 24 26 27 28 29 30 31 33
34 36 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 56 57 58 59 60 62 63 64 65 66 67 69 70 71 72
73 74 75 76 77 80 83 84 85 86 87 88 90 91 92 94 95 96 97 98, the default ``SEEDS`` of ``make
reset-seeds``, which passes in 14 s. It fails on a list holding seed 6 and on one with an entry
that is not a number. The list is the passing seeds, so it holds only for the benches' and the
RTL's draws as they are.

The other 22 seeds stop where an asynchronous reset starts low with no falling edge. The simulator
applies such a reset only on an edge, so the registers behind it keep their start values. Where
that is the core reset, the testbench reads the Viterbi start and generator registers at their
start values (``0x60a``, ``0x609``). Where it is the host reset chain, ``host_ack`` stands high as
``hrst_n`` falls at 0.7 ns. Silicon applies a low reset by its level, so these are limits of the
simulation and no fault of the design was seen. They stay listed. CI and the sign-off keep seed 1.
``make bench-x`` (24 runs), ``make register-faults`` and ``make reset-order`` pass with the change.

Added deep bench runs
---------------------

Three items of the review of release 6.0 had no run: the 704 steps that the decoder stores with the
output held (R12-15), a frame longer than STEPS can count (R12-14) and an elaboration with
``XY_WORDS`` apart from the build define (R12-9). The deep bench gained two runs, ``output_held``
and ``steps_wrap``, with case files written by ``tests/cases/gen_bench.py --depth 512``, and the
Makefile gained ``depth-define`` with its fault target. The bench's twelve runs of the sign-off
list are unchanged: their case files regenerate byte for byte, and their SUMMARY, INFO and FIGURE
lines are the same before and after (``FIGURE step_cycles 8.000``, ``FIGURE ring_peak 448``).

``output_held`` decodes 800 noiseless steps with beats offered as fast as they are taken and
``m_axis_tready`` low from the start. The bench reads STEPS and SOUT_STAT until STEPS has stood
still for 400 cycles with the output FIFO full, and then holds STEPS to the model's count, which
the generator takes where the model has stood still for half its hold. It then raises
``m_axis_tready``, and every word is compared in order with the model's and with the source bits::

   INFO decoder stopped by cycle 5718 at STEPS 704 (model 704), ring occupancy 448, SOUT_STAT 00000008, SIN_STAT 8041003f
   SUMMARY test=output_held checks=6341 errors=0 beats=800/800 words=25/25 time=254.7 us
   BENCH PASS

``steps_wrap`` decodes 66,560 noiseless steps (65 periods of 1,024, each ending in the encoder's six
zero bits) with ``bench_ring.asm`` and HFLAG set, and compares every word with the model's. The
block decodes through the wrap: STEPS passes from 65,535 to 0, the traceback unit takes its ring
index, occupancy and windows from counts of its own, and all 2,080 words equal the source bits.
The model counts its stored steps in 16 bits and takes its windows and INRDY from that count, so
after the wrap it releases no window, sets OVERRUN and ends the frame with one empty flush word. It
gives 2,045 words, of which the first 2,044 are right. The run fails on the model's words and is
kept in as a record of that miss::

   MISMATCH 3903256.680 ns [steps_wrap: frame past 65,535 steps] output word 2044: expected 00000000 last 1, seen 7b43a60c last 0
   INFO STEPS went from 65147 to 127 by cycle 525337, 2048 output words
   INFO 66560 steps in 533752 cycles, STEPS 1024, 2080 output words taken (model 2045)
   MISMATCH 3972463.350 ns [steps_wrap: after the decode] read back (host 602): expected 0000001e, seen 0000000e (mask 0000001f)
   SUMMARY test=steps_wrap checks=5373 errors=40 beats=66560/66560 words=2080/2045 time=4160.2 us
   BENCH FAIL

The 40 errors are the model's word 2044, the 35 words that the model does not give, the word count
twice, STATUS (OVERRUN) and SOUT_STAT. STEPS (1,024), the 448 ring words of each Y bank, the
pointers and SIN_STAT agree with the model.

``depth-define`` elaborates the top with ``XY_WORDS`` = 512 without ``MZD_XY_512`` and with 256
with it, and passes only when each stops on ``mem_bank32_words_need_define_mzd_xy_512``. It failed
on a copy of the sources whose wrappers no longer stop (``depth-define-fault``), and with a
simulator that is not installed.

.. list-table:: Runs and targets
   :header-rows: 1

   * - Run or target
     - Result
     - Time (simulator, 2 threads on 2 CPUs)
     - Time (Verilator)
   * - ``make bench-output-held``
     - pass, STEPS 704 held, 25 words in order
     - 1.0 s
     - 0.6 s
   * - ``make bench-steps-wrap``
     - fail, model loses 35 words after the wrap
     - 1.3 s
     - 11.0 s
   * - ``make depth-define``
     - pass, both elaborations stop at the wrappers
     - 0.2 s
     - 
   * - ``make depth-define-fault``
     - pass, the check fails on wrappers without the stop
     - 0.5 s
     - 
   * - ``gen_bench.py --depth 512``
     - 15 case files, 13 unchanged
     - 22 s (20 s for the model's run of ``steps_wrap``)
     - 

Neither run is in the sign-off's list, which holds twelve, the most that the sign-off takes. The
four-state runs (``make bench-x``) and the default build's frame past 65,535 steps were not run,
and the occupancy reading at the registers across the wrap was derived, not sampled. A Verilator build of the deep bench on two processors took 33 minutes.
