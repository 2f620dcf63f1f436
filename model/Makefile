# Model checking of the ordering protocol

BUILD ?= ../build
OUT := $(BUILD)/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS_MODEL := -O2 -mcx16

MODELS := link merge_pipeline

.PHONY: all models mutants clean
.DELETE_ON_ERROR:
.SECONDARY:

all: models mutants

models: $(MODELS:%=$(OUT)/%.log)

# checker present
$(OUT)/.rumur:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(OUT)
	@$(RUMUR) --version > $@

# models, which must pass
$(OUT)/%.c: %.m $(OUT)/.rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

$(OUT)/%.log: $(OUT)/%.bin
	@echo "checking $*"
	@timeout $(TIME_LIMIT) $< > $@.run; status=$$?; \
	  grep -E 'cover|states,|error' $@.run; \
	  if [ $$status -ne 0 ]; then echo "$*: FAILED (exit $$status), see $@.run"; exit 1; fi
	@mv $@.run $@

# Each mutant breaks one rule of the design, and the check must find it.
# A mutant whose edit does not apply, or that does not compile, fails too.
MUTANTS := \
  merge_no_i1_forward merge_no_i2_forward merge_no_first_forward \
  merge_no_r4 merge_no_loss_recheck \
  link_timeout_with_in_order link_late_without_wrap

merge_no_i1_forward.source := merge_pipeline.m
merge_no_i1_forward.edit := s/if pending.valid & pending.port = released.port then/if false then/

merge_no_i2_forward.source := merge_pipeline.m
merge_no_i2_forward.edit := s/if pending.valid & pending.port = stage1.port then/if false then/

merge_no_first_forward.source := merge_pipeline.m
merge_no_first_forward.edit := s/if verdict = FirstInOrder & stage1.port = released.port then/if false then/

merge_no_r4.source := merge_pipeline.m
merge_no_r4.edit := s/if commit_entry.port = stage1.port$$/if false/

merge_no_loss_recheck.source := merge_pipeline.m
merge_no_loss_recheck.edit := s/if loss_state = LossApply & !any_in_order() then/if loss_state = LossApply then/

link_timeout_with_in_order.source := link.m
link_timeout_with_in_order.edit := s/window_count > 0 & !any_in_order()$$/window_count > 0/

link_late_without_wrap.source := link.m
link_late_without_wrap.edit := s/if gap >= SEQ_HALF then/if port_valid[head.port] \& head.seq < expected[head.port] then/

mutants: $(MUTANTS:%=$(OUT)/mutants/%.log)

$(OUT)/mutants/%.m: $(OUT)/.rumur Makefile
	@mkdir -p $(dir $@)
	sed -e '$($*.edit)' $($*.source) > $@
	@! cmp -s $($*.source) $@ || { echo "$*: edit did not apply"; exit 1; }

$(OUT)/mutants/%.log: $(OUT)/mutants/%.m
	@$(RUMUR) $(RUMUR_FLAGS) --output $(@:.log=.c) $< > /dev/null
	@$(CC) $(CFLAGS_MODEL) -o $(@:.log=.bin) $(@:.log=.c) -lpthread
	@timeout $(TIME_LIMIT) $(@:.log=.bin) > $@.run; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $@.run; then \
	    echo "mutant $*: caught, $$(grep -A2 'error trace for' $@.run | tail -1 | sed 's/^\s*//')"; \
	  else \
	    echo "mutant $*: NOT CAUGHT (exit $$status), see $@.run"; exit 1; \
	  fi
	@mv $@.run $@

clean:
	rm -rf $(OUT)
