# ============================================================================
# eco_result_clear.mk
# RESULT clear ECO on the frozen chip's routed database
# ============================================================================

# Included by the top Makefile after flow/chip/gds.mk. 'make chip-eco'
# changes a copy of the frozen chip's final database into
# build/chip_eco/final.odb and chip.gds, and synthesizes the patched RTL
# into build/chip_eco/synth.v for equivalence. The start database is the
# frozen flow's own, and make builds it first if needed. To run the ECO
# on a database built elsewhere, give ECO_START on the command line.

ECO_DIR   := build/chip_eco
ECO_START ?= build/chip/final.odb
ECO_RTL   := $(filter-out build/eco/rtl/nanyuki_correlator.sv,$(shell jq -r '.files[]' designs/chip_eco.json))

.PHONY: chip-eco chip-eco-layout

chip-eco:
	$(MAKE) LEVEL=chip CHIP_GDS_DIR=$(ECO_DIR) chip-eco-layout

ifeq ($(LEVEL),chip)

export ECO_DIR ECO_START

chip-eco-layout: $(ECO_DIR)/synth.v $(ECO_DIR)/final.odb $(ECO_DIR)/chip.gds

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

# The patched RTL is synthesized once by the frozen synthesis script, with
# the partition's stand-in, as the chip's synth stage does.
$(ECO_RTL) &: $(wildcard rtl/*.sv tb/*.sv tests/unit/host/*.sv) eco/rtl.patch eco/tb.patch eco/tests.patch
	$(MAKE) LEVEL= eco-copy

$(ECO_DIR)/synth.inputs: $(ECO_RTL) $(STANDIN_VIEWS) FORCE
	@flow/common/stamp.sh $@ flow/common/synth.tcl flow/common/abc.script \
	  $(ECO_RTL) $(SYNTH_LIBS) \
	  -- $(DESIGN_TOP) $(ECO_RTL) $(RTL_INCLUDES) $(DONT_USE_CELLS)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" MACRO_LIBS_SLOW="$(SYNTH_LIBS)" \
	  yosys -q -l $(ECO_DIR)/synth.log -c flow/common/synth.tcl
	@grep -E " cells$$|Chip area" $(ECO_DIR)/synth_stat.txt

# ----------------------------------------------------------------------------
# Layout change
# ----------------------------------------------------------------------------

ECO_TCL := flow/chip/eco_result_clear.tcl flow/chip/eco_result_clear_check.tcl \
           flow/common/detail.tcl $(LOAD_TCL)

$(ECO_DIR)/eco.inputs: $(ECO_START) FORCE
	@flow/common/stamp.sh $@ $(ECO_START) $(ECO_TCL) $(SDC_FILES) \
	  $(PLATFORM_DIR)/rcx_patterns.rules \
	  -- $(ROUTE_LAYERS) $(CLOCK_LAYERS) $(DONT_USE_CELLS) $(THREADS)

# Each mode is timed on the start database, the change is made and
# routed, and each mode is timed again, which fails the stage if the
# change broke a path or an electrical limit.
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.inputs
	rm -f $@
	for sdc in $(SDC_FILES); do \
	  ECO_DB=$(ECO_START) ECO_SIDE=before ECO_SDC=$$sdc $(OPENROAD) \
	    -log $(ECO_DIR)/before_$$(basename $$sdc .sdc).log \
	    flow/chip/eco_result_clear_check.tcl || exit 1; \
	done
	$(OPENROAD) -log $(ECO_DIR)/eco.log flow/chip/eco_result_clear.tcl
	for sdc in $(SDC_FILES); do \
	  ECO_DB=$@ ECO_SIDE=after ECO_SDC=$$sdc $(OPENROAD) \
	    -log $(ECO_DIR)/after_$$(basename $$sdc .sdc).log \
	    flow/chip/eco_result_clear_check.tcl || { rm -f $@; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------

# The frozen final stage writes the database, DEF, netlists and SPEF, and
# the chip's GDS rules of flow/chip/gds.mk add seal ring and fill, with
# CHIP_GDS_DIR pointing here.
$(ECO_DIR)/final.inputs: $(ECO_DIR)/eco.odb FORCE
	@flow/common/stamp.sh $@ $< flow/common/final.tcl $(LOAD_TCL) \
	  $(PLATFORM_DIR)/rcx_patterns.rules -- $(THREADS)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.inputs
	BUILD=$(ECO_DIR) FINAL_FROM=eco $(OPENROAD) -log $(ECO_DIR)/final.log flow/common/final.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	$(PYTHON_EXE) flow/common/stream.py $(ECO_DIR)/final.def $@ \
	  $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACRO_GDS) > $(ECO_DIR)/stream.log 2>&1 \
	  || { cat $(ECO_DIR)/stream.log; exit 1; }

endif
