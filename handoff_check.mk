# Asolo-PTB hand-off view checks
# Include after tools/flow.mk, whose RUN_HANDOFF_EQUIVALENCE the netlist check runs.

HANDOFF_CHECK_THREADS ?= 4
HANDOFF_TIMER ?= openroad -no_init -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit

# each stepping's build folder (final.def, stages/ and handoff/), RTL file list, sign-off report and work folder
HANDOFF_A_BUILD ?= $(BUILD)
HANDOFF_A_LIST ?= $(RTL_LIST)
HANDOFF_A_REPORT ?= build/signoff/$(DESIGN)/report.json
HANDOFF_A_WORK ?= $(HANDOFF_A_BUILD)/handoff_check
HANDOFF_B_BUILD ?= $(B_BUILD)
HANDOFF_B_LIST ?= $(B_BUILD)/files.f
HANDOFF_B_REPORT ?= build/signoff/$(B_DESIGN)/report.json
HANDOFF_B_WORK ?= $(HANDOFF_B_BUILD)/handoff_check
HANDOFF_C_BUILD ?= $(C_BUILD)
HANDOFF_C_LIST ?= $(C_BUILD)/files.f
HANDOFF_C_REPORT ?= build/signoff/$(C_DESIGN)/report.json
HANDOFF_C_WORK ?= $(HANDOFF_C_BUILD)/handoff_check

# one check of one stepping: build folder, design, work folder, then the file list or the report
handoff_lef = $(PYTHON_EXE) scripts/lef_check.py $(1)/handoff/$(2).lef $(1)/final.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
handoff_netlist = $(call RUN_HANDOFF_EQUIVALENCE,$(3)/netlist,$(2),$(4),$(1)/handoff/$(2).v,$(1)/stages)
handoff_sdc = $(PYTHON_EXE) scripts/sdc_check.py --timer "$(HANDOFF_TIMER)" --threads $(HANDOFF_CHECK_THREADS) \
  --handoff $(1)/handoff --design $(2) --layout $(1)/final.def --report $(4) --work $(3)/sdc
handoff_liberty = $(PYTHON_EXE) scripts/liberty_check.py --timer "$(HANDOFF_TIMER)" --threads $(HANDOFF_CHECK_THREADS) \
  --handoff $(1)/handoff --design $(2) --work $(3)/liberty

# all four on one stepping, each to the end and with its own log, failing if any failed
define handoff_checks
	@mkdir -p $(3)
	@echo "handoff check: $(2) views in $(1)/handoff, logs in $(3)"
	@set -o pipefail; start=$$(date +%s); lef=FAIL; netlist=FAIL; sdc=FAIL; liberty=FAIL; \
	  $(call handoff_lef,$(1),$(2)) 2>&1 | tee $(3)/lef.log && lef=PASS; \
	  $(call handoff_netlist,$(1),$(2),$(3),$(4)) 2>&1 | tee $(3)/netlist.log && netlist=PASS; \
	  $(call handoff_sdc,$(1),$(2),$(3),$(5)) 2>&1 | tee $(3)/sdc.log && sdc=PASS; \
	  $(call handoff_liberty,$(1),$(2),$(3)) 2>&1 | tee $(3)/liberty.log && liberty=PASS; \
	  echo "handoff check: $(2) LEF $$lef, netlist $$netlist, SDC $$sdc, Liberty $$liberty in $$(( $$(date +%s) - start )) s"; \
	  test "$$lef$$netlist$$sdc$$liberty" = PASSPASSPASSPASS
endef

.PHONY: handoff_check handoff_check-a handoff_check-b handoff_check-c
handoff_check: handoff_check-a handoff_check-b handoff_check-c
handoff_check-a:
	$(call handoff_checks,$(HANDOFF_A_BUILD),$(DESIGN),$(HANDOFF_A_WORK),$(HANDOFF_A_LIST),$(HANDOFF_A_REPORT))
handoff_check-b: $(filter $(B_BUILD)/%,$(HANDOFF_B_LIST))
	$(call handoff_checks,$(HANDOFF_B_BUILD),$(B_DESIGN),$(HANDOFF_B_WORK),$(HANDOFF_B_LIST),$(HANDOFF_B_REPORT))
handoff_check-c: $(filter $(C_BUILD)/%,$(HANDOFF_C_LIST))
	$(call handoff_checks,$(HANDOFF_C_BUILD),$(C_DESIGN),$(HANDOFF_C_WORK),$(HANDOFF_C_LIST),$(HANDOFF_C_REPORT))

# single checks
.PHONY: handoff_lef-a handoff_lef-b handoff_netlist-a handoff_netlist-b handoff_sdc-a handoff_sdc-b \
  handoff_liberty-a handoff_liberty-b
handoff_lef-a:
	$(call handoff_lef,$(HANDOFF_A_BUILD),$(DESIGN))
handoff_lef-b:
	$(call handoff_lef,$(HANDOFF_B_BUILD),$(B_DESIGN))
handoff_netlist-a:
	@mkdir -p $(HANDOFF_A_WORK)
	$(call handoff_netlist,$(HANDOFF_A_BUILD),$(DESIGN),$(HANDOFF_A_WORK),$(HANDOFF_A_LIST))
handoff_netlist-b: $(filter $(B_BUILD)/%,$(HANDOFF_B_LIST))
	@mkdir -p $(HANDOFF_B_WORK)
	$(call handoff_netlist,$(HANDOFF_B_BUILD),$(B_DESIGN),$(HANDOFF_B_WORK),$(HANDOFF_B_LIST))
handoff_sdc-a:
	$(call handoff_sdc,$(HANDOFF_A_BUILD),$(DESIGN),$(HANDOFF_A_WORK),$(HANDOFF_A_REPORT))
handoff_sdc-b:
	$(call handoff_sdc,$(HANDOFF_B_BUILD),$(B_DESIGN),$(HANDOFF_B_WORK),$(HANDOFF_B_REPORT))
handoff_liberty-a:
	$(call handoff_liberty,$(HANDOFF_A_BUILD),$(DESIGN),$(HANDOFF_A_WORK))
handoff_liberty-b:
	$(call handoff_liberty,$(HANDOFF_B_BUILD),$(B_DESIGN),$(HANDOFF_B_WORK))
