S10, T17 and T18: far flops, port registers and the ECO guards
===============================================================

T16 left three classes open at the top: two flops that the tree builder
had hung 176 um from a west-column level buffer (clock slew 135 and
162 ps, hold -87.7 ps after the first ECO round), port registers of the
request stages 63.1 ps ahead of the clock's mean, and a second ECO round
that stopped on RSZ-0074. This record covers the fixes, the trials on
T16's databases that chose them, T17 (the top with the fixes on S9's
abstract, in a scratch build) and the release run S10 and T18 from a
clean clone.

The fixes
---------

Far flops. At the tree stage a flop of the top's own tree that stands
outside the west column, within 25 um of a register stage's flop, now
joins that stage's tree (``flow/wbuf/cts.tcl``), which is fed from the
slice's clock feed and timed to the top's mean. On T16's placement this
moved exactly the two flops, both onto ``stage_clock_fill_1``::

    Clock: u_ingress.slice_fill_valid\[1\]$_SDFF_PN0_, outside the west column, joins stage_clock_fill_1, 0.3 um from its nearest flop
    Clock: g_reset_copy\[1\].u_copy/rst_out_n$_DFF_P_, outside the west column, joins stage_clock_fill_1, 1.5 um from its nearest flop

Port registers. The tree stage balances port registers on estimated
wires. After routing, the request stages' registers, whose clocks come
over long repeated feeds, stood 63.1 ps (T16) and up to 79.7 ps (T18)
ahead of the mean at SS, where the limit is 44.45 ps. Each ECO round now
starts with ``balance_routed_port_registers`` (``flow/common/eco_clock.tcl``)
on the extraction. It puts a buffer on each leaf net whose port registers
stand more than 30 ps ahead (40 ps for registers that only capture
inputs, which the tree places up to 35 ps ahead on purpose), a BUFx4 where
the leaf has more than six of them, and takes out a buffer of an earlier
round whose registers stand more than 30 ps late.

RSZ-0074. ``repair_timing``'s rebuffering builds its buffer tree from the
net's global route, and on T16's first-round database it stopped at a net
whose route it could not follow::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingress.check_row_ok\[3\]$_DFF_P_/QN' and net '_03446_' at grid (35055, 103455): found route to 1 pins, expected 2

The net has three pins. The flop's QN pin spans y 103.707 to 103.923 um
across the routing cells' edge at 103.740 um, and a buffer of the first
round stands below it in the same cell. Global routes made fresh in the
session, ``pin_access`` ahead of them, and placement parasitics for the
changed nets each stopped at the same net, so the cause is in the tool.
A ``repair_timing`` that stops on RSZ-0074 now runs once more with
``-skip_buffering``. On the same database the round then went on (setup
-43.2 ps to +8.7 ps in the round's own view, 232 hold buffers).

Clock sink buffers. The ECO's buffer for a clock pin over 55 ps of slew was
named ``clkbuf_sink_N`` from 1 in every round, so a second round that
needed one stopped on a name that the first round had used (T17, below).
``buffer_slow_clock_pins`` skips names in use.

T17
---

T17 is the top at 41bbd6a on S9's abstract, built by ``make`` from
synthesis in a scratch checkout at six threads, an hour ahead of the
release run. Its synthesis, floorplan and placement were T16's, and its
tree stage read as on the trial above.

===============================  ========  ========  =========  ========
T17 (slow corner)                WNS (ps)  TNS (ns)  Hold (ps)  DRC
===============================  ========  ========  =========  ========
clock tree                       -1.8      -0.003    +8.2       not run
global route, before repair      -47.3     -0.684    -8.1       not run
global route, repaired           +3.9      0         +5.8       not run
detailed route, extracted        -62.1     -0.697    -9.3       0
first ECO round, extracted       -11.4     -0.011    -43.4      0
===============================  ========  ========  =========  ========

Global routing ended with no overflow and detailed routing took 43
minutes. The first round's port balance, then with one window of 30 ps
and a BUFx2 for every leaf, buffered 13 leaf nets of
``u_ingress.skid_clk``, each with 17 to 20 fill capture registers, which
the tree had placed 30 to 44 ps ahead on purpose. Their clock slew rose
over 55 ps, each register then got a sink buffer of its own (38 in all),
and after routing hold into them read -43.4 ps at SS. The second round
found 541 endpoints under its hold margin and then stopped::

    Error: eco.tcl, 88 invalid command name "NULL"

which a trial traced to ``make_buffer clkbuf_sink_1`` returning no cell,
since the first round had made one of that name. Both faults were fixed at
b40ad87 (above). T17's rounds were started again from its detailed routing
at b40ad87, and were stopped during the first round's routing when T18's
detailed routing and T17's round together left 2 GB of the machine's
47 GB free. T17 has no later figures.

S10 and T18: the release run
----------------------------

``make signoff`` started at 11:16 in a clean clone at 41bbd6a. The
checkout moved once, at 13:31, while the top was in detailed routing:
first to 91bdb14, which changed only the README, and at once on to
b40ad87, which changed only the ECO stages' scripts (``eco.tcl``, the new
``flow/common/eco_clock.tcl`` and the ECO rows of ``flow/wbuf/level.mk``).
Every stage that had run or was running has byte-equal inputs at 41bbd6a
and b40ad87. The running ``make`` had read ``level.mk`` at 41bbd6a, so the
ECO stages' stamps in that build leave ``eco_clock.tcl`` out of their
digests, and a later ``make`` at b40ad87 would run those stages again.

S10 is S9 again, byte for byte: ``6_final.v``, ``6_final.def`` and
``5_eco_setup.odb`` have the same SHA-1 as in the release 1.0 build, and
its sign-off in the run read SIGNOFF PASS with the same figures (setup
+6.7 ps, hold +0.8 ps). The slice took 88 minutes to its final views.

T18 ran from the same netlist, floorplan and placement as T16 and T17,
and its tree stage gave T17's figures exactly. Global routing, at eight
threads where T17 had six, came out differently from there on.

===============================  ========  ========  =========  ========
T18 (slow corner unless noted)   WNS (ps)  TNS (ns)  Hold (ps)  DRC
===============================  ========  ========  =========  ========
clock tree                       -1.8      -0.003    +8.2       not run
global route, before repair      -31.4     -0.509    -22.5      not run
global route, repaired           -7.7      -0.008    +6.6       not run
detailed route, extracted        -17.7     -0.076    +2.3       0
first ECO round, extracted       -41.3     -0.670    -36.8      0
second ECO round, extracted      -11.3     not kept  not kept   0
Vt swap                          +3.5      0         +3.0       0
last fixes, extracted            +21.5     0         -3.2 (FF)  0
sign-off                         +27.2     0         -3.2 (FF)  0
===============================  ========  ========  =========  ========

Global routing ended with no overflow, detailed routing took 39.5 minutes
and each ECO round about 33. After detailed routing the request stages'
port registers stood up to 79.7 ps ahead of the mean, and the first
round's balance brought them to -43.3 ps with eight buffers (three
rounds, one leaf net still over the window). Its sink buffers for clock
slew (26 pins, most of them ``u_stage0`` output registers that the tree
left tens of um from their leaf) moved the clock's mean 23 ps later, so
the second round found 14 leaf nets early again and buffered them (from
-49.7 to -33.2 ps), and repaired 261 hold endpoints. Neither round
stopped on RSZ-0074 or DRT-1231. The Vt swap took 90 cells to SLVT and the
last fixes 37 more, and chained 18 slow nets.

Sign-off of T18 (``make signoff``, step signoff-top) read SIGNOFF FAIL
with 26 checks passing::

    OPEN  electrical   1 of 13 items passed
          fail slew/func/SS: 10 pins over; worst u_stage1.out_data[112]$_DFF_P_/SI 0.5047 ns (at most 0.32), hold11519/Y 0.4876 ns (at most 0.32)
          fail capacitance/func/SS: 1 pins over; worst hold11519/Y 25.26 fF (at most 23.04)
          fail slew/func/FF: 20 pins over; worst _24616_/B 0.3322 ns (at most 0.32), _24588_/B 0.3322 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.003168 ns (at least 0), u_ingress.stage_write_data[22]$_DFF_P_/QN to u_stage1.u_memory.u_macro/wd_in[22]; 1 of 13239 endpoints miss
    FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row wbuf:clocks: remove the row

So the clock slew and the port skew pass now, and the clocks check failed
only on its stale pending row. Setup is met by 27.2 ps at SS. DRC, LVS,
IR drop, crossings, equivalence, gate simulation, bench, coverage and
mutants passed. The one hold miss is a path into a staging SRAM's write
data that the last fixes sped up with a slew chain (the macro asks for
50 ps of hold). The slew misses are at a hold buffer of the second round
that drives scan inputs of ``u_stage1`` (25.3 fF against 23.04), which the
last fixes did not judge, and at 20 pins a few ps over the limit at FF.

Flat timing on S10 and T18 meets every slice budget in func at SS, with
0.7 ps left at ``u_slice3`` ``fill_data[241]`` (the least so far), and at
FF, where the least is 124.3 ps (``u_slice2`` weights). The slack through
the slice ports is positive in every context. It fails at FF in func and
shift only on the top's own hold miss (-3.2 ps).

``make signoff`` also ran the views step, which made ``top-abstract`` and
so its prerequisites. That sub-make read ``level.mk`` at b40ad87, found
the ECO stages' stamps different and started the first ECO round again;
it was stopped after a minute, before it had written a database, but it
had overwritten the first round's log. The views and the abstract check
therefore did not run on T18 (``failed steps: check-abstract
flat-timing signoff-top views``). The scan shift run, the four-state run
and the floorplan targets passed.

The hold and slew stage
-----------------------

T18's last misses come from its last fixes, which swap cells to SLVT and
chain slow nets and do not repair hold after that, and from hold buffers
of the second round that the last fixes' slew report did not cover. A new
stage after them, ``make top-eco-hold`` (``flow/wbuf/eco_hold.tcl``, at
7be52b4), repairs hold with setup held to 10 ps, puts a BUFx4f after each
hold buffer over the slew limit, chains the other slow nets and splits the
loads of large buffers before many near loads, as the last fixes do. It
is now the default source of the top's final views. On a copy of T18's
database its repair found the two hold endpoints under its 5 ps margin and
six hold buffers (HB4xp67) over the slew limit::

    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: hold_slew_buf11749 after the hold buffer hold11519 (HB4xp67_ASAP7_75t_L) on net11502

Its first run there was stopped twice before routing, to add the hold
buffers' own drivers and the load split after its report showed them
missing. The third is T18h, below.

T18h
----

T18h is T18 taken through the stage in a copy of T18's build, with ``make
-o top-eco-fix top-eco-hold`` and ``make -o top-eco-hold top-final`` at
7be52b4 and eight threads, so that the ECO rounds' stamps of the moved
checkout were not judged again. The stage put in two hold buffers and six
BUFx4f after hold buffers, sized one BUFx6f to BUFx16f, and rerouted 250
nets, which detailed routing took to 0 violations in 32 minutes. Two nets
stayed on its slew list (``net3611``, ``_04736_``), whose loads a chain of
an earlier round already holds.

===============================  ========  ========  =========  ========
T18h (slow corner unless noted)  WNS (ps)  TNS (ns)  Hold (ps)  DRC
===============================  ========  ========  =========  ========
T18's last fixes, extracted      +21.5     0         -3.2 (FF)  0
hold and slew stage, extracted   +21.4     0         +5.4       0
sign-off                         +27.5     0         +3.4 (FF)  0
===============================  ========  ========  =========  ========

Sign-off ran in that checkout at d357c03 with the rows ``wbuf:slack`` and
``wbuf:electrical`` taken out of ``signoff/pending``, beside a ``--record``
run of the figure groups::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS wbuf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The worst slew is now 302.8 ps at SS (``u_ingress.g_feed[2].spare_data[118]``
SI) and 307.4 ps at FF, the port skew 32.9 ps at SS, the clock slew 44.8
ps at TT and the IR drop 1.75% (VSS). The hold minimum moved to a request
input (``req0_slot[2]`` into ``g_request[0].u_stage.out_data[6]``, +3.4 ps
at FF). ``make flat-timing`` on S10 and T18h passed in func and shift at
both corners (``flat timing failed in: none``), with the least budget
margin 0.7 ps at ``u_slice3`` ``fill_data[241]`` at SS and 123.8 ps at FF.

Not run
-------

The views and the abstract check on T18 and T18h, and ``signoff run
--release`` on the top, which was started on T18 and stopped since T18
was not to be released. No new release was tagged, so release 1.0
stands. A ``make signoff`` at one commit from a clean checkout, with the
hold and slew stage, has not run, and T18h's figures rest on a stage run
outside it. T17 has no figures after its first ECO round at b40ad87.

