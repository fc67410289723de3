S6 and T7: a routable slice, its feed points and the top's grid
================================================================

S6 rebuilt the slice from its floorplan with free pin channels and a new
bank order, repaired timing at global route, and fed its IR analysis where
the top's grid lands on it. T7 rebuilt the top with a grid whose straps
keep the same offsets over all four slices. Timing is at the slow corner
unless a line says otherwise.

S6: congestion at the channel mouths
------------------------------------

Global routing of S4 ended with 1,888 of overflow. Read by place, 1,080 of
it lay over the data macros (x = 70 to 110 um, y = 60 to 90 um) in
global cells with no horizontal capacity at all, on 59 nets such as::

    violation type: Horizontal congestion
        srcs: net:u_store.g_bank\[2\].u_low.rdata\[62\]
        comment: capacity:0 usage:1 overflow:1

The placer had put read and fill logic into the two inner pin channels
(the S4 placement picture shows it), so the channel mouths filled up and
the router sent bank read data sideways over the macros. The rest lay in
the middle of the slice below the macros, where 1,693 nets crossed
x = 92 um, 149 of them SRAM write data.

Soft blockages now keep the global placer out of the four channels, and
the bank pairs stand in the order 0, 2, 1, 3 from the west. A fill beat
writes its low half into bank 0 or 2 and its high half into bank 1 or 3,
and the placer puts each half's fill entries on the side of its banks
(low half at a mean x of 40 um, high half at 133 um). Three placements
were routed globally without a clock tree, at four threads:

==============================================  ======================  ==============
Placement                                       Global route            Setup (GRT)
==============================================  ======================  ==============
channels free                                   70 congestion entries   -32.8 ps
channels free, bank order 0, 2, 1, 3            no overflow             -16.0 ps
both, south pins at a 12-track pitch            37 congestion entries   -56.4 ps
==============================================  ======================  ==============

The second became S6. Nets across x = 92 um fell to 1,319, with almost no
SRAM write data among them.

S6: the tree, repair at global route and detailed routing
---------------------------------------------------------

The tree now moves a flop that sits more than 35 um from its leaf buffer
to the nearest leaf of the same gated or ungated clock, which moved 30
flops, and holds the port registers to the mean as the top's tree does::

    Clock: 30 flops moved to a nearer leaf, farther than 35.0 um from their own
    Clock: core_clk port registers 1291, mean 280.4 ps, from -15.1 to +21.5 ps, 0 leaf nets early
    Timing: setup WNS 9.0 ps, TNS 0.0 ps, hold WNS 6.5 ps, TNS 0.0 ps

Global routing ended without overflow, with M2 at 49% and M4 at 50%
(S4: 57% and 49% with 1,226 and 548 of overflow). On its parasitics the
misses were the far bank's address and fill write data, with the SRAM
clocks 85 ps before the lookup register that launched them::

    Timing: setup WNS -68.4 ps, TNS -2797.6 ps, hold WNS -9.8 ps, TNS -19.6 ps

The paths out of the SRAMs had 75 ps to spare, but 519 SRAM inputs had
less than 40 ps of hold at the fast corner, so a later SRAM clock would
have cost hundreds of hold buffers. The routing stage now repairs timing
on global route parasitics instead, with incremental reroutes (41
buffers and 58 resizes for setup, 41 hold buffers)::

    Timing: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps

Detailed routing then converged in eight passes and 61 minutes at eight
threads, with no antenna violation:

=====  ==================================================================
Run    Violations after each pass
=====  ==================================================================
S4     28,120, 9,892, 9,157, 3,567, 2,193, ... 554, 503, 489 (15 passes)
S6     15,875, 4,617, 3,880, 257, 23, 4, 4, 0
=====  ==================================================================

S6: the ECO
-----------

The final views from detailed routing read setup -17.5 ps (TNS -103.9
ps) on extracted parasitics. A sign-off run of the physical and timing
checks on that database passed routing, drc, lvs, ir, clocks, macros,
power and grid, and left::

    fail setup/func/SS: -0.017488 ns, u_zrun_decode.classified_first to u_zrun_decode.zrun_weights[76]; 19 of 7966 endpoints miss
    fail hold/func/FF: -0.003389 ns, fill_data[42] to u_fill.g_entry[1].data[42]; 4 of 7966 endpoints miss
    fail slew/func/SS: 155 pins over; worst u_fill.g_entry[2].data[151]/D 0.4114 ns (at most 0.32)

The ECO's own view had found no hold miss and only 19 slew violations,
because it times both corners in one session and case analysis hid the
scan_en net from repair_design. It now frees the test ports for
repair_design, with 10% slew and capacitance margins, and repairs setup
with a 5 ps margin and hold with 8 ps. It inserted 56 buffers on 58 nets,
resized 18 cells (15 Vt swaps) and added 17 hold buffers, and rerouted the
1,206 nets of the 89 changed cells and their neighbours. Its five routing
passes left 11,390, 1,287, 736, 89 and 22 violations. A further
``detailed_route`` run on the written database (a scratch script, not
part of the flow) held 22 for three passes and cleared them in the fourth.
``eco.tcl`` now allows fifteen passes, which has not been run as
committed.

S6: feed points
---------------

The slice had been fed at the cluster's bumps as if the top's mesh were
not over it, and read 18.7% (VDD) and 27.8% (VSS) in S4. It is now fed
where the top's M6 straps cross its M5 straps, 1,403 points a rail, which
``scripts/strap_sources.tcl`` reads from the top's floorplan. The script
failed on T6, whose north slices met the 5.4 um M6 pitch 2.16 um off the
south ones, and passes on T7, whose 4.32 um pitch divides the 116.64 um
between the slice rows. The S6 database before the ECO passed ir at
these points.

T7: the top's grid and clock
----------------------------

T6's VDD drop of 8.5% at ``delaybuf_28_core_clk`` came from the grid, not
from the delay chain: the slices' 1 um power grid halo stopped the
channel's M5 straps short of the rail row under the north slices' south
pins, and 86 um of that row hung on M1 and M2 (72 PDN-0110 warnings). The
halo is now 0.5 um on the slices' south side, the M6 pair sits on the
middle line of the slices' M5 pins, and M7 is 0.544 um and M8 and M9 1.6
um wide at a 5.4 um pitch. An IR analysis of our own on a copy of T6 with
the grid rebuilt read 1.32% (VDD) and 1.53% (VSS), against 8.42% and 4.11%
for the previous grid. That is an estimate, not sign-off's, and T7 has not
been judged yet.

The top's tree now balances its flops to the slices' mean register
arrival, which the slice's abstract writes beside each view, instead of
the view's latest register. T7 was built against an abstract of S6 at
global route (254.0 ps), since the routed slice was not ready, and needed
4 delay buffers in front of its own tree where T6 needed 10::

    Clock: top flops at 546.8 ps, block registers at 552.9 ps, 4 delay buffers
    Clock: core_clk port registers 562, mean 551.1 ps, from -5.5 to +11.8 ps, 0 leaf nets early

The routed S6 slice's abstract gives 280.0 ps, so the top's flops stand
about 26 ps before the routed slices' mean. The tree stage inserted 3,962
hold buffers (T6: 1,783), because the slice's inputs ask for hold against
its latest registers, which stand up to 58 ps after its mean. Global
routing ended with 37 of overflow, all at the fill pin zone on the west
edge, and after repair on its parasitics::

    Timing: setup WNS -97.8 ps, TNS -234.4 ps, hold WNS 7.4 ps, TNS 0.0 ps

The setup misses are the fill inputs into ``u_ingress``, whose clock
arrives at 556 ps while the input budget counts from the reference
register at 651 ps, with six hold buffers on each input. T7's detailed
routing ended after fifteen passes with 689 violations (313 end-of-line
keep-out, 183 shorts), 688 of them in the 20 x 20 um square at x = 0 to 20
um, y = 120 to 140 um, where the fill pins enter and each input carries a
chain of hold buffers. T6 left 687 in the same place, so neither the new
grid nor the new clock target moved it. T7 has not been finished or
judged.

S6: sign-off before the fast-corner ECO
---------------------------------------

``signoff run --record`` on the database of the ECO and its Vt swap,
before the fast-corner ECO, gave::

    figures: ... die_area_um2=19268 cell_area_um2=3348.8 power_mw=65.784 setup_slack_ns=0.001329 hold_slack_ns=-0.004737
    SIGNOFF OPEN wbuf_slice (not signed off): 26 passed; open: slack, electrical

==================  ==================================  ==================================
Check               S4 (sign-off)                       S6 (sign-off)
==================  ==================================  ==================================
setup               -168.4 ps, 634 endpoints            +1.3 ps
hold                -30.3 ps at FF                      -4.7 ps at FF, 8 fill inputs
slew                698 pins at SS                      25 pins, SE of the clock gates
routing             489 violations                      0
drc, lvs            open, 16 shorts                     pass
clocks              port skew 62.0 ps                   pass
ir                  18.7% and 27.8% (bump feeds)        0.70% (M6 crossings)
mutants             96.7%, control 100%                 96.7%, control 100%
==================  ==================================  ==================================

The hold miss is on ``fill_data`` inputs into the fill entries, which the
flow's two-corner view reads at +5.0 ps. The 25 slew pins sit on the
``scan_mode`` net into the clock gates' SE pins, driven by one BUFx16f
over the slice (worst 0.431 ns against 0.32 ns).

S6: the fast-corner ECO
-----------------------

The input budgets count from the register nearest the clock's mean
arrival. Sign-off, on its own extraction, chose ``u_store.win_words[104]``
at 174 ps (FF), and the flow another register, so the flow read the fill
inputs' hold at +5.0 ps where sign-off read -4.7 ps, at either corner
alone or both. A hold margin of 15 ps over the whole slice asked for more
than 263 buffers (``RSZ-0060``). The new ``eco_fast.tcl`` stage instead
puts one BUFx2 at each fill input port whose flow hold slack is under 15
ps (11 of them), and runs ``repair_design`` once more at the fast corner
with a 30% slew margin (3 buffers on 44 nets). It rerouted the 147 nets of
the 14 changed cells and their neighbours in four passes (559, 15, 7, 0).
The final views on extracted parasitics then read::

    Timing: setup WNS 5.9 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps

S6: final sign-off
------------------

``signoff run --record`` on the final database gave 26 checks passing and
failed slack only on its open row, which no miss was left under. With the
row removed, ``--only slack,electrical`` gave::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 25 pins over; worst u_lookup.u_cache_gate.u_icg/SE 0.43 ns (at most 0.32)

Setup is +5.9 ps and hold +0.7 ps. The 25 pins are the clock gates' SE
pins on the ``scan_mode`` net, which one BUFx16f drives across the slice.
``repair_design`` in both ECO stages left that net, with the test ports
free and slew margins of 10% and 30%. A timing session on the final
database shows the net with 44 fF of wire from one BUFx16f at (32, 47) um
to eleven gates between x = 75 and 130 um, and about 15 data pins at 326
to 359 ps besides. With case analysis on ``scan_mode`` the SE pins carry no
slew at all, which is how the tree and routing stages missed them. A buffer
near the gates, placed by script, is the next step.

Not run or not checked
----------------------

- The committed ``eco.tcl`` with fifteen passes, and ``make`` from a clean
  checkout through the new stages. The S6 database came from the stage
  recipes, since an edit of ``flow/common/block_clock.tcl`` (used only by
  the top) invalidated the slice's tree stamp.
- The CRPR credit of the boundary paths, and the top's sign-off on T7.
