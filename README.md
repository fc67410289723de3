# Segovia-WBUF

Segovia-WBUF is a compressed weight buffer with decompress-on-read for one
tensor cluster of an edge inference accelerator, in ASAP7 at 1.125 GHz. The
DMA streams compressed blocks in on a 256-bit AXI4-Stream at the west edge,
the top `wbuf` steers each block to one of four slices, and the MAC array at
the south edge reads rows of 32 INT8 weights, decoded from zero-run or
bit-plane format, one request channel per slice. The slice `wbuf_slice` is
hardened once and placed four times. The design holds 43 SRAM macros.

![Top T22h, with the fill port reset mend](runs/img/wbuf_final.png)

**Status: release 1.2 (tag `v1.2`) is not signed off: a `make signoff`
in a clean clone of its files missed the top's setup (see Release 1.2).**
It hands off the slice S12h and the top T22h, both with the fill port
reset mend (design review J1), built step by step in this checkout, and
both read SIGNOFF PASS with `signoff run --release`. S12h, built on this
machine from release 1.1's slice RTL with a new last stage for fill input
hold, passes 29 checks (setup +2.9 ps at SS, hold +7.4 ps at FF). T22h,
laid out on S12h with the mended ingress, passes 30 checks (setup +20.1 ps
at SS, hold +6.3 ps at FF, no pin over the slew limit, clock slew 47.9 ps
at TT, port skew 42.4 ps at SS, IR drop 1.72%). Flat timing across both
levels passes in func and shift at both corners, with every slice budget
met (least margin 26.0 ps, `u_slice3` `fill_ready` at SS), and both
levels' views agree with the full levels within 2.2 ps
(`runs/t22_clock_hops.rst`). Release 1.1 (S11 and T19, tag `v1.1` at
5a164b0) is the last release built by one `make signoff` in a clean
clone, and its fill port takes a beat at the edge at which the register
behind it is reset.

**Since release 1.2** every top stage after the tree reads its wires
before the SDC, so that the port budgets count from the register that
sign-off chooses, and the hold and slew stage begins with a setup pass at
SS alone (4378b22, `flow/wbuf/budgets.tcl`, `flow/wbuf/setup_corner.tcl`).
That pass also holds each slice input to its budget less 30 ps, as
estimated at the slice pin, by swapping the logic cells of its worst path
to SLVT (19957db, `flow/wbuf/slice_budgets.tcl`). One `make signoff` in a clean
clone of 0f53c25, whose flow files are 19957db's, with an empty `build/`
(`runs/s14_t25_clean.rst`), ended with `failed steps: none`, and both
levels read SIGNOFF PASS: the slice S14 (28 checks; setup +2.9 ps at SS,
hold +7.4 ps at FF) and the top T25 (29 checks; setup +20.2 ps at SS,
hold +5.5 ps at FF, IR drop 1.76%, `rtl` among them). Flat timing on S14
and T25 passes in func and shift at both corners with every slice budget
met. Lock read N/A in that clone, which has no locked folder beside it;
`signoff lock` in this checkout reads LOCK PASS. `signoff run --release`
was not run on S14 and T25, and they are not a release. The earlier
T24, on the build of S13 and T23, passed 29 checks and read SIGNOFF OPEN
on `rtl` (`runs/s13_t24_slice_budgets.rst`, known weaknesses).
`.ci/run` passed on a clean clone of 20b2421 with an empty HOME and
THREADS=8, in 6 minutes 13 seconds (11 steps).

Release 1.1's results follow. One `make signoff` in a clean clone at
commit 2e07254 built both levels, S11 and T19, and `signoff run
--release` read SIGNOFF PASS on each (slice 28 checks, top 29). T19 meets
setup by 17.3 ps at SS and hold by 5.7 ps at FF, with no pin over the
slew limit, clock slew 43.1 ps at TT, port skew 30.2 ps at SS and IR drop
1.75%; DRC, LVS, equivalence, gate simulation, bench, coverage and
mutants pass. S11 meets setup by 4.6 ps and hold by 0.05 ps
(`runs/s11_t19_release.rst`). Flat timing across both levels on S11 and
T19 passes in modes func and shift at both corners, with a least budget
margin of 37.5 ps (`u_slice2` `wgt_data[63]` at SS). Both levels' Liberty
views agree with their full level within 2.5 ps at every port and corner.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, rows per slice in 1,000 cycles of double-buffered traffic | at least 1,000 | 1,000 | bench `workload` |
| Latency, request to weights, no contention | at most 12 cycles | 11 (longest row), 9 (fitting row); T11 without the stages 10 and 8 | bench `workload` |
| Setup, slow corner, 5% OCV, extracted | met | slice +2.9 ps; top +20.1 ps | S12h and T22h sign-off |
| Hold, every corner and mode, extracted | met | slice +7.4 ps at FF; top +6.3 ps at FF | S12h and T22h sign-off |
| Global routing overflow | none | slice two congestion entries (usage 16 of 15), top 0 | S12, T22 |
| Detailed routing violations | none | slice 0 after the ECO stages; top 0 after every stage | S12h, T22h |
| Static IR drop | slice 1%, top 2% | slice 0.70% (worst rail) fed at the top's M6 crossings; top 1.72% (worst rail) at the bumps | S12h and T22h sign-off |
| Port register skew | 5% of the period (44.5 ps) | slice 25.5 ps; top 42.4 ps | S12h and T22h sign-off |
| Slice starting utilization | 54% | 53.9% | S6 |
| Top west column utilization | 52% | 51.8% | T22h, `make check-targets` |
| Plain channels between slices | at most 12 um | 10.48 um and 11.88 um | T6 |
| Keep-out, NE corner | 30 x 30 um with 2 um halo | placement and M1 to M7 blockage, 32 x 32 um, empty | T6 |
| SLVT share | at most 35% of cells | slice 9.4%; top 5.0% (1,643 of 32,601 cells, final database) | S12, T22h `make check-targets` |
| Slice cells | about 24,000 | 23,459 after the clock tree (21,676 synthesized) | S6 |
| Top cells of its own | about 14,000 | 31,934 after the clock tree (25,455 synthesized), with the register stages | T22 |
| Clock insertion, slow corner | | slice registers at 297.0 ps after its pin (mean); top flops at 605.1 ps after the port (mean of 1,049, flat timing) | S8, T11 |
| Bench mutants, all modules | 85% of 30 | top 100%, slice 96.7% | T22h and S12h sign-off |
| Bench mutants, control logic | 70% of 20 | top 95%, slice 100% | T22h and S12h sign-off |
| Bench coverage, lines and branches | 90% | top 100% and 99.7%, slice 100% and 100% | T22h and S12h sign-off |
| Flat timing across both levels | budgets met | slack positive in func and shift at SS and FF (least hold +5.8 ps, func at FF); every budget met, least margin 26.0 ps (`u_slice3` `fill_ready` at SS) | `make flat-timing` on S12h and T22h |
| Full `signoff run` on the routed levels | SIGNOFF PASS | SIGNOFF PASS with `--release`: slice 29 checks, top 30 | S12h and T22h |

The sign-off figures in the table come from the sign-off runs of S12h
(`runs/s12_t20_fill_reset.rst`) and T22h (`runs/t22_clock_hops.rst`),
whose main figures `signoff run --record` wrote to `runs/signoff.csv`.
The other layout figures come from the runs in `runs/runs.rst` and from
`make check-targets` on the T22h, T6 and S4 databases. Figures that rest on the fakeram
macros use their typical-only timing views, and the macro powers are the
specification's estimates, so those figures are estimates.

RTL freeze is declared at commit 236f72a, whose only RTL change split the
top's slice reset copies. Later RTL changes need a reason from a report, a
review or a failing test.

Known weaknesses:

- T22h is not the product of one `make signoff` in a clean clone. Its
  synthesis, floorplan and placement stamps are T21's, from an earlier
  session in this checkout; its clock tree to last fixes stages ran in
  one `make signoff` whose checkout gained commit a4c2d56 while it ran (a
  commit of the same `cts.tcl` that it had read); its hold and slew stage
  ran in `make top-eco-hold` at a729ff2, and `make signoff` at a729ff2
  ran the rest. Each stage's stamp matches this commit's files, but a
  clean build of the same files failed the top's setup, so release 1.2
  is not signed off (see Release 1.2).
- The top's ECO stages before the hold and slew stage load SS and FF in
  one session, so their port budgets count from the register nearest the
  mean at both corners at once (`flow/wbuf/budgets.tcl`); every stage now
  reads its wires before the SDC, as sign-off does. Only the setup pass at
  SS alone and the hold passes at FF and TT alone see exactly sign-off's
  budgets, and the setup pass can only swap flavours: a miss that swaps
  cannot mend is left to sign-off. The slice's flow still reads its SDC
  before its SPEF (item below).
- The request stages are balanced to the top's mean at SS, and their
  feeds are mostly wire, whose share of the delay is larger at FF: on T22
  `u_slice2`'s request stage was clocked 83 ps after the FF reference
  register, and the hold and slew stage put 37 delay cells before the
  request stages of `u_slice0` and `u_slice2` for it.
- The ECO rounds' slew chains leave clock nets alone, since on T20 they put
  seven BUFx4f on the clock net of `u_slice3`'s fill stage, which broke
  that slice's fill budget in flat timing. Only the clock tree stage keeps
  clock wires short: the slices' feeds follow the channels, and since
  a4c2d56 a clock buffer over a slice or SRAM moves out over its edge and
  any clock load more than 120 um from its driver gets repeaters. No
  clock net was over the slew limit in any ECO round of T22 or at its
  sign-off, but a clock net that routing lengthens after the tree stage
  would stay over the limit.
- The `rtl` check's result depends on the scan chains' order, which the
  placement stage sets by location: it passes on T25 and on T21's
  placement, and fails on T20, T23 and T24, where it finds no partner for
  21 RTL registers (the staging buffers' `descriptor_read` bits and 13
  bits that synthesis merged, such as `stage_head_room_limit`) and then
  3,624 registers different. On T24's final database with only the SI
  pins of the eight `descriptor_read` flops disconnected, which cannot
  act while `scan_en` is held at 0 as `[[inserted]]` holds it, `rtl`
  passes all six items (`runs/t24_rtl_scan_inputs.rst`). A new build can
  therefore read SIGNOFF OPEN or FAIL on `rtl` alone; `equiv` on the
  final netlist is then the stand-in. `signoff/pending` holds no row,
  since nothing fails under it on T25. The flow and the chains are not
  changed to suit the check.
- `signoff` 1.6d reads `signoff/` as a locked folder without a pending
  list, so `signoff/pending` may hold only `tool:` rows. A miss of the
  project's own checks is listed here, not there.
- The top's flow judges the slices' input budgets only by an estimate at
  the slice pin, in the setup pass at SS (`flow/wbuf/slice_budgets.tcl`):
  the arrival less the clock's arrival at the slice's clock pin and the
  view's mean insertion. On T23 it read 9 to 13 ps under flat timing's
  figure at the reset and request pins and 23 to 28 ps under it at the
  fill pins; the pass holds 30 ps, and only swaps flavours. Output
  budgets and mode shift are judged only by flat timing, and FF not at
  all by the pass (`runs/s13_t24_slice_budgets.rst`).
- In test mode the reset pins reset the ready flops and the stages behind
  them at the same edge, so a transfer offered at that edge is dropped
  (design review J2). The interface forbids transfers across a core reset
  in test mode.
- The slice's flow picks another reference register for its input
  budgets than sign-off does, so its view reads the fill inputs' hold
  about 10 ps better (10.55 ps on S12). The fast-corner ECO buffers every
  fill input under 15 ps, and the last ECO stage (`make slice-eco-hold`)
  every fill input still under 20 ps, which is a margin, not a cure. S12,
  built before that stage, missed hold by 3.5 ps at one fill input at
  sign-off. `repair_design` cannot mend slew on a read SPEF
  and sees none on placement estimates, so the slew ECO (`eco_slew.tcl`)
  chains buffers by script on the nets over 290 ps at SS (run S7).
- Release 1.1 is the first `make signoff` that ran through at one
  commit. Release 1.0's checkout moved forward three times
  (`runs/s9_t16_release.rst`), and T18's once (`runs/s10_t17_t18.rst`);
  a running `make` that has read `level.mk` before such a move judges
  later stamps out of date, so a checkout must not move during a run.
- The flow does not always repeat. S10 in a clean clone gave S9 byte for
  byte, but S11 from the same inputs did not: its clock tree stage ended
  0.1 um of HPWL apart, as S9 had from S8. Eight more runs of that stage
  from S11's placement gave four results, all from `optimize_mirroring`
  inside the stage's session; the same command run alone on the database
  written before it gave one result in six runs, at one and at four
  threads, and address randomization made no difference
  (`runs/s11_t19_release.rst`). Mirroring in a session of its own is the
  fix that this points to, and is not yet in the flow. T17 and T18 share
  their placement and tree stage exactly, at six and eight threads, and
  part at global routing (-47.3 ps against -31.4 ps before repair). S12,
  this machine's build from S11's inputs, ended that stage at another of
  those results (248403.4 um).
- The ECO's port balance chases a moving mean. Its clock sink buffers move
  the mean later (23 ps in T18's first round), and the next round then
  finds the request stages early again. The tree leaves some `u_stage0`
  and `u_stage1` output registers 38 to 81 um from their leaf, and those
  get sink buffers in the first round, which cost hold in the second.
- `repair_timing` stopped on RSZ-0074 in T16's second round, at a net
  whose flop pin straddles two routing cells. Fresh global routes,
  `pin_access` and placement parasitics did not avoid it, so the ECO
  repeats such a repair without buffering. That path ran on T16's
  database and has not been needed since.
- The last fixes' slew chains and swaps can speed up short paths and leave
  nets that they did not judge (T18: one hold miss, 10 slew pins). The
  stage `make top-eco-hold` after them repaired both on T18h, and in T19,
  within one `make signoff`, found no net over the slew limit and changed
  one cell.
- Margins are thin. S12h's setup is 2.9 ps at SS and its hold 7.4 ps at
  FF. T22h's hold is 6.3 ps at FF and its port skew 42.4 ps against
  44.45 ps, and flat timing's worst hold on S12h and T22h is 5.8 ps, in
  func at FF.
- The ECO rounds' detailed routing can stop with DRT-1231 on an untouched
  cell beside the changed ones (S8, T8, T9, T11, T15). The rounds then
  route in a child session again on a wider neighbourhood, which served
  in every earlier run. T15's first round stopped three times, each time
  on another scan flop whose neighbours had not changed, and failed. At a
  second stop the rounds now remove every signal wire and route the whole
  block from its guides. Outside the flow that routed T15's first round to
  0 violations in 33 minutes. No round of T16, T17 or T18 stopped on
  DRT-1231. Both rounds of T19 stopped once, at the same untouched flop
  pin (`u_ingress.g_feed[3].head_data[80]` D), and routed on the second
  attempt, as did T20's second round, T21c's first (at
  `u_stage1.out_data[71]` SE) and T22's first (at
  `u_ingress.g_feed[0].spare_data[48]` SE), so the last fallback has still not run
  inside a stage. Why the router loses
  the pin's access is not known (the routing layer range is not the
  cause).
- T11's setup was met by 1.3 ps at sign-off where the final stage's own
  view read +15.7 ps. On the one path traced in T11 the two views took
  their port delay from different reference registers (12 ps apart). On
  T16 the two agreed (-27.9 ps in both), on T18 the last stage's
  +21.5 ps became +27.2 ps at sign-off, and on T19 both read +17.3 ps.
  T22 showed why the registers differ: the flow chose its register with
  both corners loaded and before the SPEF was read; since 4378b22 it reads
  the SPEF first (the item on the ECO stages' budgets above).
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
  corners on S11 and T19.
- A view's input constraint assumes an ideal edge. Flat timing on T6 and
  S4 (`runs/flat_timing_abstract.rst`) found the slice's abstract
  optimistic at the far slices' inputs by up to 206 ps at the slow corner,
  because the top delivers slews up to 266 ps there. The abstract check
  drives the ports with ideal edges and does not see this. On T24, 184
  slice inputs are reached at over 100 ps of slew at SS, `fill_data` bits
  up to 268.5 ps behind BUFx2 drivers; flat timing's slack through them
  stays positive. Repeaters halfway along the long ones (stopped run T24b)
  sped 37 of 40 `fill_data` pins of `u_slice2` by up to 36.5 ps but
  delayed the strong drivers' nets into `core_rst_n` by 17 to 30 ps, and
  are not in the flow.
- Two drawn mutants survive, the top's 98 and the slice's 29. The slice's
  29 shows only with `scan_mode` high, where the outputs have no specified
  meaning (a copy of the RTL with it built in by hand gave outputs equal to
  the design's in all 12 bench runs). The test-mode bench run catches the
  top's 12 and 23 of T11's draw.
- With the register stages the top's draw changed, and its 98 is now
  `window_valid` stuck at 1 in `row_done <= window_valid & aligned_last`
  (`u_slice2.u_plane_decode`, `rtl/slice_plane_decode.sv` line 86). It
  changes no output of the slice, so no test can catch it. That `row_done`
  only enables the clock of the hold register `plane_weights`, which the
  mutant also loads after zero-run and error rows and in idle cycles after
  any row, because the align stage holds `aligned_last` between windows.
  The output stage reads `plane_weights` only for a bit-plane row without
  error, three edges after the row's last window. For such a row both
  versions load `plane_weights` one edge earlier from the same
  `row_weights`, which does not depend on `row_done`. The decoder's
  `row_done` and the output stage's row-end flops share the slice's reset,
  and with `scan_mode` high the gate is open in both versions. The
  sign-off's proof of the mutant did not finish within its time limit on
  the whole top, which is why it is listed as a survivor. A copy of the RTL with the change built
  in gave a signature over every output, at every falling edge of both
  clocks, equal to the design's in all 12 bench runs. Its `row_done`
  differed from the design's in every run (up to 23,906 cycles of one
  slice in `frees`), and in the three `resets` runs it loaded a partial
  row left by a reset in mid-row into `plane_weights`, which the next
  bit-plane row overwrote before any read. The decoder unit bench
  (`tb/slice_decode_tb.sv`), which checks every output cycle against its
  own decode, also passed on the copy with seeds 1 to 3.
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

## Release 1.2

Release 1.2 is tagged `v1.2`. It hands off the slice S12h and the top
T22h, the first pair with the fill port reset mend (design review J1):
`fill_tready` falls one edge before the ingress behind it enters reset.
It contains:

- the RTL, testbench, reference model, Murphi models, constraints, flow and
  sign-off configuration of both levels;
- the slice S12h and the top T22h, each of which reads SIGNOFF PASS with
  `signoff run --release` (slice 29 checks, top 30; top setup +20.1 ps at
  SS, hold +6.3 ps at FF; slice setup +2.9 ps, hold +7.4 ps);
- the hand-off views that `make views` builds from them
  (`doc/integration.rst`), which agree with the full levels within 2.2 ps
  at every port and corner (`make check-abstract`);
- flat timing across both levels, which passes in both modes at both
  corners with every slice budget met (least margin 26.0 ps).

Unlike release 1.1, release 1.2 was not built by one `make signoff` in a
clean clone. Its build folder was made up in this checkout over several
runs, each stage redone only where its inputs' content had changed: the
slice S12h and the top's synthesis, floorplan and placement in earlier
runs, the top's clock tree to last fixes in one `make signoff`, its
hold and slew stage in `make top-eco-hold` at a729ff2, and its final
stage, views and checks in `make signoff` at a729ff2 and again at
1e33793, which ran every step and passed. Every stamp matches the tagged
files. The runs are S12h (`runs/s12_t20_fill_reset.rst`) and T22h
(`runs/t22_clock_hops.rst`). A `make signoff` in a clean clone of the same files missed the top's
setup at SS by 55.3 ps (`fill_tvalid` into
`u_ingress.u_main_gate.u_icg/ENA`) and then the record check, so release
1.2 is not signed off.
`.ci/run` passed on a clean clone of the tag, with an empty HOME and
THREADS=8, in 4 minutes 59 seconds (11 steps). After the tag, the top's
sign-off configuration lost its `[[retimed]]` entry, and `signoff run
--release` on T22h read SIGNOFF PASS again without it (30 checks; the
`rtl` check proves every compare point), and `.ci/run` passed on a clean
clone of 2c4e67c in 4 minutes 58 seconds.

## Release 1.1

Release 1.1 is tagged `v1.1`. Its layouts and views were built by one
`make signoff` in a clean clone at commit 2e07254, with an empty `build/`,
and the checkout did not move during the run (17:31 to 23:36 on this
machine). The tagged commit adds to 2e07254 only run records, documents,
layout pictures and the recorded figures in `runs/signoff.csv`; no file
that the flow reads has changed. It contains:

- the RTL, testbench, reference model, Murphi models, constraints, flow and
  sign-off configuration of both levels, with the register stages;
- the slice S11 and the top T19, each of which reads SIGNOFF PASS with
  `signoff run --release` (28 and 29 checks);
- the hand-off views that `make views` builds from them
  (`doc/integration.rst`), which agree with the full levels within 2.5 ps
  at every port and corner (`make check-abstract`);
- flat timing across both levels, which passes in both modes at both
  corners with every slice budget met.

The runs are S11 and T19 (`runs/s11_t19_release.rst`). The flow does not
repeat exactly (see the known weaknesses), so a new `make signoff` at this
commit can end a few ps from these figures. `.ci/run` passed on a clean
clone of the tag, with an empty HOME, in 6 minutes 28 seconds.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layouts and views were built by `make
signoff TOP_FINAL_FROM=route` at commit 88aa3ef; the tagged commit adds
only documents and the rows of `signoff/pending`. It contains:

- the RTL, testbench, reference model, Murphi models, constraints, flow and
  sign-off configuration of both levels, with the register stages;
- the slice S9, which reads SIGNOFF PASS;
- the top T16 from its detailed routing with fill, which is not signed off:
  setup -27.9 ps at SS, hold -6.3 ps at FF, 161 data pins over the slew
  limit, clock slew and port skew at a few registers (`signoff/pending`).
  Its ECO rounds, which would repair these, stopped in the second round;
- the hand-off views that `make views` builds from them
  (`doc/integration.rst`), checked against the full levels by `make
  check-abstract` (within 1.8 ps);
- flat timing across both levels, which meets every slice budget in both
  modes and fails only on the top's own misses.

The runs are S9 and T16 (`runs/s9_t16_release.rst`). At the tag, `signoff
run --release` reads SIGNOFF PASS on the slice (28 checks) and SIGNOFF FAIL
on the top (26 pass; slack, clocks and electrical fail), and a plain
`signoff run` on the top reads SIGNOFF OPEN with those three on the
pending list. `.ci/run` passed on a clean clone of the tag in 8 minutes 15
seconds, beside the top's sign-off runs.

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
a table of steps with their times closes the run. On clean clones of this
machine it took 5 minutes 32 seconds at commit 17800a7, with a top flow
running beside it, 8 minutes 15 seconds at 98c4599, beside two
sign-off runs of the top, 5 minutes 0 seconds at 9e782ad, with the
reset edge bench among its 11 steps, 8 minutes 1 second at c404637
with `THREADS=4` beside a top flow, and 5 minutes 7 seconds at 902e5f5
with `THREADS=8` and an empty environment but PATH and the flow's
variables, each time with every step passing.

Other targets:

| Target | Result |
|---|---|
| `make sim TEST=workload` | the bench on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make slice-synth slice-floorplan slice-place slice-cts slice-route slice-droute slice-final slice-abstract` | slice stages under `build/wbuf_slice/`, to the GDS and the abstract |
| `make top-synth top-floorplan top-place top-cts top-route top-droute top-final` | top stages under `build/wbuf/`, to the GDS with the routed slice |
| `make slice-eco`, `make slice-eco-vt`, `make slice-eco-fast`, `make slice-eco-slew`, `make slice-eco-setup`, `make slice-eco-hold`, `make top-eco`, `make top-eco2`, `make top-eco-vt`, `make top-eco-fix`, `make top-eco-hold` | timing, hold and slew repair on the extracted routing, the slice's Vt swaps (after the slew chains, off the port paths) and its last fill input hold buffers; each level's final views come from its last ECO stage by default (`SLICE_FINAL_FROM`, `TOP_FINAL_FROM` take an earlier one) |
| `make scan-sim` | scan shift simulation through every chain of both levels, and its failing case |
| `make four-state` | four-state power-up in Icarus on the RTL and the top's gate netlist, and its failing case |
| `make reset-edge` | a core reset at 64 offsets of a stream and request traffic that never pause, with a check after every edge that the stage behind each ready holds what it accepted, on the RTL and on its failing case |
| `make flat-timing` | flat timing of both levels with extracted parasitics, slow and fast corners |
| `make check-targets` | floorplan, utilization, SLVT, channel and keep-out checks on the routed levels |
| `make signoff` | every level to GDS, `signoff run` on both, and the checks above |
| `make top-abstract` | the top's own LEF and Liberty views at three corners, for the chip |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode, the slice's budgets) in `build/views/`, described in `doc/integration.rst` |
| `make check-abstract` | each level's Liberty views against the full level at every port and corner, and the top's failing case |

`signoff run` is the sign-off. The project's own scripts cover what it does
not: the scan shift and four-state simulations, the reset edge bench, flat
timing, each level's views against the full level, and the floorplan
targets. Each of them was
seen to fail on its case in `tests/cases/`.

A stage reruns only when the content of its inputs changes. `build/` may be
a link to a cache folder.
