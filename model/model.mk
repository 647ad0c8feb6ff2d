MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300
MODEL_RUNS := messages_w2 messages_w3 select_pipeline

.PHONY: model model-self-test
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: model-self-test $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

model-self-test:
	python3 model/xbar_model.py --self-test

$(MODEL_BUILD)/rumur.stamp:
	mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	touch $@

# one source for both windows, the window 3 run carries three cells a flow to stay short
$(MODEL_BUILD)/messages_w2.m: model/messages.m $(MODEL_BUILD)/rumur.stamp
	sed 's/^  WINDOW: [0-9]*;/  WINDOW: 2;/; s/^  CELLS: [0-9]*;/  CELLS: 4;/' $< > $@

$(MODEL_BUILD)/messages_w3.m: model/messages.m $(MODEL_BUILD)/rumur.stamp
	sed 's/^  WINDOW: [0-9]*;/  WINDOW: 3;/; s/^  CELLS: [0-9]*;/  CELLS: 3;/' $< > $@

$(MODEL_BUILD)/select_pipeline.m: model/select_pipeline.m $(MODEL_BUILD)/rumur.stamp
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

# the log is kept only when the checker reports no error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1
