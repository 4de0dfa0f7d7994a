# =============================================================================
# flow.mk                   flow stages and floorplan checks of granby-dve
# =============================================================================

FLOW_DIR     := build/flow
DESIGN_JSON  ?= design.json
DESIGN_TOP   := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
OPENROAD     := openroad -no_init -no_splash -exit
SETTINGS     := flow/settings.tcl
SDC_FILES    := $(wildcard constraints/*.sdc)

export DESIGN_TOP DESIGN_FILES

.PHONY: flow-synth flow-floorplan flow-macros flow-pins flow-scan flow-pdn flow-place \
        flow-ci flow-check-floorplan flow-check-bad-input flow-early

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage's output depends on NAME.inputs, the checksums of its scripts,
# settings and the stage before it, which is written again only when a
# checksum differs. A fresh checkout, a touched script or a stage built again
# to the same bytes therefore redoes nothing after it.
.PHONY: FORCE
FORCE:
%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/synth.inputs: flow/synth.tcl flow/abc_area.script $(SETTINGS) $(DESIGN_JSON) $(DESIGN_FILES)
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	mkdir -p $(FLOW_DIR)
	SYNTH_DIR=$(FLOW_DIR) yosys -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }

$(FLOW_DIR)/2_floorplan.inputs: flow/floorplan.tcl $(SETTINGS) $(FLOW_DIR)/synth.v
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(FLOW_DIR)/3_macros.inputs: flow/macros.tcl $(SETTINGS) $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/3_macros.inputs
	$(OPENROAD) flow/macros.tcl > $(FLOW_DIR)/macros.log 2>&1 || { tail -20 $(FLOW_DIR)/macros.log; exit 1; }

$(FLOW_DIR)/4_pins.inputs: flow/pins.tcl $(SETTINGS) $(FLOW_DIR)/3_macros.odb
$(FLOW_DIR)/4_pins.odb: $(FLOW_DIR)/4_pins.inputs
	$(OPENROAD) flow/pins.tcl > $(FLOW_DIR)/pins.log 2>&1 || { tail -20 $(FLOW_DIR)/pins.log; exit 1; }

$(FLOW_DIR)/5_scan.inputs: flow/scan.tcl $(SETTINGS) $(FLOW_DIR)/4_pins.odb
$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/5_scan.inputs
	$(OPENROAD) flow/scan.tcl > $(FLOW_DIR)/scan.log 2>&1 || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }

$(FLOW_DIR)/6_pdn.inputs: flow/pdn.tcl $(SETTINGS) $(FLOW_DIR)/5_scan.odb
$(FLOW_DIR)/6_pdn.odb: $(FLOW_DIR)/6_pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }

$(FLOW_DIR)/7_place.inputs: flow/place.tcl flow/pin_antennas.tcl flow/scan_stitch.tcl flow/repair_procs.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_DIR)/6_pdn.odb
$(FLOW_DIR)/7_place.odb: $(FLOW_DIR)/7_place.inputs
	$(OPENROAD) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

flow-synth:     $(FLOW_DIR)/synth.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-macros:    $(FLOW_DIR)/3_macros.odb
flow-pins:      $(FLOW_DIR)/4_pins.odb
flow-scan:      $(FLOW_DIR)/5_scan.odb
flow-pdn:       $(FLOW_DIR)/6_pdn.odb
flow-place:     $(FLOW_DIR)/7_place.odb

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The placed run fails on an unconstrained endpoint, an SDC name that
# matches nothing, an illegal macro or an unconnected supply.
flow-ci: $(FLOW_DIR)/7_place.odb flow-check-floorplan
	@if grep -q "unconstrained endpoints" $(FLOW_DIR)/reports/place_check_setup.txt; then \
	  grep -A5 "unconstrained endpoints" $(FLOW_DIR)/reports/place_check_setup.txt; exit 1; fi
	@if grep -E "\[(WARNING|ERROR) STA-[0-9]+\].*not found" $(FLOW_DIR)/place.log; then exit 1; fi
	@echo "flow-ci: placed run clean"

# The check judges the placed floorplan, whose utilization band the flow's
# settings give. The tree, the repairs and the fill add to the cells after
# placement (61.9% on E20's final database), so the placed database is named
# even where a caller has set ODB to the final one.
flow-check-floorplan: $(FLOW_DIR)/7_place.odb
	ODB=$(FLOW_DIR)/7_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|utilization|FLOORPLAN)" $(FLOW_DIR)/check_floorplan.log; exit $$status

# A database with one macro flipped and one cell in the notch must fail.
flow-check-bad-input: $(FLOW_DIR)/7_place.odb
	$(OPENROAD) scripts/floorplan_bad_input.tcl > $(FLOW_DIR)/bad_input.log 2>&1
	@if ODB=$(FLOW_DIR)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_bad_floorplan.log 2>&1; then \
	  echo "bad input passed the floorplan check"; exit 1; fi
	@grep -q "FAIL pair tag0 .*do not face the channel" $(FLOW_DIR)/check_bad_floorplan.log
	@grep -q "FAIL 1 instances in the notch" $(FLOW_DIR)/check_bad_floorplan.log
	@echo "flow-check-bad-input: bad input rejected"

flow-early: $(FLOW_DIR)/7_place.odb
	signoff run signoff/granby_dve.toml --early $(FLOW_DIR)/7_place.odb

# -----------------------------------------------------------------------------
# Back end
# -----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER  := RM_IHPSG13_2P_256x32_c2_bm_bist
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
STREAM_GDS   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
CHECK_MODES  := func shift
CHECK_CORNERS := slow fast typ

.PHONY: flow-cts flow-groute flow-route flow-antenna flow-eco flow-final flow-gds flow-check-clock-tree flow-check-clock-tree-bad

$(FLOW_DIR)/8_cts.inputs: flow/cts.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_DIR)/7_place.odb
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_cts.inputs
	$(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }

$(FLOW_DIR)/9_groute.inputs: flow/groute.tcl flow/pin_antennas.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_DIR)/8_cts.odb
$(FLOW_DIR)/9_groute.odb: $(FLOW_DIR)/9_groute.inputs
	$(OPENROAD) flow/groute.tcl > $(FLOW_DIR)/groute.log 2>&1 || { tail -20 $(FLOW_DIR)/groute.log; exit 1; }

$(FLOW_DIR)/9_route.inputs: flow/route.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_DIR)/9_groute.odb
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/9_route.inputs
	$(OPENROAD) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

# Antenna rounds on the detailed route, each in a session of its own
$(FLOW_DIR)/9_antenna.inputs: flow/finish.tcl flow/clock_wires.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_DIR)/9_route.odb
$(FLOW_DIR)/9_antenna.odb: $(FLOW_DIR)/9_antenna.inputs
	FINISH_ANTENNA=1 $(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/antenna.log 2>&1 || { tail -20 $(FLOW_DIR)/antenna.log; exit 1; }

# Extraction reorders the wires of the database it reads, so the routed
# parasitics are written in a session of their own ahead of the repair. The
# repair session fails on a routing violation, an open clock net or an
# antenna net that the ECO added.
#
# ECO_ROUNDS=0 takes the antenna stage's database on unchanged, for a
# sign-off run of the layout without the ECO (run E20, where the ECO's
# reroute left shorts under a TopMetal1 strap). The default is one round
# that routes only the nets that it touched again, which ended clean in 5
# router passes on E22 (trial E23) where routing every signal net again
# (ECO_REROUTE=all, runs E21 to E26) is a second complete detailed route of
# two hours or more. Two rounds are ECO_ROUNDS=2.
ECO_ROUNDS  ?= 1
ECO_REROUTE ?= touched
export ECO_REROUTE

$(FLOW_DIR)/9_eco.inputs: flow/eco.tcl flow/clock_wires.tcl flow/pin_antennas.tcl flow/repair_procs.tcl $(SETTINGS) $(SDC_FILES) $(FLOW_DIR)/9_antenna.odb
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.inputs
ifeq ($(ECO_ROUNDS),0)
	cp $(FLOW_DIR)/9_antenna.odb $@
else
	ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco_extract.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_extract.log; exit 1; }
ifeq ($(ECO_ROUNDS),1)
	ECO_OUTPUT=9_eco $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
else
	ECO_OUTPUT=9_eco_first $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	ECO_INPUT=9_eco_first $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco_second.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_second.log; exit 1; }
endif
endif

$(FLOW_DIR)/final.inputs: flow/finish.tcl flow/pin_stubs.tcl flow/clock_wires.tcl $(SETTINGS) $(FLOW_DIR)/9_eco.odb
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(OPENROAD) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || { tail -20 $(FLOW_DIR)/finish.log; exit 1; }

# KLayout reads the LEF paths of the .lyt relative to the DEF's folder, and
# a GDS streamed with wrong paths loses its vias with only a warning, so the
# technology file is written next to final.def. Four bit-cell edge cells are
# empty in the kit's SRAM GDS itself and are let through.
GDS_EMPTY := RM_IHPSG13_2P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)$$

$(FLOW_DIR)/final_gds.inputs: $(FLOW_DIR)/final.odb
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd out_file=$(FLOW_DIR)/final_stream.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@if grep -iE "error|warning" $(FLOW_DIR)/gds.log | grep -vE "No mapping for .*purpose '(BLK|BLOCKAGE)'|Matches GDS_ALLOW_EMPTY"; then \
	  rm -f $(FLOW_DIR)/final_stream.gds; exit 1; fi
	mv $(FLOW_DIR)/final_stream.gds $@

flow-cts:   $(FLOW_DIR)/8_cts.odb
flow-groute: $(FLOW_DIR)/9_groute.odb
flow-route: $(FLOW_DIR)/9_route.odb
flow-antenna: $(FLOW_DIR)/9_antenna.odb
flow-eco:   $(FLOW_DIR)/9_eco.odb
flow-final: $(FLOW_DIR)/final.odb
flow-gds:   $(FLOW_DIR)/final.gds

# Insertion delay, skew, trunk rule and clock slew, one session for each
# mode and corner.
flow-check-clock-tree: $(FLOW_DIR)/final.odb
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(FLOW_DIR)/clock_tree_$${mode}_$${corner}.log; \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_tree_check.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(clock|CLOCK)" $$log || { tail -5 $$log; status=1; }; \
	done; done; exit $$status

# The tree with the rule taken off one trunk net must fail.
flow-check-clock-tree-bad: $(FLOW_DIR)/final.odb
	$(OPENROAD) scripts/clock_tree_bad_input.tcl > $(FLOW_DIR)/clock_tree_bad_input.log 2>&1 || { tail -20 $(FLOW_DIR)/clock_tree_bad_input.log; exit 1; }
	@if ODB=$(FLOW_DIR)/bad_clock_tree.odb MODE=func CORNER=slow $(OPENROAD) scripts/clock_tree_check.tcl > $(FLOW_DIR)/clock_tree_bad.log 2>&1; then \
	  echo "bad input passed the clock tree check"; exit 1; fi
	@grep -q "^clock rule .* clk_trunk .* FAIL" $(FLOW_DIR)/clock_tree_bad.log
	@grep -q "^CLOCK TREE FAIL" $(FLOW_DIR)/clock_tree_bad.log
	@echo "flow-check-clock-tree-bad: bad input rejected"
