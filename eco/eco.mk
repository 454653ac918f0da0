# Timing ECO rounds for the 78 MHz revision

# The rules below name the flow's folders, views and stamps, so this file
# must be included after them, at the end of the Makefile.
ifndef CLOSURE
$(error eco/eco.mk needs the flow's variables: include it at the end of the Makefile)
endif

.PHONY: eco eco-equivalence eco-bad

ECO_DIR := build/eco
ECO_ROUNDS ?= 1
ECO_START ?= $(FLOW_DIR)/final.odb
ECO_LIST := $(wordlist 1,$(ECO_ROUNDS),1 2 3 4)
ECO_LAST := $(ECO_DIR)/round$(lastword $(ECO_LIST))
ECO_INPUTS := $(call content,eco/round.tcl eco/settings.tcl $(wildcard eco/edits/*.tcl) constraints/func_78mhz.sdc) $(CLOSURE) $(ROUTED)

ifneq ($(words $(ECO_LIST)),$(ECO_ROUNDS))
$(error ECO_ROUNDS must lie between 1 and 4, not $(ECO_ROUNDS))
endif

# Start parasitics of the first round
# The 75 MHz sign-off extraction serves when it is newer than the start
# database. Otherwise the platform's rules extract the start database, and
# that one file serves both corners. The round's hold comparison at the fast
# corner is then made against that file, not against the sign-off.
ECO_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
ECO_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

$(ECO_DIR)/round1/eco.odb: $(ECO_START) $(ECO_INPUTS) $(call content,eco/extract.tcl)
	mkdir -p $(@D)
	if [ $(ECO_SPEF_SLOW) -nt $< ] && [ $(ECO_SPEF_FAST) -nt $< ]; then \
	  slow=$(ECO_SPEF_SLOW); fast=$(ECO_SPEF_FAST); \
	else \
	  echo "eco: no sign-off extraction newer than $<, the platform's rules extract it"; \
	  EXTRACT_DB=$< EXTRACT_SPEF=$(@D)/start.spef $(PNR) -log $(@D)/extract.log eco/extract.tcl || exit 1; \
	  slow=$(@D)/start.spef; fast=$(@D)/start.spef; \
	fi; \
	ECO_START_DB=$< ECO_OUT=$(@D) ECO_SPEF_SLOW=$$slow ECO_SPEF_FAST=$$fast $(PNR) -log $(@D)/round.log eco/round.tcl

# Later rounds start from the round before, with its own extraction
define eco_later_round
$(ECO_DIR)/round$(1)/eco.odb: $(ECO_DIR)/round$(2)/eco.odb $(ECO_INPUTS)
	mkdir -p $$(@D)
	ECO_START_DB=$$< ECO_OUT=$$(@D) ECO_SPEF_SLOW=$$(<D)/eco_ss.spef ECO_SPEF_FAST=$$(<D)/eco_ff.spef \
	  $$(PNR) -log $$(@D)/round.log eco/round.tcl
endef
$(foreach round,$(wordlist 2,4,$(ECO_LIST)),$(eval $(call eco_later_round,$(round),$(word $(round),0 1 2 3))))

$(ECO_DIR)/round%/eco.def $(ECO_DIR)/round%/eco.v $(ECO_DIR)/round%/eco_functional.v: $(ECO_DIR)/round%/eco.odb ;

# Views of the last round
eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.def: $(ECO_LAST)/eco.odb
	cp $(ECO_LAST)/eco.def $@
	cp $(ECO_LAST)/eco.v $(ECO_DIR)/final.v

# GDS of the last round, merged with the drawn cells and SRAMs
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(call content,scripts/def_to_gds.py)
	GDS_TECH=$(PLATFORM)/sky130hd.lyt \
	GDS_LEFS="$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef" \
	GDS_CELLS="$(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds" \
	  $(PYTHON_EXE) $(call source,$(word 2,$^)) $< $@ $(TOP) > $(ECO_DIR)/gds.log 2>&1 || { tail $(ECO_DIR)/gds.log; exit 1; }
	tail -n 1 $(ECO_DIR)/gds.log

# Equivalence of each round's netlist with the netlist it started from
# The routed netlists hold copies of the clock gates, which have no partner
# in the RTL, so a round is proved against its start instead. The 75 MHz
# layout's netlist is proved against the RTL by the sign-off command, which
# closes the chain.
eco-equivalence: $(foreach round,$(ECO_LIST),eco-equivalence-$(round))

ECO_START_NETLIST = $(if $(filter 1,$(1)),$(FLOW_DIR)/final.v,$(ECO_DIR)/round$(word $(1),0 1 2 3)/eco.v)

define eco_equivalence
.PHONY: eco-equivalence-$(1)
eco-equivalence-$(1): $(ECO_DIR)/round$(1)/equivalence/pass

$(ECO_DIR)/round$(1)/equivalence/pass: $(ECO_DIR)/round$(1)/eco.odb $(call content,$(SOURCES)) $(call content,$(EQUIV_COMPARE))
	rm -f $$@
	$(EQUIV_COMPARE) $$(@D) $(call ECO_START_NETLIST,$(1)) $(ECO_DIR)/round$(1)/eco.v $(SOURCES)
	touch $$@
endef
$(foreach round,$(ECO_LIST),$(eval $(call eco_equivalence,$(round))))

# A round's netlist with one gate changed, which the comparison must reject
.PHONY: eco-equivalence-bad
eco-equivalence-bad: $(ECO_DIR)/round1/eco.odb tests/cases/eco_changed_gate.sed
	mkdir -p $(ECO_DIR)/bad_equivalence
	sed -f tests/cases/eco_changed_gate.sed $(ECO_DIR)/round1/eco.v > $(ECO_DIR)/bad_equivalence/eco.v
	! cmp -s $(ECO_DIR)/round1/eco.v $(ECO_DIR)/bad_equivalence/eco.v
	! $(EQUIV_COMPARE) $(ECO_DIR)/bad_equivalence/work $(FLOW_DIR)/final.v $(ECO_DIR)/bad_equivalence/eco.v $(SOURCES) \
	  > $(ECO_DIR)/bad_equivalence/compare.log 2>&1
	grep -q '^equivalence: FAIL, the netlists differ' $(ECO_DIR)/bad_equivalence/compare.log
	@echo "eco-equivalence-bad: the changed gate was found, as expected"

# Rounds that the round's own checks must reject: from the first round's
# output, a share limit below one resized buffer and a moved register; from
# the first round's start, the first version of the round, whose limit
# buffers break the slew limit once routed, and the platform's rules at the
# fast corner, which are kinder to hold than the sign-off's extraction
ECO_BAD := $(ECO_DIR)/bad
ECO_BAD_START = ECO_START_DB=$(ECO_START) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)
ECO_BAD_ROUND = ECO_START_DB=$(ECO_DIR)/round1/eco.odb ECO_SPEF_SLOW=$(ECO_DIR)/round1/eco_ss.spef \
  ECO_SPEF_FAST=$(ECO_DIR)/round1/eco_ff.spef
ECO_BAD_CASES := tight_share.tcl resize_buffer_edit.tcl move_register.tcl move_register_edit.tcl limit_margin.tcl \
  platform_fast_rules.tcl
eco-bad: $(ECO_DIR)/round1/eco.odb $(ECO_INPUTS) $(call content,$(addprefix eco/cases/,$(ECO_BAD_CASES)))
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	test -e $(ECO_SPEF_SLOW) -a -e $(ECO_SPEF_FAST) || { echo "eco-bad: no sign-off extraction of the start"; exit 1; }
	! $(ECO_BAD_START) ECO_SETTINGS=eco/cases/limit_margin.tcl ECO_OUT=$(ECO_BAD)/limit_margin \
	  $(PNR) -log $(ECO_BAD)/limit_margin.log eco/round.tcl > /dev/null 2>&1
	grep -q '^eco: FAIL func_slow limit missed at ' $(ECO_BAD)/limit_margin.log
	! $(ECO_BAD_START) ECO_SETTINGS=eco/cases/platform_fast_rules.tcl ECO_OUT=$(ECO_BAD)/platform_fast_rules \
	  $(PNR) -log $(ECO_BAD)/platform_fast_rules.log eco/round.tcl > /dev/null 2>&1
	grep '^eco: hold at func_fast on the start database' $(ECO_BAD)/platform_fast_rules.log
	grep -q '^eco: FAIL the own fast extraction is kinder to hold' $(ECO_BAD)/platform_fast_rules.log
	! $(ECO_BAD_ROUND) ECO_SETTINGS=eco/cases/tight_share.tcl ECO_OUT=$(ECO_BAD)/tight_share \
	  $(PNR) -log $(ECO_BAD)/tight_share.log eco/round.tcl > /dev/null 2>&1
	grep -q '^eco: FAIL the round touched more than' $(ECO_BAD)/tight_share.log
	! $(ECO_BAD_ROUND) ECO_SETTINGS=eco/cases/move_register.tcl ECO_OUT=$(ECO_BAD)/move_register \
	  $(PNR) -log $(ECO_BAD)/move_register.log eco/round.tcl > /dev/null 2>&1
	grep -q '^eco: FAIL register .* changed' $(ECO_BAD)/move_register.log
	for name in limit_margin platform_fast_rules tight_share move_register; do \
	  test ! -e $(ECO_BAD)/$$name/eco.odb || { echo "eco-bad: $$name left a round database"; exit 1; }; \
	done
	@echo "eco-bad: the four rounds were rejected, as expected"
