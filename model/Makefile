BUILD := ../build/model
RUMUR := rumur --threads 2
CC := cc -O2 -mcx16
LIMIT := 300

# RUNS
# Each run is name:model:constant overrides (comma separated, or -).
RUNS := chunk_life:chunk_life:- \
        append_pipeline:append_pipeline:- \
        append_pipeline_hold_loop:append_pipeline:HOLD_LOOP_RUN=true

# Each bug run must fail with the error that follows its overrides.
BUGS := chunk_life_early_free:chunk_life:BUG_EARLY_FREE=true:every.chunk.has.exactly.one.owner \
        chunk_life_notice_at_seal:chunk_life:BUG_NOTICE_AT_SEAL=true:notice.store.overflow \
        chunk_life_one_credit:chunk_life:CREDITS=1:deadlock \
        append_pipeline_forward_to_a3:append_pipeline:FORWARD_DEPTH=3:state.disagrees.with.the.ghost \
        append_pipeline_buffer_9:append_pipeline:HOLD_LOOP_RUN=true,BUFFER_DEPTH=9:input.buffer.overflow \
        append_pipeline_no_descriptor_queue:append_pipeline:DESCRIPTOR_QUEUE=false:not.written

.PHONY: all bugs clean

# Write the variant source, then build and run its verifier into $log with exit code $rc.
define prepare
name=$${entry%%:*}; rest=$${entry#*:}; \
model=$${rest%%:*}; rest=$${rest#*:}; \
overrides=$${rest%%:*}; expect=$${rest#*:}; \
source=$(BUILD)/$$name.m; log=$(BUILD)/$$name.log; \
cp $$model.m $$source; \
for setting in $$(echo $$overrides | tr , ' '); do \
  [ "$$setting" = - ] && continue; \
  constant=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$source; \
  grep -q "^  $$constant: $$value;" $$source || { echo "$$name: no constant $$constant in $$model.m"; exit 1; }; \
done; \
options=; [ $$model = chunk_life ] && options="--deadlock-detection stuck"; \
$(RUMUR) $$options $$source -o $(BUILD)/$$name.c || exit 1; \
$(CC) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
start=$$(date +%s); \
timeout $(LIMIT) $(BUILD)/$$name > $$log 2>&1; rc=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(sed -n 's/^[^0-9]*\([0-9]*\) states, .*/\1/p' $$log | tail -1)
endef

# A run passes only if its verifier ends inside the limit and reports no error.
all:
	@mkdir -p $(BUILD)
	@failed=0; \
	for entry in $(RUNS); do \
	  $(prepare); \
	  echo "$$name: exit $$rc, $$seconds s, $${states:-no} states"; \
	  if [ $$rc -eq 124 ]; then \
	    echo "$$name: FAILED, time limit of $(LIMIT) s reached"; failed=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAILED, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

bugs:
	@mkdir -p $(BUILD)
	@missed=0; \
	for entry in $(BUGS); do \
	  $(prepare); \
	  message=$$(sed 's/\x1b\[[0-9;]*m//g' $$log | grep -A2 "error trace for the error" | sed -n '3p' | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && sed 's/\x1b\[[0-9;]*m//g' $$log | grep -q "$$expect"; then \
	    echo "$$name: found after $$states states ($$message)"; \
	  else \
	    echo "$$name: NOT found (exit $$rc)"; missed=1; \
	  fi; \
	done; \
	exit $$missed

clean:
	rm -rf $(BUILD)
