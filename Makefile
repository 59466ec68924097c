SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN ?= penpont_mkr
BUILD ?= build/$(DESIGN)
THREADS ?= 8
export DESIGN BUILD THREADS

BLOCK := flow/$(DESIGN)
# a block folder with a design description of its own (the 1200 grade, the wide derivative) builds release 1.1's
# patched sources
DESIGN_JSON := $(firstword $(wildcard $(BLOCK)/design.json) design.json)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.sv)
endif
export RTL_FILES

TOP := penpont_mkr
EDGE := build/penpont_mkr_edge
FIX := build/penpont_mkr_wide_fix
TAG := build/penpont_mkr_wide_tag
JOIN := build/penpont_mkr_wide_join
# the constraints that the block's setup names; the wide derivative takes release 1.0's
SDC := $(shell sed -n 's/^set sdc_\(func\|shift\) \(.*\)$$/\2/p' $(BLOCK)/setup.tcl)
LOAD := flow/lib/load.tcl flow/lib/libs.tcl $(BLOCK)/setup.tcl

SYNTH_INPUTS := $(RTL_FILES) $(wildcard models/macros/*.sv) flow/lib/synth.tcl flow/lib/libs.tcl $(BLOCK)/setup.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(LOAD) flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan.tcl \
  $(BLOCK)/floorplan.tcl $(BLOCK)/clock.tcl $(SHARED_BLOCK)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(LOAD) $(SDC) flow/lib/place.tcl flow/lib/scan.tcl
CTS_INPUTS := $(BUILD)/3_place.odb $(LOAD) $(SDC) flow/lib/cts.tcl $(BLOCK)/clock.tcl $(BLOCK)/clock_repair.tcl $(SHARED_BLOCK)
ROUTE_INPUTS := $(BUILD)/4_cts.odb $(LOAD) $(SDC) flow/lib/route.tcl
# a block's own ECO file runs the common ECO stage and then its own repairs
ECO_SCRIPT := $(firstword $(wildcard $(BLOCK)/eco.tcl) flow/lib/eco.tcl)
ECO_INPUTS := $(BUILD)/5_route.odb $(LOAD) $(SDC) flow/lib/eco.tcl flow/lib/extract.tcl$(if $(wildcard $(BLOCK)/eco.tcl), $(BLOCK)/eco.tcl $(wildcard $(BLOCK)/eco_reroute.txt))
FINAL_INPUTS := $(BUILD)/5_eco.odb $(LOAD) $(SDC) flow/lib/final.tcl flow/lib/gds.py
VIEWS_INPUTS := $(BUILD)/6_final.odb $(LOAD) $(SDC) flow/lib/views.tcl

# the 1200 grade's block files start from release 1.0's, and the wide derivative's clock files take its procedures
ifneq ($(DESIGN),penpont_mkr)
$(BUILD)/1_synth.hash: $(EDGE)/src/applied
endif
ifeq ($(DESIGN),penpont_mkr_1200)
SHARED_BLOCK := flow/penpont_mkr/floorplan.tcl flow/penpont_mkr/clock.tcl flow/penpont_mkr/clock_repair.tcl
endif
ifeq ($(DESIGN),penpont_mkr_wide)
SHARED_BLOCK := flow/penpont_mkr/clock.tcl flow/penpont_mkr/clock_repair.tcl scripts/pin_order.tcl tests/pin_order/penpont_mkr.txt
endif
# Releases 1.4 to 1.6 take the wide derivative's block files whole, and their sources are patched again. Their stage
# inputs are extended here, since the lists above are expanded before SHARED_BLOCK is set.
ifneq ($(filter $(DESIGN),penpont_mkr_wide_fix penpont_mkr_wide_tag penpont_mkr_wide_join),)
WIDE_SETUP := flow/penpont_mkr_wide/setup.tcl
WIDE_CLOCK := flow/penpont_mkr_wide/clock.tcl flow/penpont_mkr_wide/clock_repair.tcl flow/penpont_mkr/clock.tcl \
  flow/penpont_mkr/clock_repair.tcl
SYNTH_INPUTS += $(WIDE_SETUP)
FLOORPLAN_INPUTS += $(WIDE_SETUP) flow/penpont_mkr_wide/floorplan.tcl $(WIDE_CLOCK) scripts/pin_order.tcl \
  tests/pin_order/penpont_mkr.txt
PLACE_INPUTS += $(WIDE_SETUP)
CTS_INPUTS += $(WIDE_SETUP) $(WIDE_CLOCK)
ROUTE_INPUTS += $(WIDE_SETUP)
ECO_INPUTS += $(WIDE_SETUP) flow/penpont_mkr_wide/eco.tcl
FINAL_INPUTS += $(WIDE_SETUP)
VIEWS_INPUTS += $(WIDE_SETUP)
endif
ifeq ($(DESIGN),penpont_mkr_wide_fix)
$(BUILD)/1_synth.hash: $(FIX)/src/applied
endif
ifeq ($(DESIGN),penpont_mkr_wide_tag)
$(BUILD)/1_synth.hash: $(TAG)/src/applied
endif
ifeq ($(DESIGN),penpont_mkr_wide_join)
$(BUILD)/1_synth.hash: $(JOIN)/src/applied
endif

OPENROAD := openroad -no_init -exit
timed = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s, $(THREADS) threads" >> $(or $(3),$(BUILD))/stage_times.txt

# A stage reruns when the hash of its inputs changes. The new hash is written under a name of its own process,
# since the 1200 grade's and the wide derivative's makes in CI stamp release 1.1's sources at the same time.
stamp = mkdir -p $(BUILD); { echo "$(2)"; cat $(2); } | sha1sum > $(1).new.$$$$; \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

# a recipe that fails leaves no target behind that a later make would take as built
.DELETE_ON_ERROR:

.PHONY: all ci signoff synth floorplan place cts route eco final views check-floorplan edge-src edge edge-synth edge-change edge-route fix-src tag-src join-src FORCE
all: views

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place.func.rpt $(BUILD)/3_place.shift.rpt check-floorplan
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb
ci:
	bash scripts/ci.sh
signoff: grade wide fix tag join views edge
	bash scripts/signoff.sh
# The 1200 grade and the wide derivative in a make of their own; BUILD and RTL_FILES of this one are exported and
# would win over their defaults.
.PHONY: grade wide fix tag join
grade: edge-src
	env -u BUILD -u RTL_FILES $(MAKE) DESIGN=penpont_mkr_1200 views
wide: edge-src
	env -u BUILD -u RTL_FILES $(MAKE) DESIGN=penpont_mkr_wide views
fix: fix-src
	env -u BUILD -u RTL_FILES $(MAKE) DESIGN=penpont_mkr_wide_fix views
tag: tag-src
	env -u BUILD -u RTL_FILES $(MAKE) DESIGN=penpont_mkr_wide_tag views
join: join-src
	env -u BUILD -u RTL_FILES $(MAKE) DESIGN=penpont_mkr_wide_join views
views: $(BUILD)/$(TOP).lef $(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_ff.lib

HASHES := $(addprefix $(BUILD)/,1_synth.hash 2_floorplan.hash 3_place.hash 4_cts.hash 5_route.hash 5_eco.hash 6_final.hash 6_views.hash)
$(HASHES): $(BUILD)/%.hash: FORCE
	@$(call stamp,$@,$($(shell echo $* | sed 's/^[0-9]_//' | tr a-z A-Z)_INPUTS))

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v
$(BUILD)/3_place.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/4_cts.hash: $(BUILD)/3_place.odb
$(BUILD)/5_route.hash: $(BUILD)/4_cts.odb
$(BUILD)/5_eco.hash: $(BUILD)/5_route.odb
$(BUILD)/6_final.hash: $(BUILD)/5_eco.odb
$(BUILD)/6_views.hash: $(BUILD)/6_final.odb

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call timed,synth,yosys -q -l $(BUILD)/1_synth.log -c flow/lib/synth.tcl > /dev/null)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call timed,floorplan,$(OPENROAD) flow/lib/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1)

$(BUILD)/3_place.odb: $(BUILD)/3_place.hash
	$(call timed,place,$(OPENROAD) flow/lib/place.tcl > $(BUILD)/3_place.log 2>&1)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.hash
	$(call timed,cts,$(OPENROAD) flow/lib/cts.tcl > $(BUILD)/4_cts.log 2>&1)

$(BUILD)/5_route.odb: $(BUILD)/5_route.hash
	$(call timed,route,$(OPENROAD) flow/lib/route.tcl > $(BUILD)/5_route.log 2>&1)

$(BUILD)/5_eco.odb: $(BUILD)/5_eco.hash
	$(call timed,eco,$(OPENROAD) $(ECO_SCRIPT) > $(BUILD)/5_eco.log 2>&1)

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	$(call timed,final,$(OPENROAD) flow/lib/final.tcl > $(BUILD)/6_final.log 2>&1)

$(BUILD)/$(TOP).lef $(BUILD)/$(TOP)_ss.lib $(BUILD)/$(TOP)_ff.lib &: $(BUILD)/6_views.hash
	$(call timed,views,for view in lef ss ff; do VIEW=$$view $(OPENROAD) flow/lib/views.tcl > $(BUILD)/6_views_$$view.log 2>&1; done)

# The wide derivative's ECO stage routes only the nets that it changes, with the non-default rules on; the nets
# whose wiring changed are counted, and a clock net among them fails the stage.
ifneq ($(filter $(DESIGN),penpont_mkr_wide penpont_mkr_wide_fix penpont_mkr_wide_tag penpont_mkr_wide_join),)
views: $(BUILD)/5_eco_route_diff.txt
endif
$(BUILD)/5_eco_route_diff.txt: $(BUILD)/5_eco.odb $(BUILD)/5_route.odb scripts/route_diff.py
	BEFORE=$(BUILD)/5_route.odb AFTER=$(BUILD)/5_eco.odb LIST=$(BUILD)/5_eco_route_nets.txt CLOCKS="clk_rf clk_acq clk_dig clk_mem pclk" \
	  openroad -python -exit scripts/route_diff.py > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# timing of a stored stage in one mode; an SDC name that matches nothing fails it
$(BUILD)/%.func.rpt $(BUILD)/%.shift.rpt: $(BUILD)/%.odb $(LOAD) $(SDC) flow/lib/report.tcl
	for mode in func shift; do \
	  STAGE=$* MODE=$$mode $(OPENROAD) flow/lib/report.tcl > $(BUILD)/$*.$$mode.log 2>&1; \
	  ! grep -E "STA-(0366|0367|0368|0369|0370|0371|0456)|not found" $(BUILD)/$*.$$mode.log; \
	done

check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# release 1.1: the trigger edge ECO on release 1.0's final database
EDGE_PATCHES := rtl model bench cases
EDGE_SOURCES := $(sort $(wildcard rtl/* tb/*.sv tests/*.py tests/cases/*/* model/*.py models/macros/*)) design.json \
  $(addprefix eco/trig_edge/,$(addsuffix .patch,$(EDGE_PATCHES)))

# the release 1.0 sources are copied and patched; rtl/, tb/ and tests/ keep release 1.0
edge-src: $(EDGE)/src/applied
$(EDGE)/src.hash: FORCE
	@mkdir -p $(EDGE); $(call stamp,$@,$(EDGE_SOURCES))
$(EDGE)/src/applied: $(EDGE)/src.hash
	rm -rf $(EDGE)/src
	mkdir -p $(EDGE)/src
	cp -r rtl tb tests model models design.json $(EDGE)/src/
	for patch in $(EDGE_PATCHES); do \
	  patch -p1 -s -d $(EDGE)/src < eco/trig_edge/$$patch.patch; \
	done
	touch $@

# the repaired release: release 1.1's patched sources copied and patched again by eco/repairs/
FIX_PATCHES := $(sort $(wildcard eco/repairs/*.patch))
fix-src: $(FIX)/src/applied
$(FIX)/src.hash: FORCE
	@mkdir -p $(FIX); $(call stamp,$@,$(EDGE_SOURCES) $(FIX_PATCHES))
$(FIX)/src/applied: $(FIX)/src.hash $(EDGE)/src/applied
	rm -rf $(FIX)/src
	cp -r $(EDGE)/src $(FIX)/src
	rm $(FIX)/src/applied
	for patch in $(FIX_PATCHES); do \
	  patch -p1 -s -d $(FIX)/src < $$patch; \
	done
	touch $@

# release 1.5: release 1.4's sources copied and patched again by eco/tag_order/
TAG_PATCHES := $(sort $(wildcard eco/tag_order/*.patch))
tag-src: $(TAG)/src/applied
$(TAG)/src.hash: FORCE
	@mkdir -p $(TAG); $(call stamp,$@,$(EDGE_SOURCES) $(FIX_PATCHES) $(TAG_PATCHES))
$(TAG)/src/applied: $(TAG)/src.hash $(FIX)/src/applied
	rm -rf $(TAG)/src
	cp -r $(FIX)/src $(TAG)/src
	rm $(TAG)/src/applied
	for patch in $(TAG_PATCHES); do \
	  patch -p1 -s -d $(TAG)/src < $$patch; \
	done
	touch $@

# release 1.6: release 1.5's sources copied and patched again by eco/join_reset/
JOIN_PATCHES := $(sort $(wildcard eco/join_reset/*.patch))
join-src: $(JOIN)/src/applied
$(JOIN)/src.hash: FORCE
	@mkdir -p $(JOIN); $(call stamp,$@,$(EDGE_SOURCES) $(FIX_PATCHES) $(TAG_PATCHES) $(JOIN_PATCHES))
$(JOIN)/src/applied: $(JOIN)/src.hash $(TAG)/src/applied
	rm -rf $(JOIN)/src
	cp -r $(TAG)/src $(JOIN)/src
	rm $(JOIN)/src/applied
	for patch in $(JOIN_PATCHES); do \
	  patch -p1 -s -d $(JOIN)/src < $$patch; \
	done
	touch $@

EDGE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/trig_edge/design.json"))["files"]))')
EDGE_SYNTH_INPUTS = $(EDGE_FILES) $(wildcard models/macros/*.sv) flow/lib/synth.tcl flow/lib/libs.tcl $(BLOCK)/setup.tcl
EDGE_CHANGE_INPUTS = $(EDGE)/1_synth.v $(BUILD)/6_final.odb $(LOAD) flow/lib/change.tcl flow/lib/change_procs.tcl \
  flow/lib/eco_cones.py $(BLOCK)/change_trig_edge.tcl $(BLOCK)/trig_edge_import.txt
EDGE_ROUTE_INPUTS = $(EDGE)/7_change.odb $(LOAD) flow/lib/change_route.tcl
EDGE_FINAL_INPUTS = $(EDGE)/5_eco.odb $(LOAD) $(SDC) flow/lib/final.tcl flow/lib/gds.py
EDGE_VIEWS_INPUTS = $(EDGE)/6_final.odb $(LOAD) $(SDC) flow/lib/views.tcl
EDGE_HASHES := $(addprefix $(EDGE)/,1_synth.hash 7_change.hash 7_route.hash 6_final.hash 6_views.hash)
$(EDGE_HASHES): $(EDGE)/%.hash: FORCE
	@mkdir -p $(EDGE); $(call stamp,$@,$(EDGE_$(shell echo $* | sed 's/^[0-9]_//' | tr a-z A-Z)_INPUTS))

$(EDGE)/7_change.hash: $(EDGE)/1_synth.v $(BUILD)/6_final.odb
$(EDGE)/7_route.hash: $(EDGE)/7_change.odb
$(EDGE)/6_final.hash: $(EDGE)/5_eco.odb $(EDGE)/7_check.log
$(EDGE)/6_views.hash: $(EDGE)/6_final.odb
$(EDGE)/1_synth.hash: $(EDGE)/src/applied

edge: $(EDGE)/7_check.log $(EDGE)/7_route_diff.txt $(EDGE)/$(DESIGN).lef $(EDGE)/$(DESIGN)_ss.lib $(EDGE)/$(DESIGN)_ff.lib
edge-synth: $(EDGE)/1_synth.v
edge-change: $(EDGE)/7_change.odb
edge-route: $(EDGE)/5_eco.odb

$(EDGE)/1_synth.v: $(EDGE)/1_synth.hash
	$(call timed,edge synth,BUILD=$(EDGE) RTL_FILES="$(EDGE_FILES)" yosys -q -l $(EDGE)/1_synth.log -c flow/lib/synth.tcl > /dev/null,$(EDGE))

$(EDGE)/7_change.odb: $(EDGE)/7_change.hash
	$(call timed,edge change,BUILD=$(EDGE) CHANGE=trig_edge CHANGE_START=$(BUILD)/6_final.odb $(OPENROAD) flow/lib/change.tcl > $(EDGE)/7_change.log 2>&1,$(EDGE))

# The router routes the changed nets on the change's database, where every other net keeps its release 1.0 wiring;
# the nets whose wiring changed against release 1.0 are then counted.
$(EDGE)/5_eco.odb: $(EDGE)/7_route.hash
	$(call timed,edge route,BUILD=$(EDGE) $(OPENROAD) flow/lib/change_route.tcl > $(EDGE)/7_route.log 2>&1,$(EDGE))

$(EDGE)/7_route_diff.txt: $(EDGE)/5_eco.odb $(BUILD)/6_final.odb scripts/route_diff.py
	BEFORE=$(BUILD)/6_final.odb AFTER=$(EDGE)/5_eco.odb LIST=$(EDGE)/7_route_nets.txt \
	  openroad -python -exit scripts/route_diff.py > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# timing of every path after the change, with extracted parasitics; stops on a negative slack
$(EDGE)/7_check.log: $(EDGE)/5_eco.odb flow/lib/change_check.tcl
	BUILD=$(EDGE) $(OPENROAD) flow/lib/change_check.tcl > $@.tmp 2>&1
	mv $@.tmp $@

$(EDGE)/6_final.odb: $(EDGE)/6_final.hash
	$(call timed,edge final,BUILD=$(EDGE) $(OPENROAD) flow/lib/final.tcl > $(EDGE)/6_final.log 2>&1,$(EDGE))

$(EDGE)/$(DESIGN).lef $(EDGE)/$(DESIGN)_ss.lib $(EDGE)/$(DESIGN)_ff.lib &: $(EDGE)/6_views.hash
	$(call timed,edge views,for view in lef ss ff; do BUILD=$(EDGE) VIEW=$$view $(OPENROAD) flow/lib/views.tcl > $(EDGE)/6_views_$$view.log 2>&1; done,$(EDGE))

FORCE:
