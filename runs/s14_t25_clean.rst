S14 and T25: one make signoff in a clean clone
==============================================

S14 and T25 are the slice and the top of one ``make signoff`` in a clean
clone of commit 0f53c25, with an empty ``build/``, at the flow's fixed
thread counts (six for the slice, eight for the top). The flow files are
those of 19957db; the commits between change only documents. The clone
did not move during the run (08:08 to 12:48 on this machine). It stood
outside this checkout, where no locked folder is found, so ``lock`` reads
N/A in both sign-off runs; ``signoff lock`` in this checkout reads LOCK
PASS.

=====================  ========  ========  ====================================
Step                   Started   Ended     Result
=====================  ========  ========  ====================================
slice-final            08:08:54  09:39:29  passed
slice-abstract         09:39:29  09:42:01  passed
signoff-slice          09:39:29  09:48:23  SIGNOFF PASS, 28 checks
top-final              09:42:01  12:19:21  passed
views                  12:19:21  12:26:13  passed
scan-sim               12:19:21  12:27:00  passed
four-state             12:26:13  12:26:54  passed
flat-timing            12:26:54  12:38:53  passed
check-abstract         12:27:00  12:34:16  passed
check-targets          12:34:16  12:34:28  passed
signoff-top            12:19:21  12:47:54  SIGNOFF PASS, 29 checks
reset-edge             08:08:54  08:09:23  passed
=====================  ========  ========  ====================================

``make signoff`` ended with ``failed steps: none``.

Results
-------

- S14: SIGNOFF PASS, 28 checks pass, N/A lock, frozen, antenna, rebuilt,
  levels, faults. Setup +2.9 ps at SS, hold +7.4 ps at FF, power 65.7 mW
  (estimate: the macros' powers are the specification's). S14 is not S13
  byte for byte: both read the same after the clock tree stage and part
  at global routing (setup +10.7 ps on S13, +10.9 ps on S14).
- T25: SIGNOFF PASS, 29 checks pass, N/A lock, frozen, antenna, rebuilt,
  faults. Setup +20.2 ps at SS, hold +5.5 ps at FF, cell area 4852.0 um2,
  power 290.7 mW (estimate), IR drop 1.76%, 28,801 timed endpoints. The
  final stage's own report read setup +18.2 ps and hold +5.5 ps.
- ``rtl`` passes on T25 (6 of 6 items, 959 s), so the ``tool:`` row of
  ``signoff/pending`` has nothing under it and is removed. T24's final
  database still fails the same check (``runs/t24_rtl_scan_inputs.rst``):
  the check's result depends on the order in which the placement stage
  stitches the scan chains.
- Flat timing on S14 and T25 passes in func and shift at SS and FF with
  every slice budget met; the step's worst setup is +5.1 ps (context
  ``u_slice1``) and its worst hold +25.9 ps (context ``u_slice2``) in its
  summary.

Layout pictures: ``runs/img/wbuf_final_t25.png`` and
``runs/img/wbuf_slice_final_s14.png``.

Not run: ``signoff run --release`` and ``signoff run --record`` on S14
and T25; ``runs/signoff.csv`` still holds S12h's and T22h's figures.
