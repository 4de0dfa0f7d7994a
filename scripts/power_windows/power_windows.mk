# =============================================================================
# power_windows.mk          peak-power window among the workload's lines
# =============================================================================

POWER_WINDOWS_DIR  ?= build/own/power_windows
POWER_WINDOWS_JOBS ?= 2

.PHONY: power-windows power-windows-bad

# The power of each line's window of the workload run on the final layout,
# and a check that the configuration's [power] window is the one that draws
# the most of those that fill every data macro.
power-windows:
	$(PYTHON) scripts/power_windows/power_windows.py measure --config $(CONFIG) --out $(POWER_WINDOWS_DIR) \
	  --jobs $(POWER_WINDOWS_JOBS)
	$(PYTHON) scripts/power_windows/power_windows.py judge --config $(CONFIG) --table $(POWER_WINDOWS_DIR)/windows.tsv \
	  --bench-report $(POWER_WINDOWS_DIR)/bench/report.json | tee $(POWER_WINDOWS_DIR)/judge.txt

# A configuration that names the window drawing the least must fail
power-windows-bad:
	@test -s $(POWER_WINDOWS_DIR)/windows.tsv || { echo "no $(POWER_WINDOWS_DIR)/windows.tsv: run make power-windows first"; exit 1; }
	least=$$(tail -n +2 $(POWER_WINDOWS_DIR)/windows.tsv | sort -t '	' -k6,6g | head -1 | cut -f1); \
	  sed -e "s/^from_ns *= *\"[^\"]*\"/from_ns  = \"window_$${least}_from_ns\"/" \
	      -e "s/^to_ns *= *\"[^\"]*\"/to_ns    = \"window_$${least}_to_ns\"/" $(CONFIG) > $(POWER_WINDOWS_DIR)/least.toml; \
	  if $(PYTHON) scripts/power_windows/power_windows.py judge --config $(POWER_WINDOWS_DIR)/least.toml \
	       --table $(POWER_WINDOWS_DIR)/windows.tsv --bench-report $(POWER_WINDOWS_DIR)/bench/report.json; then \
	    echo "a window that draws the least passed"; exit 1; fi
	@echo "power-windows-bad: a configuration naming the least window is rejected"
