Run 050: release 6.1.1
======================

Release 6.1.1 is release 6.1's layout (final.def e07a70dd) and views with three corrections outside
the layout: the route stage's tool option moved behind a hook, the reference model's count of
stored steps past 65,535, and the strip east of the Y banks in the track budget. ``make signoff
SIGNOFF_FLAGS=--record`` ran on eight processors in 30 min 21 s and exited 0: SIGNOFF PASS on
``signoff/meizhou_dsp_deep.toml`` with 31 groups passed, and every own check passing, the two
added to the list among them (``bench-steps-wrap`` and ``track-budget`` with its failing copy).

Route stage
-----------

``flow/route.tcl`` called ``repair_timing -setup -setup_margin 0.35 -few_cells``. The last option
is the place-and-route tool's own and has no counterpart in OpenROAD's ``repair_timing``. It now
stands in the hook ``stepwise_setup_repair_options`` of ``tools/layout_hooks.tcl``, and the route
stage calls ``repair_timing -setup -setup_margin 0.35 {*}[stepwise_setup_repair_options]``. Every
command that the stages, checks and constraints call was then looked up again: the commands that
the place-and-route tool has and ``openroad -no_init`` lacks (123) appear in no project script, the
21 namespaced commands that the scripts call (``odb::``, ``ord::``, ``sta::``) exist in both, and
every option given to an OpenROAD command, those passed through a Tcl list included, is in that
command's ``help`` in ``openroad -no_init``. The six hooks are the only exceptions.

The hook file was not an input of any layout stage, so a change to it would not have rebuilt the
layout. It is one now (``FLOW_COMMON`` and ``LATE_COMMON``). The first build after the change
reran the global and detailed route stages alone (the ECO and finish stages found their inputs
unchanged), and the second every stage from the floorplan on. Both reached the
same databases: 9_groute.def a4230951, 10_route.def 05e17d94, final.def e07a70dd, and the five view
files equal to ``views/`` byte for byte.

Reference model past 65,535 steps
---------------------------------

Run 047 found that the model counted its stored steps in 16 bits (``stored = (stored + 1) &
0xFFFF``) and took its windows, ring occupancy and INRDY from that count, so after the wrap the
occupancy went negative, no window was due, OVERRUN was set and 35 of 2,080 words were lost. The
model now keeps the full count S of the specification (section Decision ring and traceback) and
shows its low 16 bits at STEPS, which the specification already states (section Deeper data
memories at 135 MHz, Decision ring). The generator stops unless the model's words equal the source
bits and STEPS reads 66,560 mod 65,536 = 1,024.

Both generators were run at both depths into a scratch folder. Of ``gen_bench.py``'s 13 default
and 15 deep case files and ``gen.py``'s 24 default and 29 deep files, only
``deep/bench/steps_wrap.hex`` changed. The run on release 6.1's model (its commit, 05df1af) and on
the corrected one, both on the same RTL::

   release 6.1's model
   INFO 66560 steps in 533752 cycles, STEPS 1024, 2080 output words taken (model 2045)
   SUMMARY test=steps_wrap checks=5373 errors=40 beats=66560/66560 words=2080/2045 time=4160.2 us
   BENCH FAIL

   corrected model
   INFO STEPS went from 65147 to 127 by cycle 525337, 2048 output words
   INFO 66560 steps in 533752 cycles, STEPS 1024, 2080 output words taken (model 2080)
   SUMMARY test=steps_wrap checks=5408 errors=0 beats=66560/66560 words=2080/2080 time=4160.2 us

``make bench-steps-wrap`` now runs among the own checks of ``make signoff``. The frame past
65,535 steps was not run on the default build.

East strip of the Y banks
-------------------------

``make track-budget`` takes the strip between the Y banks' east edges and the die's east edge,
x 1553.28 to 1563.36 um and y 11.34 to 474.02 um, as a band region, and every region now also gives
the nets whose guides cover one of its gcells and the tracks used and free in its peak gcell. The
gcell column whose centre lies in the strip is 8.16 um wide, so its figures cover that part of the
10.08 um. On release 6.1's global route:

.. code-block:: text

   region       layer   gcells  nets   peak    p95  >85% ... used free peak at (um)
   y_east_strip Metal2      64    16  100.0  100.0    28 ...   15    0 (1559, 284)     OVER
   y_east_strip Metal3      13    18  100.0  100.0     2 ...    1    0 (1559, 284)     OVER
   y_east_strip Metal4      64    23   93.8   93.8    26 ...   15    1 (1559, 292)     OVER
   y_east_strip Metal5      64    20   35.3   12.5     0 ...    6   11 (1559, 277)

The strip holds 32 nets, 23 of them outputs of ``u_ymem0``'s holding registers (``hold0``,
``hold1``, ``aux_q``) on their way north, the others four clock nets, two scan enable nets, two tie
nets and one more. Beside ``u_ymem0`` it is empty. Beside ``u_ymem1``, where those nets run north,
every gcell from y = 281 um to 468 um uses 15 of Metal2's 15 tracks, and from 288 um 15 of Metal4's
16. It is the only region whose 95th percentile passes 85 % (the hub foot follows with 80 % on
Metal2). The specification holds the regions above the band under 85 % at the 95th percentile (above
the band at most 75 % here, the metric file's Metal5) and lets the band's passages run full where
they route, as the X gap did in release 4.0. The global route has no overflow and the detailed route
no marker, but an ECO on these nets has no north-south track there. The routed wires reach 0.24 um
from the die's edge. The abstract obstructs the whole outline on Metal1 to TopMetal1, so the chip
keeps its spacing from that edge. The layout was not changed.
``runs/050-track-budget-east-strip.png`` is the budget's picture, horizontal layers left and
vertical right, with the strip at the right edge of the band.

``make track-budget-fault`` runs the table on a guide file with one line cut and on a region file
with the strip moved 20 um east, off the die, and passes only because both fail::

   track budget: line 2 of build/pnr/track_budget_fault/guides.tsv cannot be read: _00001_ Metal1 619.2 748.8 626.4
   track budget: region y_east_strip holds no gcell

Sign-off
--------

The sign-off's figures equal run 048's, since the layout is the same.

.. list-table:: Sign-off and own checks
   :header-rows: 1

   * - Figure
     - Goal or bound
     - Release 6.1.1 (run 050)
     - Release 6.1 (run 048)
   * - setup slack (slow, func)
     - at least +0.200 ns
     - +0.295 ns
     - +0.295 ns
   * - hold slack (fast)
     - at least 0
     - +0.059 ns
     - +0.059 ns
   * - power, workload, typical
     - at most 15.40 mW
     - 13.092 mW
     - 13.092 mW
   * - cell area
     - at most 665,000 um2
     - 660,084 um2
     - 660,084 um2
   * - buffers and inverters
     - at most 6,697
     - 6,676
     - 6,676
   * - ``clk`` skew, insertion (slow)
     - 0.27 ns, 1.852 ns
     - 0.212 ns, 1.343 to 1.555 ns
     - the same
   * - ``acs_loop``
     - met
     - +0.378 ns
     - +0.378 ns
   * - utilisation after routing
     - 52 to 62 %
     - 56.2 %
     - 56.2 %

::

   SIGNOFF PASS meizhou_dsp_deep: 31 passed; not applicable: levels, faults, record
   buffer causes: 6676 buffers and inverters, within the bound of 6697
   acs_loop at slow: worst setup slack 0.378 ns over its 5 worst paths
   clock trees: 1346 buffers, inverters and delay cells, 0 reach no clock pin

Clean clone and release 6.1
---------------------------

A clean clone of ce6b733 ran ``make signoff`` on eight processors in 39 min 34 s and exited 0: the
same final.def (e07a70dd), SIGNOFF PASS with the record held (``record`` 18 of 18), and every own
check passing, ``steps_wrap`` with 0 errors and the strip's figures as above among them. The lock
group reads not applicable in a clone outside the project's checkout, as before. CI (``.ci/run`` in
a fresh clone of 275dc07, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set) passed in 6 min 11 s.

Release 6.1 joins the rebuilt releases. Beside the clean clone, on the other seven processors, its
release commit 05df1af ran its own ``make signoff`` in ``build/releases/src-7`` in 38 min 52 s and
exited 0: final.def e07a70dd and SIGNOFF PASS with its record held. ``make release-layouts`` then
held all ten released hashes and views (exit 0)::

   release-6.0 layout: final.def ffe095a9
   release-6.1 layout: final.def e07a70dd

Not run in this record: the default build's frame past 65,535 steps, and ``make
signoff-releases`` as one target (releases 1.0 to 6.0 were not signed off again, their layouts and
views were held from run 049's builds).
