# Segovia-WBUF

Segovia-WBUF is a compressed weight buffer with decompress-on-read for one
tensor cluster of an edge inference accelerator, in ASAP7 at 1.125 GHz. The
DMA streams compressed blocks in on a 256-bit AXI4-Stream at the west edge,
the top `wbuf` steers each block to one of four slices, and the MAC array at
the south edge reads rows of 32 INT8 weights, decoded from zero-run or
bit-plane format, one request channel per slice. The slice `wbuf_slice` is
hardened once and placed four times. The design holds 43 SRAM macros.

![Top after routing, run T6](runs/img/wbuf_final.png)

**Status: not signed off.** Both levels are routed and have a GDS, and
`signoff run --record` has judged each in full (runs S4 and T6 in `runs/`,
figures in `runs/signoff.csv`). The slice passes 20 checks and the top 21,
and every miss stands in `signoff/pending` with its figure. The largest
are the static IR drop (slice 27.8% against 1%, top 8.5% against 2%), the
slice's congested middle with its routing violations, setup into the
slice's SRAMs (-168.4 ps) and the top's fill paths into the far slice
(-72.1 ps). Neither level's ECO routed, so both levels' final views come
from detailed routing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, rows per slice in 1,000 cycles of double-buffered traffic | at least 1,000 | 1,000 | bench `workload` |
| Latency, request to weights, no contention | at most 12 cycles | 10 (longest row), 8 (fitting row) | bench `workload` |
| Setup, slow corner, 5% OCV, extracted | met | slice -168.4 ps, top -72.1 ps | S4, T6 sign-off |
| Hold, every corner and mode, extracted | met | slice -30.3 ps, top -38.2 ps (both fast corner) | S4, T6 sign-off |
| Global routing overflow | none | slice 1,888, top 0 | S4, T6 |
| Detailed routing violations | none | slice 489 after 15 passes, top 687 after 10 passes | S4, T6 |
| Static IR drop at the bump grid | slice 1%, top 2% | slice 18.7% (VDD) and 27.8% (VSS), top 8.5% (VDD) and 5.0% (VSS) | S4, T6 sign-off |
| Port register skew | 5% of the period (44.5 ps) | slice 62.0 ps, top within | S4, T6 sign-off |
| Slice starting utilization | 54% | 53.9% | S4 |
| Top west column utilization | 52% | 51.9% | T6 |
| Plain channels between slices | at most 12 um | 10.48 um and 11.88 um | T6 |
| Keep-out, NE corner | 30 x 30 um with 2 um halo | placement and M1 to M7 blockage, 32 x 32 um, empty | T6 |
| SLVT share | at most 35% of cells | slice 9.6%, top 6.6% | S4, T6 |
| Slice cells | about 24,000 | 23,334 after the clock tree (21,449 synthesized) | S4 |
| Top cells of its own | about 14,000 | 29,509 after the clock tree (22,094 synthesized), 1,783 of them hold buffers | T6 |
| Clock insertion, slow corner | | slice registers at 282 ps after its pin (abstract 293 ps); top flops and slice registers at about 670 ps | S4, T6 |
| Bench mutants, all modules | 85% of 30 | top 93.3%, slice 96.7% | S4, T6 sign-off |
| Bench mutants, control logic | 70% of 20 | top 95%, slice 100% | S4, T6 sign-off |
| Bench coverage, lines and branches | 90% | top 100% and 99.1%, slice 100% and 100% | T6 and S4 sign-off |
| Flat timing across both levels | budgets met | fails: worst u_slice1 `fill_data[196]`, 261.3 ps over its 400 ps | `make flat-timing` on S4 and T6 |
| Full `signoff run` on the routed levels | SIGNOFF PASS | SIGNOFF OPEN on both, every miss on the open list; slice 20 checks pass, top 21 | S4, T6 sign-off |

The sign-off figures come from `signoff run --record` on the routed slice
(S4) at commit 9bc7149 and on the routed top (T6) at commit f63e0f7, the
other layout figures from runs S4 and T6 (`runs/runs.rst`) and from `make
check-targets` on their final databases. Figures that rest on the fakeram macros use their
typical-only timing views, and the macro powers are the specification's
estimates, so those figures are estimates.

RTL freeze is declared at commit 236f72a, whose only RTL change split the
top's slice reset copies. Later RTL changes need a reason from a report, a
review or a failing test.

Known weaknesses:

- Both levels' final views come from detailed routing, without their ECOs
  (`SLICE_FINAL_FROM=5_route`, `TOP_FINAL_FROM=route`, the defaults). The
  slice's ECO closed setup on its own parasitics with Vt swaps and sizing,
  but its routing did not converge in the congested middle (run S5), and the
  top's ECO was stopped in its first routing pass for time (run T6).
- The slice's drop is 18.7% on VDD and 27.8% on VSS against 1%. Each rail is
  fed only on the M5 straps under its bumps, 50 um apart, and M5 runs north
  to south, so current between the bump columns travels on the M2 rails.
  M4 straps that would carry it need about a sixth of M4 for each rail in
  the logic area (an estimate, run S5).
- The slice's middle, between the second and third macro pairs, carries
  every net from its west half to its east half below the macro row, where
  only M2 and M4 run horizontally. Global routing ends with 1,888 of
  overflow, fifteen detailed-routing passes leave 489 violations, and an
  ECO that changes 558 cells there reroutes 4,493 nets.
- One slice output register, `u_output.wgt_data[193]`, sits 80 um from the
  leaf buffer of its gated clock, which gives the slice's port skew and
  clock slew misses.
- The top was built against the routed slice's views, which ask up to 50
  ps more hold at the fill inputs than the clock tree views did. The top's
  tree stage added 1,783 hold buffers, and 564 of them sit in an 8 x 12 um
  patch beside the fill pins, where 686 of the top's 687 routing violations
  are (run T6).
- Flat timing counts the top's port budgets from the mean arrival of every
  register of both levels, not of the top's flops alone as the top's
  sign-off does, so request figures read about 28 ps better and weight and
  status figures about 28 ps worse at the slow corner. The fast corner is
  held to the slow corner's budgets, and only the functional mode is timed
  flat.
- The RTL bench never sets `scan_mode`. Four drawn mutants survive that
  differ from the design only in test mode: the top's 12 (a clock gate's
  test enable), 23 (the register reset's test bypass) and 98, and the
  slice's 29. For 29 and 98 a SymbiYosys proof of the affected units against
  the mutant passed with `scan_mode` held at 0 and failed with it free, in
  a scratch run that is not part of the repository. A
  short test-mode bench would catch 23 and others like it.
- The scan shift and four-state simulations run without delays, and the
  four-state run does not require `scan_out` to be known.
- The Liberty views of both levels come from `write_timing_model`, which
  leaves the derates out and keeps one clock-to-output arc per port. On T6
  the top's views read up to 52.2 ps more slack at the inputs and 22.1 ps
  more output hold than the full top at the slow corner
  (`runs/views_top_abstract.rst`). The top's sign-off times the slices by
  such views, so it is optimistic in the same way at the slice inputs, by
  an amount not measured. Flat timing is not affected.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, reference model, decoder unit bench, simulation models of the kit macros |
| `doc/` | `plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`, `protocol_model.rst` |
| `model/` | Murphi models of the fill protocol and the slice pipeline |
| `flow/` | ORFS synthesis settings, SDC by mode, and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions for `signoff` |
| `runs/` | table of runs, run records and layout pictures |
| `scripts/` | CI test script, floorplan and scan target check, stage runner |

## Tools

The flow needs OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and the ASAP7 kit that ships
with the flow. Sign-off uses the installed `signoff` command, which the
project needs and does not contain. `make model` needs Debian's `rumur`.

## Building and testing

The test command, run by `.ci/run` on every landing:

    make test

It runs `signoff` on both levels for the design description, the bench,
coverage and mutants, takes the slice through synthesis, floorplan, scan and
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply, and then holds
the placed slice to the floorplan and scan targets), writes the slice's
abstract, synthesizes the top, and runs `signoff --early` on both levels.

Other targets:

| Target | Result |
|---|---|
| `make sim TEST=workload` | the bench on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make slice-synth slice-floorplan slice-place slice-cts slice-route slice-droute slice-final slice-abstract` | slice stages under `build/wbuf_slice/`, to the GDS and the abstract |
| `make top-synth top-floorplan top-place top-cts top-route top-droute top-final` | top stages under `build/wbuf/`, to the GDS with the routed slice |
| `make slice-eco`, `make top-eco` | timing repair on the extracted routing; `SLICE_FINAL_FROM=5_eco` and `TOP_FINAL_FROM=eco` take the final views from it |
| `make scan-sim` | scan shift simulation through every chain of both levels, and its failing case |
| `make four-state` | four-state power-up in Icarus on the RTL and the top's gate netlist, and its failing case |
| `make flat-timing` | flat timing of both levels with extracted parasitics, slow and fast corners |
| `make check-targets` | floorplan, utilization, SLVT, channel and keep-out checks on the routed levels |
| `make signoff` | every level to GDS, `signoff run` on both, and the checks above |
| `make top-abstract` | the top's own LEF and Liberty views at three corners, for the chip |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, the slice's budgets) in `build/views/`, described in `doc/integration.rst` |
| `make check-abstract` | the top's Liberty views against the full top at every port and corner, and its failing case |

`signoff run` is the sign-off. The project's own scripts cover what it does
not: the scan shift and four-state simulations, flat timing, the top's
abstract against the full top, and the floorplan targets. Each of them was
seen to fail on its case in `tests/cases/`.

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
