# Murphi models of the fill, free and credit protocol

MODEL_BUILD := build/model
MODEL_NAMES := fill_protocol slice_pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

.PHONY: model model_force
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur is missing (apt-get install rumur)" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, crashes or passes the time limit fails the target.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier model_force
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -n 1 | tee $@
