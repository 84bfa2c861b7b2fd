BUILD := ../build/model
RUMUR := rumur --threads 2 --deadlock-detection stuck
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

# models that must pass
CHECKED := links pipeline pipeline_stream

links.source := murphi/links.m
pipeline.source := murphi/pipeline.m
pipeline_stream.source := murphi/pipeline.m
pipeline_stream.edit := -e 's/FLUSH_LIMIT : 1;/FLUSH_LIMIT : 0;/' -e 's/TOTAL_LIMIT : 4;/TOTAL_LIMIT : 7;/'

# each rule cleared alone must give its counterexample
SHOWN := links_engine_queue links_late_writeback links_early_miss \
         pipeline_promote_race pipeline_early_miss pipeline_no_drain

links_engine_queue.source := murphi/links.m
links_engine_queue.edit := -e 's/ENGINE_WRITEBACK_FREE : true/ENGINE_WRITEBACK_FREE : false/'
links_engine_queue.expect := deadlock

links_late_writeback.source := murphi/links.m
links_late_writeback.edit := -e 's/ENGINE_WRITEBACK_FIRST : true/ENGINE_WRITEBACK_FIRST : false/'
links_late_writeback.expect := fills carry the newest data

links_early_miss.source := murphi/links.m
links_early_miss.edit := -e 's/SLICE_HOLD_MISS : true/SLICE_HOLD_MISS : false/'
links_early_miss.expect := fills carry the newest data

pipeline_promote_race.source := murphi/pipeline.m
pipeline_promote_race.edit := -e 's/STALL_BEHIND_PROMOTE : true/STALL_BEHIND_PROMOTE : false/'
pipeline_promote_race.expect := stream update hit a row that still has parked gradients

pipeline_early_miss.source := murphi/pipeline.m
pipeline_early_miss.edit := -e 's/HOLD_MISS : true/HOLD_MISS : false/'
pipeline_early_miss.expect := fill does not carry the newest data

pipeline_no_drain.source := murphi/pipeline.m
pipeline_no_drain.edit := -e 's/FLUSH_DRAIN : true/FLUSH_DRAIN : false/'
pipeline_no_drain.expect := flush finished before every earlier gradient reached memory

.PHONY: model vectors test clean
.SECONDARY:
.SECONDEXPANSION:

model: $(addprefix checked-,$(CHECKED)) $(addprefix shown-,$(SHOWN))

checked-%: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: no error, $$(grep -E 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"

shown-%: $(BUILD)/%.bin
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$($*.expect)' $(BUILD)/$*.log
	@echo "$*: counterexample as expected ($($*.expect))"

$(BUILD)/%.m: $$($$*.source) | $(BUILD)
	sed -e '' $($*.edit) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

vectors:
	cd .. && python3 model/gen_vectors.py

test:
	cd .. && python3 -m pytest -q model

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log
