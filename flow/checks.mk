# ============================================================================
# checks.mk
# Project checks beyond sign-off, on the final databases
# ============================================================================

# 'make checks' runs every check and fails if any fails. Each check also
# has its own target. Inputs are not rebuilt here, so a missing database,
# netlist, SPEF or report fails its check.

THREADS ?= 8
CHECK_PYTHON := openroad -python -no_init -no_splash -threads $(THREADS) -exit

CHECK_CHIP_DB        ?= build/chip/final.odb
CHECK_PARTITION_DB   ?= build/correlator/final.odb
FLAT_CHIP_NETLIST    ?= build/chip/final.v
FLAT_CHIP_SPEF       ?= build/chip/final.spef
FLAT_PARTITION_NETLIST ?= build/correlator/final.v
FLAT_PARTITION_SPEF  ?= build/correlator/final.spef
IR_PARTITION_REPORT  ?= build/signoff/correlator/report.json
IR_TOP_REPORT        ?= build/signoff/chip/report.json
EM_CHIP_DB           ?= build/chip/final.odb
EM_CHIP_IR           ?= build/signoff/chip/ir
EM_PARTITION_DB      ?= build/correlator/final.odb
EM_PARTITION_IR      ?= build/signoff/correlator/ir

RELEASE_DB           ?= build/chip/final.odb
RELEASE_SPEF         ?= build/chip/final.spef

CHECK_TARGETS := check-flat-timing check-utilization check-ir-share check-scan-balance check-em \
                 check-reset-release

.PHONY: checks $(CHECK_TARGETS)

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "checks: PASS"

# Flat setup at slow and hold at fast in every mode, and the clock
# arrival at the partitions' port registers, into build/flat/
check-flat-timing:
	THREADS=$(THREADS) scripts/flat_timing/run.sh $(FLAT_CHIP_NETLIST) $(FLAT_CHIP_SPEF) \
	  $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

check-utilization:
	$(CHECK_PYTHON) scripts/checks/utilization.py $(CHECK_CHIP_DB) $(CHECK_PARTITION_DB)

check-ir-share:
	python3 scripts/checks/ir_share.py $(IR_PARTITION_REPORT) $(IR_TOP_REPORT)

check-scan-balance:
	$(CHECK_PYTHON) scripts/checks/scan_balance.py $(CHECK_CHIP_DB) $(CHECK_PARTITION_DB)

# Current density of every grid segment from sign-off's IR current tables
check-em:
	$(CHECK_PYTHON) scripts/checks/em_grid.py correlator $(EM_PARTITION_DB) $(EM_PARTITION_IR) \
	  chip $(EM_CHIP_DB) $(EM_CHIP_IR)

# The SPI frame valid flag's release against the first SCLK edge of a frame
# that begins just after the core leaves reset, in func and mbist at both
# corners, into build/reset_release/. RELEASE_SPEF= uses placement
# estimates, for a database before routing.
check-reset-release:
	$(MAKE) --no-print-directory LEVEL=chip reset-release

ifeq ($(LEVEL),chip)
reset-release:
	THREADS=$(THREADS) scripts/reset_release/run.sh $(RELEASE_DB) $(RELEASE_SPEF)
endif
