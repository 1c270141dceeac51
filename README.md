# Lanesboro-HLC

Lanesboro-HLC is a dual-band hopping link receiver controller in IHP SG13G2 at 117 MHz. It
takes interleaved I/Q samples from two RF front ends (900 MHz and 2.4 GHz), demodulates chirp
spread-spectrum (SF7 to SF9) and FSK packets with one shared dechirp and FFT engine, steers
each front end's synthesizer along its own hop sequence, and passes packets, configuration
and link-quality decisions over a 4-bit source-synchronous host link. The chip is one flat
level, `lanesboro`, with a 76-pad ring around the core `lanesboro_core`, nine SRAMs and an
L-shaped core that leaves the northeast corner empty.

<img src="runs/final_r6.png" width="320" alt="final GDS of run r6 with seal ring, fill not drawn">

**The design is not signed off.** Run r6, on the 2.5 mm outline, is the latest build; its
sign-off, run in four groups side by side (timing, layout, logic, DRC), is recorded in
`runs/006_outline_closure.rst`, and every item still open is listed in `signoff/pending` and
below. Setup, hold, recovery and removal now pass in every mode at every corner. The table gives each target of the specification
with the latest measured figure, the run that gave it and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C with OCV | 8.547 ns | +0.209 ns (sign-off, func and bist; the flow's own extraction read +0.207) | r6, 1463452 |
| Hold at slow, typical and fast | no violation | +0.045 ns (sign-off, shift at the fast corner); recovery and removal met in every mode | r6, 1463452 |
| Clock slew at typical | at most 150 ps | 214.9 ps on 1 of 6,004 pins; port skew 0.51 ns, within the macro allowance | r6, 1463452 |
| Slew and capacitance | Liberty's limits | 42 pins over in slew at slow (2.90 ns worst), 1 SRAM output at 65.8 fF against 64 | r6, 1463452 |
| 512-point transform | at most 2,600 cycles | 2,354 | bench `test=workload`, `FIGURE transform_cycles` |
| Engine busy over the power workload | at least 90% | 97% | bench `test=workload`, `FIGURE engine_busy_pct` |
| Retune, last bin to load pulse | at most 32 cycles | 6 | bench `test=frames`, `FIGURE retune_cycles` |
| Die | at most 6,250,000 um2 | 2,496 um square, 6,230,016 um2 | r6, d889e3a |
| Cells | about 31,000 | 37,669 after synthesis, one butterfly | r1 |
| Utilization over the L | 52% on the final database | 52.21% on the final database (1.417 of 2.714 mm2), own check | r6, 1463452 |
| Spare cells | at least 1.5% of cell area, every cell within 150 um | 2.18%; farthest cell 111 um | r6, 1463452 |
| IR drop | 1.6% at the workload's power | 0.59% on VDD, 0.51% on VSS (68.7 mW) | r6, 1463452 |
| Gate-level simulation, equivalence, RTL match | every run on both netlists | pass | r6, 1463452 |
| Routing and LVS | no marker, no antenna violation, ports on Metal1 to Metal5 | routing 6 of 6 (top layer Metal5 included), antenna 0 nets, LVS 24 of 24 | r6, 1463452 |
| DRC | clean | clean: no marker that sign-off counts (934 inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted); r5 had 431 | r6, 1463452 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass (9 survivors) | CI at 53354ad |

Runs are described in `runs/runs.rst`.

## Open items and weaknesses

Every row of `signoff/pending` is an item that the last whole sign-off run found open, with
its figure and cause. In addition:

- Utilization. The new outline was sized from run r5's 1.40 mm2 for 51.5%, but run r6's
  repair uses no size-1 buffer, the core reset has its own tree and the BIST gate's copies
  carry delay chains, so the cells and SRAM take 1.415 mm2 at global routing (52.2%). The die
  is within 4 um of its limit, so the fix is in cell area, not outline.
- Slew after the ECO. A few long detoured nets (such as the `o21ai_1` `_38561_` into
  `u_multiply.data_real[5]_reg/D`, 0.2 pF of wire for 263 um of distance around the lower
  bank row) keep a slew above the 2.0 ns bound. The ECO's `repair_design` judges each net with
  its own estimate, not the extracted wire, so it resizes but does not buffer such a net.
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
