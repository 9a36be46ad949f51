# Workload power by group

POWER_RUN_DIR ?= build/signoff/mtse
POWER_LIMITS ?= signoff/mtse.limits.toml
POWER_CSV ?= build/checks/power.csv
POWER_FAULTS_DIR ?= build/power-faults

.PHONY: power-report power-faults

# Breakdown of a sign-off run's workload power, checked against its total
power-report:
	@mkdir -p $(dir $(POWER_CSV))
	@python3 scripts/power_breakdown.py --run $(POWER_RUN_DIR) --limits $(POWER_LIMITS) --csv $(POWER_CSV)

# The breakdown failing on bad copies of that run's tables
power-faults:
	@POWER_RUN_DIR=$(POWER_RUN_DIR) POWER_LIMITS=$(POWER_LIMITS) FAULTS_DIR=$(POWER_FAULTS_DIR) \
		bash tests/power_breakdown_faults.sh
