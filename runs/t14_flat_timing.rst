T14: flat timing with the register stages
=========================================

We timed T14 flat across both levels, to see whether the request stages
and the east slices' fill stages bring every slice port within its budget.
T14 was stopped after detailed routing, so this is its routed database
before any ECO round. Its own paths still miss (-45.4 ps setup and -8.6 ps
hold extracted, ``t14_register_stages.rst``), and what matters here is the
slice ports.

The inputs were T14's ``droute.odb`` with a SPEF extracted from it by
``flow/common/extract.tcl`` (one corner, read at both, as the top's final
stage does), and S8's final database, SPEF and abstract. ``make
flat-timing`` ran on them, which writes both timing netlists, runs the
tight weight budget from ``tests/cases`` and then func and shift at the
slow and fast corners, each beside the same top on the slice's abstract.
It took about 13 minutes on four threads.

Results
-------

Every slice port is within its delay budget in both modes at both
corners. The run still fails in func at both corners and in shift at FF,
on the top's own setup and hold and on the hold of one slice port::

    func slow
      setup slack -45.4 ps, below 0 at the endpoints of wbuf (-45.4 ps)
    Worst context for the budgets: u_slice3, fill at fill_data[241] with 4.7 ps left

    func fast
      hold slack -10.9 ps, below 0 at the endpoints of u_slice0 (-8.2 ps), wbuf (-10.9 ps)
      u_slice0/fill_data[118] (fill): hold slack -8.2 ps through the port
    Worst context for the budgets: u_slice2, weights at wgt_data[17] with 88.7 ps left

    flat timing failed in: func/slow func/fast shift/fast

The tight weight budget failed as it must, with all four contexts over
100 ps (up to 326.5 ps in ``u_slice2``). The abstract sessions read -45.4
ps of setup at SS and -8.6 ps of hold at FF, the same figures as T14's
extraction in its own flow.

Margin of each class in mode func, budget less the measured figure in ps,
T11 final against T14 before its ECO rounds:

========  ======  ===============  ===============  ===============  ===============
Class     Corner  ``u_slice0``     ``u_slice1``     ``u_slice2``     ``u_slice3``
                  T11 / T14        T11 / T14        T11 / T14        T11 / T14
========  ======  ===============  ===============  ===============  ===============
requests  SS      -4.7 / 307.6     63.5 / 247.1     -37.6 / 133.0    -91.6 / 126.0
requests  FF      92.5 / 380.8     99.4 / 362.6     44.6 / 283.5     -24.0 / 280.5
weights   SS      162.9 / 171.3    177.1 / 210.9    51.5 / 63.5      69.3 / 87.9
weights   FF      145.5 / 151.3    179.5 / 204.0    81.3 / 88.7      114.8 / 128.0
fill      SS      51.7 / 106.1     -264.8 / 77.1    91.4 / 18.0      1.2 / 4.7
fill      FF      246.5 / 271.9    1.0 / 229.9      250.5 / 200.2    171.5 / 183.5
status    SS      196.6 / 183.8    -10.2 / 278.0    234.2 / 293.4    -4.4 / 140.8
status    FF      340.5 / 333.4    193.5 / 358.8    382.8 / 409.8    209.9 / 332.2
reset     SS      183.3 / 208.2    3.0 / 77.0       279.4 / 184.4    120.0 / 39.0
reset     FF      327.3 / 344.8    155.0 / 206.5    371.7 / 303.7    251.5 / 185.8
========  ======  ===============  ===============  ===============  ===============

==============================  ==============================  ==============================
Figure                          T11 final                       T14, detailed route
==============================  ==============================  ==============================
func SS setup                   -29.5 ps (``u_slice3``)         -45.4 ps (top's own)
func SS hold                    +17.9 ps                        +2.7 ps
func FF setup                   +172.7 ps                       +229.4 ps
func FF hold                    +5.3 ps                         -10.9 ps (top's own), -8.2 ps
                                                                (``u_slice0`` fill)
least budget margin, func SS    -264.8 ps (``u_slice1`` fill)   +4.7 ps (``u_slice3`` fill)
least budget margin, func FF    -24.0 ps (``u_slice3``          +88.7 ps (``u_slice2``
                                requests)                       weights)
shift SS setup and hold         +684.4 ps, +17.9 ps             +686.8 ps, +4.7 ps
shift FF setup and hold         +792.6 ps, +5.3 ps              +795.1 ps, -10.9 ps
least budget margin, shift      468.6 ps (``u_slice1``          413.6 ps (``u_slice1``
                                ``scan_mode``, SS)              ``scan_mode``, SS)
==============================  ==============================  ==============================

Requests and status
-------------------

The requests now start at the request stage beside the south pins. The
worst, ``u_slice3``, arrives 324.0 ps after that slice's register mean at
SS (T11: 541.6 ps from the pins), against the plan's estimate of about
372 ps. The east slices' ``fill_ready`` now ends at their fill stage, where
it selects the next state and the clock gates' enables. Its worst figure
is 459.2 ps in ``u_slice3``, against 604.4 ps in T11.

Fill data
---------

``u_slice1`` gained 341.9 ps at SS, since its beats now leave a stage
beside it instead of the ingress queue 377 um away. ``u_slice3`` gained
only 3.5 ps and is the worst context, 4.7 ps within its 400 ps. Its stage
register is clocked late, and it drives the slice pin through a weak
inverter::

    415.1 ^ stage_clock_fill_3_delay_1/Y (BUFx12_ASAP7_75t_L)
    498.8 ^ stage_clock_fill_3_0_1/Y (BUFx12_ASAP7_75t_L)          83.7
    675.2 ^ g_fill[3].g_stage.u_stage.out_data[241]$_DFF_P_/CLK
    801.6 v g_fill[3].g_stage.u_stage.out_data[241]$_DFF_P_/QN     126.4
    971.0 ^ _31160_/Y (INVx1_ASAP7_75t_R)                          169.4, 265.3 slew

The register sees the clock 77 ps after the slice's register mean (598.3
ps), behind its clock gate and an 83.7 ps repeater in the stage's tree. The
plan counted about 175 ps for this port, 54 ps of it for the clock. Whether
the ECO rounds' sizing mends the inverter was not measured.

``u_slice2`` (NW, no stage) lost 73.4 ps at SS. Its beats leave
``u_ingress.g_feed[2].head_data`` at 688.0 ps, 69 ps after the slice's
mean, and a BUFx2 drives 31.5 fF with a 209.7 ps slew on the way.

Hold
----

At FF ``u_slice0/fill_data[118]`` misses hold by 8.2 ps. The launching
ingress register is clocked at 377.5 ps and the slice's entry register
captures at 472.9 ps, with only an INVx1 on the top's side of the pin. On
the slice's abstract the same port reads +3.4 ps, so the top's sign-off
would not see it. T11's hold repair left +5.3 ps on this class. T14's
worst hold, -10.9 ps, is a scan path inside the top from
``g_fill[1].g_stage.u_stage.out_data[234]`` to the SI pin of
``u_ingress.slice_fill_valid[1]``.

Script change
-------------

``scripts/flat_timing.tcl`` needed no change to time the stages. Their
flops are top registers, so they count in the top's reference (5,722 flops
at SS, against 4,562 in T11), and each port's figure still counts from the
slice's own register mean, with the launching register's offset included.
The worst context of every class is named, and the tight weight budget
still fails. Three changes make the report readable on a top before its
ECO rounds:

- A setup or hold failure names each level whose endpoints miss, so the
  top's own misses stand apart from those inside a slice.
- A negative setup or hold slack through a slice port fails with its port
  and class. Before, the FF hold miss above was only the run's worst hold
  slack, which is the top's.
- The port-register table counts the top's pins at the other end beside
  the top registers. With the stages, ``req_ready`` ends at four stage
  registers while the weights leave at 266 pins, and the table showed only
  the registers.

Not run
-------

T14's ECO rounds, Vt swap and final stage were not run, so these figures
come before any repair. The typical corner was not timed. The timing
database was ``droute.odb``, which the routing stage writes before it
places the fillers. The slice's views were not written again.
