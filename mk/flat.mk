# Flat timing and the clock report over both levels, from the sign-off runs' final netlists and parasitics

FLAT_BUILD := build/flat
FLAT_PART_OUT ?= build/signoff/txg_part
FLAT_TOP_OUT ?= build/signoff/txg_top
FLAT_DEVELOPMENT ?= 0
FLAT_THREADS ?= 4
FLAT_TIMING_SESSIONS := func/SS func/FF shift/SS shift/FF
CLOCK_SESSIONS := func/SS func/TT func/FF shift/SS shift/TT shift/FF
CLOCK_LIMITS := tests/clock_report/limits.txt

FLAT_INPUTS := $(FLAT_BUILD)/inputs.txt tests/flat_timing/load.tcl flow/common/platform.tcl \
  constraints/txg_top_func.sdc constraints/txg_top_shift.sdc constraints/txg_part_func.sdc constraints/txg_part_shift.sdc \
  $(wildcard $(FLAT_PART_OUT)/layout/final.v $(FLAT_PART_OUT)/parasitics/*.spef) \
  $(wildcard $(FLAT_TOP_OUT)/layout/final.v $(FLAT_TOP_OUT)/parasitics/*.spef)

# One sta session at a time, whatever make's -j, so that none takes more than
# FLAT_THREADS threads. $(1) is the script, $(2) the session (MODE/CORNER) and
# $(3) more variables; the log lies beside the reports.
flat_sta = mkdir -p $(@D) && flock $(FLAT_BUILD)/sta.lock env FLAT_MODE=$(word 1,$(subst /, ,$(2))) \
  FLAT_CORNER=$(word 2,$(subst /, ,$(2))) FLAT_PART=$(FLAT_PART_OUT) FLAT_TOP=$(FLAT_TOP_OUT) \
  FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) FLAT_THREADS=$(FLAT_THREADS) FLAT_REPORTS=$(@D) $(3) \
  sta -no_init -exit $(1) > $(@D)/sta.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/sta.log; exit 1; }

.PHONY: flat-timing flat-timing-bad flat-timing-bad-parasitics clock-report clock-report-bad clock-report-hold-rule clock-report-judge flat-inputs

# Sessions run again whenever the input folders or the development switch change.
flat-inputs:
	@mkdir -p $(FLAT_BUILD)
	@echo "part $(FLAT_PART_OUT) top $(FLAT_TOP_OUT) development $(FLAT_DEVELOPMENT)" > $(FLAT_BUILD)/inputs.new
	@cmp -s $(FLAT_BUILD)/inputs.new $(FLAT_BUILD)/inputs.txt && rm $(FLAT_BUILD)/inputs.new \
	  || mv $(FLAT_BUILD)/inputs.new $(FLAT_BUILD)/inputs.txt

$(FLAT_BUILD)/inputs.txt: flat-inputs ;

# Flat timing
$(FLAT_BUILD)/timing/%/figures.txt: tests/flat_timing/flat_timing.tcl $(FLAT_INPUTS)
	$(call flat_sta,tests/flat_timing/flat_timing.tcl,$*)

flat-timing: $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT_BUILD)/timing/$(session)/figures.txt)
	python3 tests/flat_timing/summary.py --reports $(FLAT_BUILD)/timing --sessions $(FLAT_TIMING_SESSIONS) \
	  --output $(FLAT_BUILD)/flat_timing.txt

# One leaf clock buffer of the first partition made 5 ns slow. The check must
# fail on setup, with its worst path launched behind that buffer.
$(FLAT_BUILD)/timing_bad/%/figures.txt: tests/flat_timing/flat_timing.tcl tests/flat_timing/late_clock_buffer.tcl \
    $(FLAT_INPUTS)
	$(call flat_sta,tests/flat_timing/flat_timing.tcl,$*,FLAT_HOOK=tests/flat_timing/late_clock_buffer.tcl)

flat-timing-bad: $(FLAT_BUILD)/timing_bad/func/SS/figures.txt
	@if python3 tests/flat_timing/summary.py --reports $(FLAT_BUILD)/timing_bad --sessions func/SS \
	  --output $(FLAT_BUILD)/flat_timing_bad.txt > /dev/null; then \
	  echo "flat-timing-bad: FAIL, the check passed a 5 ns clock buffer"; exit 1; fi
	@summary=$(FLAT_BUILD)/flat_timing_bad.txt; \
	start=$$(awk '$$1 == "path" && $$3 == "setup" { print $$5; exit }' $$summary); \
	if grep -q "^check .* \(files\|sections\) FAIL" $$summary; then \
	  echo "flat-timing-bad: FAIL, a file or section is missing"; exit 1; \
	elif ! grep -q "^check func/SS setup FAIL" $$summary; then \
	  echo "flat-timing-bad: FAIL, setup did not fail"; exit 1; \
	elif ! grep -qxF "$${start%/*}" $(FLAT_BUILD)/timing_bad/func/SS/annotated.txt; then \
	  echo "flat-timing-bad: FAIL, the worst setup path starts at $$start, not behind the slowed buffer"; exit 1; \
	fi; \
	echo "flat-timing-bad: fails as it must, worst setup path from $$start"; \
	head -n 1 $(FLAT_BUILD)/timing_bad/func/SS/annotated.txt; \
	grep "^check func/SS setup" $$summary

# The top's SS parasitics without one net that cells read. The check must fail
# on parasitics and name that net as the only driver with loads left out.
FLAT_BAD_TOP := $(FLAT_BUILD)/bad_parasitics/txg_top

$(FLAT_BAD_TOP)/parasitics/SS.spef: $(FLAT_TOP_OUT)/parasitics/SS.spef tests/flat_timing/drop_net.py
	mkdir -p $(@D)
	ln -sfn $(abspath $(FLAT_TOP_OUT))/layout $(FLAT_BAD_TOP)/layout
	python3 tests/flat_timing/drop_net.py --spef $< --output $@.new --record $(FLAT_BAD_TOP)/dropped_net.txt
	mv $@.new $@

$(FLAT_BUILD)/timing_bad_parasitics/func/SS/figures.txt: tests/flat_timing/flat_timing.tcl \
    $(FLAT_BAD_TOP)/parasitics/SS.spef $(FLAT_INPUTS)
	$(call flat_sta,tests/flat_timing/flat_timing.tcl,func/SS,FLAT_TOP=$(FLAT_BAD_TOP))

flat-timing-bad-parasitics: $(FLAT_BUILD)/timing_bad_parasitics/func/SS/figures.txt
	@if python3 tests/flat_timing/summary.py --reports $(FLAT_BUILD)/timing_bad_parasitics --sessions func/SS \
	  --output $(FLAT_BUILD)/flat_timing_bad_parasitics.txt > /dev/null; then \
	  echo "flat-timing-bad-parasitics: FAIL, the check passed a SPEF without a loaded net"; exit 1; fi
	@summary=$(FLAT_BUILD)/flat_timing_bad_parasitics.txt; net=$$(cat $(FLAT_BAD_TOP)/dropped_net.txt); \
	if grep -q "^check .* \(files\|sections\) FAIL" $$summary; then \
	  echo "flat-timing-bad-parasitics: FAIL, a file or section is missing"; exit 1; \
	elif ! grep -q "^check func/SS parasitics FAIL 1 unannotated and 0 partially" $$summary; then \
	  echo "flat-timing-bad-parasitics: FAIL, parasitics did not fail on exactly one loaded driver"; exit 1; \
	elif ! grep -qF " nets $$net (driver " $$summary; then \
	  echo "flat-timing-bad-parasitics: FAIL, the check does not name the dropped net $$net"; exit 1; \
	fi; \
	echo "flat-timing-bad-parasitics: fails as it must, on net $$net"; \
	grep "^check func/SS parasitics" $$summary

# Clock report
$(FLAT_BUILD)/clock/flat/%/clock.txt: tests/clock_report/measure.tcl $(FLAT_INPUTS)
	$(call flat_sta,tests/clock_report/measure.tcl,$*)

$(FLAT_BUILD)/clock/alone/%/clock.txt: tests/clock_report/measure.tcl $(FLAT_INPUTS)
	$(call flat_sta,tests/clock_report/measure.tcl,$*,FLAT_ALONE=1)

CLOCK_MEASURES := $(foreach session,$(CLOCK_SESSIONS),$(FLAT_BUILD)/clock/flat/$(session)/clock.txt \
  $(FLAT_BUILD)/clock/alone/$(session)/clock.txt)

clock-report: $(CLOCK_MEASURES) tests/clock_report/judge.py $(CLOCK_LIMITS)
	python3 tests/clock_report/judge.py --reports $(FLAT_BUILD)/clock --sessions $(CLOCK_SESSIONS) \
	  --clocks core_clk fab_clk --limits $(CLOCK_LIMITS) --output $(FLAT_BUILD)/clock_report.txt

# The hold buffer rule on both repairs' names, and a rule that knows only
# repair_timing's names, which must fail on the ECO's cells.
clock-report-hold-rule: tests/clock_report/hold_buffer.tcl tests/clock_report/hold_buffer_test.tcl \
    tests/cases/hold_buffer_repair_timing_only.tcl
	@mkdir -p $(FLAT_BUILD)
	@sta -no_init -exit tests/clock_report/hold_buffer_test.tcl 2>&1 | grep "^hold_buffer:" | tee $(FLAT_BUILD)/hold_rule.txt
	@grep -q "^hold_buffer: pass" $(FLAT_BUILD)/hold_rule.txt
	@HOLD_RULE=tests/cases/hold_buffer_repair_timing_only.tcl sta -no_init -exit tests/clock_report/hold_buffer_test.tcl 2>&1 \
	  | grep "^hold_buffer:" > $(FLAT_BUILD)/hold_rule_bad.txt || true
	@if ! grep -q "^hold_buffer: FAIL, 4 of " $(FLAT_BUILD)/hold_rule_bad.txt; then \
	  echo "clock-report-hold-rule: FAIL, the rule of repair_timing's names alone did not miss the four ECO and HB cases"; \
	  cat $(FLAT_BUILD)/hold_rule_bad.txt; exit 1; fi
	@echo "clock-report-hold-rule: the rule of repair_timing's names alone fails as it must"; grep "hold_fix" $(FLAT_BUILD)/hold_rule_bad.txt

# The judge on made-up sessions: a hold-buffer share of exactly the limit fails,
# an SLVT share of exactly its limit passes.
clock-report-judge: tests/clock_report/judge.py tests/clock_report/judge_test.py $(CLOCK_LIMITS)
	python3 tests/clock_report/judge_test.py

# The same measurements against a skew bound of 1 ps must fail on skew.
clock-report-bad: $(CLOCK_MEASURES) tests/clock_report/judge.py $(CLOCK_LIMITS)
	@sed 's/^skew_ps .*/skew_ps 1/' $(CLOCK_LIMITS) > $(FLAT_BUILD)/tight_skew.txt
	@if cmp -s $(CLOCK_LIMITS) $(FLAT_BUILD)/tight_skew.txt; then echo "clock-report-bad: FAIL, no skew limit to tighten"; exit 1; fi
	@if python3 tests/clock_report/judge.py --reports $(FLAT_BUILD)/clock --sessions $(CLOCK_SESSIONS) \
	  --clocks core_clk fab_clk --limits $(FLAT_BUILD)/tight_skew.txt --output $(FLAT_BUILD)/clock_report_bad.txt \
	  > /dev/null; then echo "clock-report-bad: FAIL, the report passed a skew bound of 1 ps"; exit 1; fi
	@summary=$(FLAT_BUILD)/clock_report_bad.txt; \
	if grep -q "^figure .* missing " $$summary; then \
	  echo "clock-report-bad: FAIL, an input is missing"; exit 1; \
	elif [ $$(grep -c "^figure .* skew_ps [0-9.]* 1 FAIL" $$summary) -ne $$(grep -c "^figure .* skew_ps " $$summary) ]; then \
	  echo "clock-report-bad: FAIL, skew did not fail against 1 ps in every session"; exit 1; \
	fi; \
	echo "clock-report-bad: fails as it must"; grep "^figure .* skew_ps " $$summary | head -n 4
