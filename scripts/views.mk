# Hand-off views

# Revisions
# Each revision names its routed database, netlist, GDS, constraints by mode
# and the sign-off folder whose extraction it takes where present. The first
# mode is the one of the timing models. Every name can be set on the command
# line.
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

.PHONY: views views-75mhz views-78mhz views-doc views-check-bad
.DELETE_ON_ERROR:

views: views-75mhz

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

# Timing model of each corner, one session a corner
build/views/$(1)/lib/ascella_hmd_%.lib: build/views/$(1)/spef/ascella_hmd_%.spef $(VIEWS_SCRIPTS) scripts/views_model.tcl $(VIEWS_SDC_FILES)
	$$(VIEWS_ENV_$(2)) VIEWS_STEP=model VIEWS_CORNER=$$* $$(PNR) -log build/views/$(1)/logs/model_$$*.log scripts/write_views.tcl

# Timing reports of each mode and corner, one session each
$$(foreach mode,$$(VIEWS_MODES_$(2)),$$(foreach corner,$(VIEWS_CORNERS),$$(eval $$(call views_timing_rules,$(1),$(2),$$(mode),$$(corner)))))

# Constraints of each mode as the timer read them at the slow corner
build/views/$(1)/sdc/%.sdc: build/views/$(1)/timing/%_ss_100C_1v60/summary.txt
	mkdir -p $$(@D)
	cp build/views/$(1)/timing/$$*_ss_100C_1v60/constraints.sdc $$@

# Compare the arcs of the two models
build/views/$(1)/model_check.txt: $(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/lib/ascella_hmd_$(corner).lib) scripts/views_check.tcl
	tclsh scripts/views_check.tcl $$(filter %.lib,$$^) > $$@.log || { cat $$@.log; exit 1; }
	mv $$@.log $$@
	cat $$@

views-$(1): build/views/$(1)/ascella_hmd.lef build/views/$(1)/model_check.txt \
  $$(foreach mode,$$(VIEWS_MODES_$(2)),build/views/$(1)/sdc/$$(mode).sdc \
    $$(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/timing/$$(mode)_$$(corner)/summary.txt))
	@cd build/views/$(1) && du -sh ascella_hmd.* lib/* spef/*.spef sdc/* pin_order.csv
endef

$(eval $(call views_rules,75mhz,VIEWS_75MHZ))
$(eval $(call views_rules,78mhz,VIEWS_78MHZ))

# Pin table of the integration guide, from the 75 MHz pin order
views-doc: build/views/75mhz/pin_order.csv scripts/views_pin_table.tcl
	tclsh scripts/views_pin_table.tcl $< doc/integration.rst

# The models of the two corners swapped, which the arc comparison must reject
views-check-bad: build/views/75mhz/model_check.txt
	! tclsh scripts/views_check.tcl build/views/75mhz/lib/ascella_hmd_ff_n40C_1v95.lib \
	  build/views/75mhz/lib/ascella_hmd_ss_100C_1v60.lib > build/views/75mhz/model_check_bad.log
	grep -q '^views_check: FAIL hit_valid clock to output' build/views/75mhz/model_check_bad.log
	@echo "views-check-bad: the swapped models were rejected, as expected"
