S9 and T16: the release run with the register stages
=====================================================

The release run took the register stages (T14) into the design and built
both levels with ``make signoff`` in one checkout, which began as a clean
clone at 17800a7. The slice is S9 and the top T16. The top missed in its
second ECO round, so the release is made from T16's routed database before
its ECO rounds, and the top is not signed off.

How the checkout moved
----------------------

The run did not go through in one pass at one commit. Each time, the
checkout was moved forward and ``make signoff`` started again in the same
build, where a stage is redone when the content of its inputs has changed.

=========  =======  ===============================================================
Time       Commit   Event
=========  =======  ===============================================================
05:28      17800a7  clean clone, ``make signoff``
06:46               slice final (S9), 78 minutes
06:49               top synthesis fails (below)
06:51      b7465dc  ORFS runs serially; the slice's stages are kept, its abstract
                    is written again with the derates (``runs/abstract_derates.rst``)
07:00               the slice's sign-off fails on setup, -30.1 ps
07:25      4cfb9f6  new last slice ECO stage (``eco_setup``), run in the checkout
07:41      45d2bd0  slice figures recorded in ``runs/signoff.csv``
08:37               the top's second ECO round stops with RSZ-0074
08:41      45d2bd0  ``make signoff TOP_FINAL_FROM=droute``, stopped at 09:08
09:01      fdc7282  top figures recorded in ``runs/signoff.csv`` (from ``droute.odb``)
09:09      88aa3ef  crossing entry; ``make signoff TOP_FINAL_FROM=route``
09:51      98c4599  pending rows and documents; ``signoff run --release``, tag v1.0
=========  =======  ===============================================================

Top synthesis under the step graph
----------------------------------

The platform's synthesis rule names two targets (``1_2_yosys.v`` and
``1_2_yosys.sdc``). Under ``make signoff -j 3`` the jobserver reached ORFS,
which started two Yosys runs on the same files, and one read the other's
half-written memory dump::

    File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
    json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 71981 column 31

Both levels now call ORFS with ``-j1``. The slice had passed the same race
by chance.

S9: the slice missed setup
--------------------------

From the same netlist and floorplan database as S8 (both byte-equal), the
placement came out differently. The placer's log differs in one line::

    S8  [INFO DPL-0022] HPWL after           233197.9 u
    S9  [INFO DPL-0022] HPWL after           233198.0 u

From there S9 is its own run. Its ECO stages ended at -30.1 ps, 3 of 7,966
endpoints (TNS -73.8 ps), all on SRAM address paths from
``u_lookup.window_address`` into ``u_store.g_bank[0].u_high``. The slew
ECO had put a chain of four RVT BUFx4f on that net (45 ps each) after the
last setup repair::

    slew_buf_285484/Y (BUFx4f_ASAP7_75t_R)   33.6   0.9271
    slew_buf_275483/Y (BUFx4f_ASAP7_75t_R)   49.3   0.9765
    slew_buf_265482/Y (BUFx4f_ASAP7_75t_R)   45.3   1.0218
    slew_buf_255481/Y (BUFx4f_ASAP7_75t_R)   46.5   1.0682
    ...                                              -0.0301   slack (VIOLATED)

A new last stage, ``flow/wbuf_slice/eco_setup.tcl``, swaps the cells of the
worst failing path to SLVT round by round, as the earlier Vt swap does. It
leaves registers alone, whose clock pins load the tree, and every cell in
the cone of an input or an output, so that the abstract does not change.
The top had already been built on that abstract. A first version without
these limits changed four constraint values of the slice's Liberty views
by up to 0.02 ps (a swapped scan flop loads a clock leaf), which would
have rebuilt the top.

==================================  ========  ========  ========================
S9 (slow corner, extracted)         WNS (ps)  Hold      Notes
==================================  ========  ========  ========================
after ``eco_slew``                  -30.1     +5.9      3 endpoints, TNS -73.8 ps
after ``eco_setup``                 +6.7      +5.9      23 cells to SLVT
sign-off, ``--record`` groups       +6.7      +0.8      SLVT 8.4%
==================================  ========  ========  ========================

The views written from S9 after the swaps are byte-equal to the ones
before, at all three corners. On a scratch copy of S9 the full ``signoff
run`` passed slack, electrical, DRC, LVS, IR drop and the rest, except
``size``, ``equiv`` and ``gatesim``, which had no synthesis netlist in the
copy, and ``record``. In the checkout the recorded figures were then
renewed with ``--record --only bench,size,placement,power,routing,slack,
constrained,exceptions,sdc,record``: bench latency 11 cycles with the
register stages (10 before), 65.7 mW.

T16: the top with the register stages
-------------------------------------

=============================  ========  ========  =========  ========  =======
T16 (slow corner)              WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC
=============================  ========  ========  =========  ========  =======
clock tree                     +8.8      0         +8.8       not run   not run
global route, repaired         -25.0     -0.025    +4.4       0         not run
detailed route, extracted      -27.9     -0.298    -6.3       0         0
first ECO round, extracted     -43.2     -0.066    -87.7      0         0
second ECO round (RSZ-0074)    stopped
=============================  ========  ========  =========  ========  =======

Detailed routing took 44 minutes and the first ECO round 34. That round
added 145 slew buffers on 42 nets, changed 264 cells and rerouted 2,908
nets in its child session, which reached 0 violations after seven passes
with no DRT-1231 (T15 had stopped there three times).

The round left hold at -87.7 ps and setup at -43.2 ps, both at one
register, ``u_ingress.slice_fill_valid[1]``. Its clock arrives at 590 ps at
FF and 850 ps at SS, while the registers that launch into it see 339 to
361 ps at FF. The
tree builder had hung it, and ``g_reset_copy[1].u_copy/rst_out_n``, from
the level buffer ``clkbuf_3_5_0_core_clk_regs`` through its long-wire
repair (``max_length8643``, a BUFx16f beside that level buffer, and
``wire8642``, a BUFx24 about 25 um from the flops), with 135 ps and 162 ps of slew at their clock pins. The ECO's
clock-slew repair then put a sink buffer in front of each
(``clkbuf_sink_7``, ``clkbuf_sink_4``), which made them later still::

    Clock: g_reset_copy[1].u_copy/rst_out_n$_DFF_P_/CLK at 162.5 ps of slew gets clkbuf_sink_4 from net8626
    Clock: u_ingress.slice_fill_valid[1]$_SDFF_PN0_/CLK at 135.1 ps of slew gets clkbuf_sink_7 from net8626

The two flops stand at (65, 5) and (65, 20) um, and the nearest leaf of
their ungated tree is 208 and 234 um away. The far-sink step after the
tree (``reattach_far_sinks``) looks only at sinks of ``clkbuf`` leaves and
does not see them. Two changes were tried at the clock tree stage on
T16's placement and not kept. Moving such flops to the nearest leaf of
their group found only those far leaves, which would give a longer wire
still. A leaf buffer of their own beside them, fed from the level buffer
in place of the repair buffers, made the reset copy later, not earlier
(739.0 ps at SS against 716.0 ps in T16's tree). The delay comes from the
wire between the level buffer's branch in the west column and the two
flops, 50 to 65 um away, so the fix has to bring the flops nearer their
tree at placement, or feed them from a tree that stands near them.

The second round's ``repair_timing`` then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingress.check_row_ok\[3\]$_DFF_P_/QN' and net '_03446_' at grid (35055, 103455): found route to 1 pins, expected 2

This is the third release attempt whose top missed (T13 after its last
ECO stage by 18.2 ps, T15 at its first ECO round on DRT-1231, T16 here).
The release is made from T16's detailed routing, its best routed database,
with ``make signoff TOP_FINAL_FROM=droute``.

Release
-------

``make signoff TOP_FINAL_FROM=route`` at 88aa3ef ran every step, and two
failed, as they must on this top::

    === signoff-slice passed 09:19:26
    === check-abstract passed 09:25:04
    === flat-timing FAILED 09:30:08
    failed steps: flat-timing signoff-top

``route.odb`` is the detailed routing with its fill. A first pass from
``droute.odb``, which the stage writes ahead of the fill, failed LVS on
11,259 n-wells with no tap, and the top's crossings check took the scan
ports into the slices' chains as unlisted asynchronous inputs in mode func.
The second pass had both mended.

=================================  ===================================================
Check                              Result at v1.0 (98c4599)
=================================  ===================================================
slice ``signoff run --release``    SIGNOFF PASS, 28 checks, setup +6.7 ps, hold +0.8 ps
top ``signoff run --release``      SIGNOFF FAIL, 26 pass; slack, clocks, electrical
top ``signoff run``                SIGNOFF OPEN, the three on ``signoff/pending``
top sign-off figures               setup -27.9 ps, hold -6.3 ps, IR 1.75%, 290.7 mW
flat timing                        every slice budget met, least 38.5 ps (u_slice3 fill, SS)
abstract check                     within 1.8 ps at every port and corner, both levels
scan shift, four-state, targets    pass
=================================  ===================================================

Pictures
--------

At tag v1.0, ``runs/img/wbuf_place.png`` and ``runs/img/wbuf_final.png``
showed T16 after placement and after detailed routing,
``runs/img/wbuf_slice_place.png`` and ``runs/img/wbuf_slice_final.png`` S9
after placement and after its last ECO stage. The final pictures now show
the latest runs (``s12_t20_fill_reset.rst``).

Not run
-------

The top's ECO rounds after the first, its Vt swap and its last ECO stage
did not run. A second clean build, to show that the slice repeats, was not
run. No fix for the two flops' clock and no guard for RSZ-0074 has been
committed.
