# Segovia-WBUF

Segovia-WBUF is a compressed weight buffer with decompress-on-read for one
tensor cluster of an edge inference accelerator, in ASAP7 at 1.125 GHz. The
DMA streams compressed blocks in on a 256-bit AXI4-Stream at the west edge,
the top `wbuf` steers each block to one of four slices, and the MAC array at
the south edge reads rows of 32 INT8 weights, decoded from zero-run or
bit-plane format, one request channel per slice. The slice `wbuf_slice` is
hardened once and placed four times. The design holds 43 SRAM macros.

![Placed top, run T3](runs/img/wbuf_place.png)

**Status: not signed off.** Both levels are placed at full size. Routing,
clock trees, GDS and the full `signoff run` have not been done yet, so every
layout and sign-off figure below is from placement with ideal clocks.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, rows per slice in 1,000 cycles of double-buffered traffic | at least 1,000 | 1,000 | bench `workload` |
| Latency, request to weights, no contention | at most 12 cycles | 10 (longest row), 8 (fitting row) | bench `workload` |
| Setup at placement, slow corner, 5% OCV, scan flops | WNS no worse than -45 ps | slice +24.0 ps, top +46.2 ps (ideal clocks) | S2, T3 |
| Slice starting utilization | 54% | 53.9% | S2 |
| Top west column utilization | 52% | 51.7% | T3 |
| Plain channels between slices | at most 12 um | 10.5 um and 11.9 um | T3 |
| Keep-out, NE corner | 30 x 30 um with 2 um halo | placement and M1 to M7 blockage, 32 x 32 um, empty | T3 |
| SLVT share | at most 35% of cells | slice 10.1%, top 4.9% | S2, T3 |
| Slice cells | about 24,000 | 21,249 placed (16,414 logic) | S2 |
| Top cells of its own | about 14,000 | 22,307 synthesized | T3 |
| Bench mutants, all modules | 85% of 30 | 93.3% (28 of 30) | `signoff` mutants |
| Bench mutants, control logic | 70% of 20 | 85% (17 of 20) | `signoff` mutants |
| Bench coverage, lines and branches | 90% | passes | `signoff` coverage |
| Static IR drop, clock tree, routing, DRC, LVS, flat timing | specification's limits | not run | |

The layout figures come from runs S2 and T3 (`runs/runs.rst`) on commit
16f5b21, and a clean CI run on commit 13ef4bb repeated S2 exactly. The bench
and mutant figures come from the bench of commit db37760.

Figures that rest on the fakeram macros use their typical-only timing
views, so they are estimates. RTL freeze is not declared.

Known weaknesses:

- The slice's Liberty view is written from the placed slice, whose clock net
  has no tree yet, so it carries a 650 ps clock tree path. The top's slack
  on paths that start at slice outputs is optimistic by about that much.
  Paths into the slices and the top's own paths do not depend on it.
- Five drawn mutants survive the bench: a clock gate's test enable held low
  (seen only in test mode), one directory valid bit, a staging descriptor
  write enable, the bit-plane row end in one slice, and the store's kept
  bank flags in one slice. Both mutant bars are met.
- The top synthesizes to 22,307 cells of its own against the plan's 14,000,
  mostly in the two-entry queues at the slice fill ports and the registered
  header checks that its timing needed.
- Synthesis merges the four per-slice copies of the core reset into one
  flop, because the `keep` attribute does not survive the reader. Timing
  at placement meets with the single flop.
- No clock tree, routing, GDS, full `signoff run`, flat timing, scan shift
  simulation or four-state simulation has been run. `make` does not build
  the hand-off views yet.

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
| `make slice-synth slice-floorplan slice-place slice-abstract` | slice stages under `build/wbuf_slice/` |
| `make top-synth top-floorplan top-place` | top stages under `build/wbuf/` |

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
