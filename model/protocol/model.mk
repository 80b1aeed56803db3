# -----------------------------------------------------------------------------
# model.mk : protocol model checking (make model)
# -----------------------------------------------------------------------------

MODEL_DIR     := model/protocol
MODEL_BUILD   := build/model
MODEL_SECONDS := 300
MODEL_THREADS := 2

# The pipeline model runs twice: two tiles with one VC each, then one tile
# with two VCs, because both together do not fit in five minutes.
MODEL_RUNS := credit_messages allocation_two_tiles allocation_two_vcs

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

$(MODEL_BUILD)/credit_messages.m: $(MODEL_DIR)/credit_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/allocation_two_tiles.m: $(MODEL_DIR)/allocation_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/allocation_two_vcs.m: $(MODEL_DIR)/allocation_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  TILE_N    : 2;/  TILE_N    : 1;/' \
	    -e 's/^  VC_N      : 1;/  VC_N      : 2;/' \
	    -e 's/^  SEND_N    : 4;/  SEND_N    : 3;/' $< > $@
	grep -q '^  VC_N      : 2;' $@

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) $< --output $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep 'states, ' $@
