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
