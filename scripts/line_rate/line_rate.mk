# =============================================================================
# line_rate.mk              line rate over every line of whole frames
# =============================================================================

LINE_RATE_DIR     ?= build/line_rate
LINE_RATE_JOBS    ?= 5
LINE_RATE_TIMEOUT ?= 900
LINE_RATE_PERIOD  := 7.042
LINE_RATE_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINE_RATE_OBJ     := $(LINE_RATE_DIR)/obj
LINE_RATE_BIN     := $(LINE_RATE_OBJ)/granby_dve_tb
LINE_RATE_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: line-rate line-rate-bad overflow-case

# -----------------------------------------------------------------------------
# Testbench, built once for every frame
# -----------------------------------------------------------------------------

# One simulation thread per run, since the frames run side by side
$(LINE_RATE_BIN): $(LINE_RATE_RTL) tb/granby_dve_tb.sv
	@mkdir -p $(LINE_RATE_OBJ)
	verilator --binary --timing --threads 1 -j $(LINE_RATE_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP \
	  +define+FUNCTIONAL --x-initial unique --x-assign unique \
	  -Mdir $(LINE_RATE_OBJ) --top-module granby_dve_tb -o granby_dve_tb \
	  $(LINE_RATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(LINE_RATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(LINE_RATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(LINE_RATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(LINE_RATE_RTL) tb/granby_dve_tb.sv > $(LINE_RATE_OBJ)/build.log 2>&1 \
	  || { tail -20 $(LINE_RATE_OBJ)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

# Each line of a frame list is a name, the first and last line and the
# plusargs. A run leaves NAME.log and its exit status in NAME.rc, which is
# 124 after a time-out.
LINE_RATE_RUN = xargs -P $(LINE_RATE_JOBS) -L 1 sh -c 'name=$$0; shift 2; \
    timeout $(3) $(LINE_RATE_BIN) +test=line_rate "$$@" +period_ns=$(LINE_RATE_PERIOD) > $(2)/$$name.log 2>&1; \
    echo $$? > $(2)/$$name.rc' < $(1)

line-rate: $(LINE_RATE_BIN)
	rm -rf $(LINE_RATE_DIR)/logs
	mkdir -p $(LINE_RATE_DIR)/logs
	$(PYTHON) scripts/line_rate/frames.py > $(LINE_RATE_DIR)/frames.txt
	$(call LINE_RATE_RUN,$(LINE_RATE_DIR)/frames.txt,$(LINE_RATE_DIR)/logs,$(LINE_RATE_TIMEOUT))
	set -o pipefail; $(PYTHON) scripts/line_rate/report.py $(LINE_RATE_DIR)/frames.txt $(LINE_RATE_DIR)/logs \
	  --rtl "$$(git log -1 --format=%h -- rtl)$$(git diff --quiet HEAD -- rtl || echo ' with local changes')" \
	  | tee $(LINE_RATE_DIR)/report.txt

# Two damaged runs of the upright frame must both fail: one cut short at
# line 539 of the 1080 that its list names, and one stopped by a 5 s
# time-out.
LINE_RATE_BAD := $(LINE_RATE_DIR)/bad

line-rate-bad: $(LINE_RATE_BIN)
	rm -rf $(LINE_RATE_BAD)
	mkdir -p $(LINE_RATE_BAD)/logs
	$(PYTHON) scripts/line_rate/frames.py | grep '^upright\.due ' > $(LINE_RATE_BAD)/upright.txt
	sed -e 's/^upright\.due/cut_short/' -e 's/+last_line=1079/+last_line=539/' $(LINE_RATE_BAD)/upright.txt \
	  > $(LINE_RATE_BAD)/cut_short.txt
	sed 's/^upright\.due/timed_out/' $(LINE_RATE_BAD)/upright.txt > $(LINE_RATE_BAD)/timed_out.txt
	$(call LINE_RATE_RUN,$(LINE_RATE_BAD)/cut_short.txt,$(LINE_RATE_BAD)/logs,$(LINE_RATE_TIMEOUT))
	$(call LINE_RATE_RUN,$(LINE_RATE_BAD)/timed_out.txt,$(LINE_RATE_BAD)/logs,5)
	cat $(LINE_RATE_BAD)/cut_short.txt $(LINE_RATE_BAD)/timed_out.txt > $(LINE_RATE_BAD)/frames.txt
	@if $(PYTHON) scripts/line_rate/report.py $(LINE_RATE_BAD)/frames.txt $(LINE_RATE_BAD)/logs \
	  > $(LINE_RATE_BAD)/report.txt; then cat $(LINE_RATE_BAD)/report.txt; echo "damaged runs passed"; exit 1; fi
	@cat $(LINE_RATE_BAD)/report.txt
	@grep -q "^cut_short .*540 lines without a rate, first 540" $(LINE_RATE_BAD)/report.txt
	@grep -q "^timed_out .*timed out" $(LINE_RATE_BAD)/report.txt
	@echo "line-rate-bad: the short and the stopped run are both rejected"

# -----------------------------------------------------------------------------
# Overflow case
# -----------------------------------------------------------------------------

# The smoke run's overflow_lines case alone, whose streams need the overflow
# lines of the specification, section 4.12. It passes only on BENCH PASS
# with no BENCH FAIL.
OVERFLOW_CASE_LOG := $(LINE_RATE_DIR)/overflow_case.log

overflow-case: $(LINE_RATE_BIN)
	@mkdir -p $(LINE_RATE_DIR)
	timeout 300 $(LINE_RATE_BIN) +test=smoke +cases=overflow_lines@2 +period_ns=$(LINE_RATE_PERIOD) \
	  > $(OVERFLOW_CASE_LOG) 2>&1 || true
	@grep -m 5 "ERROR" $(OVERFLOW_CASE_LOG) || true
	@grep -E "^BENCH (PASS|FAIL)" $(OVERFLOW_CASE_LOG) || echo "overflow-case: no verdict"
	@grep -qx "BENCH PASS" $(OVERFLOW_CASE_LOG) && ! grep -q "BENCH FAIL" $(OVERFLOW_CASE_LOG)
