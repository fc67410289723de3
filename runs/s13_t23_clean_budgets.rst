S13 and T23: the port budgets read as sign-off reads them
=========================================================

S13 and T23 are the slice and the top of one ``make signoff`` in this
checkout with an empty ``build/``, at the flow's fixed thread counts (six
for the slice, eight for the top). The run started at 4c95ad5 at 21:49.
Commit 4378b22, which changes only the top's flow files, landed at 21:54,
before any top stage had started; the top's step runs its own ``make``,
which read 4378b22's ``flow/wbuf/level.mk`` when it started at 23:44. The
slice's flow files are the same at both commits, and every stage's stamp
matches 4378b22.

=====================  ========  ========  ====================================
Step                   Started   Ended     Result
=====================  ========  ========  ====================================
slice-final            21:49:20  23:41:57  passed
slice-abstract         23:41:57  23:44:44  passed
signoff-slice          23:41:57  23:52:32  SIGNOFF PASS, 29 checks
top-final              23:44:44  02:25:36  passed
views                  02:25:36  02:30:53  passed
scan-sim               02:25:36  02:30:58  passed
four-state             02:30:53  02:31:28  passed
flat-timing            02:30:58  02:42:21  failed: ``u_slice1`` reset budget
check-abstract         02:31:28  02:38:04  passed
check-targets          02:38:04  02:38:17  passed
signoff-top            02:25:36  02:51:21  SIGNOFF FAIL: ``rtl`` (29 passed)
reset-edge             21:49:20  21:49:47  passed
=====================  ========  ========  ====================================

``make signoff`` ended with ``failed steps: flat-timing signoff-top``.

The change
----------

A clean ``make signoff`` at 4c95ad5, run outside this checkout, missed
setup at SS by 55.3 ps from ``fill_tvalid`` into
``u_ingress.u_main_gate.u_icg/ENA`` (2 of 13,243 endpoints, 66.3 ps in
all), and the record check then failed on that setup figure. The top's
port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), which is chosen once, when the SDC is read, on the
wires and corners loaded at that moment. The ECO stages, the Vt swap, the
last fixes, the hold and slew stage and the final report read the SDC
before their SPEF, and global routing read it before any wire estimate;
sign-off reads the SPEF first and one corner a run. The enables of the
ingress's clock gates have the least room of the input paths, since the
gates are clocked about 220 ps before the flops (T23, SS:
``u_skid_gate`` at 386.1 ps against 612.5 ps at a flop of the ingress).

Since 4378b22 every top stage after the tree reads its SPEF (at global
routing, the placement estimate) before the SDC, through ``read_budgets``
in ``flow/wbuf/budgets.tcl``, which also logs the register that it chose.
The hold and slew stage begins with a pass at SS alone with the SPEF
first (``flow/wbuf/setup_corner.tcl``), which swaps the logic cells of
each path under 15 ps to SLVT, before the hold passes at FF and TT.

The register that each stage chose for ``core_clk``, from the stage logs:

===========================  ==============================================
Stage                        Register
===========================  ==============================================
global route                 ``free_beats[7]``
ECO round 1                  ``u_stage1.out_bad``
ECO round 2                  ``u_ingress.g_feed[2].spare_data[99]``
Vt swap (SS alone)           ``g_credit[0].u_credit.resident[7]``
last fixes                   ``u_ingress.g_feed[2].spare_data[99]``
setup pass (SS alone)        ``u_stage0.descriptor_charge[11]``
hold pass, FF alone          ``u_stage1.write_pointer[2]``
hold pass, TT alone          ``u_stage1.descriptor_count[1]``
hold and slew stage, final   ``u_ingress.g_feed[2].spare_data[99]``
===========================  ==============================================

Stages
------

=============================  ========  ==========  ==================================
Stage                          Setup     Hold        Notes
=============================  ========  ==========  ==================================
clock tree                     +13.9     +9.0        31,946 cells
global route, before repair    -26.7     -15.8
global route, repaired         +3.1      +10.0       overflow 0
ECO round 1, extraction        -20.0     -1.2        240 new or resized cells
ECO round 2, extraction        -12.6     +0.6        50 new or resized cells
Vt swap (SS alone)             +10.3     +17.8 (SS)  0 cells swapped
last fixes, extraction         +10.3     +7.1        34 cells to SLVT, then +32.9
setup pass, SS alone           +32.9     +18.0 (SS)  0 cells swapped
hold passes, FF and TT alone   --        --          0 pins under 5 ps at either
hold and slew stage            +32.9     +7.4        0 new or resized cells
final report                   +32.9     +7.4
sign-off                       +32.9     +7.4 (FF)   29 checks pass, ``rtl`` fails
=============================  ========  ==========  ==================================

Setup and hold in ps, at SS and FF with both loaded unless the row says
otherwise. Detailed routing and every ECO round routed to 0 violations.

Sign-off
--------

S13 reads SIGNOFF PASS (29 checks): setup +4.4 ps at SS, hold +6.4 ps at
FF, cell area 3,357.4 um2, power 65.68 mW.

T23 passes 29 checks and fails ``rtl``. Its figures::

    synth_cells=25455 die_area_um2=1.0376e+05 core_area_um2=1.0351e+05
    cell_area_um2=4827.2 wire_length_um=5.3065e+05 power_mw=290.66
    period_ns=0.889 setup_slack_ns=0.032899 hold_slack_ns=0.007413
    timed_endpoints=28801 exceptions=18 excepted_endpoints=246

``slack`` passes its 36 items and ``record`` passes against
``runs/signoff.csv`` (T22h's figures). The ingress gates' enables now
read +49.3 ps (``u_skid_gate``) at SS.

The rtl check
-------------

::

    FAIL  rtl          4 of 6 items passed, 822 s
      fail registers: 3624 of 5800 registers' next states differ from the RTL
      fail macros: 16 of 1705 macro inputs differ from the RTL
      note: 21 registers of the RTL have no partner: u_stage1.descriptor_read[2],
            u_stage1.descriptor_read[1], u_stage1.descriptor_read[0],
            stage_head_room_limit[18], stage_head_room_limit[17] and 16 more
      note: 8 registers of the final netlist have no partner:
            u_stage0.descriptor_read[0] ... and 3 more

This is the failure that T20 and T20s showed, and that T21's placement,
which T22h used, did not. Runs of ``signoff run --only`` on T23's own
databases, each from a copy of ``signoff/wbuf.toml`` with ``files.odb``
changed, in a folder of its own:

==============================  ===========  =========================================
Database                        Check        Result
==============================  ===========  =========================================
floorplan (``floorplan.odb``)   ``rtl``      pass, 6 of 6 items, 31 s
floorplan                       ``equiv``    pass (against ``files.synth``)
placement (``placed.odb``)      ``rtl``      fail: 13 RTL registers without a
                                             partner (``stage_head_room_limit``
                                             and others)
final (``6_final.odb``)         ``equiv``    pass, 6 of 6 items (the sign-off run)
==============================  ===========  =========================================

So the floorplan's netlist equals the RTL (``rtl``) and the synthesized
netlist (``equiv``), and the final netlist equals the synthesized netlist
register by register (``equiv``). The final netlist therefore equals the
RTL in functional mode through the synthesized netlist, while ``rtl``
fails to pair the registers that synthesis merged once the placement
stage has worked on the netlist. What in the placement stage changes the
pairing was not traced. The item stands in ``signoff/pending`` with a
reason that starts with ``tool:``; no ``[[retimed]]`` entry was put back.
``gatesim`` (24 items) and ``bench`` (16) pass on the final netlist.

Flat timing
-----------

Flat timing passes with positive slack in func and shift at SS and FF
(func: worst setup +6.8 ps at SS, in ``u_slice3``'s context; worst hold
+7.3 ps at FF), but
one slice budget is missed in func at SS::

    reset     input        444  185.7 (258.3)    446.4 (-2.4)     193.8 (250.2)    361.6 (82.4)     u_slice1
    u_slice1/core_rst_n (reset) is 2.4 ps over its 444 ps budget

The top's reset copy for ``u_slice1`` is clocked 25.4 ps after the
slice's flops (588.3 ps against 562.9 ps), and the path through the pin
keeps +9.2 ps of setup slack in flat timing. The top's flow times the
slice by its view, whose constraint at that pin the path meets; nothing
in the flow judged the budget itself at T23's commit. The miss was
listed in ``signoff/pending`` under ``flat_timing``; signoff 1.6d takes
only ``tool:`` rows there, and T24 meets the budget
(``runs/s13_t24_slice_budgets.rst``).

The top's own view of the same pin, in an ``openroad`` session on T23's
final database with SS alone and the SPEF read before the SDC, reads
+43.1 ps. Its path ends in a BUFx16f (``wire7023``) before 36.4 fF,
whose wire takes 74.6 ps and reaches the slice pin at 224.6 ps of slew::

    625.7  g_reset_copy[1].u_copy/rst_out_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    712.3  .../QN, 720.3 u_copy/_1_/Y (INVx3), 760.0 _29304_/Y (AO21x1_R)
    787.3  place3942/Y (BUFx6f), 816.3 place3941/Y (BUFx6f)
    927.9  wire7023/Y (BUFx16f_ASAP7_75t_L)
   1002.5  u_slice1/core_rst_n, slew 224.6 ps
   1045.6  required (slice view's setup 57.2 ps)          slack +43.1 ps

The slice's view takes the slew at its pin into its setup figure; the
budget in flat timing counts the arrival at the slice's first register.
The long wire and its slew, which the view does not carry inside the
slice, are the likely share of the difference (README, known weaknesses:
a view's input constraint assumes an ideal edge). A repeater on that
wire and a budget check at the top's pins were tried after this run
(``runs/s13_t24_slice_budgets.rst``).

Layout
------

``runs/img/wbuf_final_t23.png`` and ``runs/img/wbuf_slice_final_s13.png``
are the two levels' final layouts from this run.
