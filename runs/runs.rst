Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the fakeram
macros, 25 ps setup uncertainty and scan flops, with ideal clocks, since no
clock tree is built yet. Placement runs have no routing, so overflow and
DRC columns read "not run". Cell area excludes macros.

========  ==========  ======================  ========  =========  ========  ========  =======  ==========  ============
Run       Level       Stage reached           WNS (ps)  TNS (ns)   Hold      Overflow  DRC      Cells       Cell area
========  ==========  ======================  ========  =========  ========  ========  =======  ==========  ============
S1        wbuf_slice  detailed placement      +27.2     0          +13.0     not run   not run  21,014      3,141 um2
T1        wbuf        detailed placement      -333      -24.9      +20       not run   not run  26,223      not recorded
S2        wbuf_slice  detailed placement      +24.0     0          +11.0     not run   not run  21,249      3,145 um2
T2        wbuf        detailed placement      -75.9     -2.97      +20.1     not run   not run  not kept    not recorded
T3        wbuf        detailed placement      +46.2     0          +20.0     not run   not run  30,130      3,558 um2
========  ==========  ======================  ========  =========  ========  ========  =======  ==========  ============

Records: ``s1_t1_first_placement.rst`` (S1 and T1), ``s2_t2_top_rtl_timing.rst``
(S2, T2 and T3).
