Views: the top's abstract against the full top
==============================================

The chip places two instances of ``wbuf``, so it needs the top's own
abstract, a LEF and a Liberty view at each corner, beside the slice's. We
wrote them with ``flow/wbuf/abstract.tcl`` (the recipe of ``make
top-abstract``) from the final databases of run T6 (top) and run S4 (slice
abstract), and compared them with the full top using
``scripts/check_abstract.tcl`` at the slow, typical and fast corners. The
hand-off folder was then assembled by the recipe of ``make views`` from the
same databases.

How the check works
-------------------

The first session reads the routed top with its extracted SPEF and the
slice's abstract of the same corner, as the top's sign-off times it. The
second reads only the top's Liberty view inside a context netlist whose
ports have the same names. Both read the SDC that the view was written
from (``wbuf.sdc`` without ``set_driving_cell``), with port delays counted
from the clock edge in both, and the check takes the worst setup and hold
slack of the paths from or to every port. It fails when any port differs by
more than 5 ps, or is timed on one side only.

Results
-------

Each session of the full top took about four minutes on one thread, and
the abstract's session two seconds. The summary lines at the slow corner::

    Slacks compared: 3026 at 1564 ports, tolerance 5.0 ps
    setup input    349 ports, difference from +7.3 to +52.2 ps
    setup output  1165 ports, difference from +0.4 to +1.7 ps
    hold  input    347 ports, difference from +8.8 to +51.8 ps
    hold  output  1165 ports, difference from +3.7 to +22.1 ps
    Largest difference: +52.2 ps, fill_tdata[191] setup

A positive difference means that the abstract shows more slack than the
full top. Ports that no path reaches (the scan and reset ports held by case
analysis, the unread register port bits and the constant low credit bits)
are untimed on both sides.

=========================  ==========  ==========  ===========  ===========
Largest difference, ps     Input       Input hold  Output       Output hold
                           setup                   setup
=========================  ==========  ==========  ===========  ===========
slow, 5% OCV               +52.2       +51.8       +1.7         +22.1
typical, 5% OCV            +38.9       +39.5       +1.6         +15.4
fast, 5% OCV               +31.6       +31.4       +1.6         +11.3
slow, derates removed      +0.0        +0.0        +1.6         +23.3
=========================  ==========  ==========  ===========  ===========

The check fails at all three corners, and ``make check-abstract`` ends
with::

    abstract check failed at: slow typical fast

Cause
-----

``write_timing_model`` leaves the derates out. A slow view written from the
SDC with its ``set_timing_derate`` lines removed came out byte for byte the
same as the view written with them. In the chip's session the 5% cell
derate then applies to the abstract's clock-to-output arcs, which is why
the output setup slacks agree within 1.7 ps. The setup and hold
constraints at the inputs are check arcs, which a cell derate does not
touch, so they miss 5% of the data path and of the clock latency behind
them. With the derates removed from both sessions (last row) the inputs
agree exactly.

Output hold differs even without derates, because the view holds one
clock-to-output arc for each port, taken from the longest path. The
shortest path to ``fill_credit0[14]``, for example, is 22 ps shorter in the
full top.

The slice's abstract is written by the same command, so the top's own
sign-off, which times the slices by their abstracts, is optimistic in the
same way at the slice inputs. We did not measure by how much. Flat timing
times the slices from their netlists and is not affected.

Failing case
------------

``tests/cases/abstract_wrong_corner.patch`` makes the fast session read the
slow corner's cells. Against the full top at the fast corner it gave::

    setup output  1165 ports, difference from -425.8 to -110.0 ps
    hold  output  1165 ports, difference from +100.4 to +382.4 ps
    Largest difference: -425.8 ps, fill_credit2[14] setup

``make check-abstract`` requires that failure, on the outputs, before it
judges the good views.

Other findings
--------------

The routed top's supply pins are only the ends of its straps at the die
edge, so ``write_abstract_lef`` gave VDD and VSS as slivers on M1, M2, M6
and M8. The abstract session now adds each rail's 42 M9 straps to its pin
before writing the LEF, so that the chip can land its bumps on them. The
LEF covers every layer of the whole outline with obstructions, the
keep-out included.

Not run
-------

``make views`` and ``make check-abstract`` were not run from a clean
checkout, since that rebuilds both levels. Their recipes ran with their
folders pointed at the T6 and S4 databases. No fix for the abstract's
accuracy was tried, because the derates and the single output arc belong
to the writer. The integration notes give the margins that the chip must
add.
