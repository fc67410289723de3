Flat timing against the slice's abstract (S4, T6)
==================================================

Flat timing now counts the top's port delays from the same register as the
top's sign-off, times the scan shift mode as well as the functional one,
and reports setup and hold through the ports of every slice context. Each
run also times the same top on the slice's Liberty views, as the top's
sign-off reads them, and writes the two side by side into ``abstract.rpt``.
All figures below come from the final databases of S4 and T6, with the
netlists written by ``scripts/timing_netlist.tcl`` and both levels' SPEF,
on four threads at about six minutes for each mode and corner.

The reference of the top's port delays
--------------------------------------

The last record read a flat hold miss of -77.7 ps at the slow corner,
against -38.2 ps on the abstract. The two figures were from different
corners. The top's sign-off reads -7.3 ps at SS and -38.2 ps at FF, and the
flat miss at SS came from the reference of the top's port delays.
``at_mean_arrival`` takes the mean of every register in the session. In
the top's sign-off the slices and SRAMs are macros and stay out of it, but
in a flat ``sta`` session the slices' 14,004 flops join the top's 4,562,
and the mean fell from 700.1 ps to 626.4 ps. The reference moved into a
slice, and every input delay of the top started 70 ps early::

    585.9 ^ u_slice2/u_store.win_words[77]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  585.9 v input external delay
    ...  688.4   data arrival time      (scan_in[1] to u_stage0.out_data[170])
                 -77.7   slack (VIOLATED)

The script now reads the top's SDC with the register nearest the mean of
the top's own flops, leaving out SRAMs, clock gates and the slices. It
chose ``u_registers.core_write`` at 700.1 ps, the register of the
sign-off, and the abstract session then gives exactly the sign-off's
figures (setup -72.1 ps and hold -7.3 ps at the slow corner).

======================================  ===============  ===============
Functional mode, ps                     before           after
======================================  ===============  ===============
Reference of ``core_clk``, slow         626.4 (all)      700.1 (top)
Hold, slow                              -77.7            -7.3
Hold, fast                              -38.2            -38.2
Setup, slow                             -166.6           -166.6
Worst request figure, slow (450)        529.7            606.6
Worst weight figure, slow (490)         427.2            350.3
Worst fill figure, slow (400)           661.3            661.3
======================================  ===============  ===============

Requests now miss their 450 ps in every context at the slow corner (476 to
607 ps), and in ``u_slice2`` and ``u_slice3`` at the fast corner. The
weights gain the same amount. The cause is the clock. The top's flops are
clocked 89 to 112 ps after the slices' flops at SS (34 to 81 ps at FF),
because the top's tree step balances the top's flops to the slice's
``max_clock_tree_path`` of the abstract, which is its latest flop and not
its mean (``flow/common/block_clock.tcl``). The top's port delays and the
slice's budgets each count from their own level's mean, so the offset
between the two means goes straight into the budgets. This is not changed
here.

The abstract against flat timing
--------------------------------

The table gives the largest difference at one port, abstract less flat,
over the four contexts. A positive figure means that the abstract is the
more optimistic.

==================  =================  =================  =================  =================
Class               setup, SS          hold, SS           setup, FF          hold, FF
==================  =================  =================  =================  =================
requests in         +38 to +161        +20 to +23         +17 to +31         +10 to +13
fill in             +55 to +197        -68 to -52         +27 to +49         -45 to -32
reset in            +22 to +94         +6 to +19          +21 to +32         -12 to +7
scan in             +34 to +206        -41 to +12         +22 to +60         -16 to +5
weights out         +5 to +6           +16 to +17         +1 to +2           +9 to +12
status out          +5 to +7           +12 to +86         +1 to +3           +7 to +18
scan out            +4                 +14                +1 to +2           +7 to +8
==================  =================  =================  =================  =================

Three causes account for most of it.

- Every input of the view has one setup and one hold figure, computed in
  the slice's session with an ideal edge at the pin, since the view's SDC
  has no driving cell. In the top the edges at the far slices' pins are
  slow. The worst fill path into ``u_slice1`` reaches ``fill_data[253]``
  with a 265.6 ps slew from an INVx1 at the end of 377 um, so the slice's
  input buffer and its net take 88.6 and 140.9 ps, where the view assumed
  a sharp edge. The abstract is optimistic by up to 197 ps at SS there, and
  the far contexts differ most. The same slow edges delay the data for
  hold, so the view is pessimistic on ``fill_valid`` and some scan inputs.
- Every output of the view has one clock-to-output table, from the late
  path, which the top then also uses for hold. Hold at the slice outputs
  reads 7 to 18 ps better on the abstract. At FF this hides three misses
  that flat timing shows: ``u_slice1`` weights (-9.8 ps flat, +0.1 ps on
  the abstract), ``u_slice2`` status (-5.8 against +0.3) and ``u_slice3``
  status (-12.0 against +0.6).
- The view's clock arrives as an ideal edge at ``core_clk``, while in the
  top it comes from the top's tree. That accounts for the 1 to 7 ps by
  which setup at the outputs reads better on the abstract.

The abstract's generation (``flow/wbuf_slice/abstract.tcl``) already
writes each corner in a session of its own and drops the clock port's
driving cell, so neither known fault applies, and it was not changed. It
drops the driving cell of the data inputs too. Keeping that would count the
buffer's delay into every input figure a second time, while the top's own
driver is already timed, and it would still leave the figures at a sharp
edge. Only flat timing sees what the top's drive does at the slice pins.
The largest status hold difference, 86.3 ps at ``fill_ready`` of
``u_slice0`` at SS, is not explained by these causes and was not traced.

Shift mode
----------

Flat, the shift mode has setup 768.2 ps and hold 27.6 ps at SS, and hold
-12.5 ps at FF, with ``u_slice3`` the worst context (-12.0 ps through its
status outputs). Two faults show in it. The slice's shift SDC gives every input 3,000 ps, the same
input delay that the top's shift SDC sets at its own pins, so requests
and scan inputs reach the slices 162 to 462 ps over that budget. Every
register behind a clock gate is untimed, because OpenSTA passes no edge
through an ASAP7 ICG whose test enable is held at 1, so the fill data and
the slices' scan outputs have no path and fail as untimed. The shift
figures therefore cover only ungated registers.

Not run
-------

The typical corner was not timed flat. The slice's views were not written
again and the slice flow was not rerun. The shift mode is compared against
views written from the functional SDC, the only ones there are.
