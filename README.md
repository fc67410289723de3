# Segovia-WBUF

Segovia-WBUF is a compressed weight buffer with decompress-on-read for one
tensor cluster of an edge inference accelerator, in ASAP7 at 1.125 GHz. The
DMA streams compressed blocks in on a 256-bit AXI4-Stream at the west edge,
the top `wbuf` steers each block to one of four slices, and the MAC array at
the south edge reads rows of 32 INT8 weights, decoded from zero-run or
bit-plane format, one request channel per slice. The slice `wbuf_slice` is
hardened once and placed four times. The design holds 43 SRAM macros.

![Top after the clock tree, run T4](runs/img/wbuf_cts.png)

**Status: not signed off.** Both levels have clock trees and are globally
routed in a first, dirty pass (runs S3 and T4 in `runs/`). Detailed
routing, the GDS and the full `signoff run` of the routed levels were still
running when this state was recorded, and every miss known so far stands
in `signoff/pending` with its figure. The slice's routing is congested
under its macro row, and neither level meets timing after the clock tree
at both corners.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, rows per slice in 1,000 cycles of double-buffered traffic | at least 1,000 | 1,000 | bench `workload` |
| Latency, request to weights, no contention | at most 12 cycles | 10 (longest row), 8 (fitting row) | bench `workload` |
| Setup, slow corner, 5% OCV, after the clock tree | met | slice +13.8 ps, top -175.1 ps | S3e, T4 |
| Hold, both corners, after the clock tree | met | slice -59.8 ps (scan_in ports), top +6.5 ps | S3e, T4 |
| Setup and hold after routing, extracted | met | see `signoff/pending` | S3e, T4 |
| Global routing overflow | none | slice 2,798, top 0 | S3e, T4 |
| Detailed routing violations | none | slice 3,609 after four passes of a run lost at fill, top 13,366 after its first pass; the runs that make the GDS had not ended | S3e, T4 |
| Slice starting utilization | 54% | 53.9% | S3e |
| Top west column utilization | 52% | 51.7% | T4 |
| Plain channels between slices | at most 12 um | 10.48 um and 11.88 um | T4 |
| Keep-out, NE corner | 30 x 30 um with 2 um halo | placement and M1 to M7 blockage, 32 x 32 um, empty | T4 |
| SLVT share | at most 35% of cells | slice 9.5%, top 5.0% | S3e, T4 |
| Slice cells | about 24,000 | 23,250 after the clock tree | S3e |
| Top cells of its own | about 14,000 | 29,472 after the clock tree (22,307 synthesized) | T4 |
| Clock insertion, slow corner | | slice registers 304 to 415 ps after its pin; top flops and slice registers 622 to 646 ps | S3e, T4 |
| Bench mutants, all modules | 85% of 30 | top 96.7%, slice 93.3% | `signoff` mutants |
| Bench mutants, control logic | 70% of 20 | top 95%, slice 100% | `signoff` mutants |
| Bench coverage, lines and branches | 90% | top 100% and 99.1%, slice 100% and 100% | `signoff` coverage |
| Static IR drop | slice 1%, top 2% | not yet run; feed points at the bump grid are configured | |
| Full `signoff run` on the routed levels | SIGNOFF PASS | not yet run; the misses known so far are in `signoff/pending` | |

The layout figures come from runs S3e and T4 (`runs/runs.rst`). The bench,
coverage and mutant figures come from a CI run of a clean clone of commit
373d2ed (`.ci/run` with an empty HOME, 7 of 7 steps passed in about 35 minutes). Figures that rest on the fakeram macros use their typical-only
timing views, and the macro powers are the specification's estimates, so
those figures are estimates. RTL freeze is not declared: routing and timing
at both levels still call for changes.

Known weaknesses:

- The slice's macro row leaves M2 and M4, the only horizontal layers below
  M5, short at the channel mouths. Global routing ends with 2,798 of
  overflow and three detailed-routing passes leave violations. The next
  floorplan should move the data macros or widen the region below them.
- Detailed routing stops after three passes in the slice and two at the
  top for time, so the routed databases carry violations, and the ECO stages
  (`flow/*/eco.tcl`) were written but not yet run.
- The slice's registers sit 386 ps after its clock pin at the slow corner,
  partly from the tree builder's delay buffers, and the top's tree is
  balanced to that, so the top's flops are at about 630 ps. The bound on
  `core_rst_n` into its synchronizer counts from a register's arrival and
  misses by 145 ps. The slice's pins are fed from the port by repeaters of
  unequal length, so the four slices' clocks differ by up to 250 ps, which
  the next pass should even out with delay stages on the short feeds.
- The slice's SRAM inputs miss hold after routing, because their clocks
  come from the tree builder's macro tree with long wires.
- The slice abstract used by the top's routing was written from the
  slice's clock tree stage, and the top's GDS takes the routed slice.
- Four drawn mutants survive: a clock gate's test enable (top 12) and an
  align register in idle cycles (slice 29) show only in test mode, top 98
  has no effect at the ports, and slice 16 stays within the interface's
  bank-hold bound.
- Synthesis merges the four per-slice copies of the core reset into one
  flop, because the `keep` attribute does not survive the reader.
- The top has 22,307 synthesized cells of its own against the plan's 14,000.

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
| `make slice-eco`, `make top-eco` | timing repair on the extracted routing (written, not yet run) |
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
