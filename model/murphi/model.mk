# Murphi models of cell ownership, checked with Rumur (Debian package rumur)

MODEL_SRC   := model/murphi
MODEL_OUT   := $(BUILD)/model
MODELS      := pipeline messages
RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIMIT ?= 300

# Each variant flips one design choice back to the way the specification
# first had it, and must give a counterexample.
MODEL_VARIANTS := \
  pipeline:BYPASS_RESULTS:3:2 \
  pipeline:LAST_POP_READS:false:true \
  pipeline:JOINT_POP_SPLICE:true:false \
  pipeline:EMPTY_OPEN_STALE:false:true \
  messages:RETX_PASSES_NEW:true:false \
  messages:FREE_WAITS_HOLD:true:false \
  messages:RELEASE_FIRST:true:false \
  messages:RELEASE_AT_HEAD:false:true \
  messages:FLUSH_AFTER_BIST:true:false

.PHONY: model model-variants

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODELS)))

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_OUT)
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(RUMUR) $< --output $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.tmp; status=$$?; \
	tail -4 $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  echo "$*: failed, see $@.tmp"; exit 1; fi
	mv $@.tmp $@

model-variants:
	@mkdir -p $(MODEL_OUT)/variants
	@fail=0; for entry in $(MODEL_VARIANTS); do \
	  IFS=: read -r name constant good bad <<< "$$entry"; \
	  out=$(MODEL_OUT)/variants/$$name-$$constant; \
	  sed -E "s/^( *$$constant *: *)$$good;/\1$$bad;/" $(MODEL_SRC)/$$name.m > $$out.m; \
	  grep -Eq "^ *$$constant *: *$$bad;" $$out.m || { echo "$$out: constant not found"; fail=1; continue; }; \
	  $(RUMUR) $$out.m --output $$out.c && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$out.bin $$out.c -lpthread && \
	  timeout $(MODEL_LIMIT) $$out.bin > $$out.log; \
	  if grep -q "error trace for" $$out.log; then \
	    echo "$$name $$constant=$$bad: $$(sed -n '/error trace for/{n;n;p;q}' $$out.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name $$constant=$$bad: no counterexample"; fail=1; \
	  fi; \
	done; exit $$fail
