Run 053: release 6.2
====================

Release 6.2 is layout 7 of run 052 (final.def 789c19d8): the mended RTL of run 051 with the reset
bypasses as kit multiplexers, on release 6.1's floorplan and clock plan with the tree stage's lead
rule. ``make signoff SIGNOFF_FLAGS=--record`` ran on eight processors in 66 min, 50 of them in the
sign-off command. The sign-off on ``signoff/meizhou_dsp_deep.toml`` ended::

    figures: ... cell_area_um2=6.5852e+05 wire_length_um=2.3501e+06 power_mw=12.731 period_ns=7.407
    setup_slack_ns=0.26852 hold_slack_ns=0.089838 ...
    SIGNOFF PASS meizhou_dsp_deep: 31 passed; not applicable: levels, faults, record

Of the own checks, ``make reset-seeds`` failed on 13 of its 78 seeds (below), so ``make signoff``
exited with an error; every other own check passed.

.. list-table:: Sign-off against release 6.1 (run 048)
   :header-rows: 1

   * - Figure
     - Goal
     - Release 6.2
     - Release 6.1
   * - setup slack (slow, func)
     - at least +0.200 ns
     - +0.269 ns
     - +0.295 ns
   * - hold slack (fast)
     - at least 0
     - +0.090 ns
     - +0.059 ns
   * - power, workload, typical
     - at most 15.40 mW
     - 12.731 mW
     - 13.092 mW
   * - clock power
     -
     - 4.254 mW
     - 4.663 mW
   * - cell area
     - at most 665,000 um2
     - 658,522 um2
     - 660,084 um2
   * - placed cells
     - about 32,000
     - 32,378
     - 32,472
   * - wire length
     -
     - 2,350,126 um
     - 2,427,650 um
   * - static IR drop, worse rail
     - at most 3 %
     - 0.485 mV, 0.040 %
     - 0.541 mV, 0.045 %

The worst ``clk`` path runs from ``u_hif.u_core.addr_c[2]`` to ``u_hif.u_core.rdata_c[20]``, the
core side's register read, +0.269 ns, with 1.421 ns in one ``sg13g2_a22oi_1`` driving the read bus;
release 6.1's ran into the metric file (``runs/053-worst-paths.txt``, ``runs/048-worst-paths.txt``).
The sign-off's mutants caught 96.7 % of all and 95 % of the control mutants. Besides the known
``take_ack`` survivor (design review R4-4), one survived: ``u_pmem.host_pending`` stuck at 0 in the
wrapper's slip request. The deep bench's case ``pmem_slip`` (run ``loop_rewrite``) was added after
this run, fails on that mutant and passes on the RTL; the clean clone's sign-off below runs it.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Bound
     - Release 6.2
     - Release 6.1
   * - buffers and inverters (``make buffer-causes``)
     - at most 6,697
     - 6,495
     - 6,676
   * - ``clk`` skew and insertion (``make check-clocks``, slow)
     - 0.27 ns, 1.852 ns
     - 0.256 ns, 1.586 ns
     - 0.212 ns, 1.555 ns
   * - metric registers' skew
     - 0.10 ns
     - 0.085 ns
     - 0.093 ns
   * - SRAM leads
     - plan -0.05 to +0.25 ns
     - 0.317, 0.682, 0.680, 0.625, 0.653 ns
     - 0.286, 0.684, 0.664, 0.610, 0.484 ns
   * - SRAM reads (``make sram-paths``)
     - met, aimed at +0.30 ns
     - +0.46 to +0.72 ns
     - +0.39 to +0.68 ns
   * - ``acs_loop``
     - met
     - +0.464 ns
     - +0.378 ns
   * - views' setup (``make check-views``)
     - at least +0.100 ns
     - +0.269 ns
     - +0.295 ns
   * - spare cells
     - 1 to 3 %, 250 um
     - 2.79 % in 43 groups, 219 um
     - 2.91 %, 195 um
   * - utilisation
     - 52 to 62 %
     - 56.1 %
     - 56.2 %
   * - track budget above the band, 95th percentile
     - under 85 %
     - 72.7 % (metric file, Metal4)
     - at most 75 %
   * - ``reset_random`` seeds (``make reset-seeds``)
     - both benches pass
     - 65 of 78 seeds
     - 78 of 78

The track budget's band passages run as before: the east strip of the Y banks at 100 % on Metal2
and 93.8 % on Metal4 at the 95th percentile, the hub's foot at 84.6 % and 85.7 %. The abstract
equals release 6.1's in every pin, outline and blockage; the Liberty views change a figure at 168
of 170 pins and keep every arc. Scan shift passes all eight chains, the four-state reset
simulation reads STATUS 0x0000000C with no unknown control output, both benches pass from a
four-state start, the routed netlist is proved equal to the deep build of ``rtl/``, and the unit
proofs pass against releases 3.0 and 5.0 carrying the mends.

reset_random seeds
------------------

The seed list of ``make reset-seeds`` is the 78 seeds up to 100 on which both benches passed with
release 6.1's RTL (run 047). On release 6.2's RTL, 13 of them fail, seven on the locked bench and
eight on the deep one (seeds 7, 9, 14, 29, 30, 33, 40, 49, 54, 58, 64, 67 and 85), each with one of
the two signatures that run 047 traced to an asynchronous reset that starts low with no falling
edge, which the simulation never applies: VINIT and GEN read back at random start values (``expected
00001000, seen 0000093c``), or ``host_ack high while hrst_n is low`` at 2.35 ns. The RTL's new
registers change the draws. The list was not changed, so the check fails, and the seeds stand as a
listed miss in the README.

Clean clone
-----------

A clean clone of 06ba5b6 (the layout, views, bench with ``pmem_slip`` and this run's record) ran
``make signoff`` on the same processors beside other runs in 89 min: the same final.def 789c19d8,
SIGNOFF PASS with the record held (18 of 18 figures) and the same figures, every other own check passing
as above and ``make reset-seeds`` failing on the same 13 seeds, so it exited with an error. Its
mutants left only the ``take_ack`` survivor of R4-4. The commits after 06ba5b6 change documents
only. CI (``.ci/run`` in a fresh clone of 8cd03c6 with an empty ``HOME``) passed in 21m38s beside
the clone's own checks.
