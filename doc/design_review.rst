Design review
=============

The plan was reviewed by reading before any RTL was written. Each finding
below was shown with a concrete failing case, and the plan was changed
before the units were built. The last column names the bench run or flow
run that covers the finding. Bench runs are the ``+test=`` entries of
``designs/wbuf.json``.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bit-plane blocks of 4 beats use all 64 slots with half the bytes
       free, so the credit still shows 8 KB and both staging buffers bind
       to one slice.
     - serious
     - Every block is charged at least 8 beats, in the credit count and in
       the DMA's rule.
     - bench ``slots``, Murphi message model
   * - R2
     - A 280 ps output delay at the slice pin leaves about 120 ps too
       little for the M7 crossing to the top pin in the NE context.
     - serious
     - The slice's weight output delay is 435 ps, derived from the NE
       context, and the output register drives the pin.
     - flat timing across both levels (not yet run)
   * - R3
     - A staged block drains at one beat per cycle into a slice that can
       take one beat every two cycles under back-to-back reads.
     - serious
     - A registered fill ready from each slice, obeyed by the direct path
       and the drain, with a write queue.
     - bench ``staging``
   * - R4
     - Table writes and fill beats in the read's banks cut reads to 800
       rows in 1,000 cycles, while a read-only figure still shows 1,000.
     - serious
     - Kept table outputs, free carried on a read, fill words into any free
       bank with an eight-cycle age guard, figure measured with fill and
       frees running.
     - bench ``workload`` (``fit_rows_per_kcycle``), bench ``bank``
   * - R5
     - One single-port staging buffer written and drained at once halves
       both rates.
     - moderate
     - Ingress writes come first and the drain uses the other cycles.
     - bench ``staging``
   * - R6
     - A ``fill_tlast`` that disagrees with the header's length overwrites
       the head block or parses payload as a header, and a core reset in
       mid-block does the same.
     - serious
     - Framing by ``fill_tlast``, at most the header's beats written, a
       short block closed as a bad slot, every header field checked.
     - bench ``framing``
   * - R7
     - A free of an empty slice moves head past tail and shows 18,400
       bytes of credit, and a read just after a free has two outcomes.
     - serious
     - A free with no complete head block only sets the error bit. A free
       marks the slot at acceptance and returns bytes at retire.
     - bench ``frees``
   * - R8
     - ASAP7's scan flops have no reset pin, so state flops would lose
       either scan or reset.
     - serious
     - Synchronous reset from synchronized resets on every scanned flop.
       Only synchronizer first stages are unscanned.
     - scan shift simulation and four-state simulation (not yet run),
       gate-level simulation in sign-off
   * - R9
     - The single-port directory starves register reads, and a short
       ``reg_rst_n`` lets an old acknowledge answer a new request.
     - serious
     - Valid bits in flops, one write per block, a bounded register turn,
       and a front end that waits for the old acknowledge to fall.
     - bench ``registers``
   * - R10
     - A 48-byte row at a 12-byte window ends at edge 11, and an all-zero
       row coded as single runs ends at edge 13.
     - serious
     - Maximal runs, a header check that rejects rows over 48 bytes, and
       latency recounted at the chosen window.
     - bench ``workload`` (``latency_cycles``), bench ``formats``
   * - R11
     - Repeaters in the channels and port buffers at the south edge have no
       rows or rails.
     - serious
     - Rows with rails in the channels and in a south strip.
     - flow through placement of ``wbuf``, ``scripts/check_floorplan.tcl``
   * - R12
     - The slice's west edge has 13 um free for 283 pins that need 27 um.
     - moderate
     - A 25 um pin and fill-logic strip along the slice's west edge, with
       the tables east of it.
     - flow through placement of ``wbuf_slice``,
       ``scripts/check_floorplan.tcl``

The west column first worked out near 47% utilization, so it was widened
to reach 52% with the same estimates.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lookup keeps the last slot's table outputs. A slot read while
       still filling and read again after its block completes, with no
       other slot between, reuses the old block's start and offsets and
       returns wrong rows without an error.
     - serious
     - The kept outputs are cleared at reset and whenever either table is
       written for that slot.
     - bench ``frees`` (reread after refill), Murphi pipeline model
   * - S2
     - The MAC array cannot see when a staged block has reached its slice,
       so a read issued too early returns zeros that look like weights.
     - serious
     - ``wgtN_blocks`` counts completed blocks at the south edge, and
       ``wgtN_error`` marks every error row.
     - bench ``workload`` (reads wait for the count), bench ``frees``
   * - S3
     - A core reset alone clears the read data that the register crossing
       holds, so the register side captures zeros or mixed bits.
     - serious
     - The crossing's address, write data and read data registers are not
       reset. A pending access completes after the core reset.
     - bench ``resets``
   * - S4
     - Reads that alternate between two slots read both tables every
       cycle, so a header write never finds a free cycle and fill stalls
       for every slice.
     - serious
     - Table writes get the eight-cycle age guard, and a waiting table
       write holds new lookups for one cycle.
     - bench ``bank``, Murphi pipeline model

The fixes for S2 add the ports ``wgtN_blocks`` and ``wgtN_error``. They change
the south edge by 9 outputs a channel, all registered in the slice.

Review of the slice floorplan and feed points
---------------------------------------------

The slice floorplan of run S6 (bank order 0, 2, 1, 3 and free pin channels)
and the feed points at the top's M6 crossings were reviewed by reading,
with only the specification and the change in hand.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The whole fill beat enters at the west pins, so the high half still
       crosses the middle of the slice on its way to banks 1 and 3, and the
       order saves nothing if the fill storage stays in the west strip.
     - minor
     - None in the RTL. The placer puts the fill entries of each half on
       its own side (S6 placement: low half mean x 40 um, all 384 west of
       the middle, high half mean x 133 um, all 384 east), so each half
       crosses at most once. Nets across the middle fell from 1,693 (S4)
       to 1,319, and SRAM write data across it from 149 to almost none.
     - run S6 placement, and global route of the channels alone (70
       congestion entries) against both changes (none)
   * - F2
     - In the new order every read takes one word from each half of the
       slice, where reads of banks 0 and 1 or 2 and 3 stayed in one half
       before.
     - minor
     - None. The align logic sits in the middle, so 512 read bits meet
       there in either order.
     - run S6 global route
   * - F3
     - The plan's feed rows were checked against a strap order with VSS
       above VDD, which gives the two offsets swapped.
     - minor
     - None. The floorplan database has the VDD straps' centres at 3.327 um
       and the VSS straps' at 2.943 um above the slice origin, as the plan
       states, and the table is generated from it.
     - ``scripts/strap_sources.tcl``
   * - F4
     - The slice height and the row channel are not each on the 2.16 um
       grid, only their sum is.
     - minor
     - Plan text corrected.
     - doc
   * - F5
     - M8 at 10.8 um does not divide the 116.64 um between slice rows, so
       not every strap layer keeps its offset.
     - minor
     - Plan text limited to M6, M7 and M9. M8 meets no slice pin.
     - doc
   * - F6
     - The slice's 0.66% was measured on the S4 database, before the new
       floorplan, and not per rail.
     - minor
     - The slice's sign-off on S6 gives the drop of each rail.
     - run S6 sign-off
   * - F7
     - M6 power takes a quarter more of the layer at 4.32 um, three strap
       pairs in the 11.88 um row channel where there were two, with no top
       routing run to show that the top's M6 signals still fit.
     - minor
     - Top global route on the new grid.
     - run T7 global route

Register stages after the RTL freeze
------------------------------------

The request stages and the east slices' fill stages change the top's
structure and its latency after the RTL freeze. The change and its reason
stand below as G1. The stages were held back from the design twice, after
T10, whose top did not route (``runs/t10_register_stages.rst``), and after
T12, whose top routed globally but went no further
(``runs/t12_register_stages.rst``). They are now in the design again. A
reader who had no part in the change reviewed it with only the
specification, the plan, the port specification and the changed RTL in
hand, and simulated the stage on its own. G2 to G7 are the faults that the
review showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Flat timing on S7 and T8 at SS: the fill data into ``u_slice1``
       (SE), driven from the ingress queues in the west column 377 um away,
       is 271.9 ps over its 400 ps budget, and the requests, which reach the
       slices from the south pins through buffers only, are 45.1 to 132.6
       ps over their 450 ps budget in three contexts (worst ``u_slice3``,
       NE).
     - serious
     - A two-entry register stage with a registered ready on each request
       channel at the south pins, and on the fill ports of ``u_slice1`` and
       ``u_slice3`` beside the slice. The slice and its budgets stay as
       signed off. Latency grows by one cycle (9 cycles for a fitting row,
       11 for the longest), and reads and frees see their slot at the slice
       edge.
     - flat timing across both levels, not yet run on the stages. Bench
       runs, whose latency and visibility checks still follow the earlier
       specification
   * - G2
     - A core reset in mid-traffic: the stage's ready was a flop reset by
       the stage's own reset copy, one edge after the synchronized reset,
       so a request offered at the edge at which the copy took effect was
       accepted and dropped by the stage in reset (102 of 200 random resets
       in the stage's own simulation).
     - major
     - The ready flop takes the synchronized reset, one edge ahead of the
       entries. The reset section of ``interface.rst`` says when ready
       falls and that a request accepted at that edge is lost.
     - bench run ``resets``
   * - G3
     - In a steady stream the spare entry loaded on every transfer (999
       clock edges in 1,000 cycles) with data that was never used, 259
       flops in each fill stage.
     - minor
     - The spare loads only when the head stays.
     - bench runs ``workload`` and ``staging``
   * - G4
     - The request budget left out the driver of the 124 um crossing,
       which the port buffer had been in T8.
     - minor
     - Derivation restated with the 47 ps driver, about 372 ps against 450
       ps.
     - flat timing on the stages
   * - G5
     - A longest row that meets both fill holds leaves after 13 cycles,
       over the specification's 12.
     - minor
     - None. Both holds come from fill traffic in the same slice, which is
       contention, and the specification's 12 cycles hold without it. The
       Latency section of the plan says so.
     - bench run ``workload`` (latency without contention)
   * - G6
     - The plan gave the fill stage 518 flops and counted only their area
       against the channel.
     - minor
     - 522 flops and 261 multiplexers, about 224 um2, a fifth of the
       channel.
     - placement of the stages
   * - G7
     - The old request derivation's parts summed to 445 ps, not 446.
     - minor
     - Corrected.
     - doc

Constraints after the release run
---------------------------------

The first top of the release run, T13, ended its last ECO stage with the
scan ports as its only misses. The functional SDC then changed as H1
shows. Like every exception it carries its reason in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - T13 after its last ECO stage: -18.2 ps from ``scan_in[8]`` into
       ``u_slice1`` in mode func, through a slew chain across the die.
       The chains carry data in shift only, but SDFH's setup check on SI
       has no condition on SE, so the paths were timed against the
       functional budgets.
     - minor
     - The setup of the scan ports is a false path in the top's
       functional SDC, and their hold checks stay. Flat timing treats the
       slices' scan ports the same way in func.
     - bench assertion on ``scan_en`` at every edge; mode shift in
       sign-off and flat timing; run T15

Fill port reset after release 1.1
---------------------------------

A core reset applied in each cycle of a running stream, with a monitor at
the ingress, showed that the fill port broke the rule that no port accepts
a transfer while the logic behind it is in reset. The reading of the
interface against release 1.1 that went with it found no other functional
fault, and the documents were corrected where they were false or silent
(J3).

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - ``fill_tready``'s flop and the stream register behind it took the
       synchronized core reset at the same edge, so a beat offered at the
       third edge after ``core_rst_n`` fell was accepted by a register
       that was reset at that edge.
     - major
     - The stream register resets from a copy one edge later, and the
       ready flop is held low while either reset is asserted, as in the
       request stages. ``fill_tready`` rises one edge later after release,
       at the fourth edge, with every ``reqN_ready``.
     - ``make reset-edge`` (fails on release 1.1 and on
       ``tests/cases/fill_reset_same_edge.patch``); bench runs ``resets``,
       which check both readies' edges and reset at each beat of a block
   * - J2
     - In test mode the pins reset the ready flops and the stages behind
       them at the same edge, so a transfer offered at that edge is
       accepted and dropped (``make reset-edge`` with ``scan_mode`` high, 63
       of 63 resets).
     - minor
     - None in the design. Test mode carries no functional traffic, and
       the Test mode section of ``interface.rst`` says that no transfer may
       be offered across a core reset there.
     - bench run ``test_mode`` (readies' edges in test mode)
   * - J3
     - ``DROP_COUNT`` was typed read-clear, and the reset crossings'
       reasons in ``signoff/wbuf.toml`` called assertion immediate. Ten
       rules (held headers, fill rate under reads, bad slots in
       ``wgtN_blocks``, reset edges, error row latency, unlisted register
       bits, invalid directory entries, ``STATUS.framing``, the slice's
       reset length and ``error`` pulse) were not stated.
     - minor
     - Documents and reasons corrected. The design was right in each case.
     - doc
