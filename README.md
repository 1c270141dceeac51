# Lanesboro-HLC

Lanesboro-HLC is a dual-band hopping link receiver controller in IHP SG13G2 at 117 MHz. It
takes interleaved I/Q samples from two RF front ends (900 MHz and 2.4 GHz), demodulates chirp
spread-spectrum (SF7 to SF9) and FSK packets with one shared dechirp and FFT engine, steers
each front end's synthesizer along its own hop sequence, and passes packets, configuration
and link-quality decisions over a 4-bit source-synchronous host link. The chip is one flat
level, `lanesboro`, with a 76-pad ring around the core `lanesboro_core`, nine SRAMs and an
L-shaped core that leaves the northeast corner empty.

<img src="runs/final_r8.png" width="320" alt="final GDS of runs r8 and r9 with seal ring, fill not drawn">

**Release 1.0 is commit e9d5e66, signed off: SIGNOFF PASS.** Run r7, `make signoff` from a
clean checkout (an empty `build/`), built the flow from synthesis to the filled GDS, ran the
whole sign-off in every mode and corner (SIGNOFF PASS) and every own check of that commit (all
passed), with setup +0.0965 ns and hold +0.0341 ns (`runs/007_release_run.rst`). `signoff run
signoff/lanesboro.toml --release` on commit e9d5e66 with r7's build then gave SIGNOFF PASS
with 30 checks passed, the lock and the record among them (`runs/008_release_1_0.rst`).

**Main is signed off by `signoff` but is not a release: one own check fails.** Main adds to
release 1.0 a diode beside every SRAM address and control input (ECO stage `12_eco_diodes`)
and the own check `make antenna-deck`, which runs the kit's KLayout antenna deck and a
stricter copy of it on the final GDS. Run r9, `make signoff` from a clean checkout of 087f943
(`runs/009_diode_stage_run.rst`), gave SIGNOFF PASS (29 passed, figures in
`runs/signoff.csv`) and every own check passed but `antenna-deck`: the kit's deck finds no
marker, the stricter copy one net into `u_sine_twiddle` at a cumulative ratio of 200.5 against
200 (on release 1.0's GDS it marked five nets, at 209 to 253). `signoff run
--release` on commit ad2810a with r9's build gave SIGNOFF PASS as well (30 passed, the record
included); the failing own check keeps main from being marked a release.
`signoff/pending` is empty. The table gives each target of the specification with run r9's
figure and the commit that made it; the commits on main after 087f943 change only records
and documents, so main's flow is r9's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C with OCV | 8.547 ns | +0.0505 ns (sign-off, func and bist; the flow's own extraction read +0.051) | r9, 087f943 |
| Hold at slow, typical and fast | no violation | +0.0327 ns (sign-off, func and shift at the fast corner); removal +0.247 ns, recovery met | r9, 087f943 |
| Clock slew at typical | at most 150 ps | 88.6 ps, 0 of 6,004 pins over; port skew 0.496 ns against 0.5 (func), 0.515 against 1.2 (shift) | r9, 087f943 |
| Slew and capacitance | Liberty's limits | 0 pins over at every corner (the 54 pad pins that face the board are judged by their tables' range) | r9, 087f943 |
| 512-point transform | at most 2,600 cycles | 2,354 | bench `test=workload`, `FIGURE transform_cycles` |
| Engine busy over the power workload | at least 90% | 97% | bench `test=workload`, `FIGURE engine_busy_pct` |
| Retune, last bin to load pulse | at most 32 cycles | 6 | bench `test=frames`, `FIGURE retune_cycles` |
| Die | at most 6,250,000 um2 | 2,496 um square, 6,230,016 um2 | r9, d889e3a |
| Cells | about 38,700 with one butterfly, as corrected after the first synthesis (first estimate about 31,000, before the host FIFOs of flip-flops and the complex multiply were counted) | 37,687 after synthesis, one butterfly | r9 |
| Utilization over the L | 52% on the final database | 51.75% on the final database (1.404 of 2.714 mm2), own check | r9, 087f943 |
| Spare cells | at least 1.5% of cell area, every cell within 150 um | 2.21%; farthest cell 112.7 um | r9, 087f943 |
| IR drop | 1.6% at the workload's power | 0.60% on VDD, 0.51% on VSS (68.7 mW) | r9, 087f943 |
| Gate-level simulation, equivalence, RTL match | every run on both netlists | pass | r9, 087f943 |
| Routing and LVS | no marker, no antenna violation, ports on Metal1 to Metal5 | routing 6 of 6 (top layer Metal5 included), antenna 0 nets by sign-off, LVS 24 of 24; the kit's KLayout antenna deck 0 markers, its stricter copy 1 net (own check, fails) | r9, 087f943 |
| DRC | clean | clean: no marker that sign-off counts (934 inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted) | r9, 087f943 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 96.5% lines, 94.4% branches; mutants 26 of 30 and 15 of 20 (9 survivors) | r9 |

Runs are described in `runs/runs.rst`.

## Open items and weaknesses

`signoff/pending` is empty: the last whole sign-off run (r9) found no item open. Open, and
the weaknesses that stay listed:

- Open: the own check `antenna-deck` fails on r9's GDS. The stricter copy of the kit's
  antenna deck, in which only a diode joined to the gate at the layer protects it, marks two
  gates of one net inside `u_sine_twiddle` near `A_ADDR[6]` and `A_BIST_ADDR[6]` at a
  cumulative ratio of 200.5 against 200, reached at Metal2; the diode that the net carries
  joins it above Metal2. The kit's deck and sign-off's antenna check pass it. On release 1.0's
  GDS the stricter copy marked five nets into the two sine SRAMs at 209 to 253
  (`runs/008_release_1_0.rst`), which the diode stage cleared.
- The port skew on `clk` in func and bist is 0.496 ns against its 0.5 ns limit (r7 and r9),
  the figure nearest its limit; setup is +0.0505 ns (r9), down from +0.0965 ns in release 1.0
  after the diode stage's rerouting.
- The ECO's setup round cannot see nets that the router detoured; in r7 and r9 it was discarded
  (-0.110 to -0.147 ns by extraction, +0.151 by its estimate) and the electrical round after
  it, which buffers extracted violators, brought setup to +0.100 ns. The electrical round
  should run before the setup round.
- The hold rounds and the last electrical round judge only their own corner; sign-off then
  checked every mode and corner.
- Several RTL units were written after reading the reference model, which reduces the
  testbench's independence from the RTL.
- A half-bin carrier offset still gives adjacent-bin errors on many payloads, and the
  specification does not yet state the tolerated carrier offset.
- Nine mutant survivors remain (26 of 30 and 15 of 20 caught in r9, against 85% and 70%).
- The estimate ahead of extraction matches the extraction in total but not path by path
  (0.4 ns either way on single endpoints of run r5), so repair at global routing keeps a
  0.2 ns margin.
- OpenSTA's `write_timing_model` states `host_tx_clk`, which is `host_rx_clk` forwarded
  through buffers and a pad, as `rising_edge` and `falling_edge` arcs whose opposite
  transitions hold no delay (-18 ns at slow). `make views` therefore takes that arc from a
  second model written without the `host_rx_clk` clock, where it is a positive combinational
  delay. The models carry no OCV derate, and the next level's derate restores it on their
  delay arcs but not on their setup and hold arcs, which read 0.22 to 0.44 ns (host inputs)
  and 0.36 to 0.50 ns (sample inputs) optimistic against the derated netlist at slow on a
  detail-routed database, so margins smaller than that at those ports should be timed on the
  netlist with the SDC and SPEF views.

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
| Liberty timing model in `func` by corner | `lanesboro_slow.lib`, `lanesboro_typ.lib`, `lanesboro_fast.lib` |
| Abstract LEF (outline, pins, obstructions) | `lanesboro.lef` |

Each Liberty model is then compared arc by arc with the final netlist, its SPEF and the `func`
constraints at the same corner, at the host, sample and control ports, with the derates left
out as the model has none. An arc more than 1 ps off, a missing arc or a line that the
comparison cannot read fails the target, and the case under `tests/cases/views/`, which moves
one arc by 0.5 ns, must fail it.

`make pinout` writes `doc/pinout.rst` from the final database.

## RTL freeze

The RTL under `rtl/` was frozen at commit `73cf2f2`. The one later change, in 53354ad, adds
the simulation-only assertion `capture_phase` and the two registers that it reads to
`rtl/cond.v`, to prove the sample port's multicycle path; synthesis removes them and the
netlist's logic is unchanged. After freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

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
description and the testbench, the flow through global placement with its constraint,
macro and supply checks and the floorplan check, and `signoff run --early` on the placed
database.

## Building

    make synth scan floorplan pdn global_place spares place   # flow stages, each with its checkpoint
    make scan_chains clock_tree repair global_route detail_route eco final gds picture
    make signoff                                              # whole sign-off, the own checks, views and pinout
    make antenna-deck                                         # the kit's KLayout antenna deck and a stricter copy on the GDS
    make antenna-report ODB=... BEFORE=...                    # antenna ratios by region and the diodes by stage
    make bench                                                # testbench on the RTL through sign-off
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
