# Model checks of the line handoff (rumur), run outside CI
BUILD ?= $(abspath ../build/murphi)
MESSAGES := murphi/handoff_messages.m
PIPELINE := murphi/reader_pipeline.m
MESSAGES_BOUND ?= 100
PIPELINE_BOUND ?= 96
export THREADS ?= 4
export TIMEOUT ?= 300
export CPUS

.PHONY: model faults

model:
	./check.sh $(MESSAGES) $(BUILD) handoff_messages $(MESSAGES_BOUND) pass
	./check.sh $(PIPELINE) $(BUILD) reader_pipeline $(PIPELINE_BOUND) pass

# every check is seen to fail on a broken variant
faults:
	./check.sh $(MESSAGES) $(BUILD) messages_count_cleared $(MESSAGES_BOUND) "synchronized count jumped" FAULT=1
	./check.sh $(MESSAGES) $(BUILD) messages_newest_line $(MESSAGES_BOUND) "line after the requested one served" FAULT=3
	./check.sh $(MESSAGES) $(BUILD) messages_lead_three $(MESSAGES_BOUND) "slot read after the writer overwrote it" LEAD=3
	./check.sh $(MESSAGES) $(BUILD) messages_stale_tags $(MESSAGES_BOUND) "line of another frame served" FAULT=4
	./check.sh $(PIPELINE) $(BUILD) pipeline_count_cleared $(PIPELINE_BOUND) "synchronized count jumped" FAULT=1
	./check.sh $(PIPELINE) $(BUILD) pipeline_newest_line $(PIPELINE_BOUND) "line after the requested one served" FAULT=3
	./check.sh $(PIPELINE) $(BUILD) pipeline_early_request $(PIPELINE_BOUND) "served line is not the requested line" SETTLE=1
	./check.sh $(PIPELINE) $(BUILD) pipeline_lead_three $(PIPELINE_BOUND) "word read after the writer overwrote it" LEAD=3
