# Lanesboro-HLC

Lanesboro-HLC is a dual-band hopping link receiver controller in IHP SG13G2 at 117 MHz. It
takes interleaved I/Q samples from two RF front ends (900 MHz and 2.4 GHz), demodulates chirp
spread-spectrum (SF7 to SF9) and FSK packets with one shared dechirp and FFT engine, steers
each front end's synthesizer along its own hop sequence, and passes packets, configuration
and link-quality decisions over a 4-bit source-synchronous host link. The chip is one flat
level, `lanesboro`, with a 76-pad ring around the core `lanesboro_core`, nine SRAMs and an
L-shaped core that leaves the northeast corner empty.

<img src="runs/final_r16.png" width="320" alt="final GDS of run r16 with seal ring, fill not drawn">

**Main is signed off: SIGNOFF PASS (run r16); it is not a release.** Since run r15 the two core
rings stand 5 um apart, as the kit's recommended rule TM2.bR asks of TopMetal2 beside the 10 um
rings, and the ECO repairs hold after its electrical round's buffers, repairs setup on the
placement estimate and again, in a last round, on the extraction, and routes again a cell that it
resizes in place (`runs/016_core_ring_space.rst`). Run r16 built that layout from synthesis on
commit 7124598 and ran `make signoff` on commit 86fcad4 (the commits between change documents
only): SIGNOFF PASS with 28 checks passed in every mode and corner (the lock is not applicable
in that checkout), figures in `runs/signoff.csv` and in the table below, and every own check
beside it passed. No `--release` run was made on main, so it is not
marked a release.

Since release 1.2 the RTL mends six receiver and reset defects, each with a testbench case that
fails on the earlier RTL (`runs/013_receiver_layout.rst`). An FSK band's tracking windows go
ahead of the other band's acquisition windows; a band synchronises only on a preamble; a timing
loop follows a transmitter chip clock up to 50 ppm off; a window command handed over before a
return to acquisition is dropped; with two butterflies a load waits for the chirp table; and
the host domain takes the core reset through timed logic only. The bench's `run_cleared` case
clears run inside a received packet, which must then fail and be counted.

**Release 1.2 (commit 0579a16) is not signed off.** It adds band hold (`LQE_CONFIG` bit 25) and
ID revision 0x02 to release 1.1 as a metal ECO: eight spare cells connected in Metal1 to
Metal5 and their vias, no cell added, moved, resized or removed. Its scripts
(`flow/eco_patch.tcl`, `flow/patch_final.tcl`, `flow/patch_timing.tcl`) run from that commit's
Makefile, `make base final gds signoff`, where `make base` rebuilds release 1.1 from commit
a65beca's own files. No whole run of that sequence has passed: run r12 rebuilt release 1.1's
flow to its first ECO round and was stopped so that r13 had the cores
(`runs/012_release_1_2_run.rst`).

**Release 1.1 is commit a65beca, signed off: SIGNOFF PASS.** Run r10, `make gds` and `make
signoff` from a clean checkout (an empty `build/`, brought forward three times between ECO stages,
as `runs/010_release_1_1_run.rst` states), built the flow from synthesis to the filled GDS, ran
the whole sign-off in every mode and corner (SIGNOFF PASS, 29 passed, figures in
`runs/signoff.csv`) and every own check of that commit beside it, all passing, `antenna-deck`
(the kit's deck and its stricter copy, 0 markers each) and `sram-pin-ratios` included.
`signoff run signoff/lanesboro.toml --release` on commit a65beca with r10's build then gave
SIGNOFF PASS with 30 checks passed, the lock and the record among them. It adds
to release 1.0 a diode of its own beside every SRAM address and control input, with Metal2 kept
out of the halo in front of those pins so that every route leaves them upward; the ECO's rounds
in a new order (electrical, setup, diodes, setup, port clock, hold, electrical); a port clock
round that balances the registers on port paths; and Liberty models whose forwarded host clock
and port arcs match the netlist. Its figures are in `runs/010_release_1_1_run.rst`. Release
1.1 is rebuilt by checking out a65beca and running `make gds signoff`.

**Release 1.0 is commit e9d5e66, signed off: SIGNOFF PASS.** Run r7, `make signoff` from a
clean checkout, gave SIGNOFF PASS with every own check of that commit passing, setup +0.0965 ns
and hold +0.0341 ns (`runs/007_release_run.rst`), and `signoff run --release` on e9d5e66 gave
SIGNOFF PASS with 30 checks passed (`runs/008_release_1_0.rst`). On its GDS the stricter
antenna deck, added later, marks five nets into the two sine SRAMs at 209 to 253 against 200.
Run r9 (`runs/009_diode_stage_run.rst`), main after release 1.0, passed sign-off but
not that deck (one net at 200.5). Release 1.0 is rebuilt by checking out e9d5e66 and running
`make signoff`.

The table gives each target of the specification with main's figure from run r16.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C with OCV | 8.547 ns | +0.199075 ns (sign-off, func and bist; the flow's own extraction read +0.199) | r16 |
| Hold at slow, typical and fast | no violation | +0.037031 ns (sign-off, fast, in every mode) | r16 |
| Clock slew at typical | at most 150 ps | 87.7 ps; port skew 0.216 ns against 0.5 (func and bist, slow), 0.563 against 1.2 (shift) | r16 |
| Slew and capacitance | Liberty's limits | electrical 28 of 28 (the pad pins that face the board are judged by their tables' range) | r16 |
| 512-point transform | at most 2,600 cycles | 2,354 | bench `test=workload`, `FIGURE transform_cycles` |
| Engine busy over the power workload | at least 90% | 97% | bench `test=workload`, `FIGURE engine_busy_pct` |
| Retune, last bin to load pulse | at most 32 cycles | 6 | bench `test=frames`, `FIGURE retune_cycles` |
| Transmitter chip-clock offset | 50 ppm either way (specification, Clock tolerance) | every packet received at +-50 ppm by the model over rates 0 to 4, F = 18 and 255 (`make timing-sweep`); the bench's `drift` case at +-100 ppm, SF7 | model, bench |
| Die | at most 6,250,000 um2 | 2,496 um square, 6,230,016 um2 | r16 |
| Cells | about 38,700 with one butterfly, as corrected after the first synthesis (first estimate about 31,000, before the host FIFOs of flip-flops and the complex multiply were counted) | 38,611 after synthesis, one butterfly | r16 |
| Utilization over the L | 52% on the final database | 51.94% on the final database (782,621 um2 of cells and 626,785 of SRAM, of 2.714 mm2), own check | r16 |
| Spare cells | at least 1.5% of cell area, every cell within 150 um | 1.64% in 109 groups; farthest cell 128.5 um | r16 |
| IR drop | 1.6% at the workload's power | 0.663% on VDD, 0.505% on VSS (68.0 mW) | r16 |
| Gate-level simulation, equivalence, RTL match | every run on both netlists | pass (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6) | r16 |
| Routing and LVS | no marker, no antenna violation, ports on Metal1 to Metal5 | routing 6 of 6 (top layer Metal5 included), antenna 0 nets by sign-off, LVS 24 of 24; the kit's KLayout antenna deck and its stricter copy 0 markers each; every SRAM input at most 164.4 by the per-layer reading (own checks) | r16 |
| DRC | clean | clean: no marker that sign-off counts (markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted); TM2.bR 0 markers by `make top-metal-spacing` (own check) | r16 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 96.8% lines, 94.7% branches; mutants 26 of 30 and 16 of 20 (8 survivors) | r16 |

Runs are described in `runs/runs.rst`.

## Open items and weaknesses

`signoff/pending` is empty: run r16's whole sign-off passed. The weaknesses below stay listed:

- The spare stage samples one row segment at each height, so rows beside a macro at a height
  already sampled further west get no group of their own (r13: 36 cells up to 253 um from a
  group above band B's capture memory). The ECO's spare round adds groups there, and since
  b4f59f6 it joins each new group to the supplies before marking its cells do-not-touch (r13's
  four new groups were on no supply net, which failed sign-off's grid check); the stage's
  sampling is unchanged.
- No stage before the ECO buffers the core-side net of an input pad: the placement-stage repair
  and the ECO's electrical round leave pad nets alone. `core_scan_mode` reaches eight clock
  gate copies over about 4 mm and carried 84 antenna diodes in r13, 2.0 ns of slew at the
  pad's output against 1.2. The ECO's pad round buffers such a net beside its pad, after
  routing, and fails if any input pad is left over its limits.
- The bench's `power_on` gives a first reset and release before the reset that it checks.
  From a random start a reset net can begin low and never fall, and in a zero-delay simulation
  a register whose clock is gated off during reset then keeps its random start. The RTL missed
  packets for this reason on 3 of 60 random starts of `review`, as r13's final netlist did on
  one (that netlist was not traced); the record of run r14 gives the cause. The silicon's
  reset is level-sensitive and does not need the first pulse, so the bench does not show how
  the chip leaves a power-on reset that never rose.
- The RTL's assertions in `engine.v` and `cond.v` are gated by the core reset, which starts
  high on some random starts, so an RTL run from a random start stops on them at 4 ns, before
  reset has acted (13 of 60 seeds of `review`). Sign-off's gate simulation runs netlists,
  which carry no assertions, and the bench starts from zero.
- A dry run of make (`make -n`) on a commit before 9fccf41 runs the recipes that call make
  and so starts stages for real.
- The mends since release 1.2 and the testbench cases that show them were written together for
  each defect, from the defect's report and the specification, so those cases are less
  independent of the RTL than the rest of the bench.
- The bench's twelve runs took 47 s in r14's sign-off against its 40 s budget, because the new
  cases run inside existing runs (the command allows twelve). Sign-off notes that this slows
  its gate-level and mutant checks. `.ci/run` took 13.0 minutes on commit ed543b1 from a clean
  clone with an empty HOME and the machine otherwise idle.
- Preamble detection needs candidates over 2N chips. At SF7 beside an SF9 search the windows
  come about 49 chips apart, which leaves about 30 chips before a preamble is detected too
  late for its sync word. A preamble whose windows fall below the detection threshold restarts
  the count, so a weak preamble can be missed sooner than with the earlier three-candidate
  rule. Tracking takes symbol 8 after at least four of eight preamble symbols at 0, 1 or N - 1,
  a chosen figure. The `no_preamble` case's band B part (another network's frames) passes on
  the earlier RTL too, so it guards against a regression only.
- The timing loop starts at symbol 10 of the first frame after a detection, so that frame
  drifts for about 14 symbols after the hunt chose the phase. At SF9 the model lost it once at
  70 ppm, so the 50 ppm tolerance has a thin margin there. The lean cannot tell a carrier
  offset from a timing error, so a carrier offset uses part of the timing range.
- The reference model does not compute the hunt's skipped, mixed-phase windows, and applies a
  hunt correction to the next window where the RTL applies it to the one after. No case
  reaches either difference.
- With two butterflies, `make engine-butterflies` finds the load and the second butterfly
  meeting on the chirp table through the engine's assertion: with the assertion removed from
  the earlier engine, the collisions in that bench changed no result.
- The untimed core-reset path cannot be shown in a zero-delay RTL simulation, so its test is
  `make reset-paths` (OpenSTA with clear arcs on), not a bench case.

- The port clock round corrects the port registers' skew on the routed database, not in the
  clock tree script: the tree's placement estimate put the four late registers 0.19 ns past
  the mean and routing 0.5 ns, which only the extraction shows. The tree script still balances
  whole taps.
- The host's logic is placed on both sides of the turned sine tables, so nets of its FIFO read
  multiplexer detour around them (about 1 mm of wire for a load 174 um away in r10). The ECO's
  electrical and setup rounds buffer and size those nets; placement was not changed.
- `make sram-pin-ratios` is the project's own per-layer reading of every SRAM input from the
  database's routes, the cells' LEF and the SRAM's GDS. It counts the SRAM's own Metal1 and each
  layer's wires from Metal2 to Metal5; it leaves out the routes' Metal1 and the cumulative via
  ratios, which the deck also checks. On run r14's final database it found the two inputs that
  the stricter KLayout deck marked, at 217.9 and 201.1 where the deck gave 218.0 and 201.2, and
  no other; on run r15's both find none. It has been compared with the deck on these two
  layouts only. The ECO's measured diode round acts on it, with a margin of 20 below the limit.
- The measured diode round's buffer ahead of the twiddle table's `A_BIST_ADDR[6]` is named in
  `flow/settings.tcl` from run r15's timing, not chosen by the round: on another layout it
  still goes in, whether that input is near the worst hold or not.
- The measured diode round places its diodes with the diode round's code, copied into
  `flow/eco_sram_diodes.tcl`, since a shared procedure would change the diode round's script
  and so every round after it.
- The Metal2 keep-outs of the diode round leave a 2 um strip along each SRAM's edge inside the
  pin group, where Metal2 can still run (5.7 um2 at worst in r10, against budgets of 26 um2
  and more).
- The hold rounds and the last electrical round judge only their own corner; sign-off then
  checked every mode and corner.
- Run r16's margins are smaller than run r15's, on the layout with the rings 2 um apart: setup
  +0.199 ns against +0.341 and hold +0.037 ns against +0.052.
- The ECO's setup rounds repair on the placement estimate. With the extraction read in,
  OpenROAD's `repair_timing -setup` stopped at its first move on run r16's layout (RSZ-0074, a
  net that the incremental global route found to reach 1 of its 8 pins), with or without
  rebuffering. The estimate reads the host's detoured nets up to 0.25 ns better than the
  extraction, so those rounds changed little on r16. The last setup round repairs on the
  extraction but only sizes cells up and swaps pins, the moves that ran there without the stop.
  The cause of RSZ-0074 was not found.
- Until commit f14fe21 an ECO round did not count a cell resized where it stood as touching its
  nets, so it kept the old wires on a cell whose pins could differ. Earlier runs' layouts passed
  LVS, and their databases are gone, so whether any round did so there was not looked at.
- The `run_cleared` case, the only one that clears run inside a received packet, was written
  knowing which RTL line the fault that it catches sits on, though its expected values come from
  the model. A mutant of the lost-timing abort in `demod_control.v` (a window late while a band
  tracks) survives the bench, since no case makes a band lose timing inside a packet. The
  interface specification names `PACKET_COUNT`'s failure fields CRC failures, while the
  specification's Payload section counts every failed packet there, a packet cut by run
  falling among them.
- Sign-off's DRC runs the kit's deck, whose statement of the recommended rule TM2.bR (5 um
  beside a TopMetal2 line wider than 5 um over a run of more than 50 um) finds nothing even on
  two 10 um lines 2 um apart (KLayout 0.30.8, both deep and flat); it states the rule as a
  separation of TopMetal2 from its own wide part. `make
  top-metal-spacing` checks that rule instead, on drawn TopMetal2 only as the kit's deck does,
  so the kit's TopMetal2 fill is not judged by it. The kit's other rules were not examined for
  the same kind of fault.
- Several RTL units were written after reading the reference model, which reduces the
  testbench's independence from the RTL.
- A half-bin carrier offset still gives adjacent-bin errors on many payloads, and the
  specification does not yet state the tolerated carrier offset.
- Eight mutant survivors remain (26 of 30 and 16 of 20 caught in r16's sign-off, against 85%
  and 70%).
- The estimate ahead of extraction matches the extraction in total but not path by path
  (0.4 ns either way on single endpoints of run r5), so repair at global routing keeps a
  0.2 ns margin.
- OpenSTA's `write_timing_model` states `host_tx_clk`, which is `host_rx_clk` forwarded
  through buffers and a pad, as `rising_edge` and `falling_edge` arcs whose opposite
  transitions hold no delay (-18 ns at slow). `make views` therefore takes that arc from a
  second model written without the `host_rx_clk` clock, where it is a positive combinational
  delay. The writer also states no OCV derate, whatever derates are set, so the derated
  arcs in the models are the netlist's own, found by the same path search that the
  comparison uses. That search is checked against the writer's arcs without derates only.
  A Liberty timing group holds one delay table, so each delay arc in the models is the latest
  path with the late derate, and the next level reads it as the earliest delay too. On
  run r16's final database the netlist's earliest change at an output comes up
  to 1.708 ns sooner than the model's delay at slow, 1.045 ns at typical and 0.682 ns at fast
  (`band_b_ctl_load` at 15 pF), most of it the gap between the early and late derates. Hold
  at the next level on paths from these outputs should therefore be timed on the netlist
  with the SDC and SPEF views.

## Hand-off views

`make views` (run by `make signoff`) writes these from the final database into
`build/flow/views/`, and reads each back with the tool that takes it; a read that fails or
warns fails the target.

| View | File |
|---|---|
| GDS with seal ring, fill, spares and decap | `lanesboro.gds` |
| Netlist, and a power-aware copy with supply pins | `lanesboro.v`, `lanesboro_pg.v` |
| SPEF by corner from the project's own extraction | `lanesboro_slow.spef`, `lanesboro_typ.spef`, `lanesboro_fast.spef` |
| SDC by mode, written against the final netlist | `lanesboro_func.sdc`, `lanesboro_shift.sdc`, `lanesboro_bist.sdc` |
| Liberty timing model in `func` by corner, with the constraints' OCV derates | `lanesboro_slow.lib`, `lanesboro_typ.lib`, `lanesboro_fast.lib` |
| Abstract LEF (outline, pins, obstructions) | `lanesboro.lef` |

OpenSTA's `write_timing_model` writes each model without the constraints' derates (0.95 early
and 1.05 late on cell and net delays), and `make views` says so. Every delay, setup, hold and
clock latency table of the written model is then replaced by the final netlist's value at each
load of the table, timed with its SPEF and the `func` constraints at the same corner, derates
included. Transition tables stay as written, since a derate does not scale a slew. The level
that reads a model must give its instance a cell derate of 1.0, or the derate is counted twice.

Each model is then compared arc by arc, at every load, with the derated netlist, and the model
as written with the netlist without derates. On run r15's final database all 168
arcs of each corner agree within 0.00001 ns both ways, and the derates move the written arcs
by up to 0.736 ns at slow, 0.451 ns at typical and 0.302 ns at fast. An arc more than 1 ps
off, a missing arc or a line that the comparison cannot read fails the target. Two cases under
`tests/cases/views/` must fail it. One moves a delay by 0.5 ns, and the other puts back one
hold arc as written without the derates.

`make pinout` writes `doc/pinout.rst` from the final database.

## RTL freeze

The RTL under `rtl/` was frozen at commit `73cf2f2`. The one later change, in 53354ad, adds
the simulation-only assertion `capture_phase` and the two registers that it reads to
`rtl/cond.v`, to prove the sample port's multicycle path; synthesis removes them and the
netlist's logic is unchanged. After freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message. Commit 6aa142e changes it because the
specification changed for release 1.2: `LQE_CONFIG` bit 25 (band hold) and the ID revision
0x02. Release 1.2 reached the layout as a metal ECO on release 1.1. Its scripts
(`flow/eco_patch.tcl`, `flow/patch_final.tcl`, `flow/patch_timing.tcl`) stay in the tree but
are outside the build and CI, and they run from the Makefile of commit 0579a16 (`make base
final gds signoff` there). On main, `make final` builds a new layout of the RTL. The receiver
and reset mends since then (commits 0d050e4, 5170138, 1316ea6 and 3601a04) each
name their failing case in the commit message.

## Tools

The project needs these tools on the machine, with the IHP SG13G2 kit under `$PDK_ROOT` and
the OpenROAD flow scripts' platform files under `$FLOW_HOME` (read for the kit's LEF,
Liberty and layer files, never run):

- `signoff` (1.6d), the sign-off command: only its SIGNOFF PASS signs the design off
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout
- Python 3 with numpy to regenerate the test cases (`make cases`)

## Test command

    bash .ci/run

`.ci/run` checks the tools and runs `make ci`: `signoff run` on the lock, the design
description, the testbench, coverage and mutants, the band hold mutants, the engine bench with
two butterflies against one, the four-state check, the band hold bench of the register file
and estimator with its failing case, the fill check, the TopMetal2 space check on the power grid
stage with its own cases, the flow through global placement with its
constraint, macro and supply checks and the floorplan check, the reset path check on the placed
database, and `signoff run --early` on it.

## Building

    make signoff                                              # whole sign-off, the own checks, views and pinout
    make synth scan floorplan pdn global_place spares place   # a new layout of the RTL, stage by stage
    make scan_chains clock_tree repair global_route detail_route eco final gds picture
    make antenna-deck                                         # the kit's KLayout antenna deck and a stricter copy on the GDS
    make top-metal-spacing                                    # TopMetal2 space beside lines wider than 5 um (TM2.bR) on the GDS
    make antenna-report ODB=... BEFORE=...                    # antenna ratios by region and the diodes by stage
    make sram-pin-ratios ROUTED_ODB=...                       # per-layer antenna ratios of every SRAM input
    make bench                                                # testbench on the RTL through sign-off
    make engine-butterflies                                   # engine with two butterflies against one, bit for bit
    make reset-paths RESET_ODB=...                            # reset requests through clears, with clear arcs timed
    make timing-sweep                                         # the model's packets against the chip-clock offset
    make cases                                                # regenerates tests/cases from the model

Every stage writes its database under `build/flow/` and runs again only when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `lanesboro.v` is the pad ring |
| `tb/` | the self-checking top-level testbench and the SRAM model with fault injection |
| `model/` | the bit-exact reference model and transmitter that write `tests/cases/` |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) |
| `flow/` | synthesis and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks for targets that `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, the interface specification and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
