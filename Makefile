# Asolo-PTB build

# DESIGN=asolo_ptb6 builds the six-lane derivative in its own folder
DESIGN  ?= asolo_ptb
BUILD   := build/$(DESIGN)
B_DESIGN := $(DESIGN)_b
B_BUILD  := build/$(B_DESIGN)
B_SRC    := $(B_BUILD)/src
C_DESIGN := $(DESIGN)_c
C_BUILD  := build/$(C_DESIGN)
C_SRC    := $(C_BUILD)/src
STAMPS  := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
THREADS ?= 8
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# process kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS   := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
GDS_FILES    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
EXTRACTION_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# design sources
# DESIGN=asolo_ptb_150 builds the 150 MHz speed grade of the four-lane block in its own folder
RTL_LIST  := $(or $(if $(filter asolo_ptb6,$(DESIGN)),rtl/files6.f),$(if $(filter asolo_ptb_150,$(DESIGN)),rtl/files_150.f),rtl/files.f)
# top and lane count of the four-state check and the scan flush
TEST_DEFINES := $(if $(filter asolo_ptb6,$(DESIGN)),+define+DUT_MODULE=asolo_ptb6 +define+DUT_LANES=6 +define+DUT_RECORD_FIX=1) \
  $(if $(filter asolo_ptb_150,$(DESIGN)),+define+DUT_MODULE=asolo_ptb_150 +define+DUT_LANES=4 +define+DUT_RECORD_FIX=1)
RTL_FILES  = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
FUNC_SDC  := $(if $(filter asolo_ptb_150,$(DESIGN)),constraints/func_150.sdc,constraints/func.sdc)
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc $(if $(filter asolo_ptb_150,$(DESIGN)),constraints/func.sdc)
FLOW_COMMON := flow/settings.tcl flow/rc.tcl $(wildcard flow/settings_$(DESIGN).tcl)

# settings for the layout scripts
export DESIGN PLATFORM_DIR TECH_LEF SC_LEF THREADS PYTHON_EXE
export MACRO_LEFS := $(MACRO_LEFS)
export LIB_FILES  := $(SLOW_LIBS)
export SDC_FILE   := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)
export RESULTS_DIR := $(BUILD)
export NETLIST    := $(BUILD)/synth.v
export SLOW_LIB_FILES := $(SLOW_LIBS)
export TYP_LIB_FILES  := $(TYP_LIBS)
export FAST_LIB_FILES := $(FAST_LIBS)
export EXTRACTION_RULES

# tool commands: RUN_SYNTH, RUN_LAYOUT, RUN_EQUIVALENCE, RUN_SIM and the rest
-include tools/flow.mk
-include model/model.mk
-include handoff_check.mk

.PHONY: all ci signoff synth floorplan place timing early fpcheck equivalence ci-flow picture clean FORCE \
  spares cts route final gds spare_check clock_report reserve_report reset_report scan_enable_report ir_sources ir_sources_check \
  congestion
all: place

# Each stage depends on a stamp that holds the checksums of its inputs. The stamp is rewritten only when
# they change, so a stage is redone for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) $(1) | sed 's|$(CURDIR)/||'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

ifndef RUN_LAYOUT
$(error tools/flow.mk is missing: it gives the commands for synthesis and layout)
endif

# synthesis
$(STAMPS)/synth.md5: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_INPUTS),$(SLOW_LIBS) $(THREADS))

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(BUILD)
	$(RUN_SYNTH) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|^wns|^tns" $(BUILD)/synth.log || true
	@cat $(BUILD)/synth_cells.txt

synth: $(BUILD)/synth.v

# layout stages, each from the database of the one before; the fourth argument lists further inputs
define layout_stage
$(STAMPS)/$(1).md5: FORCE | $(2)
	$$(call content_stamp,$(2) flow/$(3).tcl $(FLOW_COMMON) $(SDC_FILES) $(4),$(MACROS) $(THREADS))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).md5
	@date +%s > $(BUILD)/$(1).start
	$(RUN_LAYOUT) flow/$(3).tcl > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }
	@echo "$(1): $$$$(( $$$$(date +%s) - $$$$(cat $(BUILD)/$(1).start) )) s" | tee $(BUILD)/$(1).runtime
	@grep -hE "^(floorplan|placement|reset tree|repair|scan swap|scan stitch|placed timing|pdn|check|spares|clock tree|guard|route|eco|shift|fill|final):|worst slack" $(BUILD)/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,$(BUILD)/synth.v,floorplan))
$(eval $(call layout_stage,2_scan_swap,$(BUILD)/1_floorplan.odb,scan_swap))
$(eval $(call layout_stage,3_pdn,$(BUILD)/2_scan_swap.odb,pdn))
$(eval $(call layout_stage,4_global_place,$(BUILD)/3_pdn.odb,global_place))
$(eval $(call layout_stage,5_scan_stitch,$(BUILD)/4_global_place.odb,scan_stitch))
$(eval $(call layout_stage,6_detail_place,$(BUILD)/5_scan_stitch.odb,detail_place,flow/tree_groups.tcl flow/reset_tree.tcl flow/clock_gates.tcl flow/scan_enable_tree.tcl flow/scan_enable_settings.tcl flow/read_clocks.tcl))

# after placement: spares, clock tree, routing and fill, at every corner
LATE_COMMON := flow/corners.tcl flow/spef_scale.py $(LAYOUT_HOOKS)
$(eval $(call layout_stage,7_spares,$(BUILD)/6_detail_place.odb,spares,flow/tree_groups.tcl flow/reset_tree.tcl))
$(eval $(call layout_stage,8_cts,$(BUILD)/7_spares.odb,cts,$(LATE_COMMON) flow/read_clocks.tcl))
$(eval $(call layout_stage,9_global_route,$(BUILD)/8_cts.odb,global_route,$(LATE_COMMON)))
$(eval $(call layout_stage,10_detail_route,$(BUILD)/9_global_route.odb,detail_route,$(LATE_COMMON)))
$(eval $(call layout_stage,11_eco,$(BUILD)/10_detail_route.odb,eco,$(LATE_COMMON) flow/capture_clock.tcl))
$(eval $(call layout_stage,11_shift_eco,$(BUILD)/11_eco.odb,shift_eco,$(LATE_COMMON)))
$(eval $(call layout_stage,12_fill,$(BUILD)/11_shift_eco.odb,fill,$(LATE_COMMON)))
$(eval $(call layout_stage,final,$(BUILD)/12_fill.odb,final,$(LATE_COMMON)))

floorplan: $(BUILD)/3_pdn.odb

# placed timing and the constraint checks
$(STAMPS)/timing.md5: FORCE | $(BUILD)/6_detail_place.odb
	$(call content_stamp,$(BUILD)/6_detail_place.odb flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES),)

$(REPORTS)/6_placed.summary.rpt: $(STAMPS)/timing.md5
	$(RUN_LAYOUT) flow/timing.tcl > $(BUILD)/timing.log 2>&1 || { tail -30 $(BUILD)/timing.log; exit 1; }
	@cat $@

$(STAMPS)/constraints.md5: FORCE | $(BUILD)/5_scan_stitch.odb
	$(call content_stamp,$(BUILD)/5_scan_stitch.odb flow/constraints_check.tcl $(FLOW_COMMON) $(SDC_FILES),)

# A constraint that matches nothing is an error, as is any line of check_setup.
UNMATCHED := STA-036[0-9]|STA-0471|not found
$(REPORTS)/constraints.rpt: $(STAMPS)/constraints.md5
	@mkdir -p $(REPORTS)
	@rm -f $@
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  log=$(BUILD)/constraints.$$(basename $$sdc .sdc).log; \
	  CHECK_SDC=$$sdc $(RUN_LAYOUT) flow/constraints_check.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^check:" $$log; \
	  if grep -E "$(UNMATCHED)" $$log; then echo "check: $$sdc names objects that do not exist"; exit 1; fi; \
	done
	@echo "every mode constrained, every name matched" > $@

place timing: $(REPORTS)/6_placed.summary.rpt

# floorplan check on the placed layout, or on the one given by FPCHECK_DEF
FPCHECK_DEF ?= $(BUILD)/6_detail_place.def
fpcheck: $(if $(filter $(BUILD)/%,$(FPCHECK_DEF)),$(patsubst %.def,%.odb,$(FPCHECK_DEF)))
	FPCHECK_DEF=$(FPCHECK_DEF) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/fpcheck.tcl

# early sign-off of the constraints on the placed layout
early: $(BUILD)/6_detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/6_detail_place.def

# equivalence of the stitched netlist with the RTL
equivalence: $(BUILD)/5_scan_stitch.odb $(BUILD)/synth.v
	$(RUN_EQUIVALENCE)

# everything CI runs: synthesis through global placement and stitching, and the checks,
# then the spare cells on the placed design and their check
ci-flow: $(BUILD)/5_scan_stitch.odb $(REPORTS)/constraints.rpt
	$(MAKE) --no-print-directory fpcheck FPCHECK_DEF=$(BUILD)/5_scan_stitch.def
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory spare_check SPARE_DEF=$(BUILD)/7_spares.def

# the README's test command: bench and design checks of both lane counts, of stepping C and of the
# 150 MHz grade, the four-lane flow through global placement with its checks, early sign-off of the
# stitched layout, and early sign-off of the derivative's and the grade's synthesized netlists
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CI_CHECKS_6 ?= lock,design,bench,mutants,coverage
SIGNOFF_CI_CHECKS_C ?= lock,design,bench,mutants,coverage
SIGNOFF_CI_CHECKS_150 ?= lock,design,bench,mutants,coverage
ci:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_CI_CHECKS)
	signoff run signoff/asolo_ptb6.toml --only $(SIGNOFF_CI_CHECKS_6) --out build/signoff/asolo_ptb6.bench
	$(MAKE) --no-print-directory c-src
	signoff run signoff/asolo_ptb_c.toml --only $(SIGNOFF_CI_CHECKS_C) --out build/signoff/asolo_ptb_c.bench
	$(MAKE) --no-print-directory ci-flow
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_scan_stitch.def
	$(MAKE) --no-print-directory DESIGN=asolo_ptb6 synth
	signoff run signoff/asolo_ptb6.toml --early build/asolo_ptb6/synth.v
	signoff run signoff/asolo_ptb_150.toml --only $(SIGNOFF_CI_CHECKS_150) --out build/signoff/asolo_ptb_150.bench
	$(MAKE) --no-print-directory DESIGN=asolo_ptb_150 synth
	signoff run signoff/asolo_ptb_150.toml --early build/asolo_ptb_150/synth.v

# both steppings and the six-lane derivative built to GDS, the project's own checks on each final
# layout, the whole sign-off run of each (SIGNOFF_FLAGS=--release for the release bars), and the
# steppings' hand-off views with their checks
# Each level runs to its own verdict, so a failure at one level leaves the others judged.
SIGNOFF_LEVELS := a b c 6 150
signoff:
	@rm -f build/signoff_levels.txt
	@mkdir -p build
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$level; then verdict=passed; else verdict=FAILED; status=1; fi; \
	  echo "make signoff: level $$level $$verdict in $$(( $$(date +%s) - start )) s" >> build/signoff_levels.txt; \
	done; \
	cat build/signoff_levels.txt; exit $$status
.PHONY: signoff-a signoff-b signoff-c signoff-6 signoff-150 layout_checks
layout_checks: $(BUILD)/final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(BUILD)/final.odb
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory clock_report
	$(MAKE) --no-print-directory spare_check SPARE_DEF=$(BUILD)/final.def
	$(MAKE) --no-print-directory fpcheck FPCHECK_DEF=$(BUILD)/final.def
	$(MAKE) --no-print-directory reset_report
	$(MAKE) --no-print-directory scan_enable_report
	$(MAKE) --no-print-directory ir_sources_check
	$(MAKE) --no-print-directory decision_report
signoff-a: layout_checks
	$(MAKE) --no-print-directory reserve_report
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff-a
	$(MAKE) --no-print-directory handoff_check-a
signoff-6:
	$(MAKE) --no-print-directory DESIGN=asolo_ptb6 layout_checks
	signoff run signoff/asolo_ptb6.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff-6
	$(MAKE) --no-print-directory handoff_check-6
signoff-150:
	$(MAKE) --no-print-directory DESIGN=asolo_ptb_150 layout_checks
	$(MAKE) --no-print-directory DESIGN=asolo_ptb_150 path_classes PATHS_LAYOUT=build/asolo_ptb_150/final.odb PATHS_WIRES=extracted
	signoff run signoff/asolo_ptb_150.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff-150
	$(MAKE) --no-print-directory handoff_check-150
signoff-c: stepping_c
	$(MAKE) --no-print-directory base_layers-c
	$(MAKE) --no-print-directory xcheck XCHECK_LIST=$(C_BUILD)/files.f \
	  XCHECK_DEFINES="+define+DUT_MODULE=$(C_DESIGN) +define+DUT_RECORD_FIX=1"
	$(MAKE) --no-print-directory clock_report CLOCK_LAYOUT=$(C_BUILD)/final.odb
	$(MAKE) --no-print-directory fpcheck FPCHECK_DEF=$(C_BUILD)/final.def
	signoff run signoff/$(C_DESIGN).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff-c
	$(MAKE) --no-print-directory handoff_check-c
signoff-b: stepping_b
	$(MAKE) --no-print-directory base_layers
	$(MAKE) --no-print-directory xcheck XCHECK_LIST=$(B_BUILD)/files.f XCHECK_DEFINES=+define+DUT_MODULE=$(B_DESIGN)
	$(MAKE) --no-print-directory clock_report CLOCK_LAYOUT=$(B_BUILD)/final.odb
	$(MAKE) --no-print-directory fpcheck FPCHECK_DEF=$(B_BUILD)/final.def
	signoff run signoff/$(B_DESIGN).toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff-b
	$(MAKE) --no-print-directory handoff_check-b

# scan flush on the netlist of a stitched layout, against the chain lengths that stitching reported
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_DATABASE ?= $(BUILD)/5_scan_stitch.odb
SCAN_NETLIST ?= $(BUILD)/sim/$(notdir $(SCAN_DATABASE:.odb=.v))
# Chains 0 to 6 take the spare flops in the spare stage, so later databases take those lengths.
SCAN_STAGE = $(notdir $(basename $(SCAN_DATABASE)))
SCAN_STITCHED = $(shell sed -n 's/^scan stitch: chain \([0-9]*\) on [a-z_]* *\([0-9]*\) registers.*/\1 \2/p' $(BUILD)/5_scan_stitch.log)
SCAN_SPARE_LENGTHS = $(if $(filter 5_scan_stitch 6_detail_place,$(SCAN_STAGE)),,$(shell sed -n 's/^spares: core chains after, lengths \([0-9 ]*\),.*/\1/p' $(BUILD)/7_spares.log))
SCAN_COUNTS = $(shell echo $(SCAN_STITCHED) | awk -v spares="$(SCAN_SPARE_LENGTHS)" \
  '{ n = split(spares, length_of, " "); for (i = 1; i < NF; i += 2) printf "+length%d=%d ", $$i, ($$i < n ? length_of[$$i + 1] : $$(i + 1)) }')
SCAN_FLOPS = $(shell grep -cE '^ *sg13g2_sdf' $(SCAN_NETLIST))

$(BUILD)/sim/%.v: $(BUILD)/%.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(RUN_LAYOUT) tests/scan/write_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/sim
	set -o pipefail; $(RUN_SCAN_SHIFT) 2>&1 | tee $(BUILD)/sim/scan_shift.log
	@grep -q "^scan: every chain shifts" $(BUILD)/sim/scan_shift.log

# proof that the surviving stamp-difference mutant is equivalent
.PHONY: mutant-proof
mutant-proof:
	tests/mutants/prove.sh 4

# four-state run from unknown state through both resets, on the RTL or on the stitched netlist
XCHECK_LIST ?= $(RTL_LIST)
XCHECK_DEFINES ?= $(TEST_DEFINES)
SCAN_DEFINES ?= $(TEST_DEFINES)

.PHONY: xcheck xcheck-netlist
xcheck:
	@mkdir -p $(BUILD)/sim
	set -o pipefail; $(RUN_XCHECK) 2>&1 | tee $(BUILD)/sim/xcheck.log
	@grep -q "^xcheck: no unknown control output" $(BUILD)/sim/xcheck.log

xcheck-netlist: $(SCAN_NETLIST)
	@mkdir -p $(BUILD)/sim
	set -o pipefail; $(RUN_XCHECK_NETLIST) 2>&1 | tee $(BUILD)/sim/xcheck_netlist.log
	@grep -q "^xcheck: no unknown control output" $(BUILD)/sim/xcheck_netlist.log

spares: $(BUILD)/7_spares.odb
cts: $(BUILD)/8_cts.odb
route: $(BUILD)/10_detail_route.odb
final: $(BUILD)/final.odb

# GDS: the routed DEF with the kit's cell and SRAM layouts
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds_merge.py
	@date +%s > $(BUILD)/gds.start
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final.def $@ $(GDS_FILES) > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@echo "gds: $$(( $$(date +%s) - $$(cat $(BUILD)/gds.start) )) s" | tee $(BUILD)/gds.runtime
	@tail -3 $(BUILD)/gds.log
gds: $(BUILD)/final.gds

# spare share and reach on the layout given by SPARE_DEF
SPARE_DEF ?= $(BUILD)/final.def
spare_check: $(if $(filter $(BUILD)/%,$(SPARE_DEF)),$(patsubst %.def,%.odb,$(SPARE_DEF)))
	$(PYTHON_EXE) scripts/spare_check.py --settings "flow/settings.tcl $(wildcard flow/settings_$(DESIGN).tcl)" $(SPARE_DEF) $(SC_LEF)

# clock insertion and skew at every corner, on the layout given by CLOCK_LAYOUT
CLOCK_LAYOUT ?= $(BUILD)/final.odb
CLOCK_EXTRACT ?= $(if $(filter %final.odb %final.def %route.odb %fill.odb,$(CLOCK_LAYOUT)),$(EXTRACTION_RULES))
# The grade's reorder macros are read 0.1 ns before the mean of their capture registers, within 0.1 ns.
CLOCK_MACRO_GAPS ?= $(if $(filter asolo_ptb_150,$(DESIGN)),RM_IHPSG13_2P_256x32_c2_bm_bist/B_CLK -0.10 0.10 * 0.0 0.2)
clock_report: $(if $(filter $(BUILD)/%,$(CLOCK_LAYOUT)),$(CLOCK_LAYOUT))
	@status=0; for corner in slow typ fast; do \
	  CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_EXTRACT=$(CLOCK_EXTRACT) CLOCK_MACRO_GAPS="$(CLOCK_MACRO_GAPS)" \
	  CLOCK_REPORT=$(REPORTS)/clock_$$corner.rpt $(RUN_LAYOUT) scripts/clock_report.tcl \
	    > $(BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  grep "^clock report:" $(BUILD)/clock_$$corner.log | tail -4; \
	done; exit $$status

# setup slack that stepping B's filter change can spend, on the layout given by RESERVE_LAYOUT
RESERVE_LAYOUT ?= $(BUILD)/final.odb
reserve_report: $(if $(filter $(BUILD)/%,$(RESERVE_LAYOUT)),$(RESERVE_LAYOUT))
	RESERVE_LAYOUT=$(RESERVE_LAYOUT) RESERVE_REPORT=$(REPORTS)/reserve.rpt \
	  $(RUN_LAYOUT) scripts/reserve_report.tcl > $(BUILD)/reserve.log 2>&1; status=$$?; \
	  grep "^reserve report:" $(BUILD)/reserve.log; exit $$status

# core reset tree: insertion, recovery and removal at every corner, on the layout given by RESET_LAYOUT
RESET_LAYOUT ?= $(BUILD)/final.odb
reset_report: $(if $(filter $(BUILD)/%,$(RESET_LAYOUT)),$(RESET_LAYOUT))
	@status=0; for corner in slow typ fast; do \
	  spef=$(basename $(RESET_LAYOUT))$$(test $$corner = typ || echo _$$corner).spef; \
	  RESET_LAYOUT=$(RESET_LAYOUT) RESET_CORNER=$$corner RESET_SPEF=$$spef RESET_REPORT=$(REPORTS)/reset_$$corner.rpt \
	    $(RUN_LAYOUT) scripts/reset_report.tcl > $(BUILD)/reset_$$corner.log 2>&1 || status=1; \
	  grep -E "^reset report:|Error" $(BUILD)/reset_$$corner.log; \
	done; exit $$status

# scan enable tree: levels, cells, edges and shift-mode timing at every corner, on the layout given by
# SCAN_ENABLE_LAYOUT; a placed layout takes SCAN_ENABLE_SPEF=estimate
SCAN_ENABLE_LAYOUT ?= $(BUILD)/final.odb
SCAN_ENABLE_SPEF ?=
scan_enable_report: $(if $(filter $(BUILD)/%,$(SCAN_ENABLE_LAYOUT)),$(SCAN_ENABLE_LAYOUT))
	@status=0; for corner in slow typ fast; do \
	  spef=$(or $(SCAN_ENABLE_SPEF),$(basename $(SCAN_ENABLE_LAYOUT))$$(test $$corner = typ || echo _$$corner).spef); \
	  SCAN_ENABLE_LAYOUT=$(SCAN_ENABLE_LAYOUT) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SPEF=$$spef \
	  SCAN_ENABLE_REPORT=$(REPORTS)/scan_enable_$$corner.rpt \
	    $(RUN_LAYOUT) scripts/scan_enable_report.tcl > $(BUILD)/scan_enable_$$corner.log 2>&1 || status=1; \
	  grep -E "^scan enable report:|Error" $(BUILD)/scan_enable_$$corner.log; \
	done; exit $$status

# the flow's routed timing against sign-off's at every mode and corner, on the layout given by
# CORRELATION_LAYOUT with its own extraction and sign-off's slack run in CORRELATION_SIGNOFF
CORRELATION_LAYOUT ?= $(BUILD)/final.odb
CORRELATION_SIGNOFF ?= build/signoff/a_slack
CORRELATION_OUT ?= $(REPORTS)/correlation
.PHONY: correlation
correlation: $(if $(filter $(BUILD)/%,$(CORRELATION_LAYOUT)),$(CORRELATION_LAYOUT))
	@rm -rf $(CORRELATION_OUT)
	@mkdir -p $(CORRELATION_OUT)
	@for mode in func shift; do for corner in slow typ fast; do \
	  spef=$(basename $(CORRELATION_LAYOUT))$$(test $$corner = typ || echo _$$corner).spef; \
	  report=$(CORRELATION_OUT)/$${mode}_$$corner.tsv; \
	  CORRELATION_LAYOUT=$(CORRELATION_LAYOUT) CORRELATION_SIGNOFF=$(CORRELATION_SIGNOFF) CORRELATION_MODE=$$mode \
	  CORRELATION_CORNER=$$corner CORRELATION_SPEF=$$spef CORRELATION_REPORT=$$report CORRELATION_ENDPOINTS=200 \
	    $(RUN_LAYOUT) scripts/correlation.tcl > $(CORRELATION_OUT)/$${mode}_$$corner.log 2>&1 || rm -f $$report; \
	  grep -E "^correlation:|Error" $(CORRELATION_OUT)/$${mode}_$$corner.log; \
	done; done
	$(PYTHON_EXE) scripts/correlation.py $(CORRELATION_OUT)

# routed wires per um against the technology LEF's figures, which the flow's estimates scale
WIRE_FIT_DEF ?= $(BUILD)/final.def
WIRE_FIT_SPEF ?= build/signoff/a_slack/parasitics/typ_1p20V_25C.spef
.PHONY: wire_fit
wire_fit:
	openroad -python -no_splash -exit scripts/wire_rc_fit.py $(TECH_LEF) $(WIRE_FIT_DEF) $(WIRE_FIT_SPEF)

# commit decision slack on the placed and the final layout
DECISION_PLACED ?= $(BUILD)/6_detail_place.odb
DECISION_FINAL ?= $(BUILD)/final.odb
.PHONY: decision_report
decision_report: $(filter $(BUILD)/%,$(DECISION_PLACED) $(DECISION_FINAL))
	@mkdir -p $(REPORTS)
	@status=0; \
	for run in placed,estimated,$(DECISION_PLACED) final,extracted,$(DECISION_FINAL); do \
	  set -- $$(echo "$$run" | tr , ' '); name=$$1; \
	  DECISION_LAYOUT=$$3 DECISION_WIRES=$$2 DECISION_REPORT=$(REPORTS)/decision_$$name.rpt \
	    $(RUN_LAYOUT) scripts/decision_report.tcl > $(BUILD)/decision_$$name.log 2>&1 || status=1; \
	  grep "^decision report:" $(BUILD)/decision_$$name.log || { tail -5 $(BUILD)/decision_$$name.log; status=1; }; \
	done; exit $$status

# setup slack by path class (reads of each macro kind, macro inputs, the commit decision, the lanes'
# state, the beat to the lanes, the ports and the register port crossing) on the layout given by
# PATHS_LAYOUT, with estimated wires and ideal clocks, estimated wires and the built tree, or extracted wires
PATHS_LAYOUT ?= $(BUILD)/6_detail_place.odb
PATHS_WIRES ?= estimated
PATHS_NAME ?= $(notdir $(basename $(PATHS_LAYOUT)))
.PHONY: path_classes
path_classes: $(filter $(BUILD)/%,$(PATHS_LAYOUT))
	@mkdir -p $(REPORTS)
	PATHS_LAYOUT=$(PATHS_LAYOUT) PATHS_WIRES=$(PATHS_WIRES) PATHS_REPORT=$(REPORTS)/paths_$(PATHS_NAME).rpt \
	  $(RUN_LAYOUT) scripts/path_classes.tcl > $(BUILD)/paths_$(PATHS_NAME).log 2>&1; status=$$?; \
	  grep "^path classes:" $(BUILD)/paths_$(PATHS_NAME).log || tail -20 $(BUILD)/paths_$(PATHS_NAME).log; exit $$status

# global-route congestion by region and net class, with a picture, on the stage given by CONGESTION_STAGE
CONGESTION_STAGE ?= 9_global_route
congestion: $(BUILD)/$(CONGESTION_STAGE).odb
	openroad -python -no_splash -exit scripts/congestion.py $(BUILD)/$(CONGESTION_STAGE).def $(REPORTS)/congestion.rpt \
	  $(BUILD)/$(CONGESTION_STAGE).log $(REPORTS)/congestion.png > $(BUILD)/congestion.log 2>&1 \
	  || { tail -20 $(BUILD)/congestion.log; exit 1; }
	@grep "^congestion:" $(BUILD)/congestion.log

# supply feed points for the sign-off IR analysis, where the chip's straps cross the block's pins
IR_SOURCES := signoff/$(DESIGN).sources.toml
$(BUILD)/sources.toml: $(BUILD)/final.odb scripts/ir_sources.py
	$(PYTHON_EXE) scripts/ir_sources.py $(BUILD)/final.def $@
ir_sources: $(BUILD)/sources.toml
	cp $< $(IR_SOURCES)
ir_sources_check: $(BUILD)/sources.toml
	@cmp -s $< $(IR_SOURCES) || { echo "ir sources: $(IR_SOURCES) differs from the final layout's, run make ir_sources"; exit 1; }
	@echo "ir sources: $(IR_SOURCES) matches the final layout"

# hand-off views of a level: GDS, LEF, netlist, sign-off's SPEF and a timing model at each
# corner, and the constraints of each mode at each corner
HANDOFF_SIGNOFF ?= build/signoff
define handoff_views
	@report=$(HANDOFF_SIGNOFF)/$(2)/report.json; \
	  test -f $$report || { echo "handoff: $$report is missing, so there are no sign-off parasitics to deliver"; exit 1; }; \
	  digest=$$(sha256sum $(1)/final.def | cut -c1-64); \
	  grep -q "/final.def\": \"$$digest\"" $$report \
	    || { echo "handoff: $$report was not made on $(1)/final.def, run sign-off on this layout first"; exit 1; }; \
	  for corner in slow typ fast; do \
	    set -- $(HANDOFF_SIGNOFF)/$(2)/parasitics/$${corner}_*.spef; \
	    test $$# -eq 1 -a -f "$$1" || { echo "handoff: no single $$corner extraction in $(HANDOFF_SIGNOFF)/$(2)/parasitics"; exit 1; }; \
	  done; \
	  echo "handoff: sign-off's run in $(HANDOFF_SIGNOFF)/$(2) was made on $(1)/final.def"
	@rm -rf $(1)/handoff
	@mkdir -p $(1)/handoff
	cp $(1)/final.gds $(1)/handoff/$(2).gds
	@for corner in slow typ fast; do \
	  set -- $(HANDOFF_SIGNOFF)/$(2)/parasitics/$${corner}_*.spef; \
	  cp $$1 $(1)/handoff/$(2)_$$corner.spef; \
	  echo "handoff: $(2)_$$corner.spef from $$1"; \
	done
	@for mode in func shift; do for corner in slow typ fast; do \
	  log=$(1)/handoff/handoff_$${mode}_$$corner.log; \
	  RESULTS_DIR=$(1) HANDOFF_DESIGN=$(2) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(RUN_LAYOUT) flow/handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^handoff:" $$log; \
	done; done
	@for corner in slow typ fast; do \
	  log=$(1)/handoff/model_$$corner.log; \
	  RESULTS_DIR=$(1) HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$$corner $(RUN_LAYOUT) flow/handoff_model.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^handoff:" $$log; \
	done
endef
.PHONY: handoff handoff-a handoff-b handoff-c handoff-6 handoff_check-6 handoff-150 handoff_check-150
handoff: handoff-a handoff-b handoff-c
handoff-a: $(BUILD)/final.gds
	$(call handoff_views,$(BUILD),$(DESIGN))
handoff-b: $(B_BUILD)/final.gds
	$(call handoff_views,$(B_BUILD),$(B_DESIGN))
handoff-c: $(C_BUILD)/final.gds
	$(call handoff_views,$(C_BUILD),$(C_DESIGN))
# the derivative's views and their checks, as stepping A's at six lanes
handoff-6:
	$(MAKE) --no-print-directory DESIGN=asolo_ptb6 handoff-a
handoff_check-6:
	$(MAKE) --no-print-directory DESIGN=asolo_ptb6 handoff_check-a
# the 150 MHz grade's views and their checks, as stepping A's at its own clock
handoff-150:
	$(MAKE) --no-print-directory DESIGN=asolo_ptb_150 handoff-a
handoff_check-150:
	$(MAKE) --no-print-directory DESIGN=asolo_ptb_150 handoff_check-a

# stepping B sources: copies of the RTL, testbench and model with the patches in eco/
B_PATCHES := $(wildcard eco/*.patch)
$(B_BUILD)/stamps/src.md5: FORCE
	$(call content_stamp,$(B_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv),)
$(B_SRC)/rtl/files.f: $(B_BUILD)/stamps/src.md5
	rm -rf $(B_SRC)
	mkdir -p $(B_SRC)
	cp -r rtl tb model $(B_SRC)/
	for patch in $(B_PATCHES); do patch -d $(B_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "stepping B sources: $(B_SRC) with $(notdir $(B_PATCHES))"
.PHONY: b-src
b-src: $(B_SRC)/rtl/files.f

# stepping B synthesis, for the equivalence of the changed layout
$(B_BUILD)/files.f: $(B_SRC)/rtl/files.f
	sed -e 's|^rtl/|$(B_SRC)/rtl/|' $< > $@
$(B_BUILD)/synth.v: $(B_BUILD)/files.f $(SYNTH_INPUTS) $(SDC_FILES) | $(CELL_AREAS)
	$(RUN_SYNTH_B) > $(B_BUILD)/synth.log 2>&1 || { tail -20 $(B_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(B_BUILD)/synth.log || true

# stepping B layout: the change points found in stepping A's final layout, then the metal change
$(B_BUILD)/points.tcl: $(BUILD)/final.odb flow/stepping_b_points.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/stepping_b_points.py $(BUILD)/final.def $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@
$(B_BUILD)/final.odb: private RESULTS_DIR = $(B_BUILD)
$(B_BUILD)/final.odb: $(B_BUILD)/points.tcl flow/stepping_b.tcl $(FLOW_COMMON) $(LATE_COMMON) $(SDC_FILES)
	BASE_LAYOUT=$(BUILD)/final.odb CHANGE_POINTS=$(B_BUILD)/points.tcl \
	  $(RUN_LAYOUT) flow/stepping_b.tcl > $(B_BUILD)/stepping_b.log 2>&1 || { tail -30 $(B_BUILD)/stepping_b.log; exit 1; }
	@grep "^stepping B:" $(B_BUILD)/stepping_b.log
$(B_BUILD)/final.gds: $(B_BUILD)/final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $(B_BUILD)/final.def $@ $(GDS_FILES) > $(B_BUILD)/gds.log 2>&1 || { tail -20 $(B_BUILD)/gds.log; exit 1; }
	@tail -1 $(B_BUILD)/gds.log
# Sign-off compares stepping B with stepping A's final layout under stepping B's top name.
$(B_BUILD)/start.def: $(BUILD)/final.odb
	@mkdir -p $(@D)
	sed -e 's/^DESIGN $(DESIGN) ;$$/DESIGN $(B_DESIGN) ;/' $(BUILD)/final.def > $@
	@grep -q "^DESIGN $(B_DESIGN) ;" $@ || { echo "stepping B: no DESIGN line in $(BUILD)/final.def"; rm -f $@; exit 1; }

.PHONY: stepping_b base_layers
stepping_b: $(B_BUILD)/final.gds $(B_BUILD)/synth.v $(B_BUILD)/start.def

# every layer below Metal1 of stepping B against stepping A
base_layers: $(B_BUILD)/final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/base_layers.py $(BUILD)/final.gds $(B_BUILD)/final.gds > $(B_BUILD)/base_layers.log 2>&1; \
	  status=$$?; cat $(B_BUILD)/base_layers.log; exit $$status

# stepping C sources: stepping B's copies with the patches in eco/stepping_c/ on top
C_PATCHES := $(wildcard eco/stepping_c/*.patch)
$(C_BUILD)/stamps/src.md5: FORCE
	$(call content_stamp,$(B_PATCHES) $(C_PATCHES) $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv),)
$(C_SRC)/rtl/files.f: $(C_BUILD)/stamps/src.md5
	rm -rf $(C_SRC)
	mkdir -p $(C_SRC)
	cp -r rtl tb model $(C_SRC)/
	for patch in $(B_PATCHES) $(C_PATCHES); do patch -d $(C_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "stepping C sources: $(C_SRC) with $(notdir $(B_PATCHES) $(C_PATCHES))"
.PHONY: c-src
c-src: $(C_SRC)/rtl/files.f

# stepping C synthesis, for the equivalence of the changed layout
$(C_BUILD)/files.f: $(C_SRC)/rtl/files.f
	sed -e 's|^rtl/|$(C_SRC)/rtl/|' $< > $@
$(C_BUILD)/synth.v: $(C_BUILD)/files.f $(SYNTH_INPUTS) $(SDC_FILES) | $(CELL_AREAS)
	$(RUN_SYNTH_C) > $(C_BUILD)/synth.log 2>&1 || { tail -20 $(C_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(C_BUILD)/synth.log || true

# stepping C layout: the change points found in stepping B's final layout, then the metal change
$(C_BUILD)/points.tcl: $(B_BUILD)/final.odb flow/stepping_c_points.py flow/stepping_b_points.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/stepping_c_points.py $(B_BUILD)/final.def $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@
$(C_BUILD)/stamps/final.md5: FORCE | $(C_BUILD)/points.tcl
	$(call content_stamp,$(C_BUILD)/points.tcl $(B_BUILD)/final.def flow/stepping_c.tcl $(FLOW_COMMON) $(LATE_COMMON) $(SDC_FILES),$(THREADS))
$(C_BUILD)/final.odb: private RESULTS_DIR = $(C_BUILD)
$(C_BUILD)/final.odb: $(C_BUILD)/stamps/final.md5
	BASE_LAYOUT=$(B_BUILD)/final.odb CHANGE_POINTS=$(C_BUILD)/points.tcl \
	  $(RUN_LAYOUT) flow/stepping_c.tcl > $(C_BUILD)/stepping_c.log 2>&1 || { tail -30 $(C_BUILD)/stepping_c.log; exit 1; }
	@grep "^stepping C:" $(C_BUILD)/stepping_c.log | grep -vE "um from|^stepping C: tap"
$(C_BUILD)/final.gds: $(C_BUILD)/final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $(C_BUILD)/final.def $@ $(GDS_FILES) > $(C_BUILD)/gds.log 2>&1 || { tail -20 $(C_BUILD)/gds.log; exit 1; }
	@tail -1 $(C_BUILD)/gds.log
# Sign-off compares stepping C with stepping B's final layout under stepping C's top name.
$(C_BUILD)/start.def: $(B_BUILD)/final.odb
	@mkdir -p $(@D)
	sed -e 's/^DESIGN $(B_DESIGN) ;$$/DESIGN $(C_DESIGN) ;/' $(B_BUILD)/final.def > $@
	@grep -q "^DESIGN $(C_DESIGN) ;" $@ || { echo "stepping C: no DESIGN line in $(B_BUILD)/final.def"; rm -f $@; exit 1; }

.PHONY: stepping_c base_layers-c
stepping_c: $(C_BUILD)/final.gds $(C_BUILD)/synth.v $(C_BUILD)/start.def

# every layer below Metal1 of stepping C against stepping A
base_layers-c: $(C_BUILD)/final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/base_layers.py $(BUILD)/final.gds $(C_BUILD)/final.gds > $(C_BUILD)/base_layers.log 2>&1; \
	  status=$$?; cat $(C_BUILD)/base_layers.log; exit $$status

# register load share on the workload run, and power by group, unit and register bank from a
# sign-off run's power item
.PHONY: load_share power_breakdown
load_share:
	$(PYTHON_EXE) tests/power/load_share.py --out build/power
POWER_TSV ?= build/signoff/$(DESIGN)/power/instances.tsv
power_breakdown:
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_TSV)

# layout picture for the README
PICTURE_DEF ?= $(BUILD)/final.def
PICTURE_OUT ?= doc/$(DESIGN)_layout.png
picture: $(PICTURE_DEF)
	$(PYTHON_EXE) scripts/picture.py $(PICTURE_DEF) $(PICTURE_OUT)

clean:
	rm -rf $(BUILD)
