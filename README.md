# Segovia-WBUF

Segovia-WBUF is a compressed weight buffer with decompress-on-read for one
tensor cluster of an edge inference accelerator, in ASAP7 at 1.125 GHz. The
DMA streams compressed blocks in on a 256-bit AXI4-Stream at the west edge,
the top `wbuf` steers each block to one of four slices, and the MAC array at
the south edge reads rows of 32 INT8 weights, decoded from zero-run or
bit-plane format, one request channel per slice. The slice `wbuf_slice` is
hardened once and placed four times. The design holds 43 SRAM macros.

![Top after routing, run T5](runs/img/wbuf_final.png)

**Status: not signed off.** Both levels are routed and have a GDS, and
`signoff run` has judged each in full (runs S4 and T5 in `runs/`). The slice
passes 20 checks and the top 20, and every miss stands in `signoff/pending`
with its figure. The largest are the slice's static IR drop (18.7% against
1%), routing violations left in the slice's congested middle and in the top
after its ECO, and setup into the slice's SRAMs (-168.4 ps), since the
slice's final views were taken from detailed routing without its ECO.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, rows per slice in 1,000 cycles of double-buffered traffic | at least 1,000 | 1,000 | bench `workload` |
| Latency, request to weights, no contention | at most 12 cycles | 10 (longest row), 8 (fitting row) | bench `workload` |
| Setup, slow corner, 5% OCV, extracted | met | slice -168.4 ps, top -64.1 ps | S4, T5 sign-off |
| Hold, every corner and mode, extracted | met | slice -17.2 ps, top -95.7 ps (shift mode, core_rst_n) | S4, T5 sign-off |
| Global routing overflow | none | slice 1,888, top 0 | S4, T5 |
| Detailed routing violations | none | slice 489 after 15 passes, top 311 after 10 passes and the ECO | S4, T5 |
| Static IR drop at the bump grid | slice 1%, top 2% | slice 18.7% (VDD), top 10.0% (VDD) and 2.9% (VSS) | S4, T5 sign-off |
| Port register skew | 5% of the period (44.5 ps) | slice 62.0 ps, top 58.4 ps | S4, T5 sign-off |
| Slice starting utilization | 54% | 53.9% | S4 |
| Top west column utilization | 52% | 51.9% | T5 |
| Plain channels between slices | at most 12 um | 10.48 um and 11.88 um | T4 |
| Keep-out, NE corner | 30 x 30 um with 2 um halo | placement and M1 to M7 blockage, 32 x 32 um, empty | T4 |
| SLVT share | at most 35% of cells | slice 9.6%, top 6.7% | S4, T5 |
| Slice cells | about 24,000 | 23,334 after the clock tree (21,449 synthesized) | S4 |
| Top cells of its own | about 14,000 | 29,339 after the clock tree (22,094 synthesized) | T5 |
| Clock insertion, slow corner | | slice registers at 282 ps after its pin (abstract 293 ps); top flops and slice registers at about 610 ps | S4, T5 |
| Bench mutants, all modules | 85% of 30 | top 93.3%, slice 93.3% | `signoff` mutants |
| Bench mutants, control logic | 70% of 20 | top 95%, slice 100% | `signoff` mutants |
| Bench coverage, lines and branches | 90% | top 100% and 99.1%, slice 100% and 100% | `signoff` coverage |
| Full `signoff run` on the routed levels | SIGNOFF PASS | SIGNOFF FAIL on both; slice 20 checks pass, top 20 | S4, T5 sign-off |

The sign-off figures come from `signoff run` on both routed levels of commit
db408e2, the other layout figures from runs S4 and T5 (`runs/runs.rst`), except the
channel and keep-out figures, which come from T4 and whose floorplan T5
keeps. The top's bench, coverage and mutant figures come from a
`signoff run --only lock,design,bench,coverage,mutants` on commit 236f72a,
the slice's from CI of commit 373d2ed. Figures that rest on the fakeram
macros use their typical-only timing views, and the macro powers are the
specification's estimates, so those figures are estimates.

RTL freeze is declared at commit 236f72a, whose only RTL change split the
top's slice reset copies. Later RTL changes need a reason from a report, a
review or a failing test.

Known weaknesses:

- The slice's final views in this pass came from detailed routing
  (`SLICE_FINAL_FROM=5_route`), without its ECO, for time; `make` runs the
  ECO. The top's ECO ran, with three routing passes.
- The slice's VDD drop is 18.7%: its SRAMs reach the M5 straps only through
  their M4 pins. The top's drop is 10.0%.
- Flat timing did not run: the final netlists hold tap and filler cells,
  which have no Liberty view, so the netlists do not link.
- The slice's middle, between the second and third macro pairs, carries
  every net from its west half to its east half below the macro row, where
  only M2 and M4 run horizontally. Global routing ends with 1,888 of
  overflow, and fifteen detailed-routing passes leave about 500
  violations, which the ECO's three passes do not clear.
- The top's port registers are not held to the mean clock arrival: the fill
  input registers are clocked about 76 ps before it at the slow corner, so
  the fill inputs take hold buffers and then miss setup on global route
  parasitics (-59.2 ps). The top's scan chains are not reordered by clock
  arrival, unlike the slice's.
- The top's flops and the slices' registers are clocked about 610 ps after
  the port at the slow corner, with 330 ps in the slice feeds, so OCV costs
  every path between the top and a slice about 30 ps.
- In this pass the top was built against the slice's clock tree abstract,
  and its ECO and final stages read that abstract too; `make` builds the top
  against the routed slice's abstract.
- Three drawn mutants survive at the top: a clock gate's test enable (12)
  and the register reset's test bypass (23) show only in test mode, and 98
  has no effect at the ports. In the slice, 29 shows only in test mode and
  16 stays within the bank-hold bound. Each needs a test in test mode or a
  stronger check, which the bench does not have yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, reference model, decoder unit bench, simulation models of the kit macros |
| `doc/` | `plan.rst`, `interface.rst`, `design_review.rst`, `protocol_model.rst` |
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
| `make slice-eco`, `make top-eco` | timing repair on the extracted routing, between detailed routing and the final views |
| `make scan-sim` | scan shift simulation through every chain of both levels, and its failing case |
| `make four-state` | four-state power-up in Icarus on the RTL and the top's gate netlist, and its failing case |
| `make flat-timing` | flat timing of both levels with extracted parasitics, slow and fast corners |
| `make check-targets` | floorplan, utilization, SLVT, channel and keep-out checks on the routed levels |
| `make signoff` | every level to GDS, `signoff run` on both, and the checks above |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/` |

`signoff run` is the sign-off. The project's own scripts cover what it does
not: the scan shift and four-state simulations, flat timing, and the
floorplan targets. Each of them was seen to fail on its case in
`tests/cases/`.

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
