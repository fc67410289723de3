S3 and T4: clock trees and routing
==================================

These runs took both levels from placement through the clock tree to
routing. Most of them failed, and each failure changed the flow. Timing is
at the slow corner unless a line says otherwise, with propagated clocks and
placement parasitics (clock wires on M5) up to routing.

S3a to S3c: the slice's SRAM clocks
-----------------------------------

The first slice tree took the ten SRAM clock pins off the net, as the kit's
notes advise, and hung each on the nearest leaf net afterwards. Four macros
landed on one leaf buffer::

    24  137.4  151.7   58.3  337.7 ^ clkbuf_leaf_1_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
               704.3  311.4  649.1 ^ u_store.g_bank[3].u_low.u_macro/clk (fakeram_256x64)
    [INFO RSZ-0032] Inserted 4903 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The first attempt also put SRAMs on leaves behind clock gates, which would
have gated their clocks. ``leaf_clock_nets`` now takes only leaves with no
clock gate above them. A buffer of its own for each SRAM, fed from the net
above its leaf, gave 700 ps less slew but made the SRAMs 100 ps late (352 to
408 ps against flops at 250 to 320 ps), because their long wires loaded
the upper nets of the tree. Choosing the feeding net by trial brought each
SRAM within 20 ps of the flops' mean, but the same loading made some
ungated flops 379 ps late, and hold repair again stopped at 4,902 buffers.

Two causes showed in the arrivals of each leaf group. The tree builder
balanced the ungated flops against the gated branches with a chain of
delay buffers and overshot by about 130 ps (ungated flops at 321 ps mean,
gated groups at 259 to 303 ps), and the scan chains, stitched by place
before the tree, ran between groups far apart in arrival, so that shift
paths needed hold buffers. The flow now

- trims the delay chain in front of the ungated branch while the ungated
  flops stay later than the gated ones by more than half a buffer
  (``trim_delay_chain``), and
- reorders each scan chain leaf by leaf, leaves in falling order of
  arrival in 20 ps steps (``reorder_scan_chains``), so that a shift path
  runs from a later clock to an earlier one or within one leaf.

S3d: SRAMs on the tree builder's macro tree
-------------------------------------------

With the SRAMs left to the tree builder, the trim and the reordering, the
clock tree stage passed::

    Clock: core_clk ungated flops at 430.8 ps, gated at 389.8 ps, 11 delay buffers
    Clock: core_clk ungated flops at 403.5 ps, gated at 389.8 ps, 10 delay buffers
    Timing: setup WNS 14.0 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps
    Cells: 24207, SLVT 9.0%, utilization 57.4%

The flops sat at 338 to 434 ps and the SRAMs at 348 to 477 ps. Global
routing then did not converge. With the congestion passes cut short, it
reported::

    M2    315582   144907   45.92%   7 / 0 / 23951
    M4    312258   141155   45.20%   7 / 1 / 27513
    Total                            15 / 16 / 53345

The overflow map had its centre at x 20 to 80 um, y 20 to 60 um, around the
row-offset table (29.8 to 63.0 by 8.9 to 55.7 um). The table's 530 pins face
west, and it stood between the fill strip with the west macro pair and the
rest of the slice. The fill data, the west pair's read data and the table's
outputs had to pass it in the 6 um gaps above and below, on M2 and M4, the
only horizontal layers below M5.

S3e: tables in the south-east corner, placement density 0.45
------------------------------------------------------------

The tables moved to the south-east corner, facing west, with the block
table above the row-offset table. Global routing on the clock tree stage's
database then overflowed by 24,418, nearly all of it over the data macros
(capacity 0 on M2 and M4), where nets from the channel mouths took the
short way. The placed cells also formed one dense block under the macro
row at a target density of 0.6. At 0.45 and routability driven, the
overflow at placement was 19,776 before the congestion passes, and 2,798
after ten of them on the clock tree stage's database::

    M2    314135   179902   57.27%   8 / 0 / 1870
    M3    397284   206223   51.91%   1 / 9 / 154
    M4    311861   154681   49.60%   4 / 0 / 744
    Total                            13 / 14 / 2798

Global routing also dropped the tree's double-spacing rule one net at a
time, each after a full round of congestion passes, so the rule is now
taken off before routing. Repair on global route parasitics took 20
minutes, left hold at -170.7 ps on SRAM inputs, and the incremental reroute
that followed kept no routes (``EST-0005``). Timing repair therefore moved
to an ECO stage on the extracted routing.

T4: the top's tree and the slices' insertion delay
--------------------------------------------------

The slice's abstract gives its registers a clock tree path of 386 ps after
its pin. The tree builder balanced the top against that with 29 delay
buffers in series and clocked the slices 400 to 480 ps late::

    delaybuf_73_core_clk ... delaybuf_93_core_clk, 23.8 ps each
    core_clk_regs   n 1046  min 938.3  mean 942.9  max 952.5
    u_slice1/core_clk 399.8   u_slice2/core_clk 482.6

The top's flops at 940 ps broke the bound on ``core_rst_n`` into its
synchronizer by 504 ps, since the input delay counts from a register's
arrival. The slices now come off the net for the tree and get their own
BUFx12 repeaters from the clock port, every 60 um along an L that steps
around the slices, and a delay chain right after the port, in front of the
top's own tree, is lengthened one stage at a time until the top's flops
meet the mean of the slices' registers::

    Clock: top flops at 534.8 ps, block registers at 638.8 ps, 1 delay buffers
    Clock: top flops at 623.9 ps, block registers at 638.8 ps, 5 delay buffers

The clock tree stage then gave::

    Timing: setup WNS -175.1 ps, TNS -1103.0 ps, hold WNS 6.5 ps, TNS 0.0 ps
    Cells: 29472, SLVT 5.0%

The worst setup paths are the bound on ``core_rst_n`` (-144.8 ps, with the
reference register at 669.5 ps) and the slice reset copies into
``u_slice3``. The slices' own feeds are unequal: ``u_slice3``, 66 um from
the port, sees its clock at 86 ps, the others at about 240 to 330 ps, so
its registers are about 150 ps earlier than the top's. The next pass
should add delay stages to the short feeds until the four slices agree.
A first version of the feeds placed repeaters on top of the slices, where
there are no rows, and legalization failed (``DPL-0036``); repeaters now
step out over the nearest slice edge that leads into the core.

Detailed routing
----------------

Global routing of the top found no overflow. The slice's detailed router,
from global routing with 2,798 of overflow, reported after each pass::

    [INFO DRT-0199]   Number of violations = 30208.
    [INFO DRT-0199]   Number of violations = 11307.
    [INFO DRT-0199]   Number of violations = 8985.
    [INFO DRT-0199]   Number of violations = 3609.

After the fourth pass, fill stopped the run, and the routed slice was lost,
because the fill list had LVT fillers only and RVT cells sit on their own
implant::

    [ERROR DPL-0050] No fillers found for RVTN.

The database is now written before fill, and fill takes the fillers of all
three flavours. With the session's time running out, the runs that make the
GDS stop the slice's router after three passes and the top's after two
(``-droute_end_iter`` counts from zero), so both will carry violations.
The top's first pass left 13,366. Both runs were still going when these
records were written, so their final counts, the GDS and the sign-off of
the routed levels are not in this record.

What was not run
----------------

- The ECO stages (``flow/*/eco.tcl``) were written and are in the
  Makefile, but not yet run, since the routed databases have too many
  violations for a repair of the last few.
- ``signoff run`` on the routed levels, flat timing on extracted
  parasitics, and the scan shift and four-state simulations on the routed
  netlists were not run in this pass. The scan shift and four-state
  simulations passed on the placed and clock tree databases.
