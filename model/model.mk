# ============================================================================
# model.mk
# Murphi protocol model runs
# ============================================================================

MODEL_SRC     := model
MODEL_OUT     := build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300
MODEL_CC      := cc -O2 -mcx16
MODELS        := messages set_pipeline

# The message model ends in an explicit drained rule, so a state with no
# enabled rule is a deadlock. The pipeline clock is always enabled, so there a
# deadlock is a state whose every rule leaves it unchanged.
MODEL_DEADLOCK_messages     := stuck
MODEL_DEADLOCK_set_pipeline := stuttering

# ----------------------------------------------------------------------------
# Ordering rules turned off, one run each
# ----------------------------------------------------------------------------

# Columns: model, case name, constant overrides, expected error text.
# These runs use one thread, so the counterexample is a shortest one.
define MODEL_VARIANTS
messages     scan_order        SCAN_OLDEST_ONLY=false                                   older data overwrote newer data
messages     destage_enable    DESTAGE_ENABLE_STEP=false                                newest write is destaged or dirty
messages     reset_slot_reuse  DMA_HOLD_AFTER_RESET=false                               back end read a slot that holds another block
messages     fence_count       COUNT_AT_MERGE=false                                     back end read a slot that holds another block
messages     copy_source       DMA_ORDER_COPY_SOURCE=false                              copy from a source that does not hold the newest data
messages     read_order        DMA_ORDER_AFTER_READ=false                               read returned
messages     second_fence      FENCE_REFUSED_PENDING=false                              every accepted fence freezes one epoch
messages     stale_completion  COMPLETION_CHECKED=false                                 newest write is destaged or dirty
set_pipeline writeback_slot    WRITEBACK_SLOT=false                                     macro read and write in one cycle
set_pipeline forward_at_read   FORWARD_AT_READ=false                                    lookup saw a directory row other than the sequential one
set_pipeline bypass_at_merge   BYPASS_AT_MERGE=false                                    lookup saw a directory row other than the sequential one
set_pipeline rsp_credit        RSP_CREDIT_AT_ISSUE=false                                response queue overflow
set_pipeline cmd_credit        CMD_CREDIT_AT_ISSUE=false,TABLE_DEPTH=2                  command queue overflow
set_pipeline table_credit      TABLE_CREDIT_AT_ISSUE=false,CMD_DEPTH=2                  ordering table overflow
set_pipeline fence_credit      FENCE_CREDIT_AT_ISSUE=false,FENCE_REFUSED_PENDING=false  fence opened a fifth epoch
endef
export MODEL_VARIANTS

.PHONY: model model-check model-variants model-tool

model: model-check model-variants

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur not found, install the Debian package rumur"; exit 1; }

# ----------------------------------------------------------------------------
# Full runs
# ----------------------------------------------------------------------------

model-check: model-tool
	@mkdir -p $(MODEL_OUT)
	@set -e; for m in $(MODELS); do \
	  case $$m in \
	    messages)     dl=$(MODEL_DEADLOCK_messages) ;; \
	    set_pipeline) dl=$(MODEL_DEADLOCK_set_pipeline) ;; \
	  esac; \
	  rumur --quiet --deadlock-detection $$dl --threads $(MODEL_THREADS) \
	    --output $(MODEL_OUT)/$$m.c $(MODEL_SRC)/$$m.m; \
	  $(MODEL_CC) -o $(MODEL_OUT)/$$m $(MODEL_OUT)/$$m.c -lpthread; \
	  rc=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$m > $(MODEL_OUT)/$$m.log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 124 ]; then \
	    echo "model: $$m FAIL, time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$m.log; then \
	    echo "model: $$m FAIL (exit $$rc), see $(MODEL_OUT)/$$m.log"; \
	    grep -A2 "error trace for" $(MODEL_OUT)/$$m.log || true; exit 1; fi; \
	  echo "model: $$m PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_OUT)/$$m.log)"; \
	done

# ----------------------------------------------------------------------------
# Counterexample runs
# ----------------------------------------------------------------------------

model-variants: model-tool
	@mkdir -p $(MODEL_OUT)/variants
	@printf '%s\n' "$$MODEL_VARIANTS" | while read -r m name overrides expected; do \
	  [ -n "$$m" ] || continue; \
	  case $$m in \
	    messages)     dl=$(MODEL_DEADLOCK_messages) ;; \
	    set_pipeline) dl=$(MODEL_DEADLOCK_set_pipeline) ;; \
	  esac; \
	  src=$(MODEL_OUT)/variants/$${m}_$$name.m; \
	  cp $(MODEL_SRC)/$$m.m $$src; \
	  for kv in $$(echo $$overrides | tr ',' ' '); do \
	    k=$${kv%%=*}; v=$${kv#*=}; \
	    grep -Eq "^ *$$k: *[^;]*;" $$src || { echo "model: $$name FAIL, no constant $$k"; exit 1; }; \
	    sed -i -E "s/^( *$$k: *)[^;]*;/\1$$v;/" $$src; \
	  done; \
	  rumur --quiet --deadlock-detection $$dl --threads 1 \
	    --output $${src%.m}.c $$src || exit 1; \
	  $(MODEL_CC) -o $${src%.m} $${src%.m}.c -lpthread || exit 1; \
	  rc=0; timeout $(MODEL_LIMIT) $${src%.m} > $${src%.m}.log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 0 ] || [ $$rc -eq 124 ]; then \
	    echo "model: $$name FAIL, no counterexample (exit $$rc)"; exit 1; fi; \
	  if ! grep -A2 "error trace for" $${src%.m}.log | grep -q "$$expected"; then \
	    echo "model: $$name FAIL, unexpected error:"; \
	    grep -A2 "error trace for" $${src%.m}.log; exit 1; fi; \
	  echo "model: $$name counterexample found, $$(grep -c 'fired\.$$' $${src%.m}.log) steps"; \
	done
