# LEASE PROTOCOL MODELS

MODEL_BUILD ?= build/model
MODEL_SOURCE ?= model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_TRACE ?= off

# Runs that must pass: name, model, deadlock check, settings
MODEL_RUNS := \
  messages_four:lease_messages:stuck: \
  messages_five:lease_messages:stuck:PACKETS=5,LOOKAHEAD=2,CHECK_LIVENESS=false \
  messages_three_slices:lease_messages:stuck:SLICES=3,CHECK_LIVENESS=false \
  cycles_two_slots:lease_cycles:stuttering: \
  cycles_one_slot:lease_cycles:stuttering:SLOTS=1 \
  cycles_gaps:lease_cycles:stuttering:PACKETS=3,IDLE_INGRESS=true \
  cycles_liveness:lease_cycles:stuttering:PACKETS=3,CHECK_LIVENESS=true

# Runs that must fail: name, model, deadlock check, settings, expected error
MODEL_FAULTS := \
  no_recall_on_grant:lease_messages:stuck:RECALL_ON_GRANT=false,PACKETS=5,LOOKAHEAD=2,CHECK_LIVENESS=false:deadlock \
  arrival_order_queue:lease_messages:stuck:RECALL_ON_GRANT=false,QUEUE_BY_AGE=false,CHECK_LIVENESS=false:deadlock \
  waiting_slot_releases:lease_messages:stuck:WAIT_IGNORES_RECALL=false,RELEASE_CHECK=false,CHECK_LIVENESS=false:invariant_"single_owner"_failed \
  walk_past_waiter:lease_messages:stuck:HONOR_LIMIT=false,CHECK_LIVENESS=false:deadlock \
  recall_overtakes_grant:lease_cycles:stuttering:MERGE_RECALL=false,PACKETS=3:deadlock \
  update_behind_lookups:lease_cycles:stuttering:UPDATE_QUEUE_FIRST=false,PACKETS=3,SLOTS=1:deadlock \
  stall_keeps_lease:lease_cycles:stuttering:GIVE_UP_ON_STALL=false,SLOTS=1:deadlock \
  read_misses_write_buffer:lease_cycles:stuttering:READ_BYPASS=false,PACKETS=3:grant_carries_stale_data

# Fields of one run entry
model_field = $(word $(2),$(subst :, ,$(1)))

# Generate, compile and run one model variant; settings are NAME=VALUE
# pairs that replace the constants of the same name.
define model_build
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(subst $(model_comma), ,$(4)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\( *$$$$name:\)[^;]*;/\1 $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^ *$$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(3) \
	  --counterexample-trace $(MODEL_TRACE) -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

model_comma := ,

.PHONY: model model-faults $(addprefix model-,$(foreach run,$(MODEL_RUNS),$(call model_field,$(run),1))) \
  $(addprefix model-fault-,$(foreach run,$(MODEL_FAULTS),$(call model_field,$(run),1)))

model: $(addprefix model-,$(foreach run,$(MODEL_RUNS),$(call model_field,$(run),1)))

model-faults: $(addprefix model-fault-,$(foreach run,$(MODEL_FAULTS),$(call model_field,$(run),1)))

define model_pass_rule
model-$(call model_field,$(1),1):
	$(call model_build,$(call model_field,$(1),1),$(call model_field,$(1),2),$(call model_field,$(1),3),$(call model_field,$(1),4))
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(call model_field,$(1),1) > $(MODEL_BUILD)/$(call model_field,$(1),1).log 2>&1; \
	status=$$$$?; end=$$$$(date +%s); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(call model_field,$(1),1).log | cut -d' ' -f1); \
	if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(call model_field,$(1),1).log && [ -n "$$$$states" ]; then \
	  echo "PASS $(call model_field,$(1),1): $$$$states states, $$$$((end - start)) s"; \
	else \
	  echo "FAIL $(call model_field,$(1),1): exit $$$$status, see $(MODEL_BUILD)/$(call model_field,$(1),1).log"; \
	  grep -A2 'error trace for\|^Status' $(MODEL_BUILD)/$(call model_field,$(1),1).log; \
	  exit 1; \
	fi
endef

define model_fault_rule
model-fault-$(call model_field,$(1),1):
	$(call model_build,fault_$(call model_field,$(1),1),$(call model_field,$(1),2),$(call model_field,$(1),3),$(call model_field,$(1),4))
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault_$(call model_field,$(1),1) > $(MODEL_BUILD)/fault_$(call model_field,$(1),1).log 2>&1; \
	status=$$$$?; \
	expected='$(subst _, ,$(call model_field,$(1),5))'; \
	if [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && grep -A2 'error trace for' $(MODEL_BUILD)/fault_$(call model_field,$(1),1).log | grep -qF "$$$$expected"; then \
	  echo "FAILS AS EXPECTED $(call model_field,$(1),1): $$$$expected"; \
	else \
	  echo "NOT CAUGHT $(call model_field,$(1),1): exit $$$$status, expected '$$$$expected', see $(MODEL_BUILD)/fault_$(call model_field,$(1),1).log"; \
	  exit 1; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_pass_rule,$(run))))
$(foreach run,$(MODEL_FAULTS),$(eval $(call model_fault_rule,$(run))))
