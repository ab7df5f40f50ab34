# ============================================================================
# Makefile    Canoas-TDL flow from RTL to hand-off views
# ============================================================================

BUILD       ?= build/flow
THREADS     ?= 8
DESIGN_JSON ?= design.json
FLOW_ROOT   := $(CURDIR)

include flow/config.mk

PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

export BUILD THREADS FLOW_ROOT
export TMPDIR = /tmp

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

scripts     := flow/scripts
stamps      := $(BUILD)/stamps
logs        := $(BUILD)/logs
tech        := $(BUILD)/tech/files.tcl

.PHONY: all tech synth hold-buffers clock-insertion scan-shift xcheck reset-assertion mutant-proofs mutant-proofs-all vt-mix check-floorplan check-bumps clock-slew correlation correlation-nets check-views test-cases early ci signoff clean FORCE
all: finish

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the digest of a stage's input files and settings, and is
# rewritten only when the digest changes. A stage therefore reruns when the
# content of an input changes and not its date, so that a fresh checkout
# reuses an old build folder.
define stamp
	@mkdir -p $(stamps) $(logs) $(BUILD)/reports
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing" >&2; exit 1; }; done
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(notdir $@): inputs changed"; fi
endef

# The checkout's own path is left out, so that a build folder serves any
# checkout of the same content.
settings = $(sort $(filter-out FLOW_ROOT,$(filter $(1)_%,$(.VARIABLES))))

yosys_version = $(shell $(YOSYS) -V)
openroad_version = $(shell $(OPENROAD) -version)

# ----------------------------------------------------------------------------
# Technology set-up and cell lists
# ----------------------------------------------------------------------------

kit_files = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(foreach macro,$(TECH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
            $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*) \
            $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl

$(stamps)/tech: FORCE
	$(call stamp,$(scripts)/tech.py $(scripts)/cell_lists.py $(kit_files),$(call settings,TECH) PLATFORM_DIR)

$(tech): $(stamps)/tech
	$(PYTHON) $(scripts)/tech.py $(BUILD)/tech 2>&1 | tee $(logs)/tech.log
	$(PYTHON) $(scripts)/cell_lists.py $(BUILD)/tech 2>&1 | tee -a $(logs)/tech.log

tech: $(tech)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

design_key = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)

export SYNTH_TOP      := $(DESIGN)
export SYNTH_FILES    := $(call design_key,files)
export SYNTH_INCLUDES := $(call design_key,inc)
export SYNTH_DEFINES  := $(call design_key,defines)

$(stamps)/synth: $(tech) FORCE
	$(call stamp,$(DESIGN_JSON) $(SYNTH_FILES) $(scripts)/synth.tcl $(stamps)/tech,$(call settings,SYNTH) yosys_version)

$(BUILD)/1_synth.v: $(stamps)/synth
	$(YOSYS) -q -l $(logs)/synth.log -c $(scripts)/synth.tcl
	test -s $@

synth: $(BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------

openroad_common = $(scripts)/setup.tcl $(FLOW_SDC) flow/rc_fit.tcl

# Each stage reads the checkpoint before it and writes its own. Arguments:
# stage, checkpoint, previous checkpoint, settings prefix, scripts.
define openroad_stage
$(stamps)/$(1): $(BUILD)/$(3) $(tech) FORCE
	@for script in $(5); do test -f $(scripts)/$$$$script || { echo "$(1): $(scripts)/$$$$script is not written yet" >&2; exit 1; }; done
	$$(call stamp,$(BUILD)/$(3) $(stamps)/tech $(addprefix $(scripts)/,$(5)) $$(openroad_common),$$(call settings,FLOW) $$(call settings,$(4)) THREADS openroad_version)

$(BUILD)/$(2): $(stamps)/$(1)
	$(OPENROAD) -exit -no_init -threads $(THREADS) $(scripts)/$(1).tcl 2>&1 | tee $(logs)/$(1).log
	test -s $$@

.PHONY: $(1)
$(1): $(BUILD)/$(2)
endef

# Timing in each sign-off mode, one session a mode. Arguments: stage,
# checkpoint.
define timing_report
$(stamps)/$(1)_timing: $(BUILD)/$(2) FORCE
	$$(call stamp,$(BUILD)/$(2) $(stamps)/tech $(scripts)/report_timing.tcl $$(openroad_common),$$(call settings,FLOW) $(call upper,$(1))_SETUP_MARGIN report_modes openroad_version)

$(BUILD)/reports/$(1)_timing.rpt: $(stamps)/$(1)_timing
	rm -f $$@
	for mode in $(report_modes); do \
	  REPORT_STAGE=$(1) REPORT_CHECKPOINT=$(2) SIGNOFF_MODE=$$$$mode \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) $(scripts)/report_timing.tcl 2>&1 | tee -a $(logs)/$(1)_timing.log; \
	done
	test -s $$@

$(1): $(BUILD)/reports/$(1)_timing.rpt
endef

report_modes = func shift
upper = $(shell echo $(1) | tr a-z A-Z)

$(eval $(call openroad_stage,floorplan,2_floorplan.odb,1_synth.v,FLOORPLAN,floorplan.tcl macros.tcl pins.tcl scan_swap.tcl))
$(eval $(call openroad_stage,pdn,3_pdn.odb,2_floorplan.odb,PDN,pdn.tcl))
$(eval $(call openroad_stage,place,4_place.odb,3_pdn.odb,PLACE,place.tcl scan_stitch.tcl spares.tcl))
$(eval $(call openroad_stage,cts,5_cts.odb,4_place.odb,CTS,cts.tcl scan_reorder.tcl))
$(eval $(call openroad_stage,grt,6_grt.odb,5_cts.odb,GRT,grt.tcl area_recovery.tcl))
$(eval $(call openroad_stage,route,7_route.odb,6_grt.odb,ROUTE,route.tcl))
$(eval $(call openroad_stage,eco,7_eco.odb,7_route.odb,ECO,eco.tcl))
$(eval $(call openroad_stage,finish,final.odb,7_eco.odb,FINISH,finish.tcl cell_classes.tcl stream.tcl))
$(eval $(call openroad_stage,views,views/canoas_tdl.lef,final.odb,VIEWS,views.tcl))

$(eval $(call timing_report,place,4_place.odb))
$(eval $(call timing_report,cts,5_cts.odb))
$(eval $(call timing_report,grt,6_grt.odb))
$(eval $(call timing_report,route,7_route.odb))
$(eval $(call timing_report,eco,7_eco.odb))
$(eval $(call timing_report,finish,final.odb))

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# The own checks read the placed database in CI and the final one in
# sign-off.
check_db ?= 4_place.odb

check-floorplan: $(BUILD)/$(check_db)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $< flow/config.mk | tee $(BUILD)/reports/check_floorplan.txt

test-cases: $(BUILD)/4_place.odb
	BUILD=$(BUILD) sh tests/cases/tech_bad.sh
	BUILD=$(BUILD) sh tests/cases/floorplan_bad.sh
	sh tests/cases/vt_mix_bad.sh
	BUILD=$(BUILD) sh tests/cases/xcheck_bad.sh
	BUILD=$(BUILD) sh tests/cases/scan_chain_bad.sh
	BUILD=$(BUILD) sh tests/cases/bumps_bad.sh
	BUILD=$(BUILD) sh tests/cases/shift_timer_bad.sh
	BUILD=$(BUILD) sh tests/cases/pair_write_bad.sh
	BUILD=$(BUILD) sh tests/cases/ready_reset_bad.sh
	BUILD=$(BUILD) sh tests/cases/reset_assertion_bad.sh
	BUILD=$(BUILD) sh tests/cases/underflow_bad.sh
	BUILD=$(BUILD) sh tests/cases/port_gate_bad.sh
	sh tests/cases/hold_buffers_bad.sh

# Own checks of what sign-off does not measure
xcheck: $(BUILD)/1_synth.v
	BUILD=$(BUILD) sh scripts/xcheck_reset.sh $<

# The reset pins reach no register or clock-gate enable before an edge
reset-assertion: $(BUILD)/1_synth.v
	$(PYTHON) scripts/check_reset_assertion.py $< --design $(DESIGN_JSON) | tee $(BUILD)/reports/reset_assertion.txt

# Mutants that no bench run can catch, each proved unseen at its unit
mutant-proofs:
	BUILD=$(BUILD) sh tests/formal/shift_timer.sh
	BUILD=$(BUILD) sh tests/formal/pair_write.sh
	BUILD=$(BUILD) sh tests/formal/underflow.sh
	BUILD=$(BUILD) sh tests/formal/port_gate.sh

# The proof for the ready register takes about 8 minutes on two cores, so
# it runs in make signoff and not in the landing checks, which run its case.
mutant-proofs-all: mutant-proofs
	BUILD=$(BUILD) sh tests/formal/ready_reset.sh

scan-shift: $(BUILD)/$(check_db)
	BUILD=$(BUILD) $(PYTHON) scripts/scan_shift_sim.py --database $<

vt-mix: $(BUILD)/$(check_db)
	$(OPENROAD) -python -exit scripts/check_vt_mix.py $<

early: $(BUILD)/4_place.odb
	$(SIGNOFF) run signoff/canoas_tdl.toml --early $< --out $(BUILD)/signoff-early

# The landing checks: model tests, the bench with coverage and mutants, the
# flow through placement, the early sign-off and the floorplan check.
ci:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(SIGNOFF) run signoff/canoas_tdl.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) place
	$(MAKE) early check-floorplan test-cases check-bumps scan-shift xcheck reset-assertion mutant-proofs vt-mix

# The committed bump sources must follow the grid that the flow builds.
check-bumps: $(BUILD)/3_pdn.odb
	$(OPENROAD) -python -exit scripts/bump_sources.py $< $(BUILD)/reports/bumps.toml
	diff -u signoff/bumps.toml $(BUILD)/reports/bumps.toml

# Own checks of the routed block
clock-slew: $(BUILD)/final.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_clock_slew.tcl 2>&1 | tee $(logs)/clock_slew.log

correlation: $(BUILD)/6_grt.odb $(BUILD)/7_route.odb
	CORRELATE_ACTION=check $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/correlate.tcl 2>&1 | tee $(logs)/correlation.log

# Wire delay of each net, estimate against extraction (a report, not a check)
correlation-nets: $(BUILD)/6_grt.odb $(BUILD)/7_route.odb
	CORRELATE_ACTION=nets $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/correlate.tcl 2>&1 | tee $(logs)/correlation_nets.log

# Hold buffers of the final database, from the flow's own cell report
hold_buffer_limit = 500

hold-buffers: $(BUILD)/final.odb
	$(PYTHON) scripts/check_hold_buffers.py $(BUILD)/reports/cell_classes.rpt $(hold_buffer_limit)

# Clock insertion delay of the final layout, for the integration notes
clock-insertion: $(BUILD)/views/canoas_tdl.lef
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_insertion.tcl 2>&1 | tee $(logs)/clock_insertion.log

# Each view read back by the tool that takes it over
check-views: $(BUILD)/views/canoas_tdl.lef
	$(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_views.tcl 2>&1 | tee $(logs)/check_views.log

# The whole level from RTL to views, then the sign-off command and the own
# checks. Every step runs, and the target fails at the end if one failed.
own_checks = check-floorplan scan-shift xcheck reset-assertion mutant-proofs-all vt-mix check-bumps clock-slew correlation check-views hold-buffers clock-insertion

# The sign-off command runs on half the threads while the own checks run.
signoff: place cts grt route eco finish views
	@failed=""; \
	$(SIGNOFF) run signoff/canoas_tdl.toml -j $$(( $(THREADS) / 2 )) -D build=$(BUILD) \
	  > $(BUILD)/reports/signoff.txt 2>&1 & base=$$!; \
	for check in $(own_checks); do \
	  $(MAKE) --no-print-directory $$check check_db=final.odb || failed="$$failed $$check"; \
	done; \
	wait $$base || failed="$$failed signoff"; \
	tail -n 3 $(BUILD)/reports/signoff.txt; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: signoff and own checks passed"

clean:
	rm -rf $(BUILD)
