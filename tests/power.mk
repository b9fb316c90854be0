# Power ratio and IR map checks

.PHONY: power-ratio ir-map virus-activity

# Hold the virus to 1.3 times the workload's standard-cell power, then see the workload against itself fail
power-ratio:
	tests/power/run.sh
	@if tests/power/run.sh --fault; then echo "power-ratio: the planted fault was not caught"; exit 1; fi

# Hold each rail to 3% drop at 1.25 times the virus power, then see a single bump for each rail fail
ir-map:
	tests/ir/run.sh
	@if tests/ir/run.sh --fault; then echo "ir-map: the planted fault was not caught"; exit 1; fi

# Write the virus run's activity for the chip's power and IR analysis
virus-activity:
	tests/power/run.sh --virus
