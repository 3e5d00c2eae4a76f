Run 043: buffer causes of release 6.0 against release 5.0
==========================================================

Release 6.0 (final.def ffe095a9) counts 6,800 buffers and inverters outside the clock tree and the
spares, against the bound of 6,697 and release 5.0's 6,587 (final.def 7900bbb5). ``make
buffer-table`` takes both routed layouts from their sign-off copies and layout folders. For each
buffer it writes its class (``checks/buffer_causes.py``, the classes of run 027), the cells that it
drives after the buffers below it, and the worst setup path through its output at the slow corner
on the layout's own SPEF (``checks/buffer_paths.tcl``). It then marks whether the buffer stands in
the clock-tree stage's layout or first in the global route's, and ``checks/buffer_compare.py``
groups both layouts' buffers by what they serve and by path. The run named the two releases'
sign-off and layout folders in ``BUFFER_LAYOUTS`` (release 5.0's under ``build/releases/src-5``). ``make buffer-table-fault`` fails as
it must on a path table with one buffer left out.

.. list-table:: Buffers and inverters by class
   :header-rows: 1

   * - class
     - release 6.0
     - release 5.0
     - change
   * - setup repair
     - 846
     - 612
     - +234
   * - synthesized logic
     - 1,705
     - 1,568
     - +137
   * - fanout limit
     - 1,755
     - 1,804
     - -49
   * - slew and capacitance
     - 854
     - 950
     - -96
   * - hold repair
     - 174
     - 203
     - -29
   * - reset, scan enable, ports
     - 1,466
     - 1,450
     - +16
   * - total
     - 6,800
     - 6,587
     - +213

Setup repair
------------

Of the 234 more setup buffers, 265 more lie on paths that end in the metric file (``u_pmf`` stored
metrics, 523 against 258), started by the stored metrics (+191), the read selects (+49) and the
entry selects (+21). Other endings lost buffers (host read data -30, the program memory's enable
-21). By stage the change is all in the global route's repair:

.. list-table:: Setup buffers by the stage that put them in
   :header-rows: 1

   * - stage
     - ending
     - release 6.0
     - release 5.0
   * - up to the clock tree
     - metric file
     - 189
     - 233
   * - up to the clock tree
     - other
     - 270
     - 348
   * - global route
     - metric file
     - 334
     - 25
   * - global route
     - other
     - 53
     - 6

The global route's log of release 6.0 shows where. Its repair aims at 0.35 ns and found 55 ends
under it, all but two in the metric file. Sizing alone brought every end but two over the margin;
the two left were read ends of ``u_ymem0`` (``u_ymem0.hold0[29]``, ``u_ymem0.aux_q[0]``). The
buffering pass that followed put 525 buffers in and took 362 out, most on metric paths that already
met. Release 5.0's global route found 6 ends under the margin and closed them by sizing alone; its
buffering pass was tried and taken back::

   release 6.0  0   | 0   | 0    | 0   | ... | 0.169 | -3.4 | 55 | u_pmf...stored[14]/D
                1s  | 0   | 949  | 0   | ... | 0.321 | -0.2 | 2  | u_ymem0.hold0[29]/D
                2b  | 168 | 1481 | 356 | ... | 0.408 | -0.0 | 1  | u_ymem0.aux_q[0]/D
                6b  | 362 | 2815 | 525 | ... | 0.409 |  0.0 | 0  | u_ymem0.hold0[29]/D
   release 5.0  0   | 0   | 0    | 0   | ... | 0.326 | -0.1 | 6  | u_pmf...stored[14]/D
                1s  | 0   | 636  | 0   | ... | 0.409 |  0.0 | 0  | u_agux...pointer_q[8]/D

On the routed layout 390 of release 6.0's setup buffers lie on paths with 1.2 ns or more of slack
(287 in release 5.0), and ``acs_loop`` closes at +0.356 ns. The metric file stands at the top right
in release 6.0 (stored metrics over 442 x 374 um, 10th to 90th percentile) and at the left in
release 5.0 (389 x 499 um), so its spread is not what changed. The cause is the global route's
buffering pass on paths near its margin. This record first named the two ``u_ymem0`` read ends as
what set the pass off; run 045 showed the pass running with no end under the margin at all, so that
reading was wrong. Release 6.0's attempt of a lower margin (0.30 ns) left the count within four
cells (run 041).

Synthesized logic
-----------------

Synthesis's 137 more are inverters: 204 more of the smallest size and 49 fewer of the largest.
By what they drive, the address units gain 38 (``u_agux`` +17, ``u_aguy`` +21, on the 10-bit
pointer updates, pointer ends +47, field starts +41), the stream input region 25 (``u_sin``, the
512-word write pointer and request), the metric file 39 and the sequencer 19. The two datapaths
move against each other (``u_dp0`` -22, ``u_dp1`` +23), and the branch metric unit changes its
ends (``next_bm`` +56, ``next_d0`` -39), which follows the mapper rather than the deeper banks. The macros' own inputs take fewer synthesized inverters (``u_pmem`` enable
-23). The selects are not among the causes here: they add setup buffers, not synthesized ones.

Plan
----

The attempts that follow are each aimed at a row above and judged at global route by the count and
the timing before detailed routing:

1. Setup repair at global route changes a few cells at a time for the ends under the margin,
   in place of the pass that buffers every near path (global route's setup buffers, 387).
2. ``u_ymem0``'s clock lead taken up within its 0.80 ns limit (run 038), so that its read ends are
   not under the global route's margin (not made: run 045 found that these ends do not set off
   the pass).
3. The synthesized inverters of the address units and the stream input (63), if the first two do
   not bring the count under its bound.

Not checked: the worst path through a buffer is the path now, after routing; the path that its
repair aimed at may have been another at the time. The classes of run 027 are kept unchanged.
