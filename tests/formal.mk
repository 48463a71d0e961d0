FORMAL := $(BUILD)/formal
LOST_RESET_CASES := generated_valid win_line_first

.PHONY: formal formal-fault

# the lost resets proved to change no output of their unit, and FRAME_COUNT's step and wrap
formal:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)
	for case in $(LOST_RESET_CASES); do \
		python3 tests/formal/lost_reset.py $$case $(FORMAL)/$$case || exit 1; \
	done
	sby -f tests/formal/frame_count.sby -d $(FORMAL)/frame_count > $(FORMAL)/frame_count.log 2>&1 \
		|| { tail -n 20 $(FORMAL)/frame_count.log; exit 1; }
	grep -q '^PASS' $(FORMAL)/frame_count/status
	echo "formal: frame_count PASS"

# a lost reset that does show at the outputs: the proof must end in a counterexample
formal-fault:
	rm -rf $(FORMAL)_fault
	mkdir -p $(FORMAL)_fault
	status=0; python3 tests/formal/lost_reset.py input_open $(FORMAL)_fault/input_open || status=$$?; \
	if [ $$status -ne 2 ]; then echo "formal-fault: expected a counterexample, exit status $$status"; exit 1; fi
	echo "formal-fault: the lost reset of input_open was found as expected"
