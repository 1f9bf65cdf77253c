# Tool commands for the Asolo-PTB flow: gatesyn synthesizes, laypnr lays out, eqcheck proves.

SYNTH_INPUTS := tools/synth.tcl tools/flow.mk

# synthesis
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
CELL_AREAS := $(BUILD)/cell_areas.txt

$(CELL_AREAS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	awk '/^ *cell *\(/ { gsub(/[()"]/, " "); cell = $$2 } /^ *area *:/ { gsub(/;/, ""); print cell, $$3 }' $< > $@

$(BUILD)/synth.v: | $(CELL_AREAS)

synth_command = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILE_LIST=$(3) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC="$(FUNC_SDC)" \
  SYNTH_CELL_AREAS=$(CELL_AREAS) SYNTH_CELL_COUNT=$(2)/synth_cells.txt \
  gatesyn tools/synth.tcl
RUN_SYNTH = $(call synth_command,$(DESIGN),$(BUILD),$(RTL_LIST))
RUN_SYNTH_B = $(call synth_command,$(B_DESIGN),$(B_BUILD),$(B_BUILD)/files.f)
RUN_SYNTH_C = $(call synth_command,$(C_DESIGN),$(C_BUILD),$(C_BUILD)/files.f)

# layout: OpenROAD scripts in laypnr
RUN_LAYOUT = laypnr -exit

# equivalence
EQCHECK_DIR = $(realpath $(dir $(BUILD)))/$(DESIGN)/eqcheck
RUN_EQUIVALENCE = tools/eqcheck/run.sh $(EQCHECK_DIR) $(DESIGN) $(RTL_LIST) "$(SLOW_LIBS)" $(BUILD)/5_scan_stitch.odb $(BUILD)/stages

# equivalence of a delivered netlist: $(call RUN_HANDOFF_EQUIVALENCE,WORK_DIR,TOP,FILE_LIST,NETLIST,STAGES_DIR)
HANDOFF_CHECK_THREADS ?= 4
RUN_HANDOFF_EQUIVALENCE = tools/eqcheck/handoff.sh $(1) $(2) $(3) "$(SLOW_LIBS)" $(4) $(5) $(HANDOFF_CHECK_THREADS)

# simulation: four states, the SRAM models in their functional form, no timing
RUN_SIM = poppy sim +define+FUNCTIONAL -nospecify --seed 1 $(CELL_MODELS) $(SRAM_MODELS)
RUN_SCAN_SHIFT = $(RUN_SIM) $(SCAN_DEFINES) --top scan_shift_tb $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv $(SCAN_COUNTS) +flops=$(SCAN_FLOPS)
RUN_XCHECK = $(RUN_SIM) $(XCHECK_DEFINES) --top xcheck_tb -f $(XCHECK_LIST) tests/xcheck/xcheck_tb.sv
RUN_XCHECK_NETLIST = $(RUN_SIM) --top xcheck_tb $(SCAN_NETLIST) tests/xcheck/xcheck_tb.sv

# hooks that the late layout stages run by name (flow/corners.tcl)
export LAYOUT_HOOKS := tools/layout_hooks.tcl
