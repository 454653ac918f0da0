# Hand-off views

# Revisions
# Each revision names its routed database, netlist, GDS, constraints by mode
# and the sign-off folder whose extraction it takes where present. Every mode
# gets timing models, and the first mode's models are named by their corner
# alone. Every name can be set on the command line.
VIEWS_75MHZ_DB ?= build/flow/final.odb
VIEWS_75MHZ_NETLIST ?= build/flow/final.v
VIEWS_75MHZ_GDS ?= build/flow/final.gds
VIEWS_75MHZ_SDC ?= func=constraints/func.sdc shift=constraints/shift.sdc
VIEWS_75MHZ_SIGNOFF ?= build/signoff/ascella_hmd

# The 78 MHz revision takes the last ECO round's layout and sign-off. The
# round is the ECO rules' last one where they are read first, else the
# highest round found.
VIEWS_78MHZ_ROUND ?= $(or $(ECO_LAST),$(lastword $(sort $(wildcard build/eco/round[1-4]))),build/eco/round1)
VIEWS_78MHZ_DB ?= $(VIEWS_78MHZ_ROUND)/eco.odb
VIEWS_78MHZ_NETLIST ?= $(VIEWS_78MHZ_ROUND)/eco.v
VIEWS_78MHZ_GDS ?= build/eco/final.gds
VIEWS_78MHZ_SDC ?= func=constraints/func_78mhz.sdc shift=constraints/shift.sdc
VIEWS_78MHZ_SIGNOFF ?= build/signoff/ascella_hmd_78mhz

VIEWS_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEWS_SCRIPTS := scripts/write_views.tcl flow/settings.tcl flow/settings_closure.tcl
VIEWS_SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: views views-75mhz views-78mhz views-doc views-check-bad views-pins-bad
.DELETE_ON_ERROR:

views: views-75mhz

# Model file of one mode and corner: revision, first mode, mode, corner
views_model = build/views/$(1)/lib/ascella_hmd_$(if $(filter $(2),$(3)),,$(3)_)$(4).lib
views_mode_models = $(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(1),$(2),$(3),$(corner)))

# Timing model of one mode and corner, one session each: revision, variable
# prefix, mode, corner, model file
define views_model_rules
$(5): build/views/$(1)/spef/ascella_hmd_$(4).spef $(VIEWS_SCRIPTS) scripts/views_model.tcl scripts/views_liberty.tcl $(VIEWS_SDC_FILES)
	$$(VIEWS_ENV_$(2)) VIEWS_STEP=model VIEWS_MODE=$(3) VIEWS_CORNER=$(4) VIEWS_MODEL=$$(basename $$(notdir $$@)) \
	  $$(PNR) -log build/views/$(1)/logs/model_$(3)_$(4).log scripts/write_views.tcl
endef

# Timing reports of one mode and corner: revision, variable prefix, mode, corner
define views_timing_rules
build/views/$(1)/timing/$(3)_$(4)/summary.txt: build/views/$(1)/spef/ascella_hmd_$(4).spef $(VIEWS_SCRIPTS) scripts/views_timing.tcl $(VIEWS_SDC_FILES)
	$$(VIEWS_ENV_$(2)) VIEWS_STEP=timing VIEWS_MODE=$(3) VIEWS_CORNER=$(4) \
	  $$(PNR) -log build/views/$(1)/logs/timing_$(3)_$(4).log scripts/write_views.tcl
endef

# Every view of one revision: revision, variable prefix
define views_rules
VIEWS_ENV_$(2) = VIEWS_DB=$$($(2)_DB) VIEWS_NETLIST=$$($(2)_NETLIST) VIEWS_GDS=$$($(2)_GDS) \
  VIEWS_SDC="$$($(2)_SDC)" VIEWS_SIGNOFF=$$($(2)_SIGNOFF) VIEWS_OUT=build/views/$(1)
VIEWS_MODES_$(2) := $$(foreach entry,$$($(2)_SDC),$$(firstword $$(subst =, ,$$(entry))))
VIEWS_MODELS_$(2) := $$(foreach mode,$$(VIEWS_MODES_$(2)),$$(call views_mode_models,$(1),$$(firstword $$(VIEWS_MODES_$(2))),$$(mode)))
VIEWS_CHECK_$(2) := $$(foreach mode,$$(VIEWS_MODES_$(2)),$$(mode) $$(call views_mode_models,$(1),$$(firstword $$(VIEWS_MODES_$(2))),$$(mode)))

# Layout views
build/views/$(1)/ascella_hmd.lef build/views/$(1)/pin_order.csv build/views/$(1)/ascella_hmd.gds build/views/$(1)/ascella_hmd.v &: \
  $$($(2)_DB) $$($(2)_NETLIST) $$($(2)_GDS) $(VIEWS_SCRIPTS) scripts/views_layout.tcl
	mkdir -p build/views/$(1)/logs
	$$(VIEWS_ENV_$(2)) VIEWS_STEP=layout $$(PNR) -log build/views/$(1)/logs/layout.log scripts/write_views.tcl

# Parasitics of both corners
build/views/$(1)/spef/sources.txt $(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/spef/ascella_hmd_$(corner).spef) &: \
  $$($(2)_DB) $$(wildcard $$($(2)_SIGNOFF)/parasitics/*.spef) $(VIEWS_SCRIPTS) scripts/views_parasitics.tcl
	mkdir -p build/views/$(1)/logs
	$$(VIEWS_ENV_$(2)) VIEWS_STEP=parasitics $$(PNR) -log build/views/$(1)/logs/parasitics.log scripts/write_views.tcl

# Pins of the GDS against the abstract
build/views/$(1)/pins_check.txt: build/views/$(1)/ascella_hmd.gds build/views/$(1)/ascella_hmd.lef scripts/views_pins.py
	$$(PYTHON_EXE) scripts/views_pins.py $$(word 1,$$^) $$(word 2,$$^) > $$@.log || { cat $$@.log; exit 1; }
	mv $$@.log $$@
	cat $$@

# Timing models of each mode and corner
$$(foreach mode,$$(VIEWS_MODES_$(2)),$$(foreach corner,$(VIEWS_CORNERS),$$(eval $$(call views_model_rules,$(1),$(2),$$(mode),$$(corner),$$(call views_model,$(1),$$(firstword $$(VIEWS_MODES_$(2))),$$(mode),$$(corner))))))

# Timing reports of each mode and corner, one session each
$$(foreach mode,$$(VIEWS_MODES_$(2)),$$(foreach corner,$(VIEWS_CORNERS),$$(eval $$(call views_timing_rules,$(1),$(2),$$(mode),$$(corner)))))

# Constraints of each mode as the timer read them at the slow corner
build/views/$(1)/sdc/%.sdc: build/views/$(1)/timing/%_ss_100C_1v60/summary.txt
	mkdir -p $$(@D)
	cp build/views/$(1)/timing/$$*_ss_100C_1v60/constraints.sdc $$@

# Check the models' headers and arcs, mode by mode, the slow corner first
build/views/$(1)/model_check.txt: $$(VIEWS_MODELS_$(2)) scripts/views_check.tcl scripts/views_liberty.tcl flow/settings.tcl flow/settings_closure.tcl
	tclsh scripts/views_check.tcl $$(VIEWS_CHECK_$(2)) > $$@.log || { cat $$@.log; exit 1; }
	mv $$@.log $$@
	cat $$@

views-$(1): build/views/$(1)/ascella_hmd.lef build/views/$(1)/pins_check.txt build/views/$(1)/model_check.txt \
  $$(foreach mode,$$(VIEWS_MODES_$(2)),build/views/$(1)/sdc/$$(mode).sdc \
    $$(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/timing/$$(mode)_$$(corner)/summary.txt))
	@cd build/views/$(1) && du -sh ascella_hmd.* lib/* spef/*.spef sdc/* pin_order.csv
endef

$(eval $(call views_rules,75mhz,VIEWS_75MHZ))
$(eval $(call views_rules,78mhz,VIEWS_78MHZ))

# Pin and scan timing tables of the integration guide, from the 75 MHz pin
# order and shift-mode models
VIEWS_DOC_SHIFT := $(call views_mode_models,75mhz,$(firstword $(VIEWS_MODES_VIEWS_75MHZ)),shift)
views-doc: build/views/75mhz/pin_order.csv build/views/75mhz/model_check.txt scripts/views_pin_table.tcl scripts/views_shift_table.tcl \
  scripts/views_liberty.tcl
	tclsh scripts/views_pin_table.tcl $< doc/integration.rst
	tclsh scripts/views_shift_table.tcl doc/integration.rst $(VIEWS_DOC_SHIFT)

# The functional models of the two corners swapped, which the arc comparison
# must reject
views-check-bad: build/views/75mhz/model_check.txt
	! tclsh scripts/views_check.tcl func build/views/75mhz/lib/ascella_hmd_ff_n40C_1v95.lib \
	  build/views/75mhz/lib/ascella_hmd_ss_100C_1v60.lib > build/views/75mhz/model_check_bad.log
	grep -q '^views_check: FAIL hit_valid clock to output' build/views/75mhz/model_check_bad.log
	@echo "views-check-bad: the swapped models were rejected, as expected"

# One pin's drawn metal cut back 0.2 um from the die edge, which the pin
# check must reject
VIEWS_PINS_BAD := build/views/75mhz/pins_bad
views-pins-bad: build/views/75mhz/pins_check.txt tests/cases/views_pin_cut.py
	mkdir -p $(VIEWS_PINS_BAD)
	$(PYTHON_EXE) tests/cases/views_pin_cut.py build/views/75mhz/ascella_hmd.gds 'stream0_data[0]' 0.2 $(VIEWS_PINS_BAD)/ascella_hmd.gds
	! $(PYTHON_EXE) scripts/views_pins.py $(VIEWS_PINS_BAD)/ascella_hmd.gds build/views/75mhz/ascella_hmd.lef > $(VIEWS_PINS_BAD)/pins_check.log
	grep -qx 'views_pins: FAIL stream0_data\[0\] drawn met2 stops 0.200 um inside the die edge' $(VIEWS_PINS_BAD)/pins_check.log
	grep -qx 'views_pins: FAIL 1 of 598 signal pins' $(VIEWS_PINS_BAD)/pins_check.log
	@echo "views-pins-bad: the cut pin was rejected, as expected"
