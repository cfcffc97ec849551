BUILD   := ../build/model
THREADS ?= 4
CFLAGS  := -O2 -mcx16 -pthread
LIMIT   := 300

.PHONY: model counterexamples clean
.SECONDARY:

model: $(BUILD)/token_exchange.log $(BUILD)/miss_pipeline.log

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --quiet --threads $(THREADS) -o $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

$(BUILD)/%.log: $(BUILD)/%
	@echo "== $*"
	@/usr/bin/time -f "$* took %e s, %M KB" timeout $(LIMIT) $< > $@.part 2>&1 \
	  || { tail -n 60 $@.part; exit 1; }
	@mv $@.part $@
	@grep -E "No error found|states, | took " $@

# Each line turns one rule off, and its run must end on the counterexample.
counterexamples: | $(BUILD)
	@set -e; while read -r name model edit; do \
	  sed -E "$$edit" $$model.m > $(BUILD)/$$name.m; \
	  cmp -s $$model.m $(BUILD)/$$name.m && { echo "$$name: edit matched nothing"; exit 1; }; \
	  rumur --quiet --threads $(THREADS) -o $(BUILD)/$$name.c $(BUILD)/$$name.m; \
	  cc $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  echo "$$name: $$(sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done < counterexamples.list

clean:
	rm -rf $(BUILD)
