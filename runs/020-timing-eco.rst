Run 020: release 1.2 timing ECO at the kit's cell Liberty
============================================================

What was run
------------

In the working checkout at commit ebeaaa4 (the release 1.2 sources):

- ``make timing-eco``: the measurement of run 019, then ``flow/eco_timing.tcl`` on a copy of the
  routed release 1.1 database, then the release's own finish stage, all with the kit's cell
  Liberty, revision 0.1.4 (``STDCELL_LIB_DIR``).
- ``signoff run signoff/meizhou_dsp_timing.toml --record``: every check, at the kit's three corners.
  SIGNOFF PASS, 31 checks passed, ``frozen`` and the goals among them; levels, faults and record
  not applicable.
- ``signoff run signoff/meizhou_dsp_timing_platform.toml --only timing``: the same layout timed with
  the platform's revision 0.1.3. All 8 timing checks passed (SIGNOFF PARTIAL, as for any ``--only``
  run).
- ``make timing-views``, ``make check-views`` on them (both revisions), ``make timing-liberty-delta``,
  ``make timing-checks`` and ``make timing-equivalence`` (results below).

Layout: final.def prefix 6bad584d. The start, release 1.1, is f3af3200, and release 1.0 19a7aee3;
both were rebuilt unchanged in this run after the ECO procedures moved into a shared file.

The paths before the change
---------------------------

Run 019 found every path within 0.35 ns of failing at 0.1.4 to start at one of four
``u_pmf.entry_sel`` registers and to end at a stored metric, through 39 to 48 cells. On the worst
one (+0.150 ns, ``entry_sel[15]`` to ``g_bank[4].g_entry[0].stored[15]``) the cells that weigh most
are the scan flop's clock to output (0.427 ns, ``sg13g2_sdfrbpq_2`` driving four loads and 22 fF),
an ``and4_1`` (0.306 ns), a ``nand4_1`` (0.254 ns) and the ``a22oi_1`` and ``xnor2_1`` stages
(0.11 to 0.18 ns each), and the launch clock arrives 0.240 ns after the capture clock.

Which fix, and why
------------------

- Sizing: the near-critical paths fan out from four registers through shared stages to about 750
  stored metrics. Sizing the shared stages and the weak single-drive cells lifts every path through
  them at once, changes no logic, no register and no clock net's structure, and keeps every cell's
  place but those that grow. A sizing trial on the start's parasitics gained 0.107 ns on the worst
  path. Chosen.
- A cloned select register: the worst launch register drives only four loads (22 fF), so halving its
  load would save some tens of picoseconds on the first stage alone, while adding a register, a scan
  cell and a clock sink, which change the netlist, the scan chains and the clock tree. Not chosen.
- Useful skew: the entry-select registers sit under the same clock gate as the read and write
  selects, one buffer level deeper than the stored metrics they feed. Hanging the four critical
  registers one level higher would gain up to the leaf buffer's delay (about 0.2 ns at the slow
  corner), with 0.58 ns or more of setup slack at their own inputs to give. It changes the clock
  tree that the release keeps, and would take hold slack from their scan shift paths at the fast
  corner, which would need checking. Kept in reserve; not needed.

The stage
---------

``flow/eco_timing.tcl``: the kit's 0.1.4 libraries and the sign-off's parasitics of the start (run
019) at the slow and fast corners; fill taken out; every clock buffer and clock gate held
(``set_dont_touch``); setup repair by sizing alone, aiming at +0.3 ns; a cell whose size the repair
tried and took back goes back to its start place (one cell); every cell but the sized ones locked
while those are legalised, and its status restored after; an error if any cell that was not sized
moved, or if any cell came or went; every net on a sized cell (397) loses its wires and is routed
again by the incremental global route and the detailed router (no violations); no antenna
violation. The stage writes the moved cells for ``[frozen]`` (``make timing-except``, which fails
while the committed list differs; seen to fail against an empty list). The release's finish stage
then fills the rows, writes the GDS and extracts.

Cells touched: 152 sized, 134 up and 18 down: 27 scan flops from ``sdfrbpq_1`` to ``_2`` (among them
``entry_sel[2]`` and ``[10]`` and 25 stored metrics), 66 inverters, 34 two-input NAND and NOR gates,
18 buffers and 7 others (``a21oi``, ``a21o``, ``nand2b``, ``or2``). 38 of them moved, by 8.5 um
(median) to 19.6 um, to fit their larger size. No cell was added or removed, and no clock buffer or
clock gate changed. Nets: the 397 on sized cells, among them 23 clock leaves (the sized flops' clock
pins) and 13 nets of the ``scan_en`` tree; the sign-off counts 487 rerouted, so the router moved 90
neighbours' wires for pin access.

Before and after
----------------

Sign-off figures; "before" is the release 1.1 layout (runs 016 and 019), "after" this run.

.. list-table::
   :header-rows: 1

   * - figure
     - before, 0.1.3
     - before, 0.1.4
     - after, 0.1.3
     - after, 0.1.4
   * - setup, func slow
     - +0.449 ns
     - +0.150 ns
     - +0.523 ns
     - +0.245 ns
   * - setup, func typical
     - +2.174 ns
     - +2.152 ns
     - +2.176 ns
     - +2.153 ns
   * - setup, func fast
     - +2.825 ns
     - +2.805 ns
     - +2.826 ns
     - +2.807 ns
   * - setup, shift slow / typical / fast
     - +26.529 / +27.852 / +28.603 ns
     - +26.479 / +27.815 / +28.571 ns
     - +26.530 / +27.853 / +28.604 ns
     - +26.479 / +27.816 / +28.573 ns
   * - hold, slow (both modes)
     - +0.300 ns
     - +0.270 ns
     - +0.301 ns
     - +0.269 ns
   * - hold, typical (both modes)
     - +0.162 ns
     - +0.139 ns
     - +0.163 ns
     - +0.139 ns
   * - hold, fast (both modes)
     - +0.081 ns
     - +0.062 ns
     - +0.081 ns
     - +0.062 ns
   * - ``acs_loop`` setup, func slow
     - +0.739 ns
     - +0.473 ns
     - +0.770 ns
     - +0.507 ns
   * - hand-off views, setup slow (``make check-views``)
     - +0.350 ns
     - +0.045 ns
     - +0.434 ns
     - +0.159 ns
   * - wire length
     - 2,266,080 um
     -
     -
     - 2,266,691 um
   * - placed cells; cell area
     - 32,917; 638,056 um2
     -
     -
     - 32,917; 638,525 um2
   * - power, workload, typical
     - 15.23 mW
     -
     -
     - 15.46 mW
   * - static IR drop
     - 0.044 % (0.53 mV)
     -
     -
     - 0.045 % (0.535 mV)
   * - clock, slow: insertion, skew (sign-off)
     - 1.506 ns, 0.183 ns
     - 1.506 ns, 0.183 ns
     -
     - 1.506 ns, 0.183 ns

Power, wire length, area and IR drop were measured by the full sign-offs only: release 1.1's at
0.1.3 (run 016), release 1.2's at 0.1.4 (this run); the 0.2 mW rise mixes the ECO with the library.

The worst setup path at 0.1.4 is now ``entry_sel[16]`` to ``g_bank[4].g_entry[2].stored[10]``, 39
cells, +0.245 ns, still inside the path-metric file. Hold at the fast corner is unchanged, on the
host port's input paths (+0.062 ns, ``host_wdata[12]``); the sizing took no hold slack anywhere that
the sign-off reports. The worst path of every group, both modes and all corners, at 0.1.4 stands
beside this record (020-worst-paths-after.txt; the "before" paths are 019-worst-paths-before.txt).

Goals and ``[frozen]``
----------------------

The configuration's goals: setup slack at least +0.200 ns (met, +0.245 ns); no cell added or
removed (met); at most 150 moved (38) and 500 nets rerouted (487); resized cells at most 160 (152).
That last bound was stated as 150 before the first run, from a trial that had sized 134 with the
fill in place; the stage takes the fill out first and sized 152, so the bound was raised, with the
reason written beside it in the configuration (design review, R6-5).

``frozen`` passed all seven items: ports, pins, pin order, outline and clock tree equal release
1.1's, and every placed cell keeps its place but the 38 listed. A first try listed all 152 sized
cells and failed on "names that match no change": a size alone does not count against the kept
placement, so the list holds only the cells that moved.

The project's own checks
------------------------

``make timing-checks``, with the kit's 0.1.4 libraries, in this checkout: utilisation 48.7%
(passes); ``clk`` insertion 1.472 to 1.674 ns and skew 0.202 ns at the slow corner, 0.082 ns at the
fast one, ``hclk`` skew 0.012 ns (passes); ``acs_loop`` +0.430 ns on the flow's extraction; 152
north pins in order; scan shift through all eight chains; the four-state reset; the hand-off
constraints read alone at both corners and both revisions, and the Liberty views within 2% or
10 ps of the block but two explained figures; the path group report. All pass.
``make timing-liberty-delta`` passes and ``make timing-equivalence`` proved the routed netlist
equal to the patched RTL. Run 021 repeats all of them from a clean clone.

The Liberty views changed from release 1.1's by up to 287 ps (``m_axis_tdata`` clock to output at
the slow corner), almost all of it the library's change; the integration notes give the table by
port. Five output transition tables have other index points than release 1.1's and were compared
at the points that both share (design review, R6-4).

Not checked
-----------

- The useful-skew and cloning alternatives were reasoned about from the paths, not laid out.
- Power and IR drop were not measured at 0.1.3 on the ECO layout, nor at 0.1.4 on the start.
- The two extractions' difference (design review, R6-2) was measured, not explained.
