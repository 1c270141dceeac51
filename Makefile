SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
REPORTS := $(BUILD)/reports
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
OPENROAD := openroad -no_init -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)
# Recipes call make through this copy: make runs every recipe line that names $(MAKE) even under
# -n, which ran the ECO setup stage's rounds during a dry run
SUBMAKE := $(MAKE)

# yosys-abc stalls where TMPDIR is long
export TMPDIR := /tmp
export BUILD RTL_FILES

.PHONY: timing-sweep band-hold-mutants sram-pin-ratios synth scan floorplan pdn global_place spares place scan_chains clock_tree repair global_route detail_route eco final gds picture check-floorplan check-design ci-flow early bench multicycle-self-test four-state cases ci signoff check-utilization clock-report check-scan check-bist antenna-deck top-metal-spacing views pinout clean-flow

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
spares: $(BUILD)/6_spares.odb
place: $(BUILD)/7_detail_place.odb $(REPORTS)/placement.png
scan_chains: $(BUILD)/8_scan_chains.odb
clock_tree: $(BUILD)/9_clock_tree.odb
repair: $(BUILD)/10_repair.odb
global_route: $(BUILD)/11_global_route.odb
detail_route: $(BUILD)/12_detail_route.odb
eco: $(BUILD)/12_eco_setup_last.odb
final: $(BUILD)/13_final.odb
gds: $(BUILD)/13_final.gds
picture: $(REPORTS)/final.png

# Each stage runs again only when the content of its inputs changes. A digest lists the stage's
# settings and the checksums of its files, and is rewritten only when that list differs, so make
# compares the outputs against a file whose date moves with content alone.
FORCE:

settings = echo 'source flow/settings.tcl; foreach a {$(1)} {puts [list $$a [lsort -stride 2 -index 0 [array get $$a]]]}' | tclsh
define digest
	@mkdir -p $(REPORTS)
	@{ $(call settings,$(1)); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FUNC_SDC = $(shell echo 'source flow/settings.tcl; puts $$sdc(func)' | tclsh)
ALL_SDC = $(shell echo 'source flow/settings.tcl; puts [lsort -unique [concat $$sdc(func) $$sdc(bist) $$sdc(shift)]]' | tclsh)

$(BUILD)/1_synth.digest: FORCE
	$(call digest,kit synth,$(RTL_FILES) flow/synth.tcl flow/abc.script)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.digest
	yosys -q -c flow/synth.tcl -l $(BUILD)/1_synth.log

$(BUILD)/2_scan.digest: $(BUILD)/1_synth.v FORCE
	$(call digest,kit synth scan,$(BUILD)/1_synth.v flow/scan.tcl flow/common.tcl)
$(BUILD)/2_scan.odb: $(BUILD)/2_scan.digest
	$(OPENROAD) flow/scan.tcl | tee $(BUILD)/2_scan.log

$(BUILD)/3_floorplan.digest: $(BUILD)/2_scan.odb FORCE
	$(call digest,kit floorplan,$(BUILD)/2_scan.odb flow/floorplan.tcl flow/common.tcl)
$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.digest
	$(OPENROAD) flow/floorplan.tcl | tee $(BUILD)/3_floorplan.log

$(BUILD)/4_pdn.digest: $(BUILD)/3_floorplan.odb FORCE
	$(call digest,kit floorplan pdn route,$(BUILD)/3_floorplan.odb flow/pdn.tcl flow/common.tcl)
$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.digest
	$(OPENROAD) flow/pdn.tcl | tee $(BUILD)/4_pdn.log

$(BUILD)/5_global_place.digest: $(BUILD)/4_pdn.odb FORCE
	$(call digest,kit sdc route place,$(BUILD)/4_pdn.odb flow/global_place.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/5_global_place.odb: $(BUILD)/5_global_place.digest
	$(OPENROAD) flow/global_place.tcl | tee $(BUILD)/5_global_place.log

$(BUILD)/6_spares.digest: $(BUILD)/5_global_place.odb FORCE
	$(call digest,kit floorplan spares,$(BUILD)/5_global_place.odb flow/spares.tcl flow/common.tcl)
$(BUILD)/6_spares.odb: $(BUILD)/6_spares.digest
	$(OPENROAD) flow/spares.tcl | tee $(BUILD)/6_spares.log

$(BUILD)/7_detail_place.digest: $(BUILD)/6_spares.odb FORCE
	$(call digest,kit sdc floorplan route place,$(BUILD)/6_spares.odb flow/detail_place.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/7_detail_place.odb $(BUILD)/7_detail_place.shapes &: $(BUILD)/7_detail_place.digest
	$(OPENROAD) flow/detail_place.tcl | tee $(BUILD)/7_detail_place.log

$(BUILD)/8_scan_chains.digest: $(BUILD)/7_detail_place.odb FORCE
	$(call digest,kit synth sdc route stitch,$(BUILD)/7_detail_place.odb flow/scan_chains.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/8_scan_chains.odb $(REPORTS)/scan_chains.txt &: $(BUILD)/8_scan_chains.digest
	$(OPENROAD) flow/scan_chains.tcl | tee $(BUILD)/8_scan_chains.log

$(BUILD)/9_clock_tree.digest: $(BUILD)/8_scan_chains.odb FORCE
	$(call digest,kit sdc route floorplan clock corners,$(BUILD)/8_scan_chains.odb flow/clock_tree.tcl flow/clock_report.tcl flow/corners.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/9_clock_tree.odb: $(BUILD)/9_clock_tree.digest
	$(OPENROAD) flow/clock_tree.tcl | tee $(BUILD)/9_clock_tree.log

# one session for each mode and corner, in the order that the settings give
REPAIR_STEPS = $(shell echo 'source flow/settings.tcl; puts $$repair(steps)' | tclsh)
$(BUILD)/10_repair.digest: $(BUILD)/9_clock_tree.odb FORCE
	$(call digest,kit sdc route corners repair,$(BUILD)/9_clock_tree.odb flow/repair.tcl flow/common.tcl $(ALL_SDC))
$(BUILD)/10_repair.odb: $(BUILD)/10_repair.digest
	input=$(BUILD)/9_clock_tree.odb; index=0; \
	for step in $(REPAIR_STEPS); do \
	    index=$$((index + 1)); name=$$index-$$step; \
	    STEP=$$name MODE=$${step%-*} CORNER=$${step#*-} INPUT=$$input OUTPUT=$(BUILD)/10_repair_$$name.odb \
	        $(OPENROAD) flow/repair.tcl | tee $(BUILD)/10_repair_$$name.log; \
	    input=$(BUILD)/10_repair_$$name.odb; \
	done; \
	cp $$input $@

$(BUILD)/11_global_route.digest: $(BUILD)/10_repair.odb FORCE
	$(call digest,kit sdc route groute antenna decap,$(BUILD)/10_repair.odb flow/global_route.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/11_global_route.odb: $(BUILD)/11_global_route.digest
	$(OPENROAD) flow/global_route.tcl | tee $(BUILD)/11_global_route.log

$(BUILD)/12_detail_route.digest: $(BUILD)/11_global_route.odb FORCE
	$(call digest,kit groute droute,$(BUILD)/11_global_route.odb flow/detail_route.tcl flow/common.tcl)
$(BUILD)/12_detail_route.odb: $(BUILD)/12_detail_route.digest
	$(OPENROAD) flow/detail_route.tcl | tee $(BUILD)/12_detail_route.log

# ECO rounds on the routed database, each timed with parasitics extracted from the database before it
CAPACITANCE_SCALE = $(shell echo 'source flow/settings.tcl; puts $$eco(capacitance_scale)' | tclsh)
$(BUILD)/%.spef: $(BUILD)/%.odb flow/extract.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/extract.tcl | tee $(BUILD)/$*_extract.log
	grep -q '^\*C_UNIT 1 PF' $@
	sed -i '0,/^\*DATE .*/s//*DATE "written by flow\/extract.tcl"/' $@
	set -- $(CAPACITANCE_SCALE); while [ $$# -gt 0 ]; do \
	    sed "0,/^\*C_UNIT 1 PF/s//*C_UNIT $$2 PF/" $@ > $(BUILD)/$*_$$1.spef; shift 2; \
	done

# The electrical round first, on the extraction of the routed database: a buffer on each net over its
# slew or capacitance bound, the detoured ones included, so that the setup rounds after it start
# from nets that their estimate can judge (run r7: a setup round ahead of it read +0.151 ns and
# the extraction -0.147 ns, its worst gate driving 0.175 pF of detoured wire)
$(BUILD)/12_eco_electrical.digest: $(BUILD)/12_detail_route.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair clock,$(BUILD)/12_detail_route.odb $(BUILD)/12_detail_route.spef flow/eco.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_electrical.odb: $(BUILD)/12_eco_electrical.digest
	ROUND=electrical MODE=func CORNER=slow INPUT=$(BUILD)/12_detail_route.odb SPEF=$(BUILD)/12_detail_route_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco.tcl | tee $(BUILD)/12_eco_electrical.log

# setup rounds at the slow corner, one a session, each on a fresh extraction of the one before,
# while setup is short of its target and the last round improved it
ECO_SETUP_ROUNDS = $(shell echo 'source flow/settings.tcl; puts $$eco(setup_rounds)' | tclsh)
$(BUILD)/12_eco_setup.digest: $(BUILD)/12_eco_electrical.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair,$(BUILD)/12_eco_electrical.odb $(BUILD)/12_eco_electrical.spef flow/eco.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_setup.odb: $(BUILD)/12_eco_setup.digest
	input=$(BUILD)/12_eco_electrical.odb; spef=$(BUILD)/12_eco_electrical_slow.spef; \
	for index in $$(seq $(ECO_SETUP_ROUNDS)); do \
	    output=$(BUILD)/12_eco_setup_round$$index.odb; \
	    ROUND=setup MODE=func CORNER=slow INDEX=$$index INPUT=$$input SPEF=$$spef OUTPUT=$$output \
	        $(OPENROAD) flow/eco.tcl | tee $(BUILD)/12_eco_setup_round$$index.log; \
	    input=$$output; \
	    grep -q '^next: again' $(REPORTS)/eco_setup_func_$${index}_round.txt || break; \
	    $(SUBMAKE) $(BUILD)/12_eco_setup_round$$index.spef; \
	    spef=$(BUILD)/12_eco_setup_round$${index}_slow.spef; \
	done; \
	cp $$input $@

# The diode round on the setup rounds' result: a diode beside each SRAM address and control input
# (flow/eco_diodes.tcl), judged at the slow corner in func
$(BUILD)/12_eco_diodes.digest: $(BUILD)/12_eco_setup.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair macro_diode,$(BUILD)/12_eco_setup.odb $(BUILD)/12_eco_setup.spef flow/eco.tcl flow/eco_diodes.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_diodes.odb: $(BUILD)/12_eco_diodes.digest
	ROUND=diodes MODE=func CORNER=slow INPUT=$(BUILD)/12_eco_setup.odb SPEF=$(BUILD)/12_eco_setup_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco_diodes.tcl | tee $(BUILD)/12_eco_diodes.log

# a setup round on the diode round's rerouted nets (run r9: 46 ps lost there with no round after it)
$(BUILD)/12_eco_diode_setup.digest: $(BUILD)/12_eco_diodes.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair,$(BUILD)/12_eco_diodes.odb $(BUILD)/12_eco_diodes.spef flow/eco.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_diode_setup.odb: $(BUILD)/12_eco_diode_setup.digest
	ROUND=setup MODE=func CORNER=slow INDEX=diodes INPUT=$(BUILD)/12_eco_diodes.odb SPEF=$(BUILD)/12_eco_diodes_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco.tcl | tee $(BUILD)/12_eco_diode_setup.log

# The port clock round on the setup rounds' result: each register on a port path that the tree
# clocks well past the registers' mean takes an earlier clock net (flow/eco_port_clock.tcl), and
# the stage fails if the extraction then leaves one beyond the limit. It runs ahead of the hold
# rounds, since a register moved earlier launches earlier (run r10: hold -0.032 ns at the slow
# corner when the round ran after them).
$(BUILD)/12_eco_port_clock.digest: $(BUILD)/12_eco_diode_setup.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair port_clock,$(BUILD)/12_eco_diode_setup.odb $(BUILD)/12_eco_diode_setup.spef flow/eco.tcl flow/eco_port_clock.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_port_clock.odb: $(BUILD)/12_eco_port_clock.digest
	ROUND=port_clock MODE=func CORNER=slow INPUT=$(BUILD)/12_eco_diode_setup.odb SPEF=$(BUILD)/12_eco_diode_setup_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco_port_clock.tcl | tee $(BUILD)/12_eco_port_clock.log

# hold at the fast corner, one mode a round, each on a fresh extraction of the round before
$(BUILD)/12_eco_hold_func.digest: $(BUILD)/12_eco_port_clock.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair,$(BUILD)/12_eco_port_clock.odb $(BUILD)/12_eco_port_clock.spef flow/eco.tcl flow/extract.tcl flow/common.tcl $(ALL_SDC))
$(BUILD)/12_eco_hold_func.odb: $(BUILD)/12_eco_hold_func.digest
	ROUND=hold MODE=func CORNER=fast INPUT=$(BUILD)/12_eco_port_clock.odb SPEF=$(BUILD)/12_eco_port_clock_fast.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco.tcl | tee $(BUILD)/12_eco_hold_func.log

# The bist mode's hold is not repaired here: after routing it was clean in every run, and its
# paths at the fast corner are the func mode's with the collars' gated clock.
$(BUILD)/12_eco_hold.digest: $(BUILD)/12_eco_hold_func.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair,$(BUILD)/12_eco_hold_func.odb $(BUILD)/12_eco_hold_func.spef flow/eco.tcl flow/extract.tcl flow/common.tcl $(ALL_SDC))
$(BUILD)/12_eco_hold.odb: $(BUILD)/12_eco_hold.digest
	ROUND=hold MODE=shift CORNER=fast INPUT=$(BUILD)/12_eco_hold_func.odb SPEF=$(BUILD)/12_eco_hold_func_fast.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco.tcl | tee $(BUILD)/12_eco_hold.log

# The electrical round once more on the later rounds' result, whose new wires and diodes can put a
# net over its bound again (run r7: an SRAM output at 70 fF against 64 after the first)
$(BUILD)/12_eco_last.digest: $(BUILD)/12_eco_hold.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair clock,$(BUILD)/12_eco_hold.odb $(BUILD)/12_eco_hold.spef flow/eco.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_last.odb: $(BUILD)/12_eco_last.digest
	ROUND=electrical MODE=func CORNER=slow INDEX=2 INPUT=$(BUILD)/12_eco_hold.odb SPEF=$(BUILD)/12_eco_hold_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco.tcl | tee $(BUILD)/12_eco_last.log

# The spare round on the last round's result: a group beside every cell that repair put out of a
# group's reach (flow/eco_spares.tcl)
$(BUILD)/12_eco_spares.digest: $(BUILD)/12_eco_last.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair spares spare_round,$(BUILD)/12_eco_last.odb $(BUILD)/12_eco_last.spef flow/eco.tcl flow/eco_spares.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_spares.odb: $(BUILD)/12_eco_spares.digest
	ROUND=spares MODE=func CORNER=slow INPUT=$(BUILD)/12_eco_last.odb SPEF=$(BUILD)/12_eco_last_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco_spares.tcl | tee $(BUILD)/12_eco_spares.log

# The pad round on the spare round's result: a buffer beside each input pad whose core-side output
# is over its Liberty limits, which the electrical round leaves alone (flow/eco_pads.tcl)
$(BUILD)/12_eco_pads.digest: $(BUILD)/12_eco_spares.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair pad_round,$(BUILD)/12_eco_spares.odb $(BUILD)/12_eco_spares.spef flow/eco.tcl flow/eco_pads.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_pads.odb: $(BUILD)/12_eco_pads.digest
	ROUND=pads MODE=func CORNER=slow INPUT=$(BUILD)/12_eco_spares.odb SPEF=$(BUILD)/12_eco_spares_slow.spef OUTPUT=$@ \
	    $(OPENROAD) flow/eco_pads.tcl | tee $(BUILD)/12_eco_pads.log

# The measured diode round on the pad round's result: the per-layer reading of every SRAM input
# on that database, then a diode beside each input over sram_diode(ratio) (flow/eco_sram_diodes.tcl).
# The stage fails if the reading of its own result finds an SRAM input over 200.
SRAM_DIODE_SCRIPTS := flow/eco_sram_diodes.tcl scripts/sram_pin_routes.tcl scripts/sram_pin_ratios.py scripts/sram_antenna.py
$(BUILD)/12_eco_sram_diodes.digest: $(BUILD)/12_eco_pads.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair macro_diode sram_diode,$(BUILD)/12_eco_pads.odb $(BUILD)/12_eco_pads.spef flow/eco.tcl $(SRAM_DIODE_SCRIPTS) flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_sram_diodes.odb: $(BUILD)/12_eco_sram_diodes.digest
	$(SUBMAKE) sram-pin-ratios ROUTED_ODB=$(BUILD)/12_eco_pads.odb SRAM_PINS_DIR=$(BUILD)/12_eco_sram_diodes_input SRAM_RATIO_FLAGS=--table-only
	ROUND=sram_diodes MODE=func CORNER=slow INPUT=$(BUILD)/12_eco_pads.odb SPEF=$(BUILD)/12_eco_pads_slow.spef \
	    RATIOS=$(BUILD)/12_eco_sram_diodes_input/ratios.txt OUTPUT=$@ \
	    $(OPENROAD) flow/eco_sram_diodes.tcl | tee $(BUILD)/12_eco_sram_diodes.log
	$(SUBMAKE) sram-pin-ratios ROUTED_ODB=$@ SRAM_PINS_DIR=$(BUILD)/12_eco_sram_diodes_output

# The last setup round on the measured diode round's result, repairing on the extraction by sizing
# and pin swaps (flow/eco_setup_last.tcl). Its routes may pass SRAM inputs, so its result is read
# for antennas as the measured diode round's is.
$(BUILD)/12_eco_setup_last.digest: $(BUILD)/12_eco_sram_diodes.spef FORCE
	$(call digest,kit corners route groute droute antenna decap eco repair,$(BUILD)/12_eco_sram_diodes.odb $(BUILD)/12_eco_sram_diodes.spef flow/eco.tcl flow/eco_setup_last.tcl flow/extract.tcl flow/common.tcl $(FUNC_SDC))
$(BUILD)/12_eco_setup_last.odb: $(BUILD)/12_eco_setup_last.digest
	ROUND=setup_last MODE=func CORNER=slow INPUT=$(BUILD)/12_eco_sram_diodes.odb SPEF=$(BUILD)/12_eco_sram_diodes_slow.spef \
	    OUTPUT=$@ $(OPENROAD) flow/eco_setup_last.tcl | tee $(BUILD)/12_eco_setup_last.log
	$(SUBMAKE) sram-pin-ratios ROUTED_ODB=$@ SRAM_PINS_DIR=$(BUILD)/12_eco_setup_last_output

$(BUILD)/13_final.digest: $(BUILD)/12_eco_setup_last.odb FORCE
	$(call digest,kit floorplan route droute decap macro_diode,$(BUILD)/12_eco_setup_last.odb flow/final.tcl flow/terminals.tcl flow/common.tcl)
$(BUILD)/13_final.odb $(BUILD)/13_final.def $(BUILD)/13_final.v &: $(BUILD)/13_final.digest
	$(OPENROAD) flow/final.tcl | tee $(BUILD)/13_final.log

# GDS: the DEF streamed with the kit's cell layouts, then the seal ring, the kit's TopMetal1 and
# TopMetal2 fill, and the Activ, GatPoly and Metal1 to Metal5 fill
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS_SETTINGS = $(shell echo 'source flow/settings.tcl; puts "--tech $$gds(tech) --map $$gds(map) --lef $$kit(tech_lef) $$kit(lefs) --gds $$gds(cells)"' | tclsh)
GDS_ALLOW_EMPTY = $(shell echo 'source flow/settings.tcl; puts $$gds(allow_empty)' | tclsh)
DIE_SIZE = $(shell echo 'source flow/settings.tcl; lassign $$floorplan(die) x1 y1 x2 y2; puts "-rd width=[expr {$$x2 - $$x1}] -rd height=[expr {$$y2 - $$y1}]"' | tclsh)
$(BUILD)/13_final.gds: $(BUILD)/13_final.def flow/stream_gds.py flow/fill.py
	$(PYTHON) flow/stream_gds.py --def $(BUILD)/13_final.def --top lanesboro $(GDS_SETTINGS) --allow_empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(BUILD)/13_streamed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py $(DIE_SIZE) -rd input=$(BUILD)/13_streamed.gds -rd output=$(BUILD)/13_sealed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(BUILD)/13_top_metal_fill.gds -rd no_activ -rd no_metal \
	    $(BUILD)/13_sealed.gds
	$(PYTHON) flow/fill.py --input $(BUILD)/13_top_metal_fill.gds --output $@

$(REPORTS)/placement.png: $(BUILD)/7_detail_place.shapes flow/picture.py
	$(PYTHON) flow/picture.py $< $@

# the final layout, fill left out
$(REPORTS)/final.png: $(BUILD)/13_final.gds flow/gds_picture.py
	$(PYTHON) flow/gds_picture.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@

# the checks on a database, the placed one unless ODB names another
ODB ?= $(BUILD)/7_detail_place.odb
check-design:
	for mode in func bist shift; do MODE=$$mode ODB=$(ODB) $(OPENROAD) flow/check_design.tcl; done
check-floorplan:
	ODB=$(ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Antenna ratios by region of the L on a routed database, and its diodes by region and by the stage
# that added them (from the stage databases beside it). With BEFORE, an earlier routed database,
# also the nets that failed there and what changed on them.
ANTENNA_STAGES = 11_global_route 12_detail_route 12_eco_electrical \
    $(sort $(basename $(notdir $(wildcard $(dir $(ODB))12_eco_setup_round*.odb)))) 12_eco_setup 12_eco_diodes \
    12_eco_diode_setup 12_eco_port_clock 12_eco_hold_func 12_eco_hold 12_eco_last 12_eco_spares 12_eco_pads 12_eco_sram_diodes 12_eco_setup_last
.PHONY: antenna-report
antenna-report:
	mkdir -p $(REPORTS)
	ODB=$(ODB) BEFORE=$(BEFORE) OUTPUT=$(REPORTS)/antenna_regions.txt \
	    STAGES="$(strip $(foreach stage,$(ANTENNA_STAGES),$(if $(wildcard $(dir $(ODB))$(stage).odb),$(stage))))" \
	    $(OPENROAD) -threads 4 scripts/antenna_report.tcl

# the flow through global placement, with its checks
ci-flow: $(BUILD)/5_global_place.odb
	$(SUBMAKE) check-design ODB=$(BUILD)/5_global_place.odb
	$(SUBMAKE) check-floorplan ODB=$(BUILD)/5_global_place.odb

# constraints and placement before routing, in every mode and corner
early: $(BUILD)/5_global_place.odb
	signoff run signoff/lanesboro.toml --early $(BUILD)/5_global_place.odb --out build/signoff-early

# Sign-off: the whole flow to GDS, the signoff command in every mode and corner, then the
# project's own checks, each a make target that fails on a miss. All run, and the target fails if
# any of them failed.
SIGNOFF_CHECKS ?= review-band-hold reset-paths check-utilization clock-report check-scan check-bist four-state check-fill antenna-deck top-metal-spacing sram-pin-ratios multicycle-self-test band-hold-mutants engine-butterflies views pinout
FINAL_ODB := $(BUILD)/13_final.odb
NETLIST ?= $(BUILD)/13_final.v

# utilization over the L, spare groups, decap in every row gap and the empty corner
check-utilization:
	ODB=$(FINAL_ODB) FINAL=1 $(OPENROAD) scripts/check_utilization_spares.tcl

# insertion delay and skew at both arm ends and at the port registers, slow and fast
clock-report:
	ODB=$(FINAL_ODB) $(OPENROAD) scripts/clock_report.tcl

# a shift through every scan chain of the final netlist
check-scan:
	$(PYTHON) scripts/scan_shift_check.py $(NETLIST) --chains $(REPORTS)/scan_chains.txt --work build/checks/scan

# memory BIST on the final netlist, passing and with a stuck cell
check-bist:
	$(PYTHON) scripts/bist_netlist_check.py $(NETLIST) --work build/checks/bist

# metal fill rules on a generated routed window filled by flow/fill.py, and the check's own failing case
.PHONY: check-fill
# the kit's KLayout antenna deck and a stricter copy of it on the final GDS (about 50 minutes)
ANTENNA_THREADS ?= 4
antenna-deck: $(BUILD)/13_final.gds
	$(PYTHON) scripts/antenna_deck.py --gds $(BUILD)/13_final.gds --top lanesboro --out build/checks/antenna \
	    --threads $(ANTENNA_THREADS)

# Per-layer cumulative antenna ratios of every SRAM signal input on a routed database: the SRAM's
# own gates and metal from its GDS, the routes and every terminal of each net (gates, drains and
# diodes) from the database; fails on a pin over 200 (scripts/sram_pin_ratios.py)
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ROUTED_ODB ?= $(FINAL_ODB)
SRAM_PINS_DIR ?= build/checks/sram_pins
SRAM_RATIO_FLAGS ?=
sram-pin-ratios:
	mkdir -p $(SRAM_PINS_DIR)
	for master in $(SRAM_MASTERS); do \
	    $(PYTHON) scripts/sram_antenna.py --gds $(SRAM_KIT)/gds/$$master.gds --lef $(SRAM_KIT)/lef/$$master.lef \
	        --cell $$master --out $(SRAM_PINS_DIR)/$$master.txt; \
	done
	ODB=$(ROUTED_ODB) PINS=$(SRAM_PINS_DIR)/pins.txt DEF=$(SRAM_PINS_DIR)/routed.def \
	    $(OPENROAD) scripts/sram_pin_routes.tcl
	$(PYTHON) scripts/sram_pin_ratios.py --def $(SRAM_PINS_DIR)/routed.def --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --cell-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --pins $(SRAM_PINS_DIR)/pins.txt --out $(SRAM_PINS_DIR)/ratios.txt $(SRAM_RATIO_FLAGS) \
	    --inside $(foreach master,$(SRAM_MASTERS),$(master)=$(SRAM_PINS_DIR)/$(master).txt)

# TopMetal2 space beside lines wider than 5 um (the kit's recommended rule TM2.bR, which the kit's
# deck states in a form that finds nothing), on the final GDS and, in CI, on the power grid stage
# streamed with its pads; each run checks the script's own cases first
.PHONY: top-metal-spacing top-metal-spacing-pdn
top-metal-spacing: $(BUILD)/13_final.gds
	$(PYTHON) scripts/top_metal_spacing.py --gds $(BUILD)/13_final.gds --top lanesboro --out build/checks/top_metal_spacing
top-metal-spacing-pdn: $(BUILD)/4_pdn.odb
	mkdir -p build/checks/top_metal_spacing_pdn
	ODB=$< DEF=build/checks/top_metal_spacing_pdn/4_pdn.def $(OPENROAD) scripts/write_def.tcl
	$(PYTHON) flow/stream_gds.py --def build/checks/top_metal_spacing_pdn/4_pdn.def --top lanesboro $(GDS_SETTINGS) \
	    --allow_empty '$(GDS_ALLOW_EMPTY)' --out build/checks/top_metal_spacing_pdn/4_pdn.gds
	$(PYTHON) scripts/top_metal_spacing.py --gds build/checks/top_metal_spacing_pdn/4_pdn.gds --top lanesboro \
	    --out build/checks/top_metal_spacing_pdn

check-fill:
	$(PYTHON) scripts/check_fill.py --window build/checks/fill
	$(PYTHON) scripts/check_fill.py --self-test build/checks/fill_self_test

# Hand-off views of the final database: GDS, netlists, abstract, SPEF and Liberty by corner, SDC by
# mode. One session a view; each view is then read back by the tool that takes it, and a session
# that fails or warns fails the target.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_MODES = $(shell echo 'source flow/settings.tcl; puts [lsort [array names sdc]]' | tclsh)
VIEW_CORNERS = $(shell echo 'source flow/settings.tcl; puts "$$corners(names) typ"' | tclsh)
# Each model arc is compared with the netlist at every load of its table, the model with the
# constraints' derates and the model as write_timing_model wrote it without them. Both are OpenSTA
# on the same parasitics and the models round their values to 0.00001 ns, so a correct arc agrees
# to that rounding (0.00001 ns at most on a routed database with extraction). 1 ps leaves room for
# the rounding alone.
MODEL_TOLERANCE_NS = 0.001
views: $(BUILD)/13_final.gds $(BUILD)/13_final.spef
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(BUILD)/13_final.gds $(VIEWS)/lanesboro.gds
	cp $(BUILD)/13_final.spef $(VIEWS)/lanesboro_typ.spef
	set -- $(CAPACITANCE_SCALE); while [ $$# -gt 0 ]; do cp $(BUILD)/13_final_$$1.spef $(VIEWS)/lanesboro_$$1.spef; shift 2; done
	session() { \
	    log=$(VIEWS_WORK)/$$1.log; shift; \
	    env "$$@" $(OPENROAD) flow/views.tcl 2>&1 | tee $$log; \
	    if grep -E '^(\[(WARNING|ERROR) |Warning: |Error: )' $$log; then echo "$$log: the session warns"; return 1; fi; \
	}; \
	session layout VIEW=layout; \
	for mode in $(VIEW_MODES); do session sdc_$$mode VIEW=sdc MODE=$$mode; done; \
	for corner in $(VIEW_CORNERS); do session model_$$corner VIEW=model CORNER=$$corner; done; \
	for corner in $(VIEW_CORNERS); do session derate_model_$$corner VIEW=derate_model CORNER=$$corner; done; \
	session check_layout VIEW=check_layout; \
	for corner in $(VIEW_CORNERS); do session check_func_$$corner VIEW=check_timing MODE=func CORNER=$$corner; done; \
	for mode in $(filter-out func,$(VIEW_MODES)); do \
	    session check_$${mode}_$(firstword $(VIEW_CORNERS)) VIEW=check_timing MODE=$$mode CORNER=$(firstword $(VIEW_CORNERS)); \
	done; \
	for corner in $(VIEW_CORNERS); do session check_model_$$corner VIEW=check_model CORNER=$$corner; done; \
	for corner in $(VIEW_CORNERS); do \
	    session compare_model_$$corner VIEW=compare_model CORNER=$$corner TOLERANCE=$(MODEL_TOLERANCE_NS); \
	done; \
	for case in tests/cases/views/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    arc=$$(tclsh $$case $(VIEWS)/lanesboro_$(firstword $(VIEW_CORNERS)).lib $(VIEWS_WORK)/$$name.lib \
	        $(VIEWS_WORK)/$(firstword $(VIEW_CORNERS))/written.lib); \
	    if VIEW=compare_model CORNER=$(firstword $(VIEW_CORNERS)) MODEL=$(VIEWS_WORK)/$$name.lib TOLERANCE=$(MODEL_TOLERANCE_NS) \
	        $(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/$$name.log 2>&1; then \
	        echo "FAIL the model comparison accepts $$case"; exit 1; \
	    fi; \
	    if [ "$$(grep '^FAIL' $(VIEWS_WORK)/$$name.log)" != "$$(grep -F "FAIL model arc: $$arc " $(VIEWS_WORK)/$$name.log)" ] \
	        || ! grep -qF "FAIL model arc: $$arc " $(VIEWS_WORK)/$$name.log; then \
	        cat $(VIEWS_WORK)/$$name.log; echo "FAIL the model comparison stops on $$case for another reason than $$arc"; exit 1; \
	    fi; \
	    grep '^FAIL' $(VIEWS_WORK)/$$name.log; echo "PASS the model comparison refuses $$case"; \
	done
	ls -l $(VIEWS)
	for corner in $(VIEW_CORNERS); do grep -h '^lanesboro_.*\.lib: \|^written\.lib' $(VIEWS_WORK)/compare_model_$$corner.log; done

# Pinout from the final database. The script must refuse settings that disagree with the database
# on a pad's side or order, or with the RTL on a scan chain's pins: each case under
# tests/cases/pinout moves or swaps pads or chain pins.
pinout:
	mkdir -p build/checks/pinout
	for case in tests/cases/pinout/*.tcl; do \
	    name=build/checks/pinout/$$(basename $$case .tcl); \
	    if SETTINGS=$$case ODB=$(FINAL_ODB) OUTPUT=$$name.rst $(OPENROAD) scripts/pinout.tcl > $$name.log 2>&1; then \
	        echo "FAIL pinout accepts $$case"; exit 1; \
	    fi; \
	    if ! grep -q '^FAIL pinout: ' $$name.log; then \
	        cat $$name.log; echo "FAIL pinout stops on $$case for another reason"; exit 1; \
	    fi; \
	    grep '^FAIL' $$name.log; echo "PASS pinout refuses $$case"; \
	done
	ODB=$(FINAL_ODB) OUTPUT=doc/pinout.rst $(OPENROAD) scripts/pinout.tcl

# The own checks run beside the signoff command, which writes its lines to build/signoff-full.log
# and prints them at the end.
signoff: $(BUILD)/1_synth.v $(BUILD)/13_final.gds $(BUILD)/13_final.spef
	failed=0; \
	signoff run signoff/lanesboro.toml --record --out build/signoff-full > build/signoff-full.log 2>&1 & command=$$!; \
	for check in $(SIGNOFF_CHECKS); do $(SUBMAKE) $$check || failed=1; done; \
	wait $$command || failed=1; \
	cat build/signoff-full.log; \
	exit $$failed

# The core reset reaches host registers only through the synchronizer, and every path from a reset
# request through a clear settles within the host period, in every mode at both corners, with
# OpenSTA's clear arcs on (the timer leaves them out by default). The check must also fail with a
# host clock of 0.5 ns.
RESET_ODB ?= $(FINAL_ODB)
.PHONY: reset-paths reset-paths-placed
reset-paths-placed: $(BUILD)/5_global_place.odb
	$(SUBMAKE) reset-paths RESET_ODB=$(BUILD)/5_global_place.odb
reset-paths:
	for corner in $$(echo 'source flow/settings.tcl; puts $$corners(names)' | tclsh); do \
	    spef=; if [ "$(RESET_ODB)" = "$(FINAL_ODB)" ]; then spef=SPEF=$(BUILD)/13_final_$$corner.spef; fi; \
	    for mode in $(VIEW_MODES); do env $$spef MODE=$$mode CORNER=$$corner ODB=$(RESET_ODB) $(OPENROAD) scripts/reset_paths.tcl; done; \
	done
	if HOST_PERIOD=0.5 MODE=func CORNER=slow ODB=$(RESET_ODB) $(OPENROAD) scripts/reset_paths.tcl > build/reset_paths_self_test.log 2>&1; then \
	    echo "FAIL the reset path check accepts a 0.5 ns host clock"; exit 1; \
	fi
	grep '^FAIL reset paths: .*misses the host period' build/reset_paths_self_test.log
	echo "PASS the reset path check refuses a 0.5 ns host clock"

# lock, design description, testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/lanesboro.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# stimulus and expected results, generated by the reference model
cases:
	$(PYTHON) model/cases.py tests/cases

# packets of the reference model against the transmitter's chip-clock offset (minutes)
timing-sweep:
	cd model && $(PYTHON) timing_sweep.py

# each multicycle assertion of the bench, seen to fail on a run that breaks its relation
multicycle-self-test:
	$(PYTHON) scripts/multicycle_self_test.py --work build/checks/multicycle

# The register file and the estimator around band hold, cycle by cycle (Icarus), and the same
# bench on a copy of the estimator whose band hold is cut out, which must fail
BAND_HOLD_RTL = rtl/host_registers.v rtl/lqe_band.v rtl/quarter_log.v
.PHONY: review-band-hold
review-band-hold:
	mkdir -p build/checks/band_hold
	iverilog -g2012 -o build/checks/band_hold/sim tests/cases/review_band_hold/lqe_band_hold_tb.sv $(BAND_HOLD_RTL) rtl/lqe.v
	vvp -n build/checks/band_hold/sim | tee build/checks/band_hold/sim.log
	tail -2 build/checks/band_hold/sim.log | grep -q '^BENCH PASS'
	sed 's/switch_band \&\& !band_hold;/switch_band;/' rtl/lqe.v > build/checks/band_hold/lqe_cut.v
	! cmp -s rtl/lqe.v build/checks/band_hold/lqe_cut.v
	iverilog -g2012 -o build/checks/band_hold/sim_cut tests/cases/review_band_hold/lqe_band_hold_tb.sv $(BAND_HOLD_RTL) build/checks/band_hold/lqe_cut.v
	vvp -n build/checks/band_hold/sim_cut > build/checks/band_hold/sim_cut.log
	if grep -q '^BENCH PASS' build/checks/band_hold/sim_cut.log; then echo "FAIL the band hold bench passes with band hold cut out"; exit 1; fi
	echo "PASS the band hold bench refuses the estimator without band hold"

# single mutants of band hold and the ID revision, each caught by a run that passes on the RTL
band-hold-mutants:
	$(PYTHON) scripts/band_hold_mutants.py --work build/checks/band_hold_mutants

# The engine with two butterflies beside the engine with one, both offered windows of both bands
# at random times; every result must agree bit for bit. The chip has one butterfly, and the
# signoff bench cannot set the parameter, so this bench stands apart.
ENGINE_RTL = $(wildcard rtl/engine*.v) rtl/sram_256x32.v rtl/sram_512x32.v
ENGINE_SEEDS ?= 1 2 3 4
.PHONY: engine-butterflies
engine-butterflies:
	rm -rf build/checks/engine_butterflies
	mkdir -p build/checks/engine_butterflies
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    --x-initial unique --x-assign unique --top-module engine_butterflies_tb -o bench \
	    --Mdir build/checks/engine_butterflies/obj tb/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	    tb/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(ENGINE_RTL) tb/engine_butterflies_tb.sv \
	    > build/checks/engine_butterflies/build.log 2>&1
	for seed in $(ENGINE_SEEDS); do \
	    build/checks/engine_butterflies/obj/bench +seed=$$seed > build/checks/engine_butterflies/seed$$seed.log 2>&1 || true; \
	    grep -E 'windows of each band|check failed|Assertion failed' build/checks/engine_butterflies/seed$$seed.log | sed "s/^/seed $$seed: /"; \
	    grep -q '^BENCH PASS' build/checks/engine_butterflies/seed$$seed.log; \
	    ! grep -qE 'check failed|%Error|BENCH FAIL' build/checks/engine_butterflies/seed$$seed.log; \
	done

# no control output unknown after reset (Icarus, four-state), and the check's own failing case
four-state:
	bash scripts/four_state_check.sh
	bash scripts/four_state_check.sh --self-test

ci: bench band-hold-mutants engine-butterflies four-state review-band-hold check-fill top-metal-spacing-pdn ci-flow reset-paths-placed early

clean-flow:
	rm -rf $(BUILD)
