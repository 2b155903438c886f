# MODEL CHECKING
# The includer keeps its own default goal.

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)
MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_NAMES := prx_slots prx_tracker_pipe prx_tracker_pipe_seven_slots

.PHONY: model model-bugs
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_BUILD)/prx_tracker_pipe_seven_slots.m

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

# The cycle model at the design's seven slots.
$(MODEL_BUILD)/prx_tracker_pipe_seven_slots.m: model/prx_tracker_pipe.m
	@mkdir -p $(@D)
	sed -E 's/^  SLOTS: 3; /  SLOTS: 7; /' $< > $@
	@if ! grep -q '^  SLOTS: 7; ' $@; then echo "seven-slot model: edit not applied"; exit 1; fi

$(MODEL_BUILD)/prx_tracker_pipe_seven_slots.c: $(MODEL_BUILD)/prx_tracker_pipe_seven_slots.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# A checker passes only when it exits 0, reports no error and has explored
# the whole state space.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.out 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.out || ! grep -q 'State Space Explored' $(MODEL_BUILD)/$$name.out; then \
	    tail -n 60 $(MODEL_BUILD)/$$name.out; \
	    echo "model $$name: FAIL (see $(MODEL_BUILD)/$$name.out)"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: pass, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$$name.out | sed 's/^[[:space:]]*//')"; \
	done

# BROKEN VARIANTS
# Each variant flips one switch of its model and must be caught with the
# report given here. make model-bug-NAME keeps its trace in build/model/bugs.

MODEL_BUG_NAMES := release-after-first-reader slot-before-descriptor command-before-slot exact-data \
                   no-accept-bypass release-at-first-read free-entry-at-last-grant full-at-last-payload \
                   read-third-before-full

MODEL_BUG_release-after-first-reader := prx_slots RELEASE_AFTER_FIRST_READER
MODEL_EXPECT_release-after-first-reader := a slot stays bound to its codeword while a reader needs it

MODEL_BUG_slot-before-descriptor := prx_slots SLOT_BEFORE_DESCRIPTOR
MODEL_EXPECT_slot-before-descriptor := shared slot for an entry without descriptor

MODEL_BUG_command-before-slot := prx_slots COMMAND_BEFORE_SLOT
MODEL_EXPECT_command-before-slot := deadlock

MODEL_BUG_exact-data := prx_slots EXACT_DATA
MODEL_EXPECT_exact-data := sector read a codeword that it did not ask for

MODEL_BUG_no-accept-bypass := prx_tracker_pipe ACCEPT_BYPASS
MODEL_EXPECT_no-accept-bypass := second copy of a codeword accepted

MODEL_BUG_release-at-first-read := prx_tracker_pipe RELEASE_AT_FIRST_READ
MODEL_EXPECT_release-at-first-read := a slot stays bound to its codeword while a reader needs it

MODEL_BUG_free-entry-at-last-grant := prx_tracker_pipe FREE_ENTRY_AT_LAST_GRANT
MODEL_EXPECT_free-entry-at-last-grant := check stage read the descriptor of another sector

MODEL_BUG_full-at-last-payload := prx_tracker_pipe FULL_AT_LAST_PAYLOAD
MODEL_EXPECT_full-at-last-payload := sector status differs from the results of its codewords

MODEL_BUG_read-third-before-full := prx_tracker_pipe READ_THIRD_BEFORE_FULL
MODEL_EXPECT_read-third-before-full := beat read a slot before it was full

define MODEL_BUG_RULE
.PHONY: model-bug-$(1)
model-bug-$(1): model/$(word 1,$(MODEL_BUG_$(1))).m
	@mkdir -p $(MODEL_BUILD)/bugs
	@sed -E '/^  $(word 2,$(MODEL_BUG_$(1))): [01];/{s/0;/x;/;s/1;/0;/;s/x;/1;/}' $$< > $(MODEL_BUILD)/bugs/$(1).m
	@if cmp -s $$< $(MODEL_BUILD)/bugs/$(1).m; then echo "variant $(1): switch $(word 2,$(MODEL_BUG_$(1))) not found"; exit 1; fi
	@$(MODEL_RUMUR) --quiet --output $(MODEL_BUILD)/bugs/$(1).c $(MODEL_BUILD)/bugs/$(1).m
	@$(MODEL_CC) -o $(MODEL_BUILD)/bugs/$(1).bin $(MODEL_BUILD)/bugs/$(1).c
	@if $(MODEL_BUILD)/bugs/$(1).bin > $(MODEL_BUILD)/bugs/$(1).out 2>&1; then \
	  echo "variant $(1): FAIL, no error found"; \
	  exit 1; \
	fi
	@if ! grep -qF -- '$(MODEL_EXPECT_$(1))' $(MODEL_BUILD)/bugs/$(1).out; then \
	  grep -A1 'error trace for the error' $(MODEL_BUILD)/bugs/$(1).out; \
	  echo "variant $(1): FAIL, caught for another reason"; \
	  exit 1; \
	fi
	@echo "variant $(1): caught ($(MODEL_EXPECT_$(1))), $$$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/bugs/$(1).out | sed 's/^[[:space:]]*//')"
endef

$(foreach name,$(MODEL_BUG_NAMES),$(eval $(call MODEL_BUG_RULE,$(name))))

model-bugs: $(MODEL_BUG_NAMES:%=model-bug-%)

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
