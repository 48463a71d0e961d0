DIFFERENTIAL := $(BUILD)/differential
DIFFERENTIAL_BASE := c0466e2
DIFFERENTIAL_FAULT := 7b0a496
DIFFERENTIAL_SEEDS := 1 2 3 4 5 6
DIFFERENTIAL_LEGAL_SEEDS := 101 102 103
DIFFERENTIAL_CYCLES := 200000
DIFFERENTIAL_TIMEOUT := 900

.PHONY: differential differential-fault

# The RTL before the pin stage, its modules prefixed old_, beside the RTL under test, driven by the
# same pins. $(1) work folder, $(2) commit of the RTL under test, or empty for rtl/ as it stands.
define differential_run
	rm -rf $(1)
	mkdir -p $(1)/base $(1)/new $(1)/logs
	git -C $(CURDIR) archive $(DIFFERENTIAL_BASE) rtl | tar -x -C $(1)/base
	python3 tests/differential/rename_modules.py $(1)/base/rtl $(1)/old_rtl
	$(if $(2),git -C $(CURDIR) archive $(2) rtl | tar -x -C $(1)/new,cp -r rtl $(1)/new)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial 0 --x-assign 0 -j 3 -CFLAGS -O1 \
		--Mdir $(1)/obj --top-module differential_tb -o differential_sim \
		$(CHECKS)/sram_models.v tests/formal/clock_gate_cell.sv \
		$$(ls $(1)/old_rtl/*_pkg.sv $(1)/new/rtl/*_pkg.sv) \
		$$(ls $(1)/old_rtl/*.sv $(1)/new/rtl/*.sv | grep -v '_pkg\.sv$$') \
		tests/differential/differential_tb.sv > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
	{ $(foreach seed,$(DIFFERENTIAL_SEEDS),echo random_$(seed) +seed=$(seed) +verilator+seed+$(seed);) \
		$(foreach seed,$(DIFFERENTIAL_LEGAL_SEEDS),echo legal_$(seed) +seed=$(seed) +verilator+seed+$(seed) +clean=1 +short_drops=1;) } \
		| xargs -P 3 -L 1 sh -c 'timeout $(DIFFERENTIAL_TIMEOUT) $(1)/obj/differential_sim +cycles=$(DIFFERENTIAL_CYCLES) "$$@" \
			> $(1)/logs/$$0.log 2>&1; echo "EXIT $$?" >> $(1)/logs/$$0.log' || true
	python3 tests/differential/summary.py $(DIFFERENTIAL_SEEDS:%=$(1)/logs/random_%.log) \
		$(DIFFERENTIAL_LEGAL_SEEDS:%=$(1)/logs/legal_%.log) > $(1)/summary.txt || status=$$?; \
	cat $(1)/summary.txt; exit $${status:-0}
endef

# only BUSY and PENDING may differ
differential: $(CHECKS)/sram_models.v
	$(call differential_run,$(DIFFERENTIAL)/current,)

# the pin stage before its pacing fix: the run must fail on pixel or event differences
differential-fault: $(CHECKS)/sram_models.v
	if $(MAKE) --no-print-directory differential-fault-run; then \
		echo "differential-fault: the RTL of $(DIFFERENTIAL_FAULT) passed"; exit 1; fi
	grep -qE '^DIFFERENTIAL FAIL: .*(pixel|event)' $(DIFFERENTIAL)/fault/summary.txt
	echo "differential-fault: the RTL of $(DIFFERENTIAL_FAULT) failed as expected"

.PHONY: differential-fault-run
differential-fault-run:
	$(call differential_run,$(DIFFERENTIAL)/fault,$(DIFFERENTIAL_FAULT))
