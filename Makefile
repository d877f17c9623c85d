# ============================================================================
# Makefile : aligner build from RTL to GDS and sign-off
# ============================================================================
# A stage is redone only when the content of its inputs changes: each stage
# depends on a stamp that holds a hash of its inputs and is rewritten only
# when that hash changes.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
DESIGN      := aligner
FILE_LIST   ?= rtl/files.f
BUILD       ?= build/$(DESIGN)
BUILD_ECO   ?= build/$(DESIGN)_eco
BUILD_REV2  ?= build/$(DESIGN)_rev2
STAMPS      := $(BUILD)/stamps
MACROS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
PYTHON      ?= python3

# Speed grade of the database in BUILD: 115 for A0, A1 and B, 130 for the
# 130 MHz grade (make grade). The constraints and flow/setup.tcl read it, and
# STEPPING picks the rules (A, or B for the B-stepping and the grade).
GRADE       ?= 115
STEPPING    ?=
export GRADE

# Clock structure behind the gates (flow/setup.tcl): empty takes the
# grade's own (the builder's trees for 115, the flow's structure for 130);
# TREE=gate applies the grade's method to A0's netlist in the tree trial
# (make tree-trial). It enters the stamps only when set, so that A0's stay.
TREE        ?=
export TREE

include tools/tools.mk

RTL         := $(shell sed -e 's/[\#/][\#/].*//' -e '/^\s*$$/d' $(FILE_LIST) 2>/dev/null)
SDC         := constraints/aligner.sdc constraints/func.sdc constraints/shift.sdc constraints/synth.sdc
SETUP       := flow/setup.tcl
SETTINGS    := $(SETUP) flow/parasitics.tcl flow/rc.tcl

export BUILD_DIR := $(BUILD)
export NETLIST   := $(BUILD)/1_synth.v

.PHONY: all synth floorplan global-place place cts route finish gds check-floorplan check-placed check-floorplan-fails density \
        check-flow ci-flow ci bench-gating bench-gating-fails tree-report crossings equivalence equivalence-fails equivalence-routed equivalence-routed-fails signoff signoff-timing checks checks-fail early picture final-picture congestion-map congestion-sources \
        tool-versions stage-cells clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# $(1) stage, $(2) stage that must exist first, $(3) files whose content counts
define stamp
$(STAMPS)/$(1).sha: FORCE | $(2)
	@mkdir -p $(STAMPS)
	@{ echo "grade $(GRADE) stepping $(STEPPING)$(if $(TREE), tree $(TREE))"; cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,,$(FILE_LIST) $(RTL) tools/synth.tcl $(SDC)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v,$(BUILD)/1_synth.v $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC)))
$(eval $(call stamp,global_place,$(BUILD)/2_floorplan.odb,$(BUILD)/2_floorplan.odb $(SETTINGS) flow/global_place.tcl flow/bank_crossings.tcl flow/read_registers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(SDC)))
$(eval $(call stamp,place,$(BUILD)/3_1_global_place.odb,$(BUILD)/3_1_global_place.odb $(SETTINGS) flow/detail_place.tcl flow/tie_share.tcl $(SDC)))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb,$(BUILD)/3_place.odb $(SETTINGS) flow/cts.tcl flow/gate_structure.tcl flow/gated_buffers.tcl flow/macro_tap.tcl flow/clock_distance.tcl flow/hold_shift.tcl $(SDC)))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb,$(BUILD)/4_cts.odb $(SETTINGS) flow/route.tcl $(SDC)))
$(eval $(call stamp,repair,$(BUILD)/5_route.odb,$(BUILD)/5_route.odb $(SETTINGS) flow/routed_repair.tcl flow/clock_balance.tcl flow/macro_retap.tcl flow/clock_distance.tcl tools/route_edits.tcl $(SDC)))
$(eval $(call stamp,finish,$(BUILD)/5_2_repaired.odb,$(BUILD)/5_2_repaired.odb $(SETTINGS) flow/finish.tcl $(SDC)))
$(eval $(call stamp,gds,$(BUILD)/6_final.def,$(BUILD)/6_final.def scripts/merge_gds.py))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs
	$(call SYNTH_RUN,$(BUILD)/logs/1_synth) $(FILE_LIST) constraints/synth.sdc $(BUILD) 2>&1 | tee $(BUILD)/logs/1_synth.log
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
	$(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_1_cts.log
	$(LAYOUT_RUN) flow/hold_shift.tcl 2>&1 | tee $(BUILD)/logs/4_2_hold_shift.log

# The router gets 8 threads and a wall-time limit, after which it stops with
# its violations left.
ROUTE_THREADS ?= 8
ROUTE_SECONDS ?= 3600
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_SECONDS=$(ROUTE_SECONDS) $(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

$(BUILD)/5_2_repaired.odb: $(STAMPS)/repair.sha
	ROUTE_THREADS=$(ROUTE_THREADS) $(LAYOUT_RUN) flow/routed_repair.tcl 2>&1 | tee $(BUILD)/logs/5_2_repair.log

finish: $(BUILD)/6_final.def
$(BUILD)/6_final.def: $(STAMPS)/finish.sha
	$(LAYOUT_RUN) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_finish.log

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	klayout -zz -rd def_file=$(BUILD)/6_final.def -rd out=$@ -r scripts/merge_gds.py 2>&1 \
	    | grep -v "No mapping for purpose" | tee $(BUILD)/logs/6_gds.log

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

ci-flow: check-flow check-floorplan equivalence

# Every step runs even after a failure, and the last line counts them.
ci:
	scripts/run_steps.sh $(BUILD)/ci \
	    model="$(PYTHON) -m pytest -q model && $(PYTHON) -m model.gen_vectors --check" \
	    signoff-function="signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci" \
	    xcheck="$(XCHECK_RUN)" \
	    rev2-xcheck="$(MAKE) rev2-xcheck" \
	    gating="$(MAKE) bench-gating bench-gating-fails" \
	    flow="$(MAKE) ci-flow" \
	    floorplan-check-fails="$(MAKE) check-floorplan-fails" \
	    equivalence-fails="$(MAKE) equivalence-fails" \
	    gate-test-pins="$(MAKE) gate-test-pins gate-test-pins-fails" \
	    early="signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_1_global_place.def --out $(BUILD)/signoff-early" \
	    rev2-model="$(MAKE) rev2 && cd $(REV2) && $(PYTHON) -m pytest -q model" \
	    rev2-function="$(MAKE) rev2 && signoff run signoff/$(DESIGN)_rev2.toml --only lock,design,bench,coverage --out $(BUILD)/signoff-ci-rev2" \
	    rev2-equivalence="$(MAKE) rev2-equivalence rev2-equivalence-fails" \
	    grade-early="$(MAKE) grade-check-placed && signoff run signoff/$(DESIGN)_130.toml --early $(BUILD_130)/3_place.def --out $(BUILD)/signoff-early-130"

# ----------------------------------------------------------------------------
# Test pins of the clock gates
# ----------------------------------------------------------------------------
# Every clock gate's test pin must be on scan_en once the flops are swapped,
# so that shift clocks every register; a copy with one test pin tied low
# must fail.
.PHONY: gate-test-pins gate-test-pins-fails
gate-test-pins: $(BUILD)/3_1_global_place.odb
	$(PYTHON) scripts/gate_test_pins.py $(BUILD)/3_1_global_place.v

gate-test-pins-fails: $(BUILD)/3_1_global_place.odb
	$(PYTHON) scripts/gate_test_pins.py --make-case $(BUILD)/3_1_global_place_gate_tied.v $(BUILD)/3_1_global_place.v
	! $(PYTHON) scripts/gate_test_pins.py $(BUILD)/3_1_global_place_gate_tied.v

# ----------------------------------------------------------------------------
# Clock gate check
# ----------------------------------------------------------------------------
# Every bench run with a probe on each clock gate cell, which sign-off's own
# bench may not carry. A run that sees no gated edge fails.
bench-gating:
	@mkdir -p $(BUILD)/bench
	while read -r args; do \
	    name=$$(echo $$args | tr -d '+' | tr ' =' '_-'); \
	    $(BENCH_RUN) $$args +gate_check > $(BUILD)/bench/gating_$$name.log 2>&1 || { tail -n 5 $(BUILD)/bench/gating_$$name.log; exit 1; }; \
	    grep -h "gate check:" $(BUILD)/bench/gating_$$name.log | sed "s/^/$$name: /"; \
	done < tb/runs.txt

# With one record quarter's gate held open, as by mutant 7 of sign-off's
# mutant run, the bench must fail at the gate check.
bench-gating-fails:
	@mkdir -p $(BUILD)/bench
	! $(BENCH_RUN) +test=workload +gate_check +open_record_gate=2 > $(BUILD)/bench/gating_fails.log 2>&1
	grep -m 3 "ERROR clock gate g_record\[2\]" $(BUILD)/bench/gating_fails.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
equivalence: $(BUILD)/3_1_global_place.odb
	$(call EQUIV_STEPS,$(realpath $(BUILD))/equivalence,$(BUILD)/3_1_global_place.v,$(BUILD)/hints)

# A copy of the netlist with the driver of smp_ready inverted must be found
# unequal.
equivalence-fails: $(BUILD)/3_1_global_place.odb
	$(PYTHON) scripts/invert_port.py smp_ready $(BUILD)/3_1_global_place.v > $(BUILD)/3_1_global_place_inverted.v
	$(call EQUIV_DIFFERS,$(realpath $(BUILD))/equivalence_fails,$(BUILD)/3_1_global_place_inverted.v,$(BUILD)/hints)

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------
# The routed netlist is proved equal to the placed netlist with registers
# paired by name, and the placed job above proves that one equal to the RTL.
# The SRAM clock gate copies of the clock tree stage have no counterpart in
# the RTL, so each is paired with its source gate in the placed netlist.
equivalence-routed: equivalence $(BUILD)/6_final.def
	$(call EQUIV_ROUTED_STEPS,$(realpath $(BUILD))/equivalence_routed,$(BUILD)/3_1_global_place.v,$(BUILD)/6_final.v)

# A copy of the routed netlist with the driver of smp_ready inverted must be
# found unequal at that port.
equivalence-routed-fails: $(BUILD)/6_final.def
	$(PYTHON) scripts/invert_port.py smp_ready $(BUILD)/6_final.v > $(BUILD)/6_final_inverted.v
	$(call EQUIV_ROUTED_DIFFERS,$(realpath $(BUILD))/equivalence_routed_fails,$(BUILD)/3_1_global_place.v,$(BUILD)/6_final_inverted.v,smp_ready)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

# The whole sign-off runs once per layout, the timing groups between layouts.
# Four databases are built first: the revision 1 base A0, the revision 2
# A-stepping A1 made from it through metal alone, the B-stepping ECO on A1,
# and the 130 MHz grade. The three released ones must equal their committed
# checksums before any sign-off starts. Each database is signed off on its
# own configuration and checked by the project's scripts, and every step
# runs even after a failure. At most two sign-offs run side by side, each
# with three jobs, since the logic check timed out with two side by side and
# other work on the machine (layout L19): A0 then B in one line, A1 then the
# grade in the other. SIGNOFF_FLAGS passes --release or --record to each.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 3
signoff_run = signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out build/signoff-$(2) -j $(SIGNOFF_JOBS) > build/signoff-$(2).log 2>&1

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.png $(BUILD_REV2)/6_final.gds $(BUILD_ECO)/6_final.gds rev2-synth grade released-check
	status=0; start=$$(date +%s); \
	( s=0; $(call signoff_run,$(DESIGN),A0) || s=1; $(call signoff_run,$(DESIGN)_eco,B) || s=1; exit $$s ) & first=$$!; \
	( s=0; $(call signoff_run,$(DESIGN)_rev2,A1) || s=1; GRADE=130 $(call signoff_run,$(DESIGN)_130,130) || s=1; exit $$s ) & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	tail -n 3 build/signoff-A0.log build/signoff-A1.log build/signoff-B.log build/signoff-130.log; \
	echo "sign-offs: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) power-groups power-groups-fails || status=1; \
	$(MAKE) gating-checks gating-checks-fails || status=1; \
	$(MAKE) spare-report || status=1; \
	$(GRADE_MAKE) spare-report || status=1; \
	$(MAKE) layer-changes || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks BUILD=$(BUILD_REV2) -o $(BUILD_REV2)/6_final.gds || status=1; \
	STEPPING=B $(MAKE) checks BUILD=$(BUILD_ECO) -o $(BUILD_ECO)/6_final.gds || status=1; \
	$(GRADE_MAKE) checks || status=1; \
	$(MAKE) released-check || status=1; \
	exit $$status

# Setup at the slow corner in mode func and hold at the fast corner in both
# modes, each database on the parasitics of its last sign-off. Nothing is
# rebuilt first, so that the tables match the sign-off reports.
.PHONY: worst-paths

# $(1) stepping, $(2) database folder, $(3) sign-off folder, $(4) grade if not 115
define WORST_PATHS
	@mkdir -p $(2)/logs
	for run in setup:func:slow:slow_1p08V_125C hold:func:fast:fast_1p32V_m40C hold:shift:fast:fast_1p32V_m40C; do \
	    IFS=: read check mode corner pvt <<< "$$run"; \
	    GRADE=$(or $(4),115) STEPPING=$(1) BUILD_DIR=$(2) CHECK=$$check MODE=$$mode CORNER=$$corner SPEF=$(3)/parasitics/$$pvt.spef \
	        REPORT=$(2)/worst_paths_$${check}_$${mode}_$${corner}.txt $(LAYOUT_RUN) scripts/worst_paths.tcl \
	        2>&1 | tee $(2)/logs/worst_paths_$${check}_$${mode}_$${corner}.log || exit 1; \
	done
endef

worst-paths:
	$(call WORST_PATHS,A,$(BUILD),build/signoff-A0)
	$(call WORST_PATHS,A,$(BUILD_REV2),build/signoff-A1)
	$(call WORST_PATHS,B,$(BUILD_ECO),build/signoff-B)
	$(call WORST_PATHS,B,$(BUILD_130),build/signoff-130,130)

# Workload power by group and the clock network by part and class, each
# database on the per-instance power of its last sign-off: the network is
# the walk of scripts/tree_split.tcl from the clock ports on the final
# database, whatever the cells' names. Nothing is rebuilt first.
.PHONY: power-groups power-groups-fails

# $(1) database folder, $(2) sign-off folder, $(3) grade if not 115
define POWER_GROUPS
	GRADE=$(or $(3),115) BUILD_DIR=$(1) DB=$(1)/6_final.odb $(LAYOUT_RUN) scripts/tree_split.tcl 2>&1 \
	    | grep -P '^(cell|gate|port|total)\t' > $(1)/clock_network.tsv
	$(PYTHON) scripts/power_groups.py $(2)/power/instances.tsv $(1)/1_synth.v $(1)/clock_network.tsv \
	    | tee $(1)/power_groups.rst
	$(PYTHON) scripts/tree_split.py $(1)/clock_network.tsv $(2)/power/instances.tsv > $(1)/clock_network.rst
endef

power-groups:
	$(call POWER_GROUPS,$(BUILD),build/signoff-A0)
	$(call POWER_GROUPS,$(BUILD_130),build/signoff-130,130)

# A walk that misses one leaf buffer of the top tree must be refused.
power-groups-fails:
	@mkdir -p build/power_groups_fails
	awk -F'\t' '!(done) && $$1 == "cell" && $$5 == "top" && $$8 == "drive" { done = 1; next } { print }' \
	    $(BUILD_130)/clock_network.tsv > build/power_groups_fails/clock_network.tsv
	! cmp -s $(BUILD_130)/clock_network.tsv build/power_groups_fails/clock_network.tsv
	! $(PYTHON) scripts/power_groups.py build/signoff-130/power/instances.tsv $(BUILD_130)/1_synth.v \
	    build/power_groups_fails/clock_network.tsv

# Clock gating setup checks at slow after the tree, on each database's
# sign-off parasitics; the failing case asks for 10 ns of slack.
.PHONY: gating-checks gating-checks-fails
gating_check = BUILD_DIR=$(1) SPEF=$(2)/parasitics/slow_1p08V_125C.spef REPORT=$(1)/gating_checks.txt \
    $(LAYOUT_RUN) scripts/gating_checks.tcl 2>&1 | tail -n 8
gating-checks:
	$(call gating_check,$(BUILD),build/signoff-A0)
	STEPPING=A $(call gating_check,$(BUILD_REV2),build/signoff-A1)
	STEPPING=B $(call gating_check,$(BUILD_ECO),build/signoff-B)
	GRADE=130 STEPPING=B $(call gating_check,$(BUILD_130),build/signoff-130)

gating-checks-fails:
	! LEAST_SLACK=10 $(call gating_check,$(BUILD),build/signoff-A0)

signoff-timing: $(BUILD)/6_final.def
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff-timing

# ----------------------------------------------------------------------------
# Targets that the sign-off does not measure
# ----------------------------------------------------------------------------
checks: $(BUILD)/6_final.gds
	scripts/run_steps.sh $(BUILD)/checks \
	    hold_area="$(LAYOUT_RUN) scripts/hold_area.tcl" \
	    clock_func_slow="CORNER=slow MODE=func $(LAYOUT_RUN) scripts/clock_tree.tcl" \
	    clock_func_fast="CORNER=fast MODE=func $(LAYOUT_RUN) scripts/clock_tree.tcl" \
	    clock_shift_slow="CORNER=slow MODE=shift $(LAYOUT_RUN) scripts/clock_tree.tcl" \
	    clock_shift_fast="CORNER=fast MODE=shift $(LAYOUT_RUN) scripts/clock_tree.tcl" \
	    top_metal2="$(PYTHON) scripts/top_metal2.py $(BUILD)/6_final.gds" \
	    fill_holes="$(PYTHON) scripts/fill_holes.py $(BUILD)/6_final.def" \
	    scan_shift="scripts/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/checks/scan_shift" \
	    gate_test_pins="$(PYTHON) scripts/gate_test_pins.py $(BUILD)/6_final.v"

# Each check must fail on a bad input.
checks-fail: $(BUILD)/6_final.gds
	! HOLD_LIMIT=0.001 $(LAYOUT_RUN) scripts/hold_area.tcl
	! ADVANCE_TARGET=2.0 CORNER=slow MODE=func $(LAYOUT_RUN) scripts/clock_tree.tcl
	! SKEW_LIMIT=0.01 CORNER=slow MODE=func $(LAYOUT_RUN) scripts/clock_tree.tcl
	$(PYTHON) scripts/top_metal2.py --make-case $(BUILD)/checks/wide_lines.gds
	! $(PYTHON) scripts/top_metal2.py $(BUILD)/checks/wide_lines.gds
	$(PYTHON) scripts/fill_holes.py --make-case $(BUILD)/checks/fill_hole.def $(BUILD)/6_final.def
	! $(PYTHON) scripts/fill_holes.py $(BUILD)/checks/fill_hole.def
	! SCAN_BREAK=3 scripts/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/checks/scan_shift_broken
	$(PYTHON) scripts/gate_test_pins.py --make-case $(BUILD)/checks/gate_tied.v $(BUILD)/6_final.v
	! $(PYTHON) scripts/gate_test_pins.py $(BUILD)/checks/gate_tied.v

# ----------------------------------------------------------------------------
# Pictures and versions
# ----------------------------------------------------------------------------
picture: $(BUILD)/3_place.odb
	DEF=$(BUILD)/3_place.def PNG=$(BUILD)/3_place.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

final-picture: $(BUILD)/6_final.png
$(BUILD)/6_final.png: $(BUILD)/6_final.def scripts/picture.tcl
	DEF=$(BUILD)/6_final.def PNG=$@ RESOLUTION=3 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

# The core clock tree by level, gate and region: at the clock stage on
# estimates and on global routes, and on the final extracted wires.
tree-report: $(BUILD)/6_final.def
	DB=$(BUILD)/4_cts.odb $(LAYOUT_RUN) scripts/tree_levels.tcl > $(BUILD)/tree_levels_cts.txt
	DB=$(BUILD)/4_cts.odb GLOBAL_ROUTE=1 $(LAYOUT_RUN) scripts/tree_levels.tcl > $(BUILD)/tree_levels_grt.txt
	DB=$(BUILD)/6_final.odb $(LAYOUT_RUN) scripts/tree_levels.tcl > $(BUILD)/tree_levels_final.txt
	CORNER=fast DB=$(BUILD)/6_final.odb $(LAYOUT_RUN) scripts/tree_levels.tcl > $(BUILD)/tree_levels_final_fast.txt

# Nets across the spine's edges by channel arm and bus
# Cells and area that each layout stage added, removed and resized
stage-cells: $(BUILD)/6_final.def
	$(PYTHON) scripts/stage_cells.py $(BUILD) | tee $(BUILD)/stage_cells.txt

crossings: $(BUILD)/4_cts.odb
	$(PYTHON) scripts/crossing_buses.py $(BUILD)/4_cts.def $(BUILD)/2_floorplan_regions.tcl > $(BUILD)/crossing_buses.txt

# Where the global-route overflow after the tree lies, by region and by the
# nets across each overflowing edge, A0 beside the 130 MHz grade
congestion-sources: $(BUILD)/5_route.odb $(BUILD_130)/5_route.odb
	$(PYTHON) scripts/congestion_sources.py $(BUILD)/5_1_congestion.rpt $(BUILD)/2_floorplan_regions.tcl \
	    $(BUILD_130)/5_1_congestion.rpt --def $(BUILD)/4_cts.def $(BUILD_130)/4_cts.def | tee build/congestion_sources.rst

congestion-map: $(BUILD)/5_route.odb
	$(PYTHON) scripts/congestion_map.py $(BUILD)/5_1_congestion.rpt $(BUILD)/5_1_congestion.png --regions $(BUILD)/2_floorplan_regions.tcl

tool-versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# B-stepping ECO
# ----------------------------------------------------------------------------
# The ECO works on the routed revision 2 A-stepping database and writes its
# own folder.
# Its GDS is taken as it stands when the checks run there, since that folder
# holds none of the A stages.
ECO_INPUTS  := $(BUILD_REV2)/6_final.odb $(SETUP) flow/eco.tcl flow/eco_timing.tcl flow/eco_route_buffers.tcl \
               tools/eco_edits.tcl $(SDC)

.PHONY: eco eco-plan signoff-eco

eco: $(BUILD_ECO)/6_final.gds

$(BUILD_ECO)/stamps/eco.sha: FORCE | $(BUILD_REV2)/6_final.def
	@mkdir -p $(@D)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BUILD_ECO)/6_final.def: $(BUILD_ECO)/stamps/eco.sha
	@mkdir -p $(BUILD_ECO)/logs
	BUILD_DIR=$(BUILD_REV2) ECO_DIR=$(BUILD_ECO) $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_ECO)/logs/6_eco.log

$(BUILD_ECO)/6_final.gds: $(BUILD_ECO)/6_final.def scripts/merge_gds.py
	klayout -zz -rd def_file=$(BUILD_ECO)/6_final.def -rd out=$@ -r scripts/merge_gds.py 2>&1 \
	    | grep -v "No mapping for purpose" | tee $(BUILD_ECO)/logs/6_gds.log

# Hold and slew misses of the A database under the B constraints
eco-plan: $(BUILD)/6_final.def
	for mode in func shift; do \
	    MODE=$$mode $(LAYOUT_RUN) scripts/eco_plan.tcl 2>&1 | tee $(BUILD)/logs/eco_plan_$$mode.log || exit 1; \
	done

signoff-eco: $(BUILD_ECO)/6_final.gds
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff-B -j 4 || status=1; \
	STEPPING=B $(MAKE) checks BUILD=$(BUILD_ECO) -o $(BUILD_ECO)/6_final.gds || status=1; \
	exit $$status


# ----------------------------------------------------------------------------
# 130 MHz grade
# ----------------------------------------------------------------------------
# The revision 2 RTL built anew as a full-layer database in the outline,
# pins, macro places, grid and spare clusters of release 1.3, at a core
# period of 7.692 ns on the B-stepping's rules (60 ps hold uncertainty,
# 0.75 ns slew) and with its own SRAM clock advance (flow/setup.tcl). The
# stages above run in its own folder: make grade builds it, and make
# grade-TARGET runs TARGET there (grade-place, grade-checks,
# grade-equivalence and so on).
BUILD_130  ?= build/$(DESIGN)_130
GRADE_MAKE  = $(MAKE) GRADE=130 STEPPING=B BUILD=$(BUILD_130) FILE_LIST=$(REV2)/rtl/files.f

.PHONY: grade signoff-130
grade: rev2
	$(GRADE_MAKE) $(BUILD_130)/6_final.gds $(BUILD_130)/6_final.png

grade-%: rev2
	$(GRADE_MAKE) $*

signoff-130: grade
	status=0; \
	GRADE=130 signoff run signoff/$(DESIGN)_130.toml $(SIGNOFF_FLAGS) --out build/signoff-130 -j 4 || status=1; \
	$(GRADE_MAKE) checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# A0 tree trial
# ----------------------------------------------------------------------------
# A0's netlist at 115 MHz with the grade's clock structure behind the gates
# (TREE=gate), in a folder of its own: make a0-tree builds it, make
# a0-tree-TARGET runs TARGET there, and make signoff-a0-tree signs it off
# with signoff/aligner_tree.toml. It is not released and nothing else reads
# it.
BUILD_TREE ?= build/$(DESIGN)_tree
TREE_MAKE   = $(MAKE) TREE=gate BUILD=$(BUILD_TREE)

.PHONY: a0-tree signoff-a0-tree a0-tree-power-groups
a0-tree:
	$(TREE_MAKE) $(BUILD_TREE)/6_final.gds $(BUILD_TREE)/6_final.png

a0-tree-%:
	$(TREE_MAKE) $*

signoff-a0-tree: a0-tree
	status=0; \
	signoff run signoff/$(DESIGN)_tree.toml $(SIGNOFF_FLAGS) --out build/signoff-a0-tree -j 4 || status=1; \
	$(TREE_MAKE) checks || status=1; \
	exit $$status

a0-tree-power-groups:
	$(call POWER_GROUPS,$(BUILD_TREE),build/signoff-a0-tree)

# ----------------------------------------------------------------------------
# Released databases
# ----------------------------------------------------------------------------
# A0, A1 and B of release 1.3 stay as released: each rebuilt DEF and netlist
# must equal its committed checksum (eco/base.sha256, eco/rev2.sha256,
# eco/eco.sha256). make signoff compares all three before the sign-offs
# start and again at the end.
RELEASED := $(BUILD):eco/base.sha256 $(BUILD_REV2):eco/rev2.sha256 $(BUILD_ECO):eco/eco.sha256

.PHONY: released-check released-check-fails
released-check: $(BUILD)/6_final.def $(BUILD_REV2)/6_final.def $(BUILD_ECO)/6_final.def
	for pair in $(RELEASED); do \
	    (cd $${pair%%:*} && sha256sum --check --strict $(CURDIR)/$${pair##*:}) || exit 1; \
	done

# A copy of A1 with one filler moved and a copy of B with one net renamed in
# its netlist must each fail their comparison.
released-check-fails: $(BUILD_REV2)/6_final.def $(BUILD_ECO)/6_final.def
	@mkdir -p build/released_fails/A1 build/released_fails/B
	cp $(BUILD_REV2)/6_final.v build/released_fails/A1/
	sed -E 's/^( *- FILLER_0_0 .* PLACED \( )([0-9]+) /\11\2 /' \
	    $(BUILD_REV2)/6_final.def > build/released_fails/A1/6_final.def
	! cmp -s $(BUILD_REV2)/6_final.def build/released_fails/A1/6_final.def
	! (cd build/released_fails/A1 && sha256sum --check --strict $(CURDIR)/eco/rev2.sha256)
	cp $(BUILD_ECO)/6_final.def build/released_fails/B/
	sed '0,/ smp_ready/s// smp_ready_renamed/' $(BUILD_ECO)/6_final.v > build/released_fails/B/6_final.v
	! cmp -s $(BUILD_ECO)/6_final.v build/released_fails/B/6_final.v
	! (cd build/released_fails/B && sha256sum --check --strict $(CURDIR)/eco/eco.sha256)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of the routed block for chip integration. They are written from the
# final database as it stands, so that a copy of it in its own folder serves
# too, and the GDS view links to the final GDS. The rules name no file that a
# stage builds (the DEF is read but not listed), since in a folder that holds
# only the final files make would otherwise try to rebuild the flow.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FUNC_MODELS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aligner_$(corner).lib)
SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aligner_shift_$(corner).lib)
VIEW_FILES   := $(VIEWS)/aligner.gds $(VIEWS)/aligner.lef $(VIEWS)/aligner.v $(VIEWS)/aligner_power.v \
                $(FUNC_MODELS) $(SHIFT_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aligner_$(corner).spef) \
                $(VIEWS)/aligner_func.sdc $(VIEWS)/aligner_shift.sdc
FINAL_DB     := $(BUILD)/6_final.odb

.PHONY: views views-check views-check-fails

views: $(VIEW_FILES)

$(VIEWS)/aligner.gds: $(FINAL_DB)
	@mkdir -p $(@D)
	test -s $(BUILD)/6_final.gds
	ln -sfn ../6_final.gds $@

$(VIEWS)/aligner.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/aligner_power.v: $(BUILD)/6_final_power.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/aligner.lef: $(FINAL_DB) flow/views_lef.tcl $(SETUP)
	@mkdir -p $(@D) $(BUILD)/logs
	$(LAYOUT_RUN) flow/views_lef.tcl 2>&1 | tee $(BUILD)/logs/views_lef.log

# Extracted as sign-off extracts, from the DEF with the kit's rules and the
# technology LEF's via resistance, and scaled to the slow and fast corners.
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aligner_$(corner).spef) &: $(FINAL_DB) flow/views_spef.tcl $(SETUP)
	@mkdir -p $(@D) $(BUILD)/logs
	openroad -no_splash -no_init -threads $(THREADS) -exit flow/views_spef.tcl 2>&1 | tee $(BUILD)/logs/views_spef.log

# The timing models are written from the block's SDC without its driving
# cells, one mode and one corner a run.
$(VIEWS)/sdc/aligner.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -q '^\s*set_driving_cell\s' constraints/aligner.sdc
	sed '/^\s*set_driving_cell\s/d' constraints/aligner.sdc > $@.new
	! grep -n set_driving_cell $@.new
	cp constraints/func.sdc constraints/shift.sdc $(@D)
	mv $@.new $@

$(FUNC_MODELS): $(VIEWS)/aligner_%.lib: $(VIEWS)/aligner_%.spef $(VIEWS)/sdc/aligner.sdc $(FINAL_DB) flow/views_timing.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs
	MODE=func CORNER=$(firstword $(subst _, ,$*)) $(LAYOUT_RUN) flow/views_timing.tcl 2>&1 | tee $(BUILD)/logs/views_timing_func_$*.log

$(SHIFT_MODELS): $(VIEWS)/aligner_shift_%.lib: $(VIEWS)/aligner_%.spef $(VIEWS)/sdc/aligner.sdc $(FINAL_DB) flow/views_timing.tcl $(SETUP)
	@mkdir -p $(BUILD)/logs
	MODE=shift CORNER=$(firstword $(subst _, ,$*)) $(LAYOUT_RUN) flow/views_timing.tcl 2>&1 | tee $(BUILD)/logs/views_timing_shift_$*.log

$(VIEWS)/aligner_func.sdc $(VIEWS)/aligner_shift.sdc: $(VIEWS)/aligner_%.sdc: constraints/%.sdc $(SDC) scripts/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@

$(VIEWS)/check/wrapper.v: $(BUILD)/6_final.v scripts/views_wrapper.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_wrapper.tcl $< $@

# Each model is timed in a wrapper and compared port by port with the
# block's own timing on its extracted layout, within 20 ps.
# $(1) mode, $(2) corner
port_timing = MODE=$(1) CORNER=$(2) SIDE=block $(LAYOUT_RUN) scripts/views_port_timing.tcl \
	&& MODE=$(1) CORNER=$(2) SIDE=model $(LAYOUT_RUN) scripts/views_port_timing.tcl \
	&& $(PYTHON) scripts/views_compare.py $(VIEWS)/check/ports_block_$(1)_$(2).tsv $(VIEWS)/check/ports_model_$(1)_$(2).tsv \
	   --tolerance 0.020 --summary $(VIEWS)/check/timing_$(1)_$(2).txt

views-check: views $(VIEWS)/check/wrapper.v
	scripts/run_steps.sh $(VIEWS)/check \
	    lef="$(LAYOUT_RUN) scripts/views_check_lef.tcl" \
	    timing_func_slow="$(call port_timing,func,slow)" \
	    timing_func_typ="$(call port_timing,func,typ)" \
	    timing_func_fast="$(call port_timing,func,fast)" \
	    timing_shift_slow="$(call port_timing,shift,slow)" \
	    timing_shift_typ="$(call port_timing,shift,typ)" \
	    timing_shift_fast="$(call port_timing,shift,fast)"

# An abstract with a TopMetal2 obstruction, one with a west pin on a
# vertical layer (whichever horizontal layer it had), the fast model against
# the slow layout and the shift model in the functional mode, which leaves
# ahb_rst_n untimed, must fail.
views-check-fails: views $(VIEWS)/check/wrapper.v
	@mkdir -p $(VIEWS)/check/bad
	sed '/^  OBS/a\    LAYER TopMetal2 ;\n     RECT  100 100 400 300 ;' $(VIEWS)/aligner.lef > $(VIEWS)/check/bad/top_metal2.lef
	! VIEW_LEF=$(VIEWS)/check/bad/top_metal2.lef $(LAYOUT_RUN) scripts/views_check_lef.tcl > $(VIEWS)/check/bad/top_metal2.log 2>&1
	grep "^FAIL obstruction on TopMetal2" $(VIEWS)/check/bad/top_metal2.log
	sed '/^  PIN smp_data\[0\]/,/^  END smp_data\[0\]/ s/^\( *\)LAYER Metal[35] ;$$/\1LAYER Metal2 ;/' $(VIEWS)/aligner.lef > $(VIEWS)/check/bad/pin_layer.lef
	! cmp -s $(VIEWS)/aligner.lef $(VIEWS)/check/bad/pin_layer.lef
	! VIEW_LEF=$(VIEWS)/check/bad/pin_layer.lef $(LAYOUT_RUN) scripts/views_check_lef.tcl > $(VIEWS)/check/bad/pin_layer.log 2>&1
	grep "^FAIL pin smp_data\[0\] on Metal2" $(VIEWS)/check/bad/pin_layer.log
	MODE=func CORNER=slow SIDE=block $(LAYOUT_RUN) scripts/views_port_timing.tcl > $(VIEWS)/check/bad/corner_block.log 2>&1
	MODE=func CORNER=slow MODEL_CORNER=fast SIDE=model PORTS_FILE=$(VIEWS)/check/bad/ports_model_fast_on_slow.tsv \
	    $(LAYOUT_RUN) scripts/views_port_timing.tcl > $(VIEWS)/check/bad/corner_model.log 2>&1
	! $(PYTHON) scripts/views_compare.py $(VIEWS)/check/ports_block_func_slow.tsv \
	    $(VIEWS)/check/bad/ports_model_fast_on_slow.tsv > $(VIEWS)/check/bad/corner.log
	grep -m 3 "^FAIL .* difference" $(VIEWS)/check/bad/corner.log
	MODE=func CORNER=slow MODEL_MODE=shift SIDE=model PORTS_FILE=$(VIEWS)/check/bad/ports_model_shift_in_func.tsv \
	    $(LAYOUT_RUN) scripts/views_port_timing.tcl > $(VIEWS)/check/bad/mode_model.log 2>&1
	! $(PYTHON) scripts/views_compare.py $(VIEWS)/check/ports_block_func_slow.tsv \
	    $(VIEWS)/check/bad/ports_model_shift_in_func.tsv > $(VIEWS)/check/bad/mode.log
	grep "^FAIL ahb_rst_n setup: timed on only one side" $(VIEWS)/check/bad/mode.log

# ----------------------------------------------------------------------------
# Revision 2
# ----------------------------------------------------------------------------
# build/rev2 is generated: a copy of rtl/, tb/, model/, tests/ and design.json
# with the patches of eco/ applied in the order of REV2_PATCHES, and its lists
# pointed at the copy. The frozen sources stay as they are, so that the
# revision 1 stages above still rebuild their own database.
REV2         ?= build/rev2
REV2_PATCHES := eco/rtl_revision2.patch $(wildcard eco/bench_revision2.patch)
REV2_SOURCES := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' 2>/dev/null | LC_ALL=C sort) design.json
REV2_INPUTS  := $(REV2_SOURCES) $(REV2_PATCHES) scripts/relocate_copy.py
REV2_RTL      = $(shell sed -e 's/[\#/][\#/].*//' -e '/^\s*$$/d' $(REV2)/rtl/files.f 2>/dev/null)

.PHONY: rev2 rev2-synth rev2-equivalence rev2-equivalence-fails rev2-xcheck

rev2: $(REV2)/design.json

# File names count as well as content, so that an added or removed file
# redoes the copy.
$(REV2)/stamps/copy.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(REV2_INPUTS); cat $(REV2_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# A hunk that does not apply exactly, without fuzz, fails the copy.
$(REV2)/design.json: $(REV2)/stamps/copy.sha
	rm -rf $(addprefix $(REV2)/,rtl tb model tests design.json)
	cp -r rtl tb model tests design.json $(REV2)/
	find $(REV2) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(REV2_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(REV2) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/relocate_copy.py $(REV2)

# Synthesis redoes only when the copy's RTL, the script or the SDC changes.
$(REV2)/stamps/synth.sha: FORCE | $(REV2)/design.json
	@cat $(REV2)/rtl/files.f $(REV2_RTL) tools/synth.tcl $(SDC) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

rev2-synth: $(REV2)/synth/1_synth.v
$(REV2)/synth/1_synth.v: $(REV2)/stamps/synth.sha
	@mkdir -p $(REV2)/synth/logs
	$(call SYNTH_RUN,$(REV2)/synth/logs/1_synth) $(REV2)/rtl/files.f constraints/synth.sdc $(REV2)/synth 2>&1 | tee $(REV2)/synth/logs/1_synth.log
	$(PYTHON) scripts/cell_report.py $@ > $(REV2)/synth/1_synth_cells.txt

# The four-state reset check of the control outputs on the revision 2 RTL,
# which A1, B and the 130 MHz grade implement
rev2-xcheck: rev2
	$(XCHECK_REV2_RUN)

rev2-equivalence: $(REV2)/synth/1_synth.v
	$(call EQUIV_STEPS,$(realpath $(REV2))/equivalence,$(REV2)/synth/1_synth.v,$(REV2)/synth/hints,$(REV2_RTL))

# The revision 1 netlist must be found unequal to the revision 2 RTL, since
# its ID and STATUS differ.
rev2-equivalence-fails: $(REV2)/design.json $(BUILD)/1_synth.v
	$(call EQUIV_DIFFERS,$(realpath $(REV2))/equivalence_fails,$(BUILD)/1_synth.v,$(BUILD)/hints,$(REV2_RTL))

# ----------------------------------------------------------------------------
# Revision 2 on the routed base, through metal alone
# ----------------------------------------------------------------------------
# The rebuilt base must equal the signed-off one before the change runs,
# since the frozen check of the change starts from whatever base was built.
# eco/metal_patch.tcl is generated by scripts/metal_patch.py from the base's
# netlist, and the copy made again here must equal it.
BASE_SUM      := eco/base.sha256
CHANGE_INPUTS := $(BUILD)/6_final.odb $(SETTINGS) flow/metal_change.tcl tools/metal_edits.tcl eco/metal_patch.tcl $(SDC)

.PHONY: spare-report spare-report-fails base-sum base-check base-check-fails change metal-patch layer-changes

# Spare cells of the base by cluster, each spare flop with its clock leaf
# and scan chain
spare-report: $(BUILD)/6_final.def
	$(LAYOUT_RUN) scripts/spare_report.tcl 2>&1 | tee $(BUILD)/logs/spare_report.log

# A spare input moved to the tie cell of another cluster, and a spare flop
# clocked from the AHB clock's tree, must fail the report.
spare-report-fails: $(BUILD)/6_final.def
	@mkdir -p $(BUILD)/checks/spare_fails
	$(PYTHON) scripts/def_move_pin.py $(BUILD)/6_final.def $(BUILD)/checks/spare_fails/tie.def \
	    spare_c0_0_inv_1_0 A spare_c0_1_tielo_0_net
	! DEF=$(BUILD)/checks/spare_fails/tie.def REPORT=$(BUILD)/checks/spare_fails/tie.txt \
	    $(LAYOUT_RUN) scripts/spare_report.tcl > $(BUILD)/checks/spare_fails/tie.log 2>&1
	grep "^FAIL spare_c0_0_inv_1_0/A is on spare_c0_1_tielo_0_net" $(BUILD)/checks/spare_fails/tie.log
	$(PYTHON) scripts/def_move_pin.py $(BUILD)/6_final.def $(BUILD)/checks/spare_fails/clock.def \
	    spare_c0_0_flop_core_clk_0 CLK clknet_leaf_9_ahb_clk
	! DEF=$(BUILD)/checks/spare_fails/clock.def REPORT=$(BUILD)/checks/spare_fails/clock.txt \
	    $(LAYOUT_RUN) scripts/spare_report.tcl > $(BUILD)/checks/spare_fails/clock.log 2>&1
	grep "^FAIL spare_c0_0_flop_core_clk_0 is clocked from 'ahb_clk'" $(BUILD)/checks/spare_fails/clock.log

# Written once from the signed-off base, and committed
base-sum: $(BUILD)/6_final.def
	cd $(BUILD) && sha256sum 6_final.def 6_final.v > $(CURDIR)/$(BASE_SUM)

base-check: $(BUILD)/6_final.def
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/$(BASE_SUM)

# A base with one spare cell placed elsewhere must fail the comparison.
base-check-fails: $(BUILD)/6_final.def
	@mkdir -p $(BUILD_REV2)/base_fails
	cp $(BUILD)/6_final.v $(BUILD_REV2)/base_fails/
	sed -E '/^ *- spare_c0_0_inv_1_0 /s/\( ([0-9]+) /( 1\1 /' $(BUILD)/6_final.def > $(BUILD_REV2)/base_fails/6_final.def
	! cmp -s $(BUILD)/6_final.def $(BUILD_REV2)/base_fails/6_final.def
	! (cd $(BUILD_REV2)/base_fails && sha256sum --check --strict $(CURDIR)/$(BASE_SUM))

# The patch as the generator makes it from the rebuilt base
metal-patch: $(BUILD_REV2)/metal_patch.tcl
$(BUILD_REV2)/metal_patch.tcl: $(BUILD)/6_final.def scripts/metal_patch.py | base-check
	@mkdir -p $(@D)
	$(PYTHON) scripts/metal_patch.py $(BUILD)/6_final.v $(BUILD)/6_final.def $@ $(BUILD_REV2)/metal_patch_report.txt
	cmp $@ eco/metal_patch.tcl

$(BUILD_REV2)/stamps/change.sha: FORCE | $(BUILD_REV2)/metal_patch.tcl
	@mkdir -p $(@D)
	@cat $(CHANGE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

change: $(BUILD_REV2)/6_final.gds
$(BUILD_REV2)/6_final.def: $(BUILD_REV2)/stamps/change.sha
	@mkdir -p $(BUILD_REV2)/logs
	CHANGE_DIR=$(BUILD_REV2) PATCH=eco/metal_patch.tcl $(LAYOUT_RUN) flow/metal_change.tcl 2>&1 | tee $(BUILD_REV2)/logs/6_change.log

$(BUILD_REV2)/6_final.gds: $(BUILD_REV2)/6_final.def scripts/merge_gds.py
	klayout -zz -rd def_file=$(BUILD_REV2)/6_final.def -rd out=$@ -r scripts/merge_gds.py 2>&1 \
	    | grep -v "No mapping for purpose" | tee $(BUILD_REV2)/logs/6_gds.log

# Masks that the change touched, against the base
layer-changes: $(BUILD_REV2)/6_final.def
	$(PYTHON) scripts/layer_changes.py $(BUILD)/6_final.def $(BUILD_REV2)/6_final.def \
	    --hold TopVia1 TopMetal1 --touched $(BUILD_REV2)/change/touched_nets.txt | tee $(BUILD_REV2)/layer_changes.txt
