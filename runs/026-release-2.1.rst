Run 026: release 2.1 and releases 1.0 to 1.2 from clean clones
===============================================================

What was run
------------

Two fresh clones of commit b5c0d82, each with ``build/`` linked to an empty folder, side by side on
the 15-processor machine:

- ``make signoff``: release 2.0 from synthesis on, its sign-off and own checks, then the release 2.1
  ECO on that database, its sign-off and own checks, proofs and bench runs. Layout and sign-off on
  processors 7 to 14, simulations on 0 to 5.
- ``make signoff-releases RELEASE_CPUS=0-6``: releases 1.0, 1.1 and 1.2 rebuilt and signed off from
  their release commit d6e0b41.

A third clone ran ``.ci/run`` with an empty ``HOME``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Notes
   * - release 2.0, ``signoff/meizhou_dsp_base.toml``
     - SIGNOFF PASS, 32 checks
     - final.def b466db60 (``make base-hash``); lock, frozen against the release 1.0 layout, rebuilt
       against ``views/release-2.0/``, goals and record passed
   * - release 2.1, ``signoff/meizhou_dsp_overrun.toml``
     - SIGNOFF PASS, 32 checks
     - final.def 0008efe8, as in run 025; lock, frozen, rebuilt against ``views/``, goals and record
       passed
   * - own checks of both layouts, ECO proofs and bench runs
     - all passed; ``make signoff`` exited 0 after 73 minutes
     - release 2.1: spares (12 used; the removed, connected and unlisted fault copies fail), scan
       shift through the eight chains, four-state reset with STATUS ``0000000c``, ``clk`` skew
       0.300 / 0.118 ns, ``acs_loop`` +0.520 ns, pin order, views, abstract equal to release 2.0's
       pin by pin, equivalence with the patched RTL proved and a difference from the release 2.0
       RTL at ``host_rdata[4]``, 12 bench runs from a four-state start, the overrun run failing on
       the release 2.0 RTL, the reset fault copy failing
   * - releases 1.0, 1.1, 1.2
     - SIGNOFF PASS, 30, 31 and 31 checks
     - final.def 19a7aee3, f3af3200 and 6bad584d as released, views equal to ``views/release-1.*``,
       every own check of that commit passing; ``make signoff-releases`` exited 0 after 102 minutes
   * - CI (``.ci/run``)
     - passed, 360 s
     - with both clean runs beside it on the same machine

The first CI run of this release, at commit d333dae, failed in ``make check-floorplan``: the
floorplan check reads every flow script's ``set_routing_layers`` and could not read the route
stage's layer variable. The stage now names Metal2 and Metal3 (b5c0d82), its layout was rebuilt
unchanged (0008efe8), and the clean ``make signoff`` was started again on that commit; the first one
was stopped during release 2.0's sign-off.
