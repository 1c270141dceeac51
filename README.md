# Lanesboro-HLC

Lanesboro-HLC is a dual-band hopping link receiver controller in IHP SG13G2 at 117 MHz. It
takes interleaved I/Q samples from two RF front ends (900 MHz and 2.4 GHz), demodulates chirp
spread-spectrum (SF7 to SF9) and FSK packets with one shared dechirp and FFT engine, steers
each front end's synthesizer along its own hop sequence, and passes packets, configuration
and link-quality decisions over a 4-bit source-synchronous host link. The chip is one flat
level, `lanesboro`, with a 76-pad ring around the core `lanesboro_core`, nine SRAMs and an
L-shaped core that leaves the northeast corner empty.

<img src="runs/final_r5.png" width="320" alt="final GDS with seal ring, fill not drawn">

The design is not signed off. The table gives each target of the specification with the
latest measured result and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C with OCV | 8.547 ns | -3.71 ns after the ECO stage (sign-off), BIST command fanout | r5 |
| Hold at slow, typical and fast | no violation | -0.23 ns in shift at the fast corner, one scan input; func and bist clean | r5 |
| Recovery and removal | no violation | -0.06 ns removal in shift at the fast corner; recovery met | r5 |
| Clock slew at typical | at most 150 ps | 202 ps on 2 of 5,991 pins | r5 |
| 512-point transform | at most 2,600 cycles | 2,354 | bench `test=workload`, `FIGURE transform_cycles` |
| Engine busy over the power workload | at least 90% | 97% | bench `test=workload`, `FIGURE engine_busy_pct` |
| Retune, last bin to load pulse | at most 32 cycles | 6 | bench `test=frames`, `FIGURE retune_cycles` |
| Cells | about 31,000 | 37,669 after synthesis, one butterfly | r1 |
| Utilization over the L | 52% on the final database | 54.6% | r5 |
| Spare cells | at least 1.5% of cell area, every cell within 150 um | 2.04%; 17 cells beyond 150 um (221 um worst) | r5 |
| Routing | no marker, no antenna violation | 0 router markers, 0 antenna nets; the 54 ports on the bond pads' TopMetal2 fail the Metal5 top-layer limit | r5 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | r5 |
| Gate-level simulation | every run on both netlists from random starts | pass | r5 |
| IR drop | 1.6% at the workload's power | 0.65% on VDD, 0.50% on VSS | r5 |
| DRC, LVS, density | clean | LVS passes; density passes; DRC 431 markers, 430 of them fill-to-fill spacing (MnFil.b) in the own metal fill | r5 |

Runs are described in `runs/runs.rst`. The signoff command's verdict on the r5 GDS is
SIGNOFF FAIL; every miss is listed in `signoff/pending`.

## RTL freeze

The RTL under `rtl/` is frozen at commit `73cf2f2`, the last commit that changed it. The
first whole sign-off runs called for no RTL change: the gate-level failures from random starts
were in the testbench's host-link monitor, which judged the link before reset had acted. After
freeze an RTL change needs a reason from a report, a review or a failing test, named in its
commit message.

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
    make signoff                                              # whole sign-off and the own checks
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
