# POWER BREAKDOWN
# The workload power of each level's sign-off run by unit, cell class, threshold voltage, clock gating and flop
# activity, with the layout flow's buffers and the nets they sit on. The top's folder needs those of its
# partitions beside it, since each partition copy counts with its own run. POWER_RUN names the run that made the
# folders and goes into the report's first line.
BUILD ?= build
POWER_FOLDERS ?= $(addprefix $(BUILD)/signoff/,afd_port_lp afd_fair_lp afd_top_lp)
POWER_REPORT ?= runs/power/release_1.2.txt
POWER_PYTHON ?= python3

.PHONY: power-breakdown
power-breakdown:
	@test -n "$(POWER_RUN)" || { echo "power-breakdown needs POWER_RUN, the run that made the sign-off folders"; exit 1; }
	$(POWER_PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --work $(BUILD)/power --output $(POWER_REPORT) \
	  $(POWER_FOLDERS)
