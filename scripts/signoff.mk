# =============================================================================
# signoff.mk                whole sign-off run and the project's own checks
# =============================================================================

FINAL_TARGET  ?= build/flow/final.gds
ODB           ?= build/flow/final.odb
GDS           ?= build/flow/final.gds
NETLIST       ?= build/flow/final.v
OWN_DIR       ?= build/own
SIGNOFF_OUT   := build/signoff/granby_dve
ACTIVITY      ?= $(SIGNOFF_OUT)/activity/activity.tcl
SUSTAINED     ?= $(OWN_DIR)/sustained/activity/activity.tcl
SPEF          ?= build/flow/final.spef
POWER_DIR     := $(OWN_DIR)/power
OWN_OPENROAD  := openroad -no_init -no_splash -exit
OWN_SUMMARY   := $(OWN_DIR)/signoff_summary.txt

# The hand-off views are built first, since sign-off's rebuilt check
# compares the committed abstract and timing models with them. The whole
# sign-off run then goes in the background beside the checks that do not
# read it, and the drop and EM checks, which read its peak activity, follow
# once it has ended. Each check writes its log in OWN_DIR.
OWN_FIRST     := handoff
OWN_SIDE      := sustained-activity four-state four-state-bad tm2-spacing tm2-spacing-bad pin-order-check \
                 pin-order-bad pin-order-check-bad scan-shift flow-check-floorplan flow-check-clock-tree \
                 flow-check-clock-tree-bad handoff-check handoff-check-bad line-rate line-rate-bad overflow-case \
                 power-windows power-windows-bad antenna-strict antenna-strict-bad
OWN_AFTER     := em-grid em-grid-bad ir-report ir-report-bad
OWN_CHECKS    := $(OWN_FIRST) signoff-run $(OWN_SIDE) $(OWN_AFTER)

.PHONY: signoff signoff-run release-run sustained-activity four-state four-state-bad em-grid em-grid-bad \
        ir-report ir-report-bad reports tm2-spacing tm2-spacing-bad pin-order pin-order-bad \
        pin-order-check pin-order-check-bad

# -----------------------------------------------------------------------------
# Whole run
# -----------------------------------------------------------------------------

# One check: its log, a PASS or FAIL line in the summary, and the last lines
# that tell its verdict.
OWN_RUN = $(MAKE) --no-print-directory $$check ODB=$(ODB) GDS=$(GDS) NETLIST=$(NETLIST) SCAN_NETLIST=$(NETLIST) \
            > $(OWN_DIR)/$$check.log 2>&1 && echo "PASS $$check" > $(OWN_DIR)/$$check.status \
            || echo "FAIL $$check ($(OWN_DIR)/$$check.log)" > $(OWN_DIR)/$$check.status

# Every check runs, whatever an earlier one gave, and the summary, in the
# order of OWN_CHECKS, fails if any of them failed or left no verdict.
signoff: $(FINAL_TARGET)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_SUMMARY) $(addprefix $(OWN_DIR)/,$(addsuffix .status,$(OWN_CHECKS)))
	@for check in $(OWN_FIRST); do $(OWN_RUN); done
	@check=signoff-run; ( $(OWN_RUN) ) & \
	 if [ -n "$(RELEASE_RUN)" ]; then $(MAKE) --no-print-directory release-run > $(OWN_DIR)/release-run.log 2>&1 & fi; \
	 for check in $(OWN_SIDE); do $(OWN_RUN); done; \
	 wait; \
	 for check in $(OWN_AFTER); do $(OWN_RUN); done
	@if [ -n "$(RELEASE_RUN)" ]; then echo "release run: $$(tail -1 $(RELEASE_OUT)/release_run.log 2>/dev/null || echo 'no verdict')"; fi
	@for check in $(OWN_CHECKS); do \
	  if [ -f $(OWN_DIR)/$$check.status ]; then cat $(OWN_DIR)/$$check.status; \
	  else echo "FAIL $$check (no verdict)"; fi >> $(OWN_SUMMARY); \
	  grep -hE "^(SIGNOFF|FOUR STATE|EM GRID|IR REPORT|TM2 SPACING|PIN ORDER|SCAN SHIFT|CLOCK TREE|HANDOFF|LINE RATE|POWER WINDOWS|ANTENNA STRICT|FAIL|[a-z-]+: )" \
	    $(OWN_DIR)/$$check.log 2>/dev/null | tail -3 | sed "s/^/  $$check: /"; \
	done
	@echo "-------------------------------------------------------------------------------"
	@cat $(OWN_SUMMARY)
	@if grep -q "^FAIL" $(OWN_SUMMARY); then echo "SIGNOFF SCRIPTS FAIL: $$(grep -c '^FAIL' $(OWN_SUMMARY)) of $(words $(OWN_CHECKS)) failed"; exit 1; fi
	@echo "SIGNOFF SCRIPTS PASS: $(words $(OWN_CHECKS)) of $(words $(OWN_CHECKS))"

# Only SIGNOFF PASS counts here. OPEN exits 0 but is not signed off. The
# whole run records its figures in runs/signoff.csv unless RECORD is empty.
RECORD ?= --record

# The release bars (nothing may be open), in a folder of their own. `make
# signoff RELEASE_RUN=1` runs it beside the whole run, once the views are
# built; its verdict is printed and is not one of the summary's checks.
RELEASE_OUT ?= build/signoff/release
release-run:
	@mkdir -p $(RELEASE_OUT)
	$(SIGNOFF) run $(CONFIG) --release --out $(RELEASE_OUT)/granby_dve > $(RELEASE_OUT)/release_run.log 2>&1; \
	  status=$$?; tail -1 $(RELEASE_OUT)/release_run.log; exit $$status

signoff-run:
	@mkdir -p $(OWN_DIR)
	$(SIGNOFF) run $(CONFIG) $(RECORD) --out $(SIGNOFF_OUT) | tee $(OWN_DIR)/signoff_run.log
	@tail -1 $(OWN_DIR)/signoff_run.log | grep -q "^SIGNOFF PASS"

# The sustained load is the whole workload run, without the peak window.
sustained-activity:
	@mkdir -p $(OWN_DIR)
	sed -e '/^from_ns/d' -e '/^to_ns/d' $(CONFIG) > $(OWN_DIR)/granby_dve_sustained.toml
	-$(SIGNOFF) run $(OWN_DIR)/granby_dve_sustained.toml --only power --out $(OWN_DIR)/sustained
	@test -s $(SUSTAINED) || { echo "no sustained activity in $(SUSTAINED)"; exit 1; }

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

four-state:
	bash scripts/four_state/four_state.sh $(OWN_DIR)/four_state/rtl
	@if [ -n "$(NETLIST)" ]; then bash scripts/four_state/four_state.sh $(OWN_DIR)/four_state/gates $(NETLIST); fi

# The RTL copy whose tag sweep counter keeps its value through rst_n must fail.
four-state-bad:
	@if PATCH=scripts/four_state/resetless_sweep.patch bash scripts/four_state/four_state.sh $(OWN_DIR)/four_state/bad; then \
	  echo "the reset-less copy passed"; exit 1; fi
	@grep -q "^FAIL .*: rin_ready is" $(OWN_DIR)/four_state/bad/four_state.log
	@echo "four-state-bad: reset-less register rejected"

# -----------------------------------------------------------------------------
# Grid electromigration and drop
# -----------------------------------------------------------------------------

# Instance power of each load, written by a timing session, because the
# grid sessions must read no Liberty.
$(POWER_DIR)/peak.tsv: $(ODB) $(ACTIVITY) scripts/grid_power.tcl
	@mkdir -p $(POWER_DIR)
	ODB=$(ODB) SPEF=$(SPEF) ACTIVITY=$(ACTIVITY) OUT=$@ $(OWN_OPENROAD) scripts/grid_power.tcl

$(POWER_DIR)/sustained.tsv: $(ODB) $(SUSTAINED) scripts/grid_power.tcl
	@mkdir -p $(POWER_DIR)
	ODB=$(ODB) SPEF=$(SPEF) ACTIVITY=$(SUSTAINED) OUT=$@ $(OWN_OPENROAD) scripts/grid_power.tcl

em-grid: $(POWER_DIR)/peak.tsv
	ODB=$(ODB) POWER=$(POWER_DIR)/peak.tsv OUT_DIR=$(OWN_DIR)/em $(OWN_OPENROAD) scripts/em_grid.tcl

# Twenty times the peak current must break the limit.
em-grid-bad: $(POWER_DIR)/peak.tsv
	@if ODB=$(ODB) POWER=$(POWER_DIR)/peak.tsv OUT_DIR=$(OWN_DIR)/em_bad SCALE=20 \
	    $(OWN_OPENROAD) scripts/em_grid.tcl > $(OWN_DIR)/em_bad.log 2>&1; then \
	  echo "twenty times the peak current passed"; exit 1; fi
	@grep -q "^FAIL .*segments at or above" $(OWN_DIR)/em_bad.log
	@echo "em-grid-bad: overload rejected"

ir-report: $(POWER_DIR)/peak.tsv $(POWER_DIR)/sustained.tsv
	ODB=$(ODB) PEAK_POWER=$(POWER_DIR)/peak.tsv SUSTAINED_POWER=$(POWER_DIR)/sustained.tsv OUT_DIR=$(OWN_DIR)/ir \
	  $(OWN_OPENROAD) scripts/ir_report.tcl

ir-report-bad: $(POWER_DIR)/peak.tsv $(POWER_DIR)/sustained.tsv
	@if ODB=$(ODB) PEAK_POWER=$(POWER_DIR)/peak.tsv SUSTAINED_POWER=$(POWER_DIR)/sustained.tsv OUT_DIR=$(OWN_DIR)/ir_bad SCALE=20 \
	    $(OWN_OPENROAD) scripts/ir_report.tcl > $(OWN_DIR)/ir_bad.log 2>&1; then \
	  echo "twenty times the peak power passed"; exit 1; fi
	@grep -q "^FAIL peak VDD: worst drop" $(OWN_DIR)/ir_bad.log
	@echo "ir-report-bad: overload rejected"

# -----------------------------------------------------------------------------
# Grid reports
# -----------------------------------------------------------------------------

# The report is written whatever the figures show, and fails where a limit is
# missed. REPORT_OUT=doc/grid REPORT_RUN=(run name) publishes it from the
# final layout.
REPORT_OUT    ?= $(OWN_DIR)/reports
REPORT_RUN    ?=

reports: $(POWER_DIR)/peak.tsv $(POWER_DIR)/sustained.tsv
	@rm -rf $(OWN_DIR)/em $(OWN_DIR)/ir
	-$(MAKE) --no-print-directory -k em-grid ir-report ODB=$(ODB) > $(OWN_DIR)/reports.log 2>&1
	$(PYTHON) scripts/grid_report.py --ir $(OWN_DIR)/ir --em $(OWN_DIR)/em --peak $(POWER_DIR)/peak.tsv \
	  --sustained $(POWER_DIR)/sustained.tsv --odb $(ODB) --out $(REPORT_OUT) $(if $(REPORT_RUN),--run $(REPORT_RUN))

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------

tm2-spacing:
	$(PYTHON) scripts/tm2_spacing.py --gds $(GDS)

# A copy with two wide TopMetal2 lines 3 um apart must fail.
tm2-spacing-bad:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/tm2_spacing.py --gds $(GDS) --plant $(OWN_DIR)/tm2_bad.gds
	@if $(PYTHON) scripts/tm2_spacing.py --gds $(OWN_DIR)/tm2_bad.gds > $(OWN_DIR)/tm2_bad.log 2>&1; then \
	  echo "two lines 3 um apart passed"; exit 1; fi
	@grep -q "^FAIL TM2.bR 3.00 um" $(OWN_DIR)/tm2_bad.log
	@echo "tm2-spacing-bad: close pair rejected"

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------

PIN_ORDER_DOC ?= doc/fill_pin_order.txt
PIN_ORDER_OUT := $(OWN_DIR)/fill_pin_order.txt

# Writes the committed copy; run it once on the final database and commit.
pin-order:
	ODB=$(ODB) OUT=$(PIN_ORDER_DOC) $(OWN_OPENROAD) scripts/pin_order.tcl

# The pin order of the layout must equal the committed copy.
pin-order-check:
	@mkdir -p $(OWN_DIR)
	ODB=$(ODB) OUT=$(PIN_ORDER_OUT) $(OWN_OPENROAD) scripts/pin_order.tcl
	@diff -u $(PIN_ORDER_DOC) $(PIN_ORDER_OUT) || \
	  { echo "PIN ORDER FAIL: $(PIN_ORDER_DOC) differs from the layout's pin order in $(PIN_ORDER_OUT)"; exit 1; }
	@echo "PIN ORDER PASS: $(PIN_ORDER_DOC) equals the layout"

# A committed copy with one response pin moved by one track must fail.
pin-order-check-bad:
	@mkdir -p $(OWN_DIR)
	sed -E 's/^(2 +fill_rsp_ready .*) ([0-9]+\.[0-9]+) +([0-9]+\.[0-9]+) +([0-9]+\.[0-9]+)$$/\1 9999.99 \3 \4/' \
	  $(PIN_ORDER_DOC) > $(OWN_DIR)/fill_pin_order_moved.txt
	@if cmp -s $(PIN_ORDER_DOC) $(OWN_DIR)/fill_pin_order_moved.txt; then echo "no pin moved in the copy"; exit 1; fi
	@if $(MAKE) --no-print-directory pin-order-check ODB=$(ODB) PIN_ORDER_DOC=$(OWN_DIR)/fill_pin_order_moved.txt \
	    > $(OWN_DIR)/pin_order_check_bad.log 2>&1; then \
	  echo "a changed committed copy passed"; exit 1; fi
	@grep -q "^PIN ORDER FAIL: .*fill_pin_order_moved.txt differs" $(OWN_DIR)/pin_order_check_bad.log
	@echo "pin-order-check-bad: changed copy rejected"

# A copy with two response data pins swapped must fail.
pin-order-bad:
	@mkdir -p $(OWN_DIR)
	ODB=$(ODB) SWAP="fill_rsp_data[5] fill_rsp_data[6]" SWAP_ODB=$(OWN_DIR)/pin_swap.odb \
	  $(OWN_OPENROAD) scripts/pin_order.tcl
	@if ODB=$(OWN_DIR)/pin_swap.odb OUT=$(OWN_DIR)/fill_pin_order_bad.txt \
	    $(OWN_OPENROAD) scripts/pin_order.tcl > $(OWN_DIR)/pin_order_bad.log 2>&1; then \
	  echo "swapped pins passed"; exit 1; fi
	@grep -q "position 18 holds fill_rsp_data\[6\]" $(OWN_DIR)/pin_order_bad.log
	@echo "pin-order-bad: swapped pins rejected"
