# Murphi models of the tile cache, checked with rumur (apt package rumur)

MODEL_BUILD ?= build/model
MODEL_NAMES := refill_messages hit_miss_pipeline hit_miss_pipeline_queue4
MODEL_THREADS ?= 2

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

# The pipeline model on a four-entry queue with four tiles, at a reserve of 2, which leaves room for a whole
# sample as the reset value does at full size. Five tiles or a reserve of 0 run past five minutes here.
$(MODEL_BUILD)/hit_miss_pipeline_queue4.m: model/murphi/hit_miss_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  QUEUE: 2;/  QUEUE: 4;/' -e 's/^  PREFETCH_RESERVE: 0;/  PREFETCH_RESERVE: 2;/' -e 's/^  TILES: 5;/  TILES: 4;/' $< > $@

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails, and so does any error, deadlock or uncovered cover.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.part 2>&1 || { grep -v "^[[:space:]]*thread" $@.part | tail -60; exit 1; }
	mv $@.part $@
	grep -E "cover|No error found|states, .* rules fired" $@
