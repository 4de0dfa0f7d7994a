# =============================================================================
# handoff.mk                views of the block for chip integration
# =============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_SPEF    ?= $(FLOW_DIR)/final.spef
HANDOFF_THREADS ?= 2
HANDOFF_NEEDS   ?= $(FINAL_TARGET)
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
HANDOFF_KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef

.PHONY: handoff handoff-copies handoff-layout handoff-sdc handoff-lib handoff-pin-order \
        handoff-check handoff-check-bad

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

handoff: $(HANDOFF_NEEDS)
	$(MAKE) --no-print-directory handoff-copies handoff-layout handoff-sdc
	$(MAKE) --no-print-directory handoff-lib handoff-pin-order
	cd $(HANDOFF_DIR) && sha256sum granby_dve* fill_pin_order.txt > MANIFEST.sha256
	@echo "HANDOFF PASS: views in $(HANDOFF_DIR)"

# The GDS, the logic netlist and the scan chains are the flow's own. The
# kit's extraction rules are nominal only, so both corners carry the same
# parasitics.
HANDOFF_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt

handoff-copies:
	@mkdir -p $(HANDOFF_LOGS)
	@for file in $(GDS) $(NETLIST) $(HANDOFF_SPEF) $(HANDOFF_CHAINS); do \
	  test -s $$file || { echo "HANDOFF FAIL: $$file is missing"; exit 1; }; done
	cp $(GDS) $(HANDOFF_DIR)/granby_dve.gds
	cp $(NETLIST) $(HANDOFF_DIR)/granby_dve_logic.v
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/granby_dve_scan_chains.txt
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/granby_dve_$$corner.spef; done

# Raw abstract, port facts and the netlist with the antenna diodes, then
# the abstract's fix-up
handoff-layout:
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(ODB) OUT_DIR=$(HANDOFF_DIR) $(OWN_OPENROAD) scripts/handoff/layout_views.tcl \
	  > $(HANDOFF_LOGS)/layout_views.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/layout_views.log; exit 1; }
	$(PYTHON) scripts/handoff/abstract_lef.py --raw $(HANDOFF_DIR)/granby_dve_raw.lef \
	  --facts $(HANDOFF_DIR)/granby_dve_abstract.json --lef $(HANDOFF_KIT_LEF) --out $(HANDOFF_DIR)/granby_dve.lef

# One session for each mode
handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode ODB=$(ODB) OUT_DIR=$(HANDOFF_DIR) SPEF=$(HANDOFF_DIR)/granby_dve_slow.spef THREADS=$(HANDOFF_THREADS) \
	    $(OWN_OPENROAD) scripts/handoff/constraints.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	  grep -E "^$$mode +(slow|fast)" $(HANDOFF_LOGS)/sdc_$$mode.log; \
	done

# One session for each corner, with only that corner loaded
handoff-lib:
	@for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner ODB=$(ODB) SPEF=$(HANDOFF_DIR)/granby_dve_$$corner.spef SDC=$(HANDOFF_DIR)/granby_dve_model.sdc \
	    OUT=$(HANDOFF_DIR)/granby_dve_$$corner.lib THREADS=$(HANDOFF_THREADS) \
	    $(OWN_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_LOGS)/lib_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_LOGS)/lib_$$corner.log; exit 1; }; \
	  grep "^written" $(HANDOFF_LOGS)/lib_$$corner.log; \
	done

handoff-pin-order: pin-order-check
	cp $(PIN_ORDER_DOC) $(HANDOFF_DIR)/fill_pin_order.txt

# -----------------------------------------------------------------------------
# Checks of the views
# -----------------------------------------------------------------------------

# Each view is read back: the abstract against the layout, the models in
# OpenSTA and against each other, the SDC with the netlist against the slack
# of the layout with constraints/, and the copies against the flow's files.
HANDOFF_LEF   ?= $(HANDOFF_DIR)/granby_dve.lef
HANDOFF_SLOW  ?= $(HANDOFF_DIR)/granby_dve_slow.lib
HANDOFF_FAST  ?= $(HANDOFF_DIR)/granby_dve_fast.lib
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_GDS   ?= $(HANDOFF_DIR)/granby_dve.gds

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	ODB=$(ODB) LEF=$(HANDOFF_LEF) $(OWN_OPENROAD) scripts/handoff/check_abstract.tcl > $(HANDOFF_LOGS)/check_abstract.log 2>&1 || status=1; \
	grep -E "^(abstract|FAIL|ABSTRACT)" $(HANDOFF_LOGS)/check_abstract.log || { tail -5 $(HANDOFF_LOGS)/check_abstract.log; status=1; }; \
	rm -f $(HANDOFF_LOGS)/check_liberty_sta.log; \
	for model in "slow $(HANDOFF_SLOW)" "fast $(HANDOFF_FAST)"; do \
	  set -- $$model; \
	  CORNER=$$1 LIB=$$2 sta -no_init -no_splash -exit scripts/handoff/read_liberty.tcl >> $(HANDOFF_LOGS)/check_liberty_sta.log 2>&1 || status=1; \
	done; \
	if grep -iE "^(Error|Warning)" $(HANDOFF_LOGS)/check_liberty_sta.log; then status=1; fi; \
	$(PYTHON) scripts/handoff/check_liberty.py --slow $(HANDOFF_SLOW) --fast $(HANDOFF_FAST) \
	  --sdc $(HANDOFF_DIR)/granby_dve_func.sdc --config $(CONFIG) --sta-log $(HANDOFF_LOGS)/check_liberty_sta.log || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  references=$(HANDOFF_LOGS)/sdc_$$mode.log; test $$mode = func && references="$$references $(FLOW_DIR)/finish.log"; \
	  MODE=$$mode NETLIST=$(HANDOFF_DIR)/granby_dve.v SDC=$(HANDOFF_SDC_DIR)/granby_dve_$$mode.sdc \
	    SPEF_SLOW=$(HANDOFF_DIR)/granby_dve_slow.spef SPEF_FAST=$(HANDOFF_DIR)/granby_dve_fast.spef \
	    REFERENCES="$$references" THREADS=$(HANDOFF_THREADS) \
	    $(OWN_OPENROAD) scripts/handoff/check_constraints.tcl > $(HANDOFF_LOGS)/check_sdc_$$mode.log 2>&1 || status=1; \
	  grep -E "^(constraints|CONSTRAINTS)" $(HANDOFF_LOGS)/check_sdc_$$mode.log || { tail -5 $(HANDOFF_LOGS)/check_sdc_$$mode.log; status=1; }; \
	  if grep -E "\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]" $(HANDOFF_LOGS)/check_sdc_$$mode.log; then status=1; fi; \
	done; \
	for pair in "$(GDS) $(HANDOFF_GDS)" "$(NETLIST) $(HANDOFF_DIR)/granby_dve_logic.v" "$(HANDOFF_CHAINS) $(HANDOFF_DIR)/granby_dve_scan_chains.txt" \
	    "$(HANDOFF_SPEF) $(HANDOFF_DIR)/granby_dve_slow.spef" "$(HANDOFF_SPEF) $(HANDOFF_DIR)/granby_dve_fast.spef"; do \
	  if cmp -s $$pair; then echo "copy $$pair equal"; else echo "FAIL copy $$pair differ"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "HANDOFF CHECK FAIL"; exit 1; fi; \
	echo "HANDOFF CHECK PASS: abstract, models, constraints and copies"

# A damaged copy of each view must fail: the raw abstract, whose obstructions
# cover the tap pads and which has no outline; the slow model given as the
# fast one; an SDC with the clk period changed; a GDS with one byte changed.
handoff-check-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	sed 's/^create_clock -name clk -period 7.0420/create_clock -name clk -period 7.5000/' \
	  $(HANDOFF_DIR)/granby_dve_func.sdc > $(HANDOFF_DIR)/bad/granby_dve_func.sdc
	cp $(HANDOFF_DIR)/granby_dve_shift.sdc $(HANDOFF_DIR)/bad/granby_dve_shift.sdc
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/bad/granby_dve.gds
	printf 'X' | dd of=$(HANDOFF_DIR)/bad/granby_dve.gds bs=1 seek=1000 conv=notrunc status=none
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_LEF=$(HANDOFF_DIR)/granby_dve_raw.lef \
	    HANDOFF_FAST=$(HANDOFF_SLOW) HANDOFF_SDC_DIR=$(HANDOFF_DIR)/bad HANDOFF_GDS=$(HANDOFF_DIR)/bad/granby_dve.gds \
	    > $(HANDOFF_DIR)/bad/check.log 2>&1; then \
	  echo "damaged views passed"; exit 1; fi
	@grep -q "^FAIL obstruction .* covers the supply pad" $(HANDOFF_DIR)/bad/check.log
	@grep -q "^FAIL overlap shapes cover 0 um2" $(HANDOFF_DIR)/bad/check.log
	@grep -q "^FAIL clock-to-output of .*: fast .* is not below slow" $(HANDOFF_DIR)/bad/check.log
	@grep -q "^constraints func  slow .* FAIL" $(HANDOFF_DIR)/bad/check.log
	@grep -q "^constraints shift slow .* PASS" $(HANDOFF_DIR)/bad/check.log
	@grep -q "^FAIL copy .* differ" $(HANDOFF_DIR)/bad/check.log
	@echo "handoff-check-bad: damaged abstract, model, SDC and GDS rejected"
