Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the fakeram
macros, 25 ps setup uncertainty and scan flops. Up to T3 the clocks are
ideal; from S3 on they are propagated through the built tree, with
placement parasitics (clock wires on M5) at the clock tree stage and global
route parasitics at the routing stage. Hold is the worse of the slow and
fast corners. Overflow is global routing's, DRC the detailed router's count
after its last pass. Cell area excludes macros.

=====  ==========  ========================  ========  ========  ==========  ========  ===================  ========  ============
Run    Level       Stage reached             WNS (ps)  TNS (ns)  Hold        Overflow  DRC                  Cells     Cell area
=====  ==========  ========================  ========  ========  ==========  ========  ===================  ========  ============
S1     wbuf_slice  detailed placement        +27.2     0         +13.0       not run   not run              21,014    3,141 um2
T1     wbuf        detailed placement        -333      -24.9     +20         not run   not run              26,223    not recorded
S2     wbuf_slice  detailed placement        +24.0     0         +11.0       not run   not run              21,249    3,145 um2
T2     wbuf        detailed placement        -75.9     -2.97     +20.1       not run   not run              not kept  not recorded
T3     wbuf        detailed placement        +46.2     0         +20.0       not run   not run              30,130    3,558 um2
S3a-c  wbuf_slice  clock tree, failed        not kept  not kept  -44 to -68  not run   not run              not kept  not recorded
S3d    wbuf_slice  clock tree                +14.0     0         +5.4        53,345    not run              24,207    3,436 um2
S3e    wbuf_slice  clock tree                +13.8     0         -59.8       not run   not run              23,250    not recorded
S3e    wbuf_slice  global route              -281.9    -22.9     -264.9      2,798     not run              23,250    not recorded
S3e    wbuf_slice  detailed route, 3 passes  not run   not run   not run     2,798     not finished         23,250    not recorded
T4a    wbuf        clock tree, failed        -499      -97.9     -122        not run   not run              not kept  not recorded
T4     wbuf        clock tree                -175.1    -1.10     +6.5        not run   not run              29,472    4,184 um2
T4     wbuf        global route              -176.0    -1.63     -29.1       0         not run              29,472    4,184 um2
T4     wbuf        detailed route, 2 passes  not run   not run   not run     0         13,366 after pass 1  29,472    4,184 um2
S4a    wbuf_slice  global route              -251.1    -19.8     -137.2      2,853     not run              24,977    not recorded
S4b    wbuf_slice  global route              -449.0    -19.9     -89.1       3,206     not run              23,086    not recorded
S4     wbuf_slice  clock tree                -4.3      -0.004    +5.5        not run   not run              23,334    not recorded
S4     wbuf_slice  global route              -148.3    -5.95     -40.5       1,888     not run              23,334    not recorded
S4     wbuf_slice  detailed route 15 passes  not run   not run   not run     1,888     503 after pass 14    23,334    not recorded
T5     wbuf        clock tree                -10.6     -0.011    -30.1       not run   not run              29,339    not recorded
T5     wbuf        global route              -59.2     -0.347    -42.6       0         not run              29,339    not recorded
T5     wbuf        detailed route 10 passes  -51.1     -0.517    -53.5       0         174                  29,339    not recorded
S4     wbuf_slice  sign-off, extracted       -168.4    -18.4     -17.2       1,888     489                  23,334    3,295 um2
T5     wbuf        sign-off, extracted       -64.1     -0.259    -95.7       0         311                  29,339    4,064 um2
S5a    wbuf_slice  ECO, failed (DRT-1231)    +0.004    not kept  not kept    1,888     4,964 after pass 1   not kept  not recorded
S5b    wbuf_slice  ECO, stopped              not kept  not kept  not kept    1,888     5,532 after pass 2   not kept  not recorded
T6     wbuf        clock tree                -58.2     -0.387    +8.9        not run   not run              29,509    not recorded
T6     wbuf        global route              -73.5     -0.888    -24.8       0         not run              29,509    not recorded
T6     wbuf        detailed route 10 passes  -80.5     -2.22     -38.2       0         687                  29,509    not recorded
T6     wbuf        ECO, stopped              not run   not run   not run     0         not finished         not kept  not recorded
S4     wbuf_slice  sign-off, VSS at bumps    -168.4    -18.4     -30.3       1,888     489                  23,334    3,295 um2
T6     wbuf        sign-off, extracted       -72.1     -1.69     -38.2       0         688                  29,509    4,031 um2
S6a    wbuf_slice  global route, no tree     -32.8     not kept  not kept    70        not run              not kept  not recorded
S6b    wbuf_slice  global route, no tree     -16.0     not kept  not kept    0         not run              not kept  not recorded
S6c    wbuf_slice  global route, no tree     -56.4     not kept  not kept    37        not run              not kept  not recorded
S6     wbuf_slice  clock tree                +9.0      0         +6.5        not run   not run              23,459    not recorded
S6     wbuf_slice  global route, repaired    +5.6      0         +8.0        0         not run              not kept  not recorded
S6     wbuf_slice  detailed route 8 passes   -17.5     -0.104    +0.8        0         0                    not kept  not recorded
S6     wbuf_slice  ECO and Vt swap           +1.3      0         +5.0        0         0                    not kept  not recorded
S6     wbuf_slice  sign-off, before ECO 2    +1.3      0         -4.7        0         0                    not kept  3,349 um2
S6     wbuf_slice  sign-off, final           +5.9      0         +0.7        0         0                    not kept  3,350 um2
T7     wbuf        clock tree                -34.1     -0.090    -0.6        not run   not run              29,524    not recorded
T7     wbuf        global route, repaired    -97.8     -0.234    +7.4        37        not run              not kept  not recorded
T7     wbuf        detailed route 15 passes  not run   not run   not run     37        689                  not kept  not recorded
S7     wbuf_slice  slew ECO, final views     +5.4      0         +5.4        0         0                    not kept  not recorded
S7     wbuf_slice  sign-off, final           +5.4      0         +0.6        0         0                    not kept  3,353 um2
T8a    wbuf        clock tree                -17.0     -0.017    +8.3        not run   not run              not kept  not recorded
T8a    wbuf        global route, repaired    -17.5     -0.032    +8.2        0         12,950 after pass 1  not kept  not recorded
T8     wbuf        clock tree                -7.0      -0.007    +9.2        not run   not run              27,519    4,085 um2
T8     wbuf        global route, repaired    -28.0     -0.043    +10.0       0         not run              not kept  not recorded
T8     wbuf        detailed route 10 passes  -43.1     -0.495    -3.7        0         1                    not kept  not recorded
T8     wbuf        sign-off, detailed route  -48.6     -0.554    -3.7        0         1                    not kept  3,973 um2
T8     wbuf        ECO, failed (DRT-1231)    +5.8      not kept  +8.0        0         694 after pass 2     not kept  not recorded
S8     wbuf_slice  clock tree                +9.0      0         +6.5        not run   not run              23,459    not recorded
S8     wbuf_slice  global route, repaired    +10.7     0         +4.5        1 entry   not run              not kept  not recorded
S8     wbuf_slice  detailed route 10 passes  -18.0     -0.217    +4.6        1 entry   0                    not kept  not recorded
S8     wbuf_slice  ECO stages, final views   +4.7      0         +7.3        1 entry   0                    not kept  not recorded
S8     wbuf_slice  sign-off, final           +4.7      0         -1.9        1 entry   0                    not kept  3,354 um2
T10    wbuf        clock tree                -92.7     -0.484    -6.4        not run   not run              not kept  not recorded
T10    wbuf        global route, stopped     -1,402    -268      -439.6      9,952     not run              not kept  not recorded
T9     wbuf        clock tree                -28.9     -0.044    +7.4        not run   not run              27,397    4,073 um2
T9     wbuf        global route, repaired    -59.8     -0.104    +10.0       0         not run              not kept  not recorded
T9     wbuf        detailed route 10 passes  -65.2     -0.297    -4.5        0         1                    not kept  not recorded
T9     wbuf        ECO round 1, sign-off     -30.5     -0.089    -1.7        0         1                    not kept  4,000 um2
T9     wbuf        ECO round 2, final views  -28.5     -0.034    +6.8        0         1                    not kept  not recorded
T9     wbuf        Vt swap, sign-off         +5.1      0         +6.8        0         1                    not kept  4,014 um2
S8     wbuf_slice  sign-off, enable fix      +4.6      0         +0.05       1 entry   0                    not kept  3,354 um2
T12a   wbuf        clock tree                -33.6     -0.055    +8.6        not run   not run              32,018    4,887 um2
T12a   wbuf        global route, stopped     -1,609    -73.7     -330.3      19,730    not run              not kept  not recorded
T12    wbuf        clock tree                -32.8     -0.053    +6.8        not run   not run              32,136    4,903 um2
T12    wbuf        global route, repaired    -39.5     -0.096    +3.4        0         not run              not kept  not recorded
T11    wbuf        clock tree                -40.2     -0.066    +7.7        not run   not run              27,776    4,098 um2
T11    wbuf        global route, repaired    -56.1     -0.230    +10.0       0         not run              not kept  not recorded
T11    wbuf        detailed route 10 passes  -65.0     -0.873    -1.8        0         0                    not kept  not recorded
T11    wbuf        ECO round 1, extraction   -42.6     -0.303    -3.5        0         0                    not kept  not recorded
T11    wbuf        Vt swap, sign-off         -10.0     -0.021    +7.2        0         0                    not kept  4,044 um2
T11    wbuf        ECO fix 1, stopped run    +1.4      0         +7.3        0         0                    not kept  not recorded
T11    wbuf        ECO fix 2, sign-off       -4.7      -0.007    not kept    0         0                    not kept  not recorded
T11    wbuf        ECO fix 3, sign-off       +1.3      0         +5.6        0         0                    not kept  4,048 um2
T14    wbuf        clock tree                -27.2     -0.046    +4.2        not run   not run              32,040    4,839 um2
T14    wbuf        global route, repaired    +8.1      0         +7.9        0         not run              not kept  not recorded
T14    wbuf        detailed route 8 passes   -45.4     -0.492    -8.6        0         0                    not kept  not recorded
T13    wbuf        clock tree                -33.7     -0.046    +8.7        not run   not run              27,439    4,066 um2
T13    wbuf        global route, repaired    -67.8     -0.791    +9.1        0         not run              not kept  not recorded
T13    wbuf        detailed route 7 passes   -60.3     -0.406    -20.6       0         0                    not kept  not recorded
T13    wbuf        ECO round 1, extraction   -100.9    -0.306    -3.8        0         0                    not kept  not recorded
T13    wbuf        Vt swap, stopped          -18.2     -0.030    +19.1       0         0                    not kept  not recorded
T15    wbuf        clock tree                -5.4      -0.005    +9.2        not run   not run              27,306    4,050 um2
T15    wbuf        global route, repaired    -25.5     -0.026    +0.4        0         not run              not kept  not recorded
T15    wbuf        detailed route 7 passes   -49.8     -0.174    -5.6        0         0                    not kept  not recorded
T15    wbuf        ECO round 1, failed       not run   not run   not run     0         DRT-1231, 3 tries    not kept  not recorded
S9     wbuf_slice  ECO stages, after slew    -30.1     -0.074    +5.9        1 entry   0                    not kept  not recorded
S9     wbuf_slice  setup ECO, final views    +6.7      0         +5.9        1 entry   0                    not kept  not recorded
S9     wbuf_slice  sign-off, record groups   +6.7      0         +0.8        1 entry   0                    not kept  3,355 um2
T16    wbuf        clock tree                +8.8      0         +8.8        not run   not run              31,936    4,826 um2
T16    wbuf        global route, repaired    -25.0     -0.025    +4.4        0         not run              not kept  not recorded
T16    wbuf        detailed route            -27.9     -0.298    -6.3        0         0                    not kept  not recorded
T16    wbuf        ECO round 1, extraction   -43.2     -0.066    -87.7       0         0                    not kept  not recorded
T16    wbuf        ECO round 2, failed       not run   not run   not run     0         RSZ-0074             not kept  not recorded
T17    wbuf        clock tree                -1.8      -0.003    +8.2        not run   not run              31,799    not recorded
T17    wbuf        global route, repaired    +3.9      0         +5.8        0         not run              not kept  not recorded
T17    wbuf        detailed route            -62.1     -0.697    -9.3        0         0                    not kept  not recorded
T17    wbuf        ECO round 1, extraction   -11.4     -0.011    -43.4       0         0                    not kept  not recorded
T17    wbuf        ECO round 2, failed       not run   not run   not run     0         name in use          not kept  not recorded
S10    wbuf_slice  sign-off (S9 byte-equal)  +6.7      0         +0.8        1 entry   0                    not kept  3,355 um2
T18    wbuf        clock tree                -1.8      -0.003    +8.2        not run   not run              31,799    not recorded
T18    wbuf        global route, repaired    -7.7      -0.008    +6.6        0         not run              not kept  not recorded
T18    wbuf        detailed route            -17.7     -0.076    +2.3        0         0                    not kept  not recorded
T18    wbuf        ECO round 1, extraction   -41.3     -0.670    -36.8       0         0                    not kept  not recorded
T18    wbuf        last fixes                +21.5     0         -3.2 (FF)   0         0                    not kept  not recorded
T18    wbuf        sign-off                  +27.2     0         -3.2 (FF)   0         0                    not kept  4,771 um2
T18h   wbuf        hold and slew stage       +21.4     0         +5.4        0         0                    not kept  not recorded
T18h   wbuf        sign-off                  +27.5     0         +3.4 (FF)   0         0                    not kept  4,772 um2
S11    wbuf_slice  global route, repaired    +10.7     0         +4.5        1 entry   not run              not kept  not recorded
S11    wbuf_slice  setup ECO, final views    +4.6      0         +7.3        1 entry   0                    not kept  not recorded
S11    wbuf_slice  sign-off                  +4.6      0         +0.05       1 entry   0                    not kept  3,354 um2
T19    wbuf        clock tree                -21.7     -0.065    +8.2        not run   not run              31,777    not recorded
T19    wbuf        global route, repaired    +8.3      0         +2.3        0         not run              not kept  not recorded
T19    wbuf        ECO round 1, extraction   -62.0     -0.595    -10.7       0         0                    not kept  not recorded
T19    wbuf        ECO round 2, extraction   -12.4     -0.023    -16.4       0         0                    not kept  not recorded
T19    wbuf        Vt swap                   +12.4     0         +13.8       0         0                    not kept  not recorded
T19    wbuf        hold and slew stage       +17.3     0         +5.7        0         0                    not kept  not recorded
T19    wbuf        sign-off, --release       +17.3     0         +5.7 (FF)   0         0                    32,750    4,769 um2
S12    wbuf_slice  global route, repaired    +10.9     0         +8.0        2 gcells  not run              not kept  not recorded
S12    wbuf_slice  setup ECO, final views    +2.9      0         +7.0        2 gcells  0                    not kept  not recorded
S12    wbuf_slice  sign-off                  +2.9      0         -3.5 (FF)   2 gcells  0                    not kept  3,342 um2
S12h   wbuf_slice  fill input hold stage     +2.9      0         +7.4        2 gcells  0                    not kept  not recorded
S12h   wbuf_slice  sign-off                  +2.9      0         +7.4 (FF)   2 gcells  0                    not kept  3,346 um2
T20    wbuf        clock tree                +26.4     0         +7.6        not run   not run              32,036    4,903 um2
T20    wbuf        global route, repaired    +4.1      0         -12.7       0         not run              not kept  not recorded
T20    wbuf        ECO round 1, extraction   -53.4     -1.746    -10.8       0         0                    not kept  not recorded
T20    wbuf        ECO round 2, extraction   -36.1     -0.341    -34.1       0         0                    not kept  not recorded
T20    wbuf        Vt swap                   +0.2      0         +8.1        0         0                    not kept  not recorded
T20    wbuf        hold and slew stage       +31.6     0         +4.1        0         0                    not kept  not recorded
T20    wbuf        sign-off                  +29.6     0         +4.1 (FF)   0         0                    not kept  4,956 um2
T20s   wbuf        hold and slew stage       +31.5     0         +4.2        0         0                    not kept  not recorded
T20s   wbuf        sign-off                  +29.5     0         +4.2 (FF)   0         0                    33,902    4,957 um2
T21a   wbuf        clock tree                -36.7     -0.040    +1.5        not run   not run              not kept  not recorded
T21a   wbuf        global route, repaired    -70.4     -0.315    -0.6        0         not run              not kept  not recorded
T21a   wbuf        ECO 1, extraction         -99.8     -0.588    -26.4       0         0                    not kept  not recorded
T21b   wbuf        clock tree                -42.7     -0.059    +9.2        not run   not run              32,318    4,936 um2
T21b   wbuf        global route, repaired    -236.5    -3.50     -41.9       0         not run              not kept  not recorded
T21b   wbuf        ECO 1, extraction         -244.4    -4.49     -24.0       0         0                    not kept  not recorded
T21c   wbuf        ECO 2, extraction         -128.2    -2.88     -88.1       0         0                    not kept  not recorded
T21c   wbuf        ECO 2, detailed route     not run   not run   not run     0         5,247, stopped       not kept  not recorded
T21d   wbuf        clock tree                +24.2     0         +9.0        not run   not run              not kept  not recorded
T21e   wbuf        clock tree                -67.1     -0.071    +8.7        not run   not run              not kept  not recorded
T21e   wbuf        global route, repaired    -9.0      -0.019    +10.0       0         not run              not kept  not recorded
T22    wbuf        clock tree                +12.3     0         +9.2        not run   not run              31,934    not recorded
T22    wbuf        global route, repaired    +5.2      0         +10.0       0         not run              not kept  not recorded
T22    wbuf        detailed route            not run   not run   not run     0         0                    not kept  not recorded
T22    wbuf        ECO round 1, extraction   -35.8     -0.070    -12.3       0         0                    not kept  not recorded
T22    wbuf        ECO round 2, extraction   -1.0      -0.001    -2.0        0         0                    not kept  not recorded
T22    wbuf        Vt swap                   +20.1     0         +21.8       0         0                    not kept  not recorded
T22    wbuf        hold and slew stage       +20.1     0         +7.2        0         0                    not kept  not recorded
T22    wbuf        sign-off                  +20.1     0         -18.9 (FF)  0         0                    not kept  4,822 um2
S13    wbuf_slice  sign-off                  +4.4      0         +6.4 (FF)   not read  0                    not kept  3,357 um2
T23    wbuf        clock tree                +13.9     0         +9.0        not run   not run              31,946    not recorded
T23    wbuf        global route, repaired    +3.1      0         +10.0       0         not run              not kept  not recorded
T23    wbuf        ECO round 1, extraction   -20.0     -0.027    -1.2        0         0                    not kept  not recorded
T23    wbuf        ECO round 2, extraction   -12.6     -0.013    +0.6        0         0                    not kept  not recorded
T23    wbuf        hold and slew stage       +32.9     0         +7.4        0         0                    not kept  not recorded
T23    wbuf        sign-off, rtl fails       +32.9     0         +7.4 (FF)   0         0                    not kept  4,827 um2
T24    wbuf        hold and slew stage       +32.9     0         +7.4        0         0                    not kept  not recorded
T24    wbuf        sign-off, rtl open        +32.9     0         +7.4 (FF)   0         0                    not kept  4,827 um2
=====  ==========  ========================  ========  ========  ==========  ========  ===================  ========  ============

Records: ``s1_t1_first_placement.rst`` (S1 and T1), ``s2_t2_top_rtl_timing.rst``
(S2, T2 and T3), ``s3_t4_clock_trees_and_routing.rst`` (S3 and T4),
``s4_t5_clocks_and_congestion.rst`` (S4 and T5), ``s5_t6_mesh_and_eco.rst``
(S5 and T6), ``views_top_abstract.rst`` (the top's abstract written from T6
and checked against it), ``s6_t7_routable_slice.rst`` (S6 and T7), ``s7_t8_slew_and_fill_hold.rst``
(S7 and T8), ``s8_t9_rebuild.rst`` (S8 and T9, both levels rebuilt by
``make`` on a new machine), ``t10_register_stages.rst`` (T10, the top with
register stages, stopped at global routing), ``t12_register_stages.rst``
(T12a and T12, the register stages again, routed globally in T12),
``t11_staging_gap.rst`` (T11, the staging macros apart, the last ECO stage
and the clean checkout), ``t14_register_stages.rst`` (T14, the register
stages through detailed routing), ``t14_flat_timing.rst`` (flat timing of
T14 before its ECO rounds, with S8), ``t13_t15_release.rst`` (T13 and T15,
the release run's tops from a clean checkout), ``s9_t16_release.rst`` (S9
and T16, the release run with the register stages), ``s10_t17_t18.rst`` (the far
flops, the routed port balance and the ECO guards, T17 in a scratch build
and S10 and T18 in a clean clone), ``s11_t19_release.rst`` (S11 and T19,
one ``make signoff`` at one commit), ``s12_t20_fill_reset.rst`` (S12,
S12h, T20, T20s and T21, the fill port reset mend, the slice's fill input
hold stage, the top's load split and its stage clock hubs), ``t22_clock_hops.rst`` (T22 and T22h,
the long clock hops and hold at one corner), ``s13_t23_clean_budgets.rst`` (S13 and T23, one
``make signoff`` with the port budgets read as sign-off reads them), ``s13_t24_slice_budgets.rst`` (S13 and
T24, the slices' input budgets in the top's setup pass), ``t24_rtl_scan_inputs.rst`` (the ``rtl`` check on T24 with scan inputs cut), ``s14_t25_clean.rst`` (S14 and T25, one ``make signoff`` in a clean clone at 19957db's flow files), ``abstract_derates.rst`` (the
derates carried into both levels' Liberty views, checked on T11 and S8). S6a to
S6c count congestion entries of the report, not overflow. T21b's ECO 1 row is its extraction before the first round, which T21c
shares, and T21c's ECO 2 rows are its second round. T5's and T6's figures after detailed routing are
on extracted parasitics before their ECOs, and S5a's setup is the ECO's own
figure after its repair, before routing.
