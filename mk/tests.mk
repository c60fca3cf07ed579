# Project checks outside the sign-off bench

.PHONY: tag-count reset-x

# workload rate at 40, 48 and 64 tags
tag-count:
	bash tests/tag_count/run.sh

# no unknown control output after reset, four-state
reset-x:
	bash tests/reset_x/run.sh
