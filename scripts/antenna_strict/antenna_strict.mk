# =============================================================================
# antenna_strict.mk         antenna ratios of the streamed layout, counting a
#                           diode or driver only from the metal that joins it
# =============================================================================
#
# The kit's antenna deck gives a net the higher limit of Ant.e as soon as any
# diffusion joins it on any layer, so a driver or diode that only a higher
# metal reaches hides the ratio that the lower metals build while they are
# etched. The deck is derived here at run time from the kit's deck (it is
# not kept in the repository): each layer's area counts only while no
# diffusion of over 0.16 um2 is joined through that layer and the ones below
# it, and the plain limit of Ant.b (200) applies to every net. The stream
# holds the macros' own metal and gates, which the router's antenna check
# reads only from the abstract.

ANTENNA_DIR     ?= build/own/antenna_strict
ANTENNA_GDS     ?= $(GDS)
ANTENNA_ODB     ?= $(ODB)
ANTENNA_THREADS ?= 8
KIT_DRC_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict antenna-strict-bad

$(ANTENNA_DIR)/strict.drc: $(KIT_DRC_DIR)/antenna.drc scripts/antenna_strict/antenna_strict.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)'|" $< > $@.new
	@# each of the four edits must have taken, or the deck is the kit's own
	@grep -q "put('has_diode', 0)" $@.new || { echo "antenna-strict: diode flag edit did not apply"; exit 1; }
	@grep -q '{ "d" => diode, var =>' $@.new || { echo "antenna-strict: diode layer edit did not apply"; exit 1; }
	@grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new || { echo "antenna-strict: per-layer area edit did not apply"; exit 1; }
	@grep -q "script_dir = '$(KIT_DRC_DIR)'" $@.new || { echo "antenna-strict: rule file path edit did not apply"; exit 1; }
	mv $@.new $@

# Runs the derived deck on ANTENNA_GDS and names, for each marked gate, the
# instance that holds it and the nearest input pin with its net (inside a
# macro, a pointer for a look at the layout). Any marked gate fails.
antenna-strict: $(ANTENNA_DIR)/strict.drc
	@test -s $(ANTENNA_GDS) || { echo "antenna-strict: no $(ANTENNA_GDS)"; exit 1; }
	@test -s $(ANTENNA_ODB) || { echo "antenna-strict: no $(ANTENNA_ODB)"; exit 1; }
	rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/markers.tsv $(ANTENNA_DIR)/located.tsv $(ANTENNA_DIR)/report.txt
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN_TOP) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  -rd log=$(abspath $(ANTENNA_DIR))/klayout.log > $(ANTENNA_DIR)/run.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/run.log; echo "ANTENNA STRICT FAIL: the deck did not finish"; exit 1; }
	$(PYTHON) scripts/antenna_strict/report.py markers $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/markers.tsv
	ANTENNA_MARKERS=$(ANTENNA_DIR)/markers.tsv ANTENNA_OUT=$(ANTENNA_DIR)/located.tsv ODB=$(ANTENNA_ODB) \
	  $(OPENROAD) scripts/antenna_strict/locate.tcl > $(ANTENNA_DIR)/locate.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/locate.log; exit 1; }
	$(PYTHON) scripts/antenna_strict/report.py judge $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/located.tsv \
	  > $(ANTENNA_DIR)/report.txt; status=$$?; cat $(ANTENNA_DIR)/report.txt; exit $$status

# Two small generated layouts (scripts/antenna_strict/test_layout.py): a gate
# whose 100 um Metal3 wire meets its diode only on Metal4 must fail, on
# Metal3, and the same with the diode joined on Metal3 must pass. The kit's
# own deck passes both.
antenna-strict-bad: $(ANTENNA_DIR)/strict.drc
	mkdir -p $(ANTENNA_DIR)/bad
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/antenna_strict/test_layout.py $(ANTENNA_DIR)/bad
	@for name in exposed protected; do \
	  klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR))/bad/$$name.gds -rd topcell=antenna_test \
	    -rd report=$(abspath $(ANTENNA_DIR))/bad/$$name.lyrdb -rd threads=2 > $(ANTENNA_DIR)/bad/$$name.log 2>&1 \
	    || { tail -5 $(ANTENNA_DIR)/bad/$$name.log; echo "antenna-strict-bad: the deck did not finish on $$name"; exit 1; }; \
	  $(PYTHON) scripts/antenna_strict/report.py judge $(ANTENNA_DIR)/bad/$$name.lyrdb > $(ANTENNA_DIR)/bad/$$name.txt; \
	done; \
	if ! grep -q "^ANTENNA STRICT FAIL: 1 gates over a limit" $(ANTENNA_DIR)/bad/exposed.txt \
	   || ! grep -q "gate 0 at .*: Ant.b_Metal3, ratio" $(ANTENNA_DIR)/bad/exposed.txt; then \
	  cat $(ANTENNA_DIR)/bad/exposed.txt; echo "antenna-strict-bad: the exposed gate was not rejected on Metal3"; exit 1; fi; \
	if ! grep -q "^ANTENNA STRICT PASS" $(ANTENNA_DIR)/bad/protected.txt; then \
	  cat $(ANTENNA_DIR)/bad/protected.txt; echo "antenna-strict-bad: the protected gate did not pass"; exit 1; fi
	@grep "gate 0" $(ANTENNA_DIR)/bad/exposed.txt
	@echo "antenna-strict-bad: a gate whose diode joins it only on Metal4 is rejected, the same gate with the diode on Metal3 passes"
