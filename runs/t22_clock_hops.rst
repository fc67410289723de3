T22: long clock hops and hold at one corner
===========================================

T22 is the top laid out again on S12h's views with the slices' clock feeds
along the channels (dd005ac) and two more changes to the clock tree stage
(a4c2d56), from ``make signoff`` in this checkout. The slice's stages and
its sign-off were up to date or passed; the top's synthesis, floorplan and
placement stamps matched and were not run again, so T22 shares T21's
placement.

The clock tree stage
--------------------

T21e's tree, judged to global routing on T21's placement, still held clock
wires of 149 to 213 um: the trunk from ``wire8080`` to ``wire8079``, and
ungated leaves of the register stages whose group of 20 flops ends in one
far flop. Two procedures of ``flow/wbuf/cts.tcl`` now run after the tree
builder and again after the stage trees and the advanced gates' feeds:

* ``clock_buffers_out_of_blocks`` moves a clock buffer that stands over a
  slice or an SRAM out over that block's nearest edge.
* ``split_long_clock_hops`` gives every clock load more than 120 um from
  its driver repeaters along an L, one every 90 um at most, and of the two
  Ls it takes the one with less of its length over the blocks.

Three attempts ran. T22a measured no hop over 120 um after the tree
builder, yet its tree database held the 190 um trunk: the tree builder's
long-wire repair had put ``wire8080`` and ``wire8079`` over ``u_slice2``,
at (169.8, 191.7) and (111.3, 158.7) um, and the legaliser at the end of
the stage moved them 60 and 37 um away. It was stopped in its tree stage
and the buffers now move out of the blocks before the hops are measured::

    Clock: wire8080 moved from (169.8, 191.7) out of a block to (229.5, 191.7) um
    Clock: wire8079 moved from (111.3, 158.7) out of a block to (111.3, 121.6) um
    Clock: wire8079/A, 189 um from wire8080, fed through 2 repeaters

T22b took the L x first: its repeaters fell over ``u_slice2``, were moved
out over the slice's edges, and left a hop of 188 um between two of them.
It was stopped after its tree stage, and the L is now chosen by its length
over the blocks. T22 is the third attempt. After its tree stage no clock
hop is longer than 115 um (``stage_clock_fill_3`` to its first feed
repeater), and the stage's log lists the far flops that got repeaters::

    Clock: g_fill\[1\].g_stage.u_stage.in_ready$_SDFF_PP0_/CLK, 213 um from stage_clock_fill_1_ungated_leaf_0, fed through 2 repeaters
    Clock: g_request\[1\].u_copy/rst_out_n$_DFF_P_/CLK, 213 um from stage_clock_request_1_ungated_leaf_0, fed through 2 repeaters
    Clock: g_fill\[3\].g_stage.u_stage.out_valid$_SDFF_PN0_/CLK, 148 um from stage_clock_fill_3_ungated_leaf_4, fed through 1 repeaters
    Clock: g_request\[3\].u_copy/rst_out_n$_DFF_P_/CLK, 189 um from stage_clock_request_3_ungated_leaf_0, fed through 2 repeaters

The hops were measured on each stage's database by a script outside the
flow that walks the clock network from the port (a load's distance from
its driver, pin centre to pin centre).

Stages
------

===============================  ========  ========  =========  ===========================
Stage (slow corner)              WNS (ps)  TNS (ns)  Hold (ps)  Other
===============================  ========  ========  =========  ===========================
T22 clock tree                   +12.3     0         +9.2       31,934 cells, 82.5%
T22 global route, before         -14.3     -0.067    -11.9
T22 global route, repaired       +5.2      0         +10.0      overflow 0 (18.01%)
T22 detailed route               not run   not run   not run    12,523 to 0 in 10 passes
T22 ECO 1, extraction            -35.8     -0.070    -12.3      23 signal nets and no clock
                                                                net over the slew limit
T22 ECO 2, extraction            -1.0      -0.001    -2.0       one net over the limit
T22 Vt swaps                     +20.1     0         +21.8      6 cells to SLVT
T22 last fixes, extraction       +20.1     0         +7.2       nothing to change
T22 final                        +20.1     0         +7.2       120,149 cells with fill
===============================  ========  ========  =========  ===========================

Hold in this table is the flow's own figure, the worse of SS and FF with
both corners in one session. The first ECO round stopped once on DRT-1231
at ``u_ingress.g_feed[0].spare_data[48]`` SE and routed on its second
attempt with no violation; the second round's routing went from 71 to 0
violations.

Sign-off of T22
---------------

``signoff run signoff/wbuf.toml`` on T22 read SIGNOFF FAIL on two checks:

* electrical passed every item, and failed only because ``signoff/pending``
  still listed it: no pin is over the slew limit at any corner, and no
  clock net either.
* slack failed on hold at TT and FF, in both modes::

    fail hold/func/FF: -0.018899 ns (at least 0), req2_row[1] to g_request[2].u_stage.out_data[1]$_DFF_P_/D; 26 of 13241 endpoints miss, by 0.3281 ns in all
    fail hold/func/TT: -0.0049 ns (at least 0), req2_row[1] to g_request[2].u_stage.out_data[1]$_DFF_P_/D; 11 of 13241 endpoints miss, by 0.02073 ns in all

Setup passed at +20.1 ps, as the flow's final stage read it. The other
checks that had finished when the log was read passed (placement, size,
design, structure, grid, equiv, crossings, parasitics, corners, lvs,
bench, coverage, clocks, exceptions, constrained, sdc, power, routing,
macros, gatesim, ir, rtl, mutants); ``make flat-timing`` failed in func and
shift at FF on the same request inputs (top hold -17.0 ps), and met every
slice budget at both corners (least margin 26.0 ps, ``u_slice3``
``fill_ready`` at SS; ``u_slice3``'s fill inputs use 337.5 of their 400
ps, where T20s's used 599.9).

The hold miss is the stage's view against sign-off's. The input and output
budgets count from the register that ``at_mean_arrival`` chooses when the
SDC is read. The flow's ECO stages load both corners and read the SDC
before the SPEF, so the register is chosen on arrivals without the routed
wires and nearest the mean of both corners at once; sign-off times one
corner a run and chooses it with its parasitics read. The same path timed
at FF alone in a scratch session:

=======================================  ===============================================  ==========
Session                                  Reference register (arrival at FF)               Hold (ps)
=======================================  ===============================================  ==========
hold and slew stage, both corners        not printed                                      +7.2 (worst)
FF alone, SDC before SPEF                ``free_beats[18]`` (344.7 ps)                    -7.8
FF alone, SPEF before SDC                ``u_stage1.descriptor_charge[11]`` (333.6 ps)    -18.9
sign-off, FF                             ``u_stage1.descriptor_charge[11]`` (333.6 ps)    -18.9
=======================================  ===============================================  ==========

``u_slice2``'s request stage is clocked at 416.8 ps at FF, 83 ps after
that register, since its feed's hops are mostly wire, whose share of the
delay is larger at FF than at SS, where the stage was balanced.

The mend (a729ff2): the hold and slew stage first runs
``flow/wbuf/hold_corner.tcl`` once at FF and once at TT, each corner alone
with the SPEF read before the SDC, and puts an HB4xp67 before every pin
under 5 ps, again while any is. On T22's last fixes that placed 34 cells
and then 3 more at FF, all before the request stages of ``u_slice0`` and
``u_slice2``, and none at TT; the stage then placed and routed the 37
cells with its own changes.

T22h
----

T22h is T22 with the mended hold and slew stage: ``make top-eco-hold`` at
a729ff2 ran that stage again on T22's last fixes (its one-corner passes,
then its own hold, slew and routing passes; routing ended with no
violation), and ``make signoff`` at the same commit ran everything after
it. Every other stage's stamp matched its inputs and was not run again.

``make signoff`` ran through every step and failed only in the top's
sign-off, on its record check: the cell area, 4,825.7 um2, lies 2.6% from
the 4,957 um2 of ``runs/signoff.csv`` (T20s). Every other check passed.
The main figures of the top's sign-off:

==========================  ==========================================================
Figure                      T22h
==========================  ==========================================================
setup, SS                   +20.1 ps, ``u_ingress.check_row_ok[1]`` to ``u_stage1.descriptor_charge[5]``
hold, FF                    +6.3 ps, ``fill_tdata[108]`` to ``u_ingress.skid_data[108]``
hold, TT and SS             +14.8 ps and +21.8 ps
output setup and hold       +108.2 ps (SS) and +64.3 ps (FF)
slew                        no pin over 320 ps; worst 287.1 ps at FF
clock slew, TT              47.9 ps of 60 (``g_request[1].u_copy``)
port skew, core_clk         42.4 ps at SS of 44.45 (``g_request[0].u_stage.spare_data[10]``)
IR drop                     VDD 1.58%, VSS 1.72%
power, TT, workload         290.7 mW
DRC, LVS, routing           pass; 0 violations, 0 opens, 0 shorts
==========================  ==========================================================

Flat timing (``make flat-timing``) passes in func and shift at both
corners:

===============  ========  ========  ===========================================
Context          Setup     Hold      Least budget margin
===============  ========  ========  ===========================================
func, SS         +5.0 ps   +21.8 ps  26.0 ps, ``u_slice3`` ``fill_ready`` (status)
func, FF         +247.5    +5.8 ps   75.5 ps, ``u_slice2`` ``wgt_data[49]``
shift, SS        +673.1    +21.8 ps  296.4 ps, ``u_slice1`` ``scan_mode``
shift, FF        +789.8    +7.2 ps   498.0 ps, ``u_slice1`` ``scan_mode``
===============  ========  ========  ===========================================

``u_slice3``'s fill inputs use 337.5 of their 400 ps at SS, where T20s's
used 599.9. ``make check-abstract`` found the top's views within 2.2 ps of
the full top at every port and corner (setup output, SS), the slice's
within 1.0 ps. ``make scan-sim``, ``make four-state``, ``make
check-targets`` and ``make reset-edge`` passed, as did the slice's
sign-off.

Record and release runs
-----------------------

``signoff run signoff/wbuf.toml --record`` on T22h wrote its figures to
``runs/signoff.csv`` and read SIGNOFF PASS (29 checks; record not
compared). ``make signoff`` at 1e33793, with those figures committed,
found every stage up to date, ran every step and passed: the slice's
sign-off read SIGNOFF PASS with 29 checks and the top's with 30, record
included. ``signoff run --release`` then read SIGNOFF PASS on both
levels (slice 29 checks, top 30). S12h and T22h are release 1.2.

Not run
-------

No clean clone has built T22h: its synthesis, floorplan and placement
stamps are T21's, from an earlier run in this checkout. TT hold was
repaired by the one-corner pass only where it found a pin under 5 ps, and
found none on T22h. The earlier ECO stages still choose the budgets'
register with both corners loaded and before the SPEF; that was not
changed.

The rtl check without ``[[retimed]]``
-------------------------------------

Since T20, ``signoff/wbuf.toml`` had listed ``u_ingress.check_room_limit*``,
``u_ingress.check_payload_beats*``, ``stage_head_room_limit*`` and
``u_stage*.descriptor_read*`` under ``[[retimed]]``, with the reason that
synthesis ties room limit bits to constants. The RTL contradicts that
reason: ``check_room_limit`` is 512 less a charge of 0 to 31 beats, so
some of its bits are equal to each other (a merge) but none is constant,
and ``descriptor_read`` is a counter. ``signoff run --only rtl`` without
the entry, on the databases of two layouts that share one synthesized
netlist (``1_2_yosys.v`` byte for byte):

=====================================  ======================================================
Database                               ``rtl`` without ``[[retimed]]``
=====================================  ======================================================
T22h final (``6_final.odb``)           pass, 6 items, every compare point proved
T22h floorplan and placement (T21's)   pass
T20s final                             fail: 3,625 of 5,800 registers and 16 macro inputs
                                       differ; 21 RTL registers and 8 netlist registers
                                       (``u_stage0`` and ``u_stage1`` ``descriptor_read``)
                                       have no partner
T20 tree, routing, ECO rounds 1 and 2  fail, as T20s final
T20 placement (``placed.odb``)         fail: 17 RTL registers and ``u_stage0.descriptor_read``
                                       have no partner
T20 floorplan                          pass
=====================================  ======================================================

So the mismatch entered in T20's placement stage, not in synthesis, and
T21's placement, run again because the slice's views had changed from
S12's to S12h's, does not have it. The flow files of the placement stage
were the same for both. What in T20's placement changed the logic around
those registers was not traced. The entry is taken out, and the top's
sign-off on T22h with ``--release`` was run again without it.
