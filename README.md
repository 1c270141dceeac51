# Lanesboro-HLC

Lanesboro-HLC is a dual-band hopping link receiver controller in IHP SG13G2 at 117 MHz. It
takes interleaved I/Q samples from two RF front ends (900 MHz and 2.4 GHz), demodulates chirp
spread-spectrum (SF7 to SF9) and FSK packets with one shared dechirp and FFT engine, steers
each front end's synthesizer along its own hop sequence, and passes packets, configuration
and link-quality decisions over a 4-bit source-synchronous host link. The chip is one flat
level, `lanesboro`, with a 76-pad ring around the core `lanesboro_core`, nine SRAMs and an
L-shaped core that leaves the northeast corner empty.

<img src="runs/final_r7.png" width="320" alt="final GDS of run r7 with seal ring, fill not drawn">

**Release 1.0 is commit e9d5e66, signed off: SIGNOFF PASS.** Run r7, `make signoff` from a
clean checkout (an empty `build/`), built the flow from synthesis to the filled GDS, ran the
whole sign-off in every mode and corner (SIGNOFF PASS, figures in `runs/signoff.csv`) and
every own check (all passed); it is recorded in `runs/007_release_run.rst`. `signoff run
signoff/lanesboro.toml --release` on commit e9d5e66 with r7's build then gave SIGNOFF PASS
with 30 checks passed, the lock and the record among them (`runs/008_release_1_0.rst`).
`signoff/pending` is empty.

**The flow on main is one step past release 1.0 and is not signed off yet.** Commit 23744df
adds a diode beside every SRAM address and control input (ECO stage `12_eco_diodes`) and the
own check `make antenna-deck`, which runs the kit's KLayout antenna deck and a stricter copy
of it on the final GDS: on release 1.0's GDS the kit's deck passes and the stricter copy marks
five nets into the two sine SRAMs (ratios 209 to 253 against 200), a listed weakness of
release 1.0. Run r8 built the diode stage on a copy of r7's build (setup +0.051 ns by the
flow's extraction) and its sign-off was cut off; run r9, `make signoff` from a clean checkout
of 23744df, is the run that decides it. Until a run on main is recorded here, the figures
below are release 1.0's and `make signoff` on main will not reproduce them exactly: it adds
the diode stage after the hold rounds.

The table gives each target of the specification with its measured figure, the run that gave
it and the commit that made it (r7's flow is commit 635dff4).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C with OCV | 8.547 ns | +0.0965 ns (sign-off, func and bist; the flow's own extraction read +0.097) | r7, 635dff4 |
| Hold at slow, typical and fast | no violation | +0.0341 ns (sign-off, func and shift at the fast corner); removal +0.247 ns, recovery met | r7, 635dff4 |
| Clock slew at typical | at most 150 ps | 88.4 ps, 0 of 6,004 pins over; port skew 0.496 ns against 0.5 (func), 0.514 against 1.2 (shift) | r7, 635dff4 |
| Slew and capacitance | Liberty's limits | 0 pins over at every corner (the 54 pad pins that face the board are judged by their tables' range) | r7, 635dff4 |
| 512-point transform | at most 2,600 cycles | 2,354 | bench `test=workload`, `FIGURE transform_cycles` |
| Engine busy over the power workload | at least 90% | 97% | bench `test=workload`, `FIGURE engine_busy_pct` |
| Retune, last bin to load pulse | at most 32 cycles | 6 | bench `test=frames`, `FIGURE retune_cycles` |
| Die | at most 6,250,000 um2 | 2,496 um square, 6,230,016 um2 | r7, d889e3a |
| Cells | about 31,000 | 37,687 after synthesis, one butterfly | r7 |
| Utilization over the L | 52% on the final database | 51.71% on the final database (1.403 of 2.714 mm2), own check | r7, 635dff4 |
| Spare cells | at least 1.5% of cell area, every cell within 150 um | 2.22%; farthest cell 112.7 um | r7, 635dff4 |
| IR drop | 1.6% at the workload's power | 0.60% on VDD, 0.51% on VSS (68.7 mW) | r7, 635dff4 |
| Gate-level simulation, equivalence, RTL match | every run on both netlists | pass | r7, 635dff4 |
| Routing and LVS | no marker, no antenna violation, ports on Metal1 to Metal5 | routing 6 of 6 (top layer Metal5 included), antenna 0 nets, LVS 24 of 24 | r7, 635dff4 |
| DRC | clean | clean: no marker that sign-off counts (934 inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted) | r7, 635dff4 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 96.5% lines, 94.4% branches; mutants pass (9 survivors) | r7 |

Runs are described in `runs/runs.rst`.

## Open items and weaknesses

`signoff/pending` is empty: the last whole sign-off run (r7) found no item open. Weaknesses
that stay listed:

- Release 1.0's GDS passes the kit's KLayout antenna deck but not a stricter copy of it, in
  which only a diode on the net at the layer protects a gate: five nets into the address and
  control inputs of `u_sine_chirp` and `u_sine_twiddle` read cumulative ratios of 209 to 253
  against 200 (`runs/008_release_1_0.rst`). Sign-off's antenna check, which reads the LEF's
  antenna values, passes them. The diode stage on main answers it; it is not signed off yet.
- The port skew on `clk` in func and bist is 0.496 ns against its 0.5 ns limit (r7), the
  figure nearest its limit.
- The ECO's setup round cannot see nets that the router detoured; in r7 it was discarded
  (-0.110 to -0.147 ns by extraction, +0.151 by its estimate) and the electrical round after
  it, which buffers extracted violators, brought setup to +0.100 ns. The electrical round
  should run before the setup round.
- The hold rounds and the last electrical round judge only their own corner; sign-off then
  checked every mode and corner.
- Several RTL units were written after reading the reference model, which reduces the
  testbench's independence from the RTL.
- A half-bin carrier offset still gives adjacent-bin errors on many payloads, and the
  specification does not yet state the tolerated carrier offset.
- Nine mutant survivors remain (the mutant check passes at 26 of 30 and 14 of 20).
- The estimate ahead of extraction matches the extraction in total but not path by path
  (0.4 ns either way on single endpoints of run r5), so repair at global routing keeps a
  0.2 ns margin.
- The Liberty timing models of `make views` describe `host_rx_clk` to `host_tx_clk` as edge
  arcs whose falling arc is -18 ns, so the host link's outputs read wrong from a model; host
  timing at the next level should use the netlist with the SDC and SPEF views.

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
