# Segovia-WBUF

Segovia-WBUF is a compressed weight buffer with decompress-on-read for one
tensor cluster of an edge inference accelerator, in ASAP7 at 1.125 GHz. The
DMA streams compressed blocks in on a 256-bit AXI4-Stream at the west edge,
the top `wbuf` steers each block to one of four slices, and the MAC array at
the south edge reads rows of 32 INT8 weights, decoded from zero-run or
bit-plane format, one request channel per slice. The slice `wbuf_slice` is
hardened once and placed four times. The design holds 43 SRAM macros.

![Top after detailed routing, run T16](runs/img/wbuf_final.png)

**Status: both levels were signed off without the register stages (S8 and T11); the top with them, flat timing across the levels and release 1.0 are open.** The slice (S8) reads SIGNOFF PASS with 28 checks passing:
setup +4.6 ps and hold +0.05 ps in every mode and corner, no pin over the
slew limit, routing, DRC, LVS, IR drop (0.70% against 1%), clocks, bench,
coverage and mutants. The top (T11) read SIGNOFF PASS with 29 checks passing: setup +1.3 ps
and hold +5.6 ps, no slew pin over, routing and DRC with no marker (the two
staging macros now stand 2.16 um apart), LVS, IR drop (1.63% against 2%),
clocks, levels on S8's passing run, bench, coverage, mutants and gatesim
(`runs/t11_staging_gap.rst`).

The committed flow no longer rebuilds T11. The top's synthesis now gives
one netlist from run to run (`scripts/canonical_netlist.py`), and its
functional SDC makes the scan ports' setup a false path, which T13, the
first top of the release run, missed by 18.2 ps after its last ECO stage
(`runs/t13_t15_release.rst`). T15, the same clean checkout's top with that
SDC, read better than T13 through detailed routing, but its first ECO
round stopped three times on DRT-1231 and failed, so release 1.0 is not
made. The ECO routing now reroutes the whole block at a second such stop,
which has not yet run inside a stage. Flat timing across both levels
still misses the slice budgets in mode func (below).

The RTL now holds a register stage on each request channel and at the
east slices' fill ports, which flat timing asks for. The stages were
specified, written, reviewed and tested, and the bench passes with them.
The top with them overflowed at global routing in T10 and routed globally
with no overflow in T12 (`runs/t12_register_stages.rst`). T14 took them on
top of the current flow through detailed routing with 0 violations, at
-45.4 ps of setup before the ECO rounds (T11: -65.0 ps at the same point,
`runs/t14_register_stages.rst`). No top with the stages has been signed
off; the layout and sign-off figures below are T11's, which has no stages.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, rows per slice in 1,000 cycles of double-buffered traffic | at least 1,000 | 1,000 | bench `workload` |
| Latency, request to weights, no contention | at most 12 cycles | 11 (longest row), 9 (fitting row); T11 without the stages 10 and 8 | bench `workload` |
| Setup, slow corner, 5% OCV, extracted | met | slice +4.6 ps, top +1.3 ps (after the Vt swap -10.0 ps, and -4.7 ps on the last ECO stage's second version) | S8 sign-off, T11 sign-off |
| Hold, every corner and mode, extracted | met | slice +0.05 ps, top +5.6 ps | S8 sign-off, T11 sign-off |
| Global routing overflow | none | slice one congestion entry, top 0 (with register stages: T10 9,952, T12 0) | S8, T11, T10, T12 |
| Detailed routing violations | none | slice 0 after 10 passes and the ECO stages; top 0 after detailed routing and after each ECO stage (T9 left 1 marker between the stacked staging macros) | S8, T11 |
| Static IR drop | slice 1%, top 2% | slice 0.70% (worst rail) fed at the top's M6 crossings; top 1.63% (worst rail) at the bumps | S8 sign-off, T11 sign-off |
| Port register skew | 5% of the period (44.5 ps) | slice within, top within | S6, T6 sign-off |
| Slice starting utilization | 54% | 53.9% | S6 |
| Top west column utilization | 52% | 51.9% | T6 |
| Plain channels between slices | at most 12 um | 10.48 um and 11.88 um | T6 |
| Keep-out, NE corner | 30 x 30 um with 2 um halo | placement and M1 to M7 blockage, 32 x 32 um, empty | T6 |
| SLVT share | at most 35% of cells | slice 8.4%, top 6.6% | S6, T7 |
| Slice cells | about 24,000 | 23,459 after the clock tree (21,676 synthesized) | S6 |
| Top cells of its own | about 14,000 | 27,776 after the clock tree (22,091 synthesized) | T11 |
| Clock insertion, slow corner | | slice registers at 297.0 ps after its pin (mean); top flops at 605.1 ps after the port (mean of 1,049, flat timing) | S8, T11 |
| Bench mutants, all modules | 85% of 30 | top 100%, slice 96.7% | S8, T11 sign-off |
| Bench mutants, control logic | 70% of 20 | top 95%, slice 100% | S8, T11 sign-off |
| Bench coverage, lines and branches | 90% | top 100% and 99.7%, slice 100% and 100% | S8, T11 sign-off |
| Flat timing across both levels | budgets met | fails in func: setup -29.5 ps at SS (u_slice3), u_slice1 fill data 264.8 ps over its 400 ps budget, requests up to 91.6 ps over, fill_ready 10.2 ps over; requests 24.0 ps over and hold +5.3 ps at FF. Shift passes at both corners, every port 468.6 ps or more within its budget | `make flat-timing` on S8 and T11 at commit with the scan and clock-gate exceptions |
| Full `signoff run` on the routed levels | SIGNOFF PASS | slice SIGNOFF PASS, 28 checks pass (S8); top SIGNOFF PASS, 29 checks pass (T11) | S8 sign-off, T11 sign-off |

The sign-off figures come from `signoff run --record` on S8 and on T11,
each at the commit that records it in `runs/signoff.csv`, and the
other layout figures from the runs in `runs/runs.rst` and from `make
check-targets` on the T6 and S4 databases. Figures that rest on the fakeram
macros use their typical-only timing views, and the macro powers are the
specification's estimates, so those figures are estimates.

RTL freeze is declared at commit 236f72a, whose only RTL change split the
top's slice reset copies. Later RTL changes need a reason from a report, a
review or a failing test.

Known weaknesses:

- The slice's flow picks another reference register for its input
  budgets than sign-off does, so its view read the fill inputs' hold 10 ps
  better. The fast-corner ECO buffers every fill input under 15 ps, which
  is a margin, not a cure. `repair_design` cannot mend slew on a read SPEF
  and sees none on placement estimates, so the slew ECO (`eco_slew.tcl`)
  chains buffers by script on the nets over 290 ps at SS (run S7).
- T11 ran every stage by `make` with its stamps, and the last ECO stage
  (`eco_fix.tcl`) was written and run three times during it
  (`runs/t11_staging_gap.rst`). T11's figures rest on the working build.
- The top's synthesis gave a different order of equal buffers from run to
  run, so a clean checkout's top did not repeat T11. The netlist is now
  put into one order after synthesis, and four syntheses gave the same
  file. The slice repeated S8 exactly in the release run's clean
  checkout. A second full build of the top, to show that it repeats, has
  not been run.
- The ECO rounds' detailed routing can stop with DRT-1231 on an untouched
  cell beside the changed ones (S8, T8, T9, T11, T15). The rounds then
  route in a child session again on a wider neighbourhood, which served
  in every earlier run. T15's first round stopped three times, each time
  on another scan flop whose neighbours had not changed, and failed. At a
  second stop the rounds now remove every signal wire and route the whole
  block from its guides. That has not run inside a stage yet; outside the
  flow it routed T15's first round to 0 violations in 33 minutes, with
  -37.3 ps of hold left on a scan path for the next round. Why the router
  loses the pin's access is not known (the routing layer range is not
  the cause).
- The top's setup is met by 1.3 ps at sign-off where the final stage's own
  view reads +15.7 ps. On the one path traced in T11 the two views took
  their port delay from different reference registers (12 ps apart).
- The top's fill inputs need about 30 ps of hold delay each: their budget
  is 0 ps from the reference register, and the input delay's reference pin
  earns no clock reconvergence credit, so the 5% derates on 590 ps of
  clock latency count in full. T8 meets it with 757 HB4xp67 at the fill
  pins, which route (T7's 1,865 BUFx2 there did not).
- Flat timing holds two exceptions of its own, each written in
  `scripts/flat_timing.tcl`. In mode func the scan paths through the
  slices' scan ports are false paths: the SDC holds `scan_en` at 0, the
  scan flop's Liberty check on SI has no condition on SE, and the bench
  asserts `scan_en` low at every clock edge of every run. In mode shift the
  clock gates' SE pins are left free of `scan_mode`'s constant, since
  OpenSTA passes no clock edge through a gate whose SE is held at 1, which
  had left the weight registers untimed. With both, shift passes at both
  corners on T11 and S8.
- A view's input constraint assumes an ideal edge. Flat timing on T6 and
  S4 (`runs/flat_timing_abstract.rst`) found the slice's abstract
  optimistic at the far slices' inputs by up to 206 ps at the slow corner,
  because the top delivers slews up to 266 ps there. The abstract check
  drives the ports with ideal edges and does not see this.
- The register stages that flat timing asks for are in the RTL, but no
  top with them has gone beyond global routing (T12). Their clock trees,
  spread fill stages and request pins have not yet met detailed routing,
  the ECO stages or flat timing.
- Two drawn mutants survive, the top's 98 and the slice's 29. Copies of
  the RTL with each built in by hand gave outputs equal to the design's in
  all 12 bench runs: 98 only widens the enable of a hold register whose
  extra loads are overwritten before use, and 29 shows only with
  `scan_mode` high, where the outputs have no specified meaning. The
  test-mode bench run catches the top's 12 and 23.
- The scan shift and four-state simulations run without delays, and the
  four-state run does not require `scan_out` to be known.
- The Liberty views of both levels now carry the SDC's derates, and each
  corner has a min view with the shortest clock-to-output paths. On T11
  and S8 they agree with the full level within 2.7 ps at every port and
  corner (`runs/abstract_derates.rst`), against the same full-level timing
  that their corrections come from. They were written outside a build,
  and T11 itself was signed off on the slice's earlier views, which read
  up to 30.5 ps more input slack at SS. The top's flow and sign-off read
  no min view, so hold from the slice outputs rests on the longest arc
  (up to 22.2 ps optimistic at SS).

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
Independent steps run side by side, each with its log in `build/ci/`, and
a table of steps with their times closes the run. It took 5 minutes 41
seconds on a clean clone of this machine at commit e0614de, with every
step passing, while a top flow ran beside it.

Other targets:

| Target | Result |
|---|---|
| `make sim TEST=workload` | the bench on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make slice-synth slice-floorplan slice-place slice-cts slice-route slice-droute slice-final slice-abstract` | slice stages under `build/wbuf_slice/`, to the GDS and the abstract |
| `make top-synth top-floorplan top-place top-cts top-route top-droute top-final` | top stages under `build/wbuf/`, to the GDS with the routed slice |
| `make slice-eco`, `make slice-eco-vt`, `make slice-eco-fast`, `make slice-eco-slew`, `make slice-eco-setup`, `make top-eco`, `make top-eco2`, `make top-eco-vt`, `make top-eco-fix` | timing, hold and slew repair on the extracted routing, and the slice's Vt swaps (the last, after the slew chains, off the port paths so that the abstract stays the same); each level's final views come from its last ECO stage by default (`SLICE_FINAL_FROM`, `TOP_FINAL_FROM` take an earlier one) |
| `make scan-sim` | scan shift simulation through every chain of both levels, and its failing case |
| `make four-state` | four-state power-up in Icarus on the RTL and the top's gate netlist, and its failing case |
| `make flat-timing` | flat timing of both levels with extracted parasitics, slow and fast corners |
| `make check-targets` | floorplan, utilization, SLVT, channel and keep-out checks on the routed levels |
| `make signoff` | every level to GDS, `signoff run` on both, and the checks above |
| `make top-abstract` | the top's own LEF and Liberty views at three corners, for the chip |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, the slice's budgets) in `build/views/`, described in `doc/integration.rst` |
| `make check-abstract` | each level's Liberty views against the full level at every port and corner, and the top's failing case |

`signoff run` is the sign-off. The project's own scripts cover what it does
not: the scan shift and four-state simulations, flat timing, each level's
views against the full level, and the floorplan targets. Each of them was
seen to fail on its case in `tests/cases/`.

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
