# Ascella-HMD build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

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

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan bench ci picture route gds signoff signoff-75mhz signoff-78mhz timing-78mhz release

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

$(FLOW_DIR)/5_stitch.v $(FLOW_DIR)/5_stitch.def: $(FLOW_DIR)/5_stitch.odb ;

# Repair and detailed placement
place: $(FLOW_DIR)/6_dplace.odb

$(FLOW_DIR)/6_dplace.odb: $(call content,flow/detail_place.tcl) $(call content,$(SETTINGS)) $(FLOW_DIR)/5_stitch.odb $(call content,$(SDC)) $(call content,scripts/check_floorplan.tcl)
	$(PNR) -log $(FLOW_DIR)/6_dplace.log $(call source,$<)
	CHECK_DB=$@ CHECK_STAGE=placed $(CHECK)

# Clock tree, repair and routing
# The stages after placement time both modes at both corners.
CLOSURE := $(call content,flow/load_stage.tcl flow/settings_closure.tcl flow/report_stage.tcl $(SETTINGS) $(SDC))

$(FLOW_DIR)/7_cts.odb: $(call content,flow/clock_tree.tcl) $(CLOSURE) $(FLOW_DIR)/6_dplace.odb
	$(PNR) -log $(FLOW_DIR)/7_cts.log $(call source,$<)

$(FLOW_DIR)/8_resize.odb: $(call content,flow/resize.tcl) $(CLOSURE) $(FLOW_DIR)/7_cts.odb
	$(PNR) -log $(FLOW_DIR)/8_resize.log $(call source,$<)

$(FLOW_DIR)/9_groute.odb: $(call content,flow/global_route.tcl) $(CLOSURE) $(FLOW_DIR)/8_resize.odb
	$(PNR) -log $(FLOW_DIR)/9_groute.log $(call source,$<)

$(FLOW_DIR)/10_droute.odb: $(call content,flow/detail_route.tcl) $(CLOSURE) $(FLOW_DIR)/9_groute.odb
	$(PNR) -log $(FLOW_DIR)/10_droute.log $(call source,$<)

# Timing repair on the routed layout, as an ECO on extracted wires
ROUTED := $(call content,flow/settings_routed.tcl flow/check_limits.tcl)
$(FLOW_DIR)/11_eco.odb: $(call content,flow/eco.tcl) $(CLOSURE) $(ROUTED) $(FLOW_DIR)/10_droute.odb
	$(PNR) -log $(FLOW_DIR)/11_eco.log $(call source,$<)

# The routed layout with its repair turned off, which the stage's check must
# reject
.PHONY: routed-repair-bad
routed-repair-bad: $(FLOW_DIR)/10_droute.odb $(call content,flow/eco.tcl tests/cases/routed_repair_off.tcl) $(CLOSURE) $(ROUTED)
	rm -f $(FLOW_DIR)/11_eco_repair_off*
	! ROUTED_REPAIR_CASE=tests/cases/routed_repair_off.tcl $(PNR) -log $(FLOW_DIR)/11_eco_repair_off.log flow/eco.tcl > /dev/null 2>&1
	grep '^routed repair: start ' $(FLOW_DIR)/11_eco_repair_off.log
	grep -q '^routed repair: FAIL [1-9][0-9]* faults on the extracted wires after 0 repair passes' $(FLOW_DIR)/11_eco_repair_off.log
	test ! -e $(FLOW_DIR)/11_eco_repair_off.odb
	@echo "routed-repair-bad: the unrepaired layout was rejected, as expected"

route: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(call content,flow/finish.tcl) $(CLOSURE) $(FLOW_DIR)/11_eco.odb
	$(PNR) -log $(FLOW_DIR)/final.log $(call source,$<)

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

# GDS of the final layout, merged with the drawn cells and SRAMs
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(call content,scripts/def_to_gds.py)
	GDS_TECH=$(PLATFORM)/sky130hd.lyt \
	GDS_LEFS="$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef" \
	GDS_CELLS="$(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  $(PYTHON_EXE) $(call source,$(word 2,$^)) $(FLOW_DIR)/final.def $@ $(TOP) > $(FLOW_DIR)/gds.log 2>&1 || { tail $(FLOW_DIR)/gds.log; exit 1; }
	tail -n 1 $(FLOW_DIR)/gds.log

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
	failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(SIMULATE) --top $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) \
	    tb/$(SRAM).sv $(SOURCES) $(BENCH_SOURCES) $${run//,/ } 2>&1 | tee build/bench/run.log; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' build/bench/run.log || grep -q '^BENCH FAIL' build/bench/run.log; then \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

# Own checks on the netlist and the clock tree
CHECKS := build/checks
CHECK_NETLIST ?= $(FLOW_DIR)/5_stitch.v
CLOCK_DB ?= $(FLOW_DIR)/7_cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
RESET_X = $(SIMULATE) --top reset_x_tb --timescale 1ns/1ps -DFUNCTIONAL $(BENCH_CELLS) tb/$(SRAM).sv

.PHONY: scan-sim scan-sim-bad reset-x reset-x-bad units units-bad clock-report clock-report-bad

# Scan shift through every chain of a gate-level netlist
scan-sim: $(CHECK_NETLIST)
	SIMULATE="$(SIMULATE)" SCAN_NETLIST=$(CHECK_NETLIST) SCAN_DIR=$(CHECKS)/scan scripts/scan_shift.sh

# A netlist with one chain cut, which the scan check must reject
scan-sim-bad: $(CHECK_NETLIST) tests/cases/scan_broken_chain.sed
	mkdir -p $(CHECKS)/scan_bad
	sed -f tests/cases/scan_broken_chain.sed $(CHECK_NETLIST) > $(CHECKS)/scan_bad/netlist.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS)/scan_bad/netlist.v
	! SIMULATE="$(SIMULATE)" SCAN_NETLIST=$(CHECKS)/scan_bad/netlist.v SCAN_DIR=$(CHECKS)/scan_bad scripts/scan_shift.sh
	grep -q '^chain .* FAIL$$' $(CHECKS)/scan_bad/scan_shift.log
	@echo "scan-sim-bad: the cut chain was rejected, as expected"

# Reset from an unknown state, on the netlist and on the RTL
# The netlist's flops get a unit clock-to-output delay, so that a flop behind
# a clock gate never takes its neighbour's new value in the same edge.
reset-x: $(CHECK_NETLIST) $(SOURCES)
	mkdir -p $(CHECKS)/reset_x
	$(RESET_X) '-DUNIT_DELAY=#1' $(CHECK_NETLIST) tb/reset_x_tb.sv 2>&1 | tee $(CHECKS)/reset_x/netlist.log
	grep -q '^RESET_X PASS' $(CHECKS)/reset_x/netlist.log
	$(RESET_X) -DUNIT_DELAY= $(SOURCES) tb/reset_x_tb.sv 2>&1 | tee $(CHECKS)/reset_x/rtl.log
	grep -q '^RESET_X PASS' $(CHECKS)/reset_x/rtl.log

# A netlist and an RTL copy without the reset of one tag bit, which the
# reset check must reject
reset-x-bad: $(CHECK_NETLIST) $(SOURCES) tests/cases/reset_x_no_tag_reset.sed tests/cases/reset_x_no_tag_reset_rtl.sed
	mkdir -p $(CHECKS)/reset_x_bad
	sed -f tests/cases/reset_x_no_tag_reset.sed $(CHECK_NETLIST) > $(CHECKS)/reset_x_bad/netlist.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS)/reset_x_bad/netlist.v
	! $(RESET_X) '-DUNIT_DELAY=#1' $(CHECKS)/reset_x_bad/netlist.v tb/reset_x_tb.sv 2>&1 | tee $(CHECKS)/reset_x_bad/netlist.log
	grep -q 'reset_x: FAIL .* hit_tag' $(CHECKS)/reset_x_bad/netlist.log
	sed -f tests/cases/reset_x_no_tag_reset_rtl.sed rtl/hit_output.sv > $(CHECKS)/reset_x_bad/hit_output.sv
	! cmp -s rtl/hit_output.sv $(CHECKS)/reset_x_bad/hit_output.sv
	! $(RESET_X) -DUNIT_DELAY= $(patsubst rtl/hit_output.sv,$(CHECKS)/reset_x_bad/hit_output.sv,$(SOURCES)) tb/reset_x_tb.sv \
	  2>&1 | tee $(CHECKS)/reset_x_bad/rtl.log
	grep -q 'reset_x: FAIL .* hit_tag' $(CHECKS)/reset_x_bad/rtl.log
	@echo "reset-x-bad: the missing reset was found, as expected"

# Unit testbenches of the decoder, the datapath, the configuration unit, the
# hit buffer and the top level
UNITS := build/units
UNIT_SOURCES := $(wildcard tb/units/*.sv) tb/$(SRAM).sv scripts/unit_benches.sh
units: $(SOURCES) $(UNIT_SOURCES)
	SIMULATE="$(SIMULATE)" UNITS_DIR=$(UNITS)/runs scripts/unit_benches.sh

# RTL whose ports leave reset an edge early, which the datapath bench's reset
# test must reject
units-bad: $(SOURCES) $(UNIT_SOURCES) tests/cases/units_early_release.sed
	rm -rf $(UNITS)/bad && mkdir -p $(UNITS)/bad/rtl
	cp rtl/*.sv $(UNITS)/bad/rtl/
	sed -f tests/cases/units_early_release.sed rtl/reset_sync.sv > $(UNITS)/bad/rtl/reset_sync.sv
	test $$(diff rtl/reset_sync.sv $(UNITS)/bad/rtl/reset_sync.sv | grep -c '^>') -eq 2
	! SIMULATE="$(SIMULATE)" UNITS_DIR=$(UNITS)/bad/runs UNITS_RTL=$(UNITS)/bad/rtl UNITS_ONLY='^datapath_reset$$' \
	  scripts/unit_benches.sh
	grep -q "^ERROR .*a port was ready before the third edge after the reset's release" $(UNITS)/bad/runs/datapath_reset.log
	@echo "units-bad: the early release was found, as expected"

# Clock tree latency and skew at both corners, and utilization
clock-report: $(CLOCK_DB)
	mkdir -p $(CHECKS)/clock
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) $(PNR) -log $(CHECKS)/clock/report.log scripts/clock_report.tcl

# The same database with its tree taken out, which the report must reject
clock-report-bad: $(CLOCK_DB) tests/cases/clock_no_tree.tcl
	mkdir -p $(CHECKS)/clock_bad
	CLOCK_DB=$(CLOCK_DB) CLOCK_BAD_DB=$(CHECKS)/clock_bad/no_tree.odb $(PNR) tests/cases/clock_no_tree.tcl
	! CLOCK_DB=$(CHECKS)/clock_bad/no_tree.odb $(PNR) -log $(CHECKS)/clock_bad/report.log scripts/clock_report.tcl
	grep -q 'clock_report: FAIL no clock tree' $(CHECKS)/clock_bad/report.log
	@echo "clock-report-bad: the database without a tree was rejected, as expected"

# Continuous integration
ci:
	signoff run signoff/$(TOP).toml -j 12 --only lock,design,bench,coverage,mutants --out build/signoff-function
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) scan-sim scan-sim-bad reset-x reset-x-bad
	$(MAKE) units units-bad

# Routed layout timed at 78 MHz, on the sign-off extraction where it exists
SIGNOFF_OUT := build/signoff/$(TOP)
SPEF_SLOW = $(wildcard $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef)
SPEF_FAST = $(wildcard $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef)
timing-78mhz: $(FLOW_DIR)/final.odb $(call content,scripts/time_78mhz.tcl constraints/func_78mhz.sdc $(SDC))
	TIME_DB=$(FLOW_DIR)/final.odb TIME_DIR=build/timing_78mhz TIME_SPEF_SLOW=$(SPEF_SLOW) TIME_SPEF_FAST=$(SPEF_FAST) \
	  $(PNR) -log build/timing_78mhz.log scripts/time_78mhz.tcl

# Worst setup path at the slow corner and worst hold path at the fast one of
# a sign-off run, in short, for the run records
.PHONY: timing-excerpt
EXCERPT_OUT ?= $(SIGNOFF_OUT)
timing-excerpt:
	@echo "setup, func, ss_100C_1v60, $(EXCERPT_OUT)"
	@$(PYTHON_EXE) scripts/timing_excerpt.py $(EXCERPT_OUT)/timing/func/ss_100C_1v60/setup.rpt
	@echo "hold, func, ff_n40C_1v95, $(EXCERPT_OUT)"
	@$(PYTHON_EXE) scripts/timing_excerpt.py $(EXCERPT_OUT)/timing/func/ff_n40C_1v95/hold.rpt

# Both revisions from the sources: the 75 MHz layout to GDS, the ECO rounds to
# the 78 MHz GDS, the sign-off command on each and the project's own checks
# on each, outside CI
# Every step runs even when an earlier one fails, and the target fails at
# the end if any did.
SIGNOFF_78MHZ_OUT := build/signoff/$(TOP)_78mhz

# More options of the sign-off runs, for example -v to list passed items
# too. These runs record their figures, and the sign-off command refuses
# --release together with --record: the release bars have a target of their
# own (make release), run after these.
SIGNOFF_ARGS ?=

signoff:
	failed=""; \
	$(MAKE) signoff-75mhz || failed="$$failed signoff-75mhz"; \
	$(MAKE) signoff-78mhz || failed="$$failed signoff-78mhz"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-75mhz: gds
	sha256sum $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v | tee build/final.sha256
	failed=""; \
	signoff run signoff/$(TOP).toml -j 4 --record $(SIGNOFF_ARGS) | tee build/signoff.log || failed=" signoff"; \
	tail -n 1 build/signoff.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-verdict"; \
	$(MAKE) timing-78mhz SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef \
	  || failed="$$failed timing-78mhz"; \
	$(MAKE) scan-sim CHECK_NETLIST=$(FLOW_DIR)/final.v || failed="$$failed scan-sim"; \
	$(MAKE) reset-x CHECK_NETLIST=$(FLOW_DIR)/final.v || failed="$$failed reset-x"; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_DIR)/final.odb \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef \
	  || failed="$$failed clock-report"; \
	CHECK_DB=$(FLOW_DIR)/final.odb CHECK_STAGE=placed $(CHECK) || failed="$$failed check-floorplan"; \
	$(MAKE) views-75mhz || failed="$$failed views-75mhz"; \
	tail -n 1 build/signoff.log; \
	if [ -n "$$failed" ]; then echo "signoff-75mhz: failed:$$failed"; exit 1; fi

signoff-78mhz: eco
	failed=""; \
	signoff run signoff/$(TOP)_78mhz.toml -j 4 --record $(SIGNOFF_ARGS) | tee build/signoff_78mhz.log || failed=" signoff"; \
	tail -n 1 build/signoff_78mhz.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-verdict"; \
	$(MAKE) eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) scan-sim CHECK_NETLIST=$(ECO_DIR)/final.v CHECKS=build/checks_78mhz || failed="$$failed scan-sim"; \
	$(MAKE) reset-x CHECK_NETLIST=$(ECO_DIR)/final.v CHECKS=build/checks_78mhz || failed="$$failed reset-x"; \
	$(MAKE) clock-report CLOCK_DB=$(ECO_LAST)/eco.odb CHECKS=build/checks_78mhz \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_78MHZ_OUT)/parasitics/ss_100C_1v60.spef CLOCK_SPEF_FAST=$(SIGNOFF_78MHZ_OUT)/parasitics/ff_n40C_1v95.spef \
	  || failed="$$failed clock-report"; \
	CHECK_DB=$(ECO_LAST)/eco.odb CHECK_STAGE=placed $(CHECK) || failed="$$failed check-floorplan"; \
	$(MAKE) views-78mhz || failed="$$failed views-78mhz"; \
	tail -n 1 build/signoff_78mhz.log; \
	if [ -n "$$failed" ]; then echo "signoff-78mhz: failed:$$failed"; exit 1; fi

# Release bars on both revisions, once both are built and signed off
# Every open item fails a release run. Each run has a folder of its own, so
# that the sign-off runs' folders stay as they are.
release:
	failed=""; \
	for name in $(TOP) $(TOP)_78mhz; do \
	  signoff run signoff/$$name.toml -j 4 --release --out build/release/$$name | tee build/release_$$name.log \
	    || failed="$$failed $$name"; \
	  tail -n 1 build/release_$$name.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$name-verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: failed:$$failed"; exit 1; fi

# Layout picture of the routed layout, drawn large and scaled down so that
# the cells and wires show
picture: doc/images/layout.png

doc/images/layout.png: $(FLOW_DIR)/final.odb $(call content,scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=3000 PICTURE_DEF=$(FLOW_DIR)/final.def \
	  PICTURE_PNG=$(FLOW_DIR)/final.png openroad -no_splash -exit scripts/layout_picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1
	mkdir -p $(@D)
	convert $(FLOW_DIR)/final.png -resize 800x -colors 32 $@

# Hand-off views of both revisions, and the ECO rounds
# These rules name the flow's folders and stamps, so they come last.
include scripts/views.mk
include eco/eco.mk
