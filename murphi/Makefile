BUILD ?= ../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
MODELS := messages pipeline forwarding

# plan rules that each model can turn off, one counterexample per rule
messages_RULES := SERIAL_LOOKUP SERIAL_TO_NOTICE READY_WHEN_ALL_OPEN DRAIN_STORES \
                  WAIT_CASTOUT HOLD_FILL_NOTICE STALE_HIT_NO_STORE UPGRADE_IN_PLACE
pipeline_RULES := LOSER_RESERVES OVERRIDE_THROUGH_WRITE FORCE_STALLS_LOAD
forwarding_RULES := FORWARD_TO_DATA_WRITE FORWARD_WITHOUT_WAY FORWARD_IN_OWN_SLOT \
                    DRAIN_STORES WAIT_CASTOUT HOLD_FILL_NOTICE

.PHONY: model counterexamples tool always
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.bin

model: $(MODELS:%=$(BUILD)/%.log)

tool:
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | tool $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the logs are remade on every call, so a result is never an old one
$(BUILD)/%.log: $(BUILD)/%.bin always
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $@ 2>&1; status=$$?; \
	  grep -A2 "error trace for\|violated" $@ | head -4; \
	  grep -A2 "State Space Explored" $@ | tail -1; \
	  test $$status -eq 0 && grep -q "No error found" $@

# each rule turned off must give an error; the traces are in the logs
counterexamples: | tool $(BUILD)
	@for model in $(MODELS); do \
	  case $$model in \
	    messages) rules="$(messages_RULES)";; \
	    pipeline) rules="$(pipeline_RULES)";; \
	    forwarding) rules="$(forwarding_RULES)";; \
	  esac; \
	  for rule in $$rules; do \
	    name=$(BUILD)/$${model}_without_$$rule; \
	    sed "s/^  $$rule: true;/  $$rule: false;/" $$model.m > $$name.m; \
	    rumur --threads $(THREADS) --output $$name.c $$name.m > /dev/null && \
	    $(CC) -std=c11 -O2 -mcx16 -o $$name.bin $$name.c -lpthread || exit 1; \
	    timeout $(TIME_LIMIT) $$name.bin > $$name.log 2>&1; \
	    message=$$(grep -A2 "error trace for" $$name.log | tail -1; grep "violated" $$name.log); \
	    if test -n "$$message"; then echo "$$model without $$rule:$$message"; \
	    else echo "$$model without $$rule: no error found"; exit 1; fi; \
	  done; \
	done
