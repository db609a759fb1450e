# ============================================================================
# gds.mk
# Chip GDS with seal ring and fill
# ============================================================================

# Included by the top Makefile after flow/flow.mk. 'make chip-gds' turns the
# routed build/chip/final.gds into build/chip/chip.gds, and
# 'make chip-gds-density' runs the kit's density rules on the result, and
# 'make chip-antenna-strict' the kit's antenna rules without diode credit.

CHIP_GDS_DIR  := build/chip
CHIP_DIE_AREA := $(shell sed -n 's/^DIE_AREA *= *//p' flow/chip/config.mk)
CHIP_DIE_SIZE := $(shell echo $(CHIP_DIE_AREA) | awk '{print $$3 - $$1, $$4 - $$2}')
KIT_KLAYOUT   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING_PY   := $(KIT_KLAYOUT)/tech/scripts/sealring.py
GDS_THREADS   ?= 4

.PHONY: chip-gds chip-gds-density chip-antenna-strict FORCE

ifneq ($(LEVEL),chip)
$(CHIP_GDS_DIR)/final.gds:
	@echo "$@ is missing: route the chip first (make LEVEL=chip final)"
	@exit 1
endif

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

$(CHIP_GDS_DIR)/sealring.inputs: FORCE
	@flow/common/stamp.sh $@ $(SEALRING_PY) -- $(CHIP_DIE_AREA)

# The kit's script sizes the ring to the die and needs the kit's KLayout
# technology, which holds the seal ring PCell.
$(CHIP_GDS_DIR)/sealring.gds: $(CHIP_GDS_DIR)/sealring.inputs
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(SEALRING_PY) \
	  -rd width=$(word 1,$(CHIP_DIE_SIZE)) -rd height=$(word 2,$(CHIP_DIE_SIZE)) \
	  -rd offset_x=$(word 1,$(CHIP_DIE_AREA)) -rd offset_y=$(word 2,$(CHIP_DIE_AREA)) \
	  -rd output=$@ > $(CHIP_GDS_DIR)/sealring.log 2>&1 \
	  || { cat $(CHIP_GDS_DIR)/sealring.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

$(CHIP_GDS_DIR)/chip_gds.inputs: $(CHIP_GDS_DIR)/final.gds $(CHIP_GDS_DIR)/sealring.gds FORCE
	@flow/common/stamp.sh $@ $(CHIP_GDS_DIR)/final.gds $(CHIP_GDS_DIR)/sealring.gds \
	  flow/chip/finish_gds.py -- $(GDS_THREADS)

$(CHIP_GDS_DIR)/chip.gds: $(CHIP_GDS_DIR)/chip_gds.inputs
	THREADS=$(GDS_THREADS) $(PYTHON_EXE) flow/chip/finish_gds.py $(CHIP_GDS_DIR)/final.gds \
	  $(CHIP_GDS_DIR)/sealring.gds $@ > $(CHIP_GDS_DIR)/finish_gds.log 2>&1 \
	  || { cat $(CHIP_GDS_DIR)/finish_gds.log; exit 1; }
	@grep -E "^fill|^wrote" $(CHIP_GDS_DIR)/finish_gds.log

chip-gds: $(CHIP_GDS_DIR)/chip.gds

# ----------------------------------------------------------------------------
# Density check
# ----------------------------------------------------------------------------

# The kit's density deck on the finished GDS, about 9 minutes at four
# threads. Any marker fails the target.
chip-gds-density: $(CHIP_GDS_DIR)/chip.gds
	THREADS=$(GDS_THREADS) $(PYTHON_EXE) flow/chip/gds_density.py $< $(CHIP_GDS_DIR)/density

# ----------------------------------------------------------------------------
# Antennas without diode credit
# ----------------------------------------------------------------------------

# About 17 minutes at two threads. Any marker fails the target.
chip-antenna-strict: $(CHIP_GDS_DIR)/chip.gds
	THREADS=2 $(PYTHON_EXE) flow/chip/antenna_strict.py $< $(CHIP_GDS_DIR)/antenna_strict
