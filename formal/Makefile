# Protocol models

BUILD ?= /var/cache/jesi-rxb/formal
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O3 -mcx16

MODELS = retry buffer

RUMUR_FLAGS = --threads $(THREADS) --pack-state off

# Keeping scalarset schedules for traces costs more than the search at 12 cells
buffer_FLAGS = --scalarset-schedules off

.PHONY: model $(MODELS) tools clean
.PRECIOUS: $(BUILD)/%.c

model: $(MODELS)

# run one checker and judge its log
$(MODELS): %: $(BUILD)/%
	@echo "model $@: checking, log in $(BUILD)/$@.log"
	@start=$$(date +%s); \
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	end=$$(date +%s); \
	grep 'rules fired in' $(BUILD)/$@.log | grep -v thread; \
	if grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "model $@: passed in $$((end - start)) s"; \
	else \
	  grep -m 1 -A 2 'error trace\|violated' $(BUILD)/$@.log; \
	  echo "model $@: FAILED, see $(BUILD)/$@.log"; \
	  exit 1; \
	fi

# compile a checker
$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# generate a checker
$(BUILD)/%.c: %.m | $(BUILD) tools
	$(RUMUR) $(RUMUR_FLAGS) $($*_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

# install rumur when it is missing
tools:
	@command -v $(RUMUR) > /dev/null || (apt-get update && apt-get install -y rumur)

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log))
