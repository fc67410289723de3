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
