S7 and T8: the slice's slew chains, and hold at the top's fill inputs
=====================================================================

S7 is the S6 slice with one more scripted ECO stage, ``eco_slew.tcl``, and
reads SIGNOFF PASS. T8 rebuilt the top from its floorplan against the
routed S6 slice's abstract, with the top's tree and hold repair changed at
the cause of T7's hold-buffer pile at the fill pins. Timing is at the slow
corner unless a line says otherwise.

S7: slew on the extraction
--------------------------

S6's sign-off left 25 pins over the 0.32 ns slew limit at SS. A timing
session on S6's final database and its SPEF named two nets for them::

    _20689_/B2 net=net5381 drv=wire5382/Y BUFx12f_ASAP7_75t_R loads=25 slew=359.376801
    u_lookup.u_cache_gate.u_icg/SE net=net3964 drv=wire3965/Y BUFx16f_ASAP7_75t_R loads=11 slew=430.008453

Both drivers are wire buffers of ``repair_design``. Their loads span 65 um
(net5381, x = 53 to 118 um) and 100 um (net3964, the clock gates' SE pins
at x = 75 to 130 um, from a driver at x = 31 um). ``repair_design`` run
again on that database with the SPEF found 11 violations and inserted 2
buffers without clearing any (the resizer cannot update a read SPEF, and
warns ``EST-0027``); on placement estimates it found no violation at all,
since the routed wires run further than the estimate. That is why both
ECO stages left them.

``eco_slew.tcl`` reads the extraction of ``5_eco_fast`` at SS, lists the
nets with a pin over 290 ps (the limit less 30 ps for the difference
between the estimate of new wires and their extraction), groups each
net's loads within 20 um, and gives every group away from the driver a
BUFx4f at its middle, chained from the driver to the farthest group. It
placed 19 buffers on 11 nets; detailed routing of the 310 nets around them
went 4,561, 30, 16, 5, 5, 0. The final views read::

    Timing: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps

``signoff run --record`` on the final database (runs/signoff.csv)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: ... cell_area_um2=3352.5 ... power_mw=65.785 period_ns=0.889 setup_slack_ns=0.005413 hold_slack_ns=0.000591
    SIGNOFF PASS wbuf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================  ============================  ==========================================
Item               S6                            S7
=================  ============================  ==========================================
slew/func/SS       25 pins over, worst 0.430 ns  0 over, worst slew_buf_175471/A 0.309 ns
setup/func/SS      +5.9 ps                       +5.4 ps
hold/func/FF       +0.7 ps                       +0.6 ps, fill_data[61]
ir VDD / VSS       0.70%                         0.643% / 0.699%
port_skew SS       pass                          21.4 ps (at most 44.45)
mutants            96.7%                         96.7%, control 100%
power (TT)         65.8 mW                       65.78 mW
=================  ============================  ==========================================

The slice's abstract was written again from S7, one corner a session
(mean register arrival 279.9 ps at SS, 176.0 ps at FF, 214.1 ps at TT).

T8: hold at the fill inputs
---------------------------

T7's tree stage added 3,962 hold buffers, and its detailed routing left
688 of its 689 violations in the 20 x 20 um square where the fill pins
enter. A timing session on T7's tree database (before repair) grouped the
hold misses by start and end::

      512    -79.9  fill_tdata[*] -> u_ingress/...
      259    -64.4  u_ingress/... -> u_ingress/...
      101    -33.1  u_ingress/... -> u_stage1/...

and showed the fill inputs' capture registers behind a BUFx2 that
``balance_port_registers`` had put on their clock pins, 48 ps behind the
reference register at FF::

       0.0  329.0 v input external delay
      15.3  345.2 v input6014/Y (BUFx4_ASAP7_75t_L)
      26.9  376.2 ^ clkbuf_port_238145/Y (BUFx2_ASAP7_75t_L)
       1.1  377.3 ^ u_ingress.skid_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -46.9   slack (VIOLATED)

An input's hold budget is 0 ps from the register nearest the mean, and
the input delay's reference pin earns no clock reconvergence credit, so
the 5% derates on the 590 ps of latency cost each fill input about 30 ps
at both corners even with its capture register on the mean. Three changes
went into T8:

- ``balance_port_registers`` holds registers that only capture inputs to
  a window of 35 ps ahead of the mean, so no delay goes onto their clocks
  (0 port delay buffers in T8 against 26 in T7).
- ``advance_input_gates`` gives a clock gate whose registers all capture
  inputs a buffer of its own, fed from the tree net that brings them
  nearest 35 ps ahead of the mean. On T8 the tree's nets stand too far
  apart for that: it moved ``u_main_gate`` from -24.7 to -28.7 ps and left
  ``u_skid_gate`` at -24.5 ps.
- Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
  platform's ``*xp*`` pattern bars (HB4xp67: about 30 ps at FF for 0.102
  um2, BUFx2: 11 ps for 0.073 um2).

T8a had the first change only, T8b all three:

=======================  =============  ==============  ==============
Tree stage               T7             T8a             T8b
=======================  =============  ==============  ==============
hold buffers             3,962          2,050           970
at the fill pins         not counted    1,677 BUFx2     757 HB4xp67
setup after repair       -34.1 ps       -17.0 ps        -7.0 ps
hold after repair        -0.6 ps        +8.3 ps         +9.2 ps
=======================  =============  ==============  ==============

"At the fill pins" counts the hold buffers at x < 20 um, y = 100 to 160
um.

Both reached global routing without overflow (T7: 37, all at the fill
pins). After repair on global route parasitics::

    T8a  Timing: setup WNS -17.5 ps, TNS -32.4 ps, hold WNS 8.2 ps, TNS 0.0 ps
    T8b  Timing: setup WNS -28.0 ps, TNS -43.4 ps, hold WNS 10.0 ps, TNS 0.0 ps

T8b's two misses are clock gating checks at the enables of
``u_ingress.g_feed[3].u_head_gate`` (-28.0 ps, through one HB4xp67 of 91
ps at SS that the tree stage's hold repair put on ``u_registers.core_write``)
and ``u_ingress.u_skid_gate`` (-15.5 ps). T8a's first detailed routing
pass took 25 minutes and ended with 12,950 violations. T8 goes on from
T8b, whose hold buffers at the fill pins are fewer than half of T8a's;
T8a's detailed routing was stopped there.

T8: detailed routing
--------------------

Detailed routing of T8b's global route (7 threads) went 11,309, 1,966,
1,472, 32, 5, 5, 1, 1, 1 violations in ten passes (about 70 minutes,
the first two passes 26 and 22 of them), where T7 stopped at 689 after
fifteen. The one left is a spacing marker at a top macro pin::

    violation type: Metal Spacing
        srcs: inst:u_stage0.u_memory.u_macro net:u_stage1.read_data\[0\]
        bbox = (33.2140, 53.2800) - (33.2500, 53.3280) on Layer M4

The top's ECO stage now also removes the wires of the nets named in the
routing report, so that its detailed routing takes them again.

T8: sign-off on detailed routing
--------------------------------

``signoff run`` on the final views taken from detailed routing, before
the ECO (out folder of its own, not recorded), with the T6 rows still in
``signoff/pending``::

    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 85 pins over; worst _24827_/A 0.4275 ns (at most 0.32), u_ingress.g_feed[3].head_data[57]$_DFF_P_/D 0.4079 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.048626 ns (at least 0), req3_op[1] to u_slice3/req_op[1]; 37 of 10928 endpoints miss, by 0.5535 ns in all
        fail hold/func/FF: -0.003706 ns (at least 0), u_stage0.descriptor_charge[12]$_DFFE_PP_/QN to u_stage1.out_last$_DFF_P_/SI; 9 of 10907 endpoints miss
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 95.307 ps (at most 60), u_ingress.slice_fill_valid[3]$_SDFF_PN0_/CLK; 1 of 4617 pins over
    OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ... inst:u_stage0.u_memory.u_macro and u_stage1.read_data[0] at 33.232 53.304 um
    FAIL  lvs          ... nothing fails under the pending row wbuf:lvs: remove the row
    FAIL  ir           ... nothing fails under the pending row wbuf:ir: remove the row

LVS and IR pass now (T6: 59 shorts, and 8.5% VDD drop). The IR analysis
read 1.33% (VDD) and 1.63% (VSS) against 2%, at the bumps. Bench,
coverage, gatesim, mutants, power, macros, crossings, corners, sdc,
exceptions and constrained pass as well.

T8: the ECO
-----------

The first ECO on T8's routed database repaired setup in LVT to -10.0 ps,
then in SLVT to +5.8 ps (11 cells resized), added 110 hold buffers (hold
+8.0 ps), chained 41 buffers on the 36 nets over 290 ps of slew, and gave
eight clock pins over 55 ps of slew a buffer of their own (flow view, SS
extraction)::

    Clock: u_ingress.g_feed[3].u_head_gate.u_icg/CLK at 138.7 ps of slew gets clkbuf_sink_1 from clknet_1_0__leaf_core_clk
    Clock: u_ingress.slice_fill_valid[3]$_SDFF_PN0_/CLK at 101.3 ps of slew gets clkbuf_sink_2 from net8247
    ECO: wires of 2530 nets removed, around 209 changed and 1064 neighbouring cells

Its detailed routing went 12,364 and 694 violations in two passes and
then stopped::

    [ERROR DRT-1231] Pin u_ingress.g_feed\[2\].spare_data\[183\]$_DFF_P_/SI does not have access point

on a flop whose nets the ECO had not touched. The ECO now reroutes the
neighbours within 1 um (was 0.5 um) and, should detailed routing stop with
DRT-1231 again, removes the wires within 4 um and two rows of every
changed cell and routes again. That second ECO was running when this
record was written.

Flat timing on T8 before the ECO
--------------------------------

``make flat-timing`` on T8's final views from detailed routing and S7,
mode func, slow corner (``build/flat_timing/func/slow/summary.txt``)::

    Worst setup slack -86.0 ps, TNS -5904.7 ps
    Worst hold slack 5.0 ps
    context     in setup    in hold  out setup   out hold  own setup   own hold
    u_slice0        87.0       63.0      170.0       39.8        7.8       25.6
    u_slice1       -86.0       83.9       60.7       84.8      -86.0       25.6
    u_slice2       -14.6       82.6      146.5       42.4      -14.6       25.6
    u_slice3       -79.5      103.3       33.3      110.8      -79.5       25.6
    wbuf               -          -          -          -      -43.1        5.0

    class     dir       budget  u_slice0         u_slice1         u_slice2         u_slice3         worst
    requests  input        450  495.1 (-45.1)    434.2 (15.8)     537.8 (-87.8)    582.6 (-132.6)   u_slice3
    fill      input        400  372.7 (27.3)     671.9 (-271.9)   387.9 (12.1)     412.3 (-12.3)    u_slice1
    scan      input        444  485.8 (-41.8)    724.0 (-280.0)   438.4 (5.6)      490.2 (-46.2)    u_slice1

The fill data into ``u_slice1`` still takes 672 ps of its 400 ps budget
(T6: 661 ps), the path that a register stage for the east slices was to
cure. That RTL change has not been made. The slices' registers see the
clock 26 to 54 ps before the top's reference register, which the top's
own setup to the slices pays for.
