# Power by group, load rates and slice copies

POWER_OUT ?= build/power
POWER_RUNS ?= $(SIGNOFF_OUT)/xcor_slice $(SIGNOFF_OUT)/xcor_top
POWER_SLICE_RESULTS ?= $(SLICE)
LOAD_RATE_SOURCES = $(TOP_RTL) $(call json_list,design.json,["bench"]["files"]) tests/load_rate.sv

.PHONY: power-groups load-rates power-slices power-groups-case

# Count load enables on the workload
load-rates:
	THREADS=$(THREADS) tools/load_rate.sh $(POWER_OUT)/load-rates "$(LOAD_RATE_SOURCES)" workload +period_ns=5.714

# Split each level's power by group, clock and unit
power-groups: load-rates
	@mkdir -p $(POWER_OUT)
	python3 flow/power_groups.py tables $(POWER_RUNS) --rates $(POWER_OUT)/load-rates/rates.tsv \
		| tee $(POWER_OUT)/groups.txt

# Measure each slice copy on the top's workload
# Each run reads the same slice layout and names another instance of the top's bench. Two run side by
# side with two threads each.
power-slices:
	python3 flow/power_groups.py slice-configs --results $(POWER_SLICE_RESULTS) --out $(POWER_OUT)/slices
	@status=0; \
	for pair in "0 1" "2 3"; do \
		for index in $$pair; do \
			echo "power-slices: u_slice$$index"; \
			signoff run $(POWER_OUT)/slices/xcor_slice_$$index.toml --only power \
				--out $(POWER_OUT)/slice$$index -j 2 > $(POWER_OUT)/slice$$index.log 2>&1 & \
		done; \
		wait || status=1; \
	done; \
	for index in 0 1 2 3; do \
		echo "power-slices: u_slice$$index $$(grep -m 1 -o '[0-9.]* mW on the run[^"]*' $(POWER_OUT)/slice$$index/report.json)"; \
	done; \
	exit $$status

# Feed the script a table with one row removed, which it must refuse
power-groups-case:
	@rm -rf $(POWER_OUT)/case && mkdir -p $(POWER_OUT)/case/power $(POWER_OUT)/case/layout
	cp $(SIGNOFF_OUT)/xcor_slice/report.json $(POWER_OUT)/case/
	cp $(SIGNOFF_OUT)/xcor_slice/power/power.tcl $(SIGNOFF_OUT)/xcor_slice/power/*.lib $(POWER_OUT)/case/power/
	cp $(SIGNOFF_OUT)/xcor_slice/layout/final.v $(POWER_OUT)/case/layout/
	grep -v '^u_lags.operand_valid' $(SIGNOFF_OUT)/xcor_slice/power/instances.tsv > $(POWER_OUT)/case/power/instances.tsv
	@if python3 flow/power_groups.py tables $(POWER_OUT)/case > $(POWER_OUT)/case/run.log 2>&1; then \
		echo "power-groups-case: a table with a row removed passed"; exit 1; \
	else \
		tail -1 $(POWER_OUT)/case/run.log; \
		echo "power-groups-case: refused, as it must"; \
	fi
