# Queue-pair checker models

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
VERIFY = THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) ./verify.sh

# One thread finds the shortest trace, so the error named below is stable
SEED = THREADS=1 TIME_LIMIT=$(TIME_LIMIT) ./verify.sh

.PHONY: model model-faults messages pipeline

model: messages pipeline

messages:
	$(VERIFY) qp_messages.m $(BUILD) qp_messages

pipeline:
	$(VERIFY) qp_pipeline.m $(BUILD) qp_pipeline

# Each seeded fault must stop its model with the named error
model-faults:
	$(SEED) qp_messages.m $(BUILD) fault_nak_retry \
	  "duplicate flagged on a resend that follows a NAK" \
	  's/if entry.nak_pending & entry.unacknowledged_known & p = entry.unacknowledged then/if false then/'
	$(SEED) qp_messages.m $(BUILD) fault_restart_known \
	  "gap flagged on a connection that the tap saw whole" \
	  's/  entry.expected_known := false;/  entry.expected_known := true;/; s/  undefine entry.expected;/  entry.expected := 0;/'
	$(SEED) qp_messages.m $(BUILD) fault_middle_open \
	  "MIDDLE or LAST out of sequence" \
	  's/elsif entry.in_response & m.psn = entry.unacknowledged then/elsif false then/'
	$(SEED) qp_pipeline.m $(BUILD) fault_no_drop \
	  "a lane waits too long" \
	  's/  DROP_OVERWRITTEN: true;/  DROP_OVERWRITTEN: false;/'
	$(SEED) qp_pipeline.m $(BUILD) fault_skip_at_e4 \
	  "skipped read with nothing to forward" \
	  's/skip\[l\] := in_flight_at_e2_e3(e1\[l\].entry);/skip[l] := in_flight_at_e2_e3(e1[l].entry) | (e4[bank_of(e1[l].entry)].valid \& e4[bank_of(e1[l].entry)].entry = e1[l].entry);/'
	$(SEED) qp_pipeline.m $(BUILD) fault_no_shadow \
	  "skipped read with nothing to forward" \
	  's/if shadow\[m\].valid & shadow\[m\].entry = e3\[l\].entry then/if false then/'
	$(SEED) qp_pipeline.m $(BUILD) fault_drop_every_write \
	  "check does not see its predecessor's result" \
	  's/return DROP_OVERWRITTEN & e4\[l\].valid & in_flight_at_e2_e3(e4\[l\].entry);/return DROP_OVERWRITTEN \& e4[l].valid;/'
	$(SEED) qp_pipeline.m $(BUILD) fault_clear_undrained \
	  "the clear finds the pipeline empty" \
	  's/elsif clear_pending & pipeline_empty() then/elsif clear_pending then/'
	$(SEED) qp_pipeline.m $(BUILD) fault_one_bank_two_updates \
	  "two updates enter one bank in one cycle" \
	  's/if eligible\[0\] & eligible\[1\] & bank_of(e1\[0\].entry) = bank_of(e1\[1\].entry) then/if false then/'
