# =============================================================================
# model.mk
# Murphi models of the texel cache protocol
# =============================================================================

MURPHI_SOURCE   := model/murphi
MURPHI_BUILD    := build/murphi
MURPHI_THREADS  := 4
MURPHI_TIMEOUT  := 300
RUMUR           := rumur
MURPHI_CC       := cc -O2 -mcx16

# Configurations, each a model and the constants that it overrides
MURPHI_RUNS     := fill_protocol fill_protocol_sets fill_protocol_ways probe_pipeline probe_pipeline_reset \
                   probe_pipeline_frames probe_pipeline_overflow \
                   probe_pipeline_overflow2 probe_pipeline_keep1

fill_protocol_SOURCE          := fill_protocol.m
fill_protocol_SET             :=
fill_protocol_sets_SOURCE     := fill_protocol.m
fill_protocol_sets_SET        := NUM_SETS=2 NUM_BLOCKS=2 NUM_OVERFLOW=1
fill_protocol_ways_SOURCE     := fill_protocol.m
fill_protocol_ways_SET        := NUM_SETS=2 NUM_BLOCKS=3 NUM_OVERFLOW=1 BORROW=false
probe_pipeline_SOURCE         := probe_pipeline.m
probe_pipeline_SET            :=
probe_pipeline_reset_SOURCE   := probe_pipeline.m
probe_pipeline_reset_SET      := NUM_BLOCKS=2 CORE_RESET=true
probe_pipeline_frames_SOURCE  := probe_pipeline.m
probe_pipeline_frames_SET     := NUM_BLOCKS=2 FRAME_ENDS=true MAX_FLIGHT=3
probe_pipeline_overflow_SOURCE  := probe_pipeline.m
probe_pipeline_overflow_SET     := NUM_BLOCKS=4 MAX_FLIGHT=3
probe_pipeline_overflow2_SOURCE := probe_pipeline.m
probe_pipeline_overflow2_SET    := NUM_BLOCKS=4 NUM_OVERFLOW=2 MAX_FLIGHT=3 STORE_DEPTH=1
probe_pipeline_keep1_SOURCE     := probe_pipeline.m
probe_pipeline_keep1_SET        := KEEP_LIMIT=1

# Seeded faults, each must be caught with the message given
MURPHI_SEEDS    := fill_protocol_seed1 fill_protocol_seed2 probe_pipeline_seed1 probe_pipeline_seed2 \
                   probe_pipeline_seed3 probe_pipeline_seed4 probe_pipeline_seed5 \
                   probe_pipeline_seed6 probe_pipeline_seed7 probe_pipeline_seed8 \
                   probe_pipeline_seed9 probe_pipeline_seed10 probe_pipeline_seed11 \
                   probe_pipeline_seed12

fill_protocol_seed1_SOURCE    := fill_protocol.m
fill_protocol_seed1_SET       := SEED_FAULT=1
fill_protocol_seed1_EXPECT    := one fill in flight per line
fill_protocol_seed2_SOURCE    := fill_protocol.m
fill_protocol_seed2_SET       := SEED_FAULT=2
fill_protocol_seed2_EXPECT    := one fill in flight per line
probe_pipeline_seed1_SOURCE   := probe_pipeline.m
probe_pipeline_seed1_SET      := SEED_FAULT=1
probe_pipeline_seed1_EXPECT   := line replaced while a pixel needs it
probe_pipeline_seed2_SOURCE   := probe_pipeline.m
probe_pipeline_seed2_SET      := SEED_FAULT=2 BORROW=false
probe_pipeline_seed2_EXPECT   := no pixel leaves while draining
probe_pipeline_seed3_SOURCE   := probe_pipeline.m
probe_pipeline_seed3_SET      := SEED_FAULT=3
probe_pipeline_seed3_EXPECT   := port B write meets a port A read of its set
probe_pipeline_seed4_SOURCE   := probe_pipeline.m
probe_pipeline_seed4_SET      := SEED_FAULT=4 KEEP_LIMIT=1
probe_pipeline_seed4_EXPECT   := port B write meets a port A read of its set
probe_pipeline_seed5_SOURCE   := probe_pipeline.m
probe_pipeline_seed5_SET      := SEED_FAULT=5
probe_pipeline_seed5_EXPECT   := compare sees every write issued after its read
probe_pipeline_seed6_SOURCE   := probe_pipeline.m
probe_pipeline_seed6_SET      := SEED_FAULT=6
probe_pipeline_seed6_EXPECT   := line replaced while a pixel needs it
probe_pipeline_seed7_SOURCE   := probe_pipeline.m
probe_pipeline_seed7_SET      := SEED_FAULT=7
probe_pipeline_seed7_EXPECT   := compare sees every write issued after its read
probe_pipeline_seed8_SOURCE   := probe_pipeline.m
probe_pipeline_seed8_SET      := SEED_FAULT=8
probe_pipeline_seed8_EXPECT   := fill response written into the lender's data
probe_pipeline_seed9_SOURCE   := probe_pipeline.m
probe_pipeline_seed9_SET      := SEED_FAULT=9 NUM_BLOCKS=4 MAX_FLIGHT=3
probe_pipeline_seed9_EXPECT   := line replaced while a pixel needs it
probe_pipeline_seed10_SOURCE  := probe_pipeline.m
probe_pipeline_seed10_SET     := SEED_FAULT=10 NUM_BLOCKS=4 NUM_OVERFLOW=2 MAX_FLIGHT=3 STORE_DEPTH=1
probe_pipeline_seed10_EXPECT  := two valid overflow lines share a fill code
probe_pipeline_seed11_SOURCE  := probe_pipeline.m
probe_pipeline_seed11_SET     := SEED_FAULT=11 NUM_BLOCKS=4 MAX_FLIGHT=3
probe_pipeline_seed11_EXPECT  := pixel used texels of another block
probe_pipeline_seed12_SOURCE  := probe_pipeline.m
probe_pipeline_seed12_SET     := SEED_FAULT=12 NUM_BLOCKS=4 MAX_FLIGHT=3
probe_pipeline_seed12_EXPECT  := line replaced while a pixel needs it

.PHONY: model model-seeded
.PRECIOUS: $(MURPHI_BUILD)/%.m $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.bin

model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .pass,$(MURPHI_RUNS)))

model-seeded: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .caught,$(MURPHI_SEEDS)))

# Constants are overridden by editing their declaration lines, so that the
# checked source stays one file per model.
$(MURPHI_BUILD)/%.m: $(MURPHI_SOURCE)/fill_protocol.m $(MURPHI_SOURCE)/probe_pipeline.m $(MURPHI_SOURCE)/model.mk
	@mkdir -p $(MURPHI_BUILD)
	@cp $(MURPHI_SOURCE)/$($*_SOURCE) $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *:" $@.tmp || { echo "no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

# A run that times out, crashes or reports an error leaves no .pass file.
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.bin
	@rm -f $@
	/usr/bin/time -f "wall %e s" -o $(MURPHI_BUILD)/$*.time \
	  timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || \
	  { grep -v "^\s*thread\|^\s*[0-9]* further" $(MURPHI_BUILD)/$*.log | tail -40; \
	    echo "MODEL FAIL $*"; exit 1; }
	@grep -q "No error found" $(MURPHI_BUILD)/$*.log || { echo "MODEL FAIL $*"; exit 1; }
	@grep -A2 "State Space Explored" $(MURPHI_BUILD)/$*.log | tail -1
	@cat $(MURPHI_BUILD)/$*.time
	@echo "MODEL PASS $*"
	@touch $@

$(MURPHI_BUILD)/%.caught: $(MURPHI_BUILD)/%.bin
	@rm -f $@
	! timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1
	@grep -q "$($*_EXPECT)" $(MURPHI_BUILD)/$*.log || { echo "SEED MISSED $*"; exit 1; }
	@echo "SEED CAUGHT $*"
	@touch $@
