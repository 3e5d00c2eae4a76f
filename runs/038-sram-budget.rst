Run 038: SRAM path budget of the deeper memories
================================================

Release 6.0 replaces the four X and Y banks with RM_IHPSG13_1P_512x32_c2_bm_bist (specification,
section Deeper data memories at 135 MHz). Its clock to A_DOUT at the slow corner is 1.256 ns longer
than the 256 x 32 macro's, and its input setup and hold tables are the same. Before the RTL changes,
every path into and out of each bank was timed on release 4.0's routed layout (final.def 89503301,
closed at 6.667 ns) at 7.407 ns with ``constraints/meizhou_dsp.sdc`` in the functional mode. The
four X and Y instances took the 512 x 32 Liberty through a copy renamed to the 256 x 32 cell, so
A_ADDR[8] stays open and the 256 x 32 LEF gives the geometry. ``u_pmem`` kept its own view. The cell
Liberty was the kit's slow 1p08V 125C and fast 1p32V m40C (the kit has no m55C cell view), the SRAM
Liberty slow 1p08V 125C and fast 1p32V m55C, each corner in a session of its own with the layout's
own SPEF. The ``sram-budget`` target runs ``checks/sram_budget.tcl`` once a corner and
``checks/sram_budget.py`` on the two tables.

With the same wrappers and leads the read misses by 0.04 to 0.12 ns. Every other path has room.
The paths into the macro pins keep 1.84 ns or more, and those that leave the holding and host read
registers 2.17 ns or more (the host read registers of the X banks cross to ``u_hif`` under a 20 ns
bound). The read hold at the fast corner is above 2.0 ns. The tightest figures are the hold of
the scan data paths into the holding registers, 0.10 to 0.17 ns, which the functional mode also
checks. A later clock on a holding register group costs those paths its full delay, unless the
launching register sits in the same group.

The plan therefore takes the whole gain from each macro's clock lead, aims the read at +0.30 ns
and leaves the holding registers where they are. A lead is counted as the clk registers' mean
arrival less the late arrival at A_CLK at the slow corner, the measure of ``flow/sram_clock_plan.tsv``.
Each macro is assumed to reach 0.80 ns in total. For ``u_ymem0``, whose clock runs about 1.6 mm
from the pin in the derivative's band, that is the stated limit. The other three lie 0.9 to 1.4 mm
from the pin in that band, so they can lead at least as far. The largest planned lead is 0.63 ns,
which leaves 0.17 ns below the limit. The plan takes no path below +0.2 ns, so no cone needs to be
shortened in the RTL. The nearest are the data of the holding registers through the ``core_q`` select (a22oi and
nand2) into the pointer registers of ``u_sin`` and ``u_aguy`` (12 cells, 2.17 ns at ``u_xmem1``),
and these would reach +0.2 ns only after about 1.9 ns of delay.

A lead that comes 0.05 ns short still leaves the read +0.25 ns, so the clock tree check holds each
lead on the routed tree to 0.05 ns below the plan. A longer lead only costs the paths into the
macro, which keep more than 1.4 ns, and gives the hold into the macro more room, so the check lets
a lead run up to 0.25 ns over the plan, where routing tends to take it.

.. list-table:: Clock arrivals at the slow corner (ns, midway between early and late)
   :header-rows: 1

   * - Bank
     - A_CLK (late)
     - holding registers
     - host read registers
     - worst address or enable launch
     - lead on holding
     - lead on launch
     - lead on mean (1.492)
   * - ``u_xmem0``
     - 1.208 (1.281)
     - 1.519
     - 1.517
     - 1.359
     - 0.311
     - 0.151
     - 0.211
   * - ``u_xmem1``
     - 1.222 (1.295)
     - 1.540
     - 1.544
     - 1.359
     - 0.318
     - 0.137
     - 0.197
   * - ``u_ymem0``
     - 1.282 (1.358)
     - 1.482
     - 1.508
     - 1.507
     - 0.200
     - 0.225
     - 0.134
   * - ``u_ymem1``
     - 1.257 (1.333)
     - 1.498
     - 1.496
     - 1.507
     - 0.241
     - 0.250
     - 0.159

.. list-table:: Worst paths at 7.407 ns with the 512 x 32 Liberty (setup slow, hold fast)
   :header-rows: 1

   * - Path
     - Setup (ns)
     - Start and end of the worst setup path
     - Hold (ns)
   * - read, ``u_xmem0`` holding / host read
     - -0.120 / -0.118
     - A_DOUT[11] to ``hold1[11]`` / ``aux_q[11]``
     - 2.118 / 2.119
   * - read, ``u_xmem1``
     - -0.113 / -0.108
     - A_DOUT[7] to ``hold1[7]`` / ``aux_q[7]``
     - 2.122 / 2.076
   * - read, ``u_ymem0``
     - -0.124 / -0.097
     - A_DOUT[20] to ``hold1[20]``, A_DOUT[2] to ``aux_q[2]``
     - 2.168 / 2.165
   * - read, ``u_ymem1``
     - -0.036 / -0.039
     - A_DOUT[31] to ``hold1[31]`` / ``aux_q[31]``
     - 2.095 / 2.097
   * - address, X0 / X1 / Y0 / Y1
     - 2.709 / 3.042 / 2.902 / 2.617
     - ``u_seq.freeze``, ``u_crg.u_core_sync.sync_q2``, ``u_hif.u_core.addr_c[10]``
     - 0.182 / 0.165 / 0.214 / 0.217
   * - enable (A_MEN, A_WEN, A_REN)
     - 1.954 / 2.207 / 2.043 / 2.077
     - ``u_seq.freeze`` to A_MEN (X), ``sync_q2`` to A_MEN (Y)
     - 0.381 / 0.269 / 0.419 / 0.374
   * - write data (A_DIN)
     - 1.837 / 2.031 / 1.951 / 1.909
     - ``sync_q2`` to A_DIN
     - 0.222 / 0.184 / 0.189 / 0.204
   * - leaving holding registers
     - 2.492 / 2.166 / 2.256 / 2.179
     - ``hold*`` to ``u_sin.write_ptr`` (X), ``u_aguy`` modifiers (Y)
     - 0.144 / 0.167 / 0.144 / 0.140
   * - leaving host read registers
     - 4.545 / 4.287 / 3.920 / 3.883
     - ``aux_q`` to ``u_hif.u_core.rdata_c``
     - 0.174 / 0.165 / 0.175 / 0.168
   * - scan data into holding registers
     - 5.710 / 6.037 / 6.122 / 5.892
     - chain neighbours
     - 0.103 / 0.167 / 0.147 / 0.128
   * - scan data into host read registers
     - 6.120 / 5.850 / 5.829 / 5.855
     - chain neighbours
     - 0.145 / 0.165 / 0.166 / 0.124

The write mask (A_BM) is tied high through tie cells at every bank, which the script checks, so it
carries no path.

.. list-table:: Plan and worst slack before and after (ns)
   :header-rows: 1

   * - Bank
     - Lead now / planned
     - Holding delay
     - Read before / after
     - Into the macro, setup after
     - Into the macro, hold after
     - Leaving, setup / hold after
   * - ``u_xmem0``
     - 0.211 / 0.63
     - none
     - -0.120 / +0.300
     - 1.457
     - 0.602
     - 2.492 / 0.144
   * - ``u_xmem1``
     - 0.197 / 0.62
     - none
     - -0.113 / +0.307
     - 1.651
     - 0.585
     - 2.166 / 0.165
   * - ``u_ymem0``
     - 0.134 / 0.56
     - none
     - -0.124 / +0.306
     - 1.562
     - 0.619
     - 2.256 / 0.144
   * - ``u_ymem1``
     - 0.159 / 0.50
     - none
     - -0.039 / +0.301
     - 1.601
     - 0.544
     - 2.179 / 0.140

The hold of the scan data paths into the holding and host read registers is unchanged at 0.103 to
0.167 ns, and the read hold falls to 1.696 ns at the least.

Had the taps reached only 0.50 ns (``--reach BANK=0.5``), the holding registers would take 0.05 to
0.20 ns and the host read registers 0.06 to 0.20 ns of delay. Every path leaving them would keep
more than +1.9 ns, but three scan data paths into ``u_xmem0`` would miss hold and need hold buffers::

    u_xmem0  0.50  0.211  0.23  0.441  0.20  0.20  0.23  0.19
    u_xmem0 scan_in -0.107  u_seq.lb_hold0[42]$_DFF_P_/Q -> u_xmem0.hold1[7]$_DFF_P_/SCD
    u_xmem0 scan_in -0.065  u_agux.field_d[5]$_DFF_PP0_/Q -> u_xmem0.aux_q[30]$_DFF_P_/SCD
    u_xmem0 scan_in -0.018  u_aguy.field_d[0]$_DFF_PP0_/Q -> u_xmem0.hold0[22]$_DFF_P_/SCD

The check fails where it cannot run. With the slow SPEF missing from a copy of the layout folder,
the layout session stops and leaves no table, and the plan then fails on the missing table. It also
fails on a table with a line cut short::

    Error: sram_budget.tcl, 24 sram budget: missing .../fault/final_slow.spef
    FAIL sram budget: missing table fault/paths_slow.tsv: No such file or directory
    FAIL sram budget: fault/cut.tsv:3: 9 fields, not 12

Some things went unchecked. The plan is arithmetic on the measured slacks, with the 5 % derate
applied to each shift. No tree was rebuilt or timed with the leads in place. A tap that climbs
towards the root shares less of the tree with the holding registers and gives back about 0.03 ns
of common-path pessimism. The 0.05 ns tolerance covers that. The derivative's band nets are about
145 um longer, about 0.07 ns on the paths into and out of the banks, which the margins above
absorb. The hold figures use the constraints' 0.05 ns uncertainty, not the layout's extra 0.1 ns at
the SRAM clock pins. They are also only as good as the reachable lead, which the first tree of the
derivative must confirm at ``u_ymem0``. ``u_pmem`` was not budgeted, and the shift mode was not
timed apart, because the functional mode already checks the scan data hold.
