Run 025: release 2.1, the OVERRUN bit as a metal-only ECO from spare cells
==========================================================================

What was run
------------

In the working checkout, on the release 2.0 database (final.def b466db60, rebuilt unchanged by
``make``): ``make eco`` (synthesis of the patched copy, patch list, spare edit, route with every
other wire held, splice, the release's finish stage), ``make eco-views``, ``make eco-checks``, the
ECO's proofs and bench runs, and the sign-off of ``signoff/meizhou_dsp_overrun.toml`` with
``--record``. The goals in that file were committed (a2b554d) after the patch list and the spare
map and before the first route. The ECO stages took under a minute on eight threads.

Patch list and spare map
------------------------

The patched netlist brings nine gates into the changed cones, and one input of the start moves
(``_34643_/A2``, the host read data's bit 4 into the read register). The gates read 13 nets of the
start: the next occupancy's bits and partial terms beside the traceback's count, the sequencer's
run start (``net3137``), the STATUS select (``_05741_``), the old read data net, a reset branch and
a clock leaf. Its cells are not spare types (``nor4``, ``and2``, ``dfrbpq``), so
``eco/overrun_spares.tsv`` maps them onto 11 spare gates and a spare flop. The edit stage checks that
every net that the map reads is one that the patch list reads, or a buffered copy of one
(``net9063`` for ``net9062``, for the fanout limit), and that each spare is unused before it
connects it.

.. list-table:: Spares used
   :header-rows: 1

   * - Group
     - Cells
     - Role
   * - ``spare_27`` (1051, 808 um)
     - 2 nor2, nand3, 2 nand2, a21oi, inv_4, o21ai, sdfrbpq
     - set condition, sticky flop, next state
   * - ``spare_20`` (795, 572 um)
     - 2 nand2, inv_4
     - read data bit 4, gated by the STATUS and CTRL select

The edit touched 31 nets: 12 new outputs, 12 nets of the start that gain a load or lose the moved
input, and 7 tie nets that lose loads. The route stage made the 34,221 other nets special, with
their 768,508 shapes and their DEF patches as special wires, and routed the 31 alone: 2,347 um, on
Metal2 (999 um) and Metal3 (1,347 um), 9 router markers in the first pass and 0 after the third.
The splice gives a final.def (0008efe8) whose NETS entries differ from release 2.0's in exactly
those 31 nets.

Layers
------

The sign-off's ``frozen`` check passed for ports, pins, pin order, outline, base layers, clock tree
and the held layers Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The changed masks are
Metal1 (the new Via1 landings on the pins), Via1, Metal2, Via2, Metal3, and Via3 and Metal4, which
only lost shapes: four touched nets (``_05741_``, ``net3137``, ``net9063``,
``spare_27_tielo_2_net``) had Metal4 wiring that the rip-up removed (design review, R8-7).

After the ECO layout, Metal1 was added to the held layers on a count of the DEF's wiring statements
that missed the bottom enclosures of the new Via1s. The first full sign-off failed ``frozen`` on it
(``layer/Metal1: 26 changes``) and was stopped during DRC; Metal1 was taken out again, which leaves
the list as it was committed before the first route, and the sign-off was run again.

Timing
------

.. list-table:: Worst slack by path group, release 2.0 (run 023) and 2.1 (this run), sign-off
   :header-rows: 1

   * - Group, mode and corner
     - Release 2.0
     - Release 2.1
   * - ``clk`` setup, func, slow
     - +0.361 ns
     - +0.361 ns
   * - ``acs_loop`` setup, func, slow
     - +0.520 ns
     - +0.520 ns
   * - ``clk`` hold, func, fast
     - +0.054 ns
     - +0.054 ns

Of the 48 worst paths (five groups, two modes, three corners, setup and hold), 43 are the same
paths with the same slack as release 2.0's, and five moved by 1 ps: the ``asynchronous`` hold at
fast (+0.283 to +0.284 ns), and ``clk`` and ``path delay`` setup at typical in both modes (for
example func ``clk`` +2.179 to +2.178 ns). The sign-off gives power 16.555 mW on the workload.

The ECO's own paths, from the flow's timing of the finished layout: the set path into
``spare_27_sdfrbpq_1_0/D`` has +1.26 ns of setup (slow) and +0.37 ns of hold (fast); the read path
through ``overrun_status`` into ``u_hif.u_core.rdata_c[4]`` +1.29 ns (release 2.0: +1.48 ns through
the same register) and +0.35 ns; the flop's reset recovery +3.36 ns and removal +1.28 ns. The
worst path of every group, both modes and all corners, is in ``runs/025-worst-paths.txt``.

Checks
------

- Sign-off of ``signoff/meizhou_dsp_overrun.toml`` with ``--record``: SIGNOFF PASS, 31 checks
  passed; ``levels``, ``faults`` and ``record`` not applicable (``record`` because this run wrote
  the rows). Goals: 0 cells added, removed, resized and moved, 31 nets rerouted (bound 31), setup
  +0.361 ns (goal +0.200), hold +0.054 ns (goal 0). Mutants: the one survivor is release 2.0's
  ``take_ack`` (R4-4); none stands in the new logic.
- ``make eco-equivalence``: the routed netlist equals the patched RTL. ``make
  eco-equivalence-release-2.0``: it differs from the release 2.0 RTL at ``host_rdata[4]``, with
  ``overrun_q`` among the suspects.
- ``make eco-bench-x``: the 12 runs of the patched bench pass from a four-state start. ``make
  eco-bench-release-2.0``: the overrun run fails on the release 2.0 RTL (STATUS read back
  ``00000001`` where ``00000011`` is expected, and the ring assertion).
- ``make eco-checks``: spares (882 planned, 12 used; the fault copies with a spare removed, a spare
  connected and a used spare left out of the list all fail), scan shift through the eight unchanged
  chains, four-state reset on the routed netlist with STATUS read as ``0000000c``, clock trees
  (``clk`` skew 0.300 ns slow, 0.118 ns fast), ``acs_loop`` +0.520 ns, pin order, views.
- ``make eco-reset-fault``: the reset simulation fails on a copy whose OVERRUN flop keeps its tied
  reset (``STATUS OVERRUN is x``).
- ``make abstract-pins`` and ``make liberty-delta`` on the ECO's views: pins, outline and blockages
  equal release 2.0's; Liberty figures moved by 6.50 ps at most (``m_axis_tready`` setup, slow).

Mutations of the new RTL made by hand in a scratch copy (the bit set at 192 steps, a bit that is
not sticky, no clear at the start of a run) each failed the bench; they are not kept as a target,
and the sign-off's random draw placed none in the new lines.

Not checked
-----------

- No ATPG was run; the coverage that the OVERRUN flop's place outside the chains costs is counted
  from pins (R8-6).
- The bench does not reach the core reset clearing a set bit, a set and a clear in one cycle, a DST
  with VINIT, or a store in the cycle in which a window finishes near 192 steps (R8-5).
- Antenna figures of the held nets were not compared, only the sign-off's antenna check run.
