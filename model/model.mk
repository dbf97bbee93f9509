# MURPHI MODELS
# Each model is checked as written, then each recorded counterexample is
# rebuilt from the same source with one choice undone and must fail again.

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_CC ?= cc -O2 -mcx16
MODELS := merge_link

.PHONY: model model-counterexamples

model: $(MODELS:%=$(MODEL_DIR)/%.passed) model-counterexamples

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/%.passed: $(MODEL_DIR)/%.checker
	./$< > $(MODEL_DIR)/$*.log 2>&1 || (tail -40 $(MODEL_DIR)/$*.log; exit 1)
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep "rules fired in" $(MODEL_DIR)/$*.log | tail -1
	touch $@

# name, constant settings separated by commas, the failure it must reproduce
MERGE_LINK_COUNTEREXAMPLES := \
  forward_by_watermark:FORWARD_RULE=0:records_out_of_timestamp_order \
  watermark_not_held:HOLD_BELOW=false:node_watermark_below_every_record \
  lag_limit_four:LAG_LIMIT=4:every_value_inside_the_compare_window \
  hold_after_stall:HOLD_RULE=0:every_value_inside_the_compare_window \
  hold_without_catch_up:HOLD_RULE=1,CATCH_UP=false:deadlock

model-counterexamples: $(MODEL_DIR)/merge_link.c
	@set -e; for entry in $(MERGE_LINK_COUNTEREXAMPLES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  cp model/merge_link.m $(MODEL_DIR)/$$name.m; \
	  for assignment in $$(echo $$setting | tr , ' '); do \
	    grep -q "^  $${assignment%%=*} : " $(MODEL_DIR)/$$name.m || { echo "$$name: no constant $${assignment%%=*}"; exit 1; }; \
	    sed -i "s/^  $${assignment%%=*} : [^;]*;/  $${assignment%%=*} : $${assignment#*=};/" $(MODEL_DIR)/$$name.m; \
	  done; \
	  rumur --threads 1 --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name.checker $(MODEL_DIR)/$$name.c -lpthread; \
	  if ./$(MODEL_DIR)/$$name.checker > $(MODEL_DIR)/$$name.log 2>&1; then \
	    echo "$$name: passed, expected a failure"; exit 1; fi; \
	  grep -q "$$expect" $(MODEL_DIR)/$$name.log || { echo "$$name: failed otherwise than $$expect"; exit 1; }; \
	  echo "$$name: fails as recorded ($$expect)"; \
	done

# The hold limit arriving any number of edges late. It runs for about six
# minutes, past the time allowed for make model, so it is run by hand.
.PHONY: model-limit-late

model-limit-late: $(MODEL_DIR)/merge_link_late.passed

$(MODEL_DIR)/merge_link_late.m: model/merge_link.m
	mkdir -p $(MODEL_DIR)
	sed "s/^  LIMIT_LATE : [^;]*;/  LIMIT_LATE : true;/" $< > $@

$(MODEL_DIR)/merge_link_late.c: $(MODEL_DIR)/merge_link_late.m
	rumur --threads $(MODEL_THREADS) --output $@ $<
