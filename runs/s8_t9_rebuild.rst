S8 and T9: both levels rebuilt by make on a new machine
=======================================================

The build folder of S7 and T8 was lost with the machine that held it, so
both levels were built again from the committed flow with ``make
slice-abstract`` and ``make top-final``, at the same thread counts (six for
the slice, eight for the top). This machine runs the flow about three
times as fast: the slice reached global routing in 10 minutes, and CI on a
clean clone took 5 minutes 48 seconds (13.5 minutes before).

S8, the slice
-------------

Synthesis and placement gave the same netlist and the same placement
picture as S6 and S7. From the clock tree on the run differs. Global
routing left one congestion entry (S7 none) and the tree's mean register
arrival is 297.0 ps at SS, where S7's was 279.9 ps. Detailed routing
converged in ten passes (15,491, 4,926, 4,046, 338, 66, 21, 7, 6, 6, 0).

The ECO's detailed routing stopped in its first pass::

    [ERROR DRT-1231] Pin u_output.wgt_data\[11\]$_SDFF_PP0_/SE does not have access point

The flop had not moved, and neither had its neighbours. The first fix
caught the error in the same session and routed again on a wider set of
nets, as T8's ECO was to do. That second ``detailed_route`` started from
the first one's state and stayed at 8,180 violations through fifteen
passes, and the router's error carries only its number, so the named pin
could not be read from it either. The ECO now writes its unrouted database
and routes and fills it in a child session, whose log gives the pin. On
DRT-1231 the pin's cell joins the changed cells, their neighbourhood within
4 um and two rows is routed globally again, and a new child routes it. In
S8 that second child rerouted 3,753 nets and converged in nine passes. The
top's ECO uses the same procedure.

The first sign-off of S8 failed two classes::

    fail slew/func/SS: 4 pins over; worst slew_buf_65486/A 0.3502 ns (at most 0.32), _21725_/A2 0.3225 ns (at most 0.32)
    fail hold/shift/FF: -0.001942 ns (at least 0), scan_en to u_fill.g_entry[2].slot[0]$_DFF_P_/SE; 5 of 11467 endpoints miss

The slew ECO had put a buffer at a lone far load, which left the long wire
from a weak driver on the buffer's own input, and the ECO judges that new
wire by its estimate only. Slew chains now put repeaters on any hop longer
than two radii and a buffer at the driver that takes the chain. The
scan enable pins read 5 ps or more of hold in the ECO's functional view,
where shift, whose budgets count from another reference, read -1.9 ps. The
fast-corner ECO now buffers every scan enable pin under 15 ps in that view
(5 pins).

=============================  =========  ======================
Stage (setup / hold)           S7         S8
=============================  =========  ======================
Clock tree                     not kept   +9.0 / +6.5 ps
Global route, repaired         not kept   +10.7 / +4.5 ps
ECO, before repair             not kept   -18.0 / +4.6 ps
Vt swap                        not kept   +4.8 ps, 9 cells to SLVT
Final views                    +5.4 ps    +4.7 / +7.3 ps
Register mean arrival, SS      279.9 ps   297.0 ps
=============================  =========  ======================

S8's sign-off after these fixes still failed two classes, each by a few
ps::

    fail slew/func/FF: 20 pins over; worst _33566_/A 0.328 ns (at most 0.32), _33824_/A 0.328 ns (at most 0.32)
    fail hold/shift/FF: -0.001895 ns (at least 0), scan_en to u_fill.g_entry[2].slot[0]$_DFF_P_/SE; 4 of 11467 endpoints miss, by 0.003244 ns in all

The fast-corner ECO read the shift constraints for the scan enable pins
and found none under 15 ps. In sign-off's report the scan enable input
counts from a reference flop whose clock arrives 41 ps before the failing
flops' at FF. The ECO's view was not compared with it path by path. Shift leaves scan_en 10 ns for setup and the functional mode holds it
constant, so the fast-corner ECO now delays the whole scan enable tree by
two buffers at its port. The 20 slew pins sat on one net, a BUFx10 before
108 loads within 20 um (``net3439``), which the chains had left on the
driver. The chains now size such a driver up to BUFx16f. With both
changes S8's sign-off reads SIGNOFF PASS with 28 checks: setup +4.6 ps,
hold +0.05 ps, no pin over the slew limit, IR drop 0.70%, 65.79 mW.

T9, the top
-----------

T9 is T8's flow on the same RTL, built against S8's abstract, whose
register arrival is 17 ps later than S7's. The tree put the top's flops at
589.8 ps with six delay buffers, as in T8.

===========================  ================  ================
Stage                        T8                T9
===========================  ================  ================
Clock tree                   -7.0 / +9.2 ps    -28.9 / +7.4 ps
Global route, repaired       -28.0 / +10.0 ps  -59.8 / +10.0 ps
Detailed route, extracted    -43.1 / -3.7 ps   -65.2 / -4.5 ps
Routing markers              1                 1
===========================  ================  ================

The worst path from the tree on runs into the enable of a feed clock gate
in the ingress (``u_ingress.g_feed[3].u_head_gate.u_icg/ENA``), whose
clock arrives earlier than the flops'. The ECO's repair took it from
-65.2 ps to -3.0 ps, 72 cells resized, most of them to SLVT, and put 30
hold buffers and 217 slew buffers on 41 nets.

The ECO's detailed routing stopped in its second pass::

    [ERROR DRT-1231] Pin u_ingress.main_data\[35\]$_DFF_P_/SI does not have access point

Its first routing child was stopped by hand by mistake, in a command meant
for the slice's ECO. The routing was then run again outside ``make``, from
the ECO's unrouted database with the flow's child script
(``flow/common/eco_droute.tcl``), and that run stopped on the pin above in
its second pass. The retry, which the flow's ECO would have made itself,
was then made by hand in the same way: the pin's cell and its
neighbourhood within 4 um and two rows (130 nets) were routed globally
again, and a new child routed the database in 15 passes (13,251, 850, 478,
9, 1, ...). T9's final views were then written by the stage's own commands
outside ``make``, so T9's stamps from the ECO on are missing and ``make``
reruns those stages.

T9's final views, extracted again, read setup -30.5 ps and hold -1.7 ps
where the ECO's repair had read -3.0 ps and +8.0 ps. The ECO rerouted
3,207 nets around its 361 changed cells, and the worst paths now run
inside the ingress (``u_ingress.room[3]`` to
``u_ingress.g_feed[3].head_data[204]``). Sign-off of T9::

    fail setup/func/SS: -0.030462 ns (at least 0), u_ingress.room[3]$_SDFF_PN1_/QN to u_ingress.g_feed[3].head_data[204]$_DFF_P_/D; 8 of 10928 endpoints miss, by 0.08912 ns in all
    fail hold/func/FF: -0.001687 ns (at least 0), free_beats[5]$_DFF_P_/QN to u_ingress.g_feed[3].spare_data[176]$_DFF_P_/SI; 1 of 10907 endpoints miss
    fail slew/func/SS: 1 pins over; worst place5436/A 0.325 ns (at most 0.32)

DRC, LVS, IR drop (1.63% against 2%), bench, coverage, mutants (100%,
control 95%), gatesim, power, crossings, equivalence and the clock checks
pass, 24 in all (the clock slew that T8 missed passes). The run read
SIGNOFF FAIL only because the pending row for the clocks found nothing
to cover, and the row was removed. The rest is open: slack, electrical,
routing, and levels, since the slice's own run is open. The top's ECO
can now run a second round on its own database (``make top-eco2``, which
the final views take by default), since the first round's routing moves
the paths that its repair has met.

Flat timing on S8 and T9, mode func, slow corner
(``build/flat_timing/func/slow/summary.txt``)::

    Worst setup slack -35.5 ps, TNS -1669.9 ps
    Worst hold slack -0.1 ps
    class     dir       budget  u_slice0         u_slice1         u_slice2         u_slice3         worst
    requests  input        450  458.8 (-8.8)     403.0 (47.0)     491.8 (-41.8)    550.0 (-100.0)   u_slice3
    fill      input        400  364.6 (35.4)     614.8 (-214.8)   348.7 (51.3)     379.5 (20.5)     u_slice1
    scan      input        444  431.7 (12.3)     639.9 (-195.9)   418.6 (25.4)     501.1 (-57.1)    u_slice1

Against T8 (-86.0 ps, fill into ``u_slice1`` 271.9 ps over) the worst
setup improved, and the budgets still fail in the same places, which the
register stages of T10 were to cure.

The second round (``make top-eco2``, run by hand with the stage's own
commands, since the first round's stamp was missing) started from -30.5
ps and -1.7 ps on its own extraction, resized 15 cells, put 71 hold
buffers and 54 slew buffers on 12 nets, and read +5.0 ps and +8.0 ps. Its
routing (2,213 nets, 9,000, 479, 271, 3, 2, 1 violations) left the same
macro marker, and its final views read -28.5 ps on 2 endpoints, through a
chain of five slew buffers that the round had judged by their estimate::

    u_ingress.stage_write_data[214]$_DFF_P_/QN -> ... -> slew_buf_3310897/Y -> u_ingress.g_feed[3].head_data[214]$_DFF_P_/D   -28.5 ps

Sign-off of that database failed only this setup (hold and slew passed),
and was stopped during DRC. The flavours share their layouts, so a Vt
swap needs no routing: ``make top-eco-vt`` moves the logic cells of every
failing path to SLVT, flops and hold buffers excepted. On T9, 20 cells
took setup to +5.1 ps and hold to +12.1 ps at SS in the stage's view.

Sign-off of T9's final views from the Vt swap reads SIGNOFF OPEN with 28
checks passing::

    OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ... inst:u_stage0.u_memory.u_macro and u_stage1.read_data[0] at 33.232 53.304 um
    SIGNOFF OPEN wbuf (not signed off): 28 passed; open: routing

Setup +5.1 ps, hold +6.8 ps, IR drop 1.63%, 290.4 mW, no pin over the
slew limit, DRC clean, LVS and levels pass (the latter on S8's passing
run). The marker lies between the two staging macros, which stand stacked
without a gap, where ``u_stage1``'s first read data pin leaves next to
``u_stage0``'s obstruction. Detailed routing and every ECO round have left
it, so its cure is a gap in the floorplan, not tried here.

Flat timing on the final views of S8 and T9::

    func slow:  worst setup -18.7 ps, hold +12.1 ps; u_slice1 fill_data[163] 215.4 ps over its budget
    func fast:  worst setup +149.8 ps, hold -0.7 ps; u_slice1 scan_out[1] 124.1 ps over
    shift slow: worst setup +736.2 ps, hold +33.5 ps; u_slice1 scan_in[0] 322.5 ps over its 3 ns budget
    shift fast: worst setup +813 ps, hold +3.9 ps (after the first ECO round); u_slice1 scan_in[0] 239.8 ps over

In shift every port of the top has 3 ns outside it, as every slice port
has, so the budgets leave no time for the crossing between them. That is
a fault of the shift budgets, not of the layout, and is listed.
