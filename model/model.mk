# Protocol models, run outside CI

MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck --pack-state off
MODEL_CC := gcc -std=c11 -O2 -mcx16

# Rules that model-bad switches off, one run each, every run must fail
MODEL_BAD := \
  messages:RULE_INIT_ROUND_TRIP \
  messages:RULE_TIMEOUT \
  pipeline:RULE_R2_NEXT \
  pipeline:RULE_R3_EXCLUDE \
  pipeline:RULE_R4_IDLE \
  pipeline:RULE_EXCLUDE_BUSY \
  pipeline:RULE_PRIORITY_OVERRIDES \
  pipeline:RULE_TIMEOUT_EXCLUDES

.PHONY: model model-messages model-pipeline model-bad model-tool

model: model-messages model-pipeline

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model-messages model-pipeline: model-%: model/%.m model-tool
	@echo "model: generating the $* verifier"
	$(MODEL_RUMUR) --quiet $< -o $(MODEL_BUILD)/$*.c
	$(MODEL_CC) $(MODEL_BUILD)/$*.c -o $(MODEL_BUILD)/$* -lpthread
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s, log $(MODEL_BUILD)/$*.log)"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'cover|states, ' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* PASS"; \
	else \
	  echo "model: $* FAIL (exit $$status)"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1; \
	  exit 1; \
	fi

model-bad: model-tool
	@for entry in $(MODEL_BAD); do \
	  name=$${entry%%:*}; rule=$${entry#*:}; \
	  variant=$(MODEL_BUILD)/$$name-$$rule; \
	  echo "model-bad: $$name with $$rule off"; \
	  sed "s/^\(  $$rule : \)true;/\1false;/" model/$$name.m > $$variant.m; \
	  grep -q "^  $$rule : false;" $$variant.m || { echo "model-bad: no constant $$rule in model/$$name.m"; exit 1; }; \
	  $(MODEL_RUMUR) --quiet $$variant.m -o $$variant.c || exit 1; \
	  $(MODEL_CC) $$variant.c -o $$variant -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model-bad: $$name with $$rule off timed out"; exit 1; fi; \
	  if ! grep -q 'error trace for the error' $$variant.log; then \
	    echo "model-bad: $$name with $$rule off found no error"; exit 1; \
	  fi; \
	  echo "  fails as expected: $$(grep -A2 'error trace for the error' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done; \
	echo "model-bad: every variant fails"
