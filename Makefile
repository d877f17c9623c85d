# ============================================================================
# Makefile : aligner build from RTL through placement
# ============================================================================
# A stage is redone only when the content of its inputs changes: each stage
# depends on a stamp that holds a hash of its inputs and is rewritten only
# when that hash changes.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
DESIGN      := aligner
FILE_LIST   ?= rtl/files.f
BUILD       ?= build/$(DESIGN)
STAMPS      := $(BUILD)/stamps
MACROS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
PYTHON      ?= python3

include tools/tools.mk

RTL         := $(shell sed -e 's/[\#/][\#/].*//' -e '/^\s*$$/d' $(FILE_LIST) 2>/dev/null)
SDC         := constraints/aligner.sdc constraints/func.sdc constraints/shift.sdc
SETUP       := flow/setup.tcl

export BUILD_DIR := $(BUILD)
export NETLIST   := $(BUILD)/1_synth.v

.PHONY: all synth floorplan global-place place cts route check-floorplan check-placed check-floorplan-fails density \
        check-flow ci-flow ci eqcheck signoff early picture tool-versions clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# $(1) stage, $(2) stage that must exist first, $(3) files whose content counts
define stamp
$(STAMPS)/$(1).sha: FORCE | $(2)
	@mkdir -p $(STAMPS)
	@cat $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,,$(FILE_LIST) $(RTL) tools/synth.tcl $(SDC)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v,$(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC)))
$(eval $(call stamp,global_place,$(BUILD)/2_floorplan.odb,$(BUILD)/2_floorplan.odb $(SETUP) flow/global_place.tcl flow/scan_stitch.tcl $(SDC)))
$(eval $(call stamp,place,$(BUILD)/3_1_global_place.odb,$(BUILD)/3_1_global_place.odb $(SETUP) flow/detail_place.tcl $(SDC)))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb,$(BUILD)/3_place.odb $(SETUP) flow/cts.tcl $(SDC)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs
	$(call SYNTH_RUN,$(BUILD)/logs/1_synth) $(FILE_LIST) constraints/func.sdc $(BUILD) 2>&1 | tee $(BUILD)/logs/1_synth.log
	$(PYTHON) scripts/cell_report.py $(BUILD)/1_synth.v > $(BUILD)/1_synth_cells.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

global-place: $(BUILD)/3_1_global_place.odb
$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(LAYOUT_RUN) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/3_1_global_place.log

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(LAYOUT_RUN) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log
	$(PYTHON) scripts/region_density.py $(BUILD)/3_1_global_place.def $(BUILD)/2_floorplan_regions.tcl \
	    --netlist $(BUILD)/2_floorplan.def | tee $(BUILD)/3_start_density.txt
	$(PYTHON) scripts/region_density.py $(BUILD)/3_place.def $(BUILD)/2_floorplan_regions.tcl | tee $(BUILD)/3_place_density.txt

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_cts.log

route: $(BUILD)/4_cts.odb
	$(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/3_1_global_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_1_global_place.def --regions $(BUILD)/2_floorplan_regions.tcl --setup $(SETUP)

check-placed: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --legal --def $(BUILD)/3_place.def --regions $(BUILD)/2_floorplan_regions.tcl --setup $(SETUP)

# A floorplan with a turned macro, a pin on the wrong edge and a signal pin on
# TopMetal2 must fail the check.
check-floorplan-fails:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan/bad.def \
	    --regions tests/cases/bad_floorplan/regions.tcl --setup $(SETUP)

density: $(BUILD)/3_place.odb
	$(PYTHON) scripts/region_density.py $(BUILD)/3_1_global_place.def $(BUILD)/2_floorplan_regions.tcl --netlist $(BUILD)/2_floorplan.def
	$(PYTHON) scripts/region_density.py $(BUILD)/3_place.def $(BUILD)/2_floorplan_regions.tcl

# A constraint that matches nothing only warns while the SDC is read, so the
# log is searched for it.
check-flow: $(BUILD)/3_1_global_place.odb
	for mode in func shift; do \
	    MODE=$$mode $(LAYOUT_RUN) flow/check_flow.tcl 2>&1 | tee $(BUILD)/logs/check_flow_$$mode.log || exit 1; \
	    ! grep -iE "warning.*(not found|no match|matches nothing|empty)" $(BUILD)/logs/check_flow_$$mode.log || exit 1; \
	done

ci-flow: check-flow check-floorplan eqcheck

# Every step runs even after a failure, and the last line counts them.
ci:
	scripts/run_steps.sh $(BUILD)/ci \
	    model="$(PYTHON) -m pytest -q model && $(PYTHON) -m model.gen_vectors --check" \
	    signoff-function="signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD)/signoff-ci" \
	    xcheck="$(XCHECK_RUN)" \
	    flow="$(MAKE) ci-flow" \
	    floorplan-check-fails="$(MAKE) check-floorplan-fails" \
	    early="signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_1_global_place.def --out $(BUILD)/signoff-early"

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
eqcheck: $(BUILD)/3_1_global_place.odb
	$(call EQUIV_STEPS,$(realpath $(BUILD))/eqcheck,$(BUILD)/3_1_global_place.v,$(BUILD)/stages)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

signoff:
	signoff run signoff/$(DESIGN).toml

# ----------------------------------------------------------------------------
# Pictures and versions
# ----------------------------------------------------------------------------
picture: $(BUILD)/3_place.odb
	DEF=$(BUILD)/3_place.def PNG=$(BUILD)/3_place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

tool-versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
