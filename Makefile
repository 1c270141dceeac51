SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
REPORTS := $(BUILD)/reports
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
OPENROAD := openroad -no_init -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)

# yosys-abc stalls where TMPDIR is long
export TMPDIR := /tmp
export BUILD RTL_FILES

.PHONY: synth scan floorplan pdn global_place spares place scan_chains clock_tree repair picture check-floorplan check-design ci-flow early bench ci clean-flow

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

$(REPORTS)/placement.png: $(BUILD)/7_detail_place.shapes flow/picture.py
	$(PYTHON) flow/picture.py $< $@

# the checks on a database, the placed one unless ODB names another
ODB ?= $(BUILD)/7_detail_place.odb
check-design:
	for mode in func bist shift; do MODE=$$mode ODB=$(ODB) $(OPENROAD) flow/check_design.tcl; done
check-floorplan:
	ODB=$(ODB) $(OPENROAD) scripts/check_floorplan.tcl

# the flow through global placement, with its checks
ci-flow: $(BUILD)/5_global_place.odb
	$(MAKE) check-design ODB=$(BUILD)/5_global_place.odb
	$(MAKE) check-floorplan ODB=$(BUILD)/5_global_place.odb

# constraints and placement before routing, in every mode and corner
early: $(BUILD)/5_global_place.odb
	signoff run signoff/lanesboro.toml --early $(BUILD)/5_global_place.odb --out build/signoff-early

# lock, design description, testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/lanesboro.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

ci: bench ci-flow early

clean-flow:
	rm -rf $(BUILD)
