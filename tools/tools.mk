# ============================================================================
# tools.mk : commands of the synthesis, layout and proof tools
# ============================================================================

THREADS       ?= 4

SYNTH_RUN      = gatesyn --run-record $(1).record tools/synth.tcl
LAYOUT_RUN     = laypnr -threads $(THREADS) -no_splash -exit
EQUIV_REF      = gatesyn ref --threads $(THREADS) --top aligner \
                   --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach m,$(MACROS),--lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                   --remove-port scan_out
KIT_LIBS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# $(1) real folder of the check, $(2) netlist, $(3) synthesis hints (stages included),
# $(4) RTL files if not those of FILE_LIST
define EQUIV_SETUP
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQUIV_REF) -o $(1)/in/ref.v $(if $(4),$(4),$(RTL))
	$(PYTHON) scripts/drop_port.py scan_out $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/hints
	sed "s|LIBERTY_FILES|$(foreach l,$(KIT_LIBS),'$(l)',)|; s|,\]|]|" tools/eqcheck.yaml > $(1)/job.yaml
endef

define EQUIV_STEPS
$(call EQUIV_SETUP,$(1),$(2),$(3),$(4))
	cd $(1) && eqcheck --config job.yaml 2>&1 | tee $(1)/eqcheck.log
endef

# Only exit 1 shows a difference, since exit 2 is a proof without an answer
# and 3 to 5 mean that the job did not run.
define EQUIV_DIFFERS
$(call EQUIV_SETUP,$(1),$(2),$(3),$(4))
	cd $(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 5 eqcheck.log; test $$status -eq 1; }
endef

# Routed netlist against the placed one, registers paired by name. Where
# the clock stage merges clock gates (the flow's structure, GRADE=130 or
# TREE=gate), the removed gates have no partner, so the job reads each
# library clock gate as the enable of its flip-flops
# (tools/eqcheck_routed_merged.yaml).
ROUTED_JOB = $(if $(or $(filter gate,$(TREE)),$(and $(filter 130,$(GRADE)),$(if $(TREE),,1))),tools/eqcheck_routed_merged.yaml,tools/eqcheck_routed.yaml)
# $(1) real folder of the check, $(2) placed netlist, $(3) routed netlist
define EQUIV_ROUTED_SETUP
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/placed.v
	cp $(3) $(1)/in/net.v
	sed "s|LIBERTY_FILES|$(foreach l,$(KIT_LIBS),'$(l)',)|; s|,\]|]|" $(ROUTED_JOB) > $(1)/job.yaml
endef

define EQUIV_ROUTED_STEPS
$(call EQUIV_ROUTED_SETUP,$(1),$(2),$(3))
	cd $(1) && eqcheck --config job.yaml 2>&1 | tee $(1)/eqcheck.log
endef

# Under cloned_gates a difference ends in exit 2, since no trace can be
# replayed through the gate copies, so the diagnosis must also name the
# port $(4) among the points that differ.
define EQUIV_ROUTED_DIFFERS
$(call EQUIV_ROUTED_SETUP,$(1),$(2),$(3))
	cd $(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep diagnosis eqcheck.log | head -n 3; tail -n 1 eqcheck.log; \
	    test $$status -eq 1 -o $$status -eq 2 && grep -qE "diagnosis: points that differ.*[:,] $(4)(,|$$)" eqcheck.log; }
endef

TOOL_VERSIONS  = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# Self-checking bench with the clock gate probes bound
BENCH_RUN      = poppy sim -f tb/sim.f tb/gate_watch.sv tb/gate_bind.sv --top aligner_tb --seed 1 --threads 2 --build-threads 2

# Four-state reset check of the control outputs
XCHECK_RUN     = sh tools/run_xcheck.sh

# The same check on the revision 2 copy, whose lists name its own files
XCHECK_REV2_RUN = poppy sim -f $(REV2)/tb/sim.f $(REV2)/tb/xcheck_tb.sv --top xcheck_tb --seed 1 --threads 2 --build-threads 2
