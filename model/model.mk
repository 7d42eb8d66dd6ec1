# Murphi models of the tile cache, checked with rumur (apt package rumur)

MODEL_BUILD ?= build/model
MODEL_NAMES := refill_messages hit_miss_pipeline
MODEL_THREADS ?= 2

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails, and so does any error, deadlock or uncovered cover.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.part 2>&1 || { grep -v "^[[:space:]]*thread" $@.part | tail -60; exit 1; }
	mv $@.part $@
	grep -E "cover|No error found|states, .* rules fired" $@
