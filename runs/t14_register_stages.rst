T14: the register stages through detailed routing
=================================================

T14 is T12's design, the register stages on each request channel and at
the east slices' fill ports, on top of everything that the top's flow
gained since T12: the staging macros 2.16 um apart, the canonical netlist
of the top's synthesis and the last ECO stage. It was built on branch
``register-stages-3`` (the stages brought back on top of main at 0d561ba,
with the bench, coverage and mutants passing in the CI test) by ``make
top-droute`` at eight threads on S8's abstract. It stopped after detailed
routing, because each ECO round's detailed routing takes about 20 GB, and
the machine was running the release's top at the same time, whose
detailed routing needs as much again.

Results
-------

Placement spread the two east fill stages along their channels as in T12::

    Placement: 519 flops of the fill stage of u_slice1 spread from y 10.5 to 107.2 um
    Placement: 519 flops of the fill stage of u_slice3 spread from y 127.1 to 215.9 um

Global routing ended with no overflow on any layer, as T12's did, and the
repair at global route met both setup and hold in the flow's own view.
Detailed routing converged to 0 violations after eight passes (13,992
after the first) in 37 minutes, with 0 antenna violations. The extraction
of the routed database, timed as the first ECO round times it, reads
better than T11 at the same point:

==========================  ==========  ==========  ==========
Stage                       T11 setup   T14 setup   T14 hold
                            (ps)        (ps)        (ps)
==========================  ==========  ==========  ==========
clock tree                  -40.2       -27.2       +4.2
global route, repaired      -56.1       +8.1        +7.9
detailed route, extracted   -65.0       -45.4       -8.6
==========================  ==========  ==========  ==========

T14 has 32,040 cells after the clock tree (T11: 27,776), 4,839 um2 of
cell area, and 6.8% SLVT. The worst setup paths after detailed routing
run from ``u_stage0.bound_slice`` into the ingress feed registers
(``u_ingress.g_feed[2].head_data[147]``, -45.4 ps), the class that T11's
ECO rounds met. TNS is -0.492 ns (T11: -0.873 ns).

The figures after detailed routing come from a one-off timing session on
T14's ``route.odb`` with the flow's extraction script and the top's SDC,
outside the stamped stages. The database and the build stay in the cache
for the next run.

Not done
--------

The ECO rounds, the Vt swap, the last ECO stage, sign-off and flat timing
were not run on T14, so flat timing with the stages is still not measured.
The next run takes T14 from its routed database through ``make
top-final``, then ``signoff run`` and ``make flat-timing``.

Placement picture: ``img/wbuf_t14_place.png``.
