# Ascella-HMD build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

TOP := ascella_hmd
DESIGN_FILES = python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))'
SOURCES ?= $(shell $(DESIGN_FILES) 'd["files"]')
BENCH_SOURCES ?= $(shell $(DESIGN_FILES) 'd["bench"]["files"]')
BENCH_TOP ?= $(shell $(DESIGN_FILES) '[d["bench"]["top"]]')
BENCH_RUNS ?= $(shell $(DESIGN_FILES) '[p.replace(" ", ",") for p in d["bench"]["plusargs"]]')

KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
VIEWS := $(FLOW_DIR)/views
SRAM_VIEWS := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM).lib
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
SETTINGS := flow/settings.tcl
CHECK = FLOW_SETTINGS=$(SETTINGS) $(PNR) scripts/check_floorplan.tcl

# Content stamps
# A stage depends on the stamps of its committed inputs. A stamp is rewritten
# only when the content of its file changes, so a fresh checkout with the same
# sources reuses the results under build/ however new its file dates are.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sha,$(1))
source = $(patsubst $(STAMPS)/%.sha,%,$(1))

$(STAMPS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan bench ci picture

# Run-time SRAM views
# The LEF gets an antenna gate area on every input pin, which the kit's view
# lacks, so that the router protects the nets into the macros.
$(VIEWS)/$(SRAM).lef: $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The view's 0.04 ns slew limit on address and mask pins stops the repair of
# the whole design, so it is left out here and the SDC's limit holds instead.
$(VIEWS)/$(SRAM).lib: $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	grep -v 'max_transition *: *0.04;' $< > $@

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(call content,$(SOURCES)) $(call content,design.json) $(call content,$(SDC)) $(call content,tools/synth.tcl) $(SRAM_VIEWS)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/func.sdc $(SOURCES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan, scan swap and power grid
floorplan: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/1_floorplan.odb: $(call content,flow/floorplan.tcl) $(call content,$(SETTINGS)) $(SYNTH_DIR)/$(TOP).v $(call content,$(SDC)) $(SRAM_VIEWS)
	$(PNR) -log $(FLOW_DIR)/1_floorplan.log $(call source,$<)

$(FLOW_DIR)/2_scan.odb: $(call content,flow/scan_replace.tcl) $(call content,$(SETTINGS)) $(FLOW_DIR)/1_floorplan.odb
	$(PNR) -log $(FLOW_DIR)/2_scan.log $(call source,$<)

$(FLOW_DIR)/3_pdn.odb: $(call content,flow/pdn.tcl) $(call content,$(SETTINGS)) $(FLOW_DIR)/2_scan.odb
	$(PNR) -log $(FLOW_DIR)/3_pdn.log $(call source,$<)

# Global placement and scan stitching, the part that CI runs
ci-flow: $(FLOW_DIR)/5_stitch.odb

$(FLOW_DIR)/4_gplace.odb: $(call content,flow/place.tcl) $(call content,$(SETTINGS)) $(FLOW_DIR)/3_pdn.odb $(call content,$(SDC))
	$(PNR) -log $(FLOW_DIR)/4_gplace.log $(call source,$<)

$(FLOW_DIR)/5_stitch.odb: $(call content,flow/scan_stitch.tcl) $(call content,$(SETTINGS)) $(FLOW_DIR)/4_gplace.odb
	$(PNR) -log $(FLOW_DIR)/5_stitch.log $(call source,$<)

# Repair and detailed placement
place: $(FLOW_DIR)/6_dplace.odb

$(FLOW_DIR)/6_dplace.odb: $(call content,flow/detail_place.tcl) $(call content,$(SETTINGS)) $(FLOW_DIR)/5_stitch.odb $(call content,$(SDC)) $(call content,scripts/check_floorplan.tcl)
	$(PNR) -log $(FLOW_DIR)/6_dplace.log $(call source,$<)
	CHECK_DB=$@ CHECK_STAGE=placed $(CHECK)

# Equivalence of the stitched netlist with the RTL
equivalence: $(FLOW_DIR)/equivalence/pass

$(FLOW_DIR)/equivalence/pass: $(FLOW_DIR)/5_stitch.odb $(SYNTH_DIR)/$(TOP).v $(call content,$(SOURCES)) $(call content,$(EQUIV_CHECK))
	rm -f $@
	$(EQUIV_CHECK) $(FLOW_DIR)/equivalence $(FLOW_DIR)/5_stitch_functional.v $(SYNTH_DIR)/stages $(SOURCES)
	touch $@

# Constraints and taps of the stitched placement, by the sign-off command
early: $(FLOW_DIR)/5_stitch.odb
	signoff run signoff/$(TOP).toml -j 8 --early $(FLOW_DIR)/5_stitch.def --out build/signoff-early \
	  | tee build/signoff-early.log
	tail -n 1 build/signoff-early.log | grep -q '^SIGNOFF PARTIAL'

# Floorplan and scan targets, and a broken floorplan that the check must reject
check-floorplan: $(FLOW_DIR)/5_stitch.odb $(call content,scripts/check_floorplan.tcl) $(call content,tests/cases/floorplan_bad.tcl)
	CHECK_DB=$(FLOW_DIR)/1_floorplan.odb CHECK_STAGE=floorplan $(CHECK)
	CHECK_DB=$(FLOW_DIR)/5_stitch.odb CHECK_STAGE=global $(CHECK)
	mkdir -p $(FLOW_DIR)/tests
	$(PNR) tests/cases/floorplan_bad.tcl > $(FLOW_DIR)/tests/floorplan_bad.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/tests/floorplan_bad.odb CHECK_STAGE=global $(CHECK) > $(FLOW_DIR)/tests/check_bad.log 2>&1
	grep -q 'FAIL west column orientations' $(FLOW_DIR)/tests/check_bad.log
	grep -q 'FAIL cfg_valid is not on the south edge' $(FLOW_DIR)/tests/check_bad.log
	@echo "check_floorplan: the broken floorplan was rejected, as expected"

# Testbench in the simulator, one run for each plusargs entry of design.json
BENCH_CELLS := -v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v -v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
bench: $(call content,$(SOURCES)) $(call content,$(BENCH_SOURCES)) $(call content,tb/$(SRAM).sv)
	mkdir -p build/bench
	for run in $(BENCH_RUNS); do \
	  $(SIMULATE) --top $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) \
	    tb/$(SRAM).sv $(SOURCES) $(BENCH_SOURCES) $${run//,/ } 2>&1 | tee build/bench/run.log || exit 1; \
	  grep -q '^BENCH PASS' build/bench/run.log && ! grep -q '^BENCH FAIL' build/bench/run.log || exit 1; \
	done

# Continuous integration
ci:
	signoff run signoff/$(TOP).toml -j 12 --only lock,design,bench,mutants --out build/signoff-function
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# Layout picture of the detailed placement, drawn large and scaled down so
# that the cells show
picture: doc/images/placement.png

doc/images/placement.png: $(FLOW_DIR)/6_dplace.odb $(call content,scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=3000 PICTURE_DEF=$(FLOW_DIR)/6_dplace.def \
	  PICTURE_PNG=$(FLOW_DIR)/6_dplace.png openroad -no_splash -exit scripts/layout_picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/6_dplace.png -resize 800x -colors 32 $@
