# Murphi models of the lane cache and write-back ordering (rumur)

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4

RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS) --colour off
CFLAGS      = -O2 -mcx16
LDLIBS      = -lpthread

MODELS = lane_messages lane_pipeline

# rejected design choices, each of which must fail: model:CONSTANT:value
MUTANTS = \
	lane_messages:PIN_LIMIT:1 \
	lane_messages:FETCH_WAITS:false \
	lane_messages:FREE_ON_LAST_RESPONSE:false \
	lane_messages:FLUSH_INVALIDATES:false \
	lane_pipeline:FETCH_WAITS:false \
	lane_pipeline:FETCH_WAITS_FOR_READOUT:false

# a permitted bypass, which must pass
VARIANTS = \
	lane_pipeline:TABLE_FROM_REGISTERS:false

.PHONY: all model mutants variants clean
.SECONDARY:
all model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/time -f "wall %e s, peak %M KB" -o $@.time $< > $@ || { tail -40 $@; exit 1; }
	@grep -a -E "states, .* rules fired" $@ | tail -1
	@cat $@.time

# Each mutant changes one constant, rebuilds, and must report an error.
mutants:
	@mkdir -p $(BUILD)
	@for m in $(MUTANTS); do \
	  model=$${m%%:*}; rest=$${m#*:}; name=$${rest%%:*}; value=$${rest#*:}; \
	  out=$(BUILD)/$$model.$$name; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $$model.m > $$out.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m && \
	  $(CC) $(CFLAGS) -o $$out $$out.c $(LDLIBS) || exit 1; \
	  if $$out > $$out.log; then echo "$$model $$name=$$value: no error found, expected one"; exit 1; fi; \
	  printf '%s %s=%s: ' $$model $$name $$value; \
	  grep -a -A2 "error trace for" $$out.log | tail -1 | sed 's/^[[:space:]]*//'; \
	done

variants:
	@mkdir -p $(BUILD)
	@for m in $(VARIANTS); do \
	  model=$${m%%:*}; rest=$${m#*:}; name=$${rest%%:*}; value=$${rest#*:}; \
	  out=$(BUILD)/$$model.$$name; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $$model.m > $$out.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m && \
	  $(CC) $(CFLAGS) -o $$out $$out.c $(LDLIBS) || exit 1; \
	  $$out > $$out.log || { tail -40 $$out.log; exit 1; }; \
	  printf '%s %s=%s: ' $$model $$name $$value; grep -a -E "states, .* rules fired" $$out.log | tail -1; \
	done

clean:
	rm -rf $(BUILD)
