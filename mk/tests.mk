# Project checks outside the sign-off bench

.PHONY: tag-count reset-x

# workload rate at 40, 48 and 64 tags
tag-count:
	bash tests/tag_count/run.sh

# no unknown control output after reset, four-state
reset-x:
	bash tests/reset_x/run.sh

# The partition's checkpoint: restored on these sources with every file that
# later steps read beside its database, refused on a changed source or on
# other tools' versions
.PHONY: checkpoint-check
checkpoint-check: tests/checkpoint/run.sh flow/common/checkpoint.sh $(PART_CHECKPOINT_ARCHIVE)
	@[ -n "$(PART_CHECKPOINT)" ] || { echo "no checkpoint chosen (PART_CHECKPOINT is empty)"; exit 1; }
	CHECKPOINT_ARCHIVE=$(PART_CHECKPOINT_ARCHIVE) CHECKPOINT_TARGET=$(PART_BUILD)/$(PART_CHECKPOINT).odb \
	  CHECKPOINT_FILES="$(PART_CHECKPOINT_FILES) $(PART_CHECKPOINT_FILES_$(PART_CHECKPOINT))" bash tests/checkpoint/run.sh

# The top ECO's late leaves' lookup on a made-up netlist of every clock shape
# that a port register can sit on (a buffer leaf behind a buffer or a clock
# gate, a clock gate's output, a leaf on a port, a port), and the same check
# failing on a lookup that takes every clock for a buffer leaf behind a buffer
.PHONY: late-leaves-check
late-leaves-check: tests/late_leaves/check.tcl tests/late_leaves/clock_shapes.v flow/top/late_leaves.tcl \
    tests/late_leaves/lookup_without_checks.tcl
	@mkdir -p $(TOP_BUILD)
	@openroad -no_init -no_splash -exit tests/late_leaves/check.tcl 2>&1 | grep "^late_leaves:" > $(TOP_BUILD)/late_leaves_check.txt || true
	@cat $(TOP_BUILD)/late_leaves_check.txt
	@grep -q "^late_leaves: pass" $(TOP_BUILD)/late_leaves_check.txt
	@LOOKUP=tests/late_leaves/lookup_without_checks.tcl openroad -no_init -no_splash -exit tests/late_leaves/check.tcl 2>&1 \
	  | grep "^late_leaves:" > $(TOP_BUILD)/late_leaves_bad.txt || true
	@grep -q "^late_leaves: FAIL, 4 of 5 shapes" $(TOP_BUILD)/late_leaves_bad.txt \
	  && echo "late_leaves: the lookup without checks fails 4 of 5 shapes, as it must" \
	  || { echo "late_leaves: FAIL, the lookup without checks was not caught:"; cat $(TOP_BUILD)/late_leaves_bad.txt; exit 1; }
